R20 to R23: first layouts of the forwarding fixes, and the rate-match measurements
==================================================================================

These runs laid both levels out from ``rtl/`` after the six forwarding
defects of release 1.3 were mended in one RTL change (release notes, section
Release 1.4): block lock on the 32.0 GT/s EIEOS, the PCI Express scrambler,
ordered sets scrambled by symbol, the Control SKP end, the start of
transmission and the SKP thresholds, and the elastic buffer's discard after an
overflow. Each run found something that the next commit mended. Every layout
stage ran at 8 threads (4 in R20).

R20: fd251de, both levels (4 threads)
-------------------------------------

* The partition's floorplan check failed::

     FAIL: floorplan utilization 58.7% after the scan swap, target 58%

  The new receive lane had grown the partition by 20.6 um2 in synthesis
  (2,433.6 to 2,454.2 um2), and the outline is released. The descrambler
  kept flops of its own for the TS1, TS2, data and scrambled-set types; it
  now keeps one scrambled-block flop and takes TS1 and TS2 from the word's
  tags, which the ordered-set detector already holds, and the elastic buffer
  loads its follow count on an overflow pulse as on a down state (bd13ac1).
  Synthesis 2,442.9 um2; after the scan swap 58.485% of the core.
* The top's ``mean_arrival`` checks failed: CORECLK's mean arrival at the
  top's registers was 267.8 ps at SS and 201.0 ps at TT, 21.2 and 16.0 ps
  before the published 289 and 217 ps. Release 1.3 had kept the released
  placement, and its tree came out within 2.3 ps; a new placement gives a new
  tree.
* Flat timing of both modes at SS, TT and FF passed (worst setup +27.5 ps,
  hold +7.4 ps).

R21: bd13ac1, both levels, clean checkout
-----------------------------------------

* The partition passed its own checks, 9 of 9 (floorplan after the scan
  swap 58.485%, placed 60.3%, routed 65.8%; setup +60.4 ps and hold +8.3 ps
  in the layout's own report).
* The top's CORECLK mean came out 300.9 ps at SS and 187.6 ps at FF after
  the routed repair, 11.9 and 10.6 ps after the published figures: the same
  flow on a netlist that differs only in the partition's views moved it by
  33 ps. The tree builder sets the latency, and no fixed delay would hold all
  three corners (R22 below). Release 1.4 therefore publishes its own figures
  (integration notes, section Clock latency to match).
* The bench's ``lane_stop`` and ``lane_reset`` runs counted one lock drop too
  many: with two EIEOS a sequence, a lane whose search began between them,
  or whose first EIEOS was discarded after a lane reset, took the second as
  its deskew marker while the others took the first; deskew locked, the
  ``os_eieos`` tags differed at the read register and lock dropped. The
  marker is now the second EIEOS of a sequence, which each lane tells by
  itself from its previous word (feed33a).

R22: feed33a, the top
---------------------

CORECLK's mean after the routed repair was 275.2 ps at SS and 176.6 ps at
FF: 13.8 ps early at SS and 0.4 ps early at FF, so a delay at the root would
have pushed FF out as far as it brought SS in. Flat timing passed (setup
+24.8 ps, hold +2.3 ps at FF). The run was stopped for the change of R23.

R23: cd4258b, the top, and the pins
-----------------------------------

R23 laid the top out again with the final RTL (574c343) and the bench of
cd4258b. Meanwhile the partition's sign-off, run on R21's partition with
``--record``, failed its check ``frozen``::

   fail pins: 455 changes: core_clk (was M4 83.994 53.568 84.078 53.592, is M4 83.994 48.768 84.078 48.792), ...
   fail pin_order: 428 changes: ...

The pin placer put the pins where the new netlist pulls them, and R22's top
had moved 2,453 of its 2,723 pins against release 1.3's. The chip is routed
to the top's pins and the top to the partition's, so both floorplans now put
every signal pin at its released shape (45ed050), from files that
``scripts/released_pins.py`` writes from release 1.3's abstracts. The
partition's floorplan then matched release 1.3's 484 signal pins exactly. R23
and the sign-off were stopped, and both levels were laid out again (R24).

Rate matching at nominal rates
------------------------------

The bench run ``+test=rate_nominal`` aligns the link 24 times at nominal
rates (all lanes in one clock and gearbox phase, both 1-in-65 gaps, TX
ready in 8 of 9 cycles; the RX phase and the ready phase move at each
alignment, SKP every 64 blocks, EIEOS every 50 to 70) and times every word
after each alignment. Run with seeds 1 to 24 in the simulator on the
committed bench (cd4258b), 576 alignments each:

.. list-table::
   :header-rows: 1

   * - RTL
     - Seeds failing
     - SKP words changed at nominal rates
     - Worst latency after an alignment, min / median / max (cycles)
   * - 1.3's start and thresholds (start at the fourth word in staging, add
       at 1, remove at 5), with the marker of feed33a
     - 20 of 24
     - added in 35 alignments
     - not judged
   * - TX two edges after the eighth word, add at 1, remove at 6 (feed33a)
     - 5 of 24
     - none
     - 15.15 / 16.67 / 18.12; 5 alignments above 18
   * - the same, one edge earlier after a long wait at the crossing (574c343)
     - 0 of 24
     - none
     - 14.63 / 16.16 / 17.61

In the second row the worst word lay mostly within the first 50 words after
the start: the start fixed the words in flight in whole words, but where the
last lane's eighth word waited most of a cycle at the crossing, one more word
was in flight. A lane's words reach the top in 8 of every 9 cycles, so an
empty cycle within the 4 before the eighth word shows a wait of more than
half a cycle; TX then starts one edge earlier. A variant that also asked for
exactly one empty cycle in the last 9, to tell the crossing from a gearbox
gap, gave up to 19.08 cycles and failed 3 seeds, and was not taken.

With TX faster by 600 ppm, the committed ``+test=rate_tx_fast`` (one
alignment, SKP sets of 8, 24, 12 and 8 symbols) passes: the 24-symbol set
misses its addition, the next two sets each add a word and ``TX_UNDERRUNS``
stays 0. A longer form of that run (24 alignments, every fourth set of 24
symbols) underran at 2 of 8 seeds with the second row's RTL and at 3 of 8
with the third's: one word a set cannot follow 600 ppm when every fourth
set misses its addition (0.75 words a set against 0.91 of drift), so that
form asks more than the specification promises and was not kept.
