# Layout flow procedures

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# Tool hooks. The tools settings may give these with the place-and-route
# tool's own options; here they add nothing.
proc clock_tree_options {} {
  return {}
}
# Time as the sign-off's timer does, from the cells' tables alone.
proc signoff_delay_model {} {
}
if {[info exists ::env(LAYOUT_HOOKS)] && $::env(LAYOUT_HOOKS) ne ""} {
  source $::env(LAYOUT_HOOKS)
}

set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lef $platform/lef/sg13g2_stdcell.lef
set site CoreSite
set row_height 3.78
set site_width 0.48

# Find a kit macro's view in the platform first, then in the SRAM library.
proc macro_view {master kind corner} {
  global platform sram_kit
  if {$kind eq "lef"} {
    set name $master.lef
  } else {
    set name ${master}_$corner.lib
  }
  foreach folder [list $platform/$kind $sram_kit/$kind] {
    if {[file exists $folder/$name]} {
      return $folder/$name
    }
  }
  error "no $kind view of $master for $corner"
}

# Corner names as the Liberty files end. Macros have their fast view at -55 C.
proc cell_liberty {corner} {
  global platform
  return $platform/lib/sg13g2_stdcell_$corner.lib
}

proc macro_corner {corner} {
  if {$corner eq "fast_1p32V_m40C"} {
    return fast_1p32V_m55C
  }
  return $corner
}

proc read_physical {macros extra_lefs} {
  global tech_lef cell_lef
  read_lef $tech_lef
  read_lef $cell_lef
  foreach master $macros {
    read_lef [macro_view $master lef {}]
  }
  foreach lef $extra_lefs {
    read_lef $lef
  }
}

# Read the cells', macros' and other views at one corner or more. With
# more than one, each becomes a corner of the session, so that repair sees
# setup at the slow corner and hold at the fast one. An extra view's path
# names its corner as %corner%. Timing views are written in sessions of a
# single corner, since a view written with several loaded mixes their delays.
proc read_timing {corners macros extra_libs} {
  set several [expr {[llength $corners] > 1}]
  if {$several} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    set option [expr {$several ? [list -corner $corner] : {}}]
    read_liberty {*}$option [cell_liberty $corner]
    foreach master $macros {
      read_liberty {*}$option [macro_view $master lib [macro_corner $corner]]
    }
    foreach lib $extra_libs {
      read_liberty {*}$option [string map [list %corner% $corner] $lib]
    }
  }
}

# Set the timing context of a session.
proc set_timing_context {sdc} {
  global platform
  read_sdc $sdc
  source $platform/setRC.tcl
  set_timing_derate -early 0.95
  set_timing_derate -late 1.05
  set_clock_uncertainty -setup 0.19 [all_clocks]
  set_clock_uncertainty -hold 0.05 [all_clocks]
}

# Tracks on the cells' grid. The platform's own tracks miss it on Metal1 to Metal5.
proc make_cell_tracks {} {
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
  }
  make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
  make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
}

# Global routing keeps a share of each layer in hand for pin access and
# vias. The lane's channels beside the macros hold no cells and need none of
# it, and the heavier shares of 0.65 on Metal2 and 0.5 on Metal3 left them
# overflowing on paper with tracks still free.
proc set_route_adjustments {} {
  set_global_routing_layer_adjustment Metal2 0.2
  set_global_routing_layer_adjustment Metal3 0.2
  set_global_routing_layer_adjustment Metal4 0.1
  set_global_routing_layer_adjustment Metal5 0.1
  set_global_routing_layer_adjustment TopMetal1 0.1
}

proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

# Find the instances of a master by name, in the order of the first index
# in their names (slot number, lane number).
proc find_instances {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} {
      continue
    }
    set name [$inst getName]
    if {![string match $pattern $name]} {
      continue
    }
    set index 0
    regexp {(\d+)} $name -> index
    lappend found [list $index $name $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -index 1 $found]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

# Give each cell the unit of the first pattern that its name matches, by
# instance name, since the scan swap makes new instances. Registers carry
# their unit in their names, and a gate takes the unit of a register or gate
# that it feeds.
proc assign_units {members} {
  set units {}
  set pending {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    if {![string match *df* [$master getName]]} {
      lappend pending $inst
      continue
    }
    set name [string map {\\ {}} [$inst getName]]
    foreach {unit patterns} $members {
      if {[matches_any $name $patterns]} {
        dict set units [$inst getName] $unit
        break
      }
    }
  }
  while {[llength $pending] > 0} {
    set left {}
    foreach inst $pending {
      set found {}
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        foreach sink [[$iterm getNet] getITerms] {
          set sink_name [[$sink getInst] getName]
          if {[dict exists $units $sink_name]} {
            set found [dict get $units $sink_name]
            break
          }
        }
        if {$found ne ""} {
          break
        }
      }
      if {$found eq ""} {
        lappend left $inst
      } else {
        dict set units [$inst getName] $found
      }
    }
    if {[llength $left] == [llength $pending]} {
      break
    }
    set pending $left
  }
  return $units
}

# Sum the area of a unit's cells in um2.
proc unit_area {units unit} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set area 0.0
  dict for {name owner} $units {
    if {$owner eq $unit} {
      set master [[$block findInst $name] getMaster]
      set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
  }
  return $area
}

