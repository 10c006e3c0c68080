# Top level settings

source flow/common.tcl
set_thread_count 4

# Raise the estimate's capacitance on the horizontal layers to what the
# extraction of the routed top gives. The platform's figures, from small
# designs without metal fill, are 2.1 times too low on Metal5 and 1.3 times
# on Metal3, where the top's long wires run, and the estimates then read a
# BIST fail flag's path 0.7 ns faster than extraction did. Metal2 and Metal4
# stay as the platform has them, which overstates them.
proc correct_layer_rc {} {
  set_layer_rc -layer Metal3 -capacitance 2.36E-04
  set_layer_rc -layer Metal5 -capacitance 1.83E-04
}

rename set_timing_context platform_timing_context
proc set_timing_context {sdc} {
  platform_timing_context $sdc
  correct_layer_rc
}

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

# Clock the macros this far ahead of their read data registers, so that
# the read path closes at 5.55 ns (Timing constraints, Macro clock advance).
set macro_advance 0.7
proc macro_instances {} {
  global fifo_master
  return [find_instances $fifo_master *readout_fifo*]
}

# outline
set die_width 4074.0
set die_height 2037.0
set core_margin 7.56
# The core's west edge lies 1.8 um nearer the die's edge than the others,
# so that the rows between it and the first lane hold a spare flop
# (12.96 um) beside the lockup latches.
set core_west 5.76
set lane_x 20.0
set lane_y 20.0
set lane_channel 40.0
set north_strip 1720.0
set keepout {3774.0 0.0 4074.0 300.0}

# routing
set bottom_layer Metal2
set top_layer TopMetal1

read_timing $corners $macros [list $lane_folder/${lane_master}_%corner%.lib]
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
