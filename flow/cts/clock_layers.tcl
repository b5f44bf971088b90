# Clock nets that reach no clock pin of a register or macro (the trees' upper levels and the link
# trunk) route on Metal4 and Metal5, where the wires are least resistive; signals keep Metal2 to
# Metal5 (MIN_ROUTING_LAYER and MAX_ROUTING_LAYER in flow/config.mk, which the flow does not pass to
# every stage). The estimates price those nets by the layers they are routed on, so every session
# that builds, repairs or reports a tree on estimated wires sets the same range.
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