# Keep the cells of a unit inside a box in microns, or inside a list of
# boxes. The placer closes such a region to every other cell, so the boxes
# must leave rows free around them.
proc fence_unit {name boxes units unit} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  if {[llength [lindex $boxes 0]] == 1} {
    set boxes [list $boxes]
  }
  set region [odb::dbRegion_create $block $name]
  set box_area 0.0
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    odb::dbBox_create $region [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
      [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
    set box_area [expr {$box_area + ($x2 - $x1) * ($y2 - $y1)}]
  }
  set group [odb::dbGroup_create $region $name]
  set count 0
  set area 0.0
  dict for {inst_name owner} $units {
    if {$owner ne $unit} {
      continue
    }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL" || [$inst isFixed]} {
      continue
    }
    $group addInst $inst
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    incr count
  }
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    puts [format "  %-24s (%.1f, %.1f) to (%.1f, %.1f)" $name $x1 $y1 $x2 $y2]
  }
  puts [format "  %-24s %6d cells, %8.0f um2 in %.0f um2, %.0f%% full" \
    $name $count $area $box_area [expr {100.0 * $area / $box_area}]]
}

# Lift the fences once global placement has placed the cells.
proc remove_fences {} {
  set block [ord::get_db_block]
  foreach region [$block getRegions] {
    foreach group [$region getGroups] {
      foreach inst [$group getInsts] {
        $group removeInst $inst
      }
      odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
  }
  puts "fences removed"
}

# Put a macro at a lower-left corner in microns and fix it there.
proc fix_macro {inst x y orient} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "  %-48s %-3s at (%.2f, %.2f) to (%.2f, %.2f)" [$inst getName] $orient \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc bus_bits {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# Place pins in a row along one edge, from a start position at a fixed pitch.
# North and south pins go on a vertical layer, east and west on a horizontal one.
proc place_pin_row {pins edge start pitch} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set width [expr {[$die dx] / double($dbu)}]
  set height [expr {[$die dy] / double($dbu)}]
  set position $start
  foreach pin $pins {
    switch $edge {
      south { set layer Metal2; set location [list $position 0]; set size {0.3 1.0} }
      north { set layer Metal2; set location [list $position $height]; set size {0.3 1.0} }
      west { set layer Metal3; set location [list 0 $position]; set size {1.0 0.3} }
      east { set layer Metal3; set location [list $width $position]; set size {1.0 0.3} }
    }
    place_pin -pin_name $pin -layer $layer -location $location -pin_size $size \
      -force_to_die_boundary -placed_status
    set position [expr {$position + $pitch}]
  }
  return $position
}

# Take out the chains of buffers that timed placement strings along side
# paths, and let the repair buffer those nets again as trees. On the lane's
# first netlist such chains left the core reset 3 ns late at the flops.
proc remove_placement_buffers {} {
  set chains {}
  foreach inst [get_cells rebuffer*] {
    if {[string match sg13g2_buf_* [get_property [get_lib_cells -of_objects $inst] name]]} {
      lappend chains [get_full_name $inst]
    }
  }
  if {[llength $chains] > 0} {
    remove_buffers {*}$chains
  }
  puts "removed [llength $chains] placement buffers"
}

# Put a buffer between every input port and the logic that it drives where
# none stands yet. The port buffering skips inputs held by case analysis,
# and the scan stitching can join a port straight to a flop. Each buffer
# starts at its port, and is kept from the repairs, whose buffer removal
# took them out again. Timing repair can also remap a port's buffer into
# the gates that it drives, so the top calls this after its last repair.
proc buffer_open_inputs {buffer_cell} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set added 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"
        || [$net isDoNotTouch] || [is_clock_net $net]} {
      continue
    }
    # Antenna diodes on the port's net are no logic.
    set loads {}
    foreach iterm [$net getITerms] {
      if {![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] == 0} {
      continue
    }
    if {[llength $loads] == 1 && [string match sg13g2_buf_* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      continue
    }
    set name [string map {[ _ ] {}} [$bterm getName]]
    set box [$bterm getBBox]
    set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    set buffer [insert_buffer -net [get_nets -of_objects [get_ports [$bterm getName]]] \
      -buffer_cell $buffer_cell -location $location -buffer_name ${name}_input -net_name ${name}_buffered]
    set_dont_touch $buffer
    incr added
  }
  puts "port buffers: $added inputs buffered by hand"
}

proc save_stage {folder stage} {
  write_db $folder/$stage.odb
  write_def $folder/$stage.def
  puts "wrote $folder/$stage.odb and $folder/$stage.def"
}

