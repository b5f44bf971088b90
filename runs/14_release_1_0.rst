Release 1.0
===========

``make signoff SIGNOFF_ARGS=--record THREADS=8`` ran on a clean checkout of
commit 2cd8722, from synthesis to the GDS and the hand-off views, through the
whole sign-off and the project's own checks, in 36 minutes. The final DEF is
the same as that of the working build from which the layout picture was drawn.
It wrote ``runs/signoff.csv``. Sign-off ended::

  SIGNOFF OPEN cru_chip (not signed off): 27 passed; open: routing; not
  applicable: lock, frozen, rebuilt, levels, faults, record

The open item is the routing check's count of the 65 signal ports, each drawn
as its bond pad on TopMetal2, as nets above Metal5 (runs, Pads, slew limits and
clock trees). The lock check had nothing to compare in that checkout, which CI
runs in full, and the record check wrote its figures without comparing them.
Every own check passed (make exit 0): ``final-check``, ``final-keepout``,
``final-pinout``, ``final-scan-check``, ``final-scan-sim``, ``gate-bist``
(replaying the tester's SVF file), ``gate-powerup``, ``final-ir``,
``final-hold-area``, ``final-pad-slew``, ``final-clock-tree``, ``final-em``,
``final-fill-timing`` and ``handoff-check``.

``signoff run signoff/cru_chip.toml --release`` then ran once on the same
build, with an output folder of its own. It ended::

  SIGNOFF FAIL cru_chip (not signed off): 28 passed; failed: routing; not
  applicable: lock, frozen, rebuilt, levels, faults

A release admits no pending row, so the routing check's tool item failed
there, and nothing else did. The release run also left out the kit's extra DRC
rules, as it does for a design of over 10,000 cells (its note), where the
recording run had run them. It took 19 minutes.

.. list-table::
   :header-rows: 1

   * - figure
     - sign-off at RTL freeze (9797269)
     - release 1.0 (2cd8722)
   * - checks passed, open
     - 26, three open
     - 27, one open (tool)
   * - setup slack, worst of every mode and corner
     - +0.465 ns
     - +0.735 ns
   * - hold slack, worst of every mode and corner
     - +0.093 ns
     - +0.083 ns
   * - power, stress workload
     - 56.5 mW, 12.5 mW in the clock trees
     - 55.2 mW, 11.2 mW in the clock trees
   * - clock latency and skew, sign-off's figures
     - 
     - 1.639 ns, 0.638 ns (all sinks, memories included)
   * - cell area, placed cells
     - 653,287 um2
     - 641,871 um2, 38,971 cells
   * - hold buffers
     - 628 (1.03%)
     - 278 (0.46%)
   * - IR drop at 1.0 times, sign-off
     - 0.196%
     - 0.194% VDD, 0.161% VSS
   * - IR drop at 1.25 times, own
     - 0.424% VDD, 0.321% VSS
     - 0.447% VDD, 0.410% VSS
   * - density, Activ and Metal2
     - 36.86%, 38.52%
     - 36.84%, 38.60%
   * - coverage, lines and branches
     - 97.9%, 95.3%
     - 98.3%, 96.1%
   * - mutants caught, all and control
     - 29 of 30, 16 of 20
     - 30 of 30, 17 of 20

The metal fill costs 15 ps of setup between registers and 24 ps through the
pads at the slow corner, and no hold (``make final-fill-timing``). The worst
current on the supply is 26% of a Via4 cut's limit (``make final-em``). Not
run here: the kit's stricter antenna deck, a timing of the gate-level runs, a
board-level analysis of the link, and an IR analysis of IOVDD and IOVSS.
