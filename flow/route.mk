include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Settings read only after placement. They stay out of config.mk, whose every line is an input of
# synthesis, floorplan and placement, so that a change here reruns no stage up to placement.

# clock tree
# Clusters of 8 keep the fanout limit. The builder spaces the tree's cells by itself, and the
# memories' early clock is built as skew (specification, Clock trees). The two-lane part's own
# settings (skew bound, link trunk, memories' early clock) are in flow/parts.mk.
export CTS_ARGS = -sink_clustering_size 8 -latency_as_skew $(PART_CTS_ARGS)
export PRE_CTS_TCL = $(FLOW_DIR)/cts/pre_cts.tcl
export SRAM_CLOCK_EARLY = $(PART_SRAM_CLOCK_EARLY)
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/cts/repair.tcl
export LAYOUT_SDC_FILE = $(FLOW_DIR)/layout.sdc
export MODE_SDC_FILE := $(SDC_FILE)
export HOLD_SLACK_MARGIN = 0.1

# global route
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route/layers.tcl

# detailed route
export POST_DETAIL_ROUTE_TCL = $(REPO_DIR)/tools/routed_repair.tcl

# finish
export USE_FILL = 0
