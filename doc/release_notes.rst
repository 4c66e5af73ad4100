Pirongia-RT releases
====================

Release 1.2
-----------

Release 1.2 is commit f4fb3c1 (run R14). It changes one rule: after a lane
reset, ``lane_down_j`` stays 1 until the lane's first write after the
reset-done flag rises, whatever ``link_active`` does, so every restart shows
one down interval (specification, section Lane status). The change is a
functional ECO on the routed partition of release 1.1; the top's own layout
is that of 1.1. ``make signoff``, run as one command from a clean checkout
with an empty build folder, rebuilt both 1.1 levels from the 1.1 sources and
found them equal to release 1.1, took the partition through the ECO, passed
the project's own checks and ended in SIGNOFF PASS with ``--release`` for
``lane_quad`` and then for ``retimer_top``, with nothing on the pending list
and sign-off's lock check run in the same clean checkout.

What changed from 1.1, and why
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* In 1.1, with other lanes running, a lane after a short reset (the
  specified 4 RXCLK cycles) or a reset pulse with its clock stopped read up
  within 4 CORECLK cycles of the reset-done flag rising, and the watchdog
  marked it down again before its first write. After a longer reset the
  watchdog had already fired, so the behaviour depended on the reset's
  length. The lane restart test's new cases show the false up interval on
  the 1.1 RTL and pass on 1.2.
* Each ``lane_down`` has a restart flop of its own, set by the synchronized
  lane reset and cleared by the first write. It takes no core reset, so a
  lane that has not written since its lane reset stays down through a core
  reset (top bench test ``lane_core_reset``). It drives ``lane_down_j`` and
  the read side's follow only; the reset acknowledgement is unchanged.
* The read side keeps following for 12 CORECLK cycles after the down state
  ends, so every word captured more than 21 RXCLK cycles after the reset pin
  rises is kept. The bound is given once, in the specification's section
  Lane reset. CORECLK runs through every lane reset.
* The partition was changed by a functional ECO on its routed 1.1 database
  before fill: 20 cells added (4 scan flops and 16 gates, no hold buffer),
  none moved, removed or resized, 63 nets rerouted. Fill, the route check
  and extraction then ran as in the final stage.
* The top was built as in 1.1 on the 1.1 partition's views and signed off
  over the 1.2 partition's views, GDS and netlist. Its views that count or
  contain the partition changed (hand-off notes, section Release 1.2).

Where a figure is worse than 1.1's
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The partition's worst setup slack at SS is +107.3 ps against +108.8 ps.
  It ends at the same register as in 1.1, lane 0's SKP error counter
  (``u_counters_0.skp_errors_reg[15]``), from another bit of the counter,
  and passes no ECO cell; the worst path through the ECO's cells has
  +114.5 ps. Why this path lost 1.5 ps was not analysed beyond that.
* The partition's worst hold slack is +7.5 ps against +7.6 ps (shift, FF).
* The partition has 20 more cells (3,213.1 um² against 3,210.1 um²) and
  8.15 mW against 8.14 mW at the workload.
* The 1.2 RTL synthesizes to 12,392 cells against 12,341. That netlist is
  only the reference of the equivalence checks: the layout keeps 1.1's
  cells and adds 20.
* The top's figures are 1.1's but for its power, 99.1 mW against 99.4 mW,
  and its hold slack, +5.917 ps against +5.909 ps, both within the
  recorded 2%.

