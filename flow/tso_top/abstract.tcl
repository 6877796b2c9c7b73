foreach lib [concat $::env(LIB_FILES) $::env(MACRO_LIB_FILES)] {
    read_liberty $lib
}
read_db $::env(STAGE_IN)

# The view leaves out the board's drivers, because the top's own cells drive the slice.
set ::env(SDC_NO_DRIVERS) 1
read_sdc $::env(SDC_FILE)

source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

if {$::env(VIEW) eq "lef"} {
    write_abstract_lef -bloat_occupied_layers $::env(STAGE_OUT)
} else {
    write_timing_model -library_name tso_slice_$::env(VIEW) -cell_name tso_slice $::env(STAGE_OUT)
}
