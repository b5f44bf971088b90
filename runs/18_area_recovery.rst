Area recovery
=============

Release 1.3's one-lane layout used 54.7% of the core less the keep-out
(``make final-check``): 641,871 um2 of standard cells and 849,427 um2 of
memories in 2,728,772 um2. The specification's target is 53%, which leaves
596,822 um2 for standard cells, so about 45,000 um2 (7.0%) had to go. The RTL,
the outline, the keep-out, the pad ring, the power grid, the tie, tap and
decap cells and the fill stayed as they were, and so did every limit of the
specification. This record gives where the area went, what was changed at
each cause and what came of it.

Where the area goes
-------------------

``make area-table`` (``flow/report/area_dump.tcl`` reads each stage's
database, ``flow/report/area_table.py`` classes the cells) gives the standard
cells by class at every stage, what each step added, removed and resized, and
the largest modules. It counts standard cells as ``make final-check`` does.
The tables of release 1.3's layouts are ``runs/area/cru_chip_release_1_3.txt``
and ``runs/area/cru_chip_dual_release_1_3.txt``; the table of release 1.4's
one-lane layout is ``runs/area/cru_chip_release_1_4.txt``. The table was seen
to refuse a dump with a line cut short and a stage whose dump is missing
(``make area-table-early``, in CI), and a stage without a database stops the
dump.

Release 1.3, ``cru_chip``, in um2 of standard cells (cells):

.. list-table::
   :header-rows: 1

   * - class
     - synthesis
     - routed layout
   * - flops: scan, plain, synchronizers, latches, clock gates
     - 260,575 (5,318)
     - 336,464 (5,327)
   * - logic from synthesis, drive 1 / drive 2
     - 197,815 / 2,107
     - 191,403 / 4,066
   * - buffers and inverters from synthesis
     - 41,606 (6,163)
     - 21,784 (3,885)
   * - design repair at placement (slew, capacitance, fanout)
     -
     - 30,730 (3,582) of 47,312 (5,241) inserted
   * - timing repair after the clock trees: buffers / logic
     -
     - 14,522 (2,136) / 8,261 (822)
   * - repair at global route
     -
     - 1,468 (199)
   * - clock-tree cells
     -
     - 16,602 (1,054)
   * - hold buffers
     -
     - 2,952 (278)
   * - tie cells
     - 15 (2)
     - 13,521 (1,863)
   * - antenna cells
     -
     - 98 (18)
   * - total
     - 502,117 (31,776)
     - 641,871 (38,971)

Of the 139,754 um2 added after synthesis, the scan swap takes 75,421 um2
(5,196 flops), the tie cells 13,521 um2, the clock trees 16,602 um2 and hold
buffers 2,952 um2; the repairs take the rest, about 31,000 um2 net.

Causes
------

The layout's view of timing. ``flow/layout.sdc`` frees ``test_mode`` so that
the scan paths get their hold repair. With it free, the scan-out multiplexers
put the chains' last flops, most of them on ``clk_core``, in front of the link
output pads, which are timed against ``lout_clk``. That is a setup path from
``clk_core`` to ``clk_link_out`` with 10 ps between their edges, which exists
only in shift and capture, where sign-off times it with the tester's in-phase
clocks. Every repair in the layout saw it miss by 7.6 to 8.5 ns (``lout_z``).
The setup repair after the clock trees therefore sized the whole design
together "for slack and area, whichever ends fail" (6,061 cells resized, 1,977
buffers removed and 2,219 inserted), and a power and area recovery on that
database was taken back whole, since the failing ends grew worse. No slack
could be given back for area while that path stood. The same view held
``bist_en`` low, so the memory test's paths were not repaired at all; they had
met only through that sizing (once the view was corrected, BIST setup at the
slow corner read -0.228 ns after the trees until the view took them in).

Fan-out. The libraries' fan-out limit of 8 holds on every net. At placement
595 nets drive more than 8 pins, 27,680 pins in all (the core reset 5,198, the
core clock 4,458, the scan enable 1,262), which need at least 3,590 buffers;
about 2,830 of these on data nets, some 20,500 um2 at the smallest buffer, are
a floor that no setting removes. Design repair at placement inserts 5,241
buffers in 1,697 nets: 590 for fan-out, 726 for slew and 184 for
capacitance. The core reset's 5,198 loads took 902 buffers at placement and
keep 592 in the routed layout, close to the floor of 742 less those that
share; its area is at the floor, so it was not rebuilt.

