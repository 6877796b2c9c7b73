# core period, 909.091 ps in the ECO revision
set core_period 941.176
if {[info exists ::env(CORE_PERIOD_PS)]} {
    set core_period $::env(CORE_PERIOD_PS)
}

# core clock
create_clock -name core_clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# scan shift is held off in functional operation
set_case_analysis 0 [get_ports scan_en]
# test mode is held off in functional operation, so each clock gate follows its enable
set_case_analysis 0 [get_ports test_mode]

set clock core_clk
set period $core_period
source [file join [file dirname [info script]] interface.sdc]
