Killarney-DMM release notes
===========================

Release 1.3
-----------

Release 1.3 is commit a374348. It mends the scan-shift constraints, so
that sign-off's shift mode clocks every register, the ones behind clock gates
included, and signs off the base and the ECO again with them. The RTL, the
flow, the layouts and the hand-off views are release 1.2's. By the release
sequence of design review R11-4, a fresh clone beside the locked copy with an
empty build folder built both layouts and ran ``make -j2 signoff NUM_CORES=4
SIGNOFF_ARGS=--record`` (run 026), the record was committed with no flow input
changed, and ``make -j2 signoff NUM_CORES=4 SIGNOFF_ARGS=--release`` ran on
that commit in the same build folder (run 027). The records are
runs/026_clean_record.rst and runs/027_release.rst.

What changed and why
~~~~~~~~~~~~~~~~~~~~

- Shift constraints. constraints/dmm_shift.sdc held scan_en at 1 at its port.
  The constant reached the SE pin of every clock gate, where OpenSTA passes no
  clock edge, so the shift mode clocked only the registers on ungated
  branches. It now holds 1 at the SE pins of the scan flops on scan_en and
  leaves the clock gates' SE pins on the port, whose paths to them are timed
  as data at the shift period. The own script scripts/domain_skew.tcl reads
  the same file, so its shift rows now cover every register.
- Own check. scripts/check_shift_clocks.tcl (make own_checks) counts the
  registers whose clock pin has an arrival on each clock in shift against
  functional mode, and the chained SI pins whose hold the shift mode times,
  and gives the worst hold on them at FF. Its bad input holds scan_en at the
  port again and fails.
- Comments and documents. The Liberty views put no condition on the scan
  flops' D and SI checks, so both modes time both, and the functional mode
  timed every scan hop's hold before this release too. The constraint
  comments and the physical design document say so.

Figures
~~~~~~~

Sign-off's figures of the release run 027 equal release 1.2's (run 024) but
for the timed endpoints, which grow by the 87 clock-gate SE pins that shift
mode now times (46,043 for the base, 46,055 for the ECO):

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit or target
     - 1.2 ECO
     - 1.3 base
     - 1.3 ECO (released)
   * - setup slack, func, SS; hold slack, func and shift, FF
     - at least +10 ps and +2 ps
     - +26.7 ps; +6.5 ps
     - +26.7 ps; +6.1 ps
     - +26.7 ps; +6.5 ps
   * - registers clocked in shift, clk and axi_clk (own check)
     - as in func
     - 561 and 24 of 10,890 and 56 (run 026's layout, 1.2's constraints)
     - not run on the base
     - 10,890 and 56
   * - chained SI pins with shift hold timed; worst, FF (own check)
     - all
     - 573 of 10,935; +10.3 ps
     - not run on the base
     - 10,935 of 10,935; +7.0 ps
   * - macro's own power
     - 1.2: at most 2% over 1.1
     - 18.875 mW
     - 18.867 mW
     - 18.875 mW

Known weaknesses
~~~~~~~~~~~~~~~~

- The flow SDC's comment still says that either constant on scan_en hides
  one kind of path from OpenSTA; only a 1 does, since the SI checks carry no
  condition. The file is an input of every stage of the frozen base, so it is
  left as it is.
- Release 1.2's weaknesses stand, but the one on scripts/domain_skew.tcl's
  shift rows, which this release mends. A clean build repeated run 024's layout this
  time (run 026), which does not show that it always will.

Release 1.2
-----------

Release 1.2 is commit 34aa55c. It puts spare cells into the base layers and
then makes STATUS bits 2 and 3 write-one-to-clear as a metal-only ECO on
them, so that the driver can clear the sticky bits without a core reset. The
base keeps release 1.1's RTL, function, outline and locked testbench, and the
hand-off views are the ECO's. The repository holds no tag, so the commit
names the release. Its layouts come from the release sequence of design
review R11-4 with both configurations, run twice. The first sequence (run 022,
restarted three times in its build folder, and the release run 023 on
db88667) ended SIGNOFF PASS, but its own check clock_arcs failed, because the
models' clock-tree arcs took the wire from the clk pin to its first load out
with the driver. After that fix (commit c91579a) a fresh clone of 11044bf
beside the locked copy, an empty build folder and pinned thread counts built
the base and the ECO and ran ``make -j2 signoff NUM_CORES=4
SIGNOFF_ARGS=--record`` in one make (run 024). Its views and runs/signoff.csv
were committed with no flow input changed, and ``make -j2 signoff NUM_CORES=4
SIGNOFF_ARGS=--release`` ran on that commit in the same build folder (run
025, SIGNOFF PASS for the base and the ECO). The records are runs/022_clean_record.rst, runs/023_release.rst,
runs/024_clean_record.rst and runs/025_release.rst.

