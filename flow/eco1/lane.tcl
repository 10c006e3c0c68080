# Lane ECO 1: slot-overflow flag of STATUS

source flow/tcf_lane/setup.tcl
set released build/tcf_lane/final.odb
set folder build/eco1/tcf_lane
file mkdir $folder
read_db $released
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set ::clock_tree_built 1
set_timing_context $sdc

proc fail {message} {
  error "eco: $message"
}

# Find the cell of an RTL register, whose name carries the synthesis suffix.
proc register {name} {
  set found {}
  foreach inst [$::block getInsts] {
    set plain [string map {"\\" ""} [$inst getName]]
    if {$plain eq $name || [string first "$name\$" $plain] == 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    fail "register $name matches [llength $found] cells"
  }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    fail "[$inst getName]/$pin has no net"
  }
  return [$iterm getNet]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  fail "net [$net getName] has no driving cell"
}

proc master_of {iterm} {
  return [[[$iterm getInst] getMaster] getName]
}

proc load_count {net} {
  return [expr {[llength [$net getITerms]] - 1}]
}

proc place_of {inst} {
  lassign [$inst getLocation] x y
  return [format "(%.2f, %.2f)" [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# Walk from a net back to a port through buffers and inverters only, and
# return the cells passed. Any other cell on the way (a clock gate, a mux)
# fails the trace.
proc trace_to_port {net port} {
  set trace {}
  while {1} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      set name [[lindex $bterms 0] getName]
      if {$name ne $port} {
        fail "[$net getName] reaches port $name, not $port"
      }
      return $trace
    }
    set source [driver $net]
    set master [master_of $source]
    if {![regexp {^sg13g2_(buf|inv)_\d+$} $master]} {
      fail "[$net getName] is driven by [[$source getInst] getName] ($master)"
    }
    lappend trace "[[$source getInst] getName] ($master)"
    set net [pin_net [$source getInst] A]
  }
}

# Walk a reset net back through buffers to the cell that makes it.
proc trace_to_cell {net} {
  set trace {}
  while {1} {
    set source [driver $net]
    set master [master_of $source]
    lappend trace "[[$source getInst] getName] ($master)"
    if {![regexp {^sg13g2_buf_\d+$} $master]} {
      return $trace
    }
    set net [pin_net [$source getInst] A]
  }
}

# sources of the flag
# The overflow counters take their increment from two NAND3 gates, one for
# each value of record_word[26], on record_push and record_word[23]. A NAND2
# of their outputs is record_push and record_word[23], the OR of the eight
# increments, ahead of the record queue and of the counters' saturation.
set push [pin_net [register u_pulse_fit.record_push] Q]
set not_subtracted [pin_net [register {u_pulse_fit.record_word[23]}] Q]
set increments {}
foreach iterm [$push getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] ne "sg13g2_nand3_1"} {
    continue
  }
  set inputs {}
  foreach pin {A B C} {
    lappend inputs [[pin_net $inst $pin] getName]
  }
  if {[lsearch -exact $inputs [$not_subtracted getName]] >= 0} {
    lappend increments [pin_net $inst Y]
  }
}
if {[llength $increments] != 2} {
  fail "[llength $increments] increment gates on record_push and record_word\[23\], expected 2"
}

# hold and the complement of a STATUS write
# template_write_refused has the flag's next-state form: a NOR2 of hold and
# an AOI22 whose pair with the register's own output holds ~write_status.
set template_flag [register u_ring_node.template_write_refused]
set template_q [pin_net $template_flag Q]
set template_next [driver [pin_net $template_flag D]]
if {[master_of $template_next] ne "sg13g2_nor2_1"} {
  fail "template_write_refused next state from [master_of $template_next]"
}
set hold {}
set keep_gate {}
foreach pin {A B} {
  set source [driver [pin_net [$template_next getInst] $pin]]
  if {[master_of $source] eq "sg13g2_a22oi_1"} {
    set keep_gate [$source getInst]
  } else {
    set hold [pin_net [$template_next getInst] $pin]
  }
}
if {$keep_gate eq "" || $hold eq ""} {
  fail "template_write_refused next state has no AOI22 and hold"
}
set write_status_n {}
foreach {first second} {A1 A2 A2 A1} {
  if {[pin_net $keep_gate $first] eq $template_q} {
    set write_status_n [pin_net $keep_gate $second]
  }
}
if {$write_status_n eq ""} {
  fail "no ~write_status beside template_write_refused"
}

