Runs
====

One line for each run that decided something. Slack is setup at the slow
corner in the func mode with 5% OCV and 0.2 ns uncertainty, in ns; before the
clock tree clocks are ideal. Overflow is the global placer's final overflow.
Hold, routing overflow and DRC wait for the clock tree and routing.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
     - record
   * - first synthesis, two lanes
     - 96d42a9
     - synthesis
     - -2.64 (estimate)
     - 
     - 
     - 
     - 
     - 57,406 cells
     - First synthesis
   * - first placement, two lanes
     - 96d42a9 and later edits
     - placement
     - -0.83 inside, -0.91 link outputs
     - -47.3
     - 
     - 
     - 
     - 38,424 cells, 56.6%
     - Placement
   * - lane count
     - e331cf0
     - synthesis
     - -1.37 (two), -1.29 (one)
     - 
     - 
     - 
     - 
     - 39,358 and 30,251 cells
     - Lane count
   * - placement, two lanes
     - e331cf0
     - placement
     - -0.35 inside, -1.20 link outputs
     - -21.9
     - 
     - 0.0998
     - 
     - 39,450 cells, 57.4%
     - Placement
   * - placement, one lane
     - 6a39b54
     - placement
     - -0.45 inside, -0.95 link outputs
     - -19.8
     - 
     - 0.0992
     - 
     - 30,810 cells, 53.2%
     - Placement
   * - placement, one lane, resampler word drain
     - 0a2825b
     - placement
     - -0.294 inside (bist -0.250), -0.960 link outputs
     - -16.4
     - 
     - 0.0992
     - 
     - 31,868 cells, 53.9%
     - Placement
   * - first route, one lane
     - 418f100
     - GDS with seal ring and fill
     - -0.240 (func and bist, slow, extracted)
     - -0.368
     - +0.101 (fast)
     - 0
     - 0 (router)
     - not measured
     - First route
   * - first whole sign-off run
     - 38408c9
     - sign-off
     - +0.651 setup, all modes and corners
     - 0
     - -0.440 (shift and capture)
     - 0
     - 23 (density rules)
     - 646,050 um2 of cells, 53.1%
     - First sign-off run
   * - scan stitched
     - 380a5c8
     - GDS, sign-off slack check
     - +0.127 (func, a scan input)
     - 0
     - -1.223 (shift, 29 endpoints)
     - 0
     - 
     - 16 chains of 322 to 327 flops
     - Scan chains, shift hold and supply straps
   * - shift hold closed, supply straps
     - a7170ae
     - whole sign-off
     - +0.649
     - 0
     - +0.096
     - 0
     - 23 (density rules)
     - 652,940 um2 of cells
     - Scan chains, shift hold and supply straps
   * - own fill, RTL freeze
     - 27cf952
     - whole sign-off from a clean checkout
     - +0.465
     - 0
     - +0.093
     - 0
     - 0
     - 653,287 um2 of cells, 55.1%
     - Sign-off at RTL freeze
   * - sign-off at RTL freeze, repeated
     - 9797269
     - whole sign-off from a clean checkout, SIGNOFF OPEN
     - +0.465
     - 0
     - +0.093
     - 0
     - 0
     - 653,287 um2 of cells, 55.1%
     - Sign-off at RTL freeze
   * - board-facing slew, pad extraction, clock trees to targets
     - 8d2fe44
     - sign-off timing, electrical and clocks on the final layout
     - +0.735
     - 0
     - +0.083
     - 0
     - 
     - 641,871 um2 of cells
     - Pads, slew limits and clock trees
   * - release 1.0
     - 2cd8722
     - whole sign-off from a clean checkout, SIGNOFF OPEN (one tool item)
     - +0.735
     - 0
     - +0.083
     - 0
     - 0
     - 641,871 um2 of cells, 54.7%
     - Release 1.0
   * - two lanes, window read through one-hot selects
     - 58adb42 (repeated at de0ee93)
     - placement
     - -1.208 inside, -1.215 link outputs
     - -268.6
     - 
     - 0.0985
     - 
     - 41,473 cells, 58.6%
     - Two-lane trial
   * - two lanes, clock tree and global route
     - cf36ee5
     - global route
     - +0.500 after the clock tree
     - 0
     - +0.101
     - 8 edges one track over
     - 
     - 41,473 cells, 58.6%
     - Two-lane trial
   * - two lanes, slot-local merge, edges compared side by side
     - 203f6e0
     - placement
     - -0.347 inside (bist -0.429), -1.044 link outputs
     - -16.0
     - 
     - 0.0996
     - 
     - 43,594 cells, 59.6%
     - Two-lane trial
   * - two lanes, clock tree and global route (trial run past the failing ``clk_link`` tree)
     - 203f6e0
     - global route
     - +0.623 after the clock tree
     - 0
     - +0.101
     - 1 edge one track over
     - 
     - 43,594 cells, 59.6%
     - Two-lane trial
   * - one lane beside the trial
     - 203f6e0
     - global route
     - -0.436 placed, +0.951 after the clock tree, +0.787 at global route
     - -21.5 placed
     - +0.098
     - none
     - 
     - 31,868 cells, 53.9%
     - Two-lane trial
   * - release 1.0 rebuilt from this checkout
     - c3ba530
     - whole sign-off from a clean checkout, SIGNOFF OPEN (one tool item)
     - +0.735
     - 0
     - +0.083
     - 0
     - 0
     - 641,871 um2 of cells, 54.7%
     - Two-lane trial
   * - two lanes in a 2,502 um die
     - the working tree after 82eb8d3, die side 2502.0
     - placement
     - -0.626 inside (bist -0.626), -0.961 link outputs
     - -32.2
     - 
     - 
     - 
     - 778,600 um2 of cells, 52.3%
     - Two-lane closure
   * - two lanes in the 2,505 um die
     - c97856a
     - placement
     - -0.300 inside (bist -0.482), -1.029 link outputs
     - -19.8
     - 
     - 
     - 
     - 52.1%
     - Two-lane closure
   * - two lanes, scripted link trunk, clock trees
     - c97856a
     - clock tree
     - +0.941
     - 0
     - +0.100
     - 
     - 
     - 52.1%
     - Two-lane closure
   * - two lanes, Metal2 kept back 0.35
     - 98166e1
     - global route
     - +0.921
     - 0
     - +0.101
     - none
     - 
     - 
     - Two-lane closure
   * - two lanes, closing sign-off
     - 4a9a661
     - whole sign-off, SIGNOFF OPEN (one tool item)
     - +0.832
     - 0
     - +0.086
     - 0
     - 0
     - 801,798 um2 of cells, 52.8%
     - Two-lane closure
   * - release 1.1, two lanes, from a clean checkout
     - cfaf29b
     - whole sign-off, SIGNOFF OPEN (one tool item)
     - +0.832
     - 0
     - +0.086
     - 0
     - 0
     - 801,798 um2 of cells, 52.8%
     - Two-lane closure
   * - release 1.0 rebuilt beside release 1.1
     - cfaf29b
     - whole sign-off, SIGNOFF OPEN (one tool item)
     - +0.735
     - 0
     - +0.083
     - 0
     - 0
     - 641,871 um2 of cells, 54.7%
     - Two-lane closure
   * - power and IR drop over the stress window, both parts
     - c6623ab
     - sign-off power and ir checks on the release 1.1 layouts
     - 
     - 
     - 
     - 
     - 
     - 80.5 and 116.4 mW
     - Stress and test-mode power
   * - release 1.2, both parts, from a clean checkout
     - 2c99a8c
     - whole sign-off of each part, SIGNOFF OPEN (one tool item)
     - +0.735 and +0.832
     - 0
     - +0.083 and +0.086
     - 0
     - 0
     - 641,871 and 801,798 um2 of cells
     - Stress and test-mode power
   * - release 1.3, both parts, from a clean checkout beside the locked
       originals
     - 25ecddb
     - whole sign-off of each part, SIGNOFF OPEN (one tool item), lock passed
     - +0.735 and +0.832
     - 0
     - +0.083 and +0.086
     - 0
     - 0
     - 641,871 and 801,798 um2 of cells
     - Stress and test-mode power
   * - area recovery, attempt 1: layout view corrected, slew to 2.0 ns, one lane
     - trial on 724ca51
     - clock trees
     - 
     - 
     - 
     - 
     - 
     - 633,280 um2 after the trees (639,055 before); ``clk_link`` skew 0.311 ns, missed
     - Area recovery
   * - area recovery, attempt 2: and synthesis at high effort
     - trial on 724ca51
     - clock trees
     - 
     - 
     - 
     - 
     - 
     - 626,861 um2 after the trees; memory clock window missed
     - Area recovery
   * - area recovery, attempt 3: and spare slack given back for area
     - trial on 724ca51
     - global route
     - +0.21 (placement parasitics)
     - 
     - 
     - 1 to 3 tracks over at strap columns
     - 
     - 624,021 um2 after the trees
     - Area recovery
   * - area recovery, two lanes, the same flow
     - trial on 8a71b52
     - GDS, clock tree check
     - +0.202 (flow, extracted)
     - 
     - +0.096
     - 0
     - 
     - 783,599 um2, 52.3%; receiver registers 0.164 ns apart against 0.15, missed
     - Area recovery
   * - area recovery, one lane: trees without timing, Metal2 0.25, Metal4 0
     - 0a86c1d
     - GDS, sign-off slack and electrical
     - +0.080
     - 0
     - +0.085
     - 0
     - 
     - 628,552 um2 of cells, 54.2% (53.6% placed)
     - Area recovery
   * - release 1.4, both parts, from a clean checkout beside the locked
       originals
     - 0a86c1d
     - whole sign-off of each part, SIGNOFF OPEN (one tool item), lock passed
     - +0.080 and +0.832
     - 0
     - +0.085 and +0.086
     - 0
     - 0
     - 628,552 and 801,798 um2 of cells, 54.2% and 52.8%
     - Area recovery; Releases
   * - timed tests of release 1.4's final netlists, both parts, slow and
       fast: shift, capture, BIST, power-up, and their bad inputs
     - e4ec00d
     - 16 timed runs pass with 0 timing-check violations; 8 bad inputs fail (before the release run)
     - 
     - 
     - 
     - 
     - 
     - layouts unchanged
     - Timed test simulation
   * - release 1.5, both parts, from a clean checkout beside the locked
       originals, the timed tests in make signoff
     - e4ec00d
     - whole sign-off of each part, SIGNOFF OPEN (one tool item), lock passed;
       every own check and timed run passes
     - +0.080 and +0.832
     - 0
     - +0.085 and +0.086
     - 0
     - 0
     - 628,552 and 801,798 um2 of cells, 54.2% and 52.8%, layouts of
       release 1.4
     - Timed test simulation; Releases
   * - circuit simulation of the output link, 30 mA and 16 mA cells, three
       corners, both pinouts
     - 485125b
     - 0.737 V (30 mA) and 0.411 V (16 mA) on a quiet output at the fast
       corner with 3 nH per I/O supply pad against 0.4 V; 1.0 and 2.5 nH
       needed
     - 
     - 
     - 
     - 
     - 
     - the 16 mA cell chosen for the link
     - Output switching noise
   * - output link drive ECO on release 1.5's one-lane layout, sign-off with
       release 1.5's constraints
     - trial before 61c2a2f, without the constraint patch
     - SIGNOFF FAIL: frozen and goals pass, the 19 link bond pads' slew
       2.812 ns against 2.0 ns, routing tool item
     - +0.080
     - 0
     - +0.085
     - 0
     - 0
     - 628,552 um2 of cells, unchanged
     - Output switching noise
   * - shift hold at the crossings, both parts, fast corner
     - 193132c
     - weakest crossing -0.023 and -0.022 ns without its latch; bypassed run
       passes, clock-skew bad input fails by wrong chain data
     - 
     - 
     - 
     - 
     - 
     - layouts unchanged
     - Timed test simulation
   * - release 1.6, both parts, the output link drive ECO, from a clean
       checkout beside the locked originals
     - d6c61e1
     - whole sign-off of each ECO, SIGNOFF OPEN (one tool item), lock and
       frozen passed; every own check, timed run and the circuit simulation
       pass
     - +0.080 and +0.832
     - 0
     - +0.085 and +0.086
     - 0
     - 0
     - 628,552 and 801,798 um2 of cells, 19 pad masters swapped in each
     - Output switching noise; Releases
   * - circuit simulation of the input pads under the link's bounce, both
       pinouts, three corners, 3 and 2.5 nH
     - a4f5c35
     - PASS at 2.5 nH: quiet inputs' p2c within 0.04% of VDD, nearest
       0.177 V from the threshold against 0.132 V (0.130 V at 3 nH); clock
       edges cross once, a cycle shortened by 8 ps at most; ties up to 22 kohm
     - 
     - 
     - 
     - 
     - 
     - layouts unchanged
     - Input pads under the link's bounce
   * - release 1.7, both parts, the output link drive ECO with the input
       pads' simulation in ``make final-ssn``, from a clean checkout beside
       the locked originals
     - a4f5c35
     - whole sign-off of each ECO, SIGNOFF OPEN (one tool item), lock and
       frozen passed; every own check, timed run and both circuit
       simulations pass; recorded figures equal release 1.6's
     - +0.080 and +0.832
     - 0
     - +0.085 and +0.086
     - 0
     - 0
     - 628,552 and 801,798 um2 of cells, layouts of release 1.6
     - Input pads under the link's bounce; Releases
   * - stuck-at pattern generator, both parts' final netlists of release 1.7,
       with replay, fault sample, bad inputs, timed subset and capture power
     - 0cb908c
     - 1,503 and 2,184 patterns, test coverage 98.49% and 98.31% against
       95%; every pattern replays, no fault claim wrong
     - 
     - 
     - 
     - 
     - 
     - layouts unchanged
     - Stuck-at scan patterns
   * - release 1.8, both parts, the output link drive ECO with the scan
       patterns' checks in ``make final-atpg``, from a clean checkout beside
       the locked originals
     - 0cb908c
     - whole sign-off of each ECO, SIGNOFF OPEN (one tool item), lock and
       frozen passed; every own check passes, the generator's reports equal
       the committed ones; recorded figures equal release 1.7's
     - +0.080 and +0.832
     - 0
     - +0.085 and +0.086
     - 0
     - 0
     - 628,552 and 801,798 um2 of cells, layouts of release 1.6
     - Stuck-at scan patterns; Releases
   * - bench runs of the faults at the pins, release 1.8's RTL and the
       mended RTL, both parts
     - cd9fded and 4681181
     - each new run fails on release 1.8's RTL and passes on the mended RTL;
       every earlier run passes; stress workload 2,067 and 1,495 cycles
     - 
     - 
     - 
     - 
     - 
     - 
     - Design bugs at the pins
   * - one lane, mended RTL, clock tree trials 1 to 7, trial 5 kept
     - e41aafd
     - detailed route of trial 5 with every tree target met
     - +0.368
     - 0
     - +0.084
     - 0
     - 0
     - 34,619 cells in synthesis, 54.7% placed
     - Design bugs at the pins
   * - one lane, ``make signoff`` of trial 5's layout from a clean clone
     - ffecb88
     - whole sign-off of the ECO, SIGNOFF FAIL: electrical (one clock
       branch drives 11 pins against 8), routing tool item open, 28 passed;
       stopped in the own checks
     - +0.304
     - 0
     - +0.060
     - 0
     - 0
     - 676,250 um2 of cells
     - Design bugs at the pins
   * - one lane, tree trials 8 and 9 (latch leaves within the fanout
       limit), trial 9 kept, and ``make signoff`` of its layout in the
       working checkout
     - 4fa2ea3
     - SIGNOFF OPEN (routing tool item), 29 passed; own checks: scan chain
       order and the timed BIST and power-up runs fail, ``final-ssn`` and
       ``final-atpg`` not finished
     - +0.358
     - 0
     - +0.068
     - 0
     - 0
     - 676,254 um2 of cells
     - Design bugs at the pins
   * - two lanes, mended RTL, clock tree and routing trials 1 to 10
     - e41aafd and earlier
     - clock tree stage in every trial, global routing in trials 5 to 7,
       with one or two gcell edges over; not kept
     - 
     - 
     - 
     - 
     - 
     - 
     - Design bugs at the pins
   * - both parts, 2-opt scan chains, tree trials 10 to 14 (link trunk at
       one lane, clock nets above the leaves on Metal4 and Metal5, latches
       on their registers' clock nets, one-lane match aim); one lane trial 14
       and two lanes trial 13 kept
     - e0d3e28
     - final layouts of both parts in the working checkout: every tree target
       met in every mode and corner, global routing without overflow, sign-off's
       slack, electrical and clocks checks pass, timed runs pass; one lane and
       two lanes
     - +0.340 and +0.248
     - 0
     - +0.079 and +0.095
     - 0
     - 0
     - 
     - Design bugs at the pins
   * - release 1.9, both parts, the output link drive ECO of the new layouts
       of the mended RTL, from a clean checkout beside the locked originals
     - e0d3e28 (two-lane sign-off again at 6ef6396; the whole two-lane
       release again at 266e653)
     - whole sign-off of each ECO, SIGNOFF OPEN (one tool item), lock and
       frozen passed; every own check passes (the two-lane ``final-ssn`` and
       ``final-atpg`` run to their end afterwards on the same layout, and
       the whole two-lane release again from a clean checkout of 266e653
       with the same layout and verdict, exit 0)
     - +0.340 and +0.248
     - 0
     - +0.079 and +0.095
     - 0
     - 0
     - 675,652 and 845,763 um2 of cells
     - Design bugs at the pins; Releases
