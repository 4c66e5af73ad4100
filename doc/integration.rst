Pirongia-RT integration notes
=============================

Pirongia-RT is one direction of the retimer datapath, and the die carries two
of these blocks, one per direction. Each block is a hard macro with four
hardened ``lane_quad`` partitions and sixteen deskew register-file macros
inside. The RX PHY sits against its west edge and the TX PHY against its east
edge, and the two blocks exchange the reverse direction's lane bus through
``pt_out`` and ``pt_in``. This document tells you what the chip must provide
around each block. The behaviour at the pins is given in the interface
description, and the views you take are listed in ``handoff/README.rst``.

Figures that a layout run made name that run. The release run R10 rebuilt
the layouts of run R08 from committed files and gave the same abstracts,
netlists and parasitics, so the figures of R08 hold for release 1.0. Release
1.1 hands off the partition's layout of run R11, which no longer has a
``scan_clk`` pin, and the top's layout of run R13, built at the same outline
with the same 2,721 pins. Release 1.2 changed the partition alone. Release
1.3 hands off the partition of 1.2 unchanged and a new top layout (run
R17, rebuilt by ``make signoff`` in runs R18 and R19, the release sign-off
of commit 3c578ce) with the same outline, pins, pin order
and abstract, the same CORECLK latency within 8 ps, a new SCANCLK latency
and a new scan chain order (sections Clock latency to match and Scan).
Release 1.4 hands off both levels laid out again from the 1.4 RTL (the
partition of runs R24 and R25, equal byte for byte, and the top of R25),
signed off in run R27 (commit 72decc9), with the outline, pins, pin order
and abstracts of 1.3 and new timing views, CORECLK latency and scan chain
order. Release 1.5 hands off the partition of 1.4 unchanged and the top
laid out again from the 1.5 RTL (run R31, sign-off R32), with the outline,
pins, pin order and abstract of 1.3, new timing views and scan chain order,
and a new CORECLK latency (section Clock latency to match).
Figures that rest on the deskew macro's typical-only model are estimates.

Outline and pins
----------------

.. table:: Outlines, from the abstracts of run R08

   ===============  ====================  ==========================================
   Level            Size                  Where
   ===============  ====================  ==========================================
   ``retimer_top``  149.796 x 274.32 um   the block that you place, twice
   ``lane_quad``    84.078 x 60.48 um     four inside each block, ``u_quad_0`` south
   ===============  ====================  ==========================================

The abstract is drawn in R0, with the RX PHY against the west edge and the TX
PHY against the east edge.

Every signal pin is on M4 to M7 at the block edge. Lanes run in order along the
west and east edges with lane 0 at the south end.

.. table:: Pins by edge and layer, from the top's abstract of run R08

   =====  ===============================================  =====  ========
   Edge   Pins                                             Count  Layers
   =====  ===============================================  =====  ========
   west   ``rx_data_n``, ``rx_sync_n``, ``rx_valid_n``,    1,168  M4, M6
          ``rx_clk_n``, ``rx_rst_n_n``, ``pt_out``
   east   ``tx_data_n``, ``tx_sync_n``, ``tx_valid_n``,    1,152  M4, M6
          ``tx_ready_n``, ``pt_in``
   north  ``cfg_in_*``, ``cfg_out_*``                      68     M5, M7
   north  ``core_clk``, ``core_rst_n``                     2      M7
   north  ``scan_clk``, ``scan_mode``, ``scan_en``         3      M5, M7
   south  ``scan_in``, ``scan_out``                        328    M5, M7
   =====  ===============================================  =====  ========

Blockages and free layers
~~~~~~~~~~~~~~~~~~~~~~~~~

The abstract obstructs M1 to M9 over the whole outline. M1 to M7 carry the
block's own signals, and M8 and M9 carry its power mesh. No layer is left free
over the block, so you must route chip signals around it. The partitions
obstruct M1 to M6 over their own outlines, which matters only to a tool that
opens the block.

Power
-----

