# The part that a build makes: PART=cru_chip (release 1.0, one lane, the default) or
# PART=cru_chip_dual (two lanes) on make's command line. Each part builds in a folder of its own,
# and every setting that differs between the parts stands here once, with its reason. Everything
# else (floorplan, pad ring, power grid, clock trees, constraints, report scripts) is shared.
PART ?= cru_chip
PARTS := cru_chip cru_chip_dual
ifeq ($(filter $(PART),$(PARTS)),)
$(error PART=$(PART) is not one of $(PARTS))
endif
export PART

ifeq ($(PART),cru_chip_dual)
# The RTL's part selection: two lanes and IDCODE part number 0C5B (rtl/cru_chip.sv). The bench
# takes its lane count, cases and part number from the same define.
PART_DEFINES := CRU_DUAL
else
# release 1.0: no define, one lane and IDCODE part number 0C5A
PART_DEFINES :=
endif
export PART_DEFINES

# Both parts run the sign-off tool's lock, design, bench, coverage and mutant checks, so that the
# mutants of the lane branches are judged on the bench at two lanes too.
PART_FUNCTION_CHECKS := lock,design,bench,coverage,mutants
ifeq ($(PART),cru_chip_dual)
# the two-lane chain definition is committed with the part's release
PART_SCAN_CHAINS_DOC :=
else
PART_SCAN_CHAINS_DOC := doc/scan_chains.txt
endif

# Settings that the two-lane trial kept shared, with the figures that decided them
# (run record "Two-lane trial"):
# - Placement density 0.65 for both parts (flow/config.mk). At two lanes (commit cf36ee5), 0.60
#   and 0.62 spread the cells so far that the clock trees missed their 2.0 ns latency targets
#   (clk_core 2.05 ns, clk_link 2.28 ns), where 0.65 met them.
# - 16 scan chains for both parts (flow/scan/scan_stitch.tcl); the chain length follows the flop
#   count by itself: 324-325 flops a chain at one lane, 371-374 at two (commit 203f6e0).
# - Global-route layer adjustments (flow/route/layers.tcl) are release 1.0's for both parts. At
#   two lanes they leave one edge one track over at the corner of a profile buffer (commit
#   203f6e0); the next step clears it and states here what then differs.
# - The clock tree settings (flow/route.mk) are shared; at two lanes the clk_link tree misses its
#   targets in the trial, which the next step must mend.
