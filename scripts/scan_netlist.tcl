read_db $::env(STAGE_IN)

# Taps, fill and decaps carry no logic, so they are dropped from this session before the netlist is
# written. The database itself is never saved.
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP}} {
        odb::dbInst_destroy $inst
    }
}
write_verilog $::env(NETLIST_OUT)
