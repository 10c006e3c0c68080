# Top fill and final database

source flow/tcf_top/setup.tcl
read_db $folder/route.odb

# fill the gaps that the decap left
filler_placement -prefix FILL_ {sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement
report_spares
# The spare-cell map holds the lanes' spares too, at their place on the die.
set lane_maps {}
foreach lane [find_instances $lane_master u_lane*] {
  lappend lane_maps [$lane getName] $lane_folder/spares.csv
}
write_spare_map $folder/spares.csv $lane_maps

# Fill every metal layer, TopMetal2 and the keep-out included. The fill
# passes the keep-out's routing obstructions, which is what the process
# monitor's area asks for: fill only, below TopMetal2. The caps are lower
# than the lane's, because a density window over a lane channel takes in the
# lanes' margins beside it.
place_metal_fill TopMetal2 {Metal1 35 Metal2 40 Metal3 40 Metal4 45 Metal5 40} {Metal5 16}

# Write the database and the DEF before any extraction, which would drop
# the router's patches.
save_stage $folder final
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_decap_4 sg13g2_decap_8} $folder/final.v
