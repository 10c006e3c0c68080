# Top clock tree

source flow/tcf_top/setup.tcl
read_db $folder/spares.odb
set_timing_context $sdc
set_routing_layers -signal $bottom_layer-$top_layer
set_route_adjustments

# Take the lockup latches off the tree. They stand west of the first lane,
# far from every other sink, and the tree builder's branch to them over the
# lanes took the top's tree from 13 levels to 25 and its insertion delay
# from 2.3 to 4.1 ns.
source flow/scan.tcl
set lockup_latches {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match scan_lockup_* [$inst getName]] && [[$inst getMaster] getName] eq $lockup_master} {
    [$inst findITerm GATE_N] disconnect
    lappend lockup_latches $inst
  }
}
puts "lockup latches off the tree: [llength $lockup_latches]"

# The lanes' clock pins are sinks whose insertion delay comes from the lane
# timing view, so the top's own clusters are balanced against it.
set start [clock seconds]
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  {*}[clock_tree_options]
puts "clock tree: [expr {[clock seconds] - $start}] s"

# time with the tree
set ::clock_tree_built 1
set_timing_context $sdc
estimate_parasitics -placement

# Climb a latch's clock buffer up the tree until the latch is clocked no
# later than the flop that feeds it. The buffer moves beside the buffer
# whose input net it joins, since its own input wire on an upper net slowed
# 1,356 registers below it by 0.3 ns.
proc climb_latch_clock {latch buffer target} {
  set arrival [pin_arrival $latch GATE_N]
  set moves 0
  while {$arrival > $target} {
    set upper [driver_of [[$buffer findITerm A] getNet]]
    if {$upper eq {} || ![is_clock_buffer [$upper getInst]]} {
      break
    }
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect [[[$upper getInst] findITerm A] getNet]
    $buffer setLocation {*}[[$upper getInst] getLocation]
    incr moves
    estimate_parasitics -placement
    set arrival [pin_arrival $latch GATE_N]
  }
  return [list $arrival $moves]
}

# Clock each lockup latch from the tree of the flop that feeds it, through a
# buffer of its own, no later than that flop. The latch then closes after
# its data leaves the flop, and the data into the lane have the half period.
# From the leaf alone, the wire down to the latch took 1.1 ns, which opened
# the latch too late for that half period.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set lane_box [[lindex [find_instances $lane_master u_lane*] 0] getBBox]
set drop_x {}
set drop_y {}
foreach row [[ord::get_db_block] getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= [$lane_box yMax] && [$box xMin] < [$lane_box xMin]
      && ($drop_y eq {} || [$box yMin] < $drop_y)} {
    set drop_x [$box xMin]
    set drop_y [$box yMin]
  }
}
set repeat_step 500.0
set latch_buffers {}
set latch_targets {}
set buffer_latches {}
foreach latch $lockup_latches {
  set driver [driver_of [[$latch findITerm D] getNet]]
  while {$driver ne {} && [[$driver getInst] findITerm CLK] eq "NULL"} {
    set driver [driver_of [[[$driver getInst] findITerm A] getNet]]
  }
  if {$driver eq {}} {
    error "no flop drives [$latch getName]"
  }
  set leaf [[[$driver getInst] findITerm CLK] getNet]
  set name [$latch getName]_clock
  set buffer [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_buf_8] $name]
  lappend latch_buffers $buffer
  set latch_net [odb::dbNet_create [ord::get_db_block] ${name}_net]
  $latch_net setSigType CLOCK
  [$buffer findITerm A] connect $leaf
  [$buffer findITerm X] connect $latch_net
  [$latch findITerm GATE_N] connect $latch_net
  $buffer setLocation {*}[[[driver_of $leaf] getInst] getLocation]
  $buffer setPlacementStatus PLACED
  estimate_parasitics -placement
  set target [pin_arrival [$driver getInst] CLK]
  dict set latch_targets [$latch getName] $target
  dict set buffer_latches $name [list $latch]
  lassign [climb_latch_clock $latch $buffer $target] arrival moves

  # Repeat the wire from the buffer west along the north strip every
  # 500 um, and drive the drop past the lane from the strip's west end.
  # One buffer in the strip left a slew of 175 ps at a latch, over the
  # limit of 150 ps.
  lassign [$buffer getLocation] buffer_x buffer_y
  set loads [get_pins "[$latch getName]/GATE_N"]
  set repeater [insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $loads \
    -location [list [expr {$drop_x / double($dbu)}] [expr {$drop_y / double($dbu)}]] \
    -buffer_name ${name}_drop -net_name ${name}_drop]
  set loads [get_pins "[get_full_name $repeater]/A"]
  set leg [expr {abs($buffer_x - $drop_x) + abs($buffer_y - $drop_y)}]
  set count [expr {int($leg / $dbu / $repeat_step)}]
  for {set step 1} {$step <= $count} {incr step} {
    set x [expr {($drop_x + ($buffer_x - $drop_x) * $step / ($count + 1.0)) / $dbu}]
    set repeater [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $loads -location [list $x [expr {$buffer_y / double($dbu)}]] \
      -buffer_name ${name}_repeat -net_name ${name}_repeat]
    set loads [get_pins "[get_full_name $repeater]/A"]
  }
  estimate_parasitics -placement
  lassign [climb_latch_clock $latch $buffer $target] arrival more
  puts [format "  %s: %.3f ns, its flop %s %.3f ns, %d levels above the flop's leaf, %d repeaters" \
    [$latch getName] $arrival [[$driver getInst] getName] $target [expr {$moves + $more}] [expr {$count + 1}]]
}

