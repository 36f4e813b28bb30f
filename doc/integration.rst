Integration notes
=================

Killarney-DMM is delivered as one hard macro for each RT core, 144 copies on
the GPU. The traversal unit feeds the request port on the west edge and the
intersection unit takes the response port on the east edge. Both buses sit in
the same height band, so a copy mirrored about its vertical axis (MY) on an odd
SM still meets both neighbours with straight wires.

Release 1.2 is a metal-only ECO on the routed database of its base, so the
released layout is the ECO's. Figures come from run 024, the second clean
build of release 1.2 (make signoff from a fresh clone with an empty build
folder), and from
the ECO's final database of that run (build/eco/pnr/final.odb) with its
extracted parasitics, as each section says. A figure of an earlier release is
named as such. Release 1.3 changes only the shift constraints and keeps that
layout: run 026 built it again from a fresh clone with the same figures and
views, and the skew bounds between the clock pins are measured on its
database.

Views
-----

make eco_handoff collects the views of the ECO's final database, which are
release 1.2's, in build/eco/handoff. make handoff does the same for the base in
build/handoff. The abstract, the Liberty models and the pin list are also kept
in views/, so that a change to them shows up in review.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - dmm_top.gds
     - layout
   * - dmm_top.lef
     - abstract, 209.952 x 151.2 um, SYMMETRY Y
   * - dmm_top_ss.lib, dmm_top_tt.lib, dmm_top_ff.lib
     - timing models at SS, TT and FF
   * - dmm_top.v
     - gate netlist, scan chains included
   * - dmm_top.sdc
     - functional constraints as read on the routed layout
   * - dmm_top.spef
     - extracted parasitics
   * - dmm_top_pins.csv
     - every signal pin with its edge, layer, centre, clock and budget

The port delays in dmm_top.sdc name a register clock pin inside the macro as
their reference, so that file records how the macro was signed off and is not
a constraint for the SM.

Placement
---------

The macro may be placed in R0 or MY, which is what SYMMETRY Y allows. The
request pins are on M4 along the west edge and the response pins on M4 along
the east edge, both from 54.6 to 96.6 um above the macro's lower edge. In MY
the two buses swap edges and keep their heights. The clocks, resets, scan and
AXI4-Lite pins are on M5 along the south edge, from 93.7 to 116.4 um, centred
on the macro. The north edge has no pins. The interface document gives every
bus (Killarney-DMM interface, Pins). The abstract puts obstructions on M1 to M9
over the macro, so the SM routes nothing across it. The ECO changed no pin, and
run 024's abstract of the ECO has the same outline, pins and obstructions as
the base's.

Clocks
------

clk (1.0 GHz) and axi_clk (500 MHz) must come from one source with their rising
edges aligned, because paths between the two domains are timed as synchronous
(1 ns) and there is no synchronizer between them. Each clock has its own tree
from its own south pin. The plan aimed both trees at 250 ps.

Insertion delay
~~~~~~~~~~~~~~~

