source [file join [file dirname [info script]] .. common setup.tcl]

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

proc area_of {inst} {
    set master [$inst getMaster]
    expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}
}

proc by_name {insts} {
    lmap pair [lsort -dictionary -index 0 [lmap inst $insts {list [$inst getName] $inst}]] {lindex $pair 1}
}

proc size_of {inst} {
    set master [$inst getMaster]
    list [expr {double([$master getWidth]) / $::dbu}] [expr {double([$master getHeight]) / $::dbu}]
}

# Cells that only these macros' pins reach, with the registers that those cells load, and the nets by
# which they reach the rest of the slice: {area nets_leaving}.
proc channel_load {macros} {
    set nets {}
    foreach inst $macros {
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                dict set nets [$net getName] $net
            }
        }
    }
    set cells {}
    dict for {name net} $nets {
        set others {}
        set outside [expr {[llength [$net getBTerms]] > 0}]
        foreach term [$net getITerms] {
            set other [$term getInst]
            if {$other in $macros} {
                continue
            }
            if {[[$other getMaster] isBlock]} {
                set outside 1
            }
            lappend others $other
        }
        if {!$outside} {
            foreach other $others {
                dict set cells [$other getName] $other
            }
        }
    }
    dict for {name inst} $cells {
        foreach term [$inst getITerms] {
            if {![$term isOutputSignal] || [$term getNet] eq "NULL"} {
                continue
            }
            foreach load [[$term getNet] getITerms] {
                set other [$load getInst]
                if {[[$other getMaster] isSequential] && [[$load getMTerm] getName] eq "D"} {
                    dict set cells [$other getName] $other
                }
            }
        }
    }
    set area 0.0
    set leaving {}
    dict for {name inst} $cells {
        set area [expr {$area + [area_of $inst]}]
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            foreach far [$net getITerms] {
                if {![dict exists $cells [[$far getInst] getName]] && [$far getInst] ni $macros} {
                    dict set leaving [$net getName] 1
                }
            }
        }
    }
    dict for {name net} $nets {
        foreach far [$net getITerms] {
            if {![dict exists $cells [[$far getInst] getName]] && [$far getInst] ni $macros} {
                dict set leaving $name 1
            }
        }
    }
    list $area [dict size $leaving]
}

# macros by kind
set cell_area 0.0
set macro_area 0.0
set payload {}
set state {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        set cell_area [expr {$cell_area + [area_of $inst]}]
        continue
    }
    set macro_area [expr {$macro_area + [area_of $inst]}]
    switch [[$inst getMaster] getName] {
        fakeram7_64x256 { lappend payload $inst }
        fakeregfile_128x64 { lappend state $inst }
        default { error "no place planned for macro [$inst getName]" }
    }
}
if {[llength $payload] != 8 || [llength $state] != 4} {
    error "expected 8 payload and 4 state macros, found [llength $payload] and [llength $state]"
}
set payload [by_name $payload]
set state [by_name $state]
puts [format "cells %.1f um2, macros %.1f um2" $cell_area $macro_area]

# core from the utilization of the routed slice
# The clock tree, repair and hold buffers and the taps come later, so the cells count at their expected
# routed area.
set utilization [expr {$::env(SLICE_UTILIZATION) / 100.0}]
set growth $::env(SLICE_CELL_GROWTH)
set row_height 0.27
set site_width 0.054
set margin $::env(SLICE_CORE_MARGIN)
set rows [expr {int(($::env(SLICE_HEIGHT) - 2 * $margin) / $row_height)}]
set core_height [expr {$rows * $row_height}]
set core_area [expr {($cell_area * $growth + $macro_area) / $utilization}]
set core_width [expr {ceil($core_area / $core_height / $site_width) * $site_width}]
set density [expr {$cell_area * $growth / ($core_width * $core_height - $macro_area)}]
puts [format "core by area %.3f x %.3f um, free area density %.3f" $core_width $core_height $density]

# vertical tracks in a channel
# A share of each layer is left to the cells' own wiring and to the power straps.
set tracks_per_um 0.0
foreach layer {M3 M5} {
    set pitch [expr {double([[$tech findLayer $layer] getPitchX]) / $dbu}]
    set tracks_per_um [expr {$tracks_per_um + $::env(SLICE_CHANNEL_TRACK_SHARE) / $pitch}]
}

