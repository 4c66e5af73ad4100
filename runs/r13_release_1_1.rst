R13: release 1.1
================

This run wrote the hand-off SDC without sign-off's budget procedure, handed
off one SPEF a level, found and fixed a top die that had grown past its
outline, rebuilt the top, and cut release 1.1 from a clean checkout. The
release commit is b8ec94c. The partition's layout is R11's (built from
c614f0a and unchanged since); the top was rebuilt at 8 threads from
6d4569f, and its hand-off views and record are committed at ed1d546 and
b8ec94c.

The top's die had left its outline
----------------------------------

The first record run of the top on its R11 layout failed sign-off's goals:
a die of 41,107 um², against at most 41,100 um². The floorplan stage sized
each strip from the synthesized cells it holds. Removing the partition's
``scan_clk`` pin changed the top's synthesis a little (28,633 cells against
28,542, 5,760.4 um² in the east strip against 5,756.0), so the east strip
came out 41.148 um wide instead of 41.094 um, and the die 149.850 um wide
instead of the 149.796 um of the outline. R11's record and the README called
the die unchanged; they were wrong.

The outline's width now stands in ``flow/retimer_top/strips.json``, and the
east strip, the default one, takes what the other columns leave of it
(6d4569f). The die is 149.796 by 274.32 um again, 41,092 um². The east
strip is 0.054 um narrower than 52% of its cells asks; after placement it
is 59.3% full, against a limit of 62%.

Hand-off SDC
------------

``handoff/write_sdc.tcl`` writes the hand-off SDC of each level, mode and
corner in a timer session with that corner's Liberty alone, the final
netlist and the SPEF. It reads the committed constraints, traces each
constraint command as the SDC runs it, and writes it with its objects as the
timer holds them; the budget procedure's call becomes the clock propagation
that it sets, and each port budget a plain ``set_input_delay`` or
``set_output_delay`` with the reference pin that the procedure picked. That
pin differs between corners at both levels, so each mode has a file for each
corner. The first line of each file says that it is generated, by what and
from which files.

``make checks-handoff-sdc`` reads each file in a fresh timer session with the
gathered netlist, the gathered SPEF, the kit's Liberty of the corner and, at
the top, the partition's and the deskew macro's Liberty, and nothing else.
It fails on a warning, an unmatched name, a sourced file, a defined
procedure or a call of the budget procedure, and compares the slack of
every port, setup and hold, the worst port path of each check and the
constraints as the timer holds them with a session that reads the committed
constraints on the same views. ``tests/checks`` sees it fail on a file that
still calls the procedure and on one whose input budget is 5 ps off.

.. list-table:: Hand-off SDC against the committed constraints, R13 layouts (12 of 12 passed)
   :header-rows: 1

   * - Level, mode
     - Worst port setup, SS / TT / FF (ps)
     - Worst port hold, SS / TT / FF (ps)
     - Ports compared
   * - lane_quad, func
     - 109.2 / 180.2 / 211.3
     - 29.0 / 18.0 / 10.8
     - 484
   * - lane_quad, shift
     - 676.5 / 718.2 / 737.7
     - 27.3 / 17.0 / 8.9
     - 484
   * - retimer_top, func
     - 24.6 / 140.5 / 205.9
     - 70.8 / 36.1 / 14.0
     - 2,721
   * - retimer_top, shift
     - 6,975.1 / 7,204.5 / 7,326.4
     - 27.3 / 24.5 / 17.4
     - 2,721

Every figure equals that of the committed constraints within 0.1 ps, and the
constraints as the timer holds them are the same line for line. The top's
worst port setup in func, +24.6, +140.5 and +205.9 ps, is also the worst
setup of the flat timing check at SS, TT and FF, which reads the hand-off
SDC (below); sign-off's own timer reads the same worst path, from
``cfg_in_valid``, at +22.9 ps at SS.

Flat timing and the budgets' reference pin
------------------------------------------

The project's flat timing check reads both levels' netlists. Read there, the
committed constraints average the clock arrival over both levels' registers
and pick another reference pin than sign-off and the layout flow, which time
the top with the partition's Liberty: 5.3 ps later at SS in func. Flat
timing with the hand-off SDC read +25.9 ps of setup at func SS on the R11
layout, against +20.6 ps with the committed constraints; hold was the same.
The flat timing check now reads the top's hand-off SDC of its mode and
corner, so that it counts the budgets from sign-off's reference pin.

