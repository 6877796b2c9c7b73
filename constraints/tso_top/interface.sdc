# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
# The slices' views state no slew limit on their outputs, so the kit cells' own limit is set on the
# whole level, and the wires from the slice pins are buffered beside them.
set_max_transition 320 [current_design]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival $core_clock]
set axil_outside [at_mean_arrival $axil_clock]

# engines
set engine_inputs [get_ports {s_eng*_tvalid s_eng*_tdata* s_eng*_tkeep* s_eng*_tlast s_eng*_tuser*}]
set_input_delay {*}$core_outside -max [expr {0.40 * $core_period}] $engine_inputs
set_input_delay {*}$core_outside -min 0 $engine_inputs
set_output_delay {*}$core_outside -max [expr {0.40 * $core_period}] [get_ports s_eng*_tready]
set_output_delay {*}$core_outside -min 0 [get_ports s_eng*_tready]

# descriptor post
set_input_delay {*}$core_outside -max [expr {0.50 * $core_period}] [get_ports {s_post_valid s_post_data*}]
set_input_delay {*}$core_outside -min 0 [get_ports {s_post_valid s_post_data*}]
set_output_delay {*}$core_outside -max [expr {0.50 * $core_period}] [get_ports s_post_ready]
set_output_delay {*}$core_outside -min 0 [get_ports s_post_ready]

# completion
set_input_delay {*}$core_outside -max [expr {0.50 * $core_period}] [get_ports m_cpl_ready]
set_input_delay {*}$core_outside -min 0 [get_ports m_cpl_ready]
set_output_delay {*}$core_outside -max [expr {0.50 * $core_period}] [get_ports {m_cpl_valid m_cpl_data*}]
set_output_delay {*}$core_outside -min 0 [get_ports {m_cpl_valid m_cpl_data*}]

# mac streams
set mac_outputs [get_ports {m_mac*_tvalid m_mac*_tdata* m_mac*_tkeep* m_mac*_tlast}]
set_input_delay {*}$core_outside -max [expr {0.45 * $core_period}] [get_ports m_mac*_tready]
set_input_delay {*}$core_outside -min 0 [get_ports m_mac*_tready]
set_output_delay {*}$core_outside -max [expr {0.45 * $core_period}] $mac_outputs
set_output_delay {*}$core_outside -min 0 $mac_outputs

# axi4-lite
set axil_inputs [get_ports {s_axil_awvalid s_axil_awaddr* s_axil_wvalid s_axil_wdata* s_axil_wstrb*
                            s_axil_bready s_axil_arvalid s_axil_araddr* s_axil_rready}]
set axil_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bvalid s_axil_bresp* s_axil_arready
                             s_axil_rvalid s_axil_rdata* s_axil_rresp*}]
set_input_delay {*}$axil_outside -max [expr {0.50 * $axil_period}] $axil_inputs
set_input_delay {*}$axil_outside -min 0 $axil_inputs
set_output_delay {*}$axil_outside -max [expr {0.50 * $axil_period}] $axil_outputs
set_output_delay {*}$axil_outside -min 0 $axil_outputs
set_input_delay {*}$core_outside -max [expr {0.50 * $core_period}] [get_ports s_axil_aclken]
set_input_delay {*}$core_outside -min 0 [get_ports s_axil_aclken]

# scan and test
set_input_delay {*}$core_outside -max [expr {0.40 * $core_period}] [get_ports {scan_en test_mode scan_in*}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_en test_mode scan_in*}]
set_output_delay {*}$core_outside -max [expr {0.40 * $core_period}] [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]

# resets
# Both resets are asserted asynchronously and only enter their own two-stage synchronizers, which resolve
# them. The bound ignores the tree's latency, so in functional operation their input delay counts from
# the clock's edge rather than from the mean arrival at the registers, which would count the latency in
# once more. In test the tester drives them on the scan clock.
set resets [get_ports {rst_n s_axil_aresetn}]
if {$core_clock eq "core_clk"} {
    set_input_delay -clock $core_clock -max [expr {0.40 * $core_period}] $resets
    set_input_delay -clock $core_clock -min 0 $resets
} else {
    set_input_delay {*}$core_outside -max [expr {0.40 * $core_period}] $resets
    set_input_delay {*}$core_outside -min 0 $resets
}
set_max_delay -ignore_clock_latency -from $resets $core_period
# hold is cut because a reset edge may come at any time
set_false_path -hold -from $resets

# on-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# the descriptor table macros have a typical view only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_2048x39]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_2048x39]
