# ECO lane abstract and timing view

source flow/tcf_lane/setup.tcl
set folder build/eco1/tcf_lane
read_db $folder/final.odb

# The views are written as for release 1.1, one corner a session, from
# constraints without input drivers.
set ::writing_views 1
set ::clock_tree_built 1
set_timing_context $sdc

# time the changed lane at this corner
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $folder/final_$corner.spef
read_spef $folder/final_$corner.spef
report_final_timing $folder/final_$corner $corner
foreach net {eco1_slot_overflow_next eco1_answer_bit4} {
  report_checks -through [get_nets $net] -digits 3 -format end
  report_checks -through [get_nets $net] -path_delay min -digits 3 -format end
}

# The abstract must come out as that of release 1.1, so it is written and
# edited the same way and compared by make.
write_abstract_lef -bloat_occupied_layers $folder/$design.lef
set stream [open $folder/$design.lef]
set text [read $stream]
close $stream
set obstruction [string first "\n  OBS" $text]
set pins [string range $text 0 $obstruction]
set rest [string range $text [expr {$obstruction + 1}] end]
regsub {\n *LAYER TopMetal1 ;\n *RECT [^\n]*;} $rest {} rest
set stream [open $folder/$design.lef w]
puts -nonewline $stream $pins$rest
close $stream

write_timing_model -library_name ${design}_$corner -cell_name $design $folder/${design}_$corner.lib
