Pirongia-RT releases
====================

Release 1.5
-----------

Release 1.5 is commit aabbf7a (top layout R31, sign-off R32). It is not yet
signed off at the top, and no tag is set. It mends three
rate-matching defects of release 1.4 and of its first layout in one RTL
change at the top, and lays the top out again on the partition of release
1.4, which does not change: its RTL, netlist, layout and views are those of
R24. The top's ports, pins, pin order and outline are release 1.3's; its
function, its timing views, its scan order and CORECLK's mean arrival at
its registers change, and the integration notes publish the new latency.
The partition's sign-off with ``--release`` passed with 30 checks (run R32).
The top's, started when the partition's had passed, had passed 20 checks (lock 3 of 3, placement 4 of 4, grid 7 of 7, size 2 of 2, structure 6 of 6, rebuilt 17 of 17, design 14 of 14, crossings 6 of 6, parasitics 3 of 3, electrical 13 of 13, slack 36 of 36, frozen 4 of 4, corners 11 of 11, lvs 7 of 7, equiv 6 of 6, macros 11 of 11, exceptions 3 of 3, clocks 10 of 10, constrained 19 of 19 and sdc 37 of 37)
when the submission stopped it.

What changed from 1.4, and why
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* **Start of transmission.** TX started when every lane had written 8
  words since its marker, which left the words in flight free by one word
  against the crossing, the 8-of-9 ready pattern and the two gearbox gaps.
  The lowest staging fill then settled at 2, 3 or 4 words, by the phase of
  the start: at 4 words a word took more than the 18-cycle bound (18.26
  cycles at the phases of ``rate_phases``), and at 2 words a receive gap
  ahead of the transmit gap could take the fill to the add threshold.
  Each lane now keeps whether its writes stand above their lowest value
  against the readies, for the 8-of-9 gaps and for the gearbox gaps, and
  the first transfer takes the ready slot that makes the lowest fill
  ``SET_POINT``, now 2 (specification, section Rate-match set point).
* **Start after a quick relock.** As first laid out (R29), release 1.5 set
  both gap kinds of every lane high at each lock drop and after reset, until
  the lane's next write gap of each kind. A marker found in that time, as
  when a sync header error falls on a block just before an EIEOS sequence
  and lock returns about 6 cycles after the drop, started TX one or two
  words late, and the lowest fill stayed at 3 or 4 for that alignment. Each
  kind is now known from its first gap, a ready gap or a write gap, after a
  reset, a lock drop or a stall of three cycles, and a lane takes no marker
  while either kind is unknown. An EIEOS sequence that comes within about
  90 cycles of such an event is passed over, and the link aligns on the
  next one, so every start sets the lowest fill at ``SET_POINT``. This
  also changes when the link aligns after power-up, a core reset and a lane
  restart (specification, sections Deskew, Lane reset and Core reset).
* **Removal under a ready skew.** With RX faster and a lasting TX ready skew
  of 2 words, the room count held the emptiest lane at 5 words, below the
  remove threshold of 6, so no word was removed in 20 SKP sets and the excess
  collected in the deskew RAMs and elastic buffers. Words are now removed at a lowest fill of 5,
  and the lowest fill is not tracked in the 16 cycles after a removal, whose
  own bubble stopped every second removal.
* **Layout.** The new logic adds 420 um2 of cells to the top's east strip.
  The west and the write and read strips are narrowed to 4.05 and 5.51 um,
  and the east strip, built inside the same outline, is 43.58 um wide
  (specification, section Strip widths at 52%). A first layout on the old
  strip widths placed the east strip 64.6% full, against the 62% limit (run
  R28). Each deskew macro's clock buffer now hangs on a tree net chosen by
  its arrival, because a leaf that fed clock gates put one macro 130 ps
  ahead (R31). CORECLK's mean arrival at the top's registers is 269.6,
  204.1 and 167.7 ps, and these figures are published for 1.5 in place of
  1.4's (integration notes, section Clock latency to match).
* **Bench.** Four runs join the bench: ``rate_phases`` (chosen phases of
  the crossing, the ready pattern and both gearbox gaps at 9 alignments),
  ``rate_skew_nominal`` (up to 26 words of skew, then gearbox gaps at
  independent phases on the lanes) and ``ready_skew_fast``, each of which
  fails on the 1.4 RTL, and ``quick_relock`` (quick relocks, each against
  an ordinary relock at the same phases), which fails on the RTL of R29.
  The white-box probe models the new thresholds and hold-offs and checks a
  lowest fill of exactly 2 after each start at nominal rates.

