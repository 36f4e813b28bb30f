Killarney-DMM back end
======================

The back end takes the placed database (build/pnr/6_dpl.odb) through the spare
cells, the clock tree, timing repair, global and detailed routing, a scripted ECO and fill to the
final database, its GDS and the hand-off views. Every stage is an OpenROAD
session of its own, run by make through flow/stage.sh, and saves a database
that the next stage reads.

.. list-table::
   :header-rows: 1

   * - Target
     - Output
     - Work
   * - spares
     - build/pnr/6_spare.odb
     - spare cell groups placed, tied off and fixed
   * - cts
     - build/pnr/7_cts.odb
     - clock trees for clk and axi_clk, SRAM clocks, balancing
   * - scan_order
     - build/pnr/7_scan.odb
     - scan chains taken apart and stitched again along the built trees
   * - repair
     - build/pnr/8_repair.odb
     - constraints read again on the tree, slew, setup and hold repair
   * - global_route
     - build/pnr/9_grt.odb
     - global route, repair on its parasitics, antenna check
   * - detail_route
     - build/pnr/10_drt.odb
     - detailed route
   * - eco
     - build/pnr/11_eco.odb
     - repair of what is left at extracted parasitics, routed again
   * - eco_clean
     - build/pnr/11_clean.odb
     - router violations that the ECO left, routed again in a new session
   * - finish
     - build/pnr/final.odb
     - fill, final database, DEF and netlist
   * - gds
     - build/pnr/final.gds
     - GDS by KLayout, and a picture of the routed layout
   * - views
     - build/views/
     - LEF abstract, Liberty at SS, TT and FF, netlist, SPEF and SDC

Corners and constraints
-----------------------

Every stage loads the slow (SS) and fast (FF) corners together. The libraries
are the ones that setup.tcl names for the slow corner, read a second time with
the fast corner's files. The SRAM models have a typical view only and serve
both corners, with the 10% derate of the common constraints. From the tree on,
every stage reads dmm_flow.sdc with the tree marked as built, so that the port
budgets count from the mean register clock arrival, and scan_en stays free so
that hold repair sees the shift paths as well as the functional ones.

Spare cells
-----------

From release 1.2 the base layers carry spare cells, so that a change found
after the base masks are made can be wired in metal alone. The mix follows
what a late change in this block would need. Most such changes land in the
register slave, the sequencer or the response logic: a new control or status
bit, a decode of one more address, an enable or a clear. That takes two-input
decode gates, inverters (every scan flop has only QN, so polarity often has to
be turned), AND-OR and OR-AND terms for enables and muxes, and flip-flops on
each clock, because a request made on axi_clk that must act once on clk needs
a register on both sides (design review R12-2). The library has no 2:1 mux, so
AO22 serves as the mux, and also as a two-input AND with its inputs paired.
Each group also carries buffers and a delay cell for the hold and drive fixes
of the new paths, and one tie cell.

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Use
   * - NAND2x1, NOR2x1
     - 2 each
     - decode, enables
   * - NOR3x1
     - 1
     - three-input decode or clear
   * - INVx1
     - 2
     - polarity
   * - AOI21x1, OAI21x1, AOI22x1
     - 1 each
     - enable and select terms
   * - XOR2x2
     - 1
     - compare, toggle, parity
   * - AO22x1
     - 1
     - 2:1 mux, or AND with paired inputs
   * - BUFx2
     - 2
     - port buffer, long wire
   * - HB1xp67
     - 1
     - hold delay
   * - SDFHx1
     - 2
     - a new register on either clock, with scan
   * - TIELOx1
     - 1
     - holds every spare input low

All spares are RVT, like most of the logic, for their leakage. The group is
18 cells and 2.25 um2. Every spare input is on the group's tie net and every
output is open. The flops are scan flops whose clock, D, SI and SE are tied,
so they load no clock net and cost no tree buffer or clock power. A change
that uses one joins its clock pin to its register's clock net, its SE to
scan_en, and splices it into a chain on that clock, ahead of a flop on the
same clock net whose scan input comes from another flop, so never at a
chain's end. The stitch cuts one walk of the clk tree and then the axi_clk
tree into eight chains, so only the last chain holds axi_clk flops (after its
lockup latch) and an axi_clk spare can only go there; a clk spare goes into
the shortest chain that has a hop on its clock net. The ECO then evens the
lengths to one flop apart again: of the ways to give the remainder's extra
flop to some chains, it takes one that moves the fewest flops, and moves each
from a chain over its target to one under it, out of a hop between two scan
flops and into a hop nearby, taking the pair with the shortest new hops (20 um
added for a hop between two leaf clock nets). Only short scan nets near the
flops change. Moving a chain's first or last flop instead would reroute a
scan port's long net, which may lie on the layers that the ECO holds
(eco/scan_splice.tcl).

