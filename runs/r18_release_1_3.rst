R18: make signoff of release 1.3 from a clean checkout
======================================================

This run is ``make signoff`` of commit 0c79f11, run once as one command in
a clean checkout beside the working one, with an empty build folder, an
empty home and 8 threads for every layout stage. It ended after 8,686 s
with exit 2: every step and every check passed but one, the top's
``record`` check, which compares the run's main figures with
``runs/signoff.csv``. That file still held release 1.2's top figures, and
the top's cell area is 3.3% below them (7,981.4 against 8,252.8 um², 2%
allowed). So release 1.3 is not cut by this run: the figures were renewed
afterwards with ``signoff run signoff/retimer_top_release.toml --record
--only size,placement,routing,slack,power,levels`` on the same build
(below), and the release needs ``make signoff`` again on the commit that
holds them. The layout is R17's: the top's final DEF of this run equals
R17's byte for byte.

What ran, in order
------------------

* Both 1.1 levels from the 1.1 sources, and ``check-start``: 16 of 16 files
  equal release 1.1 (GDS, netlists, SPEF, synthesized netlists, LEF and
  Liberty of both levels), with the partition built at its fixed outline.
* The partition's 1.2 ECO, its equivalence with the 1.2 RTL (exit 0) and
  its own checks, 9 of 9.
* The 1.3 top from its clock tree on the 1.2 partition's views, its own
  checks, 19 of 19, the hand-off gather (21 files a level) and the hand-off
  SDC checks, 12 of 12.
* ``signoff run signoff/lane_quad.toml --release``: SIGNOFF PASS, 30 passed,
  lock run, not applicable macros, antenna, levels and faults.
* ``signoff run signoff/retimer_top_release.toml --release``: 31 passed,
  ``record`` failed (above), not applicable antenna and faults. The lock,
  ``rebuilt`` (17 of 17), ``frozen`` (4 of 4: ports, pins, pin order and
  outline against the rebuilt 1.1 top), ``levels``, bench, gate simulation,
  mutants and DRC passed.

Figures against release 1.2
---------------------------

Release 1.2's figures are R14's (and R15's for the mutants, with the same
bench), and its hold classes R16's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit or target
     - 1.2
     - 1.3
   * - Top hold buffers, share of the top's cell area
     - 10%, target 2.4%
     - 5,505, 4.78%
     - 1,401, 1.38%
   * - shift chains between top flops
     -
     - 2,939
     - 136
   * - ``pt_in`` paths
     -
     - 1,185
     - 801
   * - macro inputs
     -
     - 593
     - 250
   * - other
     -
     - 755
     - 183
   * - receive ports; chain inputs into partitions
     -
     - 26; 7
     - 27; 4
   * - Partition hold buffers (each), unchanged
     - 8%
     - 1,088, 3.19%
     - 1,088, 3.19%
   * - Top setup and hold slack, worst mode and corner
     - 0 ps
     - +22.9, +5.9 ps
     - +20.8, +4.4 ps
   * - Partition setup and hold slack
     - 0 ps
     - +107.3, +7.5 ps
     - +107.3, +7.5 ps
   * - Flat timing across the levels, both modes, SS/TT/FF (own check)
     - 0 ps
     - +24.6 ps setup (func SS), +10.1 ps hold (FF)
     - +21.7 ps setup (func SS), +5.9 ps hold (func FF), +7.2 ps hold (shift FF)
   * - CORECLK mean arrival at the top's registers, SS/TT/FF (own check)
     - within 8 ps of 289/217/177 ps
     - 289/217/177 ps (R13)
     - 291.3/219.3/179.2 ps
   * - CORECLK mean arrival, sign-off's figure, SS/TT/FF
     -
     - 293.3/222.1/182.4 ps
     - 295.3/223.4/183.4 ps
   * - SCANCLK mean arrival, sign-off's figure, SS/TT/FF
     -
     - 781.2/591.1/484.8 ps
     - 362.7/273.3/223.5 ps
   * - CORECLK skew and insertion across the levels, macro pins counted (SS)
     - 100/600 ps
     - 45.9/349.1 ps
     - 72.1/357.7 ps
   * - RXCLK skew and insertion across the levels (SS)
     - 80/350 ps
     - 10.2/197.8 ps
     - 10.2/198.3 ps
   * - Top cells of its own, routed; cell area
     - 36,000
     - 46,307; 8,252.8 um²
     - 42,523; 7,981.4 um²
   * - Scan chains, longest
     - 250 flops
     - 210 and 230
     - 210 and 230
   * - Static IR drop, top, worst rail
     - 2%
     - 0.74%
     - 0.67%
   * - Block power at the workload
     - not above 1.2's
     - 99.06 mW
     - 98.53 mW
   * - Mutants killed, partition and top (all, control)
     - 85% and 70%
     - 93.3/100% and 93.3/100% (R15)
     - 93.3/100% and 93.3/100%
   * - SLVT share, top
     - 32%
     - 5.5%
     - 4.9%