# Utilization is the cell area over the core less the macros and their
# halos, which is the area of the rows. Fill, decap and tap cells do not
# count. The share of the core with the macros is what sign-off reports.
proc report_utilization {label} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] / double($dbu) * [$core dy] / double($dbu)}]
  set row_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [$box dx] / double($dbu) * [$box dy] / double($dbu)}]
  }
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] / double($dbu) * [$master getHeight] / double($dbu)}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller] && ![string match *decap* [$master getName]]} {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  puts [format "%s: cells %.0f um2, rows %.0f um2, macros %.0f um2, core %.0f um2" \
    $label $cell_area $row_area $macro_area $core_area]
  puts [format "%s: utilization %.1f%% of the rows, %.1f%% of the core with macros" $label \
    [expr {100.0 * $cell_area / $row_area}] [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
}

proc report_timing_summary {prefix} {
  set wns [expr {[sta::worst_slack_cmd max] * 1e9}]
  set tns [expr {[sta::total_negative_slack_cmd max] * 1e9}]
  puts [format "setup: WNS %.3f ns, TNS %.3f ns" $wns $tns]
  report_checks -path_delay max -group_path_count 10 -format end > $prefix.endpoints.rpt
  report_checks -path_delay max -group_path_count 3 -fields {slew capacitance fanout} \
    -digits 3 > $prefix.paths.rpt
  report_checks -path_delay max -format summary
  puts "worst paths in $prefix.paths.rpt"
}

# Count the overflowing places that the router left in its report.
proc report_overflow {report} {
  set count 0
  if {[file exists $report]} {
    set stream [open $report]
    foreach line [split [read $stream] "\n"] {
      if {[string match -nocase "*violation*" $line] || [string match "*overflow*" $line]} {
        incr count
      }
    }
    close $stream
  }
  puts "global route overflow: $count places"
  return $count
}

# Report the share of Metal2 and Metal4 tracks that global routing uses
# across a horizontal cut from x1 to x2 at height y, in microns.
proc report_channel_use {label y x1 x2} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set cut [expr {round($y * $dbu)}]
  set left [expr {round($x1 * $dbu)}]
  set right [expr {round($x2 * $dbu)}]
  set tracks [expr {int(($x2 - $x1) / 0.48)}]
  foreach layer {Metal2 Metal4} {
    set used($layer) 0
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set seen {}
    foreach guide [$net getGuides] {
      set layer [[$guide getLayer] getName]
      if {![info exists used($layer)] || $layer in $seen} {
        continue
      }
      set box [$guide getBox]
      if {[$box yMin] < $cut && [$box yMax] > $cut && [$box xMax] > $left && [$box xMin] < $right} {
        incr used($layer)
        lappend seen $layer
      }
    }
  }
  foreach layer {Metal2 Metal4} {
    puts [format "%s: %s %d of %d tracks (%.0f%%)" $label $layer $used($layer) $tracks \
      [expr {100.0 * $used($layer) / $tracks}]]
  }
}


# Place the registers on a macro's data pins in the rows in front of its pin
# edge, near their pins, and fix them. The read path has little slack after
# the macro's 5.4 ns clock to output. With any_cell, the first cell behind an
# output pin stands in where the pin feeds logic. Further registers of the
# macro's own logic, matched by name, go beside those of its BIST pins.
proc place_pin_registers {macro pins_north patterns {any_cell 0} {others {}}} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set box [$macro getBBox]
  set row_step [expr {round($::row_height * $dbu)}]
  set site_step [expr {round($::site_width * $dbu)}]

  # collect the registers on the chosen pins
  set found {}
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    set pin_name [[$iterm getMTerm] getName]
    if {$net eq "NULL" || [llength [$net getITerms]] > 4 || ![matches_any $pin_name $patterns]} {
      continue
    }
    set wanted [expr {[$iterm isOutputSignal] ? "D" : "Q"}]
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if {$inst eq $macro || [$inst isPlaced] || [[$inst getMaster] isBlock]} {
        continue
      }
      if {[[$other getMTerm] getName] eq $wanted || ($any_cell && [$iterm isOutputSignal])} {
        set pin [$iterm getBBox]
        lappend found [list [expr {([$pin xMin] + [$pin xMax]) / 2}] $inst]
        break
      }
    }
  }

  # put the others beside the BIST pins' registers
  set bist_x {}
  foreach entry $found {
    if {[string match *bist* [[lindex $entry 1] getName]]} {
      lappend bist_x [lindex $entry 0]
    }
  }
  set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  if {[llength $bist_x] > 0} {
    set centre [expr {round([tcl::mathop::+ {*}$bist_x] / double([llength $bist_x]))}]
  }
  set taken [lmap entry $found {lindex $entry 1}]
  foreach inst [$block getInsts] {
    if {![$inst isPlaced] && $inst ni $taken && [string match *df* [[$inst getMaster] getName]]
        && [matches_any [string map {\\ {}} [$inst getName]] $others]} {
      lappend found [list $centre $inst]
    }
  }

  # find the rows in front of the pin edge, nearest first
  set rows {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMax] <= [$box xMin] || [$row_box xMin] >= [$box xMax]} {
      continue
    }
    if {$pins_north} {
      set gap [expr {[$row_box yMin] - [$box yMax]}]
    } else {
      set gap [expr {[$box yMin] - [$row_box yMax]}]
    }
    if {$gap >= 0 && $gap < 12 * $row_step} {
      lappend rows [list $gap [$row_box yMin] [$row getOrient] [$row_box xMin] [$row_box xMax]]
    }
  }
  set rows [lsort -integer -index 0 $rows]
  set free {}
  foreach row $rows {
    lappend free [lindex $row 3]
  }

  # fill each row from the west, taking the first row with room near the pin
  set placed 0
  foreach entry [lsort -integer -index 0 $found] {
    lassign $entry pin_x inst
    set width [[$inst getMaster] getWidth]
    set target [expr {($pin_x - $width / 2) / $site_step * $site_step}]
    for {set index 0} {$index < [llength $rows]} {incr index} {
      lassign [lindex $rows $index] gap y orient row_left row_right
      set x [expr {max($target, [lindex $free $index])}]
      if {$x - $target <= 80 * $site_step && $x + $width <= $row_right} {
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        lset free $index [expr {$x + $width}]
        incr placed
        break
      }
    }
  }
  puts "  [$macro getName]: $placed of [llength $found] registers placed"
  return $placed
}