.. list-table:: Figures of the release runs (R14)
   :header-rows: 1

   * - Figure
     - Limit
     - lane_quad
     - retimer_top
   * - Verdict
     - SIGNOFF PASS
     - PASS with --release, 30 checks, lock check run
     - PASS with --release, 32 checks, lock check run
   * - Forwarded words per microsecond, workload
     - at least 15,900
     - 16,000
     - 16,000
   * - Worst forwarding latency, zero skew, no SKP added
     - at most 18 cycles
     - 16.75
     - 16.75
   * - Die
     - 5,090 and 41,100 um2
     - 84.08 x 60.48 um
     - 149.80 x 274.32 um
   * - Synthesized cells
     - 48,000 and 36,000
     - 12,392
     - 28,633
   * - Setup and hold slack, worst mode and corner
     - 0 ps
     - +107.3, +7.5 ps
     - +22.9, +5.9 ps
   * - Static IR drop, VDD and VSS
     - 1% and 2%
     - 0.28%, 0.28%
     - 0.74/0.62%
   * - Power at the workload
     -
     - 8.15 mW
     - 99.1 mW
   * - Mutants killed, all and control
     - 85% and 70%
     - 93.3%, 80.0%
     - 90.0%, 95.0%

The worst setup path at SS and hold path at FF of each mode, and the worst
paths through the ECO's cells, are in the record of run R14.

What stays open
~~~~~~~~~~~~~~~

The top's frozen check starts at the top's database before fill, since
sign-off refuses a start equal to the final layout, which the unchanged top
is. No mutant of sign-off's draw lands in the restart logic; the lane
restart test's own mutants of it are killed. CI does not run the ECO. The
top's hold buffers on its scan chains, the mutants that no test kills or
proves equal, the top's survivor proof in CI under an 8 GB limit, the
deskew macro's typical-only view and an LVS that extracts no device stay
open from 1.1. The README lists each.

Release 1.1
-----------

Release 1.1 is commit b8ec94c (run R13). ``make signoff``, run as one
command from a clean checkout with an empty build folder, rebuilt both
levels from committed files, passed the project's own checks and ended in
SIGNOFF PASS with ``--release`` for ``lane_quad`` and then for
``retimer_top``, with nothing on the pending list. Every committed hand-off
view equals the one that the rebuild gathered. The tag ``v1.1`` is on the
commit that adds these notes and the run records to b8ec94c; it changes no
file that a build or a sign-off reads.

What changed from 1.0, and why
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The partition's ``scan_clk`` pin, which reached no flop, is removed, with
  its budget and its place in the shift constraints (run R11).
* The hand-off SDC no longer sources sign-off's budget procedure, which an
  integrator's timer does not have. It is generated for each level, mode
  and corner, with each port budget resolved to a plain
  ``set_input_delay`` or ``set_output_delay`` and the reference pin that
  the procedure picks at that corner. ``make checks-handoff-sdc`` shows each
  file reading alone in a fresh timer session with the hand-off netlist,
  SPEF and Liberty, with no unmatched name, and giving the committed
  constraints' slack at every port (12 of 12).
* Each level hands off one SPEF, since the kit has one set of extraction
  rules; release 1.0 gave the same file under three corner names.
* In shift, hold from registers to the D pins of scan flops is not timed,
  because ``scan_en`` holds every scan flop on its scan input; the scan
  shift simulation asserts it. Paths from ports keep the check, which
  sign-off asks of every clocked port.
* Hold repair pads only the ends that miss its margin. The partition's hold
  buffers fell from 1,531 to 1,088, and its setup slack rose from +25.0 to
  +108.8 ps. The ``pt_in`` paths of the top carry 1,563 hold cells, against
  1,843, and their worst setup at SS rose from +15.0 to +27.9 ps.
* The top's die is built at the outline of RTL freeze whatever the
  synthesized area. After the pin's removal the floorplan had sized the
  east strip 0.054 um wider, a die of 41,107 um² against the 41,100 um²
  limit; the top's record run found it.
* The project's flat timing check reads the top's hand-off SDC, so that its
  port budgets count from the reference pin that sign-off uses.
* CI runs its parts side by side (run R12).

Where a figure is worse than 1.0's
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The top's hold slack is +5.9 ps against +7.0 ps. Its worst hold path, as
  in 1.0, is a partition output into a deskew macro's write data pin, which
  the macro's typical-only view asks 50 ps of hold.
* The top's hold buffers are 5,505 against 5,500, and its synthesized cells
  28,633 against 28,542. The routed repair's 14 ps margin, which the flat
  shift hold of a chain input into a partition needs, pads the scan chains
  between core-clock flops (2,939 buffers).
