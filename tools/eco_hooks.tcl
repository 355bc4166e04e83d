# ECO NET LAYERS
# The new nets of a metal-only change keep to the given layers. The router
# routes a net anew where this is set on wires above the range, so it is
# only given to nets without start wires.
proc limit_net_layers {nets layers} {
    set_net_routing -layers $layers [get_nets $nets]
}
