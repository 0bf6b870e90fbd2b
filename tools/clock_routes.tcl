# clock nets ahead of the signal route
# The router's set_net_routing gives each net a greatest length, which has it routed first and give way last,
# and the long nets the trunk's layers.
proc route_clock_first {nets lengths trunk_nets trunk_layers} {
    foreach net $nets length $lengths {
        set_net_routing -max_length $length [get_nets $net]
    }
    foreach net $trunk_nets {
        set_net_routing -layers $trunk_layers [get_nets $net]
    }
}

# the other clock nets keep to a layer range
proc route_clock_layers {nets layers} {
    foreach net $nets {
        set_net_routing -layers $layers [get_nets $net]
    }
}
