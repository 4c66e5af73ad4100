R16: hold buffers of release 1.2 by class, and the routed repair against sign-off
=================================================================================

This run measured the 5,505 hold buffers of the release 1.2 top (commit
f4fb3c1, run R14's layouts) by class, the mode and corner that binds each
one, the clock arrivals along the scan clock path, and how the routed
repair's own timer session reads hold against sign-off, end by end. It
built and changed nothing. Every input came from the clean build of R14's
``make signoff`` and from sign-off's per-endpoint timing of that release
run (six scenes, func and shift at SS, TT and FF). The figures below are
R16's unless a run is named.

How it was measured
-------------------

``scripts/hold_correlation.tcl`` sets up the router's timer as the routed
repair stage (``flow/retimer_top/5_eco.tcl``) does: the top's settings, the
SS and FF corners, both modes in one session, and the constraints read once
before and once after the tree's arrivals are taken. It reads the stage's
own result, ``5_eco.odb``, with the 1.2 partition views
(``lane_quad_eco/views``), extracts the routes with the kit's rules and
writes the worst hold slack of every end in each of the four scenes. It
ran as a layout stage runs, from the repository root, with four threads,
``TOP_RELEASE=1.1`` and ``RESULTS_DIR`` at the release build's top folder.
The session reproduces the stage's closing report to 0.1 ps:

.. list-table:: Worst hold slack of the routed repair's session (ps)
   :header-rows: 1

   * - Scene
     - 5_eco_corners.rpt (R14)
     - This session
   * - func SS
     - 28.9
     - 28.9
   * - func FF
     - 14.0
     - 14.0
   * - shift SS
     - 18.0
     - 18.0
   * - shift FF
     - 11.1
     - 11.1

The timer sees an extraction only once it is written as SPEF and read back,
and the session does so. The ECO stage writes none before its first report,
so ``5_eco_before_corners.rpt`` is timed without wire parasitics. For
example, it reads -114.0 ps of shift hold at SS at ``u_quad_0/scan_in[23]``,
where the same session on the extracted wires reads +36.2 ps. The repair
itself extracts in every round and did not see that figure. Its hold repair
started from -12.8 ps, at a macro input.

A second session read sign-off's own SPEF (``PARASITICS_FILE``) in place of
the extraction, to tell the extraction apart from the other differences.

``scripts/hold_split.py`` joins the session's table, sign-off's hold slack of
the six scenes, the own hold-buffer check's list of buffers, and the final
DEF, through which it traces each buffer to its loads and to the register,
macro, partition and port pins of its fan-out cone. A buffer's binding end
is the end of that cone with the least sign-off hold slack, and its binding
scene is the scene of that slack. Where func and shift read the same slack
within 0.05 ps at the binding corner, as register paths below the clock
muxes do, the buffer is counted under both modes. Buffers that stand in the
clock tree stage's database (``4_cts.def``) came from the tree stage's
repair on placement estimates, the others from the routed repair.

.. list-table:: Classes
   :header-rows: 1

   * - Class
     - Buffer
     - End
   * - macro inputs
     - reaches a deskew macro pin through repeaters
     - a deskew macro pin
   * - chain inputs into partitions
     - reaches a partition ``scan_in`` pin
     - a partition ``scan_in`` pin
   * - shift chains between top flops
     - reaches the SI pin of a top scan flop
     - the SI pin of a top scan flop
   * - pt_in paths
     - starts at a ``pt_in`` port
     - D of the first pass-through stage
   * - receive ports
     - starts at an ``rx_data``, ``rx_sync`` or ``rx_valid`` port
     - a partition receive pin
   * - other
     - any other
     - any other

``scripts/scan_clock_arrival.tcl`` reads the final database and SPEF of the
top at one corner with the 1.2 partition views and one mode's constraints,
and writes the early and late rising arrival at the points of the scan
clock path, with the number of repeaters from ``scan_clk`` to each mux. The
reference register is the one in sign-off's record of that mode and corner.
It ran in the router's timer, once on the flow's SPEF and once on
sign-off's.

Hold buffers by class and binding scene
---------------------------------------

The share is of the top's 8,252.76 um² of standard cells, counted as the
own hold-buffer check counts them. No buffer binds at TT, and one binds at
SS.

.. list-table::
   :header-rows: 1

   * - Class
     - Buffers
     - Area (um²)
     - Share
     - Tree stage, routed repair
     - Both modes FF
     - Shift FF
     - Func FF
     - Shift SS
   * - macro inputs
     - 593
     - 45.24
     - 0.55%
     - 309, 284
     - 593
     - 0
     - 0
     - 0
   * - chain inputs into partitions
     - 7
     - 0.54
     - 0.01%
     - 5, 2
     - 0
     - 6
     - 0
     - 1
   * - shift chains between top flops
     - 2,939
     - 173.68
     - 2.10%
     - 507, 2,432
     - 2,884
     - 54
     - 1
     - 0
   * - pt_in paths
     - 1,185
     - 114.36
     - 1.39%
     - 1,157, 28
     - 0
     - 1,185
     - 0
     - 0
   * - receive ports
     - 26
     - 1.53
     - 0.02%
     - 1, 25
     - 0
     - 0
     - 26
     - 0
   * - other
     - 755
     - 58.79
     - 0.71%
     - 657, 98
     - 0
     - 710
     - 45
     - 0
   * - total
     - 5,505
     - 394.15
     - 4.78%
     - 2,636, 2,869
     - 3,477
     - 1,955
     - 72
     - 1

The own check's classes agree where they overlap (593 macro inputs, 26
receive ports, 2,939 chain buffers). Its "other" class of 1,947 splits into
1,185 on the ``pt_in`` paths, 7 on chain inputs into the partitions and 755
others. The chain hops between top flops bind at FF in func as much as in
shift, because the SI hold check is timed in both modes and both clocks
reach these flops through the same tree below the core clock mux. The
``pt_in`` paths bind only in shift at FF, and nearly all of their buffers
came from the tree stage.

