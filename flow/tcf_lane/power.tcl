# Lane power grid

source flow/tcf_lane/setup.tcl
read_db $folder/floorplan.odb

# connect the supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid. TopMetal1 straps are the lane's supply pins, ten pairs evenly
# spaced over the width of the template macros, so that the top can run its
# own straps in the gaps between them. Keep them off the side channels: each
# strap drops a via stack from the rails at every row, and two such columns
# in the channels' mouths left the vertical wires without tracks there.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core_left [expr {[[[ord::get_db_block] getCoreArea] xMin] / double($dbu)}]
set template [lindex [find_instances $template_master *g_slot*] 0]
set span_left [expr {[[$template getBBox] xMin] / double($dbu)}]
set span_right [expr {[[$template getBBox] xMax] / double($dbu)}]
set strap_width 6.0
set strap_pitch [snap_down [expr {2 * ($span_right - $span_left - $strap_width) / 19}] 0.01]
# The grid builder counts the offset to a strap's centre.
set strap_offset [expr {$span_left - $core_left + $strap_width / 2}]
puts [format "TopMetal1 straps from x = %.2f, %.2f um apart for each net" $span_left $strap_pitch]
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins

add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch \
  -offset $strap_offset -spacing [expr {$strap_pitch / 2 - $strap_width}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Memory grid. Metal5 straps cross the macros' Metal4 supply pins, which
# stand in the periphery (VDD!) and over the array (VDDARRAY!), so the pitch
# puts straps of both nets over each part.
define_pdn_grid -name memories -macro -cells $macros -halo {0 0 0 0} \
  -voltage_domains CORE
add_pdn_stripe -grid memories -layer Metal5 -width 2.0 -pitch 20.16 -offset 4.0 \
  -spacing [expr {20.16 / 2 - 2.0}]
add_pdn_connect -grid memories -layers {Metal4 Metal5}
add_pdn_connect -grid memories -layers {Metal5 TopMetal1}

pdngen

# Metal5 straps over the logic, in a second pass over the same TopMetal1
# straps. In one grid the builder takes the parallel Metal5 for the rails'
# next layer up and fails to reach them (PDN-0179). The straps run along the
# middle of a row, clear of the via stacks that join rails and TopMetal1.
pdngen -reset
define_pdn_grid -name logic -voltage_domains CORE
set metal5_pitch [expr {10 * $row_height}]
add_pdn_stripe -grid logic -layer Metal5 -width 1.6 -pitch $metal5_pitch \
  -offset [expr {$row_height / 2 - 0.8}] -spacing [expr {$metal5_pitch / 2 - 1.6}]
add_pdn_stripe -grid logic -layer TopMetal1 -width $strap_width -pitch $strap_pitch \
  -offset $strap_offset -spacing [expr {$strap_pitch / 2 - $strap_width}]
add_pdn_connect -grid logic -layers {Metal5 TopMetal1}
pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net
}
save_stage $folder power
