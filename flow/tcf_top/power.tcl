# Top power grid

source flow/tcf_top/setup.tcl
read_db $folder/floorplan.odb

# connect the supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid. TopMetal2 rails along the north and south edges take the six
# taps of each net. TopMetal2 straps cross the die between them, and
# TopMetal1 straps carry the current north and south.
set rail_width 10.0
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core_height [expr {[[[ord::get_db_block] getCoreArea] dy] / double($dbu)}]
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 9.0 -pitch 85.44 -offset 20.0 \
  -spacing [expr {85.44 / 2 - 9.0}]
add_pdn_stripe -grid core -layer TopMetal2 -width $rail_width -spacing 2.0 \
  -pitch 100.0 -offset 0 -number_of_straps 1 -starts_with POWER
add_pdn_stripe -grid core -layer TopMetal2 -width $rail_width -spacing 2.0 \
  -pitch 100.0 -offset [expr {$core_height - 2 * $rail_width - 2.0}] -number_of_straps 1 -starts_with POWER
add_pdn_stripe -grid core -layer TopMetal2 -width 8.0 -pitch 80.0 -offset 60.0 \
  -spacing [expr {80.0 / 2 - 8.0}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Lane grid. The lane's own TopMetal1 straps are its supply pins, ten pairs
# over its macros. The top adds a 9 um strap in the middle of each gap
# between them and over each side channel, which is over 10% of the lane
# width for each net.
set lanes [find_instances $lane_master u_lane*]
set lane_straps {}
foreach mterm [[[lindex $lanes 0] getMaster] getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach shape [$mpin getGeometry] {
      if {[[$shape getTechLayer] getName] eq "TopMetal1"} {
        lappend lane_straps [list [expr {[$shape xMin] / double($dbu)}] [expr {[$shape xMax] / double($dbu)}]]
      }
    }
  }
}
set lane_straps [lsort -real -index 0 $lane_straps]
lassign [lindex $lane_straps 0] first_left first_right
set lane_step [expr {[lindex $lane_straps 1 0] - $first_left}]
set top_strap_width 9.0
# The grid builder counts the offset to a strap's centre.
set top_strap_offset [expr {($first_left + $first_right) / 2 - $lane_step / 2}]
puts [format "TopMetal1 straps over the lanes from x = %.2f in each lane, %.2f um apart" \
  $top_strap_offset $lane_step]
define_pdn_grid -name lanes -macro -instances [lmap lane $lanes {$lane getName}] \
  -grid_over_boundary -voltage_domains CORE
add_pdn_stripe -grid lanes -layer TopMetal1 -width $top_strap_width -pitch [expr {2 * $lane_step}] \
  -offset $top_strap_offset -spacing [expr {$lane_step - $top_strap_width}] -starts_with POWER
add_pdn_connect -grid lanes -layers {TopMetal1 TopMetal2}

# Memory grid. Metal5 straps cross the FIFO macros' Metal4 supply pins in
# their periphery and over their array.
define_pdn_grid -name memories -macro -cells $macros -halo {0 0 0 0} -voltage_domains CORE
add_pdn_stripe -grid memories -layer Metal5 -width 2.0 -pitch 20.16 -offset 4.0 \
  -spacing [expr {20.16 / 2 - 2.0}]
add_pdn_connect -grid memories -layers {Metal4 Metal5}
add_pdn_connect -grid memories -layers {Metal5 TopMetal1}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net
}
save_stage $folder power
