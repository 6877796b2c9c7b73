source [file join [file dirname [info script]] .. common setup.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set strip [expr {round($::env(TOP_GUIDE_STRIP) * $dbu)}]

# slice registers beside their slices
# The crossbar, the state bridge and the send table keep a register for each slice on most paths into it.
# A register whose output reaches only one slice's pins is held to a strip along that slice's west edge,
# at the slice's own height, so that its wire into the slice stays short. Other cells may share the strip.
set guided 0
foreach slice [$block getInsts] {
    if {[[$slice getMaster] getName] ne "tso_slice"} {
        continue
    }
    set registers {}
    foreach term [$slice getITerms] {
        set net [$term getNet]
        if {![$term isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} {
            continue
        }
        # Scan flops have only an inverted output, so the register reaches the pin through an inverter,
        # which goes with it.
        set cells {}
        set load $slice
        while {1} {
            set driver ""
            set other_loads 0
            foreach pin [$net getITerms] {
                if {[$pin isOutputSignal]} {
                    set driver [$pin getInst]
                } elseif {[$pin getInst] ne $load} {
                    incr other_loads
                }
            }
            if {$driver eq "" || $other_loads > 0} {
                set cells {}
                break
            }
            lappend cells $driver
            if {[[$driver getMaster] isSequential]} {
                break
            }
            set inputs [lmap pin [$driver getITerms] {
                if {![$pin isInputSignal] || [$pin getNet] eq "NULL"} continue
                $pin getNet
            }]
            if {[llength $inputs] != 1 || [llength $cells] > 2} {
                set cells {}
                break
            }
            set net [lindex $inputs 0]
            set load $driver
        }
        foreach cell $cells {
            dict set registers [$cell getName] $cell
        }
    }

    set box [$slice getBBox]
    set name [$slice getName]
    set region [odb::dbRegion_create $block "guide_$name"]
    odb::dbBox_create $region [expr {[$box xMin] - $strip}] [$box yMin] [$box xMin] [$box yMax]
    set group [odb::dbGroup_create $region "guide_$name"]
    foreach register [dict values $registers] {
        $group addInst $register
    }
    puts [format "%s: %d registers and their inverters guided into %.1f x %.1f um" $name [dict size $registers] \
        [expr {double($strip) / $dbu}] [expr {double([$box yMax] - [$box yMin]) / $dbu}]]
    incr guided [dict size $registers]
}
if {$guided == 0} {
    error "no register serves a single slice"
}

# registers that gather from every slice at the middle of the stack
# The state bridge's read data and the other registers fed through a select by all four slices are held
# to a strip west of the slice guides, centred between u_slice1 and u_slice2, so that the farthest slice
# is half the stack away rather than most of it.
proc slices_in_cone {term depth} {
    set found {}
    set net [$term getNet]
    if {$net eq "NULL" || $depth == 0} {
        return $found
    }
    foreach pin [$net getITerms] {
        if {![$pin isOutputSignal]} {
            continue
        }
        set driver [$pin getInst]
        set master [$driver getMaster]
        if {[$master getName] eq "tso_slice"} {
            lappend found [$driver getName]
        } elseif {[$master isSequential] || [$master isBlock]} {
            lappend found other
        } else {
            foreach input [$driver getITerms] {
                if {[$input isInputSignal]} {
                    lappend found {*}[slices_in_cone $input [expr {$depth - 1}]]
                }
            }
        }
    }
    return [lsort -unique $found]
}

set stack_bottom 1e12
set stack_top 0
set stack_west 1e12
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "tso_slice"} {
        set box [$inst getBBox]
        set stack_bottom [expr {min($stack_bottom, [$box yMin])}]
        set stack_top [expr {max($stack_top, [$box yMax])}]
        set stack_west [expr {min($stack_west, [$box xMin])}]
    }
}
set middle [expr {($stack_bottom + $stack_top) / 2}]
set half_height [expr {round($::env(TOP_GATHER_HEIGHT) * $dbu / 2)}]
set region [odb::dbRegion_create $block guide_gather]
odb::dbBox_create $region [expr {$stack_west - 2 * $strip}] [expr {$middle - $half_height}] \
    [expr {$stack_west - $strip}] [expr {$middle + $half_height}]
set group [odb::dbGroup_create $region guide_gather]
set gathered 0
array set single {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential] || [$inst getGroup] ne "NULL"} {
        continue
    }
    set data [$inst findITerm D]
    if {$data eq "NULL"} {
        continue
    }
    set sources [slices_in_cone $data 4]
    if {[llength [lsearch -all -inline -glob $sources u_slice*]] == 4} {
        $group addInst $inst
        incr gathered
    } elseif {[llength $sources] == 1 && [string match u_slice* $sources]} {
        lappend single([lindex $sources 0]) $inst
    }
}
# A register that only one slice feeds joins that slice's guide.
foreach name [array names single] {
    set group [$block findGroup "guide_$name"]
    foreach inst $single($name) {
        $group addInst $inst
    }
    puts "$name: [llength $single($name)] registers fed by it alone guided beside it"
}
puts [format "%d registers gathering from all four slices guided into %.1f x %.1f um" $gathered \
    [expr {double($strip) / $dbu}] [expr {2.0 * $half_height / $dbu}]]
if {$gathered == 0} {
    error "no register gathers from all four slices"
}

save_stage
