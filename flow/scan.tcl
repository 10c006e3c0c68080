# Scan flop swap

set scan_flops {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

# Replace every plain flop by its mux-D twin with the same reset pin. The
# scan enable goes to SCE. SCD takes the flop's own output until the chains
# are stitched, so that no scan input floats and no extra net is made.
proc swap_scan_flops {enable_port} {
  global scan_flops
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable [$block findNet $enable_port]
  if {$enable eq "NULL"} {
    error "no net $enable_port for the scan enable"
  }
  set swapped 0
  foreach {plain scan} $scan_flops {
    set scan_master [$db findMaster $scan]
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne $plain} {
        continue
      }
      set name [$inst getName]
      set connections {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
          lappend connections [[$iterm getMTerm] getName] $net
        }
      }
      set orient [$inst getOrient]
      set location [$inst getLocation]
      set status [$inst getPlacementStatus]
      odb::dbInst_destroy $inst
      set new [odb::dbInst_create $block $scan_master $name]
      foreach {pin net} $connections {
        [$new findITerm $pin] connect $net
      }
      [$new findITerm SCE] connect $enable
      foreach pin {Q Q_N D} {
        if {[dict exists $connections $pin]} {
          [$new findITerm SCD] connect [dict get $connections $pin]
          break
        }
      }
      if {$status ne "NONE"} {
        $new setOrient $orient
        $new setLocation {*}$location
        $new setPlacementStatus $status
      }
      incr swapped
    }
  }
  puts "swapped $swapped flops for scan flops"
  return $swapped
}

# Scan chain stitching

set lockup_master sg13g2_dllrq_1

# First stages of the data and reset synchronizers, kept from the chain ends.
set synchronizer_first_stages {*.stage1* *.release_stages?0?*}

proc is_scan_flop {inst} {
  global scan_flops
  return [expr {[[$inst getMaster] getName] in [dict values $scan_flops]}]
}

proc is_synchronizer_first_stage {inst} {
  global synchronizer_first_stages
  return [matches_any [string map {\\ {}} [$inst getName]] $synchronizer_first_stages]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return {}
}

# Follow a clock pin up through clock gates, buffers and inverters to the
# port that drives it.
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq {}} {
      return {}
    }
    set inst [$driver getInst]
    set input {}
    foreach pin {CLK A} {
      if {[$inst findITerm $pin] ne "NULL"} {
        set input [$inst findITerm $pin]
        break
      }
    }
    if {$input eq {}} {
      return {}
    }
    set net [$input getNet]
  }
  return {}
}

proc iterm_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc bterm_centre {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Collect the scan flops of each clock port as {x y inst}.
proc scan_flops_by_clock {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_scan_flop $inst]} {
      continue
    }
    set root [clock_root [$inst findITerm CLK]]
    if {$root eq {}} {
      error "no clock port found for [$inst getName]"
    }
    lassign [$inst getLocation] x y
    dict lappend found $root [list $x $y $inst]
  }
  return $found
}

# Cut a list of {x y inst} into count bands of nearly equal size, from the south.
proc split_by_height {entries count} {
  set entries [lsort -integer -index 1 $entries]
  set total [llength $entries]
  set bands {}
  for {set index 0} {$index < $count} {incr index} {
    set first [expr {$index * $total / $count}]
    set last [expr {($index + 1) * $total / $count - 1}]
    lappend bands [lrange $entries $first $last]
  }
  return $bands
}

