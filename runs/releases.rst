Releases
========

Each release is built by ``make signoff`` from a clean checkout, and only
SIGNOFF PASS would sign a part off. No release so far is signed off: each
ended SIGNOFF OPEN with one item open, sign-off's routing check counting the
65 signal ports, each drawn as its bond pad on TopMetal2, as nets above
Metal5 (``signoff/pending``, reason "tool:"; ``make final-check`` stands in).
The figures of the newest release stand in the README; the older ones are
superseded where a later release says so.

.. list-table::
   :header-rows: 1
   :widths: 8 16 14 62

   * - release
     - parts
     - commit
     - result
   * - 1.0
     - ``cru_chip``
     - 2cd8722
     - SIGNOFF OPEN, 27 passed, routing open (tool)
   * - 1.1
     - ``cru_chip_dual`` (and ``cru_chip`` rebuilt)
     - cfaf29b
     - both SIGNOFF OPEN, 27 passed, routing open (tool)
   * - 1.2
     - both
     - 2c99a8c
     - both SIGNOFF OPEN, 27 passed, routing open (tool); power over the
       stress window, test-mode power
   * - 1.3
     - both
     - 25ecddb
     - both SIGNOFF OPEN, 28 passed with the lock check, routing open (tool)
   * - 1.4
     - both
     - 0a86c1d
     - both SIGNOFF OPEN, 28 passed with the lock check, routing open (tool);
       the one-lane part's new layout at 54.2%

Release 1.0
-----------

``cru_chip`` as built by ``make signoff`` from a clean checkout of commit
2cd8722 (run record Release 1.0): SIGNOFF OPEN, 27 checks passed, and one item
open, the sign-off tool's count of the bond pads as wires above Metal5. Every
own check of the final layout passed. Utilization of the core less the
keep-out: 53.9% placed and 54.7% routed, over the specification's 53%.

Release 1.1
-----------

``cru_chip_dual`` as built by ``make signoff PART=cru_chip_dual
SIGNOFF_ARGS=--record`` from a clean checkout of commit cfaf29b with an empty
home folder, followed by ``make signoff`` for ``cru_chip`` on the same
checkout. The two-lane run took 49 minutes at 8 threads and ended SIGNOFF
OPEN: 27 checks passed and the same tool item open as release 1.0's (the lock
check, which the working tree passed then, has no locked originals to compare
on such a checkout and is not applicable there). ``make signoff`` exited 0
with every own check of the final layout passing, and its 14 recorded figures
equal those of the closing run on commit 4a9a661. The one-lane run on the same
checkout (36 minutes) ended as release 1.0's did, SIGNOFF OPEN with the same
item open and every own check passing, and recorded the same setup and hold
slack, cells, cell area, die and core area, endpoints and wire length
(2,179,210 um) as release 1.0; only the power read 55.22 mW against 55.24 mW,
as in the earlier rebuild of c3ba530. Power takes its activity from the
bench's workload run, and the bench had changed since 2cd8722 for the two lane
counts; the cause of the 0.03% was not traced further. ``make equiv-release``
proved the one-lane placed netlist of this checkout equivalent to 2cd8722's
RTL.

What changed: the two-lane part, from the same RTL with ``LANES = 2``, in its
own 2,505 um outline, with the scripted top of its ``clk_link`` tree and a
second pass of small Metal1 and Metal2 fill squares (run records Two-lane trial
and Two-lane closure).

Release 1.2
-----------

