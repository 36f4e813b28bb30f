Killarney-DMM release notes
===========================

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
