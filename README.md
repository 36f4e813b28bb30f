# Killarney-DMM

Killarney-DMM is the ray-tracing core's displaced-micro-mesh culling unit. For
each ray and displaced base triangle it returns every microtriangle, down to
level 5 of the subdivision, that the ray can hit: the ray is projected into the
triangle's barycentric plane, its footprint is widened by the displacement
shell, and the footprint is walked breadth-first down the hierarchy with two
expansion lanes testing eight children a cycle. It is hardened as one flat
macro on ASAP7 at 1.0 GHz with ten SRAMs (eight 256x64 queue banks, two 64x256
ray tables) and arrayed 144 times on the GPU.

![Routed layout by unit](runs/024_units.png)

The picture is the routed layout of releases 1.2 and 1.3 (the ECO of run 024, which run 026 built again the same), with the
cells coloured by unit and the unused spare groups in magenta: queue banks along the north edge, ray tables in the south
corners under their lanes, request pins west and response pins east in one
band.

## Releases

**Release 1.3 is signed off at commit a374348.** It mends the scan-shift
constraints, so that sign-off's shift mode clocks every register, the ones
behind clock gates included, and a new own check (check_shift_clocks) counts
them. RTL, flow, layouts and hand-off views are release 1.2's. By the release
sequence of design review R11-4, a fresh clone beside the locked copy with an
empty build folder built the base and the ECO (at e4cf82d; none of the later
changes is an input of a layout stage) and ran `make -j2 signoff NUM_CORES=4
SIGNOFF_ARGS=--record` at 069cb71 (run 026, runs/026_clean_record.rst). Every
stage repeated run 024's figures and the views equalled the committed ones.
The record was committed with no flow input changed, and `make -j2 signoff
NUM_CORES=4 SIGNOFF_ARGS=--release` ran on that commit in the same build
folder (run 027, runs/027_release.rst): SIGNOFF PASS with the release bars for the base (30 passed) and the ECO (32 passed).

**Release 1.2 is signed off at commit 34aa55c.** It was built twice by the release sequence of
design review R11-4 with both configurations. The first sequence (runs 022
and 023, record commit db88667) ended SIGNOFF PASS with the release bars, but
its own check clock_arcs found the Liberty clk clock-tree arcs 3.3 to 3.5 ps
below sign-off's arrival less the driver, because the models took the wire
from the clk pin to its first load out with the driver. Commit c91579a keeps
that wire in. The second sequence then ran in one make: a fresh clone of
11044bf beside the locked copy, an empty build folder and pinned thread counts
built the base and the ECO and ran `make -j2 signoff NUM_CORES=4
SIGNOFF_ARGS=--record` (run 024, runs/024_clean_record.rst). Its views and
runs/signoff.csv were committed with no flow input changed (34aa55c), and
`make -j2 signoff NUM_CORES=4 SIGNOFF_ARGS=--release` ran on that commit in
the same build folder (run 025, runs/025_release.rst): SIGNOFF PASS with
the release bars for the base (30 passed) and for the ECO (32 passed). The
hand-off views are the ECO's (views/), and the base's are kept in
views/base/. Release notes: doc/release_notes.rst.

**Release 1.1 is signed off at commit b257f0f** (runs 018 and 019, SIGNOFF PASS
with the release bars, 30 passed). **Release 1.0 is signed off at commit
f5c7372** (runs 013 and 014). The repository holds no tag. To rebuild a
release, clone the repository beside the locked copy, check out its commit,
link build/ to an empty folder and run `make signoff` (for 1.2 and 1.3, `make -j2
signoff NUM_CORES=4`, which builds the base, then the ECO on it). Each
commit's own Makefile and flow build its release. A rebuild is not bit for bit
the same layout: run 024's detailed routing differed from run 022's at the
same inputs and thread counts (runs/024_clean_record.rst), so its figures
differ by a few picoseconds; run 026 then repeated run 024's layouts.

## Targets

