Scan Hand-off
=============

This manual gives what a pattern generator and a tester need to shift and
capture the scan chains of ``cru_chip``. The chain order itself is in the scan
chain definition, which is traced from the placed layout and committed beside
this manual.

Chains
------

Every flop except the TAP's is a scan flop (``sg13g2_sdfrbpq_1``). Sixteen
chains run from ``lin_data[n]`` to ``lout_z[n]``, for n from 0 to 15. Position 1
of a chain is next to its scan input, so the bit shifted in first leaves first.
The chains are balanced within 10 flops. Where a chain passes from a
``clk_core`` flop to a ``clk_link`` flop or back, a lockup latch
(``sg13g2_dllrq_1``, transparent while the clock of the flop before it is low)
sits between them. A lockup latch adds no shift cycle and holds no state that a
pattern must set.

The scan chain definition lists, for each chain, its scan input and output, its
length and its lockup latches, then every element in shift order with its
clock. It is rewritten by ``make scan-chains`` from the placed layout, and CI
fails when the committed copy differs from the layout.

Not on a chain:

- the TAP's own flops, which select scan mode and must keep it while the chains
  shift,
- the 11 SRAMs, whose enables the wrappers hold low in scan mode. Their read-data
  flops and BIST comparators are scan flops. A pattern that loads a wrapper's
  ``read_pending`` flop high makes a ``clk`` capture load the read-data flops
  (``dout_q``) from the memory's output, which still holds its last read word
  and is unknown to a pattern generator, so those flops must be masked. In the
  capture simulation's four patterns they were 3.5% of the captured bits.

Entering scan mode
------------------

.. list-table::
   :header-rows: 1

   * - step
     - pins
   * - reset the TAP
     - ``jtag_trst_n`` low, or five TCK cycles with ``jtag_tms`` high
   * - load the instruction SCAN_MODE (``0010``)
     - IR scan on ``jtag_tck``, ``jtag_tms``, ``jtag_tdi``; scan mode starts at Update-IR
   * - hold the chip reset inactive
     - ``rst_n`` high for the whole test, since ``rst_n`` clears the scan mode flop
   * - leave the TAP in Run-Test/Idle
     - ``jtag_tms`` low, ``jtag_tck`` may stop

Scan mode ends when the TAP is reset or another instruction is loaded, or when
``rst_n`` is asserted. In scan mode the asynchronous resets of the core and link
domains are held inactive, the clock gates' test input is the scan enable (so
they pass every shift clock and follow their own enable in a capture), and
``lout_z[15:0]`` carry the chain outputs. ``test_mode`` is the scan enable: high
to shift, low to capture.

Shift
-----

The tester drives ``clk`` and ``lin_clk`` in phase at 40 ns with ``test_mode``
high. Scan inputs are applied 1.0 ns to 4.5 ns after the rising clock edge, and
scan outputs are valid within 5.0 ns of the rising edge at ``lout_clk``, which
follows ``lin_clk``. The longest chain sets the number of shift cycles.

Capture
-------

With ``test_mode`` low, the tester gives capture cycles of 20 ns. Only one of
``clk`` and ``lin_clk`` may be pulsed in each capture cycle. A path between the
two domains (the input FIFO's and the transmitter's Gray pointers and
handshakes) is then launched by one capture and captured by a later one, never
by the same edge pair, so the pattern generator must not pulse both clocks in
one capture. The layout is timed on that rule in the capture mode of the
constraints, and does not meet hold between the domains without it.

``jtag_tck`` stays stopped during capture. ``spi_sclk``, ``spi_cs_n`` and
``spi_mosi`` enter through synchronizers and may be held at any value. ``rst_n``
stays high.

Patterns
--------

The stuck-at patterns are written by the project's pattern generator from
each part's final netlist (``make atpg``) and handed off as STIL (IEEE 1450)
in ``test/PART.stil`` of the hand-off folder (``make handoff``). The file holds
the signals, the 16 chains of the scan chain definition with their cells, the
waveform tables below, the scan-mode entry as the macro ``test_setup``, the
procedures ``load_unload``, ``capture_clk`` and ``capture_lin_clk``, and every
pattern. Pattern 0 is a chain test: a load of 0011 repeated along every chain,
unloaded by the next load with no capture between. Every other pattern is a
load, one capture with a single pulse of ``clk`` or of ``lin_clk``, and an
unload that overlaps the next load. The hand-off check reads the file back and
requires the generator's patterns, and the gate-level replay of every pattern
reads the patterns from the file that the reader writes.

.. list-table::
   :header-rows: 1

   * - cycle
     - period
     - waveform
   * - scan-mode entry
     - 100 ns
     - ``jtag_trst_n``, ``jtag_tms`` and ``jtag_tdi`` set at 0 ns, ``jtag_tck``
       rising at 50 ns and falling at the start of the next cycle
   * - shift
     - 40 ns
     - ``clk`` and ``lin_clk`` high from 0 to 20 ns, scan inputs set at 3 ns,
       ``lout_z`` strobed at 30 ns
   * - capture
     - 20 ns
     - ``test_mode`` low and the capture inputs set at 0 ns of the first
       cycle, the outputs strobed at 15 ns of the second, the one clock high
       from 0 to 10 ns of the third

The strobe at 30 ns of a shift cycle lies after the latest valid time of
``lout_z`` (11.2 ns: ``lout_clk`` lags ``lin_clk`` by up to 6.2 ns at the slow
corner, then 5.0 ns) and before its earliest change in the next cycle (42.4
ns at the fast corner).

A capture sets ``lin_data[29:0]``, ``lin_valid``, ``lin_frame``, ``spi_sclk``,
``spi_cs_n`` and ``spi_mosi``, which keep their scan-mode entry values (all
low but ``spi_cs_n``) until the first capture and the last capture's values
while shifting. ``rst_n`` and ``jtag_trst_n`` stay high, ``jtag_tms``,
``jtag_tdi`` and ``jtag_tck`` low. Every output (``irq``, ``jtag_tdo``,
``lout_clk``, ``lout_frame``, ``lout_valid``, ``lout_z[15:0]`` and
``spi_miso``) is strobed before the pulse. An expected value of X masks every
bit that the generator cannot predict. The memories' outputs hold their last
read word, so the read-data flops that a capture loads from a memory are
masked, and so is any flop or output that such a value reaches.

The generator's report for each part (titled "PART stuck-at test", written by
``make atpg`` and committed by ``make atpg-report``) gives the faults by class
and unit, the pattern count and the test time. The test program interface
gives the test time and supply currents for the tester.
