# Lane fill and final database

source flow/tcf_lane/setup.tcl
read_db $folder/route.odb

# fill the gaps that the decap left
filler_placement -prefix FILL_ {sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

report_spares

# add metal fill
place_metal_fill $top_layer

# Write the database and the DEF before any extraction, which would drop
# the router's patches.
save_stage $folder final
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_decap_4 sg13g2_decap_8} $folder/final.v
