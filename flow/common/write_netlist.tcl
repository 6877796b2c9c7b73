source [file join [file dirname [info script]] setup.tcl]

# Taps have no function, and the equivalence check has no view of them.
write_verilog -remove_cells $::env(TAP_CELL) $::env(NETLIST_OUT)
