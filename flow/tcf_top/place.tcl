# Top placement

source flow/tcf_top/setup.tcl
read_db $folder/power.odb
set_timing_context $sdc
set_routing_layers -signal $bottom_layer-$top_layer
set_route_adjustments

# Port buffers, but none on the ADC inputs. Each goes straight up to its lane
# pin 20 um away, behind which the lane has its own buffer, and a buffer here
# would have no row nearer than the channels between the lanes.
foreach port [get_ports adc_*] {
  set_dont_touch [get_nets -of_objects $port]
}
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_2

# Place globally inside the floorplan's fences, then lift them, so that the
# repairs and the clock tree can use every row.
set start [clock seconds]
global_placement -timing_driven -routability_driven -density 0.60
puts "global placement: [expr {[clock seconds] - $start}] s"
remove_fences

# remove the buffer chains of timed placement
remove_placement_buffers

# stitch the scan chains by placement
source flow/scan.tcl
stitch_top_chains {clk {0 1 2 3 4 5 6 7} ring_clk 8} [find_instances $lane_master u_lane*] \
  $folder/scan_chains.txt

# Keep the repairs off the macros' read data. The macro views give A_DOUT a
# load limit of 6.4e-14 pF, a slip for 64 fF, so every read net would get a
# buffer in front of its register, which stands at the pin.
foreach inst [find_instances $fifo_master *readout_fifo*] {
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
repair_timing -setup -setup_margin 0.1

# Repair the slews that the new logic of timing repair leaves, and time
# again. The timing repair can still leave a slow edge on a long net, so the
# electrical repair has the last word.
repair_design -slew_margin 30 -cap_margin 30
repair_timing -setup -setup_margin 0.1
repair_design -slew_margin 30 -cap_margin 30

# legalize
detailed_placement
optimize_mirroring
check_placement
puts "placement: [expr {[clock seconds] - $start}] s"

# report timing before the clock tree, with the lanes by their views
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
