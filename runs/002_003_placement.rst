Runs 002 and 003: first placements at 1.0 GHz
==============================================

Both runs took the full RTL (LANES = 2) from synthesis through floorplan,
power grid, scan swap, timing-driven global placement, scan stitch and
detailed placement, then timed it at SS with the flow SDC, 5% derates,
30 ps setup and 10 ps hold uncertainty and placement parasitics.

Run 002
-------

The first report read::

    worst slack max -1396.7
    tns max -4523898.0
    compact.ring[11].stored_a[14]$_DFF_P_/SE (SDFHx1_ASAP7_75t_L)  915.14 2311.80 -1396.66 (VIOLATED)

Every one of the worst endpoints was an SE pin. The flow SDC leaves scan_en
free so that both the functional and the shift hold paths get repaired
(DR-6), so OpenSTA timed scan_en from its 400 ps input delay to about 11,000
SE pins within one 1 ns cycle, on a net that nothing had buffered yet. The
power grid stage also failed on VSS, from row fragments inside the 5 um bank
channels that no M5 strap reached.

Fixes for run 003:

- scan_en changes only between shift and capture, at the tester's 10 ns
  period, so the flow SDC gives its paths that period for setup (a multicycle
  of 10 clk or 5 axi_clk cycles), keeping hold on the launching edge. The mode
  SDCs hold scan_en constant and carry no exception.
- scan_en is held by case analysis and kept untouched during timing-driven
  global placement (rebuffering the 11,000-pin net inside the placer had not
  ended after ten minutes), and repair_design buffers it after the stitch.
- Rows narrower than a channel are removed, and soft blockages cover each bank
  channel and the 5 um below it.

Run 003
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 002
     - Run 003
   * - setup WNS (ps)
     - -1396.7
     - +34.1
   * - setup TNS (ps)
     - -4,523,898
     - 0
   * - hold WNS (ps, before the clock tree)
     - -8983
     - -8.8
   * - utilization
     - 
     - 55.9% at the floorplan, 59% placed
   * - SLVT share
     - 
     - 8.6%

The worst clk paths after run 003 are the sequencer's bank read enables
across the north bank row (+34 ps), lane 0's child test (+42 ps) and the
projection's crossing alignment (+45 to +52 ps). The AXI paths have more than
380 ps. Hold misses of 9 ps on req_data inputs are left to the repair after
the clock tree. Three slew and one capacitance violations remain after
repair_design, the worst on a bank address net (416 ps against 320 ps).

The core is 205.63 x 146.88 um (aspect 1.400). Scan holds 10,931 flops in
eight chains of 1,366 or 1,367 with one lockup latch. `signoff run --early`
on the placed database ends SIGNOFF PARTIAL with every early check passed.
Timing-driven global placement took 728 s of the 18 minutes on four threads.
The picture is runs/placement.png.
