Timed test simulation
=====================

Until release 1.4 the production tests ran on the final netlist without
timing: the scan shift, BIST through the TAP and power-up were simulated with
the specify blocks off, so sign-off's static timing was the only evidence that
they pass with the layout's clock trees, lockup latches and pads. Release 1.5
runs each of them, and a new scan capture test, on both parts' final netlists
with the routed layout's delays at the slow and fast corners (``make
final-timed``, part of ``make signoff``). The layouts are release 1.4's; no
timed run found a fault in them.

Delays
------

The SDF of each corner is written in a run of its own from the finish stage's
extraction, with the capacitance scaled by 1.12 (slow) and 0.88 (fast) as
sign-off scales it, the corner's Liberty of the standard cells, I/O cells and
memories, and the board of the constraints (``sg13g2_buf_4`` driving every
input, 10 pF on every output). No mode's case analysis is set, and the writer
computes arcs that no timing mode uses, because otherwise the reset-to-Q arcs
of the 5,342 resettable flops came out as zero. ``tests/timed/sdf_prepare.py``
then fits the file to the netlist and writes what it changed into
``6_final_sdf_slow.txt`` and ``6_final_sdf_fast.txt`` among the reports:

.. list-table::
   :header-rows: 1

   * - item
     - ``cru_chip``
     - ``cru_chip_dual``
     - treatment
   * - cells
     - 35,794
     - 49,340
     - annotated
   * - interconnects to bond pads
     - 65
     - 65
     - left out, since the bond pads are layout cells without a netlist
       instance
   * - interconnects to antenna diodes
     - 18
     - 16
     - left out, for the same reason; their load is in the extraction
   * - interconnects from an output pad to its port
     - 22
     - 22
     - left out, 0.2 ps, since the pad's pin is the port
   * - read arcs of the memories' BIST clocks
     - 576
     - 576
     - added, an estimate (below)
   * - data checks of synchronizer first stages
     - 144 at 36 flops
     - 144 at 36 flops
     - taken off (below)
   * - recovery and removal of reset synchronizers
     - 12 at 6 flops
     - 12 at 6 flops
     - taken off (below)

What rests on an estimate or is not timed:

* The memories' Liberty has a read arc from ``A_CLK`` (and ``B_CLK``) to the
  data outputs but none from the BIST clocks, while the kit's model has a
  path from each. Without an SDF value the BIST clock's path kept the model's
  1.0 ns, and since both clock pins share the core clock net, the simulator
  took the shorter path, so every read left the memory after 1.0 ns instead
  of about 5.3 ns at the slow corner. The functional clock's arc is copied to
  the BIST clock of each output bit. The memory test's read timing rests on
  that copy.
* The kit's I/O models have a path from ``pad`` to ``p2c`` and from ``c2p``
  to ``pad``, and these are annotated (the output pads at 4.16 ns slow and
  1.84 ns fast with 10 pF). They have no timing checks.
* A synchronizer's first stage samples a signal of another clock, and the
  reset synchronizers release asynchronously, by design. Their setup and hold
  on ``D``, and recovery and removal on ``RESET_B`` of the reset
  synchronizers, are off (the flops are listed in the reports). Every other
  check of those flops stays on. In a first BIST run with them on, the SPI
  inputs' first stages gave 22 setup violations.
* In each memory at the slow corner one negative setup and hold window of the
  data or mask inputs is infeasible (11 in all). The simulator then takes the
  negative limit as zero, which is stricter.
* The SDF has no on-chip variation and no clock uncertainty. Sign-off's static
  timing applies 5% and 0.2 ns, so a timed run has more margin than the
  static check shows. Coupling is taken as capacitance to ground.

Runs
----

Each run uses the same benches as the untimed runs, with the memories' timed
models, negative timing checks and every violation written to a table. The
verdict (``tools/timed_log.py``) requires every cell matched, every path,
interconnect and check applied, every instance fully annotated, no warning, no
violation, and the bench's pass line. The clocks start 50 ns after time zero,
since in the first BIST run the edges at 0.9 ns met logic still settling from
time zero and gave 182 setup violations at the fast corner.

