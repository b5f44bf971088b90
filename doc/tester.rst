Test Program Interface
======================

``cru_chip`` is tested through its pads alone. An IEEE 1149.1 test access
port (TAP) selects the two test modes: full scan through sixteen chains, and a
March C- memory test of all 11 SRAMs whose result is read back through the TAP.
This manual gives what a test program needs for both. Four items go with it
to the tester:

.. list-table::
   :header-rows: 1

   * - item
     - content
     - source
   * - the pinout (title "cru_chip pinout")
     - every pad with its side, number, bond pad centre, cell, signal,
       direction and supply
     - generated from the placed layout by ``make pinout``
   * - the scan chain definition (title "cru_chip scan chains")
     - scan mode, scan enable, scan clocks, and for each chain its ports,
       length, lockup latches and flop order
     - generated from the placed layout by ``make scan-chains``
   * - ``tests/gate/cru_chip_bist.svf``
     - TAP reset, IDCODE, BIST_START, the wait for the test and BIST_READ, in
       Serial Vector Format
     - written for the tester and replayed on the final netlist by
       ``make gate-bist``
   * - the scan patterns, ``test/cru_chip.stil`` of the hand-off
     - the scan-mode entry, the load, unload and capture procedures and every
       stuck-at pattern, in STIL
     - written from the final netlist by ``make atpg``, read back by ``make
       handoff-check`` and replayed on the final netlist by ``make
       final-atpg``

CI compares the committed pinout and scan chain definition with the placed
layout, and ``make final-pinout`` compares the pinout with the final layout.

The two-lane part ``cru_chip_dual`` (release 1.1) has its own files of the
same kinds, generated and compared in the same way:

.. list-table::
   :header-rows: 1

   * - file
     - content
     - source
   * - ``doc/pinout_dual.txt`` (title "cru_chip_dual pinout")
     - the same 81 pads, signals, sides and order as ``doc/pinout.txt``, with
       the bond pad centres of its 2,505 x 2,505 um die
     - ``make PART=cru_chip_dual pinout``; ``make pinout-order`` compares the
       two pinouts in every column but the coordinates
   * - ``doc/scan_chains_dual.txt`` (title "cru_chip_dual scan chains")
     - 16 chains of 394 to 395 flops with 7 lockup latches, so a full load or
       unload takes 395 shift cycles (release 1.9)
     - ``make PART=cru_chip_dual scan-chains``
   * - ``tests/gate/cru_chip_dual_bist.svf``
     - as the one-lane file, with the IDCODE ``10C5B001``
     - replayed on the part's final netlist by ``make PART=cru_chip_dual
       gate-bist``: all 11 memories pass
   * - ``test/cru_chip_dual.stil`` of the part's hand-off
     - its scan patterns in STIL
     - ``make PART=cru_chip_dual atpg``, replayed by ``make
       PART=cru_chip_dual final-atpg``

Pads
----

The pinout numbers the 81 pads counter-clockwise from the south-west corner of
the die: the south side from west to east, then the east, north and west
sides. Bond pad centres are given in um from that corner. Every supply pad
must be connected, 5 VDD, 5 VSS, 3 IOVDD and 3 IOVSS. Signal pads switch on
the I/O supply.

.. list-table::
   :header-rows: 1

   * - pins
     - use in test
   * - ``jtag_tck``, ``jtag_tms``, ``jtag_tdi``, ``jtag_tdo``
     - TAP, TCK at most 10 MHz
   * - ``jtag_trst_n``
     - TAP reset, active low, asynchronous
   * - ``rst_n``
     - chip reset, active low, high for the whole scan test
   * - ``test_mode``
     - scan enable while SCAN_MODE is the instruction, held low otherwise
   * - ``clk``
     - core clock, 140 MHz for the memory test, scan clock
   * - ``lin_clk``
     - link clock, 100 MHz for the memory test, scan clock
   * - ``lin_data[15:0]``
     - scan inputs of chains 0 to 15
   * - ``lout_z[15:0]``
     - scan outputs of chains 0 to 15
   * - ``lout_clk``
     - ``lin_clk`` forwarded, the reference for the scan output strobe

Test access port
----------------

TMS and TDI are sampled on the rising edge of ``jtag_tck``. TDO changes on the
falling edge, so the tester strobes it on the next rising edge. TDO is driven
low outside Shift-IR and Shift-DR and is never left floating.

