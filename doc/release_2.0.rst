Avignon-AEC release 2.0
=======================

Release 2.0 of ``avignon_aec`` is commit 4745042, a drop-in replacement for release
1.1 (commit 1cae620). It gates the clocks of the motion units with 95 new clock gates
(141 in all, serving 92% of the flops), holds every SRAM idle while ``scan_en`` is
high, adds the scan capture mode to sign-off, and carries 68 spare groups. The patch
of functional ECO 1 is part of its RTL and testbench. The level, its ports, pins, pin
order, outline, macro places, halos and power grid are those of 1.1, and its limits
are the locked ones, unchanged. For the chip, the pins keep their shapes, the
antenna areas and the timing arcs change, and the power falls from 58.8 mW to 24.8
mW (document "Avignon-AEC interface", section Integration notes, Release 2.0).

The RTL was frozen at commit b2c5e0e (run place_03). The commits from there to the
release commit keep the pins of 1.1 in the floorplan, commit the views, and change
documents, records and own checks.

Runs
----

=============  ===============================================================  ==================
Run            What was run                                                     Verdict
=============  ===============================================================  ==================
power_01       power split of 1.1 and the goals of 2.0                          goals 27.0 mW,
                                                                                75,000 cells, 90%
synth_03       synthesis of 2.0 against 1.1, by unit                            70,172 cells
place_03       placed timing and the RTL freeze                                 -0.290 ns raw
route_08       first 2.0 layout, whole sign-off                                 pins moved, kept
route_09       clean clone of f128674: ``make views``, ``signoff run            SIGNOFF PASS
               --record``, own checks
release_03     clean clone of the release commit: ``make views``, ``signoff     SIGNOFF PASS, 31 passed
               run --release``
route_10       clean clone of cb18f8e: ``make views``, ``make signoff``         not finished when this landed
rebuild_01     ``make release-build RELEASE=1.1``                               5 of 5 checksums
                                                                                equal
=============  ===============================================================  ==================

The records of these runs are in ``runs/``. Run route_10 had passed every check that
it had reached, through the IR drop, when this note was committed, and its verdict is
not recorded. Commit cb18f8e, on which route_10 ran,
differs from the release commit by two Makefile rules of the own checks and the
report of the clock check, and changes no input of the layout.

Views
-----

``make views`` writes every view of release 2.0 into ``build/flow/avignon_aec/views``.
The abstract and the Liberty files are also committed in ``views/``, and the
``rebuilt`` check of sign-off found them equal to those of a fresh build in run
route_09. Their SHA-256 checksums, as ``python3 scripts/release_checksums.py 4745042
views`` reads them from the release commit:

===================================  ====================================================================
File                                 SHA-256
===================================  ====================================================================
``avignon_aec.lef``                  ``627e072f38aebfb345e939cad28d9874037f4b0f898e44bf586be66edacfd69b``
``avignon_aec_fast_1p32V_m40C.lib``  ``d3276eca1a7bda98841de99b366954e852bfbf6110f499a55e0e7550da952e4f``
``avignon_aec_slow_1p08V_125C.lib``  ``4e6f0000d2e4e9d65eb930ea2005fb89332acd2228fce81f86c7f4839633da40``
``avignon_aec_typ_1p20V_25C.lib``    ``804844ee4cf349a51ffe26f2651659915e2bcf2e6b285b108fdc2f6741762aba``
===================================  ====================================================================

The GDS, the netlists, the SPEF and the SDC files are build products and are not
committed. The routed DEF of the release has the SHA-256 checksum
``12dd1e5cfddb4ce735ae1d5c40393f5642e4d77b30022b000691a9fafaf4e3a3`` in the
development build and in the clones of route_09 and release_03. The views of
release 1.1 stay in ``views/eco1/`` of commit 1cae620, and those of 1.0 in ``views/``
of commit 574ce48.

Open rows
---------

``signoff/pending`` holds three rows under the project's own keys:

======================  ===========================================================
Row                     Figure and cause
======================  ===========================================================
``clock_skew``          core_clk skew of 0.311 ns at the slow corner against the
                        target of 0.250 ns; the gated subtrees below leaves arrive
                        latest
``cells``               70,162 cells in synthesis (80,162 in 1.1) against the
                        specification's estimate of about 31,000
``bin_latency_target``  5 cycles for 62 of 1,333 workload requests against the design
                        target of 4; the bound of 5 holds
======================  ===========================================================

Not checked in this release: dynamic IR drop, the chip's own drop to the supply
straps, the kit's density rules, a launch-on-shift capture, and the cause of the
changes of the Liberty arcs beyond the reset arcs. ``make own-fails`` ran on the layout of
route_09 (the release DEF) with the own-check targets of cb18f8e, and every own check
failed on its bad input, as it must.
