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
   * - R10
     - retimer_top
     - 94fd0cf
     - release sign-off, SIGNOFF PASS
     - +17.1
     - 0.0
     - +7.0
     - 0
     - 0
     - 36,245
     - 100,456

Figures at placement use wires estimated from placement and ideal
clocks, and hold is not repaired until the clock trees exist. The top's
cell area includes the four partitions and the 16 macros. Overflow and
DRC columns stay empty until a run reaches routing. The record of each
run is the file of the same number in this folder, for example
r04_partition_routing.rst for R04.
