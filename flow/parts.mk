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
# The ECO (flow/eco.mk) changes the link outputs' cell, so the final layout of the variant eco has a
# pinout of its own.
ifeq ($(PART),cru_chip_dual)
PART_DESIGN := designs/cru_chip_dual.json
PART_SCAN_CHAINS_DOC := doc/scan_chains_dual.txt
PART_BASE_PINOUT_DOC := doc/pinout_dual.txt
PART_ECO_PINOUT_DOC := doc/pinout_dual_eco.txt
else
PART_DESIGN := design.json
PART_SCAN_CHAINS_DOC := doc/scan_chains.txt
PART_BASE_PINOUT_DOC := doc/pinout.txt
PART_ECO_PINOUT_DOC := doc/pinout_eco.txt
endif
PART_PINOUT_DOC = $(if $(filter eco,$(FLOW_VARIANT)),$(PART_ECO_PINOUT_DOC),$(PART_BASE_PINOUT_DOC))

# The die side in um, square, with the core 355 um inside each edge (flow/floorplan/padring.tcl).
# Release 1.0: 2,390 um. The two-lane part: 2,505 um, the ceiling of its die-area limit. Sized from
# (standard cells + SRAMs) / 0.53 + keep-out in the routed layout (specification, Two-lane part),
# the trial's placed 775,616 um2 of cells grown by release 1.0's 3.5% to about 802,700 um2 gives a
# die of 2,501.5 um; a first placement at 2,502 um (run record "Two-lane closure") took 778,600 um2, 52.3%, and
# 3.5% more would read 53.2% routed, since the rows lose 3.4 um of the core's height. At 2,505 um
# the same growth reads 53.0%.
ifeq ($(PART),cru_chip_dual)
PART_DIE_SIDE := 2505.0
else
PART_DIE_SIDE := 2390.0
endif
export PART_DIE_SIDE

# Area recovery (run record Area recovery). Release 1.3's one-lane layout used 54.7% of the core less
# the keep-out against the specification's 53%; the two-lane part used 52.8% in its own outline and
# keeps release 1.3's flow, since the first rebuild under these settings left its receiver's clock
# registers 0.164 ns apart in the final layout against their 0.15 ns target. For the one-lane part:
# - synthesis at high effort (tools/synth.tcl): 5,500 um2 less at the same clock;
# - the layout's view of timing is "full" (flow/layout.sdc): the memory test's paths are timed
#   beside the functional ones, and the scan-out crossing from clk_core to clk_link_out, which
#   exists only in shift and capture, is not timed for setup. Release 1.3's repairs saw it miss by
#   7.6 to 8.5 ns, sized the whole design for it and could give no slack back;
# - the layout repairs slew to the specification's 2.0 ns with 10% in hand, not to 1.2 ns;
# - setup repair gives the slack beyond its target back for area and power (spend_slack).
ifeq ($(PART),cru_chip_dual)
export PART_SYNTH_EFFORT := medium
export PART_LAYOUT_VIEW := release
export PART_LAYOUT_SLEW := 1.2
export PART_SLEW_MARGIN :=
export PART_SPEND_SLACK := 0
else
export PART_SYNTH_EFFORT := high
export PART_LAYOUT_VIEW := full
export PART_LAYOUT_SLEW :=
export PART_SLEW_MARGIN := 10
export PART_SPEND_SLACK := 1
endif

# Settings that the two-lane trial kept shared, with the figures that decided them
# (run record "Two-lane trial"):
# - Placement density 0.65 for both parts (flow/config.mk). At two lanes (commit cf36ee5), 0.60
#   and 0.62 spread the cells so far that the clock trees missed their 2.0 ns latency targets
#   (clk_core 2.05 ns, clk_link 2.28 ns), where 0.65 met them.
# - 16 scan chains for both parts (flow/scan/scan_stitch.tcl); the chain length follows the flop
#   count by itself: 324-325 flops a chain at one lane, 371-374 at two (commit 203f6e0).

