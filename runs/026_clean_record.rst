Run 026: release 1.3, clean build with --record
==============================================

Release 1.3 mends the shift constraints, so that every register behind a
clock gate has a clock in scan shift, and signs off the base and the ECO again
with them. Neither the RTL nor any input of a layout stage changed, so the
layouts were expected to be those of release 1.2.

A fresh clone of commit e4cf82d beside the locked copy, with build/ linked to a
new, empty folder, built the base and the ECO with ``make -j2 NUM_CORES=4
backend handoff eco_backend`` (5,602 s, exit 0). Synthesis and placement ran
on four threads, the back end and the ECO on eight. The clone was then moved
to commit fa006f4 (the mended shift constraints and the new own check), and
the record run started. It was stopped after about 20 minutes, before any
sign-off ended, because the constraint comments and the physical design
document still said that scan_en = 0 turns the SI checks off, which is not so
(below); dmm_func.sdc is an input of the views. The clone was moved to commit
069cb71, and ``make -j2 signoff NUM_CORES=4 SIGNOFF_ARGS=--record`` ran in
the same build folder. Every layout stage was found built with its inputs
unchanged, since none of the changed files is an input of a layout stage; the
views were written again because dmm_func.sdc is an input of theirs.
signoff/pending held only the project's own ci_time row.

Layouts
-------

::

    1_2_yosys.v     249 s  (the ECO's synthesis of the patched RTL beside it, 249 s)
    1_floorplan      11 s
    2_pdn            46 s
    3_scan_swap       7 s
    4_gpl           382 s
    5_stitch         17 s
    6_dpl            34 s
    6_spare           8 s
    7_cts           249 s
    7_scan           38 s
    8_repair        168 s  setup +10.1, hold +10.0 ps
    9_grt           202 s
    10_drt         1128 s  0 violations; setup +27.3 ps at SS, hold +6.7 ps at FF on its extraction
    11_eco         1679 s  net3868 split behind 7 buffers (31 pins over their slew limit);
                           DRT-1231 at resp.resp_data[253]/SE, retry over the whole design, 21 violations
    11_clean        462 s  0 violations
    ECO             675 s  27 spares, 39 base nets touched; setup +26.7, hold +3.9 ps on its extraction

Every figure of every stage is run 024's, the base's ECO stage and its retry
included, and the Liberty models, LEF and pin lists of both configurations
equal the committed ones (run 024's) but for the line that make keep_views
puts at their head. The GDS files have run 024's sizes (106,389,176 bytes for
the base, 106,472,266 for the ECO) but other SHA-256 sums, since the GDS writer stamps the
date of writing into the library header (BGNLIB). Base:
5c7e3eb375ba71607b3e3902db2358085c49a9b0e5287a503a718547196b3622; ECO:
b546a9ecdf46167f1be72c898cd4f723354a08e3ae83648a11e106d7e7bc5d73.
Run 022 and run 024 had differed in detailed routing at the same inputs and
thread counts; this build repeated run 024 on a machine with no other load.
The stages took about half of run 024's times.

Sign-off
--------

::

    SIGNOFF PASS dmm: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS dmm_eco: 31 passed; not applicable: antenna, levels, record

With --record the record check has nothing to judge, and rebuilt passed 9 of
9 in both against the views committed at 34aa55c. In the ECO, frozen passed
11 of 11 and the goals held (cells added, removed, moved and resized all 0,
nets_rerouted 70). Every figure that runs/signoff.csv keeps is run 024's but
timed_endpoints, which rose from 45,956 to 46,043 in the base and from 45,968
to 46,055 in the ECO: the 87 clock gates' SE pins, which the shift mode now
times from scan_en as data. Hold at FF is the same in both modes, +6.1 ps in
the base (scan_in[1] to ray_stage.slot[0].stored[11]/SI) and +6.5 ps in the
ECO (project.row_fields[12] to ray_stage.slot[3].stored[12]/D); the worst
shift setup at SS is scan_en to compact.ring[1].gate_b.gate/SE, +3,790 ps in
the base and +3,781 ps in the ECO.

The shift constraints before and after
--------------------------------------

On the ECO's final database and extraction, at FF, with 1.2's shift
constraints (scan_en held at 1 at its port; check_shift_clocks's bad input)
and with the mended ones:

.. list-table::
   :header-rows: 1

   * - Shift constraints
     - clk registers clocked
     - axi_clk registers clocked
     - chained SI pins with hold timed
     - worst hold on them, FF
   * - 1.2's, scan_en at its port
     - 561 of 10,890
     - 24 of 56
     - 573 of 10,935
     - +10.3 ps, lane0.out_survive[2] to regs.coarse_event[1]/SI
   * - mended, scan flops' SE pins
     - 10,890 of 10,890
     - 56 of 56
     - 10,935 of 10,935
     - +7.0 ps, scan_in[1] to ray_stage.slot[0].stored[11]/SI

Functional mode clocks the same 10,890 and 56 registers. The Liberty views
put no condition on the scan flops' D and SI checks, so the functional mode
times the SI pins too: with the functional constraints, 10,935 of 10,935
chained SI pins have their hold timed at FF, worst +7.0 ps, so no scan hop's
hold had gone unchecked in sign-off before this release. No scan hop misses
the +2 ps floor, and no repair was needed.

The record run printed the worst SI hold as +19.1 ps, because the check took
the first of the paths that find_timing_paths gives, one a path group;
commit 902c9ce takes the least of them, and the figures above come from that
version on this run's database.

Own checks
----------

On the ECO's layout the own checks passed 10 of 10, with check_shift_clocks
among them::

    PASS registers_clk      10890 clocked in shift against 10890 in func, of 10890 on its network
    PASS registers_axi_clk  56 clocked in shift against 56 in func, of 56 on its network
    PASS si_timed          hold timed at 10935 of 10935 chained SI pins in shift

The other nine gave run 024's figures. Every bad input failed its check on
its own item (15 of 15), check_shift_clocks's port_case among them::

    FAILS  check_shift_clocks with port_case: FAIL registers_clk      561 clocked in shift against 10890 in func, of 10890 on its network

scripts/domain_skew.tcl, run on the same database with the mended shift
constraints, now gives the shift rows of the integration notes over every
register: the worst hold each way is the functional one (34.0 and 43.6 ps at
FF as sign-off times them, 41.6 and 37.3 ps with both pins on the edge), and
the worst shift setup from clk to axi_clk is the lockup latch's hop in chain
7 (+4,744 ps at SS as sign-off times it).
