# Flat timing across the hierarchy

source flow/common.tcl

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set folder $::env(FLAT_FOLDER)
set lanes {u_lane0 u_lane1 u_lane2 u_lane3}
file mkdir $folder
set start [clock milliseconds]

# read the cell and macro views of the corner
read_liberty [cell_liberty $corner]
foreach master {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_liberty [macro_view $master lib [macro_corner $corner]]
}

# link the top with its lanes
# The lane's own timing view and abstract are left unread, so that every
# lane instance links to the lane's netlist and not to a box.
read_verilog $::env(FLAT_LANE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design -hier tcf_top
signoff_delay_model

# read the parasitics of each level
read_spef $::env(FLAT_TOP_SPEF)
foreach lane $lanes {
  read_spef -path $lane $::env(FLAT_LANE_SPEF)
}
with_output_to_variable annotation {report_parasitic_annotation}
regexp {Found (\d+) unannotated} $annotation -> unannotated
puts "flat timing: $unannotated drivers without parasitics"

# read the constraints with the clocks propagated
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
puts [format "flat timing: design read in %.1f s" [expr {([clock milliseconds] - $start) / 1000.0}]]

# report the whole design
set setup_wns [expr {min(0.0, [sta::worst_slack_cmd max] * 1e9)}]
set setup_tns [expr {[sta::total_negative_slack_cmd max] * 1e9}]
set hold_wns [expr {min(0.0, [sta::worst_slack_cmd min] * 1e9)}]
set hold_tns [expr {[sta::total_negative_slack_cmd min] * 1e9}]
set worst_setup [expr {[sta::worst_slack_cmd max] * 1e9}]
set worst_hold [expr {[sta::worst_slack_cmd min] * 1e9}]
puts [format "flat %s %s: setup WNS %.3f ns, TNS %.3f ns, worst slack %.3f ns" $mode $corner \
  $setup_wns $setup_tns $worst_setup]
puts [format "flat %s %s: hold WNS %.3f ns, TNS %.3f ns, worst slack %.3f ns" $mode $corner \
  $hold_wns $hold_tns $worst_hold]
report_checks -path_delay max -group_path_count 20 -format end > $folder/setup.rpt
report_checks -path_delay min -group_path_count 20 -format end > $folder/hold.rpt
report_checks -path_delay max -group_path_count 3 -fields {slew capacitance fanout} -digits 3 > $folder/setup_paths.rpt
report_checks -path_delay min -group_path_count 3 -fields {slew capacitance fanout} -digits 3 > $folder/hold_paths.rpt

# collect the pins at the lane boundaries
set lane_inputs {}
set lane_outputs {}
foreach lane $lanes {
  foreach pin [get_pins $lane/*] {
    set name [get_full_name $pin]
    if {[string match */clk $name] || [string match */ring_clk $name]} {
      continue
    }
    if {[get_property $pin direction] eq "input"} {
      lappend lane_inputs $pin
    } else {
      lappend lane_outputs $pin
    }
  }
}
set top_registers {}
foreach cell [all_registers -cells] {
  if {![string match u_lane* [get_full_name $cell]]} {
    lappend top_registers $cell
  }
}
set adc_ports [get_ports {adc_sample[*] adc_strobe}]
set ring_links [get_pins {u_lane1/ring_in* u_lane2/ring_in* u_lane3/ring_in*}]
set scan_links [get_pins {u_lane1/scan_in* u_lane2/scan_in* u_lane3/scan_in*}]

# Name the level of a path's start or end: a lane, the top or a port.
proc owner {pin} {
  set name [get_full_name $pin]
  if {[regexp {^(u_lane\d)/} $name -> lane]} {
    return $lane
  }
  if {[string first / $name] >= 0} {
    return top
  }
  return port
}

# Report the worst path of a class on one side, and keep it in the class report.
proc report_class {label side report args} {
  set worst {}
  foreach end [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 {*}$args] {
    if {$worst eq {} || [$end slack] < [$worst slack]} {
      set worst $end
    }
  }
  set check [expr {$side eq "max" ? "setup" : "hold"}]
  if {$worst eq {}} {
    puts [format "  %-22s %-5s no path" $label $check]
    return
  }
  set from [get_property $worst startpoint]
  set to [get_property $worst endpoint]
  puts [format "  %-22s %-5s %8.3f ns  %s %s -> %s %s" $label $check [expr {[$worst slack] * 1e9}] \
    [owner $from] [get_full_name $from] [owner $to] [get_full_name $to]]
  set stream [open $report a]
  puts $stream "$label, $check"
  close $stream
  report_checks -path_delay $side -group_path_count 1 -digits 3 -fields {slew capacitance} {*}$args >> $report
}

# report the paths across the boundaries
puts "flat $mode $corner: worst paths across the lane boundaries"
set report $folder/boundary.rpt
close [open $report w]
foreach side {max min} {
  report_class "ADC ports to lanes" $side $report -from $adc_ports -through $lane_inputs
  report_class "top to lanes" $side $report -from $top_registers -through $lane_inputs
  report_class "lanes to top" $side $report -through $lane_outputs -to $top_registers
  report_class "lane to lane, ring" $side $report -through $ring_links
  report_class "lane to lane, scan" $side $report -through $scan_links
}

# check the clock tree in functional mode
set status 0
if {$mode eq "func"} {
  source scripts/clock_report.tcl
}

puts [format "flat timing: %s at %s took %.1f s" $mode $corner [expr {([clock milliseconds] - $start) / 1000.0}]]

# judge the slack
if {$worst_setup < 0.0 || $worst_hold < 0.0} {
  puts [format "flat %s %s: FAIL, setup %.3f ns, hold %.3f ns" $mode $corner $worst_setup $worst_hold]
  set status 1
} else {
  puts [format "flat %s %s: PASS, setup %.3f ns, hold %.3f ns" $mode $corner $worst_setup $worst_hold]
}
exit $status