# select of a STATUS read
# Bit 3 of the read data is template_read_refused through a NAND2 with the
# decode of address 0x01 outside the cycle that returns a unit's word.
set read_flag_q [pin_net [register u_ring_node.template_read_refused] Q]
set status_read {}
foreach iterm [$read_flag_q getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] eq "sg13g2_nand2_1"} {
    set other [expr {[[$iterm getMTerm] getName] eq "A" ? "B" : "A"}]
    lappend status_read [pin_net $inst $other]
  }
}
if {[llength $status_read] != 1} {
  fail "[llength $status_read] NAND2 loads of template_read_refused, expected 1"
}
set status_read [lindex $status_read 0]

# bit 4 of the read data
# held_response[4] takes an AOI22 of its own output and of the new answer
# bit, paired with the capture enable, which fans out to every bit. The
# answer bit comes from a NAND4 through a buffer that drives the long wire
# north, so the flag joins ahead of that buffer.
set response_flop [register {u_ring_node.u_crossing.u_read_handshake.held_response[4]}]
set response_inverter [driver [pin_net $response_flop D]]
set response_gate [driver [pin_net [$response_inverter getInst] A]]
if {[master_of $response_inverter] ne "sg13g2_inv_1" || [master_of $response_gate] ne "sg13g2_a22oi_1"} {
  fail "held_response\[4\] D from [master_of $response_gate] and [master_of $response_inverter]"
}
set response_gate [$response_gate getInst]
set answer4 {}
foreach pair {{A1 A2} {B1 B2}} {
  set nets [lmap pin $pair {pin_net $response_gate $pin}]
  if {[lsearch -exact $nets [pin_net $response_flop Q]] >= 0} {
    continue
  }
  foreach net $nets {
    if {[load_count $net] == 1} {
      lappend answer4 $net
    }
  }
}
if {[llength $answer4] != 1} {
  fail "[llength $answer4] answer nets of held_response\[4\], expected 1"
}
set answer4 [lindex $answer4 0]
set answer_buffer [driver $answer4]
if {![regexp {^sg13g2_buf_\d+$} [master_of $answer_buffer]]} {
  fail "the answer bit is driven by [master_of $answer_buffer], not a buffer"
}
set answer_buffer [$answer_buffer getInst]
set answer4 [pin_net $answer_buffer A]

# spare group
# Take the group nearest the sources that still has every cell kind free.
set kinds {
  event sg13g2_nand2_1
  keep sg13g2_a21oi_1
  next sg13g2_nor2_1
  answer sg13g2_mux2_1
  flag sg13g2_dfrbpq_1
}
set sources [list [[driver [lindex $increments 0]] getInst] [[driver [lindex $increments 1]] getInst] \
  [[driver $write_status_n] getInst] [[driver $status_read] getInst] [[driver $answer4] getInst] $template_flag]
set sum_x 0.0
set sum_y 0.0
foreach inst $sources {
  lassign [centre $inst] x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
}
set target_x [expr {$sum_x / [llength $sources]}]
set target_y [expr {$sum_y / [llength $sources]}]
puts [format "eco: sources centred at (%.1f, %.1f)" $target_x $target_y]

proc is_free {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || ![regexp {^spare_\d+_\d+_(low|high)$} [$net getName]]} {
      return 0
    }
  }
  return 1
}

set best {}
set best_distance 1e9
foreach inst [$block getInsts] {
  if {![regexp {^(spare_\d+_\d+)_tielo$} [$inst getName] -> group]} {
    continue
  }
  set chosen {}
  foreach {role master} $kinds {
    foreach candidate [$block getInsts] {
      if {[string match "${group}_*" [$candidate getName]] && [[$candidate getMaster] getName] eq $master \
          && [lsearch -exact $chosen $candidate] < 0 && [is_free $candidate]} {
        lappend chosen $candidate
        break
      }
    }
  }
  if {[llength $chosen] != [expr {[llength $kinds] / 2}]} {
    continue
  }
  lassign [centre $inst] x y
  set distance [expr {abs($x - $target_x) + abs($y - $target_y)}]
  if {$distance < $best_distance} {
    set best_distance $distance
    set best [list $group $chosen]
  }
}
if {$best eq ""} {
  fail "no spare group has every kind free"
}
lassign $best group chosen
foreach {role master} $kinds cell $chosen {
  set spare($role) $cell
}
puts [format "eco: spare group %s, %.1f um from the sources" $group $best_distance]

