Stuck-at scan patterns
======================

Until this run the tester had no scan patterns: scan was checked by shifting
through every chain and by four seeded capture patterns, and nobody knew what
fraction of the logic the full scan tests. No pattern generator on this
machine handles a netlist of this size, so the project wrote its own
(``flow/atpg/atpg.cpp``), with the netlist reader ``flow/atpg/netlist_model.py``
and the tester file writer and reader ``flow/atpg/stil.py``. ``make atpg``
runs them on a part's final netlist, the ECO's, and ``make final-atpg`` (in
``make signoff``) adds every check below.

Generator
---------

The netlist is flattened with the typical Liberty's cell functions. The
memories are boundaries, their outputs unknown and their inputs unobserved,
and the pad cells are the chip's pins at their core-side pins. The netlist
that the layout writes holds no fill, decap, tap or antenna cell. Tie cells
are cells like any other: the stuck-at of a tie cell's own value is
``untestable-tied``.

Faults: a stuck-at 0 and a stuck-at 1 on every pin of every standard cell.
Faults are collapsed where they are equivalent by the usual rules, generalised
to complex cells: two faults inside one cell with the same faulty function are
one, and the output fault of a net with exactly one load is that load's input
fault. The report counts both.

The protocol is the Scan hand-off's, unchanged. The generator simulates the
scan-mode entry itself (21 TCK cycles from TRST through Update-IR of
SCAN_MODE) and takes the TAP's 120 flops as they stand after it, 102 of them
unknown. Three steps then follow.

* The chain test (pattern 0, a load of 0011 along every chain, unloaded by the
  next load) is simulated cycle by cycle with the entry, in two phases per
  cycle, 64 faults a run, for every fault that can act in the entry or the
  shift: the faults in the fan-in of the scan pins (SCD, SCE, RESET_B, CLK),
  the lockup latches, the clock gates, the TAP and the scan outputs. Faults
  in the fan-in of a scan enable or of the TAP run on the whole netlist, since
  they can make a flop take its functional input; the others on the shift
  cone alone. A fault is credited where a definite value at an unload strobe
  differs. A fault that leaves a flop holding its power-up value (a clock
  pin, for instance) gives unknown strobes from an unknown start; it is
  credited when it is detected from an all-0 start and from an all-1 start.
* Captures are a combinational frame: the loaded flops and the capture inputs
  are free, the held pins, the TAP's state and the memories' outputs fixed
  (unknown where unknown), and every scan flop's response is its reset, clock
  gate and scan multiplexer around its D input where its clock is pulsed, and
  its held value elsewhere. Random patterns run with fault dropping, 64 a
  word, alternating the capture clock, until a word finds fewer than 16
  faults. PODEM then targets every fault left, first with ``clk`` and then
  with ``lin_clk``, with a limit of 1,000 backtracks. Each cube is extended by
  up to 100 secondary targets at 20 backtracks, the rest of the pattern filled
  at random, and the batches fault simulated. The search runs in 8 slices a
  round, each with its own engine and secondary targets, and the patterns are
  simulated in slice order, so that the result depends on the seed and the
  thread count only. Reverse-order fault simulation then drops every pattern
  that is not the last to detect some fault.
* The search is complete: where no objective or backtrace is left, it branches
  on any free input that can still change the fault's frontier, and it proves
  a fault untestable only by conflicts of the frame's implication. A fault
  whose search ends at the limit is ``aborted``, never untestable.

Fault classes:

.. list-table::
   :header-rows: 1

   * - class
     - meaning
   * - ``detected-capture``
     - a definite difference at an unload or capture strobe of a pattern
   * - ``detected-chain``
     - a definite difference in the chain test's simulation
   * - ``possible``
     - only unknown values at strobes; not credited
   * - ``untestable-tied``
     - the pin holds the stuck value through the whole test: a tie cell, a
       held pin or the TAP's state after the entry
   * - ``untestable-unobservable``
     - no sensitised path to a compared strobe: reaches only memory inputs,
       only the TAP's flops, or is blocked by the capture frame's constants
   * - ``untestable-tap``
     - a TAP flop pin that leaves the entry unchanged; TCK stops after it
   * - ``redundant``
     - the complete search found no test with either capture clock
   * - ``aborted``
     - the search reached its limit
   * - ``unresolved-shift``
     - acts in the shift but is detected neither by the chain test nor in the
       capture frame; its effect through a load is not simulated

