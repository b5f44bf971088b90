First route
===========

``make finish`` at commit 418f100 took the placed design through the clock
tree, global and detailed routing, repair on extracted wires, fill cells and
the GDS with the kit's seal ring and metal fill, in about 6 minutes at 8
threads. Scan chains are not stitched in this layout.

Global routing first stopped on one gcell at the mouth of the upper east bank
channel, with 11 vertical wires on 10 tracks, once the output delay on
``lout_clk`` had been dropped from the constraints::

  violation type: Vertical congestion
  comment: capacity:10 usage:11 congestion:1
  bbox = (1375.2000, 1483.2000) - (1382.4000, 1490.4000)

Metal4's adjustment went from 0.15 to 0.1, and global routing then ended
without overflow. The router reported no DRC violation and no antenna
violation (two diodes at global route, ten during detailed routing).

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup worst
     - setup TNS
     - hold worst
     - link outputs, setup and hold
   * - func, slow
     - -0.240
     - -0.368
     - +0.230
     - +2.822, +0.896
   * - func, fast
     - +3.297
     - 0
     - +0.101
     - +3.980, +0.660
   * - bist, slow
     - -0.240
     - -0.368
     - +0.248
     - +2.822, +0.896
   * - bist, fast
     - +3.297
     - 0
     - +0.110
     - +3.980, +0.660

Figures are from the flow's own reports on extracted parasitics with
propagated clocks, one corner loaded at a time. The three setup misses are
the output ports ``jtag_tdo``, ``irq`` and ``spi_miso``. The extraction puts
about 1.5 pF on each pad's ``pad`` pin against 0.22 pF in the pad's Liberty,
which slows every pad; it also cuts the link inputs' setup slack from +2.2 to
+0.3 ns. Whether the sign-off extraction sees the same is what the whole
sign-off run will show.

The link outputs, which read -0.96 ns at placement with the forwarded clock
ideal, pass once the tree is built: ``lout_clk`` has its own leaf on the
transmitter's branch.

The clock trees are deep: ``clk_core`` has about 1,200 buffers, latencies of
3 to 5 ns and 1.16 ns of setup skew in the final report, and the SRAMs are
clocked about 0.7 ns early. About 530 hold buffers were added, mostly for the
profile buffers' data inputs after routing. Their area share, IR drop, DRC and
LVS were not measured by the flow.
