# Lane placement

source flow/tcf_lane/setup.tcl
read_db $folder/power.odb
set_timing_context $sdc
advance_macro_clocks [macro_instances] {A_CLK A_BIST_CLK} $macro_advance
set_routing_layers -signal $bottom_layer-$top_layer
set_route_adjustments

# buffer the ports
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_2
buffer_open_inputs sg13g2_buf_2

# Keep timed placement from buffering the scan enable and the resets; they
# get a tree for each band of the macro stack below.
set wide [wide_nets 500]
foreach name $wide {
  set_dont_touch [get_nets $name]
}
puts "nets of high fanout: $wide"

# place globally
set start [clock seconds]
global_placement -timing_driven -routability_driven -density 0.70
puts "global placement: [expr {[clock seconds] - $start}] s"

# remove the buffer chains of timed placement
remove_placement_buffers

# stitch the scan chains by placement
source flow/scan.tcl
stitch_partition_chains {clk {0 1 2 3 4 5 6 7} ring_clk 8} $folder/scan_chains.txt

# cut the height into bands from the middle of one macro to the next
set core [[ord::get_db_block] getCoreArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set edges [list [expr {[$core yMin] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]]
foreach inst [concat [find_instances $template_master *g_slot*] [find_instances $queue_master *record_queue*]] {
  set box [$inst getBBox]
  lappend edges [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}
set edges [lsort -real $edges]
set bands {}
foreach low [lrange $edges 0 end-1] high [lrange $edges 1 end] {
  lappend bands [list $low $high]
}
foreach name $wide {
  unset_dont_touch [get_nets $name]
}
buffer_by_band $wide $bands

# buffer the inputs that the stitching joined to flops
buffer_open_inputs sg13g2_buf_2

# Keep the repairs off the macros' read data. The macro views give A_DOUT a
# load limit of 6.4e-14 pF, a slip for 64 fF, so every read net would get a
# buffer in front of its register, which stands at the pin.
foreach inst [concat [find_instances $template_master *g_slot*] [find_instances $queue_master *record_queue*]] {
  foreach iterm [$inst getITerms] {
    if {[string match A_DOUT* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      set_dont_touch [get_nets [[$iterm getNet] getName]]
    }
  }
}

# Electrical and timing repair. Keep 30% of the slew and load limits in
# hand, since the kit's slew limit of 2.5 ns lets a small gate drive a long
# net that timing repair then does not mend.
estimate_parasitics -placement
repair_design -slew_margin 30 -cap_margin 30
repair_tie_fanout -separation 5 sg13g2_tiehi/L_HI
repair_tie_fanout -separation 5 sg13g2_tielo/L_LO

# Skip pin swapping, whose logic rebuild of the slot datapaths' tap select
# left them 0.79 ns short once the stitched scan cells were legalized.
repair_timing -setup -setup_margin 0.1 -skip_pin_swap

# Repair the slews that the new logic of timing repair leaves, and time
# again. The timing repair can still leave a slow edge on a long net, so the
# electrical repair has the last word.
repair_design -slew_margin 30 -cap_margin 30
repair_timing -setup -setup_margin 0.1 -skip_pin_swap
repair_design -slew_margin 30 -cap_margin 30

# Repair setup in the test modes too, whose paths can be longer than the
# functional ones.
source flow/modes.tcl
repair_in_every_mode $folder placed -placement 0.1 {} 0.1 -skip_pin_swap
repair_design -slew_margin 30 -cap_margin 30

# legalize
detailed_placement
optimize_mirroring
check_placement
puts "placement: [expr {[clock seconds] - $start}] s"

# report timing before the clock tree
estimate_parasitics -placement
report_timing_summary $folder/placed

report_utilization placed
save_stage $folder placed

# Trial global route. The clock nets are left out, since the tree built
# later replaces them. The router writes no report where nothing overflows,
# so the last run's report goes first.
set start [clock seconds]
file delete $folder/placed_congestion.rpt
global_route -allow_congestion -congestion_iterations 50 -skip_large_fanout_nets 1000 \
  -congestion_report_file $folder/placed_congestion.rpt
puts "global route: [expr {[clock seconds] - $start}] s"
report_overflow $folder/placed_congestion.rpt

# measure the vertical wires beside T3 and T4
set templates [find_instances $template_master *g_slot*]
foreach slot {3 4} {
  set box [[lindex $templates $slot] getBBox]
  set middle [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set west [expr {[$box xMin] / double($dbu)}]
  set east [expr {[$box xMax] / double($dbu)}]
  report_channel_use "beside T$slot, west" $middle 0 $west
  report_channel_use "beside T$slot, east" $middle $east $die_width
}
