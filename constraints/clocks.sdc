# Clocks

# take the rating's core period
# CORE_PERIOD_NS chooses the rating: 6.25 ns for 160 MHz, the default, and
# 5.55 ns for the 180 MHz grade. The flow and the sign-off set it.
if {[info exists ::env(CORE_PERIOD_NS)]} {
    set core_period_ns $::env(CORE_PERIOD_NS)
} else {
    set core_period_ns 6.25
}

# define the core clock
# Scan shift runs the core clock at the tester's 25 MHz.
if {$sdc_mode eq "shift"} {
    set core_period 40.0
} else {
    set core_period $core_period_ns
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
