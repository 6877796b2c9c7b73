source [file join [file dirname [info script]] round_open.tcl]
source [file join [file dirname [info script]] swap.tcl]

# port paths that the top crosses in one cycle
read_sdc [file join [file dirname [info script]] tso_slice_ports.sdc]
report_worst_slack -max
report_tns

# Threshold swaps come first, outside the incremental routing session, which would route the nets of a
# swapped cell again. Sizes and buffers follow inside it.
set margin $::env(ECO_SETUP_MARGIN)
swap_to_slvt $margin 4
report_tns

remove_fillers
global_route -start_incremental
repair_timing -setup -sequence size -setup_margin $margin
report_tns
repair_timing -setup -sequence buffer -setup_margin $margin
report_tns

source [file join [file dirname [info script]] round_close.tcl]

# port paths after the round, at the budgets that sign-off applies
report_checks -path_delay max -to [get_ports {cfg_* mac_t*}] -format end -group_path_count 10
report_checks -path_delay max -from [get_ports mac_tready] -format end -group_path_count 3