proc pin_arrival {inst pin} {
  return [get_property [get_pins "[$inst getName]/$pin"] arrival_max_rise]
}

proc is_clock_buffer {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

# Report the insertion delay and skew of a clock at the registers, with the
# macros apart, since their clock pins run early on purpose, and the clock
# pins of hardened partitions apart, since their own tree follows.
proc report_clock_skew_by_kind {clock} {
  set block [ord::get_db_block]
  foreach kind {registers macros partitions} {
    set arrivals($kind) {}
  }
  foreach pin [all_registers -clock $clock -clock_pins] {
    set inst [$block findInst [get_name [get_cells -of_objects $pin]]]
    if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} {
      set kind registers
    } elseif {[string match */A_*CLK [get_full_name $pin]]} {
      set kind macros
    } elseif {[get_property $pin lib_pin_name] eq $clock} {
      set kind partitions
    } else {
      continue
    }
    lappend arrivals($kind) [get_property $pin arrival_max_rise]
  }
  foreach kind {registers macros partitions} {
    if {[llength $arrivals($kind)] == 0} {
      continue
    }
    set low [tcl::mathfunc::min {*}$arrivals($kind)]
    set high [tcl::mathfunc::max {*}$arrivals($kind)]
    set mean [expr {[tcl::mathop::+ {*}$arrivals($kind)] / [llength $arrivals($kind)]}]
    puts [format "clock %s at %d %s: insertion %.3f to %.3f ns, mean %.3f, skew %.3f ns" \
      $clock [llength $arrivals($kind)] $kind $low $high $mean [expr {$high - $low}]]
  }
}

# Carry the macros' planned clock advance as an ideal latency on their clock
# pins until the tree is built. Placement times ideal clocks, so without it
# every read path shows the advance as a miss that no repair can mend.
proc advance_macro_clocks {instances pins advance} {
  set ::macro_latency [list $instances $pins $advance]
  foreach inst $instances {
    foreach pin $pins {
      set_clock_latency [expr {-$advance}] [get_pins "[$inst getName]/$pin"]
    }
  }
  puts [format "macro clocks: %d macros ideally %.2f ns ahead until the tree is built" \
    [llength $instances] $advance]
}

# Clock a macro at least an advance in ns ahead of the registers on its data
# pins. The clock moves up the tree, through buffers only, until it is that
# far ahead or reaches the root, and a buffer of its own there drives the
# macro's clock pins. Hung on the upper net itself, a macro's pins and wire
# slowed the whole branch below it, and the registers' skew grew from 0.17
# to 0.54 ns.
proc move_clock_pins_up {macro pins advance} {
  set block [ord::get_db_block]
  set total 0.0
  set count 0
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 4} {
      continue
    }
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if {$inst ne $macro && [[$other getMTerm] getName] in {D Q} && [$inst findITerm CLK] ne "NULL"} {
        set total [expr {$total + [pin_arrival $inst CLK]}]
        incr count
      }
    }
  }
  if {$count == 0} {
    return
  }
  set registers [expr {$total / $count}]
  set target [expr {$registers - $advance}]

  # climb until the new buffer's output is early enough
  set buffer_delay 0.12
  set net [[$macro findITerm [lindex $pins 0]] getNet]
  set arrival [pin_arrival $macro [lindex $pins 0]]
  set moves 0
  set driver {}
  while {$arrival > $target} {
    set upper {}
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set upper [$other getInst]
      }
    }
    if {$upper eq {} || ![is_clock_buffer $upper]} {
      break
    }
    set driver $upper
    set net [[$driver findITerm A] getNet]
    set arrival [expr {[pin_arrival $driver A] + $buffer_delay}]
    incr moves
  }
  if {$moves == 0} {
    puts [format "  %s: %.3f ns, registers %.3f ns, left in place" [$macro getName] $arrival $registers]
    return
  }

  # hang the macro on a buffer of its own beside the upper buffer
  set name [string map {\\ {} [ _ ] _ . _} [$macro getName]]_clock
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] $name]
  set macro_net [odb::dbNet_create $block ${name}_net]
  $macro_net setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $macro_net
  $buffer setLocation {*}[$driver getLocation]
  $buffer setPlacementStatus PLACED
  foreach pin $pins {
    set iterm [$macro findITerm $pin]
    $iterm disconnect
    $iterm connect $macro_net
  }
  estimate_parasitics -placement

  # Climb on while the new buffer and its wire left the macro late. Their
  # delay is up to 0.25 ns more than the estimate above, which left four of
  # a lane's six macros 0.6 ns ahead instead of 0.7.
  set arrival [pin_arrival $macro [lindex $pins 0]]
  while {$arrival > $target} {
    set upper {}
    foreach other [[[$buffer findITerm A] getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set upper [$other getInst]
      }
    }
    if {$upper eq {} || ![is_clock_buffer $upper]} {
      break
    }
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect [[$upper findITerm A] getNet]
    $buffer setLocation {*}[$upper getLocation]
    incr moves
    estimate_parasitics -placement
    set arrival [pin_arrival $macro [lindex $pins 0]]
  }
  puts [format "  %s: %.3f ns, registers %.3f ns, advance %.3f ns, on its own buffer %d levels up" \
    [$macro getName] $arrival $registers [expr {$registers - $arrival}] $moves]
}