What changed and why
~~~~~~~~~~~~~~~~~~~~

- Spare cells. A rule in the back-end document (Killarney-DMM back end, Spare
  cells) sets the mix from what a late change in this block would need: NAND,
  NOR, inverters, AOI and OAI, XOR, AO22 as the mux, buffers, a delay cell,
  two scan flops and a tie cell in each group of 18 cells. flow/spares.tcl
  places 42 groups (756 cells, 94.3 um2, 1.28% of the cells at placement) on
  a grid outside the SRAM halos, twice as dense over the register, sequencer
  and response logic, and fixes them before the clock tree. The spare flops
  have their clocks tied and cost no tree buffer.
- Scan checks. scripts/scan_shift.sh and the chain count of
  scripts/check_floorplan.tcl leave out only the rule's unused spares, and
  each fails on a copy with a clocked, unchained spare (R12-5).
- The change. STATUS (0x04) bits 3:2 are write-one-to-clear
  (Killarney-DMM specification, Clearing the sticky bits). The RTL and bench
  changes are patches in eco/ that make applies to a copy of the frozen
  design. The bench patch was written first and fails on the frozen RTL
  (R12-1). A clk register makes the clear act at one clk edge per write, so
  no event is lost (R12-2).
- The ECO. eco/status_clear.tcl takes spares by query on the base's routed
  database, joins each spare flop to its register's clock net in the patched
  synthesis (R12-3), splices the flops into scan chains and evens the chain
  lengths again (eco/scan_splice.tcl), mends hold with spare delay cells and
  routes in metal alone. signoff/dmm_eco.toml signs it off with a [frozen]
  table that holds the base layers, ports, pins, pin order, outline and the
  layers V6 to M9.
- Views. The base's views are kept in views/base/ and the ECO's in views/,
  each with its own rebuilt check (R12-4).
- Flow. eco_clean now handles a base whose ECO stage has nothing to route,
  and the ECO's detailed route runs in a session of its own, so that a retry
  after DRT-1231 keeps the base's wires (runs/022_clean_record.rst).
- Models. The clock-tree arcs take out the port driver's own delay, measured
  as its shift at the clock pin's nearest load against timing without port
  drivers, and keep the wire from the pin to that load (3.4 ps on clk at SS
  in run 024). scripts/check_models.tcl measures flat insertion the same way,
  and scripts/domain_skew.tcl puts the pins on the edge by the same delay.
  The port arcs are unchanged.

Figures
~~~~~~~

Sign-off's figures of run 024 (the release run 025 judged the same layouts),
workload at TT for power, against release 1.1's runs 018 and 019:

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit or target
     - Release 1.1
     - 1.2 base
     - 1.2 ECO (released)
   * - macro's own power (power_mw less the ten SRAMs)
     - 1.2: at most 2% over 1.1
     - 18.998 mW
     - 18.867 mW (-0.7%)
     - 18.875 mW (-0.6%)
   * - clock / sequential / combinational power
     -
     - 3.740 / 7.119 / 8.139 mW
     - 3.617 / 7.108 / 8.142 mW
     - 3.621 / 7.111 / 8.143 mW
   * - setup slack, func, SS; hold slack, FF
     - at least +10 ps and +2 ps
     - +18.5 ps; +2.7 ps
     - +26.7 ps; +6.1 ps
     - +26.7 ps; +6.5 ps
   * - clock insertion (mean, SS), skew, port skew
     - at most 350 ps and 80 ps; port skew kept at 1.0's 15.4 ps
     - 284.7, 44.3, 15.7 ps
     - 284.7, 39.1, 14.9 ps
     - 284.8, 39.1, 14.9 ps
   * - clock-pin slew at TT
     - at most 60 ps
     - 55.0 ps
     - 53.5 ps
     - 53.5 ps
   * - static IR drop, fed at the bumps
     - 3% per rail
     - 1.74%
     - 1.74%
     - 1.74%
   * - sustained expansion rate
     - at least 1.8 parents per cycle
     - 1.952
     - 1.952
     - 1.952
   * - die; cells placed; routed utilization
     - 209.95 x 151.20 um
     - same; 61,569; 60.2%
     - same; 62,263; 60.4%
     - same; 62,263; 60.4%
   * - cells added, removed, moved, resized; nets rerouted
     - 0 each; recorded
     -
     -
     - 0, 0, 0, 0; 70
   * - scan
     - eight chains of equal length
     - 1,366 to 1,367 flops
     - 1,366 to 1,367 flops
     - 1,366 to 1,367 flops, 10,935 in all
   * - mutants, coverage
     - 26 of 30 and 14 of 20; 90%
     - 100%, 100%; 100%
     - 100%, 100%; 100%
     - 100%, 100%; 100% (patched bench)