# Order a band as a short path: columns from one side to the other, up and
# down in turn, starting at the end of the first column nearer to start_y.
# The column width is the one that makes the wire across the columns and
# the wire along them about equal.
proc serpentine {entries eastward start_y} {
  if {[llength $entries] < 2} {
    return $entries
  }
  set xs [lmap entry $entries {lindex $entry 0}]
  set ys [lmap entry $entries {lindex $entry 1}]
  set west [tcl::mathfunc::min {*}$xs]
  set east [tcl::mathfunc::max {*}$xs]
  set south [tcl::mathfunc::min {*}$ys]
  set north [tcl::mathfunc::max {*}$ys]
  set width [expr {max(1, $east - $west)}]
  set height [expr {max(1, $north - $south)}]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set column [expr {max(5.0 * $dbu, sqrt(3.0 * $width * $height / [llength $entries]))}]
  set upward [expr {abs($south - $start_y) <= abs($north - $start_y)}]
  set keyed {}
  foreach entry $entries {
    lassign $entry x y
    set index [expr {int(($eastward ? $x - $west : $east - $x) / $column)}]
    set along [expr {($index % 2 == 0) == $upward ? $y : -$y}]
    lappend keyed [list $index $along $entry]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# Move a synchronizer's first stage away from both ends of a segment.
proc keep_ends_clear {entries} {
  set count [llength $entries]
  foreach end {first last} {
    set position [expr {$end eq "first" ? 0 : $count - 1}]
    if {![is_synchronizer_first_stage [lindex $entries $position 2]]} {
      continue
    }
    set step [expr {$end eq "first" ? 1 : -1}]
    for {set other [expr {$position + $step}]} {$other >= 0 && $other < $count} {incr other $step} {
      if {![is_synchronizer_first_stage [lindex $entries $other 2]]} {
        set swap [lindex $entries $other]
        lset entries $other [lindex $entries $position]
        lset entries $position $swap
        break
      }
    }
  }
  return $entries
}

# Return the net on a flop's Q, making one if Q is open.
proc output_net {inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set name [string map {\\ {} [ _ ] _ . _ $ _} [$inst getName]]_scan_q
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# Take away a net that drives nothing, with the tie or buffer behind it.
proc remove_if_unloaded {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver [driver_of $net]
    if {[llength [$net getITerms]] > ($driver eq {} ? 0 : 1)} {
      return
    }
    set next "NULL"
    if {$driver ne {}} {
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {![string match sg13g2_tie* $master] && ![string match sg13g2_buf_* $master]} {
        return
      }
      if {[$inst findITerm A] ne "NULL"} {
        set next [[$inst findITerm A] getNet]
      }
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    set net $next
  }
}

# Chain the flops from a net: each scan input takes the previous flop's Q.
# Returns the net on the last flop's Q.
proc stitch_segment {entries net} {
  foreach entry $entries {
    set inst [lindex $entry 2]
    set scan_input [$inst findITerm SCD]
    $scan_input disconnect
    $scan_input connect $net
    set net [output_net $inst]
  }
  return $net
}

# Put a lockup latch behind a segment, open while its clock is low, so that
# the next partition's first flop sees the data half a period after the edge.
# It stands at the given place, else beside the segment's last flop.
proc add_lockup_latch {name net last {location {}}} {
  global lockup_master
  set block [ord::get_db_block]
  set db [ord::get_db]
  set latch [odb::dbInst_create $block [$db findMaster $lockup_master] $name]
  set tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] ${name}_tiehi]
  set high [odb::dbNet_create $block ${name}_high]
  [$tie findITerm L_HI] connect $high
  [$latch findITerm RESET_B] connect $high
  [$latch findITerm D] connect $net
  [$latch findITerm GATE_N] connect [[$last findITerm CLK] getNet]
  set output [odb::dbNet_create $block ${name}_q]
  [$latch findITerm Q] connect $output
  if {$location eq {}} {
    set location [$last getLocation]
  }
  foreach inst [list $latch $tie] {
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
  }
  return $output
}

# Drive an output port from a net. A buffer in front of the port stays and
# takes the net at its input; the constant that fed it goes.
proc drive_port {port net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set port_net [$bterm getNet]
  set driver [expr {$port_net eq "NULL" ? {} : [driver_of $port_net]}]
  if {$driver ne {} && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    set input [[$driver getInst] findITerm A]
    set old [$input getNet]
    $input disconnect
    $input connect $net
    remove_if_unloaded $old
    return
  }
  $bterm disconnect
  $bterm connect $net
  if {$port_net ne "NULL"} {
    remove_if_unloaded $port_net
  }
}

proc report_segment {label entries} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set length 0
  set previous {}
  foreach entry $entries {
    if {$previous ne {}} {
      incr length [expr {abs([lindex $entry 0] - [lindex $previous 0]) + abs([lindex $entry 1] - [lindex $previous 1])}]
    }
    set previous $entry
  }
  puts [format "scan %-28s %5d flops, %7.0f um between them" $label [llength $entries] [expr {$length / double($dbu)}]]
}

# Stitch a partition's chains from scan_in[i] to scan_out[i]. The flops of
# each clock are cut into bands from the south, one band a chain, and each
# band runs from the west edge to the east edge, where a lockup latch
# drives scan_out.
proc stitch_partition_chains {chains report} {
  set block [ord::get_db_block]
  set flops [scan_flops_by_clock]
  set table [open $report w]
  puts $table "chain clock segment flops latch"
  foreach {clock bits} $chains {
    if {![dict exists $flops $clock]} {
      error "no scan flops on $clock"
    }
    set bands [split_by_height [dict get $flops $clock] [llength $bits]]
    foreach bit $bits band $bands {
      set input [$block findBTerm "scan_in\[$bit\]"]
      set entries [keep_ends_clear [serpentine $band 1 [lindex [bterm_centre $input] 1]]]
      set net [stitch_segment $entries [$input getNet]]
      set last [lindex $entries end 2]

      # Put the latch at scan_out, so that the long wire back from the band
      # is timed from the rising edge and the latch's own path, which starts
      # at the falling edge, stays short.
      set y [lindex [bterm_centre [$block findBTerm "scan_out\[$bit\]"]] 1]
      set x [expr {[[$block getCoreArea] xMax] - 4 * [[[ord::get_db] findMaster $::lockup_master] getWidth]}]
      set output [add_lockup_latch scan_lockup_$bit $net $last [list $x $y]]
      drive_port "scan_out\[$bit\]" $output
      report_segment "chain $bit ($clock)" $entries
      puts "scan chain $bit lockup latch scan_lockup_$bit after [$last getName]"
      puts $table "$bit $clock lane [llength $entries] scan_lockup_$bit"
    }
  }
  close $table
  puts "wrote $report"
}

