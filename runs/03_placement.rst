Placement
=========

Each placement ran ``make place`` at 8 threads with seed 7, from synthesis
through the floorplan, pad ring, power grid, scan-flop swap, global and
detailed placement, and reported setup with the placement's parasitic
estimate.

First placement
---------------

With two lanes the placed design reached 56.6% and then 57.4% utilization
against the planned 53%, and the worst internal paths ran through the
resampler's window decision (``u_resampler.held`` to ``word_data``, -0.83 ns,
then -0.35 ns after its compares were registered). The link outputs read
-0.91 to -1.20 ns: before the clock tree the forwarded clock on ``lout_clk`` is
ideal and leaves out its own output pad, while the data pass through theirs,
so those paths are reported apart from now on and judged after the tree.

One lane
--------

With one lane (see Lane count) the same floorplan gives 53.2% and, after the
resampler's word drain, 53.9%. The worst internal path is now in the
register file's cycle accounting::

  u_core.u_unpack.slot_valid[0] -> u_core.u_regs.slot_cycles[0][11]   -0.294 ns (func)

The bist mode reads -0.250 ns. Both are inside the 5% of the period (-0.36 ns)
that placement may leave to the tree and repair.

What the pictures show
----------------------

The cells form one mass over the central column between the bank columns, a
band under the input FIFO, and the south-west and south, below the banks. Few
cells sit between the FIFO and the west pads or east of the profile buffers,
so the link receiver and transmitter are not yet where the plan puts them. The
estimated congestion has two hot spots: the central column at the mouths of
the upper bank channels, where the crossbar runs, and the west mouth of the
profile-buffer channel. Vertical stripes follow the TopMetal1 straps, whose via
stacks take Metal2 to Metal5 tracks. Global placement ends at an overflow of
0.099.

Not run
-------

Clock trees, routing, hold, and timing at the fast corner and in the scan
modes.