The block has one supply pair, VDD and VSS. Its supply pins are the M9 straps
of its mesh, which covers the whole block and reaches the partition straps on
M6 and the macro straps through M7.

.. table:: Supply pins on M9, from the top's abstract of run R08

   ===  ======  ======  =======  =============  ======================
   Net  Straps  Width   Pitch    First strap x  Strap y
   ===  ======  ======  =======  =============  ======================
   VDD  14      1.6 um  10.8 um  5.88 um        1.071 um to 273.249 um
   VSS  14      1.6 um  10.8 um  2.28 um        1.071 um to 273.249 um
   ===  ======  ======  =======  =============  ======================

The strap x is counted from the block origin. The chip grid must meet every
strap. Run your M9 straps over the block on the same tracks and widths, so that
they lie on the pin shapes, and place the block so that its straps fall on
your M9 pitch. Note that the obstruction on
M9 also covers the 1.071 um between each strap end and the north and south
edges, so a strap that enters from outside the block crosses obstructed M9
before it reaches the pin. Your router must accept that crossing as part of
the pin, or the block must be abutted by straps from above.

Static IR drop is at most 3% of the rail on each supply, counted from the M9
pins. The drops of the two levels add, so the budget is split. Your own drop
down to the M9 pins is not in these figures, and you must budget it
separately.

.. table:: IR drop budget per rail

   ===========  ======  =================================================
   Level        Budget  Measured
   ===========  ======  =================================================
   top          2%      0.69% VDD, 0.61% VSS (1.4 top, release sign-off, run R27)
   partition    1%      0.25% VDD, 0.29% VSS (1.4 partition, release sign-off, run R27)
   block        3%      sum of the two
   ===========  ======  =================================================

The deskew macros have no power in their views. Each is counted as 2 mW, so
the block's total of 100.6 mW at its workload (1.5, run R30, typical corner)
includes 32.1 mW of estimate, beside four partitions at 8.17 mW each and
35.8 mW of the top's own cells. Release 1.4 read 99.5 mW (run R27), release
1.3 98.5 mW (run R18), release
1.2 99.1 mW (run R14) and release 1.0 101.2 mW (run R10). The top's drop
was 0.67% on VDD in release 1.3 (runs R18 and R19) and 0.74% on VDD in
releases 1.1 and 1.2 (run R13).

Clocks and port budgets
-----------------------

.. table:: Clocks

   =======  ============  ==========  ==============  ======  ============
   Clock    Port          Period      Source          Skew    Insertion
   =======  ============  ==========  ==============  ======  ============
   CORECLK  ``core_clk``  888.889 ps  chip PLL        100 ps  up to 600 ps
   RXCLKn   ``rx_clk_n``  1000 ps     PHY lane n CDR  80 ps   up to 350 ps
   SCANCLK  ``scan_clk``  10 ns       test pad        none    none
   =======  ============  ==========  ==============  ======  ============

The sixteen RXCLK clocks and CORECLK are asynchronous to each other. A recovered
clock may stop at any time, and the block marks the lane down and recovers
without any action from you. A stop shorter than the watchdog's 8 CORECLK
cycles is not seen. The words lost in it misalign the lane until a tag
mismatch drops deskew lock.

Every port budget counts from a clock reference. An input budget is the
latest arrival after the reference edge, and an output budget is the time that
the receiver needs before the next reference edge. The earliest input arrival
and the output hold are 0 ps after the reference in every case.

.. table:: Reference of each port budget

   ============================================  ======  ==========================================
   Ports                                         Budget  Reference
   ============================================  ======  ==========================================
   ``rx_data_n``, ``rx_sync_n``, ``rx_valid_n``  400 ps  edge of ``rx_clk_n`` at its port
   ``tx_data_n``, ``tx_sync_n``, ``tx_valid_n``  400 ps  mean CORECLK arrival at the port registers
   ``tx_ready_n``                                400 ps  mean CORECLK arrival at the port registers
   ``cfg_in_*``, ``cfg_out_*``                   450 ps  mean CORECLK arrival at the port registers
   ``pt_in``                                     480 ps  mean CORECLK arrival at the port registers
   ``pt_out``                                    450 ps  mean CORECLK arrival at the port registers
   every port in shift mode                      2.0 ns  mean SCANCLK arrival at the port registers
   ============================================  ======  ==========================================