# Put the flop nearest to an output port last in a list of {x y inst},
# passing over synchronizers' first stages, which may end no chain.
proc move_nearest_to_tail {entries port} {
  lassign [bterm_centre [[ord::get_db_block] findBTerm $port]] port_x port_y
  set best -1
  set best_distance {}
  set index 0
  foreach entry $entries {
    lassign $entry x y inst
    set distance [expr {abs($x - $port_x) + abs($y - $port_y)}]
    if {![is_synchronizer_first_stage $inst] && ($best < 0 || $distance < $best_distance)} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  if {$best < 0} {
    error "no flop may end the chain at $port"
  }
  return [concat [lreplace $entries $best $best] [list [lindex $entries $best]]]
}

# Stitch the top's chains through the lanes. The top's flops west of the
# last lane's east edge form the head of each chain, from scan_in[i] to a
# lockup latch in front of the first lane. Those east of it form the tail,
# from the last lane's scan_out[i] up the east column to the port; where
# none is east of it, the head's flop nearest to the port is the tail.
proc stitch_top_chains {chains lanes report} {
  set block [ord::get_db_block]
  set flops [scan_flops_by_clock]
  set table [open $report w]
  puts $table "chain clock segment flops latch"
  set first [lindex $lanes 0]
  set final [lindex $lanes end]
  set east [[$final getBBox] xMax]

  # Put each lockup latch in the row that the floorplan laid for it, west of
  # the first lane beside the scan input that it feeds, so that the path
  # from the falling edge into the lane is short.
  set latch_places [dict create]
  foreach row [$block getRows] {
    if {[regexp {^ROW_latch_([0-9]+)$} [$row getName] -> bit]} {
      set box [$row getBBox]
      dict set latch_places $bit [list [$box xMin] [$box yMin]]
    }
  }
  foreach {clock bits} $chains {
    if {![dict exists $flops $clock]} {
      error "no scan flops on $clock"
    }
    set head {}
    set tail {}
    foreach entry [dict get $flops $clock] {
      if {[lindex $entry 0] < $east} {
        lappend head $entry
      } else {
        lappend tail $entry
      }
    }
    set head_bands [split_by_height $head [llength $bits]]
    set tail_bands [split_by_height $tail [llength $bits]]
    foreach bit $bits head_band $head_bands tail_band $tail_bands {

      # Every chain ends on a flop of the top. The last lane's lockup latch
      # launches on the falling edge, so a port that it drove straight would
      # have half a cycle less than its budget counts on.
      if {[llength $tail_band] == 0 && [llength $head_band] > 1} {
        set head_band [move_nearest_to_tail $head_band "scan_out\[$bit\]"]
        set tail_band [list [lindex $head_band end]]
        set head_band [lrange $head_band 0 end-1]
      }

      # head, from the port to the first lane
      set lane_input [$first findITerm "scan_in\[$bit\]"]
      set net [$lane_input getNet]
      if {[llength $head_band] > 0} {
        set y [lindex [bterm_centre [$block findBTerm "scan_in\[$bit\]"]] 1]
        set entries [keep_ends_clear [serpentine $head_band 0 $y]]
        $lane_input disconnect
        set net [stitch_segment $entries $net]
        set last [lindex $entries end 2]
        if {![dict exists $latch_places $bit]} {
          error "no lockup latch row for chain $bit"
        }
        $lane_input connect [add_lockup_latch scan_lockup_$bit $net $last [dict get $latch_places $bit]]
        report_segment "chain $bit head ($clock)" $entries
        puts "scan chain $bit lockup latch scan_lockup_$bit after [$last getName], into [$first getName]"
      }
      puts $table "$bit $clock head [llength $head_band] [expr {[llength $head_band] > 0 ? "scan_lockup_$bit" : "-"}]"

      # tail, from the last lane to the port
      set lane_output [$final findITerm "scan_out\[$bit\]"]
      set net [$lane_output getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_lane_out_$bit"]
        $lane_output connect $net
      }
      if {[llength $tail_band] > 0} {
        set y [lindex [iterm_centre $lane_output] 1]
        set entries [keep_ends_clear [serpentine $tail_band 1 $y]]
        set net [stitch_segment $entries $net]
        report_segment "chain $bit tail ($clock)" $entries
      }
      drive_port "scan_out\[$bit\]" $net
      puts $table "$bit $clock tail [llength $tail_band] -"
    }
  }
  close $table
  puts "wrote $report"
}
