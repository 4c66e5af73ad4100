R10: release sign-off of both levels
====================================

The build folder was empty at the start of this run. ``make final-quad
views-quad-routed checks-quad`` and ``make final-top views-top checks-top
handoff QUAD_ROUTED=1`` rebuilt both levels from committed files at 8
threads. The rebuild gave the committed netlists, SPEF, abstracts, Liberty,
SDC and reports again, byte for byte. Only the GDS checksums differed, from
the time stamps that the GDS writer put into each file. The GDS is now
written without them (61f4174), and the committed checksums are those of
the rebuild (2af5412).

The rebuild also found a fault in ``make signoff``. It runs the top's checks
with ``QUAD_ROUTED=1`` on the command line, which overrode the checks' own
folder of the routed partition, so 11 of the top's 16 checks could not read
the partition's netlist::

   flat_timing_func_SS   cannot read 1/lane_quad.v        setup and hold WNS >= 0 ps   FAIL
   retimer_top: 5 of 16 checks passed

The folder is now ``QUAD_ROUTED_DIR`` (2af5412), and the checks passed 9 of 9
and 16 of 16 with the figures of R09.

Both release runs, ``signoff run signoff/lane_quad.toml --release -j 4`` and
then ``signoff run signoff/retimer_top.toml --release -j 4``, ran on a clean
checkout of 94fd0cf, with nothing on the pending list::

   SIGNOFF PASS lane_quad: 29 passed; not applicable: frozen, macros, antenna, levels, faults
   SIGNOFF PASS retimer_top: 31 passed; not applicable: frozen, antenna, faults

The record check of each run compared its figures with ``runs/signoff.csv``
from R09 and passed (17 items for the partition, 17 items for the top).

.. list-table::
   :header-rows: 1

   * - Figure
     - lane_quad
     - retimer_top
   * - die (um2)
     - 5,085 (84.08 x 60.48 um)
     - 41,092 (149.80 x 274.32 um)
   * - cell area (um2)
     - 3,248.3, 15,492 cells
     - 8,278.3 and 46,429 cells of its own
   * - setup, hold slack (ps)
     - +25.0, +4.9
     - +17.1, +7.0
   * - static drop, VDD and VSS
     - 0.25%, 0.27%
     - 0.69%, 0.65%
   * - power (mW)
     - 8.19
     - 101.2 for the block, with the four partitions at 8.19 each and
       32 mW of macro estimate
   * - forwarded words per us, latency (cycles)
     - 16,000, 16.75
     - 16,000, 16.75
   * - coverage, lines and branches
     - 100%, 100%
     - 99.7%, 99.2%
   * - DRC, route violations
     - 0, 0
     - 0, 0
   * - run time
     - 2,730 s
     - 4,181 s

Mutants
-------

The release bars count the design's own bench alone. At the top the levels
check passed on the partition's release run.

.. list-table::
   :header-rows: 1

   * - Level
     - All
     - Control
     - Survivors
   * - lane_quad
     - 93.3% (limit 85%)
     - 80.0% (limit 70%)
     - overflow synchronizer stage 1 inverted, descrambler taking a 2'b00
       header as data, reset-down register stuck at 0, follow_seen inverted,
       write-ready condition stuck at 1, reset synchronizer stage 2 never
       reset
   * - retimer_top
     - 90.0% (limit 85%)
     - 95.0% (limit 70%)
     - write into a full deskew RAM (lane 8), lowest rate-match fill off by
       one, lane 15's clock mux with scan_mode stuck at 0, follow_seen
       inverted

The first three of the top's survivors are killed by ``tests/white_box``
(94fd0cf), which sign-off's bench cannot hold: it has twelve runs at most and
reaches nothing inside the design. Each of its checks fails on a copy of
the RTL with the mutant applied::

   running mutant_clock_mux, +test=scan_capture, expecting FAIL ... FAIL as expected (0 s)
       [645.001 ns] ERROR LINK_STATUS 80000000 in scan_mode after the lane resets, expected every lane up
   running mutant_deskew_full, +test=full_write, expecting FAIL ... FAIL as expected (1 s)
       [348.444 ns] ERROR lane 8: sent 13bb240b sync 00, expected 8f30c94b sync 00 (block 65 word 2)
   running mutant_skp_fill_low, +test=ppm_fast, expecting FAIL ... FAIL as expected (1 s)
       [1956.435 ns] ERROR SKP word removed with the lowest fill since the last decision at 4

Sign-off states the rate-match mutant as bit 0 of the lowest-fill mux
inverted. The white-box test applies it to that mux's output, which is our
reading of the statement.

Not judged
----------

Sign-off's notes on both runs say what its checks left out. DRC ran on 36
of the partition's 63 windows and on 84 of the top's 420. Markers in 13
rules that the kit's stock blocks also break are not judged (16,747 in the
partition, 75,606 in the top). LVS traces metal and vias to the cells' pins
and extracts no device, and at the top it takes the partitions and macros
as their pins. Equivalence compares with scan_en at 0 and leaves the scan
outputs out, which the project's own scan shift check covers. Power takes
its activity from a run without cell delays, so glitch power is left out,
and the deskew macros count only their specified 2.0 mW each. No run of the
sign-off bench toggles scan_clk, which the white-box run scan_capture does.

Not run: a second release run on the tagged commit, which adds only the
records and notes to 94fd0cf.
