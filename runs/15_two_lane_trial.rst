Two-lane trial
==============

The two-lane part, ``cru_chip_dual``, was built beside release 1.0's
``cru_chip`` from one checkout, in the released outline, pad ring, pinout and
floorplan, with the same clocks and constraints, to judge whether it fits. The
flow settings are release 1.0's for both parts (``flow/parts.mk`` says which
settings were tried and kept shared, and why).

What was run
------------

The figures of both parts come from commit 203f6e0, each part in a build
folder of its own with 8 threads:

* ``make PART=cru_chip_dual place check``, ``cts``, ``images``, and
  ``ci-flow ci-equiv ci-early``; then the global route of ``make global-route``
  on the clock tree database, after the done stamp of the clock tree stage had
  been written by hand, since the stage's own check of the trees failed
  (Clock trees, below). That global route is a trial run, and its figures say
  so.
* ``make PART=cru_chip place ci-equiv equiv-release check global-route
  images`` for the one-lane part, whose RTL elaboration and netlist are those
  of release 1.0 (``make equiv-release``: EQUIVALENT).
* ``make PART=cru_chip_dual bench`` and ``ci-function`` on the same RTL, and a
  clean-checkout run of ``make ci`` (README, Building and testing).

The RTL fixes below were each judged by ``make PART=cru_chip_dual place`` on
the working tree; the figures name the variant, and the commit where one was
kept. Earlier figures of the first fix (commits 58adb42 and cf36ee5) come from
the runs of those commits, and the placement of 58adb42's RTL was repeated by
the clean-checkout CI run of commit de0ee93 with the same result.

The two parts side by side
--------------------------

Slacks are setup at the slow corner with 5% OCV and 0.2 ns uncertainty; the
placed ones have ideal clocks and placement parasitics, before timing repair.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - ``cru_chip``, one lane
     - ``cru_chip_dual``, two lanes
     - plan or limit
   * - synthesis: cells
     - 31,868
     - 43,594
     - 40,000 planned (at most 80,000)
   * - synthesis: registers
     - 5,316
     - 6,080
     - 
   * - synthesis: worst slack, ideal clocks, wires by fan-out
     - -1.293 ns
     - -1.240 ns
     - 
   * - synthesis: latest path named
     - ``u_link_tx`` to ``lout_z[0]``
     - ``u_link_tx`` to ``lout_z[13]``
     - 
   * - placement: instances after repair (buffers inserted)
     - 37,144 (5,241)
     - 49,601 (6,412)
     - 
   * - placement: standard cells, memories
     - 620,178 and 849,427 um2
     - 775,616 and 849,427 um2
     - 
   * - utilization of the core less the keep-out (2,728,772 um2)
     - 53.9%
     - 59.6%
     - 53%
   * - scan chains
     - 16 of 324 to 325 flops, 9 lockup latches
     - 16 of 371 to 374 flops, 11 lockup latches (5,960 scan flops)
     - 16, within 10 flops
   * - placed, func
     - -0.436 ns (TNS -21.5 ns)
     - -0.347 ns (TNS -16.0 ns)
     - within about 5% of 7.142 ns
   * - placed, bist
     - -0.984 ns
     - -0.429 ns
     - 
   * - placed, shift and capture
     - +3.895 ns
     - +3.682 ns
     - 
   * - placed, link outputs (forwarded clock still ideal)
     - -0.992 ns
     - -1.044 ns
     - 
   * - after the clock tree and repair, func and bist, slow
     - setup +0.951 / +0.806, hold +0.126
     - setup +0.623 / +0.623, hold +0.122
     - met
   * - after the clock tree and repair, fast
     - hold +0.100
     - hold +0.101
     - met
   * - clock trees, slow: ``clk_core`` registers
     - 1.606 to 1.765 ns, pass
     - 1.632 to 1.826 ns, pass
     - 2.00 ns, skew 0.25 ns
   * - clock trees, slow: ``clk_link`` registers
     - 1.445 to 1.561 ns, pass
     - 1.702 to 2.115 ns, skew 0.412 ns, fails
     - 2.00 ns, skew 0.20 ns
   * - global route: edges over capacity
     - none
     - 1 edge, one track over (trial run)
     - none
   * - global route: usage of Metal2 to Metal5
     - 10.4%
     - 13.7%
     - 
   * - bench: runs passing
     - 11 of 11
     - 11 of 11
     - 
   * - bench: cycles per 2,048-point profile, stress workload
     - 2,067
     - 1,495
     - 3,000 / 1,500

Long paths of the second lane
-----------------------------

