source [file join [file dirname [info script]] .. common setup.tcl]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# descriptor tables off the tree
# The builder would put the tables on one macro tree with the slices and clock them far from the registers
# that read them. They are taken off the clock net here and hung on the register tree once it stands.
set block [ord::get_db_block]
set tables {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_2048x39"} {
        set pin [$inst findITerm clk]
        lappend tables [list $inst [$pin getNet]]
        $pin disconnect
    }
}

# clock tree
# The slices' views carry their own insertion delay (min and max clock tree path), so the builder takes
# their clock pins early enough for their registers to line up with the top's. The bound keeps the
# builder from spending skew on data paths, which the slices' views at the boundary would not see.
clock_tree_synthesis {*}[clock_tree_skew_bound 100]
detailed_placement

proc get_net_driver {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return [$term getInst]
        }
    }
    return ""
}

# A leaf behind a clock gate belongs to the register file's clock.
proc behind_gate {net} {
    while {1} {
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver [$term getInst]
            }
        }
        if {$driver eq ""} {
            return 0
        }
        if {[string match "ICG*" [[$driver getMaster] getName]]} {
            return 1
        }
        set input ""
        foreach term [$driver getITerms] {
            if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
                set input [$term getNet]
            }
        }
        if {$input eq ""} {
            return 0
        }
        set net $input
    }
}

# each table on the clock buffer that drives registers nearest its clock pin
foreach entry $tables {
    lassign $entry inst root
    set pin [$inst findITerm clk]
    lassign [$pin getAvgXY] found x y
    set best ""
    set best_distance 1e30
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || [$net getName] eq [$root getName]} {
            continue
        }
        set driver ""
        set registers 0
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver [$term getInst]
            } elseif {[[$term getMTerm] getSigType] eq "CLOCK" && [[[$term getInst] getMaster] isCore]
                      && [string match "*DF*" [[[$term getInst] getMaster] getName]]} {
                incr registers
            }
        }
        if {$driver eq "" || $registers == 0 || ![string match "*BUF*" [[$driver getMaster] getName]]
            || [behind_gate $net]} {
            continue
        }
        lassign [$driver getLocation] driver_x driver_y
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no register leaf of the tree for [$inst getName]"
    }

    # A table's clock pin loads a leaf as much as its registers together (25 fF) and lies up to 45 um from
    # the leaf's buffer, so the leaf would miss the clock slew limit. The table gets its own buffer instead,
    # a twin of the leaf's buffer on the same parent net, placed at its clock pin.
    set leaf_buffer [get_net_driver $best]
    set parent [[$leaf_buffer findITerm A] getNet]
    set twin [odb::dbInst_create $block [$leaf_buffer getMaster] "clock_buffer_[$inst getName]"]
    set twin_net [odb::dbNet_create $block "clock_net_[$inst getName]"]
    $twin_net setSigType CLOCK
    [$twin findITerm A] connect $parent
    [$twin findITerm Y] connect $twin_net
    $pin connect $twin_net
    $twin setLocation [expr {int($x)}] [expr {int($y)}]
    $twin setPlacementStatus PLACED
    puts "[$inst getName] clk on [$twin getName] ([[$twin getMaster] getName]) beside [$leaf_buffer getName],\
        [expr {double($best_distance) / [$block getDbUnitsPerMicron]}] um from it"
}
detailed_placement

# Port budgets count from the mean arrival at the registers, so the constraints are read again once the
# tree stands, and scan stays free as in every stage.
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $::env(SDC_FILE)
free_scan_ports

# setup, then hold at both corners
repair_timing -setup
repair_hold
detailed_placement
estimate_parasitics -placement
check_placement

set reports [file join [file dirname $::env(STAGE_OUT)] reports]
file mkdir $reports
report_worst_slack -max
report_tns
foreach corner {slow fast} {
    report_checks -path_delay min -corner $corner -format end -group_path_count 1
}
report_clock_skew
report_clock_skew -include_internal_latency
report_clock_latency
source [file join [file dirname [info script]] .. common clock_groups.tcl]
report_clock_groups {
    "slice clock pins" u_slice*
    "engine inputs" g_engine*
    "crossbar and ports" {u_crossbar* g_port*}
    "descriptor tables" u_send_table.u_table_*.u_macro
    "send table" u_send_table*
    "register file" u_regfile*
    "state bridge" u_state_bridge*
    completion u_completion*
} $reports/cts_clock_groups.txt
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/cts_setup.rpt
report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/cts_hold.rpt
report_cell_usage
report_design_area

save_stage