The insertion delay of a clock counts from the macro's clock pin to the clock
pins of its registers (the flip-flops and the scan lockup latch, SRAMs apart).
Sign-off times every input with a BUFx4_ASAP7_75t_R driving it, clk and axi_clk
included, so its clock arrival starts ahead of that driver. We take the
driver's own delay out, because the SM's tree ends in a driver of its own.
The driver's delay is read as the shift that it gives the arrival at the
pin's nearest load, against timing of the same layout without port drivers.
The wire from the pin to that load belongs to the macro and stays in, as does
the driver's slew at the pin. (Up to release 1.2's run 023 the driver's delay
was read as the arrival at the nearest load itself, which took that wire out
too: 3.3 ps on clk at SS in run 023, where the clock_arcs check found the
arcs that far below sign-off's arrival less the driver.) Each register counts at the
midpoint of its early and late arrival, as sign-off measures insertion, which
is the delay without the 5% derate. The late figures keep the 5% late derate
(late arrival less the driver's late delay).

.. list-table:: Insertion delay of the release 1.2 layout, rising edge, routed parasitics, run 024 (ps)
   :header-rows: 1

   * - Clock
     - Corner
     - Driver taken out
     - Min
     - Mean
     - Max
     - Mean, 5% late
     - Max, 5% late
   * - clk (10,880 registers)
     - SS
     - 20.6
     - 243.4
     - 264.2
     - 282.5
     - 285.3
     - 305.0
   * -
     - TT
     - 12.2
     - 184.8
     - 200.4
     - 214.4
     - 215.9
     - 230.8
   * -
     - FF
     - 8.0
     - 150.5
     - 166.1
     - 181.4
     - 178.5
     - 194.9
   * - axi_clk (56 registers)
     - SS
     - 2.1
     - 279.6
     - 282.4
     - 291.7
     - 303.7
     - 312.8
   * -
     - TT
     - 1.4
     - 202.5
     - 205.7
     - 214.6
     - 220.6
     - 229.5
   * -
     - FF
     - 1.0
     - 158.7
     - 161.9
     - 170.4
     - 173.1
     - 181.7

The figures come from scripts/check_models.tcl (make own_check_models) on
release 1.2's final database (run 024's ECO layout), with its extracted
parasitics and its Liberty models. The axi_clk count includes the two spare
flops that the ECO put on that clock. The same driver takes 20.6 ps on clk and
2.1 ps on axi_clk at SS, because the clk pin carries 12.3 fF (the wire to its
root buffer and a delay buffer) and axi_clk 1.1 fF. Sign-off's means keep the
driver in (284.8 ps for clk and 284.5 ps for axi_clk, run 024), so they put the
two trees 0.3 ps apart. From the pins, the clk registers come 18.2 ps ahead of
the axi_clk registers at SS, 5.3 ps ahead at TT and 4.2 ps behind at FF. The SM
should balance the pins against the table, not against sign-off's means.

The specification's 350 ps limit is checked by scripts/check_clocks.tcl on the
late arrival with the driver in, which is the harder reading: at most 327.1 ps
on clk and 315.1 ps on axi_clk at SS (run 024). The ten SRAM clock pins hang
on the clk tree ahead of the registers and are no sinks of the figures above
(272.4 to 312.8 ps in the same reading, run 024).

The Liberty models carry each tree as min_clock_tree_path and
max_clock_tree_path arcs on clk and axi_clk, for both edges: the earliest and
the latest register of the table. A falling edge comes later through the
buffers, so at SS the clk arcs read 243.4 to 282.5 ps rising and 254.1 to
297.0 ps falling. The model check compares every arc with the flat timing of
the routed database on the same definition at SS, TT and FF, within 10 ps. On
run 024's models every clock-tree arc matches to the 0.1 ps that the check
prints, and the port arcs lie within 1.4 ps. Note that OpenROAD's tree
builder, with its insertion-delay option, balances a macro pin on the mean of
the rising and falling max arcs, 289.8 ps for clk at SS, which lies 25.6 ps
above the registers' mean rising-edge insertion.

The models of release 1.0 (views/ at f5c7372) carry the model writer's own
arcs instead. They have no derate and no driver, but an ideal edge at the pin
and more sinks than the registers (the earliest clk sink at SS is an SRAM clock
pin, table0.ram/clk). At SS they read 211.3 to 268.4 ps for a rising clk. On
release 1.0's own layout, with the driver's delay then read as the arrival at
the nearest load, their min arcs lay up to 18.8 ps below flat timing (5.7 ps at
FF), so the model check failed them at SS. These release 1.0 figures were not
measured again.

Skew between the clock pins
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Skew between the two pins shifts every register path between the domains by
the same amount. scripts/domain_skew.tcl times those paths on the final
database in both modes at SS, TT and FF, once as sign-off does and once with
each pin's driver delay taken out by a negative source latency, so that both
pins see the clock edge at the same time, as in the table above. On release
1.3's final database (run 026's ECO layout), with its extracted parasitics, the
worst slacks are (ps):

.. list-table:: Register paths between the domains, both pins on the edge, 5% OCV, run 026
   :header-rows: 1

   * - Mode
     - Corner
     - axi_clk to clk, setup
     - axi_clk to clk, hold
     - clk to axi_clk, setup
     - clk to axi_clk, hold
   * - func
     - SS
     - 490.0
     - 140.2
     - 261.9
     - 55.6
   * - func
     - TT
     - 662.9
     - 80.5
     - 323.3
     - 41.9
   * - func
     - FF
     - 754.6
     - 41.6
     - 350.6
     - 37.3
   * - shift
     - SS, TT, FF
     - 9,490 or more
     - as func
     - 4,761 or more
     - as func

