# Top abstract and timing view with the changed lane

# The top's released settings read the released lane's views, so these
# follow them with the changed lane's views and the ECO folder.
source flow/common.tcl
set_thread_count 4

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
set folder build/eco1/tcf_top
set sdc constraints/tcf_top.sdc
set corner $::env(LAYOUT_CORNER)
read_timing [list $corner] {RM_IHPSG13_1P_256x64_c2_bm_bist} [list build/eco1/tcf_lane/tcf_lane_%corner%.lib]
read_db build/tcf_top/final.odb

# time the released top with the changed lane's view
set ::writing_views 1
set ::clock_tree_built 1
set_timing_context $sdc
signoff_delay_model
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

# The abstract is the same at every corner, so the slow session writes it.
if {$corner eq "slow_1p08V_125C"} {
  write_abstract_lef -bloat_occupied_layers $folder/$design.lef
}
write_timing_model -library_name ${design}_$corner -cell_name $design $folder/${design}_$corner.lib
