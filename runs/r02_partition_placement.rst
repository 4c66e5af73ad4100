R02: partition placed at full size
==================================

``make ci`` on commit d309583 took lane_quad (EB_DEPTH 24) through
synthesis, scan swap, floorplan, power grid and placement, stitched 28
chains of at most 210 flops, proved the placed netlist equal to the RTL
and passed the floorplan and scan check.

::

   floorplan: cell area 2848.0 um2, core 82.998 x 59.400 um, die 84.078 x 60.480 um
   group          wns_ps     tns_ps    failing
   CORECLK          98.2        0.0          0
   RXCLK1          119.3        0.0          0
   cells 13227, SLVT 4.2%, cell area 2946.1 um2, core 4930.1 um2, utilization 60.2%
   pass: 28 chains, longest 210 flops, limit 250

Setup is met at SS with scan flops, clock gates, 5% derates and 3%
uncertainty, with ideal clocks and wires estimated from placement.
The outline is 84 x 60 um, close to the planned 87 x 62 um, because the
partition is sized from its own area at 58% after the scan swap.

Hold was not repaired at this stage (worst -5.1 ps before the clock
tree). An earlier placement of the same flow on the first partition
netlist showed a clock gating miss of 44 ps at a mux that synthesis had
built with a consensus term, so scan_clk stayed a clock arc in the
functional mode. The clock mux wrapper now uses kit cells (ba21fa0).