Fault coverage is detected over all faults, test coverage detected over all
less the ``untestable-*`` and ``redundant`` ones.

Results
-------

From ``make FLOW_VARIANT=eco final-atpg`` with the files of commit 0cb908c,
run in the build folder of release 1.7's clean checkout, on each part's final
netlist (seed 1, 8 threads). The one-lane run first failed on two faults of
its own targets, the coverage bar's parsing and the IR drop of the shift with
the patterns' fill, which read a constraint file of that name; both were
fixed and those steps run again. The two-lane run's only failure was the
report compare, whose committed copy did not exist yet:

.. list-table::
   :header-rows: 1

   * - figure
     - ``cru_chip``
     - ``cru_chip_dual``
   * - faults, and after collapsing
     - 266,272 and 172,640
     - 359,550 and 229,266
   * - patterns (chain test, ``clk``, ``lin_clk``)
     - 1,503 (1, 1,395, 107)
     - 2,184 (1, 2,078, 105)
   * - test time (entry, loads at 40 ns, captures)
     - 19.8 ms
     - 32.7 ms
   * - unload bits masked
     - 4.85%
     - 4.38%
   * - fault coverage, collapsed
     - 88.98%
     - 90.86%
   * - test coverage, collapsed (bar 95%)
     - 98.49%, met
     - 98.31%, met
   * - generator run
     - about 4 minutes on 8 threads
     - about 7.5 minutes on 8 threads

Collapsed faults by class, one lane:

.. code-block:: text

   class                       collapsed  uncollapsed
   detected-capture               108753       189168
   detected-chain                  44863        48963
   possible                         1301         1574
   untestable-tied                  7844         8785
   untestable-unobservable          6682        12670
   untestable-tap                    434          440
   untestable-latch-open               0            0
   redundant                        1710         2765
   aborted                           938         1698
   unresolved-shift                  115          209

Two lanes:

.. code-block:: text

   class                       collapsed  uncollapsed
   detected-capture               156699       271740
   detected-chain                  51615        56667
   possible                         1289         1507
   untestable-tied                  8681         9586
   untestable-unobservable          6560        12063
   untestable-tap                    432          435
   untestable-latch-open               0            0
   redundant                        1705         3810
   aborted                          2165         3541
   unresolved-shift                  120          201

The two-lane part aborts more than twice as many faults as the one-lane part
at the same limit, nearly all of them in cells whose names give no unit (the
report's first unit row), so the report does not place them.

Where coverage is lost
----------------------

One lane, collapsed faults (the two-lane part's shares are alike, see its
report):

.. list-table::
   :header-rows: 1

   * - cause
     - faults
     - class
     - change that would recover them
   * - logic that only drives the memories' inputs (address, data, enables,
       and the BIST's copies of them)
     - 5,066
     - ``untestable-unobservable``
     - an observation register in scan mode: XOR trees of 8 over the 618
       functional and 686 BIST input nets that no tie cell holds, into 163
       scan flops, about 1,300 cells (4% of the part). Every such net takes
       one more gate input, the 96 bank address nets to the macros first; with
       +0.080 ns of setup slack left at one lane in sign-off, that load and
       the register's own paths need timing closure of their own. A scan-mode
       bypass from each
       memory's data inputs to its read-data flops (about 580 multiplexers on
       the read path) recovers the data inputs only
   * - the TAP: its state after the entry, its data registers and the logic
       that only they observe
     - 2,114 tied, 1,523 unobservable, 434 TAP flop pins
     - ``untestable-*``
     - none in scan: the TAP is exercised by the memory test's SVF file
       (IDCODE, BIST_START, BIST_READ), which is not fault simulated here
   * - tie cells and what they hold (unused memory mask and delay pins, flop
       resets tied high)
     - 5,684
     - ``untestable-tied``
     - none: constants by design
   * - redundant logic found by the search
     - 1,710
     - ``redundant``
     - resynthesis with redundancy removal, which the frozen RTL and netlist
       rule out in this release
   * - unknowns: read data that a memory output reaches, and the unknown TAP
       flops
     - 1,301
     - ``possible``
     - the memory bypass above would make most of the read-data flops
       predictable
   * - search limit
     - 938
     - ``aborted``
     - a higher backtrack limit; 200 to 1,000 moved 58
   * - effects through a load
     - 115
     - ``unresolved-shift``
     - a sequential fault simulation of the pattern set

