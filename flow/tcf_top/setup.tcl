# Top level settings

source flow/common.tcl
set_thread_count 4

set design tcf_top
set folder build/tcf_top
set lane_folder build/tcf_lane
file mkdir $folder

# Take the netlist and constraints from the environment while the flow is
# tried on a stand-in netlist.
set netlist $folder/synth.v
if {[info exists ::env(LAYOUT_NETLIST)]} {
  set netlist $::env(LAYOUT_NETLIST)
}
set sdc constraints/tcf_top.sdc
if {[info exists ::env(LAYOUT_SDC)]} {
  set sdc $::env(LAYOUT_SDC)
}

set fifo_master RM_IHPSG13_1P_256x64_c2_bm_bist
set lane_master tcf_lane
set macros [list $fifo_master]
# The flow's sessions time setup at the slow corner and hold at the fast
# one; a session for one corner's views or reports names it.
set corner slow_1p08V_125C
set corners {slow_1p08V_125C fast_1p32V_m40C}
if {[info exists ::env(LAYOUT_CORNER)]} {
  set corner $::env(LAYOUT_CORNER)
  set corners [list $corner]
}

# outline
set die_width 4060.0
set die_height 2030.0
set core_margin 7.56
set lane_x 20.0
set lane_y 20.0
set lane_channel 40.0
set north_strip 1720.0
set keepout {3760.0 0.0 4060.0 300.0}

# routing
set bottom_layer Metal2
set top_layer TopMetal1

read_timing $corners $macros [list $lane_folder/${lane_master}_%corner%.lib]
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
