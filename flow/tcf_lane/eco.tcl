# Lane spare cells

source flow/tcf_lane/setup.tcl
read_db $folder/placed.odb

# Place about 1% of the instances in groups 300 um apart, so that no row
# is more than 150 um from a group.
place_spare_groups 300
global_connect
detailed_placement
check_placement

report_utilization spares
save_stage $folder spares