Both parts as built from one clean checkout of commit 2c99a8c with an empty
home folder and 8 threads, by ``make signoff SIGNOFF_ARGS=--record`` (42
minutes) and then ``make signoff PART=cru_chip_dual SIGNOFF_ARGS=--record`` (47
minutes). It measures power over the stress workload's steady stream of
profiles instead of the whole workload run, and adds the power, IR drop and
current density of BIST and scan shift (run record Stress and test-mode
power). No layout changed: each part's routed database rebuilt to release
1.1's content, and both runs ended SIGNOFF OPEN with 27 checks passed, only the
tool item open and the lock check not applicable, every own check passing and
every recorded figure but the power equal to releases 1.0 and 1.1. The power,
IR drop and current density of releases 1.0 and 1.1 are superseded. ``make
equiv-release`` on the same checkout proved the one-lane placed netlist
EQUIVALENT to 2cd8722's RTL.

Release 1.3
-----------

Both parts as built the same way from one clean checkout of commit 25ecddb,
with the locked originals beside it so that the lock check runs: ``make signoff
SIGNOFF_ARGS=--record`` (37 minutes) and ``make signoff PART=cru_chip_dual
SIGNOFF_ARGS=--record`` (46 minutes). The testbench is back to its locked text
and the stress window stands in each part's sign-off configuration (run record
Stress and test-mode power). Both runs ended SIGNOFF OPEN with 28 checks
passed, the lock check among them, and only the tool item open; both exited 0
with every own check passing. The routed databases have release 1.2's content
hashes, and every figure equals release 1.2's; the two window figures that the
bench printed are no longer sign-off figures, so ``runs/signoff.csv`` lost
those two rows. ``make equiv-release`` on the same checkout: EQUIVALENT.

Release 1.3's figures of ``cru_chip``, superseded by release 1.4's new
layout (the two-lane part's figures stand in the README):

.. list-table::
   :header-rows: 1

   * - figure
     - ``cru_chip``, release 1.3
   * - cells in synthesis (sign-off size check)
     - 31,841
   * - utilization of the core less the keep-out (``make final-check``)
     - 54.7% routed, 641,871 um2 of standard cells (53.9% placed); sign-off
       reads 52.9% of the whole core
   * - setup / hold, worst over every mode and corner
     - +0.735 / +0.083 ns
   * - clock trees, slow corner
     - ``clk_core`` 1.47 to 1.69 ns, memories 0.30 to 0.39 ns early;
       ``clk_link`` 1.36 to 1.48 ns; ``clk_tck`` 1.16 to 1.20 ns
   * - hold buffers
     - 278, 0.46%
   * - scan chains
     - 16 of 324 to 325 flops, 9 lockup latches
   * - static IR drop at 1.25 times, stress workload
     - VDD 0.715%, VSS 0.721% (100.6 mW on the core grid); sign-off 0.272% at
       1.0 times
   * - static IR drop at 1.25 times, BIST and scan shift
     - BIST VDD 0.717%, VSS 0.631%; shift 0.235%, 0.289%
   * - current density, worst share of a limit
     - 51.6% (a TopVia2 cut, BIST); stress workload 38.7%
   * - setup and hold with the metal fill extracted
     - +0.887 ns, +0.102 ns
   * - power, stress window
     - 80.468 mW (I/O cells 29.19, memories 6.3), VDD 42.7 mA
   * - power in the test modes
     - BIST 98.84 mW, VDD 69.1 mA; scan shift 27.57 mW

Since 2cd8722 the RTL has gained the part selection and the two-lane part's
``LANES = 2`` branches; without the two-lane define it elaborates as before.
The two-lane RTL is frozen with its outline.

Release 1.4
-----------

Both parts as built from one clean checkout of commit 0a86c1d with the locked
originals beside it, an empty home folder and 8 threads: ``make signoff
SIGNOFF_ARGS=--record`` (41 minutes) and ``make signoff PART=cru_chip_dual
SIGNOFF_ARGS=--record`` (48 minutes), then ``make equiv-release``.

What changed: the one-lane part's area recovery (run record Area recovery).
Synthesis at high effort, the layout's corrected view of timing, slew repaired
to the specification's 2.0 ns, spare setup slack given back for area, trees
built without timing with the two-lane part's early clocks for the memories,
and less of Metal2 and Metal4 held back in global routing. The RTL, outline,
pad ring, power grid and fill are those of release 1.0. The two-lane part keeps
release 1.3's flow; every setting of the recovery stands for the one-lane part
alone in ``flow/parts.mk``.

Results:

* ``cru_chip``: SIGNOFF OPEN, 28 checks passed (the lock among them), only the
  routing tool item open; ``make signoff`` exited 0 with every own check
  passing. Routed utilization 54.2% (628,552 um2 of standard cells, against
  641,871), placed 53.6%; setup +0.080 ns and hold +0.085 ns worst over every
  mode and corner; power 79.748 mW at the stress window (80.468); sign-off IR
  drop 0.280%, ``make final-ir`` VDD 0.695% and VSS 0.698%; BIST 98.3 mW,
  scan shift 27.8 mW; current density at most 51.3% of a limit; 273 hold
  buffers, 0.51%; 16 chains of 322 to 327 flops with 13 lockup latches.
  ``runs/signoff.csv`` holds the new figures.
* ``cru_chip_dual``: SIGNOFF OPEN, 28 checks passed, only the routing tool
  item open; exit 0 with every own check passing. Its databases from
  synthesis to the routed layout have release 1.3's content hashes under the
  new scripts, and every recorded figure equals release 1.3's (52.8%, setup
  +0.832 ns, hold +0.086 ns, 116.44 mW).
