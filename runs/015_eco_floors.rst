Run 015: the ECO repairs to the slack floors
============================================

Release 1.0 went out with +11.7 ps of setup at SS and +1.9 ps of hold at FF
(run 013), and both figures were simply what the routed tree left. The ECO
stage repaired only a negative slack, so it passed the database on unchanged.
The floors for release 1.1 are setup at least +10 ps at SS and hold at least
+2 ps at FF, both on the ECO's own extraction, which agreed with sign-off's to
0.1 ps in runs 009 and 013.

Change
------

flow/eco.tcl (commit f7fcf77) now repairs when setup at SS is under
eco(setup_floor) = 10 ps or the worst hold (at FF) is under eco(hold_floor) =
2 ps. Each repair runs only for the figure that is under its floor, and aims
at the floor plus eco(floor_margin) = 1 ps. Hold repair also keeps setup at
its 11 ps target. The margin is small because the extraction already matches
sign-off's, and one hold cell moves its endpoint by 10 ps or more at FF (a
BUFx2 is 11.3 to 11.9 ps in run 013's hold paths). A margin of 1.6 ps or less
repairs one endpoint on this database, where the second worst endpoint is at
+3.6 ps. The stage logs the repair's own estimate before the patch is routed
(slack repaired) and a closing line against the floors (eco result). The
padding of new cells, the extraction in a session of its own and the single
router call are as before. The hold cells are offered by the same three lines
as in the repair stages (unset_dont_use, repair_timing -hold, set_dont_use),
so that a change to how the HB cells are picked can be made there alike.

Run
---

The stage ran on a copy of run 013's build/pnr/10_drt.odb on three threads::

    slack routed       slow  setup    11.7 ps  tns       0.0 ps  hold    17.6 ps
    slack routed       typical setup   203.2 ps  tns       0.0 ps  hold    12.8 ps
    slack routed       fast  setup   284.9 ps  tns       0.0 ps  hold     1.9 ps
    eco input: setup 11.7 ps, hold 1.9 ps, 0 router violations
    [INFO RSZ-0046] Found 1 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% |   1.935 |   0.000 | second_lane.lane1.result_parent[16]$_DFF_P_/D
        final |       0 |       1 |            0 |    +0.0% |   3.596 |   0.000 | second_lane.table1.ram/wd_in[146]
    [INFO RSZ-0032] Inserted 1 hold buffers.
    eco: 1 new cells
    slack repaired     slow  setup    11.7 ps  tns       0.0 ps  hold    17.6 ps
    slack repaired     typical setup   203.2 ps  tns       0.0 ps  hold    12.8 ps
    slack repaired     fast  setup   284.9 ps  tns       0.0 ps  hold     3.6 ps
    eco: 2 nets to route again

The routed figures equal those of run 013's ECO, whose setup at SS and hold at
FF equal sign-off's. Setup was above its floor, so no setup repair ran. The
hold repair put one buffer in for the endpoint
second_lane.lane1.result_parent[16] (its path starts at c6_parent[16] in run
013's report), and the worst hold on the repair's estimate moved to the next endpoint, an SRAM
input at +3.6 ps.

The router then stopped in its first iteration, after 20 minutes of pin
access and 8 minutes of routing (38 minutes for the stage)::

    [ERROR DRT-1231] Pin project.multiplier1.stage1_c\[25\]$_DFF_P_/SE does not have access point
    Error: eco.tcl, 118 DRT-1231

That flop sits at (86.6, 100.2) um, 47 um from the new buffer, and neither of
the two rerouted nets reaches it. To separate the router from the patch, the
same database was loaded and routed again with no cell changed (global_route
-start_incremental and -end_incremental, global_connect, then the ECO's
detailed_route call, three threads). It stopped on the same pin in the same
iteration::

    [ERROR DRT-1231] Pin project.multiplier1.stage1_c\[25\]$_DFF_P_/SE does not have access point

The ECO itself was then run again on two threads, with the same repair (one
buffer, two nets). Pin access took 26 minutes, and the router stopped on the
same pin at the same point of its first iteration, 49 minutes into the stage.

So the stop is in routing this database again, whatever the patch, and it does
not change between two and three threads. It is the error that stopped run
009's second and third ECO attempts on another pin
(project.row_fields[81]$_DFF_P_/SI). The pin has an access point in the pin
access step (stdCellPinNoAp = 0, as in the detailed route of run 013), its
preferred access point stored in 10_drt.odb lies on the pin's right M1 leg
(87.777 um, 100.359 um), and net5284's wire comes down at that x. The cause
inside the router was not found, and until it is, the ECO cannot finish on
this database on two or three threads.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure (ECO's extraction)
     - Run 013, ECO
     - Run 015, repair estimate
     - Run 015, routed
   * - setup at SS / TT / FF (ps)
     - +11.7 / +203.2 / +284.9
     - +11.7 / +203.2 / +284.9
     - not reached
   * - hold at SS / TT / FF (ps)
     - +17.6 / +12.8 / +1.9
     - +17.6 / +12.8 / +3.6
     - not reached
   * - cells added
     - 0
     - 1 hold buffer
     -
   * - nets routed again
     - 0
     - 2
     -
   * - router violations
     - 0
     -
     - DRT-1231 stop
   * - stage time
     - 6.1 min (8 threads)
     - 38 min to the stop on 3 threads, 49 min on 2
     -

Not checked
-----------

The patch was never routed, so the slack after the ECO on its own extraction,
the router's count and the output database do not exist for this run. Setup
repair did not run, because setup was above its floor, so the setup branch
and its margin are untested. Nothing fails when a floor is missed; the stage
logs it in its eco result line. The stage was not run at the back end's eight
threads, and sign-off did not run. The HB cells were not picked, as before.
The stage has no retry after a router stop, since the one tried in run 009
was taken out unproven.
