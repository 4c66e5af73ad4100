R09: both levels signed off
===========================

The partition's whole run, ``signoff run signoff/lane_quad.toml -j 4
--record`` on fb85732, and then the top's, ``signoff run
signoff/retimer_top.toml -j 4 --record`` on 0f95731, each ran alone on the
layouts of R08::

   SIGNOFF PASS lane_quad: 28 passed; not applicable: frozen, macros, antenna, levels, faults, record
   SIGNOFF PASS retimer_top: 30 passed; not applicable: frozen, antenna, faults, record

The record check writes its figures in a --record run and compares none, so
both verdicts rest on the other checks. An earlier --record run of the
partition on 9d9d8b3 failed: its bench did not build, because the clock mux
had left the partition's file list and with it the kit cells that sign-off
models for the bench, and its sdc check found no scan_clk source for the
locked SCANCLK entry. Both were mended in c2a7ec2.

.. list-table::
   :header-rows: 1

   * - Figure
     - lane_quad
     - retimer_top
   * - die (um2)
     - 5,085
     - 41,092
   * - cell area (um2)
     - 3,248.3
     - 8,278.3, partitions and macros aside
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
   * - mutants, all and control
     - 28 of 30, 16 of 20
     - passed
   * - coverage, lines and branches
     - 100%, 100%
     - passed

The project's own checks on the same layouts (9 of 9 partition, 16 of 16 top)
give the hold buffers by class of path:

.. list-table::
   :header-rows: 1

   * - Class
     - lane_quad
     - retimer_top
   * - receive ports
     - 3.10%
     - 0
   * - chains from a lane tree into the core tree
     - 0
     - 0
   * - other chains
     - 0.95%
     - 1.63%
   * - macro inputs
     - 0
     - 0.87%
   * - other paths
     - 0.17%
     - 2.27%
   * - total, budget
     - 4.22%, 8%
     - 4.77%, 10%

The tables are ``handoff/LEVEL/hold_buffers.csv``. Not run: a second whole
run of either level against the committed record, and ``--release``.