# clock and reset of the flag
# Take the nearest clk leaf with a free load that reaches the clk port
# through buffers and inverters only, so that no clock gate can stop it.
set fanout_limit 8
lassign [centre $spare(flag)] flag_x flag_y
set clock_leaf {}
set clock_distance 1e9
foreach net [$block getNets] {
  if {![string match clknet_leaf_*_clk [$net getName]] || [load_count $net] >= $fanout_limit} {
    continue
  }
  lassign [centre [[driver $net] getInst]] x y
  set distance [expr {abs($x - $flag_x) + abs($y - $flag_y)}]
  if {$distance >= $clock_distance} {
    continue
  }
  if {[catch {trace_to_port $net clk} trace]} {
    puts "eco: [$net getName] passed over, $trace"
    continue
  }
  set clock_leaf $net
  set clock_distance $distance
  set clock_trace $trace
}
if {$clock_leaf eq ""} {
  fail "no ungated clk leaf with a free load"
}
puts [format "eco: clock leaf %s, driver %.1f um from the flop, %d loads" [$clock_leaf getName] $clock_distance [load_count $clock_leaf]]
puts "eco: clock trace to clk: [join $clock_trace {, }]"

# Take the core reset of template_write_refused, traced to the test bypass
# mux of the core reset synchronizer.
set reset [pin_net $template_flag RESET_B]
if {[load_count $reset] >= $fanout_limit} {
  fail "reset net [$reset getName] has no free load"
}
set reset_trace [trace_to_cell $reset]
set reset_source [[driver $reset] getInst]
while {[regexp {^sg13g2_buf_\d+$} [[$reset_source getMaster] getName]]} {
  set reset_source [[driver [pin_net $reset_source A]] getInst]
}
set synchronized 0
foreach iterm [$reset_source getITerms] {
  if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
    set stage [[driver [$iterm getNet]] getInst]
    if {[string first "u_core_reset.release_stages" [string map {"\\" ""} [$stage getName]]] == 0} {
      set synchronized 1
      lappend reset_trace "from [$stage getName]"
    }
  }
}
if {!$synchronized} {
  fail "reset net [$reset getName] does not come from the core reset synchronizer"
}
puts "eco: reset net [$reset getName], trace: [join $reset_trace {, }]"

# edit the netlist
proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType SIGNAL
  return $net
}

# The spares and their tie nets are kept from repair by dont_touch, which
# also bars editing, so lift it for the edit and set it again.
proc join_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {$old ne "NULL"} {
    lappend ::touched $old
    set old_held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_held
  }
  set net_held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $net_held
  $inst setDoNotTouch $held
  lappend ::touched $net
  puts "eco: [$inst getName]/$pin from [expr {$old eq "NULL" ? "open" : [$old getName]}] to [$net getName]"
}

# route globally, since the incremental session starts from global routes
set ::touched {}
set_routing_layers -signal $bottom_layer-$top_layer
set_route_adjustments
global_route -congestion_iterations 50
global_route -start_incremental

# join the spares

set event [new_net eco1_overflow_event]
set keep_n [new_net eco1_slot_overflow_keep_n]
set next [new_net eco1_slot_overflow_next]
set flag [new_net eco1_slot_overflow]
set answer [new_net eco1_answer_bit4]

join_pin $spare(event) A [lindex $increments 0]
join_pin $spare(event) B [lindex $increments 1]
join_pin $spare(event) Y $event
join_pin $spare(keep) A1 $write_status_n
join_pin $spare(keep) A2 $flag
join_pin $spare(keep) B1 $event
join_pin $spare(keep) Y $keep_n
join_pin $spare(next) A $keep_n
join_pin $spare(next) B $hold
join_pin $spare(next) Y $next
join_pin $spare(flag) D $next
join_pin $spare(flag) CLK $clock_leaf
join_pin $spare(flag) RESET_B $reset
join_pin $spare(flag) Q $flag

# The old answer bit is 0 whenever the STATUS select is high, so a mux that
# passes the flag under that select gives the OR of the flag and the old bit.
join_pin $spare(answer) A0 $answer4
join_pin $spare(answer) A1 $flag
join_pin $spare(answer) S $status_read
join_pin $spare(answer) X $answer
join_pin $answer_buffer A $answer

