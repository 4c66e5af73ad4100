Runs
====

Each row is one run that reached the stage named. Timing is at the SS
corner with the constraints of the ``func`` mode (5% derates, 3% setup
uncertainty), CORECLK unless a clock is named. Figures at placement use
ideal clocks. A record of each run that decided something is linked in
the first column.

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
   * - :doc:`r01_first_synthesis`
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
   * - :doc:`r01_first_synthesis`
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
   * - :doc:`r02_partition_placement`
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
   * - :doc:`r03_top_placement`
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
   * - :doc:`r03_top_placement`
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
   * - :doc:`r03_top_placement`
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

Figures at placement use wires estimated from placement and ideal
clocks, and hold is not repaired until the clock trees exist. The top's
cell area includes the four partitions and the 16 macros. Overflow and
DRC columns stay empty until a run reaches routing.
