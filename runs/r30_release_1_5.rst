R28 to R30: the 1.5 top and the release sign-off of 1.5
=======================================================

Release 1.5 changes the top's RTL only (commits 4785c69 and c3e9fc2): the
start of transmission takes the ready slot that makes the lowest staging
fill ``SET_POINT``, and SKP words are removed at a lowest fill of 5. The
partition's synthesis from the new package file gave a netlist equal to
R24's byte for byte, so no partition stage after synthesis ran again and
the partition of R24 stands. The top was laid out twice from its synthesis,
in a clone of the working branch under the working folder with the build of
R25 copied beside it, by ``make QUAD_ROUTED=1 final-top views-top
checks-top handoff`` at 8 threads.

R28: the first layout
---------------------

Commit c3e9fc2, on the strip widths of release 1.4. Synthesis counted 31,673
cells and 12,486 registers, against 29,773 and 12,100 for 1.4; its estimate
met the clock with 5 ps to spare, the latest path running from the write
delay line of ``deskew_control`` to a lane floor. The floorplan stage put
6,273.6 um2 of cells in the east strip (5,932.6 in 1.4), which at 52% needs
44.74 um; the east strip takes what the outline leaves, 41.09 um. The layout
routed and timed clean (flat timing func SS setup +28.2 ps, FF hold +8.7
ps, hold buffers 1.21% of the cell area, CORECLK mean at SS 290.6 ps), but
the own floorplan check failed::

    FAIL: strip east 41.09 um wide, 64.6% full, limit 62%
    pass: strip west 5.02 um wide, 28.6% full, limit 62%
    pass: strip write_read 7.02 um wide, 31.9% full, limit 62%

The run was stopped before its hand-off. In release 1.4 the east strip had
been 61.2% full.

R29: the top on narrower west and write-and-read strips
-------------------------------------------------------

Commit 06d78c7 lowers the least widths of the west and the write and read
strips from 5 and 7 um to 4 and 5.5 um. The floorplan built them 4.05 and
5.51 um wide and the east strip 43.58 um, inside the same 149.796 um
outline. The layout's own report and the own checks (19 of 19 passed)::

    SS       setup        27.4        0.0        0
    FF       hold          7.7        0.0        0
    shift_FF hold          2.8        0.0        0
    floorplan: placed utilization 45.0%, strip west 4.05 um wide, 37.3% full,
      strip write_read 5.51 um wide, 42.7% full, strip east 43.58 um wide, 60.3% full
    flat_timing_func_SS: func SS setup WNS 21.1 ps, hold WNS 20.8 ps
    flat_timing_func_FF: func FF setup WNS 207.5 ps, hold WNS 9.0 ps
    hold_buffers: 1.38% of standard-cell area (116.39 of 8406.83 um2, 1465 cells)
    clock_report: CORECLK skew 48.0 ps (SS) insertion 346.0 ps (SS)
    mean_arrival_SS: func SS CORECLK mean 290.9 ps, -7.1 ps from the published 298.0 ps
    mean_arrival_TT: func TT CORECLK mean 219.5 ps, -3.5 ps from the published 223.0 ps
    mean_arrival_FF: func FF CORECLK mean 179.5 ps, -1.5 ps from the published 181.0 ps
    scan_chains: 164 chains, 35510 flops, longest 246

The abstract (``retimer_top.lef``) came out equal to the committed one; the
timing views, hand-off SDC and the other hand-off files are committed as
b1f2605. CORECLK's mean stays within the 8 ps of the figures published for
1.4, so they are not published again.

R30: sign-off
-------------

Excerpts of the sign-off logs are in ``r30_signoff_summary.txt`` beside this
record. All sign-off runs were made in the clone of R29 (commit b1f2605 and the
figures that these runs wrote into ``runs/signoff.csv``).

Figure runs, each with ``--record``:

* ``signoff run signoff/lane_quad.toml --only bench -j 4``: bench 19 of 19
  in 1,869 s (the bench builds in about 31 minutes since the new runs, 13
  before); ``bench_latency_cycles`` 15.62 and 16,000 words a microsecond,
  the figures of 1.4, so the partition's record did not change.
* ``signoff run signoff/retimer_top.toml --only bench -j 4``: the same two
  figures. The runs printed a worst word of 16.72 cycles over the 9
  alignments of ``rate_phases``, 16.13 over the 24 of ``rate_nominal``,
  16.92 over the 7 alignments with independent gearbox gaps of
  ``rate_skew_nominal``, no SKP word changed at nominal rates, and 14
  removals in the 20 SKP sets of ``ready_skew_fast`` (none in the first
  four, while the fill climbs).
* ``signoff run signoff/retimer_top.toml --only
  size,slack,exceptions,constrained,routing,power -j 4`` and ``--only
  placement``: 32,095 synthesized cells, 45,534 placed, 8,406.8 um2, setup
  +23.5 ps and hold +7.0 ps at the worst mode and corner, 56,724 timed and
  12,695 excepted endpoints, 501,643 um of wire and 100.575 mW for the
  block, each partition counted with the 8.168 mW of R27's partition run.

The top's release run, ``signoff run signoff/retimer_top_release.toml
--release -j 10``, started again alone at 13:18, ended after 7,510 s in
SIGNOFF FAIL with 31 checks passed: rebuilt 17 of 17, frozen 4 of 4 against
release 1.3's top, equivalence, RTL, slack 36 of 36 (setup +23.5 ps, hold
+7.0 ps), SDC 37 of 37, bench 32 of 32, coverage, DRC, gate simulation 24
of 24, mutants (93% of all and 90% of control; survivors 1, 29, 94 and
98, not tried for equivalence), power 100.6 mW, IR 0.71% at worst, goals and
record 17 of 17. Its one failure::

    FAIL  levels       0 of 1 items passed, 0 s
            fail lane_quad: build/signoff/lane_quad/report.json says PASS, but changed since:
            rtl/retimer_pkg.sv, rtl/deskew_control.sv, rtl/skp_regen.sv, rtl/tx_staging.sv, rtl/retimer_top.sv

The partition's passing report is R27's, and the partition's inputs include
the top's RTL through its bench, so the top cannot pass before the
partition's own ``--release`` run on the 1.5 RTL has passed.

The partition's release run
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/lane_quad.toml --release -j 5`` ran for 103 minutes
beside the top's figure runs and had passed lock, rebuilt, placement, size,
structure, frozen (4 of 4 against release 1.3's partition), design,
crossings, grid, LVS, routing, parasitics, electrical, slack, corners, power
and equivalence, with its bench runs under way, when the top's first release
run started beside it. The top's RTL proof grew to 19.6 GB next to the
partition's 19 GB sign-off process and 18.7 GB proof, and the kernel ended
the top's proof for want of memory. Both runs were stopped, and the top's
was started again alone; its RTL proof alone took 37.7 GB. The partition's
release run was not made again in this session, because it cannot run
beside the top's and does not fit after it. A partition run of the bench,
coverage, mutant and gate simulation checks alone, started after the top's
RTL proof, had not finished its bench build after 70 minutes and was
stopped before the submission.

What was not run
----------------

No ``make signoff`` of the release commit from an empty build folder was
made; the layouts are R24's and R29's, built by the same make targets. The
top's figure run counted each partition with the 8.168 mW of R27's
partition run, whose GDS, netlist and partition RTL are the ones signed off
here.
