Pirongia-RT interface description
=================================

This document gives what you can see at the ports and registers of
``retimer_top`` and of its partition ``lane_quad``. The behaviour behind them is
in the Pirongia-RT specification. Lane numbers n run from 0 to 15, and a
partition's local lanes i from 0 to 3, where n = 4q + i in ``u_quad_q``.

Port budgets count from the mean clock arrival at this block's port registers.
The RX ports are the exception. No register of the top runs on a lane clock,
so their budgets count from the edge at the ``rx_clk_n`` port, and in the
partition from the edge at its ``rx_clk_i`` pin. An input budget is the latest arrival after that edge, and an output budget is
the time that the receiver needs before the next edge. The earliest input
arrival and the output hold are 0 ps. Every port is timed with a
``BUFx4_ASAP7_75t_R`` driver and a 5 fF load.

retimer_top ports
-----------------

.. table:: retimer_top ports in func mode

   =================  ===  =====  =====  =======  ======  ================================
   Port               Dir  Width  Side   Clock    Budget  During reset
   =================  ===  =====  =====  =======  ======  ================================
   ``rx_data_n``      in   32     west   RXCLKn   400 ps  ignored while lane n is in reset
   ``rx_sync_n``      in   2      west   RXCLKn   400 ps  ignored while lane n is in reset
   ``rx_valid_n``     in   1      west   RXCLKn   400 ps  ignored while lane n is in reset
   ``rx_clk_n``       in   1      west   RXCLKn   clock   may stop at any time
   ``rx_rst_n_n``     in   1      west   async    none    asserts at once, released inside
   ``tx_data_n``      out  32     east   CORECLK  400 ps  holds its last value
   ``tx_sync_n``      out  2      east   CORECLK  400 ps  holds its last value
   ``tx_valid_n``     out  1      east   CORECLK  400 ps  low
   ``tx_ready_n``     in   1      east   CORECLK  400 ps  ignored
   ``cfg_in_data``    in   32     north  CORECLK  450 ps  ignored
   ``cfg_in_valid``   in   1      north  CORECLK  450 ps  ignored
   ``cfg_in_ready``   out  1      north  CORECLK  450 ps  low
   ``cfg_out_data``   out  32     north  CORECLK  450 ps  undefined while valid is low
   ``cfg_out_valid``  out  1      north  CORECLK  450 ps  low
   ``cfg_out_ready``  in   1      north  CORECLK  450 ps  ignored
   ``pt_in``          in   576    east   CORECLK  480 ps  passed on, no reset
   ``pt_out``         out  576    west   CORECLK  450 ps  ``pt_in`` two cycles earlier
   ``core_clk``       in   1      north  CORECLK  clock
   ``core_rst_n``     in   1      north  async    none    synchronized inside
   ``scan_clk``       in   1      north  SCANCLK  clock
   ``scan_mode``      in   1      north  static   none    0 in func, 1 in shift
   ``scan_en``        in   1      north  static   none    0 in func, 1 in shift
   ``scan_in``        in   164    south  SCANCLK  2.0 ns  shift mode only
   ``scan_out``       out  164    south  SCANCLK  2.0 ns  shift mode only
   =================  ===  =====  =====  =======  ======  ================================

The RX and TX lane pins are in lane order, lane 0 at the south end. In shift
mode every input and output has a budget of 2.0 ns on SCANCLK.

Receive lanes
~~~~~~~~~~~~~

The RX PHY delivers one symbol-aligned 32-bit word per RXCLK cycle with
``rx_valid_n`` high, symbol 0 in bits [7:0]. ``rx_sync_n`` is read only with the
first word of a block. A cycle with ``rx_valid_n`` low is ignored, such as the
one cycle in 65 of the 128b/130b gearbox. The receive lanes cannot be stalled.

Transmit lanes
~~~~~~~~~~~~~~

A word moves on a CORECLK edge at which ``tx_valid_n`` and ``tx_ready_n`` are
both high. While ``tx_valid_n`` is high and ``tx_ready_n`` is low, the data and
sync stay unchanged. ``tx_sync_n`` is the block's sync header on the first word
of a block and 2'b00 on every other word. SKP ordered sets leave with 8 to 24
symbols. After deskew lock ``tx_valid_n`` stays low until the ready slot that
the block chooses for its first transfer, counted from lock on each lane, and
it then stays high on every ready until lock drops. The slot is chosen from
the phases of the receive words and the readies so that, with every clock at
its nominal rate, the lowest staging fill is the same at every alignment.
All 16 readies are expected to be equal. The block absorbs up to 2 words of
difference between lanes and counts the cycles in which they differ.

