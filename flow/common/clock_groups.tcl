# Clock arrival by sink group, at the slow corner (late) and the fast corner (early), in ps. A group is a
# name and a list of instance patterns; a sink counts in the first group that matches it, and the rest
# fall into the group "other". Sinks are the clock pins of registers, of macros and of the slices.
proc report_clock_groups {groups {out ""}} {
    set found {}
    foreach pin [all_registers -clock_pins] {
        set name [get_full_name [$pin instance]]
        set group other
        foreach {label patterns} $groups {
            foreach pattern $patterns {
                if {[string match $pattern $name]} {
                    set group $label
                    break
                }
            }
            if {$group ne "other"} {
                break
            }
        }
        set late [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        if {$late eq "" || $early eq ""} {
            error "no clock arrival at [get_full_name $pin]"
        }
        dict lappend found $group [list $late $early]
    }

    set lines [list [format "%-24s %6s %9s %9s %9s %9s %9s" group sinks "slow min" "slow mean" "slow max" "fast min" "fast max"]]
    foreach {label patterns} [concat $groups {other {}}] {
        if {![dict exists $found $label]} {
            continue
        }
        set late [lmap pair [dict get $found $label] {lindex $pair 0}]
        set early [lmap pair [dict get $found $label] {lindex $pair 1}]
        lappend lines [format "%-24s %6d %9.1f %9.1f %9.1f %9.1f %9.1f" $label [llength $late] \
            [tcl::mathfunc::min {*}$late] [expr {[tcl::mathop::+ {*}$late] / [llength $late]}] \
            [tcl::mathfunc::max {*}$late] [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$early]]
    }
    foreach line $lines {
        puts $line
    }
    if {$out ne ""} {
        set file [open $out w]
        puts $file [join $lines \n]
        close $file
    }
}
