release_03: signoff run --release on 2.0
========================================

A clean clone of the release commit 4745042, beside the project's parent folder and
in an empty home, ran ``make views`` (3 minutes) and then ``signoff run
signoff/avignon_aec.toml --release`` on four threads (49 minutes, 08:52 to 09:41)::

  SIGNOFF PASS avignon_aec: 31 passed; not applicable: frozen, levels, faults

The lock check compared the locked files, ``rebuilt`` found the four committed views
equal to the clone's, and ``record`` found all 23 figures within 2% of
``runs/signoff.csv`` (written by route_09). The routed DEF has the checksum
``12dd1e5c...`` of route_09. The figures are those of route_09: setup +0.229 ns, hold
+0.061 ns, 24.83 mW. At a release of over 10,000 cells the DRC check leaves out the
kit's extra rules, which route_09 ran, and neither run checks the density rules.
The mutant survivors are 3 and 111, as in route_09. The own checks were not part of
this run (route_09 and route_10 ran them).