Configuration streams
~~~~~~~~~~~~~~~~~~~~~

A word moves on a CORECLK edge at which valid and ready are both high. The
block holds ``cfg_out_data`` unchanged while ``cfg_out_valid`` is high and
``cfg_out_ready`` is low, except in a core reset. The block does not require
the same of ``cfg_in_valid``, and a word offered and withdrawn before it is
taken is not seen.

Pass-through
~~~~~~~~~~~~

``pt_out`` is ``pt_in`` delayed by two CORECLK cycles. The two register stages
have no reset, logic or clock gate, so ``pt_out`` is unknown until two edges
after ``pt_in`` is known, and it keeps passing the bus during a core reset.

lane_quad ports
---------------

Every partition input is registered inside the partition, and every output
comes from a register. The partition budgets follow from the top's budgets and
the top's wiring. An RX input may arrive 50 ps later than at the top port
because of the top's port buffer, counted from the lane clock pin, and the
partition holds it past its own clock insertion. A lane word must reach the macro write pins
through the top's wire with the macro's 50 ps setup to spare. The control,
status and register bus ports leave about a third of the cycle to the top's
registers and wires.

.. table:: lane_quad ports in func mode

   ===================  ===  =====  ====  =======  ======================================================  =============================
   Port                 Dir  Width  Side  Clock    Budget                                                  During reset
   ===================  ===  =====  ====  =======  ======================================================  =============================
   ``rx_data_i``        in   32     west  RXCLKi   450 ps, the top's 400 ps and its port buffer            ignored while lane i in reset
   ``rx_sync_i``        in   2      west  RXCLKi   as ``rx_data_i``                                        ignored while lane i in reset
   ``rx_valid_i``       in   1      west  RXCLKi   as ``rx_data_i``                                        ignored while lane i in reset
   ``rx_clk_i``         in   1      west  RXCLKi   clock
   ``rx_rst_n_i``       in   1      west  async    none                                                    asserts at once
   ``core_clk``         in   1      east  CORECLK  clock
   ``core_rst_n``       in   1      east  CORECLK  550 ps, from the top's reset control registered inside
   ``seed_select``      in   1      east  static   none                                                    tied by the top
   ``lane_data_i``      out  46     east  CORECLK  200 ps, macro write setup and the top wire              not loaded
   ``lane_valid_i``     out  1      east  CORECLK  as ``lane_data_i``                                      low
   ``lane_hold_i``      in   1      east  CORECLK  550 ps, from a top register ignored
   ``lane_down_i``      out  1      east  CORECLK  550 ps, to a top register high
   ``lane_overflow_i``  out  1      east  CORECLK  550 ps, to a top register low
   ``quad_active``      out  1      east  CORECLK  550 ps, to a top register follows the lanes' writes
   ``link_active``      in   1      east  CORECLK  550 ps, from a top register ignored
   ``reg_valid``        in   1      east  CORECLK  550 ps, from a top register ignored
   ``reg_write``        in   1      east  CORECLK  550 ps, from a top register ignored
   ``reg_addr``         in   6      east  CORECLK  550 ps, from a top register ignored
   ``reg_wdata``        in   32     east  CORECLK  550 ps, from a top register ignored
   ``reg_rdata``        out  32     east  CORECLK  550 ps, to a top register 0
   ``reg_ack``          out  1      east  CORECLK  550 ps, to a top register low
   ``scan_mode``        in   1      east  static   none
   ``scan_en``          in   1      east  static   none
   ``scan_in``          in   28     east  SCANCLK  2.0 ns in shift                                         shift mode only
   ``scan_out``         out  28     east  SCANCLK  2.0 ns in shift                                         shift mode only
   ===================  ===  =====  ====  =======  ======================================================  =============================

In shift the top's clock muxes drive SCANCLK onto ``core_clk`` and every
``rx_clk_i``, so the partition has no scan clock pin of its own.

The partition's register bus carries one request at a time. ``reg_valid`` is
high for one cycle with ``reg_write``, ``reg_addr`` and ``reg_wdata``. The
partition registers the request, makes the access on the next edge, and drives
``reg_ack`` high for one cycle with ``reg_rdata`` two cycles after
``reg_valid``. ``reg_rdata`` is 0 for a write. ``reg_addr`` [5:4] selects the
local lane and [3:0] the register. A request on each of two consecutive cycles
would be answered in order on consecutive cycles. The configuration engine
never does this, because it waits for ``reg_ack``. A lane counter takes a word
or an overflow pulse at the CORECLK edge after ``lane_data_i`` or
``lane_overflow_i`` shows it.