The repair's session against sign-off
-------------------------------------

Each end's difference is the session's worst hold slack minus sign-off's
worst over the six scenes. A positive difference means that the repair
reads more slack than sign-off. "Padded" ends are the binding ends of the
hold buffers, and an end at margin is a padded end that the session reads
at most 2 ps above the repair's 14 ps margin. No end of sign-off is within
5 ps of 0, and 7 are within 10 ps (4 macro inputs, 3 chain hops).

.. list-table:: Session minus sign-off (ps), on the flow's extraction
   :header-rows: 1

   * - Class
     - Ends
     - Min
     - 5th pct.
     - Median
     - 95th pct.
     - Max
     - Ends over +5
     - Sign-off worst
   * - macro inputs, all
     - 928
     - -7.8
     - -0.4
     - +0.5
     - +9.2
     - +11.9
     - 56
     - 5.9
   * - macro inputs, padded
     - 378
     - -6.8
     - -0.2
     - +1.1
     - +9.6
     - +11.9
     - 49
     - 8.9
   * - chain inputs into partitions, all
     - 112
     - -21.6
     - -19.4
     - -15.8
     - -1.3
     - -0.2
     - 0
     - 15.1
   * - chain inputs into partitions, padded
     - 7
     - -21.0
     - -15.2
     - -1.1
     - -0.7
     - -0.7
     - 0
     - 15.1
   * - shift chains between top flops, all
     - 11,798
     - -8.2
     - -0.2
     - +0.5
     - +1.4
     - +10.2
     - 33
     - 8.3
   * - shift chains between top flops, padded
     - 2,866
     - -7.0
     - -0.3
     - +0.6
     - +1.8
     - +10.2
     - 28
     - 10.8
   * - shift chains between top flops, at margin
     - 60
     - -1.5
     - -0.3
     - +0.8
     - +1.5
     - +1.7
     - 0
     - 12.9
   * - pt_in paths, all and padded
     - 576
     - -2.4
     - -2.1
     - -1.5
     - -0.7
     - +0.4
     - 0
     - 15.0
   * - receive ports, all
     - 560
     - -0.3
     - -0.1
     - +0.2
     - +0.4
     - +0.6
     - 0
     - 13.8
   * - receive ports, padded
     - 26
     - -0.1
     - +0.1
     - +0.2
     - +0.4
     - +0.4
     - 0
     - 16.4
   * - other, all
     - 12,804
     - -41.5
     - -14.5
     - +0.3
     - +1.5
     - +11.8
     - 50
     - 13.1
   * - other, padded
     - 438
     - -33.0
     - -5.3
     - -1.6
     - +1.1
     - +1.6
     - 0
     - 13.1
   * - total, all
     - 26,778
     - -41.5
     - -9.8
     - +0.4
     - +1.5
     - +11.9
     - 139
     - 5.9

