R15: bench runs that catch the restart and scan-clock survivors
===============================================================

This run strengthens the main testbench after release 1.2 and runs
sign-off's lock, design, bench, gate simulation, coverage and mutant checks
of both levels on commit f7e2ff7. The RTL and both layouts are those of
release 1.2 (R14). The four netlists that gate simulation read have the
same checksums as the release run's.

Cause
-----

In the release run of R14 the main bench left six mutants of the
partition's draw alive and four of the top's. Four of the partition's and
one of the top's sit in the restart handshake (``lane_down`` and the
elastic buffer's write-ready logic), and one of the top's in lane 15's
clock mux in scan mode:

.. code-block:: text

   survivor 92 (control): rtl/lane_down.sv:60: u_lane_down_3.reset_down_reg stuck at 0
   survivor 93 (control): rtl/elastic_buffer.sv:155: u_eb_0.follow_seen_reg inverted in 'follow_seen_reg <= 1'b1;'
   survivor 96 (control): rtl/elastic_buffer.sv:157: 'follow_seen_reg && !follow_sync && (rgray_sync == wgray_reg)' stuck at 1
   survivor 101 (control): rtl/reset_sync.sv:19: u_lane_0.u_reset_sync.stage2_reg is never reset
   survivor 18 (all): rtl/clock_mux.sv:13: u_quad_0.u_lane_0.u_reset_sync.scan_mode stuck at 0 at pin A of u_rx_clock_mux_15.u_select_invert
   survivor 107 (control): rtl/elastic_buffer.sv:149: u_quad_0.u_eb_0.follow_seen_reg inverted

``tests/lane_restart`` killed 96 and 101, but sign-off counts only the
main bench at a release. In every lane reset of the main bench the lane
kept sending after its release, and deskew lock dropped and was taken
again on a later EIEOS, so no word written near the reset reached TX. A
write side that became ready early, or a restart that ended a cycle early,
therefore only kept a few of those words and brought the lane up a few
cycles sooner, which no check held. Lane 15's clock mux is exercised only in scan mode, which no run of
the main bench entered.

Fix
---

The ``lane_reset`` run ends with a phase in which every lane is silent, so
no watchdog can mark a lane down, and lanes 0 and 3 take a 4-RXCLK reset.
Lane 3 then writes one word between the 2nd and 3rd CORECLK edges after a
core reset's release, which falls in the reset's follow (specification,
section Lane status). Lane 0 takes a reset pulse with its clock stopped and
sends two words at the 3rd and 4th RXCLK edges after the clock returns,
before the write side can have seen the acknowledgement fall
(specification, section Lane reset, table of discarded words). LINK_STATUS
must read both lanes down after each, and both must come up and the link
realign once the lanes send again.

The ``config`` run now ends in scan capture (``+scan_capture``). With
every functional clock held high and SCANCLK at 10 ns, every lane must read
down until it takes one word through its own clock mux, and up after it.
The design file of the top gives SCANCLK's period (10 ns) for this. The
standalone ``scan_capture`` run does the same, so it no longer needs the
white-box probe to write its words.

Results
-------

Lock and design passed at both levels (2 of 2 and 14 of 14 items).

.. code-block:: text

   lane_quad:   PASS  bench        19 of 19 items passed
                PASS  gatesim      24 of 24 items passed
                PASS  coverage     3 of 3 items passed
                PASS  mutants      2 of 2 items passed
                        all: 93.333 %, 28 of 30 caught (2 others proved equivalent)
                        control: 100 %, 20 of 20 caught (0 others proved equivalent)
   retimer_top: PASS  bench        32 of 32 items passed
                PASS  gatesim      24 of 24 items passed
                PASS  coverage     3 of 3 items passed
                PASS  mutants      2 of 2 items passed
                        all: 93.333 %, 28 of 30 caught (0 others proved equivalent)
                        control: 100 %, 20 of 20 caught (2 others proved equivalent)

.. list-table::
   :header-rows: 1

   * - Figure
     - R14 (release 1.2)
     - R15
   * - Partition mutants, all and control
     - 93.3% and 80.0%
     - 93.3% and 100%
   * - Top mutants, all and control
     - 90.0% and 95.0%
     - 93.3% and 100%
   * - Partition survivors
     - 12, 21, 92, 93, 96, 101
     - 12, 21
   * - Top survivors
     - 7, 8, 18, 107
     - 7, 8
   * - Bench simulation time, partition and top check
     - 25.4 s and 19.5 s
     - 23.9 s and 20.0 s
   * - Forwarded words per microsecond, latency
     - 16,000, 16.75 cycles
     - 16,000, 16.75 cycles
   * - Coverage, lines and branches, top
     - 99.7% and 99.2%
     - 99.7% and 99.2%

Mutants 92, 93, 96 and 101 of the partition and 107 of the top are caught
by ``lane_reset``, and 18 of the top by ``config`` with scan capture. The
workload run's stimulus and figures are unchanged, so the power figures of
R14 stand.

What failed or went unchecked
-----------------------------

* Four survivors are left, each with no check at the top's ports that the
  specification supports. Partition 12 (the overflow synchronizer's first
  stage inverted) inverts both ends of the toggle's change detection, so it
  differs only at the second edge after power-up, inside the follow that
  discards it. Partition 21 changes the data bits of a block-start word with
  a ``2'b00`` header only. That word carries a sync error, and the top drops
  lock on it and issues nothing, so it shows at the partition's
  ``lane_data_2`` and not at the top. Top 7 counts a write into a full
  deskew lane while the link is locked, which the RTL's own assertion rules
  out and which the hold level keeps out of reach from the ports. Top 8 moves
  one SKP removal a set earlier when the lowest staging fill is 4 or 5
  words, which is a legal removal that no port shows to a word.
  ``tests/white_box`` catches 7 and 8.
* The top's survivor search ran out of memory under the 22 GB limit that
  this run gave it, and the partition's ended with 12 and 21 undecided.
* Only these six checks were run. The layouts, views and hand-off did not
  change, and no ``--release`` run was made on this commit.