One SPEF
--------

The kit has one set of extraction rules, so the three SPEF files of a level
were one extraction under three names. Each level now hands off
``LEVEL.spef``, and ``SHA256SUMS`` names it once. The hand-off notes and the
integration notes say that it serves every corner.

Results
-------

.. list-table:: The top's layout, flow's final report and own checks
   :header-rows: 1

   * - Figure
     - R10 (release 1.0)
     - R11
     - R13
   * - Die
     - 149.796 x 274.32 um
     - 149.850 x 274.32 um
     - 149.796 x 274.32 um
   * - Own checks
     - 16 of 16
     - 16 of 16
     - 16 of 16
   * - Flat timing, worst setup (func SS)
     - +7.4 ps
     - +20.6 ps (committed constraints)
     - +24.6 ps (hand-off SDC)
   * - Flat timing, worst hold (FF)
     - +5.6 ps
     - +10.1 ps
     - +10.1 ps
   * - CORECLK skew and insertion across the levels (SS)
     - 45.7 and 333.0 ps
     - 59.2 and 373.5 ps
     - 45.9 and 349.0 ps
   * - Hold buffers
     - 5,500 (4.77%)
     - 5,561 (4.73%)
     - 5,505 (4.78%)
   * - of them on shift chains
     - 2,271
     - 3,147
     - 2,939
   * - of them on macro inputs
     - 1,011
     - 623
     - 593
   * - Cells of its own, routed
     - 46,429
     - 46,398
     - 46,307

.. list-table:: ``pt_in`` paths, from ``scripts/port_padding.tcl``
   :header-rows: 1

   * - Figure
     - R10
     - R11
     - R13
   * - Hold cells on the 576 paths
     - 1,843
     - 1,423
     - 1,563
   * - Hold slack, func FF, worst and median (ps)
     - +53.1, +61.0
     - +37.5, +43.1
     - +53.8, +60.3
   * - Hold slack, shift FF, worst and median (ps)
     - +15.2, +23.1
     - +14.7, +20.3
     - +19.6, +26.1
   * - Setup slack, func SS, worst and median (ps)
     - +15.0, +42.8
     - +51.3, +99.1
     - +27.9, +55.6

On R13 the shift hold at FF still binds the ``pt_in`` paths, and the routed
repair's 14 ps margin left them at +19.6 ps at worst. The new layout put
140 more hold cells on them than R11's, and their worst setup at SS came
out +27.9 ps, which is above release 1.0's +15.0 ps and below R11's
+51.3 ps. The top's total hold buffers stay at release 1.0's level (5,505
against 5,500), because the 14 ps margin pads the scan chains between
core-clock flops (2,939 buffers).

Release from a clean checkout
-----------------------------

