# Functional constraints with a late clock at u_lane2

source [file join [file dirname [info script]] .. .. .. constraints tcf_top.sdc]

# slow the buffer that drives the lane's clock pin
# The derate puts about 0.5 ns into the clock of u_lane2 alone, so its ADC
# capture registers fall outside the window around the mean.
set lane_clock_net [get_nets -of_objects [get_pins u_lane2/clk]]
set lane_clock_driver [get_cells -of_objects [get_pins -of_objects $lane_clock_net -filter "direction == output"]]
set_timing_derate -cell_delay -early 4.0 $lane_clock_driver
set_timing_derate -cell_delay -late 4.0 $lane_clock_driver
