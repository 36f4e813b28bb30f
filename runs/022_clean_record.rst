Run 022: release 1.2, clean build with --record
==============================================

The first step of the release sequence of design review R11-4, with both
configurations. A fresh clone of commit 500bfa0 stood beside the locked copy,
so that sign-off's lock check compared the project with it, and build/ was
linked to a new, empty folder. Synthesis and placement ran on four threads,
the back end and the ECO on eight (flow/backend.mk, eco/eco.mk).

The build did not go through in one make. It stopped twice in the base and
once in the ECO, and each stop was fixed in the flow and the make started
again in the same folder. A stage is redone only when the content of its
inputs changes, so every stage that the fixes did not touch was built once.

1. ``make -j2 backend handoff NUM_CORES=4`` at 500bfa0 built the base up to
   its ECO stage, then stopped in eco_clean (below). Commits c2ad1d6 and
   daa53f1 fixed flow/eco_clean.tcl, the input of that stage alone.
2. ``make -j2 signoff NUM_CORES=4 SIGNOFF_ARGS=--record`` at daa53f1 built
   the rest of the base and its views and signed the base off (SIGNOFF OPEN,
   28 passed, open only rebuilt). Its ECO route met DRT-1231 and the retry
   drew the whole design again, so the ECO was stopped by hand. Commit 5edab78
   moved the ECO's detailed route into a session of its own (below).
3. ``make eco_backend NUM_CORES=4`` at 5edab78 built the ECO, its GDS and
   views.
4. ``make -j2 signoff NUM_CORES=4 SIGNOFF_ARGS=--record`` at 5edab78 found
   every stage built and ran both sign-offs, the own checks on the ECO's
   layout and the scan and floorplan checks on the base.

The commits from 500bfa0 to 5edab78 change eco/ (the splice and the route),
flow/eco_clean.tcl, doc/ and signoff/pending. No input of a base stage before
11_clean changed. The chain splice (commits 0768143 and 8446693) was fixed
while the base was building, on the base's own 7_scan and 8_repair databases.

Base
----

::

    1_2_yosys.v     212 s  59,497 cells
    1_floorplan      17 s
    4_gpl           745 s
    6_spare          14 s  42 groups, 756 of 59,058 cells (1.28%), 94.3 um2; 58.75% to 59.07% of the core
    7_cts           552 s
    7_scan           88 s
    8_repair        344 s  10,379 registers to RVT; 1,008 delay cells; setup +10.1, hold +10.0 ps
    9_grt           372 s  110 delay cells given a BUFx2 driver; setup +9.6, hold +9.6 ps
    10_drt         2156 s  0 violations; setup +24.9 ps at SS, hold +5.8 ps at FF on its extraction
    11_eco          387 s  nothing to repair: no slack under the floors, no pin over its slew limit
    11_clean         21 s  nothing to route
    final, GDS, views  498 s

The base's ECO stage routes only when it changes something, and only then
does the router write the report that eco_clean reads. In run 020 the ECO
stage had split a 101-load net and routed, so the report was there. Here it
had nothing to do, and eco_clean stopped on the missing file, then on a
``return`` outside a procedure. It now reads detailed routing's report when
the ECO stage did not route, and exits after copying its input when there is
nothing to route. This base is not run 020's. Its ECO stage changed nothing,
where run 020's split a net behind seven buffers and then needed eco_clean
for 21 shorts, so its layout and views differ from run 020's.

ECO
---

eco/status_clear.tcl on the base's final database took 27 spares, moved no
cell and added none. 20 make the change, as in run 021, and 7 delay cells
mend hold on new hops. Every spare lies within 34 um of the logic that it
joins (build/eco/pnr/reports/eco_spares.txt).

