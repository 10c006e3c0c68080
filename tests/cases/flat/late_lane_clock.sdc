# Functional constraints with a late clock at u_lane2

source [file join [file dirname [info script]] .. .. .. constraints tcf_top.sdc]

# slow the buffer that drives the lane's clock pin
# The derate puts about 0.8 ns into the clock of u_lane2 alone, so its ADC
# capture registers fall well outside the window around the mean. A
# derate of 4 added 0.45 ns with one clock tree and only 0.35 ns with
# another, which left them just inside it.
set lane_clock_net [get_nets -of_objects [get_pins u_lane2/clk]]
set lane_clock_driver [get_cells -of_objects [get_pins -of_objects $lane_clock_net -filter "direction == output"]]
set_timing_derate -cell_delay -early 8.0 $lane_clock_driver
set_timing_derate -cell_delay -late 8.0 $lane_clock_driver