Resets
------

The edges below are CORECLK or RXCLK rising edges counted from the first edge
after the pin changes. The synchronizer can take one more edge when the pin
changes close to an edge, so each count can be one higher.

.. table:: Core reset at the ports

   =================================================  =================================
   Event                                              Edge after ``core_rst_n`` changes
   =================================================  =================================
   last edge at which a port handshake can complete   3rd after the fall
   ``cfg_in_ready``, ``cfg_out_valid``, every         low after the 3rd after the fall
   ``tx_valid_n``
   top logic in reset                                 from the 4th after the fall
   partition core side in reset                       from the 5th after the fall
   top logic leaves reset                             4th after the rise
   partition core side leaves reset                   5th after the rise
   first edge at which a port handshake can complete  6th after the rise
   =================================================  =================================

A handshake that completes before the ports close is taken by logic that is
about to be reset. Its effect is lost, and no response comes for a request
packet in progress. After the ports open, the first word that the block accepts
on ``cfg_in`` is a request header. A controller that was in the middle of a
packet must start again with a new header. ``tx_valid_n`` stays low after a core
reset until the link has realigned and transmission has started.

A core reset leaves each lane's restart state as it is (specification, section
Lane status). A lane that has not written since its lane reset stays down
through a core reset until its first write after the core reset, whatever
``link_active`` does, since words written during the core reset do not count. Any
other lane reads up once the partition core side leaves reset, unless its
watchdog marks it down.

.. table:: Lane reset at the ports

   =========================================  ==========================================================
   Event                                      Edge or time
   =========================================  ==========================================================
   lane n's receive logic in reset            from the assertion, at once
   ``rx_*_n`` ignored                         until the 2nd RXCLK edge after the rise
   first word captured by the input register  3rd RXCLK edge after the rise
   LINK_STATUS shows lane n down              within 6 CORECLK cycles of the assertion
   lane n stays down                          until its first write after the rise (specification,
                                              section Lane status), whatever ``link_active`` does, and
                                              through any core reset before that write
   words discarded after the rise             up to the bound in the specification, section Lane reset.
                                              Every later word is kept.
   =========================================  ==========================================================

The minimum low times are 4 CORECLK cycles for ``core_rst_n`` and 4 RXCLK
cycles for ``rx_rst_n_n``, with the clock of that domain running. A pulse on
``rx_rst_n_n`` while ``rx_clk_n`` is stopped is held and acts when the clock
returns. CORECLK runs through every lane reset. The resets can be asserted and
released in any order and at any time relative to each other.

At power-up you must assert ``core_rst_n`` and every ``rx_rst_n_n`` and hold
them until CORECLK and the lane clocks run. Each lane then reads down in
``LANE_STATUS`` and ``LINK_STATUS`` until its first write.

Configuration packets
---------------------

A request is a header word, followed by one data word for a write. A response
is a header word, followed by one data word for a completed read.

.. table:: Request header

   =======  ========  =============================
   Bits     Field     Values
   =======  ========  =============================
   [31:28]  opcode    4'h1 read, 4'h2 write
   [27:24]  tag       any, returned in the response
   [23:16]  reserved  must be 0
   [15:0]   address   see the address map
   =======  ========  =============================

.. table:: Response header

   =======  ========  ===========================================
   Bits     Field     Values
   =======  ========  ===========================================
   [31:28]  status    4'h8 read done, 4'h9 write done, 4'hE error
   [27:24]  tag       the request's tag
   [23:16]  reserved  0
   [15:0]   address   the request's address
   =======  ========  ===========================================

A request is an error when its opcode is neither 1 nor 2, its bits [23:16] are
not 0, or its address is not mapped. An error response is a header alone. A
request with an unknown opcode is one word long, so the next word is a header.
A write request is always followed by its data word, which is taken even when
the header is in error, and an erroneous write changes no register.

The block serves one request at a time. ``cfg_in_ready`` goes low after a
header is taken and stays low until the response header has been taken, except
that it is high to take the data word of a write. The next header can
therefore be taken while the data word of a read response is still waiting on
``cfg_out``. Responses leave in the order of the requests. A write has taken
effect when its response header is sent. The response to a write, error or
not, follows its data word.

Address map
-----------

.. table:: Address map

   ===========  =========  =============================================
   Address      Target     Decoding
   ===========  =========  =============================================
   16'h0q00 to  partition  [9:8] = q, [7:6] must be 0, [5:4] local lane,
   16'h0q3F     ``q``      [3:0] register
   16'h1000 to  top        [7:0] register
   16'h10FF
   others       none       error
   ===========  =========  =============================================

