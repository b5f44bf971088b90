Metal fill timing and current density
=====================================

Two own checks were added for what sign-off does not check: the timing of the
final layout with its metal fill (``make final-fill-timing``), and the current
density of the supply grid, the straps and the supply pads (``make final-em``).
Both ran as::

  make -f Makefile -f flow/power.mk BUILD=<build> THREADS=3 -o finish \
    final-fill-timing final-em

on a build folder whose results link to the final layout of commit 3c8af87,
so no stage was rebuilt. That layout's DEF is the one of the sign-off run on
9797269 (Sign-off at RTL freeze), whose power figure for the stress workload,
56.5 mW, sets the load. The include file was named on the command line, since
the Makefile did not include it yet. The working tree's constraints held an
uncommitted change of the slew limit. The timing runs were repeated with the
constraints of 3c8af87 and gave the same figures. The fill check took 42 s and
the current density check 7 s at 3 threads.

Fill and timing
---------------

The flow extracts the final layout before the fill script draws the metal fill
into the GDS. The extractor does see fill in the layout database: 40,000 Metal3
squares added as fill in a 300 um window raised the capacitance of 3,746 nets.
So the check reads the 1,039,333 fill squares of the final GDS back into the
database (Metal1 174,031, Metal2 235,434, Metal3 190,653, Metal4 217,696,
Metal5 221,519, the same counts as the fill script's log) and extracts again.
The signal nets go from 447.68 to 457.23 pF. Only the ground capacitance grows
(268.56 to 278.12 pF), and every coupling between nets stays as it was, so the
extractor takes the fill as grounded metal. The specification (Power grid,
Metal fill and timing) lists the share of each layer.

.. list-table::
   :header-rows: 1

   * - mode
     - setup, slow, between registers
     - setup, slow, through pads
     - hold, fast, between registers
     - hold, fast, through pads
   * - func
     - +0.724 to +0.708 ns
     - -2.499 to -2.532 ns, 17 failing
     - +0.102 to +0.105 ns
     - +0.548 to +0.560 ns
   * - bist
     - +0.724 to +0.708 ns
     - -2.499 to -2.532 ns, 17 failing
     - +0.102 to +0.105 ns
     - +0.548 to +0.560 ns
   * - shift
     - +16.377 to +16.340 ns
     - -0.184 to -0.199 ns, 1 failing
     - +0.107 to +0.105 ns
     - +0.548 to +0.556 ns
   * - capture
     - +10.155 to +10.150 ns
     - -0.184 to -0.199 ns, 1 failing
     - +0.107 to +0.105 ns
     - +0.548 to +0.556 ns

Each cell gives the slack without fill, then with it. The fill costs at most
37 ps of setup and 2 ps of hold. The check fails nonetheless::

  [ERROR FLW-0865] func slow with fill: worst setup slack -2.532 ns at
    u_core.u_interp_0.result_s5[1][12]$_DFF_P_/SCD
  [ERROR FLW-0865] shift slow with fill: worst setup slack -0.199 ns at jtag_tdo

The failing paths fail without the fill too. They are the scan inputs from
``lin_data[15:0]`` to the chains' first scan data pins in func and bist, with
their bound of one link cycle, and ``jtag_tdo`` in shift and capture. Both are
the flow's own timing of the pads, which sign-off's slack check does not see
(Sign-off at RTL freeze). The check stays failing until that difference is
resolved, because it judges every endpoint.

Current density
---------------

The check feeds each rail at the bond pads of its five supply pads and loads
it as the IR drop analysis does, 70.66 mW on the core grid at 1.2 V. The pads
together carry the whole load::

  VDD: 138240 pieces, pads feed 58.92 mA, the load draws 58.88 mA
  VSS: 141400 pieces, pads feed 58.89 mA, the load draws 58.88 mA
  VDD  pad u_pad_vdd_4           16.9919   1120.000    1.5%  supply pin at the bond pad
  VDD  TopMetal2 strap at u_pad_vdd_4  12.9300  480.000  2.7%  30.00 um wide
  VDD  worst Via4 cut             0.1071      0.400   26.8%  at (1937.82, 404.90)
  VDD  worst TopVia2 cut          2.2740     10.000   22.7%  at (331.20, 1218.92)
  VSS  TopMetal1 strap at u_pad_vss_4  10.2500  450.000  2.3%  30.00 um wide

Every figure stays under 27% of its limit, with each via piece taken as one
cut, so the check passes. The specification (Power grid, Current density)
gives each pad and strap.

The IR drop analysis (``make final-ir``) places its sources at the middle of
each supply pad's rail. The analyzer ties such a source to the net's top
layer, which is TopMetal2, and the VSS pads on the south and north sides have
their straps on TopMetal1. Their three sources therefore land on the core
ring, and ``final-ir`` leaves out the drop in those straps and rails. Fed at
the bond pads, the same grid reads 5.15 mV (0.429%) on VDD and 3.93 mV
(0.328%) on VSS, against 5.09 and 3.85 mV in ``final-ir``, all well under the
2% limit. ``final-ir`` is unchanged.

Failing on bad input
--------------------

With a copy of the technology LEF whose TopVia2 limit was lowered from 10 to
2 mA per cut, given as ``TECH_LEF``, ``final-em`` failed::

  [ERROR FLW-0824] Current over the limit: VDD worst TopVia2 cut 2.274 mA over
    2.000 mA, VSS worst TopVia2 cut 2.161 mA over 2.000 mA
  make: *** [flow/power.mk:37: final-em] Error 2

The fill listing refused the GDS before fill (``6_1_merged.gds``) with
``fill shapes: no Metal1 fill (8/22)`` and exit status 1, and the extraction
refused a listing with a cut-off line with
``[ERROR FLW-0852] Unparsed fill line: Metal3 100.000 200.000 101.000``.

Not checked
-----------

* Sign-off's own timing extracts the DEF and sees no fill either.
* The fill is taken as grounded, which is the worst case for setup. Floating
  fill couples less, and the shielding that fill gives between signal nets is
  not credited.
* The front-end fill of Activ and poly is not extracted, since the rules hold
  no conductor below Metal1. The extraction rules have one corner, as in the
  flow.
* The analyzer does not tell how many cuts a via piece stands for. Each is
  taken as one cut, which overstates the current per cut up to sevenfold in
  the via stacks.
* A 30 um strap is meshed as three chains. Its row measures the current across
  its middle, while the worst-wire rows divide each piece's current by the
  whole width of its shape.
* The kit rates no supply pad, and the pad cells' metal between the bond pad
  and the rails is not in the LEF, so the pads are judged by their supply pin
  at the bond pad.
* Only DC current on the supply is checked, at 1.25 times the workload's
  average power. Peak currents and signal wires are not checked.
