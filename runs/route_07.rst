route_07: make signoff of both levels from a clean clone of release 1.1
=======================================================================

``make views`` and then ``make signoff`` ran on a clean clone of the release commit
1cae620, in an empty home, beside the project's parent folder so that the lock check
compared the locked files. ``make signoff`` builds and signs off release 1.0, runs its
own checks, then builds the ECO of release 1.1 on that database and does the same for
it. ``make views`` took 2.8 minutes.

Release 1.0 level
-----------------

The sign-off took 53 minutes, beside the release run (release_02) and CI for its first
part. The verdict line::

  SIGNOFF PASS avignon_aec: 31 passed; not applicable: frozen, levels, faults

The lock check compared the locked files, the record check found all 23 figures
within 2% of ``runs/signoff.csv``, and the routed DEF has the checksum of release 1.0
(``8c6cee68...``). Every figure is that of route_06: setup +0.101 ns at the slow
corner, hold +0.280 ns slow and +0.054 ns fast, shift setup +27.087 ns, 58.81 mW,
0.86 mV of static drop (0.072%), 0 DRC markers, 97.9% of lines and 97.2% of branches,
29 of 30 and 19 of 20 mutants. The own checks printed::

  scan shift: PASS, 3197 bits compared
  clock balance: slow core_clk skew 0.225 ns, within 0.250 ns
  clock balance: slow axi_clk to core_clk 0.067 ns, within 0.150 ns
  clock balance: fast core_clk skew 0.116 ns, within 0.150 ns
  clock balance: fast axi_clk to core_clk 0.071 ns, within 0.150 ns
  PASS tb_top_reset no_x: 2 checks
  check: the placed layout meets the floorplan and scan targets
  check_views: every clock-to-output of avignon_aec_fast_1p32V_m40C lies below avignon_aec_typ_1p20V_25C, and that below avignon_aec_slow_1p08V_125C
  liberty check: slow_1p08V_125C: 409 ports, 757 slacks, largest difference -9.6 ps at bs_keep[0] setup, 0 outside -10.0/+2.0 ps, 0 other problems, PASS
  liberty check: typ_1p20V_25C: 409 ports, 757 slacks, largest difference -8.3 ps at bs_keep[0] setup, 0 outside -10.0/+2.0 ps, 0 other problems, PASS
  liberty check: fast_1p32V_m40C: 409 ports, 757 slacks, largest difference -6.7 ps at bs_keep[0] setup, 0 outside -10.0/+2.0 ps, 0 other problems, PASS

ECO level
---------

The ECO level's sign-off started at 02:43 and took 66 minutes. The verdict line::

  SIGNOFF PASS avignon_aec_eco: 32 passed; not applicable: levels, faults

The lock check compared the locked files, the rebuilt check found the committed views
of ``views/eco1/`` equal to the clone's, the record check found all 23 figures within
2% of ``runs/signoff.csv``, and the goals check passed ``cells_moved`` 0,
``cells_added`` 221 and ``nets_rerouted`` 480. The ECO level's own checks and cases
then passed, and ``make signoff`` ended with status 0 at 03:52::

  scan shift: PASS, 3197 bits compared
  clock balance: slow core_clk skew 0.225 ns, within 0.250 ns
  clock balance: slow axi_clk to core_clk 0.066 ns, within 0.150 ns
  clock balance: fast core_clk skew 0.116 ns, within 0.150 ns
  clock balance: fast axi_clk to core_clk 0.071 ns, within 0.150 ns
  PASS tb_top_reset no_x: 2 checks
  check: the placed layout meets the floorplan and scan targets
  liberty check: slow_1p08V_125C: 409 ports, 757 slacks, largest difference -9.6 ps at bs_keep[0] setup, 0 outside -10.0/+2.0 ps, 0 other problems, PASS
  liberty check: typ_1p20V_25C: 409 ports, 757 slacks, largest difference -8.3 ps at bs_keep[1] setup, 0 outside -10.0/+2.0 ps, 0 other problems, PASS
  liberty check: fast_1p32V_m40C: 409 ports, 757 slacks, largest difference -6.7 ps at bs_keep[1] setup, 0 outside -10.0/+2.0 ps, 0 other problems, PASS
  eco cases: 0 of 3 cases differ from the model

The floorplan and scan check of the ECO level reads the first placement of 1.0, which
the ECO keeps. The failing demonstrations of the own checks are not part of ``make
signoff`` and were not repeated on the ECO layout.
