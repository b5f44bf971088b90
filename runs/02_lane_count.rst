Lane count
==========

The lane count was set from one synthesis of one RTL revision (commit
e331cf0), run once with ``LANES`` = 2 and once with ``LANES`` = 1, with the
same script and constraints.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - cells
     - registers
     - worst slack, ideal clocks
   * - 2
     - 39,358
     - 5,670
     - -1.37 ns
   * - 1
     - 30,251
     - 5,039
     - -1.29 ns

One lane comes nearest the estimate of 31,000 cells, so the chip is built
with one lane and the cycle budget becomes 3,000 a profile, as the
requirements allow. The sign-off goal first stated the two-lane budget of
1,500 cycles and was listed as open for that reason, until the specification's
limits were restated for one lane at 3,000 cycles. Both worst paths were in the
resampler's window decision, which was shortened afterwards.