.. list-table::
   :header-rows: 1

   * - property
     - value
   * - instruction register length
     - 4 bits
   * - Capture-IR value
     - ``0001``, shifted out as 1, 0, 0, 0
   * - instruction after TRST or Test-Logic-Reset
     - IDCODE

.. list-table::
   :header-rows: 1

   * - opcode
     - instruction
     - data register
     - length
     - effect
   * - ``0001``
     - IDCODE
     - device identification
     - 32
     - captures ``10C5A001`` (``cru_chip``) or ``10C5B001`` (``cru_chip_dual``)
   * - ``0010``
     - SCAN_MODE
     - bypass
     - 1
     - scan mode from the falling TCK edge in its Update-IR
   * - ``0011``
     - BIST_START
     - bypass
     - 1
     - starts the memory test at the falling TCK edge in its Update-IR
   * - ``0100``
     - BIST_READ
     - memory test result
     - 100
     - captures the result map
   * - ``0000``, ``0101`` to ``1111``
     - BYPASS
     - bypass
     - 1
     - captures 0

The IDCODE register holds ``10C5A001`` in ``cru_chip`` and ``10C5B001`` in
``cru_chip_dual``:

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - value
   * - 31 to 28
     - version
     - ``1``
   * - 27 to 12
     - part number
     - ``0C5A`` (``cru_chip``, one lane), ``0C5B`` (``cru_chip_dual``, two lanes)
   * - 11 to 1
     - manufacturer identity
     - ``000``
   * - 0
     - fixed by IEEE 1149.1
     - 1

The manufacturer identity ``000`` is not a JEDEC JEP106 code, so a board
tester must not look the part up by it.

The TAP has no boundary-scan register. SAMPLE/PRELOAD and EXTEST are therefore
absent, and their usual opcodes select BYPASS, so an interconnect test of the
board cannot use this chip's pins.

Resets
~~~~~~

.. list-table::
   :header-rows: 1

   * - reset
     - controller
     - instruction
     - SCAN_MODE and BIST_START
     - other
   * - ``jtag_trst_n`` low, asynchronous
     - Test-Logic-Reset
     - IDCODE
     - cleared
     - TDO low, the BIST done synchronizer cleared
   * - Test-Logic-Reset, five TCK cycles with TMS high
     - Test-Logic-Reset
     - IDCODE, at the falling TCK edge
     - cleared at the falling TCK edge
     - none
   * - ``rst_n`` low
     - kept
     - kept
     - cleared at once, and held cleared until two rising TCK edges after
       ``rst_n`` rises
     - the whole core, the memory test result included

The board must assert ``jtag_trst_n`` at power-up and hold it low until the
supplies and TCK are stable, then release it with TMS high. A TAP that powers
up without TRST can pass Update-IR on its way to Test-Logic-Reset and load a
random instruction (Interface manual, Resets). The SVF file starts with TRST
for the same reason.

Because ``rst_n`` clears SCAN_MODE and BIST_START through a synchronizer on
TCK, an instruction that is to take effect must reach its Update-IR at least
two rising TCK edges after ``rst_n`` rises. An IR scan that starts in
Run-Test/Idle after ``rst_n`` is high always meets this.

Memory test
-----------

The memory test runs on the core clock. Before it the tester holds ``rst_n``
low for at least 100 ns with ``clk`` at 140 MHz and ``lin_clk`` at 100 MHz,
then high, and keeps ``test_mode`` low. ``lin_clk`` must keep running, because
the test waits for the link side of the input buffer to go idle before it
enables the memories. The SVF file then runs these sequences:

.. list-table::
   :header-rows: 1

   * - sequence
     - SVF statements
     - TCK cycles
     - TDO compared
   * - TAP reset
     - ``TRST ON``, ``RUNTEST RESET 5 TCK``, ``TRST OFF``, ``STATE IDLE``
     - 6
     - none
   * - IDCODE
     - ``SIR 4 TDI (1)``, ``SDR 32``
     - 10 and 37
     - Capture-IR ``0001``, IDCODE ``10C5A001``
   * - BIST_START
     - ``SIR 4 TDI (3)``
     - 10
     - Capture-IR ``0001``
   * - wait for the test
     - ``RUNTEST IDLE 400 TCK``
     - 400
     - none
   * - BIST_READ
     - ``SIR 4 TDI (4)``, ``SDR 100``
     - 10 and 105
     - Capture-IR ``0001``, result ``0000000000000000000000001``

