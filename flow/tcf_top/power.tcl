# Top power grid

source flow/tcf_top/setup.tcl
read_db $folder/floorplan.odb

# connect the supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid. TopMetal2 rails along the north and south edges, over the rows
# under the lanes and the north region, feed those rows. The two rails of an
# edge, 8.5 um wide, stand 5 um apart, since the kit asks 5 um beside a
# TopMetal2 line wider than 5 um over a run of more than 50 um. The taps of
# each net, three on each edge, land on TopMetal2 edge straps beside the
# rails, since a rail alone drops several millivolts between taps 1,467 um apart. Each
# edge has two 17.5 um straps of each net, 5 um apart and alternating, in
# the 85 um that two 40 um straps took, because the kit allows 30 um at most
# without a slit. In the north the edge straps straddle the south edge of
# the readout FIFO's macros, half on each side, so that the TopMetal2 density
# steps no more across that edge than elsewhere. TopMetal2 straps cross the
# die between them, and TopMetal1 straps carry the current north and south.
set rail_width 8.5
set rail_band 22.0
set edge_width 40.0
set split_width 17.5
set strap_width 8.0
set strap_pitch 80.0
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core_area [[ord::get_db_block] getCoreArea]
set core_bottom [expr {[$core_area yMin] / double($dbu)}]
set core_height [expr {[$core_area dy] / double($dbu)}]
set fifo_south [tcl::mathfunc::min {*}[lmap inst [find_instances $fifo_master *readout_fifo*] \
  {expr {[[$inst getBBox] yMin] / double($dbu)}}]]
# Offsets count to a strap's centre, from the core's south edge. The kit
# asks 5 um between TopMetal2 wires of 5 um or more that run side by side.
set wide_spacing 5.0
if {2 * $rail_width + $wide_spacing != $rail_band} {
  error "two $rail_width um rails $wide_spacing um apart do not fill the $rail_band um band"
}
# Each edge's pair of rails fills a band of 22 um: in the south from 5 um
# below the core's edge, in the north up to 5 um below the core's edge.
set rail_south [expr {$rail_width / 2 - 5.0}]
set rail_north [expr {$core_height - 5.0 - $rail_band + $rail_width / 2}]
set south_edge [expr {$rail_band - 5.0 + $wide_spacing + $edge_width / 2}]
set north_edge [expr {$fifo_south - $core_bottom - $wide_spacing / 2 - $edge_width / 2}]
if {$north_edge + 1.5 * $edge_width + $wide_spacing + $wide_spacing > $rail_north - $rail_width / 2} {
  error "the north edge straps at the FIFO's south edge (y = $fifo_south) reach the north rails"
}
set strap_first [expr {$south_edge + 1.5 * $edge_width + $wide_spacing + 20.0 + $strap_width / 2}]
set strap_pairs [expr {int(($north_edge - $edge_width / 2 - 20.0 - $strap_width / 2 - $strap_first - $strap_pitch / 2) \
  / $strap_pitch) + 1}]
foreach {edge centre} [list south $south_edge north $north_edge] {
  set first [expr {$core_bottom + $centre - $edge_width / 2 + $split_width / 2}]
  set step [expr {$split_width + $wide_spacing}]
  puts [format "TopMetal2 %s edge straps centred at y = %.2f and %.2f (VDD), %.2f and %.2f (VSS)" $edge \
    $first [expr {$first + 2 * $step}] [expr {$first + $step}] [expr {$first + 3 * $step}]]
}
puts "$strap_pairs pairs of TopMetal2 straps between the edges"
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 9.0 -pitch 85.44 -offset [expr {27.68 - $core_west}] \
  -spacing [expr {85.44 / 2 - 9.0}]

# Supply the rows west of the first lane with a narrow pair, since the
# core's first TopMetal1 strap stands over the lane. The straps keep their
# places on the die, whatever the core's west edge.
add_pdn_stripe -grid core -layer TopMetal1 -width 2.0 -spacing 2.0 -pitch 85.44 -offset [expr {9.32 - $core_west}] \
  -number_of_straps 1 -starts_with POWER
add_pdn_stripe -grid core -layer TopMetal2 -width $rail_width -spacing $wide_spacing \
  -pitch 100.0 -offset $rail_south -number_of_straps 1 -starts_with POWER
add_pdn_stripe -grid core -layer TopMetal2 -width $rail_width -spacing $wide_spacing \
  -pitch 100.0 -offset $rail_north -number_of_straps 1 -starts_with POWER