Each figure is sign-off's unless it says otherwise, on the workload at TT for
power. The 1.0 column is runs 013 and 014 (commit eef2d21 for the layout,
f5c7372 for the views), the 1.1 column runs 018 and 019 (commit 6e132e2 for
the layout, b257f0f for the views and the release), the 1.2 columns runs 024
and 025 (commit 11044bf for the layouts, 34aa55c for the views and the
release), the 1.3 columns runs 026 and 027 (commit e4cf82d for the layouts,
069cb71 for the record run, a374348 for the release). Where a 1.3 column
says "as 1.2", the figure was not measured again. The own checks run on the ECO's layout, which is the one handed
off; on the base only the scan and floorplan checks run.

| Target | Limit | 1.0 | 1.1 | 1.2 base | 1.2 ECO | 1.3 base | 1.3 (ECO, released) |
|---|---|---|---|---|---|---|---|
| Setup, func, SS (extracted) | not negative; 1.1 to 1.3 floor +10 ps | +11.7 ps | +18.5 ps | +26.7 ps | +26.7 ps | +26.7 ps | +26.7 ps |
| Hold, func and shift, FF | not negative; 1.1 to 1.3 floor +2 ps | +1.9 ps | +2.7 ps | +6.1 ps | +6.5 ps | +6.1 ps, every register clocked in shift | +6.5 ps, every register clocked in shift |
| Insertion delay, clk, SS | at most 350 ps | mean 272.6 ps; 275.0 to 313.8 ps with the 5% derate (own check) | mean 284.7 ps; 287.1 to 334.2 ps with the derate | mean 284.7 ps | mean 284.8 ps; 285.6 to 327.1 ps with the derate | mean 284.7 ps | mean 284.8 ps; 285.6 to 327.1 ps with the derate |
| Insertion delay, axi_clk, SS | at most 350 ps | 285.5 to 294.7 ps with the derate | 302.8 to 307.0 ps with the derate | mean 282.7 ps | mean 284.5 ps; 303.6 to 315.1 ps with the derate | mean 282.7 ps | mean 284.5 ps; 303.6 to 315.1 ps with the derate |
| Skew | at most 80 ps | 41.0 ps, port skew 15.4 ps | 44.3 ps, port skew 15.7 ps | 39.1 ps, port skew 14.9 ps | 39.1 ps, port skew 14.9 ps | 39.1 ps, port skew 14.9 ps | 39.1 ps, port skew 14.9 ps |
| Roots balanced (own check) | within 20 ps | 3.7 ps | 2.4 ps | not run on the base | 1.3 ps | not run on the base | 1.3 ps |
| Clock-pin slew at TT | at most 60 ps | not recorded | 55.0 ps | 53.5 ps | 53.5 ps | 53.5 ps | 53.5 ps |
| Slew and capacitance | Liberty's limits | pass | pass (worst slew 303.1 ps at SS) | pass | pass | pass | pass |
| Macro's own power (power_mw less the SRAMs) | 1.1: at least 20% under 1.0; 1.2: at most 2% over 1.1 | 24.098 mW | 18.998 mW (-21.2%) | 18.867 mW (-0.7%) | 18.875 mW (-0.6%) | 18.867 mW (-0.7%) | 18.875 mW (-0.6%) |
| Clock / sequential / combinational power |  | 7.784 / 7.860 / 8.454 mW | 3.740 / 7.119 / 8.139 mW | 3.617 / 7.108 / 8.142 mW | 3.621 / 7.111 / 8.143 mW | 3.617 / 7.108 / 8.142 mW | 3.621 / 7.111 / 8.143 mW |
| Clock buffers on clk | 1.1: at least 25% fewer | 1,736 and 766 dummy loads | 1,255, no dummy loads (-27.7%) | 1,152, no dummy loads | 1,152, no dummy loads | as 1.2, not counted again | as 1.2, not counted again |
| Hold cells | 1.1: at most half | 3,841, all BUFx2 | 1,462, mostly HB delay cells (-61.9%) | 1,504 (718 HB1, 215 HB2, 15 HB3, 445 HB4, 111 BUFx2) | 1,504, as the base | as 1.2, not counted again | as 1.2, not counted again |
| Static IR drop, fed at the bumps | 3% per rail | 1.77% | 1.74% | 1.74% | 1.74% | 1.74% | 1.74% |
| Routing, DRC, LVS | clean | clean | clean, router 0 violations | clean, router 0 violations | clean, router 0 violations | clean, router 0 violations | clean, router 0 violations |
| Expansion rate (bench workload) | at least 1.8 parents per cycle | 1.952 | 1.952 | 1.952 | 1.952 | 1.952 | 1.952 |
| Narrow footprint (P = 10.8) | against P/7 = 1.546 | 1.545 | 1.545 | 1.545 | 1.545 | 1.545 | 1.545 |
| Cells | about 51,000 (ceiling 102,000) | 59,487 at synthesis, 65,233 placed | 59,497 at synthesis, 61,569 placed | 59,497 at synthesis, 62,263 placed with 756 spares | 62,263 placed (27 spares in use); the patched RTL synthesizes to 59,324 | 59,497 at synthesis, 62,263 placed with 756 spares | 62,263 placed (27 spares in use); the patched RTL synthesizes to 59,324 |
| Utilization, outline | 56%, 1.4:1, die 209.95 x 151.20 um | 55.9% at the floorplan, 61.6% routed | 55.95% at the floorplan, 60.2% routed, same die | 56.26% at the floorplan with the spares, 60.4% routed, same die | 60.4% routed, same die | 56.26% at the floorplan with the spares, 60.4% routed, same die | 60.4% routed, same die |
| SLVT share (own check) | at most 35% | 10.62% | 11.12% | not run on the base | 10.86% | not run on the base | 10.86% |
| Scan (own check) | eight chains | 8 chains of 1,366 to 1,367 flops | 8 chains of 1,366 to 1,367 flops | 8 chains of 1,366 to 1,367 flops (10,932) | 8 chains of 1,366 to 1,367 flops (10,935) | 8 chains of 1,366 to 1,367 flops (10,932) | 8 chains of 1,366 to 1,367 flops (10,935) |
| Registers clocked in scan shift (own check) | as in func, on both clocks |  |  |  | 561 of 10,890 on clk and 24 of 56 on axi_clk, 573 of 10,935 SI pins timed (1.2's constraints on run 026's layout) | not run on the base | 10,890 of 10,890 and 56 of 56; 10,935 of 10,935 SI pins timed, worst hold +7.0 ps at FF (check_shift_clocks) |
| Liberty models against sign-off timing (own check) | within 10 ps | within 2.4 ps | within 2.7 ps; clock-tree arcs within 0.1 ps (run 019) | not run on the base | port arcs within 1.4 ps; clock-tree arcs within 0.1 ps of flat timing and 0.000 ps of sign-off's arrival less the driver at SS, TT and FF (clock_arcs, limit 2.7 ps) | not run on the base | port arcs within 1.4 ps; clock-tree arcs within 0.1 ps of flat timing and 0.000 ps of sign-off's arrival less the driver at SS, TT and FF (clock_arcs, limit 2.7 ps) |
| ECO: cells added, removed, moved, resized; nets rerouted | 0, 0, 0, 0; recorded |  |  |  | 0, 0, 0, 0; 70 |  | 0, 0, 0, 0; 70 |
| Mutants, coverage (locked bench; the ECO on its patched copy) | 26 of 30, 14 of 20; 90% | 100%, 100%; 100% | 100%, 100%; 100% | 100%, 100%; 100% | 100%, 100%; 100% | 100%, 100%; 100% | 100%, 100%; 100% |

