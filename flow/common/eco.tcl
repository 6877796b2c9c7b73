source [file join [file dirname [info script]] setup.tcl]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

# timing on the extracted wires of the routed database, at both corners
set spef [file rootname $::env(STAGE_IN)].spef
foreach corner {slow fast} {
    read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
free_scan_ports
report_worst_slack -max
report_worst_slack -min

# cells before the round, to find what it adds, resizes or moves
set block [ord::get_db_block]
array set before {}
foreach inst [$block getInsts] {
    set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# repair on the routed wires
# Only the paths that still fail are touched, and unchanged cells stay where they are.
remove_fillers
global_route -start_incremental

repair_timing -setup -skip_pin_swap

# Hold repair on the top's routed wires once resized a BUFx3 that drove 91 um of wire into a delay cell,
# which then drove it at 336 ps of slew against the 320 ps limit. Where a level keeps its drivers, every
# buffer and inverter keeps its size through this repair, and hold is mended by added cells alone.
if {$::env(ECO_KEEP_DRIVERS)} {
    set drivers [concat [get_cells -filter "ref_name =~ BUF*"] [get_cells -filter "ref_name =~ INV*"]]
    set_dont_touch $drivers
}
repair_hold
if {$::env(ECO_KEEP_DRIVERS)} {
    unset_dont_touch $drivers
}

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

# every net on a new, resized or moved cell is routed again
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {![info exists before($name)] || $before($name) ne $now} {
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] $net
            }
        }
    }
}
foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco: [dict size $touched] nets routed again"
global_route -end_incremental

set reports [file join [file dirname $::env(STAGE_OUT)] reports]
file mkdir $reports
detailed_route -output_drc $reports/eco_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)
source [file join [file dirname [info script]] fill.tcl]
place_fill $::env(FILL_CELLS) $::env(DECAP_CELLS)
global_connect
check_placement

save_stage
write_def [file join [file dirname $::env(STAGE_OUT)] final.def]

# timing after the round, on wires extracted again
set spef [file rootname $::env(STAGE_OUT)].spef
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
foreach corner {slow fast} {
    read_spef -corner $corner $spef
}
read_sdc $::env(SDC_FILE)

report_worst_slack -max
report_tns
foreach corner {slow fast} {
    report_checks -path_delay min -corner $corner -format end -group_path_count 1
}
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/eco_setup.rpt
report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/eco_hold.rpt
report_cell_usage
report_design_area