The largest class that costs coverage is the memories' input logic. Its fix
would recover about 3% of fault coverage, but it adds a load to every address
and data net of the macros, where the one-lane part has 0.080 ns of setup slack
to spare, and about 4% more cells. Both parts meet the 95% bar without it, so
the RTL stays frozen and the change is left to a later design revision, which
can cite these figures.

Checks
------

* Replay (``make atpg-replay``): the patterns are written as STIL, read back
  by ``flow/atpg/stil.py``, required equal to the generator's, and the
  read-back file is replayed on the final netlist in the four-state
  simulator with the testbench ``tests/atpg/tb_scan_patterns.sv`` at the
  hand-off's shift and capture rates. Every unmasked bit must equal the
  expected value; an unknown where a value is expected fails.
* Fault sample (``make atpg-faults``): the generator writes a seeded sample,
  100 faults from each detected class and 5 from each other class, each a
  random member of its collapsed class, so the collapsing is checked as well.
  ``flow/atpg/fault_inject.py`` writes a copy of the netlist in which each
  sampled pin is cut and fed by a selectable stuck value, and the memories'
  read data is driven unknown as the generator takes it. The copy must first
  replay every pattern with no fault active. A detected fault must give a
  mismatch under the pattern the report names; a fault proved untestable or
  redundant must give none under the whole set. A ``possible``, ``aborted``
  or ``unresolved-shift`` fault claims neither; a definite mismatch on one is
  listed as low (the generator credits too little) and does not fail.
* Bad inputs (``make atpg-bad``), each refused: one expected bit inverted in a
  copy of the patterns, a load line one bit short, a sample that calls a
  detected fault undetected and a proved-untestable fault detected (exactly
  these two verdicts wrong), and samples naming a missing instance or pin.
* Timed (``make timed-atpg-slow``, ``timed-atpg-fast``): the first 8 patterns
  with the layout's SDF at each corner, every timing-check violation failing,
  and the same with a 1 ns shift clock, which must fail. At about 3.6 s a
  pattern (4.5 s at two lanes) the whole set would take 1.5 and 2.7 hours a
  corner, so the rest runs untimed.
* Coverage (``make atpg-coverage``): test coverage against the
  specification's 95%, seen to fail against a bar of 100.01% in CI.
* Generator tests (``make atpg-unit``, in CI): six netlists of 18 to 26 cells
  with fault counts, collapsed counts, classes of named faults and coverage
  worked out by hand, run once as they are and once with one count and one
  class changed, which must fail; and the STIL writer and reader's tests with
  their own bad inputs.
* CI also runs the generator on the one-lane part's placed netlist with the
  coverage bar and replays its first 16 patterns.

Results of the checks, from the same runs:

.. list-table::
   :header-rows: 1

   * - check
     - ``cru_chip``
     - ``cru_chip_dual``
   * - replay, untimed
     - PATTERNS PASS: 7,463,768 bits compared, 378,864 masked, 0 mismatched,
       0 unknown, 79 s
     - PATTERNS PASS: 12,494,698 bits compared, 569,968 masked, 0 mismatched,
       0 unknown, 137 s
   * - fault sample
     - 235 faults: 200 detected ones all mismatch; of the 35 others 32 give
       none, 3 are listed low (2 ``possible``, 1 ``unresolved-shift``)
     - 235 faults: 200 detected ones all mismatch; of the 35 others 32 give
       none, 3 are listed low (2 ``possible``, 1 ``unresolved-shift``)
   * - bad inputs
     - all five refused
     - all five refused
   * - timed, 8 patterns
     - PASS at both corners, 29 s each; the 1 ns shift fails with 9
       timing-check rows
     - PASS at both corners, 36 s each; the 1 ns shift fails with 56
       timing-check violations on 18 instances

A few lines of the one-lane fault runs:

.. code-block:: text

   fault 202 rebuffer11401 Y 0 possible: 1503 of 1503 patterns applied, 896175 mismatches (894760 unknown), low
   fault 204 u_core.u_profile_buf.u_profile_buf_1.dout_q[41]$_DFFE_PP_ SCE 0 possible: 1503 of 1503 patterns applied, 425526 mismatches (425513 unknown), low
   fault 231 _32014_ Y 1 unresolved-shift: 2 of 1503 patterns applied, 1 mismatches (0 unknown), low

The first two are unknown in the generator's three-valued model from the
shift onwards, and the simulator resolves a few of their bits (1,415 and 13).
The third changes a load and is caught by the first capture pattern, which
the capture frame cannot see.

