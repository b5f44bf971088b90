Design bugs at the pins
=======================

Five faults of the RTL were seen at the pins of release 1.8, two of them
losing data. Each is mended where it arose and has a run of its own in the
chip testbench, which fails on release 1.8's RTL (commit cd9fded) and passes
on the mended RTL at both lane counts. A review of the mend, which worked
cycle-level cases through it in the simulator, found two more faults in it
(Design review, M1 to M3), mended in the same RTL change. The first layouts
of the mended RTL did not close: the one-lane part's failed two own checks
and the two-lane part's missed its clock tree or routing targets in every
trial (Layout, below). With 2-opt scan chains, the clock nets above the
leaves on Metal4 and Metal5 and the link trunk at one lane too, both parts
closed (Layout with 2-opt chains and clock nets on Metal4 and Metal5) and
were signed off from one clean checkout as release 1.9.

Faults and mends
----------------

Profiles queued behind a busy output (one lane)
  After a full profile, back-to-back one-beat and three-beat profiles queued
  behind the profile end that waited for a buffer. The resampler's assertion
  that its issue window keeps the 14-entry token queue from overflowing
  failed about 0.45 us after the sixth profile closed. Without assertions
  nine profiles came out for eight, one empty and two with points of others.
  With one lane the gather issues a beat in two cycles and both needed
  ``issue_allow``; the window counted each cycle as one token, but the lane-0
  token leaves only with the second cycle. Once ``issue_allow`` fell between
  the halves, the lane-0 token reached the queue 25 cycles after its counted
  issue, when it was in neither the window nor the fill. The mend counts a
  beat's two tokens at its second cycle, a close token as one, and reserves
  what this cycle and the next can still send (``issue_tokens``,
  ``issue_reserve``); the first cycle of a beat sends nothing and no longer
  waits for the window. Two lanes keep their accounting, which was
  conservative. Bench ``queue_wait``.

RUN = 0 discarding beats already taken
  Unpack took a beat only if RUN was set when it read the beat from the input
  buffer, so every beat still waiting there was dropped: a 200-beat profile
  backed up behind the output came out with 57 points, and of 62 profiles
  closed at the pins before the write only 11 were sent. RUN now acts at the
  input link. Unpack drops an enable that the link receiver synchronizes; the
  receiver writes beats only while it is set and acknowledges a link cycle
  later. The open profile closes once the acknowledge has fallen and every
  beat taken before it has been read, so the closing token follows them. A
  restart waits for that stop. Bench ``run_stop``.

PROFILE_CYCLES, CONFLICT_CYCLES and PROFILE_CYCLES_MAX reading FFFF
  The register block tracked four profiles between first issue and
  hand-over, and a fifth, with every one after it, read FFFF, which also
  entered PROFILE_CYCLES_MAX until ``rst_n``. Up to 16 can be in flight: one
  whose end waits for a buffer, one closing token in each of the resampler's
  14 queue entries, and one still issuing. The register block now has 16
  slots, with an assertion, and one counter for the issuing profile's second
  cycles. Bench ``profile_figures``.

Dropped beats counted only with a later beat
  The receiver marked a drop on the next beat it wrote, and the core counted
  the event when it read that beat, so a burst that ended in drops was never
  reported. Each run of consecutive drops now toggles a flag that the core
  synchronizes and counts at once. Bench ``drop_count``.

Drops at a profile's end damaging the next profile
  A frame beat carrying the gap gave its damage to the new profile. The
  dropped beats belong to the profile open when they were dropped, into which
  a dropped frame merges. A gap on a frame beat now damages the profile that
  the frame closes, and drops that no beat follows go with the stop and
  damage the profile that the stop closes. Bench ``drop_mark``.

Found by the review of the mend:

* M1: the stop's damage was read when the closing token entered unpack's
  queue, which waited behind a stalled gather, while a restart could clear it
  first. It now joins the profile's damage when the stop drains, and a
  restart waits for the token. Bench ``drop_mark``.
