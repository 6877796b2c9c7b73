# hold, with scan_en free as in the flow
unset_case_analysis [get_ports {scan_en test_mode}]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -hold_missed_only

# Unchanged cells are locked while the new and resized ones are legalised, so that only those move.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [info exists before($name)]
        && [lindex $before($name) 0] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# changes of the round
# A swap of threshold flavour keeps the footprint and the pins, so its nets keep their wires.
set swapped 0
set resized 0
set moved 0
set added 0
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    set now [list [$master getName] [$inst getLocation] [$inst getOrient]]
    if {![info exists before($name)]} {
        incr added
    } elseif {$before($name) eq $now} {
        continue
    } elseif {[lrange $before($name) 1 2] ne [lrange $now 1 2]} {
        incr moved
    } elseif {[regsub {_ASAP7_75t_[A-Z]+$} [lindex $before($name) 0] {}] eq [regsub {_ASAP7_75t_[A-Z]+$} [$master getName] {}]} {
        incr swapped
        continue
    } else {
        incr resized
    }
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
puts "eco: $swapped swapped, $resized resized, $added added, $moved moved"

# every net on a new, resized or moved cell is routed again
foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco: [dict size $touched] nets routed again"
global_route -end_incremental

set reports [file join [file dirname $::env(STAGE_OUT)] reports]
set stage [file rootname [file tail $::env(STAGE_OUT)]]
file mkdir $reports
detailed_route -output_drc $reports/${stage}_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)
source [file join [file dirname [info script]] .. flow common fill.tcl]
place_fill $::env(FILL_CELLS) $::env(DECAP_CELLS)
global_connect
check_placement

save_stage
write_def [file join [file dirname $::env(STAGE_OUT)] final.def]

# timing after the round, on wires extracted again, in functional operation
set spef [file rootname $::env(STAGE_OUT)].spef
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
foreach corner {slow fast} {
    read_spef -corner $corner $spef
}
read_sdc $::env(SDC_FILE)

foreach corner {slow fast} {
    report_checks -path_delay max -corner $corner -format end -group_path_count 1
    report_checks -path_delay min -corner $corner -format end -group_path_count 1
}
report_tns
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/${stage}_setup.rpt
report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/${stage}_hold.rpt
report_cell_usage
report_design_area
