Pirongia-RT design review
=========================

The plan was reviewed against the requirements before the RTL was written, and
a second time after the first fixes, by working concrete cases through it and
recomputing its budgets. The change of release 1.2 to the lane status after a
lane reset, made as a functional ECO on the routed partition, was reviewed the
same way against the 1.1 design, and so was the plan of release 1.3 to take
the top's hold buffers back at their causes. Each row below is a fault shown
with a failing case, the fix that the specification or the plan now carries,
the test or run that covers it and its result. Rows DR-1 to DR-12 come from
the first review, rows S-1 to S-6 from the second, rows DR-13 to DR-20 from
the review of release 1.2 and rows DR-21 to DR-26 from that of release 1.3.
Rows DR-27 to DR-32 are forwarding defects of release 1.3, each shown by a
failing case, and DR-33 the deskew fault that the new EIEOS sequence showed;
release 1.4 mends them. DR-34 and DR-35 are the rate-matching defects of
release 1.4, and DR-36 the start after a quick relock that the first 1.5
RTL left, all three mended in release 1.5.

Bench runs are named as in the testbench (``+test=NAME``) and run in the
bench check of both levels' sign-off. Review cases (``caseN_NAME``) are the
directed tests in ``tests/review_cases``, run by ``make tests`` in CI. The
result names the run that gave it: R10 is the release sign-off of both levels
on commit 94fd0cf, and CI is the clean-clone run of ``make ci`` on the
commit that adds this table. The lane restart test ``tests/lane_restart`` is
also run by ``make tests``. R14 is the release sign-off of 1.2, made by ``make signoff`` in a clean
checkout of commit f4fb3c1, and R15 the bench, gate simulation and mutant
checks of both levels on commit f7e2ff7. R16 measured the 1.2 top's hold
buffers and the routed repair against sign-off, R17 built the 1.3 top, and
R18 is ``make signoff`` of 1.3 in a clean checkout of commit 0c79f11, which
passed every check but the top's ``record`` of its figures, and R19 the
release sign-off of 1.3, ``make signoff`` in a clean checkout of commit
3c578ce, which passed every check with the same layouts. R26 is the
first sign-off of release 1.4 on the layouts of R25, and R27 its release
sign-off on the same layouts; the bench check of each runs every bench run
named here. R30 was a first sign-off of 1.5 on the top laid out again in
R29, and R32 is the release sign-off of 1.5 on the top of R31 and the
partition of R24.

