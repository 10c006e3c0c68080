# Lane abstract and timing view

source flow/tcf_lane/setup.tcl
read_db $folder/cts.odb

# The views come from the lane with its clock tree, so that the clock pin
# drives one buffer and the arcs hold the tree's delay. The constraints leave
# out their input drivers for the views, since every arc would count a
# driver's delay in.
set ::writing_views 1
set ::clock_tree_built 1
set_timing_context $sdc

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
estimate_parasitics -placement
write_timing_model -library_name ${design}_$corner -cell_name $design $folder/${design}_$corner.lib
