R14: release 1.2, a functional ECO on the lane status
=====================================================

This run holds a restarted lane down until its first write, by a functional
ECO on the routed 1.1 partition, and cuts release 1.2 from a clean checkout
beside the working one. The release commit is f4fb3c1. The ECO's start is
the partition of R11 and the top of R13, rebuilt from the 1.1 sources; the
1.2 partition, its views and the hand-off were built from the same sources
at 8 threads.

Cause
-----

With other lanes running (``link_active`` 1), a lane after a reset of the
specified 4 RXCLK cycles, or after a reset pulse with its clock stopped,
read up within 4 CORECLK cycles of its reset-done flag rising, and the
watchdog, which a lane reset does not clear, marked it down again before
its first write. After a longer reset the watchdog had already fired. The
lane restart test's new cases show it on the 1.1 RTL: in every one of 8
restarts a run, ``lane_down_0`` fell before the first write, and after a
4-RXCLK reset it rose again a few cycles later.

.. code-block:: text

   (a) 4-RXCLK reset, seed 1: pin low 131.89-135.89 ns
       lane_down_0 rose 133.78, fell 140.89, rose 143.56, fell 148.89; first write 148.00
   (b) pulse with RXCLK stopped, seed 1: pulse 143.17-143.90 ns, clock back 144.64
       lane_down_0 1 at 142.67 (watchdog), fell 148.89, rose 156.00, fell 156.89; first write 156.00

RTL change
----------

``rtl/lane_down.sv`` gains one flop, ``restart_down_reg``, set by the
synchronized lane reset and cleared by the first change of the synchronized
write pointer after the reset's own follow. It takes no core reset, and it
joins the watchdog in ``lane_down_reg`` and in the read side's follow. The
diff against 1.1 is ``eco/lane_down_1_1.patch`` read backwards:

.. code-block:: text

   +  // Hold the lane down from its reset until its first write after the reset's
   +  // follow ends. Only the lane reset sets it and only that write clears it, so
   +  // a core reset leaves it as it is.
   +  always_ff @(posedge clk) begin
   +    if (reset_down) begin
   +      restart_down_reg <= 1'b1;
   +    end else if (pointer_changed && !follow_reset) begin
   +      restart_down_reg <= 1'b0;
   +    end
   +  end
   -      lane_down_reg <= reset_down || watchdog_down_reg;
   +      lane_down_reg <= reset_down || watchdog_down_reg || restart_down_reg;
   -  assign follow = follow_reset || watchdog_down_reg;
   +  assign follow = follow_reset || watchdog_down_reg || restart_down_reg;

The ECO
-------

The 1.2 RTL was synthesized as the partition always is (12,392 cells,
against 12,341 for 1.1; synthesis restructures freely, and this netlist is
only the reference of the equivalence checks). ``scripts/eco_patch.py``
simulated the routed 1.1 netlist and the new one on 4,096 random states of
the registers and ports they share. It added each new register with the
cone of its D pin, taking every net of the cone that the routed netlist
already computes from there, and found for each lane the one net of the
routed netlist whose loads, given the new register folded in, compute the
new next state of every register that differs (246 of them, the read side's
pointers, read register and follow tail, and ``lane_down_reg``). It then
simulated the patched netlist on patterns it was not derived from, with no
register or port left that differs. Sign-off's equivalence check proves it.

.. code-block:: text

   eco: 246 registers and 0 ports differ
   eco: _08391_ (and_not u_lane_down_1.restart_down_reg$_DFFE_PP_) mends 63 registers on 5 loads
   eco: _07382_ (and_not u_lane_down_0.restart_down_reg$_DFFE_PP_) mends 62 registers on 5 loads
   eco: _10452_ (and_not u_lane_down_2.restart_down_reg$_DFFE_PP_) mends 60 registers on 5 loads
   eco: _09428_ (and_not u_lane_down_3.restart_down_reg$_DFFE_PP_) mends 57 registers on 5 loads
   eco: _11993_ (or u_lane_down_0.restart_down_reg$_DFFE_PP_) mends 1 registers on 1 loads
   eco: patch of 16 gates and 4 registers; 0 points still differ

Each lane takes five cells and one register: the restart flop (an LVT scan
flop), an inverter on its output, an AO221 for its next state, an AND2 on
the follow net (the complement of ``follow``, and-ed with the flop's
inverted output) and an OR2 ahead of ``lane_down_reg``. The ECO stage
(``flow/lane_quad/5_eco.tcl``) read the route stage's database before fill,
locked every start cell, placed each new register on the register that its
lane's ``lane_down_reg`` is and each gate at the middle of the cells it
connects, and let the detailed placer find free sites there (2.92 um² to
place, none of it displaced). Each new register hangs on the clock leaf of
its lane's ``lane_down_reg`` and goes into that register's scan chain just
ahead of it. The touched nets lost their wires and were routed again,
globally and then in detail, with 19 violations in the first pass and none
after the third. Fill, the route check and extraction then ran as in the
final stage, and the chains were traced again (28 chains, the longest 210
flops).

