source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set test_mode [[$block findBTerm test_mode] getNet]

# scan twins of the plain flops
# SDFH stores the complement of its selected input on QN, as DFFHQN does, so D, CLK and QN keep their nets.
set twins {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(DFF[A-Za-z0-9]+)_(ASAP7_75t_[A-Z]+)$} $master -> kind flavor]} {
        continue
    }
    if {![dict exists $twins $kind]} {
        error "$master of [$inst getName] has no scan twin"
    }
    set name [$inst getName]
    set pins {}
    foreach term [$inst getITerms] {
        if {[$term getNet] ne "NULL"} {
            dict set pins [[$term getMTerm] getName] [$term getNet]
        }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [$db findMaster [dict get $twins $kind]_$flavor] $name]
    dict for {pin net} $pins {
        [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $scan_enable
    incr swapped
}
puts "scan flops: $swapped"

# Clock gates come out of synthesis with their test enable tied low, so test mode could not open them.
set gates 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set enable [$inst findITerm SE]
    $enable disconnect
    $enable connect $test_mode
    incr gates
}
puts "clock gates: $gates"

save_stage