The power by role, from scripts/power_split.tcl (runs/015_power_baseline.rst
for 1.0, runs/018_clean_record.rst for 1.1, runs/024_clean_record.rst for 1.2):

| Role | 1.0 mW | 1.1 mW | 1.2 base mW | 1.2 ECO mW |
|---|---|---|---|---|
| clock buffers and dummy loads | 7.717 | 3.671 | 3.549 | 3.552 |
| clock gates | 0.066 | 0.069 | 0.069 | 0.069 |
| registers and the lockup latch | 7.860 | 7.119 | 7.108 | 7.111 |
| hold cells | 0.502 | 0.169 | 0.178 | 0.178 |
| port buffers | 0.126 | 0.142 | 0.142 | 0.142 |
| placement and repair buffers | 1.507 | 1.501 | 1.496 | 1.496 |
| logic | 6.319 | 6.327 | 6.326 | 6.326 |
| unused spares | | | 0.000 | 0.000 |
| macro's own, in all | 24.098 | 18.998 | 18.867 | 18.875 |

There is one level (dmm, flat), so flat timing is the sign-off run itself.
Figures that touch the SRAMs rest on their typical-only timing views and on
the specified SRAM power, so they are estimates.

## What changed for 1.3

- Shift constraints: constraints/dmm_shift.sdc holds scan_en's 1 at the SE
  pins of the scan flops on scan_en and leaves the clock gates' SE pins on the
  port, since a gate whose SE is held at 1 passes no clock in the timer. Every
  register now has its clock in shift, in sign-off and in
  scripts/domain_skew.tcl. scan_en's paths to the gates are timed as data at
  the shift period.
