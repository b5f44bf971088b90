Scan chains, shift hold and supply straps
=========================================

The flow now stitches the chains after the first global placement (commit
380a5c8): 16 chains of 322 to 327 flops from ``lin_data[15:0]`` to
``lout_z[15:0]``, with 9 lockup latches in chains 6, 9, 12, 13 and 15, where
they pass between the link receiver's and the core's flops. The whole flow from floorplan to
GDS takes about 4 minutes at 8 threads. Setup in func at the slow corner read
-0.483 ns after placement, against -0.294 ns before stitching, because every
path now passes a scan flop's mux; after the clock tree and repair it reads
+0.445 ns in sign-off's slack check.

Shift hold
----------

Sign-off's slack check on the first stitched layout found hold failing in
shift only::

  hold/shift/slow_1p08V_125C: -1.2233 ns, lin_data[12] to
    u_core.u_in_fifo.u_write_pointer_sync.stage1[8]$_DFF_PP0_/SCD;
    29 of 10504 endpoints miss
  hold/shift/fast_1p32V_m40C: -0.10201 ns, u_core.u_in_fifo.write_gray[4]$_DFF_PP0_/Q
    to u_core.u_in_fifo.u_write_pointer_sync.stage1[4]$_DFF_PP0_/D; 14 endpoints miss

The flow repairs hold with the functional constraints, in which every path
between ``clk_core`` and ``clk_link`` has a false hold. In shift the tester
drives the two clocks in phase, so the scan input of each chain (a
``clk_link`` input into a ``clk_core`` flop in 15 of 16 chains), the lockup
latches and the synchronizers' first stages need hold as within one clock.
The layout's constraints (``flow/layout.sdc``) now take back the hold side of
those exceptions, so the repair after the clock tree sees them.

That added about 1.3 ns of hold delay to each scan input, which then missed
the functional bound of one core cycle on the same path (-0.51 ns at global
route). Since a scan flop samples its scan data pin only with the scan enable
high, and ``test_mode`` holds it low in func and bist, those paths now keep a
bound of one link cycle through the ``lin_data[15:0]`` pads
(``constraints/cru_chip_async.tcl``). A false path from the ports was tried
first; sign-off's crossing check then read ``lin_data[15:0]`` as asynchronous
inputs and its constrained check reported the crossing without a bound, so it
was replaced by the bound.

In capture, ``lout_z[15:0]`` show the chains' last flops, which the crossing
check found as 12 crossings from ``clk_core`` to the forwarded link clock. The
tester strobes them only while shifting, and they are listed as such.

.. list-table::
   :header-rows: 1

   * - sign-off slack check
     - first stitched layout (380a5c8)
     - after the changes (2ff85f3)
   * - setup, worst of all modes and corners
     - +0.127 ns (func, scan input)
     - +0.445 ns
   * - hold in shift, slow corner
     - -1.223 ns, 29 endpoints
     - met
   * - hold in shift, fast corner
     - -0.102 ns, 14 endpoints
     - met
   * - hold, worst of all modes and corners
     - -1.223 ns
     - +0.095 ns

Supply straps
-------------

The IR-drop script, feeding each rail at its five supply pads alone, showed
that the grid generator had joined the core ring to the pads only on the west
and east sides and had passed over the supply pads there. The core drew its
current through the pad ring's own rails, and the script read 0.839% (VDD) and
0.647% (VSS) at 1.25 times the workload's power on the layout of 0c59266, with
the pad ring's TopMetal1 rails added for the analysis. Each supply pad now has
its own strap to the ring (``flow/floorplan/pad_straps.tcl``).

The first version of the straps failed the kit's deck on windows around three
supply pads (TopMetal1 notch TM1.b, doubled TopVia2 cuts TV2.a and TV2.b, from
overlapping the grid's own straps) and the project's TopMetal2 spacing check
(3 um beside a wide line over 51 um). Keeping 5.5 um from every grid strap
cleared all three; the whole sign-off run's DRC then found only the density
rules.

.. list-table::
   :header-rows: 1

   * - static drop at 1.25 times the workload's power, fed from the supply pads
     - VDD
     - VSS
   * - without straps (0c59266, 71.5 mW)
     - 0.839%
     - 0.647%
   * - with straps (a7170ae, 70.8 mW)
     - 0.403%
     - 0.358%

Not checked here: electromigration on the straps and the pad ring's rails.