* ``make equiv-release``: EQUIVALENT; the one-lane placed netlist, now
  synthesized at high effort, against release 1.0's RTL.

The one-lane part stays over its 53% utilization target
(``signoff/pending``); the outline that 53% would need is ruled out because
the outline was fixed at RTL freeze, which the locked die-area limit records
(Specification, Floorplan). Only SIGNOFF PASS is signed off, so neither
part is signed off.

Release 1.5
-----------

Both parts as built from one clean checkout of commit e4ec00d with the locked
originals beside it, an empty home folder and 8 threads: ``make signoff
SIGNOFF_ARGS=--record`` (36 minutes) and ``make signoff PART=cru_chip_dual
SIGNOFF_ARGS=--record`` (44 minutes), then ``make equiv-release``.

What changed: the production tests run on both parts' final netlists with the
layout's delays at the slow and fast corners (``make final-timed``, now part
of ``make signoff``; run record Timed test simulation): scan shift with the
tester's waveforms, a new scan capture test at 50 MHz, BIST through the TAP
from the SVF file, and power-up with ``rst_n`` alone, each seen to fail on a
bad input. Three faults of the benches were fixed, none of the layout. The
RTL, constraints and layout scripts are release 1.4's.

Results:

* ``cru_chip``: SIGNOFF OPEN, 28 checks passed (the lock among them), only the
  routing tool item open; ``make signoff`` exited 0 with every own check
  passing, the 8 timed runs and 4 bad inputs among them. Its databases from
  synthesis to the final layout, netlist and extraction have release 1.4's
  content hashes; the final GDS holds the same 1,579,161 elements in another
  order, since the fill's threads write in their own order. ``runs/signoff.csv``
  is unchanged. The scan shift's power reads 27.820 mW against 27.817 mW,
  from the shift bench's new input timing.
* ``cru_chip_dual``: SIGNOFF OPEN, 28 checks passed, only the routing tool
  item open; exit 0 with every own check passing, the timed runs among them.
  Its databases to the final layout have the content hashes of releases 1.1
  to 1.4, and its GDS the same 1,845,459 elements in another order.
  ``runs/signoff.csv`` is unchanged. Scan shift 30.676 mW against 30.673 mW,
  its VSS drop 0.241% against 0.240%.
* ``make equiv-release``: EQUIVALENT, as in release 1.4.

Only SIGNOFF PASS is signed off, so neither part is signed off.

Release 1.6
-----------

