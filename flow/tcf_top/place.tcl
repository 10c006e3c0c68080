# Top placement

source flow/tcf_top/setup.tcl
read_db $folder/power.odb
set_timing_context $sdc
advance_macro_clocks [macro_instances] {A_CLK A_BIST_CLK} $macro_advance
set_routing_layers -signal $bottom_layer-$top_layer
set_route_adjustments

# Buffer the ports, but the ADC inputs only once the rest is placed. Their
# buffers go to the rows under the lanes, and placed with the rest they left
# the packer's paths 0.17 ns slower at the slow corner.
set adc_nets [get_nets -of_objects [get_ports adc_*]]
set_dont_touch $adc_nets
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_2
buffer_open_inputs sg13g2_buf_2

# Pad the packer's own logic by a site on each side. Its packing
# multiplexers bring eight 32-bit sources to four row words in a band a
# fifth of a millimetre high, and unpadded they filled every horizontal track
# across it at global routing.
set packer_units [assign_units {stages {u_packer.g_lane*} packer {u_packer.*} other {*}}]
set packer_cells {}
dict for {name unit} $packer_units {
  if {$unit eq "packer"} {
    lappend packer_cells [get_cells $name]
  }
}
set_placement_padding -instances $packer_cells -left 1 -right 1
puts "padding: [llength $packer_cells] cells of the packer's own logic"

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

# buffer the ADC inputs and any that the stitching joined to flops
unset_dont_touch $adc_nets
buffer_open_inputs sg13g2_buf_2

# Delay the core reset into its synchronizer. In shift the reset is timed as
# an input with no hold margin against a late clock, and the delay cell
# costs nothing in functional mode, where the path is bounded by one core
# period.
set reset_loads [get_pins u_reset_sync.release_stages*/RESET_B]
set reset_delay [insert_buffer -load_pins $reset_loads -buffer_cell sg13g2_dlygate4sd3_1 \
  -buffer_name reset_sync_delay -net_name reset_sync_delayed]
set_dont_touch $reset_delay
puts "reset delay: [get_full_name $reset_delay] before [llength $reset_loads] synchronizer stages"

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
repair_timing -setup -setup_margin 0.3

# Repair the slews that the new logic of timing repair leaves, and time
# again. The timing repair can still leave a slow edge on a long net, so the
# electrical repair has the last word.
repair_design -slew_margin 30 -cap_margin 30
repair_timing -setup -setup_margin 0.3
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
