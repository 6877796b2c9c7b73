source [file join [file dirname [info script]] .. common setup.tcl]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

# The platform prices clock wires at the resistance of a low layer, while the trunks run on M5.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# clock tree
# The root is the clock pin at mid-length of the south edge, and the builder's own tree from there puts
# the mean arrivals of all groups within 6 ps of each other. The macros' clock pins stay on the register
# tree, balanced with the registers. A BUFx24 root with a 30 ps skew bound added a level and 50 ps of latency.
clock_tree_synthesis
detailed_placement

# Port budgets count from the mean arrival at the registers, so the constraints are read again once the
# tree stands, and scan stays free as in every stage.
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $::env(SDC_FILE)
free_scan_ports

# setup, then hold at both corners
repair_timing -setup
repair_hold
detailed_placement
estimate_parasitics -placement
check_placement

set reports [file join [file dirname $::env(STAGE_OUT)] reports]
file mkdir $reports
report_worst_slack -max
report_tns
foreach corner {slow fast} {
    report_checks -path_delay min -corner $corner -format end -group_path_count 1
}
report_clock_skew
report_clock_latency
source [file join [file dirname [info script]] .. common clock_groups.tcl]
report_clock_groups {
    "banks and read select" {u_reorder.u_payload_buffer* u_reorder.u_read_engine*}
    "state and carry" {u_stamp_pipe.u_state* u_stamp_pipe.u_carry* u_stamp_pipe.u_access*}
    tracker {u_reorder.u_tracker* u_reorder.u_send_slots*}
    "ingress and stripes" {u_reorder.u_ingress* u_reorder.u_stripe_allocator*}
    "stamp and egress" u_stamp_pipe*
} $reports/cts_clock_groups.txt
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/cts_setup.rpt
report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/cts_hold.rpt
report_cell_usage
report_design_area

save_stage