Both parts as built from one clean checkout of commit d6c61e1 with the locked
originals beside it, an empty home folder and 8 threads: ``make signoff
SIGNOFF_ARGS=--record`` (57 minutes) and ``make signoff PART=cru_chip_dual
SIGNOFF_ARGS=--record`` (64 minutes), then ``make FLOW_VARIANT=eco
equiv-release``, which needed two fixes of its own rule (commits 37220a3 and
0384654: the release's placed netlist is now written first, and a failed
run leaves no empty netlist behind) and was run on the same checkout with
them.

What changed (run record Output switching noise): a circuit simulation of the
output link's switching noise, from which the link's 19 output pads take the
kit's 16 mA cell in place of the 30 mA cell, applied as an ECO on each part's
routed database of release 1.5 (the flow variant ``eco``, ``make signoff``
runs sign-off and every own check on it). The ECO's constraints raise the
board-facing slew limit from 2.0 ns to 3.0 ns for the 16 mA cells' edge. The
timed shift has bad inputs for hold at the weakest clock crossing (run record
Timed test simulation). Release 1.5's RTL, constraints and scripts are
unchanged.

Results:

* ``cru_chip``: SIGNOFF OPEN, 29 checks passed (lock and frozen among them),
  only the routing tool item open; ``make signoff`` exited 0 with every own
  check passing, the 8 timed runs, 5 bad inputs, the recorded run with a
  lockup latch bypassed and the circuit simulation
  among them. Frozen: 19 cells resized, none added, removed or moved, no net
  rerouted. The layout under the ECO has release 1.5's databases, so timing,
  area, clock trees, scan and fill repeat release 1.4's figures. Power at the
  stress workload 73.389 mW against 79.748 mW (I/O cells 22.8 mW against
  29.1 mW), BIST 94.9 mW, scan shift 24.9 mW; static IR drop at 1.25 times
  VDD 0.639% and VSS 0.642% at the workload, worst current 49.5% of a limit
  (a TopVia2 cut, BIST). The ECO's reference synthesis reads its constraints
  and has 31,138 cells against 31,084. ``runs/signoff.csv`` has rows for
  ``cru_chip-eco``.
* ``cru_chip_dual``: SIGNOFF OPEN, 29 checks passed, only the routing tool
  item open; exit 0 with every own check passing. Frozen: 19 cells resized,
  nothing else. Power at the stress workload 106.3 mW against 116.4 mW (I/O
  cells 36.3 mW against 46.5 mW), BIST 98.8 mW, scan shift 27.7 mW; static
  IR drop at 1.25 times VDD 1.335% and VSS 0.741% at the workload, worst
  current 51.3% of a limit (a TopVia2 cut, stress workload). Reference
  synthesis 43,613 cells against 43,567. ``runs/signoff.csv`` has rows for
  ``cru_chip_dual-eco``.
* ``make FLOW_VARIANT=eco equiv-release``: EQUIVALENT, the placed netlist
  with the 19 pads swapped against release 1.0's RTL with the ECO's patch.

Only SIGNOFF PASS is signed off, so neither part is signed off.

Release 1.7
-----------

Both parts as built from one clean checkout of commit a4f5c35 with the locked
originals beside it, an empty home folder and 8 threads (the input pads'
circuit simulation on 15 processes): ``make signoff SIGNOFF_ARGS=--record``
(69 minutes) and ``make signoff PART=cru_chip_dual SIGNOFF_ARGS=--record``
(90 minutes), then ``make FLOW_VARIANT=eco equiv-release``.

