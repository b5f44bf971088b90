CLOCK_TREE_MODES := func bist shift capture
CLOCK_TREE_CORNERS := slow typ fast
TREE_TARGETS := $(abspath flow/cts/tree_targets.tcl)

# Each clock tree against its targets, in every mode at every corner, one session each. A corner
# that misses does not stop the others, so that every report is written, and the target fails
# at the end.
define clock_tree
	status=0; \
	for mode in $(3); do \
	  for corner in $(4); do \
	    $(LATE_FLOW) run RUN_SCRIPT=$(abspath flow/report/clock_tree.tcl) STAGE_NAME=$(1) \
	      RUN_LOG_NAME_STEM=$(1)_clock_tree_$${mode}_$${corner} TIMING_MODE=$$mode TIMING_CORNER=$$corner \
	      PARASITICS=$(2) CONSTRAINTS_DIR=$(abspath constraints) TREE_TARGETS=$(TREE_TARGETS) || status=1; \
	  done; \
	done; \
	exit $$status
endef

.PHONY: cts-clock-tree final-clock-tree

# the built tree on placement parasitics, before routing
cts-clock-tree: cts
	$(call clock_tree,4_cts,placement,$(CLOCK_TREE_MODES),$(CLOCK_TREE_CORNERS))

final-clock-tree: finish
	$(call clock_tree,6_final,extracted,$(CLOCK_TREE_MODES),$(CLOCK_TREE_CORNERS))