# Clock trees (flow/route.mk). Up to release 1.3 the one-lane part kept its trees as built by the
# tree builder alone, with its memories 0.5 ns early. Under the area recovery's view of timing the
# builder spent skew on the data paths that it now saw (clk_core registers 0.26 to 0.31 ns apart
# against 0.25, clk_link 0.23 to 0.36 against 0.20, in four trials), so the one-lane trees are built
# without looking at the data paths (-no_timing), and the memories' early clock then took the
# two-lane part's figures: clk_core's memories 0.6 ns early, since at 0.5 the latest came 0.158 ns
# before the registers against at least 0.20, and the input FIFO's write clock 0.2 ns early,
# since without it the FIFO came 0.136 ns after the first clk_link registers against at most 0.05
# (run record Area recovery). With the mended RTL the latest memory came 0.046 ns before the
# registers at the fast corner against at least 0.05, so the one-lane memories are asked 0.65 ns
# early (run record Design bugs at the pins). Both parts' scan lockup latches on clk_link are moved
# beside the leaves of the registers before them after the tree is built
# (flow/cts/lockup_leaves.tcl), since the builder's own leaves for them came up to 0.19 ns early.
# The two-lane part's clk_link tree missed its targets in the trial under the tree builder alone
# (1.702 to 2.115 ns at the slow corner, skew 0.412 ns), and so did the one-lane part's at the
# mended RTL's placement with the shorter scan chains (2.039 to 2.186 ns against 2.00), so both
# parts build its top by script (flow/cts/link_trunk.tcl): a trunk of sg13g2_buf_16 at most 700 um
# apart from the lin_clk pad to the transmitter's root, a chain of the same cells to the receiver's
# root, and the tree builder below the two roots (run record Design bugs at the pins). At two lanes
# -max_skew 0.15 is read as 150 ps, which the builder's routing reserve takes
# up, so it bounds nothing (run record Area recovery); the skew below the roots is held by the
# layout's own tree check (make cts, make final-clock-tree), which measures it against its
# targets. Without the trunk the builder spent 0.44 ns of skew on the receiver's input flops
# (run record "Two-lane closure"). The chain is matched after the trees
# are built (flow/cts/link_match.tcl). The input FIFO's write clock is asked 0.2 ns early, since
# the builder left it 0.10 ns after the receiver's first registers, against a window of 0.05 ns.
# The memories of clk_core are asked 0.6 ns early in place of 0.5 at two lanes, since at 0.5 the
# latest of them came 0.047 ns before the registers at the fast corner, against a window that
# starts at 0.05 ns. The clock nets above the leaves route on Metal4 and Metal5
# (flow/cts/clock_layers.tcl) for both parts.
# At one lane the routed layout put the transmitter's registers 0.14 ns earlier against the
# receiver's than the tree stage's placement parasitics did (transmitter 1.400 to 1.432 ns,
# receiver 1.501 to 1.613 ns, 0.213 ns between the groups against 0.20, after a match to 0.017 ns
# on the mean), so there the receiver is matched 0.10 ns before the transmitter
# (flow/cts/link_match.tcl); the two-lane part's groups came 0.104 ns apart on its routed layout
# with no such aim.
ifeq ($(PART),cru_chip_dual)
PART_CTS_ARGS := -max_skew 0.15
PART_SRAM_CLOCK_EARLY := 0.6
export LINK_MATCH_RX_EARLY :=
else
PART_CTS_ARGS := -no_timing
PART_SRAM_CLOCK_EARLY := 0.65
export LINK_MATCH_RX_EARLY := 0.10
endif
export LINK_TRUNK := 1
export LINK_TRUNK_CELL := sg13g2_buf_16
export LINK_CHAIN_CELL := sg13g2_buf_16
export LINK_TRUNK_SPACING := 700
export LINK_FIFO_EARLY := 0.2
export LINK_MATCH_TOLERANCE := 0.05
PART_CTS_SETTINGS = $(PART_CTS_ARGS) $(PART_SRAM_CLOCK_EARLY) $(LINK_TRUNK) $(LINK_TRUNK_CELL) $(LINK_CHAIN_CELL) \
  $(LINK_TRUNK_SPACING) $(LINK_FIFO_EARLY) $(LINK_MATCH_TOLERANCE) $(LINK_MATCH_RX_EARLY)

# Global routing (flow/route/layers.tcl). Metal2 kept 0.40 of its tracks back for pin access at
# one lane up to release 1.3, and Metal4 0.05. After the area recovery the one-lane part left 1 to 3
# tracks over against those shares in every trial, in the columns of the TopMetal1 straps' vias and
# beside the upper profile buffer's west edge (x 1,116 to 1,174 um, y 597 to 727 um), where the
# resampler's writes into the buffers run north and south, while the router found free tracks at
# each; with 0.25 on Metal2 and none on Metal4 it ends with no overflow (run record Area recovery).
# In its own outline the two-lane part left one Metal2 edge one track over at 0.40, in
# the gather column where interp_0's results cross the upper channel (capacity 11, usage 12, at
# 972, 1346 um; usage 11.6% of Metal2), so it keeps 0.35 back.
ifeq ($(PART),cru_chip_dual)
export PART_METAL2_ADJUSTMENT := 0.35
export PART_METAL4_ADJUSTMENT := 0.05
else
export PART_METAL2_ADJUSTMENT := 0.25
export PART_METAL4_ADJUSTMENT := 0.0
endif

# Metal fill (flow/finish/fill.py). In the two-lane part's first sign-off the 800 x 800 um window
# (800, 1200) to (1600, 2000) of the gather held 24.56% of Metal2 and its fill against the 25% of
# rule M2Fil.h, 2,800 um2 short, so its small squares on Metal1 and Metal2 take a second pass on a
# grid shifted by half a pitch.
ifeq ($(PART),cru_chip_dual)
PART_FILL_ARGS := -rd offset_passes=1
else
PART_FILL_ARGS :=
endif