The RTL with only the part selection (commit 684c6e3) placed at -2.119 ns in
func: the resampler's slot decode in front of the merge of the written words.
Each fix below is in a ``LANES = 2`` branch of ``rtl/cru_resampler.sv``, and
after each the one-lane netlist stayed equivalent to release 1.0's RTL.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 42

   * - variant
     - cells
     - func, placed
     - worst path and what followed
   * - written words decoded a cycle early into one-hot selects, and the
       window read through them (58adb42)
     - 41,473
     - -1.208 ns
     - 578 endpoints from ``hit1`` through the 20-word read (weak ``and4`` and
       ``nand4`` on long wires, 2.0 ns), the 16-bit compare and the window
       update into ``pending_data``; TNS -268.6 ns. After the clock tree
       +0.500 ns, and both trees met (``clk_link`` 1.507 to 1.605 ns); the
       global route left 8 edges one track over (cf36ee5)
   * - every window word compares itself with one code register per lane
     - 43,373
     - -1.211 ns
     - the code register's fan-out to 20 comparators became a chain of eight
       slew buffers, 3.2 ns, ahead of a 13-stage compare; rejected
   * - each slot keeps its own copy of each lane's code, loaded on the slot
       written; per-word compare
     - 43,899
     - -0.498 ns
     - the merge met; the window decision from ``u_binner_1`` led. After the
       clock tree +0.737 ns, but ``clk_link`` missed its target (2.10 to
       2.24 ns)
   * - the same copies, the written word read and compared within its slot
     - 43,560
     - -0.617 ns
     - the copies' enables waited for the window decision, from
       ``u_binner_0``
   * - copies loaded whenever their slot may be written (near slot, slot 4, or
       the slot of the lanes' distance)
     - 43,499
     - -0.773 ns
     - 86 endpoints of the window decision from ``held`` through the head
       select and its buffered fan-out to the window compares
   * - the window edges compared for the held and the arriving token side by
       side, the head selecting the results (203f6e0)
     - 43,594
     - -0.347 ns
     - 4.9% of the period; kept. Worst now ``u_binner_0`` into the window
       decision; bist -0.429 ns, a BIST control path to the grid banks as at
       one lane

Every variant kept passed all eleven bench runs at two lanes with
``profile_cycles`` 1,495, and the placed netlist of 203f6e0 is equivalent to
its RTL (``make ci-equiv``). The equivalence checker, run on the two-lane RTL of 684c6e3 before
any fix against a placed two-lane netlist after them, ended INCONCLUSIVE
(exit 2) three times: against 58adb42's netlist, and against 203f6e0's in the
job of ``make ci-equiv`` with a budget of 1,800 s, once without a reset (no
relation found between the registers; 660 compare points rest on registers
without a partner) and once with ``rst_n`` and ``jtag_trst_n`` held low for
four cycles (budget used up at 1,228 s of the search). The window words, slot
stores and the new code copies have no reset, so the two designs differ in
state that no reset sets. The two lanes' fixes therefore rest on the bench and
not on a proof against the earlier RTL.

The bist mode's worst placed path, from ``u_bist.state`` to the grid banks'
``read_pending``, is a weak ``and2_1`` and ``inv_1`` on a long wire (3.8 ns),
which repair mends: it was -0.984 ns at one lane and -0.945 ns in the third
variant.

The bench at two lanes
----------------------

``signoff run signoff/cru_chip_dual.toml --only coverage,mutants`` on commit
fe8971b passed with coverage of 98.7% of lines and 97.3% of branches, all 30
mutants caught and 18 of 20 in control logic. One survivor, 97, set
``~left1`` to 1 in the resampler's ``flush_step``, so that a profile closed in
the cycle in which its closing beat's lane-1 point was taken, before that
point's write. No case had a closing beat whose lane 0 holds no peak while its
lane 1 opens a new word. The two-lane ``nopeak`` case now ends with a fourth
profile of that kind (its rows in row cell 8, 17 columns without a peak before
column 2047, whose point lands in bin 1019, two words past the last one). The
one-lane cases are unchanged. ``--only bench,coverage,mutants`` on the new
cases (commit 38b1069) caught mutant 97 in ``nopeak``, 19 of 20 in control
logic. The other survivor, 99, is the link transmitter's frame flag of FIFO
slot 3 stuck at 0, which no run can reach at either lane count (run records,
Mutants, survivor 100 of the one-lane run). CI now runs coverage and mutants
for both parts.

Clock trees
-----------

``clk_core`` meets its targets at two lanes. ``clk_link`` does not: its 118
registers sit in two groups about 2 mm apart, the input side in the north-west
(``u_link_rx`` and the FIFO's write side, 386 to 1,187 um in x and 1,213 to
2,030 um in y) and ``u_link_tx`` by the output pads (1,747 to 2,012 um in x,
760 to 934 um in y). The same flow gave three different link trees for
placements of nearly the same netlist whose ``u_link_tx`` lies within 200 um
of the same place: 1.507 to 1.605 ns, met, for the AND-OR variant
(``u_link_tx`` at 779 to 975 um in y); 2.104 to 2.240 ns with 91 buffers, 16
levels and 11,914 um of wire for the per-word variant; and 1.702 to 2.115 ns,
skew 0.412 ns, with 89 buffers, 11 levels and 15,142 um for the variant kept.
The next step must make that tree independent of where ``u_link_tx`` lands (a
placement region for ``u_link_tx`` by ``lout_clk``, or a tree built for the
two groups); this trial does not close it.

Congestion and the gather
-------------------------

The estimated congestion map (``make images``, ``3_place_congestion.png``) is
hottest at both lane counts in the same place: the upper channel between the
bank rows, where it crosses the gather column between the two bank columns,
about 1,480 to 1,570 um in y. At one lane it is a row of isolated hot gcells;
at two lanes it is a continuous red band across the gather column, and more
cells sit in the channel rows beside the banks. The placement picture
(``doc/images/cru_chip_dual_placed.png`` beside ``cru_chip_placed.png``) shows
the two-lane logic filling the gather column from the upper bank row down
into the south-west, and spilling along the channels between the banks.

The global route (trial run on the clock tree database above) used 13.7% of
Metal2 to Metal5 against 10.4% at one lane, and left one gcell edge one track
over its adjusted capacity, vertical, at (1166.4, 597.6) to (1173.6, 604.8) um:
the south-west corner of profile buffer 0, at the west mouth of the channel
between the two profile buffers, not in the gather. The AND-OR variant's global route (cf36ee5) had left 8
edges, 4 on Metal2 and 4 on Metal4, at the mouths of the bank channels by the
gather column. The scan chains thread the gather column as at one lane, and
the scan check and the shift of the placed netlist passed.

Earlier trials on the AND-OR variant (cf36ee5), none kept: a Metal2 adjustment
of 0.35 left 5 edges; 0.30 with no Metal4 adjustment cleared the final table
but left 1 to 2 edges in the recover-power report, which the flow's check
fails; placement densities of 0.60 and 0.62 made the trees miss their
latency targets (``clk_core`` 2.05 ns, ``clk_link`` 2.28 ns); soft blockages
of 20 um at the channel mouths made ``clk_link`` 2.15 ns and still left 7
edges; and timing-driven global placement removes the scan-out buffers that
the stitch placed (FLW-0763), so it cannot be used with this scan flow.

The outline
-----------

The two-lane part places in the released outline at 59.6% of the core less the
keep-out, and its global route is one track short on one edge, which the next
step can clear in place. It does not reach the specification's 53%. At 53%,
the standard cells and memories of this trial (1,625,043 um2) need
3,066,119 um2 of core less the keep-out, a core of about 1,777 um square with
the keep-out, and a die of about 2,487 um square (6.19 mm2, 8% more). That is
above the two-lane part's die-area limit of 5,712,100 um2, and it would not
drop into release 1.0's package and board. The trial's answer is therefore to
keep the released outline at about 60%, and the utilization of the two-lane
part stays listed as not meeting the specification's 53% until the outline is
decided. The placement check holds utilization to 40 to 60%, so the trial's
59.6% has 0.4 points of room there.

Release 1.0 rebuilt
-------------------

``make signoff SIGNOFF_ARGS=--record THREADS=8`` ran on a clean checkout of
commit c3ba530, with an empty home folder, from synthesis to the GDS and the
hand-off views, through the whole sign-off and the project's own checks, in
35 minutes (2,105 s). Sign-off ended::

  SIGNOFF OPEN cru_chip (not signed off): 27 passed; open: routing; not
  applicable: lock, frozen, rebuilt, levels, faults, record

as in release 1.0's run. The routing check's item was tried again with
signoff 1.6d and still counts the 65 bond pads on TopMetal2 as nets above
Metal5, so its pending row stays. Every own check passed (make exit 0,
``HANDOFF CHECK PASS: 18 views read back``). The figures it wrote to
``runs/signoff.csv`` equal release 1.0's in every row (setup +0.734772 ns,
hold +0.083009 ns, 31,841 cells, 641,871 um2 of cells, 46,911 timed
endpoints, 2,179,210 um of wire, 2,067 cycles a profile) except power,
55.2215 mW against 55.2354 mW. Power takes its activity from the bench's
workload run, and the bench has changed to serve both lane counts while its
one-lane runs and FIGURE lines stayed the same. The committed
``runs/signoff.csv`` keeps release 1.0's figures.

Open after the trial
--------------------

* ``clk_link`` misses its latency and skew targets at two lanes (above).
* One global-route edge one track over; the detailed route was not run.
* Utilization 59.6% against 53% (The outline).
* The two-lane RTL fixes are covered by the bench only, with no proof against
  the RTL before them.
* The hand-off, tester and sign-off scripts other than CI's build the one-lane
  part only, as ``make signoff`` does by default.
