Killarney-DMM interface
=======================

The block has one request port on the west edge, one response port on the east
edge in the same height band, and an AXI4-Lite register port, the clocks, the
resets and scan on the south edge. Formats of the request, the candidate record
and the ray-table row are given in the specification (Killarney-DMM
specification, Formats).

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Description
   * - clk
     - in
     - 1
     - 
     - south
     - core clock, 1.0 GHz
   * - axi_clk
     - in
     - 1
     - 
     - south
     - register clock, 500 MHz, edge-aligned with clk
   * - rst_n
     - in
     - 1
     - clk
     - south
     - core reset, synchronous, active low
   * - axi_rst_n
     - in
     - 1
     - axi_clk
     - south
     - register reset, synchronous, active low
   * - req_valid
     - in
     - 1
     - clk
     - west
     - request valid; req_valid may fall and req_data may change before the request is accepted, and only their values at the accepting edge count
   * - req_ready
     - out
     - 1
     - clk
     - west
     - request accepted when req_valid and req_ready are both high at a rising edge of clk
   * - req_data
     - in
     - 384
     - clk
     - west
     - request (ray, triangle ID, tag)
   * - resp_valid
     - out
     - 1
     - clk
     - east
     - a response beat is offered
   * - resp_ready
     - in
     - 1
     - clk
     - east
     - beat accepted when resp_valid and resp_ready are both high
   * - resp_slot_valid
     - out
     - 8
     - clk
     - east
     - slot s of the beat holds a record; every beat offered holds at least one record
   * - resp_data
     - out
     - 256
     - clk
     - east
     - eight 32-bit records, slot s in bits 32s+31:32s
   * - s_axi_awaddr
     - in
     - 8
     - axi_clk
     - south
     - write address (byte)
   * - s_axi_awvalid, s_axi_awready
     - in, out
     - 1
     - axi_clk
     - south
     - write address handshake
   * - s_axi_wdata
     - in
     - 32
     - axi_clk
     - south
     - write data
   * - s_axi_wstrb
     - in
     - 4
     - axi_clk
     - south
     - write strobes
   * - s_axi_wvalid, s_axi_wready
     - in, out
     - 1
     - axi_clk
     - south
     - write data handshake
   * - s_axi_bresp
     - out
     - 2
     - axi_clk
     - south
     - write response (OKAY 0, SLVERR 2)
   * - s_axi_bvalid, s_axi_bready
     - out, in
     - 1
     - axi_clk
     - south
     - write response handshake
   * - s_axi_araddr
     - in
     - 8
     - axi_clk
     - south
     - read address (byte)
   * - s_axi_arvalid, s_axi_arready
     - in, out
     - 1
     - axi_clk
     - south
     - read address handshake
   * - s_axi_rdata
     - out
     - 32
     - axi_clk
     - south
     - read data
   * - s_axi_rresp
     - out
     - 2
     - axi_clk
     - south
     - read response (OKAY 0, SLVERR 2)
   * - s_axi_rvalid, s_axi_rready
     - out, in
     - 1
     - axi_clk
     - south
     - read data handshake
   * - scan_en
     - in
     - 1
     - 
     - south
     - scan shift enable, 0 in functional mode
   * - scan_in
     - in
     - 8
     - clk
     - south
     - scan chain inputs
   * - scan_out
     - out
     - 8
     - clk
     - south
     - scan chain outputs (tied low in the RTL, driven once the chains are stitched)

Pins
----

Every signal pin is one rectangle on the edge of the 209.952 x 151.2 um macro.
The table gives each bus's edge, layer and extent along the edge, measured
from the macro's lower-left corner in R0, with the clock and budget that the
functional constraints give it. The budget is the input delay of an input or
the output delay of an output, counted from the clock's mean arrival at the
macro's registers. The pin list (views/dmm_top_pins.csv) gives the centre of
every pin. Both are written from the final database by make handoff.

.. include:: interface_pins.inc

Registers
---------

Byte addresses. Every register is 32 bits wide and word aligned. The low two
address bits are ignored, and unused bits read as zero.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x00
     - LEVEL_LIMIT
     - RW
     - 5
     - bits 2:0, the level limit given to requests accepted from now on (1 to 5); bits 31:3 are ignored on a write
   * - 0x04
     - STATUS
     - RO, bits 3:2 W1C
     - 
     - bit 0 busy (a ray in flight), bit 1 core in reset, bit 2 overflow seen, bit 3 conservative ray seen, bits 14:8 rays in flight (0 to 64); a write with wstrb[0] high clears bit 2 and bit 3 where the written bit is 1, and every other bit is ignored on a write
   * - 0x08
     - RAYS_ACCEPTED
     - RO
     - 0
     - requests accepted
   * - 0x0C
     - PARENTS_EXPANDED
     - RO
     - 0
     - parents evaluated by the lanes: every root, a conservative one included, and every parent read from a queue, one returned coarse included
   * - 0x10
     - RECORDS_SENT
     - RO
     - 0
     - candidate and coarse records accepted on the response
   * - 0x14
     - COARSE_RECORDS
     - RO
     - 0
     - coarse records accepted on the response, conservative roots included
   * - 0x18
     - CONSERVATIVE_RAYS
     - RO
     - 0
     - rays marked conservative, by the ingest or the projection
   * - 0x1C
     - ACTIVE_CYCLES
     - RO
     - 0
     - clk cycles with at least one ray in flight