# Both macros of a pair face one channel with their pins at the same heights. The cells that only the
# pair's pins reach are placed in the channel at the free area's density. Of the nets that leave the
# pair, half cross the channel's mouth on vertical tracks, and half rise over the banks on M5 and M6.
lassign [size_of [lindex $payload 0]] macro_width macro_height
set channel 0.0
foreach {west east} $payload {
    lassign [channel_load [list $west $east]] area leaving
    set by_area [expr {$area / ($density * $macro_height)}]
    set by_tracks [expr {0.5 * $leaving / $tracks_per_um}]
    puts [format "pair %s %s: cells %.1f um2, %d nets leave; width %.2f um by area, %.2f um by tracks" \
        [$west getName] [$east getName] $area $leaving $by_area $by_tracks]
    set channel [expr {max($channel, $by_area, $by_tracks)}]
}
set channel [expr {ceil($channel / $site_width) * $site_width}]

# The four state macros stand as two mirrored pairs, one above the other, around one channel.
lassign [size_of [lindex $state 0]] state_width state_height
lassign [channel_load $state] area leaving
set state_channel [expr {max($area / ($density * 2 * $state_height), 0.5 * $leaving / $tracks_per_um)}]
set state_channel [expr {ceil($state_channel / $site_width) * $site_width}]
puts [format "channels %.3f um between banks, %.3f um between state macros" $channel $state_channel]

# the east end: the back half of the slice and its state macros, at the free area's density
set back_area 0.0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [string match $::env(SLICE_BACK_CELLS) [$inst getName]]} {
        set back_area [expr {$back_area + [area_of $inst]}]
    }
}
set east_width [expr {($back_area * $growth / $density + 4 * $state_width * $state_height) / $core_height}]
set row_width [expr {8 * $macro_width + 4 * $channel}]
set west_least $::env(SLICE_WEST_LEAST)
set least_width [expr {$west_least + $row_width + $east_width}]
if {$core_width < $least_width} {
    puts [format "core widened from %.3f to %.3f um to fit the macro row" $core_width $least_width]
    set core_width [expr {ceil($least_width / $site_width) * $site_width}]
}
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "die %.3f x %.3f um, back half %.1f um2 in %.2f um at the east end" \
    $die_width $die_height $back_area $east_width]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# payload row along the north edge
# Pairs stand back to back, each bank at MY to the west of its channel and at R0 to the east, so that
# the read select runs from pair to pair along the row towards the east end.
set core_top [expr {$margin + $core_height}]
set core_east [expr {$margin + $core_width}]
set x [expr {$core_east - $east_width - $row_width}]
set y [expr {$core_top - $macro_height}]
foreach {west east} $payload {
    place_macro -macro_name [$west getName] -location [list $x $y] -orientation MY
    set x [expr {$x + $macro_width + $channel}]
    place_macro -macro_name [$east getName] -location [list $x $y] -orientation R0
    set x [expr {$x + $macro_width}]
}

# state macros in the middle of the east end, facing their own channel
# Their pins are 24 nm wide on M4, so the way into them depends on where the vertical tracks cross them.
# Each macro keeps the offset to the 144 nm period of the M3 and M5 tracks at which all their pins were
# entered clean, 53 nm for the west macros and 115 nm for the east ones. Other offsets left spacing
# faults at these pins.
proc on_track_phase {x phase} {
    set period 0.144
    expr {(round(($x - $phase) / $period) * $period + $phase)}
}
set x [expr {$core_east - $east_width + ($east_width - 2 * $state_width - $state_channel) / 2}]
set west_x [on_track_phase $x 0.053]
set east_x [on_track_phase [expr {$x + $state_width + $state_channel}] 0.115]
set y [expr {$core_top - $state_height}]
foreach {west east} $state {
    place_macro -macro_name [$west getName] -location [list $west_x $y] -orientation MY
    place_macro -macro_name [$east getName] -location [list $east_x $y] -orientation R0
    set y [expr {$y - $state_height}]
}
foreach inst [concat $payload $state] {
    $inst setPlacementStatus FIRM
}

# pins by interface
foreach {side patterns} [list left $::env(SLICE_WEST_PINS) right $::env(SLICE_EAST_PINS)] {
    foreach pattern $patterns {
        set names [lmap port [get_ports $pattern] {get_name $port}]
        set_io_pin_constraint -region $side:* -pin_names $names
        set_io_pin_constraint -group -pin_names $names
    }
}
# The clock pin sits at mid-length of the south edge, over the cell band, so that no register of the
# strip lies more than half its length from the root of the tree.
set clock_x [expr {$die_width / 2}]
set_io_pin_constraint -region bottom:[expr {$clock_x - 1}]-[expr {$clock_x + 1}] -pin_names clk
place_pins -hor_layers {M4 M6} -ver_layers {M5} -corner_avoidance 2

# taps, with a halo that keeps cells clear of the macro pins
tapcell -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) -distance $::env(TAP_DISTANCE) \
    -halo_width_x $::env(SLICE_MACRO_HALO) -halo_width_y $::env(SLICE_MACRO_HALO)

save_stage
