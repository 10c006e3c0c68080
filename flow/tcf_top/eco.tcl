# Top spare cells

source flow/tcf_top/setup.tcl
read_db $folder/placed.odb

# Place about 1% of the instances in groups 300 um apart, so that no row
# is more than 150 um from a group.
place_spare_groups 300

# Tie at most 8 spare pins to each tie cell, the cells' fanout limit, so
# that repair has no reason to buffer a tie net.
part_spare_ties 8
global_connect
detailed_placement
check_placement

report_utilization spares
save_stage $folder spares
