Run 008: port buffers, SRAM clocks and the late tail of the clock tree
======================================================================

Run 006 left three misses in the back end: 25 request inputs met logic with no
buffer (sign-off's electrical check), the clk insertion delay read 353 ps with
the 5% derate against a limit of 350 ps, and the SRAM clocks arrived 35 to
90 ps after the register mean. The last of these was not in any figure, since
scripts/check_clocks.tcl left the SRAMs out. With the SRAMs counted, run 005's
database reads::

    FAIL clk_insertion      min 299.0 mean 316.9 max 353.1 ps over 10878 registers (limit 350 ps)
    FAIL clk_sram_insertion min 330.4 max 385.9 ps over 10 SRAM clock pins (limit 350 ps)

This run was restarted twice from the tree stage. All figures below are the
flow's own, at SS with placement or global-route parasitics.

Diagnosis
---------

The flow had no port buffering at all. repair_design had buffered the long
port nets, and the 25 ports that sign-off named were the short ones that it
left alone. The detailed placement stage now runs buffer_ports before
repair_design (367 input and 227 output buffers).

The late registers sat behind clock gates whose branches the tree builder had
padded with delay buffers (compact.ring[*], lane0.c4_base_v, project.phase).
The gates' clock pins arrived from 140 ps to 264 ps, and the padded ones
overshot by 20 to 40 ps. The SRAMs hung two levels above their nearest leaf,
with a buffer beside that leaf's driver 50 to 100 um away and one at the SRAM.
Most of their 80 to 90 ps went in the long wire and the 25 fF clock pin::

    sram_clock_line_1/Y (BUFx12_ASAP7_75t_SL)   41.70  205.99   (fast corner)
    sram_clock_1/Y (BUFx12_ASAP7_75t_SL)        37.23  243.21
    bank[0].queue_b.ram/clk                     17.28  260.49   against about 175 at the registers

Tries
-----

.. list-table::
   :header-rows: 1

   * - Try
     - Change at the tree stage
     - Result
   * - 1
     - late branches (a gate's clock pin or a free leaf's driver) moved one
       buffer up the tree
     - stopped: 107 and 90 pins moved, and the maximum rose from 324.5 to
       338.1 ps, because each move loaded a shared net further up
   * - 1b
     - -delay_buffer_derate 0.6 and 0.3 on the tree builder
     - no effect: the same 41 delay buffers and the same latencies
   * - 2
     - each delay buffer whose registers are late on average by more than
       12 ps taken out (8 in three passes); SRAM chains of three buffers with
       the tap moving up the tree
     - register tree good, but the axi_clk root chain was balanced before
       legalization: -7.2 ps then, 30.8 ps after, 37 ps at global route
       (limit 20), stopped in detailed routing
   * - 3
     - as 2, with the root chain legalized before each look and trimmed when
       it overshoots
     - roots 4.4 ps apart; taken on to GDS

The tree-stage report of try 3::

    late branches pass 1: 3 delay buffers removed
    late branches pass 2: 3 delay buffers removed
    late branches pass 3: 2 delay buffers removed
    leaf balance pass 1: 234 buffers
    leaf balance pass 2: 105 buffers
    sram pass 5: bank\[0\].queue_a.ram/clk 285.2 ps from delaynet_36_clk (target 283.7 ps)
    root balance pass 3: clk mean +4.4 ps from axi_clk's
    root balance: 9 buffers in, 1 out, roots 4.4 ps apart
    clock clk      slow   10878 sinks  latency min  276.1 mean  291.0 max  308.7 ps  skew  32.5 ps
    clock axi_clk  slow      54 sinks  latency min  282.9 mean  286.6 max  289.1 ps  skew   6.2 ps

The SRAM targets are derated arrivals (the registers' derated mean less
30 ps). After five passes the ten SRAM clocks arrive 273.8 to 290.9 ps against
that mean of about 314 ps.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure (SS unless named)
     - Run 004
     - Run 008
   * - clk latency at the tree stage, min / mean / max (ps)
     - 277.0 / 294.0 / 330.9
     - 276.1 / 291.0 / 308.7
   * - clk skew at the tree stage (ps)
     - 53.9
     - 32.5
   * - SRAM clock arrival, derated (ps)
     - 330 to 386
     - 274 to 291
   * - FF hold WNS before repair (ps)
     - -216.2
     - -38.7
   * - hold endpoints and hold buffers
     - 7,118 and 12,720
     - 7,134 and 10,003
   * - utilization after repair
     - 64%
     - 63%
   * - global route: clk min / max, axi_clk mean (ps)
     - 
     - 285.4 / 321.0, 303.0 (clk mean 301.6)
   * - global route: setup, hold after repair (ps)
     - +10.5, +7.0
     - +9.8, +9.9
   * - global-route overflow
     - 0
     - 0

Hold repair still inserts 10,003 buffers for 7,134 endpoints, with the worst
endpoint at -38.7 ps. Most are one or two buffers on a scan hop or a port
input against the 10 ps hold uncertainty and the 10 ps margin; the chains were
stitched before the tree and are not reordered by clock branch. This is left
as it is.
