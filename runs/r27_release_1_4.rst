R27: release sign-off of 1.4
============================

These runs were made in a clean checkout of commit 8c2d873 under the
working folder (so that the lock check reads the locked limits), on the
build of R25: the partition of R24 and R25 (equal byte for byte) and the
top of R25, with release 1.3's partition and top built by make at 3c578ce as
the start of the frozen checks. Commit 72decc9 differs from 8c2d873 only in
``runs/signoff.csv``, whose figures these runs wrote; the checkout held
that file as committed in 72decc9 from the partition's ``--release`` run
on. Release 1.4 is commit 72decc9, signed off by the two ``--release``
runs below. No ``make signoff`` of 72decc9 from an empty build folder was
made.

Figure runs
-----------

* ``signoff run signoff/lane_quad.toml --only bench --record -j 7``: bench
  19 of 19 in 952 s; ``bench_latency_cycles`` 15.62 (1.3's figure was
  16.75), 16,000 words a microsecond.
* ``signoff run signoff/retimer_top_release.toml --only bench --record
  -j 7``: bench 32 of 32 in 940 s, the same two figures.
* ``signoff run signoff/retimer_top_release.toml --only power --record``,
  twice. The first found no partition run beside it (the partition's
  ``--release`` run, started while it ran, had emptied its folder) and read
  the top alone, 66.8 mW, with the note that the partition's power is only
  what its Liberty states. The second ran after the partition's passing run
  and counted each of the four partitions with that run's 8.168 mW:
  99.468 mW for the block, which ``runs/signoff.csv`` holds.

The partition's release run
---------------------------

``signoff run signoff/lane_quad.toml --release -j 7``: SIGNOFF PASS after
3,853 s, 30 checks passed; not applicable: macros, antenna, levels and
faults. Among the passed: lock (3 of 3), rebuilt (15 of 15), frozen (4 of 4
against release 1.3's partition), bench (19 of 19, the twelve runs in 59 s),
coverage (100% of lines and branches), mutants (96.7% of all, 29 of 30;
90% of control, 18 of 20; the survivors were not tried for equivalence, the
proof not finished in 15 minutes), gate simulation (24 of 24), DRC, LVS,
equivalence, timing (setup +34.5 ps, hold +6.3 ps at the worst mode and
corner), power 8.17 mW, IR 0.29% and record (17 of 17).

The mutant survivors are 12 (the overflow synchronizer's first stage
inverted, a survivor in R19 too) and two control mutants of the
new block aligner: 102, ``confirm_reg`` stuck at 0 in the confirmation
check, so that a lock acquired on a 00000000 word that does not start an
EIEOS is never taken back; and 103, ``previous_ones_reg`` never set, so
that a searching lane may also acquire on a 00000000 word that follows an
all-ones word. The bench kills neither, because no run sends a searching
lane a 00000000 word with sync 01 that no EIEOS follows, or one right after
an all-ones word. After this run the unit test ``tests/block_aligner``
(484aa21, run by ``make tests``) was added: it passes on the RTL and fails
on scratch copies of the aligner with each of the two faults (cases 2a to
2f for 102, and 2e, 3a, 3b and 4b for 103). Sign-off's mutant check uses
the bench alone, so both still survive there.

The top's release run
---------------------

``signoff run signoff/retimer_top_release.toml --release -j 8``, started
after the partition's run had passed: SIGNOFF PASS after 5,583 s, 32 checks
passed; not applicable: antenna and faults. Among the passed: lock (3 of
3), rebuilt (17 of 17), frozen (4 of 4, no change of ports, pins, pin order
or outline against release 1.3's top), levels (the partition's run says
PASS on the same GDS and RTL), bench (32 of 32, the runs in 51 s), coverage
(99.7% of lines, 99.7% of branches), mutants (90% of all, 27 of 30; 100% of
control, 20 of 20; survivors not tried for equivalence, the proof not
finished in 15 minutes), gate simulation (24 of 24), DRC, LVS, equivalence,
timing (setup +34.0 ps, hold +0.05 ps at the worst mode and corner, as in
R26), power 99.47 mW with each partition at 8.168 mW, IR 0.69% on VDD and
0.61% on VSS, goals (3 of 3) and record (17 of 17).

The top's survivors, read from the mutant check's notes and the RTL:

* 5: bit 1 of lane 7's four-cycle write history in the deskew control stuck
  at 1. The history decides whether the start of transmission comes one
  edge earlier after a long wait at the crossing, so the mutant can move the
  start by one cycle at some phases of lane 7. The bench bounds the latency
  but does not predict the start edge.
* 8: bit 0 of the rate matcher's lowest fill inverted. The add level (1)
  and the remove level (6) fall at the ends of the pairs 0-1 and 6-7, which
  an inverted bit 0 leaves in place, so by this reading no decision changes.
  It is not proved.
* 29: lane 8's write into a full deskew RAM no longer drops deskew lock.
  The bench's own runs never fill lane 8's RAM while it writes; the
  white-box run ``full_write`` of ``tests/white_box`` makes that case, and was
  not run against this mutant.

.. list-table:: Sign-off figures of release 1.4 (R27) against release 1.3 (R19)
   :header-rows: 1

   * - Figure
     - lane_quad 1.3
     - lane_quad 1.4
     - retimer_top 1.3
     - retimer_top 1.4
   * - Setup and hold slack, worst mode and corner
     - +107.3, +7.5 ps
     - +34.5, +6.3 ps
     - +20.8, +4.4 ps
     - +34.0, +0.05 ps
   * - Cell area; synthesized cells
     - 3,213.1 um2; 12,392
     - 3,213.8 um2; 12,483
     - 7,981.4 um2; 28,633
     - 8,127.0 um2; 29,753
   * - Latency at the first alignment (bench)
     - 16.75 cycles
     - 15.62 cycles
     - 16.75 cycles
     - 15.62 cycles
   * - Power at the workload
     - 8.15 mW
     - 8.17 mW
     - 98.53 mW, the block
     - 99.47 mW, the block
   * - Static IR drop, worst rail
     - 0.28% (R13)
     - 0.29%
     - 0.67%
     - 0.69%
   * - Mutants killed, all and control
     - 93.3%, 100%
     - 96.7%, 90%
     - 93.3%, 100%
     - 90%, 100%

``runs/r27_signoff_summary.txt`` holds an excerpt of both release runs'
logs.