Every scan ends in Run-Test/Idle (``ENDIR IDLE``, ``ENDDR IDLE``). The 578 TCK
cycles take 57.8 us at 10 MHz, the limit that the file states with
``FREQUENCY 1.0E+07 HZ``. All 144 TDO bits of the scans are compared, so a
part passes only with done set and every fail flag and first failing address
zero.

Wait for the test
~~~~~~~~~~~~~~~~~

The test ends at most 2,620 core cycles after the Update-IR of BIST_START
(Interface manual, Memory test), which is 18.71 us at 140 MHz. Its done flag
then needs two rising TCK edges to cross the synchronizer into the TAP, 0.2 us
at 10 MHz, so the result is ready 18.91 us after the Update-IR. The wait of
400 TCK is 40 us at 10 MHz, 2.1 times that, and still covers a core clock down
to 66 MHz. A slower TCK only lengthens it. The 13 TCK cycles of the BIST_READ
scans before its Capture-DR add to the margin and are not counted.

``make gate-bist`` runs the file on the final netlist of commit 3c8af87. The
test ended 2,594.0 core cycles after the Update-IR, 0 of 144 compared TDO bits
differed, and the shortest wait with which the same run still passed was
174 TCK.

Result map
~~~~~~~~~~

BIST_READ captures 100 bits, shifted out from bit 0. Bit 0 is the done flag.
For memory m, bit 1 + 9m is its fail flag and bits 2 + 9m to 9 + 9m are its
first failing address, least significant bit first. Every bit reads 0 until
the test is done, and an address stays 0 while its flag is clear. In SVF hex
the bit shifted first is the rightmost.

.. list-table::
   :header-rows: 1

   * - m
     - SRAM instance
     - role
     - fail bit
     - address bits
   * - 0
     - ``u_core.u_gather.u_grid_bank_0.g_w48.u_macro``
     - grid bank, row residue 0, even columns
     - 1
     - 2 to 9
   * - 1
     - ``u_core.u_gather.u_grid_bank_1.g_w48.u_macro``
     - grid bank, row residue 0, odd columns
     - 10
     - 11 to 18
   * - 2
     - ``u_core.u_gather.u_grid_bank_2.g_w48.u_macro``
     - grid bank, row residue 1, even columns
     - 19
     - 20 to 27
   * - 3
     - ``u_core.u_gather.u_grid_bank_3.g_w48.u_macro``
     - grid bank, row residue 1, odd columns
     - 28
     - 29 to 36
   * - 4
     - ``u_core.u_gather.u_grid_bank_4.g_w48.u_macro``
     - grid bank, row residue 2, even columns
     - 37
     - 38 to 45
   * - 5
     - ``u_core.u_gather.u_grid_bank_5.g_w48.u_macro``
     - grid bank, row residue 2, odd columns
     - 46
     - 47 to 54
   * - 6
     - ``u_core.u_gather.u_grid_bank_6.g_w48.u_macro``
     - grid bank, row residue 3, even columns
     - 55
     - 56 to 63
   * - 7
     - ``u_core.u_gather.u_grid_bank_7.g_w48.u_macro``
     - grid bank, row residue 3, odd columns
     - 64
     - 65 to 72
   * - 8
     - ``u_core.u_profile_buf.u_profile_buf_0.g_w64.u_macro``
     - profile buffer 0
     - 73
     - 74 to 81
   * - 9
     - ``u_core.u_profile_buf.u_profile_buf_1.g_w64.u_macro``
     - profile buffer 1
     - 82
     - 83 to 90
   * - 10
     - ``u_core.u_in_fifo.u_in_fifo_mem.u_macro``
     - input buffer, both ports
     - 91
     - 92 to 99

The grid banks are 256 x 48 macros, the profile buffers 256 x 64 and the input
buffer a two-port 256 x 32. The address is the word that the failing read
addressed.

