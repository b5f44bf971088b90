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

The whole sign-off run of commit 9797269 (runs, Sign-off at RTL freeze), with
the same RTL and bench, left the same five survivors: 28, 100, 101, 107 and
108. Mutants 28 and 101 can be reached from the pins, and the backlog and tap
runs now catch them. The other three change no output from reset on.

Mutant 28
---------

Mutant 28 holds bit 11 of a lane 0 Z code at 1 where the resampler's head
register loads a token from its store. The store fills only while the head
token is held, as it is while a retiring word waits for the profile buffer. In
the backlog run C is written behind A's transmitter but never catches up with
it, and a probe of the resampler outside the bench found the store empty
throughout that run. With the new case it held up to 13 tokens.

The backlog case now starts with three short profiles. D0 (8 beats) is sent at
once, D1 (one empty beat) waits in the other buffer, and D2 (100 beats) is
written into D0's buffer while D0 is being sent. D2 lies in row cell 0, where
the grid puts column c in bin 256 + c, so its first points are 64 words ahead
of the transmitter. Its words wait for the transmitter, its tokens fill the
store, and the input buffer backs up behind them. D2's Z codes lie between 0A9
and 483 (hexadecimal), all below 800, so the stuck bit raises every code that
leaves the store. A pause of 2,000 ``lin_clk`` cycles follows, so that A, B and C find the
transmitter idle and run as before.

The wait adds to D2's profile cycles, which the model cannot give, so D2's
entry in the case's cycle list reads FFFF. PROFILE_CYCLES_MAX is still checked
against the model, because D2 stays far below the full profiles, and so is the
last profile's PROFILE_CYCLES. A new line 13 of the case's information list
gives the least FIFO_PEAK that shows the wait took place, 16 beats. The run
reads 69, and the workload run reads 1. With D2 moved back to bin 0 in a copy
of the generator, the peak was 4 and the run failed, so the case cannot lose
the wait unnoticed.

Mutant 101
----------

Mutant 101 holds the memory enable of profile buffer 1 high. The earlier
reason took the enable to matter only while the chains shift. With SCAN_MODE
active and ``test_mode`` low, though, the data path keeps running, and the
wrappers must hold every memory idle (specification, Test). A buffer that is
sent in that state is therefore not written back empty.

The tap run now ends with two passes. In each, profile B (200 beats) closes
while the transmitter is busy with an empty profile, and is sent whole while
SCAN_MODE is active. After IDCODE is loaded again, D, one empty beat, lands in
B's buffer and must be sent with B's bins. Pass 0 leaves B in buffer 1, and
pass 1, which starts with one more empty profile, in buffer 0. With the enable
of either buffer held high in a copy of the RTL, the four-state run failed at
bin 0 of D, which came out FFFF.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - mutants caught over all modules
     - 29 of 30, 6 more proved equivalent
     - 30 of 30, 6 more proved equivalent
   * - mutants caught in control logic
     - 16 of 20, 4 more proved equivalent
     - 17 of 20, 4 more proved equivalent
   * - survivors
     - 28, 100, 101, 107, 108
     - 100, 107, 108
   * - lines covered
     - 97.896% (1,396 of 1,426)
     - 98.317% (1,402 of 1,426)
   * - branches covered
     - 95.254% (562 of 590)
     - 96.102% (567 of 590)
   * - simulated time of the backlog run
     - 2,001.9 us
     - 2,114.5 us
   * - simulated time of the tap run
     - 1,083.3 us
     - 1,212.3 us
   * - simulated time of all eleven runs
     - 33,562.2 us
     - 33,803.9 us

Before is the whole sign-off run of commit 9797269. After is ``signoff run
signoff/cru_chip.toml --only bench,coverage,mutants`` of 2026-12-25 on the
working tree on top of commit 3c8af87 with the changes above, which ended
SIGNOFF PARTIAL with its three checks passed. The simulated times come from
the four-state simulator on both versions of the bench, where ``make bench``
passes all eleven runs. The sign-off tool's own total for the eleven runs in
Verilator was 44.4 s before and 39.2 s after, on a machine under a different
load, so only the simulated times compare. The mutant list of the new run
reads::

  28,all,caught,test=backlog,"rtl/cru_resampler.sv:138: bit 11 of 'store_code0[read_index]' stuck at 1, ..."
  101,control,caught,test=tap,rtl/cru_sram_1p.sv:38: u_core.u_profile_buf.u_profile_buf_1.func_men stuck at 1

and the runs of the two mutants stopped at::

  backlog: bin 297 of received profile 2: expected frame 0 code 025f, seen frame 0 code 0a5f
  tap: bin 0 of received profile 4: expected frame 1 code 1154, seen frame 1 code ffff

Survivors
---------

No run can show the three mutants that survive, since none of them changes an
output from reset on. The proof that would replace them did not finish within
the tool's time.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - why it survives
   * - 100
     - ``cru_link_tx``, the frame flag of FIFO slot 3 stuck at 0
     - The flag of slot ``write_ptr[1:0]`` is written with ``data_count == 0``. Both counts restart at 0 after every clear and step together with every word, and a profile is 256 words, so bin 0 always lands in slot 0 and slot 3's flag is always written 0, its reset value.
   * - 107
     - ``cru_core``, scan enable with scan mode inverted
     - The scan enable drives only the test inputs of the clock gates in the interpolator and the March sequencer. Outside scan mode with ``test_mode`` high the mutant opens them on every cycle, and in scan mode it leaves them to their enables. The registers behind them hold data whose valid bits run on the free clock, or March state that is reset before each test and drained after it, so no output changes. In a netlist the same fault would keep those flops from shifting, but the RTL has no chains.
   * - 108
     - ``cru_interp``, the tag register not cleared by the data-path clear
     - The valid bits beside the tag are cleared, and a tag moves with its token and is read only with it, so a stale tag is never used.

Weaknesses
----------

* D2's profile cycles are checked only against the limit of 3,000 on
  PROFILE_CYCLES_MAX.
* The scan-mode passes rely on the bench's clock periods to load SCAN_MODE
  after B is handed over and before the empty profile ahead of it has been
  sent. SCAN_MODE took effect 1.8 us after the one and 5.5 us before the other
  in pass 0, and 1.1 us and 9.1 us in pass 1. A load outside that window fails
  the run.
* Only the profile buffers are checked for staying idle in scan mode. The grid
  banks and the input buffer, which the wrappers hold idle as well, are not.
* Sign-off's gate-level check, which runs the same bench on the netlists, was
  not part of the run above. A separate ``--only gatesim`` run of the same day
  passed all eleven runs from four starts on both netlists, but its final
  netlist came from a layout rebuild then in progress, not from a committed
  run.
