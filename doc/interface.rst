Interface
=========

This manual gives what is seen at the pins of ``cru_chip`` (release 1.0) and
``cru_chip_dual`` (release 1.1) and in their registers. The two parts have the
same pins, registers, timing at the pins and pad order; they differ only where
this manual says so: the IDCODE, and the gather's second cycles and the cycle
budget with two lanes (Throughput). Each part's pad coordinates are in its
own pinout (``doc/pinout.txt``, ``doc/pinout_dual.txt``). It is the reference
for the testbench and the reference model. Numbers that a test needs are given
here once. The specification gives the internal organisation.

Pins
----

All signal pins are pads. Inputs are sampled on the rising edge of their clock.

.. list-table::
   :header-rows: 1

   * - pin
     - dir
     - width
     - clock
     - function
   * - ``lin_clk``
     - in
     - 1
     - 
     - link clock from the sensor, 100 MHz
   * - ``lin_data``
     - in
     - 30
     - ``lin_clk``
     - {lane 1, lane 0}, 15 bits each, 10.5 fixed-point row, ``7FFF`` means no peak
   * - ``lin_valid``
     - in
     - 1
     - ``lin_clk``
     - beat valid
   * - ``lin_frame``
     - in
     - 1
     - ``lin_clk``
     - first beat of a profile, qualified by ``lin_valid``
   * - ``lout_clk``
     - out
     - 1
     - 
     - ``lin_clk`` forwarded
   * - ``lout_z``
     - out
     - 16
     - ``lout_clk``
     - Z code of one bin
   * - ``lout_valid``
     - out
     - 1
     - ``lout_clk``
     - ``lout_z`` carries a bin
   * - ``lout_frame``
     - out
     - 1
     - ``lout_clk``
     - bin 0 of a profile, with ``lout_valid``
   * - ``clk``
     - in
     - 1
     - 
     - core clock, 140 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - chip reset, active low
   * - ``spi_sclk``, ``spi_cs_n``, ``spi_mosi``
     - in
     - 1 each
     - async
     - SPI slave, mode 0, at most 10 MHz
   * - ``spi_miso``
     - out
     - 1
     - 
     - SPI data out, driven low while ``spi_cs_n`` is high
   * - ``jtag_tck``, ``jtag_tms``, ``jtag_tdi``, ``jtag_trst_n``
     - in
     - 1 each
     - ``jtag_tck``
     - IEEE 1149.1 test access port, at most 10 MHz
   * - ``jtag_tdo``
     - out
     - 1
     - ``jtag_tck``
     - changes on the falling edge of ``jtag_tck``, low outside Shift-IR and Shift-DR
   * - ``test_mode``
     - in
     - 1
     - 
     - scan enable while the SCAN_MODE instruction is active, else ignored
   * - ``irq``
     - out
     - 1
     - ``clk``
     - interrupt, active high, level

The three clocks are asynchronous to each other.

Input link
----------

One beat is taken on each rising edge of ``lin_clk`` with ``lin_valid`` high.
Beat k of a profile (k from 0) carries column 2k in lane 0 (``lin_data[14:0]``)
and column 2k+1 in lane 1 (``lin_data[29:15]``). A row code of ``7FFF`` means
that the column has no peak. Any other code is the row in units of 1/32 pixel.

A profile starts at a beat with ``lin_frame`` high. It is closed by its 1,024th
beat or by the next beat with ``lin_frame`` high, whichever comes first. A
profile closed early is short. Its missing columns produce no points, the
profile is still sent in full with empty bins, and SHORT_COUNT counts it.
Beats after the 1,024th and before the next ``lin_frame`` are dropped and,
up to a stop by RUN = 0, counted in EXTRA_BEATS. Beats are discarded until the
first ``lin_frame`` after any reset, and while RUN is 0, when the link
discards them before the input buffer. Extra beats and beats
discarded before a frame pass through the buffer in order and leave it at one
a core cycle.

The chip buffers 256 beats. While the core is reading, the link side sees its
reads a few ``lin_clk`` cycles late, so a beat can be dropped with up to five
entries free, and FIFO_PEAK can then read below 256. A beat that arrives while
the buffer is full is dropped, OVERFLOW_COUNT counts the event, and the profile
that the beat belongs to is damaged (DAMAGED_COUNT). A dropped beat that
carried ``lin_frame`` merges its profile into the one before, which is then
closed at its 1,024th beat.