Where 1.3 is worse
~~~~~~~~~~~~~~~~~~

* The top's worst hold is +4.4 ps against +5.9 ps, in both modes at FF,
  from ``u_tx_staging_11.g_entry[7].entry[10]`` into the scan input of
  ``u_pass_through.stage1_reg[384]``: a chain hop that ends at a first
  pass-through flop, whose clock pin took the ``pt_in`` ends' 2 ps margin in
  the repair, so its scan input did too. The repair margins were cut to what
  the correlation needs, so the worst ends sit nearer 0 than in 1.2 by
  design. The macro inputs' worst is +4.5 ps.
* The top's worst setup is +20.8 ps against +22.9 ps at func SS, on
  ``cfg_in_valid`` into ``u_config_engine.reg_wdata[0]``, a port path whose
  budget counts from the reference register, which is another one in 1.3.
* CORECLK skew with the macro pins is 72.1 ps against 45.9 ps, because the
  macros are clocked one tree level earlier (a chosen amount, within the
  100 ps target). Without the macro pins sign-off's register skew is
  33.0 ps.
* The own flat timing's worst hold is +5.9 ps against +10.1 ps.

The worst setup path at SS and hold paths at FF and TT of each level and
mode are in ``r18_worst_paths.txt``.

Correlation on the 1.3 top
--------------------------

``scripts/hold_correlation.tcl`` on the 1.3 top's ``5_eco.odb`` (the
repair's session without the class margins) against this run's sign-off,
end by end, as in R16:

.. list-table:: Session minus sign-off (ps)
   :header-rows: 1

   * - Class
     - Ends
     - Median
     - 95th pct.
     - Max
     - Sign-off worst
   * - macro inputs
     - 928
     - +0.5
     - +14.8
     - +17.5
     - 4.5
   * - shift chains between top flops
     - 11,798
     - +0.5
     - +1.1
     - +9.0
     - 4.4
   * - ``pt_in`` paths
     - 576
     - -4.0
     - -3.6
     - -3.0
     - 6.3
   * - chain inputs into partitions
     - 112
     - -5.5
     - -3.4
     - -2.5
     - 21.6
   * - receive ports
     - 560
     - +0.2
     - +0.5
     - +0.6
     - 13.7
   * - other
     - 12,804
     - +0.3
     - +1.5
     - +12.3
     - 8.3

Each class's margin covers its worst difference but the macro pins', whose
18 ps covers +17.5 ps. Of the buffers, all 801 on ``pt_in`` bind in shift
at FF, and the macro inputs' and chain hops' bind in both modes at FF; 42
bind in func alone at FF (the 27 receive-port buffers, 2 macro inputs and
13 others), none at SS or TT.

SCANCLK and the scan clock path
-------------------------------

