source [file join [file dirname [info script]] .. flow common setup.tcl]

# cell views that the revision adds to the base database
foreach lef $::env(ECO_LEFS) {
    read_lef $lef
}
# The base database bars the SLVT cells, which the revision may use, so the bar is set again from the list.
unset_dont_use [get_lib_cells */*_ASAP7_75t_SL]
set_dont_use $::env(PNR_DONT_USE)

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

# timing on the extracted wires of the last routed database, at both corners
foreach corner {slow fast} {
    read_spef -corner $corner $::env(ECO_SPEF)
}
set ::clock_tree_built 1

# Setup is repaired in functional operation, as sign-off times it. The flow's setup leaves scan_en free, and
# its shift paths would then be timed at the core clock.
read_sdc $::env(SDC_FILE)
puts "eco: period [get_property [get_clocks core_clk] period] ps"
report_worst_slack -max
report_tns

# cells before the round
set block [ord::get_db_block]
array set before {}
foreach inst [$block getInsts] {
    set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