Calibration grid
----------------

The grid holds 64 x 32 nodes. Node (cx, cy), with cx from 0 to 63 and cy from
0 to 31, has index n = 64 cy + cx. It holds X and Z (20-bit unsigned) and a
valid flag V.

For a point in column c with row code r:

* cx = min(c >> 5, 62) and fx = c - 32 cx (0 to 63)
* cy = min(r >> 10, 30) and fy = r - 1024 cy (0 to 2046)

The corners are N00 = (cx, cy), N10 = (cx+1, cy), N01 = (cx, cy+1) and
N11 = (cx+1, cy+1). The point is valid when the column has a peak and all
four corners are valid. For Q = X and for Q = Z, in signed arithmetic where
``>>`` rounds towards minus infinity:

* a = Q00 + (((Q10 - Q00) fx) >> 5)
* b = Q01 + (((Q11 - Q01) fx) >> 5)
* q = a + (((b - a) fy) >> 10)
* the result is q clamped to 0 and 2^20 - 1.

The last cell of each axis extrapolates, because fx and fy reach up to
twice the cell pitch there.

Binning
-------

A valid point goes to bin ``((X - X_ORIGIN) * X_SCALE) >> BIN_SHIFT``. A point
with X below X_ORIGIN, or whose bin is above 1,023, is dropped and counted in
RANGE_DROPS. Its Z code is min(Z >> 4, ``FFFE``). Smaller codes are nearer.
``FFFF`` marks an empty bin. A write of X_ORIGIN, X_SCALE or BIN_SHIFT applies
to every point binned after it, beats still in the input buffer included, and
each point is binned with one value of each.

Resampling
----------

Points are taken in beat order, lane 0 before lane 1. Each profile has a
window of 20 bins, five aligned words of four bins, starting at bin 4w with
w = 0 at the start of the profile. For a point in bin b:

* b < 4w: the point is late. It is dropped and counted in LATE_DROPS.
* 4w <= b <= 4w + 19: the bin keeps the smaller of its code and the point's.
* b > 4w + 19: the window moves to w = (b >> 2) - 4, and the words that leave
  it are final. The point is then stored.

A point is therefore kept whenever it lies no more than 16 bins before the
start of the word of the furthest point so far. When the profile closes, every
word of the window is final. A bin that no point reached is empty.

Two points in one bin keep the smaller code, in either order, so the order of
lane 0 and lane 1 in a collision does not matter.

Output link
-----------

Each profile is sent as its 1,024 bins in order, bin 0 first, one bin on each
``lout_clk`` cycle in which ``lout_valid`` is high. ``lout_frame`` is high with
bin 0. Every bin is sent with ``lout_valid`` high, empty ones included, so the
host counts bins by ``lout_valid`` alone. ``lout_valid`` can be low between
bins. Profiles are sent in the order in which they were closed. Outputs change
after the rising edge of ``lin_clk`` and are meant to be taken by the host on
the next rising edge of ``lout_clk``. At the pins they are valid at least
5.0 ns before that edge, and they may change as early as 1.0 ns before the
previous edge of ``lout_clk``, since data and clock leave through matching
pads of one clock branch. A host register clocked straight from ``lout_clk``
therefore needs a hold time below -1.0 ns. A board delay on the data lines or a
delayed sampling clock provides it (Integration Notes, Board requirements).

A profile is sent only after it has closed. A profile that is closed while
both profile buffers are busy waits, and the input backs up into the 256-beat
buffer. The next profile may be written into the buffer that is being sent,
behind the words already sent.

Throughput
----------

``cru_chip`` is built with one lane (``LANES`` = 1). The gather then takes two
cycles for every beat, one for each lane, whatever the peaks, and one cycle
for a close token. One lane drains 70 M beats a second, so a sender keeps
``lin_valid`` high for at most 70% of a profile's cycles. The sustained rate is
one 2,048-point profile every 2,142 ``lin_clk`` cycles, about 46,700 profiles a
second.

