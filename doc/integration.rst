Integration notes
=================

Killarney-DMM is delivered as one hard macro for each RT core, 144 copies on
the GPU. The traversal unit feeds the request port on the west edge and the
intersection unit takes the response port on the east edge. Both buses sit in
the same height band, so a copy mirrored about the vertical axis (MY) on an odd
SM still meets both neighbours with straight wires.

Clocks and resets
-----------------

clk (1.0 GHz) and axi_clk (500 MHz) must come from one source, edge-aligned,
because paths between the two domains are timed as synchronous (1 ns) and there
is no synchronizer between them. Both clock pins sit at the south centre. The
macro's trees are built to an insertion delay of about 250 ps with the two
roots balanced to within 20 ps, so the parent's tree should deliver both clocks
with the same latency at the pins.

rst_n and axi_rst_n are synchronous, active low, and timed like data (400 ps
input delay). Each is registered at entry, so a reset pulse must be at least
one cycle of its clock long. The effect of each reset alone is given in the
interface document (Killarney-DMM interface, Outcomes where requests meet).

Port timing
-----------

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
   * - req_*, resp_*
     - clk
     - 400 ps
     - 450 ps
   * - s_axi_*
     - axi_clk
     - 1.0 ns
     - 0.9 ns
   * - rst_n, axi_rst_n
     - own clock
     - 400 ps
     - 
   * - scan_in, scan_out, scan_en (func)
     - clk
     - 400 ps
     - 450 ps
   * - every port (shift)
     - 10 ns clocks
     - 4.0 ns
     - 4.0 ns

The budgets count from the mean clock arrival at the macro's registers. Every
port is characterized with a BUFx4_ASAP7_75t_R driver and a 5 fF load.

Test
----

Scan is full, in eight chains stitched by placement. scan_en must be 0 in
functional mode and 1 while shifting, with both clocks at 10 ns and in phase.
Chains invert (the ASAP7 scan flop has only an inverted output), and a lockup
latch sits where a chain crosses from one clock domain to the other.

Power
-----

Signals use M1 to M7. M8 and M9 carry the supply only and are fed at bumps,
VDD and VSS alternating at a 25 um offset on a 50 um grid for each rail. The
SRAMs are counted at 1.5 mW per queue bank and 2.5 mW per ray table.