The counters are 32 bits wide and wrap. The overflow-seen and conservative-seen
bits are sticky. The counters and the sticky bits belong to the core. The
counters are cleared by the core reset alone, and the sticky bits by the core
reset or by a write of 1 to their bit of STATUS (write-one-to-clear, from
release 1.2). A counter counts an event one clk cycle after
it, so a read includes every event up to two clk cycles before the cycle whose
closing edge accepts the read address. A sticky bit reads as set from the cycle
after its event. A ray is in flight from the third clk edge after the edge that
accepted its request, or later when it waited for its tag or for the
projection, until the edge after the one that accepted its done record, so a
lone ray adds d - a - 2 to ACTIVE_CYCLES, where a and d are the edges that
accepted its request and its done record.

The slave takes one write and one read at a time. Once a write's address has
been accepted, s_axi_awready stays low until that write's response has been
accepted, and s_axi_wready does the same once its data has been accepted.
s_axi_arready stays low from the acceptance of a read address until its data
has been accepted. Address and data of a write may arrive in either order or
together.

Outcomes where requests meet
----------------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - LEVEL_LIMIT written with 0, 6 or 7 and wstrb[0] high
     - SLVERR, the register keeps its value
   * - LEVEL_LIMIT written with wstrb[0] low
     - OKAY, the register keeps its value, whatever the data
   * - STATUS written with wstrb[0] high
     - OKAY; bit 2 is cleared if wdata bit 2 is 1 and bit 3 if wdata bit 3 is 1, at the first clk edge after the axi_clk edge W at which the write is done (W is the edge after the later of the AW and W handshakes, and s_axi_bvalid is high from W on); every other bit is ignored
   * - STATUS written with wstrb[0] low
     - OKAY, nothing changes
   * - STATUS read after a clear
     - a read whose address is accepted at W or earlier returns the bit as it was before the write; a read accepted at the first axi_clk edge after W (the first edge at which s_axi_bvalid is sampled high) or later returns the bit clear, unless an event has set it again at or after the clear edge
   * - overflow or conservative event in the clk cycle that ends at the clear edge
     - the bit stays set, so no event is lost; an event in any later cycle sets it again as usual
   * - one write to STATUS
     - the clear acts at exactly one clk edge, W + 1 ns; an event in the cycle that ends at W + 2 ns sets the bit and is not cleared
   * - STATUS cleared while the core is in reset
     - OKAY; the bits are held clear by the core reset and the clear has no further effect
   * - STATUS clear acting in the first clk cycle after the core reset ends
     - the clear acts as in normal operation; the bits are already clear after the reset, and an event in the same cycle sets its bit
   * - AXI reset alone, during a write to STATUS
     - a write done (edge W) before the AXI reset reaches the register slave clears its bits as in normal operation, and its response may be lost; a write not yet done is dropped with no response and clears nothing; the sticky bits are otherwise unchanged, since they follow the core reset
   * - STATUS written in the first cycle after the AXI reset ends
     - the write is accepted at edge e + 3 at the earliest, like any other AXI access, and clears as in normal operation
   * - write to any other address (0x08 to 0x1C, or 0x20 and above)
     - SLVERR, nothing changes
   * - read of an unmapped address (0x20 and above)
     - SLVERR, rdata zero
   * - LEVEL_LIMIT written while rays are in flight
     - every ray keeps the limit that LEVEL_LIMIT held at the clk edge that accepted its request; a request accepted before the write's last handshake (AW or W) takes the old limit, one accepted at W + 1 ns or later (the first clk edge at which s_axi_bvalid is sampled high, with W as in the STATUS rows) takes the new limit, and the order is free for a request accepted between the two
   * - a request whose tag is still in flight
     - the request is taken into the two-entry request buffer and waits there until that ray's done record has been accepted; req_ready depends only on internal state, so it falls only once the buffer is full (a combinational path from req_data to req_ready would not fit the port budgets); the waiting request enters the projection on the clk edge after the done record's handshake at the earliest; requests enter the projection in the order they were accepted, so a later request waits behind it even when its own tag is free
   * - several rays pending done records
     - order among rays is free; every candidate and coarse record of a ray precedes its done record (an earlier beat, or a lower slot of the same beat)
   * - resp_ready held low
     - no record is lost; the response FIFO holds twelve beats, the lanes stop being fed once every response credit is taken, and requests are still accepted until tags or buffers run out
   * - write set full
     - a parent whose surviving children do not fit is returned unexpanded as a coarse record, which stands for all its descendants; counted, and the overflow-seen bit is set
   * - conservative ray
     - its root (level 0, u = v = 0, up) is returned as a coarse record, followed by its done record
   * - core reset (rst_n low) alone
     - every ray is flushed and no record of it is sent after the reset; the core counters and sticky bits clear; req_ready and resp_valid are low while the core is in reset; AXI keeps answering and STATUS shows the core in reset
   * - AXI reset (axi_rst_n low) alone
     - LEVEL_LIMIT returns to 5 at the third axi_clk edge after the first one, x, that samples axi_rst_n low, so requests accepted up to x + 6 ns keep the old limit and those from x + 7 ns take 5; the core keeps running; the AXI ready and valid outputs are low while the register logic is in reset
   * - first cycle after a reset ends
     - each reset is registered at entry and passes a pipelined tree, so with the reset input sampled high at edge e, the port behind it accepts a transfer at edge e + 3 of its clock at the earliest, and never before; a request, response beat or AXI access presented from the first cycle after the reset ends is then handled normally
