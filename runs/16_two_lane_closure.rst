Two-lane closure
================

The two-lane part, ``cru_chip_dual``, taken from the trial's placement in
release 1.0's outline to its own outline, through the full flow and sign-off.
Every run below used 8 threads in the part's own build folder
(``build/cru_chip_dual``) unless it says otherwise; ``make`` redoes a stage
only when the content of its inputs changes, so each figure names the commit
whose scripts made it.

Outline
-------

The die follows the specification's rule from the routed estimate of the
trial's cells (Specification, Two-lane part, Outline): 2,501.5 um.

.. list-table::
   :header-rows: 1

   * - die side
     - placed cells
     - utilization, placed
     - placed setup, slow corner, func and bist
     - run
   * - 2,502 um
     - 778,600 um2
     - 52.3%
     - -0.626 and -0.626 ns
     - ``make PART=cru_chip_dual place check`` on the working tree after
       82eb8d3, die side 2502.0
   * - 2,505 um
     - 778,600 um2
     - 52.1%
     - -0.300 and -0.482 ns
     - the same at c97856a

At 2,502 um the rows lose 3.4 um of the core's height to the row pitch, and
release 1.0's 3.5% of growth from placement to routing would have read 53.2%.
The outline takes 2,505 um, the ceiling of the locked die-area goal. Its first
pad-strap run stopped: on the west side the grid's own 13.3 um join from
``vss_0``'s rail to its ring, with the grid's TopMetal2 straps on both sides
of it, left no 10 um gap for a strap of the project's
(``flow/floorplan/pad_straps.tcl``, FLW-0802). The script now keeps the grid's
join where it finds no room and says so (FLW-0804); the other nine core
supply pads have their own straps.

The placed worst paths are the trial's: ``u_binner_0.bin`` into the
resampler's window decision through a weak flop on a long wire, and reset
fan-out. Both are repaired after the clock tree (below).

Link clock tree
---------------

The tree of ``clk_link`` was built by ``flow/cts/link_trunk.tcl`` (design
review D1) and judged on the placed database of c97856a by a scratch session
that ran the trunk script, the tree builder and the clock tree check with the
variants below, at the slow corner on placement parasitics. Figures are the
clock's register insertion delays.

