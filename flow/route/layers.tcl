# Metal2 holds the pin access of every row, so it keeps almost half its tracks back. The other layers
# keep little, since the bank channels' mouths overflowed on them with a larger cut: first on the
# horizontal layers, then by one track vertically at the mouth of the upper east channel. With the
# rows two sites short of the keep-out, Metal2 at 0.5 left one track over in the resampler's write
# buses, which 0.45 absorbs.
set_global_routing_layer_adjustment Metal2 0.45
set_global_routing_layer_adjustment Metal3 0.15
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.1