``make signoff`` ran once, as one command, in a fresh clone of b8ec94c with
an empty build folder and an empty home folder, on this machine (15 cores),
in 8,488 s (2 h 21 min). It rebuilt both levels from committed files, ran the project's
own checks (``lane_quad`` 9 of 9, ``retimer_top`` 16 of 16, hand-off SDC 12
of 12), gathered the hand-off views, and ran the release sign-off of the
partition and then of the top. Every committed hand-off view equals the one
gathered (sign-off's rebuilt check, 17 of 17 at each level), and every
checksum in ``SHA256SUMS`` was repeated, the GDS files' included.

.. code-block:: text

   lane_quad, signoff run signoff/lane_quad.toml --release -j 5:
   SIGNOFF PASS lane_quad: 28 passed; not applicable: lock, frozen, macros, antenna, levels, faults

   retimer_top, signoff run signoff/retimer_top.toml --release -j 4:
   SIGNOFF PASS retimer_top: 30 passed; not applicable: lock, frozen, antenna, faults
   make signoff exit 0 after 8488 s

The clone had no locked limits beside it, so sign-off's lock check found
nothing to compare and counted as not applicable in both release runs. The
lock check alone (``signoff run LEVEL.toml --only lock``), run in the same
clone with the locked limits beside it, passed 2 of 2 at both levels, and
CI runs it with every commit.

Clean-checkout CI (``.ci/run`` with an empty home folder) passed on
c4c69f6, the commit that adds these notes, in 1,077 s: nine parts, the
longest the partition's bench and mutants (1,076 s).

Worst paths
-----------

``runs/r13_worst_paths.txt`` holds, for each level and mode, the worst setup
path at SS and the worst hold path at FF from the release runs' own timing
reports, written by ``scripts/worst_paths.py``: start and end, the launch
and capture clock pins with their arrival, uncertainty, pessimism removal
and slack.

.. list-table:: Worst paths of the release runs
   :header-rows: 1

   * - Level, mode, check
     - Slack
     - Path
     - What limits it
   * - lane_quad, func, setup at SS
     - +108.8 ps
     - ``u_quad_registers.valid_reg`` to ``u_counters_0.skp_errors_reg[15]``, CORECLK, launch clock pin at 123.2 ps, capture at 103.7 ps after the next edge
     - a 16-bit counter's top bit, reached from the register interface's valid flag through 659 ps of logic
   * - lane_quad, func, hold at FF
     - +9.5 ps
     - ``u_eb_3.g_entry[19].entry_reg[37]`` to ``g_entry[21].entry_reg[39]/SI``, RXCLK3, launch 74.1 ps, capture 90.4 ps
     - a scan hop between two entry flops of an elastic buffer, QN straight to SI, where the capture clock is 16 ps later
   * - lane_quad, shift, setup at SS
     - +675.7 ps
     - ``seed_select`` to ``u_lane_3.u_rx_input.seed_select_reg``, its 0.8 ns max delay
     - the static input's own max delay; shift's 10 ns period leaves the clocked paths far more
   * - lane_quad, shift, hold at FF
     - +7.6 ps
     - ``scan_in[3]`` to ``u_eb_2.u_sync_rptr.stage1_reg[4]/SI``, SCANCLK, budget reference at 74.3 ps, capture at 95.5 ps
     - a chain input whose budget counts from the mean SCANCLK arrival, into a flop 21 ps later, at the hold margin that the partition's repair keeps
   * - retimer_top, func, setup at SS
     - +22.9 ps
     - ``cfg_in_valid`` to ``u_config_engine.reg_wdata[27]``, CORECLK, budget reference at 319.3 ps, capture clock pin at 259.3 ps after the next edge
     - the 450 ps input budget of the configuration stream, counted from the mean arrival, into a register clocked 60 ps before it
   * - retimer_top, func, hold at FF
     - +5.9 ps
     - ``u_quad_2/lane_data_3[42]`` to ``u_deskew_lane_11`` write data, CORECLK, partition clock pin at 127.2 ps, macro clock at 221.8 ps
     - the deskew macro's 50 ps hold on its typical-only view, with its clock 95 ps after the partition's, and no hold buffer on the word
   * - retimer_top, shift, setup at SS
     - +6,965.0 ps
     - ``scan_in[159]`` to ``u_quad_3`` scan input, SCANCLK
     - the 10 ns scan period; shift setup limits nothing
   * - retimer_top, shift, hold at FF
     - +5.9 ps
     - the func hold path above, clocked by SCANCLK through the same tree
     - as in func: the macro's hold on the partition's output word

What failed or was not run
--------------------------

* The first record run of the top on R11's layout failed its goals (die
  41,107 um²); the die was fixed and the top rebuilt.
* A pre-release run of the top on R11's layout was stopped before its DRC,
  once the die fault was found.
* No repair aimed at the one chain input that needs the top's 14 ps hold
  margin was tried, so the scan chains keep their padding.
* The top's release run did not try its survivors for equivalence: its
  proof model had not finished after 15 minutes and grew to about 42 GB, as
  in R10 and R11. Its survivors 7, 8, 18 and 107 stay listed. The
  partition's release run listed 12, 21, 92, 93, 96 and 101 as survivors;
  ``tests/lane_restart`` kills 96 and 101 outside sign-off's bench.
* The top's static IR drop on VDD is 0.74% against release 1.0's 0.69%, at
  a deskew macro's clock buffer; its cause in the rebuilt layout was not
  analysed. The limit is 2%.
