route_16: signoff --release on the ECO configuration of release 2.3
===================================================================

In the clone of route_15 (commit 8ca824f, its build and the ECO figures that
route_15 recorded, which commit e1ef124 holds in ``runs/signoff.csv``), in an empty
home, ``signoff run signoff/avignon_aec_eco.toml -j 4 --release`` ran from 02:25 to
03:04 UTC, beside CI::

  PASS  rebuilt      4 of 4 items passed, 1 s
  PASS  lock         2 of 2 items passed, 2 s
  PASS  bench        16 of 16 items passed, 1094 s
  PASS  mutants      2 of 2 items passed, 2237 s
  PASS  drc          3 of 3 items passed, 1555 s
  PASS  rtl          7 of 7 items passed, 2308 s
  PASS  goals        14 of 14 items passed, 0 s
  PASS  record       23 of 23 items passed, 0 s
  SIGNOFF PASS avignon_aec_eco: 32 passed; not applicable: levels, faults

The report marks the run as a release run. The record check found the figures within
the bounds of those route_15 recorded: setup +0.370 ns, hold +0.081 ns, power
25.08 mW, IR drop 1.12 mV, nine nets rerouted and no DRC marker. As in the other
release runs, the DRC check ran without the kit's extra rules ("a release of over
10,000 cells") and did not check density.

No whole ``make signoff`` ran on the commits after 8ca824f, which add only records,
the recorded figures and documents, and change no input of the layout or the views.