.. list-table::
   :header-rows: 1

   * - Spares
     - Role
     - Distance (um)
   * - spare_02_buf_1
     - s_axi_wdata[3]'s first load
     - 21.5
   * - spare_02_flop_1, spare_03_nor2_0, spare_02_ao22_0
     - write_value[3] and its load mux, on regs.write_value[2]'s clock net
     - 19.5 to 22.6
   * - spare_03_nand2_0/1, spare_02_nand2_0/1, spare_03_nor2_1, spare_02_nor2_1
     - decode of a write to word 1
     - 17.2 to 29.8
   * - spare_07_ao22_0
     - response_error held low on that write (OKAY)
     - 33.4
   * - spare_02_nor2_0, spare_03_flop_0, spare_03_ao22_0
     - clear_request on axi_clk, cleared by the AXI reset
     - 29.3, 23.2, 21.5
   * - spare_03_flop_1
     - clear_armed on clk (regs.conservative_seen's leaf)
     - 21.8
   * - spare_16_nor3_0, spare_16_nor2_1, spare_16_inv_1, spare_03_nor3_0, spare_08_nor2_0
     - the clears and the feedback terms of overflow_seen and conservative_seen
     - 3.8 to 18.6
   * - spare_02_delay_0, spare_03_delay_0
     - hold on write_value[3]'s D
     - 2.4, 24.4
   * - spare_14_delay_0, spare_15_delay_0, spare_16_delay_0, spare_25_delay_0, spare_26_delay_0
     - hold on the scan hops that the chain evening made
     - 5.9 to 22.5

Scan. The three flops went into chain 7, ahead of flops on their own clock
nets (regs.read_response_error, regs.level_limit[0], regs.active_event), since
only chain 7 holds axi_clk flops and clear_armed's leaf net has hops in
chain 7 alone. The chains were then evened by moving two base flops out of
chain 7 into nearby hops of chains 4 and 5 (eco/scan_splice.tcl,
build/eco/pnr/reports/eco_chains.txt)::

    eco: chain lengths 1367 1367 1367 1367 1366 1366 1366 1369 before evening, target 1367 1367 1367 1367 1367 1367 1366 1367, 2 flops to move
    eco: sequencer.done_pending\[56\]$_SDFF_PP0_ moved from chain 7 to chain 4 ahead of resp.stage_high\[8\]$_DFF_P_, new hops 43.2 um
    eco: compact.ring\[5\].stored_b\[12\]$_DFF_P_ moved from chain 7 to chain 5 ahead of compact.ring\[13\].stored_b\[12\]$_DFF_P_, new hops 44.0 um
    eco: chain lengths 1367 1367 1367 1367 1367 1367 1366 1367 after evening

Nets. 39 base nets changed pins: s_axi_wdata[3], nine spare tie nets, the two
clock leaves, scan-enable leaves, the write-word, flag and feedback nets and
the scan hops of the moved flops. One (_053250_, the inverter that fed
conservative_seen's old term) lost its last load and was removed.

Route. The router stopped ten minutes in with DRT-1231 on an untouched pin,
resp.resp_data[253]/SE, the pin that stopped the base's ECO stage in run 020.
In the first make the retry ran in the same session and drew the whole
design again::

    [ERROR DRT-1231] Pin resp.resp_data\[253\]$_DFF_P_/SE does not have access point
    ...
    [INFO DRT-0199]   Number of violations = 19341.

A router that stops has already dropped the wires that it read, so the
session's database no longer held the base's routing. The route now runs in
a session of its own (eco/route.tcl) on a saved copy, and a retry starts
again from the ECO session's database, which still holds every wire, with the
stopped cell's signal nets drawn again. Attempt 2 routed clean::

    eco: attempt 1 stopped on resp.resp_data\[253\]$_DFF_P_/SE, net _010181_ drawn again
    eco: attempt 1 stopped on resp.resp_data\[253\]$_DFF_P_/SE, net _014011_ drawn again
    eco: attempt 1 stopped on resp.resp_data\[253\]$_DFF_P_/SE, net net5225 drawn again
    eco: attempt 1 stopped on resp.resp_data\[253\]$_DFF_P_/SE, net _010224_ drawn again
    [INFO DRT-0199]   Number of violations = 295.
    [INFO DRT-0199]   Number of violations = 4.
    [INFO DRT-0199]   Number of violations = 0.
    router violations 0

The retry drew four base nets again: the cell's output (_010181_, 9 loads),
its D and SI nets (_014011_, _010224_) and net5225, the scan-enable branch
that load_slew5237 (BUFx24) drives to 51 SE pins. In the base all four lie
on M1 to M4 alone, under the held layers. No clock net was ripped.

Routed, every new endpoint has at least 15.1 ps of hold at FF and 499.9 ps
of setup at SS on the ECO's own extraction. The stage took 1,959 s, two
route attempts included.

Sign-off
--------

The last make (step 4) judged both layouts::

    SIGNOFF OPEN dmm (not signed off): 28 passed; open: rebuilt; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF OPEN dmm_eco (not signed off): 30 passed; open: rebuilt; not applicable: antenna, levels, record

rebuilt was open in both, as signoff/pending said, since views/ and
views/base/ still held runs 020 and 021's trial views. The ECO's frozen check
passed (11 of 11 items), its goals held (cells added, removed, moved and
resized all 0, nets_rerouted 71), and its planted fault failed the patched
bench. record wrote the dmm and dmm_eco rows of runs/signoff.csv.

The own checks did not give a verdict in this run. Under make -j2 the
Makefile started own_checks and own_checks_bad side by side, both wrote
build/own/scan_shift, and scan_shift's compile read cell models that the other
run was writing (``timescale directive cannot be inside a module definition``).
The run was stopped there. Commit 825b590 runs the own checks one at a time,
and they ran whole in run 023.

Figures (sign-off, workload at TT for power):

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1 (run 018)
     - base
     - ECO
   * - macro's own power (power_mw less macro_power_mw)
     - 18.998 mW
     - 18.869 mW
     - 18.876 mW
   * - clock / sequential / combinational
     - 3.740 / 7.119 / 8.139 mW
     - 3.618 / 7.109 / 8.142 mW
     - 3.621 / 7.112 / 8.143 mW
   * - setup at SS, hold at FF
     - +18.5, +2.7 ps
     - +24.9, +5.8 ps
     - +24.9, +5.8 ps
   * - clock latency, skew, port skew
     - 284.7, 44.3, 15.7 ps
     - 284.0, 37.9, 14.3 ps
     - 284.5, 37.9, 14.3 ps
   * - clock-pin slew at TT
     - 55.0 ps
     - 54.5 ps
     - 54.5 ps
   * - IR drop
     - 1.74%
     - 1.74%
     - 1.74%
   * - placed cells, routed utilization
     - 61,569, 60.2%
     - 62,256, 60.4%
     - 62,256, 60.4%

Port skew is 14.3 ps on both, under release 1.0's 15.4 ps (design review
R11-2), so no attempt was made on it.

Pictures of the ECO's layout (make -f flow/analysis.mk pictures on its final
DEF, congestion from the base's global route): runs/022_units.png,
runs/022_congestion.png (291 GCells at 90% or more, none over 100%) and
runs/022_clock_tree.png.
