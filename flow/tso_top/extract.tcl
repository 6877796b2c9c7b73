foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF_IN)

# cut resistances of the platform's RC settings, given there in kilohm
set settings [open $::env(PLATFORM_DIR)/setRC.tcl]
set cuts 0
while {[gets $settings line] >= 0} {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kilohms]} {
        [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kilohms * 1000.0}]
        incr cuts
    }
}
close $settings
if {$cuts == 0} {
    error "no cut resistance in $::env(PLATFORM_DIR)/setRC.tcl"
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SPEF_OUT)
