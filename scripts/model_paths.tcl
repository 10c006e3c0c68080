# Port timing of the extracted top

source flow/common.tcl

set corner $::env(MODEL_CORNER)
set out $::env(MODEL_OUT)
set start [clock milliseconds]

# read the views of the corner and the routed top
read_liberty [cell_liberty $corner]
read_liberty [macro_view RM_IHPSG13_1P_256x64_c2_bm_bist lib [macro_corner $corner]]
read_liberty $::env(MODEL_LANE_LIB)
read_verilog $::env(MODEL_NETLIST)
link_design tcf_top
signoff_delay_model
read_spef $::env(MODEL_SPEF)

# read the constraints that the timing views are written from
set ::clock_tree_built 1
set ::writing_views 1
read_sdc $::env(MODEL_SDC)
puts [format "model paths: %s read in %.1f s" $corner [expr {([clock milliseconds] - $start) / 1000.0}]]

# Each figure is taken as the timing view states it: from the clock port's
# edge and the data at the port, without the port delays of the constraints.
proc data_delay {end} {
  set points [$end points]
  return [expr {[$end data_arrival_time] - [[lindex $points 0] arrival]}]
}

set clocks [lmap clock [all_clocks] {get_name $clock}]
set stream [open $out w]
puts $stream "port,check,edge,clock,value_ns,endpoint"
set rows 0

# time each input to its registers
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in $clocks || [get_property $port direction] ne "input"} {
    continue
  }
  foreach edge {rise fall} {
    foreach side {max min} {
      set worst {}
      foreach end [find_timing_paths -${edge}_from $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
        # Keep paths under set_max_delay (the resets) apart, since their bound
        # ignores the clock latency that a setup arc counts.
        if {[$end is_path_delay]} {
          dict set worst - [list [expr {[$end data_arrival_time] - [$end data_required_time]}] [get_full_name [[$end vertex] pin]]]
          continue
        }
        if {![$end is_check]} {
          continue
        }
        set clock [get_name [$end target_clk]]
        set latency [$end target_clk_delay]
        if {$side eq "max"} {
          set value [expr {[data_delay $end] - $latency + [$end margin]}]
        } else {
          set value [expr {$latency + [$end margin] - [data_delay $end]}]
        }
        if {![dict exists $worst $clock] || $value > [lindex [dict get $worst $clock] 0]} {
          dict set worst $clock [list $value [get_full_name [[$end vertex] pin]]]
        }
      }
      dict for {clock found} $worst {
        lassign $found value endpoint
        set check [expr {$side eq "max" ? "setup" : "hold"}]
        if {$clock eq "-"} {
          set check bound
        }
        puts $stream [format "%s,%s,%s,%s,%.6f,%s" $name $check $edge $clock [expr {$value * 1e9}] $endpoint]
        incr rows
      }
    }
  }
}

# time each output from the clock edge
# Both clocks rise at time 0, so the arrival at the port is the clock-to-output time.
foreach port [all_outputs] {
  set name [get_full_name $port]
  foreach edge {rise fall} {
    foreach side {max min} {
      foreach end [find_timing_paths -${edge}_to $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
        if {[$end is_unconstrained]} {
          continue
        }
        set clock [get_name [$end target_clk]]
        set check [expr {$side eq "max" ? "clock_to_output_late" : "clock_to_output_early"}]
        set first [get_full_name [[lindex [$end points] 0] pin]]
        puts $stream [format "%s,%s,%s,%s,%.6f,%s" $name $check $edge $clock [expr {[$end data_arrival_time] * 1e9}] $first]
        incr rows
      }
    }
  }
}
close $stream
puts [format "model paths: %d figures at %s in %s, %.1f s" $rows $corner $out [expr {([clock milliseconds] - $start) / 1000.0}]]
