foreach lib [concat $::env(LIB_FILES) $::env(MACRO_LIB_FILES)] {
    read_liberty $lib
}
read_db $::env(STAGE_IN)

# The view leaves out the board's drivers, because the top's own cells drive the slice.
set ::env(SDC_NO_DRIVERS) 1
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef $::env(SPEF_IN)

if {$::env(VIEW) eq "lef"} {
    write_abstract_lef -bloat_occupied_layers $::env(STAGE_OUT)
} else {
    report_clock_latency
    write_timing_model -library_name tso_slice_$::env(VIEW) -cell_name tso_slice $::env(STAGE_OUT)
}
