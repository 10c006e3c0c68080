# Clock domain crossings and resets

# bound the ring and core crossings
# The ring clock is asynchronous to the core clock. Every path between them passes through the
# Gray-coded write FIFO, the read-back handshake or the reset-state synchronizers, so bound each one
# to a core period to keep the skew between bits of a word small, and drop their hold checks.
set_max_delay $core_period_ns -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay $core_period_ns -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# bound the reset inputs
# Both resets are asserted asynchronously and released through a two-stage synchronizer in each
# domain, so they get the same bound and no hold check. In shift the tester drives them with the
# other inputs and test_mode bypasses the synchronizers, so the port files time them as inputs there,
# because a bound of one core period from the port cannot hold across both levels' reset trees.
if {$sdc_mode ne "shift"} {
    set_max_delay $core_period_ns -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
    set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
}
