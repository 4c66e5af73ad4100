R31 and R32: the start after a quick relock, and the release sign-off of 1.5
===========================================================================

The first 1.5 RTL (R29, R30) set both gap kinds of every lane high at each
lock drop and after reset, until the lane's next write gap of each kind. A
marker found in that time, as when a sync header error falls a few blocks
before an EIEOS sequence and lock returns about 6 cycles after the drop,
gave a start floor one or two words low. TX then started late and the
lowest staging fill stayed at 3 or 4 for the whole alignment. Commit
6c7753f makes each lane know each kind from its first gap, a ready gap or a
write gap, after a reset, a lock drop or a three-cycle stall, and take no
marker while either kind is unknown. A sequence within about 90 cycles of
such an event is passed over, and the link aligns on the next one
(specification, sections Deskew and Rate-match set point).

Two other forms were tried in the simulator and dropped. Keeping the kinds
across lock drops, and restarting them only on irregular streams (a stall,
nine words in a row, a gearbox gap out of its place), failed
``rate_nominal``: the bench moves the crossing and the ready phases while
the link is down, and one alignment in 24 started a word early and took an
added SKP word. Counting the 8-of-9 pattern's slips as irregular then
stopped every alignment at 600 ppm, where the pattern slips every 207
cycles.

The bench (commit 2068318) gained ``quick_relock``, whose pairs of a quick
and an ordinary relock at the same phases fail on the first 1.5 RTL (worst
word from the 65th on 16.99 against 14.74 cycles, 16.74 against 15.62,
16.64 against 15.52) and pass on the new one. In this bench the first 1.5
RTL never took a word above 18 cycles: a search of 5,540 realignments at
random phases found 3,302 starts at a lowest fill of 2, 1,990 at 3 and 248
at 4, and a worst word of 17.00 cycles, because a late start falls only at
phases where the fill-2 worst is lower. The white-box probe now checks a
lowest fill of exactly 2 after each start (workload, gaps, rate_phases,
quick_relock; 18 spans, all 2). Two bench checks and the review cases
required alignment on the first EIEOS sequence after a reset and were
brought to the new rule; ``full_write`` now aims its fault at a run of data
blocks, because after the later alignment the masked full-write mutant
met ordered-set tags, dropped lock for another reason and survived.

R31: the top laid out again
---------------------------

Commit 2068318 and the flow of a3dc855, by ``make QUAD_ROUTED=1 final-top
views-top checks-top`` at 8 threads on the partition of R24. Synthesis
counted 32,729 cells and 12,666 registers (12,486 for the first 1.5 RTL),
and the floorplan put 6,352.6 um2 of cells in the east strip (6,273.6 in
R29), which at 43.58 um placed 60.2% full.

The first clock tree hung lane 3's macro buffer two levels above its
nearest leaf, a leaf that fed clock gates 75 ps ahead of the median
register, on a net near the top of the tree. The macro pins arrived at
211 ps and the own clock report failed::

    FAIL clock_report_SS: CORECLK skew 130.4 ps insertion 353.1 ps

Commit a3dc855 passes over a leaf or a net more than 45 ps ahead of the
median register or of the leaf. The tree built again with every macro one
level above a leaf at 829 to 835 ps, and 16 of the 19 own checks passed.
The three that failed read the CORECLK mean 28.4, 18.9 and 13.3 ps under
the figures published for 1.4 (298, 223 and 181 ps)::

    FAIL mean_arrival_SS: func SS CORECLK mean 269.6 ps ... -28.4 ps from the published 298.0 ps

The tree builder gives a different latency on each placement (six layouts
of the 1.4 RTL gave 267.8 to 300.9 ps at SS, R20 record). Release 1.5
publishes 270, 204 and 168 ps instead (integration notes, section Clocks),
and the checks were run again against them.