- Own check scripts/check_shift_clocks.tcl: registers clocked on each clock
  in shift against func, and the chained SI pins whose hold shift times, with
  the worst at FF; its bad input holds scan_en at the port and fails.
- The Liberty views put no condition on the scan flops' D and SI checks, so
  both modes time both; the constraint comments and the physical design
  document say so.
- The interface and the specification settle eleven outcomes that they had
  left open or stated wrongly (the design is unchanged).

## What changed for 1.2

- Spare cells in the base layers (Killarney-DMM back end, Spare cells): 42
  groups of 18 cells (756 cells, 94.3 um2) on a grid outside the SRAM halos,
  denser over the register, sequencer and response logic, placed and fixed
  before the tree by flow/spares.tcl. The spare flops are SDFH with tied
  clocks. The scan checks leave out only the rule's unused spares and each
  fails on a clocked, unchained spare.
- STATUS bits 3:2 write-one-to-clear (Specification, Clearing the sticky
  bits; Interface, Outcomes where requests meet), made as a metal-only ECO:
  the patches in eco/ change a copy of the frozen RTL and bench, and
  eco/status_clear.tcl wires 20 spares into the base's routed database, adds
  7 spare delay cells for hold, splices the three spare flops into the scan
  chains and evens the chains again, and routes the change in metal. Its own
  configuration, signoff/dmm_eco.toml, holds the base layers, ports, pins,
  pin order, outline and the layers V6 to M9 in its [frozen] table.
