# Repair goes on past ends that it can't close, so that one input far out of reach leaves the others
# repaired. The option is the router's own.
set_opt_config -close_reachable 1
