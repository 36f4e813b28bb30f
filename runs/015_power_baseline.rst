Run 015: workload power of release 1.0 by role
==============================================

Release 1.0 spends 24.1 mW of its own on the workload at TT beside the ten
SRAMs, and a large share of it goes to the clock tree, the hold repair and
registers that are clocked whether they load or not. Before any of these is
changed, scripts/power_split.tcl splits that power by role from sign-off's own
power table, so that later runs can be set against the same table.

The script reads the final database and four files that sign-off writes: the
power table (power/instances.tsv, one row an instance with internal,
switching, leakage and total power), the workload activity
(activity/activity.tcl, toggles per second and duty of every pin), the report
(report.json) and the SRAM power that the limits specify. It walks both clock
trees down from their ports, follows each register's clock pin up through
buffers and inverters to its clock gate or port, classes each hold cell by the
driver ahead of its chain and the pins below it, and gives every other logic
cell the unit of the cells that it drives (or, where it drives no labelled
cell, of those that drive it). The classes must add up to sign-off's clock,
sequential, combinational and macro power and to its total within 1 uW, or the
script stops without a table.

Run
---

The inputs are those of run 014 (commit f5c7372): the final database and
sign-off's power table, activity and report from the build folder of runs 013
and 014, copied into build/release_1.0 first. The script is at commit 55d439b::

    make -f flow/analysis.mk power_split ANALYSIS_THREADS=1 POWER_BUILD=build/release_1.0 ANALYSIS_OUT=build/release_1.0/reports
    make -f flow/analysis.mk power_split_bad ANALYSIS_THREADS=1 POWER_BUILD=build/release_1.0 ANALYSIS_OUT=build/release_1.0/reports

A run takes about a minute on one thread, and two runs gave the same tables.

Power by role
-------------

::

    Role                                         Cells         mW  Sign-off class
    clock buffers                                 1757      7.486  clock
    clock tree dummy loads                         769      0.231  clock
    clock gates                                     83      0.066  clock
    registers and latches                        10932      7.860  sequential
    hold cells                                    3841      0.502  combinational
    port buffers                                   594      0.126  combinational
    placement and repair buffers                  2460      1.507  combinational
    logic                                        44797      6.319  combinational
    fill, tap and end cells                     345259      0.000  combinational
    SRAMs, their models                             10     28.496  macro
    SRAMs, specified                                       17.000  macro
    Total                                       410502     69.594

    sign-off clock             7.7835 mW here,    7.7835 mW in clock_power_mw
    sign-off sequential        7.8601 mW here,    7.8601 mW in sequential_power_mw
    sign-off combinational     8.4540 mW here,    8.4540 mW in combinational_power_mw
    sign-off macro            45.4965 mW here,   45.4965 mW in macro_power_mw
    sign-off total            69.5940 mW here,   69.5940 mW in power_mw
    macro's own power: 24.098 mW (power_mw less macro_power_mw)

Every class matches sign-off to the fourth decimal. The power table itself
holds 52.594 mW. Sign-off adds the specified SRAM power (1.5 mW a queue bank,
2.5 mW a ray table, 17 mW in all) to its macro figure, and the script does the
same. Note that the placement buffers (place*, 2,137 cells) take 1.49 mW, three
times as much as the hold cells.

