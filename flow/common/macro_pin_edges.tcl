# A macro grid joins each M5 strap that crosses a memory to its M4 supply pins, with a via whose M4 pad
# reaches 52 nm either side of the strap. The memories' signal pins lie along one edge (west at R0, east
# at MY) and reach 36 nm in, so a via just inside that edge puts its pad under 40 nm from the ends of the
# wires to the pins. That breaks the M4 end-to-end rule (M4.S.2), which the router does not hold. Such
# vias are taken out after the grid is built, and the supply pin keeps the vias of the other straps that
# cross the memory. Moving the memory instead changed the placement and left the slice unroutable.

set ::pin_edge_clearance 0.25

# x of the edge that holds a memory's signal pins, and the sign that turns a distance from it into a
# distance inside the macro
proc pin_edge {inst} {
    set dbu [[ord::get_db_block] getDefUnits]
    set box [$inst getBBox]
    switch [$inst getOrient] {
        R0 { return [list [expr {[$box xMin] / double($dbu)}] 1] }
        MY { return [list [expr {[$box xMax] / double($dbu)}] -1] }
        default { error "[$inst getName]: no pin edge known at orientation [$inst getOrient]" }
    }
}

proc via_bottom_layer {box} {
    set via [$box getBlockVia]
    if {$via eq "NULL"} { set via [$box getTechVia] }
    return [[$via getBottomLayer] getName]
}

# supply vias onto M4 inside a memory and within the clearance of its pin edge
proc pin_edge_vias {inst} {
    set dbu [[ord::get_db_block] getDefUnits]
    set outline [$inst getBBox]
    lassign [pin_edge $inst] edge sign
    set found {}
    foreach net {VDD VSS} {
        foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] || [via_bottom_layer $box] ne "M4"} { continue }
                set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
                set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
                if {$x < [$outline xMin] || $x > [$outline xMax] || $y < [$outline yMin] || $y > [$outline yMax]} {
                    continue
                }
                set inside [expr {$sign * ($x / $dbu - $edge)}]
                if {$inside < $::pin_edge_clearance} { lappend found [list $box $inside] }
            }
        }
    }
    return $found
}

proc memories_of {masters} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[lsearch -exact $masters [[$inst getMaster] getName]] >= 0} { lappend found $inst }
    }
    if {[llength $found] == 0} { error "no memories of [join $masters {, }] found" }
    return $found
}

proc clear_pin_edges {masters} {
    foreach inst [memories_of $masters] {
        set vias [pin_edge_vias $inst]
        foreach via $vias {
            odb::dbSBox_destroy [lindex $via 0]
        }
        if {[llength $vias] > 0} {
            puts [format "%s: %d supply vias within %.2f um of its pin edge taken out, at %s um inside" \
                [$inst getName] [llength $vias] $::pin_edge_clearance \
                [join [lsort -unique [lmap via $vias {format %.3f [lindex $via 1]}]] {, }]]
        }
    }
}

proc check_pin_edges {masters} {
    set faults 0
    set memories [memories_of $masters]
    foreach inst $memories {
        foreach via [pin_edge_vias $inst] {
            puts [format "%s: supply via %.3f um inside its pin edge" [$inst getName] [lindex $via 1]]
            incr faults
        }
    }
    if {$faults > 0} { error "$faults supply vias at memories' pin edges" }
    puts "no supply via within $::pin_edge_clearance um of the pin edges of [llength $memories] memories"
}
