Pirongia-RT specification
=========================

Design
------

Pirongia-RT is one direction of the forwarding datapath of a x16 PCIe 5.0 and
CXL 2.0 retimer in ASAP7. Sixteen receive lanes enter on the west edge, each on
the recovered clock of its PHY lane. Four hardened lane partitions align the
128b/130b blocks, descramble them, detect ordered sets, check sync headers and
SKP ordered sets, and move every word into the 1.125 GHz core clock through an
elastic buffer. The top level deskews the lanes in sixteen SRAM macros, adds or
removes SKP words on all lanes together to match the transmit rate, scrambles
the words again and hands them to the TX PHY on the east edge. A configuration
engine serves register requests that arrive in-band on a 32-bit stream from the
management controller. The 576-bit lane bus of the reverse-direction block
passes through from east to west in two register stages.

The block sees only 128b/130b traffic, one 32-bit word per lane per RXCLK
cycle. 8b/10b rates bypass it. The die carries two of these blocks, one per
direction.

The ports, registers and packet formats are given in the interface
description.

.. table:: Main parameters

   =======================  =====  ====================================================
   Name                     Value  Meaning
   =======================  =====  ====================================================
   ``LANES``                16     lanes 4q to 4q+3 are in partition ``u_quad_q``
   ``EB_DEPTH``             24     elastic buffer entries, any even value from 12 to 24
   ``DESKEW_DEPTH``         32     deskew RAM entries per lane (``fakeregfile_32x46``)
   ``STAGING_DEPTH``        12     TX staging entries per lane, TX register not counted
   ``SET_POINT``            2      rate-match set point, lowest staging fill at nominal rates
   ``WATCHDOG_CYCLES``      8      CORECLK cycles without a write-pointer change
   ``QUAD_SCAN_CHAINS``     28     scan chains of one partition
   ``TOP_SCAN_CHAINS``      52     scan chains of the top's own logic
   =======================  =====  ====================================================

``EB_DEPTH`` is a parameter of ``lane_quad``. It was set after the first
synthesis to bring the partition nearest its planned size of 24,000 cells.
A quick synthesis of the partition alone gave 10,229 cells at depth 16 and
13,017 at depth 24 (run R01), so 24 is the nearest accepted depth (section
Figures from synthesis). Throughput does not depend on it.

Levels and floorplan
--------------------

.. table:: Levels

   =========  ===============  ============================  ==================================
   Level      Module           Instances                     Planned size
   =========  ===============  ============================  ==================================
   Partition  ``lane_quad``    ``u_quad_0`` to ``u_quad_3``  24,000 cells
   Top        ``retimer_top``  one                           18,000 cells of its own, 16 macros
   =========  ===============  ============================  ==================================

The TX staging alone was estimated at about 6,700 flops (7,680 in run R01),
so the top can come out nearer 25,000 cells. The top instantiates the partition with no parameter override.
Lanes 4q+i of partitions 0 and 2 and of partitions 1 and 3 share scrambler
seeds, so each partition has a static input ``seed_select`` that the top ties to
0 for partitions 0 and 2 and to 1 for partitions 1 and 3.

The first floorplan estimate was a die about 135 um wide and 280 um tall. The
die is built 149.796 um wide and 274.32 um tall (section Die outline at RTL
freeze). From west to east it has five columns, given here at their built
widths (run R31). A 1.08 um core margin lies outside the outer two.

.. table:: Floorplan columns

   ====================  ========  ========================================================
   Column                Width     Contents
   ====================  ========  ========================================================
   West strip            4.05 um   top port buffers of the RX lanes and resets, the 16
                                   receive clock muxes, second pass-through stage by its
                                   output pins and its output buffers
   Partition column      86.24 um  ``u_quad_0`` (south) to ``u_quad_3``, each 84.08 um by
                                   60.48 um in R0 with a 1.08 um halo, plain 9.98 um
                                   channels between them, with no rows
   Write and read strip  5.51 um   deskew write pointers, read data registers, the CORECLK
                                   spine
   Macro column          8.24 um   the 16 deskew macros (6.08 um by 16.8 um) in lane order,
                                   lane 0 south, R0, with a 1.08 um halo
   East strip            43.58 um  ``skp_regen``, scramblers, ``tx_staging``, TX registers,
                                   first pass-through stage, ``deskew_control`` at
                                   mid-height, ``config_engine`` at the north end
   ====================  ========  ========================================================

Every top port has a buffer in the top's own netlist, so no top port meets a
partition pin directly. The partitions face their RX pins west and their lane
outputs east. The macro pins are all on the west edge in M4, and R0 turns them
towards the partitions. Four macros stacked are 67.2 um tall and do not fit
beside one 60.48 um partition, so the macros are placed on a uniform pitch of
17.01 um over the full height. Each lane's ``lane_data_j`` then jogs at most
7 um between its partition pin and its macro.

The pass-through bus runs from its first stage at the east edge through the
channels on M2, M4 and M6, 192 bits a channel, to the west strip. Its pins
stand in bit order round each channel mouth, within 13 um at the east edge
and within 20 um at the west edge, and each second-stage flop is placed level
with its pin, so the bus leaves each channel straight into its second stage. The
read data (736 bits) and the pass-through cross the macro column on M6 only,
because the macros block M1 to M4. This crossing is the congestion point of the
design, and you should read the congestion map at the channel mouths after
global routing.

.. table:: Layers

   ========  ===================================================================
   Layers    Use
   ========  ===================================================================
   M1, M2    standard-cell rails
   M1 to M6  partition signals, M5 and M6 partition straps, partition pins on M6
   M7        top signals, vias from the partition straps to the block mesh
   M8, M9    power mesh over the whole block, supply pins on the M9 straps
   ========  ===================================================================

The CORECLK tree is driven from a spine in the write and read strip, so that the
partition core-clock pins, the macros and the top flops are balanced against
each partition's own insertion delay. Each RXCLK tree stays inside its lane's
band of its partition.

Clocks and modes
----------------

.. table:: Clocks

   =======  ============  ==========  =============================================================
   Clock    Port          Period      Reaches
   =======  ============  ==========  =============================================================
   CORECLK  ``core_clk``  888.889 ps  every top flop and macro, and the core side of each partition
   RXCLKn   ``rx_clk_n``  1000 ps     lane n's receive pipeline and elastic buffer write side
   SCANCLK  ``scan_clk``  10 ns       every flop in shift mode
   =======  ============  ==========  =============================================================

The sixteen RXCLK clocks come from the PHY lane CDRs and are asynchronous to
each other and to CORECLK. Setup uncertainty is 3% of each period (27 ps,
30 ps and 300 ps) and hold uncertainty is 8 ps. The tree targets are 100 ps
skew and 600 ps insertion for CORECLK at any flop or macro, and 80 ps skew and
350 ps insertion for each RXCLK.

Each clock root has a ``clock_mux`` selected by the static pin ``scan_mode``,
and every mux stands in the top: one at the root of the CORECLK tree, which
also feeds each partition's ``core_clk``, and one for each lane ahead of the
partition's ``rx_clk_n`` pin. The partition's flops hang only on its
functional clock pins, which carry SCANCLK in shift, and it has no scan clock
pin. The partition's timing view is
written with ``scan_en`` and the chain ports free, so it carries the chain
arcs of shift against the same clock pins as the functional arcs, and the top
times the chain paths across the boundary with the latencies that the flops
really see. Register groups with an enable, such as the
elastic buffer entries, are gated by ``clock_gate``, the kit's integrated clock
gate with its test enable on ``scan_en``.

