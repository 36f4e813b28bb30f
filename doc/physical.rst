Killarney-DMM physical design
=============================

Killarney-DMM is hardened as one flat macro on ASAP7 at 1.0 GHz. ORFS runs
synthesis only. Our own OpenROAD stages then build the floorplan, the power grid,
the scan chains and the placement, each from the database of the stage before.
The floorplan follows the data flow: requests enter on the west edge, responses
leave on the east edge in the same band, the queue banks form one row along the
north edge and the two ray tables sit in the south corners under their lanes.

Outline
-------

The outline is sized from the synthesized netlist. The flow sums the cell area
and the macro area and divides by the starting utilization of 56%, then draws a
core 1.4 times as wide as it is tall. With two lanes the figures are:

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - standard cells after synthesis
     - 8,166 um2 (59,487 cells)
   * - macros (eight fakeram_256x64, two fakeram7_64x256)
     - 8 x 702.2 + 2 x 1,556.1 = 8,730 um2
   * - core area at 56%
     - (8,166 + 8,730) / 0.56 = 30,171 um2
   * - core
     - 205.63 x 146.88 um (544 rows of 0.27 um)
   * - die, with 2.16 um for the pins on each side
     - 209.95 x 151.20 um

The core height is rounded to whole rows and the width to whole sites, so the
utilization at the floorplan reads 0.559 to 0.561. Scan flops, taps and repair
buffers raise it to about 59% after placement.

Macros
------

Each macro is found by its master and instance name and placed by script.
Both masters have every pin on their west edge (M4), so orientation decides
which way the pins look.

.. list-table::
   :header-rows: 1

   * - Macro
     - Place
     - Orientation
     - Pins face
   * - ray table 0 (table0)
     - south-west corner of the core
     - MY
     - east, toward lane 0
   * - ray table 1 (table1)
     - south-east corner of the core
     - R0
     - west, toward lane 1
   * - queue banks, A0 B0 A1 B1 A2 B2 A3 B3 from west to east
     - one row along the north edge, ending flush with the east edge
     - R0
     - west, into a 5 um channel of their own

The bank row takes 8 x (16.72 + 5) = 173.8 um of the 205.6 um core. The 32 um
left at its west end holds logic. Sets A and B alternate along the row, so the
compaction's row writes and the sequencer's reads each spread over the whole
row. A halo of 1.08 um (four rows) around every macro is kept free of cells and
rows. The channel rows left between the halos are 2.8 um wide, too short to meet
an M5 strap, so they are removed (tapcell -row_min_width). A soft blockage
covers each channel and the 5 um below it, to keep the placer from crowding the
channel mouths while still letting repair put buffers there. Macros are FIRM
through placement.

Pins
----

.. list-table::
   :header-rows: 1

   * - Group
     - Edge
     - Layer
     - Pins
     - Spread
   * - req_valid, req_ready, req_data
     - west
     - M4
     - 386
     - band of 42 um at mid height, at least two tracks apart
   * - resp_valid, resp_ready, resp_slot_valid, resp_data
     - east
     - M4
     - 266
     - the same band, at least three tracks apart
   * - s_axi_*, clk, axi_clk, rst_n, axi_rst_n, scan_en, scan_in, scan_out
     - south, centred
     - M5
     - 119
     - 0.192 um pitch, 22.7 um in all, clocks in the middle

The band is centred on the core's middle (75.6 um), from 54.6 to 96.6 um, which
lies between the tops of the ray tables (50.0 um with the halo) and the bottom of
the bank row (105.9 um with the halo). The first and last pins on both sides sit on the same
M4 tracks, so a mirrored copy meets both neighbours. The north edge has no pins.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Shape
     - Width
     - Pitch
   * - M1, M2
     - followpins on every row
     - 0.018 um
     - 0.54 um
   * - M5
     - vertical straps
     - 0.12 um
     - 5.4 um
   * - M6
     - horizontal straps
     - 0.288 um
     - 5.4 um
   * - M7
     - vertical straps
     - 0.544 um
     - 10.8 um
   * - M8, M9
     - mesh, four straps of each net in every 50 um
     - 1.6 um
     - 6.25 um

