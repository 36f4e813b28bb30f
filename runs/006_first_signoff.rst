Run 006: first whole sign-off run
=================================

`signoff run signoff/dmm.toml` ran whole on the routed database of run 005
(after the finish stage renamed 429 nets that shared a name with a tree
buffer; the first attempt stopped there, because Yosys cannot read a cell and
a wire of one name). Both modes (func and shift) were timed at SS, TT and FF
with extracted parasitics. It took 22 minutes on 12 cores and ended::

    SIGNOFF FAIL dmm (not signed off): 23 passed; failed: structure, routing, drc, lvs, electrical, record; not applicable: frozen, antenna, rebuilt, levels, faults

Passed: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl,
crossings, placement, macros, grid, power, ir, corners, parasitics, slack,
clocks, sdc, constrained, exceptions, goals. There is one level (dmm, flat),
so flat timing is this run's timing.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func, SS / TT / FF (ns)
     - 0.0182 / 0.2173 / 0.3000
   * - hold slack, func and shift, FF / TT / SS (ns)
     - 0.0023 / 0.0132 / 0.0232
   * - setup slack, shift, SS (ns)
     - 4.87
   * - clock latency, skew (ns)
     - 0.309, 0.057
   * - clock slew at TT (ps)
     - 39.2 (limit 60)
   * - port skew (ns)
     - 0.024
   * - static IR drop
     - 1.23% (8.6 mV), limit 3%
   * - power (workload, TT)
     - 69.8 mW, of which SRAMs 45.5 mW
   * - cells: synthesis, logic, placed
     - 59,487, 55,304, 74,112
   * - utilization
     - 63.8%
   * - core, die (um2)
     - 30,203, 31,745

The failures and their causes, each listed in signoff/pending:

- routing, drc and lvs (gds/wires) share one cause. The checker reports
  22,616 Min_Area markers on M2 and 4,929 Corner_Spacing markers on M3 and
  notes that "no wire has a patch: extract_parasitics drops them, so write the
  database and the DEF before it". The ECO stage extracted parasitics to judge
  the routed database and then wrote it, so the router's patches were lost
  although the router had ended with 0 violations. eco.tcl now passes a
  database that needs no change on as it was read; the stages after it were
  run again, but sign-off has not judged the new database yet.
- structure: 88 constant outputs (the reserved bits of every response slot)
  and 86 unread inputs (the carried d_h field and the reserved request bits)
  need an allow list with their reasons.
- electrical: 25 request inputs meet logic with no input buffer.
- record: runs/signoff.csv is not written yet; it needs a run with --record.

Check after the ECO fix
-----------------------

With eco.tcl passing the unchanged routed database on as read, the finish
and GDS stages were run again and `signoff run --only routing,lvs,drc` judged
the new final database. Routing, LVS and DRC then passed on every item (DRC
on 68 of the 336 windows, as the whole run does); the only failures were the
three pending rows that no longer had anything under them, and they were
removed. The other checks of the whole run were not repeated on this
database, which differs from the judged one only by the router's patches.