# The Liberty's fanout limit of 8 binds the clock nets too, and the climbs
# can bring a latch's buffer onto a full net: in one layout five of them
# joined a net with five buffers of the tree. Where a net has more than
# eight loads, a latch buffer on it hands its repeater chains to another
# latch buffer on the same net, which then drives them from the same place;
# a latch buffer alone on a full net climbs one level more, which only
# clocks its latches earlier. A buffer that took over chains then climbs
# again until each of its latches is clocked no later than its flop, and
# the passes repeat until no net is over the limit and no latch is late.
proc input_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc climb_one_level {buffer} {
  set net [[$buffer findITerm A] getNet]
  set upper [driver_of $net]
  if {$upper eq {} || ![is_clock_buffer [$upper getInst]]} {
    return 0
  }
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect [[[$upper getInst] findITerm A] getNet]
  $buffer setLocation {*}[[$upper getInst] getLocation]
  return 1
}

# Latest arrival at a buffer's latches over their flops, in ns.
proc latch_lateness {latches targets} {
  set worst -1e9
  foreach latch $latches {
    set late [expr {[pin_arrival $latch GATE_N] - [dict get $targets [$latch getName]]}]
    set worst [expr {max($worst, $late)}]
  }
  return $worst
}

set merged 0
set climbed 0
for {set pass 1} {$pass <= 5} {incr pass} {
  set changed 0
  # fanout: merge or climb until every latch buffer's net is within the limit
  set busy 1
  while {$busy} {
    set busy 0
    foreach buffer $latch_buffers {
      set net [[$buffer findITerm A] getNet]
      if {[llength [input_loads $net]] <= 8} {
        continue
      }
      set keeper {}
      foreach other $latch_buffers {
        if {$other ne $buffer && [[$other findITerm A] getNet] eq $net
            && [llength [input_loads [[$other findITerm X] getNet]]]
               + [llength [input_loads [[$buffer findITerm X] getNet]]] <= 8} {
          set keeper $other
          break
        }
      }
      if {$keeper ne {}} {
        set output [[$buffer findITerm X] getNet]
        foreach iterm [input_loads $output] {
          $iterm disconnect
          $iterm connect [[$keeper findITerm X] getNet]
        }
        puts "  [$buffer getName] hands its chains to [$keeper getName] on [$net getName]"
        dict set buffer_latches [$keeper getName] \
          [concat [dict get $buffer_latches [$keeper getName]] [dict get $buffer_latches [$buffer getName]]]
        dict unset buffer_latches [$buffer getName]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $output
        set latch_buffers [lsearch -all -inline -not -exact $latch_buffers $buffer]
        incr merged
      } elseif {[climb_one_level $buffer]} {
        puts "  [$buffer getName] climbs from [$net getName], which drives over 8 pins"
        incr climbed
      } else {
        error "[$buffer getName] stands on [$net getName], which drives over 8 pins, with no clock buffer above"
      }
      set busy 1
      set changed 1
      break
    }
  }
  # lateness: climb each buffer until its latches are clocked no later than their flops
  estimate_parasitics -placement
  foreach buffer $latch_buffers {
    set latches [dict get $buffer_latches [$buffer getName]]
    while {[latch_lateness $latches $latch_targets] > 0 && [climb_one_level $buffer]} {
      puts [format "  %s climbs a level: its latest latch now %+.3f ns against its flop" [$buffer getName] [latch_lateness $latches $latch_targets]]
      estimate_parasitics -placement
      set changed 1
    }
  }
  if {!$changed} {
    break
  }
}
set over {}
foreach buffer $latch_buffers {
  foreach pin {A X} {
    set net [[$buffer findITerm $pin] getNet]
    set count [llength [input_loads $net]]
    puts [format "  %s %s on %s, %d loads" [$buffer getName] $pin [$net getName] $count]
    if {$count > 8} {
      lappend over [$net getName]
    }
  }
}
if {[llength $over] > 0} {
  error "latch clock nets over the fanout limit after $pass passes: $over"
}
puts "latch clock buffers: [llength $latch_buffers], $merged merged, $climbed climbed for the fanout limit, $pass passes"
foreach latch $lockup_latches {
  puts [format "  %s: %.3f ns, its flop %.3f ns" [$latch getName] [pin_arrival $latch GATE_N] \
    [dict get $latch_targets [$latch getName]]]
}