The ECO took 27 spares of 756, each within 34 um of the logic that it joins,
and touched 39 base nets. In run 024 its router met no DRT-1231, so no retry
ran (runs/024_clean_record.rst). The figures that touch the SRAMs rest on their
typical-only views and on the specified SRAM power, so they are estimates.

Known weaknesses
~~~~~~~~~~~~~~~~

- A clean build does not repeat the layout. Run 024's detailed routing, at
  the same inputs and thread counts, differed from run 022's (setup +27.3
  against +24.9 ps before the ECO stage), and its base ECO stage then had 31
  slew misses to mend. The cause in the router is not found.
- The base's own ECO stage (flow/eco.tcl, frozen since release 1.1) met
  DRT-1231 at resp.resp_data[253]/SE in run 024, and its retry made the
  router work through the whole design (55 minutes, 21 violations that
  eco_clean then routed clean). The 1.2 ECO's own retry keeps the base's
  wires, and did not run in run 024.
- From the pins, the clk registers come ahead of the axi_clk registers at SS
  (Killarney-DMM integration notes, Known weaknesses). The macro's own 20 ps
  limit on the roots is met with the drivers in (1.3 ps, run 024).
- scripts/domain_skew.tcl finds no clock arrival behind a clock gate in shift
  mode, so its shift rows cover the ungated registers only.
- Hold at FF is +5.8 ps, and the 1.1 weaknesses on the repair stage's slew
  estimate, the far ray of DR-1 and the withheld-credit test still stand.
