Runs
====

Each row is one run that reached the stage named. Timing is at the SS
corner with the constraints of the ``func`` mode (5% derates, 3% setup
uncertainty), CORECLK unless a clock is named. Figures at placement use
ideal clocks. The first column names the run.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Cells
     - Counted as
   * - R01
     - lane_quad
     - 0b7eb29
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 2,431
     - 12,335
     - cells
   * - R01
     - retimer_top
     - d309583
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 6,609
     - 28,499
     - cells, area with macros
   * - R02
     - lane_quad
     - d309583
     - placement
     - +98.2
     - 0.0
     - -5.1
     - 
     - 
     - 2,946
     - 13,227
     - cells
   * - R03
     - retimer_top
     - d309583
     - placement, strips 58%
     - +43.3
     - 0.0
     - 
     - 
     - 
     - 29,763
     - 44,380
     - stage report
   * - R03
     - retimer_top
     - f579eb7
     - placement, strips 59.7% after repair
     - +43.8
     - 0.0
     - 
     - 
     - 
     - 29,847
     - 45,157
     - stage report
   * - R03
     - retimer_top
     - 5269a21
     - placement
     - +47.5
     - 0.0
     - -6.6
     - 
     - 
     - 29,727
     - 46,548
     - stage report
   * - R04
     - lane_quad
     - 10bdfa6
     - GDS
     - +80.1
     - 0.0
     - +7.5 (FF)
     - 0
     - 0
     - 3,181
     - 14,716
     - cells
   * - R05
     - lane_quad
     - 70ac049
     - whole sign-off, 26 checks pass
     - +78.0
     - 0.0
     - +7.4
     - 0
     - 0
     - 3,181
     - 14,716
     - cells
   * - R06
     - retimer_top
     - 61a0e2a
     - GDS, after the timing ECO
     - +18.9
     - 0.0
     - +8.6 (FF)
     - 0
     - 0
     - 40,610
     - 116,479
     - stage report with fill
   * - R06
     - retimer_top
     - b5a0e40
     - GDS, after the timing ECO
     - +30.0
     - 0.0
     - +6.1 (FF)
     - 0
     - 0
     - 
     - 
     - 
   * - R07
     - retimer_top
     - 52aa3b6
     - whole sign-off, 16 checks pass, SIGNOFF FAIL
     - 
     - 
     - 
     - 0
     - 
     - 40,610
     - 117,705
     - stage report with fill
   * - R08
     - lane_quad
     - c2a7ec2
     - GDS and views
     - +19.8
     - 0.0
     - +5.5 (FF)
     - 0
     - 0
     - 3,248
     - 15,492
     - cells
   * - R08
     - retimer_top
     - 967d903
     - GDS, after the timing ECO, die 149.80 x 274.32 um
     - +17.4
     - 0.0
     - +6.2 (FF, shift)
     - 0
     - 0
     - 36,245
     - 100,456
     - stage report with fill
   * - R09
     - lane_quad
     - fb85732
     - whole sign-off with --record, SIGNOFF PASS
     - +25.0
     - 0.0
     - +4.9
     - 0
     - 0
     - 3,248
     - 15,492
     - cells
   * - R09
     - retimer_top
     - 0f95731
     - whole sign-off with --record, SIGNOFF PASS
     - +17.1
     - 0.0
     - +7.0
     - 0
     - 0
     - 36,245
     - 100,456
     - stage report with fill
   * - R10
     - lane_quad
     - 94fd0cf
     - release sign-off, SIGNOFF PASS
     - +25.0
     - 0.0
     - +4.9
     - 0
     - 0
     - 3,248
     - 15,492
     - cells
   * - R10
     - retimer_top
     - 94fd0cf
     - release sign-off, SIGNOFF PASS
     - +17.1
     - 0.0
     - +7.0
     - 0
     - 0
     - 8,278.3
     - 46,429
     - cells
   * - R11
     - lane_quad
     - c614f0a
     - routed, sign-off figures recorded with --only
     - +108.8
     - 0.0
     - +7.6
     - 0
     - 0
     - 3,210.1
     - 14,947
     - cells
   * - R11
     - retimer_top
     - c614f0a
     - routed, own checks 16 of 16, not signed off (flow's final report); die 0.054 um over its outline (R13)
     - +25.7
     - 0.0
     - +13.8
     - 0
     - 0
     - 8,258.1
     - 46,398
     - cells
   * - R13
     - lane_quad
     - b8ec94c
     - R11 layout rebuilt by make signoff, SIGNOFF PASS with --release
     - +108.8
     - 0.0
     - +7.6
     - 0
     - 0
     - 3,210.1
     - 14,947
     - cells
   * - R13
     - retimer_top
     - b8ec94c
     - routed at the outline, SIGNOFF PASS with --release
     - +22.9
     - 0.0
     - +5.9
     - 0
     - 0
     - 8,252.8
     - 46,307
     - cells
   * - R14
     - lane_quad
     - f4fb3c1
     - functional ECO on the R11 layout, 20 cells added; SIGNOFF PASS with --release
     - +107.3
     - 0.0
     - +7.5
     - 0
     - 0
     - 3,213.1
     - 14,967
     - cells
   * - R14
     - retimer_top
     - f4fb3c1
     - R13 layout over the 1.2 partition; SIGNOFF PASS with --release
     - +22.9
     - 0.0
     - +5.9
     - 0
     - 0
     - 8,252.8
     - 46,307
     - cells
   * - R15
     - lane_quad
     - f7e2ff7
     - bench, gate simulation, coverage and mutant checks only, on the R14 layouts
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - R15
     - retimer_top
     - f7e2ff7
     - bench, gate simulation, coverage and mutant checks only, on the R14 layouts
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - R16
     - retimer_top
     - b6f5e3b
     - measurement on the R14 layout: hold buffers by class, the routed repair against sign-off
     - 
     - 
     - +5.9
     - 
     - 
     - 8,252.8
     - 46,307
     - cells
   * - R17
     - retimer_top
     - e191ee5
     - 1.3 top on the 1.2 partition, from the tree to GDS; own checks 19 of 19, sign-off checks with --only; sign-off figures of R18, which rebuilt it
     - +20.8
     - 0.0
     - +4.4
     - 0
     - 0
     - 7,981.4
     - 42,523
     - cells
   * - R18
     - lane_quad
     - 0c79f11
     - make signoff from a clean checkout; the 1.2 partition, SIGNOFF PASS with --release
     - +107.3
     - 0.0
     - +7.5
     - 0
     - 0
     - 3,213.1
     - 14,967
     - cells
   * - R18
     - retimer_top
     - 0c79f11
     - make signoff from a clean checkout; 1.3 top, 31 of 32 checks with --release, record failed on 1.2's recorded figures
     - +20.8
     - 0.0
     - +4.4
     - 0
     - 0
     - 7,981.4
     - 42,523
     - cells
   * - R19
     - lane_quad
     - 3c578ce
     - release sign-off of 1.3 by make signoff from a clean checkout; the 1.2 partition, SIGNOFF PASS with --release
     - +107.3
     - 0.0
     - +7.5
     - 0
     - 0
     - 3,213.1
     - 14,967
     - cells
   * - R19
     - retimer_top
     - 3c578ce
     - release sign-off of 1.3 by make signoff from a clean checkout; 1.3 top, SIGNOFF PASS with --release
     - +20.8
     - 0.0
     - +4.4
     - 0
     - 0
     - 7,981.4
     - 42,523
     - cells

   * - R20
     - lane_quad
     - fd251de
     - final layout of the new RTL, 4 threads; own floorplan check failed at 58.73% after the scan swap
     -
     -
     -
     - 0
     - 0
     -
     -
     -
   * - R20
     - retimer_top
     - fd251de
     - final layout; flat timing passed, mean_arrival failed (267.8 ps at SS against 289)
     - +26.5
     - 0.0
     - +3.3
     - 0
     - 0
     -
     -
     -
   * - R21
     - lane_quad
     - bd13ac1
     - final layout, clean checkout; own checks 9 of 9
     - +60.4
     - 0.0
     - +8.3
     - 0
     - 0
     -
     - 15,191
     - cells
   * - R21
     - retimer_top
     - bd13ac1
     - final layout; CORECLK mean 300.9 ps at SS after the routed repair
     -
     -
     -
     - 0
     - 0
     -
     -
     -
   * - R22
     - retimer_top
     - feed33a
     - final layout, stopped; CORECLK mean 275.2 ps at SS
     - +26.8
     - 0.0
     - +2.2
     - 0
     - 0
     -
     -
     -
   * - R24
     - lane_quad
     - 45ed050
     - final layout with the released pins; own checks 9 of 9; sign-off --record on its figure checks
     - +34.5
     - 0.0
     - +6.3
     - 0
     - 0
     - 3,213.8
     - 15,183
     - cells
   * - R24
     - retimer_top
     - 45ed050
     - final layout; frozen failed on 1,188 pins 1 nm longer, mean_arrival failed
     -
     -
     -
     - 0
     - 0
     -
     -
     -
   * - R25
     - lane_quad
     - 28063e4
     - final layout again, equal to R24 byte for byte
     - +34.5
     - 0.0
     - +6.3
     - 0
     - 0
     - 3,213.8
     - 15,183
     - cells
   * - R25
     - retimer_top
     - 28063e4
     - final layout with the exact pin shapes; own checks 19 of 19
     - +32.0
     - 0.0
     - +9.1
     - 0
     - 0
     - 8,127.0
     - 43,473
     - cells
   * - R26
     - lane_quad
     - 96d6231
     - sign-off of R25's partition with --release; 29 passed, record failed on 1.3's bench latency figure
     - +34.5
     - 0.0
     - +6.3
     - 0
     - 0
     - 3,213.8
     - 15,183
     - cells
   * - R26
     - retimer_top
     - 96d6231
     - sign-off of R25's top on its layout groups with --record; 23 passed
     - +34.0
     - 0.0
     - +0.05
     - 0
     - 0
     - 8,127.0
     - 43,473
     - cells
   * - R27
     - lane_quad
     - 72decc9
     - release sign-off of 1.4 on R25's partition, SIGNOFF PASS with --release
     - +34.5
     - 0.0
     - +6.3
     - 0
     - 0
     - 3,213.8
     - 15,183
     - cells
   * - R27
     - retimer_top
     - 72decc9
     - release sign-off of 1.4 on R25's top, SIGNOFF PASS with --release
     - +34.0
     - 0.0
     - +0.05
     - 0
     - 0
     - 8,127.0
     - 43,473
     - cells
   * - R28
     - retimer_top
     - c3e9fc2
     - final layout of the 1.5 RTL; floorplan check failed, east strip 64.6% full
     - +26.8
     - 0.0
     - +9.1
     - 0
     - 0
     -
     -
     -
   * - R29
     - retimer_top
     - 06d78c7
     - final layout on narrower west and write-and-read strips; own checks 19 of 19
     - +27.4
     - 0.0
     - +2.8
     - 0
     - 0
     - 8,406.8
     - 45,534
     - cells
   * - R30
     - lane_quad
     - b1f2605
     - release sign-off of 1.5 on R24's partition, stopped after 103 minutes with 17 checks passed, for memory
     - +34.5
     - 0.0
     - +6.3
     - 0
     - 0
     - 3,213.8
     - 15,183
     - cells
   * - R30
     - retimer_top
     - 6c72cda
     - release sign-off of 1.5 on R29's top; SIGNOFF FAIL, 31 passed, levels failed (partition not run on the 1.5 RTL)
     - +23.5
     - 0.0
     - +7.0
     - 0
     - 0
     - 8,406.8
     - 45,534
     - cells

Figures at placement use wires estimated from placement and ideal
clocks, and hold is not repaired until the clock trees exist. Overflow and
DRC columns stay empty until a run reaches routing. Each run has its own
record in this folder, whose title begins with the run's number.

The last column says how the cells and cell area of a row were counted:

* cells: the level's own standard cells as the specification defines them
  (section Cell counts), with taps, end caps, fill and decap cells, macros
  and partitions left out,
* cells, area with macros: cells as above, with the synthesis report's area,
  which includes the 16 macros at 1,318.6 um2 of Liberty area,
* stage report: every instance of the top but the taps and end caps, so the
  16 macros and four partition instances are in the count and their outline
  area in the cell area,
* stage report with fill: the same after fill, with the fill and decap cells
  in as well.

R10 rebuilt the layouts of R08 and gave the same netlists, so the top's
100,456 instances and 36,245 um2 in the rows of R08 and R09 hold the same
46,429 cells and 8,278.3 um2 as the row of R10.
   * - R31
     - retimer_top
     - a3dc855
     - final layout of the 1.5 RTL with the start after a quick relock; own checks 19 of 19 with CORECLK's mean published again (first tree: skew 130.4 ps, failed)
     - +27.6
     - 0.0
     - +6.6
     - 0
     - 0
     - 8,464.3
     - 47,462
     - cells
   * - R32
     - lane_quad
     - 6127e55
     - release sign-off of 1.5 on R24's partition, SIGNOFF PASS with --release, 30 checks
     - +34.5
     - 0.0
     - +6.3
     - 0
     - 0
     - 3,213.8
     - 15,183
     - cells
   * - R32
     - retimer_top
     - aabbf7a
     - release sign-off of 1.5 on R31's top; stopped by the submission after 20 checks had passed
     - +26.2
     - 0.0
     - +7.5
     - 0
     - 0
     - 8,464.3
     - 47,462
     - cells
