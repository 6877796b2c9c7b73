source [file join [file dirname [info script]] setup.tcl]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

set reports [file join [file dirname $::env(STAGE_OUT)] reports]
file mkdir $reports
detailed_route -output_drc $reports/route_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)

# Extraction drops the router's patches, so the stage is saved first.
save_stage

# timing on extracted wires, read into each corner
set spef [file rootname $::env(STAGE_OUT)].spef
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
foreach corner {slow fast} {
    read_spef -corner $corner $spef
}
# Nothing is repaired here, so scan stays held off as in the functional mode.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

report_worst_slack -max
report_tns
foreach corner {slow fast} {
    report_checks -path_delay min -corner $corner -format end -group_path_count 1
}
report_clock_skew
report_clock_latency
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/route_setup.rpt
report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/route_hold.rpt
report_wire_length -summary -detailed_route