Two causes account for the differences. The first is the extraction. With
sign-off's SPEF the session's worst hold is +5.9 ps, as sign-off's, and
the differences at macro inputs, receive ports and the chain hops between
flops fall within -0.1 to +0.2 ps. The 52 chain hops that start at a
``scan_in`` port are port-launched and follow the second cause. The ends that the flow's extraction reads more than 5 ps
too high lie almost all in the deskew lanes 11 to 15 (the macro of lane 11
alone has 56), where the capture clock runs down the longest branch of the
core tree. On the worst macro end, sign-off's extraction delays the macro
clock 14.2 ps more and the launching partition pin 4.9 ps more, most of it
in the wires of the long clock nets:

.. code-block:: text

   u_deskew_lane_11.u_ram.u_macro/wdata_in[42], func FF    flow's SPEF   sign-off's SPEF
   u_quad_2/core_clk (launch)                                 122.3 ps        127.2 ps
   clock_macro_buffer_u_deskew_lane_11_u_ram_u_macro/Y        38.2 ps         42.9 ps (cell and wire)
   u_deskew_lane_11.u_ram.u_macro/wclk (capture)              207.5 ps        221.7 ps
   slack                                                       15.0 ps          5.9 ps

The second cause is the reference register of the port budgets. The
session picks one register for both corners when it reads the constraints,
before the extraction (it was ``u_tx_staging_10.g_entry[7].entry[0]`` in
both modes), while sign-off picks one at each corner (section below). On sign-off's SPEF this makes the
session read every port-launched end 5.6 to 5.7 ps below sign-off (the
``pt_in`` paths, the chain inputs and the ports among "other"). On the
flow's extraction part of that is taken back by the extraction's own
optimism, which leaves the ``pt_in`` paths at -1.5 ps.

SCANCLK arrivals
----------------

Arrivals are midway between early and late, with the 5% derates, on the
flow's extraction (``final/retimer_top.spef``). The reference registers
are sign-off's: ``u_tx_staging_0.g_entry[9].entry[16]`` at SS,
``u_deskew_control.occupancy[33]`` at TT and ``u_scrambler_9.state[15]`` at
FF.

