R17: the 1.3 top, with each class of hold buffer taken back at its cause
========================================================================

This run laid the top out again on the partition of release 1.2 with the
fixes that run R16's measurement called for, judged each at the clock tree
stage and after the routed repair, and signed off the result with
``--only`` groups. Its final layout is the one that the release run R18
rebuilt from a clean checkout. The partition was not laid out again. The
figures below are R17's unless a run is named; R16's are those of release
1.2.

What was built
--------------

* **Scan clock.** After the tree builder, ``build_scan_clock`` in
  ``flow/retimer_top/hold_recovery.tcl`` takes every buffer off the path from
  ``scan_clk`` to the seventeen clock muxes (94 cells, 18 to 23 in series in
  1.2) and puts in a short tree of 12 ``BUFx12f``: one at the pin that drives
  the core clock mux, and a trunk with a repeater every 60 um to the west
  strip, where a buffer for each half and one for each partition feed the
  sixteen receive clock muxes. ``balance_scan_branch`` then holds each
  partition's receive flops level with its core flops in shift, as the
  partition's own shift constraints assume, by the views' insertion delay at
  each pin; it put three buffers ahead of the core clock mux, which took the receive
  flops from 51.3 ps after the core flops at SS to 4.9 ps after them, on
  placement estimates.
* **Chain order.** ``order_top_chains_by_leaf`` reorders the top's flops in
  each of the 52 pieces of chain between ports and partitions so that flops
  on one clock leaf follow each other, keeping each piece's first and last
  flop: leaf changes along the chains fell from 9,418 to 2,266, and 75 chain
  buffers of placement fell away. Chain lengths, ends, ports and the
  partitions' places in the chains are unchanged.
* **Repair margin by class.** The routed repair's base margin is 9 ps, and a
  class's own margin goes on as hold uncertainty at its capture clock pins in
  the repair's session only: 18 ps at the deskew macros' clock pins, 14 ps at
  the partitions' clock pins, 2 ps at the first pass-through stage. The
  figures come from R16's and this run's comparison of the repair's session
  with sign-off (below).
* **Macro clock.** Each macro's clock buffer hangs two tree levels above the
  leaf nearest the macro, one level earlier than in 1.2.
* **Placement.** The 1.3 top keeps the placement of the released top: its
  first three stages are those of the 1.1 and 1.2 top, built on the 1.1
  partition's views, and from the clock tree on it is built on the 1.2
  partition's views. A first build placed on the 1.2 views (below) moved
  CORECLK's mean arrival by 14 ps.

Builds that decided something
-----------------------------

Each build ran the stages from the tree to the final database at 8 threads
(about three minutes), and sign-off's ``slack`` group read the result.

.. list-table::
   :header-rows: 1

   * - Build
     - Placement
     - Base, macro, partition, pt_in margin (ps)
     - Hold buffers
     - Sign-off hold
     - CORECLK reference at SS, TT, FF (ps)
   * - 1
     - new, on the 1.2 views
     - 4, 14, 14, 4
     - 1,451 (1.49%)
     - +3.4 ps
     - 307.7, 232.7, 190.9
   * - 2
     - released
     - 4, 14, 14, 4
     - 1,273 (1.28%)
     - -0.3 ps, a macro input of lane 11 in both modes at FF
     - 295.3, 223.4, 183.4
   * - 3 (final)
     - released
     - 9, 18, 14, 2
     - 1,401 (1.38%)
     - +4.4 ps (R18)
     - 295.3, 223.4, 183.4 (R18)

Release 1.2's sign-off read CORECLK at 293.3, 222.1 and 182.4 ps. Build 1's
tree came out two levels deeper (latency 330 to 347 ps in the builder's
report against 318 to 333 ps), which put CORECLK 14 ps late at SS, past the
8 ps that chip integration allows. On the released placement the builder
gives 1.2's tree again.

Build 2 missed hold by 0.3 ps at ``u_deskew_lane_11.u_ram.u_macro/wdata_in[44]``.
The repair's session read that end at +14.9 ps, and sign-off's capture
clock at the macro's ``wclk`` is 18.7 ps later than the session's: 9.5 ps
in the macro clock buffer's stage and 5.7 ps in ``clkbuf_3_0_0``, both on
long clock nets whose coupling capacitance sign-off's extraction reads at
up to twice the flow's (11.2 fF against 6.1 fF on the buffer's input net).
End by end against sign-off, the session of build 2 read:

.. list-table:: Session minus sign-off, build 2 (ps)
   :header-rows: 1

   * - Class
     - Ends
     - Median
     - 95th pct.
     - Max
     - Session ends below 9, 18 ps
   * - chain hops between top flops
     - 11,798
     - +0.5
     - +1.1
     - +9.0
     - 42, 889
   * - other ends at top flops
     - 12,748
     - +0.3
     - +1.5
     - +26.9 (scan outputs at 170 ps and more)
     - 56, 380
   * - macro inputs
     - 928
     - +0.5
     - +14.7
     - +17.5
     - 0, 40
   * - pt_in paths
     - 576
     - -2.6
     - -2.1
     - -1.6
     - 214, 575
   * - partition inputs
     - 616
     - +0.2
     - +1.4
     - +3.8
     - 0, 322
   * - chain inputs into partitions
     - 112
     - -60.4
     - -3.1
     - -1.6
     - 0, 0

So build 3 raised the base margin to 9 ps, which covers the top flops' worst
difference and added about 100 ends to pad, set the macro pins' to 18 ps,
and lowered the pt_in ends' to 2 ps, since the session reads them below
sign-off. The partitions keep 14 ps, which flat timing across the levels
needs (R11).

Build 3's own checks passed 19 of 19 in R17: flat timing across the levels
(worst hold +5.9 ps, func FF), clock reports (CORECLK skew 72.1 ps with the
macro pins at SS), CORECLK mean arrival 291.3, 219.3 and 179.2 ps, the scan
shift of all 164 chains, chain lengths, floorplan, SLVT share, four-state
and the hold-buffer share. The mean arrival check was seen to fail once on
a bad input: with the published figure at SS given as 280 ps it printed
``mean arrival: FAIL func SS CORECLK mean 291.3 ps, ..., +11.3 ps from the
published 280.0 ps (limit 8.0 ps)`` and exited 1. Sign-off's ``--only`` run
on build 3 passed placement, size, grid, structure, design, equiv, frozen
(4 of 4), crossings, LVS, parasitics, corners, power, macros, RTL, IR,
routing, SDC, gate simulation and DRC. That was before the scan clock's new
nets were renamed apart from their buffers: with a net and a buffer of one
name, the project's OpenSTA sessions read the SPEF node ``NAME:N`` as a pin
of the buffer and stopped on 15 partly annotated drivers. Build 3 was rerun
from the tree stage with the renamed nets, with the same 1,401 hold
buffers, and the release run R18 rebuilt it byte for byte and gives its
sign-off figures.
