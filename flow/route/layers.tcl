# Metal2 holds the pin access of every row, so it keeps almost half its tracks back. The other layers
# keep little, since the bank channels' mouths overflowed on them with a larger cut: first on the
# horizontal layers, then by one track vertically at the mouth of the upper east channel. With the
# rows two sites short of the keep-out, Metal2 at 0.5 left one track over in the resampler's write
# buses, which 0.45 absorbs. The shallower clock trees put their buffers among those buses and left
# one track over on two Metal2 edges and one Metal4 edge, which 0.40 and 0.05 absorbed. After the
# area recovery the one-lane part keeps 0.25 back on Metal2 and none on Metal4.
# Each part's Metal2 and Metal4 figures stand in flow/parts.mk with their reasons.
source [file join [file dirname [info script]] .. cts clock_layers.tcl]
set_global_routing_layer_adjustment Metal2 $::env(PART_METAL2_ADJUSTMENT)
set_global_routing_layer_adjustment Metal3 0.15
set_global_routing_layer_adjustment Metal4 $::env(PART_METAL4_ADJUSTMENT)
set_global_routing_layer_adjustment Metal5 0.1
# Where the part gives slack back for area (flow/parts.mk, PART_SPEND_SLACK), so does the setup
# repair on global routes.
if {$::env(PART_SPEND_SLACK) eq "1"} {
  set_opt_config -spend_slack 1
}