.. list-table:: Cells added by the ECO (x, y of the lower left corner, um)
   :header-rows: 1

   * - Lane
     - Restart flop
     - INVx1
     - AO221x1
     - AND2x2 on the follow net
     - OR2x2 ahead of lane_down_reg
   * - 0
     - 75.87, 6.75
     - 75.49, 7.02
     - 73.22, 8.37
     - 72.52, 7.29
     - 74.25, 7.83
   * - 1
     - 76.19, 20.25
     - 76.03, 19.71
     - 73.49, 19.17
     - 72.58, 17.82
     - 74.68, 19.44
   * - 2
     - 76.73, 38.61
     - 76.19, 38.88
     - 73.87, 40.23
     - 72.95, 41.31
     - 74.79, 39.96
   * - 3
     - 76.73, 51.57
     - 76.63, 53.19
     - 73.76, 49.14
     - 73.33, 52.65
     - 74.79, 51.30

.. image:: ../doc/images/lane_quad_eco_cells.png
   :alt: lane_quad after the ECO, the added cells marked
   :width: 480

Frozen check
------------

The partition's sign-off compares its final layout with the route stage's
database before fill (``build/lane_quad/5_route.def``), keeping ports,
pins, pin order, outline and placement. The top's compares its final
layout with its own database before fill and keeps every kind but the base
layers (section below).

.. list-table:: Frozen checks of the release runs
   :header-rows: 1

   * - Level
     - Items
     - Cells added
     - Removed
     - Resized
     - Moved
     - Nets rerouted
   * - lane_quad
     - 5 of 5
     - 20
     - 0
     - 0
     - 0
     - 63 of 15,192 extracted nets (0.41%)
   * - retimer_top
     - 27 of 27
     - 0
     - 0
     - 0
     - 0
     - 0

The ECO stage took the wires off 52 nets: the 20 new nets, the four
follow nets and four ``lane_down_reg`` D nets that lost loads, the chain
nets ahead of the four ``lane_down_reg`` flops, and the clock leaves and
scan enable nets that gained a pin. The router rerouted 11 more in its
repair passes.

Paths through the new logic
---------------------------

``make eco-paths`` times the filled partition alone with its SPEF and the
committed constraints, in func, through every output of the 20 cells and
into the four new registers (``build/lane_quad_eco/reports/eco_paths_*.rpt``).

.. list-table:: Worst paths through the ECO's cells
   :header-rows: 1

   * - Check
     - Slack
     - Path
   * - Setup at SS, through the cells
     - +114.5 ps
     - ``core_reset_reg`` through lane 0's follow net and its new AND2 to
       ``u_eb_0.read_word_reg[31]``, 17 cells
   * - Setup at SS, into a new register
     - +396.8 ps
     - ``u_eb_2.u_sync_wptr.stage2_reg[0]`` to
       ``u_lane_down_2.restart_down_reg``
   * - Hold at FF, through the cells
     - +18.3 ps
     - ``u_lane_down_0.restart_down_reg`` through its inverter and OR2 to
       ``u_lane_down_0.lane_down_reg``
   * - Hold at FF, into a new register
     - +20.0 ps
     - ``u_eb_3.overflow_reg`` to ``u_lane_down_3.restart_down_reg``

.. code-block:: text

   Startpoint: core_reset_reg$_DFF_P_
   Endpoint: u_eb_0.read_word_reg[31]$_DFFE_PP_
    16.9  364.5 ^ _13952_/Y (NOR2x1_ASAP7_75t_R)
    42.4  406.9 ^ eco_cell_26/Y (AND2x2_ASAP7_75t_R)
    53.1  460.0 ^ _13953_/Y (AND3x1_ASAP7_75t_R)
         835.6   data arrival time
         950.1   data required time
         114.5   slack (MET)

The AND2 adds 42.4 ps to the follow path. The partition's worst setup path
(+107.3 ps) does not pass through the new cells.

Before and after
----------------

