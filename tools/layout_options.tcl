# Repair goes on past ends that it can't close, so that one input far out of reach leaves the others
# repaired. The option is the router's own.
set_opt_config -close_reachable 1

# Every port keeps a buffer of its own beside its pin, which repair would else take out where a path has
# slack (the top's s_axil_aresetn lost its buffer so).
set_opt_config -keep_port_buffers 1

# Repair gives nets into and over hardened blocks sharper edges against crosstalk from their neighbours,
# which no limit of the sign-off asks for. At the top that took 15,700 buffers at global routing.
set_signoff_parts -noise_cures 0

# option words of the router's own that the flow scripts splice into standard commands
# a bound on the skew among the registers of a clock tree, in ps
proc clock_tree_skew_bound {skew} {
    list -max_skew $skew
}

# hold repair of the ends that miss the margin, with no padding of the ends that meet it
set ::hold_missed_only {-hold_missed_only}