# Remove the clock buffers that a macro's move up the tree left without a
# load, and any buffer above them that then drives nothing. They cost power
# and area, and an open clock net breaks no timing check that would show it.
proc remove_sinkless_clock_buffers {} {
  set block [ord::get_db_block]
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach inst [$block getInsts] {
      if {![is_clock_buffer $inst]} {
        continue
      }
      set input [[$inst findITerm A] getNet]
      if {$input eq "NULL" || [$input getSigType] ne "CLOCK"} {
        continue
      }
      set output [[$inst findITerm X] getNet]
      set loads 0
      if {$output ne "NULL"} {
        set loads [llength [$output getBTerms]]
        foreach iterm [$output getITerms] {
          incr loads [$iterm isInputSignal]
        }
      }
      if {$loads > 0} {
        continue
      }
      puts "  removed [$inst getName], which drove nothing"
      odb::dbInst_destroy $inst
      if {$output ne "NULL"} {
        odb::dbNet_destroy $output
      }
      incr removed
      set found 1
    }
  }
  puts "clock buffers removed: $removed"
}

# Place spare cells for metal changes in groups on a grid, inputs tied and
# outputs open. The flops are left free of dont_touch, since the tree
# builder must clock them.
set spare_group {
  sg13g2_nand2_1 2 sg13g2_nor2_1 2 sg13g2_inv_1 2 sg13g2_a21oi_1 1 sg13g2_o21ai_1 1
  sg13g2_mux2_1 1 sg13g2_buf_2 1 sg13g2_dfrbpq_1 2
}

proc place_spare_groups {pitch} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set columns [expr {max(1, int(ceil([$core dx] / double($dbu) / $pitch)))}]
  set rows [expr {max(1, int(ceil([$core dy] / double($dbu) / $pitch)))}]
  set made 0
  set groups 0
  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
      set x [expr {[$core xMin] + round(($column + 0.5) * [$core dx] / $columns)}]
      set y [expr {[$core yMin] + round(($row + 0.5) * [$core dy] / $rows)}]

      # take the nearest row under the grid point, or none over a block
      set nearest {}
      foreach site_row [$block getRows] {
        set box [$site_row getBBox]
        if {[$box xMin] <= $x && $x < [$box xMax]
            && ($nearest eq {} || abs([$box yMin] - $y) < abs($nearest - $y))} {
          set nearest [$box yMin]
        }
      }
      if {$nearest eq {} || abs($nearest - $y) > $pitch * $dbu / 2} {
        continue
      }
      incr made [place_spare_group spare_${column}_$row $x $nearest]
      incr groups
    }
  }
  puts "placed $groups spare groups, $made cells, $pitch um apart"
}

# Make one spare group at a point in database units, on two tie cells of
# its own, and return its cell count.
proc place_spare_group {name x y} {
  global spare_group
  set block [ord::get_db_block]
  set db [ord::get_db]
  set low [odb::dbNet_create $block ${name}_low]
  set high [odb::dbNet_create $block ${name}_high]
  set tie [odb::dbInst_create $block [$db findMaster sg13g2_tielo] ${name}_tielo]
  [$tie findITerm L_LO] connect $low
  set tie_high [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] ${name}_tiehi]
  [$tie_high findITerm L_HI] connect $high
  set cells [list $tie $tie_high]
  set index 0
  foreach {master count} $spare_group {
    for {set copy 0} {$copy < $count} {incr copy} {
      set inst [odb::dbInst_create $block [$db findMaster $master] ${name}_[incr index]]
      foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isInputSignal]} {
          $iterm connect [expr {$pin eq "RESET_B" ? $high : $low}]
        }
      }
      lappend cells $inst
    }
  }
  foreach inst $cells {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    if {![string match *df* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
  }
  return [llength $cells]
}

# Centres of the spare groups, in database units.
proc spare_centres {} {
  set groups {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(spare_\d+_\d+)_} [$inst getName] -> group]} {
      dict lappend groups $group [$inst getLocation]
    }
  }
  set centres {}
  dict for {group points} $groups {
    set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
    lappend centres [list $x $y]
  }
  return $centres
}

# Find the row farthest from every spare group. Returns its distance in
# microns and the middle of the row in database units.
proc farthest_spare_row {} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set centres [spare_centres]
  set farthest [list 0.0 0 0]
  foreach row [$block getRows] {
    set box [$row getBBox]
    set nearest {}
    foreach centre $centres {
      lassign $centre x y
      set dx [expr {max(0, [$box xMin] - $x, $x - [$box xMax])}]
      set dy [expr {max(0, [$box yMin] - $y, $y - [$box yMax])}]
      set distance [expr {hypot($dx, $dy) / $dbu}]
      if {$nearest eq {} || $distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest ne {} && $nearest > [lindex $farthest 0]} {
      set farthest [list $nearest [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin]]
    }
  }
  return $farthest
}

# Add spare groups until no row is farther than a limit from a group. The
# grid of groups leaves rows without one where a grid point falls over a
# macro and the nearest row lies beyond it.
proc add_spare_groups {limit} {
  set groups 0
  set added 0
  while {1} {
    lassign [farthest_spare_row] distance x y
    if {$distance <= $limit} {
      break
    }
    incr groups
    incr added [place_spare_group spare_100_$groups $x $y]
  }
  puts "spares: $groups groups of $added cells added, so that no row is over $limit um from a group"
}

