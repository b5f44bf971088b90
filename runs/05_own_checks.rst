Own checks on bad inputs
========================

Each check that the project writes was run once on a deliberately bad input
and seen to fail, then on the good input and seen to pass.

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - result
   * - ``make ci-model``
     - the second line of ``tests/cases/normal/regs.hex`` changed to ``0123``
     - ``diff`` of the committed and regenerated cases, make error 1
   * - ``make check`` (``flow/check_placed.py``)
     - a copy of the placed DEF with cell ``_33551_`` moved into the keep-out
     - "FAIL 1 instances in the keep-out, such as _33551_", make error 2
   * - placement checks (``flow/report/checks.tcl``)
     - a copy of the placed database with the VDD pin of ``u_core.u_regs.irq`` taken off its net
     - "FLW-0732 1 supply pins are on no net", exit 1
   * - ``make check`` (``flow/check_topmetal2.py``)
     - a copy of the placed DEF with a second 6 um VDD strap on TopMetal2, 3 um from the first over 1,313 um
     - "FAIL VDD and VDD ... gap 3.00 um over 1313.4 um", make error 1
   * - ``make ci-equiv``
     - a copy of the placed netlist with cell ``_26747_`` changed from ``sg13g2_nand2_1`` to ``sg13g2_nor2_1``
     - no proof within the 600 s budget, 230 differing points, the changed cell named as the suspect, make error 2
   * - ``make bench``
     - the chip at commit 6a39b54, whose workload profile read 2,087 cycles against the model's 2,048 plus 24
     - "FAIL workload", make error 1
   * - ``make final-check`` (``flow/check_placed.py`` on the final DEF)
     - a copy of the final DEF of a7170ae with one Metal5 segment of net ``_00097_`` moved to TopMetal1 and one Metal3 segment of ``_00098_`` drawn inside the keep-out
     - "FAIL the keep-out holds a wire of _00098_" and "FAIL 1 signal nets are routed above Metal5, such as _00097_ on TopMetal1", make error 2
   * - ``make check`` and ``make final-scan-check`` (``flow/check_scan.py``)
     - in a trial build before the flow called the stitcher, a copy of the placed DEF with one lockup latch bypassed, and one with chain 3's order shuffled
     - "FAIL chain 12: no lockup latch from u_core.u_in_fifo.u_in_fifo_mem.dout_q[15]$_DFFE_PP_ (clk) to u_core.u_link_rx.data_q[18]$_DFF_P_ (lin_clk)"; "FAIL chain 3 is 9.88 times as long as a nearest-neighbour order of its flops, above 1.3"; make error 2 each
   * - ``make scan-sim``
     - in the same trial build, a copy of the placed netlist with two neighbours of chain 5 swapped
     - "chain 5: length 325, 359 bits checked, 180 wrong", make error 2
   * - ``make gate-bist``
     - a copy of the final netlist of 0c59266 with read-data bit 17 of grid bank 5 cut and tied low
     - the result map shows grid bank 5 failing at address 00, "FATAL: grid bank 5 fails", make error 2
   * - ``make gate-powerup``
     - a copy of the same netlist with the reset pin of the scan mode flop in the TAP tied high
     - "FATAL: unknown output in reset", with ``lout_z``, ``lout_valid``, ``lout_frame``, ``spi_miso`` and ``irq`` unknown, make error 2
   * - ``make final-ir``
     - on the layout of 0c59266, the limit set to 0.7%, and a copy of that layout with the core ring's pad straps cut
     - "FLW-0783 IR drop over the limit: VDD drops 0.839%, above 0.7%"; "PSM-0069 Check connectivity failed on VDD"; make error 2 each
   * - ``make final-hold-area``
     - on the layout of 0c59266, the limit set to 0.5%, and a name pattern that matches no hold buffer
     - "FAIL: hold buffers take 0.936% of the standard-cell area, above 0.5%"; "FAIL: no cell matches the hold buffer pattern"; make error 2 each
   * - ``make final-pad-slew``
     - on the layout of 0c59266, a copy of the constraints with a 40 pF board load, and a copy of the pad Liberty with its ``c2p`` arc renamed
     - "OUTSIDE load, pad slew, bond slew" on all 22 output pads at the slow corner; "unreadable: no c2p to pad arc"; make error 2 each
   * - ``make final-keepout`` (``flow/check_keepout_gds.py``)
     - the final GDS of a7170ae, filled by the kit's filler, before the rows stopped short of the keep-out
     - "FAIL" on Metal1 to Metal5 and TopMetal1 fill (2,550 to 3,660 shapes a layer) and on the well and implant of the row-end cells (0.07 to 0.24 um inside), exit 1