The RX ports are timed against the lane clock at its port, because the top has
no register on a lane clock. The PHY must launch each lane so that its data
arrives no earlier than the ``rx_clk_n`` edge at the port and no later than
400 ps after it. The lane clock's insertion inside the block is covered by
hold buffers in the partition, so you need not delay the data.

Clock latency to match
~~~~~~~~~~~~~~~~~~~~~~

The CORECLK budgets hold only if the partner's registers see the same edge as
this block's port registers. You must clock the TX PHY, the management
controller (``cfg_in`` and ``cfg_out``) and the reverse-direction block
(``pt_in`` and ``pt_out``) from the same balanced CORECLK tree, with their
latency from the tree's branch point equal to the latency below plus the
latency of your tree to this block's ``core_clk`` port.

.. table:: Mean clock arrival at the top's registers after the clock port (``scripts/mean_arrival.tcl``)

   ===================================  =======  =======  =======
   Clock                                SS       TT       FF
   ===================================  =======  =======  =======
   CORECLK, published for 1.5 (R31)     270 ps   204 ps   168 ps
   CORECLK, published for 1.4 (R25)     298 ps   223 ps   181 ps
   CORECLK, published for 1.2 and 1.3   289 ps   217 ps   177 ps
   CORECLK, release 1.3 (R17)           291 ps   219 ps   179 ps
   SCANCLK, release 1.4 (R25)           369 ps   275 ps   224 ps
   SCANCLK, release 1.3 (R17)           362 ps   272 ps   222 ps
   SCANCLK, releases 1.1, 1.2           749 ps   562 ps   458 ps
   ===================================  =======  =======  =======

Release 1.0 read 276, 210 and 173 ps for CORECLK and 804, 604 and 491 ps
for SCANCLK (run R10). Balance CORECLK against the published figures.
Release 1.5 places the top again for its RTL change, and its CORECLK mean is
269.6, 204.1 and 167.7 ps (R31), 28.4, 18.9 and 13.3 ps below the figures
published for release 1.4 and outside the 8 ps that the check allows,
because the tree builder gives another latency on each placement. You must
rebalance CORECLK to this block
against the figures published for 1.5. ``make signoff`` checks the mean
against them within 8 ps at each corner. SCANCLK's latency fell by
about 390 ps in release 1.3, because the path from ``scan_clk`` to the clock
muxes is built short instead of padded by the tree builder; rebalance
``scan_clk`` against the chip's other scan clocks at the figures of 1.4.

The partner's latency must match within 8 ps at each corner. The budgets
leave the earliest arrival and the output hold at 0 ps, and the only margin
that they keep for a clock difference is the 8 ps hold uncertainty with which
both sides are timed. A larger difference must come out of the partner's own
budget. The reverse-direction block is a second copy of this block, so its
latency matches when both ``core_clk`` ports are driven from balanced points of
your tree. The budgets count from the register whose clock arrives nearest
that mean, and the hand-off SDC names it at each corner with
``-reference_pin``; in run R13 its arrival equals the mean within 0.1 ps.

Resets
------

``core_rst_n`` and ``rx_rst_n_0`` to ``rx_rst_n_15`` are active low and
asynchronous at the pin. Each is synchronized inside its own domain, and you
may assert and release them in any order and at any time relative to each
other.

.. table:: Reset lengths

   ==============  ================  =========================================
   Reset           Minimum low time  Clock that must run
   ==============  ================  =========================================
   ``core_rst_n``  4 CORECLK cycles  CORECLK
   ``rx_rst_n_n``  4 RXCLK cycles    RXCLKn, or the pulse acts when it returns
   ==============  ================  =========================================

At power-up, hold every reset low until CORECLK and the recovered clocks run,
with ``scan_mode`` at 0, because the reset synchronizers are held out of reset
in shift mode. The ports close on the 3rd CORECLK edge after ``core_rst_n``
falls and open on the 6th edge after it rises, as the interface description
gives edge by edge.

