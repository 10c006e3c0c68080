# Lane partition ports

# set drivers and loads
# The top places its first repeater within 300 um of each lane pin, so an output drives about
# 60 fF. Drivers are left out where the flow writes the timing views, whose arcs must not hold them.
if {![info exists ::writing_views] || !$::writing_views} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.060 [all_outputs]

# choose the budgets of the mode
if {$sdc_mode eq "shift"} {
    set adc_budget 18.6
    set core_budget 18.0
    set control_budget 20.0
    set scan_in_budget 22.0
    set scan_out_budget 18.0
} else {
    set adc_budget 2.8
    set core_budget 3.1
    set control_budget 5.1
    set scan_in_budget 3.1
    # Outside shift the scan outputs feed only the next lane's scan inputs, which
    # scan_en = 0 deselects, so the top times no path from them. Each leaves
    # through a lockup latch that launches on the falling edge, which would
    # miss a 3.1 ns budget by design.
    set scan_out_budget 0.5
}

# count port delays from the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# constrain the ADC bus
set adc_inputs [get_ports {adc_sample[*] adc_strobe}]
set_input_delay {*}$core -max $adc_budget $adc_inputs
set_input_delay {*}$core -min 0.0 $adc_inputs

# constrain the corrected stream and pulse records
set_input_delay {*}$core -max $core_budget [get_ports record_ready]
set_input_delay {*}$core -min 0.0 [get_ports record_ready]
set stream_outputs [get_ports {sample_out_valid sample_out_channel[*] sample_out_value[*] record_valid record_data[*]}]
set_output_delay {*}$core -max $core_budget $stream_outputs
set_output_delay {*}$core -min 0.0 $stream_outputs

# constrain the memory BIST
set bist_inputs [get_ports {bist_mode bist_command_*}]
set_input_delay {*}$core -max $core_budget $bist_inputs
set_input_delay {*}$core -min 0.0 $bist_inputs
set_output_delay {*}$core -max $core_budget [get_ports {bist_fail[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {bist_fail[*]}]

# constrain the register ring
# The output budget is 22 ns so that the two budgets of a link between neighbouring lanes add up to the ring period.
set ring_inputs [get_ports {ring_in[*] ring_in_valid}]
set_input_delay {*}$ring -max 18.0 $ring_inputs
set_input_delay {*}$ring -min 0.0 $ring_inputs
set ring_outputs [get_ports {ring_out[*] ring_out_valid}]
set_output_delay {*}$ring -max 22.0 $ring_outputs
set_output_delay {*}$ring -min 0.0 $ring_outputs

# constrain the test controls
set_input_delay {*}$core -max $control_budget [get_ports {test_mode scan_en}]
set_input_delay {*}$core -min 0.0 [get_ports {test_mode scan_en}]

# constrain the scan chains
# A chain leaves each partition through a lockup latch that opens on the falling edge, so in shift
# its path out of a lane already spends half the cycle. The input takes 22 ns and the output 18 ns,
# which add up to the 40 ns cycle across a link between neighbouring lanes.
set scan_core_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$core -max $scan_in_budget $scan_core_inputs
set_input_delay {*}$core -min 0.0 $scan_core_inputs
set scan_core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$core -max $scan_out_budget $scan_core_outputs
set_output_delay {*}$core -min 0.0 $scan_core_outputs
set_input_delay {*}$ring -max $scan_in_budget [get_ports {scan_in[8]}]
set_input_delay {*}$ring -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$ring -max $scan_out_budget [get_ports {scan_out[8]}]
set_output_delay {*}$ring -min 0.0 [get_ports {scan_out[8]}]

# constrain the resets in shift
if {$sdc_mode eq "shift"} {
    set_input_delay {*}$core -max $core_budget [get_ports rst_n]
    set_input_delay {*}$core -min 0.0 [get_ports rst_n]
    set_input_delay {*}$ring -max $core_budget [get_ports ring_rst_n]
    set_input_delay {*}$ring -min 0.0 [get_ports ring_rst_n]
}
