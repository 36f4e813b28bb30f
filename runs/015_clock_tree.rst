Run 015: leaf clustering and dummy loads in the clock tree
==========================================================

Release 1.0 spent 7.8 mW of the macro's own 24.1 mW on clock cells, with 1,736
clock buffers on clk for 10,878 register clock pins, one for every six sinks.
This run rebuilds the tree stage of release 1.0 (run 013, commit f5c7372) on its
placed database 6_dpl.odb and carries it through scan ordering and repair. The
stages after repair were not run, so every figure here rests on placement
parasitics and is an estimate. The tree stage ran with four threads, scan
ordering and repair with one. The committed scripts, run again at the tree
stage with five threads, gave the same log line for line.

Diagnosis
---------

The tree builder picks its own clustering when neither a size nor a diameter is
given, and for most trees it settled on ten registers per leaf, each leaf a
BUFx12 SLVT (the only cell in its list). Run 013's log for the largest gated
tree::

    [INFO CTS-0206] Best clustering solution was found from clustering size of 10 and clustering diameter of 50.
    [INFO CTS-0019]  Total number of sinks after clustering: 159.
    [INFO CTS-0100]  Leaf buffers 159
    [INFO CTS-0207]  Dummy loads inserted 143

Run 013's 597 BUFx12 leaves drove 2 to 24 registers (mostly 10 to 13) at 15 to
25 ps of slew at SS, far below the 60 ps that sign-off allows at TT. Each leaf
also got a dummy load inverter (769 in all) to even out the leaf loads for the
builder's own balance. The leaf balance of cts.tcl then added 339 BUFx2 to the
early leaves.

The trees under 200 registers are not clustered at all (the builder's fixed
threshold). Their H-tree stops at 15 sinks and its buffers are the root buffer,
so the 440 leaves of the resp, ray_stage, row, bypass, counter and compact
trees are BUFx16f SLVT for 5 to 25 registers each. These trees are gated and
toggle rarely on the workload, so the 440 leaves took only 0.69 mW.

Fix
---

cts.tcl now gives the builder a cluster of at most 30 registers within 40 um,
drives each with a BUFx8 LVT (-sink_clustering_buffer), and leaves the dummy
loads out (-dont_use_dummy_load). The tree buffers, the root buffer, the leaf
balance, the SRAM chains and the root balance are unchanged. The log of the
tree stage::

    [INFO CTS-0051] Sink buffer is BUFx8_ASAP7_75t_L.
    [INFO CTS-0204] A clustering solution was found from clustering size of 30 and clustering diameter of 40.
    [INFO CTS-0019]  Total number of sinks after clustering: 59.
    late branches pass 1: 4 delay buffers removed
    leaf balance pass 1: 131 buffers
    leaf balance pass 2: 55 buffers
    root balance: 9 buffers in, 1 out, roots -3.7 ps apart beyond the offset
    clock clk      slow   10878 sinks  latency min  287.2 mean  302.8 max  318.0 ps  skew  30.8 ps

Of the 205 BUFx8 leaves, 167 carry 30 registers, most at 35 to 44 ps of slew
at SS and none above 51 ps. The leaf balance needs 186 buffers instead of 339,
since there are fewer leaves to even out.

Results
-------

Buffer counts are those on the clk tree (walked from the port through buffers
and clock gates). Power is workload power at TT, estimated the same way on both
databases: OpenSTA with the TT libraries, placement parasitics, sign-off's
activity file of run 013 for the registers and ports, and every clock buffer
given the activity of the gate or port at the root of its branch. On run 013's
8_repair.odb this gives 24.16 mW for the standard cells and 7.84 mW for the
clock cells, against sign-off's 24.1 and 7.8 mW.

.. list-table:: Clock cells by kind, 8_repair.odb, power at TT
   :header-rows: 1

   * - Kind
     - Run 013 cells
     - Run 013 mW
     - Run 015 cells
     - Run 015 mW
   * - leaf buffers BUFx12 SLVT
     - 597
     - 4.23
     - 56
     - 0.09
   * - leaf buffers BUFx8 LVT
     - 0
     - 0
     - 205
     - 1.70
   * - leaf buffers BUFx16f SLVT, trees under 200 registers
     - 440
     - 0.69
     - 440
     - 0.67
   * - tree buffers (BUFx12, BUFx16f, and BUFx8 to the clock gates)
     - 311
     - 1.49
     - 285
     - 1.02
   * - delay buffers of the builder (BUFx16f)
     - 33
     - 0.43
     - 38
     - 0.49
   * - leaf balance (BUFx2 LVT)
     - 339
     - 0.29
     - 186
     - 0.12
   * - SRAM chains (BUFx12 SLVT)
     - 30
     - 0.48
     - 30
     - 0.48
   * - dummy loads
     - 769
     - 0.23
     - 0
     - 0
   * - clock cells in all (both clocks)
     - 2,526
     - 7.84
     - 1,248
     - 4.56
   * - clock buffers on clk, dummy loads apart
     - 1,736
     - 
     - 1,226
     - 
   * - registers (clock pins included)
     - 10,931
     - 7.85
     - 10,931
     - 7.88
   * - standard cells in all
     - 
     - 24.16
     - 
     - 20.95

