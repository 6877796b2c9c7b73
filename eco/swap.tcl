# Every cell on a path under the margin takes its SLVT twin, pass after pass, until the paths meet the
# margin or have no cell left to swap. The twin has the same footprint and pins, so the wires stay.
# The cell at a path's end is left out, because a clock gate ends some paths at its enable and its
# clock tree is frozen.
proc swap_to_slvt {margin passes} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set swapped 0
    for {set pass 1} {$pass <= $passes} {incr pass} {
        set cells {}
        foreach end [find_timing_paths -path_delay max -slack_max $margin -group_path_count 100000 -endpoint_path_count 1] {
            foreach point [lrange [get_property $end points] 0 end-1] {
                set name [get_full_name [get_property $point pin]]
                set slash [string last / $name]
                if {$slash > 0} {
                    dict set cells [string range $name 0 [expr {$slash - 1}]] 1
                }
            }
        }
        set count 0
        foreach name [dict keys $cells] {
            set inst [$block findInst $name]
            if {$inst eq "NULL" || [$inst isDoNotTouch]} {
                continue
            }
            set master [[$inst getMaster] getName]
            set twin [regsub {_ASAP7_75t_(R|L)$} $master {_ASAP7_75t_SL}]
            if {$twin ne $master && [$db findMaster $twin] ne "NULL"} {
                replace_cell $name $twin
                incr count
            }
        }
        incr swapped $count
        puts "eco: pass $pass swapped $count cells to SLVT"
        report_worst_slack -max
        if {$count == 0} {
            break
        }
    }
    return $swapped
}
