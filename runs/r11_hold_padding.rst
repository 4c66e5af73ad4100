R11: hold padding, the partition's scan clock pin and a rebuild of both levels
==============================================================================

This run removed the partition's ``scan_clk`` pin, found what put the hold
padding on the top's pass-through inputs, changed the hold repair of both
levels and rebuilt both levels from committed files at 8 threads. The last
layouts were built from c614f0a, and their hand-off views are committed at
ebcaf01.

Where the pass-through padding came from
----------------------------------------

In release 1.0 (run R10), 1,843 hold cells sat between the 576 ``pt_in``
ports and the first pass-through stage. The tree stage's hold repair put them
there. It repairs both modes at SS and FF in one session, on placement
estimates. Replayed on R10's placement, the repair saw these misses on the
path of ``pt_in[392]`` before it padded:

.. list-table::
   :header-rows: 1

   * - Scene
     - Hold slack before repair (ps)
   * - func SS
     - -22.8
   * - func FF
     - -20.2
   * - shift SS
     - -92.8
   * - shift FF
     - -60.7

The shift misses bound it. In shift the port budget counts from SCANCLK's
mean arrival, which a reference register reaches about 760 ps down the scan
clock path at SS. The 5% derates act on the launch reference early and on the
capture register late, with no reconvergence credit between a port's
reference pin and the capture register, so the two paths part by about
90 ps at SS. The check that the repair met there is the scan flop's D hold
arc that is not conditioned on SE, which shift never samples. A second
setting added to it: the repair also padded ends that already met its
margin. The two corners in one session were not a cause. The router's timer
read ``pt_in[392]`` at +70.1 ps of func hold at FF on the routed layout,
against sign-off's +70.9 ps.

Changes
-------

* The partition's ``scan_clk`` pin is gone (956811e), with its func budget,
  its unread-input allowance and its place in the partition's shift clock.
* The shift constraints of both levels carry a hold false path from registers
  to the D pins of the scan flops (0eff293, narrowed in 5b1ecde). The scan
  shift simulation asserts that SE is 1 on every scan flop at every shift
  edge. Sign-off's exceptions check takes it as no blanket. A false path to
  every D pin cut the hold check of 154 partition ports, which the
  constrained check fails, so paths from ports keep their D hold in shift.
* Hold repair pads only the ends that miss its margin (f6d6a4c, fd6ba1c). On
  R10's placement with the new constraints the tree stage then added 1,769
  hold buffers instead of 2,395, with the worst hold of each scene unchanged.
* With no padding kept in hand, the margins were set to keep release 1.0's
  slack: 10 ps in the partition (sign-off read +1.6 ps at 6), and 14 ps of
  hold and 25 ps of setup in the top's repair on extracted wires (b44b9e6,
  c614f0a). With 8 ps, a chain input into a partition read -4.1 ps in flat
  shift timing at SS.
* The routed partition's views now stamp the top's stages by their content
  (95c0001). Before, a new partition view left the top unbuilt.

Counts on the D pins alone
--------------------------

On R10's placement, with the D hold of scan flops cut in shift and the same
repair as R10, the tree stage added 2,395 hold buffers where R10's added
3,306: 911 buffers that only shift's D-pin checks needed. Shift hold misses
before repair fell from 957 to 35 endpoints at SS and from 1,496 to 332 at
FF. Their removal gave the worst path of R10, from ``tx_ready_13`` into
``u_tx_staging_13.fifo_count[3]``, its three hold buffers back: on that
placement it had no hold cell and +33.3 ps of setup at SS, against +7.4 ps in
R10's flat timing. That was with the false path to every D pin, which the
constrained check refused.

Results
-------

The pass-through figures come from ``scripts/port_padding.tcl`` in the
router's timer, one corner and mode a session, on each level's final netlist
and SPEF with the committed constraints of its commit.

.. list-table:: ``pt_in`` paths
   :header-rows: 1

   * - Figure
     - R10
     - R11
   * - Hold cells on the 576 paths
     - 1,843
     - 1,423
   * - Hold slack, func FF, worst and median (ps)
     - +53.1, +61.0
     - +37.5, +43.1
   * - Hold slack, shift FF, worst and median (ps)
     - +15.2, +23.1
     - +14.7, +20.3
   * - Setup slack, func SS, worst and median (ps)
     - +15.0, +42.8
     - +51.3, +99.1

