Run 020: release 1.2's base with spare cells, and the STATUS clear as a metal-only ECO
======================================================================================

A trial in the working build folder, not a clean checkout: the stages up to
detailed placement were reused from release 1.1's flow (unchanged inputs), and
everything from the spare stage on was built by this run's flow (commits
507edba to fd2fa3a on main). Base sign-off ran at commit f4a142c's flow, the
ECO's sign-off at the flow of the commit that adds this record.

Base
----

flow/spares.tcl placed 42 groups (36 grid points and 6 dense points over the
register, sequencer and response logic), 756 cells and 94.3 um2, and fixed
them before the tree. The first back-end pass met two problems:

- check_setup in the scan reorder stopped on "84 unclocked register/latch
  pins", the spares' tied clocks. The stages now pass those pins by the spare
  rule's names and stop on any other; a copy with one spare clocked from a
  register's leaf fails (check_setup: regs.write_enable/CLK).
- The ECO stage's router stopped on DRT-1231 (resp.resp_data[253]/SE, no
  access point, an untouched pin). Its retry drew the whole design again (its
  track assignment covered every net) and stayed at 21 shorts round the seven
  buffers that split the 101-load net net3868, beside spare group 05, for 60
  iterations::

      [INFO DRT-0199]   Number of violations = 21.
      router violations 21

  The new eco_clean stage routes such leftovers in a session of its own, with
  the split buffers four sites apart: 18 nets drawn again, 34 violations after
  the first iteration, then 1, then 0.

Sign-off of the base (signoff/dmm.toml, build/signoff/dmm): **SIGNOFF PASS**,
30 passed (frozen, antenna, levels and faults not applicable), record 23 of 23
within 2% of release 1.1's row. scan_shift passes with 10,932 of 10,932 scan
flops chained and 84 unused spares left out; check_floorplan on the base's
final database passes (eight chains of 1,366 to 1,367 flops).

ECO
---

eco/status_clear.tcl on the base's final database took 22 spares (all within
34 um of the logic that each joins), moved no cell and added none:

.. list-table::
   :header-rows: 1

   * - Spares
     - Role
     - Distance (um)
   * - spare_02_buf_1
     - s_axi_wdata[3]'s first load
     - 21.5
   * - spare_02_flop_1, spare_02_nor2_0 (and _1), spare_03_nor2_0, spare_02_ao22_0
     - write_value[3] and its load mux, on regs.write_value[2]'s clock net
     - 19.5 to 29.3
   * - spare_03_nand2_0/1, spare_02_nand2_0/1, spare_03_nor2_1
     - decode of a write to word 1
     - 17.2 to 29.8
   * - spare_07_ao22_0
     - response_error held low on that write (OKAY)
     - 33.4
   * - spare_03_flop_0, spare_03_ao22_0
     - clear_request on axi_clk, cleared by the AXI reset
     - 23.2, 21.5
   * - spare_03_flop_1
     - clear_armed on clk (regs.conservative_seen's leaf)
     - 21.8
   * - spare_16_nor3_0, spare_16_nor2_1, spare_16_inv_1; spare_03_nor3_0, spare_08_nor2_0
     - the clears and the feedback terms of overflow_seen and conservative_seen
     - 3.8 to 18.6
   * - spare_02_delay_0, spare_03_delay_0
     - hold on write_value[3]'s D (port to flop at FF)
     - 2.4, 24.4

The three flops were spliced into chains on their own clocks (ahead of
regs.read_response_error, regs.level_limit[0] and regs.active_event). 29 base
nets changed pins: s_axi_wdata[3], four spare tie nets, the two clock leaves,
scan-enable leaves, the write-word and flag outputs, and the feedback nets;
one (_053250_, the inverter that fed conservative_seen's old term) lost its
last load and was removed, its driver left open (the router refuses such a
net, DRT-0222). The first trial had connected the spares before the
incremental global route started, so the new nets got no guides; the route
now starts first. The router met no DRT-1231 and ended with 0 violations.
Routed, every new endpoint has at least 29.4 ps of hold at FF and 495 ps of
setup at SS on the ECO's own extraction.

Sign-off of the ECO (signoff/dmm_eco.toml, build/signoff/dmm_eco): 30 passed,
with equiv and rtl against the patched RTL synthesized afresh, gate simulation
of the patched bench, coverage and mutants 100%, the planted held-clear fault
caught, and the goals cells_added, cells_removed, cells_moved, cells_resized
all 0 (nets_rerouted 55). Two checks failed: record (runs/signoff.csv has no
row for dmm_eco before a --record run) and frozen, whose layers list named the
layers that may change where it means those held; the held layers are now V6
to M9, and frozen was run again alone (build/signoff/eco_frozen, see the
README for its verdict).

The patched bench failed on the frozen RTL (3 of 12 runs: registers,
reset_core, reset_axi) and passed on the patched RTL, 16 of 16 items.

.. list-table:: Figures, release 1.1 (run 018) against the base and the ECO (sign-off, TT workload)
   :header-rows: 1

   * - Figure
     - 1.1
     - base
     - ECO
   * - macro's own power (mW)
     - 18.998
     - 18.867
     - 18.875
   * - clock / sequential / combinational (mW)
     - 3.740 / 7.119 / 8.139
     - 3.617 / 7.108 / 8.142
     - 3.621 / 7.111 / 8.143
   * - setup at SS, hold at FF (ps)
     - +18.5, +2.7
     - +26.7, +6.1
     - +26.7, +6.5
   * - clock latency, skew, port skew (ps)
     - 284.7, 44.3, 15.7
     - 284.7, 39.1, 14.9
     - 284.8, 39.1, 14.9
   * - clock-pin slew at TT (ps)
     - 55.0
     - 53.5
     - 53.5
   * - IR drop
     - 1.74%
     - 1.74%
     - 1.74%
   * - placed cells, utilization
     - 61,569, 60.2%
     - 62,263, 60.4%
     - 62,263, 60.4%

frozen run again alone with the held layers V6 to M9: PASS, 11 of 11 items
(build/signoff/eco_frozen).

Own checks on the ECO's layout: scan_shift shifts every chain correctly and
finds 10,935 of 10,935 scan flops chained with 81 unused spares left out, but
fails equal_lengths (1,366 to 1,369 flops), because all three used spares
were spliced into chain 7. This is a miss of the ECO script's splice, which
picks the nearest hop on the flop's clock and not a chain of its own; it is
listed as open. four_state passes on the ECO's netlist. The other own checks,
own_checks_bad on the ECO, and the clean-checkout and release runs were not
run in this session.
