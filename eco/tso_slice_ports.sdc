# The top's side of the state-access outputs, from the slice pin through the state bridge's select to its
# register, takes about 45% of the period at 909 ps, against the quarter in interface.sdc. The MAC pins
# run on through the top's port buffer and edge strip to ports with a 45% budget. The round asks these
# paths for the top's real share. Sign-off still times every port at its budget in interface.sdc.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set period [get_property [get_clocks core_clk] period]

set_output_delay {*}$outside -max [expr {0.45 * $period}] [get_ports {cfg_ready cfg_rvalid cfg_rdata* cfg_event*}]
set_output_delay {*}$outside -max [expr {0.6 * $period}] [get_ports {mac_tvalid mac_tdata* mac_tkeep* mac_tlast}]
set_input_delay {*}$outside -max [expr {0.55 * $period}] [get_ports mac_tready]
