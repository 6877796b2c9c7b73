set reports $::env(FLAT_REPORTS)
file mkdir $reports

# inputs
set blocks $::env(FLAT_BLOCKS)
set inputs [concat $::env(FLAT_LEFS) $::env(FLAT_LIBS) $::env(FLAT_NETLISTS) $::env(FLAT_SPEF) $::env(FLAT_SDC)]
foreach {instance spef} $blocks {
    lappend inputs $spef
}
set missing [lmap path $inputs { if {[file isfile $path]} continue; set path }]
if {[llength $missing]} {
    error "missing input [join $missing {, }]"
}

# LEF and one corner's Liberty
foreach lef $::env(FLAT_LEFS) {
    read_lef $lef
}
foreach lib $::env(FLAT_LIBS) {
    read_liberty $lib
}

# netlists of every level
# The hierarchy is kept, because read_spef -path needs each block's instance and its pins. The block's own LEF
# is left out, so that the block links to its netlist.
foreach netlist $::env(FLAT_NETLISTS) {
    read_verilog $netlist
}
link_design -hier $::env(FLAT_TOP)

# parasitics
read_spef $::env(FLAT_SPEF)
foreach {instance spef} $blocks {
    read_spef -path $instance $spef
}

# constraints
# The SDC sets its port delays against the mean clock arrival on the built tree (::clock_tree_built), so the
# parasitics go in first. Its set_load comes after them, and OpenSTA times an output net with a later load
# wrongly until the top's SPEF is read again.
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(FLAT_SPEF)

# Port budgets count from the mean clock arrival at the registers, which here takes in the slices' registers
# as well as the top's, so a port path times against another reference than the top's own sign-off, which
# judges them. Only paths between registers and macros are judged here.
set_false_path -from [all_inputs]
set_false_path -to [all_outputs]

# unannotated drivers
# A driver without loads (an unread input, an adder's spare carry) has no wire to extract, so only loaded ones count.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set lines [split [string trim $annotation] \n]
if {![regexp {^Found (\d+) unannotated drivers\.$} [lindex $lines 0] -> count]} {
    error "cannot read report_parasitic_annotation: [lindex $lines 0]"
}
set unannotated {}
foreach name [lmap line [lrange $lines 1 $count] { string trim $line }] {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
        error "report_parasitic_annotation names $name, which is not in the design"
    }
    foreach vertex [$pin vertices] {
        set edges [$vertex out_edge_iterator]
        while {[$edges has_next]} {
            if {[[$edges next] role] eq "wire"} {
                lappend unannotated $name
                break
            }
        }
        $edges finish
    }
}
set unannotated [lsort -unique $unannotated]
set partial [lsearch -regexp -inline $lines {^Found \d+ partially unannotated drivers\.$}]
if {$partial eq ""} {
    error "cannot read report_parasitic_annotation: no count of partly annotated drivers"
}

# figures
set figures [open $reports/figures.rpt.part w]
puts $figures "mode $::env(FLAT_MODE)"
puts $figures "corner $::env(FLAT_CORNER)"
puts $figures "endpoints [sta::endpoint_count]"
puts $figures "unannotated loaded drivers [llength $unannotated]"
puts $figures "partly annotated drivers [lindex $partial 1]"
close $figures
sta::redirect_file_append_begin $reports/figures.rpt.part
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
sta::redirect_file_end

# worst paths
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} \
    -digits 3 > $reports/setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} \
    -digits 3 > $reports/hold.rpt
report_parasitic_annotation -report_unannotated > $reports/unannotated.rpt

# slack at a list of endpoints, such as those of the top's boundary paths; a slice pin is timed through
if {[info exists ::env(FLAT_ENDPOINTS)] && $::env(FLAT_ENDPOINTS) ne ""} {
    set slacks [open $reports/endpoints.rpt w]
    foreach name [split [string trim [read [open $::env(FLAT_ENDPOINTS)]]] "\n"] {
        set pin [get_pins $name]
        if {[string match "u_slice*/*" $name] && [llength [split $name /]] == 2} {
            set path [find_timing_paths -through $pin -path_delay max]
        } else {
            set path [find_timing_paths -to $pin -path_delay max]
        }
        if {$path eq ""} {
            error "no timed path to $name"
        }
        puts $slacks "$name [format %.1f [get_property $path slack]]"
    }
    close $slacks
}

file rename -force $reports/figures.rpt.part $reports/figures.rpt