* M2: after RUN = 0 the backlog still issues, while the grid accepted writes
  as soon as CTRL.RUN was 0, and a grid write in the cycle of an issue is
  lost (23 of a clear's 256 writes at one lane). STATUS.RUN now stays set
  until the stop has drained, and grid writes are refused until then. Bench
  ``grid_drain``.
* M3: six ``lin_clk`` cycles from a RUN write to the link rests on a wire
  delay that the constraints do not bound; the manual gives seven.

The reference model follows the mend: one overflow event for each run of
dropped beats, and the damage on the profile open at the drop
(``tests/model/test_model.py``, new checks "damage by drop", "overflow runs",
"damage stays behind").

The bench
---------

.. list-table::
   :header-rows: 1

   * - run
     - release 1.8's RTL, one lane
     - release 1.8's RTL, two lanes
     - mended RTL
   * - ``queue_wait``
     - the resampler's assertion, then bin 866 of profile 4 empty
     - passes (26 profiles)
     - passes, both parts
   * - ``run_stop``
     - bin 57 of profile 3 empty
     - bin 58 of profile 3 empty
     - passes, both parts
   * - ``profile_figures``
     - CONFLICT_CYCLES and PROFILE_CYCLES_MAX 65535
     - the same
     - passes, both parts
   * - ``drop_count``
     - OVERFLOW_COUNT 0 with 87 beats lost
     - OVERFLOW_COUNT 0 with 86 beats lost
     - passes, both parts
   * - ``drop_mark``
     - DAMAGED_COUNT 0 at the hand-over of the profile that lost beats
     - the same
     - passes, both parts
   * - ``grid_drain``
     - the clear starts during the drain; without that check, bin 360 of profile 3 empty
     - the same
     - passes, both parts
   * - ``profile_slots``
     - not run (written against two mutants of the slots)
     - not run
     - passes, both parts

``profile_slots`` uses all 16 profile slots and reads each profile's figures
alone. It catches two mutants of the slot logic that every other run passed;
sign-off's mutant check then reads 29 of 30 and 17 of 20 at one lane, and 29
of 30 and 19 of 20 at two (15 and 18 of 20 before it). Sign-off's coverage,
read before it was added, is 98.4% of lines and 96.3% of branches at one lane
and 98.8% and 97.4% at two.

Every earlier run passes unchanged on the mended RTL. The stress workload
reads 2,067 cycles at one lane and 1,495 at two, as before, and its power
window is unchanged. Sign-off runs the seven new runs as one entry,
``+test=profile_figures,queue_wait,run_stop,drop_count,drop_mark,grid_drain,profile_slots``,
since it takes at most 12.

Layout
------

Both parts were laid out from the mended RTL with 8 threads, judged at the
clock tree stage and at global routing. One lane synthesizes to 34,619 cells
(31,084 at release 1.8), most of the growth in the register block's twelve
more profile slots, and places at 54.7% of the core less the keep-out
(53.6%). The clock trees met every target at the first trial, but each later
change of the netlist moved them: after the review's mend ``clk_link`` read
0.206 ns of skew against 0.20 and the memories' latest clock came 0.046 ns
before the registers at the fast corner against at least 0.05. The first is
set by the scan lockup latches: the tree builder gives them leaves of their
own higher in the tree, which came 0.04 to 0.19 ns before the registers that
feed them. ``flow/cts/lockup_leaves.tcl`` moves the leaf of a ``clk_link``
latch that comes more than 0.02 ns early beside the leaf of that register,
onto the net that drives it, where the two leaf cells are of one kind, and
the memories are asked 0.65 ns early in place of 0.6.

.. list-table:: one lane, clock tree stage (slow corner unless stated)
   :header-rows: 1

   * - trial
     - change
     - result
   * - 1
     - mended RTL before the review
     - every target met; routed: setup +0.348 ns, hold +0.077 ns (func, bist)
   * - 2
     - lockup latches onto the register's clock net, any latch 0.10 ns off
     - ``clk_link`` skew 0.225 ns against 0.20
   * - 3
     - latch leaves beside the register's leaf, 0.10 ns
     - ``clk_link`` skew 0.204 ns
   * - 4
     - the review's mend
     - ``clk_link`` skew 0.206 ns; memories 0.046 ns before the registers at the fast corner against 0.05
   * - 5
     - latch leaves beside the register's leaf at 0.02 ns, memories 0.65 ns early (commit e41aafd)
     - every target met, 6 of 26 latches moved; routed: setup +0.368 ns, hold +0.084 ns (func, bist), no overflow
   * - 6
     - as 5, with a copy of the full branch's driver for the leaves that do not fit
     - ``clk_link`` up to 2.033 ns against 2.00: the copy, a ``sg13g2_buf_16``, doubled the load of the ``sg13g2_buf_1`` above it
   * - 7
     - as 5, latches straight onto their register's leaf net where it has room
     - ``clk_link`` up to 2.037 ns, skew 0.243 ns
   * - 8
     - as 5, leaves that do not fit onto the nearest net with room whose leaves come within 0.02 ns
     - ``clk_link`` up to 2.381 ns: the nets found lie far from the latches
   * - 9
     - as 5, leaves that do not fit onto a ``sg13g2_buf_4`` of their own fed from the net above the branch's driver (commit a2f9864)
     - every target met, clk_link 1.782 to 1.969 ns (skew 0.187); routed: setup +0.395 ns, hold +0.080 ns (func), no overflow; sign-off's electrical, slack and clocks checks pass on its ECO

Trial 5's layout went through ``make signoff`` from a clean clone of commit
ffecb88. Sign-off ended SIGNOFF FAIL: 28 checks passed, lock and frozen among
them, the routing tool item was open as before, and the electrical check
failed on one clock net. Three of the moved latch leaves went onto the branch
that drives the transmitter's leaves, which already had eight, so
``clkbuf_8_7__f__00600_`` drives 11 pins against the SDC's fanout limit of 8
in every mode and corner::

    FAIL  electrical   25 of 37 items passed, 190 s
            fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_8_7__f__00600_/X 11 (at most 8)
    SIGNOFF FAIL cru_chip-eco (not signed off): 28 passed; failed: electrical; open: routing

Its recorded figures, which stand for that layout alone: setup +0.304 ns and
hold +0.060 ns worst over every mode and corner, 676,250 um2 of standard cells
(628,552 at release 1.8), 34,553 cells in the ECO's reference synthesis, 76.2
mW at the stress workload. The run was stopped in the own checks, since the
fanout needs another tree. Trials 6 to 8 kept the fanout and lost the tree; trial
9, with a small buffer for the leaves that do not fit, keeps both, and the
flow stays at it.

Trial 9's layout then went through ``make signoff SIGNOFF_ARGS=--record`` at
commit 4fa2ea3, in the working checkout whose layout stages had been built
there from the same files, not from a clean checkout, with the own checks
started beside the sign-off run. Sign-off ended SIGNOFF OPEN with 29 checks passed, lock and frozen among
them, and only the routing tool item open, with setup +0.358 ns and hold
+0.068 ns worst over every mode and corner, 676,254 um2 of standard cells,
34,553 cells in the ECO's reference synthesis and 76.2 mW at the stress
workload (its ``runs/signoff.csv`` rows were not kept, since nothing is
released). The own checks of the final
layout:

* passed: ``final-check`` (placement, keep-out, wire layers, pads, macros,
  TopMetal2 spacing), ``final-keepout``, ``final-pinout``, ``final-scan-sim``
  (16 chains, 5,556 cells, as in the committed definition), ``final-gate``
  (BIST through the TAP and power-up), ``final-hold-area``,
  ``final-pad-slew``, ``final-clock-tree``, ``final-test-power``,
  ``final-fill-timing``, ``handoff-check``, ``final-ir`` (VDD 0.656% and VSS
  0.855% at 1.25 times the stress workload's power, limit 2%) and
  ``final-em``, the last two run once sign-off had written its power figure
* failed: ``final-scan-check``, since chain 7 is 1.31 times as long as a
  nearest-neighbour order of its flops against at most 1.3 (the chains are
  stitched after the first global placement, and the repairs moved their
  flops); ``final-timed``, since the BIST and power-up runs with the layout's
  delays at the slow corner, without on-chip variation, report setup
  violations (shift and capture pass at both corners, BIST and power-up at
  the fast corner)::

      66516     u_core.u_gather.u_grid_bank_6.dout_q[13]  $setup  limit 518 ps  short by 7 ps
      24639879  u_core.u_link_tx.lout_z[3]               $setup  limit 342 ps  short by 60 ps
      24639918  u_core.u_in_fifo.write_pointer[6]        $setup  limit 337 ps  short by 82 ps

  The first comes 67 ns after the start, while the chip is still in reset,
  and the other two 24.64 us into the run, during the memory test. Their
  cause is in Layout with 2-opt chains and clock nets on Metal4 and
  Metal5, below: all three are checks of scan data pins.

* not finished: ``final-ssn`` and ``final-atpg`` were stopped before they
  finished, so the committed pattern report of this netlist has not yet been
  compared with a fresh run by ``make final-atpg``, nor replayed.

So that one-lane layout was not released: the scan chain order and the timed
BIST and power-up runs were open (Layout with 2-opt chains and clock nets on
Metal4 and Metal5, below).



The two-lane part met its tree targets in one trial and its global routing in
none. At its release settings the first trial missed the transmitter group's
skew (0.175 ns against 0.15), set by two lockup latches at 1.617 and 1.623 ns
against registers from 1.787 ns. With the latch leaves moved the trees met
every target, and global routing left two gcell edges over at (972, 1346) um,
in the gather column at the mouth of the channel between banks 4 and 6, where
the crossbar's cells for the west banks pile up against the column's edge
(Metal2 capacity 12 against 14 wires, Metal4 15 against 16, with free tracks
at each). Releases 1.1 to 1.4 had the same gcell one track over before Metal2
kept 0.35 back. Keeping 0.25 or 0.20 back left one edge over (14 against 15).
Twenty micrometres of soft blockage in front of each channel exit moved the
placement, and the trees then missed again, each time by lockup latches or
by ``clk_core``'s latency, which the timing-driven builder spends (the latest
registers sit behind a clock gate of the interpolator). Built without looking
at the data paths (``-no_timing``) ``clk_core`` reached 2.059 ns, as in the
area recovery. None of these settings closed both the trees and the routing,
so none was kept: the two-lane part stays at its release settings, with the
lockup latches moved as at one lane.

.. list-table:: two lanes
   :header-rows: 1

   * - trial
     - change
     - clock tree stage
     - global routing
   * - 1
     - mended RTL before the review, release settings
     - transmitter skew 0.175 ns against 0.15 (two lockup latches 0.17 ns early)
     - not reached
   * - 2
     - ``-no_timing``
     - ``clk_core`` registers up to 2.059 ns against 2.00
     - not reached
   * - 3
     - latches onto the register's clock net, any clock, 0.10 ns
     - ``clk_core`` registers up to 2.001 ns, skew 0.306 ns against 0.25
     - not reached
   * - 4
     - latch leaves beside the register's leaf, before the ``lout_clk`` leaf
     - the ``lout_clk`` leaf found no room on the transmitter's branch
     - not reached
   * - 5
     - latch leaves moved after the ``lout_clk`` leaf, ``clk_link`` only
     - every target met
     - Metal2 12 against 14, Metal4 15 against 16 at (972, 1346) um
   * - 6
     - Metal2 0.25, Metal4 none held back
     - as 5
     - one edge 14 against 15
   * - 7
     - Metal2 0.20
     - as 5
     - one edge 14 against 15
   * - 8
     - 20 um soft blockage at each channel exit
     - ``clk_link`` 0.217 ns between the groups, receiver 0.159 ns
     - not reached
   * - 9
     - as 8, the review's mend, latch leaves at 0.02 ns
     - ``clk_core`` registers up to 2.036 ns, skew 0.251 ns; memories 0.042 ns before the registers at the fast corner
     - not reached
   * - 10
     - as 9, memories 0.65 ns early
     - ``clk_core`` registers up to 1.038 ns against 1.00 at the fast corner
     - not reached

Layout with 2-opt chains and clock nets on Metal4 and Metal5
------------------------------------------------------------

The two own checks that failed on the one-lane layout above had these
causes:

* Scan chain order. The chains are stitched by nearest neighbour on the first
  global placement, and the repairs move the flops, so chain 7 came to 1.305
  times a nearest-neighbour order of its flops in the final layout. The stitch
  now shortens each nearest-neighbour order by 2-opt: a run of the chain is
  reversed wherever that shortens it, with the clock-change penalty in each
  step's cost, and the scan input stays first (``flow/scan/scan_stitch.tcl``).
  It takes 4 to 7 passes and 9 to 15% off each chain.
* Timed memory test and power-up. The three rows are setup checks of the scan
  data pin (SCD) of flops whose scan data comes from a lockup latch: their
  limits, 518, 342 and 337 ps, are the SCD pins' in the SDF. Each latch is
  clocked by the chain's other clock, so in function its output moves at that
  clock's edges anywhere in the flop's cycle. The kit's model checks SCD
  against the clock whether or not the scan enable selects it, and with the
  enable low the flop's mux does not pass it. The functional runs now read an
  SDF without the SCD checks of the flops that lockup latches feed
  (``tests/timed/sdf_prepare.py --function``; 11 flops at one lane, 7 at
  two), which refuses a netlist without lockup latches and an SDF without a
  fed flop's SCD checks. Shift and capture keep every check. On the final
  one-lane layout below, the memory test at the slow corner also passes with
  every SCD check kept.

The new stitch moves every later stage, so both parts were laid out again,
with 8 threads, each trial from the stage that it changed:

.. list-table:: trials with the 2-opt chains; slow corner, tree stage on placement parasitics unless it says otherwise
   :header-rows: 1

   * - trial
     - change
     - one lane
     - two lanes
   * - 10
     - the 2-opt stitch with the release's tree settings
     - ``clk_link`` 2.039 to 2.186 ns against 2.00: the builder pads the
       transmitter's branch with about 0.9 ns of single buffers to match the
       receiver's, which runs from the ``lin_clk`` pad by way of the tree's
       middle
     - ``clk_core`` registers 1.908 to 2.027 ns against 2.00 (1.048 ns at the
       fast corner against 1.00)
   * - 11
     - one lane: the two-lane part's link trunk; two lanes: the memories
       0.55 ns early, leaf cells ``sg13g2_buf_8``, tree cells at most 400 um
       apart, or no useful skew, one at a time
     - every target met; extracted, the transmitter 1.406 to 1.448 ns and the
       receiver 1.593 to 1.735 ns, 0.329 ns between the groups against 0.20,
       and the FIFO's write clock +0.061 ns against +0.05
     - ``clk_core`` registers up to 2.030, 2.072, 2.599 and 2.027 ns
   * - 12
     - clock nets above the leaves routed on Metal4 and Metal5 and priced
       there by every estimate (``flow/cts/clock_layers.tcl``)
     - every target met, ``clk_core`` 1.603 to 1.786 ns; extracted, the
       receiver's skew 0.156 ns against 0.15, set by two lockup latches on
       leaves of their own 0.054 and 0.037 ns before their registers
     - every target met, ``clk_core`` 1.639 to 1.802 ns; global routing
       without overflow; extracted, every target met
   * - 13
     - a ``clk_link`` lockup latch more than 0.02 ns before its register
       clocked from that register's own clock net where the net has room
       (``flow/cts/lockup_leaves.tcl``)
     - three latches joined; extracted, the transmitter 1.400 to 1.432 ns and
       the receiver 1.501 to 1.613 ns, 0.213 ns between the groups
     - one latch joined; extracted, every target met in every mode and
       corner
   * - 14
     - one lane: the receiver matched 0.10 ns before the transmitter
       (``LINK_MATCH_RX_EARLY``, ``flow/parts.mk``)
     - the match took one chain stage out; every target met at the tree
       stage and, extracted, in every mode and corner
     - as 13

Trial 12's cause was read on trial 10's two-lane tree: reported with the
upper clock nets priced on Metal4 and Metal5 rather than on the signal
layers' mix (Metal2 is about four times as resistive), the same tree read 1.804 to
1.931 ns in place of 1.908 to 2.027 ns, and trial 11's one-lane trunk of four
``sg13g2_buf_16`` over 2,570 um came about 0.2 ns earlier once extracted than
at the tree stage. With the setting the builder builds both parts' trees
about 0.2 ns shallower (``clk_core`` at one lane 1.805 to 1.987 ns in trial 11,
1.603 to 1.786 ns now), and the two-lane part's gcells at (972, 1346) um no
longer overflow: its global routing ends without overflow at the release's
Metal2 and Metal4 shares. Trial 14's aim comes from trial 13's figures: the
match had brought the groups to 0.017 ns on the mean at the tree stage, and
the routed layout put the transmitter 0.14 ns earlier against the receiver.
Routing the clock net to the ``lout_clk`` pad as a clock net made the tree
check miss the pad's port, which it found only through signal nets; it now
finds it through a clock net too.

The kept layouts (trial 14 at one lane, trial 13 at two), from the working
checkout of commit e0d3e28, whose layout stages were built there from the same
files:

.. list-table:: final layouts, extracted, slow corner, func mode (``make final-clock-tree``, ``make final-scan-check``, ``signoff run --only slack,electrical,clocks``)
   :header-rows: 1

   * - figure
     - ``cru_chip``
     - ``cru_chip_dual``
   * - ``clk_core`` registers, memories
     - 1.576 to 1.767 ns, 1.125 to 1.179 ns
     - 1.575 to 1.794 ns, 1.169 to 1.286 ns
   * - ``clk_link`` transmitter, receiver, between the groups
     - 1.400 to 1.435 ns, 1.404 to 1.518 ns, 0.117 ns
     - 1.499 to 1.504 ns, 1.492 to 1.603 ns, 0.104 ns
   * - clock tree targets, 4 modes at 3 corners
     - all met
     - all met
   * - scan chains
     - 16 of 344 to 350 flops, 11 lockup latches, 0.84 to 1.03 of a
       nearest-neighbour order
     - 16 of 394 to 395 flops, 7 lockup latches, 0.88 to 0.96
   * - sign-off's slack, electrical and clocks checks
     - pass, setup +0.340 ns, hold +0.079 ns
     - pass, setup +0.248 ns, hold +0.095 ns
   * - timed runs (``make final-timed``), 8 runs and the bad inputs
     - pass, every bad input refused
     - pass, every bad input refused
   * - stuck-at patterns (``make FLOW_VARIANT=eco atpg-report``)
     - 1,863, 26.21 ms, test coverage 98.58% (fault coverage 89.58%)
     - 2,337, 37.08 ms, test coverage 98.49% (fault coverage 91.23%)

Release 1.9
~~~~~~~~~~~

Both parts went to ``make signoff SIGNOFF_ARGS=--record`` from one clean clone
of commit e0d3e28, with the locked originals beside it, an empty home folder
and 8 threads; the two-lane layout was built beside the one-lane sign-off, and
its sign-off started once the one-lane verdict was written. The clean build
gave the working checkout's layouts: the same cell area, utilization, clock
tree figures and slack.

* ``cru_chip``: SIGNOFF OPEN, 29 checks passed (lock and frozen among them),
  only the routing tool item open; every own check passed and ``make
  signoff`` exited 0 after 200 minutes. Setup +0.340 ns, hold +0.079 ns, 75.98
  mW, 34,553 cells in the ECO's reference synthesis; ``make final-atpg``'s
  report equal to the committed one, capture cycle 58.6 mW.
* ``cru_chip_dual``, first run: sign-off's rtl check failed on 16 registers,
  the resampler's issue window count and history, whose next states differ
  from the RTL's register by register (16 of 6,479). At two lanes the window's
  history is one bit a cycle, and synthesis at the part's effort uses that the
  count is the history's sum, which holds from reset on; the one-lane part's
  rtl check follows its two-bit history. The sequential equivalence of the
  placed two-lane netlist with the RTL (``make ci-equiv``, eqcheck) passed in
  the landing checks of commit e0d3e28, and sign-off's equiv check proves the
  final netlist equal to the synthesized one, so the registers were listed
  under [[retimed]] beside the resampler's word-order queue (commit 6ef6396,
  a change of the sign-off configuration alone). The run was stopped in its
  DRC check, before its own checks.
