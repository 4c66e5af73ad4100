R04: partition from placement to GDS
====================================

``make final-quad views-quad-routed`` (flow of commit 10bdfa6) took the
placed lane_quad through clock trees, routing, fill, the GDS merge and the
routed abstract and timing views. The last row is timed on extracted
parasitics, the others on estimates.

.. list-table::
   :header-rows: 1

   * - Stage
     - SS setup (ps)
     - SS hold (ps)
     - FF setup (ps)
     - FF hold (ps)
     - Shift FF hold (ps)
     - Hold buffers
   * - clock tree
     - 69.4
     - 22.9
     - 200.3
     - 6.7
     - 6.7
     - 579 (1.5%)
   * - global route
     - 72.2
     - 23.0
     - 205.9
     - 6.6
     - 0.6
     - 579
   * - repair on global routes
     - 72.2
     - 22.9
     - 197.1
     - 7.9
     - 7.9
     - 755 (2.1%)
   * - detailed route
     - 80.1
     - 23.3
     - 200.4
     - 7.5
     - 7.5
     - 755

Global routing ended with no overflow and detailed routing with no
violation. The final netlist holds 14,716 cells, 3,181 um2, at 65.0%
utilization and 3.8% SLVT. CORECLK insertion is 134 to 162 ps at SS with
28 ps of skew, and each RXCLK tree 168 to 220 ps with 40 to 43 ps, against
600/100 ps and 350/80 ps.

Two causes were found on the way. The first placement's chains ran
between clock leaves, and the scan inputs of the SDFH flops are
hold-checked even with scan_en at 0, so hold repair wanted 3,426 buffers
(7.5% of cell area). Reordering each chain along the clock leaves after
the tree took that to 1,018 on that netlist and 755 on this one. The tree
builder had also copied the receive clock muxes, whose scan_clk input was
then timed as data in the shift mode: shift hold failed by 170 ps. Gate
copies are now barred (-no_gate_clones).

The scan shift simulation of the final netlist (tests/scan_shift, chains
from the clock tree stage's list) shifts a pattern through all 28 chains
and back with no wrong bit.