A clock pin that arrives late by some amount takes that much hold from the
paths into its domain and setup from the paths out of it. So clk may reach its
pin at most 41.6 ps after axi_clk (hold at FF from regs.level_limit[0] to
ingest.raw_level[0]), and axi_clk at most 37.3 ps after clk (hold at FF from
regs.conservative_rays[31] to regs.s_axi_rdata[31]). As sign-off times them,
with the BUFx4 on each pin, the two hold slacks at FF are 34.0 and 43.6 ps,
because that driver takes 7.0 to 8.5 ps on clk and 0.9 to 1.1 ps on axi_clk
at FF. These bounds replace those of release 1.0's layout (36.9 and 31.3 ps,
run 013).

The STATUS clear of release 1.2 added register paths from axi_clk to clk, from
its request flop (spare_03_flop_0) into spare_03_flop_1 and
regs.conservative_seen, and from regs.write_value[2] through the clear terms
into regs.overflow_seen. They set the worst setup from axi_clk to clk in
functional mode. The shift reading clocks every register and times the D and
SI pins alike, so its worst hold each way is the functional one; its worst
setup from clk to axi_clk is the lockup latch's hop in chain 7, with about
4.8 ns to spare. The script runs again on a new layout
with::

    DMM_DATABASE=build/eco/pnr/final.odb DMM_SPEF=build/eco/views/dmm_top.spef \
    DMM_WORK=build/own/domain_skew DMM_THREADS=1 \
    openroad -no_init -exit -threads 1 scripts/domain_skew.tcl

Resets
------

rst_n and axi_rst_n are synchronous and active low. Each is registered at entry
and timed like data against its own clock (400 ps input delay), so the parent
must drive it from a register on that clock. A reset pulse must be at least one
cycle of its clock long. With the reset sampled high at edge e, the port behind
it accepts a transfer at edge e + 3 of its clock at the earliest. Either reset
may be asserted alone. A core reset flushes every ray while AXI keeps
answering, and an AXI reset restores the registers while the core keeps
running. The interface document gives every outcome (Killarney-DMM interface,
Outcomes where requests meet).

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

The budgets count from the mean clock arrival at the macro's registers, so the
parent's logic and wires before a request input may take 400 ps after the clk
edge as the macro's registers see it, and the macro leaves 450 ps after a
response output for the wires and logic beyond it. Every input is timed with a
BUFx4_ASAP7_75t_R driving it and every output with a 5 fF load. The Liberty models
were written without the driving cell, so their arcs start at the pin and the
parent's own driver adds its delay. A load above 5 fF slows an output beyond
the sign-off figures, and the models give the delay at the real load.

Power
-----

Signals use M1 to M7. M8 and M9 carry the supply only, and the macro's supply
pins are its 33 vertical M9 straps (17 VDD, 16 VSS), 1.6 um wide, one every
6.25 um from x = 4.976 to 204.976 um, each running from 2.151 to 149.049 um in
y (run 024's abstract, the same as the base's). The SM feeds them from bumps
that lie directly on them.

Bump map
~~~~~~~~

VDD and VSS bumps each sit on a 50 um grid, the VSS grid 25 um off the VDD grid
in x and in y. The macro must be placed so that a VDD bump column runs down its
vertical centre line and a VDD bump row lies 12.5 um below its horizontal centre
line. In the macro's own frame (origin at the lower-left corner of the 209.952 x
151.2 um outline) the bumps are then:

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

