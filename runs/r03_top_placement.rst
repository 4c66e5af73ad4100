R03: top placed with the partition views
========================================

The top was placed on the placement-stage abstract and SS timing view
of lane_quad from R02, with the 16 macros R0 on a uniform pitch and the
three strips sized from the synthesized area of the units that belong
in them.

Strips sized at 50% (d309583) met timing but came to 51%, 58% and 53%
after global placement, because port buffers, 751 tie cells (the macros'
write masks and the tied scan outputs) and the scan enable tree join the
strips. Sized at 44% (f579eb7) they came to 45%, 51% and 47% after
global placement, but 50% to 54% after repair, and the floorplan check
failed them.

Sized at 41%, the die grew to 156 x 274 um and the strips held, but the
pass-through crossing then failed::

   u_pass_through.stage1_reg[279] -> u_pass_through.stage2_reg[279]
   _43337_/Y (INVx1_ASAP7_75t_R)   22.68 fF  355 ps slew
   slack (VIOLATED)  -164.88

The inverter behind each stage-1 flop (the flop has only an inverted
output) drove about 150 um of estimated wire. Long wires are now
buffered every 40 um and setup is repaired again after legalization
(5269a21).

.. list-table::
   :header-rows: 1

   * - Commit
     - Strips after repair (west, write and read, east)
     - Die (um)
     - CORECLK WNS (ps)
   * - d309583
     - 60%, 60%, 60%
     - 145 x 274
     - +43.3
   * - f579eb7
     - 54%, 53%, 53%
     - 152 x 274
     - +43.8
   * - 5269a21
     - 47%, 49%, 49%
     - 156 x 274
     - +47.5

The top's own chains are 52, the longest 229 flops. The floorplan check
passes: blocks in lane order, macros R0 on a 17.01 um pitch, no cell in
a keep-out, 2,721 pins on their edges, signal wires on M2 to M7.
Hold (worst -6.6 ps) waits for the clock trees.
