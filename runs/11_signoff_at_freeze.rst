Sign-off at RTL freeze
======================

``make signoff SIGNOFF_ARGS=--record`` ran on a clean checkout of commit
27cf952, from synthesis to the GDS (about 10 minutes at 8 threads) and through
the whole sign-off (36 minutes, 31 of them in DRC) and the project's own
checks. It wrote ``runs/signoff.csv``. Sign-off ended::

  SIGNOFF FAIL cru_chip (not signed off): 24 passed; failed: drc, record;
  open: routing, electrical, goals; not applicable: lock, frozen, rebuilt,
  levels, faults

DRC and record failed only on their rows in ``signoff/pending``, since nothing
failed under them any more: the deck found no marker (863 rules with density)
and the record was written. The rows were removed afterwards. The lock check
had nothing to compare in that checkout, which CI runs in full. The three open
items are the locked goal of 1,500 cycles (one lane reads 2,067) and two tool
items, each with an own check standing in (``signoff/pending``).

.. list-table::
   :header-rows: 1

   * - figure
     - first whole run (38408c9)
     - this run (27cf952)
   * - checks passed
     - 22
     - 24
   * - setup slack, worst of every mode and corner
     - +0.651 ns
     - +0.465 ns
   * - hold slack, worst of every mode and corner
     - -0.440 ns (shift)
     - +0.093 ns
   * - DRC markers
     - 23, density rules
     - 0
   * - standard-cell area
     - 646,050 um2
     - 653,287 um2 (scan stitched)
   * - power, stress workload
     - 57.2 mW
     - 56.5 mW (clock 12.5, pads 16.7)
   * - sign-off IR drop at 1.0 times, fed at the supply pads
     - 0.281%
     - 0.196%
   * - clock skew, clock slew at typical
     - 
     - 0.61 ns, 66 ps
   * - wire length
     - 2.08 m
     - 2.20 m

A second ``make signoff``, without ``--record``, on a clean checkout of
9797269 (the rows removed, the layout unchanged) read the same figures and
ended::

  SIGNOFF OPEN cru_chip (not signed off): 26 passed; open: routing,
  electrical, goals; not applicable: lock, frozen, rebuilt, levels, faults

It took 44 minutes, 38 of them in DRC, with a landing check running beside it.

The own checks in both runs all passed. Excerpts of their reports::

  placement check (final DEF)
    standard cells 653287 um2, memories 849427 um2, core less keep-out 2728772 um2
    utilization 55.1 % (planned 53 %)
    signal wire shapes: 589585, on a layer above Metal5: 0 nets
    pads: 65 signal, 16 supply {'west': 4, 'north': 4, 'east': 2, 'south': 6}
    placement check: passed
  keep-out (final GDS)
    134/0: 6 shapes, 10644.00 um2 inside
    keep-out check: passed
  scan check (final DEF): 16 chains of 324 to 325 flops, 9 lockup latches,
    0.97 to 1.12 of a nearest-neighbour order; scan check: passed
  scan shift (final netlist): SCAN PASS
  BIST through the TAP: all 11 memories pass; GATE BIST PASS
  power-up with only rst_n: GATE POWERUP PASS
  IR drop at 1.25 times (70.7 mW on the core grid)
    VDD       5.09    0.424    2.000
    VSS       3.85    0.321    2.000
  hold buffers: 628, 6751.4 um2, 1.034% of 653205.8 um2 (limit 8.0%)
  output pads: all 22 inside their tables at the slow, typical and fast corners

The flow's own timing reports of the final layout disagree with sign-off on
the pads. They read 2.3 ns through an input pad of ``lin_data`` where
sign-off's path reports read about 1 ns, and show the scan inputs missing their
bound of one link cycle by up to 2.5 ns in func and ``jtag_tdo`` missing by
0.18 ns, which sign-off's slack check does not see. The flow's repair therefore
puts more hold delay on the scan inputs than the shift mode needs. The cause
was not found; the flow and sign-off read different copies of the pad Liberty
(the platform's and the kit's), which differ in their cell lists and
``dont_use`` flags and in no timing table (compared at the slow corner).

Not run in this checkout: the lock check, which needs the locked limits beside
the project and runs in CI. Not checked anywhere: the fill's effect on timing
(extraction runs before fill), electromigration on the supply straps, and the
kit's antenna deck in its stricter form.
