Pirongia-RT design review
=========================

The plan was reviewed against the requirements before the RTL was written, and
a second time after the first fixes, by working concrete cases through it and
recomputing its budgets. Each row below is a fault shown with a failing case,
and the fix that the specification now carries. Rows DR-1 to DR-12 come from
the first review and rows S-1 to S-6 from the second. The bench runs are named
as in the testbench (``+test=NAME``), and tests/review_cases holds a directed
test for each row S-1 to S-6. A cover marked passed was run on the current
design and passed. A cover marked planned has not been run yet.

.. table:: Review findings

   =====  ========  ==================================================  ==================================================  ===================================  =======
   ID     Severity  Failing case                                        Fix                                                 Covered by                           Status
   =====  ========  ==================================================  ==================================================  ===================================  =======
   DR-1   high      The recovered clock of one lane stops, or its       Each lane has ``lane_down_j``, from its             lane_stop, lane_reset, both with     passed 
                    reset is asserted alone, in mid-traffic. The top    synchronized reset-done flag and a write-pointer    28 ns of skew on another lane
                    learns of it only through tags on words, waits      watchdog. Deskew lock drops, every elastic
                    for that lane, and the other fifteen buffers        buffer keeps draining, and the link realigns on
                    overflow within 13 to 41 ns.                        the next EIEOS.
   DR-2   high      An 8-symbol SKP set arrives while the fill is       A word is removed only from a set of 12 symbols     ppm_fast, ppm_slow                   passed 
                    above the set point. Removing its only SKP word     or more and added only to one of 20 or fewer,
                    sends a 4-symbol set, and the next receiver loses   otherwise the next set is used.
                    block lock. A 24-symbol set with a word added
                    becomes 28 symbols.
   DR-3   high      ``core_rst_n`` falls just before an edge with       The ports close on a clock edge one edge before     core_reset, reset_min                passed 
                    ``cfg_in_valid`` high. The ready flop still         the logic is reset and open one edge after it
                    shows high, the controller sees a transfer, and     (see S-4).
                    the engine is reset and drops the word. A TX lane
                    loses a word the same way.
   DR-4   high      Reads were issued as soon as every lane had a       The rate-match fill is the words waiting in         gaps, ppm_fast, ppm_slow             passed 
                    word, so staging held 0 or 1 word. A receive        staging. ``tx_valid_n`` stays low after lock
                    gearbox gap that no TX gap matches empties it       until the fill reaches the set point, and SKP
                    under a ready, and ``tx_valid_n`` drops inside a    words are added below it and removed above it.
                    block. With RX slower than TX the fill cannot go
                    below 0, so no SKP word is ever added.
   DR-5   high      With 8 staging entries the credit loop keeps 7      Staging holds 12 words per lane, derived from the   ready_lag, workload                  passed 
                    to 8 words in flight. One lane one word behind      read pipeline, the fill up to the remove
                    on ready drops the issue rate to 0.78 words a       threshold and 2 words of ready skew.
                    cycle, and the buffers overflow in about 400
                    cycles.
   DR-6   high      The latency table left out the band register,       Two RXCLK stages before the elastic buffer, the     workload (``latency_cycles``)        passed 
                    the rate-match fill and the TX ready gap.           partition read register drives the macro pins,
                    Recounted, the first plan came to 17.4 to 18.8      SKP regeneration and scrambling share a stage.
                    cycles against 18.                                  The budget is 16.7 cycles.
   DR-7   medium    A credit taken at issue and returned when a word    The room is the free staging space less the words   ppm_fast, ppm_slow, RTL assertions   passed 
                    leaves staging is lost for each SKP word removed    in the read pipeline, taken after SKP
                    in between and made for each one added. After 8     regeneration. An assertion checks that room,
                    removals, about 12 us at 300 ppm, no read is        words in flight and the fullest staging add up to
                    issued again.                                       the staging depth.
   DR-8   medium    At depth 12 a binary-to-Gray pointer wraps with     Every even depth from 12 to 24 uses the middle      tests/elastic_buffer at 12, 16 and   passed 
                    three bits changing. The synchronizer can catch a   2 x ``EB_DEPTH`` codes of the reflected Gray code,  24, RTL assertions
                    mixed code and read stale entries as new words.     whose ends differ in one bit.
                    Depth 24 fails the same way.
   DR-9   high      The macro Liberty carries 1.345 pJ per clock-pin    The flow and sign-off read a run-time copy of the   IR check at the top, 2.0 mW per      planned
                    edge, about 6 mW per macro at 1.125 GHz. With the   macro Liberty without its power tables, so each     ``deskew_ram``, 32.0 mW in all
                    specified 2 mW added, each macro counts 8.2 mW and  macro counts the specified 2 mW.
                    the top's IR share is judged at four times the
                    macro current.
   DR-10  medium    At 5 um the write and read strip was 44 to 65%      Strip widths from flop counts: west 3 um, write     CI floorplan check                   passed 
                    full, and at 20 um the east strip about 61%,        and read 9 um, east 27 um, die about 135 by
                    before hold buffers, against 52%.                   280 um. Each strip is held to 52% after the scan
                                                                        swap.
   DR-11  medium    The top holds about 11,000 flops, so 30 chains      Chain counts from the flop count, 52 at the top.    CI floorplan check (chains), timing  passed 
                    would each exceed 250 flops. Partition chain        One top buffer at each partition chain port, with   runs in shift
                    ports taken through the top with no logic would     repeaters on the long runs.
                    meet partition pins directly and run 200 um
                    unbuffered.
   DR-12  medium    Four macros are 67.2 um tall and a partition band   Macros on a uniform pitch of about 17.4 um over     CI floorplan check, congestion map   planned
                    62 um, so the macros cannot sit in their bands,     the full height, each ``lane_data_j`` jogs at most  at global route
                    and 21 of the 30 um of channel mouths face          7 um.
                    macros.
   S-1    high      With a set point of 2 decided on the present        Set point 3, decided on the lowest fill since the   gaps, ppm_fast, ppm_slow             passed 
                    fill, a receive gap, the 8-of-9 ready pattern and   last decision, adding at 1 or below and removing
                    the drift between SKP sets together empty           at 5 or above.
                    staging, and a decision taken on a momentary low
                    adds a word that is not needed.
   S-2    high      The watchdog needs another lane to be moving, but   ``quad_active`` leaves each partition and the top   lane_stop, RTL assertions            passed 
                    a partition sees only its own four lanes. When a    returns the OR as ``link_active``. The watchdog is
                    whole partition's clocks stop, none of its lanes    8 cycles. ``lane_down_j`` and ``lane_overflow_j``
                    goes down. A 64-cycle watchdog also lets the        leave the partition and each drops deskew lock.
                    earliest lane's elastic buffer overflow, and an
                    overflow alone left the lane one word out of
                    step.
   S-3    high      Taken from the reset pin, the lane status shows     ``lane_down_j`` comes from the third stage of the   lane_reset, reset_min                passed 
                    the lane up while its receive logic is still in     lane's reset synchronizer, which releases after
                    reset, and the core side reads a pointer that has   the receive logic. While down the read pointer
                    not settled.                                        follows the write pointer.
   S-4    high      Ports forced low by the raw, asynchronous reset     The reset assertion is synchronized. The port       core_reset, reset_min                passed 
                    change in mid-cycle. A fall close to an edge can    registers clear one edge before the logic is
                    show ready to the controller while the engine has   reset and release one edge after it.
                    already been reset, and the path from the pin to
                    the ports is untimed.
   S-5    medium    Budgets counted from the clock port let the         Budgets count from the mean clock arrival at the    timing runs (sign-off port budgets   passed 
                    600 ps insertion of the core tree take the whole    port registers. The integration notes require the   and skew at port registers)
                    400 ps of a TX port.                                PHY, the reverse block and the management
                                                                        controller on the same balanced tree.
   S-6    medium    A workload with the 1-in-65 gaps on RX delivers at  The workload has a word in every RXCLK cycle and a  workload, gaps                       passed 
                    most 15,754 words per microsecond, so the goal of   ready in every TX PHY cycle. A second sustained
                    15,900 cannot be measured, and a workload without   run has gaps on RX and on the TX ready, at its own
                    TX gaps never tests an underrun.                    phase.
   =====  ========  ==================================================  ==================================================  ===================================  =======