.. list-table:: Figures of release 1.5 (R31, R32) against release 1.4 (R25, R27)
   :header-rows: 1

   * - Figure
     - Limit or target
     - 1.4
     - 1.5
   * - Worst latency over 24 alignments at random phases (``rate_nominal``)
     - 18 cycles
     - 16.65 cycles
     - 16.43 cycles (R32)
   * - Worst latency over 9 alignments at the table's phases (``rate_phases``)
     - 18 cycles
     - 18.26 cycles, fails
     - 16.72 cycles (R32)
   * - Worst latency with independent gearbox gaps (``rate_skew_nominal``)
     - 18 cycles
     - 18.72 cycles, fails
     - 16.72 cycles (R32)
   * - Worst word after quick relocks, against ordinary relocks at the same phases (``quick_relock``)
     - equal within half a cycle, and 18 cycles
     - not run (R29's RTL: 16.99 against 14.74 cycles, fails)
     - 15.62 cycles, equal (R32)
   * - SKP removals with RX 600 ppm fast and 2 words of ready skew (``ready_skew_fast``)
     - a removal at most sets
     - none in 20 sets
     - 13 in 20 sets (R32)
   * - Top setup and hold slack, layout's own report
     - 0 ps
     - +32.0, +9.1 ps
     - +27.6, +6.6 ps
   * - Flat timing across the levels, worst setup and hold
     - 0 ps
     - +29.7, +9.0 ps
     - +23.7, +8.0 ps
   * - East strip after placement
     - 62%
     - 61.2% (41.09 um)
     - 60.2% (43.58 um)
   * - Top hold buffers
     - 10%, target 2.4% of cell area
     - 1,551, 1.50%
     - 1,879, 1.80%
   * - CORECLK mean arrival, SS/TT/FF
     - within 8 ps of the figures published for the release
     - 298.0/222.7/181.2 ps, published 298/223/181
     - 269.6/204.1/167.7 ps, published 270/204/168
   * - CORECLK skew and insertion, macro pins counted (SS)
     - 100/600 ps
     - 74.5/366.1 ps
     - 57.6/343.0 ps
   * - Top cells of its own, synthesized and routed
     - 36,000
     - 29,753 and 43,473
     - 32,709 and 47,462 (R32)
   * - Block power at the workload, typical corner
     - none
     - 99.47 mW (R27)
     - about 100.0 mW: 67.3 mW from R32's figure run, which counted each partition by its Liberty alone, and 4 x 8.17 mW of the partition's run
   * - Static IR drop, worst rail, partition and top
     - 1% and 2%
     - 0.29% and 0.69% (R27)
     - 0.29% (R32) and the top not finished (0.71% at worst in R30 on R29's top)
   * - Mutants killed, all and control, partition and top
     - 85% and 70%
     - 96.7%, 90% and 90%, 100% (R27)
     - 96.7%, 90% (R32) and the top not finished

What stays open
~~~~~~~~~~~~~~~

* An EIEOS sequence within about 90 cycles of a reset, a lock drop or a
  stall is passed over, so the link can align one sequence later than in
  1.4; the bench's checks of the first alignment after a core reset and
  after power-up see less than before (README, section What is closed and
  what is open).
* A stall of the writes or readies between a lane's marker and the start
  can still make that start late; no run makes one.
* ``quick_relock`` fails on the RTL of R29 by its comparison of a quick
  and an ordinary relock, not by the 18-cycle bound.
* The random phase draws of ``rate_phases`` pass on the 1.4 RTL too, and no
  run puts a SKP set inside the 16-cycle hold-offs.
* The top's ``--release`` sign-off (README, section What is closed and what
  is open).
* Every item that stayed open for 1.4 and is not named above stays open
  (README).

Release 1.4
-----------

Release 1.4 is commit 72decc9 (layouts R24 and R25, release sign-off R27).
The tag ``v1.4`` is on the commit that records it. It mends six forwarding
defects of release 1.3, found with failing cases, in one RTL change, and
lays both levels out again once: the partition from its synthesis, and the
top on it. The ports, pins, pin order and outline of both levels are release
1.3's; the function and the timing views change, and so does CORECLK's mean
arrival at the top's registers, which chip integration balances against
(integration notes, section Clock latency to match). Sign-off with
``--release`` ended in SIGNOFF PASS for the partition (30 checks) and the
top (32 checks), with nothing pending (run R27). At each level the frozen
check found the ports, pins, pin order and outline equal to release 1.3's. The sign-off ran on the build of R25 in a checkout of
the release commit's files; no ``make signoff`` of 72decc9 from an empty
build folder was made.

What changed from 1.3, and why
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* **Block lock at 32.0 GT/s.** The aligner locked only on FF00FF00, the
  EIEOS of 8.0 GT/s, so a 32.0 GT/s link never aligned. It now acquires on
  00000000 with sync 01 after a word that is not FFFFFFFF and confirms the
  lock on the next three words (FFFFFFFF, 00000000, FFFFFFFF).
* **Scrambler.** The descrambler and the top's scramblers ran another
  register than the PCI Express scrambler figure, in which the lane seeds
  give another phase of the sequence: every descrambled data word at the
  partition's ports was wrong (lane 0's first key word 2E1EFEDC instead of
  9894BD6C), and forwarding was bit-exact only because both ends used it.