The map is the same in R0 and in MY. Mirroring takes x to 209.952 - x, which
maps each column list onto itself, and y does not change. Each bump lands on an
M9 strap and an M8 strap of its own net in both placements, which
scripts/check_bumps.tcl confirms on the final database (make own_check_bumps,
54 bump and layer pairs in each placement on run 024's ECO layout).
Sign-off's IR drop run feeds each supply at these points alone.

Power and IR drop
~~~~~~~~~~~~~~~~~

The figures come from sign-off's report of the ECO in run 024
(build/signoff/dmm_eco/report.json), on the bench workload at TT. The SRAM
part is an estimate, because the SRAM models are typical-only, and sign-off
adds the specified 1.5 mW for each queue bank and 2.5 mW for each ray table
(17 mW in all) to what their Liberty models give. The static drop is that
inside the macro, fed at its bumps alone.

.. list-table:: Power and static IR drop of the release 1.2 layout, run 024
   :header-rows: 1

   * - Figure
     - Value
   * - power, total
     - 64.38 mW
   * - power, ten SRAMs (estimate)
     - 45.50 mW
   * - power, the macro's own cells
     - 18.88 mW
   * - static drop, VDD
     - 1.74% (12.2 mV), worst at bank[2].queue_a.ram
   * - static drop, VSS
     - 1.63% (11.4 mV), worst at bank[3].queue_b.ram

The drops of the SM grid and the macro add, and the 3% limit holds for their
sum, so the SM's supply may drop at most 1.26% on VDD and 1.37% on VSS at the
bumps.

Test
----

Scan is full, in eight chains of equal length. scan_in[i] drives the first flop
of chain i and the last flop drives scan_out[i]. The flow orders the chains
along the built clock trees, with equal lengths and a single lockup latch. On
run 024's final database 93.4% of the hops join two flops on one leaf net
(10,209 of 10,927). While shifting, scan_en is 1 and both clocks run at 10 ns
from the tester, in phase. scan_en = 1 also holds the test enable of every
clock gate high, so every flop is clocked. In functional mode scan_en must be
0.

.. list-table:: Scan chains of the release 1.2 layout, run 024
   :header-rows: 1

   * - Chains
     - Flops
     - Clocks
     - scan_out after the chain's length in shifts
   * - 0, 1, 2, 3, 4, 5
     - 1,367
     - clk
     - scan_in inverted
   * - 6
     - 1,366
     - clk
     - scan_in as shifted in
   * - 7
     - 1,367
     - 1,311 on clk, lockup latch, 56 on axi_clk
     - scan_in inverted

The lengths and polarities come from the shift simulation
(scripts/scan_shift.sh) of the final netlist, which passes every chain with
10,935 scan flops chained and the 81 unused spare flops left out. The split of
chain 7 comes from a walk of each chain from its scan_out port back through its
buffers and the lockup latch on the same database. Release 1.2's ECO spliced
its three spare flops into chain 7, two on axi_clk after the lockup latch and
one on clk, and then moved two clk flops from chain 7 into chains 4 and 5, so
that the lengths stay one flop apart (build/eco/pnr/reports/eco_chains.txt).

The scan flop (SDFH) has only an inverted output, so the data inverts at every
flop, and the pattern generator must take the inversion from the netlist.
Chain 7 is the only one that crosses between the domains. A DLLx1 lockup latch
on clk (scan_lockup_7) sits where it does, so that the first axi_clk flop
cannot see the last clk flop's new value on the same edge.

scan_en changes only between shift and capture, at the tester's 10 ns period.
The flow times its paths to about 11,000 scan enable pins of flops and clock
gates with that whole period for setup, so the tester must switch
scan_en at least one 10 ns cycle before the clock edge that depends on it. In
shift mode the scan inputs and outputs have 4.0 ns each way. make own_checks
runs a shift simulation of the final netlist through every chain, with both
resets held low.

SRAM timing
-----------

The SRAM macros (fakeram_256x64 and fakeram7_64x256) come with typical timing
views only. Every corner of the macro uses them with a 10% derate (0.90 early,
1.10 late) in place of the 5% on-chip variation of the other cells. So every
path into or out of an SRAM, and every Liberty model of the macro, is an
estimate.

Known weaknesses
----------------

The trees were balanced with the BUFx4 on each pin, as sign-off times them.
From the pins, the clk registers come 18.2 ps ahead of the axi_clk registers at
SS (run 024), close to the macro's own 20 ps limit for the two roots, because
the clk pin carries 12.3 fF and axi_clk 1.1 fF. That limit is checked with the
driver in and on the late arrival, where the two means lie 1.3 ps apart
(run 024).

Hold at FF is the thin margin, +6.5 ps from project.row_fields[12] to
ray_stage.slot[3].stored[12], and setup at SS is +26.7 ps (run 024). The
worst hold on an SRAM input is +13.8 ps at FF (bank[2].queue_a.ram, write data),
which rests on the derated typical model.

For the design review's own far ray, which starts from o_h = 1e6 and 20,000
units away in (u, v), the error term widens the footprint so that 240 leaves
are returned against the 30 of the same ray started at the shell
(Killarney-DMM design review, DR-1). The result is a superset, so no hit is
lost, but the intersection unit gets eight times as many leaves to test for
such a ray.
