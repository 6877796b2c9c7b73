# scan clock
create_clock -name scan_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# shift mode makes every flop take its scan input
set_case_analysis 1 [get_ports scan_en]
# test mode opens every clock gate while the chains shift
set_case_analysis 1 [get_ports test_mode]

set clock scan_clk
set period 10000
source [file join [file dirname [info script]] interface.sdc]
