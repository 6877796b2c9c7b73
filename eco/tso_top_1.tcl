source [file join [file dirname [info script]] round_open.tcl]
source [file join [file dirname [info script]] swap.tcl]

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

# paths across the slices' pins after the round
report_checks -path_delay max -through [get_pins u_slice*/*] -format end -group_path_count 10