* RXCLK skew across the levels is 10.2 ps against 7.7 ps at SS, inside the
  80 ps limit, from the rebuilt partition's lane trees.
* The top's static IR drop on VDD is 0.74% against 0.69%, at a deskew
  macro's clock buffer, under the 2% limit; its cause in the rebuilt layout
  was not analysed.

.. list-table:: Figures of the release runs (R13)
   :header-rows: 1

   * - Figure
     - Limit
     - lane_quad
     - retimer_top
   * - Verdict
     - SIGNOFF PASS
     - PASS with --release, 28 checks (lock not applicable, see R13)
     - PASS with --release, 30 checks (lock not applicable, see R13)
   * - Forwarded words per microsecond, workload
     - at least 15,900
     - 16,000
     - 16,000
   * - Worst forwarding latency, zero skew, no SKP added
     - at most 18 cycles
     - 16.75
     - 16.75
   * - Die
     - 5,090 and 41,100 um2
     - 84.08 x 60.48 um
     - 149.80 x 274.32 um
   * - Synthesized cells
     - 48,000 and 36,000
     - 12,341
     - 28,633
   * - Setup and hold slack, worst mode and corner
     - 0 ps
     - +108.8, +7.6 ps
     - +22.9, +5.9 ps
   * - Static IR drop, VDD and VSS
     - 1% and 2%
     - 0.28%, 0.28%
     - 0.74/0.62%
   * - Power at the workload
     -
     - 8.14 mW
     - 99.4 mW, 32.1 mW of it macro estimate
   * - Mutants killed, all and control
     - 85% and 70%
     - 93.3%, 80.0%
     - 90.0%, 95.0%

The worst setup path at SS and hold path at FF of each mode, from each
level's release run, are in the record of run R13.

What stays open
~~~~~~~~~~~~~~~

The top's hold buffers on its scan chains (above), the mutants that no test
kills or proves equal, the watchdog's behaviour after a lane restart with
``link_active`` held high, the specification's silence on CORECLK stopping
during a lane reset, the top's survivor proof in CI under an 8 GB limit,
the deskew macro's typical-only view, and an LVS that extracts no device.
The README lists each.

Release 1.0
-----------

Release 1.0 is commit 94fd0cf. The tag ``v1.0`` is on 73ad218, which adds
only these notes and run records to it.


Release 1.0 is one direction of the x16 PCIe 5.0 and CXL 2.0 retimer
datapath, built at both levels (``lane_quad`` and ``retimer_top``) in ASAP7
for a 1.125 GHz core clock. The release runs of both levels, ``signoff run
--release``, ended in SIGNOFF PASS on commit 94fd0cf, first the partition
and then the top, with nothing on the pending list (run R10). The tag
``v1.0`` is on the commit that adds these notes and the run records to
94fd0cf. It changes no file that a build or a sign-off reads, so the
release runs were not repeated on it.

What is signed off
~~~~~~~~~~~~~~~~~~

Both levels pass every check of the sign-off at SS, TT and FF in the ``func``
and ``shift`` modes: the bench and its coverage and mutants, equivalence of
the routed netlist with the RTL, crossings, constraints, timing, clocks,
electrical rules, power and static IR drop, the grid, DRC, LVS against the
routed netlist, the committed hand-off views against the ones just rebuilt,
and the figures of the committed record. At the top, the levels check
accepted the partition's release run on the same GDS and RTL.

