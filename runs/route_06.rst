route_06: make signoff of release 1.0 from a clean clone
========================================================

The layout of release 1.0 adds the clock-tree plan, decap cells before detailed
routing and antenna diodes at the inputs to the frozen RTL's layout (cts_01), and
the hand-off views with their own checks. Each whole run below was made in a clean
clone, in an empty home, as ``make views`` followed by ``make signoff``.

First run, commit 26f8caa
-------------------------

The run took 110 minutes, sharing the machine with a CI run for its first part. Every
check passed but the record check::

  FAIL  record       22 of 23 items passed, 0 s
          fail excepted_endpoints: 14068, recorded as 14060 (within 0.02)
  SIGNOFF FAIL avignon_aec (not signed off): 30 passed; failed: record; not applicable: frozen, levels, faults

The diodes and the rerouted nets added four timed endpoints and eight excepted ones.
The record run of the layout had renewed only the figures of placement, routing,
power, slack, size and bench, so the endpoint counts were still those of route_05.
``signoff run --only exceptions,constrained --record`` on the same layout renewed
them (38,664 timed and 14,068 excepted endpoints), and commit 574ce48 holds them.
Since ``make signoff`` stops at the failed command, the own checks did not run.

Second run, commit 574ce48
--------------------------

The run took 131 minutes (3.7 for ``make views``, 127 for ``make signoff``), beside
release_01 for most of its time. The extra DRC rules ran on one core each and set the
length. The verdict line::

  SIGNOFF PASS avignon_aec: 31 passed; not applicable: frozen, levels, faults

The record check found all 23 figures within 2% of ``runs/signoff.csv``, and the
rebuilt check found the committed views equal to the clone's. The own checks
printed::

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

The failing demonstrations of the own checks (``make own-fails``) are not part of
``make signoff``. test-views-fails and own-liberty-fails were run by hand on another
build of the same layout. The others were last run on earlier layouts
(own-clocks-fails on those of cts_01's trials) and were not repeated here.

Setup slack is +0.101 ns at the slow corner and hold slack +0.280 ns there and
+0.054 ns at the fast corner; the shift mode has +27.087 ns and +0.054 ns. The
workload draws 58.8 mW at the typical corner, and the block's own static drop is
0.86 mV (0.072%). Coverage is 97.9% of lines and 97.2% of branches, and the mutants
were caught at 96.7% (29 of 30) and 95.0% (19 of 20); survivors 3 and 110 are the two
that the document Testbench, section Mutants that no test can catch, shows
cannot change an output.

Figures
-------

=================================  ===========  ===========
Figure                             route_05     route_06
=================================  ===========  ===========
setup slack, slow corner (ns)      +0.017       +0.101
hold slack, slow corner (ns)       -            +0.280
hold slack, fast corner (ns)       +0.052       +0.054
cells placed, without fill/decap   -            93,256
cell area (mm2)                    1.337        1.352
wire length (m)                    5.138        5.156
workload power (mW)                58.1         58.8
static IR drop                     0.060%       0.072%
core_clk skew, slow / fast (ps)    258 / -      225 / 116
=================================  ===========  ===========

Repeatability
-------------

The routed DEF of both runs has the SHA-256 checksum
``8c6cee686b67a9d7269081fca94370305dbf8ce6e8cc40fa9918ffe51d129fe6``, the same as
the two clean clones of commit 9f06e79 (whose layout inputs are those of the
release), and the netlists and the views of those clones were equal byte for byte.
The GDS files differ only in the build date of their headers: KLayout's layout
comparison found their geometry identical.

A dash marks a figure that route_05's record does not give. The core_clk skew of
route_05 is that of route_04, which has the same layout.
