set core_period 941.176
if {[info exists ::env(CORE_PERIOD_PS)]} {
    set core_period $::env(CORE_PERIOD_PS)
}

# core clock
create_clock -name core_clk -period $core_period [get_ports clk]

# register file clock
# s_axil_aclken is high in every other core cycle, so the gate passes every second core_clk edge, and every
# path between the two clocks is timed over one core period. The clock is created on the gate's output pin,
# where the tree to the register file starts. It holds only while the enable is never high in two cycles in
# a row, and the testbench drives it so.
create_generated_clock -name axil_clk -source [get_ports clk] -divide_by 2 [get_pins u_axil_clock_gate*/GCLK]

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
