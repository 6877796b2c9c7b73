# Repair goes on past ends that it can't close, so that one input far out of reach leaves the others
# repaired. The option is the router's own.
set_opt_config -close_reachable 1

# Every port keeps a buffer of its own beside its pin, which repair would else take out where a path has
# slack (the top's s_axil_aresetn lost its buffer so).
set_opt_config -keep_port_buffers 1

# Repair gives nets into and over hardened blocks sharper edges against crosstalk from their neighbours,
# which no limit of the sign-off asks for. At the top that took 15,700 buffers at global routing.
set_signoff_parts -noise_cures 0
