# Lane clock tree

source flow/tcf_lane/setup.tcl
read_db $folder/spares.odb
set_timing_context $sdc
set_routing_layers -signal $bottom_layer-$top_layer
set_route_adjustments

# Clusters of eight sinks at most, since the cells' fanout limit is eight
# on clock nets too.
set start [clock seconds]
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  {*}[clock_tree_options]
puts "clock tree: [expr {[clock seconds] - $start}] s"

# time with the tree
set ::clock_tree_built 1
set_timing_context $sdc
estimate_parasitics -placement

# Clock each macro the planned advance ahead of its registers by moving its
# clock pins up the tree, in place of the ideal latency of placement. The read path gains that margin, and the macro inputs'
# hold of up to 1.05 ns at slow needs far fewer delay cells.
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
