# Nets held to a layer range by the router's per-net setting
proc route_on_layers {nets layers} {
    set_net_routing -layers $layers [get_nets $nets]
}
