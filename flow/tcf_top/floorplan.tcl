# Top floorplan

source flow/tcf_top/setup.tcl
source flow/scan.tcl

read_physical $macros [list $lane_folder/$lane_master.lef]
read_verilog $netlist
link_design $design

# make the outline
lassign $keepout keep_x1 keep_y1 keep_x2 keep_y2
set core_right [expr {$die_width - $core_margin}]
set core_top [expr {$die_height - $core_margin}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_west $core_margin $core_right $core_top]
make_cell_tracks

# place the lanes in a row from the west
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set lanes [find_instances $lane_master u_lane*]
if {[llength $lanes] != 4} {
  error "expected four lanes, found [llength $lanes]"
}
set lane_width [expr {[[[lindex $lanes 0] getMaster] getWidth] / double($dbu)}]
set lane_height [expr {[[[lindex $lanes 0] getMaster] getHeight] / double($dbu)}]
puts "lanes, $lane_width x $lane_height um, $lane_channel um apart:"
set x $lane_x
foreach lane $lanes {
  fix_macro $lane $x $lane_y R0
  set x [expr {$x + $lane_width + $lane_channel}]
}
set lanes_top [expr {$lane_y + $lane_height}]
if {$lanes_top > $north_strip} {
  error "the lanes reach y = $lanes_top, into the north strip"
}

# Readout FIFO in the north-west corner, over the first two lanes, pins
# south.
set fifos [find_instances $fifo_master *readout_fifo*]
if {[llength $fifos] != 2} {
  error "expected two FIFO macros, found [llength $fifos]"
}
set fifo_width [expr {[[[lindex $fifos 0] getMaster] getWidth] / double($dbu)}]
set fifo_height [expr {[[[lindex $fifos 0] getMaster] getHeight] / double($dbu)}]
set fifo_gap 80.64
set fifo_west [snap $lane_x $site_width]
set fifo_east [expr {$fifo_west + $fifo_width + $fifo_gap}]
set fifo_end [expr {$fifo_east + $fifo_width}]
set fifo_rows [expr {ceil($fifo_height / $row_height)}]
set fifo_y [expr {$core_margin + floor(($core_top - $core_margin) / $row_height - $fifo_rows) * $row_height}]
puts "readout FIFO:"
fix_macro [lindex $fifos 0] $fifo_west $fifo_y R0
fix_macro [lindex $fifos 1] $fifo_east $fifo_y R0

# Rows go from under the macros and from the channels between the lanes,
# which carry the wires between neighbouring lanes and nothing else. Cells
# there would draw the north strip's logic down the channels.
cut_rows -halo_width_x [expr {$lane_channel / 2}] -halo_width_y $row_height