- The base keeps release 1.1's RTL and function (`git diff b257f0f -- rtl/
  tb/ tests/cases/` is empty). Its ECO stage found nothing to repair in the
  clean build, and eco_clean now copes with that.
- The ECO's detailed route runs in a session of its own, so that a retry after
  DRT-1231 starts from a database that still holds the base's wires and
  redraws only the stopped cell's nets (run 022).
- Hand-off: views/ holds the ECO's views and views/base/ the base's, each
  compared by its own rebuilt check. doc/integration.rst is measured on the
  released (ECO) layout of run 024.
- Models: the clock-tree arcs take out the port driver's own delay, its shift
  at the clock pin's nearest load against timing without port drivers, and
  keep the wire from the pin to that load (3.4 ps on clk at SS), which the
  first 1.2 sequence took out with the driver. The model check and the skew
  bounds of the integration notes count the same way.

## What changed for 1.1

- Clock tree: the builder clusters 30 registers within 40 um on a BUFx8 LVT
  leaf and adds no dummy loads, and a second pass sizes the leaves of the
  small gated trees, the inner delay buffers and the SRAM line buffers to
  their loads (runs/015_clock_tree.rst). Clock power fell from 7.78 to
  3.74 mW.
- Hold: the HB delay cells were offered in LVT, and the resizer keeps only the
  least leaky Vt among usable buffers, so it never took one. They are now
  offered in RVT, and one delay cell sized from its path goes at each capturing
  pin (runs/015_hold_repair.rst). A delay cell whose slew is over 240 ps once
  legalized gets a BUFx2 driver at global route, since every HB cell drives
  weakly and an SRAM data pin can lie 40 um from a free row
  (runs/017_trial_drivers_and_split.rst).
- Registers move from LVT to RVT where their setup slack allows (10,267 of
  10,932).
- RTL: four new clock gates on the sequencer's tag state and the response
  unit's stage, which were clocked every cycle and load in under 10% of them
  (Specification, Resets and clock gating). The outline stays the one frozen
  for 1.0.
- ECO: repairs to the floors of +10 ps setup at SS and +2 ps hold at FF, and
  splits nets over their slew or capacitance limit on its extraction behind
  buffers (repair_design there times on its own estimate and missed them).
- Hand-off: one definition of clock insertion, from the clk pin with the
  driver's delay taken out, for the Liberty clock-tree arcs and the integration
  notes, and the model check compares the arcs on it (R11-1). The clk to
  axi_clk skew bounds were measured on 1.0's released layout.

## Status

Issue 24 (interface and specification outcomes) is done: the documents settle
the eleven outcomes, and the design is unchanged. Issue 23 (release 1.3, shift
sign-off behind the clock gates) is done: the shift constraints clock every
register, check_shift_clocks shows it and fails on 1.2's constraints, and both
configurations end SIGNOFF PASS with the release bars (run 027). Figures in
this README come from runs 026 and 027 at commits 069cb71 and a374348 for
1.3, and from the runs that each column names for earlier releases.
Run 027 passed the own checks 10 of 10 on the ECO's layout, every bad input
failed its check (15 of 15), and the base's scan and floorplan checks passed;
make ended with exit 0.

Open, also a row of signoff/pending:

- CI time (ci_time): CI from a fresh clone of 6bd40f5 with an empty HOME
  passed 11 of 11 steps in 1,293 s on an idle machine (1,498 s at db88667
  beside other runs), and CI at the landing of e4cf82d passed in 1,535 s,
  over the 20-minute aim. A fresh clone of db55d7c with an empty HOME passed
  in 748 s on an idle machine whose flow stages ran in about half of run
  024's times; the row stays open until CI's own machine shows the aim met. The critical path is the flow group:
  synthesis (247 s) and then the frozen base's placement stages. A
  timestamped run of global placement on run 024's input (787 s, the same
  database byte for byte) spends 590 s in one step on one thread, the first
  timing-driven pass's buffer rebuild (4,601 buffers removed, 1,259
  inserted), and the power-grid stage spends 78 of its 129 s in
  check_power_grid, CI's check for an unconnected supply
  (runs/024_clean_record.rst). Without detailed placement (56 s) and with the
  early run beside it, the flow group would still take about 1,300 s, so no
  rearrangement of CI's steps reaches 20 minutes without changing the frozen
  base. A next base could keep the placer from rebuilding buffers in its
  timing-driven passes.
- Known weaknesses of 1.3, and those of 1.2 and 1.1 that still stand, are in
  doc/release_notes.rst. A clean build need not repeat the layout bit for
  bit: run 024's detailed routing differed from run 022's at the same inputs
  and thread counts, though run 026 repeated run 024's.

## Hand-off views

`make eco_handoff` writes the views of the ECO's final database, which are
release 1.3's (and 1.2's), into build/eco/handoff, and `make handoff` those of the base into
build/handoff:
dmm_top.gds, the abstract dmm_top.lef (SYMMETRY Y, for the mirrored
placement), the Liberty models dmm_top_ss.lib, dmm_top_tt.lib and
dmm_top_ff.lib with their early-delay companions dmm_top_*_min.lib, the gate
netlist dmm_top.v, the functional constraints dmm_top.sdc, the parasitics
dmm_top.spef and the pin list dmm_top_pins.csv. The LEF, the Liberty models
and the pin list are kept in views/ (`make keep_views` refreshes them), and
sign-off's rebuilt check compares them with the ones that a run builds. views/
holds release 1.2's, the ECO's (run 024, make eco_keep_views), and views/base/
the base's (make keep_base_views); run 026 built the same views for release
1.3. The netlist, SPEF and GDS are rebuilt by make and
are not kept in the repository. The GDS writer stamps the date into each
file's header, so a GDS's SHA-256 changes with every build. The GDS of release
1.3 (the ECO's, run 026) is 106,472,266 bytes with SHA-256
b546a9ecdf46167f1be72c898cd4f723354a08e3ae83648a11e106d7e7bc5d73, and that of
its base 106,389,176 bytes with SHA-256
5c7e3eb375ba71607b3e3902db2358085c49a9b0e5287a503a718547196b3622. The GDS of release 1.2 (the ECO's,
build/eco/handoff/dmm_top.gds, run 024) is 106,472,266 bytes with SHA-256
e9cbfa77b4f935cda6cb59ced520ea5d982b5512f04996018ecc9fc95a77fce3, and that of
its base (build/handoff/dmm_top.gds) 106,389,176 bytes with SHA-256
2e1cdad85cac498bf29389e78f888919e4ab42ba5ee84afa973b02d4394d7160. Run 022's
GDS of the first 1.2 sequence (db88667) was 106,613,138 bytes with SHA-256
63bb43b90d33a6c9ad67356053a1cbe40dad254f1baa2910e4939377ceeb705a. The GDS of release 1.1 (build/handoff/dmm_top.gds,
run 018) is 106,387,244 bytes with SHA-256
f64b2aeaca6fcfb8a26b26497598d112d7617afea07efff499033135eda0ff19; that of
release 1.0 (run 013) is 108,238,830 bytes with SHA-256
a4930e2ce4ffc6e2b5ce8fcef04a820c74859a63c8de72607cd1af1f9b432e57.

## Layout of the repository

| Folder | Contents |
|---|---|
| doc/ | specification, interface, design review table, physical design, integration notes |
| rtl/ | the RTL, one module per file (rtl/files.f lists them) |
| model/ | the bit-exact reference model, its exact oracle tests and the vector generator |
| tb/ | the self-checking top-level testbench and the SRAM models |
| tests/ | unit benches (tests/unit), vectors written by the model (tests/cases) |
| constraints/ | SDC for the func and shift modes and for the flow |
| flow/ | ORFS synthesis settings and our own OpenROAD stages |
| signoff/ | sign-off configuration and the locked limits |
| runs/ | the run table, records of decisive runs, layout pictures, the sign-off record |
| views/ | the abstract, the Liberty models and the pin list handed to the SM owner |

## Tools

The flow needs OpenROAD, OpenROAD-flow-scripts ($FLOW_HOME), Yosys with
read_slang, Verilator, Icarus Verilog, KLayout and the ASAP7 platform, Python 3
with pytest, and the installed `signoff` command, which is the project's
sign-off: only its SIGNOFF PASS signs the design off.

## Commands

The test command, which CI runs through .ci/run:

    make ci

It runs the model tests, the unit benches, coverage, `signoff run
signoff/dmm.toml --only lock,design,bench` and the mutants beside synthesis and the flow
through detailed placement, the floorplan and scan check (and its bad-input
test) and `signoff run --early` on the placed database. Other targets:

| Target | What it does |
|---|---|
| make model | reference model tests |
| make unit | unit benches of the projection, lanes, response, registers and the new clock gates |
| make smoke | top-level smoke runs on Icarus (about 8 minutes) |
| make bench | sign-off bench runs |
| make synth | synthesis |
| make place_report | floorplan to detailed placement, SS timing and the picture |
| make check_floorplan | floorplan and scan targets on the placed database |
| make backend | clock trees, scan order, repair, routing, ECO, fill, GDS and views |
| make handoff | the hand-off views in build/handoff |
| make signoff | the base and its sign-off (signoff/dmm.toml), the ECO and its sign-off (signoff/dmm_eco.toml), our own scripts on the ECO's layout and the scan and floorplan checks on the base (SIGNOFF_ARGS=--record or --release; -j2 runs the two sign-offs side by side) |
| make eco_backend | the patched copy (eco/), its synthesis, the ECO on the base's routed database, its GDS and views |
| make eco_bench | the ECO configuration's bench on the patched copy |
| make keep_base_views, make eco_keep_views | refresh views/base/ from the base, and views/ with doc/interface_pins.inc from the ECO |
| make coverage | line and branch coverage of the bench |
| make own_checks | the project's own sign-off scripts on the final database |
| make own_checks_bad | each own check shown failing on a perturbed copy |
| make -f flow/analysis.mk hold_classes | hold cells of the repair by the path they fix |
| make -f flow/analysis.mk pictures | cells by unit, congestion and clock trees of the final layout |
| make -f flow/analysis.mk power_split | the workload power of a sign-off run by role, checked against its figures |
