# Lane abstract and timing view

source flow/tcf_lane/setup.tcl
read_db $folder/final.odb

# The views come from the routed lane with its fill, so that the arcs hold
# the extracted delays of its tree and wires. The constraints leave out
# their input drivers for the views, since every arc would count a
# driver's delay in.
set ::writing_views 1
set ::clock_tree_built 1
set_timing_context $sdc

# time the routed lane at this corner
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $folder/final_$corner.spef
read_spef $folder/final_$corner.spef
report_final_timing $folder/final_$corner $corner

# The abstract blocks Metal1 to Metal5 whole. The writer blocks TopMetal1
# whole too, so take that obstruction out again: the lane's supply straps are
# its only TopMetal1 shapes, and the top runs straps and wires between them.
write_abstract_lef -bloat_occupied_layers $folder/$design.lef
set stream [open $folder/$design.lef]
set text [read $stream]
close $stream
set obstruction [string first "\n  OBS" $text]
set pins [string range $text 0 $obstruction]
set rest [string range $text [expr {$obstruction + 1}] end]
regsub {\n *LAYER TopMetal1 ;\n *RECT [^\n]*;} $rest {} rest
set text $pins$rest
set stream [open $folder/$design.lef w]
puts -nonewline $stream $text
close $stream

# One corner a session, or each view takes the slow clock-to-output.
write_timing_model -library_name ${design}_$corner -cell_name $design $folder/${design}_$corner.lib
