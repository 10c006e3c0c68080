# Failing paths by class

set level $::env(REPORT_LEVEL)
set stage $::env(REPORT_STAGE)
set mode func
if {[info exists ::env(REPORT_MODE)]} {
  set mode $::env(REPORT_MODE)
}
source flow/$level/setup.tcl
if {$mode ne "func"} {
  set sdc constraints/$level.$mode.sdc
}
read_db $folder/$stage.odb

# time as the stage did
if {$stage ni {floorplan power placed spares}} {
  set ::clock_tree_built 1
}
set_timing_context $sdc
if {$stage in {placed spares} && [info exists ::env(REPORT_IDEAL_ADVANCE)]} {
  advance_macro_clocks [macro_instances] {A_CLK A_BIST_CLK} $macro_advance
}
if {$stage in {route final}} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# Name the cell of a pin, or nothing for a port.
proc pin_cell {pin} {
  if {[$pin is_top_level_port]} {
    return ""
  }
  return [get_property [get_cells -of_objects $pin] ref_name]
}

# Name the class of a failing path from its start, end and clocks.
proc path_class {path_end} {
  set start_pin [get_property $path_end startpoint]
  set end_pin [get_property $path_end endpoint]
  set start [get_full_name $start_pin]
  set end [get_full_name $end_pin]
  set start_clock [get_full_name [get_property $path_end startpoint_clock]]
  set end_clock [get_full_name [get_property $path_end endpoint_clock]]
  set start_cell [pin_cell $start_pin]
  set end_cell [pin_cell $end_pin]
  set through [list]
  foreach point [get_property $path_end points] {
    lappend through [get_full_name [get_property $point pin]]
  }
  if {$start_clock ne $end_clock} {
    return crossings
  }
  if {[string match RM_IHPSG13_* $start_cell]} {
    if {[string match *bist* $end]} {
      return "BIST compare"
    }
    return "macro read"
  }
  if {[string match RM_IHPSG13_* $end_cell]} {
    return "macro input"
  }
  if {[string match *scan_lockup* $start] || [string match *scan_lockup* $end]
      || [string match sg13g2_dl* $start_cell]} {
    return "falling edge and lockup"
  }
  if {[string match adc_* $start]} {
    return "ADC capture"
  }
  if {[string match rd_* $start] || [string match rd_* $end]} {
    return readout
  }
  foreach pin $through {
    if {[string match *admission* $pin] || [string match u_packer/*budget* $pin]
        || [string match u_packer.budget* $pin]} {
      return "packer admission"
    }
  }
  if {$start_cell eq "tcf_lane" || $end_cell eq "tcf_lane"} {
    return "lane-top boundary"
  }
  if {$start_cell eq "" || $end_cell eq ""} {
    return ports
  }
  set unit [lindex [split [string map {\\ {}} $end] ./] 0]
  regsub {\[[0-9]+\]$} $unit {[*]} unit
  return "internal $unit"
}

# gather the failing endpoints
set path_ends [find_timing_paths -path_delay max -sort_by_slack -group_path_count 100000 \
  -endpoint_path_count 1 -slack_max 0]
set classes [dict create]
foreach path_end $path_ends {
  set class [path_class $path_end]
  set slack [get_property $path_end slack]
  dict lappend classes $class [list $slack [get_full_name [get_property $path_end startpoint]] \
    [get_full_name [get_property $path_end endpoint]]]
}

# report each class by its worst slack
puts [format "paths: %s %s %s at %s, %d failing endpoints" $level $stage $mode $corner [llength $path_ends]]
set rows {}
dict for {class paths} $classes {
  set worst [lindex [lsort -real -index 0 $paths] 0]
  lappend rows [list $class [llength $paths] [lindex $worst 0] [lindex $worst 1] [lindex $worst 2]]
}
foreach row [lsort -real -index 2 $rows] {
  lassign $row class count worst start end
  puts [format "class: %-28s %6d endpoints, worst %7.3f ns, %s -> %s" $class $count $worst $start $end]
}
