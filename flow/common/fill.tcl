# Fill of a routed block, as few instances as the gaps allow.
#
# The gaps are first filled with filler cells of one and two sites. Each run of abutting fillers is then laid
# again: two sites of filler at each end, next to the logic cells, and decap cells, widest first, in between.
# The decap cells' first metal stands 0.04 um inside their edges, and a via's landing pad at a logic cell's
# pin can stand out of that cell, so no decap abuts a logic cell. One decap of 22 sites takes the place of
# 11 to 22 fillers, and the top's database, which holds over two million fillers otherwise, shrinks with them.
#
# place_fill FILLERS DECAPS: FILLERS are filler masters, DECAPS decap masters; any order.

proc place_fill {fillers decaps} {
    set db [::ord::get_db]
    set block [::ord::get_db_block]
    filler_placement $fillers

    # masters by width in sites, widest first
    set site [[lindex [$block getRows] 0] getSite]
    set site_width [$site getWidth]
    set filler_masters {}
    foreach name $fillers {
        set master [$db findMaster $name]
        if {$master eq "NULL"} {
            error "fill: no master $name"
        }
        lappend filler_masters [list [expr {[$master getWidth] / $site_width}] $master]
    }
    set decap_masters {}
    foreach name $decaps {
        set master [$db findMaster $name]
        if {$master eq "NULL"} {
            error "fill: no master $name"
        }
        lappend decap_masters [list [expr {[$master getWidth] / $site_width}] $master]
    }
    set filler_masters [lsort -integer -decreasing -index 0 $filler_masters]
    set decap_masters [lsort -integer -decreasing -index 0 $decap_masters]
    set filler_names {}
    foreach entry $filler_masters {
        dict set filler_names [[lindex $entry 1] getName] 1
    }
    set narrowest_decap [lindex $decap_masters end 0]
    set margin 2

    # fillers by row, in x order
    set rows {}
    foreach inst [$block getInsts] {
        if {[dict exists $filler_names [[$inst getMaster] getName]]} {
            lassign [$inst getLocation] x y
            dict lappend rows $y [list $x [$inst getOrient] $inst]
        }
    }
    set before 0
    set decap_count 0
    set filler_count 0
    set index 0
    dict for {y list} $rows {
        set list [lsort -integer -index 0 $list]
        # runs of abutting fillers
        set runs {}
        set run {}
        set end -1
        foreach entry $list {
            lassign $entry x orient inst
            incr before
            if {$x != $end && [llength $run]} {
                lappend runs [list $run $end]
                set run {}
            }
            lappend run $entry
            set end [expr {$x + [[$inst getMaster] getWidth]}]
        }
        if {[llength $run]} {
            lappend runs [list $run $end]
        }
        foreach entry $runs {
            lassign $entry run end
            lassign [lindex $run 0] start orient
            set sites [expr {($end - $start) / $site_width}]
            if {$sites < 2 * $margin + $narrowest_decap} {
                incr filler_count [llength $run]
                continue
            }
            foreach item $run {
                odb::dbInst_destroy [lindex $item 2]
            }
            # the run laid again: margin, decaps, the rest in fillers, margin
            set widths [list $margin]
            set left [expr {$sites - 2 * $margin}]
            foreach decap $decap_masters {
                while {$left >= [lindex $decap 0]} {
                    lappend widths [list decap $decap]
                    incr left -[lindex $decap 0]
                }
            }
            lappend widths [expr {$left + $margin}]
            set x $start
            foreach width $widths {
                if {[llength $width] == 2} {
                    set master [lindex $width 1 1]
                    set inst [odb::dbInst_create $block $master "DECAP_[incr index]"]
                    if {$inst eq "NULL"} {
                        error "fill: DECAP_$index could not be created"
                    }
                    $inst setOrient $orient
                    $inst setLocation $x $y
                    $inst setPlacementStatus PLACED
                    incr x [$master getWidth]
                    incr decap_count
                    continue
                }
                # fillers for this many sites, widest first
                set left_sites $width
                foreach filler $filler_masters {
                    while {$left_sites >= [lindex $filler 0]} {
                        set master [lindex $filler 1]
                        set inst [odb::dbInst_create $block $master "FILL_[incr index]"]
                        if {$inst eq "NULL"} {
                            error "fill: FILL_$index could not be created"
                        }
                        $inst setOrient $orient
                        $inst setLocation $x $y
                        $inst setPlacementStatus PLACED
                        incr x [$master getWidth]
                        incr left_sites -[lindex $filler 0]
                        incr filler_count
                    }
                }
            }
            if {$x != $end} {
                error "fill: run at y $y from x $start laid to $x, not $end"
            }
        }
    }
    puts "fill: $before fillers laid again as $decap_count decaps and $filler_count fillers"
}