What changed (run record Input pads under the link's bounce): a circuit
simulation of every input pad under the output link's bounce, with the south
outputs switching in the same instant, whose figures give the board its
requirements (ties of at most 22 kohm, 50 ohm drivers, ``lin_clk``'s duty
cycle, the clock sources' jitter) and the specification its bars; ``make
final-ssn`` repeats it on each part's built layout. The ECO's RTL patch puts
the link's pad module in a file of its own, and two statements are
corrected (the output pads' exception reason and the ECO constraint patch's
comment). No layout changes: the ECO is release 1.6's.

Results:

* ``cru_chip``: SIGNOFF OPEN, 29 checks passed (lock and frozen among them),
  only the routing tool item open; ``make signoff`` exited 0 with every own
  check passing, ``make final-ssn`` with both simulations among them (the
  built layout's pinout equal to the committed one, and both committed
  reports repeated). Every figure that sign-off records equals release 1.6's
  (``runs/signoff.csv`` unchanged by ``--record``): setup +0.080 ns, hold
  +0.085 ns, 73.389 mW at the stress workload, 31,138 cells in the ECO's
  reference synthesis.
* ``cru_chip_dual``: SIGNOFF OPEN, 29 checks passed, only the routing tool
  item open; exit 0 with every own check passing, ``make final-ssn`` among
  them. Every recorded figure equals release 1.6's: setup +0.832 ns, hold
  +0.086 ns, 106.3 mW, 43,613 cells in the ECO's reference synthesis.
* ``make FLOW_VARIANT=eco equiv-release``: EQUIVALENT, the placed netlist
  with the 19 pads swapped against release 1.0's RTL with the ECO's patch,
  which now adds ``rtl/cru_pad_out_link.sv``.

Only SIGNOFF PASS is signed off, so neither part is signed off.

Release 1.8
-----------

Both parts as built from one clean checkout of commit 0cb908c with the locked
originals beside it, an empty home folder and 8 threads: ``make signoff
SIGNOFF_ARGS=--record`` (94 minutes) and ``make signoff PART=cru_chip_dual
SIGNOFF_ARGS=--record`` (117 minutes), then ``make FLOW_VARIANT=eco
equiv-release``.

What changed (run record Stuck-at scan patterns): the tester's stuck-at scan
patterns, written by the project's pattern generator from each part's final
netlist, with their report, and ``make final-atpg`` in ``make signoff``: the
generator's report against its committed copy and the specification's 95%
coverage bar, the replay of every pattern read back from the STIL file, the
fault sample in the simulator, the bad inputs, 8 patterns with the layout's
delays at each corner and the capture power. ``make handoff`` now carries the
STIL file, and ``make handoff-check`` reads it back. No layout changes: the
ECO is release 1.6's.

Results:

* ``cru_chip``: SIGNOFF OPEN, 29 checks passed (lock and frozen among them),
  only the routing tool item open; ``make signoff`` exited 0 with every own
  check passing. ``make final-atpg``: the report equal to the committed one
  (1,503 patterns, test coverage 98.49%), every pattern replayed without a
  mismatch, 235 sampled faults with none wrong and 3 listed low, every bad
  input refused, 8 timed patterns passing at both corners, capture power
  49.4 mW with 0.440% IR drop at 1.25 times. Every figure that sign-off
  records equals release 1.7's (``runs/signoff.csv`` unchanged by
  ``--record``).
* ``cru_chip_dual``: SIGNOFF OPEN, 29 checks passed, only the routing tool
  item open; exit 0 with every own check passing. ``make final-atpg``: the
  report equal to the committed one (2,184 patterns, test coverage 98.31%),
  every pattern replayed without a mismatch, 235 sampled faults with none wrong
  and 3 listed low, every bad input refused, 8 timed patterns passing at
  both corners, capture power 56.8 mW with 0.677% IR drop at 1.25
  times. Every recorded figure equals release 1.7's.
* ``make FLOW_VARIANT=eco equiv-release``: EQUIVALENT, the placed netlist
  with the 19 pads swapped against release 1.0's RTL with the ECO's patch.

Only SIGNOFF PASS is signed off, so neither part is signed off.


After release 1.8
-----------------

The RTL was mended for five faults seen at the pins and two found by the
review of the mend (run record Design bugs at the pins), so release 1.8's
layouts are of an RTL that has those faults. ``make signoff
SIGNOFF_ARGS=--record`` of the one-lane part from a clean clone of commit
ffecb88 (empty home folder, the locked originals beside it, 8 threads) ended
SIGNOFF FAIL with 28 checks passed: one clock branch drives 11 pins against
the fanout limit of 8, and the routing tool item was open as before. The run
was stopped in the own checks, and its ``runs/signoff.csv`` was not kept. The
two-lane part's layout of the mended RTL did not get through global routing
until release 1.9's flow.

Release 1.9
-----------

Both parts as built from one clean checkout of commit e0d3e28 with the locked
originals beside it, an empty home folder and 8 threads: ``make signoff
SIGNOFF_ARGS=--record`` (200 minutes), and ``make signoff PART=cru_chip_dual
SIGNOFF_ARGS=--record`` (run twice, below), the two-lane layout built beside
the one-lane sign-off and its sign-off started once the one-lane verdict was
written. ``make FLOW_VARIANT=eco equiv-release`` was not run: it proves the
ECO's netlist against release 1.0's RTL, which the mend changed.

What changed (run record Design bugs at the pins): the RTL mended for the
faults at the pins, with a bench run for each; the scan chains shortened by
2-opt; the clock nets above the leaves on Metal4 and Metal5, priced there
before routing; the link clock trunk at one lane too, with the receiver
matched 0.10 ns before the transmitter there; lockup latches that come early
clocked from their registers' own clock nets; the timed functional runs
without the scan data checks of the flops that lockup latches feed. Each
part's layout is new, and the ECO is the same master swap of the 19 link
output pads on it.

Results:

* ``cru_chip``: SIGNOFF OPEN, 29 checks passed (lock and frozen among them),
  only the routing tool item open; exit 0 with every own check passing.
* ``cru_chip_dual``: the first run failed sign-off's rtl check on 16
  registers of the resampler's issue window (eqcheck proves them, ``make
  ci-equiv``) and was stopped; after their [[retimed]] entry (commit 6ef6396)
  ``signoff run signoff/cru_chip_dual_eco.toml --record`` on the same layout
  ended SIGNOFF OPEN, 29 passed, only the routing tool item open. Its own
  checks ran beside it and passed but for ``final-ssn`` and ``final-atpg``,
  which were stopped unfinished; ``make PART=cru_chip_dual FLOW_VARIANT=eco
  -k final-ssn final-atpg THREADS=8``, run afterwards in the same clone on
  the same layout, passed (exit 0 after 78 minutes): both pad simulations
  equal to the committed ones, the pattern report equal to the committed one,
  all 2,337 patterns replayed without a mismatch, the fault sample, the bad
  inputs, the first 8 patterns with the layout's delays at both corners, and
  the capture cycle of pattern 342 at 64.6 mW (VDD 32.5 mA, IOVDD 7.8 mA; IR
  drop 0.684% and 0.473% at 1.25 times).
* ``cru_chip_dual``, whole release again: ``make PART=cru_chip_dual signoff
  SIGNOFF_ARGS=--record`` from a clean clone of commit 266e653 (whose flow
  inputs equal e0d3e28's and whose sign-off configuration is 6ef6396's), with
  the locked originals beside it, an empty home folder and 8 threads: the
  same layout (845,762.6 um2 of cells, 2,751,420.66 um of wire, setup +0.248
  ns, hold +0.095 ns, 108.57 mW), SIGNOFF OPEN with 29 checks passed and only
  the routing tool item open, and exit 0 with every own check passing after
  203 minutes, ``final-ssn`` and ``final-atpg`` among them (capture cycle
  64.6 mW again). Its ``--record`` wrote the figures already in
  ``runs/signoff.csv``.
* ``runs/signoff.csv`` holds both runs' recorded figures.

Only SIGNOFF PASS is signed off, so neither part is signed off.
