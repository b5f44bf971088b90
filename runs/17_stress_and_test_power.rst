Stress and test-mode power
==========================

Power, IR drop and current density of both parts at the stress workload, and
in BIST and scan shift, on the layouts of releases 1.0 and 1.1. No layout
changed: the routed databases of both parts rebuilt to the same content hashes
as release 1.1's, and every grid check passed at every load, so the grid was
left as it is.

The stress window
-----------------

Sign-off's power took its activity from the bench's whole ``workload`` run,
2.10 ms at one lane and 2.05 ms at two. Almost all of it is the grid load over
SPI and the configuration, with the clocks running and the data path idle; the
profiles stream for about 122 us and 75 us of it. The recorded power was
therefore mostly the clock trees, the flops' clock pins and the forwarded
``lout_clk`` into 10 pF, and the pads' share barely differed between the parts
although the link is busy twice as often at two lanes.

The window runs from the time the bench drives the first beat of the second
profile (``stress_start_ns``) to the time it drives the last beat
(``stress_end_ns``). It was first printed by two lines added to the bench's
workload run (c6623ab), with ``[power]`` naming those figures; see below for
why it is now given in each part's configuration. The window gave activity to
every pin in sign-off's power check (none unannotated at either part).

.. list-table::
   :header-rows: 1

   * - part
     - window, ns
     - length
     - profiles sent
   * - ``cru_chip``
     - 1,912,000.3 to 2,012,290.3
     - 100.29 us
     - 2 to 6 of 6
   * - ``cru_chip_dual``
     - 1,901,290.3 to 1,965,070.3
     - 63.78 us
     - 2 to 7 of 7

The bench is one of the locked files. With those two lines in it, sign-off's
lock check failed on it, in the working tree and in the checks that CI runs,
and sign-off refuses a pending row for the lock (``the lock can't be left
open``). The bench is therefore back to its locked text (0070328), and the
window is given in ns in ``[power]`` of ``signoff/cru_chip.toml`` and
``signoff/cru_chip_dual.toml``. ``make stress-window``, which CI runs for both
parts, runs the bench unchanged as one instance under ``tb_stress_window``
(``tests/stress_window.sv``), which watches the link input at each rising
``lin_clk`` edge and prints the two figures at the end of a passing workload
run with at least three profiles; ``tests/stress_window.py`` then fails unless
the part's configuration gives the same two times to 0.05 ns. Both parts print
the times above exactly. A window bound into the bench was tried first and
dropped, since sign-off's design check counts a bind as reaching inside the
design.

Sign-off's power and IR checks with the window in ns, in the working tree at
0070328 (``--only lock,design,bench,power,ir``): lock passed, 80.468 mW at one
lane and 116.44 mW at two, the same as with the printed figures. The two
``bench_stress_*`` figures are no longer sign-off figures.

The comparison was seen to fail on bad inputs: a configuration with
``from_ns`` 8 ns late (``FAIL from_ns: ... gives 1912008.3 ns, the workload run
1912000.3 ns``), a log without ``stress_end_ns`` (``not printed``), and a
configuration that names a figure instead of a time (``not a time in ns``);
each exited 1.

Power by group
--------------

Sign-off's power check (typical corner, ``func``), before on the release runs
of 2cd8722 and cfaf29b over the whole run, after over the window:

.. list-table::
   :header-rows: 1

   * - mW
     - ``cru_chip`` before
     - ``cru_chip`` after
     - ``cru_chip_dual`` before
     - ``cru_chip_dual`` after
   * - sequential
     - 26.68
     - 28.50
     - 27.93
     - 35.34
   * - clock trees
     - 11.24
     - 12.10
     - 11.17
     - 13.43
   * - combinational
     - 0.36
     - 4.42
     - 0.40
     - 7.95
   * - memories
     - 0.21
     - 6.26
     - 0.21
     - 13.24
   * - I/O cells
     - 16.72
     - 29.19
     - 16.98
     - 46.47
   * - total
     - 55.24
     - 80.47
     - 56.69
     - 116.44