Earlier runs of these checks showed:

* A sample and a pattern file taken by hand from two different runs gave 53
  of 100 detected faults without a mismatch; from one run all 100 mismatch,
  and ``make final-atpg`` takes both from one run.
* Faults of the TAP's state register were classed ``possible``: with scan
  mode lost, every flop takes its functional input in the shift, and the
  chain test had simulated them on the shift cone alone. They now run on the
  whole netlist and are detected.
* ``possible`` faults on the read-data flops gave definite mismatches where
  the simulator's memory model drives known read data. The fault runs now
  drive the memories' read data unknown, as the generator takes it; the
  fault-free replay of that copy still passes, so the masks cover every bit
  that the memories reach.
* PODEM called a fault untestable when a backtrace found no free input. The
  search now branches on any free input that can still reach the frontier;
  the redundant class fell from 1,936 to 1,710 faults at one lane.
* The small netlists' test found that the generator took every output's
  fan-in as logic of the shift, which kept two redundant faults out of their
  class; only the scan outputs count now.

Capture power
-------------

``make final-atpg-power`` replays the pattern whose capture changes the most
scan flops with an activity dump, and takes the power of its 20 ns capture
cycle (from the pulse) and of its whole load and unload with the patterns' own
fill in their modes, at the typical corner, with the IR drop and current
density at 1.25 times, as ``make final-test-power`` does:

.. list-table::
   :header-rows: 1

   * - figure
     - ``cru_chip``
     - ``cru_chip_dual``
   * - busiest capture
     - pattern 291, 1,413 of 5,196 flops change
     - pattern 388, 1,869 of 5,960
   * - capture cycle power (sequential, combinational, clock, memories,
       I/O cells)
     - 49.4 mW (15.9, 7.3, 4.5, 1.4, 20.3)
     - 56.8 mW (19.5, 10.5, 5.1, 1.6, 20.2)
   * - VDD and IOVDD current
     - 24.2 mA, 6.2 mA
     - 30.5 mA, 6.1 mA
   * - static IR drop at 1.25 times, VDD and VSS (limit 2%)
     - 0.440%, 0.423%
     - 0.677%, 0.467%
   * - worst current density at 1.25 times
     - 23.4% of a limit (a TopVia2 cut)
     - 26.1% of a limit (a TopVia2 cut)
   * - shift with the patterns' fill: power, VDD, IOVDD
     - 19.2 mW, 8.1 mA, 2.9 mA
     - 20.7 mW, 9.2 mA, 2.9 mA
   * - its IR drop at 1.25 times, VDD and VSS
     - 0.175%, 0.143%
     - 0.289%, 0.153%

The capture figures are averages over the 20 ns cycle. The current at the
capture edge peaks well above them, since the flops and the logic behind them
switch within a few nanoseconds of the edge; that peak is not simulated. The
I/O cells' share is the outputs' switching into the board's 10 pF. The shift
with the patterns' fill draws less than the random data of ``make
final-test-power`` (24.9 mW at one lane in release 1.7).

Not covered
-----------

* ``unresolved-shift`` faults and any fault whose only effect comes through a
  corrupted load are not simulated sequentially over the pattern set. The
  sample showed such faults detected by the simulator, so the coverage errs
  low.
* The generator's three-valued model keeps some unknowns that the simulator
  resolves; ``possible`` faults with definite mismatches in the sample are
  listed as low. Faults credited from the all-0 and all-1 starts rest on those
  two starts, not on every start state.
* The STIL reader reads only what the writer writes. No tester's own
  converter has read the file, and the replay uses the testbench's own
  waveform timing within the hand-off's windows rather than the STIL's
  strobe times.
* Transition-delay (at-speed) faults, bridging faults and IDDQ are not
  modelled. Memories are tested by their BIST alone.
* Only 8 patterns run with the layout's delays.

Release runs
------------

Release 1.8 (run record Releases) built both parts from one clean checkout of
commit 0cb908c and ran ``make final-atpg`` inside ``make signoff``. The
one-lane run repeated every figure above: the report equal to the committed
one, the replay clean, 235 sampled faults with none wrong and the same 3
listed low, the timed runs passing in 32.8 and 32.0 s, and the same capture
power and IR drop. The two-lane run did as well: the
report equal, the replay clean, 235 faults with none wrong and 3 low, the
timed runs passing in 45.3 and 40.6 s, and the same capture power.

