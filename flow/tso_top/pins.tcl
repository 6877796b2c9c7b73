source [file join [file dirname [info script]] .. common setup.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} { expr {double($value) / $::dbu} }
set die [$block getDieArea]
set core [$block getCoreArea]
set width [microns [$die xMax]]
set height [microns [$die yMax]]
set edge_margin [microns [$core yMin]]
proc bounds {name} {
    set box [[[ord::get_db_block] findInst $name] getBBox]
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { microns $value }
}

# The top's side of the north edge is split at the descriptor tables, with the scan ports nearest the slices.
set slice_left [lindex [bounds u_slice0] 0]
set table_left $width
set table_right 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram7_2048x39"} continue
    lassign [bounds [$inst getName]] left bottom right top
    set table_left [expr {min($table_left, $left)}]
    set table_right [expr {max($table_right, $right)}]
}
set_io_pin_constraint -region top:$edge_margin-$table_left -pin_names [get_ports s_axil_*]
set_io_pin_constraint -region top:$table_left-$table_right -pin_names [get_ports {s_post_* m_cpl_*}]
set_io_pin_constraint -region top:$table_right-[expr {$slice_left - $edge_margin}] \
    -pin_names [get_ports {rst_n scan_en test_mode scan_in* scan_out*}]

# The clock port lies over the slices' clock pins at mid-length, so that the trunk runs straight south
# over the slice stack to each of them.
lassign [bounds u_slice0] left bottom right top
set clock_x [expr {($left + $right) / 2}]
set_io_pin_constraint -region top:[expr {$clock_x - 1}]-[expr {$clock_x + 1}] -pin_names [get_ports clk]

# engines along the west edge above the keep-out, one band each
set keepout_top 0.0
foreach blockage [$block getBlockages] {
    set keepout_top [expr {max($keepout_top, [microns [[$blockage getBBox] yMax]] + 2 * $edge_margin)}]
}
set band [expr {($height - $edge_margin - $keepout_top) / 4}]
for {set n 0} {$n < 4} {incr n} {
    set bottom [expr {$keepout_top + $n * $band}]
    set_io_pin_constraint -region left:$bottom-[expr {$bottom + $band}] -pin_names [get_ports s_eng${n}_*]
}

# each mac stream beside its slice
for {set n 0} {$n < 4} {incr n} {
    lassign [bounds u_slice$n] left bottom right top
    set_io_pin_constraint -region right:$bottom-$top -pin_names [get_ports m_mac${n}_*]
}

place_pins -hor_layers M4 -ver_layers M5

save_stage