The I/O cells' share is the output link's switching into 10 pF at 3.3 V: 10.9
mW for ``lout_clk`` alone, and 3.5 mW for one ``lout_z`` bit at two lanes. The
Liberty of ``sg13g2_IOPadOut30mA`` puts under 0.13 pJ of a transition on
``vdd`` against 9 to 54 pJ on ``iovdd``, so this share is drawn from IOVDD.

IR drop and current density at the workload
-------------------------------------------

``make final-ir`` and ``make final-em`` now spread sign-off's own instance
powers of the window (``power/instances.tsv``) over the cells, where they had
spread the flow's propagated activity, and scale them so that the core grid
carries 1.25 times the whole power, the I/O cells' share included. That share
belongs to IOVDD, but the power report does not split an I/O cell between its
supplies, so the core grid is given all of it as a bound.

.. list-table::
   :header-rows: 1

   * - figure
     - ``cru_chip`` before
     - ``cru_chip`` after
     - ``cru_chip_dual`` before
     - ``cru_chip_dual`` after
   * - sign-off IR drop at 1.0 times, limit 1.6%
     - 0.194%
     - 0.272%
     - 0.181%
     - 0.317%
   * - load on the core grid at 1.25 times
     - 69.0 mW
     - 100.6 mW
     - 70.9 mW
     - 145.6 mW
   * - VDD drop, limit 2%
     - 0.447%
     - 0.715%
     - 0.756%
     - 1.462%
   * - VSS drop, limit 2%
     - 0.410%
     - 0.721%
     - 0.337%
     - 0.812%
   * - worst share of a current limit
     - 26.4%, Via4
     - 38.7%, TopVia2
     - 23.3%, Via4
     - 56.2%, TopVia2

The two-lane part's worst VDD pin stays where it was, at (1523.5, 1477.6) um
near the middle of the core and about 1,180 um from the nearest VDD pad's
strap. The worst current is now the TopVia2 cuts where the west VDD pad's
strap (``u_pad_vdd_1``) meets the core ring, at (331.20, 1521.32) um at two
lanes and (331.20, 1218.92) um at one.

Test modes
----------

``make final-test-power`` runs both test modes on the final netlist with an
activity dump, reports the power with the extracted parasitics
(``flow/report/mode_power.tcl``), and holds the grid at 1.25 times each mode's
power. BIST replays the tester's SVF file through the TAP with ``clk`` at 140
MHz, and its window runs from the Update-IR of BIST_START to the BIST_DONE
interrupt, 2,594 core cycles. Scan shift loads SCAN_MODE, then shifts random
data into all 16 chains for a full load and unload at 25 MHz with ``clk`` and
``lin_clk`` in phase, and its window is the whole shift. Both gave activity to
99.9% of the pins.

.. list-table::
   :header-rows: 1

   * - figure
     - ``cru_chip`` BIST
     - ``cru_chip`` shift
     - ``cru_chip_dual`` BIST
     - ``cru_chip_dual`` shift
   * - sequential
     - 15.61 mW
     - 6.42 mW
     - 17.87 mW
     - 7.45 mW
   * - clock trees
     - 12.69 mW
     - 2.34 mW
     - 13.74 mW
     - 2.54 mW
   * - combinational
     - 1.14 mW
     - 2.90 mW
     - 1.21 mW
     - 3.99 mW
   * - memories
     - 53.50 mW
     - 1.15 mW
     - 53.50 mW
     - 1.14 mW
   * - I/O cells
     - 15.90 mW
     - 14.77 mW
     - 15.90 mW
     - 15.55 mW
   * - total
     - 98.84 mW
     - 27.57 mW
     - 102.23 mW
     - 30.67 mW
   * - VDD current
     - 69.1 mA
     - 10.7 mA
     - 71.9 mA
     - 12.6 mA
   * - IOVDD current
     - 4.8 mA
     - 4.5 mA
     - 4.8 mA
     - 4.7 mA
   * - VDD and VSS drop at 1.25 times
     - 0.717% and 0.631%
     - 0.235% and 0.289%
     - 1.076% and 0.603%
     - 0.375% and 0.240%
   * - worst share of a current limit
     - 51.6%
     - 13.1%
     - 52.9%
     - 14.0%

