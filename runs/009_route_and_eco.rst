Run 009: detailed route and the ECO stage
=========================================

The global-route database of run 008 was routed on the committed eight
threads. Detailed routing converged in six iterations and 52 minutes::

    [INFO DRT-0199]   Number of violations = 19853.
    [INFO DRT-0199]   Number of violations = 2581.
    [INFO DRT-0199]   Number of violations = 1653.
    [INFO DRT-0199]   Number of violations = 42.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.

The ECO stage then read the routed parasitics and found one hold miss at FF::

    slack routed       slow  setup    13.1 ps  tns       0.0 ps  hold    13.9 ps
    slack routed       fast  setup   289.6 ps  tns       0.0 ps  hold    -5.5 ps

A sign-off probe of the same database (`--only slack,clocks`, before the ECO)
agreed within a picosecond: one endpoint of 22,745 misses hold at FF by
5.4 ps, scan_in[7] to the SI pin of the first flop of chain 7. The clocks
check read 290 ps of mean latency and 34.6 ps of skew.

ECO attempts
------------

.. list-table::
   :header-rows: 1

   * - Attempt
     - What happened
     - Fix that followed
   * - 1
     - the stage extracted parasitics in its own session, repaired hold with
       the stages' 10 ps margin (300 buffers, 621 nets to route again), and
       detailed_route stopped on many nets with "checkConnectivity break"
       and a segmentation fault
     - extract_parasitics drops the router's patches from the database in
       memory, so the extraction now runs in a session of its own
       (flow/extract.tcl) and the ECO only reads the SPEF
   * - 2
     - the same repair, routed again; after two iterations the router
       stopped with ``[ERROR DRT-1231] Pin
       project.row_fields\[81\]$_DFF_P_/SI does not have access point``
     - new cells padded by a site on either side, and a retry that removes
       the wires on the named cell
   * - 3
     - the same stop on the same pin, so padding did not cause or cure it;
       the retry failed on a Tcl name clash
     - the ECO repairs hold with a 3 ps margin, since its parasitics agree
       with sign-off's: 1 hold buffer and 2 nets
   * - 4
     - 1 hold buffer on scan_in[7], 2 nets routed again to 0 violations
     - taken on to fill and GDS

The stages before the ECO keep their 10 ps hold margin.

.. list-table::
   :header-rows: 1

   * - Figure (flow, flow SDC)
     - Routed
     - After the ECO
   * - SS setup WNS (ps)
     - +13.1
     - +13.1
   * - FF hold WNS (ps)
     - -5.5
     - +4.3
   * - router violations
     - 0
     - 0

The project's clock check on the final database with the routed SPEF
(`make own_checks`)::

    PASS clk_insertion      min 274.5 mean 292.6 max 311.7 ps over 10878 registers (limit 350 ps)
    PASS clk_skew           37.2 ps (limit 80 ps)
    PASS axi_clk_insertion  min 306.9 mean 312.5 max 316.3 ps over 54 registers (limit 350 ps)
    PASS clk_sram_insertion min 250.8 max 284.3 ps over 10 SRAM clock pins (limit 350 ps)
    PASS root_balance       clk mean -19.9 ps from axi_clk's (limit 20 ps)

The roots met within 4.4 ps at the tree stage and 1.4 ps at global route, but
with extracted parasitics clk came out about 20 ps faster than axi_clk, which
leaves 0.1 ps of margin on the 20 ps limit. The clk tree's long runs are on
M5 and above, where the extracted resistance lies below the estimate; the
axi_clk chain is short wires between BUFx2 cells. This is not fixed.

The routed picture is runs/routed.png.

