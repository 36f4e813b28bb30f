# Killarney-DMM

Killarney-DMM is the ray-tracing core's displaced-micro-mesh culling unit. For
each ray and displaced base triangle it returns every microtriangle, down to
level 5 of the subdivision, that the ray can hit: the ray is projected into the
triangle's barycentric plane, its footprint is widened by the displacement
shell, and the footprint is walked breadth-first down the hierarchy with two
expansion lanes testing eight children a cycle. It is hardened as one flat
macro on ASAP7 at 1.0 GHz with ten SRAMs (eight 256x64 queue banks, two 64x256
ray tables) and arrayed 144 times on the GPU.

![Routed layout by unit](runs/018_units.png)

The picture is the routed layout of release 1.1 (run 018), with the cells
coloured by unit: queue banks along the north edge, ray tables in the south
corners under their lanes, request pins west and response pins east in one
band.

## Releases

**Release 1.1 is signed off at commit b257f0f.** At that commit `make
signoff NUM_CORES=4 SIGNOFF_ARGS="--release -j 8"` ended SIGNOFF PASS with the release bars (run
019, 30 passed, nothing open or unrun). The release
sequence of design review R11-4: `make signoff NUM_CORES=4
SIGNOFF_ARGS=--record` in a fresh clone of 6e132e2 with the locked copy beside
it and an empty build folder (run 018, SIGNOFF OPEN with only rebuilt open,
since views/ still held 1.0's); its views and runs/signoff.csv committed with
no flow input changed (b257f0f); then the release run on that commit in the
same build folder (run 019). Release notes:
doc/release_notes.rst.

**Release 1.0 is signed off at commit f5c7372** (runs 013 and 014). The
repository holds no tag. To rebuild either release, clone the repository,
check out its commit, link build/ to an empty folder and run `make signoff`.

## Targets

Each figure is sign-off's unless it says otherwise, on the workload at TT for
power. The 1.0 column is runs 013 and 014 (commit eef2d21 for the layout,
f5c7372 for the views), the 1.1 column runs 018 and 019 (commit 6e132e2 for
the layout, b257f0f for the views and the release).

| Target | Limit | 1.0 | 1.1 |
|---|---|---|---|
| Setup, func, SS (extracted) | not negative; 1.1 floor +10 ps | +11.7 ps | +18.5 ps |
| Hold, func and shift, FF | not negative; 1.1 floor +2 ps | +1.9 ps | +2.7 ps |
| Insertion delay, clk, SS | at most 350 ps | mean 272.6 ps; 275.0 to 313.8 ps with the 5% derate (own check) | mean 284.7 ps; 287.1 to 334.2 ps with the derate |
| Insertion delay, axi_clk, SS | at most 350 ps | 285.5 to 294.7 ps with the derate | 302.8 to 307.0 ps with the derate |
| Skew | at most 80 ps | 41.0 ps, port skew 15.4 ps | 44.3 ps, port skew 15.7 ps |
| Roots balanced (own check) | within 20 ps | 3.7 ps | 2.4 ps |
| Clock-pin slew at TT | at most 60 ps | not recorded | 55.0 ps |
| Slew and capacitance | Liberty's limits | pass | pass (worst slew 303.1 ps at SS) |
| Macro's own power (power_mw less the SRAMs) | 1.1: at least 20% under 1.0 | 24.098 mW | 18.998 mW (-21.2%) |
| Clock / sequential / combinational power | | 7.784 / 7.860 / 8.454 mW | 3.740 / 7.119 / 8.139 mW |
| Clock buffers on clk | 1.1: at least 25% fewer | 1,736 and 766 dummy loads | 1,255, no dummy loads (-27.7%) |
| Hold cells | 1.1: at most half | 3,841, all BUFx2 | 1,462, mostly HB delay cells (-61.9%) |
| Static IR drop, fed at the bumps | 3% per rail | 1.77% | 1.74% |
| Routing, DRC, LVS | clean | clean | clean, router 0 violations |
| Expansion rate (bench workload) | at least 1.8 parents per cycle | 1.952 | 1.952 |
| Narrow footprint (P = 10.8) | against P/7 = 1.546 | 1.545 | 1.545 |
| Cells | about 51,000 (ceiling 102,000) | 59,487 at synthesis, 65,233 placed | 59,497 at synthesis, 61,569 placed |
| Utilization, outline | 56%, 1.4:1, die 209.95 x 151.20 um | 55.9% at the floorplan, 61.6% routed | 55.95% at the floorplan, 60.2% routed, same die |
| SLVT share (own check) | at most 35% | 10.62% | 11.12% |
| Scan (own check) | eight chains | 8 chains of 1,366 to 1,367 flops | 8 chains of 1,366 to 1,367 flops |
| Liberty models against sign-off timing (own check) | within 10 ps | within 2.4 ps | within 2.7 ps; clock-tree arcs within 0.1 ps (run 019) |
| Mutants, coverage (locked bench) | 26 of 30, 14 of 20; 90% | 100%, 100%; 100% | 100%, 100%; 100% |

The power by role, from scripts/power_split.tcl (runs/015_power_baseline.rst
for 1.0, runs/018_clean_record.rst for 1.1):

| Role | 1.0 mW | 1.1 mW |
|---|---|---|
| clock buffers and dummy loads | 7.717 | 3.671 |
| clock gates | 0.066 | 0.069 |
| registers and the lockup latch | 7.860 | 7.119 |
| hold cells | 0.502 | 0.169 |
| port buffers | 0.126 | 0.142 |
| placement and repair buffers | 1.507 | 1.501 |
| logic | 6.319 | 6.327 |
| macro's own, in all | 24.098 | 18.998 |

There is one level (dmm, flat), so flat timing is the sign-off run itself.
Figures that touch the SRAMs rest on their typical-only timing views and on
the specified SRAM power, so they are estimates.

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

Release 1.2 (spare cells in the base layers, and STATUS bits 3:2 made
write-one-to-clear as a metal-only ECO on them) is open; nothing of it is
released. Landed so far (runs/020_base_and_eco.rst, trial runs 020 and 021 in
the working build folder at the flow of fd2fa3a):

- The spare rule (doc/backend.rst, Spare cells) and flow/spares.tcl: 42
  groups, 756 cells, 94.3 um2, fixed before the tree. The base's sign-off
  (signoff/dmm.toml) ended SIGNOFF PASS: setup +26.7 ps at SS, hold +6.1 ps
  at FF, the macro's own power 18.867 mW (0.7% under 1.1's 18.998), port skew
  14.9 ps (under 1.0's 15.4), 62,263 placed cells, 60.4% routed. rtl/, tb/
  and tests/cases/ are as at b257f0f.
- The change: specification (Clearing the sticky bits) and interface rows,
  the bench patch (written first, fails 3 of 12 runs on the frozen RTL) and
  the RTL patch in eco/, eco/status_clear.tcl on the base's routed database
  (22 spares, no cell added, removed, moved or resized, 55 nets rerouted) and
  signoff/dmm_eco.toml. Its sign-off passed 30 checks, equivalence and gate
  simulation against the patched RTL among them; frozen passed when run
  again alone with the corrected held layers; record has no dmm_eco row yet.
- Scan checks that leave out only unused spares, each failing on a clocked
  spare; scripts/clock_arcs.py comparing the clock-tree arcs with sign-off's
  arrival less the driver at SS, TT and FF (release 1.1: within 1.7 ps,
  runs/019_release.rst); CI runs the ECO's bench and its placed-database
  checks side by side.

Open:

- The release sequence of R11-4 for both configurations (clean --record run
  in a fresh clone, views committed, --release run) has not been run. views/
  and views/base/ hold run 020/021's trial views.
- scan_shift fails equal_lengths on the ECO's netlist: all three used spares
  went into chain 7 (1,369 flops against 1,366 and 1,367). The splice must
  spread them over chains.
- doc/integration.rst's tables still describe release 1.0's layout.
- CI: under 20 minutes on the platform (1161 s), 22.6 minutes under load here.
- The base's ECO stage still meets DRT-1231 and its retry redraws the whole
  design; eco_clean then routes what is left. The ECO of 1.2 met no DRT-1231.
- Known weaknesses of 1.1 still stand where not named above (see
  doc/release_notes.rst).

signoff/pending lists the open items with their figures.

## Hand-off views

`make handoff` writes the views of the final database into build/handoff:
dmm_top.gds, the abstract dmm_top.lef (SYMMETRY Y, for the mirrored
placement), the Liberty models dmm_top_ss.lib, dmm_top_tt.lib and
dmm_top_ff.lib with their early-delay companions dmm_top_*_min.lib, the gate
netlist dmm_top.v, the functional constraints dmm_top.sdc, the parasitics
dmm_top.spef and the pin list dmm_top_pins.csv. The LEF, the Liberty models
and the pin list are kept in views/ (`make keep_views` refreshes them), and
sign-off's rebuilt check compares them with the ones that a run builds. views/
holds release 1.1's (run 018). The netlist, SPEF and GDS are rebuilt by make and
are not kept in the repository. The GDS of release 1.1 (build/handoff/dmm_top.gds,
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
| make signoff | backend, handoff, the whole sign-off run and our own scripts (SIGNOFF_ARGS=--record or --release) |
| make coverage | line and branch coverage of the bench |
| make own_checks | the project's own sign-off scripts on the final database |
| make own_checks_bad | each own check shown failing on a perturbed copy |
| make -f flow/analysis.mk hold_classes | hold cells of the repair by the path they fix |
| make -f flow/analysis.mk pictures | cells by unit, congestion and clock trees of the final layout |
| make -f flow/analysis.mk power_split | the workload power of a sign-off run by role, checked against its figures |
