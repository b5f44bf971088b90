# Metal2 holds the pin access of every row, so it keeps almost half its tracks back. The other layers
# keep little, since the bank channels' mouths overflowed on them with a larger cut: first on the
# horizontal layers, then by one track vertically at the mouth of the upper east channel. With the
# rows two sites short of the keep-out, Metal2 at 0.5 left one track over in the resampler's write
# buses, which 0.45 absorbs. The shallower clock trees put their buffers among those buses and left
# one track over on two Metal2 edges and one Metal4 edge, which 0.40 and 0.05 absorb.
# The two-lane part keeps less back on Metal2 (flow/parts.mk).
set_global_routing_layer_adjustment Metal2 $::env(PART_METAL2_ADJUSTMENT)
set_global_routing_layer_adjustment Metal3 0.15
set_global_routing_layer_adjustment Metal4 0.05
set_global_routing_layer_adjustment Metal5 0.1
