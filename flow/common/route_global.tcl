source [file join [file dirname [info script]] setup.tcl]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

set reports [file join [file dirname $::env(STAGE_OUT)] reports]
file mkdir $reports
# A level may derate every routing layer, so that global routing spreads the wires where detailed
# routing would else find more nets than tracks.
if {[info exists ::env(GLOBAL_ROUTE_ADJUSTMENT)]} {
    set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
        $::env(GLOBAL_ROUTE_ADJUSTMENT)
}
global_route -congestion_report_file $reports/congestion.rpt

# port budgets from the tree, on routed wires
set ::clock_tree_built 1
estimate_parasitics -global_routing
read_sdc $::env(SDC_FILE)
free_scan_ports
report_worst_slack -max
report_tns
report_worst_slack -min

# setup, then hold at both corners, with the routes kept up to date
global_route -start_incremental
repair_design
repair_timing -setup
repair_hold
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repaired.rpt
estimate_parasitics -global_routing
check_placement

report_worst_slack -max
report_tns
foreach corner {slow fast} {
    report_checks -path_delay min -corner $corner -format end -group_path_count 1
}
report_clock_skew
report_clock_latency
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/route_global_setup.rpt
report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/route_global_hold.rpt
report_wire_length -summary -global_route
report_cell_usage
report_design_area

save_stage