BIST accesses all 11 memories every core cycle, and their 53.5 mW makes it
the largest load on VDD at both lane counts: 69.1 and 71.9 mA, against 42.7
and 58.3 mA at the stress workload. At one lane BIST also draws more in all
(98.8 against 80.5 mW). Scan shift draws the least of the three, since the
clocks run at 25 MHz and the memories are held disabled.

Scripts on bad inputs
---------------------

Each new script was seen failing once:

.. list-table::
   :header-rows: 1

   * - input
     - result
   * - the BIST window read from the scan shift's dump (no such scope)
     - ``STA-0800 ... the file has no scope tb_gate_bist/dut``, exit 1
   * - the stress workload's window applied to the BIST dump, which ends
       first
     - ``FLW-0856 The run gives activity to 0.0% of the pins, under 95%``
   * - sign-off's instance powers with the internal, switching and leakage
       columns taken out
     - ``FLW-0770 Unexpected header``
   * - the activity report with a tool message inside it, in the first
       version of the parser
     - ``FLW-0854 Unparsed line``; tool messages are now skipped, and any
       other line still fails

Not checked
-----------

The activity comes from runs without cell delays, so glitch power is left out
in every mode. Capture cycles were not measured, because no scan patterns
exist. IOVDD and IOVSS were not analysed for IR drop. The power of the tests
at the fast corner, where the tester may also run them, was not measured.

Release 1.2
-----------

On one clean checkout of commit 2c99a8c, with an empty home folder and 8
threads, ``make signoff SIGNOFF_ARGS=--record`` took 42 minutes and ``make
signoff PART=cru_chip_dual SIGNOFF_ARGS=--record`` 47. Both ended SIGNOFF OPEN
with 27 checks passed, the routing item open as a tool fault (tried again with
sign-off 1.6d) and the lock check not applicable, and both exited 0 with every
own check passing, ``final-test-power`` included. Every figure in the tables
above is that run's. The routed databases of both parts have the same content
hashes as release 1.1's, and the recorded figures equal releases 1.0 and 1.1
but for the power and the two new window figures::

  cru_chip,power_mw,80.4682          (55.2354 in release 1.0)
  cru_chip_dual,power_mw,116.437     (56.6851 in release 1.1)
  cru_chip,bench_stress_start_ns,1.912e+06
  cru_chip_dual,bench_stress_start_ns,1.90129e+06

``make equiv-release`` on the same checkout proved the one-lane placed netlist
EQUIVALENT to release 1.0's RTL. The sign-off power and IR checks of the
working tree (``signoff run --only power,ir`` on the layouts before the rebuild,
with the stress window) had given the same figures.

Release 1.3
-----------

With the bench back at its locked text and the window in each part's
configuration, both parts were built again from one clean checkout of commit
25ecddb, this time with the locked originals beside it so that sign-off's lock
check runs, with an empty home folder and 8 threads. ``make signoff
SIGNOFF_ARGS=--record`` took 37 minutes and ``make signoff PART=cru_chip_dual
SIGNOFF_ARGS=--record`` 46. Both ended SIGNOFF OPEN with 28 checks passed, the
lock check among them (3 of 3 items), the routing item open as the same tool
fault (65 ports named, sign-off 1.6d), and both exited 0 with every own check
passing, ``final-test-power`` included::

  SIGNOFF OPEN cru_chip (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF OPEN cru_chip_dual (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record

The routed databases of both parts have release 1.2's content hashes. Every
sign-off figure equals release 1.2's (power 80.4682 and 116.437 mW, IR drop
0.2722% and 0.3166%, setup +0.7348 and +0.8316 ns, hold +0.083 and +0.0858
ns), and so do the figures of ``final-ir``, ``final-em`` and
``final-test-power`` in the tables above. ``runs/signoff.csv`` lost the
``bench_stress_start_ns`` and ``bench_stress_end_ns`` rows, since the bench no
longer prints them; no other row changed. ``make equiv-release`` on the same
checkout: EQUIVALENT.