.. table:: Outputs during a core reset

   ======================================  ===================================
   Output                                  Value
   ======================================  ===================================
   ``tx_valid_n``, all lanes               low
   ``tx_data_n``, ``tx_sync_n``            hold their last value
   ``cfg_in_ready``, ``cfg_out_valid``     low
   ``cfg_out_data``                        undefined, with valid low
   ``pt_out``                              keeps passing ``pt_in``
   ======================================  ===================================

``tx_valid_n`` stays low after a core reset until the link has realigned on an
EIEOS and transmission has started. A lane reset drops
deskew lock, so ``tx_valid_n`` goes low on every lane until the link
realigns.

From release 1.2 a lane reads down (``LINK_STATUS``) from its lane reset until
its first word after the reset, and a core reset in between does not end
that. A lane whose PHY sends nothing after its reset stays down until its
words arrive. CORECLK must run through every
lane reset. It is the chip PLL's clock and a lane reset never stops it. Words
that reach a lane in the first 21 RXCLK cycles after its reset pin rises can
be discarded, as the specification's section Lane reset derives, so an EIEOS
there is lost and the link realigns on the next one.

Scan
----

In shift mode ``scan_mode`` and ``scan_en`` are 1, and every flop of the block
runs on SCANCLK at 100 MHz from the ``scan_clk`` port on the north edge. Every
clock mux for scan is in the top. Sixteen receive clock muxes
(``u_rx_clock_mux_0`` to ``u_rx_clock_mux_15``) and the core mux
(``u_core_clock_mux``) put SCANCLK on the lane and core clock pins of the
partitions and on the top's own tree, so the partition has no scan clock pin.
``scan_mode`` is static in each mode and may change only while CORECLK and
the recovered clocks are stopped or gated off at their source, with the block
reset afterwards. ``scan_en`` is 0 in func.

.. table:: Scan chain ports

   ==================  =====  ================================================
   Bits                Count  Chains
   ==================  =====  ================================================
   [51:0]              52     the top's own chains
   [52 + 28q + k]      112    chain k of partition ``u_quad_q``, k from 0 to 27
   ==================  =====  ================================================

``scan_in`` and ``scan_out`` are 164 bits wide on the south edge, with a budget
of 2.0 ns each way from the mean SCANCLK arrival. A chain holds at most 250
flops and stays inside one level. The longest chains have 210 flops in a
partition and 230 at the top (chain list of R08), and ``scan_chains.csv`` in
each level's hand-off folder lists every chain. Release 1.3 orders the top's
own flops along each chain by clock leaf, between the same first and last
flop of each piece of chain, so the chain ports, lengths and the partitions'
places in the chains are unchanged but the order of the top's flops is not:
you must regenerate the scan patterns from the 1.3 ``scan_order.txt``. The
partition's chains are those of release 1.2. Only shift is a timed mode. A
capture cycle with ``scan_en`` at 0 is not constrained by this block, and you
must check it in the chip's test timing.

Pass-through bus
----------------

``pt_out`` is ``pt_in`` two CORECLK cycles later. The first register stage
(``u_pass_through.stage1_reg``) is in the east strip next to ``pt_in``, and the
second (``u_pass_through.stage2_reg``) in the west strip next to ``pt_out``.
Between them the 576 bits cross the partition column through the channels.
The stages have no reset, logic or clock gate, so the bus keeps passing during
a core reset and is unknown for two edges after ``pt_in`` first becomes known.

The route from one block's ``pt_out`` to the other block's ``pt_in`` is one
CORECLK cycle from the sending block's second stage to the receiving block's
first stage. With both blocks clocked at the same mean arrival, the budgets
divide that cycle as follows at every corner.

