Run 024: release 1.2, second clean build with --record
=====================================================

Run 023's own check clock_arcs found the models' clk clock-tree arcs 3.3 to
3.5 ps below sign-off's arrival less the driver, because the models took the
wire from the clk pin to its first load out with the driver. Commit c91579a
changed flow/views.tcl and scripts/check_models.tcl so that only the driver's
own delay comes out (its shift at the pin's nearest load against timing
without port drivers). The views are hand-off views of both configurations,
so release 1.2 was built again by the release sequence of design review
R11-4: a fresh clone of commit 11044bf beside the locked copy, build/ linked
to a new, empty folder, and ``make -j2 signoff NUM_CORES=4
SIGNOFF_ARGS=--record`` in one make. Synthesis and placement ran on four
threads, the back end and the ECO on eight. signoff/pending held the two
rebuilt rows (the views differ from run 022's) and the project's own rows.

The make went through without a stop in 18,214 s (5.1 hours) and ended with
exit 0: both sign-offs left only their rebuilt checks open, the own checks
passed 9 of 9 on the ECO's layout, every bad input failed its check, and the
scan and floorplan checks passed on the base.

Base
----

::

    1_2_yosys.v     428 s  59,497 cells (beside the ECO's synthesis of the patched RTL, 452 s)
    1_floorplan      21 s
    2_pdn           129 s
    3_scan_swap      16 s
    4_gpl           843 s
    5_stitch         24 s
    6_dpl            56 s
    6_spare          14 s  42 groups, 756 of 59,058 cells (1.28%), 94.3 um2; 58.75% to 59.07% of the core
    7_cts           500 s
    7_scan           87 s
    8_repair        347 s  10,379 registers to RVT; 1,008 delay cells; setup +10.1, hold +10.0 ps
    9_grt           406 s  110 delay cells given a BUFx2 driver; setup +9.6, hold +9.6 ps
    10_drt         2205 s  0 violations; setup +27.3 ps at SS, hold +6.7 ps at FF on its extraction
    11_eco         3286 s  net3868 split behind 7 buffers (31 pins over their slew limit); 21 router violations
    11_clean       1028 s  0 violations after two iterations
    final, GDS, views  440 s

Every stage up to global routing gave the same figures as run 022, and the
global-placement database was the same, byte for byte, as a second run of that
stage on this build's input (below). Detailed routing did not. On eight
threads it gave +27.3 ps of setup and +6.7 ps of hold, where run 022's gave
+24.9 and +5.8 ps, and 31 pins over the slew limit once extracted, where run
022 had none. So the base's ECO stage had work to do this time, as in run 020.
It split net3868 (101 loads) behind seven buffers, and its router then stopped
on DRT-1231 at resp.resp_data[253]/SE, as the ECO's router did in run 022.
The base's retry (flow/eco.tcl, frozen since run 020) draws every net of that
cell again, and the router then worked through the whole design (19,780
violations in its first pass, 21 at the end, 55 minutes). eco_clean routed
those 21 to none. The base's layout, and so every figure below, is therefore
not run 022's. We have not found which part of the detailed router varies
between builds at a fixed thread count.

Views
-----

The views stage wrote the clock-tree arcs on the new definition::

    model dmm_top_ss: clk rise, driver 20.557 ps taken out at delaybuf_46_clk/A (wire from the pin 3.417 ps kept), 10879 registers at 243.4 / 264.1 / 282.5 ps
    model dmm_top_tt: clk rise, driver 12.129 ps taken out at delaybuf_46_clk/A (wire from the pin 3.491 ps kept), 10879 registers at 184.8 / 200.4 / 214.4 ps
    model dmm_top_ff: clk rise, driver 7.983 ps taken out at delaybuf_46_clk/A (wire from the pin 3.601 ps kept), 10879 registers at 150.5 / 166.1 / 181.4 ps
    model dmm_top_ss: axi_clk rise, driver 2.122 ps taken out at axi_clk_balance_85327/A (wire from the pin 0.098 ps kept), 54 registers at 279.2 / 280.6 / 282.9 ps

ECO
---

eco/status_clear.tcl took the same 27 spares as in run 022, since the
placement is the same, each within 34 um of the logic that it joins
(build/eco/pnr/reports/eco_spares.txt). It touched 39 base nets and its router
met no DRT-1231 this time, so no retry ran. Chains after the splice and the
evening were 1,367 flops each but chain 6 (1,366). Slack after the ECO's own
extraction: setup +26.7 ps at SS, hold +3.9 ps at FF. The stage took 1,335 s.

Sign-off
--------

::

    SIGNOFF OPEN dmm (not signed off): 28 passed; open: rebuilt; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF OPEN dmm_eco (not signed off): 30 passed; open: rebuilt; not applicable: antenna, levels, record

Each configuration left only its rebuilt check open, as expected, because the
committed views were run 022's. In the ECO, frozen passed 11 of 11 and the
goals held (cells added, removed, moved and resized all 0, nets_rerouted 70).

.. list-table:: Sign-off figures, run 024 against run 022
   :header-rows: 1

   * - Figure
     - Base, 022
     - Base, 024
     - ECO, 022
     - ECO, 024
   * - setup, func, SS
     - +24.9 ps
     - +26.7 ps
     - +24.9 ps
     - +26.7 ps
   * - hold, FF
     - +5.8 ps
     - +6.1 ps
     - +5.8 ps
     - +6.5 ps
   * - macro's own power (workload, TT)
     - 18.869 mW
     - 18.867 mW
     - 18.876 mW
     - 18.875 mW
   * - clock / sequential / combinational
     - 3.618 / 7.109 / 8.142 mW
     - 3.617 / 7.108 / 8.142 mW
     - 3.621 / 7.112 / 8.143 mW
     - 3.621 / 7.111 / 8.143 mW
   * - insertion (clk mean, SS), skew, port skew
     - 284.0, 37.9, 14.3 ps
     - 284.7, 39.1, 14.9 ps
     - 284.0, 37.9, 14.3 ps
     - 284.8, 39.1, 14.9 ps
   * - clock-pin slew at TT
     - 54.5 ps
     - 53.5 ps
     - 54.5 ps
     - 53.5 ps
   * - placed cells, routed utilization
     - 62,256, 60.4%
     - 62,263, 60.4%
     - 62,256, 60.4%
     - 62,263, 60.4%
   * - IR drop, router and DRC violations
     - 1.74%, 0, 0
     - 1.74%, 0, 0
     - 1.74%, 0, 0
     - 1.74%, 0, 0
   * - nets rerouted by the ECO
     -
     -
     - 71
     - 70

The seven extra cells are the base ECO stage's buffers on net3868. Power by
role (``make -f flow/analysis.mk power_split`` on this run's reports) gives
sign-off's figures back to 0.1 uW: clock buffers 3.549 mW in the base and
3.552 mW in the ECO, registers 7.108 and 7.111 mW, hold cells 0.178 mW,
placement and repair buffers 1.496 mW, unused spares 0.000 mW.

Own checks
----------

On the ECO's layout, 9 of 9 passed::

    PASS equal_lengths    1366 to 1367 flops
    PASS all_flops        10935 of 10935 scan flops in the chains, 81 unused spares left out
    PASS clk_insertion      min 285.6 mean 307.4 max 327.1 ps over 10880 registers (limit 350 ps)
    PASS root_balance       clk mean +1.3 ps from axi_clk's (limit 20 ps)
    PASS slvt_share        10.86% of 62263 cells (limit 35%): LVT 4293, RVT 51210, SLVT 6760
    PASS model_ss  2380 arcs on 595 ports, largest difference -1.4 ps at s_axi_wdata[3] setup axi_clk/rise fall (limit 10 ps)
    PASS clock_tree_ss 16 clock-tree arcs, largest difference +0.0 ps at clk max_clock_tree_path fall late (limit 10 ps)
    PASS arcs_ss 8 rising clock-tree arcs, largest difference +0.000 ps at axi_clk max_clock_tree_path in dmm_top_ss.lib (limit 2.7 ps)
    PASS arcs_tt 8 rising clock-tree arcs, largest difference -0.000 ps at axi_clk min_clock_tree_path in dmm_top_tt.lib (limit 2.7 ps)
    PASS arcs_ff 8 rising clock-tree arcs, largest difference -0.000 ps at axi_clk max_clock_tree_path in dmm_top_ff.lib (limit 2.7 ps)

clock_arcs against sign-off's own arrival (report.json) less the driver::

    INFO arcs_ss clk: sign-off 284.771 ps mean of 10880 registers, 264.022 to 303.119; driver 20.598 ps at delaybuf_46_clk/A (wire from the pin 3.418, whole tree 27.697); less the driver 264.173 mean, 243.424 to 282.521
    INFO arcs_ss clk: dmm_top_ss.lib arcs 243.424 to 282.521 ps, differences +0.000 / -0.000 ps
    INFO arcs_tt clk: dmm_top_tt.lib arcs 184.786 to 214.359 ps, differences -0.000 / -0.000 ps
    INFO arcs_ff clk: dmm_top_ff.lib arcs 150.528 to 181.369 ps, differences +0.000 / +0.000 ps
    INFO arcs_ss axi_clk: dmm_top_ss.lib arcs 279.566 to 291.746 ps, differences -0.000 / +0.000 ps

.. list-table:: Clock-tree arcs against sign-off's arrival less the driver, largest difference
   :header-rows: 1

   * - Corner
     - Run 023 (driver and pin wire out)
     - Run 024 (driver out)
   * - SS
     - -3.333 ps
     - 0.000 ps
   * - TT
     - -3.407 ps
     - 0.000 ps
   * - FF
     - -3.517 ps
     - 0.000 ps

The two measures now share one definition, so they agree to the printed
digit. The check still compares independent figures, sign-off's own register
arrivals against the models' arcs. The port arcs are unchanged and agree with
flat timing within 1.4 ps.

Every bad input failed its check on its own item (own_checks_bad, 14 of 14,
check_vt_share's all_slvt among them at 100% SLVT), and on the base
scan_shift passed (10,932 of 10,932 flops, 84 unused spares left out), the
floorplan check passed, and each of its four bad copies failed.

Global placement's time
-----------------------

CI runs the base's flow up to detailed placement, so the time of these frozen
stages sets CI's time. A second run of the global-placement stage on this
build's 3_scan_swap.odb, on four threads, with each log line timestamped, gave
the same database byte for byte and shows where its time goes::

      0 to  31 s  initial placement and Nesterov to overflow 0.63
     31 to  76 s  timing-driven pass 1, repair_design (530 buffers in 238 nets)
     76 to 666 s  timing-driven pass 1, buffer rebuild: 4,601 buffers removed, 1,259 inserted
    666 to 691 s  routability pass (congestion 0.93, no inflation)
    691 to 727 s  timing-driven pass 2, repair_design (197 buffers in 100 nets)
    727 to 776 s  timing-driven pass 2, buffer rebuild: 1,453 removed, 2,040 inserted
    776 to 787 s  Nesterov to the end (403 iterations)

590 s of the stage, three quarters, is the first pass's buffer rebuild inside
``global_placement -timing_driven``, on one thread. The power-grid stage's
129 s are mostly check_power_grid on VDD and VSS (78 s), which is CI's check
for an unconnected supply. Both belong to the frozen base, so CI keeps its
time in 1.2. A next base could keep the placer from rebuilding buffers in its
timing-driven passes, to be judged at placement against this base's slack.
