# Netlist and wire estimates of a placed level

source flow/common.tcl

set level $::env(FLAT_LEVEL)
set database $::env(FLAT_DATABASE)
set folder $::env(FLAT_FOLDER)
set stage [file rootname [file tail $database]]
file mkdir $folder

# read the slow views
# The top links its lanes by their own timing view here, since only the top's nets are estimated.
set corner slow_1p08V_125C
read_liberty [cell_liberty $corner]
foreach master {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_liberty [macro_view $master lib $corner]
}
if {$level eq "tcf_top"} {
  read_liberty build/tcf_lane/tcf_lane_$corner.lib
}
read_db $database
puts "flat netlist: read $database"

# write the netlist
write_verilog $folder/$stage.v
puts "flat netlist: wrote $folder/$stage.v"

# estimate the wires from the placement
source $platform/setRC.tcl
estimate_parasitics -placement -spef_file $folder/$stage.spef
puts "flat netlist: wrote $folder/$stage.spef"
