Gate-level runs of the final netlist
====================================

Two runs of the four-state simulator drive only the chip's pins of the final
netlist (``6_final.v``), from X and without timing (``make gate-bist`` and
``make gate-powerup``, about two seconds each). The figures below are from the
layout of commit 27cf952, with the scan chains stitched.

BIST through the TAP
--------------------

The run resets the TAP and the chip, reads IDCODE (``10c5a001``), enables the
BIST_DONE interrupt over SPI, loads BIST_START through the TAP and waits for
the interrupt. It came 2,594.0 core cycles after the Update-IR, inside the
specified 2,560 to 2,620. BIST_READ then shifted out this result map::

  done  1
   m  fail  first failing address  memory
   0  0     00                     grid bank 0
   1  0     00                     grid bank 1
   2  0     00                     grid bank 2
   3  0     00                     grid bank 3
   4  0     00                     grid bank 4
   5  0     00                     grid bank 5
   6  0     00                     grid bank 6
   7  0     00                     grid bank 7
   8  0     00                     profile buffer 0
   9  0     00                     profile buffer 1
  10  0     00                     input buffer
  STATUS 00000052  IRQ_STATUS 00000200  BIST_RESULT 00010000  irq 1

The run passes only with done set, all 11 fail flags clear, STATUS showing
BIST_DONE without BIST_BUSY or BIST_FAIL, and the interrupt raised. With one
read-data bit of grid bank 5 tied low in a copy of the netlist, the map showed
bank 5 failing and the run failed.

Power-up with only rst_n
------------------------

``jtag_trst_n`` stays high and TCK stopped for the whole run, and ``test_mode``
is held high, so that a scan mode left active would shift the chains. ``rst_n``
is asserted for its minimum of 100 ns with both clocks running. Every control
output is then known, in reset and over 3,000 core cycles after it (10,283
samples on every edge of both clocks):

.. list-table::
   :header-rows: 1

   * - output
     - checked
   * - ``lout_valid``, ``lout_frame``, ``irq``, ``lout_z[15:0]``
     - known and low
   * - ``spi_miso``
     - known and low while ``spi_cs_n`` is high
   * - ``lout_clk``
     - known, equal to ``lin_clk``
   * - ``jtag_tdo``
     - not checked, since the TAP is reset only by TRST or Test-Logic-Reset

CHIP_ID then reads ``43525531`` and STATUS ``00000042`` (GRID_LOST and
BUFFERS_READY), so neither BIST_START nor SCAN_MODE took effect.

Weaknesses
----------

* The runs have no timing (``-nospecify``, no delays from the layout).
* The power-up run catches a fault only where it leaves an output unknown. A
  flop of ``lout_z`` with its reset taken away still passed, because the link
  clear loads it on the first ``lin_clk`` edge inside the reset.
* With TCK running, TMS high and TRST high, the TAP's state stays unknown in
  simulation, and after two TCK cycles the scan mode flop went unknown and
  ``lout_z`` with it. In silicon a TAP that powers up in the IR path can pass
  Update-IR on its way to Test-Logic-Reset and load a random instruction for a
  few TCK cycles. ``rst_n`` clears SCAN_MODE and BIST_START again, so a board
  that asserts ``rst_n`` after its JTAG reset recovers. The interface manual
  (Resets) now states that order; the design is unchanged.