.. list-table:: Timing, placement parasitics
   :header-rows: 1

   * - Figure
     - Run 013
     - Run 015
   * - clk latency at the tree stage, SS (min, mean, max, skew)
     - 276.1, 291.0, 308.7, 32.5 ps
     - 287.2, 302.8, 318.0, 30.8 ps
   * - scripts/check_clocks.tcl on 8_repair.odb, clk insertion max, skew
     - 331.9, 34.0 ps
     - 343.1, 34.2 ps
   * - same, clk mean against axi_clk's (extraction takes about 20 ps off)
     - +20.3 ps
     - +12.6 ps
   * - SRAM clock pins, same check (register mean)
     - 274.3 to 307.7 ps (313.8 ps)
     - 293.0 to 316.5 ps (326.4 ps)
   * - setup at SS after repair
     - +10.9 ps
     - +11.3 ps
   * - hold at FF after repair
     - +9.1 ps
     - +9.1 ps
   * - hold endpoints, hold buffers
     - 1,538, 3,690
     - 1,448, 3,721
   * - enable setup, project.pipe_gate, resp.entry[0].gate (8_repair.odb)
     - +23.9, +14.4 ps
     - +24.3, +12.4 ps
   * - SLVT share of the standard cells
     - 10.2%
     - 8.9%

Hold cells by class (scripts/hold_classes.tcl, 7_scan against 8_repair)::

    Class                               Run 013     Run 015
    scan hop, one or two leaf buffers        29          13
    scan hop, gated and free branch           5           4
    port input                             1309        1195
    SRAM input                              904         920
    functional, from a register output     1323        1425
    functional, from logic                  120         164
    Total                                  3690        3721

The clock cells take 3.28 mW less (42%) and the standard cells 3.21 mW less
(13%). The registers gain 0.04 mW from the slower edges at their clock pins,
and the repair added 31 more hold buffers. There are 510 fewer buffers on clk (29%),
so the target of a quarter fewer is met. The insertion delay rose by about
10 ps because each leaf now drives three times the load. The hold buffers grew
by 0.8% although the endpoints fell by 90; the functional pairs took 102 more,
which the hold work should settle with its own classes.

Tries that were not kept
------------------------

.. list-table::
   :header-rows: 1

   * - Change on top of the fix
     - Result
   * - root buffer BUFx8 LVT, which the builder also uses for its delay
       buffers and for the leaves of the small trees
     - stopped at the tree stage: clk 263 to 369 ps before the leaf
       balance, which then added 557 buffers
   * - the two SRAMs of a bank pair on one chain of two buffers
     - the shared buffer was legalized 32 um below the banks and drove both
       pins at 172 ps of slew, so the SRAM clocks came in at 330 ps and the
       repair took 4,671 hold buffers (1,510 at SRAM inputs)
   * - the BUFx16f and BUFx12 leaves (mostly on the trees under 200
       registers) sized down within SLVT to 30 ps of slew at SS: 474 BUFx6f,
       20 BUFx12, 1 BUFx16f
     - tree stage as in the kept run (287.3 to 320.2 ps, skew 32.9 ps), clock
       cells 4.20 mW, standard cells 20.59 mW, setup +10.8 ps, hold +9.3 ps,
       check_clocks 345.0 ps; but 3,840 hold buffers (SRAM inputs 974,
       functional 1,439), 150 more than run 013, so not kept
   * - every leaf sized from its load to 45 ps of slew (BUFx4, BUFx6f, BUFx8
       LVT), and the delay buffers to 25 ps within SLVT
     - clock cells 3.84 mW, 3,485 hold buffers, but the chain of BUFx4f
       delay buffers at the clk root came in later than the BUFx16f chain,
       and check_clocks read 359.6 ps of clk insertion, past the limit

Open
----

