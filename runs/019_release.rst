Run 019: release 1.1
====================

The third step of the release sequence (design review R11-4, run 018 for the
first two). In the build folder of run 018, with the clone at commit b257f0f
(run 018's views and runs/signoff.csv committed, signoff/pending empty)::

    make signoff NUM_CORES=4 SIGNOFF_ARGS="--release -j 8"

NUM_CORES stays at run 018's four so that no stage's command line changes; the
second -j gives the sign-off run itself eight jobs instead of four. make found
every stage up to the final database, the GDS and the views current, rebuilt
nothing, and went straight to the whole sign-off run with the release bars,
then the project's own checks and their bad inputs. The run started at 01:53
and the sign-off ended at 02:21.

::

    PASS  rebuilt      9 of 9 items passed
    PASS  lock         3 of 3 items passed
    PASS  mutants      2 of 2 items passed      (30 of 30 caught; control 20 of 20)
    PASS  coverage     3 of 3 items passed      (lines 1015 of 1015, branches 301 of 301)
    PASS  record       23 of 23 items passed
    SIGNOFF PASS dmm: 30 passed; not applicable: frozen, antenna, levels, faults

report.json gives verdict PASS with release true and nothing left unrun. The
figures equal run 018's (record: 23 of 23 within their bands), rebuilt finds
the committed abstract, Liberty models, pin list and bus table equal to the
ones built, and lock finds the project's copies equal to the locked files
beside the clone. The mutant and coverage bars count the locked bench; the
unit bench tests/unit/gate_check.sv for the four new gates runs beside it
(make unit).

Own checks
----------

``make own_checks own_checks_bad`` on the release build::

    scan_shift: all passed          8 chains of 1,366 to 1,367 flops, 10,932 of 10,932 scan flops
    four_state: all passed
    check_clocks: all passed        clk 287.1 to 334.2 ps with the derate, skew 47.1 ps; axi_clk 302.8 to 307.0 ps;
                                    SRAM clock pins 274.1 to 300.9 ps; roots 2.4 ps apart beyond the offset
    check_outline: all passed       die 209.952 x 151.200 um, core 205.632 x 146.880 um as frozen
    check_vt_share: all passed      SLVT 11.12% of 61,569 cells
    check_pin_bands: all passed
    check_bumps: all passed
    check_models: all passed
    PASS model_ss  2376 arcs on 594 ports, largest difference -2.7 ps at req_data[327] setup clk/rise fall (limit 10 ps)
    PASS model_tt  2376 arcs on 594 ports, largest difference -2.3 ps at req_data[327] setup clk/rise rise (limit 10 ps)
    PASS model_ff  2376 arcs on 594 ports, largest difference -1.8 ps at req_data[327] setup clk/rise rise (limit 10 ps)
    PASS clock_tree_ss 16 clock-tree arcs, largest difference -0.0 ps (limit 10 ps)
    own checks: 0 of 8 failed

``own_checks_bad`` then runs each own check on its faulty copy, each of which
must fail. All twelve failed as they should::

    FAILS  check_bumps with shifted_map: FAIL straps_normal 48 bump and layer pairs, 24 not on a strap of their own net
    FAILS  scan_shift with crossed_input: FAIL chain_0 length 1367, 121 of 257 bits wrong
    FAILS  four_state with bvalid_reset: FAIL s_axi_bvalid unknown in 2 of 400 cycles, first in cycle 4
    FAILS  check_clocks with late_axi_clk: FAIL root_balance clk mean -144.8 ps from axi_clk's (limit 20 ps)
    FAILS  check_clocks with late_sram: FAIL clk_sram_insertion min 274.1 max 731.9 ps over 10 SRAM clock pins (limit 350 ps)
    FAILS  check_outline with short_core: FAIL utilization 0.6477 at the floorplan (target 0.56 +/- 0.005)
    FAILS  check_vt_share with all_slvt: FAIL slvt_share 100.00% of 61569 cells (limit 35%)
    FAILS  check_pin_bands with resp_pin_up: FAIL band_match west 54.624 to 96.648 um, east 54.768 to 104.664 um
    FAILS  check_pin_bands with lef_no_symmetry: FAIL lef_symmetry SYMMETRY none, MY not allowed
    FAILS  check_pin_bands with lef_pin_moved: FAIL lef_pins 804 LEF shapes against 804 in the database, 1 missing, 1 extra
    FAILS  check_models with moved_arc: FAIL model_ss largest difference +12.8 ps at resp_ready setup (limit 10 ps)
    FAILS  check_models with tree_with_driver: FAIL clock_tree_ss largest difference +19.7 ps at clk min_clock_tree_path (limit 10 ps)

The whole command ended with exit 0 at 02:53, an hour after it started.

Clock-tree arcs at every corner
-------------------------------

The record above shows the clock-tree arcs at SS alone, and check_models
takes its flat figures from the same arrival procedure that wrote the arcs.
The own check clock_arcs (scripts/clock_arcs.py) compares them with sign-off's
own clock arrival instead. It was run after the release, on this build's
sign-off report (build/signoff/dmm/report.json of run 019), the committed
models of b257f0f and copies of run 018's final database and SPEF, with the
commit that adds the check::

    make own_clock_arcs OWN_REPORT=.../signoff/dmm/report.json OWN_VIEWS=... \
        OWN_DATABASE=.../final.odb OWN_SPEF=.../dmm_top.spef OWN_THREADS=2

Sign-off's clock_arrival_CLOCK_func_CORNER_ns is the mean, over the registers
of that clock (flip-flops and the scan lockup latch, SRAMs apart: 10,879 on
clk, 54 on axi_clk), of each clock pin's rising arrival, taken at the midpoint
of its early and late arrival and timed with the BUFx4_ASAP7_75t_R of the
locked limits on the clock port. Sign-off's per-register rows
(timing/func/CORNER/sta.tsv) average to the figure, and the check fails if
they do not. The models carry no mean. Their arcs are scalar tables, the same
in the late and early library, and give the earliest (min_clock_tree_path) and
latest (max_clock_tree_path) register less the driver. So the check compares
them with the earliest and latest of sign-off's rows, less the driver, and
the mean only has to lie between them.

The driver's delay is measured in one openroad session per corner on the
routed database and its SPEF: the rising arrival at the clock port's nearest
load with sign-off's driver, less the same arrival with no driver at all. The
session's mean with the driver must equal report.json's figure within 0.01 ps
(it does, to 0.001 ps at every corner).

.. list-table:: Clock-tree arcs against sign-off, rising edge, run 019 (ps)
   :header-rows: 1

   * - Clock
     - Corner
     - Sign-off mean
     - Driver
     - Mean less driver
     - Earliest, latest less driver
     - Arcs (min, max)
     - Difference
   * - clk
     - SS
     - 284.651
     - 18.158
     - 266.493
     - 247.847, 292.124
     - 246.263, 290.541
     - -1.584, -1.584
   * - clk
     - TT
     - 213.469
     - 10.602
     - 202.867
     - 186.959, 219.881
     - 185.338, 218.260
     - -1.621, -1.621
   * - clk
     - FF
     - 175.444
     - 7.026
     - 168.418
     - 152.926, 184.115
     - 151.248, 182.436
     - -1.678, -1.678
   * - axi_clk
     - SS
     - 283.336
     - 2.010
     - 281.327
     - 279.689, 284.019
     - 279.610, 283.940
     - -0.080, -0.080
   * - axi_clk
     - TT
     - 206.217
     - 1.293
     - 204.924
     - 202.646, 208.562
     - 202.562, 208.478
     - -0.084, -0.084
   * - axi_clk
     - FF
     - 162.263
     - 0.975
     - 161.288
     - 158.833, 165.222
     - 158.744, 165.133
     - -0.089, -0.090

::

    PASS arcs_ss 8 rising clock-tree arcs, largest difference -1.584 ps at clk min_clock_tree_path in dmm_top_ss.lib (limit 2.7 ps)
    PASS arcs_tt 8 rising clock-tree arcs, largest difference -1.621 ps at clk max_clock_tree_path in dmm_top_tt.lib (limit 2.7 ps)
    PASS arcs_ff 8 rising clock-tree arcs, largest difference -1.678 ps at clk max_clock_tree_path in dmm_top_ff.lib (limit 2.7 ps)
    clock_arcs: all passed

The limit is the 2.7 ps within which the port arcs agreed with sign-off in
this run, because the parent times those arcs from the same clock pin. Every
arc reads early by the same amount at all three corners, and that amount is
the wire from the pin to its nearest load (1.58 to 1.68 ps on clk, 0.08 to
0.09 ps on axi_clk, as timed with no driver). The arcs take that wire out with
the driver on purpose (integration notes, Insertion delay), so this is the
definition and not an error of the writer. Note also that the whole tree is
faster by more than the driver's delay when the driver is removed (25.6 ps on
clk at SS against 18.2 ps), because the BUFx4's slew slows the first stage.
The arcs keep that slew, which holds for an SM driver of similar strength.

The bad input late_tree moves the clk max arc of copies of the TT models 10 ps
later, and the check fails on it::

    FAILS  clock_arcs with late_tree: FAIL arcs_tt 8 rising clock-tree arcs, largest difference +8.379 ps at clk max_clock_tree_path in dmm_top_tt.lib (limit 2.7 ps)

Not compared: the falling-edge arcs, since sign-off records rising arrivals
alone. The check has not yet run on release 1.2's layout, whose sign-off
report (build/signoff/dmm_eco/report.json) is its default input.
