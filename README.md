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

The picture is the detailed placement of run 003 (the routed layout is runs/routed.png) (queue banks along the north
edge, ray tables in the south corners, request pins west and response pins
east in one band).

## Targets

The design is **not signed off**. One whole `signoff run` has been made on
the routed database (run 006): 23 checks pass, and structure, routing, drc,
lvs, electrical and record fail. Routing, DRC and LVS were cleared by a fix
to the ECO stage and pass on the rebuilt database (run 007 in runs/runs.csv);
the other misses stand in signoff/pending with their figures. Each figure below names the run that made it (records in runs/). The
RTL and constraints of every run are those of commit 5a2fbaa; later commits
change the bench, documents and back-end scripts.

| Target | Limit | Result | Run |
|---|---|---|---|
| Setup at SS, func (sign-off, extracted) | 1.0 ns, slack not negative | +18.2 ps (TT +217 ps, FF +300 ps) | run 006 |
| Hold, func and shift (sign-off) | not negative, FF included | +2.3 ps at FF, +23.2 ps at SS | run 006 |
| Setup at SS after placement | WNS no worse than -50 ps | +34.1 ps, TNS 0 | run 003 |
| Insertion delay, clk | at most 350 ps (target 250) | 299 to 353 ps with 5% derate: **missed by 3 ps** | run 004 |
| Insertion delay, axi_clk | at most 350 ps | 328 to 337 ps | run 004 |
| Skew | at most 80 ps | clk 54.1 ps, axi_clk 9.6 ps (sign-off: 56.6 ps) | runs 004, 006 |
| Roots balanced | within 20 ps | 16.2 ps | run 004 |
| Static IR drop | 3% per rail | 1.23% (8.6 mV) | run 006 |
| Power on the workload (TT) | | 69.8 mW, SRAMs 45.5 mW | run 006 |
| Routing, DRC, LVS | clean | pass (DRC on 68 of 336 windows) after the ECO stage kept the router's patches | runs 006, 007 |
| Sustained expansion rate (bench workload) | at least 1.8 parents per cycle | 1.952 | run 006 (goals pass) |
| Narrow footprint (P = 10.8) | reported against P/7 = 1.546 | 1.545 | run 006 |
| Cells | about 51,000 (ceiling 102,000) | 59,487 at synthesis (55,304 logic), 74,112 placed | runs 001, 006 |
| Utilization, aspect | 56%, 1.4:1 | 55.9% at the floorplan (63.8% routed), 1.400; core 205.63 x 146.88 um, die 209.95 x 151.20 um | runs 003, 006 |
| SLVT share | at most 35% | 8.6% | run 003 |
| Scan | eight chains | 8 chains of 1,366 to 1,367 flops, one lockup latch; the shift simulation passes | run 003, `make own_scan_shift` |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 18 of 20 | run 006 |
| Coverage | 90% of lines and branches | 100% and 100% | run 006 |

There is one level (dmm, flat), so flat timing is the sign-off run itself.
Figures that touch the SRAMs rest on their typical-only timing views and on
the specified SRAM power, so they are estimates.

## Status

Closed: the specification, interface, review table and bit-exact reference
model; the full RTL at LANES = 2; the self-checking testbench (twelve runs,
all passing) with the workload figure; constraints by mode; the flow through
detailed placement with placed timing at SS within 5% of the period; CI (a
fresh clone passes `make ci`: 9 passed, 0 failed, in about 31 minutes on four
threads, most of it timing-driven global placement).

Open: the structure allow list, input buffers on 25 request pins, the record
file, the clk insertion delay (353 ps against 350 ps), the 12,720 hold
buffers, the hand-off views checked against sign-off timing, and RTL freeze.

Known weaknesses: for the design review's own ray from o_h = 1e6 the error
term returns a superset of the leaves of the same ray started at the shell
(240 against 30), see doc/design_review.rst, DR-1. Two control mutants
survive; they are listed in tb/README.rst.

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
| make backend | clock trees, repair, routing, ECO, fill, GDS and views |
| make signoff | backend, the whole sign-off run and our own scripts |
| make coverage | line and branch coverage of the bench |
| make own_checks | the project's own sign-off scripts on the final database |
| make own_checks_bad | each own check shown failing on a perturbed copy |