``profile_cycles`` counts core cycles from the first issue of a profile's
beat to the moment that the profile is handed to the output side, less the
cycles in which the gather waits for a beat of that profile on an empty input
buffer. It is read in PROFILE_CYCLES and PROFILE_CYCLES_MAX. It is at most the
profile's beats, plus its second cycles, plus its resampler cycles, plus 24
cycles for filling and draining the pipeline, plus the cycles in which the
profile waits for a profile buffer. The resampler cycles are one for each word
beyond the first that a beat moves out of the window with a point in it. With
two lanes they also include one for each beat whose lane 1 point lies more than
four words past its lane 0 point, and one for each beat that moves the window
by five words or more. With one lane every beat has a second cycle, and a
profile's beats move at most 256 words out of the window, so a 1,024-beat
profile that does not wait for a buffer takes at most 2,327 cycles against the
limit of 3,000. CONFLICT_CYCLES reads the profile's second cycles, which with
one lane equal its beats.

``cru_chip_dual`` is built with two lanes (``LANES`` = 2), where the gather issues
one beat a cycle and a beat takes a second cycle only when its two lanes need
different rows of one grid bank. With cy0 and cy1 the row cells of lanes 0 and
1, that happens exactly when both lanes have a peak and cy0 and cy1 differ by at least 3 and by an amount
that is not 2 modulo 4. A lane without a peak never causes a second cycle. The
limit there is 1,500 cycles, met while second cycles and resampler cycles come
to at most 452 in any 1,024 consecutive beats, at one profile every 1,071
``lin_clk`` cycles, about 93,400 profiles a second.

SPI
---

The SPI port is a slave in mode 0: ``spi_mosi`` is sampled on the rising edge
of ``spi_sclk``, and ``spi_miso`` changes after its falling edge. Bits are sent
most significant first. ``spi_sclk`` runs at up to 10 MHz with each phase at
least 45 ns, and ``spi_cs_n`` stays high at least 100 ns between frames.

A frame starts with ``spi_cs_n`` falling. Its first byte is {W, A[6:0]}: W = 1
writes register A, W = 0 reads it.

* Write: each following group of four bytes is written to register A, most
  significant byte first, when its last bit arrives. For GRID_DATA each group
  is six bytes.
* Read: the register is sampled after the eighth bit, and its 32 bits follow
  on ``spi_miso``. Further bits read as zero.

Bits left over when ``spi_cs_n`` rises are discarded. SPI frames are ignored
while ``rst_n`` is low. A frame must start at least four core cycles after
``rst_n`` rises. One that starts earlier is served or ignored whole.

Registers
---------

