# drivers and loads
# Timing views of the slice are written with SDC_NO_DRIVERS set, because a driver on the clock port
# would count into every arc of the view.
if {![info exists ::env(SDC_NO_DRIVERS)]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]
# The slice's timing view lumps the wire behind each output at its driver, so a port driven from across
# the slice shows twice its real slew at the top. A tight slew on the outputs makes repair put the last
# driver beside the pin.
set_max_transition 100 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival $clock]

# The top registers every slice pin but the mac and state-access ones next to the slice. Its side of
# such a path is a register's clock-to-output (a tenth of the period at the slow corner), the wire to
# the pin and a tenth for skew between the two levels' trees, so it takes a quarter. The mac pins run on
# to the top's own port, whose budget is 45%. The top's port buffer, its wire across the edge strip and
# the skew between the levels' trees take a tenth more, which still leaves the top 91 ps in the
# 909.091 ps revision. The state bridge gathers cfg_ready, cfg_rvalid and cfg_rdata of all four slices
# through a select into registers at the middle of the stack, so these outputs leave the top 45%.
set top_side [expr {0.25 * $period}]
set mac_share [expr {0.55 * $period}]
set state_share [expr {0.45 * $period}]
set scan_share [expr {0.4 * $period}]

# segments from the crossbar
set_input_delay {*}$outside -max $top_side [get_ports {in_valid in_data* in_keep* in_last in_user*}]
set_input_delay {*}$outside -min 0 [get_ports {in_valid in_data* in_keep* in_last in_user*}]
set_output_delay {*}$outside -max $top_side [get_ports {in_credit_* in_expect_*}]
set_output_delay {*}$outside -min 0 [get_ports {in_credit_* in_expect_*}]

# next send
set_input_delay {*}$outside -max $top_side [get_ports {send_valid send_id* send_conn* send_count* send_seq_load send_seq[*]}]
set_input_delay {*}$outside -min 0 [get_ports {send_valid send_id* send_conn* send_count* send_seq_load send_seq[*]}]
set_output_delay {*}$outside -max $top_side [get_ports send_ready]
set_output_delay {*}$outside -min 0 [get_ports send_ready]

# send done and completion taken
set_output_delay {*}$outside -max $top_side [get_ports done_valid]
set_output_delay {*}$outside -min 0 [get_ports done_valid]
set_input_delay {*}$outside -max $top_side [get_ports done_taken]
set_input_delay {*}$outside -min 0 [get_ports done_taken]

# connection state access
set_input_delay {*}$outside -max $top_side [get_ports {cfg_valid cfg_write cfg_conn* cfg_wdata*}]
set_input_delay {*}$outside -min 0 [get_ports {cfg_valid cfg_write cfg_conn* cfg_wdata*}]
set_output_delay {*}$outside -max $state_share [get_ports {cfg_ready cfg_rvalid cfg_rdata*}]
set_output_delay {*}$outside -max $top_side [get_ports cfg_event*]
set_output_delay {*}$outside -min 0 [get_ports {cfg_ready cfg_rvalid cfg_rdata* cfg_event*}]

# egress to the mac
set_output_delay {*}$outside -max $mac_share [get_ports {mac_tvalid mac_tdata* mac_tkeep* mac_tlast}]
set_output_delay {*}$outside -min 0 [get_ports {mac_tvalid mac_tdata* mac_tkeep* mac_tlast}]
set_input_delay {*}$outside -max $mac_share [get_ports mac_tready]
set_input_delay {*}$outside -min 0 [get_ports mac_tready]

# core reset, registered in the top
set_input_delay {*}$outside -max $top_side [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# scan and test
set_input_delay {*}$outside -max $scan_share [get_ports {scan_en test_mode scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en test_mode scan_in*}]
set_output_delay {*}$outside -max $scan_share [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# on-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# the memories have a typical view only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_64x256]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]
