Pirongia-RT integration notes
=============================

Pirongia-RT is one direction of the retimer datapath, and the die carries two
of these blocks, one per direction. Each block is a hard macro of about 135 um
by 280 um with four hardened ``lane_quad`` partitions inside. This document
tells you what the chip must provide around it. The ports, budgets and reset
timing at the pins are given in the interface description.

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

The port budgets count from the mean clock arrival at this block's port
registers, not from the clock pin. For the CORECLK ports this works only when
the partner's registers see the same clock edge as this block's port registers.
You must clock the TX PHY, the reverse-direction block (``pt_in`` and
``pt_out``) and the management controller (``cfg_in`` and ``cfg_out``) from the
same balanced CORECLK tree as this block, with their clock latency matched to
this block's mean insertion delay at its port registers. That delay is reported
for each corner by the sign-off timing of the top as ``clock_latency_ns``.

The RX ports are timed against the edge of the lane's own ``rx_clk_n`` at its
port, because the top has no register on a lane clock. The PHY must launch
``rx_data_n``, ``rx_sync_n`` and ``rx_valid_n`` so that they arrive at the
ports no earlier than that edge and no later than 400 ps after it. The lane's
RXCLK insertion delay inside the block, up to 350 ps, is covered by hold
buffers inside the partition, so you need not delay the data.

The sixteen RXCLK clocks and CORECLK are asynchronous to each other. A recovered
clock may stop at any time. The block marks the lane down and recovers without
any action from you.

Resets
------

``core_rst_n`` and ``rx_rst_n_0`` to ``rx_rst_n_15`` are active low and
asynchronous at the pin. Each is synchronized inside its own domain. You may
assert and release them in any order.

.. table:: Reset lengths

   ==============  ================  =================================
   Reset           Minimum low time  Clock that must run
   ==============  ================  =================================
   ``core_rst_n``  4 CORECLK cycles  CORECLK
   ``rx_rst_n_n``  4 RXCLK cycles    RXCLKn, or the pulse acts when it
                                     returns
   ==============  ================  =================================

At power-up, hold every reset low until CORECLK and the recovered clocks run.
``scan_mode`` must be 0 for the resets to take effect, because the lane reset
synchronizers are held out of reset in shift mode.

Static pins
-----------

``scan_mode`` selects every clock root between the functional clock and
SCANCLK. It is static in each mode and may change only while CORECLK and the
recovered clocks are stopped or gated off at the clock source, with the block
then reset. ``scan_en`` is 0 in functional operation and 1 in shift. Neither has
a timing budget in functional mode. ``seed_select`` is a partition pin that the
top ties, so it needs nothing from you.

Scan
----

.. table:: Scan ports

   ==============  =====  =================================================
   Bits            Count  Chains
   ==============  =====  =================================================
   [51:0]          52     the top's own chains
   [52 + 28q + k]  112    chain k of partition ``u_quad_q``, k from 0 to 27
   ==============  =====  =================================================

``scan_in`` and ``scan_out`` are 164 bits wide on the south edge. A chain holds
at most 250 flops, stays inside one level and one clock domain, and has one
top buffer at each end. In shift mode every flop runs on SCANCLK at 100 MHz,
with ``scan_mode`` and ``scan_en`` at 1, and every scan port has a budget of
2.0 ns each way. Only shift is a timed mode. A capture cycle with ``scan_en``
at 0 is not constrained by this block, and you must check it in the chip's test
timing.

Pins
----

.. table:: Pin sides

   =====  =======================================================
   Side   Pins
   =====  =======================================================
   west   ``rx_*`` in lane order with lane 0 south, ``rx_clk_*``,
          ``rx_rst_n_*``, ``pt_out``
   east   ``tx_*`` in lane order with lane 0 south, ``pt_in``
   north  ``cfg_*``, ``core_clk``, ``core_rst_n``, ``scan_clk``,
          ``scan_mode``, ``scan_en``
   south  ``scan_in``, ``scan_out``
   =====  =======================================================

The RX PHY sits against the west edge and the TX PHY against the east edge.
``pt_in`` comes from the reverse-direction block across the die and has a
480 ps budget. ``pt_out`` leaves on the west edge with a 450 ps budget and
exactly two register stages inside.

Power
-----

The block's supply pins are the M9 straps of its M8 and M9 mesh, which covers
the whole block and joins the partition and top straps through M7 vias. Connect
the chip grid to every M9 strap. Signal routing inside the block uses M1 to M7.

The deskew macros have no power in their views. Each is counted as 2 mW, 32 mW
for the sixteen. The block's static IR drop is at most 3% of the rail, counted
from the M9 strap pins. It is shared out as 1% inside a partition and 2% at the
top, because the drops of the two levels add. The chip's own drop down to the
M9 pins is not in these figures, and you must budget it separately.

Hand-off views
--------------

``make handoff`` builds every view from a clean checkout into
``build/handoff/LEVEL/``, for ``lane_quad`` and ``retimer_top``. The views of a
level are written from its routed database.

.. table:: Views

   =======  ===========================================================
   View     Content
   =======  ===========================================================
   GDS      layout, with the partitions and macros merged in at the top
   LEF      abstract with pins, obstructions and the M9 supply straps
   Liberty  timing views at the SS, TT and FF corners
   netlist  routed Verilog netlist with scan chains stitched
   SPEF     parasitics at each corner
   SDC      constraints for func and shift
   =======  ===========================================================

The Liberty views come from an SDC without the port driving cells, one corner
per session. Timing figures that rest on the deskew macro's typical-only view
are estimates.