.. list-table:: Review findings
   :header-rows: 1
   :widths: 6 7 30 30 20 7

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
     - Result
   * - DR-1
     - high
     - The recovered clock of one lane stops, or its reset is asserted alone, in mid-traffic. The top learns of it only through tags on words, waits for that lane, and the other fifteen buffers overflow within 13 to 41 ns.
     - Each lane has ``lane_down_j``, from its synchronized reset-done flag and a write-pointer watchdog. Deskew lock drops, every elastic buffer keeps draining, and the link realigns on the next EIEOS.
     - bench lane_stop and lane_reset, each with 28 ns of skew on another lane
     - passed, R10
   * - DR-2
     - high
     - An 8-symbol SKP set arrives while the fill is above the set point. Removing its only SKP word sends a 4-symbol set, and the next receiver loses block lock. A 24-symbol set with a word added becomes 28 symbols.
     - A word is removed only from a set of 12 symbols or more and added only to one of 20 or fewer, otherwise the next set is used.
     - bench ppm_fast and ppm_slow
     - passed, R10
   * - DR-3
     - high
     - ``core_rst_n`` falls just before an edge with ``cfg_in_valid`` high. The ready flop still shows high, the controller sees a transfer, and the engine is reset and drops the word. A TX lane loses a word the same way.
     - The ports close on a clock edge one edge before the logic is reset and open one edge after it (see S-4).
     - bench core_reset and reset_min
     - passed, R10
   * - DR-4
     - high
     - Reads were issued as soon as every lane had a word, so staging held 0 or 1 word. A receive gearbox gap that no TX gap matches empties it under a ready, and ``tx_valid_n`` drops inside a block. With RX slower than TX the fill cannot go below 0, so no SKP word is ever added.
     - The rate-match fill is the words waiting in staging. ``tx_valid_n`` stays low after lock until the fill reaches the set point, and SKP words are added below it and removed above it.
     - bench gaps, ppm_fast and ppm_slow
     - passed, R10
   * - DR-5
     - high
     - With 8 staging entries the credit loop keeps 7 to 8 words in flight. One lane one word behind on ready drops the issue rate to 0.78 words a cycle, and the buffers overflow in about 400 cycles.
     - Staging holds 12 words per lane, derived from the read pipeline, the fill up to the remove threshold and 2 words of ready skew.
     - bench ready_lag and workload
     - passed, R10
   * - DR-6
     - high
     - The latency table left out the band register, the rate-match fill and the TX ready gap. Recounted, the first plan came to 17.4 to 18.8 cycles against 18.
     - Two RXCLK stages before the elastic buffer, the partition read register drives the macro pins, SKP regeneration and scrambling share a stage. The budget is 16.7 cycles.
     - bench workload, its ``latency_cycles`` figure under the definition
     - passed, R10
   * - DR-7
     - medium
     - A credit taken at issue and returned when a word leaves staging is lost for each SKP word removed in between and made for each one added. After 8 removals, about 12 us at 300 ppm, no read is issued again.
     - The room is the free staging space less the words in the read pipeline, taken after SKP regeneration. An assertion checks that room, words in flight and the fullest staging add up to the staging depth.
     - bench ppm_fast and ppm_slow, with the room assertion in the RTL
     - passed, R10
   * - DR-8
     - medium
     - At depth 12 a binary-to-Gray pointer wraps with three bits changing. The synchronizer can catch a mixed code and read stale entries as new words. Depth 24 fails the same way.
     - Every even depth from 12 to 24 uses the middle 2 x ``EB_DEPTH`` codes of the reflected Gray code, whose ends differ in one bit.
     - unit test tests/elastic_buffer at depths 12, 16 and 24, with the pointer assertions in the RTL
     - passed, CI
   * - DR-9
     - high
     - The macro Liberty carries 1.345 pJ per clock-pin edge, about 6 mW per macro at 1.125 GHz. With the specified 2 mW added, each macro counts 8.2 mW and the top's IR share is judged at four times the macro current.
     - The flow and sign-off read a run-time copy of the macro Liberty without its power tables, so each macro counts the specified 2 mW.
     - top sign-off's power check: 64.9 mW of macro power, the four partitions' 32.8 mW and 2.0 mW for each of the 16 deskew macros, none from the kit view's power tables
     - passed, R10
   * - DR-10
     - medium
     - At 5 um the write and read strip was 44 to 65% full, and at 20 um the east strip about 61%, before hold buffers, against 52%.
     - Strips sized at 52% of their synthesized area after the scan swap (west 5 um, write and read 7 um, east 41 um, die 149.8 by 274.32 um). Each strip is held to 62% after placement, which leaves room for repair and hold buffers.
     - CI floorplan check of the top strips after global placement
     - passed, CI
   * - DR-11
     - medium
     - The top holds about 11,000 flops, so 30 chains would each exceed 250 flops. Partition chain ports taken through the top with no logic would meet partition pins directly and run 200 um unbuffered.
     - Chain counts from the flop count: 52 in the top's own logic and 28 in each partition, 164 in all, at most 250 flops a chain. One top buffer at each partition chain port, with repeaters on the long runs.
     - CI floorplan and scan check (chain lengths, one level a chain), sign-off timing in shift
     - passed, CI and R10
   * - DR-12
     - medium
     - Four macros are 67.2 um tall and a partition band 62 um, so the macros cannot sit in their bands, and 21 of the 30 um of channel mouths face macros.
     - Macros on a uniform pitch of 17.01 um over the full height (floorplan stage of R10, R11 and R13), each ``lane_data_j`` jogs at most 7 um.
     - CI floorplan check (macro positions), route overflow at global route
     - passed, CI and R10
   * - S-1
     - high
     - With a set point of 2 decided on the present fill, a receive gap, the 8-of-9 ready pattern and the drift between SKP sets together empty staging, and a decision taken on a momentary low adds a word that is not needed.
     - Set point 3, decided on the lowest fill since the last decision, adding at 1 or below and removing at 5 or above.
     - review case case1_rate (6 seeds), bench gaps, ppm_fast and ppm_slow
     - passed, CI and R10
   * - S-2
     - high
     - The watchdog needs another lane to be moving, but a partition sees only its own four lanes. When a whole partition's clocks stop, none of its lanes goes down. A 64-cycle watchdog also lets the earliest lane's elastic buffer overflow, and an overflow alone left the lane one word out of step.
     - ``quad_active`` leaves each partition and the top returns the OR as ``link_active``. The watchdog is 8 cycles. ``lane_down_j`` and ``lane_overflow_j`` leave the partition and each drops deskew lock.
     - review cases case2_stopped_quad (3 seeds) and case2_top_stop, bench lane_stop
     - passed, CI and R10
   * - S-3
     - high
     - Taken from the reset pin, the lane status shows the lane up while its receive logic is still in reset, and the core side reads a pointer that has not settled.
     - ``lane_down_j`` comes from the third stage of the lane's reset synchronizer, which releases after the receive logic. While down the read pointer follows the write pointer.
     - review case case3_reset_stopped (3 seeds), bench lane_reset and reset_min
     - passed, CI and R10
   * - S-4
     - high
     - Ports forced low by the raw, asynchronous reset change in mid-cycle. A fall close to an edge can show ready to the controller while the engine has already been reset, and the path from the pin to the ports is untimed.
     - The reset assertion is synchronized. The port registers clear one edge before the logic is reset and release one edge after it.
     - review case case4_core_reset (2 seeds), bench core_reset and reset_min
     - passed, CI and R10
   * - S-5
     - medium
     - Budgets counted from the clock port let the 600 ps insertion of the core tree take the whole 400 ps of a TX port.
     - Budgets count from the mean clock arrival at the port registers. The integration notes require the PHY, the reverse block and the management controller on the same balanced tree.
     - review case case5_port_budgets, sign-off port budgets in timing
     - passed, CI and R10
   * - S-6
     - medium
     - A workload with the 1-in-65 gaps on RX delivers at most 15,754 words per microsecond, so the goal of 15,900 cannot be measured, and a workload without TX gaps never tests an underrun.
     - The workload has a word in every RXCLK cycle and a ready in every TX PHY cycle. A second sustained run has gaps on RX and on the TX ready, at its own phase.
     - review cases case6_throughput and case6_gaps (2 seeds), bench workload and gaps
     - passed, CI and R10
   * - DR-13
     - high
     - With ``link_active`` held at 1 by other lanes, a lane reset of the 4-RXCLK minimum or a pulse while the lane clock is stopped lets the lane come up within 4 cycles of its reset-done flag rising. The watchdog, which a lane reset does not clear, marks it down again about 8 cycles later, before its first write, so status and deskew see down, up with no word, and down again. After a reset longer than about 7 RXCLK cycles the watchdog has already fired and the lane stays down to its first write. The restart test's check, up within 5 edges of the flag, fails the new rule in every case.
     - After a lane reset the lane stays down until its first write after the flag rises, whatever ``link_active`` does, and comes up within 2 cycles of it. The restart test checks for one down interval that ends within 2 cycles of the first write.
     - ``tests/lane_restart``, new cases: a 4-RXCLK reset in mid-traffic and a pulse with the lane clock stopped, both with ``link_active`` held at 1 by other lanes, and a lane that does not write after its reset, with ``link_active`` 1 and 0. They fail on the 1.1 RTL and pass on 1.2.
     - passed, CI and R14: the new cases fail on the 1.1 RTL and pass on 1.2
   * - DR-14
     - high
     - The smallest change holds ``reset_down_reg`` until the first write and needs no new flop. That register also drives the reset acknowledgement, so the write side never lets go, the lane never writes and stays down for good, and deskew never locks again.
     - The acknowledgement is unchanged. The held state is a flop of its own in each ``lane_down`` (``restart_down_reg``) and drives only ``lane_down_j`` and the read side's follow.
     - ``tests/lane_restart``: the lane writes and comes up after every kind of reset
     - passed, CI and R14
   * - DR-15
     - medium
     - A core reset comes 0 to 6 cycles after a lane reset's release. If the core reset clears the new flop, the lane reads up with no word from the core release to its first write, on an idle link indefinitely. If the core reset sets it, every core reset leaves all lanes of an idle link down.
     - Only the synchronized lane reset sets the held state and only the first write clears it. A core reset leaves it alone, and the interface description's core reset text says that a lane that has not written since its lane reset stays down through a core reset.
     - bench lane_core_reset, a core reset 0 to 6 cycles after a lane reset's release, and bench lane_reset, whose idle-link phase has a lane's only write fall in a core reset after its lane reset
     - passed, R14 (release bench of both levels) and CI (lane restart test case CORE_AFTER_LANE); lane_reset's phase passed in R15 and CI
   * - DR-16
     - medium
     - The 12-cycle follow tail now starts at the first write, so the words written in about 13 cycles after it are discarded too, up to about 21 RXCLK cycles after the pin rises instead of 12. An EIEOS among them is lost and the link realigns one EIEOS later. Release 1.1 does the same after a long reset with ``link_active`` 1.
     - The elastic buffer is unchanged. The specification's section Lane reset derives the bound on discarded words once, and the interface description's lane reset table refers to it.
     - ``tests/lane_restart`` and bench lane_core_reset, whose discard windows use the stated bound
     - passed, CI and R14: at most 20 RXCLK cycles seen against the bound of 21
   * - DR-17
     - high
     - The top's stage stamps hash the partition's routed views, so new partition views would floorplan, place, build the clock tree and route the top again. Written elsewhere instead, the ECO views would leave the top's GDS merge, flat timing, chain list and sign-off reading the 1.1 partition.
     - The top is built on the 1.1 partition views exactly as in 1.1, and its own ECO sign-off configuration reads the 1.2 partition's views, GDS, netlist, SPEF and chain list. Its frozen check starts at the 1.1 top's database before fill, since sign-off refuses a start equal to the final layout, and keeps every kind but the base layers, which count the fill.
     - top ECO sign-off with its frozen check and flat timing of both levels in both modes at all corners, R14
     - passed, R14: frozen 27 of 27 with no change, flat timing 6 of 6
   * - DR-18
     - high
     - ``rtl/lane_down.sv`` is in both levels' design files and synthesis stamps. Edited in place, it has make rebuild the partition from synthesis, and the ECO then starts from a new layout. Patched for the partition alone, it leaves the top's 1.2 bench, RTL check and mutants on the 1.1 ``lane_down``.
     - Both RTL versions build from committed files in one tree: ``rtl/`` holds 1.2, and make applies the patch in ``eco/`` to a copy for the 1.1 start layouts. Both levels' 1.2 sign-off read the 1.2 RTL.
     - start layouts rebuilt from the 1.1 sources and compared with the release 1.1 checksums (make target check-start), and the equivalence and RTL checks of both ECO sign-offs, R14
     - passed, R14: 16 of 16 files equal release 1.1; equiv and rtl passed at both levels
   * - DR-19
     - high
     - The final stage fills every free site, so no site is left next to ``lane_down`` for the new cells, and taking fill out fails the frozen placement check, which allows no start cell to be moved or removed.
     - The ECO starts from the routed partition before fill and then runs fill, the route check and extraction as the final stage does. The partition keeps its ports, pins, pin order, outline and placement.
     - partition ECO sign-off with its frozen check, cells added and nets rerouted recorded, R14
     - passed, R14: frozen 5 of 5, 20 cells added, none moved, 63 nets rerouted
   * - DR-20
     - medium
     - The top's committed hand-off views count partition contents (14,598 CORECLK sinks, the partition chain lengths and the merged GDS checksum). The top's rebuilt check then fails, and the integrator gets changed top views while told that the top is unchanged.
     - Both levels' hand-off views are regenerated, and the hand-off notes name the top views that change and why: 4 more CORECLK sinks a partition, the lengths of the chains that take a new flop, and the merged GDS.
     - top ECO sign-off's rebuilt check against the regenerated views, R14
     - passed, R14: rebuilt 17 of 17 at both levels
   * - DR-21
     - high
     - An earlier clock on the partition's input rank: the RXCLK skew target and the spread at FF (sinks at 79.7 to 95.0 ps) leave it only about 25 ps earlier, so about 700 of the 964 receive buffers of each partition stay. An earlier launch also gains setup and loses hold on the rank's fan-out, since ``sync`` goes straight into ``word_reg``.
     - The partition is not laid out again in 1.3. The release notes give the receive ports' floor, from the zero minimum input delay at the lane clock pin, and what would lower it (a minimum delay from the PHY).
     - the partition's hold split and clock report, unchanged from 1.2, with the floor worked from them (release notes, section Release 1.3), R16 and R18
     - done: 964 receive buffers a partition, as 1.2
   * - DR-22
     - high
     - A new top does not drop into the die in place of 1.2 by itself: chip integration matches the top's mean clock arrival within 8 ps, a rebuild alone moved CORECLK by 13 ps between 1.0 and 1.1, the short scan clock moves SCANCLK by hundreds of ps, and chains ordered by leaf change the chain list and the patterns.
     - 1.3 keeps the abstract and the released placement. CORECLK's mean arrival at the top's registers stays within 8 ps of the published 289, 217 and 177 ps, as a check of ``make checks-top``. The integration notes give the new SCANCLK latency and chain order and say that the chip must rebalance ``scan_clk`` and regenerate its patterns.
     - ``checks-top-mean_arrival_SS``, ``_TT`` and ``_FF`` in ``make signoff``, R18 and R19; a first 1.3 build placed on the 1.2 views read 14 ps late at SS (R17)
     - passed, R18 and R19: +2.3, +2.3 and +2.2 ps
   * - DR-23
     - high
     - The partition's floorplan sizes the core from the cell area after the scan swap, so a synthesis that grows moves the outline and its pins, and soon passes the 5,090 um2 goal.
     - The partition keeps its 1.2 layout, and its floorplan now takes the released die as fixed figures and stops when the cells outgrow it.
     - ``make check-start``: the 1.1 partition rebuilt with the fixed outline equals release 1.1; the top's frozen check keeps ports, pins, pin order and outline
     - passed, R18 and R19: 16 of 16 files equal; frozen 4 of 4
   * - DR-24
     - medium
     - The 95 ps macro lag was read from the partition's clock pin. The read registers inside the partition clock 57 to 72 ps later, so the macro lags them by only 17 to 31 ps at FF, and the class is bought mainly by the macro's 50 ps hold. Pulling the macro pins the full lag would put CORECLK skew near 150 ps.
     - Any earlier macro clock is a chosen amount, checked against the 100 ps CORECLK skew with the macro pins counted. 1.3 hangs each macro's clock buffer one tree level earlier.
     - top clock report with macro pins at SS, TT and FF; macro-input hold buffers before and after, R16 and R17
     - passed, R18 and R19: CORECLK skew 72.1 ps at SS with macro pins (45.9 in 1.2); macro-input buffers 250 against 593
   * - DR-25
     - medium
     - On the ``pt_in`` paths func also misses by about 20 ps before repair, because func's budget counts from CORECLK's mean arrival with the same unremoved derates. A short scan clock can at best bring shift down to func, so about one cell a bit stays.
     - Only the shift excess is counted as recoverable, and the target allows for the floor of 576 cells.
     - hold buffers on the 576 ``pt_in`` paths before and after, R16 and R17
     - done, R18 and R19: 801 against 1,185
   * - DR-26
     - medium
     - The repair's session (both modes, SS and FF in one session) read the worst 1.2 end, a partition word into a macro at +5.9 ps in sign-off, at 14 ps or more. Cut to a single small margin, a macro end read at +2 ps would sign off near -6 ps.
     - The margin is set by class from the difference between the repair's own session and sign-off, end by end, and macro inputs keep at least that difference.
     - the correlation of R16 and of R17's second build; sign-off hold at FF and TT in both modes
     - passed, R18 and R19: hold +4.4 ps at FF and +13.7 ps at TT in both modes, with margins of 9 ps (top flops), 18 ps (macro pins), 14 ps (partitions) and 2 ps (``pt_in``); a build of R17 with 14 ps at the macro pins missed by 0.3 ps
   * - DR-27
     - high
     - At 32.0 GT/s an EIEOS is 00000000, FFFFFFFF, 00000000, FFFFFFFF and comes two to a sequence. The aligner looked for FF00FF00, the 8.0 GT/s EIEOS, so no lane took block lock and the link never aligned.
     - Lock on 00000000 with sync 01 after a word that is not FFFFFFFF, confirmed on the next three words (specification, Block alignment).
     - bench ``eieos32``; every run sends EIEOS sequences of two
     - passed, R26 and R27
   * - DR-28
     - high
     - The descrambler and scrambler ran another register than the PCI Express scrambler figure, so from lane 0's seed the first data word after an EIEOS descrambled with 2E1EFEDC instead of 9894BD6C. Forwarding stayed bit-exact only because the top re-scrambled with the same register.
     - The Galois register of the figure (specification, Scrambling); the bench's model has its own register, checked against 9894BD6C in every run.
     - bench ``scrambler_key``; lane words at the partition's ports in ``tests/white_box``
     - passed, R26 and R27
   * - DR-29
     - high
     - SDS, EIOS and FTS words 2 to 4 were XORed with the key and symbols 1 to 3 of TS1 and TS2 were left scrambled, against the PCI Express rules.
     - Scrambling by symbol: every symbol of EIEOS, EIOS, SDS, FTS and SKP plain; TS1 and TS2 from symbol 1, with DC-balance symbols 14 and 15 plain.
     - bench ``os_scramble``; lane words in ``tests/white_box``
     - passed, R26 and R27
   * - DR-30
     - high
     - A Control SKP set ends with SKP_END_CTL (78h). The aligner took the next block as a fifth SKP word, lost block lock, and every lane dropped deskew lock at each Control SKP set.
     - A SKP set ends at E1h or 78h.
     - bench ``control_skp``; half the SKP sets of the older runs are Control SKP
     - passed, R26 and R27
   * - DR-31
     - high
     - TX started when the fourth word reached staging, with a phase-dependent number of words still in flight, so the fill settled two words either side of the set point, and SKP words were added at nominal rates (20 of 24 seeds of ``rate_nominal`` with 1.3's start and thresholds, R20 record).
     - Release 1.4 started TX at a count of words written since the marker, which DR-34 found still free by a word; the start is now the rule of DR-34.
     - bench ``rate_nominal`` (24 alignments) and ``rate_tx_fast``
     - passed, R26 and R27 (1.4); passed with DR-34's rule, R30
   * - DR-32
     - high
     - After an elastic-buffer overflow the buffer delivered the words it held, among them an EIEOS from before the dropped words, and the link aligned on it and sent words across the hole.
     - The read side discards what it holds from the overflow pulse on, and an overflow during the search restarts it.
     - bench ``overflow_realign``; lane words in ``tests/white_box``
     - passed, R26 and R27
   * - DR-33
     - medium
     - With two EIEOS a sequence, a lane whose first EIEOS was discarded or came before its search took the second as its deskew marker while the others took the first, and deskew lock dropped once more than the specification says.
     - The marker is the second EIEOS of a sequence, which each lane tells from its previous word; transmission starts with it.
     - bench ``lane_stop`` and ``lane_reset``
     - passed, R26 and R27
   * - DR-34
     - high
     - With TX started at 8 words written since the marker, the lowest staging fill settled at 2, 3 or 4 words by where the start fell against the crossing, the 8-of-9 ready pattern and the two gearbox gaps. At 4 words a word took more than 18 cycles (18.26 at the phases of ``rate_phases``), and at 2 words a receive gap ahead of the transmit gap could take the fill to the add threshold.
     - The start takes the ready slot that makes the lowest fill ``SET_POINT`` (2), from each lane's record of whether its writes stand above their lowest value against the readies, for the 8-of-9 gaps and for the gearbox gaps (specification, Rate-match set point).
     - bench ``rate_phases`` (a table of phases that gave 18.08 to 18.26 cycles on 1.4) and ``rate_skew_nominal`` (independent gearbox gaps, 18.04 to 18.72 cycles on 1.4)
     - passed, R30
   * - DR-35
     - high
     - With RX 600 ppm fast and a lasting TX ready skew of 2 words, the room count held the fullest lane at 7 words and the emptiest at 5, below the remove threshold of 6, so no SKP word was removed in 20 sets and the excess collected in the deskew RAMs and elastic buffers.
     - Words are removed at a lowest fill of 5 (``SET_POINT`` + 3), and the lowest fill is not tracked in the 16 cycles after a removal, whose bubble would otherwise stop the next one.
     - bench ``ready_skew_fast`` (no removal in 20 sets on 1.4)
     - passed, R30
   * - DR-36
     - high
     - At every lock drop, and after reset, each lane took both gap kinds as standing high until its next write gap of each kind, up to 73 cycles for the gearbox kind. A marker found in that time, as when a sync header error falls on a block just before an EIEOS sequence and lock returns about 6 cycles after the drop, started TX one or two words late, and the lowest fill stayed at 3 or 4 for that alignment.
     - Each kind is known from its first gap, a ready gap or a write gap, after a reset, a lock drop or a stall of three cycles of the writes or readies, and a lane takes no marker while either kind is unknown. A sequence within about 90 cycles of such an event is passed over, and the link aligns on the next one with the lowest fill at ``SET_POINT``.
     - bench ``quick_relock`` (a quick relock against an ordinary one at the same phases); lowest fill of exactly 2 after each start in ``tests/white_box``
     - passed, R32