* ``cru_chip_dual``, second run: ``signoff run signoff/cru_chip_dual_eco.toml
  --record`` in the same clone brought up to commit 6ef6396, on the layout
  built there at e0d3e28, with the own checks run beside it and
  ``final-ir`` and ``final-em`` after it: SIGNOFF OPEN, 29 checks passed, only
  the routing tool item open; setup +0.248 ns, hold +0.095 ns, 108.57 mW,
  45,807 cells in the ECO's reference synthesis. The own checks passed as far
  as they ran (final-check to ``final-timed``, ``final-ir``: VDD 1.402%, VSS
  0.743%, ``final-em``: 52.2% of a limit); ``final-ssn`` and ``final-atpg`` were
  stopped unfinished so that the runs ended within the session.
* ``cru_chip_dual``, the two stopped checks: ``make PART=cru_chip_dual
  FLOW_VARIANT=eco -k final-ssn final-atpg THREADS=8`` in the same clone, on
  the same layout, exit 0 after 78 minutes. The output link's 70 decks and
  the input pads' 462 decks gave the committed tables; the generator's report
  equalled the committed one (2,337 patterns, test coverage 98.49%), the
  replay of all patterns compared 14,188,452 bits with none wrong, the fault
  sample and the bad inputs passed, and the first 8 patterns passed with the
  layout's delays at both corners. The busiest capture (pattern 342, 1,939 of
  6,308 scan flops change) averages 64.6 mW (VDD 32.5 mA, IOVDD 7.8 mA), with
  0.684% and 0.473% of IR drop at 1.25 times and 29.4% of a current limit;
  the shift with the patterns' own fill 21.8 mW, 0.296% and 0.172%.