.. list-table:: Figures of the release runs (R10)
   :header-rows: 1

   * - Figure
     - Limit
     - lane_quad
     - retimer_top
   * - Verdict
     - SIGNOFF PASS
     - PASS, 29 checks
     - PASS, 31 checks
   * - Forwarded words per microsecond, workload
     - at least 15,900
     - 16,000
     - 16,000
   * - Worst forwarding latency, zero skew, no SKP added
     - at most 18 cycles
     - 16.75
     - 16.75
   * - Die
     - 5,090 and 41,100 um2
     - 84.08 x 60.48 um
     - 149.80 x 274.32 um
   * - Synthesized cells
     - 48,000 and 36,000
     - 12,347
     - 28,542
   * - Setup and hold slack, worst mode and corner
     - 0 ps
     - +25.0, +4.9 ps
     - +17.1, +7.0 ps
   * - Static IR drop, VDD and VSS
     - 1% and 2%
     - 0.25%, 0.27%
     - 0.69%, 0.65%
   * - Power at the workload
     - 
     - 8.19 mW
     - 101.2 mW, 32 mW of it macro estimate
   * - Lines and branches covered
     - 90%
     - 100%, 100%
     - 99.7%, 99.2%
   * - Mutants killed, all and control
     - 85% and 70%
     - 93.3%, 80.0%
     - 90.0%, 95.0%
   * - DRC and route violations
     - 0
     - 0, 0
     - 0, 0

The project's own checks ran on the same layouts (``make checks-quad
checks-top``, 9 of 9 and 16 of 16 passed).

.. list-table:: Figures of the project's own checks
   :header-rows: 1

   * - Check
     - Limit
     - Measured
   * - Flat timing across the levels, func and shift, SS, TT and FF
     - 0 ps
     - worst setup +7.4 ps (func SS), worst hold +5.6 ps (func FF)
   * - CORECLK skew and insertion across the levels
     - 100 and 600 ps
     - 45.7 and 333.0 ps (SS)
   * - RXCLK skew and insertion across the levels
     - 80 and 350 ps
     - 7.7 and 202.1 ps (SS)
   * - Hold buffers, share of cell area
     - 8% and 10%
     - 4.22% partition, 4.77% top
   * - Scan shift of the final netlists
     - every chain
     - 164 of 164 chains, longest 230 flops
   * - Top strips after placement
     - 62%
     - 28.7%, 28.5%, 59.1%

What you take
~~~~~~~~~~~~~

The views are under ``handoff/``, one folder a level: the abstracts, Liberty
at SS, TT and FF with the arcs of both modes, the SDC of both modes, the scan
chain lists, the hold-buffer and clock reports, and the checksums of the GDS,
the routed and synthesized netlists and the SPEF. ``make signoff`` rebuilds
both levels from the committed files, runs the project's checks, gathers the
views and signs both levels off. The rebuild for R10 gave the committed
views and the checksums of the netlists and SPEF again, byte for byte. The
GDS checksums are those of that rebuild, written without time stamps, and
two merges of the partition's layout gave the same bytes. ``doc/integration.rst`` tells you how to place
the block on a die.

What is open
~~~~~~~~~~~~

These items are open, and each is one that the requirements let stand.

* Sign-off's mutant draw leaves six survivors in the partition and four at
  the top. Three of the top's are killed by the white-box tests in
  ``tests/white_box``, which sign-off's bench cannot hold. The other seven
  change words that are discarded before any port, as far as reading and
  directed runs found. These are reasons, not proofs. Run R10 lists each.
* The project's flat shift check leaves the D pins of scan flops out of
  hold, because ``scan_en`` holds every scan flop on its scan input in shift.
* The partition keeps a ``scan_clk`` pin that reaches no flop, because the
  locked limits name it as a source of SCANCLK.
* The deskew macro has a typical timing view only and no power tables, so
  its paths and its 2.0 mW each are estimates. Its layout is not in the kit,
  so the top's GDS carries it as an empty cell for you to fill.
* Sign-off's DRC samples windows of each die, LVS extracts no device on this
  kit, and a capture cycle in scan mode is not a timed mode of the block.

Since the last recorded runs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The layouts are those of run R08, rebuilt unchanged from committed files.
Since the sign-off runs of R09, the GDS is written without time stamps, so
the committed checksums repeat on a rebuild. ``make signoff`` no longer
overrides the folder from which the top's checks read the routed partition.
The white-box tests were added. Both levels were then signed off with
``--release`` for the first time.