Registers are 32 bits wide. Unused bits read as zero and are ignored on write.
Counters are 16 bits, saturate at ``FFFF``, and are cleared by ``rst_n``.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - content
   * - 00
     - CHIP_ID
     - RO
     - 43525531
     - chip identifier
   * - 01
     - CTRL
     - RW
     - 0
     - [0] RUN, [1] PIPE_RESET, [2] GRID_CLEAR, which reads as CLEAR_BUSY
   * - 02
     - STATUS
     - RO
     - 
     - [0] RUN, set while CTRL.RUN is 1 and until a stop has drained, [1] GRID_LOST, [2] CLEAR_BUSY, [3] BIST_BUSY, [4] BIST_DONE, [5] BIST_FAIL, [6] BUFFERS_READY
   * - 03
     - IRQ_STATUS
     - RW1C
     - 0
     - event flags, see below
   * - 04
     - IRQ_ENABLE
     - RW
     - 0
     - one enable for each IRQ_STATUS bit
   * - 05
     - X_ORIGIN
     - RW
     - 0
     - [19:0]
   * - 06
     - X_SCALE
     - RW
     - 0100
     - [15:0]
   * - 07
     - BIN_SHIFT
     - RW
     - 8
     - [4:0]
   * - 08
     - GRID_ADDR
     - RW
     - 0
     - [10:0] node index of the next GRID_DATA write
   * - 09
     - GRID_DATA
     - WO
     - 
     - six-byte groups {7'b0, V, Z[19:0], X[19:0]}, reads as zero
   * - 0A
     - PROFILE_CYCLES
     - RO
     - 0
     - [15:0] of the last profile handed to the output side
   * - 0B
     - PROFILE_CYCLES_MAX
     - RO
     - 0
     - [15:0] largest since reset
   * - 0C
     - FIFO_PEAK
     - RO
     - 0
     - [8:0] largest input buffer fill since reset, in beats
   * - 0D
     - PROFILE_COUNT
     - RO
     - 0
     - profiles handed to the output side
   * - 0E
     - OVERFLOW_COUNT
     - RO
     - 0
     - input buffer overflow events, one for each run of consecutive dropped beats
   * - 0F
     - EXTRA_BEATS
     - RO
     - 0
     - beats dropped after a profile's 1,024th
   * - 10
     - RANGE_DROPS
     - RO
     - 0
     - valid points outside the bins
   * - 11
     - LATE_DROPS
     - RO
     - 0
     - points behind the resampling window
   * - 12
     - SHORT_COUNT
     - RO
     - 0
     - profiles closed before 1,024 beats
   * - 13
     - DAMAGED_COUNT
     - RO
     - 0
     - profiles with a dropped beat
   * - 14
     - CONFLICT_CYCLES
     - RO
     - 0
     - [15:0] second cycles of the last profile
   * - 15
     - BIST_RESULT
     - RO
     - 0
     - [10:0] fail flag of each memory, [16] done

IRQ_STATUS bits are set by events and cleared by writing one. ``irq`` is high
while any bit is set whose IRQ_ENABLE bit is set.

.. list-table::
   :header-rows: 1

   * - bit
     - event
   * - 0
     - PROFILE_DONE: a profile was handed to the output side
   * - 1
     - FIFO_OVERFLOW: a beat was dropped at the input buffer
   * - 2
     - EXTRA_BEAT: a beat after a profile's 1,024th was dropped
   * - 3
     - SHORT_PROFILE: a profile closed before 1,024 beats
   * - 4
     - DAMAGED_PROFILE: a profile with a dropped beat closed
   * - 5
     - GRID_REFUSED: a GRID_DATA write or GRID_CLEAR was refused
   * - 6
     - START_REFUSED: a write of RUN = 1 was refused
   * - 7
     - RANGE_DROP: a point fell outside the bins
   * - 8
     - LATE_DROP: a point fell behind the window
   * - 9
     - BIST_DONE: a memory test finished

Control
-------

RUN = 1 lets the chip take profiles from the next ``lin_frame`` on. A write of
RUN = 1 is refused, and RUN stays 0, while GRID_LOST, CLEAR_BUSY or BIST_BUSY
is set. Writing RUN = 0 stops the input link, which discards beats from then
on, and closes an open profile as short once the beats taken before the stop
have been read from the input buffer. Profiles already closed are still sent.

A RUN write acts on the input link within seven ``lin_clk`` cycles of its last
SPI bit. A write of RUN = 1 acts only once any earlier stop has completed. A
profile whose frame arrives within those seven cycles of a write of RUN = 1 is
taken or discarded whole. The stop has drained once the input link has
stopped and every beat taken before it, the closing token included, has been
issued. STATUS.RUN stays set until then, while CTRL.RUN reads 0 at once.

GRID_DATA writes node GRID_ADDR and then increments GRID_ADDR, which wraps
from 2,047 to 0. A GRID_DATA write while STATUS.RUN or BIST_BUSY is set is refused and
its data discarded, and GRID_ADDR does not move.

Writing GRID_CLEAR = 1 clears the valid flag of all 2,048 nodes in 256 core
cycles, during which CLEAR_BUSY is set. It is refused while STATUS.RUN or BIST_BUSY
is set. GRID_DATA writes during the clear are refused.

GRID_LOST is set by ``rst_n`` and by a memory test, because the grid then holds
unknown data. It is cleared when a grid clear completes, or when 2,048
GRID_DATA writes have followed a write of 0 to GRID_ADDR, so that every node
was written once. Any write of GRID_ADDR restarts that count, which only a
write of 0 starts.

PIPE_RESET = 1 holds the data path and both clock-domain crossings in reset
and empties the input buffer and both profile buffers. Registers, counters
and the grid keep their contents. RUN should be 0 while it is set.

BUFFERS_READY is clear while the two profile buffers are being emptied, for
256 core cycles after every reset of the data path. A profile that arrives
while it is clear waits in the input buffer. With RUN set, the input link takes
beats within nine ``lin_clk`` cycles of the last SPI bit of the write that ends
PIPE_RESET.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - clears
     - keeps
   * - ``rst_n`` low
     - 100 ns
     - every register and counter, the data path, both crossings, the output link (low), sets GRID_LOST
     - the grid contents, the TAP
   * - ``jtag_trst_n`` low
     - 100 ns
     - the TAP controller and instruction (IDCODE)
     - everything else
   * - PIPE_RESET
     - one register write
     - the data path and both crossings, as ``rst_n`` does
     - registers, counters, grid, TAP
   * - Test-Logic-Reset
     - five ``jtag_tck`` cycles with ``jtag_tms`` high
     - as ``jtag_trst_n``
     - everything else

No pin accepts a transfer while the logic behind it is in reset. A beat
that arrives while either side of the input crossing is in reset is
discarded. ``rst_n`` does not reset the TAP controller, as IEEE 1149.1
requires, but it does cancel the effect of SCAN_MODE and BIST_START until one
of them is loaded into the instruction register again.

A TAP that powers up in the instruction path can pass Update-IR on its way to
Test-Logic-Reset when a board resets it with ``jtag_tms`` high, and so load a
random instruction for a few ``jtag_tck`` cycles. A board that resets the TAP
that way must assert ``rst_n`` afterwards, or hold ``jtag_trst_n`` low until
``jtag_tck`` runs.

Test access port
----------------

The instruction register is 4 bits. Capture-IR loads ``0001``.

.. list-table::
   :header-rows: 1

   * - code
     - instruction
     - data register
     - effect
   * - 0001
     - IDCODE
     - 32 bits, ``10C5A001`` in ``cru_chip``, ``10C5B001`` in the two-lane
       ``cru_chip_dual``
     - selected after reset
   * - 0010
     - SCAN_MODE
     - bypass
     - scan mode while active
   * - 0011
     - BIST_START
     - bypass
     - starts the memory test at Update-IR
   * - 0100
     - BIST_READ
     - 100 bits
     - captures the memory test result
   * - 1111, others
     - BYPASS
     - 1 bit
     - 

BIST_READ captures, from the first bit shifted out: the done bit, then for
each memory m from 0 to 10 its fail flag and its first failing address, least
significant bit first. Bit 0 is done, bit 1 + 9m is the fail flag of memory m,
and bits 2 + 9m to 9 + 9m are its address.

.. list-table::
   :header-rows: 1

   * - m
     - memory
   * - 0 to 7
     - grid bank 0 to 7
   * - 8, 9
     - profile buffer 0, 1
   * - 10
     - input buffer

Memory test
-----------

BIST_START holds the data path in reset, clears RUN, runs March C- on all 11
memories and sets GRID_LOST. The input buffer is tested through both of its
ports. March C- takes 2,560 memory cycles, and the whole test ends between
2,560 and 2,620 core cycles after the Update-IR that loads BIST_START, when
BIST_DONE is set and the BIST_DONE interrupt is raised. BIST_BUSY is set
meanwhile. SPI access to registers works during the test.
Writes of RUN, GRID_DATA and GRID_CLEAR are refused. Loading BIST_START again
after the test has finished starts a new test. The data path is held while
BIST_BUSY is set. Afterwards profiles run again once the grid is cleared or
reloaded and RUN is set, whatever instruction the TAP then holds.

Scan
----

While SCAN_MODE is the active instruction, ``test_mode`` is the scan enable,
``lin_data[15:0]`` are the scan inputs and ``lout_z[15:0]`` the scan outputs of
16 chains. ``clk`` and ``lin_clk`` are the scan clocks. The tester holds
``rst_n`` high. The scan chain definition lists the order of every chain.

Scan mode is meant for a stopped chip. Beats that arrive while SCAN_MODE is
the active instruction are lost, and a profile buffer that is sent in scan
mode with ``test_mode`` low keeps its old bins until PIPE_RESET or ``rst_n``
clears it.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - GRID_DATA or GRID_CLEAR while STATUS.RUN is set
     - refused, GRID_REFUSED, grid unchanged
   * - GRID_DATA while a grid clear runs
     - refused, GRID_REFUSED
   * - RUN while GRID_LOST, clear or test
     - refused, START_REFUSED, RUN stays 0
   * - RUN = 1 and GRID_CLEAR = 1 in one CTRL write while RUN is 0
     - the clear starts, RUN is refused (START_REFUSED)
   * - a profile closes while both profile buffers are busy
     - it waits, the input backs up, nothing is lost while the input buffer has room
   * - input buffer full
     - the beat is dropped, counted, the profile marked damaged
   * - input buffer empty
     - the gather waits, and these cycles are not counted in ``profile_cycles``
   * - two lanes on one bin
     - the smaller code is kept, in either order
   * - a point behind the window
     - dropped and counted in LATE_DROPS
   * - SPI register access during a memory test
     - served
   * - IRQ_STATUS event in the cycle of a write of one to its bit
     - the event wins and the bit stays set
   * - BIST_START during a memory test
     - ignored until the test has finished
