# Lane spare cells

source flow/tcf_lane/setup.tcl
read_db $folder/placed.odb

# Place about 1% of the instances in groups 300 um apart, so that no row
# is more than 150 um from a group.
place_spare_groups 300

# Share each group's inputs among tie cells of at most eight pins, the
# cells' fanout limit, and keep them from repair. At 24 pins a tie-low net
# got a repair buffer in front of its spare flops.
part_spare_ties 8
global_connect
detailed_placement
check_placement

report_utilization spares
save_stage $folder spares
