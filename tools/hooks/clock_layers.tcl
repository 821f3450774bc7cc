# Clock nets above the leaf buffers stay on the clock layers, by the router's per-net setting
set_net_routing -layers $clock_layers [get_nets $clock_upper_nets]
