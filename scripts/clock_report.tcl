# Clock arrival in flat timing

set adc_window 0.300

# Take a clock pin's arrival midway between early and late, as the port budgets do.
proc clock_arrival {pin} {
  expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
}

# Find the clock pin of the register behind a data pin.
proc register_clock_pin {pin} {
  foreach other [get_pins -of_objects [get_cells -of_objects $pin]] {
    if {[get_property $other is_register_clock]} {
      return $other
    }
  }
  return {}
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Print the spread of the arrivals at a set of clock pins.
proc report_spread {label pins} {
  if {[llength $pins] == 0} {
    puts [format "  %-30s none" $label]
    return
  }
  set times [lmap pin $pins {clock_arrival $pin}]
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  puts [format "  %-30s %5d  %6.3f  %6.3f  %6.3f  %6.3f" $label [llength $pins] $low [mean $times] \
    $high [expr {$high - $low}]]
}

proc print_heading {} {
  puts [format "  %-30s %5s  %6s  %6s  %6s  %6s" "registers" "count" "min" "mean" "max" "skew"]
}

set report [open $folder/clock.rpt w]
puts "clock $corner: arrivals in ns, midway between early and late"

# gather the register clock pins of each level
foreach clock {clk ring_clk} {
  foreach level [concat top $lanes] {
    set pins($clock,$level) {}
  }
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] is_memory]} {
      continue
    }
    lappend pins($clock,[owner $pin]) $pin
  }
}

# report each clock by level
foreach clock {clk ring_clk} {
  puts "clock $clock at $corner:"
  print_heading
  set every {}
  foreach level [concat top $lanes] {
    report_spread "$level" $pins($clock,$level)
    set every [concat $every $pins($clock,$level)]
  }
  report_spread "all levels" $every
}

# find the ADC capture registers
# A capture register is one whose data input is reached from a lane's ADC pins.
set adc_pins {}
foreach lane $lanes {
  set captures($lane) {}
  foreach end [find_timing_paths -through [get_pins $lane/adc_*] -path_delay max \
      -group_path_count 1000 -endpoint_path_count 1] {
    set pin [register_clock_pin [get_property $end endpoint]]
    if {$pin ne {} && $pin ni $captures($lane)} {
      lappend captures($lane) $pin
    }
  }
  set adc_pins [concat $adc_pins $captures($lane)]
}

# report the readout port registers
set readout_launch {}
foreach end [find_timing_paths -to [get_ports {rd_data[*] rd_valid}] -path_delay max \
    -group_path_count 100 -endpoint_path_count 1] {
  set launch [get_property $end startpoint]
  if {[owner $launch] eq "port"} {
    continue
  }
  set pin [register_clock_pin $launch]
  if {$pin ne {} && $pin ni $readout_launch} {
    lappend readout_launch $pin
  }
}
set readout_capture {}
foreach end [find_timing_paths -from [get_ports rd_ready] -path_delay max \
    -group_path_count 100 -endpoint_path_count 1] {
  set pin [register_clock_pin [get_property $end endpoint]]
  if {$pin ne {} && $pin ni $readout_capture} {
    lappend readout_capture $pin
  }
}
puts "clock clk at the port registers, $corner:"
print_heading
foreach lane $lanes {
  report_spread "ADC capture, $lane" $captures($lane)
}
report_spread "ADC capture, all lanes" $adc_pins
report_spread "readout, rd_data and rd_valid" $readout_launch
report_spread "readout, rd_ready capture" $readout_capture

# compare each macro with the registers on its pins
# The macros are clocked about 0.5 ns ahead of these registers on purpose.
puts "clock clk at the macros, $corner:"
puts [format "  %-56s %6s  %9s  %6s" "macro" "clock" "registers" "ahead"]
foreach macro [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] {
  foreach pin [get_pins -of_objects $macro] {
    if {[get_property $pin lib_pin_name] eq "A_CLK"} {
      set macro_clock $pin
    }
  }
  set neighbours {}
  foreach end [find_timing_paths -to $macro -path_delay max -group_path_count 500 -endpoint_path_count 1] {
    set launch [get_property $end startpoint]
    if {[owner $launch] eq "port" || [get_property [get_cells -of_objects $launch] is_memory]} {
      continue
    }
    set pin [register_clock_pin $launch]
    if {$pin ne {}} {
      lappend neighbours $pin
    }
  }
  foreach end [find_timing_paths -from $macro -path_delay max -group_path_count 500 -endpoint_path_count 1] {
    set pin [register_clock_pin [get_property $end endpoint]]
    if {$pin ne {}} {
      lappend neighbours $pin
    }
  }
  set neighbours [lsort -unique $neighbours]
  set own [clock_arrival $macro_clock]
  set others [mean [lmap pin $neighbours {clock_arrival $pin}]]
  puts [format "  %-56s %6.3f  %6.3f %2s  %6.3f" [get_full_name $macro] $own $others "" [expr {$others - $own}]]
  puts $report [format "macro %s clock %.3f registers %.3f (%d) ahead %.3f" [get_full_name $macro] $own \
    $others [llength $neighbours] [expr {$others - $own}]]
}

# check the ADC capture registers against their mean
set adc_mean [mean [lmap pin $adc_pins {clock_arrival $pin}]]
set worst_offset 0.0
set worst_pin {}
foreach pin $adc_pins {
  set offset [expr {[clock_arrival $pin] - $adc_mean}]
  puts $report [format "adc %s %.3f offset %+.3f" [get_full_name $pin] [clock_arrival $pin] $offset]
  if {abs($offset) >= abs($worst_offset)} {
    set worst_offset $offset
    set worst_pin $pin
  }
}
close $report
puts [format "clock $corner: %d ADC capture registers, mean %.3f ns, farthest %+.3f ns at %s" \
  [llength $adc_pins] $adc_mean $worst_offset [get_full_name $worst_pin]]
set missing {}
foreach lane $lanes {
  if {[llength $captures($lane)] < [llength [get_pins $lane/adc_*]]} {
    lappend missing $lane
  }
}
if {[llength $missing] > 0} {
  puts "clock $corner: FAIL, fewer ADC capture registers than ADC pins in $missing"
  set status 1
} elseif {abs($worst_offset) > $adc_window} {
  puts [format "clock $corner: FAIL, ADC capture registers %.3f ns from their mean, limit %.3f ns" \
    [expr {abs($worst_offset)}] $adc_window]
  set status 1
} else {
  puts [format "clock $corner: PASS, ADC capture registers within %.3f ns of their mean, limit %.3f ns" \
    [expr {abs($worst_offset)}] $adc_window]
}