* **Ordered sets.** Words 2 to 4 of SDS, EIOS and unknown sets were taken
  as scrambled and word 1 of TS1 and TS2 as plain. Every symbol of EIEOS,
  EIOS, SDS, FTS and SKP is now plain, and TS1 and TS2 are scrambled from
  symbol 1 with their DC-balance symbols 14 and 15 plain.
* **Control SKP.** A SKP set also ends at SKP_END_CTL (78h); before, a
  Control SKP set lost block lock and dropped deskew lock on every lane.
* **Start of transmission and SKP thresholds.** TX started when the fourth
  word reached staging, whatever was still in flight, so the fill settled
  up to two words either side of the set point, SKP words were added at
  nominal rates and a missed addition with TX faster could empty staging.
  TX now starts at a count of words written since the marker (8, one edge
  earlier after a long wait at the crossing), and words are added at a
  lowest fill of 1 and removed at 6. Over 576 alignments at nominal rates
  no SKP word changed and the worst latency was 17.61 cycles (record of R20).
* **Overflow.** After an elastic-buffer overflow the buffer delivered the
  words that it held, and the link could align on an EIEOS before the
  dropped words and send across the hole. The read side now discards what
  it holds from the overflow pulse on, and an overflow during the search
  restarts it.
* **Deskew marker.** With two EIEOS a sequence, the deskew marker is now
  the second, which each lane tells from its previous word, so no two lanes
  take different EIEOS of one sequence; transmission starts with it.
* **Layout.** The partition grew by 9.3 um2 in synthesis; its cells fill
  58.485% of the released core after the scan swap, within the 58% starting
  utilization's 0.5 points. Both floorplans put every signal pin at its
  release 1.3 shape. The 1.2 functional ECO and the 1.1 rebuild left the
  build (README, section Using it).
* **Bench.** The model has its own PCI Express scrambler; the link schedule
  sends EIEOS sequences of two, Control SKP sets, FTS and TS1 and TS2 with
  DC-balance symbols; a run may list several tests, so the bench keeps
  twelve runs with seven new tests, each failing on the RTL before its fix.