The ports keep their shift hold check, so the shift FF need still binds
these paths, now at the repair's 14 ps margin.

.. list-table:: Hold buffers by class, from the own hold-buffer check
   :header-rows: 1

   * - Class
     - R10
     - R11
   * - lane_quad, total
     - 1,531 (137.2 um2, 4.22%)
     - 1,088 (102.4 um2, 3.19%)
   * - retimer_top, shift chains
     - 2,271
     - 3,147
   * - retimer_top, macro inputs
     - 1,011
     - 623
   * - retimer_top, receive ports
     - 0
     - 29
   * - retimer_top, other
     - 2,218
     - 1,762
   * - retimer_top, total
     - 5,500 (394.7 um2, 4.77%)
     - 5,561 (390.9 um2, 4.73%)

The top's total did not fall. The 14 ps margin of the routed repair, set for
the flat shift timing of one chain input, padded every scan chain hop between
core-clock flops up to it: 3,147 buffers against 2,271. An earlier build of
this run with an 8 ps margin had 2,373 hold buffers in all (1,001 on chains,
681 on macro inputs), but failed the flat shift check by 4.1 ps. The macro
inputs are words from the partitions into the deskew macros' write pins,
which need 50 ps of hold, and they fell from 1,011 to 623.

.. list-table:: Own checks on the R11 layouts (9 of 9 and 16 of 16 passed)
   :header-rows: 1

   * - Check
     - R10
     - R11
   * - Flat timing, worst setup (func SS)
     - +7.4 ps
     - +20.6 ps
   * - Flat timing, worst hold
     - +5.6 ps (func FF)
     - +10.1 ps (func and shift FF)
   * - CORECLK skew and insertion across the levels (SS)
     - 45.7 and 333.0 ps
     - 59.2 and 373.5 ps
   * - Partition CORECLK and RXCLK skew (SS)
     - 3.1 and 7.7 ps
     - 3.3 and 10.2 ps
   * - Scan shift
     - 164 of 164 chains
     - 164 of 164 chains, SE at 1 on 34,694 scan flops

The partition's sign-off figures of this layout were recorded with
``signoff run signoff/lane_quad.toml --record --only
size,placement,routing,power,slack,constrained,exceptions``: setup +108.8 ps
and hold +7.6 ps (R10: +25.0 and +4.9), 8.14 mW, 12,341 synthesized cells
and 19 exceptions covering 6,195 endpoints. The top's figures were not
recorded, and the top was not signed off on this layout.

Mutants
-------

Sign-off's mutant check of each level ran alone with ``-j 2``. The
partition's equivalence search ran (1,615 s, 20.4 GB) and proved none of its
six survivors equal. It proved 96 (the write-ready condition stuck at 1) and
101 (a reset synchronizer's second stage never reset) different, and
``tests/lane_restart`` now kills both: it passes on the RTL and fails on each
mutant, on 30 of 30 seeds. Survivors 12, 21, 92 and 93 stayed undecided
within the search's limits. The top's search could not run: its model grew
to 43.5 GB and was killed for memory (1,094 s). The partition's model took
20.4 GB, and the top holds four times the elastic buffers whose index
arithmetic fills it. Both levels kept their scores (partition 93.3% and
80.0%, top 90.0% and 95.0%).

What failed or was not run
--------------------------

* No release run of either level was made on these layouts, and ``make
  signoff`` was not run from a clean checkout.
* The top's hand-off SDC still sources sign-off's budget procedure, and the hand-off
  still carries three SPEF files of each level under corner names.
* The lane restart test found that, with ``link_active`` held high, the
  watchdog marks a lane down again between its restart and its first write,
  and that the specification does not say whether CORECLK may stop during a
  lane reset.

Correction
----------

This record and the README of its commit called the top's die unchanged.
It was not: the top of this run is 149.850 um wide, 41,107 um², over the
41,100 um² limit, because the floorplan sized the east strip from the
top's new synthesis. The record run of R13 found it, and R13 rebuilt the
top at the outline.
