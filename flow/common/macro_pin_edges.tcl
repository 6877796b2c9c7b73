# A macro grid joins each M5 strap that crosses a memory to its M4 supply pins, with a via whose M4 pad
# reaches 52 nm either side of the strap. The memories' signal pins lie along one edge (west at R0, east
# at MY) and reach 36 nm in, so a strap just inside that edge puts the pad under 40 nm from the ends of
# the wires to the pins. That breaks the M4 end-to-end rule (M4.S.2), which the router does not hold.
# Such a memory is moved towards the channel that its pins face, one site at a time, until no strap
# centre lies between 0.2 um outside its pin edge and 0.25 um inside.

set ::pin_edge_outside 0.2
set ::pin_edge_inside 0.25
set ::pin_edge_step 0.054
set ::pin_edge_steps 20

# Centres of the M5 straps of both nets as the power grid draws them: an -offset is the distance from the
# core's west edge to the centre of a set's first strap (VSS), and VDD follows at width plus spacing.
proc m5_strap_centres {pitch offset width spacing} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set core_x [expr {[[$block getCoreArea] xMin] / double($dbu)}]
    set core_x_max [expr {[[$block getCoreArea] xMax] / double($dbu)}]
    set centres {}
    for {set x [expr {$core_x + $offset}]} {$x < $core_x_max} {set x [expr {$x + $pitch}]} {
        lappend centres $x [expr {$x + $width + $spacing}]
    }
    return $centres
}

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

# strap centres that stand too near a memory's pin edge, as distances inside the macro
proc straps_at_pin_edge {inst centres} {
    lassign [pin_edge $inst] edge sign
    set near {}
    foreach centre $centres {
        set inside [expr {$sign * ($centre - $edge)}]
        if {$inside > -$::pin_edge_outside && $inside < $::pin_edge_inside} { lappend near $inside }
    }
    return $near
}

# Move each memory of the given masters away from the straps whose centres are listed.
proc clear_pin_edges {masters centres} {
    set dbu [[ord::get_db_block] getDefUnits]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[lsearch -exact $masters [[$inst getMaster] getName]] < 0} { continue }
        lassign [pin_edge $inst] edge sign
        set steps 0
        while {[llength [straps_at_pin_edge $inst $centres]] > 0} {
            if {[incr steps] > $::pin_edge_steps} {
                error "[$inst getName]: straps still at its pin edge after $::pin_edge_steps sites"
            }
            # towards the channel: west at R0, east at MY
            set status [$inst getPlacementStatus]
            $inst setPlacementStatus PLACED
            lassign [$inst getLocation] x y
            $inst setLocation [expr {$x - $sign * round($::pin_edge_step * $dbu)}] $y
            $inst setPlacementStatus $status
        }
        if {$steps > 0} {
            puts [format "%s moved %.3f um towards its channel, clear of the M5 straps" \
                [$inst getName] [expr {$steps * $::pin_edge_step}]]
        }
    }
}

# After pdngen: the M5 straps as drawn, checked against every memory's pin edge.
proc check_pin_edges {masters} {
    set dbu [[ord::get_db_block] getDefUnits]
    set centres {}
    foreach net {VDD VSS} {
        foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} { continue }
                if {[$box yMax] - [$box yMin] <= [$box xMax] - [$box xMin]} { continue }
                lappend centres [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            }
        }
    }
    if {[llength $centres] == 0} { error "no M5 straps drawn" }
    set faults 0
    set memories 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[lsearch -exact $masters [[$inst getMaster] getName]] < 0} { continue }
        incr memories
        foreach inside [straps_at_pin_edge $inst $centres] {
            puts [format "%s: M5 strap %.3f um inside its pin edge" [$inst getName] $inside]
            incr faults
        }
    }
    if {$memories == 0} { error "no memories of [join $masters {, }] found" }
    if {$faults > 0} { error "$faults M5 straps at memories' pin edges" }
    puts "M5 straps clear of the pin edges of $memories memories"
}
