Run 015: hold repair with sized delay cells
===========================================

In release 1.0 (run 013) hold repair inserted 3,690 cells at the repair stage
and 151 more at global route, every one a BUFx2_ASAP7_75t_R, although the
stage offered the four HB delay cells. A port input needed 3.5 buffers on
average and an SRAM input 2. This run repeats the repair stage and global
route of run 013 on a copy of its 7_scan.odb, with the delay cells that the
resizer can use and one cell sized from each path. The repair stage and
global route ran on three threads at commit 01cd86c, on a fresh copy of
7_scan.odb. Detailed routing, the ECO and sign-off were not run.

Why the HB cells were never picked
----------------------------------

The resizer's hold pass (RepairHold::findHoldBuffer in OpenROAD 26Q2) takes
the buffers that are not dont-use and keeps only those of the least leaky
threshold voltage among them, on the shortest site, before it ranks them by
delay per area. The flow offered HB1xp67 to HB4xp67 in their LVT versions
(_L), while the RVT buffers stay usable, so the filter dropped every HB cell
and the best RVT buffer by delay per area, BUFx2_ASAP7_75t_R, was left. We ran
report_buffers -filtered in a session on a copy of 7_scan.odb after the
stage's repair_design, with each offer in turn (the VT lines are those with
the LVT cells offered)::

    VT type[index]: # buffers, ave leakage
      R      [2]: 12, 3.8e-09
      L      [1]: 16, 2.0e-08
      SL     [3]: 12, 1.7e-07

    HB*_L offered (1.0):   BUFx2_ASAP7_75t_R is the buffer chosen for hold fixing
    HB*_R offered:         HB4xp67_ASAP7_75t_R is the buffer chosen for hold fixing
    HB1xp67_R offered:     HB1xp67_ASAP7_75t_R is the buffer chosen for hold fixing

The buffer list is not the cause in this build. It is drawn again from the
dont-use marks at every call: after unset_dont_use, report_buffers lists the
four HB cells, and with set_opt_config -disable_buffer_pruning the list grows
from 36 to 40 cells and the pass picks HB4xp67_ASAP7_75t_L.

The pass inserts one cell type for the whole design. With the four RVT cells
offered it would take HB4xp67 for every fix, about 45 ps at FF and 110 ps at
SS, also where a few picoseconds are missing. That variant was not run as a
stage.

What each class needs
---------------------

flow/hold_cells.tcl splits the need of every endpoint under the 10 ps margin
at FF before it repairs. The clock term is the capture clock after the launch
as OpenSTA counts the skew (with the 10 ps hold uncertainty), and for a port
the capture clock after the mean arrival that its budget starts from::

    hold need SRAM input       495 endpoints  worst slack  -38.1 ps  clock term  10.6 to  54.4, mean  33.4 ps  library hold mean  50.0 ps
    hold need port input       375 endpoints  worst slack  -36.5 ps  clock term   8.1 to  23.1, mean  16.6 ps  library hold mean   4.8 ps
    hold need register pair    627 endpoints  worst slack  -11.9 ps  clock term  22.7 to  62.9, mean  48.5 ps  library hold mean   4.7 ps
    hold need scan hop          41 endpoints  worst slack   -0.9 ps  clock term  47.9 to  73.8, mean  60.9 ps  library hold mean   5.0 ps

The SRAM inputs carry the 50 ps hold of their models, and at FF their clock
comes on average 23 ps after that of the registers that feed them, although
the tree stage aims it 30 ps ahead of the registers' mean at SS. The port
registers under the margin lie 8 to 23 ps after the mean at FF, a spread of
15 ps, close to 1.0's port skew of 15.4 ps. Register pairs miss by the skew
between their branches (about 13 to 53 ps without the uncertainty), because
their registers' own hold is about 5 ps.

Fix
---

repair(delay_cells) lists HB1xp67 to HB4xp67 in RVT. For every net with
endpoints under the margin, hold_cells.tcl puts one HB1xp67 in front of those
endpoints, at their centre, so next to the capturing register or SRAM pin. In
rounds, each cell that still leaves hold under the margin grows one size, and
a cell that takes setup below the 10 ps margin goes one size back and stays
there. A cell that leaves its net over the slew or capacitance limit is taken
out again. The repair then offers HB1xp67_ASAP7_75t_R alone to repair_timing
-hold for what is left, with the stages' buffer share of 20% in place of the
30% that the 12,720 buffers of run 004 once needed. Global route and the ECO
get the same offer through repair(hold_cells). The clock tree is not touched, so the port
registers keep their clock arrivals and the request arcs of the models and
the scan hops do not move. From the stage's log::

    hold cells: 1439 delay cells placed for 1538 endpoints
    hold cells: round 1, 653 resized, 0 taken out for setup
    hold cells: round 2, 605 resized, 0 taken out for setup
    hold cells: round 3, 554 resized, 0 taken out for setup
    [INFO RSZ-0026] Removed 2 buffers.
    hold cells: 2 taken out for slew or capacitance
    hold cells: inserted 1437 delay cells (HB4xp67_ASAP7_75t_R 554, HB3xp67_ASAP7_75t_R 51, HB1xp67_ASAP7_75t_R 784, HB2xp67_ASAP7_75t_R 48)
    slack delay_cells  fast  setup   288.5 ps  tns       0.0 ps  hold   -10.9 ps
    HB1xp67_ASAP7_75t_R is the buffer chosen for hold fixing
    [INFO RSZ-0046] Found 145 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 110 hold buffers.

