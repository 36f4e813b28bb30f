Runs 010 and 011: whole sign-off on the reworked layout
=======================================================

`signoff run signoff/dmm.toml --record` ran whole on the final database of
run 009, in both modes (func and shift) at SS, TT and FF with extracted
parasitics, on ten jobs in 27 minutes. It wrote runs/signoff.csv and ended::

    SIGNOFF FAIL dmm (not signed off): 27 passed; failed: electrical, record; not applicable: frozen, antenna, rebuilt, levels, faults

Both failures were pending rows that nothing failed under any longer::

    fail pending/port_buffers: nothing fails under the pending row dmm:electrical:port_buffers: remove the row
    fail pending/*: nothing fails under the pending row dmm:record: remove the row

The structure allow list (88 constant outputs and 86 unread inputs, each with
its reason) had passed alone before this run. The rows were removed, and with
them the project's row for the clk insertion delay, which the clock check now
passes. Run 011 repeated the whole run without --record.

Run 011 took 23 minutes on twelve jobs and ended::

    SIGNOFF PASS dmm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal run 010's (record: 23 of 23 items within their bands).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 006
     - Run 010
   * - setup slack, func, SS / TT / FF (ns)
     - 0.0182 / 0.2173 / 0.3000
     - 0.0225 / 0.2092 / 0.2894
   * - hold slack, func and shift, FF / TT / SS (ns)
     - 0.0023 / 0.0132 / 0.0232
     - 0.0005 / 0.0131 / 0.0179
   * - clock latency, skew (ns)
     - 0.309, 0.057
     - 0.290, 0.035
   * - port skew (ns)
     - 0.024
     - 0.015
   * - static IR drop
     - 1.23%
     - 1.23% (8.6 mV)
   * - power (workload, TT)
     - 69.8 mW
     - 69.7 mW, SRAMs 45.5 mW
   * - placed cells, cell area (um2), utilization
     - 74,112, 10,473, 63.8%
     - 71,730, 10,274, 63.2%
   * - wire length (um)
     - 414,984
     - 408,668
   * - router violations, DRC markers
     - 31,525 (patches lost), fail
     - 0, 0
   * - failed checks
     - structure, routing, drc, lvs, electrical, record
     - electrical, record (stale pending rows)

The hold slack at FF (+0.5 ps) is the ECO's 3 ps margin less the difference
between the flow's parasitics and sign-off's. Paths that touch the SRAMs rest
on their typical-only views and are estimates. The Liberty models were not
compared with these figures.
