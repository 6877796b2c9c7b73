set scan_period 10000

# scan clock
create_clock -name scan_clk -period $scan_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# shift holds scan_en and test_mode high, and test_mode opens every clock gate
set_case_analysis 1 [get_ports {scan_en test_mode}]

# Every port is timed on the scan clock, the AXI4-Lite ones too, since the open gate passes it.
set core_clock scan_clk
set core_period $scan_period
set axil_clock scan_clk
set axil_period $scan_period
source [file join [file dirname [info script]] interface.sdc]
