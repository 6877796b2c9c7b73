source [file join [file dirname [info script]] .. common setup.tcl]

set block [ord::get_db_block]
set db [ord::get_db]

# scan flops and chains
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}
set chains 0
while {[$block findBTerm "scan_in\[$chains\]"] ne "NULL"} {
    incr chains
}
set longest [expr {([llength $flops] + $chains - 1) / $chains}]
puts "scan flops: [llength $flops] in $chains chains of at most $longest"
if {$longest > $::env(SCAN_CHAIN_LIMIT)} {
    error "chains of $longest flops break the limit of $::env(SCAN_CHAIN_LIMIT)"
}

# order by place
# The core is cut into upright stripes, and the order runs up one stripe and down the next, so that
# each chain takes a compact piece of the core.
set core [$block getCoreArea]
set stripe [expr {([$core xMax] - [$core xMin]) / (2 * $chains)}]
set keyed {}
foreach flop $flops {
    lassign [$flop getLocation] x y
    set column [expr {int(($x - [$core xMin]) / $stripe)}]
    set height [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $height [$flop getName] $flop]
}
set ordered [lmap item [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]] {lindex $item 3}]

# Flops behind one clock gate follow each other in the order, at the place of the first of them. A shift
# between flops of two clock nets meets the skew between them: in run S8 the 7,157 such links took 3,302
# hold buffers, and the 2,596 links within one clock net took one.
set first {}
set keyed {}
set index 0
foreach flop $ordered {
    set clock [[$flop findITerm CLK] getNet]
    set group $index
    if {[llength [$clock getBTerms]] == 0} {
        if {![dict exists $first [$clock getName]]} {
            dict set first [$clock getName] $index
        }
        set group [dict get $first [$clock getName]]
    }
    lappend keyed [list $group $index $flop]
    incr index
}
set ordered [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]

proc output_net {inst pin} {
    set term [$inst findITerm $pin]
    set net [$term getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
        $term connect $net
    }
    return $net
}

# Each scan output takes a new buffer from its chain's last flop. What drove the port before (a tie cell,
# or a buffer behind one) is removed once nothing else reads it.
proc remove_unread {inst} {
    foreach term [$inst getITerms] {
        if {![$term isOutputSignal]} {
            continue
        }
        set net [$term getNet]
        if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
            return
        }
    }
    set inputs {}
    foreach term [$inst getITerms] {
        if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
            lappend inputs [$term getNet]
        }
    }
    odb::dbInst_destroy $inst
    foreach net $inputs {
        foreach term [$net getITerms] {
            remove_unread [$term getInst]
        }
    }
}

set buffer [$db findMaster $::env(SCAN_OUT_BUFFER)]
for {set chain 0} {$chain < $chains} {incr chain} {
    set members [lrange $ordered [expr {$chain * $longest}] [expr {($chain + 1) * $longest - 1}]]
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach flop $members {
        set input [$flop findITerm SI]
        $input disconnect
        $input connect $previous
        set previous [output_net $flop QN]
    }

    set port [$block findBTerm "scan_out\[$chain\]"]
    set port_net [$port getNet]
    set drivers {}
    foreach term [$port_net getITerms] {
        if {[$term isOutputSignal]} {
            lappend drivers [$term getInst]
            $term disconnect
        }
    }
    foreach inst $drivers {
        remove_unread $inst
    }
    set last [lindex $members end]
    set out [odb::dbInst_create $block $buffer "scan_out_buffer_$chain"]
    [$out findITerm A] connect $previous
    [$out findITerm Y] connect $port_net
    $out setLocation {*}[$last getLocation]
    $out setPlacementStatus PLACED
}

save_stage
