source [file join [file dirname [info script]] .. tso_slice setup.tcl]

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2 and straps on M5 and M6 as in the slices, under M7 straps that cross the whole die.
# The M7 straps are the top's supply pins, fed from above.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 10.8 -offset 2.0 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# the default V6 arrays between the straps break the cut spacing rule, so their cuts are spread out
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# slices: the M7 straps run on over them and meet their M6 supply pins
define_pdn_grid -name slices -voltage_domains CORE -macro -cells tso_slice
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.078 0.078}

# descriptor tables: the M5 straps run on over them and meet their M4 supply pins
define_pdn_grid -name tables -voltage_domains CORE -macro -cells fakeram7_2048x39 -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid tables -layers {M4 M5}

pdngen
save_stage
