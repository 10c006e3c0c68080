# Top routing

source flow/tcf_top/setup.tcl
read_db $folder/cts.odb
set ::clock_tree_built 1
set_timing_context $sdc
set_routing_layers -signal $bottom_layer-$top_layer
set_route_adjustments

# Put an antenna diode beside each lane input pin and beside each top gate
# that a lane output drives. The checker knows the gates and wires inside a
# lane only from the areas that the abstract states at its pins.
set lanes [find_instances $lane_master u_lane*]
protect_partition_pins $lanes sg13g2_antennanp 20
detailed_placement
check_placement

# Add spare groups where the grid of the spare stage left rows too far
# from one, where a grid point fell over a macro.
add_spare_groups 150
part_spare_ties 8
detailed_placement
check_placement

# route globally
route_globally $folder route

# Repair antennas on the global routes, with 30% of each ratio in hand,
# since the detailed routes come out longer than the guides.
repair_antennas sg13g2_antennanp -ratio_margin 30

# Repair timing on the global routes. The top's long wires read about
# 0.25 ns worse once extracted, so setup is repaired with that in hand.
# Gates with a weak output drove the long wires of the ring crossing's
# read mux with slews up to 1.9 ns, under the library's 2.5 ns limit, and
# lost 0.4 ns once extracted with fill; a flow limit of 1 ns makes repair
# size them or buffer their wires. Wires over 800 um get repeaters as
# well: the BIST fail flags' reduction tree crossed the strip three times
# on 1.6 mm wires from small gates, which the estimate read 0.7 ns faster
# than extraction did.
estimate_parasitics -global_routing
set_max_transition 1.0 [current_design]
repair_design -slew_margin 20 -cap_margin 20 -max_wire_length 800
source flow/modes.tcl
repair_in_every_mode $folder global_route -global_routing 0.3 0.1 0.3

# Timing repair may remap an input port's buffer into the gates behind it,
# as it did once to rd_ready, which then met logic straight from the port:
# put a buffer back at each such port.
buffer_open_inputs sg13g2_buf_2
detailed_placement
check_placement
route_globally $folder route
estimate_parasitics -global_routing
report_timing_summary $folder/global_route
puts [format "hold: WNS %.3f ns" [expr {[sta::worst_slack_cmd min] * 1e9}]]
puts "antenna violations on the global routes: [check_antennas]"

# fill the free rows with decap
place_decap

# route in detail
set start [clock seconds]
detailed_route -output_drc $folder/route_drc.rpt -verbose 1
puts "detailed route: [expr {[clock seconds] - $start}] s"
set antennas [check_antennas -report_file $folder/route_antenna.rpt]
puts "antenna violations after detailed routing: $antennas"

# List what the route check reads besides the two reports: the router's
# own counts, every net with pins in two places and no wire, every supply
# pin of a cell on no net, and the supply grids' connection check.
set opens [open $folder/route_opens.rpt w]
puts $opens "router violations [detailed_route_num_drvs]"
puts $opens "antenna violations $antennas"
set checked 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  incr checked
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$pins > 1 && [$net getWire] eq "NULL"} {
    puts $opens "unrouted net [$net getName]"
  }
}
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts $opens "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
foreach net {VDD VSS} {
  set grid [expr {[catch {check_power_grid -net $net}] ? "open" : "connected"}]
  puts $opens "supply grid $net $grid"
}
puts $opens "design routed [expr {[design_is_routed] ? "yes" : "no"}]"
puts $opens "nets checked $checked"
close $opens

report_utilization route
save_stage $folder route
