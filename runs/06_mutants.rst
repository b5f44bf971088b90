Mutants
=======

The sign-off mutation run (``make ci-function``, commit 60881a1) draws 36
mutants over all modules and 24 more in control logic. Some are proved to
change no output and are replaced. Of the rest, the bench caught 29 of 30 over
all modules and 16 of 20 in control logic, against bars of 26 and 14.

Before the tap run gained three checks it caught 13 of 20 in control logic.
The three mutants that it then caught are a GRID_DATA write accepted during a
memory test, the BYPASS register taking TDI outside Shift-DR, and March C-
elements run with the wrong number of operations, which the bench now sees as
a test that does not end 2,560 to 2,620 core cycles after Update-IR.

Five mutants survive. Each is listed with the reason that no bench run sees
it.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - why it survives
   * - 28
     - ``cru_resampler``, bit 11 of a Z code read from the token queue's store stuck at 1
     - The store is read only when the queue holds more than one token, which the word drain made rare; no case yet has codes with bit 11 low while the queue backs up. Open: a case that writes behind the transmitter with low Z values would show it.
   * - 100
     - ``cru_link_tx``, the frame flag of FIFO slot 3 stuck at 0
     - The flag is set only with bin 0, and every profile has 1,024 bins while the pointers restart at 0 after each clear, so bin 0 never lands in slot 3.
   * - 101
     - ``cru_sram_1p`` of profile buffer 1, memory enable stuck at 1
     - With write and read enables low the macro does nothing; the enable matters only in scan mode, where the RTL has no chains. Open until the scan shift simulation on the netlist.
   * - 107
     - ``cru_core``, scan enable with scan mode inverted
     - In functional mode with ``test_mode`` high the clock gates then stay open, so gated registers load every cycle; their valid bits run on the free clock, so no output changes. Power alone differs.
   * - 108
     - ``cru_interp``, the tag register not cleared by the data-path clear
     - The valid bits beside it are cleared, so a stale tag is never used.
