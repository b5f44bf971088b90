# Metal2 holds the pin access of every row, so it keeps half its tracks back. The other layers keep
# little, since the bank channels' mouths overflowed on them with a larger cut: first on the
# horizontal layers, then by one track vertically at the mouth of the upper east channel.
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.15
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.1
