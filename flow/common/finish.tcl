source [file join [file dirname [info script]] setup.tcl]

set reports [file join [file dirname $::env(STAGE_OUT)] reports]
file mkdir $reports

# antennas
# The ASAP7 technology LEF states no antenna rules, so nothing can be found here.
check_antennas -report_file $reports/antenna.rpt

# fill: decap cells in the gaps, two sites of filler next to each logic cell (fill.tcl)
source [file join [file dirname [info script]] fill.tcl]
place_fill $::env(FILL_CELLS) $::env(DECAP_CELLS)
global_connect
check_placement
check_power_grid -net VDD
check_power_grid -net VSS

save_stage

# final timing on extracted wires, read into each corner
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
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/final_setup.rpt
report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/final_hold.rpt
report_cell_usage
report_design_area