# Share each spare group's inputs among tie cells that drive at most a
# given number of pins, a spare cell's pins always on one of them, and keep
# those tie cells and nets from repair. A group's tie-low net holds 24
# pins, and timing repair parted it for the fanout limit by putting a
# buffer in front of the flops, the only loads that it may touch. Groups
# already parted keep their ties.
proc part_spare_ties {limit} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set groups {}
  foreach inst [$block getInsts] {
    if {[regexp {^(spare_\d+_\d+)_(\d+)$} [$inst getName] -> group index]} {
      dict lappend groups $group [list $index $inst]
    }
  }
  set added 0
  set nets 0
  dict for {group members} $groups {
    set cells [lmap member [lsort -integer -index 0 $members] {lindex $member 1}]
    foreach {level suffix master pin} {low lo sg13g2_tielo L_LO high hi sg13g2_tiehi L_HI} {
      set tie [$block findInst ${group}_tie$suffix]
      set group_net [$block findNet ${group}_$level]
      if {$tie eq "NULL" || $group_net eq "NULL"} {
        error "spare ties: group $group has no tie-$level cell"
      }
      lassign [$tie getLocation] x y
      set ties [list $tie]
      set net $group_net

      # fill each tie up to the limit, a cell at a time
      set count 0
      foreach inst $cells {
        set pins {}
        foreach iterm [$inst getITerms] {
          if {[$iterm getNet] eq $group_net} {
            lappend pins $iterm
          }
        }
        if {[llength $pins] == 0} {
          continue
        }
        if {$count + [llength $pins] > $limit} {
          set part [llength $ties]
          set tie [odb::dbInst_create $block [$db findMaster $master] ${group}_tie$suffix$part]
          $tie setLocation $x $y
          $tie setPlacementStatus PLACED
          set net [odb::dbNet_create $block ${group}_$level$part]
          [$tie findITerm $pin] connect $net
          lappend ties $tie
          incr added
          set count 0
        }
        # A dont_touch cell refuses a new connection, so lift it for the move.
        if {$net ne $group_net} {
          set kept [$inst isDoNotTouch]
          $inst setDoNotTouch 0
          foreach iterm $pins {
            $iterm disconnect
            $iterm connect $net
          }
          $inst setDoNotTouch $kept
        }
        incr count [llength $pins]
      }

      # keep the ties and their nets from repair
      foreach tie $ties {
        $tie setDoNotTouch 1
        [[$tie findITerm $pin] getNet] setDoNotTouch 1
        incr nets
      }
    }
  }
  puts "spares: $added tie cells added, $nets tie nets of at most $limit pins kept from repair"
}

proc is_clock_net {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] in {CLK A_CLK A_BIST_CLK}} {
      return 1
    }
  }
  return 0
}

# List the signal nets, other than clocks and ties, above a fanout.
proc wide_nets {limit} {
  set names {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL" || [is_clock_net $net] || [llength [$net getITerms]] <= $limit} {
      continue
    }
    set tied 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
        set tied 1
      }
    }
    if {!$tied} {
      lappend names [$net getName]
    }
  }
  return $names
}

# Give each of the nets one buffer for each band of height, at the middle
# of the band, and let the repair build each band's own tree from it. A
# tree built over the whole block crosses every band many times, which the
# channels beside the macros can't carry.
proc buffer_by_band {names bands} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set die [$block getDieArea]
  foreach name $names {
    set net [$block findNet $name]
    set leaves [llength [$net getITerms]]
    set index 0
    foreach band $bands {
      lassign $band low high
      set band_net [odb::dbNet_create $block ${name}_band$index]
      set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_8] ${name}_band${index}_buffer]
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $band_net
      $buffer setLocation [expr {([$die xMin] + [$die xMax]) / 2}] [expr {round(($low + $high) / 2 * $dbu)}]
      $buffer setPlacementStatus PLACED
      set moved 0
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {$inst eq $buffer || ![$iterm isInputSignal]} {
          continue
        }
        set y [expr {[lindex [$inst getLocation] 1] / double($dbu)}]
        if {$y >= $low && $y < $high} {
          $iterm disconnect
          $iterm connect $band_net
          incr moved
        }
      }
      if {$moved == 0} {
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $band_net
        continue
      }
      puts [format "  %s: %d of %d sinks from y = %.0f to %.0f" $name $moved $leaves $low $high]
      incr index
    }
  }
}

# Fill the free row space with decap cells before detailed routing. The
# placer fills a gap only whole, so gaps that the decap cells can't fill
# exactly take fill cells too, and these come out again at once. Those
# gaps get plain fill cells after routing, because the kit's decap cells
# break Metal1 spacing (M1.b) when they are placed on a routed design.
proc place_decap {} {
  filler_placement -prefix DECAP_ {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
  set decap 0
  set removed 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match DECAP_* [$inst getName]]} {
      continue
    }
    if {[string match sg13g2_fill_* $master]} {
      odb::dbInst_destroy $inst
      incr removed
    } else {
      incr decap
    }
  }
  global_connect
  puts "decap: $decap cells placed, $removed gaps left for fill cells"
}

