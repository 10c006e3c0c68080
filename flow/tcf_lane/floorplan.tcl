# Lane floorplan

source flow/tcf_lane/setup.tcl
source flow/scan.tcl

read_physical $macros {}
read_verilog $netlist
link_design $design

# make the outline
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
    [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
make_cell_tracks

# find the macros
set templates [find_instances $template_master *g_slot*]
set queues [find_instances $queue_master *record_queue*]
if {[llength $templates] != 5 || [llength $queues] != 1} {
  error "expected five template macros and one record queue, found [llength $templates] and [llength $queues]"
}
puts "templates: [lmap inst $templates {$inst getName}]"
puts "record queue: [[lindex $queues 0] getName]"

# Sum the cell area of each logic region.
set members {
  input {u_input.*}
  strip1 {g_slot?0?.* g_slot?1?.*}
  central {u_slot_store.* u_tail_sum.* u_pulse_fit.*}
  strip2 {g_slot?2?.* g_slot?3?.*}
  strip3 {g_slot?4?.* u_record_queue.*}
  north {*}
}
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set owners [assign_units $members]
foreach unit [dict keys $members] {
  set area($unit) 0.0
}
dict for {name unit} $owners {
  set master [[$block findInst $name] getMaster]
  set area($unit) [expr {$area($unit) + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set pending [expr {[llength [$block getInsts]] - [llength [concat $templates $queues]] - [dict size $owners]}]
set total 0.0
foreach unit [dict keys $members] {
  set total [expr {$total + $area($unit)}]
}

# Stack from south to north. The logic regions share the height that the
# macros leave by their cell area. The north region, last, takes what is
# left, since it also has the rows beside the record queue.
set macro_height [expr {[[[lindex $templates 0] getMaster] getHeight] / double($dbu)}]
set core_height [expr {$die_height - 2 * $core_margin}]
set core_width [expr {$die_width - 2 * $core_margin}]
set macro_rows [expr {ceil($macro_height / $row_height)}]
set logic_height [expr {$core_height - 6 * $macro_rows * $row_height}]
set queue_width [expr {[[[lindex $queues 0] getMaster] getWidth] / double($dbu)}]
set channel [expr {($die_width - [[[lindex $templates 0] getMaster] getWidth] / double($dbu)) / 2 - $core_margin}]
set beside_queue [expr {($core_width - $queue_width - 2 * $channel) * $macro_rows * $row_height}]
set capacity [expr {$logic_height * $core_width + $beside_queue}]
foreach unit [dict keys $members] {
  set fraction($unit) [expr {$area($unit) / $total * $capacity / ($logic_height * $core_width)}]
}

# The north region keeps room for the output registers and the ring pins.
set north_minimum 60.0
set north_share [expr {$north_minimum / $logic_height}]
if {$fraction(north) < $north_share} {
  set scale [expr {(1 - $north_share) / (1 - $fraction(north))}]
  foreach unit [dict keys $members] {
    set fraction($unit) [expr {$fraction($unit) * $scale}]
  }
  set fraction(north) $north_share
}
puts "cell area by region, $pending cells of no region:"
foreach unit [dict keys $members] {
  puts [format "  %-8s %9.0f um2, %5.1f%% of the logic height" $unit $area($unit) [expr {100 * $fraction($unit)}]]
}
set stack [list \
  [list logic input $fraction(input)] \
  [list macro [lindex $templates 0] MX] \
  [list logic strip1 $fraction(strip1)] \
  [list macro [lindex $templates 1] R0] \
  [list logic central $fraction(central)] \
  [list macro [lindex $templates 2] MX] \
  [list logic strip2 $fraction(strip2)] \
  [list macro [lindex $templates 3] R0] \
  [list macro [lindex $templates 4] MX] \
  [list logic strip3 $fraction(strip3)] \
  [list macro [lindex $queues 0] R0] \
  [list logic north $fraction(north)]]

set y $core_margin
set last_logic [lindex [lsearch -all -inline -index 0 $stack logic] end 1]
puts "macro stack, [format %.2f $logic_height] um of logic height:"
foreach item $stack {
  lassign $item kind what share
  if {$kind eq "logic"} {
    set height [snap_down [expr {$share * $logic_height}] $row_height]
    if {$what eq $last_logic} {
      set height [expr {$die_height - $core_margin - $y}]
    }
    puts [format "  %-48s %.2f um from y = %.2f" $what $height $y]
    set region($what) [list $y [expr {$y + $height}]]
    set y [expr {$y + $height}]
  } else {
    set width [expr {[[$what getMaster] getWidth] / double($dbu)}]
    set x [snap [expr {($die_width - $width) / 2}] $site_width]
    fix_macro $what $x $y $share
    set y [expr {$y + $macro_rows * $row_height}]
  }
}

# Take the rows out from under the macros and from the side channels beside
# them. The channels then carry only the vertical wires past the macros, on
# Metal2 and Metal4, and hold no rail that the grid could not reach.
cut_rows -halo_width_x $channel -halo_width_y $row_height
puts [format "side channels %.2f um from the die edge, %.2f um of rows removed" \
  [expr {$channel + $core_margin}] $channel]

# Swap in the scan flops before any register is placed, since they are wider.
swap_scan_flops scan_en

# Place the registers at the macro pins, and the rest of each BIST strip
# beside them. The strip's compare pipeline otherwise follows its command
# pins to the north edge.
puts "pin registers:"
foreach inst [concat $templates $queues] {
  regsub {\.u_(memory|sram)\.u_macro$} [string map {\\ {} [ ? ] ?} [$inst getName]] {} unit
  place_pin_registers $inst [expr {[$inst getOrient] eq "MX"}] {A_DOUT* A_DIN* A_ADDR* A_MEN A_WEN A_BIST_*} 0 \
    [list $unit.u_bist_strip.*]
}

# place the ADC pins on the south edge
set adc_pitch 4.8
set adc_pins [concat [bus_bits adc_sample 80] adc_strobe]
set adc_start [expr {$die_width / 2 - $adc_pitch * ([llength $adc_pins] - 1) / 2}]
place_pin_row $adc_pins south $adc_start $adc_pitch

# Ring pins at the north end of the west and east edges, scan pins across the
# central region, so that a lane's outputs face the next lane's inputs.
set ring_y [expr {[lindex $region(north) 0] + 20}]
place_pin_row [concat [bus_bits ring_in 8] ring_in_valid] west $ring_y 4.2
place_pin_row [concat [bus_bits ring_out 8] ring_out_valid] east $ring_y 4.2
set scan_y [expr {[lindex $region(central) 0] + 20}]
place_pin_row [bus_bits scan_in 9] west $scan_y 16.8
place_pin_row [bus_bits scan_out 9] east $scan_y 16.8

# North edge, west to east: ring clock and controls, test, BIST command,
# the core clock at the centre, then stream, records and BIST flags.
set north_pitch 4.8
set west_group [concat ring_clk ring_rst_n test_mode scan_en bist_mode \
  bist_command_enable bist_command_access bist_command_write \
  [bus_bits bist_command_address 8] bist_command_data bist_command_compare]
set east_group [concat rst_n sample_out_valid [bus_bits sample_out_channel 3] \
  [bus_bits sample_out_value 13] record_valid [bus_bits record_data 32] record_ready \
  [bus_bits bist_fail [expr {[llength $templates] + 1}]]]
set centre [snap [expr {$die_width / 2}] $site_width]
place_pin_row clk north $centre $north_pitch
place_pin_row $west_group north [expr {$centre - 19.2 - $north_pitch * [llength $west_group]}] $north_pitch
place_pin_row $east_group north [expr {$centre + 19.2}] $north_pitch

report_utilization floorplan
save_stage $folder floorplan