The groups stand on a grid of 25.92 by 21.6 um (480 sites by 80 rows) over
the rows, at least 4 um clear of every SRAM and off the bank channels, so
that any point of the logic is within about 24 um of a group. Where the
register, sequencer and response logic sit (the middle 90% of each unit's
cells after placement, found by name), a second point at the middle of
each grid cell halves that distance. On release 1.2's placement this gives
36 grid points and 6 dense points, 42 groups of 756 cells (1.28% of the
59,058 cells at this stage, about 1.2% of the routed cell count) and 94.3
um2. They add 94.3 / 30,203 = 0.31 points of utilization, 55.95% to 56.26% of
the fixed core at the floorplan's count and about 60.5% against release 1.1's
60.2% routed (stage log of build/pnr/6_spare.odb; the routed figure of
release 1.2's base is in the README).

flow/spares.tcl places each group as a run of cells at its grid point,
legalises with the rest of the placement (1.1 um of largest move), marks the
spares FIXED and sets dont_touch on the gates, the tie cells and the tie nets,
so that repair, the tree and routing work round them. The flops are left
free, because a dont_touch flop stops the tree builder. Their tied clocks
make check_setup report them as unclocked: the stages pass those pins by the
spare rule's names (spare_NN_flop_N) and stop on any other. The scan reorder
leaves the spares out of the chains.

Clock trees
-----------

Both trees start at their own south pins and are built from SLVT buffers
(BUFx12, with a BUFx16f at each root). The builder clusters up to 30 registers
within 40 um on one BUFx8 LVT leaf buffer and adds no dummy loads. Left to its
defaults it chose about ten registers per BUFx12 SLVT leaf and evened out its
leaf loads with 769 dummy inverters, and the leaf buffers alone took 4.4 mW of
the workload's power (runs/015_power_baseline.rst and
runs/015_clock_tree.rst). Trees under 200 registers, those of most clock gates,
are not clustered by the builder, and their leaves are root buffers. The tree builder puts macros on a tree
of their own, which clocks the SRAMs well ahead of the registers that feed
them, so the SRAM clock pins are taken off before the tree is built and
connected again afterwards, once the register tree is balanced. The registers
beside the banks are all behind clock gates, so the nearest free leaf lies 50
to 100 um from each SRAM, and an SRAM clock pin is a heavy load (25 fF). Each
SRAM gets a chain of three buffers of its own: one beside the driver of its tap
on the register tree, so that the tap net carries only a short stub and the
registers below it keep their timing, one halfway to the SRAM, and one at the
SRAM that drives the clock pin alone. The tap starts two levels above the
nearest free leaf and moves up the tree, one buffer at a time, until the
SRAM's clock arrives no later than 30 ps (plus 8 ps of tolerance) ahead of the
registers' mean at the slow corner. An SRAM clocked ahead of the registers
that feed it needs fewer hold cells on its data inputs, and its read data
leaves earlier.

The builder brings the clock gates in on a tree of their own as well, and
matches their branches to the free registers only coarsely. The registers
behind some gates came in 50 to 80 ps early, and each scan hop from such a
register to a late one missed hold. The stage therefore measures every leaf net
at the slow corner and puts buffers ahead of the driver of each leaf that is
early on average by more than half a buffer's delay, one buffer for each 18 ps,
in two passes.

The builder pads the gates' branches with delay buffers, and overshoots: a few
gated branches came in 20 to 40 ps after the mean, and they alone set the
insertion delay. Before the leaves are balanced, each delay buffer whose
registers are late on average by more than 12 ps is taken out and its loads
moved to its input net, in up to three passes; within a pass, a buffer below
one that went waits for the next look.

axi_clk reaches only a few dozen registers, so its tree is far shorter than
that of clk. Every register read crosses between the two clocks, so the
shorter tree gets a chain of buffers ahead of its root, at its port, until
clk's mean latency at the slow corner lies 20 ps (cts(root_offset)) after
axi_clk's, within 10 ps. Once extracted, clk's trunk comes in about 20 ps
earlier against axi_clk than this stage estimates (run 009: 20.4 ps), so the two
means then meet (run 013: 3.7 ps apart). The stage fails if they end more than
20 ps from that aim after legalization. Clock wires are estimated on M5
(19 ohm/um) rather than with the platform's default for clock nets
(51 ohm/um). A fit of the extracted clock nets by layer (scripts/clock_rc.py)
was tried in its place and put the SRAM clocks 30 to 140 ps late at this stage,
and no single pair of wire figures removed the difference between the two
clocks (runs/012_closure_causes.rst).

Scan order
----------

The chains are stitched after global placement by location, before any tree
exists, and in run 009 the hops between flops on different branches took 6,432
of the 10,003 hold cells. Once the trees are built, the scan_order stage takes
the chains apart, with their lockup latch and any buffer that drove only scan
inputs, and stitches them again along a depth-first walk of each tree, clk
first and then axi_clk, going to the nearest flop or branch next. The flops are
cut into eight chains of equal length, one lockup latch sits where clk's flops
end, and no chain ends on a flop that samples a port. In run 013 90.5% of the
hops join two flops on one leaf buffer, and 34 hold cells sit on scan hops.

Repair and routing
------------------

