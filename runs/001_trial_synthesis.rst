Run 001: trial synthesis and the lane count
===========================================

The full RTL was synthesized by the flow's synthesis stage (ORFS, Yosys with
read_slang, the slow corner, LVT, RVT and SLVT, DFFHQx4 barred, empty adder
map and -noabc) at both lane counts the specification allows. The counts come
from the flow's synth_stat report.

.. list-table::
   :header-rows: 1

   * - LANES
     - Cells
     - Buffers and ties
     - Cells without them
     - Flip-flops and gates
     - Area with the macros (um2)
   * - 2
     - 58,623
     - 4,025
     - 54,598
     - 11,014
     - 16,656
   * - 1
     - 49,579
     - 3,541
     - 46,038
     - 9,358
     - 13,821

The plan's 51,000 cells is an estimate of placed cells. Counted as sign-off
counts size (logic cells, buffers and ties aside), LANES = 2 lies 3,598 cells
from it and LANES = 1 lies 4,962 away, so LANES stays at 2. Counted with the
buffers, LANES = 1 lies nearer (1,421 against 7,623). We keep 2 because the
sign-off measure decides and because only two lanes can reach the specified
1.8 parents per cycle: one lane expands one parent a cycle at most.

The later synthesis of the same RTL in run 003 gave 59,497 cells with the ten
macros, the small difference coming from RTL edits between the two runs.

The ten macros take 8,730 um2 of the area, so the standard cells of the
LANES = 2 netlist take about 7,930 um2, against the plan's estimate of
7,100 um2 (51,000 cells at 0.14 um2). About a fifth of the cells are
flip-flops; the response FIFO alone holds 3,257 of them and the projection
2,733.