Against the figures of release 1.0
----------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - As stated for 1.0 (runs 013 and 014)
     - This split (run 014's database)
     - Agrees
   * - macro's own power
     - 24.1 of 69.6 mW
     - 24.098 of 69.594 mW
     - yes
   * - clock network
     - 7.8 mW, 1,757 clock buffers and 83 gates
     - 7.784 mW: 1,757 buffers 7.486 mW, 83 gates 0.066 mW, and 769 dummy loads 0.231 mW
     - power yes; the count leaves out the dummy loads, which the clock figure includes
   * - sequential
     - 7.9 mW, 10,932 registers
     - 7.860 mW, 10,931 scan flops and the lockup latch
     - yes
   * - combinational
     - 8.5 mW
     - 8.454 mW
     - yes
   * - hold cells
     - 3,841, 0.5 mW, every one a BUFx2
     - 3,841 BUFx2_ASAP7_75t_R, 0.502 mW
     - yes
   * - SRAMs
     - 45.5 mW (models 28.5 mW, specified 17 mW)
     - 45.496 mW (28.496 and 17.000 mW)
     - yes
   * - clock buffers on clk and axi_clk
     - 1,736 and 21
     - 1,736 and 21
     - yes
   * - tree builder
     - 1,346 clock buffers for 87 clock nets
     - 1,348 clkbuf_* and 33 delaybuf_* in the database
     - no, see below
   * - balance passes
     - about 390 buffers
     - 376 (339 leaf balance, 30 SRAM clock, 7 root balance)
     - no, see below
   * - port-input hold cells
     - 1,309 on 377 port inputs
     - 1,310 on 347 ports
     - no, 377 counts endpoints

The tree stage's log of run 013 has 87 CTS-0018 lines, one for each of the 87
clock nets that the builder found (CTS-0008), and they add up to 1,346
buffers. The builder also inserted 41 delay buffers (CTS-0037) and 769 dummy
loads (CTS-0207). The database holds 1,348 clkbuf_* buffers. The two more are
probably the clkbuf_regs_* buffers at the heads of clk_regs and axi_clk_regs,
the register trees that the builder splits off each clock (CTS-0011), but we
did not confirm that its count leaves them out. The late-branch passes of the
tree stage took 8 delay buffers out again, and the later passes added 339
leaf-balance buffers, 30 SRAM clock buffers and 8 root-balance buffers, of
which one came out. So 1,757 = 1,348 + 33 + 376, and the "about 390" of the
balance passes is 376, or 409 with the builder's delay padding. With 10,942
clock pins that is one buffer for every 6.2 sinks, as stated.

The port-input figures of run 013 come from scripts/hold_classes.tcl on
8_repair.odb, whose Endpoints column counts the register pins below the cells
with a hold slack under the margin before repair: 377 is a count of endpoints,
not ports. In the final database the port-input cells sit on 347 ports, one to
five cells a port (3.8 on average), and there is one more of them.

Clock cells by kind
-------------------

::

    Kind                                           clk   axi_clk         mW
    builder's tree buffers (clkbuf_*)              775        11      1.927
    builder's leaf buffers (clkbuf_leaf_*)         562         0      4.399
    builder's delay padding (delaybuf_*)            30         3      0.415
    builder's dummy loads (clkload*)               766         3      0.231
    leaf balance (leaf_balance_*)                  339         0      0.285
    SRAM clock chains (sram_clock*)                 30         0      0.453
    root balance (*_balance_*)                       0         7      0.007
    other cells on a clock net                       0         0      0.000
    clock gates (ICG*)                              82         1      0.066
    Total                                                             7.784
    clk: 1736 clock buffers, 1819 clock nets, 10888 register and SRAM clock pins, 1000000000 cycles/s
    axi_clk: 21 clock buffers, 23 clock nets, 54 register and SRAM clock pins, 500000000 cycles/s
    clock gates below another gate: none

The leaf buffers take 4.40 of the 7.78 mW, one for every 19 register clock
pins on clk.
The SRAM clock chains (30 BUFx12) and the delay padding (33 BUFx16f) take
0.45 and 0.42 mW, more than the 339 leaf-balance buffers (BUFx2, 0.29 mW).
The clock cells above the gates, the trunk that feeds them included, are 295
cells and 2.78 mW; the rest hang below the gates.

Registers by gate
-----------------

Of the 10,932 registers, 9,921 sit behind the 83 clock gates and 1,011 are
clocked every cycle. ENA is the duty of the gate's enable, the fraction of
cycles in which it is enabled; GCLK, the gated clock's pulses per cycle, agrees
with it. Q is a register's toggles per cycle of its own clock (1 GHz on clk,
500 MHz on axi_clk). The largest groups by register power, from the script's
table with the families of like gates summed here (ENA averaged)::

    Gate                          Gates    Regs    Regs mW   Clock mW    ENA
    project.pipe_gate                 1    1765      2.377      1.573   0.635
    lane0.c6_gate                     1     262      0.676      0.406   0.964
    second_lane.lane1.c6_gate         1     262      0.663      0.429   0.938
    lane0.c5_gate                     1     336      0.631      0.560   0.964
    second_lane.lane1.c5_gate         1     336      0.596      0.577   0.938
    lane0.row_gate                    1     160      0.179      0.145   0.407
    resp.out_gate                     1     172      0.143      0.207   0.555
    second_lane.lane1.row_gate        1     160      0.140      0.083   0.293
    ingest.raw_gate                   1     330      0.115      0.043   0.081
    regs.counter[0..5].gate           6     192      0.114      0.204   0.433
    resp.entry[0..10].gate           11    1892      0.099      0.054   0.008
    compact.beat[0..7].gate           8     152      0.096      0.147   0.358
    project.phase6_gate               1     464      0.092      0.074   0.093
    ingest.head_gate                  1     493      0.083      0.074   0.084
    ingest.ray_gate                   1     394      0.071      0.066   0.084
    compact.ring[0..15].gate_a       16     320      0.064      0.064   0.066
    compact.ring[0..15].gate_b       16     320      0.061      0.059   0.063
    ray_stage.slot[0..3].gate         4     780      0.052      0.047   0.027