# Route globally, with a fresh congestion report, and count the overflow.
# The router writes the markers of an earlier route into the report when
# the new one has none, so they are cleared first.
proc route_globally {folder stage} {
  set report $folder/${stage}_congestion.rpt
  file delete $report
  foreach category [[ord::get_db_block] getMarkerCategories] {
    if {[$category getName] eq "Global route"} {
      odb::dbMarkerCategory_destroy $category
    }
  }
  set start [clock seconds]
  global_route -congestion_iterations 50 -congestion_report_file $report
  puts "global route: [expr {[clock seconds] - $start}] s"
  return [report_overflow $report]
}

# Fill every metal layer up to a top layer, over the whole die. A lane
# stops at Metal5, because the top owns TopMetal1 between the lane's straps
# and all of TopMetal2 over the lane. The rules in flow/metal_fill.json keep
# to the kit's fill rules (shapes 1 to 5 um, 0.42 um apart and 0.42 um from
# other metal), lay each shape along its layer's routing direction, and take
# widths in steps of 0.2 um, so that the gaps between the wires of routed
# areas take fill too and the lane reaches the kit's global minimum of 35%.
#
# Open areas and the Metal5 over the SRAMs then fill to 60 to 75%, which is
# 25 to 45 points over the SRAMs' own Metal2 to Metal4 (about 37 to 47%) or
# over the routed areas beside them. The design keeps adjacent density
# windows within 20 points across SRAM edges, so cap_fill_density thins
# the fill in each tile whose fill alone covers more than the layer's cap.
proc place_metal_fill {top_layer {caps {}} {macro_caps {}}} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set die [$block getDieArea]
  density_fill -rules flow/metal_fill.json -area [list 0 0 \
    [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
  set top_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
  foreach fill [$block getFills] {
    set layer [$fill getTechLayer]
    if {[$layer getRoutingLevel] > $top_level} {
      odb::dbFill_destroy $fill
    }
  }
  if {[llength $caps] > 0} {
    cap_fill_density $caps $macro_caps 25.0
  }
  foreach fill [$block getFills] {
    incr count([[$fill getTechLayer] getName])
  }
  foreach layer [lsort [array names count]] {
    puts [format "metal fill: %-9s %6d shapes" $layer $count($layer)]
  }
}

# Thin the fill to at most a share of each square tile, layer by layer.
# caps is a list of layer and percent pairs, macro_caps the same for tiles
# whose centre lies on a macro, and tile is the tile side in um. A shape
# counts in the tile of its centre. Within a tile the shapes are
# kept in order of position with error diffusion, so that the kept shapes
# spread evenly over the tile. The result depends only on the database.
proc cap_fill_density {caps macro_caps tile} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set side [expr {round($tile * $dbu)}]
  set tile_area [expr {double($side) * $side}]
  array set cap $caps
  array set macro_cap $macro_caps
  set outlines {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      set box [$inst getBBox]
      lappend outlines [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach fill [$block getFills] {
    set layer [[$fill getTechLayer] getName]
    if {![info exists cap($layer)]} {
      continue
    }
    set rect [$fill getRect]
    set x [expr {([$rect xMin] + [$rect xMax]) / 2}]
    set y [expr {([$rect yMin] + [$rect yMax]) / 2}]
    set key "$layer,[expr {$x / $side}],[expr {$y / $side}]"
    set area [expr {double([$rect xMax] - [$rect xMin]) * ([$rect yMax] - [$rect yMin])}]
    lappend shapes($key) [list $y $x $area $fill]
    set covered($key) [expr {[info exists covered($key)] ? $covered($key) + $area : $area}]
  }
  foreach key [lsort [array names shapes]] {
    lassign [split $key ,] layer column row
    set percent $cap($layer)
    if {[info exists macro_cap($layer)]} {
      set x [expr {($column + 0.5) * $side}]
      set y [expr {($row + 0.5) * $side}]
      foreach outline $outlines {
        lassign $outline x1 y1 x2 y2
        if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
          set percent $macro_cap($layer)
          break
        }
      }
    }
    set allowed [expr {$percent / 100.0 * $tile_area}]
    if {$covered($key) <= $allowed} {
      continue
    }
    set keep [expr {$allowed / $covered($key)}]
    set credit 0.0
    foreach shape [lsort -index 1 -integer [lsort -index 0 -integer $shapes($key)]] {
      set credit [expr {$credit + $keep}]
      if {$credit >= 1.0} {
        set credit [expr {$credit - 1.0}]
      } else {
        odb::dbFill_destroy [lindex $shape 3]
        incr removed($layer)
      }
    }
  }
  foreach layer [lsort [array names removed]] {
    puts [format "metal fill: %-9s %6d shapes taken out over the caps" $layer $removed($layer)]
  }
}

# Report setup and hold of a routed level at one corner.
proc report_final_timing {prefix corner} {
  puts "timing at $corner, extracted:"
  report_timing_summary $prefix
  report_checks -path_delay min -group_path_count 3 -digits 3 > $prefix.hold.rpt
  puts [format "hold: WNS %.3f ns, TNS %.3f ns" [expr {[sta::worst_slack_cmd min] * 1e9}] \
    [expr {[sta::total_negative_slack_cmd min] * 1e9}]]
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $prefix.limits.rpt
}

# Put a diode cell on a net at a point in microns, inside the core, for
# the legalizer to move to a row, and keep the repairs off it. A net under
# dont_touch takes the diode too.
proc add_diode {net master x y} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set name antenna_[llength [$block getInsts]]
  set diode [odb::dbInst_create $block $master $name]
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  [$diode findITerm A] connect $net
  $net setDoNotTouch $kept
  set x [expr {min(max(round($x * $dbu), [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max(round($y * $dbu), [$core yMin]), [$core yMax] - [$master getHeight])}]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  $diode setDoNotTouch 1
}

# Tell whether a port or a partition's output drives a net.
proc driven_from_edge {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock] && [[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      return 1
    }
  }
  return 0
}

# Protect the nets that cross a partition's edge, where the antenna checker
# sees only what the partition's abstract states of the gates and wires
# inside: one diode beside each input pin, and one beside each top-level
# gate that an output drives.
# An input pin with no row within reach gets none when a port or another
# partition drives it. These are the ADC pins 20 um above the die edge and
# the pins that face another lane across a channel, which holds no rows. A
# diode moved to the nearest row drew such a net hundreds of microns away
# and cost the scan paths across the channel 2 ns, and the short wire from
# the driving lane's output is protected by that output's drain. A pin that
# top-level logic drives gets its diode in the nearest row.
proc protect_partition_pins {partitions diode_name reach} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $diode_name]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set rows [lmap row [$block getRows] {$row getBBox}]
  set inputs 0
  set skipped 0
  set gates 0
  foreach partition $partitions {
    foreach iterm [$partition getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      set type [[$iterm getMTerm] getIoType]
      if {$type eq "INPUT"} {
        set pin [$iterm getBBox]
        set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
        set nearest {}
        foreach box $rows {
          set dx [expr {max(0, [$box xMin] - $x, $x - [$box xMax])}]
          set dy [expr {max(0, [$box yMin] - $y, $y - [$box yMax])}]
          set distance [expr {hypot($dx, $dy) / $dbu}]
          if {$nearest eq {} || $distance < $nearest} {
            set nearest $distance
          }
        }
        if {($nearest eq {} || $nearest > $reach) && [driven_from_edge $net]} {
          incr skipped
          continue
        }
        add_diode $net $master [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]
        incr inputs
        continue
      }
      if {$type ne "OUTPUT"} {
        continue
      }
      foreach sink [$net getITerms] {
        set inst [$sink getInst]
        if {[[$inst getMaster] isBlock] || [[$sink getMTerm] getIoType] ne "INPUT"} {
          continue
        }
        lassign [$inst getLocation] x y
        add_diode $net $master [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]
        incr gates
      }
    }
  }
  global_connect
  puts "lane inputs: $inputs diodes, $skipped pins driven from a port or a lane with no row within $reach um, $gates diodes beside the gates that lane outputs drive"
}