The leaves of the trees under 200 registers (440 BUFx16f) and the 38 delay
buffers keep the root buffer's size. Sizing those leaves down within SLVT
saves a further 0.36 mW at no cost in latency but took 150 more hold buffers,
so it is worth trying again together with the hold work. Sizing to LVT, or
sizing the delay buffers, costs latency that the balance passes do not give
back, so the delay of each branch would have to be measured and kept. The SRAM
chains are as in 1.0. Global route, the ECO, extraction and sign-off were not
run on this tree, so the insertion and root figures after extraction are not
known.

Second pass: leaf, delay buffer and SRAM line sizes
===================================================

This pass runs on the placed database 6_dpl.odb of the RTL with the four new
clock gates in the sequencer and response unit, and carries the tree through
scan ordering and the current repair stage (registers to RVT by slack, one RVT
delay cell per hold endpoint). This pass ran every stage with five threads.
The reference is the committed tree stage on the same database, carried through
the same stages from commit 2e6e60e with eight threads. Both tree stages
logged the same latencies right after the builder (clk 273.9 to 349.1 ps at
SS). Every figure rests on placement parasitics. Global route, the
ECO, extraction and sign-off were not run.

Diagnosis
---------

The builder uses its root buffer wherever it does not cluster. On the
reference 7_cts.odb, 444 leaves of the trees under 200 registers are BUFx16f
SLVT for 4 to 24 registers (median 10) at 10 to 25 ps of slew at SS, and 72
BUFx12 leaves of the clustered trees drive registers at similar slews. Its 60
delay buffers are BUFx16f as well, although most drive only the next one of a
chain (10 to 14 ps of slew). The chain at the clk root has ten, and the SRAM
taps hang on its last three nets. Of the three BUFx12 in each SRAM chain, the
two ahead of the SRAM drive a stretch of wire and one buffer input, at 14 to
58 ps of slew.

Fix
---