- CI takes about 25 minutes against its 20-minute aim (1,498 s from a fresh
  clone of db88667, 1,409 s on the platform). Its critical path is the flow
  group, synthesis and then the frozen base's placement stages. Three
  quarters of global placement (590 of 787 s in a timestamped run on run
  024's input) is the first timing-driven pass's buffer rebuild on one
  thread, and the power-grid stage spends 78 s in check_power_grid, CI's
  check for an unconnected supply (runs/024_clean_record.rst). Neither can
  change without a new base.


Release 1.1
-----------

Release 1.1 is commit b257f0f. It takes power and cells out of the clock tree,
the hold repair and the clocking of rarely loaded registers of release 1.0
(commit f5c7372), at the same function, outline, limits and locked testbench.
The repository holds no tag for it, so the commit names the release. Its
layout comes from ``make signoff NUM_CORES=4 SIGNOFF_ARGS=--record`` in a
fresh clone of commit 6e132e2 with the locked copy beside it and an empty
build folder (run 018). The views and runs/signoff.csv that it wrote were
committed with no flow input changed, and ``make signoff
SIGNOFF_ARGS=--release`` ran on that commit in the same build folder (run
019), as design review R11-4 asks. The records are runs/018_clean_record.rst
and runs/019_release.rst.

What changed and why
~~~~~~~~~~~~~~~~~~~~

- Baseline. scripts/power_split.tcl splits sign-off's workload power by role
  (runs/015_power_baseline.rst): in 1.0 the clock network took 7.8 mW of the
  macro's own 24.1 mW, the registers 7.9 mW and 3,841 hold cells 0.5 mW.
- Clock tree. The tree builder clusters 30 registers within 40 um on a BUFx8
  LVT leaf and adds no dummy loads; a second pass sizes the leaves of the small
  gated trees, the inner delay buffers and the SRAM line buffers to their load
  (runs/015_clock_tree.rst).
- Hold. The HB delay cells were offered in LVT, and the resizer's hold pass
  keeps only the least leaky Vt among usable buffers, so it never took one.
  They are offered in RVT, and one delay cell sized from its path goes at each
  capturing pin, port inputs included, with the port registers left on the
  tree as built (runs/015_hold_repair.rst). A delay cell whose slew is over
  240 ps after legalization gets a BUFx2 driver at global route
  (runs/017_trial_drivers_and_split.rst).
- Registers go from LVT to RVT where their setup slack is at least 50 ps.
- RTL. Four new clock gates (sequencer busy_gate, root_gate, pending_gate;
  resp.stage_gate) on 440 registers that were clocked every cycle and load in
  under 10% of the workload's cycles; each enable includes the unit's reset,
  and the test enable follows scan_en (Specification, Resets and clock
  gating). The locked bench, the mutant bars and coverage pass unchanged;
  tests/unit/gate_check.sv checks the enables beside the locked bench.
- ECO. Setup at SS is repaired to +10 ps and hold at FF to +2 ps (R11-5), and
  nets over their slew or capacitance limit on the routed parasitics are split
  behind buffers.
- Hand-off. Clock insertion has one definition, from the clk pin with the
  driver's delay taken out and the derate stated, for the Liberty clock-tree
  arcs and the integration notes, and scripts/check_models.tcl compares the
  arcs with sign-off's arrival at SS, TT and FF (R11-1). The clk to axi_clk
  skew bounds were measured on 1.0's released layout.

Figures
~~~~~~~

Sign-off's figures of run 018 (the release run 019 judged the same layout),
workload at TT for power, against release 1.0's runs 013 and 014:

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit or target
     - Release 1.0
     - Release 1.1
   * - macro's own power (power_mw less the ten SRAMs)
     - 1.1: at least 20% under 1.0
     - 24.098 mW
     - 18.998 mW (-21.2%)
   * - clock / sequential / combinational power
     -
     - 7.784 / 7.860 / 8.454 mW
     - 3.740 / 7.119 / 8.139 mW
   * - clock buffers on clk
     - 1.1: at least 25% fewer
     - 1,736, and 766 dummy loads
     - 1,255, no dummy loads (-27.7%)
   * - hold cells
     - 1.1: at most half
     - 3,841, all BUFx2
     - 1,462, mostly HB delay cells (-61.9%)
   * - setup slack, func, SS; hold slack, FF
     - 1.1: at least +10 ps and +2 ps
     - +11.7 ps; +1.9 ps
     - +18.5 ps; +2.7 ps
   * - clock insertion (mean, SS), skew, port skew
     - at most 350 ps and 80 ps; port skew kept at 1.0's
     - 272.6, 41.0, 15.4 ps
     - 284.7, 44.3, 15.7 ps
   * - clock-pin slew at TT
     - at most 60 ps
     - not recorded
     - 55.0 ps
   * - static IR drop, fed at the bumps
     - 3% per rail
     - 1.77%
     - 1.74%
   * - sustained expansion rate
     - at least 1.8 parents per cycle
     - 1.952
     - 1.952
   * - Liberty models against sign-off timing
     - within 10 ps
     - within 2.4 ps
     - within 2.7 ps at SS, 2.3 ps at TT and 1.8 ps at FF over 2,376 arcs a corner; clock-tree arcs within 0.1 ps
   * - SLVT share
     - at most 35%
     - 10.62%
     - 11.12%
   * - die; cells placed; routed utilization
     - 209.95 x 151.20 um
     - same; 65,233; 61.6%
     - same; 61,569; 60.2%
   * - mutants, coverage (locked bench)
     - 26 of 30 and 14 of 20; 90%
     - 100%, 100%; 100%
     - 100%, 100%; 100%

The figures that touch the SRAMs rest on their typical-only views and on the
specified SRAM power, so they are estimates.

Known weaknesses
~~~~~~~~~~~~~~~~

- Port skew is 15.7 ps at FF, 0.3 ps over release 1.0's 15.4 ps that 1.1 meant
  to keep so that the request arcs and scan hops would not move (design review
  R11-2); it is within sign-off's 50 ps. No attempt was made on it after the
  second clock tree pass took it down from 21.8 ps.
- Hold at FF is +2.7 ps, just over the +2 ps floor.
- The repair stage's own estimate of a delay cell's slew read up to 52 ps
  under that of the same database read afresh; the cause is not found, so the
  driver check runs at the start of global route.
- The ECO's retry on DRT-1231 rips every net of the stopped cell, the scan
  enable among them; it was not met in runs 016 to 018.
- For the design review's far ray (o_h = 1e6) the error term returns a
  superset of the leaves, 240 against 30 (Killarney-DMM design review, DR-1).
  No hit is lost.
- The test that catches the withheld response credit relies on eleven
  done-only rays leaving exactly eleven entries in the response FIFO.

Release 1.0
-----------

Release 1.0 is commit f5c7372, the hard macro of the displaced-micro-mesh
culling unit on ASAP7 at 1.0 GHz, as it goes to the SM owner. The repository
holds no tag for it, so the commit names the release. Its layout comes from
``make signoff`` in a fresh clone with an empty build folder (run 013 at
commit eef2d21, SIGNOFF PASS). The commits after it
changed no input of the stages up to the final database. In the same build
folder, ``make signoff SIGNOFF_ARGS=--release`` at f5c7372 then rebuilt the
views with the new model writer, ran the whole sign-off with the release bars
and the project's own checks (run 014). The records are
runs/013_clean_rebuild.rst and runs/014_release.rst.

Delivered
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Kept in the repository
   * - layout
     - dmm_top.gds
     - no, built by ``make handoff``
   * - abstract, with SYMMETRY Y for the mirrored placement
     - dmm_top.lef
     - views/dmm_top.lef
   * - timing models at SS, TT and FF
     - dmm_top_ss.lib, dmm_top_tt.lib, dmm_top_ff.lib
     - views/
   * - gate netlist
     - dmm_top.v
     - no, built by ``make handoff``
   * - functional constraints
     - dmm_top.sdc
     - no, built by ``make handoff``
   * - parasitics
     - dmm_top.spef
     - no, built by ``make handoff``
   * - pin list
     - dmm_top_pins.csv
     - views/dmm_top_pins.csv

``make handoff`` collects all of them in build/handoff from the final
database. Sign-off's rebuilt check compares the kept views with the ones that
the run builds. What the macro needs from the SM (clocks, reset, port budgets,
bump map, scan) is in the integration notes.

Figures
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Release 1.0
   * - setup slack, func, SS / TT / FF
     - not negative at 1.0 GHz
     - +11.7 / +203.5 / +284.7 ps
   * - hold slack, func and shift, FF / TT / SS
     - not negative
     - +1.9 / +12.8 / +17.6 ps
   * - clock insertion, clk and axi_clk (mean, SS)
     - at most 350 ps
     - 272.6 ps and 270.2 ps
   * - clock skew, port skew
     - at most 80 ps
     - 41.0 ps, 15.4 ps
   * - static IR drop, fed at the bumps
     - 3% per rail
     - 1.77% (VDD), 1.65% (VSS)
   * - power on the workload (TT)
     -
     - 69.6 mW, of which SRAMs 45.5 mW
   * - sustained expansion rate
     - at least 1.8 parents per cycle
     - 1.952
   * - Liberty models against sign-off timing
     - within 10 ps
     - within 2.4 ps at SS, 1.7 ps at TT and 1.2 ps at FF over 2,376 arcs a corner; worst port req_data[304] (setup) at every corner
   * - die
     - at most 31,750 um2
     - 209.952 x 151.2 um (31,745 um2)
   * - cells
     - about 51,000 (ceiling 102,000)
     - 59,487 synthesized, 65,233 placed

The figures that touch the SRAMs rest on their typical-only views with a 10%
derate and on the specified SRAM power, so they are estimates.

Known weaknesses
~~~~~~~~~~~~~~~~

- Hold at FF is +1.9 ps and setup at SS +11.7 ps.
- For the design review's far ray (o_h = 1e6) the error term returns a
  superset of the leaves, 240 against 30 (Killarney-DMM design review, DR-1).
  No hit is lost.
- Hold repair inserts 3,690 buffers, on port inputs, SRAM inputs and
  functional register pairs, and never picks the HB delay cells.
- The Liberty models' clock-tree arcs come from the model writer without the
  derate or the port driver, so they read lower than the measured insertion
  delays in the integration notes.
- The test that catches the withheld response credit relies on eleven
  done-only rays leaving exactly eleven entries in the response FIFO.
- The SM-level skew bounds between clk and axi_clk in the integration notes
  were measured on the run-009 layout and not again on this one.
