Pirongia-RT design review
=========================

The plan was reviewed against the requirements before the RTL was written, and
a second time after the first fixes, by working concrete cases through it and
recomputing its budgets. Each row below is a fault shown with a failing case,
the fix that the specification now carries, the test or run that covers it
and its result. Rows DR-1 to DR-12 come from the first review and rows S-1 to
S-6 from the second.

Bench runs are named as in the testbench (``+test=NAME``) and run in the
bench check of both levels' sign-off. Review cases (``caseN_NAME``) are the
directed tests in ``tests/review_cases``, run by ``make tests`` in CI. The
result names the run that gave it: R10 is the release sign-off of both levels
on commit 94fd0cf, and CI is the clean-clone run of ``make ci`` on the
commit that adds this table.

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
