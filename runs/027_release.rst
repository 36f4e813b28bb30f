Run 027: release 1.3, the release run
=====================================

``make -j2 signoff NUM_CORES=4 SIGNOFF_ARGS=--release`` on commit a374348 in
run 026's build folder. Every layout stage was found built, so the run judged
run 026's layouts, with the mended shift constraints, against the views
committed at 34aa55c (which run 026 rebuilt the same) and the record of
a374348. Between the record run (069cb71) and a374348 only the own check
scripts/check_shift_clocks.tcl (its worst-hold figure) and the records
changed; no flow or sign-off input did. signoff/pending held only the
project's own ci_time row.

::

    SIGNOFF PASS dmm: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS dmm_eco: 32 passed; not applicable: antenna, levels

rebuilt passed in both (9 of 9 items each), record 23 of 23 in both, frozen
11 of 11 and the ECO's goals 12 of 12 (cells added, removed, moved and
resized all 0, nets_rerouted 70). The figures are run 026's: setup +26.7 ps
at SS in both; hold at FF +6.1 ps in the base and +6.5 ps in the ECO, the
same in the functional and the shift mode; timed endpoints 46,043 and
46,055; power_mw 64.3712 and 64.3789 (the macro's own 18.867 and 18.875 mW).

Own checks
----------

On the ECO's layout the own checks passed 10 of 10, with the figures of run
026::

    PASS equal_lengths    1366 to 1367 flops
    PASS all_flops        10935 of 10935 scan flops in the chains, 81 unused spares left out
    PASS clk_insertion      min 285.6 mean 307.4 max 327.1 ps over 10880 registers (limit 350 ps)
    PASS root_balance       clk mean +1.3 ps from axi_clk's (limit 20 ps)
    PASS slvt_share        10.86% of 62263 cells (limit 35%): LVT 4293, RVT 51210, SLVT 6760
    PASS model_ss  2380 arcs on 595 ports, largest difference -1.4 ps at s_axi_wdata[3] setup axi_clk/rise fall (limit 10 ps)
    PASS arcs_ss 8 rising clock-tree arcs, largest difference +0.000 ps at axi_clk max_clock_tree_path in dmm_top_ss.lib (limit 2.7 ps)
    PASS arcs_tt 8 rising clock-tree arcs, largest difference -0.000 ps at axi_clk min_clock_tree_path in dmm_top_tt.lib (limit 2.7 ps)
    PASS arcs_ff 8 rising clock-tree arcs, largest difference -0.000 ps at axi_clk max_clock_tree_path in dmm_top_ff.lib (limit 2.7 ps)
    PASS registers_clk      10890 clocked in shift against 10890 in func, of 10890 on its network
    PASS registers_axi_clk  56 clocked in shift against 56 in func, of 56 on its network
    PASS si_timed          hold timed at 10935 of 10935 chained SI pins in shift
    INFO si_hold           worst hold on a scan hop in shift at FF +7.0 ps, scan_in[1] to ray_stage.slot[0].stored[11]$_DFF_P_/SI

Every bad input then failed its check on its own item (own_checks_bad, 15
of 15, check_shift_clocks's port_case among them: 561 clk registers clocked
in shift against 10,890 in func). On the base scan_shift passed (10,932 of
10,932 flops, 84 unused spares left out), the floorplan check passed, and
each of its four bad copies (pin, macro, spare_clock, high_wire) failed. The
make ended with exit 0 after 4,307 s.