Clock mW is the gate and the clock cells below it, down to the next gate. Most
of the register power sits behind gates that are open most of the time: the
projection pipeline's gate (63.5% of cycles) and the four gates of the lanes'
stages 5 and 6 (94 to 96%) clock 2,961 registers that take 4.94 mW. The
registers behind rarely open gates cost little (the 1,892 registers of the
eleven response entries, open 0.8% of cycles, take 0.10 mW).

The gated groups that load on a minority of cycles are 74 groups with 6,692
registers and 1.28 mW. By power the largest are lane0.row_gate (160 registers,
ENA 0.41), second_lane.lane1.row_gate (160, 0.29), ingest.raw_gate (330,
0.08) and project.phase6_gate (464, 0.09); by register count ingest.head_gate
(493), project.phase6_gate (464), ingest.ray_gate (394), ingest.raw_gate (330)
and each of the four ray_stage.slot gates (195). These are gated already.

Free-running registers
----------------------

Free-running registers are grouped by name, with bit indices and the
synthesis suffix dropped (sequencer.done_pass[1][7]$_DFF_P_ joins
sequencer.done_pass). The activity gives each register's toggle rate, not the
cycles in which any register of a group changes, so a group's share of such
cycles is only bounded, from below by its largest rate and from above by the
sum of its rates. The largest groups by register power::

    Group                                   Clock    Regs    Regs mW     Q mean      Q max      Q sum
    sequencer.done_pass                       clk     192      0.221     0.0008     0.0013      0.153
    sequencer.done_pending                    clk      64      0.081     0.0024     0.0027      0.152
    sequencer.tag_busy                        clk      64      0.077     0.0024     0.0027      0.152
    sequencer.waiting                         clk      64      0.076     0.0024     0.0027      0.152
    second_lane.lane1.result_parent           clk      20      0.037     0.1780     0.5175      3.559
    lane0.result_parent                       clk      20      0.037     0.2095     0.5246      4.190
    lane0.c4_parent                           clk      20      0.034     0.2142     0.5267      4.284
    lane0.c2_parent                           clk      20      0.033     0.2142     0.5267      4.284
    lane0.c3_parent                           clk      20      0.032     0.2142     0.5267      4.284
    second_lane.lane1.c3_parent               clk      20      0.032     0.1848     0.5263      3.695
    sequencer.buffer0                         clk      20      0.032     0.1868     0.5418      3.737
    sequencer.buffer2                         clk      20      0.032     0.2043     0.5229      4.086
    second_lane.lane1.c2_parent               clk      20      0.032     0.1848     0.5263      3.695
    resp.stage_high                           clk      24      0.031     0.0104     0.0140      0.250
    sequencer.buffer1                         clk      20      0.031     0.1997     0.5236      3.994
    second_lane.lane1.c4_parent               clk      20      0.031     0.1848     0.5263      3.695
    resp.stage_rank                           clk      24      0.031     0.0078     0.0114      0.187
    157 groups of 1011 free-running registers, 1.384 mW

Among them, 129 groups with 680 registers and 0.83 mW load on a minority of
cycles for certain (summed rate under 0.5). By power and by count alike the
largest are sequencer.done_pass (192 registers, 0.22 mW), sequencer.done_pending,
sequencer.tag_busy and sequencer.waiting (64 each, about 0.08 mW each),
resp.stage_high and resp.stage_rank (24 each, 0.03 mW each) and resp.head and
resp.tail (11 each). The sequencer has no clock gate at all (531 registers,
0.67 mW). Twelve more groups (77 registers, 0.13 mW) have every rate under 0.5
but a sum over it, so the data cannot tell; the largest are compact.tail_a and
compact.tail_b (12 each) and compact.resp_in_slots (8). The parent pipelines
of the lanes and the sequencer's buffers have bits that change on more than
half the cycles.

