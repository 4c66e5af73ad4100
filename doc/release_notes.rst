Pirongia-RT releases
====================

Release 1.1, not cut
--------------------

Release 1.1 corrects the hand-off of release 1.0. It is not cut: the
partition's release run passed on commit ebcaf01, and the top has not been
signed off on its new layout. These changes are in it so far, each with its
reason (run R11):

* The partition's ``scan_clk`` pin, which reached no flop, is removed.
* In shift, hold from registers to the D pins of scan flops is not timed,
  because ``scan_en`` holds every scan flop on its scan input. The scan shift
  simulation asserts it. Paths from ports keep their hold check, which
  sign-off asks of every clocked port.
* Hold repair pads only the ends that miss its margin, with margins set to
  keep release 1.0's slack. The partition's hold buffers fell from 1,531 to
  1,088 and its setup slack rose from +25.0 to +108.8 ps. The top's hold
  buffers stayed at 5,561, against 5,500.
* A lane restart test kills two of the partition's surviving mutants, which
  sign-off's equivalence search proved different.
* CI runs its parts side by side, in 16 min 20 s (run R12).

Still to do for 1.1: the top's sign-off with ``--release`` and its record,
``make signoff`` from a clean checkout, hand-off SDC that reads without the
sign-off's budget procedure, one SPEF a level under one name, and the release tag.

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
