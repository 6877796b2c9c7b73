source [file join [file dirname [info script]] setup.tcl]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement

# slew, load and fanout, then setup
repair_design
repair_timing -setup

detailed_placement
estimate_parasitics -placement

# The placed slice must be legal, timed at every endpoint and whole on both supplies.
check_placement
with_output_to_variable gaps {check_setup -unconstrained_endpoints -no_clock -loops -generated_clocks -multiple_clock}
if {[string trim $gaps] ne ""} {
    error "constraints leave gaps: $gaps"
}
check_power_grid -net VDD
check_power_grid -net VSS

set reports [file join [file dirname $::env(STAGE_OUT)] reports]
file mkdir $reports
report_worst_slack -max
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/place_setup.rpt
report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/place_hold.rpt
report_design_area

save_stage
write_def [file join [file dirname $::env(STAGE_OUT)] placed.def]