.. list-table::
   :header-rows: 1

   * - run
     - waveforms
     - check
   * - scan shift
     - 25 MHz, ``clk`` and ``lin_clk`` in phase, ``lin_data[15:0]`` 1.0 ns
       after the rising edge, ``lout_z[15:0]`` strobed 5.0 ns after the
       rising edge at ``lout_clk`` and held to its next rising edge
     - random data through every chain and 32 bits more
   * - scan capture
     - the shift above, then one or two 20 ns capture cycles of ``clk`` or
       ``lin_clk`` with ``test_mode`` low, four seeded patterns
     - every unloaded bit against the untimed run of the same netlist
   * - BIST through the TAP
     - the tester's SVF file at 10 MHz TCK, ``clk`` at 140 MHz
     - TDO against the file, IDCODE, all 11 memories passing, the registers
   * - power-up
     - ``rst_n`` alone, TAP untouched
     - every output known and low in and after reset, ``lout_clk`` following
       ``lin_clk``, CHIP_ID and STATUS

The capture reference is the untimed run. Where it is unknown (memory read
flops loaded from the idle memories' outputs, 736 of 20,784 bits at one lane
and 798 of 23,840 at two), the bit is masked. No race was found in the untimed reference: a timed
slow-corner run of ``cru_chip`` written out as a reference matched it bit for
bit, unknown bits included.

Results of release 1.5's ``make signoff`` runs (commit e4ec00d, one clean
checkout), with run times:

.. list-table::
   :header-rows: 1

   * - part, run
     - slow
     - fast
     - lines of the log
   * - ``cru_chip`` shift
     - pass, 5.8 s
     - pass, 5.2 s
     - 16 chains, 359 bits each, 0 wrong, 0 not held
   * - ``cru_chip`` capture
     - pass, 12.7 s
     - pass, 11.4 s
     - ``compare: 0 mismatched, 736 masked``
   * - ``cru_chip`` BIST
     - pass, 4.8 s
     - pass, 4.2 s
     - 144 TDO bits, 0 mismatches; ``BIST_DONE interrupt 2594.9`` (slow) and
       ``2594.4`` (fast) ``core cycles after Update-IR``
   * - ``cru_chip`` power-up
     - pass, 2.1 s
     - pass, 1.7 s
     - ``lout_clk follows lin_clk within 6.075 ns`` (slow), ``2.443 ns``
       (fast)
   * - ``cru_chip_dual`` shift
     - pass, 7.5 s
     - pass, 6.1 s
     - 16 chains, 405 bits each, 0 wrong, 0 not held
   * - ``cru_chip_dual`` capture
     - pass, 17.2 s
     - pass, 18.3 s
     - ``compare: 0 mismatched, 798 masked``
   * - ``cru_chip_dual`` BIST
     - pass, 5.5 s
     - pass, 4.6 s
     - 144 TDO bits, 0 mismatches, IDCODE ``10c5b001``
   * - ``cru_chip_dual`` power-up
     - pass, 2.4 s
     - pass, 1.8 s
     - ``lout_clk follows lin_clk within 6.035 ns`` (slow), ``2.427 ns``
       (fast)

Every run gave 0 timing-check violations. A part's SDF of both corners takes
about 5 s to write, and the whole target about 1.5 minutes a part.

In the shift runs at the slow corner ``lout_clk`` rises 5.6 ns after ``clk``
and ``lout_z`` settles 1.2 to 2.6 ns after it, 2.4 ns ahead of the 5.0 ns
strobe; at the fast corner it settles 0.2 to 0.9 ns after ``lout_clk``. On
``cru_chip`` input delays of 1.0 and 4.5 ns both passed at both corners.

Faults of the tests
-------------------

Three faults were in the benches, not in the layout, and were fixed there:

* The power-up bench looked at ``lout_clk`` 2.5 ns after each edge of
  ``lin_clk``. The forwarded clock lags by its input pad, tree and output pad,
  6.1 ns at the slow corner, more than a phase. The bench now follows each
  edge on its own and requires it within a link period.
* The BIST and power-up benches started the clocks 0.9 ns after time zero,
  into logic still settling from its first values.
* The shift bench changed the scan inputs and read the outputs at the
  falling edge. It now uses the tester's waveforms.

Bad inputs
----------

Each run was seen to fail on a bad input (``make final-timed-bad``, part of
``make final-timed``), on the slow SDF, in the same release runs:

.. list-table::
   :header-rows: 1

   * - run
     - bad input
     - ``cru_chip``
     - ``cru_chip_dual``
   * - shift
     - 1.0 ns shift clock, inputs 0.2 ns after the edge
     - 4 setup violations, chains wrong
     - 1 setup violation, chains wrong
   * - capture
     - 1.0 ns capture cycles
     - ``CAPTURE FAIL``, 0 violations (the flops keep their old values)
     - ``CAPTURE FAIL``
   * - BIST
     - ``clk`` at 3.0 ns
     - 56,291 violations, memories failing, TDO wrong
     - 21,740 violations, no result
   * - power-up
     - ``clk`` at 2.0 ns
     - 8,379 violations
     - 597 violations

The capture bench also failed on a reference with one bit flipped and the
shift bench on a chain length one too long, and a capture period of 4 ns gave
40 mismatches and 35 violations where 6 and 10 ns passed.

Shift hold at the crossings
---------------------------

Release 1.6 adds bad inputs for shift hold between the core and link clock
trees at the fast corner (``make final-timed-bad``). Static timing in shift
mode at the fast corner (``flow/report/lockup_hold.tcl``, on the 0.88-scaled
extraction) times each lockup latch's crossing twice: on the final netlist, and
on a copy with every latch bypassed, its D net driving its former loads. The
weakest crossings are those from ``clk_link`` to ``clk_core``, since the core
tree arrives about 0.2 ns after the link tree:

.. list-table:: Hold slack at the crossings, shift mode, fast corner, release 1.5's layouts
   :header-rows: 1

   * - part
     - latch
     - into the latch
     - latch to capture
     - bypassed
     - next weakest, bypassed
   * - ``cru_chip``
     - ``scan_lockup_7_0``, chain 7
     - +0.142 ns
     - +20.193 ns
     - -0.023 ns
     - +0.030 ns (``scan_lockup_8_1``)
   * - ``cru_chip_dual``
     - ``scan_lockup_14_1``, chain 14
     - +0.131 ns
     - +20.201 ns
     - -0.022 ns
     - +0.034 ns (``scan_lockup_9_0``)

The crossing with the least slack without its latch is chosen by that
timing, not by name. The timed shift of the netlist with that latch alone
bypassed, its SDF fitted (the latch's entries dropped, one interconnect from
the driver to each former load with the sum of both wires' delays), passed at
the fast corner on both parts: by the SDF the data reach the capturing flop's
scan input 23 ps after its clock, against a hold limit of -0.094 ns, so the
simulator has about 0.12 ns where static timing, with its 0.05 ns of hold
uncertainty and the spread of the clock pins, has -0.023 ns. That run is
recorded and may pass.

The bad input then delays the capturing flop's clock interconnect by the
bypassed slack and 0.2 ns (0.177 ns one lane, 0.178 ns two lanes), so that
static timing fails there by 0.2 ns. It fails on both parts, by wrong data on
the crossing's chain alone::

    cru_chip shift bad_hold_skew: FAIL
      problem: last line 'SCAN FAIL', expected 'SCAN PASS'
      hold race on the crossing's chain: chain 7: length 327, 359 bits checked, 177 wrong, 0 not held

The scan input's hold limit is negative, so data that come too early are
flagged by the simulator's setup check only within about 30 ps before the
edge, and earlier data are taken a cycle early. The target therefore accepts
as the expected failure either timing-check rows at the capturing flop or
wrong data on its chain and no other; a run that failed for any other reason
or could not run fails it. A trial with a smaller delay (0.137 ns) gave 330
setup rows at that flop, each 21 ps short. The bypassed copy keeps the
extraction of the latch's D net and leaves its former output net without
wire delay, which errs towards less hold slack.

Not covered
-----------

* Scan patterns are seeded random loads, not generated patterns. A
  pattern's inputs stay constant through its capture cycles, and the first
  two patterns always capture with ``clk`` twice and ``lin_clk`` twice.
* A masked bit is never compared, and the bound on unknown bits in the
  reference (11%) is one fraction over all chains, so an unknown that spread to
  a few flops beyond the memory read flops would pass it.
* After each load only the last bits shifted in are checked at the scan
  outputs, and the bit already on ``lout_z`` after a capture is read with the
  clocks stopped, not at a strobe after ``lout_clk``.
* The runs are at the two corners' nominal delays, without on-chip
  variation, crosstalk or supply drop.
* No bad input shows a hold violation as a timing-check row at a crossing:
  the shift hold bad input fails by wrong data (above).
* The memory test's read timing rests on the copied BIST-clock arcs, and the
  memories' internal timing on the kit's behavioral model.
* The tester's input edges are ideal apart from the board driver that the
  SDF's input interconnects carry.
