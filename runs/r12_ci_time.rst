R12: CI run time
================

A clean-checkout run of ``.ci/run`` took about 46 minutes, against an aim of
20. Every target of ``make ci`` was timed alone from an empty build folder on
commit 603af82, one at a time, at 8 threads. The flow through placement, the
equivalence check, the floorplan check and the unit tests take under three
minutes together. The two sign-off runs of the lock, design, bench, coverage
and mutant checks take the rest, because ``make ci`` ran them one after the
other.

In each of them the mutant check first proves, in one single-threaded
process, which mutants are equal to the RTL. For the partition this takes
12.5 minutes and 21 GB and then ends::

   End of script. Logfile hash: 5757317c13, time: 752.47s, user: 752.18s, system: 45.68s, MEM: 20927.00 MB peak

For the top the same proof had passed 40 GB after ten minutes and was still
growing. It left 63 MB free on the 48 GB machine, so it was stopped by hand.
An earlier run of the same command on this machine reported that it stops at
its 15-minute time-out anyway::

   PASS  mutants      2 of 2 items passed, 1271 s
           note: survivors were not tried for equivalence: yosys had not finished after 15 minutes (patience = 3 triples every time-out)

Sign-off then counts every survivor as caught by no test, and the stopped run
gave the same verdict, scores and survivors (90.0% and 95.0%, survivors 7, 8,
18 and 107). The top's proof therefore costs up to 15 minutes and more memory
than the machine has, and decides nothing.

Fix
---

``scripts/ci.mk`` now runs ``make ci`` as three lanes, each part in its own
sub-make, with its own log in ``build/ci`` and a status file. The
partition's sign-off starts at once on 7 cores, beside the layout stages at 8
threads. When both levels are placed, the top's sign-off takes 6 cores and the
unit tests and early checks take 2, so the parts running at one time never
hold more than 15 cores. A part whose inputs failed is not run, and counts as
failed. At the end every part's result and time is printed, and the run fails
unless all nine passed. The log of a failed part is tailed at once.

Every tool of the top's sign-off runs under an 8 GB address-space limit, so
its proof stops after about four minutes instead of holding 40 GB for 15. A
capped run alone gave the verdict, scores, survivors and mutant items of the
uncapped one. Only the note on the proof and the bench's simulation time
differed::

   PASS  mutants      2 of 2 items passed, 827 s
           note: survivors were not tried for equivalence: yosys exited with -6: what():  std::bad_alloc

The partition's proof is not capped, since it ends and proves two mutants
equal. With the cap, the partition's 21 GB proof and the top's run fit beside
each other. The whole run peaked at 31.0 GB, which leaves 17 GB of the
machine for other jobs.

A first schedule gave the partition's sign-off 5 cores and took 21 min 23 s.
Its bench and coverage runs then took 868 and 885 s instead of 474 and 466 s,
and the mutant bench was compiled 3.7 minutes after the proof had ended. With
7 cores the compile finishes inside the proof, and the partition's run is
the 16-minute critical path.

Results
-------

Before, each target ran alone with ``make TARGET THREADS=8``. Its wall time
and peak memory (the sum over its processes, sampled every 2 s, or the
largest process where that was higher) come from ``/usr/bin/time -v``. After,
``.ci/run`` ran once on a fresh clone of 603af82 with ``scripts/ci.mk``, the
new ``.ci/run`` and the two Makefile lines applied, with the cores and memory
of each part sampled the same way.

.. list-table::
   :header-rows: 1

   * - Part
     - Before (s)
     - Threads
     - Peak (GB)
     - After (s)
     - Threads
     - Peak (GB)
     - Result
   * - place-quad, with its synthesis
     - 14
     - 8
     - 0.5
     - 10
     - 8
     - 0.5
     - pass
   * - eq-quad
     - 8
     - 8
     - 0.9
     - 6
     - 8
     - 0.7
     - pass
   * - place-top, with macros, synthesis and partition views
     - 63
     - 8
     - 1.1
     - 42
     - 8
     - 1.1
     - pass
   * - check-floorplan
     - 7
     - 1
     - 0.2
     - 4
     - 1
     - 0.1
     - pass
   * - tests
     - 75
     - 8
     - 0.4
     - 53
     - 2
     - 0.3
     - pass
   * - early-quad
     - 79
     - 8
     - 3.0
     - 170
     - 2
     - 1.2
     - fail, both runs
   * - early-top
     - 293
     - 8
     - 4.0
     - 563
     - 2
     - 1.7
     - fail, both runs
   * - bench-quad
     - 1,070
     - 8
     - 22.0
     - 980
     - 7
     - 21.4
     - pass
   * - bench-top
     - 839, proof stopped by hand (about 1,270 uncapped)
     - 8
     - 40.0 when stopped
     - 793
     - 6, 8 GB a tool
     - 9.1
     - pass
   * - whole run
     - 2,448 as measured, about 2,880 uncapped
     - 8
     - 40.0
     - 980 (16 min 20 s)
     - 15
     - 31.0
     - fail

The whole run now takes 16 min 20 s, down from about 48 minutes as the sum of
its parts. The early checks take longer on 2 cores, but they end in the 16
minutes of the partition's sign-off.

Both early checks fail on 603af82, before and after, in the same way. The
shift constraints of 0eff293 cut hold to the scan flops' D pins, and the
constrained check now finds ports timed for setup with hold cut::

   fail port_hold: 154 ports are timed against a clock for setup, with hold cut (give an asynchronous one a set_max_delay): core_rst_n, lane_hold_0, ...
   fail port_hold: 627 ports are timed against a clock for setup, with hold cut (give an asynchronous one a set_max_delay): cfg_in_data[0], ...

The new schedule reports them and exits 2, while the other seven parts still
run and pass. The old ``make ci`` would have stopped at ``early-quad``. The
shift false path now starts at registers only, so that ports keep their hold
check, and the constrained check passes on the partition with it; the clean
CI run of release 1.1 times the early checks passing.

Load and what was not measured
------------------------------

Layout and sign-off runs of the release shared the machine. During
the before runs the load averaged 5 to 9 on the flow and 11 to 13 on the
early checks and both sign-offs (19.4 at most). A mutant proof of another sign-off run held
21 GB beside the partition's, so its 1,070 s may be long by a minute or two.
The after run saw a load of 7.7 on average and 10.2 at most, so the machine
was quieter then, which favours the after figure. The first schedule ran at a
load of 9.7 on average and 16.4 at most.

The top's sign-off was not run uncapped to its end, because that would have
taken all the machine's memory. Its 1,270 s is the earlier report's, and the
uncapped total of about 48 minutes rests on it. The old ``make ci`` was not
run as one command, so its figure is the sum of the parts. Each schedule ran
once, so run-to-run spread is not known. A passing early check was not timed.

The limit holds back only the top's proof in CI. The release runs and ``make
signoff`` are not limited. If the top's proof were ever to end within its
time-out, CI would still count every survivor, so CI can only be stricter
than the release run. A tool of the top's run that needs more than 8 GB fails
with ``std::bad_alloc`` in ``build/ci/bench-top.log``. The schedule does not
watch the memory of other runs on the machine, so if another 21 GB proof runs beside the
partition's, less than 12 GB may be left.
