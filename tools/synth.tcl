proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set top [setting DESIGN_NAME]
set results [setting SYNTH_RESULTS]
set reports [setting SYNTH_REPORTS]
file mkdir $results $reports
set_thread_count [setting THREADS 8]

# libraries: standard cells first, since the first file sets the units
foreach lib [setting LIB_FILES] {
    read_liberty $lib
}
foreach lib [setting MACRO_LIB_FILES] {
    read_liberty $lib
}
foreach lef [setting LEF_FILES] {
    read_lef $lef
}
set_dont_use [setting DONT_USE_CELLS]

# sources
foreach dir [setting VERILOG_INCLUDE_DIRS] {
    read_rtl -include $dir
}
foreach box [setting SYNTH_BLACKBOXES] {
    read_rtl -blackbox $box
}
read_rtl -top $top [setting VERILOG_FILES]

# Registers keep their names and polarity and none is merged or dropped for being constant, because the
# register-by-register checks against the RTL can't follow such changes.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# clock gates
set gate [setting CLOCK_GATE_CELL]
if {$gate ne ""} {
    set_clock_gating -cells $gate -min_bits [setting CLOCK_GATE_MIN_BITS 4] -max_bits [setting CLOCK_GATE_MAX_BITS 0]
}

# constraints
read_sdc -read_dir [setting SDC_READ_DIR /opt/signoff] [setting SDC_FILE]

synthesize -effort [setting SYNTH_EFFORT medium] -stages $results/stages

write_netlist $results/synth.v
write_hints $results/hints
write_register_record $reports/registers.tsv
report_results > $reports/results.txt
report_cell_usage > $reports/cells.txt
report_estimate -path_count 4 > $reports/estimate.txt
report_checks -path_count 20 > $reports/paths.txt
