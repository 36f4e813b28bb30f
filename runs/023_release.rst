Run 023: release 1.2, the release run
=====================================

``make -j2 signoff NUM_CORES=4 SIGNOFF_ARGS=--release`` on commit db88667 in
run 022's build folder. Every stage was found built, so the run judged run
022's layouts. signoff/pending held only the project's own rows (integration,
ci_time), no sign-off key.

::

    SIGNOFF PASS dmm: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS dmm_eco: 32 passed; not applicable: antenna, levels

rebuilt passed in both (9 of 9 items each) against the views committed at
db88667, record 23 of 23 for the ECO, frozen 11 of 11, and the ECO's goals
(cells added, removed, moved and resized all 0, nets_rerouted 71).

Own checks on the ECO's layout
------------------------------

8 of 9 passed::

    PASS equal_lengths    1366 to 1367 flops
    PASS all_flops        10935 of 10935 scan flops in the chains, 81 unused spares left out
    PASS clk_insertion      min 285.4 mean 306.6 max 325.7 ps over 10880 registers (limit 350 ps)
    PASS axi_clk_insertion  min 303.8 mean 306.1 max 314.1 ps over 56 registers (limit 350 ps)
    PASS root_balance       clk mean +0.5 ps from axi_clk's (limit 20 ps)
    PASS slvt_share        10.86% of 62256 cells (limit 35%): LVT 4286, RVT 51210, SLVT 6760
    PASS model_ss  2380 arcs on 595 ports, largest difference -1.4 ps at s_axi_wdata[3] setup axi_clk/rise fall (limit 10 ps)
    FAIL arcs_ss 8 rising clock-tree arcs, largest difference -3.333 ps at clk min_clock_tree_path in dmm_top_ss.lib (limit 2.7 ps)
    FAIL arcs_tt 8 rising clock-tree arcs, largest difference -3.407 ps at clk min_clock_tree_path in dmm_top_tt.lib (limit 2.7 ps)
    FAIL arcs_ff 8 rising clock-tree arcs, largest difference -3.517 ps at clk max_clock_tree_path in dmm_top_ff.lib (limit 2.7 ps)

scan_shift, four_state, check_clocks, check_outline, check_vt_share,
check_pin_bands, check_bumps and check_models passed. The models' clock-tree
arcs agree with flat timing within 0.1 ps at SS, TT and FF, and their port
arcs within 1.4 ps.

clock_arcs compares the arcs with sign-off's own arrival (report.json) less
the driver, at all three corners::

    INFO arcs_ss clk: driver 20.223 ps at delaybuf_46_clk/A (wire from the pin 3.333, whole tree 27.273); less the driver 263.799 mean, 243.629 to 281.533
    INFO arcs_ss clk: dmm_top_ss.lib arcs 240.296 to 278.201 ps, differences -3.333 / -3.332 ps
    INFO arcs_ss axi_clk: dmm_top_ss.lib arcs 279.742 to 290.714 ps, differences -0.103 / -0.104 ps
    INFO arcs_tt clk: dmm_top_tt.lib arcs 181.534 to 210.923 ps, differences -3.407 / -3.406 ps
    INFO arcs_tt axi_clk: dmm_top_tt.lib arcs 202.638 to 213.748 ps, differences -0.109 / -0.109 ps
    INFO arcs_ff clk: dmm_top_ff.lib arcs 145.857 to 177.816 ps, differences -3.516 / -3.517 ps
    INFO arcs_ff axi_clk: dmm_top_ff.lib arcs 158.809 to 169.591 ps, differences -0.115 / -0.116 ps

Every difference equals the wire from the pin to the driver's nearest load
(3.333 ps at SS, 3.407 at TT, 3.517 at FF on clk, about 0.1 ps on axi_clk).
The models take that wire out with the driver, as the integration notes
define insertion, and the check adds it back. In release 1.1 the clk pin's
wire was shorter and the check passed within 1.7 ps. The check stays as it
is and its miss is listed in signoff/pending; the definition or the check's
limit is not changed here.

make stopped on that failure, so own_checks_bad and the base's scan and
floorplan checks did not run in this make. They ran afterwards on the same
build at the same commit (``make -j1 own_checks_bad`` with the ECO's
OWN_* settings, then ``make -j1 own_scan_shift check_floorplan
check_floorplan_bad CHECKED=build/pnr/final.odb``). The machine stopped
while they ran, and their log and the build folder were lost with it. Of the
results seen before the stop, every bad input failed as it should except one:
check_vt_share's all_slvt input MISSED (the check passed on it), because the
spares are dont_touch and swapMaster refused to turn them to SLVT
(ODB-0368), so the bad copy was the good layout. Commit 9db2dca lifts
dont_touch in that injection; on run 022's ECO layout the check then failed at
100% SLVT and passed at 10.86% without. The rest of the bad-input runs and
the base's scan and floorplan checks did not finish here; the next clean
run, which also carries the clock-tree arc fix (commit c91579a), runs all of
them in one make (runs/024_clean_record.rst).

Power by role
-------------

``make -f flow/analysis.mk power_split`` on this run's reports, for the base
and (with the POWER_* paths of build/signoff/dmm_eco) the ECO, each giving
sign-off's figures back::

    Role                               base cells   base mW   ECO cells   ECO mW
    clock buffers                            1175     3.549        1175    3.552
    clock gates                                87     0.069          87    0.069
    registers and latches                   10933     7.109       10936    7.112
    unused spare flops                         84     0.000          81    0.000
    hold cells                               1504     0.177        1504    0.177
    port buffers                              595     0.142         595    0.142
    placement and repair buffers             2399     1.498        2399    1.498
    logic                                   44807     6.325       44831    6.325
    unused spare gates and ties               672     0.000         648    0.000
    macro's own power                                18.869                18.876

Clock buffers on clk: 745 tree, 221 leaf, 39 delay padding, 117 leaf
balance and 30 SRAM chain buffers (1,152, against 1.1's 1,255).

CI
--

``.ci/run`` in a fresh clone of db88667 with an empty HOME, started beside
this run's own checks and bad-input runs::

    pass model 9 s, cpu 8 s
    pass coverage 45 s, cpu 90 s
    pass bench 42 s, cpu 83 s
    pass unit 158 s, cpu 157 s
    pass eco_bench 70 s, cpu 101 s
    pass synth 247 s, cpu 266 s
    pass mutants 213 s, cpu 962 s
    pass place 1116 s, cpu 1469 s
    pass check_floorplan 23 s, cpu 22 s
    pass check_floorplan_bad 96 s, cpu 95 s
    pass early 125 s, cpu 493 s
    11 passed, 0 failed
    CI rc=0 wall 1498 s

The test group ends within 7 minutes. The flow group (synthesis, placement,
then the placed-database checks) is the whole critical path, and placement
runs almost on one thread, so its 1,116 s is set by the frozen base's stages.
CI stays over its 20-minute aim.