.. table:: Modes

   =====  =============  ===========  =============================
   Mode   ``scan_mode``  ``scan_en``  Clocks
   =====  =============  ===========  =============================
   func   0              0            CORECLK and RXCLK0 to RXCLK15
   shift  1              1            SCANCLK on every flop
   =====  =============  ===========  =============================

Signals cross between clocks only through ``sync_cell``, a two-flop
synchronizer. The crossings are the elastic buffer's Gray pointers, its overflow
toggle, each lane's reset-done flag, and ``core_rst_n``.

Lane word
---------

Every word written into an elastic buffer and a deskew RAM has 46 bits.

.. table:: Lane word

   =======  ===============  ===========================================================
   Bits     Field            Meaning
   =======  ===============  ===========================================================
   [31:0]   ``data``         symbol 0 (first on the wire) in [7:0], symbol 3 in [31:24],
                             descrambled where the scrambling rules apply
   [33:32]  ``sync``         received sync header, meaningful on a block start word
   [34]     ``block_start``  first word of a 130-bit block
   [35]     ``os_skp``       word of a SKP ordered set
   [36]     ``os_eieos``     word of an EIEOS
   [37]     ``os_eios``      word of an EIOS
   [38]     ``os_sds``       word of an SDS ordered set
   [39]     ``os_ts1``       word of a TS1 ordered set
   [40]     ``os_ts2``       word of a TS2 ordered set
   [41]     ``skp_end``      symbol 0 is SKP_END (8'hE1) or SKP_END_CTL (8'h78), the last
                             word of a SKP set
   [42]     ``sync_err``     invalid sync header (2'b00 or 2'b11) at a block start
   [43]     ``skp_err``      SKP check failed on this word
   [44]     ``lock``         block lock was held when the word was processed
   [45]     ``lock_lost``    block lock was lost at this word
   =======  ===============  ===========================================================