The first run of the stage had no such check. There one HB1xp67 took 30 SE
pins of a scan enable branch (839 ps of slew, 41.9 fF on its 23 fF limit) and
a second left 354 ps of slew, which global route's repair_design mended.

Results
-------

make -f flow/analysis.mk hold_classes on 7_scan.odb against 8_repair.odb, for
run 013's databases and for this run's. The script now sorts an endpoint by
the start of its worst hold path before repair, because a cell at the
capturing pin no longer has the port or register as its own driver. On run
013 that moves 14 cells from logic to the ports and 106 to the register
pairs, against the table in record 013.

.. list-table::
   :header-rows: 1

   * - Class
     - Run 013 cells
     - Run 013 endpoints
     - Run 015 cells
     - Run 015 endpoints
   * - scan hop, two leaf buffers
     - 29
     - 33
     - 33
     - 33
   * - scan hop, gated and free branch
     - 5
     - 8
     - 8
     - 8
   * - port input
     - 1,323
     - 390
     - 419
     - 375
   * - SRAM input
     - 904
     - 451
     - 492
     - 495
   * - functional, from a register output
     - 1,429
     - 1,295
     - 595
     - 659
   * - Total
     - 3,690
     - 2,177
     - 1,547
     - 1,570

Endpoints count the pins below the cells with a hold slack under the margin
before repair, so a cell near the start of a path counts all of its loads.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 013
     - Run 015
   * - hold cells, repair stage (8_repair.odb)
     - 3,690 BUFx2
     - 1,547 (892 HB1, 48 HB2, 51 HB3, 554 HB4, 2 BUFx2)
   * - hold cell area, repair stage
     - 269.0 um2
     - 116.7 um2
   * - hold cells, global route (9_grt.odb)
     - 3,841 BUFx2
     - 1,683 (1,022 HB1, 48 HB2, 51 HB3, 547 HB4, 15 BUFx2)
   * - hold cell area, global route
     - 280.0 um2
     - 124.5 um2
   * - instances, global route
     - 67,691
     - 65,539
   * - design area after repair
     - 18,591 um2 (62%)
     - 18,438 um2 (61%)
   * - setup at SS, repair / global route (estimate)
     - +10.9 / +10.5 ps
     - +10.9 / +10.2 ps
   * - hold at FF, repair / global route (estimate)
     - +9.1 / +8.5 ps
     - +10.0 / +9.5 ps
   * - hold endpoints repaired at global route
     - 134, 151 cells
     - 139, 136 cells

The BUFx2 are hold cells that the resizer resized: two that its hold pass
sized up for slew or capacitance at the repair stage, and 13 delay cells that
setup repair changed at global route.

The port inputs now take 1.1 cells each and the SRAM inputs one. HB4xp67 is
the longest delay cell of the kit (about 45 ps at FF), and 554 cells reached
it. The resizer's pass went on the endpoints left short. In the first run of
the stage 103 of its 106 cells did not sit next to a delay cell, since the
resizer buffers nearer the start of a path.

axi_clk's mean latency at SS is 267.0 ps after repair and 275.4 ps after
global route, where run 013 had 272.6 and 281.6 ps. The tree stage gave
267.3 ps, so in run 013 something in the repair stage, most likely the
legalization around its 3,690 buffers, slowed axi_clk by about 5 ps, and here
it did not. That was not traced. clk is unchanged. The root balance of the
next sign-off will therefore differ from run 013's 3.7 ps.

Hold margin
-----------

The margin stays at 10 ps on the placement estimate. Against the extraction of
the final database of run 009 (record 012) the estimate was within 6.4 ps for
99% of the endpoints under 40 ps and 10.4 ps for 99.9% at placement, and
within 19.5 ps for 99.9% at global route, where the SRAM inputs make the tail.
So the margin covers the placement estimate at the 99th percentile with 3.6 ps
to spare and is 0.4 ps short at the 99.9th, while the tail at global route is
left to the ECO on extracted parasitics. The comment at repair(hold_margin)
gives these figures. The gap was not measured again on this run.

Not run or not checked
----------------------

Detailed routing, the ECO, extraction, sign-off and the model check were not
run, so hold at FF against the +2 ps floor, setup at SS extracted, power and
the port skew as sign-off measures it are open. The slacks above are
estimates. The four-cell variant of the resizer's offer was not run as a
stage. The setup branch of hold_cells.tcl did not act here. It was tried once
in a session on 7_scan.odb with a 300 ps setup margin, where it took 46 cells
out in its first round (RSZ-0026), and the rest settled in four rounds. The
SRAM clock that trails its launching registers at FF comes from the tree stage
and was not changed here. doc/backend.rst still gives a 9 ps margin and says
that the repair never picks an HB cell, and the README still lists the
BUFx2-only repair and a hold-margin comment in flow/settings.tcl that is no
longer there.
