Avignon-AEC release 2.1
=======================

Release 2.1 of ``avignon_aec`` is commit f3c8daa, a drop-in replacement for release
2.0 (commit 4745042) with its clock tree built again. The flow now estimates wires as
sign-off extracts them, from the kit's extraction rules with the technology LEF's cut
resistances, and the tree keeps at most 320 um of clock wire between two of its cells.
The core clock then spreads over 0.214 ns at the slow corner and 0.097 ns at the fast
one (2.0: 0.311 and 0.124 ns), within the clock-tree targets of 0.250 and 0.150 ns, and
the two trees lie 0.075 and 0.032 ns apart (run clock_01). The RTL stays frozen at
b2c5e0e; the function, ports, pins, pin order, outline, macro places, power grid, the
locked limits and the skew targets are those of 2.0. For the chip, the pins keep their
shapes, the antenna areas and the timing arcs change with the tree, and the workload
power is 25.1 mW (document "Avignon-AEC interface", section Integration notes, Release
2.1).

Runs
----

=============  ===============================================================  ==================
Run            What was run                                                     Verdict
=============  ===============================================================  ==================
route_10       clean clone of cb18f8e (2.0): ``make views``, ``make signoff``   stopped after
                                                                                gatesim, no verdict
clock_01       the clock paths of 2.0 stage by stage; ten trees judged on       2.1's tree chosen
               sign-off's extraction
ir_01          the IR reports of route_08 and route_09                          a local rise, no
                                                                                grid fault
release_04     clean clone of the release commit: ``make views``, ``signoff     SIGNOFF PASS, 31 passed
               run --release``
route_11       clean clone of f3c8daa: ``make signoff SIGNOFF_ARGS=--record``,  SIGNOFF PASS, 30
               with every own check                                             passed; own Liberty
                                                                                check misses
grid_01        fast-corner power, peak estimate and grid model of 2.1           478 mW peak
capture_01     the worst register paths of the capture mode                     +31.675 ns setup,
                                                                                +0.083 ns hold
rebuild_02     ``make release-build RELEASE=2.1``                               5 of 5 checksums
                                                                                equal
CI             ``.ci/run`` on a clean clone of f3c8daa, empty home              11 passed, 0 failed
=============  ===============================================================  ==================

The records of these runs are in ``runs/``.

Views
-----

``make views`` writes every view of release 2.1 into ``build/flow/avignon_aec/views``.
The abstract and the Liberty files are also committed in ``views/``, and the
``rebuilt`` check of sign-off found them equal to those of a fresh build in run
release_04. Their SHA-256 checksums, as ``python3 scripts/release_checksums.py f3c8daa
views`` reads them from the release commit:

===================================  ====================================================================
File                                 SHA-256
===================================  ====================================================================
``avignon_aec.lef``                  ``481794d68c2d155b1deb0ac9ddf80df11738c82329a7d51ca182c05f70d0cd83``
``avignon_aec_fast_1p32V_m40C.lib``  ``cc8388f7840cf72662026a9c90ede98fdec86be30e6890028893d3df2735bb62``
``avignon_aec_slow_1p08V_125C.lib``  ``bd3fd7411605b4a7b7b4e1b623dc39002c46b1435c84208f93792622fbe049cd``
``avignon_aec_typ_1p20V_25C.lib``    ``df87895ce456ef7852e1dcbd10c28476b85738c6828cbdf332f584f43d3053ee``
===================================  ====================================================================

The GDS, the netlists, the SPEF and the SDC files are build products and are not
committed. The routed DEF of the release has the SHA-256 checksum
``3a27cd623a7f96086e8f1e64631d83cfa28299cb4c49dd22110e0f65878b31b2`` in the
development build and in the clones of release_04 and route_11. The views of release
2.0 stay in ``views/`` of commit 775ad54 (the same files as at 4745042), those of 1.1 in
``views/eco1/`` of commit 1cae620, and those of 1.0 in ``views/`` of commit 574ce48.

Open rows
---------

At the release commit ``signoff/pending`` held three rows under the project's own
keys:

======================  ===========================================================
Row                     Figure and cause
======================  ===========================================================
``cells``               70,162 cells in synthesis (80,162 in 1.1) against the
                        specification's estimate of about 31,000
``bin_latency_target``  5 cycles for 62 of 1,333 workload requests against the design
                        target of 4; the bound of 5 holds
``liberty_view_setup``  the own Liberty check: the input setup of
                        ``s_axi_araddr[11]`` reads 11.5 ps (slow) and 10.1 ps
                        (typical) tighter in the view than in the block, against
                        a bound of 10.0 ps (run route_11)
======================  ===========================================================

The third row is closed after the release without a change of the views: the
timing-model writer characterizes each input with the other inputs at their largest
slews, and the corrected check compares the view with the block under that
condition, where the largest difference is -6.2 ps (run liberty_01; Implementation,
Liberty check). The views of 2.1 are unchanged; their inputs carry that condition's
pessimism, up to 11.5 ps at the slow corner.

Not checked in this release: dynamic IR drop, the chip's own drop to the supply
straps, the kit's density rules and a launch-on-shift capture. The Liberty arcs'
changes were compared in total and not arc by arc against the new insertion delays.
The flow's own extraction, from which the SPEF and Liberty views are written, reads
the wires' resistance two to three times lower than sign-off's extraction (run
clock_01). The own Liberty check compares the arcs with flat timing on that same
SPEF, so the arcs were not checked against sign-off's extraction. Release 2.2
replaces the views of 2.1 with views from sign-off's extraction of the same layout:
against those, the views of 2.1 state up to 79 ps less hold at the inputs (run
views_01; document "Avignon-AEC release 2.2").
