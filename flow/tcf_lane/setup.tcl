# Lane partition settings

source flow/common.tcl
set_thread_count 4

set design tcf_lane
set folder build/tcf_lane
file mkdir $folder

# Take the netlist and constraints from the environment while the flow is
# tried on a stand-in netlist.
set netlist $folder/synth.v
if {[info exists ::env(LAYOUT_NETLIST)]} {
  set netlist $::env(LAYOUT_NETLIST)
}
set sdc constraints/tcf_lane.sdc
if {[info exists ::env(LAYOUT_SDC)]} {
  set sdc $::env(LAYOUT_SDC)
}

set template_master RM_IHPSG13_1P_256x64_c2_bm_bist
set queue_master RM_IHPSG13_1P_256x32_c2_bm_bist
set macros [list $template_master $queue_master]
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
  global template_master queue_master
  return [concat [find_instances $template_master *g_slot*] [find_instances $queue_master *record_queue*]]
}

# outline
set die_width 870.0
set die_height 1680.0
set core_margin 7.56
set target_utilization 62

# routing
set bottom_layer Metal2
set top_layer Metal5

read_timing $corners $macros {}
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
