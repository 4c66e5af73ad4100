R19: release sign-off of 1.3
============================

This run is ``make signoff`` of commit 3c578ce, run once as one command in
a clean checkout beside the working one, with an empty build folder, an
empty home and 8 threads for every layout stage. It ended after 7,087 s
with exit 0, and both levels ended in SIGNOFF PASS with ``--release`` and
nothing pending. Release 1.3 is commit 3c578ce, signed off by this run.

Commit 3c578ce differs from R18's 0c79f11 in the recorded figures
(``runs/signoff.csv``, renewed on R18's build), the own flat shift check,
which now reads the sequential libraries without the clock gates' enable
condition, a picture script, records and documents. No layout input
changed: this run's final DEFs of the partition and of the top equal R17's
byte for byte, so every layout figure of R18 stands for this run.

What ran, in order
------------------

* Both 1.1 levels from the 1.1 sources, and ``check-start``: 16 of 16 files
  equal release 1.1 (GDS, netlists, SPEF, synthesized netlists, LEF and
  Liberty of both levels), with the partition built at its fixed outline.
* The partition's 1.2 ECO, its equivalence with the 1.2 RTL and its own
  checks, 9 of 9.
* The 1.3 top from its clock tree on the 1.2 partition's views and its own
  checks, 19 of 19, among them the flat timing of both modes at SS, TT and
  FF (worst hold +5.9 ps at FF in both modes, worst setup +21.7 ps at func
  SS) and the CORECLK mean arrival at SS, TT and FF (291.3, 219.3 and
  179.2 ps, +2.3, +2.3 and +2.2 ps from the published figures). Then the
  hand-off gather and the hand-off SDC checks, 12 of 12.
* ``signoff run signoff/lane_quad.toml --release``: SIGNOFF PASS, 30
  passed, lock run; not applicable: macros, antenna, levels and faults.
* ``signoff run signoff/retimer_top_release.toml --release``: SIGNOFF PASS,
  32 passed, among them the lock, ``rebuilt`` (17 of 17), ``frozen`` (4 of
  4: ports, pins, pin order and outline against the rebuilt 1.1 top, which
  is release 1.2's top), ``levels``, bench, gate simulation, mutants, DRC,
  LVS and ``record`` (17 of 17); not applicable: antenna and faults.

Sign-off figures
----------------

The figures that sign-off printed for each level (``--release``):

.. list-table::
   :header-rows: 1

   * - Figure
     - lane_quad
     - retimer_top
   * - Setup and hold slack, worst mode and corner
     - +107.3, +7.5 ps
     - +20.8, +4.4 ps
   * - Cell area; placed cells
     - 3,213.1 um²; 14,967
     - 7,981.4 um²; 42,523
   * - Power at the workload
     - 8.15 mW a partition
     - 98.53 mW, the block
   * - Mutants killed (all, control)
     - 93.3%, 100%
     - 93.3%, 100%
   * - Forwarded words a microsecond; latency
     - 16,000; 16.75 cycles
     - 16,000; 16.75 cycles

What the run left open
----------------------

* The partition's mutants 12 and 21 survive and stay undecided by its
  equivalence search; the top's 7 and 8 survive, and its search was not
  tried: the synthesis under it had not finished after 15 minutes in this
  run. Both mutant checks passed on their kill rates.
* LVS on this kit traces the metal to the cells' pins and extracts no
  device; the deskew macro is taken as its LEF pins.
* The open items of the README stand as listed there.

Log: ``make signoff`` wrote 6,794 lines; the sign-off summaries of both
levels are in ``runs/r19_signoff_summary.txt``, an excerpt of that log.
