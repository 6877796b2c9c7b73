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
# timed and repaired. Each sign-off mode holds them by case analysis, so no sign-off mode times their
# trees. In test they change on the 10 ns scan clock, which leaves 6,000 ps after the tester's 40%, and
# each level takes half of that, so that the two levels' trees add up within it. Timed at one core
# cycle, their trees to every scan flop were buffered as if they switched in operation.
proc free_scan_ports {} {
    unset_case_analysis [get_ports {scan_en test_mode}]
    set_max_delay 3000 -from [get_ports {scan_en test_mode}]
}
free_scan_ports

source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(PNR_DONT_USE)
source $::env(LAYOUT_OPTIONS)

proc save_stage {} {
    write_db $::env(STAGE_OUT)
    write_def [file rootname $::env(STAGE_OUT)].def
}

# Only ends that miss the hold margin are repaired. By default the repair also pads ends that meet it,
# which put 376 cells on one failing end in the slice's routed stage of S10.
# The kit's delay cells fall under the bar on its weakest cells, yet hold repair needs them. Without them
# it strings BUFx2 cells of about 11 ps each at the fast corner, up to eight on one path. They are freed
# for hold repair alone, and the input port buffers are kept from it meanwhile: resized to a delay cell,
# one drove its wire to 324 ps of slew at sign-off, over the 320 ps limit.
# With EARLY_HOLD_REPAIR at 0, hold is left to the repair on extracted wires after routing, because
# the estimates before it read the top's clock branches up to 140 ps late (run record Clock structure).
proc repair_hold {{stage early}} {
    if {$stage eq "early" && [info exists ::env(EARLY_HOLD_REPAIR)] && !$::env(EARLY_HOLD_REPAIR)} {
        puts "hold repair left to the routed stage"
        return
    }
    set port_buffers [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [all_inputs]] -filter "direction == input"]]
    set_dont_touch $port_buffers
    unset_dont_use $::env(PNR_HOLD_CELLS)
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN) {*}$::hold_missed_only
    set_dont_use $::env(PNR_HOLD_CELLS)
    unset_dont_touch $port_buffers
}