set split_pitch [expr {2 * ($split_width + $wide_spacing)}]
add_pdn_stripe -grid core -layer TopMetal2 -width $split_width -spacing $wide_spacing -pitch $split_pitch \
  -offset [expr {$south_edge - $edge_width / 2 + $split_width / 2}] -number_of_straps 2 -starts_with POWER
add_pdn_stripe -grid core -layer TopMetal2 -width $split_width -spacing $wide_spacing -pitch $split_pitch \
  -offset [expr {$north_edge - $edge_width / 2 + $split_width / 2}] -number_of_straps 2 -starts_with POWER
add_pdn_stripe -grid core -layer TopMetal2 -width $strap_width -pitch $strap_pitch -offset $strap_first \
  -spacing [expr {$strap_pitch / 2 - $strap_width}] -number_of_straps $strap_pairs
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Lane grid. The lane's own TopMetal1 straps are its supply pins, ten pairs
# over its macros. The top adds a 9 um strap in the middle of each gap
# between them and over each side channel, which is over 10% of the lane
# width for each net.
set lanes [find_instances $lane_master u_lane*]
set lane_straps {}
foreach mterm [[[lindex $lanes 0] getMaster] getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach shape [$mpin getGeometry] {
      if {[[$shape getTechLayer] getName] eq "TopMetal1"} {
        lappend lane_straps [list [expr {[$shape xMin] / double($dbu)}] [expr {[$shape xMax] / double($dbu)}]]
      }
    }
  }
}
set lane_straps [lsort -real -index 0 $lane_straps]
lassign [lindex $lane_straps 0] first_left first_right
set lane_step [expr {[lindex $lane_straps 1 0] - $first_left}]
set top_strap_width 9.0
# The grid builder counts the offset to a strap's centre.
set top_strap_offset [expr {($first_left + $first_right) / 2 - $lane_step / 2}]
puts [format "TopMetal1 straps over the lanes from x = %.2f in each lane, %.2f um apart" \
  $top_strap_offset $lane_step]
define_pdn_grid -name lanes -macro -instances [lmap lane $lanes {$lane getName}] \
  -grid_over_boundary -voltage_domains CORE
add_pdn_stripe -grid lanes -layer TopMetal1 -width $top_strap_width -pitch [expr {2 * $lane_step}] \
  -offset $top_strap_offset -spacing [expr {$lane_step - $top_strap_width}] -starts_with POWER
add_pdn_connect -grid lanes -layers {TopMetal1 TopMetal2}

# Memory grid. Metal5 straps cross the FIFO macros' Metal4 supply pins in
# their periphery and over their array.
define_pdn_grid -name memories -macro -cells $macros -halo {0 0 0 0} -voltage_domains CORE
add_pdn_stripe -grid memories -layer Metal5 -width 2.0 -pitch 20.16 -offset 4.0 \
  -spacing [expr {20.16 / 2 - 2.0}]
add_pdn_connect -grid memories -layers {Metal4 Metal5}
add_pdn_connect -grid memories -layers {Metal5 TopMetal1}

pdngen

# The lanes' supply reaches the rails at both ends. The grid builder keeps
# the lanes' TopMetal1 within their outline, so the south VDD rail, below
# the lanes, and the TopMetal2 straps north of them would meet the lanes only
# through the side channels. Each lane supply pin and each of the top's
# straps over a lane is carried on TopMetal1 south to its net's rail and
# north to its net's first TopMetal2 strap beyond the lanes, with the via
# array that the grid builder put at the strap's other crossings. A piece
# that would come closer than the layer's spacing to another net's
# TopMetal1, or to its own net's without touching it, is left out and
# counted, and so is a via array that would come within 1.5 um of another.
# A strap that already reaches the rail or the strap keeps what the grid
# builder made.
proc supply_boxes {block net_name layer_name} {
  set boxes {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq $layer_name} {
        lappend boxes [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
    }
  }
  return $boxes
}

proc strap_via {block net_name x} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] || [$sbox getBlockVia] eq "NULL"} {
        continue
      }
      set via [$sbox getBlockVia]
      if {[[$via getBottomLayer] getName] eq "TopMetal1" && [[$via getTopLayer] getName] eq "TopMetal2"
          && ([$sbox xMin] + [$sbox xMax]) / 2 == $x} {
        return $via
      }
    }
  }
  error "no TopVia2 array on the $net_name strap at x = [expr {$x / 1000.0}]"
}

proc supply_vias {block} {
  set boxes {}
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia] && [$sbox getBlockVia] ne "NULL"
            && [[[$sbox getBlockVia] getTopLayer] getName] eq "TopMetal2"} {
          lappend boxes [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        }
      }
    }
  }
  return $boxes
}

