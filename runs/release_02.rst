release_02: release run of the ECO level
========================================

``signoff run signoff/avignon_aec_eco.toml --release -j 4`` ran on a clean clone of
the release commit 1cae620, in an empty home, after ``make eco-views
eco-config-check`` had built both levels (4.1 minutes). The sign-off took 37 minutes,
beside the frozen level's whole run (route_07) and CI. The verdict line::

  SIGNOFF PASS avignon_aec_eco: 31 passed; not applicable: lock, levels, faults

With the figures of run eco_02 in ``runs/signoff.csv``, the record check compared all
23 of its items within 2%. The clone stood outside the project's parent folder, so
the lock check had no locked files to compare and was not applicable. At a release of
over 10,000 cells the DRC leaves out the kit's extra rules, which eco_02 ran::

  PASS  drc          3 of 3 items passed, 1519 s
          note: the kit's extra rules were not run: this is a release of over 10,000 cells
          note: density was not checked

The kit's density rules were checked in neither run.
