set scan_period 10000

# scan clock
create_clock -name scan_clk -period $scan_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# capture clocks the functional paths with scan_en low
set_case_analysis 0 [get_ports scan_en]
# test_mode stays high and keeps every clock gate open
set_case_analysis 1 [get_ports test_mode]

# Every port is timed on the scan clock, the AXI4-Lite ones too, since the open gate passes it.
set core_clock scan_clk
set core_period $scan_period
set axil_clock scan_clk
set axil_period $scan_period
source [file join [file dirname [info script]] interface.sdc]
