# Clocks

# define the core clock
# Scan shift runs the core clock at the tester's 25 MHz.
if {$sdc_mode eq "shift"} {
    set core_period 40.0
} else {
    set core_period 6.25
}
create_clock -name clk -period $core_period [get_ports clk]

# define the ring clock
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]

# set the uncertainty
set_clock_uncertainty -setup 0.19 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# derate for on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# propagate once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
