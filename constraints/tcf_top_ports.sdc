# Top level ports

# set drivers and loads
# Drivers are left out where the flow writes the timing views, whose arcs
# must not hold them.
if {![info exists ::writing_views] || !$::writing_views} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

# choose the budgets of the mode
# Scan shift gives every port 18 ns of the 40 ns tester cycle.
if {$sdc_mode eq "shift"} {
    set adc_budget 18.0
    set readout_budget 18.0
    set test_budget 18.0
} else {
    set adc_budget 2.2
    set readout_budget 3.1
    set test_budget 3.1
}

# count port delays from the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# constrain the ADC bus
set adc_inputs [get_ports {adc_sample[*] adc_strobe}]
set_input_delay {*}$core -max $adc_budget $adc_inputs
set_input_delay {*}$core -min 0.0 $adc_inputs

# constrain the readout stream
set_input_delay {*}$core -max $readout_budget [get_ports rd_ready]
set_input_delay {*}$core -min 0.0 [get_ports rd_ready]
set readout_outputs [get_ports {rd_data[*] rd_valid}]
set_output_delay {*}$core -max $readout_budget $readout_outputs
set_output_delay {*}$core -min 0.0 $readout_outputs

# constrain the register ring
set ring_inputs [get_ports {ring_in[*] ring_in_valid}]
set_input_delay {*}$ring -max 18.0 $ring_inputs
set_input_delay {*}$ring -min 0.0 $ring_inputs
set ring_outputs [get_ports {ring_out[*] ring_out_valid}]
set_output_delay {*}$ring -max 18.0 $ring_outputs
set_output_delay {*}$ring -min 0.0 $ring_outputs

# constrain the test controls and status
set test_inputs [get_ports {test_mode scan_en bist_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$core -max $test_budget $test_inputs
set_input_delay {*}$core -min 0.0 $test_inputs
set test_outputs [get_ports {bist_done bist_fail scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$core -max $test_budget $test_outputs
set_output_delay {*}$core -min 0.0 $test_outputs

# constrain the ring scan chain
set_input_delay {*}$ring -max $test_budget [get_ports {scan_in[8]}]
set_input_delay {*}$ring -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$ring -max $test_budget [get_ports {scan_out[8]}]
set_output_delay {*}$ring -min 0.0 [get_ports {scan_out[8]}]

# constrain the resets in shift
if {$sdc_mode eq "shift"} {
    set_input_delay {*}$core -max $test_budget [get_ports rst_n]
    set_input_delay {*}$core -min 0.0 [get_ports rst_n]
    set_input_delay {*}$ring -max $test_budget [get_ports ring_rst_n]
    set_input_delay {*}$ring -min 0.0 [get_ports ring_rst_n]
}
