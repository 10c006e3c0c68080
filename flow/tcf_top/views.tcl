# Top timing at one corner

source flow/tcf_top/setup.tcl
read_db $folder/final.odb
set ::clock_tree_built 1
set_timing_context $sdc

# time the routed top at this corner, the lanes by their views
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $folder/final_$corner.spef
read_spef $folder/final_$corner.spef
report_final_timing $folder/final_$corner $corner
