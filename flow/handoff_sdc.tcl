foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_DESIGN)
read_spef $::env(HANDOFF_SPEF)

# The port budgets count from the mean clock arrival on the built tree, so the parasitics go in first.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)

# revision's period
set clock [get_clocks -quiet core_clk]
if {[llength $clock]} {
    set period [get_property $clock period]
    if {abs($period - $::env(CORE_PERIOD_PS)) > 0.0005} {
        error "core_clk has a period of [format %.3f $period] ps in $::env(HANDOFF_SDC), not $::env(CORE_PERIOD_PS)"
    }
}

write_sdc -no_timestamp $::env(HANDOFF_SDC_OUT)
