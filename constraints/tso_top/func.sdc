set core_period 941.176
if {[info exists ::env(CORE_PERIOD_PS)]} {
    set core_period $::env(CORE_PERIOD_PS)
}

# core clock
create_clock -name core_clk -period $core_period [get_ports clk]

# register file clock
# s_axil_aclken is high in exactly every other core cycle, and the gate then passes one whole high phase of
# clk. axil_clk is therefore high for half a core period and low for one and a half, so it is created by the
# edges of clk that it keeps (rise at edge 1, fall at edge 2, rise at edge 5) and not as a 50% divided clock.
# It starts at the gate's output pin, where the tree to the register file begins. The definition holds only
# while the enable alternates. The assertion aclken_alternates in the top's RTL checks this in every
# simulation of the top, and the testbench checks it at the port in every test.
create_generated_clock -name axil_clk -source [get_ports clk] -edges {1 2 5} [get_pins u_axil_clock_gate*/GCLK]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# scan shift and test mode are held low in functional operation
set_case_analysis 0 [get_ports {scan_en test_mode}]

set core_clock core_clk
set axil_clock axil_clk
set axil_period [expr {2 * $core_period}]
source [file join [file dirname [info script]] interface.sdc]

# scan ports
# In functional operation scan_en holds every scan flop, in the top and in the slices, on its data input,
# so nothing that enters on scan_in is captured. The test modes time these paths at the scan clock, and hold
# stays checked here, since it does not depend on the period.
set_false_path -setup -from [get_ports scan_in*]
# nothing outside reads scan_out in functional operation, and the shift mode times it
set_false_path -setup -to [get_ports scan_out*]
