# Lane routing

source flow/tcf_lane/setup.tcl
read_db $folder/cts.odb
set ::clock_tree_built 1
set_timing_context $sdc
set_routing_layers -signal $bottom_layer-$top_layer
set_route_adjustments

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

# repair timing on the global routes
estimate_parasitics -global_routing
repair_design -slew_margin 20 -cap_margin 20
source flow/modes.tcl
repair_in_every_mode $folder global_route -global_routing 0.05 0.1 0.05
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
