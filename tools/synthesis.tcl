# Synthesis of one level

# take the level, folder, threads and sources in order
set level [lindex $argv 0]
set out [lindex $argv 1]
set threads [lindex $argv 2]
set sources [lrange $argv 3 end]
file mkdir $out
puts "synthesis: $level with [llength $sources] sources on $threads threads"

# read the libraries, cells first for the units
set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib

# The top takes the lane's slow timing view once the lane's flow has written it.
set lane_view build/tcf_lane/tcf_lane_slow_1p08V_125C.lib
if {$level eq "tcf_top" && [file exists $lane_view]} {
    puts "synthesis: lane timing from $lane_view"
    read_liberty $lane_view
}

# read the wires of the process
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef

# keep register names and polarity for the register-by-register checks
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_reset_inputs {rst_n ring_rst_n}
set_thread_count $threads

# read the sources
if {$level eq "tcf_top"} {
    read_rtl -top tcf_top -blackbox tcf_lane -ignore_assertions $sources
} else {
    read_rtl -top $level -ignore_assertions $sources
}
link_design

# keep every instantiated clock gate, also one whose enable is constant
set gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
puts "synthesis: [llength $gates] clock gates kept"
if {[llength $gates]} {
    set_dont_touch $gates
}

# read the constraints of the main mode
read_sdc -read_dir /opt/signoff constraints/$level.sdc

# build and write the netlist
synthesize -stages $out/stages
write_netlist $out/synth.v
puts "synthesis: wrote $out/synth.v"

# write the reports
report_results > $out/synth_results.txt
report_estimate -path_count 4 > $out/synth_estimate.txt
report_checks -path_count 20 > $out/synth_paths.txt
report_cell_usage > $out/synth_cells_by_module.txt
report_memories > $out/synth_memories.txt

# count cells with buffers and ties apart
set counts [dict create cells 0 buffers 0 inverters 0 ties 0 registers 0 clock_gates 0 macros 0]
set area 0.0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    dict incr counts cells
    set cell_area [get_property $cell area]
    if {$cell_area ne ""} {
        set area [expr {$area + $cell_area}]
    }
    if {[get_property $cell is_macro]} {
        dict incr counts macros
    } elseif {[get_property $cell is_buffer]} {
        dict incr counts buffers
    } elseif {[get_property $cell is_inverter]} {
        dict incr counts inverters
    } elseif {[string match sg13g2_tie* $master]} {
        dict incr counts ties
    } elseif {$master eq "sg13g2_slgcp_1"} {
        dict incr counts clock_gates
    } elseif {[regexp {^sg13g2_(s?df|dl)} $master]} {
        dict incr counts registers
    }
}
dict set counts logic_cells [expr {[dict get $counts cells] - [dict get $counts buffers] - [dict get $counts ties]}]
set report [open $out/synth_cells.txt w]
dict for {name value} $counts {
    puts $report [format "%-12s %8d" $name $value]
}
puts $report [format "%-12s %8.0f" area_um2 $area]
close $report
puts "synthesis: [dict get $counts cells] cells, [dict get $counts buffers] buffers, [dict get $counts logic_cells] without buffers and ties"
