First sign-off run
==================

The whole sign-off run (``signoff run signoff/cru_chip.toml``) read the routed
layout and GDS of commit 38408c9 and took 55 minutes, most of it in DRC. It
ended with 22 checks passed, goals open and seven failed::

  SIGNOFF FAIL cru_chip (not signed off): 22 passed; failed: equiv, rtl,
  routing, drc, slack, electrical, record; open: goals

Passed, among others: design, bench, coverage (97.9% lines, 95.3% branches),
mutants, gatesim from random starts on the synthesized and final netlists,
size (29,669 of 62,000 planned cells), structure, crossings (18 of 18),
placement (utilization 53.1%), macros, grid, antenna, power, ir, LVS (25 of
25 items), corners, parasitics, clocks, sdc, constrained and exceptions.
Setup passes in every mode and corner on sign-off's own extraction, with
+0.651 ns worst slack, so the three output misses that the flow's extraction
showed (see First route) are not seen here.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - power on the stress workload
     - 57.2 mW (clock 13.4, pads 16.7, leakage 0.01)
   * - static IR drop, VDD fed at its 5 pads
     - 0.281% (3.4 mV), against 1.6%
   * - setup slack, worst
     - +0.651 ns
   * - hold slack, worst
     - -0.440 ns, scan modes only
   * - wire length
     - 2.08 m, none above Metal5 from the router

Failures and what followed:

* equiv and rtl stopped at once: the scan hold in ``[[inserted]]`` named the
  scan output buffers, which synthesis had removed. With test_mode alone held,
  equiv passed (6 of 6); rtl then found 9 registers of the resampler's word
  order queue whose next state synthesis simplifies with facts that hold from
  reset on. They went under ``[[retimed]]``, since ``make ci-equiv`` proves
  them sequentially, and rtl passed with 165 of 18,665 points on 20,000
  random cycles. Both reruns used ``--only``.
* slack: hold in shift and capture, 14 endpoints, worst -0.440 ns at the slow
  corner, all on the input FIFO's Gray pointer into its synchronizer. The scan
  modes timed ``clk`` and ``lin_clk`` together, the chains are not stitched,
  and the flow repairs hold only in func. The capture constraints now treat
  the two domains as the functional modes do, since a capture cycle pulses
  only one of the two clocks; a rerun of the slack check (``--only``) then
  passed capture at every corner. Shift stays open until the chains are
  stitched and their scan enable selects the scan input.
* electrical: the output pads' bond pads carry a 1.909 ns slew into the 10 pF
  board load at the slow corner, against the default 1.2 ns. The pads' own
  pins on the same nets are listed as board-facing, but the list refuses the
  bond pads' pins, so the row is a tool item.
* routing: 65 nets reach TopMetal2, each the pad ring's connection from an
  I/O cell to its bond pad.
* drc: 23 markers, all density rules, because the fill leaves out active and
  poly and the metal fill does not reach the sparse windows of the core. 980
  markers where a bond pad meets its I/O cell are the kit's own and are not
  counted.
* record: ``runs/signoff.csv`` does not exist yet.

Each open item stands in ``signoff/pending``.