# Take a second row from under the FIFO macros, so that the wires into their
# pins have a gap free of cells. With one row, global routing overflowed on
# the vertical layers along their pin edge.
set pin_gap_y [expr {round(($fifo_y - 2 * $row_height) * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {abs([$box yMin] - $pin_gap_y) > 1 || [$box xMin] >= round($fifo_end * $dbu)} {
    continue
  }
  set site [$row getSite]
  set step [$site getWidth]
  set orient [$row getOrient]
  set name [$row getName]
  set x_end [$box xMax]
  odb::dbRow_destroy $row
  set x_start [expr {(round(($fifo_end + $lane_channel / 2) * $dbu) + $step - 1) / $step * $step}]
  if {$x_end > $x_start} {
    odb::dbRow_create $block $name $site $x_start $pin_gap_y $orient HORIZONTAL \
      [expr {($x_end - $x_start) / $step}] $step
  }
}

# Keep-out of the process monitor. No cells and no wires below TopMetal2, and
# no rows, so that the grid lays no rails there.
create_blockage -region $keepout
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
  create_obstruction -region $keepout -layer $layer
}
set removed 0
foreach row [[ord::get_db_block] getRows] {
  set box [$row getBBox]
  if {[$box xMax] > $keep_x1 * $dbu && [$box yMin] < $keep_y2 * $dbu} {
    odb::dbRow_destroy $row
    incr removed
  }
}
puts "keep-out ($keep_x1, $keep_y1) to ($keep_x2, $keep_y2): $removed rows removed"

# Lay rows under the lanes, clear of their halo and ended at the last
# channel, for the ADC port buffers. Without them the nearest row to an ADC
# port lies in the north strip.
set core_site [[lindex [$block getRows] 0] getSite]
set site_step [$core_site getWidth]
set row_start [expr {round($core_margin * $dbu / $site_step) * $site_step}]
set row_end [expr {[[[lindex $lanes end] getBBox] xMax] + round($lane_channel / 2 * $dbu)}]
set south_rows 0
for {set y $core_margin} {$y + 2 * $row_height <= $lane_y + 1e-6} {set y [expr {$y + $row_height}]} {
  set orient [expr {$south_rows % 2 == 0 ? "R0" : "MX"}]
  odb::dbRow_create $block ROW_south_$south_rows $core_site $row_start [expr {round($y * $dbu)}] \
    $orient HORIZONTAL [expr {($row_end - $row_start) / $site_step}] $site_step
  incr south_rows
}
puts "rows under the lanes: $south_rows, up to x = [expr {$row_end / double($dbu)}]"

# Lay rows west of the first lane beside its scan inputs, one at the height
# of each input for the lockup latch that feeds it, and the rows between
# them for a spare group. From the north strip the latch drove 1,100 um of
# wire in the half period after the falling edge, which 5.55 ns leaves too
# short, and a latch row alone left no room for a spare group within
# 150 um.
set lane_west [[[lindex $lanes 0] getBBox] xMin]
set latch_x [expr {(round($core_west * $dbu) + $site_step - 1) / $site_step * $site_step}]
set latch_sites [expr {($lane_west - $latch_x) / $site_step - 1}]
set latch_index {}
foreach bit {0 1 2 3 4 5 6 7 8} {
  set pin_y [lindex [iterm_centre [[lindex $lanes 0] findITerm "scan_in\[$bit\]"]] 1]
  dict set latch_index [expr {int(floor(($pin_y / double($dbu) - $core_margin) / $row_height))}] $bit
}
set indices [lsort -integer [dict keys $latch_index]]
set west_rows 0
for {set index [lindex $indices 0]} {$index <= [lindex $indices end]} {incr index} {
  set name [expr {[dict exists $latch_index $index] ? "ROW_latch_[dict get $latch_index $index]" : "ROW_west_$index"}]
  odb::dbRow_create $block $name $core_site $latch_x [expr {round(($core_margin + $index * $row_height) * $dbu)}] \
    [expr {$index % 2 == 0 ? "R0" : "MX"}] HORIZONTAL $latch_sites $site_step
  incr west_rows
}
puts [format "rows west of %s: %d of %d sites from y = %.2f to %.2f, %d with a lockup latch" \
  [[lindex $lanes 0] getName] $west_rows $latch_sites \
  [expr {$core_margin + [lindex $indices 0] * $row_height}] [expr {$core_margin + [lindex $indices end] * $row_height}] \
  [dict size $latch_index]]

# Keep Metal4 wires out of the strip between the die's west edge and the
# other edges' core margin. The router took that strip for the long
# north-south wires beside the first lane, and the fill that it left there
# is what holds Metal4 within 20 points across the west edges of the first
# lane's SRAMs: with the core's west edge at 5.76 um and the wires 2 um
# further west, the step reached 21.3 points. The fill passes the
# obstruction.
create_obstruction -region [list 0 0 $core_margin $die_height] -layer Metal4
puts [format "Metal4 obstruction west of x = %.2f um" $core_margin]

# Swap in the scan flops before any register is placed, since they are wider.
swap_scan_flops scan_en

# Fence each zero-suppress unit into the north strip right above its lane,
# where its corrected stream leaves the lane. Left free, the units followed
# the packer into the east column.
set column_members {}
foreach lane $lanes {
  regexp {(\d+)} [$lane getName] -> index
  lappend column_members column$index [list g_zero_suppress?$index?.*]
}
# The admission takes each unit's request, the packer's grant and the
# unit's registers that take the grant around one cycle, so the registers
# that take the grant join the packer's fence. Over their lanes they put a
# second crossing of up to 3 mm into that cycle, which missed 5.55 ns by
# 0.34 ns. The request registers stay over the lanes: in the fence they drew
# the compare logic and its wide state after them, and 1,142 nets had to
# cross the FIFO's east end, where global routing overflowed.
set admission_registers {}
foreach name {admitted_state* captured_drops* pending_drops* sample_word* trailer_valid* trailer_word*
    cluster_drop_event*} {
  lappend admission_registers g_zero_suppress*.u_zero_suppress.$name
}
set column_members [concat [list packer $admission_registers] $column_members]
lappend column_members packer {u_packer.* u_mbist.* u_reset_sync.* u_ring_ends.*} \
  readout {u_readout_fifo.* u_readout_port.*} other {*}
set column_units [assign_units $column_members]
set fence_density 0.65
set strip_bottom [expr {$core_margin + ceil(($north_strip - $core_margin) / $row_height) * $row_height}]
puts "fences:"
foreach lane $lanes {
  regexp {(\d+)} [$lane getName] -> index
  set area [unit_area $column_units column$index]
  set box [$lane getBBox]
  set left [expr {[$box xMin] / double($dbu)}]
  set right [expr {[$box xMax] / double($dbu)}]
  set height [snap [expr {$area / $fence_density / ($right - $left)}] $row_height]
  set top [expr {$strip_bottom + $height}]
  if {$top > $fifo_y - $row_height} {
    error [format "the column over %s reaches y = %.2f, into the FIFO macros" [$lane getName] $top]
  }
  fence_unit column$index [list $left $strip_bottom $right $top] $column_units column$index
  set columns_top $top
}

# Fence the FIFO's own logic and the readout port into the east end of the
# band under the FIFO, next to the packer, since the packer's row bus of
# 128 bits is their widest link. The west end of the band stays free for
# the first lane's zero-suppress unit and the repairs.
set row_end_x [expr {[[[lindex $lanes end] getBBox] xMax] / double($dbu) + $lane_channel / 2}]
set fifo_bottom [expr {$fifo_y - $row_height}]
set band_height [expr {$fifo_bottom - $columns_top}]
set readout_west [snap [expr {$fifo_end - [unit_area $column_units readout] / $fence_density / $band_height}] \
  $site_width]
fence_unit readout [list $readout_west $columns_top $fifo_end $fifo_bottom] $column_units readout

# Fence the packer, the ring ends and the BIST controller into the strip
# east of the FIFO, and into as much of the east column next to the strip
# as a density of 70% needs. The deeper the packer reaches down the east
# column, the further its admission path runs, and at 65% it missed the
# clock at placement. The packer stays whole, since its admission
# runs through all four lane stages in one cycle, and with each stage over
# its lane it missed the clock.
set packer_boxes [list [list $fifo_end $columns_top $core_right $core_top]]
set packer_room [expr {($core_right - $fifo_end) * ($core_top - $columns_top)}]
set packer_area [unit_area $column_units packer]
set east_width [expr {$core_right - $row_end_x}]
set packer_density 0.70
set missing [expr {$packer_area / $packer_density - $packer_room}]
if {$missing > 0} {
  set east_top [expr {$columns_top - ceil($missing / $east_width / $row_height) * $row_height}]
  lappend packer_boxes [list $row_end_x $east_top $core_right $columns_top]
}
fence_unit packer $packer_boxes $column_units packer

# The first cells behind the lane outputs and the registers on the FIFO
# macros' data pins stand in front of their pins. Each zero-suppress unit is
# then drawn over its own lane, and the read data of the FIFO reach a
# register at once.
puts "pin registers:"
foreach lane $lanes {
  place_pin_registers $lane 1 {sample_out_* record_*} 1
}
foreach inst $fifos {
  place_pin_registers $inst 0 {A_DOUT* A_DIN* A_ADDR* A_MEN A_WEN A_BIST_*}
}

# ADC pins on the south edge, each under the lane pin that it feeds
set placed 0
foreach port [get_ports adc_sample*] {
  set name [get_name $port]
  set net [[$block findBTerm $name] getNet]
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq $lane_master} {
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      place_pin_row [list $name] south $x 0
      incr placed
      break
    }
  }
}
puts "$placed ADC pins placed under their lane pins"
set middle_channel [expr {$lane_x + 2 * $lane_width + 1.5 * $lane_channel}]
place_pin_row adc_strobe south [snap $middle_channel $site_width] 0

