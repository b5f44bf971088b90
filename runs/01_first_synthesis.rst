First synthesis
===============

The first synthesis of the whole chip, at commit 96d42a9 with two lanes and
the registers kept one to one, gave 57,406 cells against the estimate of
31,000. The hierarchy was kept for the count, so each unit could be read
alone.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - planned
   * - ``cru_resampler``
     - 25,960
     - 4,500
   * - ``cru_interp``, two
     - 6,056 and 6,124
     - 10,000 together
   * - ``cru_gather``
     - 4,400
     - 5,000
   * - ``cru_regs``
     - 2,587
     - 3,000 with SPI
   * - ``cru_binner``, two
     - 2,057 and 2,087
     - 1,500 together

The resampler alone was over five times its budget. Its retire queue held 40
words of 75 bits and took several words a cycle, and its window was copied
every cycle, so 12,206 of the chip's cells were AOI multiplexers. The
resampler was rebuilt around a queue of tokens (points) in front of a
five-word window that writes one leaving word a cycle, which brought it to
7,790 cells and the chip to 39,358.

The same run put the worst estimated paths in the interpolator's first stage
(-0.42 ns, corner difference and multiply in one cycle) and the binner's scale
product (-0.41 ns). Both units gained a stage, and the estimate moved to about
+0.17 ns.