The slew limit. The layout repaired slew to 1.2 ns where the specification
and sign-off hold 2.0 ns. At 2.0 ns placement finds 383 slew violations
instead of 726, but design repair inserts 5,174 buffers instead of 5,241, only
900 um2 less: the buffers are there for fan-out and load.

Synthesis. gatesyn builds for the clock and gives spare time back as area.
The only clock it sees missed is ``clk_link_out`` (by 0.81 ns at the link
outputs, whose forwarded clock it takes as ideal), and those paths hold no
logic to grow. At high effort it builds 5,506 um2 less (501,918 to about
496,600 um2 of standard cells, 31,111 cells); the goal ``area`` gains 823 um2.

Tie cells. 1,288 of the 1,863 tie cells hold memory pins (bit masks and test
inputs) and 567 hold the reset pins of flops without a reset; they were held
as they are.

Clock trees. 1,054 cells, 556 of them ``sg13g2_buf_4`` leaves; the trees'
latency, skew and slew targets were held.

Attempts
--------

Each attempt was judged after the clock trees and at global route, with the
area table, timing in every mode at both corners and the clock tree check.
Figures after the clock trees, in um2 of standard cells (release 1.3: 639,055).

.. list-table::
   :header-rows: 1

   * - attempt
     - change
     - cells after the trees
     - what came of it
   * - 1
     - the layout view corrected (the scan-out crossing not timed for setup,
       the memory test's paths timed beside the functional ones) and slew
       repaired to 2.0 ns with 10% in hand
     - 633,280 (-5,775)
     - ``clk_link`` registers 0.311 ns apart against 0.20 ns
   * - 2
     - and synthesis at high effort
     - 626,861 (-12,194)
     - ``clk_core`` SRAM clock pins 0.171 ns early against at least 0.20 ns
   * - 3
     - and setup repair gives the slack beyond its target back for area
       (``set_opt_config -spend_slack 1``)
     - 624,021 (-15,034)
     - the same tree miss
   * - 3a
     - placement density 0.75 in place of 0.65
     -
     - trees missed their latency (``clk_core`` 2.23 ns), dropped
   * - 3b
     - a power and area recovery after the setup repair
       (``repair_timing -recover_power 100``)
     - 1,495 um2 more
     - spend_slack had given most of it already; not kept

Two more changes were needed before the attempts' layouts could be routed,
and each was judged the same way:

* The trees. With the corrected view the tree builder spent skew on the data
  paths that it now saw: ``clk_core`` registers 0.26 to 0.31 ns apart against
  0.25 ns and ``clk_link`` registers 0.23 to 0.36 ns apart against 0.20 ns in
  four trials, and once the latest register at 2.13 ns against 2.00 ns. The
  two-lane part's ``-max_skew 0.15`` did not bound it: the builder reads it as
  150 ps in all, which its reserve for routing takes up (CTS-0911), and it
  passed trees of 415 ps. ``-useful_skew 0`` left the trees as they were. Built
  without timing (``-no_timing``) the trees met every register target; the
  memories' early clock then needed the two-lane part's figures, 0.6 ns for
  ``clk_core``'s memories (at 0.5 the latest came 0.158 ns before the
  registers against at least 0.20) and 0.2 ns for the input FIFO's write clock
  (without it 0.136 ns after the first ``clk_link`` registers against at most
  0.05). The two-lane part under ``-no_timing`` missed ``clk_core``'s latency
  and was not changed.
* Global routing. Every trial of the recovered flow left 1 to 3 tracks over
  the adjusted capacity, with free tracks at each edge (GRT-9010), in the
  columns of the TopMetal1 straps' vias and beside the upper profile buffer's
  west edge (x 1,116 to 1,174 um, y 597 to 727 um), where the resampler's
  writes into the profile buffers run north and south. Keeping 0.35 or 0.30
  of Metal2 back, soft or hard blockages at the mouths of the profile buffers'
  channel, a cap of 40% or 50% on the cell density west of the buffers, a full
  second route after the repairs and moving the buffers 25 um west onto the
  router's grid each moved the overflow or left one track over. With 0.25 of
  Metal2 and none of Metal4 held back, global routing ends with no overflow,
  and detailed routing ends clean.

The two-lane part was rebuilt once under the recovered flow, with its own
trees and routing settings: 783,599 um2 of standard cells, 52.3% routed
against release 1.3's 52.8%, every tree on target after the trees, but in the
final layout its receiver's ``clk_link`` registers were 0.164 ns apart against
their 0.15 ns target (0.130 ns on placement parasitics). A routed repair of
the trees (``repair_clock_tree``) left routing faults. Since the two-lane part
meets 53% already, it keeps release 1.3's flow, and every setting of the
recovery stands for the one-lane part alone in ``flow/parts.mk``. Its
databases up to the routed layout rebuilt to release 1.3's content hashes under
the new scripts.

