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