The macro is fed only at bumps. VDD and VSS bumps each sit on a 50 um grid, and
the VSS grid is offset from the VDD grid by 25 um in x and in y. The macro is
placed so that a VDD bump column runs down its vertical centre line, and so that
a VDD row and a VSS row lie 12.5 um below and above its horizontal centre line.
A mirrored (MY) copy, as used by the odd SMs, then sees exactly the same bump
positions in its own frame, because the map is symmetric about the vertical
centre line. In the macro's frame (origin at the lower left corner of the
209.952 x 151.2 um die) the bumps are:

.. list-table::
   :header-rows: 1

   * - Net
     - x (um)
     - y (um)
     - Bumps
   * - VDD
     - 4.976, 54.976, 104.976, 154.976, 204.976
     - 13.1, 63.1, 113.1
     - 15
   * - VSS
     - 29.976, 79.976, 129.976, 179.976
     - 38.1, 88.1, 138.1
     - 12

Under MY the point (x, y) goes to (209.952 - x, y), which maps each list onto
itself. The M9 straps run vertically and the M8 straps horizontally, one every
6.25 um. Counted from a VDD bump line, the eight straps of each 50 um carry VDD,
VSS, VDD, VSS, VSS, VDD, VSS and VDD, so the strap on every bump line carries
that bump's net and both nets keep a strap every 12.5 um on average. Every bump therefore lands on an M9 strap and an M8 strap of its own
net in both placements. An earlier mesh put one VDD and VSS pair every 25 um,
which lands a VSS bump on a VDD strap once the two grids are 25 um apart.

The flow derives the strap offsets from the die size and the bump pitch
(power(bump_pitch) in settings.tcl), and the sign-off configuration feeds each
supply at its own bumps alone (power.sources, a point on M9 at each bump). The
script scripts/check_bumps.tcl checks the grid as built: each bump must lie on
an M8 and an M9 strap of its net and on none of the other net, in both
placements, and the sign-off sources must equal the bump list. It fails when
the map is shifted by one strap.

The block's supply pins are on M9. The core's M5 straps cross the
SRAMs and join their M4 rails through a macro grid. Above M6 the default via
arrays break the deck's cut spacing, so the M6-M7 and M7-M8 connections use a
cut pitch of 0.078 um and M8-M9 one of 0.114 um. The platform gives M8 and M9
no resistance, so the flow sets 8.4e-3 and 8.9e-3 ohm/um for them. The power
stage fails unless check_power_grid passes on VDD and VSS and every supply pin
of every instance is on its net.

Clocks and constraints
----------------------

clk (1,000 ps) and axi_clk (2,000 ps) come from their own south pins and are
edge-aligned, so every path between them is timed. The constraints are in ps
and fF:

.. list-table::
   :header-rows: 1

   * - File
     - Use
   * - dmm_func.sdc
     - sign-off, functional mode, scan_en held at 0
   * - dmm_shift.sdc
     - sign-off, scan shift, both clocks at 10,000 ps, the scan flops' SE pins held at 1 and the clock gates' SE pins left on scan_en
   * - dmm_flow.sdc
     - placement, clock tree and repair: functional clocks, scan_en free
   * - dmm_common.sdc
     - uncertainty, drivers, loads and derates, read by all three
   * - dmm_func_ports.sdc
     - functional port budgets, read by dmm_func.sdc and dmm_flow.sdc

The Liberty views put no condition on the scan flops' D and SI checks, so
every mode times both. A constant 1 on a clock gate's SE pin, however, passes
no edge in OpenSTA and leaves every register behind the gate unclocked. The
flow therefore leaves scan_en free. Its own paths to every SE pin would then be
timed at 1 GHz, although scan_en changes only between shift and capture at the
tester's 10,000 ps period, so the flow SDC gives paths from scan_en ten cycles
for setup and keeps their hold check on the launching edge. The functional mode
holds scan_en at 0 at its port. The shift mode holds 1 only at the SE pins of
the scan flops on scan_en and leaves the clock gates' SE pins on the port, so
that every register has its clock; scan_en's paths to the gates are timed as
data at the shift period and need no exception.
scripts/check_shift_clocks.tcl counts the registers that each clock reaches in
both modes and the SI pins whose hold the shift mode times.
Port budgets count from the mean register clock arrival (at_mean_arrival), which
is the clock itself until the tree is built.