Release 1.4's one-lane layout
-----------------------------

The recovered flow (commit 0a86c1d), from ``runs/area/cru_chip_release_1_4.txt``
and release 1.4's run of ``make signoff`` on a clean checkout (run record
Releases), against release 1.3. Sign-off ended SIGNOFF OPEN with 28 checks
passed and only the routing tool item open, and every own check passed:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3
     - release 1.4
   * - standard cells after synthesis
     - 502,117 um2 (31,776)
     - 496,589 um2 (31,019)
   * - placed (``make check``)
     - 620,178 um2, 53.9%
     - 612,398 um2, 53.6%
   * - routed (``make final-check``)
     - 641,871 um2, 54.7%
     - 628,552 um2, 54.2%
   * - buffers and inverters from synthesis
     - 21,784
     - 18,333
   * - design repair at placement
     - 30,730
     - 29,758
   * - timing repair after the trees, buffers and logic
     - 22,783
     - 10,052
   * - repair at global route
     - 1,468
     - 1,611
   * - clock-tree cells
     - 16,602 (1,054)
     - 15,170
   * - hold buffers (``make final-hold-area``)
     - 278, 0.46%
     - 273, 0.51%
   * - synthesized logic, drive 1 and 2
     - 195,469
     - 200,366
   * - setup / hold, worst over every mode and corner (sign-off)
     - +0.735 / +0.083 ns
     - +0.080 / +0.085 ns
   * - power, stress window (sign-off)
     - 80.468 mW
     - 79.748 mW
   * - IR drop: sign-off at 1.0 times, ``make final-ir`` VDD / VSS at 1.25
     - 0.272%, 0.715% / 0.721%
     - 0.280%, 0.695% / 0.698%
   * - scan chains
     - 16 of 324 to 325 flops, 9 lockup latches
     - 16 of 322 to 327 flops, 13 lockup latches

The repairs after the trees shrank most: they no longer size the whole design
for the scan-out crossing. The logic that synthesis wrote grew by 4,897 um2,
since that sizing had also made cells smaller where they met. The setup slack
is mostly given back for area, as asked: +0.080 ns remains at the slow corner,
against +0.735 ns. The wires grew from 2,179,210 to 2,244,271 um. Power at
the stress window fell by 0.9%, and the IR drop and current density stayed
within their limits with about the same margins (BIST VDD 0.787% against
0.717%, the worst cut 51.3% of its limit against 51.6%). BIST, power-up from
X and the scan shift pass on the final netlist, and ``make equiv-release``
proves the placed netlist equivalent to release 1.0's RTL.

One more finding of these runs: two KLayout sessions with the kit's macros
that start at once can collide on a file that the kit's start-up script
writes into ``/tmp``. A flow run beside the release run failed that way at
the seal ring's merge (``bondpad_code_pre.py`` not found); the release run was
not affected. Runs that use KLayout are therefore not started side by side.

What limits it
--------------

The routed layout is 31,730 um2 over the 596,822 um2 that 53% leaves, after
13,319 um2 recovered. What stays, and why it was not changed:

* flops, synchronizers, latches and clock gates, 336,373 um2, fixed by the RTL
  and full scan;
* the buffers that the libraries' fan-out limit of 8 asks for, at least about
  20,500 um2 of the 29,758 um2 of design repair;
* tie cells, 13,615 um2, held as they are (1,288 of them on memory pins);
* clock trees, 15,170 um2, built to their latency, skew and slew targets;
* hold buffers, about 3,200 um2, held to the specification's margins.

The synthesized logic (about 218,700 um2 with its buffers and inverters) is
built for the clock at high effort; the goal ``area`` gained 823 um2 more in
synthesis and was not taken further. The specification's Floorplan derives
the outline that 53% would need from the routed area: a die of about 2,408 um
square, which the outline fixed at RTL freeze rules out (the locked die-area
limit of 5,712,100 um2 records that outline). The row
``cru_chip_routed_utilization`` in ``signoff/pending`` stays with the figure of
release 1.4.

Not done: the reset tree was not rebuilt (its area is near the fan-out floor);
scan flops of smaller area do not exist in the library (``sg13g2_sdfrbpq_1``
is the smallest with a reset); tie cells were not shared between pins.