As an example, the same run on a copy of the netlist with bit 7 of grid bank
5's BIST address tied low read ``0000000000040400000000001``. Its set bits are
0, 46 and 54. Bit 0 is done. Bit 46 is 1 + 9 x 5, the fail flag of memory 5,
grid bank 5. Bit 54 is bit 7 of that memory's address field (bits 47 to 54),
so its first failing address is ``80``. That is the first word of the upper
half, which with the address bit tied low reads back the word just written at
``00``. The SVF compare failed at bits 46 and 54, and BIST_RESULT read
``00010020`` over SPI.

Scan
----

Sixteen chains run from ``lin_data[n]`` to ``lout_z[n]``. In release 1.9's
layout they hold 344 to 350 flops each and 11 lockup latches in all, so a full
load or unload takes 350 shift cycles (release 1.4: 322 to 327 flops, 13
lockup latches, 327 cycles; release 1.3: 324 or 325 flops, 9 lockup latches,
325 cycles). The scan chain definition gives the order of every chain,
position 1 next to its scan input, and the clock of every element. The bit
shifted in first leaves first. Lockup latches add no shift cycle.

Setup
~~~~~

.. list-table::
   :header-rows: 1

   * - step
     - pins
   * - power up with the TAP and the chip in reset
     - ``jtag_trst_n`` low, ``rst_n`` low, ``test_mode`` low
   * - release the chip reset
     - ``rst_n`` high, and high until the test ends
   * - release the TAP reset
     - ``jtag_trst_n`` high with ``jtag_tms`` high
   * - load SCAN_MODE from Run-Test/Idle
     - IR scan of ``0010`` (``SIR 4 TDI (2) TDO (1)``), scan mode from the
       falling TCK edge in Update-IR
   * - park the TAP
     - Run-Test/Idle with ``jtag_tms`` low, after which ``jtag_tck`` may stop
   * - shift
     - ``test_mode`` high, ``clk`` and ``lin_clk`` in phase at 25 MHz
   * - capture
     - ``test_mode`` low, one pulse of either ``clk`` or ``lin_clk`` in each
       capture cycle at 50 MHz

.. list-table::
   :header-rows: 1

   * - item
     - shift
     - capture
   * - ``test_mode``
     - high
     - low
   * - clock period
     - 40 ns
     - 20 ns
   * - clocks
     - ``clk`` and ``lin_clk`` in phase
     - ``clk`` or ``lin_clk``, never both in one capture cycle
   * - scan inputs ``lin_data[15:0]``
     - applied 1.0 ns to 4.5 ns after the rising edge
     - as the pattern gives them
   * - scan outputs ``lout_z[15:0]``
     - valid within 5.0 ns of the rising edge at ``lout_clk``
     - not strobed
   * - ``jtag_tck``
     - may stop
     - stopped

