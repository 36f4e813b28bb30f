Run 025: release 1.2, the release run of the second sequence
============================================================

``make -j2 signoff NUM_CORES=4 SIGNOFF_ARGS=--release`` on commit 34aa55c in
run 024's build folder. Every stage was found built, so the run judged run
024's layouts against the views that run 024 wrote and 34aa55c commits.
signoff/pending held only the project's own ci_time row.

A first start of the same command ran for about 20 seconds on a work tree
still at 11044bf, because ``git pull`` had refused to overwrite the view
files that keep_views had just copied there with the same content. It was
stopped before any check ended, the tree was set to 34aa55c, and the command
started again. Each sign-off run empties its own output folder.

::

    SIGNOFF PASS dmm: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS dmm_eco: 32 passed; not applicable: antenna, levels

rebuilt passed in both (9 of 9 items each) against the views committed at
34aa55c, record 23 of 23 in both, frozen 11 of 11 and the ECO's goals 12 of
12 (cells added, removed, moved and resized all 0, nets_rerouted 70).

Own checks
----------

On the ECO's layout the own checks passed 9 of 9, with the same figures as
in run 024::

    PASS equal_lengths    1366 to 1367 flops
    PASS all_flops        10935 of 10935 scan flops in the chains, 81 unused spares left out
    PASS clk_insertion      min 285.6 mean 307.4 max 327.1 ps over 10880 registers (limit 350 ps)
    PASS root_balance       clk mean +1.3 ps from axi_clk's (limit 20 ps)
    PASS slvt_share        10.86% of 62263 cells (limit 35%): LVT 4293, RVT 51210, SLVT 6760
    PASS model_ss  2380 arcs on 595 ports, largest difference -1.4 ps at s_axi_wdata[3] setup axi_clk/rise fall (limit 10 ps)
    PASS arcs_ss 8 rising clock-tree arcs, largest difference +0.000 ps at axi_clk max_clock_tree_path in dmm_top_ss.lib (limit 2.7 ps)
    PASS arcs_tt 8 rising clock-tree arcs, largest difference -0.000 ps at axi_clk min_clock_tree_path in dmm_top_tt.lib (limit 2.7 ps)
    PASS arcs_ff 8 rising clock-tree arcs, largest difference -0.000 ps at axi_clk max_clock_tree_path in dmm_top_ff.lib (limit 2.7 ps)

Every bad input then failed its check on its own item (own_checks_bad, 14
of 14, check_vt_share's all_slvt at 100% SLVT among them). On the base
scan_shift passed (10,932 of 10,932 flops, 84 unused spares left out), the
floorplan check passed, and each of its four bad copies (pin, macro,
spare_clock, high_wire) failed. The make ended with exit 0 after 7,545 s.