.. list-table:: Figures of release 1.4 (R24 to R27) against release 1.3 (R18, R19)
   :header-rows: 1

   * - Figure
     - Limit or target
     - 1.3
     - 1.4
   * - Partition setup and hold slack, worst mode and corner
     - 0 ps
     - +107.3, +7.5 ps
     - +34.5, +6.3 ps
   * - Partition starting utilization after the scan swap
     - 58%, within 0.5 points
     - 57.8%
     - 58.485%
   * - Top setup and hold slack, layout's own report
     - 0 ps
     - +27.0, +2.4 ps (R17's layout)
     - +32.0, +9.1 ps
   * - Flat timing across the levels, worst setup and hold
     - 0 ps
     - +21.7, +5.9 ps
     - +29.7, +9.0 ps
   * - Top hold buffers
     - 10%, target 2.4% of cell area
     - 1,401, 1.38%
     - 1,551, 1.50%
   * - CORECLK mean arrival, SS/TT/FF
     - within 8 ps of the published
     - 291.3/219.3/179.2 ps
     - 298.0/222.7/181.2 ps, now published
   * - CORECLK skew and insertion, macro pins counted (SS)
     - 100/600 ps
     - 72.1/357.7 ps
     - 74.5/366.1 ps
   * - Top cells of its own, synthesized and routed
     - 36,000
     - 28,633 and 42,523
     - 29,753 and 43,473
   * - Worst latency after an alignment at nominal rates, 576 alignments
     - 18 cycles
     - not measured with the new bench (1.3 does not lock at 32.0 GT/s)
     - 17.61 cycles, no SKP change (record of R20)
   * - Latency at the first alignment, and worst over the bench's 24 alignments
     - 18 cycles
     - 16.75 cycles, first alignment only
     - 15.62 and 16.65 cycles (R27)
   * - Block power at the workload, typical corner
     - none
     - 98.53 mW
     - 99.47 mW (R27)
   * - Static IR drop, worst rail, partition and top
     - 1% and 2%
     - 0.28% (R13) and 0.67%
     - 0.29% and 0.69% (R27)
   * - Mutants killed, all and control, partition and top
     - sign-off's bars
     - 93.3%, 100% at both levels
     - 96.7%, 90% and 90%, 100% (R27)

The partition's setup slack is lower because the receive stage now
decodes the 32.0 GT/s EIEOS words, the Control SKP end and the scrambling
mask by symbol; it meets the clock with 34.5 ps.

What stays open
~~~~~~~~~~~~~~~

CORECLK's latency follows the tree builder on each placement of the top,
so a new top placement means new published figures and a rebalance in the
chip. Rate matching corrects one word a set, so a run of 24-symbol SKP
sets in every fourth set at 600 ppm with TX faster drains staging. The
receive-port and ``pt_in`` hold floors of 1.3 were not split again. Two
control mutants of the new block aligner survive sign-off's bench (102 and
103 of the partition's check, R27), and only the unit test
``tests/block_aligner`` catches them. The README lists each, with the items open since earlier
releases.

Release 1.3
-----------

Release 1.3 is commit 3c578ce (run R19). The tag ``v1.3`` is on the commit
that records it. It takes back the top's hold
buffers at their causes, with the same RTL, function, ports, budgets, pins,
pin order and outline as 1.2, and the partition of 1.2 unchanged. The top is
laid out again on that partition from its clock tree on, with the released
placement. ``make signoff``, run once as one command from a clean checkout
with an empty build folder beside this one, rebuilt both 1.1 levels and
found them equal to release 1.1, took the partition through the 1.2 ECO,
laid out the 1.3 top and passed the project's own checks. Sign-off with
``--release`` ended in SIGNOFF PASS for the partition (30 checks) and the
top (32 checks, among them the frozen check of ports, pins, pin order and
outline against release 1.2's top), with nothing pending (run R19, 7,087 s).

The final DEFs of both levels in R19 equal those of run R17 byte for byte,
as R18's (commit 0c79f11) did, so the figures below are R18's and hold for
R19. R18, the first
``make signoff`` of 1.3, failed only the top's ``record`` check, because
``runs/signoff.csv`` still held release 1.2's top figures and the top's cell
area is 3.3% below them, past the 2% that the check allows. The figures
were renewed by a ``--record`` run on R18's build, and R19 ran on the commit
that holds them.

What changed from 1.2, and why
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run R16 split the 5,505 hold buffers of the 1.2 top by class and by the
mode and corner that binds each, and compared the routed repair's own timer
session with sign-off end by end. Run R17 built the fixes and judged each at
the clock tree stage and after the routed repair.

* **Scan clock.** In 1.2 the tree builder padded the path from ``scan_clk``
  to the seventeen clock muxes to a balance, 18 to 23 buffers deep, and
  SCANCLK reached the top's registers 749 ps after the port at SS against
  289 ps for CORECLK. Every shift port budget counts from that arrival with
  5% derates on both ends, so a ``pt_in`` path lost about 90 ps of hold in
  shift. 1.3 builds that path short, 12 buffers in a two-level tree, and
  holds each partition's receive flops level with its core flops in shift, as
  the partition's shift constraints assume, with three buffers ahead of the
  core clock mux. SCANCLK now reaches the top's registers at 362, 272 and
  222 ps at SS, TT and FF. The chip must rebalance ``scan_clk`` (integration
  notes, section Clock latency to match).
* **Chain order.** The top's flops are ordered by clock leaf within each
  piece of chain between ports and partitions, with each piece's first and
  last flop kept: leaf changes along the chains fell from 9,418 to 2,266.
  The chain ports, lengths and ends are those of 1.2; the order of the top's
  flops changed, so the chip must regenerate its scan patterns.
* **Repair margin by class.** 1.2's routed repair padded every end that it
  read below 14 ps, a margin set for one chain input into a partition. 1.3
  sets the margin of each class from the difference between the repair's
  session and sign-off (R16, R17): 9 ps at the top's own flops, 18 ps at the
  deskew macros' pins, 14 ps at the partitions' inputs and 2 ps at the
  first ``pt_in`` stage, which the session reads 1.6 to 2.6 ps below sign-off.
  The session reads the macro ends of deskew lanes 11 to 15 up to 17.5 ps
  above sign-off, because its extraction gives long clock nets about half
  sign-off's coupling; a build with 14 ps there missed by 0.3 ps.
* **Macro clock.** Each macro's clock buffer hangs one tree level earlier.
  CORECLK's skew across the levels with the macro pins is 72.1 ps at SS
  (45.9 ps in 1.2, limit 100 ps), and the macros' inputs need 250 hold
  buffers against 593.
* **Placement and CORECLK.** The top keeps the placement of 1.2, whose first
  three stages are rebuilt on the 1.1 partition's views. A first build placed
  on the 1.2 views got a tree two levels deeper and CORECLK 14 ps late at SS
  (R17), past the 8 ps that chip integration allows. On the released
  placement CORECLK's mean arrival is 291.3, 219.3 and 179.2 ps against the
  published 289, 217 and 177 ps, and ``make checks-top`` now checks it
  within 8 ps at each corner.
* **Partition floorplan.** The partition's floorplan takes the released
  outline as fixed figures instead of sizing it from the cell area, and stops
  if the cells outgrow it. The rebuilt 1.1 partition still equals release 1.1
  (``make check-start``).
* **Build.** ``make signoff`` keeps the 1.1 top in ``build/retimer_top_1_1``
  (``TOP_RELEASE=1.1``) for ``check-start`` and as the start of the top's
  frozen check, which keeps ports, pins, pin order and outline. The targets
  that only 1.2 used (``eco-top-gds``, the top's views over the ECO partition
  and its ECO sign-off configuration) are gone; release 1.2 rebuilds from its
  own commit.

.. list-table:: Top hold buffers by class (R16 on release 1.2, R17 on 1.3)
   :header-rows: 1

   * - Class
     - 1.2
     - 1.3
     - What bought them in 1.2
   * - shift chains between top flops
     - 2,939
     - 136
     - the 14 ps routed margin on every hop, and hops between clock leaves
   * - ``pt_in`` paths
     - 1,185
     - 801
     - shift hold from the padded scan clock; the floor is about one cell a bit (576), from func
   * - macro inputs
     - 593
     - 250
     - the macro's 50 ps hold on a typical-only view, 10% derate, 8 ps uncertainty
   * - other
     - 755
     - 183
     - mostly shift hold of other port paths, from the padded scan clock
   * - receive ports and chain inputs into partitions
     - 33
     - 31
     - hold at the partitions' inputs, kept at 14 ps
   * - total
     - 5,505 (4.78%)
     - 1,401 (1.38%)
     - share of the top's standard-cell area; target 2.4%

The partition's receive ports
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each partition keeps its 964 receive-port hold buffers, 2.87% of its cell
area (R16, from the 1.2 hold split). They are the floor of the receive
budget: its minimum input delay is 0 ps from the lane clock pin, and RXCLK
reaches the input registers 79.7 to 95.0 ps after that pin at FF (1.2 clock
report). Each of the 136 receive inputs carries 6 to 9 cells, 7.1 on
average, to cover that insertion and the 8 ps hold uncertainty, so about
13 ps a cell. An earlier clock on the input rank cannot remove them (design
review, DR-21). What would lower the floor is a minimum input delay from the
PHY: estimated from these figures, each 13 ps that the PHY guarantees after
its clock edge at FF takes about one cell off each port, so a guaranteed
50 ps would take some 500 cells out of each partition. That needs a new
partition layout, which 1.3 does not make.

.. list-table:: Figures of R18 (equal in R19) against release 1.2
   :header-rows: 1

   * - Figure
     - Limit or target
     - 1.2 (R14)
     - 1.3 (R18)
   * - Top hold buffers
     - 10%, target 2.4% of cell area
     - 5,505, 4.78%
     - 1,401, 1.38%
   * - Top setup and hold slack, worst mode and corner
     - 0 ps
     - +22.9, +5.9 ps
     - +20.8, +4.4 ps
   * - Flat timing across the levels, worst setup and hold
     - 0 ps
     - +24.6, +10.1 ps
     - +21.7, +5.9 ps
   * - CORECLK mean arrival, SS/TT/FF
     - within 8 ps of 289/217/177 ps
     - 289/217/177 ps (R13)
     - 291.3/219.3/179.2 ps
   * - CORECLK skew and insertion, macro pins counted (SS)
     - 100/600 ps
     - 45.9/349.1 ps
     - 72.1/357.7 ps
   * - Top static IR drop, worst rail
     - 2%
     - 0.74%
     - 0.67%
   * - Block power at the workload
     - not above 1.2's
     - 99.06 mW
     - 98.53 mW
   * - Top cells of its own, routed
     - 36,000
     - 46,307
     - 42,523

Where a figure is worse than 1.2's
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The top's worst hold is +4.4 ps against +5.9 ps, a chain hop into a first
  pass-through flop, whose clock pin took the ``pt_in`` ends' 2 ps margin in
  the repair. The margins were cut to what the repair-against-sign-off
  difference needs, so the worst ends sit nearer 0 by design.
* The top's worst setup is +20.8 ps against +22.9 ps, on ``cfg_in_valid``,
  a port path whose budget counts from another reference register in 1.3.
* CORECLK's skew with the macro pins is 72.1 ps against 45.9 ps, the chosen
  earlier macro clock.
* The flat timing's worst hold is +5.9 ps against +10.1 ps.

The power by class, the correlation of the repair with sign-off on the 1.3
top, the scan clock's arrivals, the worst paths of each level and mode and
the cause of the top's worst static drop are in the record of run R18.

What stays open
~~~~~~~~~~~~~~~

The partition's receive-port floor (above) and
about 225 ``pt_in`` buffers beyond the floor of one a bit stay. The repair's
extraction still reads long clock nets with less coupling than sign-off's,
which the class margins cover. The hand-off SDC of shift reads the kit's
clock gates with their enable condition. The README lists each, with the
items open since 1.2.

Release 1.2
-----------

Release 1.2 is commit f4fb3c1 (run R14). It changes one rule: after a lane
reset, ``lane_down_j`` stays 1 until the lane's first write after the
reset-done flag rises, whatever ``link_active`` does, so every restart shows
one down interval (specification, section Lane status). The change is a
functional ECO on the routed partition of release 1.1; the top's own layout
is that of 1.1. ``make signoff``, run as one command from a clean checkout
with an empty build folder, rebuilt both 1.1 levels from the 1.1 sources and
found them equal to release 1.1, took the partition through the ECO, passed
the project's own checks and ended in SIGNOFF PASS with ``--release`` for
``lane_quad`` and then for ``retimer_top``, with nothing on the pending list
and sign-off's lock check run in the same clean checkout.

What changed from 1.1, and why
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* In 1.1, with other lanes running, a lane after a short reset (the
  specified 4 RXCLK cycles) or a reset pulse with its clock stopped read up
  within 4 CORECLK cycles of the reset-done flag rising, and the watchdog
  marked it down again before its first write. After a longer reset the
  watchdog had already fired, so the behaviour depended on the reset's
  length. The lane restart test's new cases show the false up interval on
  the 1.1 RTL and pass on 1.2.
* Each ``lane_down`` has a restart flop of its own, set by the synchronized
  lane reset and cleared by the first write. It takes no core reset, so a
  lane that has not written since its lane reset stays down through a core
  reset (top bench test ``lane_core_reset``). It drives ``lane_down_j`` and
  the read side's follow only; the reset acknowledgement is unchanged.
* The read side keeps following for 12 CORECLK cycles after the down state
  ends, so every word captured more than 21 RXCLK cycles after the reset pin
  rises is kept. The bound is given once, in the specification's section
  Lane reset. CORECLK runs through every lane reset.
* The partition was changed by a functional ECO on its routed 1.1 database
  before fill: 20 cells added (4 scan flops and 16 gates, no hold buffer),
  none moved, removed or resized, 63 nets rerouted. Fill, the route check
  and extraction then ran as in the final stage.
* The top was built as in 1.1 on the 1.1 partition's views and signed off
  over the 1.2 partition's views, GDS and netlist. Its views that count or
  contain the partition changed (hand-off notes, section Release 1.2).

Where a figure is worse than 1.1's
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The partition's worst setup slack at SS is +107.3 ps against +108.8 ps.
  It ends at the same register as in 1.1, lane 0's SKP error counter
  (``u_counters_0.skp_errors_reg[15]``), from another bit of the counter,
  and passes no ECO cell; the worst path through the ECO's cells has
  +114.5 ps. Why this path lost 1.5 ps was not analysed beyond that.
* The partition's worst hold slack is +7.5 ps against +7.6 ps (shift, FF).
* The partition has 20 more cells (3,213.1 um² against 3,210.1 um²) and
  8.15 mW against 8.14 mW at the workload.
* The 1.2 RTL synthesizes to 12,392 cells against 12,341. That netlist is
  only the reference of the equivalence checks: the layout keeps 1.1's
  cells and adds 20.
* The top's figures are 1.1's but for its power, 99.1 mW against 99.4 mW,
  and its hold slack, +5.917 ps against +5.909 ps, both within the
  recorded 2%.

.. list-table:: Figures of the release runs (R14)
   :header-rows: 1

   * - Figure
     - Limit
     - lane_quad
     - retimer_top
   * - Verdict
     - SIGNOFF PASS
     - PASS with --release, 30 checks, lock check run
     - PASS with --release, 32 checks, lock check run
   * - Forwarded words per microsecond, workload
     - at least 15,900
     - 16,000
     - 16,000
   * - Worst forwarding latency, zero skew, no SKP added
     - at most 18 cycles
     - 16.75
     - 16.75
   * - Die
     - 5,090 and 41,100 um2
     - 84.08 x 60.48 um
     - 149.80 x 274.32 um
   * - Synthesized cells
     - 48,000 and 36,000
     - 12,392
     - 28,633
   * - Setup and hold slack, worst mode and corner
     - 0 ps
     - +107.3, +7.5 ps
     - +22.9, +5.9 ps
   * - Static IR drop, VDD and VSS
     - 1% and 2%
     - 0.28%, 0.28%
     - 0.74/0.62%
   * - Power at the workload
     -
     - 8.15 mW
     - 99.1 mW
   * - Mutants killed, all and control
     - 85% and 70%
     - 93.3%, 80.0%
     - 90.0%, 95.0%

The worst setup path at SS and hold path at FF of each mode, and the worst
paths through the ECO's cells, are in the record of run R14.

What stays open
~~~~~~~~~~~~~~~

The top's frozen check starts at the top's database before fill, since
sign-off refuses a start equal to the final layout, which the unchanged top
is. No mutant of sign-off's draw lands in the restart logic; the lane
restart test's own mutants of it are killed. CI does not run the ECO. The
top's hold buffers on its scan chains, the mutants that no test kills or
proves equal, the top's survivor proof in CI under an 8 GB limit, the
deskew macro's typical-only view and an LVS that extracts no device stay
open from 1.1. The README lists each.

Release 1.1
-----------

Release 1.1 is commit b8ec94c (run R13). ``make signoff``, run as one
command from a clean checkout with an empty build folder, rebuilt both
levels from committed files, passed the project's own checks and ended in
SIGNOFF PASS with ``--release`` for ``lane_quad`` and then for
``retimer_top``, with nothing on the pending list. Every committed hand-off
view equals the one that the rebuild gathered. The tag ``v1.1`` is on the
commit that adds these notes and the run records to b8ec94c; it changes no
file that a build or a sign-off reads.

What changed from 1.0, and why
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The partition's ``scan_clk`` pin, which reached no flop, is removed, with
  its budget and its place in the shift constraints (run R11).
* The hand-off SDC no longer sources sign-off's budget procedure, which an
  integrator's timer does not have. It is generated for each level, mode
  and corner, with each port budget resolved to a plain
  ``set_input_delay`` or ``set_output_delay`` and the reference pin that
  the procedure picks at that corner. ``make checks-handoff-sdc`` shows each
  file reading alone in a fresh timer session with the hand-off netlist,
  SPEF and Liberty, with no unmatched name, and giving the committed
  constraints' slack at every port (12 of 12).
* Each level hands off one SPEF, since the kit has one set of extraction
  rules; release 1.0 gave the same file under three corner names.
* In shift, hold from registers to the D pins of scan flops is not timed,
  because ``scan_en`` holds every scan flop on its scan input; the scan
  shift simulation asserts it. Paths from ports keep the check, which
  sign-off asks of every clocked port.
* Hold repair pads only the ends that miss its margin. The partition's hold
  buffers fell from 1,531 to 1,088, and its setup slack rose from +25.0 to
  +108.8 ps. The ``pt_in`` paths of the top carry 1,563 hold cells, against
  1,843, and their worst setup at SS rose from +15.0 to +27.9 ps.
* The top's die is built at the outline of RTL freeze whatever the
  synthesized area. After the pin's removal the floorplan had sized the
  east strip 0.054 um wider, a die of 41,107 um² against the 41,100 um²
  limit; the top's record run found it.
* The project's flat timing check reads the top's hand-off SDC, so that its
  port budgets count from the reference pin that sign-off uses.
* CI runs its parts side by side (run R12).

Where a figure is worse than 1.0's
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The top's hold slack is +5.9 ps against +7.0 ps. Its worst hold path, as
  in 1.0, is a partition output into a deskew macro's write data pin, which
  the macro's typical-only view asks 50 ps of hold.
* The top's hold buffers are 5,505 against 5,500, and its synthesized cells
  28,633 against 28,542. The routed repair's 14 ps margin, which the flat
  shift hold of a chain input into a partition needs, pads the scan chains
  between core-clock flops (2,939 buffers).
* RXCLK skew across the levels is 10.2 ps against 7.7 ps at SS, inside the
  80 ps limit, from the rebuilt partition's lane trees.
* The top's static IR drop on VDD is 0.74% against 0.69%, at a deskew
  macro's clock buffer, under the 2% limit; its cause in the rebuilt layout
  was not analysed.

.. list-table:: Figures of the release runs (R13)
   :header-rows: 1

   * - Figure
     - Limit
     - lane_quad
     - retimer_top
   * - Verdict
     - SIGNOFF PASS
     - PASS with --release, 28 checks (lock not applicable, see R13)
     - PASS with --release, 30 checks (lock not applicable, see R13)
   * - Forwarded words per microsecond, workload
     - at least 15,900
     - 16,000
     - 16,000
   * - Worst forwarding latency, zero skew, no SKP added
     - at most 18 cycles
     - 16.75
     - 16.75
   * - Die
     - 5,090 and 41,100 um2
     - 84.08 x 60.48 um
     - 149.80 x 274.32 um
   * - Synthesized cells
     - 48,000 and 36,000
     - 12,341
     - 28,633
   * - Setup and hold slack, worst mode and corner
     - 0 ps
     - +108.8, +7.6 ps
     - +22.9, +5.9 ps
   * - Static IR drop, VDD and VSS
     - 1% and 2%
     - 0.28%, 0.28%
     - 0.74/0.62%
   * - Power at the workload
     -
     - 8.14 mW
     - 99.4 mW, 32.1 mW of it macro estimate
   * - Mutants killed, all and control
     - 85% and 70%
     - 93.3%, 80.0%
     - 90.0%, 95.0%

The worst setup path at SS and hold path at FF of each mode, from each
level's release run, are in the record of run R13.

What stays open
~~~~~~~~~~~~~~~

The top's hold buffers on its scan chains (above), the mutants that no test
kills or proves equal, the watchdog's behaviour after a lane restart with
``link_active`` held high, the specification's silence on CORECLK stopping
during a lane reset, the top's survivor proof in CI under an 8 GB limit,
the deskew macro's typical-only view, and an LVS that extracts no device.
The README lists each.

Release 1.0
-----------

Release 1.0 is commit 94fd0cf. The tag ``v1.0`` is on 73ad218, which adds
only these notes and run records to it.


Release 1.0 is one direction of the x16 PCIe 5.0 and CXL 2.0 retimer
datapath, built at both levels (``lane_quad`` and ``retimer_top``) in ASAP7
for a 1.125 GHz core clock. The release runs of both levels, ``signoff run
--release``, ended in SIGNOFF PASS on commit 94fd0cf, first the partition
and then the top, with nothing on the pending list (run R10). The tag
``v1.0`` is on the commit that adds these notes and the run records to
94fd0cf. It changes no file that a build or a sign-off reads, so the
release runs were not repeated on it.

What is signed off
~~~~~~~~~~~~~~~~~~

Both levels pass every check of the sign-off at SS, TT and FF in the ``func``
and ``shift`` modes: the bench and its coverage and mutants, equivalence of
the routed netlist with the RTL, crossings, constraints, timing, clocks,
electrical rules, power and static IR drop, the grid, DRC, LVS against the
routed netlist, the committed hand-off views against the ones just rebuilt,
and the figures of the committed record. At the top, the levels check
accepted the partition's release run on the same GDS and RTL.

.. list-table:: Figures of the release runs (R10)
   :header-rows: 1

   * - Figure
     - Limit
     - lane_quad
     - retimer_top
   * - Verdict
     - SIGNOFF PASS
     - PASS, 29 checks
     - PASS, 31 checks
   * - Forwarded words per microsecond, workload
     - at least 15,900
     - 16,000
     - 16,000
   * - Worst forwarding latency, zero skew, no SKP added
     - at most 18 cycles
     - 16.75
     - 16.75
   * - Die
     - 5,090 and 41,100 um2
     - 84.08 x 60.48 um
     - 149.80 x 274.32 um
   * - Synthesized cells
     - 48,000 and 36,000
     - 12,347
     - 28,542
   * - Setup and hold slack, worst mode and corner
     - 0 ps
     - +25.0, +4.9 ps
     - +17.1, +7.0 ps
   * - Static IR drop, VDD and VSS
     - 1% and 2%
     - 0.25%, 0.27%
     - 0.69%, 0.65%
   * - Power at the workload
     - 
     - 8.19 mW
     - 101.2 mW, 32 mW of it macro estimate
   * - Lines and branches covered
     - 90%
     - 100%, 100%
     - 99.7%, 99.2%
   * - Mutants killed, all and control
     - 85% and 70%
     - 93.3%, 80.0%
     - 90.0%, 95.0%
   * - DRC and route violations
     - 0
     - 0, 0
     - 0, 0

The project's own checks ran on the same layouts (``make checks-quad
checks-top``, 9 of 9 and 16 of 16 passed).

.. list-table:: Figures of the project's own checks
   :header-rows: 1

   * - Check
     - Limit
     - Measured
   * - Flat timing across the levels, func and shift, SS, TT and FF
     - 0 ps
     - worst setup +7.4 ps (func SS), worst hold +5.6 ps (func FF)
   * - CORECLK skew and insertion across the levels
     - 100 and 600 ps
     - 45.7 and 333.0 ps (SS)
   * - RXCLK skew and insertion across the levels
     - 80 and 350 ps
     - 7.7 and 202.1 ps (SS)
   * - Hold buffers, share of cell area
     - 8% and 10%
     - 4.22% partition, 4.77% top
   * - Scan shift of the final netlists
     - every chain
     - 164 of 164 chains, longest 230 flops
   * - Top strips after placement
     - 62%
     - 28.7%, 28.5%, 59.1%

What you take
~~~~~~~~~~~~~

The views are under ``handoff/``, one folder a level: the abstracts, Liberty
at SS, TT and FF with the arcs of both modes, the SDC of both modes, the scan
chain lists, the hold-buffer and clock reports, and the checksums of the GDS,
the routed and synthesized netlists and the SPEF. ``make signoff`` rebuilds
both levels from the committed files, runs the project's checks, gathers the
views and signs both levels off. The rebuild for R10 gave the committed
views and the checksums of the netlists and SPEF again, byte for byte. The
GDS checksums are those of that rebuild, written without time stamps, and
two merges of the partition's layout gave the same bytes. ``doc/integration.rst`` tells you how to place
the block on a die.

What is open
~~~~~~~~~~~~

These items are open, and each is one that the requirements let stand.

* Sign-off's mutant draw leaves six survivors in the partition and four at
  the top. Three of the top's are killed by the white-box tests in
  ``tests/white_box``, which sign-off's bench cannot hold. The other seven
  change words that are discarded before any port, as far as reading and
  directed runs found. These are reasons, not proofs. Run R10 lists each.
* The project's flat shift check leaves the D pins of scan flops out of
  hold, because ``scan_en`` holds every scan flop on its scan input in shift.
* The partition keeps a ``scan_clk`` pin that reaches no flop, because the
  locked limits name it as a source of SCANCLK.
* The deskew macro has a typical timing view only and no power tables, so
  its paths and its 2.0 mW each are estimates. Its layout is not in the kit,
  so the top's GDS carries it as an empty cell for you to fill.
* Sign-off's DRC samples windows of each die, LVS extracts no device on this
  kit, and a capture cycle in scan mode is not a timed mode of the block.

Since the last recorded runs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The layouts are those of run R08, rebuilt unchanged from committed files.
Since the sign-off runs of R09, the GDS is written without time stamps, so
the committed checksums repeat on a rebuild. ``make signoff`` no longer
overrides the folder from which the top's checks read the routed partition.
The white-box tests were added. Both levels were then signed off with
``--release`` for the first time.
