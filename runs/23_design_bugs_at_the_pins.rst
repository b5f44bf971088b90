Design bugs at the pins
=======================

Five faults of the RTL were seen at the pins of release 1.8, two of them
losing data. Each is mended where it arose and has a run of its own in the
chip testbench, which fails on release 1.8's RTL (commit cd9fded) and passes
on the mended RTL at both lane counts. A review of the mend, which worked
cycle-level cases through it in the simulator, found two more faults in it
(Design review, M1 to M3), mended in the same RTL change. Neither part is
released at the mended RTL yet: the one-lane part's new layout passed every
sign-off check but one fanout item, and the two-lane part's missed its clock
tree or routing targets in every trial (Layout, below). The released layouts
stay release 1.8's, of the RTL before the mend.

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
  and the other two at the end of the memory test, when the data path's
  clocks and clears change over. Their causes are not found yet.

* not finished: ``final-ssn`` and ``final-atpg`` were stopped before they
  finished, so the committed pattern report of this netlist has not yet been
  compared with a fresh run by ``make final-atpg``, nor replayed.

So the one-lane part at the mended RTL is not ready for release either: the
scan chain order and the timed BIST and power-up runs are open.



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

The committed scan chain definitions and the one-lane pattern report are
those of the mended RTL's placements and of trial 9's final netlist (1,852
patterns, 26.1 ms, test coverage 98.56%, fault coverage 89.54%), as the
landing checks and ``make final-atpg`` read them; the tester's files of the
released parts are those of commit cd9fded.

Not covered
-----------

* Neither part is laid out and signed off at the mended RTL (above); the
  released layouts are release 1.8's, which have the five faults.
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
