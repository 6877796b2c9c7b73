foreach lib [concat $::env(LIB_FILES) $::env(MACRO_LIB_FILES)] {
    read_liberty $lib
}
read_db $::env(STAGE_IN)

# The view leaves out the board's drivers, because the top's own cells drive the slice.
set ::env(SDC_NO_DRIVERS) 1
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef $::env(SPEF_IN)

# on-chip variation in the view
# The top derates every arc of the view by its own 5%, as it does its own cells, so the view is written
# without the slice's 5%. The memories keep the part of their 10% that the top's 5% leaves out, so that
# a path through a slice pin sees the same derates as in flat timing.
set_timing_derate -early -cell_delay -net_delay 1.0
set_timing_derate -late -cell_delay -net_delay 1.0
foreach memory {fakeram7_64x256 fakeregfile_128x64} {
    set_timing_derate -early -cell_delay [expr {0.90 / 0.95}] [get_lib_cells */$memory]
    set_timing_derate -late -cell_delay [expr {1.10 / 1.05}] [get_lib_cells */$memory]
}

if {$::env(VIEW) eq "lef"} {
    write_abstract_lef -bloat_occupied_layers $::env(STAGE_OUT)
} else {
    report_clock_latency
    write_timing_model -library_name tso_slice_$::env(VIEW) -cell_name tso_slice $::env(STAGE_OUT)
}