After a capture, the last element of each chain is already on ``lout_z``, so
the tester strobes it once ``test_mode`` is high again and before the first
unload edge; the other bits follow at the strobes of the shift cycles. The
strobe refers to ``lout_clk``, which lags ``lin_clk`` by 2.5 ns at the fast
corner and 6.2 ns at the slow one with the link's 16 mA output cells of
release 1.6 (2.4 ns and 6.1 ns with release 1.5's 30 mA cells). In release
1.5's timed simulation at the slow corner ``lout_z`` settled 1.2 to 2.6 ns
after the rising edge at ``lout_clk`` (run record Timed test simulation).
``lout_z`` and ``lout_clk`` leave through the same cell, so the change of cell
moved that window by 0.03 ns at most by static timing, and the timed shift with
the strobe 5.0 ns after ``lout_clk`` passes on release 1.6's netlists at both
corners (run record Output switching noise).

Both timing modes of the layout take ``test_mode`` as a constant, so its
change from shift to capture and back is not timed. The tester changes it only
while ``clk`` and ``lin_clk`` are low and stopped. ``spi_sclk``, ``spi_cs_n``
and ``spi_mosi`` enter through synchronizers and may be held at any value. The
reason for one clock per capture cycle is given in the Scan hand-off, Capture.

Scan mode ends when ``jtag_trst_n`` is asserted, the TAP passes
Test-Logic-Reset, another instruction is loaded, or ``rst_n`` falls.

Supply current
--------------

Both test modes were run on each part's final netlist with the activity of a
gate-level run and the layout's extracted parasitics, at the typical corner
(1.2 V core, 3.3 V I/O, 25 °C), by ``make final-test-power``, in the release
1.5 run for both parts. Release 1.5's shift bench applies the scan inputs 1.0
ns after the rising edge, which moved the shift figures by less than 0.01 mW
and the two-lane part's VSS drop from 0.240% to 0.241%. The memory test is the SVF file above with ``clk`` at 140 MHz, over
its 2,594 core cycles. Scan shift is a full load and unload of random data on
all 16 chains at 25 MHz with ``clk`` and ``lin_clk`` in phase. The core cells
and memories draw from VDD, and the I/O cells from IOVDD.

.. list-table::
   :header-rows: 1

   * - figure
     - ``cru_chip`` memory test
     - ``cru_chip`` shift
     - ``cru_chip_dual`` memory test
     - ``cru_chip_dual`` shift
   * - power
     - 98.3 mW
     - 27.8 mW
     - 102.2 mW
     - 30.7 mW
   * - VDD current
     - 68.7 mA
     - 10.9 mA
     - 71.9 mA
     - 12.6 mA
   * - IOVDD current
     - 4.8 mA
     - 4.5 mA
     - 4.8 mA
     - 4.7 mA
   * - static IR drop at 1.25 times, VDD and VSS, limit 2%
     - 0.787% and 0.633%
     - 0.238% and 0.224%
     - 1.076% and 0.603%
     - 0.375% and 0.241%

The memory test draws more from VDD than any other condition of the chip,
the stress workload included (42.1 mA at one lane and 58.3 mA at two), because
it accesses all 11 memories in every core cycle. A tester's VDD supply and its
current limit must allow for it. The IOVDD currents assume the board's 10 pF
on every output, and the shift's figure follows the random data on
``lout_z[15:0]``.

Scan patterns
-------------

The scan patterns are the hand-off's STIL file (Scan Hand-off, Patterns),
written from each part's final netlist by the project's pattern generator
(``make atpg``). ``make final-atpg`` requires the generator's report to equal
the committed one and replays every pattern on the final netlist. The test
time counts the scan-mode entry, one load for each pattern and a last unload
at 40 ns a shift cycle, and 60 ns for each capture (the 40 ns cycle that sets
the capture inputs and the 20 ns pulse cycle). The figures are those of the
released parts, release 1.9 (the files that ``make handoff`` builds at commit
e0d3e28).

.. list-table::
   :header-rows: 1

   * - figure
     - ``cru_chip``
     - ``cru_chip_dual``
   * - patterns: chain test, with ``clk``, with ``lin_clk``
     - 1,863: 1, 1,743, 119
     - 2,337: 1, 2,227, 109
   * - shift cycles a load
     - 350
     - 395
   * - test time
     - 26.2 ms
     - 37.1 ms
   * - stuck-at test coverage, collapsed faults (specification: 95%)
     - 98.58%
     - 98.49%
   * - capture cycle of the busiest pattern: power
     - 58.6 mW (release 1.8: 49.4 mW)
     - 64.6 mW (release 1.8: 56.8 mW)
   * - static IR drop of that cycle at 1.25 times, VDD and VSS, limit 2%
     - 0.525% and 0.566%
     - 0.684% and 0.473%
   * - shift with the patterns' own fill, and its IR drop
     - 19.7 mW, 0.174% and 0.204%
     - 21.8 mW, 0.296% and 0.172%

The capture figures average one 20 ns capture cycle, from the pulse's rising
edge, of the pattern whose capture changes the most scan flops (1,461 of 5,556
at one lane, 1,939 of 6,308 at two). The current at the capture edge itself
peaks far above that average, since the cycle's switching happens in the few
nanoseconds after the edge, so a tester's VDD supply must hold its voltage
through that step as it does at the shift's clock edges. The shift with the
patterns' own fill draws less than the random data of the table above.

Not covered
-----------

* The scan patterns are stuck-at patterns only. Transition-delay (at-speed)
  patterns are not generated, and the capture cycles run at 50 MHz.
* The SCAN_MODE load of the setup table is not part of the SVF file and is not
  replayed from it. The scan shift bench loads the same instruction with its
  own TAP driver.
* The timed runs of the final netlists (run record Timed test simulation)
  use the waveforms of this manual at the slow and fast corners, without
  on-chip variation. Beyond them, the TAP and scan timing at the pins rests on
  the layout's constraints.
* The supply currents were measured at the typical corner only, and without
  glitches. The capture figures are an average over one cycle of one pattern.