After the tree is built and before the balance passes, cts.tcl gives each
register-only leaf of the root buffer's or the tree buffer's size the smallest
SLVT buffer that keeps its registers within 30 ps of slew at SS (the limit at
which run 015's trial kept the latency). The delay buffers ahead of each
chain's last are sized the same way to 25 ps. A chain that comes out slower
loses a buffer from its head for each stage of the difference. The two line
buffers of each SRAM chain are sized to 30 ps on every SRAM pass, so the tap
search sees them. The last buffer of each chain, the tree buffers and the SRAM
pin buffers keep their size. The tree stage's log::

    small-tree leaves: 516 sized to BUFx6f_ASAP7_75t_SL 214 BUFx4f_ASAP7_75t_SL 263 BUFx8_ASAP7_75t_SL 17 BUFx12_ASAP7_75t_SL 19 BUFx16f_ASAP7_75t_SL 3
    delay buffers: 30 chains, the buffers ahead of each chain's last sized to BUFx2_ASAP7_75t_SL 28 BUFx4f_ASAP7_75t_SL 2
    delay chain delaybuf_56_clk: 10 buffers, 187.7 ps, 212.2 ps sized, 1 removed
    clock clk      slow   10879 sinks  latency min  269.1 mean  304.2 max  356.8 ps  skew  87.8 ps
    late branches pass 1: 6 delay buffers removed
    late branches pass 2: 4 delay buffers removed
    late branches pass 3: 1 delay buffers removed
    leaf balance pass 1: 107 buffers
    leaf balance pass 2: 90 buffers
    clock clk      slow   10879 sinks  latency min  291.4 mean  306.0 max  332.9 ps  skew  41.5 ps

A BUFx2 SLVT stage between two delay buffers takes about 21 ps against 19 ps
for a BUFx16f, so the chains keep their delay with at most one buffer fewer.

Results
-------

Power is workload power at TT from scripts/clock_power.tcl on each
8_repair.odb, with run 013's sign-off activity file, the same method as the
first pass. The new gates have no entry in that file, so their branches take
the activity that the timer propagates.

.. list-table:: Clock cells by kind, 8_repair.odb, power at TT
   :header-rows: 1

   * - Kind
     - Reference cells
     - Reference mW
     - This pass cells
     - This pass mW
   * - leaves outside the clusters (BUFx16f, BUFx12 before; BUFx4f 263,
       BUFx6f 214, BUFx8 17, BUFx12 19, BUFx16f 3 after, all SLVT)
     - 516
     - 0.984
     - 516
     - 0.478
   * - delay buffers (BUFx16f before; BUFx16f 27, BUFx2 20, BUFx4f 1 after)
     - 52
     - 0.659
     - 48
     - 0.430
   * - SRAM chains (BUFx12 before; BUFx12 20, BUFx6f 7, BUFx4f 2, BUFx8 1
       after)
     - 30
     - 0.480
     - 30
     - 0.427
   * - leaf balance (BUFx2 LVT)
     - 178
     - 0.120
     - 197
     - 0.127
   * - clustered leaves (BUFx8 LVT)
     - 200
     - 1.545
     - 200
     - 1.545
   * - tree buffers, root balance and clock gates
     - 374
     - 1.097
     - 374
     - 1.071
   * - clock cells in all (both clocks)
     - 1,350
     - 4.885
     - 1,365
     - 4.079
   * - registers
     - 10,932
     - 7.578
     - 10,932
     - 7.569
   * - standard cells in all
     -
     - 20.749
     -
     - 19.924

.. list-table:: Timing, placement parasitics
   :header-rows: 1

   * - Figure
     - Reference
     - This pass
   * - clk latency at the tree stage, SS (min, mean, max, skew)
     - 295.6, 309.8, 332.8, 37.2 ps
     - 291.4, 306.0, 332.9, 41.5 ps
   * - roots beyond the offset at the tree stage
     - -0.4 ps
     - +0.6 ps
   * - scripts/check_clocks.tcl on 8_repair.odb, clk insertion max, mean, skew
     - 357.5, 333.7, 39.4 ps
     - 357.7, 329.1, 43.6 ps
   * - same, clk mean against axi_clk's (extraction takes about 20 ps off)
     - +21.3 ps
     - +22.3 ps
   * - same, SRAM clock pins
     - 297.3 to 331.5 ps
     - 304.2 to 339.6 ps
   * - setup at SS, hold at FF after repair
     - +11.0, +10.1 ps
     - +10.4, +9.7 ps
   * - hold cells (delay cells and hold buffers)
     - 1,091 and 235
     - 1,051 and 261
   * - worst clock gate enable at SS (compact.ring[9].gate_a)
     - +11.3 ps
     - +12.3 ps

Hold cells by class (scripts/hold_classes.tcl, 7_scan against 8_repair)::

    Class                               Reference   This pass
    scan hop, one leaf buffer                   1           0
    scan hop, two leaf buffers                  4           1
    scan hop, gated and free branch             4           4
    port input                                570         604
    SRAM input                                483         438
    functional, from a register output        264         265
    Total                                    1326        1312

The clock cells take 0.81 mW less (16%) and the standard cells 0.83 mW less,
with 14 fewer hold cells, the same insertion at SS and setup above its floor.
The balance passes add 15 more clock buffers than the reference (19 leaf
balance buffers more, 4 delay buffers fewer), because the sized leaves come in
a few ps later and the early branches are padded up to them.

Tries that were not kept
------------------------

.. list-table::
   :header-rows: 1

   * - Change on top of the fix
     - Result
   * - the last delay buffer of each chain sized to 25 ps as well
     - stopped at the tree stage: clk 268.8 to 449.1 ps (mean 333.0) after
       sizing, against 269.1 to 356.8 ps (304.2) without it. The last buffer
       drives the branch itself, and 13 chains came out 3 to 64 ps slower
       (delaybuf_17_clk 44.3 to 108.5 ps), which a chain of one or two
       buffers cannot give back
   * - the same, with the small-tree leaves that were early by half a
       balance step or more swapped to LVT (70 leaves)
     - 268.8 to 449.1 ps (mean 333.4), stopped at the tree stage, so the LVT
       leaves were not judged on their own
   * - the SRAM chains legalized before each SRAM pass
     - the last pass read the SRAMs at 285.6 to 307.9 ps, and the saved
       7_cts.odb read afresh at 311.1 to 331.4 ps, so legalization is not
       what moves them (see below); stopped after scan ordering

Open
----

The tree stage's own SRAM passes read the SRAM clocks 15 to 35 ps earlier
than the same database read afresh, in the reference as well as here (the
reference's log ends at 293.8 to 310.0 ps, its 8_repair.odb reads 297.3 to
331.5 ps). In this pass four SRAMs then come 2 to 10 ps after the register
mean of 329.1 ps (bank[0].queue_b, bank[1].queue_a, bank[2].queue_b,
bank[3].queue_a), so the lead that the specification asks for is not met,
although the SRAM input hold cells fell from 483 to 438. The cause of the
difference was not found. The clk insertion reads 357.5 ps on the reference
and 357.7 ps here at placement, past the 350 ps limit before extraction's
expected 18 to 20 ps, which was not checked on this tree. The 27 delay buffers
that end a chain (0.38 mW) and the 122 BUFx16f tree buffers (0.66 mW) keep the
root buffer's size.
