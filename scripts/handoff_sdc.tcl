# Hand-off constraints of one mode

source flow/common.tcl

set corners {slow_1p08V_125C fast_1p32V_m40C}
set folder $::env(HANDOFF_FOLDER)
set out $::env(HANDOFF_OUT)

# read the routed top with its parasitics at both corners
read_timing $corners {RM_IHPSG13_1P_256x64_c2_bm_bist} [list $folder/../tcf_lane/tcf_lane_%corner%.lib]
read_db $folder/final.odb
foreach corner $corners {
  read_spef -corner $corner $folder/final_$corner.spef
}

# Read the mode's constraints after the tree, so that each port delay names
# the register nearest the mean clock arrival at both corners.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
write_sdc -digits 6 $out.written

# Take the library's name off the input drivers, which the writer takes from
# the slow corner, so that the file reads at every corner.
set stream [open $out.written]
set text [read $stream]
close $stream
regsub -all -- {-library \S+ } $text {} text
set stream [open $out w]
puts -nonewline $stream $text
close $stream
file delete $out.written
puts "handoff: wrote $out from $::env(HANDOFF_SDC)"
