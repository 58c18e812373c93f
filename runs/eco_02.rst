eco_02: whole sign-off of the ECO level from a clean clone
==========================================================

The ECO level of release 1.1 was built and signed off in a clean clone of commit
738df42, in an empty home, by this sequence: ``make eco-views eco-config-check``,
``signoff run signoff/avignon_aec_eco.toml --record -j 4``, then ``make
eco-own-checks``, ``make eco-cases`` and ``make eco-config-check-fails``. The build,
from the frozen level's synthesis to the ECO's views, took 4.3 minutes, and the
sign-off 55 minutes, beside another sign-off run and CI. The verdict line::

  SIGNOFF PASS avignon_aec_eco: 30 passed; not applicable: lock, levels, faults, record

The clone stood outside the project's parent folder, so the lock check had no locked
files to compare and was not applicable; in the project's own checkout it compares
them (CI). ``--record`` wrote the 21 figures of the level into ``runs/signoff.csv``
and did not compare them. The same figures came from the runs with ``--record`` on the
development build of the same layout, and commit 1cae620 holds them.

The ECO layout is the same in every build: its routed DEF has the SHA-256 checksum
``320256dfd6d7dfcddd93c27071eb654ec908ba11c354043f82b2c6db7567df0b`` in the
development build and in the clone, and the clone's abstract and Liberty files equal
those committed in ``views/eco1/`` byte for byte. The frozen level's DEF in the clone
had the checksum of release 1.0 (``8c6cee68...``).

Figures
-------

========================================  ==================  ==================
Figure                                    Release 1.1         Release 1.0
========================================  ==================  ==================
setup slack, func, slow                   +0.096 ns           +0.101 ns
setup slack, func, typical                +2.054 ns           -
setup slack, func, fast                   +2.911 ns           -
hold slack, func, slow and fast           +0.280, +0.054 ns   +0.280, +0.054 ns
setup and hold slack, shift               +27.088, +0.054 ns  +27.087, +0.054 ns
power, workload                           58.79 mW            58.81 mW
static IR drop                            0.87 mV (0.072%)    0.86 mV (0.072%)
cells in synthesis                        80,162              80,195
placed cells, no fill or decap            93,350              93,256
wire length                               5,176,978 um        5,155,870 um
coverage, lines and branches              97.9%, 97.2%        97.9%, 97.2%
mutants                                   29 of 30, 19 of 20  29 of 30, 19 of 20
DRC markers (density not run), LVS        0, pass             0, pass
cells added, removed, resized, moved      221, 127, 8, 0      -
nets rerouted                             480 (at most 569)   -
========================================  ==================  ==================

The frozen check found the ports, pins, pin order, outline, clock tree and placement
of release 1.0, with the 127 removed gates allowed by its ``except`` list. The
equivalence check proved the ECO layout's netlist equal to the resynthesized patched
copy, and the rtl check the netlist against the patched RTL. The bench, coverage and
mutants ran on the patched copy, whose ``derived`` run plays ``left_2nxn``,
``left_2nxnd`` and ``corner_dead``. The goals check passed ``cells_moved`` 0,
``cells_added`` 221 of 221 and ``nets_rerouted`` 480 of 569, and the specification's
goals.

Own checks
----------

The own checks of the ECO level ran on its layout and views::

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
  eco-config-check-fails: the configuration check failed on changed targets, as it must

The four-state reset run used the patched RTL. The floorplan and scan check reads the
first placement, which is that of release 1.0 and which the ECO keeps (frozen check);
it was not run on the routed ECO layout, where its utilization and chain rules do not
apply. The failing demonstrations of the scan, clock, no-X, views and Liberty checks
were not repeated on the ECO layout.
