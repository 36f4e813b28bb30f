run,commit,stage reached,setup WNS ps,setup TNS ps,hold WNS ps,overflow,DRC,standard-cell area um2,note
001-trial-synthesis,239ff69,synthesis,,,,,,7926,"LANES=2: 58,623 cells (54,598 without buffers and ties); LANES=1: 49,579 (46,038)"
002-first-placement,239ff69,detailed placement,-1396.7,-4523898,-8983,,,,scan_en to 11,000 SE pins timed at 1 GHz and unbuffered
003-placement,239ff69,detailed placement,34.1,0,-8.8,,,,scan_en setup at the tester period; repair_design after the stitch; bank channel rows removed
004-tree-and-global-route,5a2fbaa,global route,10.5,0,7.0,0,,19248,"clk insertion 299-353 ps with derate (limit 350), skew 54 ps; 12,720 hold buffers"
005-route-to-gds,5a2fbaa,GDS,18.2,0,3.5,0,0,,"detailed route converged to 0 violations in 31 min on 14 threads; ECO found nothing to fix"
006-first-signoff,3bdc6ff,whole sign-off,18.2,0,2.3,0,"routing 33,000 markers after patch loss",10473,"23 checks pass; structure, routing, drc, lvs, electrical, record fail"
007-route-check,baf7406,routing DRC LVS,,,,0,0,,"routing, lvs and drc pass after the ECO stage keeps the router patches"
008-clock-tree-rework,43bc700,global route,9.8,0,9.9,0,,19075,"port buffers; 8 delay buffers trimmed, SRAM clock chains, roots balanced after legalization; clk 276-309 ps at the tree, skew 32.5; 10,003 hold buffers"
009-route-and-eco,d84bb2f,GDS,13.1,0,4.3,0,0,,"detailed route 0 violations in 52 min on 8 threads; ECO: 1 hold buffer on scan_in[7] after two failed tries (patch loss, DRT-1231)"
010-signoff-record,d84bb2f,whole sign-off,22.5,0,0.5,0,0,10274,"27 checks pass; electrical and record fail only on stale pending rows; runs/signoff.csv written"
011-signoff,0d5ccd6,whole sign-off,22.5,0,0.5,0,0,10274,"SIGNOFF PASS, 29 checks pass, both modes at SS, TT and FF"
012-scan-order-trial,69f9d28,repair,10.9,0,6.0,,,,"chains reordered along the run-009 tree (90.5% of hops on one leaf buffer), repair at a 6 ps margin: 1,165 hold endpoints and 3,014 buffers, against 7,134 and 10,003"
013-clean-rebuild,eef2d21,whole sign-off,11.7,0,1.9,0,0,9802,"make signoff from a fresh clone with an empty build folder: SIGNOFF PASS, 27 checks; 3,690 hold buffers at repair; IR 1.77% fed at the bumps; roots 3.7 ps apart; own checks 7 of 7"
014-release,f5c7372,whole sign-off (release),11.7,0,1.9,0,0,9802,"make signoff --release in the run-013 build folder: SIGNOFF PASS, 29 checks, release bars; views rebuilt; models within 2.4 ps; own checks 8 of 8"
015-power-baseline,55d439b,analysis of run 014,,,,,,9802,"release 1.0's workload power by role: own 24.098 mW; clock 7.784 mW (1,736 clk buffers, 766 dummy loads); registers 7.860 mW; 3,841 hold cells 0.502 mW"
015-clock-tree-1,44c7e16,repair (on run 013's placement),11.3,0,9.1,,,,"clusters of 30 within 40 um on BUFx8 LVT leaves, no dummy loads: clock cells 7.84 to 4.56 mW at placement, 1,226 clk buffers"
015-hold-repair,01cd86c,global route (on run 013's 7_scan.odb),10.2,0,9.5,0,,,"RVT delay cells at the capturing pins: 3,690 to 1,547 hold cells at repair, 3,841 to 1,683 after global route"
015-eco-floors,f7fcf77,ECO (on run 013's 10_drt.odb),11.7,0,3.6,,,,"hold under the 2 ps floor repaired with one cell; the router then stopped with DRT-1231 on an untouched scan-enable pin, also without any patch"
015-clock-tree-2,b8dcc2a,repair (on run 016's placement),10.4,0,9.7,,,,"leaves outside the clusters, inner delay buffers and SRAM line buffers sized to their load: clock cells 4.885 to 4.079 mW at placement; clk insertion 357.7 ps at placement with the derate"
016-first-1.1-layout,0a94ded,whole sign-off,10.6,0,4.1,0,0,9460,"SIGNOFF FAIL: 27 pass; electrical (17 pins up to 14.7 ps over the slew limit), rebuilt and record (1.0's views and figures); own power 19.665 mW (-18.4%), 1,240 clk buffers, 1,425 hold cells; own checks 8 of 8"
017-trial-drivers-split,6e132e2,"sign-off electrical, slack, clocks, power (trial, six-thread route)",18.5,0,2.7,0,,9366,"second clock tree pass routed, 113 delay-cell drivers, ECO split of one 101-load net: own power 18.998 mW (-21.2%), 0 pins over the slew limit, port skew 15.7 ps, clock-pin slew 55.0 ps"
018-clean-record,6e132e2,"whole sign-off, --record (fresh clone, empty build folder)",18.5,0,2.7,0,0,9366,"SIGNOFF OPEN: 28 pass, open only rebuilt (1.0 views); record wrote 21 figures; own power 18.998 mW (-21.2%), 1,255 clk buffers, 1,462 hold cells; views committed as b257f0f"
019-release-1.1,b257f0f,"whole sign-off, --release (build folder of run 018)",18.5,0,2.7,0,0,9366,"SIGNOFF PASS with the release bars: 30 passed, nothing open or unrun; record 23 of 23; own checks 8 of 8; models within 2.7 ps"
020-base-1.2,f4a142c,"whole sign-off of the base (trial, working build folder)",26.7,0,6.1,0,0,9451,"SIGNOFF PASS: 42 spare groups (756 cells, 94.3 um2) fixed before the tree; eco_clean stage routed the ECO stage's 21 leftover shorts; own power 18.867 mW, port skew 14.9 ps, 62,263 placed cells, 60.4%"
021-eco-1.2,fd2fa3a,"whole sign-off of the metal-only ECO on run 020's base (trial)",26.7,0,6.5,0,0,9451,"30 passed, failed record (no dmm_eco row yet) and frozen (layers list inverted; rerun alone with V6-M9 held: PASS); 22 spares, 0 cells added, removed, moved or resized, 55 nets rerouted; scan_shift fails equal_lengths (3 spares in chain 7)"
022-clean-record-1.2,5edab78,"make signoff --record in a fresh clone with an empty build folder (base and ECO, restarted three times in one folder)",24.9,0,5.8,0,0,9450,"base SIGNOFF OPEN (28 passed, open only rebuilt); ECO 30 passed, open only rebuilt, frozen 11 of 11; 27 spares, 0 cells added/removed/moved/resized, 71 nets rerouted; chains 1,366-1,367; own power 18.869 / 18.876 mW; port skew 14.3 ps"
023-release-1.2,db88667,"whole sign-off of base and ECO, --release (build folder of run 022)",24.9,0,5.8,0,0,9450,"SIGNOFF PASS dmm (30 passed) and dmm_eco (32 passed) with the release bars; own checks 8 of 9 (clock_arcs fails: clk arcs 3.3-3.5 ps below sign-off's arrival less the driver, limit 2.7 ps)"
024-clean-record-1.2,11044bf,"make -j2 signoff --record in a fresh clone with an empty build folder, one make (base and ECO, models keep the clk pin's wire)",26.7,0,6.1,0,0,9451,"base SIGNOFF OPEN (28 passed, open only rebuilt); ECO 30 passed, open only rebuilt, frozen 11 of 11; detailed routing differed from run 022 (setup +27.3 against +24.9 ps), base ECO stage split net3868 and its DRT-1231 retry rerouted the design (3,286 s); 27 spares, 0 cells added/removed/moved/resized, 70 nets rerouted; own power 18.867 / 18.875 mW; port skew 14.9 ps"
025-release-1.2,34aa55c,"whole sign-off of base and ECO, --release (build folder of run 024)",26.7,0,6.1,0,0,9451,"SIGNOFF PASS dmm (30 passed) and dmm_eco (32 passed) with the release bars; rebuilt 9 of 9 each against the views of run 024"
026-clean-record-1.3,069cb71,"layouts by make -j2 backend handoff eco_backend in a fresh clone of e4cf82d with an empty build folder, then make -j2 signoff --record at 069cb71 in the same folder (mended shift constraints)",26.7,0,6.1,0,0,9451,"SIGNOFF PASS dmm (29 passed) and dmm_eco (31 passed) with --record; every stage repeated run 024, views equal to 34aa55c's; shift clocks 10,890 and 56 registers (561 and 24 with 1.2's shift constraints); own checks 10 of 10, bad inputs 15 of 15; timed_endpoints 46,043 / 46,055"
027-release-1.3,a374348,"whole sign-off of base and ECO, --release (build folder of run 026)",26.7,0,6.1,0,0,9451,"SIGNOFF PASS dmm (30 passed) and dmm_eco (32 passed) with the release bars; rebuilt 9 of 9 and record 23 of 23 each; shift hold at FF +6.1 / +6.5 ps, every register clocked; own checks 10 of 10, bad inputs 15 of 15"