A data block starts with sync 2'b10 and has all ``os_*`` bits 0. An FTS, and
an ordered set (sync 2'b01) whose first symbol is not a known type, also have
all ``os_*`` bits 0 and are 4 words long.

Receive lane
------------

Each lane has three RXCLK stages in its partition. The input register
``rx_input`` captures ``rx_data_n``, ``rx_sync_n`` and ``rx_valid_n``, and the
forwarding latency is counted from it. The block aligner, descrambler and
ordered-set detector share the next stage and write the 46-bit word into a
stage register. The stage register is written into the elastic buffer on the
following edge, two RXCLK edges after capture. A cycle with ``rx_valid_n`` low
changes no state and writes nothing.

Block alignment
~~~~~~~~~~~~~~~

Words arrive symbol-aligned, and ``rx_sync_n`` is meaningful only with the
first word of a block. The lanes run at 32.0 GT/s, where an EIEOS is the words
32'h00000000, 32'hFFFFFFFF, 32'h00000000 and 32'hFFFFFFFF (symbols 0 to 3 00h,
4 to 7 FFh, 8 to 11 00h, 12 to 15 FFh), and an EIEOS sequence is two of them
back to back. While unlocked, the aligner looks for an EIEOS. A valid word
32'h00000000 with sync 2'b01, whose previous valid word was not 32'hFFFFFFFF,
is a block start, and block lock is acquired on it (its ``lock`` tag is 1).
Words before it are written raw, with ``lock`` 0 and no ordered-set tags.
A scrambled word can be all zeros too, so the next three valid words must be
32'hFFFFFFFF, 32'h00000000 and 32'hFFFFFFFF. The first that is not loses block
lock (table Checks while locked), and the search goes on from the word after
it.

While locked, a block is 4 words long, except a SKP ordered set. A SKP set
starts with sync 2'b01 and symbol 0 equal to 8'hAA, and ends with the word
whose symbol 0 is SKP_END (8'hE1), which ends a standard SKP ordered set, or
SKP_END_CTL (8'h78), which ends a Control SKP ordered set. That word carries
``skp_end``. A SKP set is
2 to 6 words long (8 to 24 symbols). The ordered-set type comes from symbol 0
of the first word and is tagged on every word of the block.

.. table:: Ordered-set types

   ========  =====  ============
   Symbol 0  Type   Tag
   ========  =====  ============
   8'hAA     SKP    ``os_skp``
   8'h00     EIEOS  ``os_eieos``
   8'h66     EIOS   ``os_eios``
   8'hE1     SDS    ``os_sds``
   8'h1E     TS1    ``os_ts1``
   8'h2D     TS2    ``os_ts2``
   8'h55     FTS    none
   ========  =====  ============

.. table:: Checks while locked

   ==============================================  ================  ===============================
   Condition                                       Tags on the word  Block lock
   ==============================================  ================  ===============================
   block start with sync 2'b00 or 2'b11            ``sync_err``,     lost, the EIEOS search restarts
                                                   ``lock_lost``
   word 2, 3 or 4 of the EIEOS that acquired lock  ``lock_lost``     lost, the EIEOS search restarts
   not 32'hFFFFFFFF, 32'h00000000, 32'hFFFFFFFF
   SKP word before the last one not 32'hAAAAAAAA   ``skp_err``       kept
   sixth word of a SKP set not SKP_END or          ``skp_err``,      lost, the EIEOS search restarts
   SKP_END_CTL                                     ``lock_lost``
   ==============================================  ================  ===============================

The word at which lock is lost carries ``lock`` 0 and no ordered-set tag. A
sync-error word keeps ``block_start``, and its data is not descrambled.

The first word of a SKP set is checked like the others. The per-lane counters
count words read on the core side that carry ``sync_err``, ``skp_err`` and
``lock_lost``.

Scrambling
~~~~~~~~~~

The descrambler and the top's scrambler use the scrambler of PCI Express at
8.0 GT/s and above, the LFSR G(X) = X^23 + X^21 + X^16 + X^8 + X^5 + X^2 + 1
in the form of its scrambler figure, with state s[22:0]. Word bit 0 goes first
and bit 31 last. For each bit the key is s[22] and the output bit is the input
bit XOR the key. The state then shifts up by one: s[0] takes s[22], s[2], s[5],
s[8], s[16] and s[21] each take their lower neighbour XOR s[22], and every
other bit takes its lower neighbour. A word that advances the LFSR makes 32
such steps, and a word that holds it makes none. The seeds below are values of
this state; from lane 0's seed the first 32 key bits, bit 0 first, are
32'h9894BD6C.

.. table:: Seeds by lane mod 8

   ====  ==========  ====  ==========
   Lane  Seed        Lane  Seed
   ====  ==========  ====  ==========
   0     23'h1DBFBC  4     23'h010F12
   1     23'h0607BB  5     23'h19CFC9
   2     23'h1EC760  6     23'h0277CE
   3     23'h18C0DB  7     23'h1BB807
   ====  ==========  ====  ==========

Lane i of a partition uses seed index 4 x ``seed_select`` + i.

.. table:: Scrambling rules

   =========================================  ==============================  ======================================
   Symbols                                    Scrambled                       LFSR
   =========================================  ==============================  ======================================
   data block (sync 2'b10), every symbol      yes                             advances
   SKP set, every symbol                      no                              holds
   EIEOS, every symbol                        no                              advances, set to the seed after word 4
   EIOS, SDS or FTS, every symbol             no                              advances
   TS1, TS2 or unknown type, symbol 0         no                              advances
   the same, symbols 1 to 13                  yes                             advances
   TS1 or TS2, symbols 14 and 15              no if a DC-balance symbol,      advances
                                              else yes
   unknown type, symbols 14 and 15            yes                             advances
   any word while unlocked                    no (raw)                        set to the seed
   =========================================  ==============================  ======================================

The DC-balance symbols are 8'h20 and 8'hDF in a TS1 and 8'h08 and 8'hF7 in a
TS2. The descrambler takes symbol 14 or 15 as one when its received value is
one of these, and the top's scrambler when its descrambled value is, so that a
DC-balance symbol passes both unscrambled and every other symbol is
descrambled and scrambled again with the same key. The type of an FTS comes
from symbol 0 of its first word, as the tagged types' does.

Block lock is acquired on an EIEOS, so the first word after it uses the seed.
The top's scrambler applies the same table to the descrambled words, using
their tags. With no SKP word added or removed, the TX stream therefore equals
the RX stream bit for bit. An added or removed SKP word does not move the LFSR.

Elastic buffer
--------------

Each lane's elastic buffer has ``EB_DEPTH`` entries of 46 bits. Each entry is a
register group behind its own clock gate, enabled by a write to that entry. The
write side runs on RXCLKn and the read side on CORECLK, both in the partition.

The pointers step through a wrap-safe Gray sequence. With
W = clog2(2 x ``EB_DEPTH``), the index runs from 2^(W-1) - ``EB_DEPTH`` to
2^(W-1) + ``EB_DEPTH`` - 1 and then wraps to its start. The pointer is the
reflected Gray code of the index, held in a register, so that only one bit
changes at each step and at the wrap. The two ends of the range add up to
2^W - 1, and their reflected Gray codes differ only in the top bit. The entry
address is (index - start) mod ``EB_DEPTH``, and the occupancy is
(write index - read index) mod 2 x ``EB_DEPTH``.

.. table:: Pointer sequences

   =====  =  ===========  =====================================================
   Depth  W  Index range  Codes at the wrap
   =====  =  ===========  =====================================================
   12     5  4 to 27      ... 26 = 10111, 27 = 10110, then 4 = 00110, 5 = 00111
   16     5  0 to 31      ... 30 = 10001, 31 = 10000, then 0 = 00000, 1 = 00001
   24     6  8 to 55      ... 54 = 101101, 55 = 101100, then 8 = 001100,
                          9 = 001101
   =====  =  ===========  =====================================================

For comparison, a plain index from 0 to 23 would wrap from the code 11100 to
00000, and a synchronizer sampling that step could see any of eight codes.

Each pointer crosses to the other side through a ``sync_cell``. The write side
compares its write pointer with the synchronized read pointer. When the
occupancy equals ``EB_DEPTH`` the buffer is full, the word is dropped, and the
overflow toggle changes. The core side turns a change of the synchronized
toggle into a one-cycle ``lane_overflow_j`` pulse, counts it, and deskew lock
drops. From the pulse on, the read side discards what the buffer holds: it
makes no read and its read pointer follows the synchronized write pointer
until 12 CORECLK cycles after the pulse, as after a down state. No word written before a dropped one
therefore reaches the top after the drop of deskew lock, and the link realigns
on an EIEOS after which every word of the lane is present.

The core side loads an entry into the read register (``lane_data_j`` and
``lane_valid_j``) when the occupancy is above zero, the lane is not down,
``lane_hold_j`` is low and the core side is not in reset. The read register
drives the deskew RAM write pins directly.

While the lane is down or the core side is in reset, the read side makes no
read and its read pointer follows the synchronized write pointer, so the buffer
is empty and arriving words are discarded. The read side keeps following for
12 CORECLK cycles after the reset or the down state ends, and makes no
overflow pulse while it follows. The first step of a following read pointer can
change several Gray bits at once, and the write side can then see a mixed code
as a false full for one RXCLK cycle. Its overflow toggle reaches the core side
within about 9 CORECLK cycles, inside the 12 cycles in which it is ignored.

A lane reset sets the write pointer to the start code one RXCLK edge after the
reset asserts, so that the core side sees the lane down no later than it sees
the pointer jump. After the reset the write side writes again only when the
core side has followed the reset pointer, acknowledged it through a
``sync_cell`` and let go, and the synchronized read pointer equals the write
pointer. Words that arrive before then are discarded without an overflow.

Lane status
-----------

Each lane has a core-side status ``lane_down_j`` that does not depend on words
arriving. The lane is down while any of these holds:

* its reset-done flag, synchronized to CORECLK, shows the lane in reset,
* its restart state is set, from a lane reset until the lane's first write,
* its watchdog has fired, after 8 consecutive CORECLK cycles in which
  ``link_active`` is 1 and the lane's synchronized write pointer does not
  change. A watchdog down clears at the next change of the pointer.

While a lane is down, no word is read from it, and its block-lock status reads
0.

After a lane reset the lane is down from the reset until its first write after
the reset-done flag rises, whatever ``link_active`` does, so a restart shows one
down interval. The first write is the first change of the synchronized write
pointer after the reset's own follow has ended, that is, after the core reset,
the reset-done flag seen low and the cycle after them. The jump of the write
pointer to its start code at the reset therefore never ends the down state.
``lane_down_j`` falls within 2 CORECLK cycles of that change.

The restart state is a flop of its own in each lane's ``lane_down`` unit
(``restart_down_reg``). The synchronized lane reset sets it, the first write
clears it, and nothing else changes it. Like a watchdog down, it drives only
``lane_down_j`` and the read side's follow. The acknowledgement to the write
side is taken from the reset-done flag alone and ends one cycle after the core
side sees the flag rise. An acknowledgement held until the first write would
keep the write side from ever writing.

A core reset leaves the restart state as it is, because a reset value of either
kind fails for a lane reset that ends shortly before a core reset. If the core
reset cleared the state, the lane would read up with no word from the core
release to its first write, which on an idle link can last indefinitely. If the
core reset set it, every core reset would leave all lanes of an idle link down.
A lane that has not written since its lane reset therefore stays down through a
core reset until its first write, and after a core reset with no lane reset the
state keeps the value it had.

Every lane reset is asserted at power-up while CORECLK runs (section Resets),
so the restart state is 1 after power-up, and each lane reads down until its
first write. The state has no other reset. A lane whose reset was never
asserted would hold an unknown state until its first write.

``link_active`` tells each partition that some lane of the link is moving. Each
partition drives ``quad_active``, a registered OR over its four lanes of
"synchronized write pointer changed this cycle", and the top returns the OR of
the four to every partition as ``link_active``. A whole partition whose clocks
stop is therefore still seen as down. The top holds ``link_active`` at 0 while
its own logic is in reset, so after a core reset the watchdog first counts at
the 6th CORECLK edge after ``core_rst_n`` rises, one edge after the partition
core side leaves reset.

``lane_down_j`` and ``lane_overflow_j`` are registered partition outputs. The
per-lane error counters and the register slice ``quad_registers`` sit on the
partition's core side. Error flags travel with the words, so the counters need
no crossing of their own.

Note that when the link enters electrical idle with skew between lanes, the
earliest lanes stop up to 28 ns before the last, and the watchdog marks them
down until the next word. Deskew lock drops at that point, which it would do at
the idle entry in any case.

Deskew
------

The top writes each lane's words into its deskew RAM and reads all lanes
together. ``deskew_ram`` wraps ``fakeregfile_32x46`` with both clock pins on
the CORECLK tree and the write mask tied to all ones. The pipeline edges are
counted from the partition read register edge E0.

.. table:: Deskew and transmit pipeline

   ====  =======================================================================================
   Edge  Action
   ====  =======================================================================================
   E0    ``lane_data_j`` and ``lane_valid_j`` leave the partition read register
   E1    RAM written at write pointer ``wp_j``, ``wp_j`` increments, marker search sees the tags
   E2    band registers hold the issue and the read addresses, ``rp_j`` increments
   E3    RAM samples the read address (data valid 218 ps later)
   E4    read data register, 46 bits and valid per lane
   E5    SKP regeneration and scrambling register (32 data bits, 2 sync bits, valid)
   E6    staging write, or the TX register when staging is empty and the TX register is free
   ====  =======================================================================================

The issue decision is made in the cycle after E1 from the occupancy
``wp_j - rp_j`` of 6-bit pointers. ``deskew_control`` registers its decision
once for each partition band before use, because the control spans 280 um.

``lane_hold_j`` is asserted, registered, when a lane's RAM occupancy is at least
``DESKEW_DEPTH`` - 4 (28). The partition registers it and stops reading that
lane's elastic buffer.

While unlocked, each ``rp_j`` follows ``wp_j`` and nothing is issued. Each lane
records the RAM address of its first word written with ``block_start``,
``os_eieos`` and ``lock`` since the search began whose previous word written on
that lane also carried ``os_eieos``: the second EIEOS of a sequence, which each
lane tells by itself. A lane whose first EIEOS of a sequence was not written
(discarded after a reset or a down state, or arriving before block lock) takes
no marker in that sequence, so no two lanes take different EIEOS of one
sequence, and transmission starts with the second EIEOS of a sequence. A
lane also takes no marker while it does not know the gap phases of its
writes against the readies (section Rate-match set point), which it learns
within about 90 CORECLK cycles of a reset, a lock drop or a stall of its
writes. A sequence that comes sooner is passed over, and the link aligns on
the next one. When all 16 lanes have such a marker, ``rp_j`` is set to the marker address and
deskew lock is set. If any lane writes 30 words after its marker before all
lanes have one, the search restarts. An overflow pulse from any lane also
restarts the search, because that lane's marker may lie before the dropped
word. Only an EIEOS serves as a marker, because the top's scrambler is in step
with the descrambler only after an EIEOS.

While locked, the read data register is checked on every issued word. The
``block_start``, ``os_skp``, ``os_eieos`` and ``os_sds`` tags must be equal on
all 16 lanes, and ``lock`` must be 1 on all lanes.

Deskew lock drops on any of these events:

* a tag mismatch between lanes at the read data register,
* a word read with ``lock`` 0,
* any ``lane_down_j`` or ``lane_overflow_j``,
* a write into a full deskew RAM,
* a TX underrun.

On a drop, the read pipeline is discarded, staging and the TX registers are
flushed, ``tx_valid_n`` goes low on every lane and the search restarts.
``LOCK_DROPS`` counts each drop. The elastic buffers keep draining during the
search, so a stopped lane cannot hold the other fifteen.

Flow control
------------

Receive lanes cannot be stalled. When locked, ``deskew_control`` issues a read
on all 16 lanes together when every lane has an occupancy above zero and the
room is above zero. The room is the smallest free space of the 16 staging
FIFOs less the words already in the read pipeline (band register, RAM read,
read data register, SKP skid register and the SKP and scrambling register).
Because the room is taken after ``skp_regen``, an added or removed SKP word
keeps the count true. While locked, room plus words in flight plus the
occupancy of the fullest staging FIFO equals ``STAGING_DEPTH`` in every cycle,
and an RTL assertion checks this.

When staging is full the deskew RAMs fill, and when a lane's RAM reaches the
hold level its elastic buffer holds the further words.

Skew beyond the RAM
~~~~~~~~~~~~~~~~~~~

The RAM is sized for 28 words of skew. A lane that writes 30 words after its
marker before the last lane has one restarts the search, at every EIEOS, so a
link whose skew exceeds about 30 words never aligns. ``tx_valid_n`` then stays
low on every lane, ``LINK_STATUS`` reads deskew lock 0, ``LOCK_DROPS`` does not
count, and the elastic buffers keep draining without an overflow. The link
aligns when no lane has written 30 words after its marker by the time the last
lane writes its own, so up to 29 words of skew align, with the early lanes held
at the hold level and the excess waiting in their elastic buffers. A write into a full RAM drops lock, so
an overwritten word is never sent. The testbench (runs ``skew_over`` at 29 and
34 words) never saw a RAM above 31 words while locked, so this drop has not
been observed.

Rate matching
-------------

The rate-match fill is the smallest word count of the 16 staging FIFOs, TX
register not counted. ``skp_regen`` keeps the lowest fill since its last
decision and decides at each SKP set, on all lanes together. It sits in the
same stage as the scramblers.

.. table:: SKP decisions

   ==============  ===============================  ============================================================
   Action          Lowest fill since last decision  Condition on the SKP set and what happens
   ==============  ===============================  ============================================================
   remove          at least ``SET_POINT`` + 3 (5)   the set has a second 32'hAAAAAAAA word (12 symbols or more),
                                                    and that word is dropped on every lane, leaving a bubble
   add             at most ``SET_POINT`` - 1 (1)    the set has at most 4 32'hAAAAAAAA words (20 symbols or
                                                    fewer) when SKP_END arrives. A 32'hAAAAAAAA word is sent
                                                    first and SKP_END is held one cycle in the skid register,
                                                    which drains at the next bubble.
   none otherwise                                   the set passes unchanged
   ==============  ===============================  ============================================================

A set that cannot take the change waits for the next set. Every forwarded SKP
set therefore stays between 8 and 24 symbols. Every decision, including none,
resets the lowest fill to the present fill. ``SKP_ADDED`` and ``SKP_REMOVED``
count each change when it is decided, also in a set that a lock drop then
flushes.

Staging still fills from the read pipeline for a few cycles after the first
transfer, and the fill reaches ``skp_regen`` two registers after the staging
counts. The lowest fill is therefore tracked, and a change allowed, only from
the sixteenth cycle after ``tx_enable`` is set. The same holds after each
removal, whose bubble leaves staging one word short until the room count has
refilled it. With every clock at its nominal rate no SKP word is added or
removed, and the latency bound is measured under exactly that condition.

Transmit
--------

The scramblers apply the scrambling rules to the descrambled words. Each
``tx_staging`` holds 12 words and drives its lane's TX register. ``tx_data_n``
and ``tx_sync_n`` come from the TX register. ``tx_sync_n`` carries the header
with the first word of each block and 2'b00 with every other word, so that the
PHY can frame blocks of any length, SKP sets of 8 to 24 symbols included.

``tx_valid_n`` is the TX register's valid bit gated by the lane's run flag.
Each ``tx_staging`` counts the ready slots of its lane since deskew lock, the
slot of the first transfer being slot 1, and starts its lane so that the first
transfer takes slot ``start_slot``. ``deskew_control`` sets ``start_slot``
five cycles after lock to ``SET_POINT`` + 2 less the start floor (section
Rate-match set point), which makes the lowest staging fill at nominal rates
``SET_POINT``. The run flag is cleared by a lock drop or a core reset.
``tx_enable`` is common to all lanes and follows lane 8, whose readies
``deskew_control`` counts too. It is set once that count has reached
``start_slot`` and cleared with the run flags. A word moves on an edge with
``tx_valid_n`` and ``tx_ready_n`` both high. The TX PHY lanes
share one clock, so their readies are expected to be equal. Unequal readies are
absorbed up to the staging depth, and ``READY_SKEW`` counts the cycles in which
they differ. An underrun is a cycle with the lane's run flag set, a ready high
and an empty TX register on that lane. It is counted in ``TX_UNDERRUNS`` and drops
deskew lock. Each lane can send up to 2 more words after an underrun, and
``tx_valid_n`` is low after the second edge that follows it.

Configuration and pass-through
------------------------------

``config_engine`` takes request packets on the ``cfg_in_`` stream, serves one
request at a time over the register bus (``reg_``) to the top registers and to
the four partitions, and returns a response packet on the ``cfg_out_`` stream.
It waits for ``reg_ack`` instead of counting cycles, and takes an acknowledge
only while it is waiting for one.

``pass_through`` has two register stages from ``pt_in`` to ``pt_out``, the
first in the east strip and the second in the west strip. It has no reset, no
logic and no clock gate, so ``pt_out`` follows ``pt_in`` two CORECLK cycles
later, through core resets too.

Resets
------

Each clock domain has its own reset. Scan flops have no asynchronous reset, so
every flop outside the synchronizers uses a synchronous reset. In shift mode
the reset synchronizers are held out of reset.

At power-up you must assert every reset, the core reset and all 16 lane
resets, and hold them until CORECLK and the lane clocks run, with
``scan_mode`` at 0. The receive logic and the restart state of a lane are reset
only by its lane reset.

Lane reset
~~~~~~~~~~

``rx_rst_n_n`` clears lane n's ``reset_sync`` at once. Its second stage
releases two RXCLK edges after the pin rises and is the synchronous reset of
the lane's receive logic. A third stage, the reset-done flag, releases one edge
later and is what the core side sees. With RXCLK stopped, a pulse on the pin is
held in the cleared stages and acts when the clock returns.

CORECLK runs through every lane reset. It is the chip PLL's clock, and a lane
reset never stops it, so the core side always sees the reset-done flag fall and
sets the lane's restart state.

A lane reset alone does the following:

* Lane n's receive logic is reset, its block lock is lost, and its write
  pointer is set to the start code.
* The core side sees the lane down within 3 CORECLK cycles of the reset-done
  flag falling. It makes no read, its read pointer follows the write pointer,
  and the lane's block lock reads 0.
* Deskew lock drops, staging is flushed and ``tx_valid_n`` goes low on every
  lane.
* Every counter keeps its value, the lane's own included, and no other lane's
  counter changes.
* After the pin rises, the lane stays down until its first write (section Lane
  status). The write side discards words until the core side has let go, and
  the read side then discards the first write and the words written up to 13
  CORECLK cycles after it, because it keeps following for 12 cycles after the
  down state ends. When words arrive in every RXCLK cycle but the gearbox gap,
  every word that the input register captures more than 21 RXCLK cycles after
  the pin rises is kept.
* The lane searches for an EIEOS from the release, and the link realigns on the
  next EIEOS sequence that every lane forwards and that comes once the lane
  knows its gap phases, about 90 CORECLK cycles after its first kept word
  (section Rate-match set point). An EIEOS among the discarded words is
  lost, so the link then realigns one EIEOS later.

This bound follows from the handshake at the release. The table counts RXCLK
edges after the pin rises, at the worst phase of CORECLK.

.. table:: Words discarded after a lane reset

   ==========  ===================================================================
   RXCLK edge  Step
   ==========  ===================================================================
   3           reset-done flag rises, third ``reset_sync`` stage
   before 7    acknowledgement falls, 4 CORECLK cycles (3.6 ns) after the flag:
               the core side's ``sync_cell`` (at most 2), the end of the follow
               (1) and the acknowledgement register (1)
   8           write side's ``sync_cell`` shows the acknowledgement low
   9           write side sets its ready register
   11          first write, at the next edge, or one later when the gearbox gap
               falls there
   20          last word that the read side discards captured by the input
               register
   22          that word written, 11 edges after the first write
   ==========  ===================================================================

The first write takes at most 2 CORECLK cycles to cross to the core side, the
restart state clears on the next edge, and the follow ends 12 edges after that.
At its last edge the read pointer takes the synchronized write pointer, which
lags the writes by 2 cycles. The words written up to 2 + 1 + 12 - 2 = 13
CORECLK cycles (11.6 ns) after the first write are therefore discarded, which
are the first write and the 11 words after it.

The pin can rise just before an RXCLK edge that the first stage then misses,
so the count can start one edge later, only a fraction of a cycle after the
rise. A ``sync_cell`` that goes metastable on a change takes one more edge only
when the change came just before its first edge, so it adds no more than that
fraction either. The last discarded word is therefore captured at most a
fraction over 20 RXCLK cycles after the pin rises, and the 21st cycle is
margin. After a pulse while RXCLK is stopped, count from the clock's return
instead of the rise.

The minimum low time of ``rx_rst_n_n`` is 4 RXCLK cycles with RXCLK running.
The reset must reach both sides of the elastic buffer and complete the
acknowledgement between them. The reset-done flag stays low for the low time L
plus 2 to 3 RXCLK cycles, at least L + 2 ns. The core side needs up to 3 CORECLK
cycles (2.7 ns, one of them for metastability) to see it. Its acknowledgement
then stays high about as long as the flag is seen low, and the write side needs
up to 3 RXCLK cycles (3 ns) to sample it. L + 2 ns must therefore exceed 3 ns,
so 1 RXCLK cycle is needed. 4 are specified, which gives the core side at least
6 ns. With RXCLK stopped, the flag stays low until 3 edges after the clock
returns, so any pulse is long enough.

Core reset
~~~~~~~~~~

``core_rst_n`` passes through a ``sync_cell`` for both assertion and release.
The port handshake registers (``cfg_in_ready``, ``cfg_out_valid`` and every TX
register's valid bit) are cleared on the edge after the synchronizer shows the
reset. The rest of the top's logic is reset one edge later, and the
partitions, which register ``core_rst_n`` at their input, one edge after the
top. On release the logic leaves reset first and the ports open one edge later.
No port therefore accepts a transfer while the logic behind it is in reset. The
edges at which each port closes and opens are given in the interface
description, section Resets.

A core reset alone does the following:

* ``cfg_in_ready``, ``cfg_out_valid`` and every ``tx_valid_n`` go low. A packet
  in progress is lost and no response is sent for it.
* Deskew lock, staging, the TX registers, every counter, ``SCRATCH`` and the
  configuration engine return to their reset state.
* Every read side of the elastic buffers follows its write pointer, so it is
  empty, and each lane's block lock reads 0 until the next word is read.
* The receive lanes keep running, keep block lock and stay in step with their
  descramblers. Words that arrive during the reset are discarded, and so are
  those that arrive in the 12 cycles of follow after the partition core side
  leaves reset. Every word that the input register captures more than 16
  CORECLK cycles after ``core_rst_n`` rises is kept.
* The pass-through keeps running.
* After release the link realigns on the next EIEOS sequence on all lanes
  that arrives after that follow and once the lanes know their gap phases,
  about 90 CORECLK cycles after their first kept words (section Rate-match
  set point).

The minimum low time of ``core_rst_n`` is 4 CORECLK cycles with CORECLK
running. Every register has a synchronous reset, so one edge in reset clears
it, and each later level delays the reset without shortening it. The
synchronizer can lose one edge at the fall and one at the rise to
metastability, so the pin must be low for 3 CORECLK periods to give one clean
edge at every level. 4 are specified, one for margin. The receive clocks need
not run.

Scan
----

Scan flops are swapped in after the floorplan and stitched by location after
the first global placement. A chain holds at most 250 flops, stays inside its
level and one clock domain, so it needs no lockup latch. A partition has 28
chains and the top 52 of its own. The longest chain has 210 flops in a
partition and 230 at the top (run R10). The partition chains reach the top's
scan ports through one top buffer at each port, with repeaters on the long
runs, and no other logic.

In shift ``scan_en`` holds every scan flop on its SI pin, so its functional D
pin is never sampled. The kit's scan flop still carries a D hold check that is
not conditioned on SE, and the shift constraints of both levels therefore
carry a hold false path to the D pins of the scan flops, in that mode alone.
The scan shift simulation of each routed level asserts that SE is 1 on every
scan flop at every shift edge. Sign-off's exceptions check takes this
exception as no blanket. Setup into the D pins and hold into the SI pins stay
timed in shift.

Latency
-------

The forwarding latency runs from the edge at which the lane input register
captures a word to the edge at which the word is loaded into the TX register.
The budget below assumes no skew absorbed and no SKP word added, and is counted
in CORECLK cycles.

.. table:: Latency budget

   ================================================================  ======
   Step                                                              Cycles
   ================================================================  ======
   input register to elastic buffer write, 2 RXCLK cycles            2.25
   write pointer synchronizer at the worst phase, and read decision  3
   partition read register (E0)                                      1
   deskew RAM write (E1)                                             1
   issue and band register (E2)                                      1
   RAM read and read data register (E3, E4)                          2
   SKP regeneration and scrambling (E5)                              1
   TX register (E6)                                                  1
   set point, 2 words waiting at 0.889 words a cycle                 2.25
   TX ready gap, 1 cycle in 9                                        1
   Total                                                             15.5
   ================================================================  ======

The bound is 18 CORECLK cycles (16.0 ns), which leaves 2.5 cycles for the
staging fill above its lowest value, for a lane whose words wait one word
longer in its deskew RAM than those of the latest lane, and for any stage that
timing closure adds. The staging fill at nominal rates moves within two words
above its lowest value as the crossing, the 8-of-9 ready pattern and the two
gearbox gaps pass each other, and the start fixes the lowest value at
``SET_POINT`` (section Rate-match set point). The synchronizer term is taken
at its worst.

The testbench measures the worst word at zero skew over random crossing
phases and TX ready patterns, after the first alignment (run ``workload``)
and after each of 24 alignments (run ``rate_nominal``), at chosen phases of
the crossing, the ready pattern and both gearbox gaps after each of 9
alignments (run ``rate_phases``), and with the gearbox gaps at independent
phases on the lanes (run ``rate_skew_nominal``).

Throughput
----------

Every valid 32-bit word on all 16 lanes is forwarded at the full 1.0 GHz lane
rate with no stall, which is 16,000 words per microsecond. The core side can
move one word per lane per CORECLK cycle, 12.5% above the lane rate. The TX PHY
takes one word per lane per TX PHY cycle, which is 8 of 9 CORECLK cycles. The
sustained workload must measure at least 15,900 words per microsecond.

Sizes and margins
-----------------

Floorplan
~~~~~~~~~

A partition of 24,000 cells at a first-estimate average of 0.13 um² a cell
needs about 3,130 um². At 58% that is 5,390 um², which is 87 um by 62 um. Four
partitions and three 10 um channels are 278 um tall, so the die is about 280 um
tall.

The strips are sized at 52% over their 278 um height, where each micrometre of
width holds about 145 um² of cells. The flop area is 0.29 um² (a 1.08 um by
0.27 um flop).

.. table:: Strip widths

   ==============  ================================================  =========  =====
   Strip           Main contents                                     Cell area  Width
   ==============  ================================================  =========  =====
   West            2nd pass-through stage (576 flops), about 1,150   about      3 um
                   port buffers                                      300 um²
   Write and read  about 1,900 flops (read data, SKP and scrambling  about      9 um
                   registers, LFSR states, pointers) and scramblers  1,300 um²
   East            about 8,300 flops (staging 16 x 12 x 35, TX       about      27 um
                   registers, 1st pass-through stage, control) and   3,900 um²
                   the staging read multiplexers
   ==============  ================================================  =========  =====

The west strip has room left for hold buffers on the pass-through. The width
is 3 + 87 + 9 + 6.1 + 27 = 132 um, plus about 3 um of macro halo, so the die is
about 135 um wide. These areas are replaced by the synthesis areas of the units
(see Figures from synthesis).

TX staging
~~~~~~~~~~

The staging depth covers the entries that the room count can tie up on the
fullest lane.

.. table:: Staging depth

   ==============================================================================  =====
   Term                                                                            Words
   ==============================================================================  =====
   read pipeline counted by the room (band, RAM read, read data, skid, SKP stage)  5
   fill up to the remove threshold ``SET_POINT`` + 3                               5
   TX ready skew between lanes                                                     2
   ``STAGING_DEPTH``                                                               12
   ==============================================================================  =====

When the room reaches zero, the emptiest lane still holds at least 5 words and
its TX register one more. A freed entry is refilled 6 cycles later, during
which the TX PHY takes at most 5.3 words. The room count alone cannot leave the
transmit side without a word.

Deskew RAM
~~~~~~~~~~

At 1.0 GHz, 28 ns of skew is 28 words. ``lane_hold_j`` rises at an occupancy
of 28, and up to 4 more words still arrive (top hold register, partition input
register, partition read register, RAM write). 28 + 4 = 32 entries, one
``fakeregfile_32x46``. The marker search gives up after 30 words, which is more
than 28, so the full skew is accepted, and less than 32, so the marker entry is
never overwritten before lock.

Elastic buffer depth
~~~~~~~~~~~~~~~~~~~~

In steady state the write side counts about 7 words as present. This is the
crossing round trip: the write pointer synchronizer (up to 3 CORECLK cycles),
the read (1 CORECLK cycle) and the read pointer synchronizer (up to 3 RXCLK
cycles), about 6.6 ns at one word per nanosecond. The spare is
``EB_DEPTH`` - 7 words.

A SKP set comes every 370 to 375 blocks, about 1,520 RXCLK cycles. Rate
matching corrects at most one word per SKP set, so it follows a clock
difference of up to 1/1,520, about 650 ppm, whatever the depth. At 600 ppm the
fill drifts 0.91 words per SKP interval. The buffers ride through SKP sets that
cannot take a correction (an 8-symbol set when a word must go, a 24-symbol set
when one must be added) only with spare entries. When the TX side is the slower
one, the words collect in staging, then in the deskew RAM, then in the elastic
buffer. At full skew only the elastic buffer has spare words.

.. table:: Elastic buffer depth against tolerance

   =====  ===========  ===============================================
   Depth  Spare words  SKP sets in a row without correction at 600 ppm
   =====  ===========  ===============================================
   12     5            5
   16     9            9
   24     17           18
   =====  ===========  ===============================================

When the TX side is the faster one, no buffer helps, because staging can only
run empty. The add threshold covers one missed addition (section Rate-match
set point), and a longer run of 24-symbol sets at -600 ppm can underrun
staging, which is counted and drops deskew lock.

Rate-match set point
~~~~~~~~~~~~~~~~~~~~

.. table:: Set point

   ====================================================================  =====
   Term                                                                  Words
   ====================================================================  =====
   add threshold, the lowest fill at which a word is added               1
   drift between two SKP decisions at 600 ppm (0.91 words)               1
   ``SET_POINT``                                                         2
   ====================================================================  =====

The lowest fill is set at the start of transmission. A lane's words reach
the staging count in 8 of every 9 cycles, one of 65 left out by the receive
gearbox, and the readies come in 8 of every 9 cycles, one of 65 slots left out
by the transmit gearbox. Their difference therefore repeats every 585 cycles
at nominal rates, and stands above its lowest value by one word after a ready
gap until the next write gap of the same kind, for each of the two kinds. A
gap is of the 8-of-9 kind when the stream also had a gap 9 cycles earlier, and
a gearbox gap otherwise. ``deskew_control`` keeps, for every lane, whether each
kind stands high. The start floor is the lowest over the lanes of the words
written since the marker that have reached the staging count, less the kinds
standing high and the ready slots since lock, and it stays constant while
the lanes run. The lowest fill after the start is
the floor plus the ready slots before the first transfer plus a constant of
the read pipeline, so ``start_slot`` = ``SET_POINT`` + 2 - floor gives a
lowest fill of ``SET_POINT`` at any phase of the crossing, the ready pattern
and the gearbox gaps. The write stream is taken 6 cycles late, where it
reaches the staging count, and the readies of lane 8 one cycle late.

Each kind is known from its first gap after a restart, a ready gap or a
write gap. A reset and a lock drop restart the kinds of every lane, three
cycles in a row without a write on a lane restart that lane's, and three
cycles in a row without a ready on lane 8 restart every lane's. Regular
streams never leave three such cycles, and a stall of the writes comes with a down state, an overflow or a
hold. A phase that moved while lock was lost is learned again in the same
way. Gaps are told apart again 10 cycles after a restart, once both streams
have run for the 9 cycles that the test of a gap's kind looks back over.
Readies that have had no gearbox gap for 10 of their pattern gaps have none,
and the gearbox kind is then known to stand low. A kind that is not known is
taken as standing high.

A lane takes no marker while either kind is unknown, so the start floor
knows every kind, and every start sets the lowest fill at ``SET_POINT``,
however soon it follows a drop. The kinds are known at most 10 cycles plus
one gearbox period, about 90 cycles, after a restart, and an EIEOS sequence
that comes sooner is passed over. Only a stall between a lane's marker and
the start, which leaves that lane's kinds unknown, can make the start late.

A word is added when the lowest fill has reached 1 (``SET_POINT`` - 1) and
removed when it has stayed at 5 (``SET_POINT`` + 3) or more. Both lie outside
what nominal rates give, so with every clock at its nominal rate no SKP word
is added or removed. The band of 3 words between the thresholds is wider than
one correction, so one decision cannot call for the opposite one at the next
set. With the TX side 600 ppm faster the lowest fill falls about 0.91 words
between two sets, and a word is added once it has reached 1. When that set
cannot take the word (24 symbols), the lowest fill falls to 0 by the next set:
staging may be empty for some cycles, but the TX register still holds a word,
so there is no underrun, and the next set takes the word. One correction per
set keeps up with 600 ppm only while fewer than about one set in 11 cannot
take it, so a steady share of 24-symbol sets above that drains staging.

With RX faster the room count holds the fullest lane at 7 words, 12 less the 5
in the read pipeline. A TX ready skew of 2 words leaves the emptiest lane at
5, which is the remove threshold, so a word is removed at each set that can
take it, and the excess drains from the deskew RAMs and elastic buffers.

Watchdog
~~~~~~~~

A lane that runs writes 64 of every 65 RXCLK cycles, so its write pointer
changes at least once in 2 RXCLK cycles (2.25 CORECLK cycles). Sampling adds
one cycle, and the core side sees a change at least every 4 CORECLK cycles.
8 cycles is twice that, so a running lane is never marked down.

When a lane stops, lock must drop before the elastic buffer of the earliest
lane fills. The stopped lane's last word is issued about 7 cycles after its
last write. The earliest lane, at the hold level, stops being read then. Lock
drops about 13 cycles after the last write (3 for the synchronizer, 8 for the
watchdog, 1 for ``lane_down_j``, 1 at the top), so the earliest lane's elastic
buffer takes about 6 cycles, 5.3 words, more. At depth 16 it has 9 spare words.
At depth 12 it has 5, so depth 12 may be chosen only after the lane_stop run
passes at 28 ns of skew. The former 64-cycle watchdog would have let every
depth overflow.

A lane reset does not clear the watchdog. While other lanes run, the watchdog
of a lane can fire during its reset or before its first write, for example 8
cycles after the core side sees the jump of a short reset. The lane is down
then in any case, and the watchdog clears at the same pointer change as the
restart state, so it adds no second down interval to a restart (section Lane
status).

Cell counts
-----------

Every cell count of this design counts the standard cells of one level's own
netlist that carry logic or drive a net. This holds for this specification,
the runs table, the run records and the release notes. A count includes:

* logic gates, tie cells, port buffers, repeaters, clock gates and clock muxes,
* flops, synchronizers included,
* clock tree buffers, the macros' own clock buffers included,
* hold buffers.

It leaves out tap and end cap cells, fill and decap cells, the 16 deskew macros
and the four partition instances. The top's count holds none of the cells
inside its partitions, so the whole block holds the top's count plus four
times the partition's. Cell area is the area of the counted cells. Sign-off's
figure of placed cells and the SLVT share of the project's own checks count
the same cells.

A synthesized netlist is counted the same way, before the clock tree and hold
repair add their buffers. Sign-off's size check alone counts differently. It
leaves the buffers and tie cells of the synthesized netlist out as well
(12,317 cells in the partition and 28,488 at the top in run R10) and compares
that with the 48,000 and 36,000 cells of the limits.

The counts below come from the final netlists of each run named. Run R10 is
release 1.0, whose layouts are those of run R08 rebuilt. A later release adds
rows for its own run to both tables.

.. list-table:: Counted cells by kind
   :header-rows: 1

   * - Run
     - Level
     - Logic
     - Flops
     - Clock buffers
     - Hold buffers
     - Cells
     - Cell area (um²)
   * - R10
     - ``lane_quad``
     - 7,614
     - 5,736
     - 611
     - 1,531
     - 15,492
     - 3,248.3
   * - R10
     - ``retimer_top``, own
     - 27,809
     - 11,798
     - 1,322
     - 5,500
     - 46,429
     - 8,278.3
   * - R10
     - block, top and four partitions
     - 58,265
     - 34,742
     - 3,766
     - 11,624
     - 108,397
     - 21,271.5

.. list-table:: Instances left out of the count
   :header-rows: 1

   * - Run
     - Level
     - Taps
     - End caps
     - Fill and decap
     - Deskew macros
     - Partitions
   * - R10
     - ``lane_quad``
     - 333
     - 440
     - 15,867
     - 0
     - 0
   * - R10
     - ``retimer_top``, own
     - 505
     - 6,048
     - 54,007
     - 16
     - 4

The runs table marks each older figure that was counted from the flow's own
stage report instead. That report counts every instance but the taps and end
caps, so at the top it takes in the macros and partitions, and after fill the
fill and decap cells too.

Figures from synthesis
----------------------

The first synthesis (run R01) replaced the estimates above. Release 1.0 was
synthesized again from the RTL of its own commit (run R10).

.. list-table:: Figures from synthesis
   :header-rows: 1

   * - Figure
     - R01
     - R10
   * - ``EB_DEPTH``
     - 24
     - 24
   * - ``lane_quad`` cells
     - 12,335
     - 12,347
   * - ``lane_quad`` flops
     - 5,736
     - 5,736
   * - ``lane_quad`` cell area (um²)
     - 2,431
     - 2,431
   * - ``retimer_top`` cells of its own
     - 28,499
     - 28,542
   * - ``retimer_top`` flops of its own
     - 11,796
     - 11,798
   * - ``retimer_top`` cell area by strip (um²)
     - west 428, write and read 1,988, east 4,765
     - section Die outline at RTL freeze

The partition is about half of its planned 24,000 cells even at the largest
depth, and the top's own logic is 58% over its estimate of 18,000 cells. The
16 TX staging lanes alone take about 15,600 cells and 7,680 flops, and the
pass-through needs an inverter behind each of its 1,152 flops because the
kit's flop has only an inverted output. Runs R03 to R07 sized the top's
strips at 41% of the synthesized area of their units, and the die had grown
to 165.83 um wide by run R06. Since run R08 the strips are sized at 52% of
their area after the scan swap (section Die outline at RTL freeze).

Die outline at RTL freeze
-------------------------

The outline follows from the synthesized cell areas after the scan swap and
the starting utilizations, 58% in the partition and 52% in each top strip.

The partition holds 2,848 um² of cells after the scan swap. At 58% its core
needs 4,910 um², which at a height of 0.713 times the width and rounded up to
whole sites and rows is 83.00 um by 59.40 um (4,930 um²). A 0.54 um margin on
each side makes the partition 84.08 um by 60.48 um, 5,085 um².

That outline and the pins on it are released, and the top is routed to
them. Since release 1.3 the partition's floorplan takes the die as fixed
figures (84.078 um by 60.48 um) instead of sizing it from the cell area, so
that a new synthesis cannot move the outline or its pins; the floorplan
stops when the cells would fill more than the routed utilization limit of
the released core. The present die holds only 2,846.5 to 2,848.7 um² of
cells at the 58% target, which is why a synthesis that grows would have
moved it.

Four partitions and three 10 um channels make a column 271.92 um tall, which
is 272.16 um of rows. With a 1.08 um core margin above and below, the die is
274.32 um tall. Each strip needs its cells and the end caps of its 1,008 rows
(58.8 um²) over that height. A strip is as wide as that need at 52% or as its
least width, whichever is more, rounded up to whole 0.054 um sites. The cell
areas are those that the floorplan stage of run R31 found after the scan swap
and the port buffers.

.. table:: Strip widths at 52%

   ==============  ============  ========  ===========  ===========
   Strip           Cell area     Needed    Least width  Width built
   ==============  ============  ========  ===========  ===========
   West            355.8 um²     2.93 um   4 um         4.05 um
   Write and read  324.8 um²     2.71 um   5.5 um       5.51 um
   East            6,352.6 um²   45.30 um  27 um        43.58 um
   ==============  ============  ========  ===========  ===========

The fixed columns are the two 1.08 um core margins, the partition column
(84.078 um and a 1.08 um halo each side) and the macro column (6.08 um and a
1.08 um halo each side), 96.638 um together. Rounding the column edges up to
whole sites adds 0.022 um, so the die is
96.638 + 4.050 + 5.508 + 43.578 + 0.022 = 149.796 um wide. The outline is
149.796 um by 274.32 um, 41,092 um², and the die of run R10 is built at
exactly this outline.

The floorplan stage builds the die at this outline whatever the synthesized
area: the east strip, the default one, takes the width that the other
columns leave of the 149.796 um. Sized alone, the east strip follows the
synthesized area. In run R11 its cells came to 5,760.4 um², which at 52%
needs 41.12 um, so the strip came out 41.148 um wide and the die 149.850 um
wide, 41,107 um², over the 41,100 um² limit; the top's record run found it.
From run R13 on, the east strip is built inside the outline, and the own
floorplan check limits each strip's utilization after placement to 62%. The
start floor logic of release 1.5 brought the east strip's cells to
6,273.6 um² (run R28) and then 6,352.6 um² (R31), which needs 45.30 um at 52%;
on the earlier least widths of 5 and 7 um the east strip was 41.094 um wide
and placed 64.6% full (R28), so
the west and the write and read strips now have least widths of 4 and 5.5 um
and the east strip is 43.578 um wide.

Timing-driven placement and repair then fill the strips as below (run R10,
tap and end cap cells counted, fill and decap cells left out). Only the
placement is limited.

.. table:: Strip utilization in run R10

   ===============================  ======  ==============  ======  =====
   Stage                            West    Write and read  East    Limit
   ===============================  ======  ==============  ======  =====
   Global placement                 30.3%   19.1%           52.1%
   Placement and repair             28.7%   28.5%           59.1%   62%
   Clock tree and hold repair       34.2%   38.5%           63.8%
   Routed, after the timing ECO     34.2%   41.1%           64.5%
   ===============================  ======  ==============  ======  =====

Utilization by stage
~~~~~~~~~~~~~~~~~~~~

Each level is held to a utilization limit at each stage. Tap cells count
toward each figure, and fill and decap cells count toward none.

.. table:: Utilization limits

   ==========  ===============================  ===============================
   Stage       Partition                        Top strips
   ==========  ===============================  ===============================
   Floorplan   58%, within 0.5 points           52% sizing
   Placement   64%                              62%
   Routed      73%                              not limited
   ==========  ===============================  ===============================

After placement the placer needs the remaining room to legalize the cells and
to keep routing tracks free. The clock tree stage then adds the clock and port
buffers, about 5% of the final cell area, and hold repair adds buffers up to
their budget of 8%. A partition placed at the 64% limit therefore reaches
0.64 / (1 - 0.05 - 0.08) = 73.6% when routed, which is rounded down to 73%.
A routed partition over 73% whose placement met 64% has grown past this
allowance, and the hold-buffer report shows which class of path needed the
buffers.

In run R10 the partition is 60.1% full after placement and 66.3% when routed,
with 4.9% of its cell area in clock buffers and 4.22% in hold buffers. The
top's strips are given in section Die outline at RTL freeze.