.. list-table:: Every target, release 1.1 (R13) against release 1.2 (R14)
   :header-rows: 1

   * - Target
     - Limit
     - 1.1
     - 1.2
   * - Sign-off, lane_quad and retimer_top
     - SIGNOFF PASS
     - PASS, 28 and 30 checks, lock not applicable
     - PASS, 30 and 32 checks, lock run
   * - Forwarded words per microsecond, latency
     - 15,900, 18 cycles
     - 16,000, 16.75
     - 16,000, 16.75
   * - lane_quad cells, synthesized and routed
     - 48,000
     - 12,341, 14,947
     - 12,392, 14,967
   * - retimer_top cells, synthesized and routed
     - 36,000
     - 28,633, 46,307
     - 28,633, 46,307
   * - Die, lane_quad and retimer_top
     - 5,090, 41,100 um²
     - 5,085, 41,092 um²
     - 5,085, 41,092 um²
   * - lane_quad setup and hold slack
     - 0
     - +108.8, +7.6 ps
     - +107.3, +7.5 ps
   * - retimer_top setup and hold slack
     - 0
     - +22.9, +5.9 ps
     - +22.9, +5.9 ps
   * - Flat timing, worst setup and hold
     - 0
     - +24.6, +10.1 ps
     - +24.6, +10.1 ps
   * - Hold buffers, lane_quad and retimer_top
     - 8% and 10% of cell area
     - 3.19%, 4.78%
     - 3.19%, 4.78%
   * - CORECLK skew and insertion, sinks
     - 100 / 600 ps
     - 45.9 / 349.0 ps, 14,598
     - 45.9 / 349.1 ps, 14,614
   * - RXCLK skew and insertion
     - 80 / 350 ps
     - 10.2 / 197.8 ps
     - 10.2 / 197.8 ps
   * - Longest scan chain, partition and top
     - 250 flops
     - 210, 230
     - 210, 230
   * - Static IR drop, VDD/VSS
     - 1% and 2%
     - 0.28/0.28%, 0.74/0.62%
     - 0.28/0.28%, 0.74/0.62%
   * - Power at the workload, lane_quad and retimer_top
     -
     - 8.14, 99.4 mW
     - 8.15, 99.1 mW
   * - Mutants, all and control
     - 85% and 70%
     - 93.3/80.0%, 90.0/95.0%
     - 93.3/80.0%, 90.0/95.0%

The release commit is f4fb3c1. ``make signoff`` ran once, as one command,
in a clean checkout of it beside the working one with an empty build folder
and an empty HOME, and exited 0 after 8,458 s: the rebuilt 1.1 levels
matched release 1.1 (16 of 16 files), the ECO partition was proved equal to
the 1.2 RTL, the own checks passed 9 of 9, 16 of 16 and the hand-off SDC's
12 of 12, every gathered checksum equalled the committed one, and sign-off
ended in SIGNOFF PASS with ``--release`` for ``lane_quad`` (30 checks) and
then ``retimer_top`` (32 checks), with the lock check run against the
locked limits beside the checkout. ``runs/r14_worst_paths.txt`` is the
excerpt of each level's worst setup and hold path per mode.

.. code-block:: text

   SIGNOFF PASS lane_quad: 30 passed; not applicable: macros, antenna, levels, faults
   SIGNOFF PASS retimer_top: 32 passed; not applicable: antenna, faults
   make signoff exit 0 after 8458 s


What failed or went unchecked
-----------------------------

* The top's frozen check cannot start at the top's final 1.1 layout, which
  the 1.2 top is, because sign-off refuses a start whose content equals the
  final layout. It starts at the top's database before fill and keeps every
  kind but the base layers, which count the fill cells. That the top's
  final layout is release 1.1's rests on ``make check-start`` and on the
  unchanged checksums of its netlist and SPEF.
* No mutant of sign-off's draw lands in the restart logic (the partition's
  draw is the same 52 mutants as in 1.1, with survivors 12, 21, 92, 93, 96
  and 101 as before). Two mutants of the lane restart test's own aim at it,
  a restart state that the core reset clears and one that a pointer change
  during the reset's follow ends. Both survived the test until the cases
  ``CORE_AFTER_LANE`` and ``WRITES_IN_CORE_RESET`` were added; the first is
  killed only when the core reset ends 4 or more cycles after the lane
  reset's release, which the case's order of offsets makes sure of.
* Three tests written to 1.1's lane status failed on the 1.2 RTL and were
  changed to the 1.2 rule, with their checks kept: the elastic buffer test
  (about 236,000 errors a seed, from the 10 to 12 words a lane that 1.2
  discards after the first write; it now drops at most 12 at a lane's first
  read and none after), the top review cases (12 of 22 failed, their only
  EIEOS being each lane's first block; the lane sources now send 4 data
  blocks ahead of it, and 3 blocks was the least that passed), and the
  white-box scan capture (every lane read down with no word written; the
  probe now checks the lanes down, writes one word a lane and expects them
  up). The testbench's own ``scan_capture`` run still expects the lanes up
  with no word, so it passes only beside the white-box probe.
* The lane restart test and the top bench run the RTL with ideal
  synchronizers; a synchronizer that takes one more edge is argued, not
  simulated.
* The patch script's agreement is by random simulation, 4,096 patterns
  twice; the proofs are the equivalence check of ``make eq-eco-quad`` and
  sign-off's equiv and rtl checks.
* CI does not run the ECO; ``make signoff`` does.
* ``lane_core_reset`` runs as an extra bench of both levels, since the top
  bench has the 12 runs that sign-off allows; sign-off does not count an
  extra bench toward mutants and coverage at a release.
* The top's survivor search still cannot run on this machine, as in R13,
  and in this release run the partition's did not finish within its
  time-out either, so both levels' survivors were counted without it.
* ``runs/signoff.csv`` keeps the top's power of R13 (99.4 mW). The record
  run in the working tree measured 66.5 mW, because the top counts each
  partition's power only from a passed run of that partition on the same
  GDS, which only the release run had; the release run measured 99.1 mW,
  inside the record's 2%.