.. list-table::
   :header-rows: 1

   * - variant
     - ``clk_link`` registers
     - ``clk_core`` registers
     - verdict
   * - A: trunk of nine ``sg13g2_buf_8`` 350 um apart, trees built only on the
       listed nets (``-clk_nets``: the two roots, the core and TCK sources and
       the three clock gates' outputs)
     - 2.442 to 3.046 ns
     - 1.798 to 3.030 ns, skew 1.233 ns
     - rejected: the gated branches of ``clk_core`` are no longer balanced
   * - B: the same trunk, the tree builder from the clocks' sources, the
       trunk's cells and nets kept (``set_dont_touch``)
     - 2.155 to 2.747 ns
     - 1.710 to 1.885 ns
     - the trunk is kept and the builder works below the roots; each
       ``sg13g2_buf_8`` stage costs 0.12 to 0.16 ns, and the receiver spreads
       over 0.59 ns
   * - D: five ``sg13g2_buf_16`` 700 um apart, as B
     - 1.329 to 1.958 ns (receiver), 1.544 to 1.552 ns (transmitter)
     - as B
     - the builder spends 0.44 ns of skew delaying the receiver's input flops
   * - C: as D, with the builder's skew bounded (``-max_skew 0.15``)
     - 1.514 to 1.623 ns
     - as B
     - passes but for the FIFO's write clock, 0.102 ns after the registers'
       least against 0.05 ns, and ``clk_core``'s latest memory 0.047 ns before
       its registers at the fast corner, against 0.05 ns

The kept settings are C with the FIFO's write clock asked 0.2 ns early and the
memories of ``clk_core`` asked 0.6 ns early in place of 0.5
(``flow/parts.mk``). In ``make cts`` at c97856a the trunk came out as five
cells over 2,838 um to the transmitter's root at (1979.5, 906.3) um with 40
sinks, and the receiver's root at (737.8, 1851.4) um with 80 sinks. The match
after the trees (``flow/cts/link_match.tcl``) took two of the four chain
stages out: the receiver read 1.802 ns on the mean against the transmitter's
1.624 ns, then 1.714 and 1.592 ns.

.. list-table::
   :header-rows: 1

   * - ``clk_link``, slow corner, func
     - after the trees (``make cts``, placement parasitics)
     - final layout (``make final-clock-tree``, extracted)
   * - transmitter registers
     - 1.541 to 1.551 ns
     - 1.400 to 1.409 ns
   * - receiver registers
     - 1.490 to 1.553 ns
     - 1.436 to 1.483 ns
   * - between the groups
     - 0.061 ns
     - 0.083 ns
   * - ``lout_clk`` leaf against the transmitter's earliest register
     - +0.041 ns
     - +0.020 ns
   * - ``clk_core`` registers
     - 1.687 to 1.862 ns
     - 1.533 to 1.739 ns
   * - ``clk_core`` memories before its registers' least
     - 0.359 to 0.504 ns
     - 0.335 to 0.445 ns

Every group, and every other figure of the three trees, passes in every mode
at the slow, typical and fast corners on the final layout; at the fast corner
the groups read 0.616 to 0.642 ns, 0.021 ns between them.

The clock tree check's group rows were seen to fail once on a bad input: with
the skew between the groups held to 0.02 ns and the leaf to +0.01 ns in a copy
of ``flow/cts/tree_targets.tcl``, the check of the same database failed on
both (FLW-0764).

Global route and detailed route
-------------------------------

At release 1.0's layer adjustments ``make global-route`` (98166e1's parent)
left one Metal2 edge one track over, capacity 11 and usage 12, at (972.0,
1346.4) um in the gather column where ``u_interp_0``'s results cross the upper
channel, with 11.6% of Metal2 used. With 0.35 of Metal2 kept back in place of
0.40 for this part (``flow/parts.mk``) global routing ended with no overflow,
10.95% of Metal2 to Metal5 used, setup +0.921 ns and hold +0.101 ns (98166e1).
The detailed route, the flow's fill and the GDS followed in ``make finish``:
router check markers 5, all ``Short`` between a VDD pad's strap and the pad
cell's own TopMetal2, the same five as in the one-lane build of the same
commit, which sign-off's DRC passes; 0 antenna violations;
setup +0.863 ns at the slow corner and hold +0.096 ns at the fast on the
extracted layout.

Sign-off
--------

Each class of sign-off fault, in the order found, with its cause and fix:

.. list-table::
   :header-rows: 1

   * - class
     - found in
     - cause
     - fix
     - after
   * - netlist refused: ``rtl``, ``structure``, ``crossings``, ``equiv``,
       ``power``, ``ir`` and ``gatesim`` could not run, ``parasitics`` found 7
       nets without parasitics
     - ``make signoff PART=cru_chip_dual`` at 98166e1
     - the trunk named each of its nets after the cell that drives it, and
       sign-off's netlist reader refuses a cell and a net of one name
       (``clk_link_chain_1``)
     - nets take the cell's name with ``_x`` (5eb4131); the layout is
       otherwise the same
     - all these checks pass
   * - density: rule M2Fil.h, 1 window
     - the same run
     - the gather's 800 um window at (800, 1200) um held 24.56% of Metal2 and
       its fill against 25%, 2,800 um2 short, in a region of dense cells where
       the fill's 1.05 um squares on a fixed 1.5 um grid miss the narrow room
     - for this part, a second pass of the small squares on a grid shifted by
       half a pitch (4a9a661); the project's measure of the window's Metal2
       rose from 22.5% to 25.2%
     - DRC passes, density included
   * - routing: top layer
     - both runs
     - the check counts the 65 bond pads on TopMetal2 as nets above Metal5, as
       for release 1.0
     - none: a pending row whose reason starts with "tool:", as release
       1.0's, with ``make final-check`` standing in
     - open