# reroute the touched nets
set touched_names [lsort -unique [lmap net $::touched {$net getName}]]
foreach name $touched_names {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [llength $touched_names] nets to route: [join $touched_names { }]"
global_route -end_incremental

# clear the fill
# The router takes fill for obstructions, and with the fill in place it
# moved untouched wires far from the change, the clk input wire with its
# double spacing among them. All fill is taken out for the route, and put
# back as it was outside a region around the change. The
# region is the box of the touched nets' cells, widened by a margin and
# snapped out to the 25 um tiles of the fill caps.
set tile [expr {round(25.0 * $dbu)}]
set margin [expr {round(10.0 * $dbu)}]
set x1 1e12
set y1 1e12
set x2 -1e12
set y2 -1e12
foreach name $touched_names {
  foreach iterm [[$block findNet $name] getITerms] {
    set box [[$iterm getInst] getBBox]
    set x1 [expr {min($x1, [$box xMin])}]
    set y1 [expr {min($y1, [$box yMin])}]
    set x2 [expr {max($x2, [$box xMax])}]
    set y2 [expr {max($y2, [$box yMax])}]
  }
}
set die [$block getDieArea]
set x1 [expr {max([$die xMin], (int($x1 - $margin) / $tile) * $tile)}]
set y1 [expr {max([$die yMin], (int($y1 - $margin) / $tile) * $tile)}]
set x2 [expr {min([$die xMax], ((int($x2 + $margin) + $tile - 1) / $tile) * $tile)}]
set y2 [expr {min([$die yMax], ((int($y2 + $margin) + $tile - 1) / $tile) * $tile)}]
puts [format "eco: fill region (%.1f, %.1f) to (%.1f, %.1f)" [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] \
  [expr {$x2 / double($dbu)}] [expr {$y2 / double($dbu)}]]
set kept_fill {}
set cleared 0
foreach fill [$block getFills] {
  set rect [$fill getRect]
  if {[$rect xMax] > $x1 && [$rect xMin] < $x2 && [$rect yMax] > $y1 && [$rect yMin] < $y2} {
    incr cleared
  } else {
    lappend kept_fill [list [$fill needsOPC] [$fill maskNumber] [$fill getTechLayer] \
      [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
  }
  odb::dbFill_destroy $fill
}
puts "eco: $cleared fill shapes taken out in the region, [llength $kept_fill] outside it to put back"

# route in detail
set start [clock seconds]
detailed_route -output_drc $folder/route_drc.rpt -verbose 1
puts "eco: detailed route [expr {[clock seconds] - $start}] s"
puts "eco: antenna violations after detailed routing: [check_antennas -report_file $folder/route_antenna.rpt]"

# put the fill outside the region back
foreach shape $kept_fill {
  odb::dbFill_create $block {*}$shape
}

# refill the region
# The fill keeps 0.42 um inside the region, the kit's fill spacing, from
# the fill left outside it, and each tile of the region is thinned to the
# caps of the lane's finish stage by the same error diffusion.
set spacing [expr {round(0.42 * $dbu)}]
density_fill -rules flow/metal_fill.json -area [list [expr {($x1 + $spacing) / double($dbu)}] \
  [expr {($y1 + $spacing) / double($dbu)}] [expr {($x2 - $spacing) / double($dbu)}] [expr {($y2 - $spacing) / double($dbu)}]]
set top_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
array set cap {Metal1 40 Metal2 48 Metal3 45 Metal4 50 Metal5 40}
array set macro_cap {Metal5 16}
set outlines {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend outlines [$inst getBBox]
  }
}
foreach fill [$block getFills] {
  set layer [$fill getTechLayer]
  set rect [$fill getRect]
  if {[$layer getRoutingLevel] > $top_level} {
    odb::dbFill_destroy $fill
    continue
  }
  set x [expr {([$rect xMin] + [$rect xMax]) / 2}]
  set y [expr {([$rect yMin] + [$rect yMax]) / 2}]
  if {$x < $x1 || $x >= $x2 || $y < $y1 || $y >= $y2} {
    continue
  }
  set key "[$layer getName],[expr {$x / $tile}],[expr {$y / $tile}]"
  set area [expr {double([$rect xMax] - [$rect xMin]) * ([$rect yMax] - [$rect yMin])}]
  lappend shapes($key) [list $y $x $area $fill]
  set covered($key) [expr {[info exists covered($key)] ? $covered($key) + $area : $area}]
  incr refilled
}
set removed 0
foreach key [lsort [array names shapes]] {
  lassign [split $key ,] layer column row
  set percent $cap($layer)
  if {[info exists macro_cap($layer)]} {
    set x [expr {($column + 0.5) * $tile}]
    set y [expr {($row + 0.5) * $tile}]
    foreach box $outlines {
      if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
        set percent $macro_cap($layer)
        break
      }
    }
  }
  set allowed [expr {$percent / 100.0 * $tile * $tile}]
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
      incr removed
    }
  }
}
puts "eco: [expr {$refilled - $removed}] fill shapes put back in the region ($removed taken out over the caps)"

# Write the database and the DEF before any extraction.
save_stage $folder final
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_decap_4 sg13g2_decap_8} $folder/final.v
write_spare_map $folder/spares.csv
set stream [open $folder/spares_used.txt w]
foreach role {event keep next flag answer} {
  puts $stream [$spare($role) getName]
}
close $stream

# estimate the flag's paths
estimate_parasitics -placement
foreach pin [list [$spare(flag) getName]/D [$spare(answer) getName]/X [$spare(flag) getName]/Q] {
  report_checks -through $pin -digits 3 -format end
  report_checks -through $pin -path_delay min -digits 3 -format end
}