proc near {box other spacing} {
  lassign $box x1 y1 x2 y2
  lassign $other ox1 oy1 ox2 oy2
  expr {$x1 - $spacing < $ox2 && $ox1 < $x2 + $spacing && $y1 - $spacing < $oy2 && $oy1 < $y2 + $spacing}
}

# clear of the other net's shapes, and of its own unless it overlaps them
proc clear_of {box others own spacing} {
  foreach other $others {
    if {[near $box $other $spacing]} {
      return 0
    }
  }
  foreach other $own {
    if {[near $box $other $spacing] && ![near $box $other 0]} {
      return 0
    }
  }
  return 1
}

set block [ord::get_db_block]
set tm1 [[ord::get_db_tech] findLayer TopMetal1]
set tm1_spacing [$tm1 getSpacing]
set lanes_south [expr {round($lane_y * $dbu)}]
set lanes_north [expr {round(($lane_y + [[[lindex $lanes 0] getMaster] getHeight] / double($dbu)) * $dbu)}]
foreach net_name {VDD VSS} other {VSS VDD} {
  set swire [lindex [[$block findNet $net_name] getSWires] 0]
  set others [supply_boxes $block $other TopMetal1]
  set own [supply_boxes $block $net_name TopMetal1]
  set vias [supply_vias $block]
  set tm2 [lsort -integer -index 1 [supply_boxes $block $net_name TopMetal2]]
  set rail [lindex $tm2 0]
  set north {}
  foreach box $tm2 {
    if {[lindex $box 1] >= $lanes_north} {
      set north $box
      break
    }
  }
  if {$north eq {}} {
    error "no $net_name TopMetal2 strap north of the lanes"
  }
  # the lanes' pins and the top's straps over them
  set verticals {}
  foreach lane $lanes {
    set bbox [$lane getBBox]
    set lx [$bbox xMin]
    set ly [$bbox yMin]
    foreach mpin [[[$lane getMaster] findMTerm $net_name] getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[[$shape getTechLayer] getName] eq "TopMetal1"} {
          lappend verticals [list [expr {$lx + [$shape xMin]}] [expr {$ly + [$shape yMin]}] \
            [expr {$lx + [$shape xMax]}] [expr {$ly + [$shape yMax]}]]
        }
      }
    }
    foreach box [supply_boxes $block $net_name TopMetal1] {
      lassign $box x1 y1 x2 y2
      if {$x1 >= [$bbox xMin] && $x2 <= [$bbox xMax] && $y1 <= $lanes_south + 100 * $dbu
          && $y2 >= $lanes_north - 100 * $dbu} {
        lappend verticals $box
      }
    }
  }
  set added 0
  set left_out 0
  foreach box $verticals {
    lassign $box x1 y1 x2 y2
    set x [expr {($x1 + $x2) / 2}]
    set via [strap_via $block $net_name $x]
    set pieces {}
    if {$y1 >= [lindex $rail 3]} {
      lappend pieces [list [list $x1 [lindex $rail 1] $x2 [expr {$y1 + $dbu}]] \
        [expr {([lindex $rail 1] + [lindex $rail 3]) / 2}]]
    }
    if {$y2 <= [lindex $north 1]} {
      lappend pieces [list [list $x1 [expr {$y2 - $dbu}] $x2 [lindex $north 3]] \
        [expr {([lindex $north 1] + [lindex $north 3]) / 2}]]
    }
    foreach piece $pieces {
      lassign $piece wire via_y
      if {![clear_of $wire $others $own $tm1_spacing]} {
        incr left_out
        continue
      }
      set via_box [list $x1 [expr {$via_y - 4 * $dbu}] $x2 [expr {$via_y + 4 * $dbu}]]
      set via_clear 1
      foreach other $vias {
        if {[near $via_box $other [expr {3 * $dbu / 2}]]} {
          set via_clear 0
          break
        }
      }
      if {!$via_clear} {
        incr left_out
        continue
      }
      odb::dbSBox_create $swire $tm1 {*}$wire STRIPE
      set made [odb::dbSBox_create $swire $via $x $via_y STRIPE]
      lappend vias [list [$made xMin] [$made yMin] [$made xMax] [$made yMax]]
      lappend own $wire
      incr added
    }
  }
  puts "$net_name: [llength $verticals] TopMetal1 straps and pins over the lanes, $added pieces to the rail\
    and the first strap north of the lanes, $left_out left out for spacing"
}

foreach net {VDD VSS} {
  check_power_grid -net $net
}
save_stage $folder power