``make signoff PART=cru_chip_dual SIGNOFF_ARGS=--record`` on commit 4a9a661
(about 40 minutes of sign-off, most of it in DRC, then the own checks) ended SIGNOFF OPEN: 28 checks
passed, open only the routing item, and ``make signoff`` exited 0 with every
own check passing. Its figures, as recorded in ``runs/signoff.csv``:

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - check
   * - setup, worst of every mode and corner
     - +0.832 ns (func and bist, slow corner)
     - sign-off slack
   * - hold, worst of every mode and corner
     - +0.086 ns (func and bist, fast corner)
     - sign-off slack
   * - cells in synthesis, registers
     - 43,567 and 6,080
     - sign-off size
   * - cell area, placed cells
     - 801,798 um2, 51,271 (sign-off's count)
     - sign-off placement
   * - utilization of the core less the keep-out, routed
     - 52.8% (planned 53%)
     - ``make final-check``
   * - wire length
     - 2,687,805 um
     - sign-off routing
   * - power, stress workload
     - 56.7 mW, of it 11.2 mW in the clock trees and 17.0 mW in the pads
     - sign-off power
   * - static IR drop at 1.0 times
     - VDD 0.18%, VSS 0.17%
     - sign-off IR
   * - static IR drop at 1.25 times (70.9 mW on the core grid)
     - VDD 0.756%, VSS 0.337%
     - ``make final-ir``
   * - current density at 1.25 times
     - worst 23.3% of a limit (Via4 cut of VDD)
     - ``make final-em``
   * - hold buffers
     - 269, 2,912 um2, 0.363% of the standard-cell area
     - ``make final-hold-area``
   * - scan chains, final layout
     - 16 of 372 to 373 flops, 11 lockup latches; shift passes through every
       chain of the final netlist
     - ``make final-scan-check``, ``make final-scan-sim``
   * - BIST through the TAP from ``tests/gate/cru_chip_dual_bist.svf``,
       final netlist
     - all 11 memories pass
     - ``make final-gate`` (``gate-bist``)
   * - power-up with ``rst_n`` alone, final netlist
     - no control output unknown
     - ``make final-gate`` (``gate-powerup``)
   * - output pads' board load
     - all 22 inside their tables at the three corners
     - ``make final-pad-slew``
   * - setup and hold with the metal fill extracted
     - setup +0.866 ns at the slow corner, hold +0.098 ns at the fast, no
       endpoint failing in any mode
     - ``make final-fill-timing``
   * - keep-out, pinout, TopMetal2 spacing
     - pass
     - ``make final-keepout``, ``final-pinout``, ``final-check``
   * - hand-off views
     - 18 written and read back
     - ``make handoff-check``

The power figure takes the activity of the two-lane bench's whole workload
run. Its pads' share, 17.0 mW, is close to the one-lane part's 16.7 mW,
although in the workload's steady state the output link is busy about twice
as often; this was not analysed further and is listed as a weakness.

The routed layout of the run was committed as
``doc/images/cru_chip_dual_routed.png`` (``make final-images``); from release
1.9 on, that file shows release 1.9's layout.

What was not run
----------------

The equivalence checker was not run on the final two-lane netlist against the RTL beyond
sign-off's own equiv and rtl checks, which pass; CI proves the placed netlist
equal to the RTL (``make ci-equiv``). The strict antenna deck of the kit was
not run. The fill's effect on the deck's density figure of the gather's
window was read only as a pass.

Release 1.1
-----------

On a clean checkout of commit cfaf29b, with an empty home folder and 8
threads, ``make signoff PART=cru_chip_dual SIGNOFF_ARGS=--record`` took 49
minutes and ended SIGNOFF OPEN: 27 checks passed, the routing item open, and
the lock check not applicable, since such a checkout has no locked originals
to compare with (it passes in the working tree). ``make signoff`` exited 0
with every own check passing. The 14 figures it wrote to its
``runs/signoff.csv`` equal the closing run's rows, the IR drop at 1.25 times
read the same 0.756% and 0.337%, and the hand-off check read 18 views back.

``make signoff PART=cru_chip SIGNOFF_ARGS=--record`` on the same checkout then
took 36 minutes and ended SIGNOFF OPEN with the same item open and every own
check passing (54.7% routed, hold buffers 0.460%, IR at 1.25 times 0.447% and
0.410%, 18 hand-off views named ``cru_chip``). Its figures equal release 1.0's
rows but the power, 55.2215 mW against 55.2354 mW, as in the rebuild of
c3ba530 (Two-lane trial); the committed ``runs/signoff.csv`` keeps release
1.0's rows. ``make equiv-release`` on commit 8d45640, whose RTL is cfaf29b's, found the
one-lane placed netlist EQUIVALENT to 2cd8722's RTL.
