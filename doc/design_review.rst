Design review
=============

The plan was reviewed against the requirements before design work, by
working concrete cases through it. A second review of the plan added cases
P1 to P6, two findings on release 1.0 added F1 and F2, and a review of the
two-lane plan added D1 and D2. A review of the mended input link, overflow
and profile-figure logic (run record Design bugs at the pins), which worked
cycle-level cases through the new RTL in the simulator, added M1 to M3. Each
row gives the
failing case, its severity, the fix, and the
testbench run, script or flow run that covers it. Bench runs are named by
their ``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Measured as the interval between finished profiles, the throughput figure reads about 1,500 cycles for any design, even one that drops beats.
     - high
     - ``profile_cycles`` counts from the gather's first issue to the buffer hand-over, less cycles waiting on an empty FIFO. The same run must drop no beat and reports the peak FIFO fill.
     - bench ``workload`` (FIGURE profile_cycles, OVERFLOW_COUNT = 0, FIFO_PEAK, checked against the model)
   * - R2
     - A TAP that powers up holding SCAN_MODE or BIST_START stops a board that leaves TRST high, and no reset recovers it.
     - high
     - ``rst_n`` clears the flops that drive SCAN_MODE and BIST_START until the instruction is loaded again (replaces resetting the TAP from ``rst_n``, see P4). The integration notes advise a pull-down on TRST.
     - bench ``powerup``; ``make gate-powerup``, the four-state run of the final netlist with TRST high and only ``rst_n`` asserted
   * - R3
     - With only first beats marked, a short profile or a dropped beat shifts every later profile's boundary.
     - high
     - A profile closes at its 1,024th beat or the next frame. The FIFO word carries a gap bit. Beats are discarded after a reset until the next frame, and extra beats are dropped and counted.
     - bench ``framing`` (short, long, overflow dropping a frame beat), bench ``resets``
   * - R4
     - The input FIFO, not the cycle budget, was the binding limit for clustered conflicts.
     - high
     - With two lanes the budget is at most 452 second cycles and resampler cycles together in any 1,024 consecutive beats, which bounds the backlog at about 194 of 256 entries. The chip is built with one lane, where the sender keeps ``lin_valid`` high at most 70% of a profile's cycles.
     - bench ``workload`` and ``backlog`` (no drop, peak fill), bench ``framing`` (overflow)
   * - R5
     - The no-peak code clamps to row cell 30, so a lane without a peak caused bank conflicts for a point that is discarded.
     - medium
     - A lane without a peak makes no bank request. With one lane every beat takes two cycles whatever its peaks, so a lane without a peak costs nothing extra there either.
     - bench ``nopeak`` (profile_cycles within the model's count plus the fill and flush overhead)
   * - R6
     - BIST started under live traffic broke the macros' enable rules and silently wiped the grid.
     - medium
     - BIST_START holds the data path in reset, waits for both FIFO sides to go idle, changes the BIST enables with idle cycles, and leaves GRID_LOST set.
     - bench ``tap`` (BIST during streaming); ``make gate-bist``, BIST through the TAP on the final netlist with its result map
   * - R7
     - East-west TopMetal1 straps ran parallel to the cell rails and fed rails boxed in by macros from nowhere.
     - high
     - TopMetal1 runs north-south over every rail, TopMetal2 east-west, Metal5 over the SRAMs.
     - the flow's supply-pin check in CI; sign-off grid and ir checks; ``make final-ir`` and ``make final-test-power``, static drop per rail at 1.25 times the stress workload's, BIST's and scan shift's power fed from the supply pads alone; the TopMetal2 spacing check
   * - R8
     - A 10 pF board load is above every output pad's Liberty limit.
     - medium
     - The load stands. The output pads' board-facing pins are held to their delay tables' range.
     - sign-off electrical and slack checks on the east pins; ``make final-pad-slew``, the board load and slews inside the pads' tables at each corner, standing in where sign-off refuses to list the bond pads
   * - R9
     - The central column between the bank columns was overfull at about 90% density.
     - medium
     - The central column holds only the gather, crossbar and read-data flops. Channel halos are 10 um. No written flags per profile-buffer word.
     - placement density check of the floorplan in CI; utilization of the final layout in ``make final-check``
   * - R10
     - The row cell formula, read literally, used the whole 15-bit code.
     - medium
     - Row cell = min(row[14:10], 30), with an 11-bit fraction.
     - bench ``conflict`` (points in every row cell, checked against the model)
   * - P1
     - Profiles A, B and C arrive every 1,071 link cycles. A's last beats and C's first beats conflict. B waits for A to be sent before it can swap, and the wait adds to C's conflict backlog, overflowing the FIFO although every profile stays under 1,500 cycles.
     - high
     - The next profile is written into the buffer being sent, behind the transmitter's cleared words.
     - bench ``backlog`` (with one lane, a short middle profile closes while the first is still being sent, so the third is written behind the transmitter)
   * - P2
     - Empty bins had no code, and the 20-bit to 16-bit Z conversion was undefined.
     - high
     - Z is unsigned, smaller is nearer, the code is Z[19:4] limited to ``FFFE``, ``FFFF`` is empty, and ``lout_valid`` is high for all 1,024 bins.
     - bench ``normal`` (every bin compared with the model)
   * - P3
     - A chip reset cleared the grid-lost protection while the grid still held BIST patterns or power-up data.
     - high
     - ``rst_n`` sets GRID_LOST. It clears only when a grid clear completes or 2,048 nodes are written after GRID_ADDR = 0.
     - bench ``spi``
   * - P4
     - Resetting the TAP from ``rst_n`` breaks a shared board JTAG chain, which IEEE 1149.1 forbids.
     - medium
     - The TAP is reset by ``jtag_trst_n`` and Test-Logic-Reset only. SCAN_MODE and BIST_START come from flops set at Update-IR and cleared by ``rst_n``.
     - bench ``tap`` and ``resets``
   * - P5
     - In capture, a crossing between the core and link domains relies on two tester clocks aligned within 50 ps.
     - medium
     - Only one of ``clk`` and ``lin_clk`` is pulsed in each capture cycle. The scan hand-off states the rule.
     - capture constraints, which bound the core and link crossings as the functional modes do (sign-off slack check in capture); the Scan Hand-off, section Capture
   * - P6
     - The east side had 19 fast outputs and no I/O supply pad.
     - medium
     - The east core supply pair is exchanged for an IOVDD and IOVSS pair.
     - pad-side check of the placed design in CI
   * - F1
     - Synthesis warns that the resampler reads ``pending_addr`` and ``pending_data`` with a three-bit slot index into five entries, where simulation gives X and a netlist any value.
     - low
     - No RTL change: the index stays below five. An assertion in ``rtl/cru_resampler.sv`` checks, in every cycle out of reset, the slot that the head-entry decode reads and the head slot of every valid word; it was seen to fail once with the slot function's results offset by five.
     - every bench run at both lane counts
   * - F2
     - The 18 data, valid and frame outputs of the east side switch together into 10 pF with one I/O supply pair on that side, and the ground bounce was not estimated.
     - medium
     - An estimate from the output cell's tables at the three corners: up to 0.21 V at the slow corner and, as an upper bound, 1.12 V at the fast corner with all three I/O supply pairs at an assumed 3 nH each; the package needs about 1 nH per I/O supply pad. The pinout is unchanged.
     - ``make ssn-estimate``, compared with the committed estimate in CI (Integration Notes, Simultaneous switching on the output link)
   * - D1
     - At two lanes the tree builder alone missed the ``clk_link`` targets of 2.0 ns insertion and 0.2 ns skew in three placements, at 1.507 to 1.605, 2.104 to 2.240 and 1.702 to 2.115 ns, with the transmitter within 200 um of the same place each time, so a placement region for the transmitter does not fix it; the larger die adds about 0.07 ns.
     - high
     - The top of the link tree is built by a script that finds its objects by query (``flow/cts/link_trunk.tcl``): a buffered trunk from the ``lin_clk`` pad to a root among the transmitter's registers that also drives the ``lout_clk`` leaf, and a chain to a second root for the receiver and the FIFO's write side, matched to the first after the trees are built (``flow/cts/link_match.tcl``). The tree builder works only below the two roots, with its skew bounded (Specification, Two-lane part, Link clock tree).
     - the clock tree check by group and between the groups, at the tree stage (``make cts``) and on the final layout (``make final-clock-tree``) in every mode and corner
   * - D2
     - An outline sized from the placed area, a 2,487 um die, reads about 53.9% in the routed layout, since the cells grow about 3.5% through the clock trees and repair.
     - medium
     - The die is sized from the routed estimate: about 2,502 um from the formula, and 2,505 um, the ceiling of the part's die-area limit, since a first placement at 2,502 um already read 52.3% (Specification, Two-lane part, Outline).
     - the project's utilization script on the routed layout (``make final-check``) and sign-off's die-area goal
   * - M1
     - Drops that no beat follows before a RUN = 0 damage the profile that the stop closes, but the closing token read the link's damage flag only when it entered unpack's queue. With that queue full behind a stalled gather and RUN = 1 written 4 us later, the link cleared the flag first: DAMAGED_COUNT read 0 at one lane (a 120-beat profile whose last beat was dropped, behind 18 small ones) and at two lanes (behind 241 one-beat profiles).
     - medium
     - The flag joins the profile's damage when the stop drains, and a restart waits until the closing token is queued.
     - bench ``drop_mark``
   * - M2
     - After RUN = 0 the beats taken before it still issue, for up to a full input buffer and the profiles waiting for buffers, while GRID_CLEAR and GRID_DATA were accepted as soon as CTRL.RUN was 0. A grid write in the cycle of an issue is lost: a clear with 87 beats left lost 23 of its 256 writes at one lane and 22 at two, and a later profile that should have been empty held points.
     - high
     - STATUS.RUN stays set until the stop has drained, and grid writes are refused with GRID_REFUSED until then.
     - bench ``grid_drain``
   * - M3
     - The delay from a RUN write to the input link is 55.7 ns plus the enable's crossing delay, which the constraints bound only at one core cycle, so six ``lin_clk`` cycles is not guaranteed.
     - low
     - The interface manual gives seven cycles.
     - 60 write phases in the simulator, at most 5.51 cycles with no wire delay; the bound by reasoning