.. list-table:: Rising arrival (ps)
   :header-rows: 1

   * - Point
     - SS
     - TT
     - FF
   * - ``u_core_clock_mux.u_mux/B1``, 18 repeaters from ``scan_clk``
     - 463.1
     - 346.1
     - 281.3
   * - ``u_rx_clock_mux_N.u_mux/B1``, 20 to 23 repeaters
     - 555.4 to 593.4
     - 409.4 to 427.0
     - 328.3 to 338.0
   * - ``u_core_clock_mux.u_mux/Y``
     - 485.6
     - 362.7
     - 294.7
   * - ``u_rx_clock_mux_N.u_mux/Y``
     - 575.9 to 614.1
     - 424.7 to 442.4
     - 340.8 to 350.6
   * - partition ``core_clk`` pins
     - 666.0 to 683.2
     - 500.5 to 512.5
     - 408.4 to 417.9
   * - partition ``rx_clk_*`` pins
     - 596.5 to 636.4
     - 439.9 to 457.8
     - 353.0 to 362.9
   * - reference register, SCANCLK
     - 747.6
     - 561.1
     - 456.7
   * - register mean, SCANCLK
     - 747.5
     - 560.5
     - 456.5
   * - reference register, SCANCLK, on sign-off's SPEF
     - 781.1
     - 591.0
     - 484.8
   * - sign-off's record of the reference register, SCANCLK
     - 781.2
     - 591.1
     - 484.8
   * - reference register, CORECLK in func
     - 288.5
     - 217.8
     - 177.7
   * - reference register, CORECLK, on sign-off's SPEF
     - 293.3
     - 222.1
     - 182.4

The scan clock reaches the rx muxes through 2 to 5 more repeaters than the
core mux (counted with the port buffer), 92 to 130 ps later at SS. The path from
``scan_clk`` to the core mux alone (463.1, 346.1 and 281.3 ps) is nearly
all of what SCANCLK adds to CORECLK at the reference register (459.1, 343.3
and 279.0 ps). On sign-off's extraction SCANCLK reaches the reference
register 28 to 34 ps later than on the flow's, and CORECLK 4.3 to 4.8 ps
later.

What the figures say for each class's margin
--------------------------------------------

A class whose padded ends the session reads up to D ps above sign-off
keeps sign-off at or above 0 only with a routed repair margin of at least
D. On the flow's extraction:

* Macro inputs need at least 12 ps (+11.9 ps at lane 11's macro). The
  worst sign-off end, ``u_deskew_lane_11.u_ram.u_macro/wdata_in[42]`` at
  +5.9 ps, had no hold buffer, because the session read it at +15.0 ps.
* Chain hops between top flops read +0.6 ps at the median and +1.8 ps at
  the 95th percentile, but up to +10.2 ps on 28 padded ends in the deskew
  lanes 11 to 15. A margin below 10 ps needs those ends taken apart, or a
  correction of the extraction.
* The ``pt_in`` paths read 0.7 to 2.4 ps below sign-off, and their
  buffers come from the tree stage, so the routed repair's margin barely
  reaches them. Their floor is set by the shift budget at FF.
* Chain inputs into the partitions read 0.2 to 21.6 ps below sign-off and
  need no margin against it. Their 14 ps was set for the flat shift timing
  of the project's own check (R11), which this run did not measure.
* Receive ports agree within 0.6 ps.
* Other padded ends read at most +1.6 ps above sign-off.

What failed or was not run
--------------------------

* The repair's session was reproduced on its saved result, not replayed
  through the repair, so the figures are those of the repair's last state.
  The repair's own extraction, which it runs in every round, was not
  copied. The session's closing figures match the stage's report to
  0.1 ps.
* A buffer is given the first class that it matches in this order: macro
  inputs, receive ports, chain inputs into partitions, ``pt_in`` paths,
  shift chains between top flops, other. This decides only for buffers
  that feed ends of several classes. The binding end is the end of
  the fan-out cone with the least sign-off slack, which need not be the end
  that the repair was padding.
* Flat timing across the levels was not run, so the chain inputs into
  the partitions are compared with sign-off only.
* The scan clock script first ran in OpenSTA with the kit's Liberty. There
  the clock gates' rising arc carries a condition on its enables, and in
  shift 6,528 of the top's 11,834 register clock pins got no rising SCANCLK
  arrival (at SS and FF alike), so the script now runs in the router's
  timer. Sign-off's copy of the kit's sequential Liberty has no such
  condition. The project's other shift sessions in OpenSTA were not
  checked for it.
* No layout was built. The TT corner was taken from sign-off's record for
  the binding scenes and measured for the scan clock arrivals. The
  repair's session has no TT scene.
