# Setup and hold again on extracted wires, where the routes to the memories' inputs lose the hold
# margin that global routing left. The router and extraction are rerun inside each round.
repair_routed_timing -hold_margin 0.05 -extract_args [list -ext_model_file $::env(RCX_RULES)]
