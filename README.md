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

The picture is the detailed placement of run 003: queue banks along the north
edge, ray tables in the south corners, request pins west and response pins
east in one band. The routed layout of run 009 is runs/routed.png.

## Targets

The design is **not signed off** yet, although the whole sign-off run now
passes. RTL freeze is declared (see below). The figures come from the RTL,
constraints and flow of commit d84bb2f: the routed database of run 009 and
the whole `signoff run` of runs 010 and 011 (records in runs/). Run 011 ended
SIGNOFF PASS in both modes at SS, TT and FF, and the project's own scripts
pass on the same database (`make own_checks`, and `make own_checks_bad` shows
each failing on a perturbed copy). Two things stand between this and sign-off:
`make signoff` has not been run end to end from a clean checkout (its stages
were built from committed files, each again only when its inputs changed, and
CI rebuilt synthesis and placement from a fresh clone), and the Liberty models
have not been compared with sign-off timing. signoff/pending holds one row of
the project's own, for that comparison; sign-off itself has no open row.

| Target | Limit | Result | Run |
|---|---|---|---|
| Setup at SS, func (sign-off, extracted) | 1.0 ns, slack not negative | +22.5 ps (TT +209 ps, FF +289 ps) | run 010 |
| Hold, func and shift (sign-off) | not negative, FF included | +0.5 ps at FF, +13.1 ps at TT, +17.9 ps at SS | run 010 |
| Setup at SS after placement | WNS no worse than -50 ps | +34.1 ps, TNS 0 | run 003 |
| Insertion delay, clk (5% derate, routed) | at most 350 ps (target 250) | 274.5 to 311.7 ps, mean 292.6 ps; SRAM clock pins 250.8 to 284.3 ps | run 009, `make own_checks` |
| Insertion delay, axi_clk | at most 350 ps | 306.9 to 316.3 ps | run 009, `make own_checks` |
| Skew | at most 80 ps | clk 37.2 ps, axi_clk 9.4 ps (sign-off: 34.6 ps) | runs 009, 010 |
| Roots balanced | within 20 ps | 19.9 ps (clk mean below axi_clk's) | run 009, `make own_checks` |
| Static IR drop | 3% per rail | 1.23% (8.6 mV) | run 010 |
| Power on the workload (TT) | | 69.7 mW, SRAMs 45.5 mW | run 010 |
| Routing, DRC, LVS | clean | router 0 violations; routing, drc and lvs pass | runs 009, 010 |
| Sustained expansion rate (bench workload) | at least 1.8 parents per cycle | 1.952 | run 010 (goals pass) |
| Narrow footprint (P = 10.8) | reported against P/7 = 1.546 | 1.545 | run 010 |
| Cells | about 51,000 (ceiling 102,000) | 59,487 at synthesis (55,304 logic), 71,730 placed | runs 001, 010 |
| Utilization, aspect | 56%, 1.4:1 | 55.9% at the floorplan (63.2% routed), 1.400; core 205.63 x 146.88 um, die 209.95 x 151.20 um | runs 003, 010 |
| SLVT share | at most 35% | 9.65% | run 009, `make own_checks` |
| Scan | eight chains | 8 chains of 1,366 to 1,367 flops, one lockup latch; the shift simulation passes through every chain | run 009, `make own_checks` |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 18 of 20 | run 010 |
| Coverage | 90% of lines and branches | 100% and 100% | run 010 |
| Liberty models against sign-off timing | within 10 ps | not compared yet | |

There is one level (dmm, flat), so flat timing is the sign-off run itself.
Figures that touch the SRAMs rest on their typical-only timing views and on
the specified SRAM power, so they are estimates.

## RTL freeze

The RTL is frozen: its files have not changed since the first full RTL, and
the first whole sign-off pass called for no RTL change. From here on an RTL
change needs a reason from a report, a review or a failing test. The frozen
RTL synthesizes to 59,487 cells, 8,166 um2 of standard cells by footprint
(7,975 um2 by Liberty area), beside 8,730 um2 of macros. At 56% utilization and
an aspect of 1.4:1 the core is 205.63 x 146.88 um (30,203 um2) and the die
209.95 x 151.20 um (31,744 um2). The specification gives the derivation
(Killarney-DMM specification, RTL freeze), and signoff/dmm.toml holds the die
width, height and core area to these figures as goals. Coverage runs in CI from
freeze on.

## Status

Closed: the specification, interface, review table and bit-exact reference
model; the full RTL at LANES = 2, now frozen; the self-checking testbench
(twelve runs, all passing) with the workload figure; constraints by mode; the
flow from synthesis to GDS with its own stages, each saving a database; the
project's own sign-off scripts, each run by `make signoff` and each shown
failing on a bad input; CI (.ci/run from a fresh clone with an empty HOME:
10 passed, 0 failed, in 24 minutes on eight threads, against an aim of 20;
most of it is timing-driven global placement).

Open: the Liberty models against sign-off timing (within 10 ps), a clean
`make signoff` from a fresh checkout, and the two thin margins that run 009
left (hold +0.5 ps at FF, and the roots 19.9 ps apart against 20 ps).

Known weaknesses: for the design review's own ray from o_h = 1e6 the error
term returns a superset of the leaves of the same ray started at the shell
(240 against 30), see doc/design_review.rst, DR-1. Two control mutants
survive; they are listed in tb/README.rst. Hold repair inserts about 10,000
buffers (a sixth of the cells), mostly one or two on a scan hop or a port input.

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

It runs the model tests, the unit benches, coverage, `signoff run
signoff/dmm.toml --only lock,design,bench` and the mutants beside synthesis and the flow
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
