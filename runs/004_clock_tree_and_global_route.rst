Run 004: clock trees, repair and global route
=============================================

The placed database of run 003 went through the clock tree, timing repair
after the tree and global routing (flow/backend.mk). Figures are the flow's
own reports at SS and FF with the flow SDC, and the project's clock check
(scripts/check_clocks.tcl, SS with the 5% late derate).

Clock trees
-----------

The SRAM clock pins were taken off the clock net before the tree was built and
hung on the nearest leaf of the register tree afterwards, then the leaves were
balanced and the axi_clk root was padded to meet the clk root::

    leaf balance pass 1: 291 buffers
    leaf balance pass 2: 118 buffers
    root balance: 10 buffers, roots -5.1 ps apart
    clock clk      slow   10878 sinks  latency min  277.0 mean  294.0 max  330.9 ps  skew  53.9 ps
    clock axi_clk  slow      54 sinks  latency min  306.5 mean  310.3 max  313.2 ps  skew   6.7 ps

With the 5% late derate the project's check reads::

    FAIL clk_insertion      min 299.0 mean 316.9 max 353.1 ps over 10878 registers (limit 350 ps)
    PASS clk_skew           54.1 ps (limit 80 ps)
    PASS axi_clk_insertion  min 327.7 mean 333.2 max 337.3 ps over 54 registers (limit 350 ps)
    PASS axi_clk_skew       9.6 ps (limit 80 ps)
    PASS root_balance       clk mean -16.2 ps from axi_clk's (limit 20 ps)

The clk tree misses the 350 ps insertion limit by 3 ps on its latest
registers, and its mean (294 ps without derate) lies above the 250 ps target.
This is listed as a miss.

Repair
------

.. list-table::
   :header-rows: 1

   * - Step
     - SS setup WNS (ps)
     - SS TNS (ps)
     - FF hold WNS (ps)
   * - after the tree
     - -145.4
     - -3,816
     - -216.2
   * - after setup repair
     - +10.1
     - 0
     - -83.4
   * - after hold repair
     - +10.3
     - 0
     - +8.6
   * - global route, before repair
     - -27.8
     - -821.5
     - -7.1
   * - global route, after repair
     - +10.5
     - 0
     - +7.0

Hold repair found 7,118 endpoints and inserted 12,720 hold buffers, which
took the utilization from 59% to 64% (19,248 um2). Of the 176 worst endpoints
that the repair log printed as it went, 138 were D pins in the projection, 32
in the ingest and 8 were scan SI pins, so the shift hops are not the main
cause. The cause is not diagnosed yet. One candidate is the latency between
the gated and the free branches of the tree around the projection's seven
clock gates, which the tree builder balances only coarsely; another is the
request inputs, whose minimum input delay is zero against the mean clock
arrival. Hold buffers are about a fifth of the cells, so this is the first
thing to look at in the next pass.

Global route
------------

No overflow on any layer (M2 38%, M3 32%, M4 26%, M5 5%, M6 8%, M7 0.2%),
533,411 um of wire over 74,007 nets, in 28 s.
