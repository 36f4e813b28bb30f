Run 005: detailed route, ECO, fill and GDS
==========================================

The global-route database of run 004 was taken through detailed routing,
the scripted ECO stage, fill and GDS (flow/backend.mk). The run was made on
14 threads (BACKEND_THREADS=14) because nothing else was running; the
committed default is 8, and the router's result can differ between thread
counts.

Detailed routing converged in five iterations and 31 minutes::

    [INFO DRT-0199]   Number of violations = 1658.
    [INFO DRT-0199]   Number of violations = 38.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 0.

The ECO stage read the routed database with its extracted parasitics and
found nothing to repair::

    slack routed       slow  setup    18.2 ps  tns       0.0 ps  hold    15.9 ps
    slack routed       fast  setup   300.0 ps  tns       0.0 ps  hold     3.5 ps
    eco input: setup 18.2 ps, hold 3.5 ps, 0 router violations

.. list-table::
   :header-rows: 1

   * - Figure
     - Global route (run 004)
     - Routed
   * - SS setup WNS (ps)
     - +10.5
     - +18.2
   * - FF hold WNS (ps)
     - +7.0
     - +3.5
   * - router violations
     - 
     - 0
   * - antenna violations (check_antennas)
     - 
     - 0 (ASAP7's technology LEF has no antenna rules)

Signal wire is mostly on M2 to M4 (M3 154 mm, M4 110 mm); M7 carries 0.7 mm
and M8 and M9 none. These are the flow's own figures with the flow SDC; the
sign-off figures come from `signoff run`, which extracts the parasitics
afresh. The routed picture is runs/routed.png (fill drawn over the cells).