Repair after the tree fixes slew and capacitance with 10% margins. It then
moves every LVT scan flop to its RVT twin where the setup slack at each of its
pins is at least 50 ps (flow/flop_vt.tcl). The RVT flop takes about 15% less
power on each clock edge, and its clock-to-output is about 27 ps longer at SS
and its setup 8 ps longer, so 50 ps leaves room for both and for the derate.
The slower output also helps hold on every path that the flop launches. Setup
is then repaired at the slow corner with a 10 ps margin on top of the 30 ps
uncertainty and the 5% derates, which takes care of the few paths between two
swapped flops that lose their margin.

Hold is repaired at its cause, one delay cell for each endpoint under the
10 ps margin at FF (flow/hold_cells.tcl). The cell goes next to the capturing
pin, starts as HB1xp67 and grows one size a round, up to HB4xp67, until hold
meets the margin, and steps back a size where setup would drop under its own.
Port inputs keep their capturing registers on the tree as built, so the port
skew, the request arcs of the models and the scan hops do not move. The
resizer then repairs what is left with HB1xp67. Its hold pass keeps only the
buffers of the least leaky threshold voltage that are usable, which is RVT
here, so the HB cells must be offered in RVT: in release 1.0 they were offered
in LVT and every hold cell was a BUFx2 (runs/015_hold_repair.rst). Every HB cell has the same
weak output stage, about 21 ps of slew per fF, and an SRAM data pin is a 5 fF
load whose nearest free row can lie 40 um away. Once the hold cells are
legalized, each delay cell whose slew on the placement estimate is over
240 ps (the libraries' 320 ps less 25%) gets a BUFx2 beside it that drives its
loads: in run 016 the worst such cell read 283.3 ps at placement and 342.5 ps
once extracted, 21% more. The 10 ps
margin covers the gap between the placement estimate and extracted hold at FF
for 99% of the endpoints on run 009 (6.4 ps; 10.4 ps for 99.9%;
scripts/hold_slacks.tcl and scripts/hold_gap.py). At global route the SRAM
data inputs push the 99.9th percentile to 19.5 ps, and the ECO repairs what the
margin leaves.

Signals route on M2 to M7 and clocks on M4 to M7, with the global router's
capacity reduced by 25% on every layer. M8 and M9 carry the power mesh only.
Timing is repaired again on the global-route parasitics, and only the nets
that the legalizer moved are routed again. Repair can put a repeater on a
Steiner point over a bank, further from a free row than the legalizer looks,
so every new cell inside a macro's halo is first moved just past its nearest
edge (flow/legalize.tcl). ASAP7's technology LEF has no
antenna rules, so the antenna check finds nothing to repair. Detailed routing
runs on eight threads. The ECO stage reads the routed parasitics at sign-off's
three corners (SS, TT and FF), extracted with the kit's cut resistances as
sign-off's extraction sets them. It repairs when setup at SS is under 10 ps or
hold at FF under 2 ps, the release's floors, each to its floor plus 1 ps, and
pads each new cell by a site on either side. The extraction runs in a session
of its own, because extract_parasitics drops the router's patches from the
database in memory and a detailed route after it stopped on broken
connections. On run 013's routed database the router stopped with DRT-1231 on
an untouched scan-enable pin whether or not a patch was made
(runs/015_eco_floors.rst), so a route that stops so is started again, up to
three times, with the wires of every net on that pin's cell taken out first.
In release 1.2's base such a retry drew the whole design again (its track
assignment covered every net), and it then stayed at 21 shorts round the
seven buffers that split a 101-load net, beside a spare group, for the
remaining 60 iterations. The eco_clean stage therefore starts a new session
from the saved database whenever the ECO's router report lists violations. It
moves the ECO's split buffers four sites apart, takes out the wires of every
net in a violation and of every net on those buffers, and routes them again.
On that database it drew 18 nets again and ended with no violation. Fillers
go in after routing because they carry only the M1 rails.

Views
-----

The abstract, netlist, SPEF and the functional SDC as read on the routed
layout come from one session. Each Liberty model is written in a session of
its own with its corner alone, because with several corners loaded the fast
model took the slow clock-to-output. The models read the functional SDC
without set_driving_cell, which would otherwise add the port driver's delay to
every arc.

Results
-------

Figures of the first complete run up to global route, from build/pnr/6_dpl.odb
(58,432 cells). Times are in ps. Latency is the mean over the registers, skew
the spread between the earliest and the latest register.

.. list-table::
   :header-rows: 1

   * - Stage
     - Corner
     - clk latency, skew
     - axi_clk latency, skew
     - Setup WNS
     - Hold WNS
   * - repair
     - SS
     - 294, 54
     - 310, 7
     - +10.3
     - +16.5
   * - repair
     - FF
     - 183, 46
     - 179, 4
     - +295
     - +8.6
   * - global route
     - SS
     - 304, 51
     - 319, 9
     - +10.5
     - +17.4
   * - global route
     - FF
     - 190, 48
     - 184, 3
     - +289
     - +7.0

Global route ended with no overflow (19% of the capacity used, 533,000 um of
wire). Repair added 12,720 hold buffers and delay cells after the tree and 334
more at global route, which took the utilization from 59% to 64%.