Scan
----

Every flop is mapped to DFFHQN in synthesis (DFFHQx4 is barred), and the scan
stage rebuilds each one as the SDFH of the same drive and Vt under its own name,
with SE on scan_en. The stage fails if any flop or latch is left without a scan
twin. After global placement the flops are cut into eight strips of equal count
from west to east. Each strip is one chain, which runs up the west half of the
strip and down the east half in 5 um bands, so both ends lie near the south
edge. Within a chain the clk flops come first and the axi_clk flops after them,
so a chain changes clock at most once, and a DLLx1 lockup latch on the
launching flop's clock sits at that change. A chain never ends on a flop that
samples an input port directly. scan_in[i] drives the first SI of chain i and
the last QN drives scan_out[i] in place of the RTL's constant. Because SDFHx1
has only QN, the data inverts at every flop.

Flow
----

.. list-table::
   :header-rows: 1

   * - Target
     - Database
     - Work
   * - synth
     - build/synth/1_2_yosys.v
     - ORFS synthesis at the slow corner, LVT first, RVT and SLVT allowed
   * - floorplan
     - build/pnr/1_floorplan.odb
     - outline, macros, pins, blockages, taps
   * - pdn
     - build/pnr/2_pdn.odb
     - power grid and its checks
   * - scan_swap
     - build/pnr/3_scan_swap.odb
     - scan flops
   * - global_place
     - build/pnr/4_gpl.odb
     - timing- and routability-driven global placement
   * - scan_stitch
     - build/pnr/5_stitch.odb
     - chains, lockup latches, check_setup
   * - detail_place
     - build/pnr/6_dpl.odb
     - tie fanout, a buffer at every data port, repair_design, legal placement
   * - place_report
     - build/pnr/reports/
     - slow-corner timing with placement parasitics, area, picture

Each stage stores a hash of its inputs' content beside its database and is
skipped when that hash is unchanged, so a touched but unchanged file costs
nothing. Every stage that reads constraints fails on any STA warning while
reading them (an object that matches nothing, above all). The floorplan and
scan stages run check_setup, the floorplan, placement and repair stages check
that every macro is inside the core, on the manufacturing grid and overlaps no
other, and detailed placement runs check_placement. Signals route on M2 to M7
and clocks on M4 to M7. M8 and M9 carry power only. OpenROAD runs with four
threads throughout.

The placer sees functional timing (scan_en at 0), and scan_en is held out of
its repair, because rebuffering an 11,000-pin net inside the timing-driven
placer did not end in ten minutes. repair_design buffers scan_en after the
stitch.

scripts/check_floorplan.tcl holds the placed database and the flow settings to
the targets: utilization at the floorplan within 0.005 of 0.56, aspect within
0.005 of 1.4, no row inside a halo (and no cell, once the cells are legal),
each macro's pins facing a channel of its own inside the core, pin sides, the
matching west and east bands, no north pin, eight chains of lengths within one, every scan flop in exactly one chain, a
clock change only through a lockup latch, and nothing of a signal above M7.
The unused spare flops, named spare_NN_flop_N and clocked from a spare tie
net, are left out of the chain count, and the check says how many. A spare
flop on a clock counts like any other and must be in a chain.
make check_floorplan_bad moves one response pin 10 um above the band in a copy,
mirrors one bank in another, joins an unused spare flop's clock pin to a clock
net in a third (on a database without spares, such as the stitched one, it adds
a clocked flop under the spare rule's name), and adds an M8 segment to a signal
net in a fourth, and fails unless the check fails on each. make
flow_ci runs the stages through the stitch and both floorplan targets on the
stitched database, and make early runs sign-off's early checks on the placed one.