* ``cru_chip_dual``, whole release again from a clean clone of commit 266e653
  (``make PART=cru_chip_dual signoff SIGNOFF_ARGS=--record``): the same layout
  and figures, SIGNOFF OPEN with only the routing tool item open, exit 0 with
  every own check passing after 203 minutes (run record Releases).

Not covered
-----------

* Trial 14's aim of 0.10 ns for the one-lane link match is fitted to one
  layout's difference between placement parasitics and extraction; another
  placement may need another aim, which the tree check would show.
* The lockup latch message of ``flow/cts/lockup_leaves.tcl`` counts the
  latches' tie cells with them (14 at one lane, 12 at two, for 11 and 7
  latches).
* ``make FLOW_VARIANT=eco equiv-release`` proves release 1.0's RTL with the
  ECO's patch equal to the one-lane ECO's netlist. The mended RTL differs from
  release 1.0's, so the target runs only at commit cd9fded.
* Sign-off's mutant check leaves four survivors at one lane and two at two
  lanes that no check at the pins can catch: a redundant term of the slot
  logic, the transmitter's frame flag of its fourth slot (every profile is
  256 words, so only a scan load sets it), the scan enable's clock gates, and
  the interpolator's tag behind its valid flag.
* The profile-cycle bound of the Interface manual, Throughput, with its
  resampler cycles, rests on simulation of the cases listed there, not on a
  proof.
* With ``lin_clk`` stopped, a RUN = 0 write does not close an open profile
  until the clock runs (Integration Notes, Clocks).
* A restart after RUN = 0 waits until the beats taken before it have been
  issued, which behind a busy output can take tens of microseconds.
* The 16 profile slots cost about 2,500 cells at one lane; a store of start
  times would cost less.
* With two lanes, sparse profiles whose lane 1 runs more than four words
  ahead of lane 0, or whose window moves five words twice in a row, lose
  about a cycle a beat in the resampler.
