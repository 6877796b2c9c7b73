source [file join [file dirname [info script]] .. common setup.tcl]

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site [[$db findMaster $::env(TAP_CELL)] getSite]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

proc snap {value pitch} {
    expr {round($value / $pitch) * $pitch}
}
proc snap_down {value pitch} {
    expr {floor($value / $pitch) * $pitch}
}
proc snap_up {value pitch} {
    expr {ceil($value / $pitch) * $pitch}
}
proc size {master} {
    list [expr {double([$master getWidth]) / $::dbu}] [expr {double([$master getHeight]) / $::dbu}]
}

# macro grid
# Macro pins and supply straps lie on M4 to M7, so macros go on a grid that keeps them on the top's tracks.
proc gcd {a b} {
    expr {$b == 0 ? $a : [gcd $b [expr {$a % $b}]]}
}
proc lcm {values} {
    set result 1
    foreach value $values {
        set result [expr {$result / [gcd $result $value] * $value}]
    }
    return $result
}
set x_steps [list [$site getWidth]]
set y_steps {}
foreach name {M4 M5 M6 M7} {
    set layer [[$db getTech] findLayer $name]
    if {[$layer getDirection] eq "VERTICAL"} {
        lappend x_steps [$layer getPitchX]
    } else {
        lappend y_steps [$layer getPitchY]
    }
}
set macro_x_grid [expr {double([lcm $x_steps]) / $dbu}]
set macro_y_grid [expr {double([lcm $y_steps]) / $dbu}]

# die size
# The die is at least as tall as the slice stack, and wide enough that a strip for the wires into
# u_slice0 stays free between the keep-out, a fifth of the width, and the slices.
lassign [size [$db findMaster tso_slice]] slice_width slice_height
set slice_pitch [snap [expr {$slice_height + $::env(TOP_SLICE_CHANNEL)}] $macro_y_grid]
set channel [expr {$slice_pitch - $slice_height}]
set aspect $::env(TOP_ASPECT)
set mac_strip $::env(TOP_MAC_STRIP)
set keepout_share 0.2
set stack_height [expr {3 * $slice_pitch + $slice_height + 2 * $::env(TOP_STACK_MARGIN)}]
set least_width [expr {($slice_width + $mac_strip + $::env(TOP_KEEPOUT_STRIP)) / (1 - $keepout_share)}]
set height [expr {max($stack_height, $least_width / $aspect)}]

# The top's own cells sit west of the slices, around the keep-out and the descriptor tables. The die
# grows further only if they would fill that area beyond the set density.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    lassign [size $master] master_width master_height
    if {![$master isBlock]} {
        set cell_area [expr {$cell_area + $master_width * $master_height}]
    } elseif {[$master getName] ne "tso_slice"} {
        set macro_area [expr {$macro_area + $master_width * $master_height}]
    }
}
while {1} {
    set width [expr {$aspect * $height}]
    set keepout_area [expr {$keepout_share * $width * $height / 4}]
    set west_area [expr {($width - $slice_width - $mac_strip) * $height - $keepout_area - $macro_area}]
    if {$cell_area <= $::env(TOP_WEST_DENSITY) * $west_area} {
        break
    }
    set height [expr {$height + 1.0}]
}

set height [snap_up $height [expr {2 * $row_height}]]
set width [snap [expr {$aspect * $height}] $site_width]
set margin [expr {4 * $row_height}]
initialize_floorplan -site [$site getName] -die_area [list 0 0 $width $height] \
    -core_area [list [snap $margin $site_width] $margin [snap [expr {$width - $margin}] $site_width] [expr {$height - $margin}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
puts [format "die %.3f x %.3f um, slice channels %.3f um, top cells %.0f um2 in %.0f um2 west of the slices" \
    $width $height $channel $cell_area $west_area]
puts [format "height of the slice stack %.3f um, least width for the keep-out strip %.3f um" $stack_height $least_width]

# slices stacked on the east edge, u_slice0 at the south
set slice_x [snap_down [expr {$width - $mac_strip - $slice_width}] $macro_x_grid]

# The slices' west pins escape on M4 and M6, and the via stacks from the rails to an M5 strap of the top
# west of the stack hem them in within about 3 um, so the stack moves west by grid steps until no strap is
# that near. Straps under the slices are cut by their blockages.
set core_x [snap $margin $site_width]
proc strap_gap {x} {
    set gap 1e9
    # VSS strap, then VDD one width and spacing east of it; the gap counts from the strap's edge
    foreach shift {0.0 0.192} {
        set first [expr {$::core_x + $::env(TOP_M5_OFFSET) + $shift}]
        set nearest [expr {$first + floor(($x - $first) / $::env(TOP_M5_PITCH)) * $::env(TOP_M5_PITCH)}]
        set gap [expr {min($gap, $x - $nearest - 0.06)}]
    }
    return $gap
}
while {[strap_gap $slice_x] < $::env(TOP_PIN_CLEARANCE)} {
    set slice_x [expr {$slice_x - $macro_x_grid}]
}
puts [format "slices at x %.3f um, %.2f um from the nearest M5 strap" $slice_x [strap_gap $slice_x]]
set slice_y [snap [expr {($height - 3 * $slice_pitch - $slice_height) / 2}] $macro_y_grid]
for {set n 0} {$n < 4} {incr n} {
    place_macro -macro_name u_slice$n -location [list $slice_x [expr {$slice_y + $n * $slice_pitch}]] \
        -orientation R0 -exact
}

# descriptor tables in the north, under the post and completion pins, with their pins facing a shared channel
lassign [size [$db findMaster fakeram7_2048x39]] table_width table_height
set tables [lsort [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram7_2048x39"} continue
    $inst getName
}]]
set table_center [expr {$slice_x / 2}]
set table_y [snap_down [expr {$height - $margin - $table_height - 2.0}] $macro_y_grid]
set table_gap [expr {$::env(TOP_TABLE_CHANNEL) / 2}]
place_macro -macro_name [lindex $tables 0] -orientation MY -exact \
    -location [list [snap [expr {$table_center - $table_gap - $table_width}] $macro_x_grid] $table_y]
place_macro -macro_name [lindex $tables 1] -orientation R0 -exact \
    -location [list [snap [expr {$table_center + $table_gap}] $macro_x_grid] $table_y]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

# keep-out for the process and thermal monitor
set keepout [list 0 0 [snap_up [expr {$keepout_share * $width}] $site_width] [snap_up [expr {$height / 4}] $row_height]]
create_blockage -region $keepout
foreach layer {M1 M2 M3 M4 M5} {
    create_obstruction -region $keepout -layer $layer
}

# rows
# Rows that cross the keep-out keep only their part east of it, so that it gets no taps or rails. The row
# on its north edge goes too, because the straps that would feed its lower rail stop at the keep-out.
set keepout_right [expr {round([lindex $keepout 2] * $dbu)}]
set keepout_top [expr {round([lindex $keepout 3] * $dbu)}]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] > $keepout_top || [$box xMin] >= $keepout_right} {
        continue
    }
    set step [$row getSpacing]
    set skipped [expr {($keepout_right - [$box xMin] + $step - 1) / $step}]
    set row_site [$row getSite]
    set name [$row getName]
    set orient [$row getOrient]
    set x [expr {[$box xMin] + $skipped * $step}]
    set y [lindex [$row getOrigin] 1]
    set sites [expr {[$row getSiteCount] - $skipped}]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $row_site $x $y $orient HORIZONTAL $sites $step
}
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
    -halo_width_x $::env(TOP_MACRO_HALO) -halo_width_y $::env(TOP_MACRO_HALO)

save_stage
