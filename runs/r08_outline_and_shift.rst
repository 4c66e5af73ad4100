R08: both levels inside the die outline, with shift timed across the boundary
=============================================================================

``make final-quad views-quad-routed`` and ``make final-top views-top
QUAD_ROUTED=1`` rebuilt both levels after five changes: the die outline, the
clock muxes, the macro clock buffers, the power grid and the rate matcher.
Partition at c2a7ec2, top at 967d903 (the same layout as 967d903's parent
but for one cell name).

Die outline
-----------

The top was 165.83 um wide. With the strips sized at 52% instead of 41% and
the west and write and read strips at 5 um and 7 um, the floorplan stage
prints::

   floorplan: strip west          355.8 um2 of cells,   2.93 um needed,   5.02 um wide
   floorplan: strip write_read    306.4 um2 of cells,   2.58 um needed,   7.02 um wide
   floorplan: strip east         5752.7 um2 of cells,  41.06 um needed,  41.09 um wide
   floorplan: die 149.80 x 274.32 um, core 147.64 x 272.16 um

The west strip had been widened because the pass-through outputs were spread
from mid-partition to mid-partition, so that each bit ran up or down the
strip. The outputs now stand in bit order within 20 um of their channel
mouth, and the second stage gathers there (picture ``6_final.png``). Global
routing left no overflow and detailed routing no violation. After placement
the strips are 29.4%, 28.6% and 59.1% full, which the floorplan check held
to the 52% sizing until it was given the 62% placement limit.

The rebuild of these layouts in run R10 prints 306.5 um2 for the write and
read strip, and 5,756.0 um2 and 41.09 um needed for the east strip, with the
same widths and die. Its strips are 28.7%, 28.5% and 59.1% full after
placement, and the specification gives those figures (section Die outline
at RTL freeze).

Shift timing across the boundary
--------------------------------

The partition's view had been written in func, with no chain arcs, and its
receive flops hung on its own scan_clk pin in shift through its own muxes.
Three arrangements were built:

.. list-table::
   :header-rows: 1

   * - Arrangement
     - Result
   * - receive muxes in the top, no partition scan_clk pin (ed478fe)
     - routed and met timing, but the partition's sdc check failed: the
       locked SCANCLK entry names a scan_clk source that no longer existed
   * - receive muxes back in the partition, view with arcs against both
       rx_clk_* and scan_clk
     - the top's constraint check stopped at 689 unconstrained endpoints,
       because in each mode one set of clock pins carries no clock
   * - receive muxes in the top, partition scan_clk pin kept but reaching no
       flop (c2a7ec2)
     - routed, met timing in both modes

The partition's view is written with scan_en and the chain ports free, so
the top's repair and sign-off see the chain arcs against the clock pins that
the flops really hang on.

The project's flat timing then passed func at every corner and failed shift
hold by 115.9 ps at SS::

   Startpoint: u_quad_1/u_eb_3.wgray_reg[2]$_DFFE_PP_   674.2 clock network delay
   Endpoint: u_quad_1/u_eb_3.u_sync_wptr.stage1_reg[2]$_DFF_P_ (D)   877.9 clock network delay
   -115.9   slack (VIOLATED)

Every failing endpoint was the D pin of a scan flop on a path from a lane
tree into the core tree, which in func is a synchronized crossing. In shift
scan_en holds every scan flop on SI, so the flat check now leaves the D
pins' hold out in shift and keeps every SI, SE and port check. The chain
paths from the top into the partitions, which had missed hold by 160 ps,
are now timed by the top's repair.

Clock pin slew
--------------

Each macro's two clock pins (25 fF each) had been hung on the nearest leaf of
the top's tree, and that leaf's flops saw 115 ps at TT against 60 ps. Each
macro now has a BUFx12f of its own on the net above that leaf, and both
trees are built with a 60 ps sink slew limit.

Power grid
----------

The drop map of the top showed the worst cells at row ends in the write and
read strip. The rails reach the grid only at M5 via stacks, and the straps
stop at the halos, so a strip end could lie 10.8 um from a stack. On one
row of a trial build::

   210.33  99.414  0.668085  rebuffer99329            (beside the stack at x 99.8)
   210.33 103.788  0.601360  clkbuf_3_2_0__13453_      (98.6 mV, 14.09 %)

Every row end now has its own M5 pair, M5 is at a 5.4 um pitch and the
upper mesh at 10.8 um. On that trial placement the drop fell to 1.61% VDD and
2.49% VSS.

Rate matcher
------------

At 0 ppm the first SKP set after alignment always added a word, because the
lowest fill restarted from a fill two registers old. The new test
case7_nominal_rate failed on all three seeds, and passes once the fill is
tracked from the third cycle of TX. The worst latency under the definition is
16.75 cycles (partition bench at 75b70e0).

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (R06, R07)
     - After (R08)
   * - die
     - 165.83 x 274.32 um
     - 149.796 x 274.32 um
   * - top SS setup, FF hold (flow)
     - +30.0, +6.1 ps
     - +17.4, +6.2 ps
   * - partition SS setup, FF hold (flow)
     - +85, +6 ps
     - +19.8, +5.5 ps
   * - flat shift hold at SS
     - -160 ps
     - +24.7 ps (own checks, R10)
   * - hold buffers, partition and top
     - 5.9%, 4.5%
     - 4.22%, 4.77% (own checks, R09)
   * - worst latency
     - 17.49 cycles
     - 16.75 cycles