Lane n's registers are at 16'h0000 + (n / 4) x 16'h100 + (n mod 4) x 16'h10 +
register. For example, lane 5's ``SKP_ERRORS`` is at 16'h0112.

Registers
---------

.. table:: Lane registers, one set per lane

   ========  ===============  =====================  =================================================
   Register  Name             Access                 Content
   ========  ===============  =====================  =================================================
   0         ``LANE_STATUS``  read                   [0] block lock, the ``lock`` tag of the last word
                                                     read, 0 from a down state or reset until the next
                                                     word is read
                                                     [1] lane down
                                                     [2] overflow seen since the last read, cleared by
                                                     the read
   1         ``SYNC_ERRORS``  read, write clears     words read with ``sync_err``
   2         ``SKP_ERRORS``   read, write clears     words read with ``skp_err``
   3         ``LOCK_LOSSES``  read, write clears     words read with ``lock_lost``
   4         ``OVERFLOWS``    read, write clears     elastic buffer overflows
   5 to 15   none             read 0, write ignored  acknowledged, not an error
   ========  ===============  =====================  =================================================

.. table:: Top registers

   ===================  ================  =====================  ============================================
   Register             Name              Access                 Content
   ===================  ================  =====================  ============================================
   8'h00                ``ID``            read                   32'h5052_5401
   8'h01                ``LINK_STATUS``   read                   [0] deskew lock, [1] ``tx_enable``,
                                                                 [31:16] lane down, lane n in bit 16 + n
   8'h02                ``LOCK_DROPS``    read, write clears     drops of deskew lock
   8'h03                ``SKP_ADDED``     read, write clears     SKP words added
   8'h04                ``SKP_REMOVED``   read, write clears     SKP words removed
   8'h05                ``READY_SKEW``    read, write clears     cycles in which the 16 ``tx_ready_n`` differ
   8'h06                ``TX_UNDERRUNS``  read, write clears     cycles with an underrun on any lane
   8'h07                ``SCRATCH``       read and write         32 bits
   8'h08 to 8'hFF none                    read 0, write ignored  acknowledged, not an error
   ===================  ================  =====================  ============================================

Every counter is 16 bits wide in bits [15:0], reads 0 in bits [31:16], stops
at 16'hFFFF, and is cleared by a write of any value. A write to a read-only
register is ignored and answered with write done. A core reset sets every
counter, status bit and ``SCRATCH`` to 0. A lane reset clears no register.

Concurrent requests
-------------------

A register access happens on one CORECLK edge, the access edge, between the
acceptance of the request header and the sending of the response header. Which
edge that is, relative to the traffic, is free. Events on that same edge have
the outcomes below.

.. table:: Outcomes

   ==========================================================  ======================================================
   Case                                                        Outcome
   ==========================================================  ======================================================
   read of a counter on the edge of an increment               returns the value before the increment, which is kept
   write (clear) of a counter on the edge of an increment      the counter reads 1 afterwards
   increment of a counter at 16'hFFFF                          stays 16'hFFFF
   read of ``LANE_STATUS`` on the edge of an overflow          returns the old bit [2], which is set afterwards
   read of ``LANE_STATUS`` or ``LINK_STATUS`` on the edge of   returns the state before the edge
   a status change
   write to ``LANE_STATUS``, ``LINK_STATUS`` or ``ID`` during  the write is ignored, the status changes as it would
   a status change
   increments of two lanes' counters on the same edge          both counted, the counters are separate
   two requests back to back                                   served in order, the second header is taken after the
                                                               first response header
   request while a read's data word waits on ``cfg_out``       header taken, its response follows the data word
   ``cfg_out_ready`` held low                                  response held unchanged, at most one more header taken
   request with an unknown opcode                              one-word packet, error response
   request with bits [23:16] not 0, or an unmapped address     error response, a write's data word is taken
   core reset during a request or a response                   request lost, no response, the next word taken is a
                                                               header
   lane reset during an access to that lane's registers        access completes, counters keep their values, bit [1]
                                                               of ``LANE_STATUS`` reads 1
   register bus request while one is pending                   not issued by the configuration engine
   a word on an RX lane while that lane's reset is asserted    ignored
   unequal ``tx_ready_n`` between lanes                        absorbed up to 2 words, counted in ``READY_SKEW``
   ``tx_ready_n`` high with no word in a TX register after     counted in ``TX_UNDERRUNS``, deskew lock drops
   that lane's first transfer
   ==========================================================  ======================================================