.. table:: Pass-through cycle

   ====================================================  ========
   Part                                                  Time
   ====================================================  ========
   sending block, stage 2 to ``pt_out``, at most         411.9 ps
   chip wire, ``pt_out`` to ``pt_in``, at least          68.1 ps
   receiving block, ``pt_in`` to stage 1 setup, at most  381.9 ps
   setup uncertainty                                     27.0 ps
   period                                                888.9 ps
   ====================================================  ========

The sending block promises ``pt_out`` by 888.9 - 450 - 27 = 411.9 ps after the
edge, and the receiving block accepts ``pt_in`` up to 480 ps after it, so your
wire has 68.1 ps plus the slack that each end leaves in its own budget. The
measured ends are:

* ``pt_out`` path slack at SS: +193.0 ps at worst (run R13, ``scripts/port_padding.tcl``);
  release 1.0 read +174.9 ps (``pt_out[378]``, run R10)
* ``pt_in`` path slack at SS: +27.9 ps at worst (run R13, ``scripts/port_padding.tcl``);
  release 1.0 read +18.5 ps (``pt_in[392]``, run R10)

The wire needs no minimum delay, because both ends are timed with 0 ps of
hold outside the block and the 8 ps hold uncertainty.

Rate tolerance and latency
--------------------------

The block forwards every valid word on all 16 lanes at the full lane rate.
Rate matching adds or removes one SKP word per SKP set on all lanes together,
so it follows a difference of up to 1 in 1,520 RXCLK cycles, about 650 ppm,
between a recovered clock and the TX PHY's clock.

.. table:: Rate tolerance

   =================================  ===========================================================
   Case                               Tolerance
   =================================  ===========================================================
   steady difference                  up to about 650 ppm, one correction per SKP set
   RX faster, ``EB_DEPTH`` 24         17 spare words in each elastic buffer, enough for 18 SKP
                                      sets in a row that cannot take a correction at 600 ppm
   TX faster, ``STAGING_DEPTH`` 12    adding at a lowest fill of 1 covers one missed addition. A
                                      longer run of 24-symbol SKP sets at -600 ppm can underrun
                                      staging, which is counted and drops deskew lock
   RX faster with TX ready skew       up to 2 words of lasting ready skew: the emptiest lane still
                                      reaches the remove threshold of 5, so the words are removed
   =================================  ===========================================================

The forwarding latency, from the lane input register capture to the TX
register load, with no skew absorbed and no SKP word added, is at most 18
CORECLK cycles (16.0 ns). The budget in the specification adds up to 15.5
cycles with the staging fill at its lowest. In the release sign-off's bench
(run R32) the worst word took 14.49 cycles after the first alignment of the
workload, 16.43 cycles over 24 alignments at random phases, 16.72 cycles
over 9 alignments at phases chosen to reach the extremes of the crossing,
the ready pattern and both gearbox gaps, 16.72 cycles with the gearbox
gaps at independent phases on the lanes, and 15.62 cycles over 7
alignments that include quick relocks, with no SKP word changed at any of
them. An EIEOS sequence within about 90 cycles of a reset, a lock drop or
a stall is passed over, and the link aligns on the next one (specification,
section Rate-match set point). Skew between lanes adds up to 28 ns to the earliest lanes, and each
added SKP word one cycle.

Hand-off views
--------------

``make handoff`` gathers the views of both routed levels into
``build/handoff/LEVEL/``: GDS, LEF, Liberty at SS, TT and FF, the final and
the synthesized netlist, one SPEF, the SDC of both modes for each corner,
the scan chain list, the hold-buffer report and the clock reports. The kit
has one set of extraction rules, so one SPEF of each level serves every
corner. The hand-off SDC is generated from the constraints that sign-off
reads, with each port budget resolved to a plain ``set_input_delay`` or
``set_output_delay`` and its reference pin at that corner, so that it reads
on any SDC timer with the netlist, SPEF and Liberty alone
(*Hand-off views*, section Committed views, says how it is checked). The LEF, Liberty,
SDC and reports are committed in ``handoff/`` with the checksums of the rest.
The top's GDS has the partitions merged in. The deskew macro
``fakeregfile_32x46`` has no layout in the PDK and stays an empty cell, so you
must merge its layout from your own memory source.