This confirms the first rough look for sequencer.done_pass (192 registers,
0.0008 toggles per cycle on average, 0.0013 at most), sequencer.done_pending,
sequencer.tag_busy and sequencer.waiting (64 each, 0.0024 on average). It
corrects it for resp.resp_data and the counters in regs, which are gated:
resp.resp_data (164 registers) sits behind resp.out_gate, open 55.5% of
cycles, and each 32-bit counter in regs behind a gate of its own
(regs.counter[0] to [5], open 0.8% to 99.1% of cycles).

Registers and logic by unit
---------------------------

::

    Unit                      Regs     Gated     Regs mW     Logic    Logic mW
    bank                         0         0       0.000       887       0.066
    compact                    879       792       0.333      1119       0.156
    ingest                    1316      1314       0.286      5695       0.140
    lane0                     1188      1072       1.747      7694       1.655
    no unit                      0         0       0.000       176       0.000
    project                   2733      2722       2.605     15207       2.539
    ray_stage                  989       975       0.108       526       0.010
    regs                       256       224       0.146       927       0.030
    resp                      2153      2064       0.359      3171       0.117
    second_lane                  1         0       0.001         0       0.000
    second_lane.lane1          872       758       1.590      6094       1.497
    second_lane.table1           0         0       0.000       222       0.010
    sequencer                  531         0       0.669      2957       0.097
    table0                       0         0       0.000       116       0.003
    top                         14         0       0.015         6       0.000
    Total                    10932                 7.860     44797       6.319

The unit is the first part of the instance name, and for the second lane its
first two (second_lane.lane1). Logic is every cell that is not a clock cell,
register, hold, port or repair buffer, or fill. The 176 cells without a unit
reach no register, gate or SRAM in either direction and take under 1 uW.

Hold cells by class
-------------------

::

    Class                                    Cells         mW  Endpoints
    port input                                1310      0.352      11362
    SRAM input                                 920      0.100        459
    scan hop                                    55      0.003         53
    functional, from a register output        1435      0.037       1273
    functional, from logic                     121      0.010        120
    Total                                     3841      0.502
    hold cells: BUFx2_ASAP7_75t_R 3841
    mixed: 14 cells drive pins of more than one class

Here a hold cell is classed by the driver ahead of its chain and the pins below
it, without slacks, so the table covers the final database's 3,841 cells where
run 013's covers the 3,690 of the repair stage (1,309 port input, 904 SRAM
input, 34 scan hop, 1,323 and 120 functional). A cell with pins in several
classes counts in the first of them in the order above, where
scripts/hold_classes.tcl takes its worst pin. The Endpoints column counts every
pin below a chain whatever its slack, and two cells on scan_en sit above its
whole tree and reach all 11,014 SE pins of the flops and gates, so that column
is not comparable with run 013's.
The port-input cells take 0.35 of the 0.50 mW.

Bad inputs
----------

::

    FAILS  power_split with missing_table: ... power_split: DMM_POWER: no file at build/release_1.0/reports/bad/instances_missing_table.tsv
    FAILS  power_split with unparsed_line: ... power_split: instances_unparsed_line.tsv line 1000: cannot parse '_055452_ ...'
    FAILS  power_split with clock_total: ... power_split: clock power 8.7835 mW here does not match sign-off's clock_power_mw of 7.7835 mW

Each fault stops the script with its own error and without a table: a missing
power table, a row whose fields run together, and 1 mW added to one clock
buffer (clkbuf_0_clk), which the clock class no longer matches.

Not measured
------------

The enables of the free-running registers, which synthesis turned into
multiplexers in the logic, were not traced, so for them only the Q toggle
rates are given. The fraction of cycles in which any register of a group
changes is not in the activity file, which holds one average rate a pin. The
activity comes from a simulation without cell delays, so glitch power is left
out, as sign-off notes. The SRAM power rests on their typical-only models and
the specified figures, so it is an estimate. Units for the logic come from the
rule above, not from the RTL hierarchy, which synthesis flattened. Only the
release 1.0 database was split; nothing was rebuilt.