The short scan clock reaches the core clock mux's scan input at 72.5 ps
and the receive muxes' at 222 to 225 ps at SS (43 and 139 to 141 ps at
FF), by the router's timer after the tree stage, against 463 and 555 to
593 ps in 1.2 (R16). The partitions' ``core_clk`` pins get SCANCLK at 284 to
312 ps and their ``rx_clk`` pins at 264 to 268 ps at SS.

Power by class
--------------

From sign-off's power reports (``scripts/power_classes.py``) at the
workload, typical corner, mW. The partitions' figures are their own
sign-off's, the same in both releases; the macros are the 2 mW each that
the limits state, an estimate.

.. list-table::
   :header-rows: 1

   * - Class
     - 1.2 top
     - 1.3 top
     - Partitions (4)
     - 1.2 block
     - 1.3 block
   * - clock network
     - 6.655
     - 6.652
     - 7.299
     - 13.954
     - 13.951
   * - registers
     - 16.266
     - 15.991
     - 14.384
     - 30.650
     - 30.375
   * - hold buffers
     - 0.671
     - 0.273
     - 1.851
     - 2.522
     - 2.124
   * - combinational logic
     - 10.769
     - 10.913
     - 9.061
     - 19.830
     - 19.974
   * - macros
     - 32.103
     - 32.101
     -
     - 32.103
     - 32.101
   * - total
     - 66.464
     - 65.930
     - 32.595
     - 99.060
     - 98.525

The hold buffers give back 0.40 mW and the registers 0.28 mW, since the
flops' outputs drive shorter scan hops in leaf order. The combinational
logic takes 0.14 mW more. Leakage stays a small share at the typical corner.

Static drop
-----------

The top's worst VDD drop is 4.67 mV, 0.67% (1.2: 5.17 mV, 0.74%), again at
a deskew macro's clock buffer, now that of lane 11 (``scripts/ir_hotspot.py``
on sign-off's drop run). Its cause, read on release 1.2's drop run, is the
grid at the channel mouths: the write and read strip beside the macro
column, 7 um wide, takes VDD from the mesh only through one M7 strap at its
west edge, since the M7 pair over the macros feeds only the macro grid and
the strip's M6 straps stop at the macro halo. The clock buffer, 3 um west of
the macro's clock pin, is at the strip's east row ends, and the pass-through
repeaters at the channel mouth draw the most current of any 10.8 um window
of the top (730 uW against a median of 171 uW in 1.2). Along the path from
the mesh, the drop builds down the M7 strap (1.46 mV), east along M6
(1.37 mV), up the M5 strap and via stack (1.60 mV) and along the rail
(0.74 mV). A VDD/VSS M7 pair over the strip's east half, or the strip's M6
straps carried over the halo to the macro pair, would take about 4 mV off
by the same estimate; neither was built, since the drop is within the top's
2%.

The figures renewed
-------------------

``signoff run signoff/retimer_top_release.toml --record --only
size,placement,routing,slack,power,levels`` on this run's build wrote the
1.3 top's figures into ``runs/signoff.csv`` (cell area 7,981.44 um², wire 442,408 um, power 98.525 mW, setup +20.8 ps and hold +4.4 ps; the rest did not move). The partition's
figures did not move.

What was not run
----------------

* ``make signoff`` was not run again on the commit with the renewed
  figures, so release 1.3 is not cut and not tagged.
* The own flat timing of this run read the kit's clock gates with their
  enable condition, under which 24,192 of the 34,774 register clock pins
  got no rising SCANCLK in shift. The check now reads the sequential
  libraries without it (26e30fd); on this layout it passes all six
  corners and modes, with +5.9 ps of shift hold at FF.
* ``scripts/port_padding.tcl``, with which R11 counted the ``pt_in``
  padding, did not end in the present timer (a path search through a port
  ahead of the clock muxes), so the ``pt_in`` counts here are those of the
  own hold-buffer check by the buffers' start, which R16 also used.
