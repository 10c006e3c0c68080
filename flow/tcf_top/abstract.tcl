# Top abstract and timing view, for the chip's integration

source flow/tcf_top/setup.tcl
read_db $folder/final.odb

# As for the lane's views: the routed top with its fill, its extracted
# wires and the lanes' views at this corner, and constraints without their
# input drivers, since every arc would count a driver's delay in.
set ::writing_views 1
set ::clock_tree_built 1
set_timing_context $sdc
signoff_delay_model

# Extract for timing, since a plain extraction reaches the timer only through
# a SPEF file: without it every arc left out the top's wires, and the hold of
# the ADC inputs read 0.24 ns short of the extracted top.
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

# The abstract blocks every layer that the top uses, TopMetal2 included;
# its pins are the top's ports. The hand-off opens TopMetal2 again over the
# supply straps and adds the taps. It is the same at every corner, so the
# slow session writes it.
if {$corner eq "slow_1p08V_125C"} {
  write_abstract_lef -bloat_occupied_layers $folder/$design.lef
}

# One corner a session, or each view takes the slow clock-to-output.
write_timing_model -library_name ${design}_$corner -cell_name $design $folder/${design}_$corner.lib
