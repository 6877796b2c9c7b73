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
repair_hold routed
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

# Hold cells that this stage adds can drive their routed wire too slowly: on the top of layout T15 two delay
# cells that repair had put beside their drivers drove 459 and 426 ps of slew over 22 um of wire into their
# flops, against the 320 ps limit, where placement estimates had given 340 ps. The strongest hold cell still
# gave 387 ps there. Each added cell that drives a pin over its slew limit on the extracted wires is
# therefore moved beside the pins that it drives, so that the long wire lies before it, driven by the
# stronger cell that drove it before repair; its delay stays, and its nets are placed and routed again.
proc weak_added_cells {before_name} {
    upvar 1 $before_name before
    set block [ord::get_db_block]
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set text [sta::redirect_string_end]
    set weak {}
    foreach line [split $text "\n"] {
        if {![regexp {^(\S+)/(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> inst_name pin]} {
            continue
        }
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
            error "eco: no instance $inst_name for a slew violation"
        }
        set net [[$inst findITerm $pin] getNet]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        set cell [$driver getInst]
        if {![info exists before([$cell getName])]} {
            dict set weak [$cell getName] $cell
        }
    }
    return [dict values $weak]
}

set weak [weak_added_cells before]
if {[llength $weak]} {
    remove_fillers
    global_route -start_incremental
    foreach inst $weak {
        set sinks {}
        foreach term [$inst getITerms] {
            if {[$term isOutputSignal]} {
                foreach other [[$term getNet] getITerms] {
                    if {[$other isInputSignal]} {
                        lappend sinks [$other getInst]
                    }
                }
            }
        }
        if {![llength $sinks]} {
            error "eco: added cell [$inst getName] misses its slew limit and drives no cell"
        }
        set x 0
        set y 0
        foreach sink $sinks {
            lassign [$sink getLocation] sink_x sink_y
            incr x $sink_x
            incr y $sink_y
        }
        set x [expr {$x / [llength $sinks]}]
        set y [expr {$y / [llength $sinks]}]
        puts "eco: [$inst getName] moved from [$inst getLocation] to $x $y, beside [llength $sinks] sinks"
        $inst setLocation $x $y
    }
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $weak $inst] < 0} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    foreach inst $weak {
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $reports/eco_slew_drc.rpt \
        -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)
    place_fill $::env(FILL_CELLS) $::env(DECAP_CELLS)
    global_connect
    check_placement
    save_stage
    write_def [file join [file dirname $::env(STAGE_OUT)] final.def]
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
    read_sdc $::env(SDC_FILE)
}
puts "eco: [llength $weak] added cells moved for slew"

report_worst_slack -max
report_tns
foreach corner {slow fast} {
    report_checks -path_delay min -corner $corner -format end -group_path_count 1
}
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/eco_setup.rpt
report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/eco_hold.rpt
report_cell_usage
report_design_area
