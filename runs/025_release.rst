Run 025: release 1.2, the release run of the second sequence
============================================================

``make -j2 signoff NUM_CORES=4 SIGNOFF_ARGS=--release`` on commit 34aa55c in
run 024's build folder. Every stage was found built, so the run judged run
024's layouts against the views that run 024 wrote and 34aa55c commits.
signoff/pending held only the project's own ci_time row.

A first start of the same command ran for about 20 seconds on a work tree
still at 11044bf, because ``git pull`` had refused to overwrite the view
files that keep_views had just copied there with the same content. It was
stopped before any check ended, the tree was set to 34aa55c, and the command
started again. Each sign-off run empties its own output folder.

::

    SIGNOFF PASS dmm: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS dmm_eco: 32 passed; not applicable: antenna, levels

rebuilt passed in both (9 of 9 items each) against the views committed at
34aa55c, record 23 of 23 in both, frozen 11 of 11 and the ECO's goals 12 of
12 (cells added, removed, moved and resized all 0, nets_rerouted 70).

Own checks
----------

The own checks on the ECO's layout, their bad inputs and the base's scan and
floorplan checks ran after both sign-offs. They were still running when this
record was first committed; run 024 passed all of them on the same layouts.
