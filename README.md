# Killarney-DMM

Killarney-DMM is the ray-tracing core's displaced-micro-mesh culling unit. For
each ray and displaced base triangle it returns every microtriangle, down to
level 5 of the subdivision, that the ray can hit: the ray is projected into the
triangle's barycentric plane, its footprint is widened by the displacement
shell, and the footprint is walked breadth-first down the hierarchy with two
expansion lanes testing eight children a cycle. It is hardened as one flat
macro on ASAP7 at 1.0 GHz with ten SRAMs (eight 256x64 queue banks, two 64x256
ray tables) and arrayed 144 times on the GPU.

![Placed layout](runs/placement.png)

The picture is the detailed placement of run 003 (queue banks along the north
edge, ray tables in the south corners, request pins west and response pins
east in one band).

## Targets

Figures are from commit 44629d9 unless a row says otherwise. The design is
**not signed off**: no routed database or whole sign-off run exists yet.

| Target | Limit | Result | Run |
|---|---|---|---|
| Core clock, setup at SS after placement | 1.0 ns, WNS no worse than -50 ps | +34.1 ps, TNS 0 | runs/002_003_placement.rst |
| Hold at SS before the clock tree | (repaired after the tree) | -8.8 ps on req_data | run 003 |
| Sustained expansion rate (bench workload) | at least 1.8 parents per cycle | 1.952 | `make bench`, run workload |
| Narrow footprint (P = 10.8) | reported against P/7 = 1.546 | 1.545 | `make bench`, run narrow |
| Cells | about 51,000 (ceiling 102,000) | 59,497 at synthesis with LANES = 2 | runs/001_trial_synthesis.rst |
| Utilization, aspect | 56%, 1.4:1 | 55.9% at the floorplan, 1.400 (205.63 x 146.88 um core) | run 003 |
| SLVT share | at most 35% | 8.6% | run 003 |
| Scan | eight chains | 8 chains of 1,366 to 1,367 flops, one lockup latch | run 003 |
| Insertion delay, skew | 350 ps, 80 ps | not built yet | |
| Static IR drop | 3% per rail | not run yet | |
| Routing, DRC, LVS, antennas | clean | not run yet | |

## Status

Closed: the specification, interface, review table and bit-exact reference
model; the full RTL at LANES = 2; the testbench with the workload figure;
constraints by mode; the flow through detailed placement with placed timing at
SS within 5% of the period.

Open: clock trees, routing, GDS and a whole sign-off run in both modes;
coverage and mutants; the project's own sign-off scripts; RTL freeze.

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
| runs/ | the run table, records of decisive runs, layout pictures |

## Tools

The flow needs OpenROAD, OpenROAD-flow-scripts ($FLOW_HOME), Yosys with
read_slang, Verilator, Icarus Verilog, KLayout and the ASAP7 platform, Python 3
with pytest, and the installed `signoff` command, which is the project's
sign-off: only its SIGNOFF PASS signs the design off.

## Commands

The test command, which CI runs through .ci/run:

    make ci

It runs the model tests, the unit benches, `signoff run signoff/dmm.toml
--only lock,design,bench` and the mutants beside synthesis and the flow
through detailed placement, the floorplan and scan check (and its bad-input
test) and `signoff run --early` on the placed database. Other targets:

| Target | What it does |
|---|---|
| make model | reference model tests |
| make unit | unit benches of the projection, lanes, response and registers |
| make smoke | top-level smoke runs on Icarus (about 8 minutes) |
| make bench | sign-off bench runs |
| make synth | synthesis |
| make place_report | floorplan to detailed placement, SS timing and the picture |
| make check_floorplan | floorplan and scan targets on the placed database |