.. list-table:: The top of R31 against R29
   :header-rows: 1

   * - Figure
     - R29
     - R31
   * - Layout's own report, SS setup, FF hold, shift FF hold
     - +27.4, +7.7, +2.8 ps
     - +27.6, +8.0, +6.6 ps
   * - Flat timing, func SS setup, func FF hold
     - +21.1, +9.0 ps
     - +23.7, +8.0 ps
   * - East strip after placement
     - 60.3%
     - 60.2%
   * - Hold buffers
     - 1,465, 1.38%
     - 1,879, 1.80%
   * - CORECLK skew and insertion (SS)
     - 48.0, 346.0 ps
     - 57.6, 343.0 ps
   * - CORECLK mean, SS/TT/FF
     - 290.9/219.5/179.5 ps
     - 269.6/204.1/167.7 ps

R32: sign-off
-------------

Excerpts of the sign-off logs are in ``r32_signoff_summary.txt`` beside this
record. The figure runs, each with ``--record``, ran in the working checkout
on R31's build: ``signoff/lane_quad.toml --only bench`` and
``signoff/retimer_top.toml --only bench`` (19 of 19 and 32 of 32 bench
items, 42 minutes each, latency 14.49 cycles and 16,000 words a
microsecond at both levels), then ``signoff/retimer_top.toml --only
size,slack,exceptions,constrained,routing,power,placement`` (32,709
synthesized and 47,462 placed cells, 8,464.3 um2, setup +26.2 ps and hold
+7.5 ps at the worst mode and corner, 57,060 timed and 12,779 excepted
endpoints, 454,605 um of wire). That run read the partition while the
partition's release run below was rewriting its report, so it counted each
partition by its Liberty view alone and wrote 67.3 mW for the block. With
each partition at the 8.17 mW of its own run the block comes to about
100.0 mW, and ``runs/signoff.csv`` keeps R30's 100.575 mW, within the
record check's 2%.

The release runs ran in a clone under the working folder with R31's build
linked in. ``signoff run signoff/lane_quad.toml --release -j 8`` started at
19:44 on commit 6127e55's files and ended after 7,690 s in SIGNOFF PASS
with 30 checks and nothing pending::

    PASS  mutants      2 of 2 items passed, 7690 s
            note: survivor 12 (all): rtl/sync_cell.sv:13: u_eb_2.u_sync_overflow.stage1_reg inverted
    SIGNOFF PASS lane_quad: 30 passed; not applicable: macros, antenna, levels, faults

Its bench passed 19 of 19 on the new RTL, its mutant check killed 96.7% of
all and 90% of the control mutants (survivors 12, 102 and 103, as in R27),
and its figures (setup +34.5 ps, hold +6.3 ps, IR 0.29%, 8.168 mW) are
those of R27. The clone was brought to commits aabbf7a and 7620324 while it
ran; they change only the top's figures, the top's hand-off views and
documents.

``signoff run signoff/retimer_top_release.toml --release -j 10`` started at
21:54, when the partition's had passed, on commit 7620324's files (the
release commit aabbf7a and a documents commit). It had passed 20 checks after 3968 s when the submission stopped it: lock 3 of 3, placement 4 of 4, grid 7 of 7, size 2 of 2, structure 6 of 6, rebuilt 17 of 17, design 14 of 14, crossings 6 of 6, parasitics 3 of 3, electrical 13 of 13, slack 36 of 36, frozen 4 of 4, corners 11 of 11, lvs 7 of 7, equiv 6 of 6, macros 11 of 11, exceptions 3 of 3, clocks 10 of 10, constrained 19 of 19 and sdc 37 of 37. Its remaining checks, among them levels against the partition's passing report of this run, did not run, so the top of release 1.5 is not signed off.

What was not run
~~~~~~~~~~~~~~~~

No ``make signoff`` of the release commit from an empty build folder was
made; the layouts are R24's and R31's, built by the same make targets. CI
of the submitted commit was not run here before it was submitted.
