Avignon-AEC release 2.2
=======================

Release 2.2 of ``avignon_aec`` is commit 327bdc5, the layout of release 2.1 (commit
f3c8daa) with its timing and parasitic views written from sign-off's extraction. The
views of 2.1 came from the flow's own extraction, which reads the wires' resistance
two to three times lower than sign-off's (run clock_01), so they reached the
registers' clock pins earlier than the block's sign-off does and stated up to 79 ps
less hold at the inputs (run views_01). The layout is unchanged: the same routed DEF
and GDS, abstract, pins, outline, macro places, grid, clock tree and spare groups, and
the block's sign-off figures are those of 2.1. The RTL stays frozen at b2c5e0e. For
the chip, only the Liberty and SPEF views change (document "Avignon-AEC interface",
section Integration notes, Release 2.2).

What changed
------------

* ``make views`` runs the sign-off command with its parasitics alone (``signoff run
  signoff/avignon_aec.toml --only parasitics``) and takes its SPEF at each corner as
  the SPEF view; each Liberty view is written from that file, in a session with that
  corner alone, as before.
* The own Liberty check compares each input under the condition at which the
  timing-model writer characterizes it, every other input at the largest slew of its
  table, and bounds the view's optimism against the block at slew 0 as well (run
  liberty_01). The row ``liberty_view_setup`` of 2.1 is closed.
* The ECO stage reads the same sign-off extraction of the frozen level.

Runs
----

=============  ===============================================================  ====================
Run            What was run                                                     Verdict
=============  ===============================================================  ====================
liberty_01     the own Liberty check of 2.1, its cause and its correction       pass at three
                                                                                corners
views_01       sign-off's extraction of the 2.1 layout, the views written from  views of 2.2
               it and compared with those of 2.1
route_12       clean clone of 076c8a8 (2.1 views, corrected check): ``make      SIGNOFF PASS, 31
               signoff``                                                        passed; every own
                                                                                check passes
route_13       clean clone of the release commit: ``make signoff                SIGNOFF PASS, 31
               SIGNOFF_ARGS=--release``, which runs ``make views``, ``signoff   passed; every own
               run --release`` and every own check                              check passes
rebuild_03     ``make release-build RELEASE=2.2``                               5 of 5 checksums
                                                                                equal
CI             ``.ci/run`` on a clean clone of 327bdc5, empty home              11 passed, 0 failed,
                                                                                10 minutes
=============  ===============================================================  ====================

The records of these runs are in ``runs/``.

Views
-----

``make views`` writes every view of release 2.2 into ``build/flow/avignon_aec/views``.
The abstract and the Liberty files are also committed in ``views/``, and the
``rebuilt`` check of sign-off found them equal to those of a fresh build in run
route_13. Their SHA-256 checksums, as ``python3 scripts/release_checksums.py 327bdc5
views`` reads them from the release commit:

===================================  ====================================================================
File                                 SHA-256
===================================  ====================================================================
``avignon_aec.lef``                  ``481794d68c2d155b1deb0ac9ddf80df11738c82329a7d51ca182c05f70d0cd83``
``avignon_aec_fast_1p32V_m40C.lib``  ``c91f5393c6ef58cd505c0f4f40ee3bd34cb54101d9424906acacecca224be813``
``avignon_aec_slow_1p08V_125C.lib``  ``df586141687ed8a3d6069cb75547c68e2523928567bfa2723c538d71165358fc``
``avignon_aec_typ_1p20V_25C.lib``    ``95dbbb89601c839aa48c9bc156f578bb112b1da76bee881e375f7fbec2995078``
===================================  ====================================================================

The abstract is that of 2.1, byte for byte. The GDS, the netlists, the SPEF and the
SDC files are build products and are not committed. The routed DEF of the release,
that of 2.1, has the SHA-256 checksum
``3a27cd623a7f96086e8f1e64631d83cfa28299cb4c49dd22110e0f65878b31b2`` in the
development build and in the clones of route_12 and route_13. The views of 2.1
stay in ``views/`` of commit f3c8daa, those of 2.0 in ``views/`` of commit 775ad54,
those of 1.1 in ``views/eco1/`` of commit 1cae620, and those of 1.0 in ``views/`` of
commit 574ce48.

Figures
-------

The block's figures are those of 2.1 (route_11 and route_13): setup +0.370 ns at the
slow corner, hold +0.081 ns at the fast corner, shift and capture setup +27.001 ns,
hold +0.083 ns, workload power 25.08 mW at the typical corner, IR drop 1.12 mV, clock
skew 0.214 ns (slow) and 0.097 ns (fast).

The own Liberty check of the views of 2.2 (route_13): largest difference under the
view's condition -6.2 ps (slow), -2.1 ps (typical) and -1.5 ps (fast), all at the
clock-to-output setup of ``binrsp_valid``; the other inputs' slews add up to 11.2 ps (slow),
9.6 ps (typical) and 6.1 ps (fast) of pessimism at ``s_axi_araddr[11]``.

Open rows
---------

``signoff/pending`` holds two rows under the project's own keys:

======================  ===========================================================
Row                     Figure and cause
======================  ===========================================================
``cells``               70,162 cells in synthesis (80,162 in 1.1) against the
                        specification's estimate of about 31,000
``bin_latency_target``  5 cycles for 62 of 1,333 workload requests against the design
                        target of 4; the bound of 5 holds
======================  ===========================================================

Not checked in this release: dynamic IR drop, the chip's own drop to the supply
straps, the kit's density rules and a launch-on-shift capture. The largest difference
left in the Liberty check, -6.2 ps at the clock-to-output setup of ``binrsp_valid``
(slow), has no traced cause. The views' SDC files take their reference registers
from the new SPEF and were not compared with those of 2.1.
