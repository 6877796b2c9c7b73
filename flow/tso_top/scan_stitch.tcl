source [file join [file dirname [info script]] .. common setup.tcl]

set block [ord::get_db_block]
set db [ord::get_db]

# The top's chains use the scan ports that the slices leave free: scan_in bits that drive nothing yet,
# with the scan_out bit of the same index.
set chain_ports {}
foreach term [$block getBTerms] {
    if {![regexp {^scan_in\[([0-9]+)\]$} [$term getName] -> index]} {
        continue
    }
    set net [$term getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
        lappend chain_ports $index
    }
}
set chain_ports [lsort -integer $chain_ports]
set chains [llength $chain_ports]

set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}
set longest [expr {([llength $flops] + $chains - 1) / $chains}]
puts "scan flops: [llength $flops] in $chains chains of at most $longest"
if {$longest > $::env(SCAN_CHAIN_LIMIT)} {
    error "chains of $longest flops break the limit of $::env(SCAN_CHAIN_LIMIT)"
}

# first stages of the reset synchronizers, found through the port buffers
proc through_buffers {net} {
    while {1} {
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver [$term getInst]
            }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            return $net
        }
        foreach term [$driver getITerms] {
            if {[$term isInputSignal]} {
                set net [$term getNet]
            }
        }
    }
}
set first_stages {}
foreach flop $flops {
    set net [through_buffers [[$flop findITerm D] getNet]]
    foreach term [$net getBTerms] {
        if {[$term getName] in {rst_n s_axil_aresetn}} {
            lappend first_stages [$flop getName]
        }
    }
}
puts "synchronizer first stages: $first_stages"

# order by place
# The flops' spread is cut into upright stripes, and the order runs down one stripe and up the next, so
# that each chain takes a compact piece of the top's own area and starts and ends near the scan ports on
# the north edge.
set left [lindex [lsort -integer [lmap flop $flops { lindex [$flop getLocation] 0 }]] 0]
set right [lindex [lsort -integer [lmap flop $flops { lindex [$flop getLocation] 0 }]] end]
set stripe [expr {max(1, ($right - $left + 1) / (2 * $chains))}]
set keyed {}
foreach flop $flops {
    lassign [$flop getLocation] x y
    set column [expr {($x - $left) / $stripe}]
    set height [expr {$column % 2 ? $y : -$y}]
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

# what drove a scan output before, a tie cell or a buffer behind one, goes once nothing else reads it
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

# port buffers go inside the core next to their pins, and detailed placement makes them legal
proc beside_port {term} {
    set core [[ord::get_db_block] getCoreArea]
    set box [$term getBBox]
    set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - 1000)}]
    set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - 1000)}]
    list $x $y
}
set buffer [$db findMaster $::env(SCAN_OUT_BUFFER)]
set size [expr {([llength $ordered] + $chains - 1) / $chains}]
for {set chain 0} {$chain < $chains} {incr chain} {
    set members [lrange $ordered [expr {$chain * $size}] [expr {($chain + 1) * $size - 1}]]

    # A chain must not end on a synchronizer's first stage, whose output would then reach a port.
    if {[[lindex $members end] getName] in $first_stages} {
        set members [linsert [lrange $members 0 end-1] end-1 [lindex $members end]]
    }

    # each scan input gets a buffer too, since the port buffers were placed before the chains existed
    set index [lindex $chain_ports $chain]
    set in_term [$block findBTerm "scan_in\[$index\]"]
    set in_net [$in_term getNet]
    if {$in_net eq "NULL"} {
        set in_net [odb::dbNet_create $block "scan_in_$index"]
        $in_term connect $in_net
    }
    set in_buffer [odb::dbInst_create $block $buffer "scan_in_buffer_$index"]
    [$in_buffer findITerm A] connect $in_net
    set previous [odb::dbNet_create $block "scan_in_buffer_${index}_Y"]
    [$in_buffer findITerm Y] connect $previous
    $in_buffer setLocation {*}[beside_port $in_term]
    $in_buffer setPlacementStatus PLACED
    foreach flop $members {
        set input [$flop findITerm SI]
        $input disconnect
        $input connect $previous
        set previous [output_net $flop QN]
    }

    set out_term [$block findBTerm "scan_out\[$index\]"]
    set port_net [$out_term getNet]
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
    set out [odb::dbInst_create $block $buffer "scan_out_buffer_$index"]
    [$out findITerm A] connect $previous
    [$out findITerm Y] connect $port_net
    $out setLocation {*}[beside_port $out_term]
    $out setPlacementStatus PLACED
}

save_stage
