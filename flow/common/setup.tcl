define_corners slow fast
foreach lib [concat $::env(LIB_FILES_SLOW) $::env(MACRO_LIB_FILES)] {
    read_liberty -corner slow $lib
}
foreach lib [concat $::env(LIB_FILES_FAST) $::env(MACRO_LIB_FILES)] {
    read_liberty -corner fast $lib
}

if {[file extension $::env(STAGE_IN)] eq ".odb"} {
    read_db $::env(STAGE_IN)
} else {
    foreach lef [concat $::env(TECH_LEF) $::env(SC_LEFS) $::env(MACRO_LEFS)] {
        read_lef $lef
    }
    read_verilog $::env(STAGE_IN)
    link_design $::env(DESIGN_NAME)
}

read_sdc $::env(SDC_FILE)

# Scan enable and test mode stay free in the flow, so that they get buffer trees and the shift paths are
# timed and repaired. Each sign-off mode holds them by case analysis. They change only in the test modes,
# whose scan clock has a 10 ns period, so their setup here is given as many whole cycles of each clock as
# fit in it, and their hold stays at the launching edge. Timed at one core cycle, their trees to every
# scan flop were buffered and sized for a period they never have to meet.
proc free_scan_ports {} {
    set ports [get_ports {scan_en test_mode}]
    unset_case_analysis $ports
    foreach clock [all_clocks] {
        set cycles [expr {int(10000.0 / [get_property $clock period])}]
        set_multicycle_path -setup -end $cycles -from $ports -to $clock
        set_multicycle_path -hold -end [expr {$cycles - 1}] -from $ports -to $clock
    }
}
free_scan_ports

source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(PNR_DONT_USE)
source $::env(LAYOUT_OPTIONS)

proc save_stage {} {
    write_db $::env(STAGE_OUT)
    write_def [file rootname $::env(STAGE_OUT)].def
}
