Design review
=============

The plan of Killarney-DMM was reviewed before design work by engineers who had
no part in it, working concrete cases through the plan. A second reading of the
plan later added three cases (R2-1 to R2-3), and the plan of release 1.1
(power and cell recovery) was read the same way (R11-1 to R11-5), as was the
plan of release 1.2 (spare cells and a metal-only ECO, R12-1 to R12-6). Each finding below has its failing
case, its severity, the fix now in the design, and the test or run that covers
it. Test names are the testbench runs (``+test=NAME``) described in the test
plan (tb/README.rst), the reference model's tests (``model/test_dmm_model.py``),
assertions in the RTL, and sign-off runs.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Origin (-0.1, 0.1, 20), direction (0.02, 0.01, -1), shell [0, 0.1]: a
       26-bit origin format marked the ray conservative and returned all 1,024
       microtriangles.
     - serious
     - Wide X48 formats at ingest, the direction scaled by a power of two, the
       origin moved to the shell crossings before anything is narrowed, and the
       results clipped outward to a box around the triangle.
     - model tests ``test_dr1_far_origin_matches_shell_start`` (o_h = 20, 1e3,
       a steep ray from 1e6 and the d_h = 0.05 grazing ray give exactly the
       twin's leaves) and ``test_dr1_far_origin_widens_by_error_term_only``;
       bench run ``far``. Open: the review's own direction from o_h = 1e6
       starts 20,000 units away in (u, v), and its error term (0.076) returns
       240 leaves against the twin's 30, a superset, not an equal set.
   * - DR-2
     - Narrow footprints (P of 9 to 13) gave 1.64 to 1.77 parents per cycle.
     - serious
     - Overlapped pass switch, roots expanded directly by lane 0, 7 cycles a
       ray in the projection, and a stated budget (workload mean P of at least
       20; a narrow run reported against P/7).
     - bench runs ``workload`` (FIGURE parents_per_cycle) and ``narrow``
   * - DR-3
     - Tail at 2,044 with four survivors and a root taking a slot reached 2,049,
       and the end-of-pass partial row overwrote address 0.
     - serious
     - Roots never enter a queue set, the space check counts every child in
       flight, parents that do not fit go out as coarse records, and the tail
       never exceeds 2,048.
     - bench run ``thick``; tail assertion in the compaction
   * - DR-4
     - Slope 0.2 and h_max = 0.1: a microtriangle just past the segment end was
       culled although the ray can hit it.
     - serious
     - g_lo and g_hi move outward by the widening and by G's rounding bound.
     - model tests ``test_dr4_segment_ends`` and
       ``test_dr4_oracle_catches_unwidened_ends``; bench run ``edges``
   * - DR-5
     - d = (0, 0, 1) gave a = b = c = 0 and returned every microtriangle.
     - serious
     - (a, b) normalized by a power of two; a ray with no in-plane direction
       gets a = 1, b = 0 and the widened point's box.
     - model tests ``test_dr5_vertical`` and
       ``test_dr5_tiny_in_plane_direction``; bench run ``vertical``
   * - DR-6
     - Scan-shift hold was never repaired, and with scan_en held at 1 the
       shift mode passes no clock through a clock gate, so it times the scan
       hops of the ungated registers alone.
     - serious
     - Placement, clock tree and repair use one flow SDC with scan_en left
       free. The shift SDC holds 1 only at the scan flops' SE pins and leaves
       the clock gates' SE pins on scan_en, so every register has its clock
       in shift.
     - own check check_shift_clocks (registers clocked in shift against func
       on both clocks, chained SI pins timed; fails with scan_en held at its
       port); sign-off timing, mode shift, hold at FF: +6.1 ps (base) and +6.5 ps (ECO) in run
       027 (release 1.3, commit a374348)
   * - DR-7
     - With resp_ready low, done records for 20 rays had no room while their
       tags were already free.
     - serious
     - A 64-bit done-pending vector drains into free response slots, and a tag
       is freed only when its done record is accepted.
     - bench run ``backpressure``
   * - DR-8
     - A synchronous reset did not reach registers behind a closed clock gate.
     - minor
     - Every gate's enable includes the reset.
     - bench run ``reset_core``
   * - DR-9
     - A level limit of 6 overflowed the coordinates, and a negative slope
       culled children that the line crosses.
     - minor
     - The level limit accepts 1 to 5 (SLVERR otherwise); a negative slope or
       swapped shell bounds mark the ray conservative.
     - bench runs ``registers`` and ``invalid``; model tests
       ``test_dr9_conservative`` and
       ``test_dr9_flushed_fields_are_not_conservative``
   * - DR-10
     - A resp_ready stall changed which parents went coarse, so an exact
       per-ray comparison failed.
     - minor
     - A coarse record stands for its descendants, and the scoreboard checks
       coverage.
     - bench run ``stalls``
   * - DR-11
     - Seven staged records and eight survivors on a pass's last word need a
       partial row in cycle 9, not 8.
     - minor
     - The turnaround is 10 cycles, the whole limit.
     - assertion in the compaction; bench run ``thick``
   * - DR-12
     - The tag was freed at pass end in one place and on the done record in
       another.
     - minor
     - The tag is freed on the done record's handshake.
     - bench run ``backpressure``
   * - R2-1
     - a = b = 0.969 and slope times max abs(h) = 0.1: E is not a distance, so
       a widening of 0.1 in E culled a microtriangle 0.11 to 0.14 away in E
       that the displaced surface reaches.
     - serious
     - The displacement is widened by 1.5 (at least sqrt(2), the largest
       length of (a, b)) in w, g_lo and g_hi.
     - model tests ``test_review_diagonal_widening`` and
       ``test_review_diagonal_needs_one_and_a_half``
   * - R2-2
     - With the level limit at 1 and resp_ready low, root expansions and
       done-only beats took response entries that no credit covered.
     - serious
     - Every lane cycle, root or read, takes a response credit at issue, and a
       beat of done records alone takes an entry only when one is free beyond
       every credit already taken.
     - bench run ``backpressure``; FIFO assertion in the response unit
   * - R2-3
     - Origin at u = -65,536 with d_v = 2^-24: the rounding of the direction
       moved the line by 0.0078 at the triangle, more than a thin shell's w.
     - serious
     - An error term that grows with the largest coordinate of the origin and
       the crossings is added to w, g_lo and g_hi.
     - model tests ``test_review_far_origin`` and
       ``test_error_term_covers_rounding``
   * - R11-1
     - Sign-off's clock arrival starts at the BUFx4 that the constraints put
       on clk. Clock-tree arcs matched to it would have the SM clock all 144
       copies early by that driver's delay (24.3 ps at SS), and the model
       check would still pass.
     - serious
     - The Liberty models' clock-tree arcs and the integration notes'
       insertion use one definition: from the clk pin, with the driver's delay
       taken out, without the derate (the derated figures are given beside).
       The model check compares the arcs with that arrival at SS, TT and FF.
     - own check ``check_models`` (items ``clock_tree_ss``, ``_tt``, ``_ff``,
       within 10 ps) and its bad input ``tree_with_driver``, which fails at
       +24.3 ps, on run 014's database
   * - R11-2
     - The port skew is 15 ps, so late leaves explain less than half of the
       36.5 ps port-input hold need. Clocking the port registers early enough
       puts them about 30 ps early at FF, which their scan hops and the request
       arcs of the models would take on.
     - serious
     - One delay cell for each port input at its capturing register, sized
       from its path. The tree is built as before for the port registers.
     - repair stage, hold need by class (runs/015_hold_repair.rst); sign-off's
       port skew at the release: 15.7 ps in run 018, 0.3 ps over 1.0's
       15.4 ps, a listed miss (runs/018_clean_record.rst)
   * - R11-3
     - Placement reads about 59% before any clock or hold cell, so a routed
       utilization of at most 59% cannot be met.
     - minor
     - No bar on routed utilization. It is reported against 1.0's 61.6%, and
       the cell targets carry the recovery.
     - README and the release's run record
   * - R11-4
     - views/ holds 1.0's models, so the first clean run of a new layout fails
       the rebuilt check, committing the new views makes a new commit, and in
       a clone without the locked copy beside it lock is not judged.
     - serious
     - The release runs in two steps: a clean run with ``--record`` in a fresh
       clone with the locked copy beside it, the views and the record
       committed with no flow input changed, then the release run on that
       commit in the same build folder.
     - runs 018 (clean run with --record, SIGNOFF OPEN with only rebuilt
       open) and 019 (release run on commit b257f0f):
       runs/018_clean_record.rst, runs/019_release.rst
   * - R11-5
     - Repair aims at 10 ps of setup on its estimates and the ECO repaired only
       a negative slack, so 1.0's +11.7 ps and +1.9 ps were what its tree
       left. Two of the three worst setup paths end at clock-gate enables,
       which moved gates can lengthen.
     - serious
     - The ECO repairs when setup at SS is under 10 ps or hold at FF under
       2 ps, to the floor plus 1 ps, on its own extraction. The enable slack of
       project.pipe_gate and resp.entry[0].gate is measured on the routed
       database (scripts/gate_enable_slack.tcl).
     - ECO stage on run 013's routed database (runs/015_eco_floors.rst); the
       ECO stage of run 016; the gate enables measured by
       scripts/gate_enable_slack.tcl in run 017 (pipe_gate +101.9 ps,
       resp.entry[0].gate +45.0 ps, runs/017_trial_drivers_and_split.rst)
   * - R12-1
     - The locked bench's write_outcome answers SLVERR for any write other
       than 0x00, and its register test writes all ones to 0x04 to 0x1C, so
       the ECO's OKAY at 0x04 fails the bench and the gate simulation
       ("response 0, expected 2").
     - serious
     - The ECO's patch changes a copy of the bench (eco/status_clear_tb.patch):
       OKAY at 0x04, the clear checked there, a test for each new row of the
       interface's outcomes table in the registers, reset_core and reset_axi
       runs. It was written from the specification before the RTL patch.
       tb/ stays as locked and runs on the base.
     - the patched bench fails on the frozen RTL (3 of 12 runs) and passes
       on the patched RTL (signoff/dmm_eco.toml, bench, gate simulation,
       coverage, mutants); runs/020_base_and_eco.rst, and the release run
       023 (dmm_eco SIGNOFF PASS)
   * - R12-2
     - A write to 0x04 done at axi_clk edge A leaves a clear formed on axi_clk
       high at the clk edges A + 1 ns and A + 2 ns. An event in the cycle
       before A + 1 ns sets the bit there and the clear takes it out again at
       A + 2 ns.
     - serious
     - The clear acts at one clk edge per write: a clk register
       (clear_armed) holds the request's complement from the edge before,
       and the clear is the request and clear_armed. An event in the cycle
       that ends at the clear edge wins (Specification, Clearing the sticky
       bits).
     - registers run: conservative events ending at the clear edge and at
       the edge after it leave the bit set; the planted fault of a held clear
       (eco/faults/clear_held.patch) fails the bench in sign-off's faults
       check
   * - R12-3
     - 32 of the 54 axi_clk registers sit behind regs.read_gate, so a spare
       flop joined to the nearest axi_clk leaf may load only on reads.
     - serious
     - Each used spare flop joins the clock net of its register in the
       patched synthesis: write_value[3] and clear_request that of
       regs.write_value[2], clear_armed that of regs.conservative_seen
       (eco/status_clear.tcl).
     - equivalence and gate simulation of the ECO's netlist against the
       patched RTL (signoff/dmm_eco.toml); runs 020, 022, 023, 024 and 025
   * - R12-4
     - The 1.2 views are the ECO's (s_axi_wdata[3] gains a load and arcs), so
       one views folder fails the base's rebuilt check, and one build folder
       for both compares the ECO's views with themselves.
     - serious
     - The base keeps its views in views/base/, built into build/handoff;
       the ECO's go to views/ from build/eco/handoff, each with its own
       [[rebuilt]] entries.
     - rebuilt in the base's and the ECO's sign-off runs, 9 of 9 items
       each in the release runs 023 and 025
   * - R12-5
     - The scan checks count every scan flop against the chained ones, so
       unchained SDFH spares fail them; plain flops as spares would pass the
       base but leave the ECO's new registers unscanned.
     - serious
     - Spares are SDFH with D, SI, SE and CLK tied. scan_shift and the
       floorplan check leave out only flops named by the spare rule whose
       clock is on a spare tie net. The ECO joins each used spare's SE to
       scan_en and splices it between two flops of a chain on its own
       clock, then evens the chains to one flop apart by moving base flops
       between nearby hops of two chains (eco/scan_splice.tcl; run 021's
       splice had left chain 7 three flops longer).
     - scan_shift and check_floorplan on the base and the ECO, each failing
       on a bad input with a clocked, unchained spare (own_checks_bad,
       check_floorplan_bad); on the released layout scan_shift passes with
       10,935 of 10,935 flops in chains of 1,366 to 1,367 (runs 023 and 024)
   * - R12-6
     - s_axi_wdata[3] must reach a spare buffer first, or the electrical
       check's port-buffer item fails, and dmm_eco.toml must not list it as
       an unread input.
     - minor
     - The ECO takes a spare BUFx2 as the port's first load, and only the
       base's configuration lists the input as unread.
     - electrical and structure in the ECO's sign-off run