# Route each latch's clock chain, from its buffer on the tree to the latch,
# at twice the width and spacing of the layers. The drop of about 1,100 um
# past the lane has no row for a repeater, and on plain wires one layout
# brought the clock slew at scan_lockup_3 to 151.4 ps at typ, over the
# limit of 150 ps, and at scan_lockup_7 to 144.2 ps, where the other
# latches had 59 to 103 ps and the same chains 79 and 80 ps in the layout
# before.
create_ndr -name LATCH_CLOCK -width {Metal2:Metal5 0.4 TopMetal1 3.28} \
  -spacing {Metal2:Metal5 0.56 TopMetal1 3.28}
set chain_nets {}
foreach latch $lockup_latches {
  set net [[$latch findITerm GATE_N] getNet]
  while {1} {
    lappend chain_nets [$net getName]
    set driver [driver_of $net]
    if {$driver eq {} || [lsearch -exact $latch_buffers [$driver getInst]] >= 0} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}
set chain_nets [lsort -unique $chain_nets]
foreach name $chain_nets {
  assign_ndr -ndr LATCH_CLOCK -net $name
}
puts "latch clock chains: [llength $chain_nets] nets on the rule LATCH_CLOCK"

# clock the FIFO macros ahead of their registers, as in the lanes
puts "macro clocks:"
foreach inst [macro_instances] {
  move_clock_pins_up $inst {A_CLK A_BIST_CLK} $macro_advance
}
remove_sinkless_clock_buffers

# repair and legalize
estimate_parasitics -placement
repair_clock_nets
source flow/modes.tcl
repair_in_every_mode $folder cts -placement 0.05 0.1 0.05
detailed_placement
check_placement
estimate_parasitics -placement
report_clock_latency -clock clk > $folder/cts_latency.rpt
report_clock_skew_by_kind clk
report_clock_skew_by_kind ring_clk
report_timing_summary $folder/cts
report_checks -path_delay min -group_path_count 3 -digits 3 > $folder/cts.hold.rpt
puts [format "hold: WNS %.3f ns" [expr {[sta::worst_slack_cmd min] * 1e9}]]

report_utilization cts
save_stage $folder cts
