R07: whole sign-off run of the top
==================================

``signoff run signoff/retimer_top.toml`` was run once on the routed top of
commit 52aa3b6 (R06, channels then 10.03 um), with the routed partition of
commit fd65c2f. It took 53 minutes with ``-j 4``. The verdict was SIGNOFF
FAIL: 16 checks passed and 4 were open, and of the 11 that failed, 10 failed
only because their pending rows no longer held a failure.

The real misses::

   FAIL  equiv    fail macros: 4 of 2604 macro inputs differ from the synthesised
                  netlist: u_quad_3/core_clk, u_quad_2/core_clk, ...
   OPEN  ir       fail drop/VDD: 2.7096 % (at most 2), 19 mV at load_slew86778 (104.139, 63.45)
                  fail drop/VSS: 2.805 % (at most 2), 19.6 mV at clkbuf_leaf_81__13453_
   OPEN  clocks   fail slew/func/TT: 115.13 ps (at most 60),
                  u_core_reset.u_sync_reset.stage1_reg$_DFF_P_/CLK; 454 of 11796 pins over
   OPEN  levels   fail lane_quad: no run of its own has judged this GDS

Timing, electrical, parasitics, routing, DRC (on 96 of 476 windows), LVS by
pin tracing, grid, power, crossings, constraints, bench, coverage, gatesim,
rtl and mutants passed. The mutants check noted that the equivalence proofs
of its survivors did not finish in 15 minutes.

The equivalence miss came from the RTL, which fed the partitions' core_clk
from the port while the layout hangs them on the top's tree; the RTL now
takes them from the clock mux (b366ebf). The drop concentrates in the write
and read strip next to the macros (17.7 mV there against about 6 mV elsewhere).
A grid with M7 and the mesh at half pitch, built after this run, read 4.56%,
worse, so it was not kept, and the cause is still open. The clock slew and the
drop are listed in signoff/pending with these figures. No second whole run of
the top was made after the changes of b366ebf and b5a0e40.

After this run the bench gained directed runs (ea43dd3), and the mutant draws
were run again with ``--only lock,design,bench,mutants``: the top catches 29
of 30 and the partition's control draw 16 of 20. The top's survivor is a write
into a full deskew RAM, which the specified 28 ns of skew does not reach. Of
the partition's control survivors, three change only the write-side restart
after a lane reset, which the read side's 12-cycle follow tail discards, and
one delays a reset stage by an edge with no effect found at the ports. These
are reasons found by reading and by directed runs, not proofs.