# Report the spare groups: their cells, which of them repairs may not
# touch, any in a scan chain, and the farthest row from a group.
# Write the spare-cell map: one row a spare cell, with its group, cell,
# place in um (lower left), orientation and the input ties. Partitions
# listed as instance and map file pairs add their spares, moved to the
# instance's place; a partition must stand in R0.
proc write_spare_map {file {partitions {}}} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set rows {}
  foreach inst [$block getInsts] {
    if {![regexp {^(spare_\d+_\d+)_} [$inst getName] -> group]} {
      continue
    }
    lassign [$inst getLocation] x y
    lappend rows [list [$inst getName] $group [[$inst getMaster] getName] \
      [format %.3f [expr {$x / double($dbu)}]] [format %.3f [expr {$y / double($dbu)}]] \
      [$inst getOrient]]
  }
  foreach {name map} $partitions {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "spare map: no instance $name"
    }
    if {[$inst getOrient] ne "R0"} {
      error "spare map: $name stands in [$inst getOrient], not R0"
    }
    lassign [$inst getLocation] x0 y0
    set stream [open $map]
    gets $stream header
    while {[gets $stream line] >= 0} {
      lassign [split $line ,] cell group master x y orient
      lappend rows [list $name/$cell $name/$group $master \
        [format %.3f [expr {$x + $x0 / double($dbu)}]] [format %.3f [expr {$y + $y0 / double($dbu)}]] $orient]
    }
    close $stream
  }
  set stream [open $file w]
  puts $stream "instance,group,cell,x_um,y_um,orientation"
  foreach row [lsort -index 0 $rows] {
    puts $stream [join $row ,]
  }
  close $stream
  puts "spare map: [llength $rows] cells in $file"
}

proc report_spares {} {
  set cells 0
  set ties 0
  set kept 0
  set scan 0
  set logic 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isFiller] && ![string match *decap* [$master getName]]} {
      incr logic
    }
    if {![string match spare_* [$inst getName]]} {
      continue
    }
    if {[string match sg13g2_tie* [$master getName]]} {
      incr ties
    } else {
      incr cells
    }
    if {[$inst isDoNotTouch]} {
      incr kept
    }
    if {[$inst findITerm SCE] ne "NULL"} {
      incr scan
    }
  }
  puts [format "spares: %d groups, %d cells (%.2f%% of %d instances) on %d tie cells, %d dont_touch, %d scan flops, farthest row %.0f um" \
    [llength [spare_centres]] $cells [expr {100.0 * $cells / $logic}] $logic $ties $kept $scan \
    [lindex [farthest_spare_row] 0]]
}
