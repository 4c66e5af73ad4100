R01: first synthesis and the elastic buffer depth
=================================================

Synthesis at the SS corner with LVT flops, keeping register names,
mapped every level of the full-size RTL. The partition's elastic buffer
depth was the one free size.

.. list-table::
   :header-rows: 1

   * - Level
     - EB_DEPTH
     - Cells
     - Flops
     - Area (um2)
   * - lane_quad
     - 16
     - 10,229
     - 4,192
     - 
   * - lane_quad
     - 24
     - 13,017
     - 5,704
     - 
   * - lane_quad (make synth-quad, 0b7eb29)
     - 24
     - 12,335
     - 5,736
     - 2,431
   * - retimer_top, own logic (make synth-top, d309583)
     - 
     - 28,499
     - 11,796
     - 6,609

The first two rows are a quick synthesis of the partition alone at two
depths. Each step of two entries adds about 700 cells. Even at the
largest accepted depth of 24 the partition stays at about half of its
planned 24,000 cells, so depth 24, the nearest, was chosen. It also
gives the widest ppm tolerance. Throughput and latency do not depend on
it.

The top's own logic is 28,499 cells against the planned 18,000, which
is 58% over, and within the 36,000-cell ceiling. The 16 TX staging
lanes alone take about 15,600 cells and 7,680 flops, because each holds
12 words of 34 bits and a TX register. The pass-through takes 2,304
cells for its 1,152 flops, since the kit's flop has only an inverted
output and the register keeps its polarity. Nothing was padded or cut.

The flop counts set the scan chains. The partition needs 27 chains of at
most 250 flops within its clock domains (six per lane and three on the
core side), so it has 28 scan ports. The top's 11,796 flops need 48, so
it has 52.
