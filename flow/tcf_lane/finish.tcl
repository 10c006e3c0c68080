# Lane fill and final database

source flow/tcf_lane/setup.tcl
read_db $folder/route.odb

# fill the gaps that the decap left
filler_placement -prefix FILL_ {sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

report_spares
write_spare_map $folder/spares.csv

# Add metal fill. The caps hold the fill of open areas near the SRAMs'
# own density (Metal2 37%, Metal3 40%, Metal4 47%), and the Metal5 over the
# SRAMs, which only the supply straps cross, near that of the routed rows;
# density_map.py checked the steps on the filled GDS.
place_metal_fill $top_layer {Metal1 40 Metal2 48 Metal3 45 Metal4 50 Metal5 40} {Metal5 16}

# Write the database and the DEF before any extraction, which would drop
# the router's patches.
save_stage $folder final
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_decap_4 sg13g2_decap_8} $folder/final.v
