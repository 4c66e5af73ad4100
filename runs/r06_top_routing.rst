R06: top from placement to GDS
==============================

``make final-top views-top QUAD_ROUTED=1`` takes the placed top on the routed
partition's views through its clock tree, global and detailed routing, a
timing repair on extracted wires (``5_eco``), fill, the GDS merge and its own
abstract and timing views. The flow was first run as it stood and then
changed until it routed. Each row below is one run of the tree and routing
stages.

.. list-table::
   :header-rows: 1

   * - Change
     - Global route overflow (tracks)
     - Detailed route violations
     - Result
   * - none
     - 38,383 after the first rounds
     - not run
     - the west strip held hold buffers for every receive bit; SS hold -107.7 ps
   * - partition receive budget from the lane clock pin, hold repair may take setup slack
     - 0
     - 0
     - SS setup -62.6 ps on ``tx_ready`` paths and the chain outputs, FF hold -37.6 ps
   * - chain port bound in func at 2000 ps
     - failed, up to 268% at the channel mouths
     - not run
     - 748 repeaters and 657 tie cells stood in the channel rows at the mouths
   * - rows cut from the channels, chain and pass-through nets repeated every 120 um
     - 4,420
     - not run
     - the west strip was full upright near the ends
   * - west strip 5 um, then 8 um, pass-through outputs spread over 70 um
     - 4,518, then 9,679
     - not run
     - 355 of the 576 second-stage flops stood within 20 um of the strip's ends
   * - second-stage flops placed by their output pins
     - 0
     - 0
     - after the ECO, SS setup +11.8 ps and FF hold +6.3 ps

Three causes were found. First, the partition counted its receive budget from
the mean arrival of its own lane clock tree, 200 ps behind its pin, while the
top, which has no register on a lane clock, counts from the clock port. The
partition's view then asked 81 ps of hold at each receive pin, and the top
padded about 700 nets in its west strip. The partition now counts from its
clock pin and pads the paths itself (4.6% hold buffers there).

Second, the channels still had rows. Cells that join no strip, such as the
tie cells of the macros' write masks and the repeaters of long nets, could
stand only there, and they gathered at the channel mouths, where the
pass-through leaves the channels::

   [WARNING GRT-9012] 5% of the die asks for more than detailed routing can
   fill, up to 253% near (86.6, 196.1) um.

The rows are now cut from the channels, so they are plain, and every new
cell joins the strip of its neighbours or the nearest strip.

Third, the placer gathered the second-stage flops of the pass-through at the
ends of the west strip, so that each bit ran up or down the strip twice. Each
flop is now placed level with its ``pt_out`` pin and held there through the
incremental placement, and the strip is 8 um wide.

The final run also takes two later changes: every partition channel is 9.98 um
(it was 10.03 um after the blocks snapped to the tracks), and the partitions'
``core_clk`` comes from the top's clock mux in the RTL, so that sign-off's
equivalence check sees the same source at the partition pins as the layout
gives them. Its figures are in the runs table.