# Place the north pins: readout just east of the FIFO, where the rows reach
# the edge, clock and reset over the middle of the lane row, and ring and
# test at the east end, over the ring ends and the scan chains' tails. The
# 40 um of rows between the FIFO macros were too few for the readout pins'
# buffers, which the legalizer then put in the rows under the lanes.
set readout_pins [concat rd_valid rd_ready [bus_bits rd_data 32]]
set readout_pitch 1.92
place_pin_row $readout_pins north [snap [expr {$fifo_end + 20.0}] $site_width] $readout_pitch
set lane_middle [snap [expr {($lane_x + $row_end_x - $lane_channel / 2) / 2}] $site_width]
place_pin_row {clk rst_n} north $lane_middle 4.8
set test_pins [concat test_mode scan_en bist_mode bist_done bist_fail \
  [bus_bits scan_in 9] [bus_bits scan_out 9]]
set test_start [snap [expr {$die_width - 60.0 - 4.8 * [llength $test_pins]}] $site_width]
place_pin_row $test_pins north $test_start 4.8
set ring_pins [concat ring_clk ring_rst_n [bus_bits ring_in 8] ring_in_valid \
  [bus_bits ring_out 8] ring_out_valid]
place_pin_row $ring_pins north [snap [expr {$test_start - 20.0 - 4.8 * [llength $ring_pins]}] $site_width] 4.8

report_utilization floorplan
save_stage $folder floorplan
