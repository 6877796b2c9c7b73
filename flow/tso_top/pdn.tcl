source [file join [file dirname [info script]] .. common setup.tcl]

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core_x [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set core_x_max [expr {[[$block getCoreArea] xMax] / double($dbu)}]

# Rails on M1 and M2 and straps on M5 and M6 as in the slices, under M7 straps that cross the whole die.
# The M7 straps are the top's supply pins, fed from above. An -offset is the distance from the core's
# west edge to the centre of the set's first strap; VSS comes first in each set.
set m5 [list width 0.12 spacing 0.072 pitch $::env(TOP_M5_PITCH) offset $::env(TOP_M5_OFFSET)]
set m7 {width 0.544 spacing 0.096 pitch 10.8 offset 2.0}
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width [dict get $m5 width] -spacing [dict get $m5 spacing] \
    -pitch [dict get $m5 pitch] -offset [dict get $m5 offset]
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width [dict get $m7 width] -spacing [dict get $m7 spacing] \
    -pitch [dict get $m7 pitch] -offset [dict get $m7 offset] -extend_to_boundary

# Centres of the regular straps of one net on a layer, from the set's settings.
proc strap_centres {set net core_x core_x_max} {
    set first [expr {$core_x + [dict get $set offset]}]
    if {$net eq "VDD"} { set first [expr {$first + [dict get $set width] + [dict get $set spacing]}] }
    set centres {}
    for {set x $first} {$x < $core_x_max} {set x [expr {$x + [dict get $set pitch]}]} { lappend centres $x }
    return $centres
}

# One strap of one net at a centre, counted from the core's west edge as -offset counts.
proc add_single_strap {layer net width centre core_x args} {
    add_pdn_stripe -grid core -layer $layer -nets $net -width $width -pitch 1000 -number_of_straps 1 \
        -offset [format %.3f [expr {$centre - $core_x}]] {*}$args
}

proc too_close {centres centre distance} {
    foreach x $centres { if {abs($x - $centre) < $distance} { return 1 } }
    return 0
}

# Rows that end beside a descriptor table, the keep-out or east of the slices are fed from one side only.
# Where the regular M5 straps leave a row end more than 3 um from the nearest strap of a net, a strap of
# that net is added just inside the end. At the regular pitch alone, the rails east of u_table_low ran
# 4.7 um to their first via, and a clock buffer there dropped 1.4% in the sign-off analysis of layout
# T10, against the top's 1% share. The slices' west edge (2.7 um) is left as it is: the wires into the
# slices' pins crowd there.
set row_ends {}
foreach row [$block getRows] {
    set box [$row getBBox]
    foreach {edge side} [list [expr {[$box xMin] / double($dbu)}] west [expr {[$box xMax] / double($dbu)}] east] {
        if {abs($edge - $core_x) < 0.01 || abs($edge - $core_x_max) < 0.01} { continue }
        set key [format "%.3f %s" $edge $side]
        if {[lsearch -exact $row_ends $key] < 0} { lappend row_ends $key }
    }
}
set m5_width [dict get $m5 width]
set taken {}
set extra_straps {}
foreach net {VSS VDD} { foreach x [strap_centres $m5 $net $core_x $core_x_max] { lappend taken $x } }
foreach key [lsort $row_ends] {
    lassign $key edge side
    # inward: +1 from a west end, -1 from an east end
    set inward [expr {$side eq "west" ? 1 : -1}]
    foreach net {VDD VSS} depth {0.15 0.55} {
        set nearest 1e9
        foreach x [strap_centres $m5 $net $core_x $core_x_max] {
            set inside [expr {($x - $edge) * $inward - $m5_width / 2}]
            if {$inside >= 0 && $inside < $nearest} { set nearest $inside }
        }
        if {$nearest <= 3.0} { continue }
        set centre [expr {$edge + $inward * $depth}]
        # keep 0.2 um from every other M5 strap
        while {[too_close $taken $centre [expr {$m5_width + 0.2}]]} {
            set centre [expr {$centre + $inward * 0.4}]
        }
        lappend taken $centre
        lappend extra_straps [list M5 $net $centre]
        add_single_strap M5 $net $m5_width $centre $core_x
        puts [format "row end %.3f (%s end of its rows): %s M5 strap at x %.3f um, %s" $edge $side $net $centre \
            [expr {$nearest > 1e8 ? "none before" : [format "the nearest %.1f um in" $nearest]}]]
    }
}

# The static analysis of the top takes each slice's current onto each of the slice's M6 supply pins at
# one point, on the slice's vertical centre line. One more M7 pair, VSS and VDD, straddles that line and
# takes the current straight down through its vias. In layout T10, with the nearest M7 strap 2 um from
# that point, the drop there was 2.6% on VDD and 3.2% on VSS.
set slice_box [[$block findInst u_slice0] getBBox]
set slice_centre [expr {([$slice_box xMin] + [$slice_box xMax]) / 2.0 / $dbu}]
set m7_width [dict get $m7 width]
set m7_spacing [dict get $m7 spacing]
# Where a regular strap lies on the line, the pair moves aside by the least step that clears it.
proc pair_clear {centre} {
    foreach net {VSS VDD} {
        foreach x [strap_centres $::m7 $net $::core_x $::core_x_max] {
            foreach side {-1 1} {
                set strap [expr {$centre + $side * ($::m7_spacing / 2 + $::m7_width / 2)}]
                if {abs($x - $strap) < $::m7_width + 0.3} {
                    return 0
                }
            }
        }
    }
    return 1
}
set pair_centre ""
for {set step 0} {$step <= 30} {incr step} {
    foreach side {1 -1} {
        set centre [expr {$slice_centre + $side * $step * 0.1}]
        if {$pair_centre eq "" && [pair_clear $centre]} {
            set pair_centre $centre
        }
    }
}
if {$pair_centre eq ""} {
    error "no place within 3 um of the slices' centre line for the M7 pair"
}
puts [format "M7 pair at x %.3f um, %.3f um from the slices' centre line" $pair_centre [expr {$pair_centre - $slice_centre}]]
set vss_centre [expr {$pair_centre - $m7_spacing / 2 - $m7_width / 2}]
set vdd_centre [expr {$pair_centre + $m7_spacing / 2 + $m7_width / 2}]
lappend extra_straps [list M7 VSS $vss_centre] [list M7 VDD $vdd_centre]
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch 1000 -number_of_straps 2 \
    -offset [format %.3f [expr {$vss_centre - $core_x}]] -extend_to_boundary

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# the default V6 arrays between the straps break the cut spacing rule, so their cuts are spread out
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# slices: the M7 straps run on over them and meet their M6 supply pins
define_pdn_grid -name slices -voltage_domains CORE -macro -cells tso_slice
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.078 0.078}

# descriptor tables: the M5 straps run on over them and meet their M4 supply pins
define_pdn_grid -name tables -voltage_domains CORE -macro -cells fakeram7_2048x39 -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid tables -layers {M4 M5}

pdngen

# no supply via beside the memories' signal pins
source [file join [file dirname [info script]] .. common macro_pin_edges.tcl]
clear_pin_edges {fakeram7_2048x39}
check_pin_edges {fakeram7_2048x39}

# every added strap, as drawn
foreach strap $extra_straps {
    lassign $strap layer net centre
    set drawn 0
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} { continue }
            set low [expr {[$box xMin] / double($dbu)}]
            set high [expr {[$box xMax] / double($dbu)}]
            if {abs(($low + $high) / 2 - $centre) < 0.01} { set drawn 1 }
        }
    }
    if {!$drawn} { error "the added $net strap on $layer at x $centre was not drawn" }
    puts [format "drawn: %s strap on %s at x %.3f um" $net $layer $centre]
}
save_stage
