Avignon-AEC release 1.1
=======================

Release 1.1 of ``avignon_aec`` is commit 1cae620. It is release 1.0 (commit 574ce48)
with functional ECO 1, which makes the motion line store's loads wait for the entered
CTU (document "Testbench", section Known misses). The frozen RTL, testbench, flow
scripts and sign-off configuration of 1.0 are unchanged. The ECO's RTL and testbench
changes stand in ``eco/``, and the ECO is a scripted stage on the routed 1.0 database
(document "Implementation", section Functional ECO). It adds 221 cells, removes 127,
sizes 8 in place and moves none, and routes 480 nets again. For the chip, the pins,
abstract and straps are those of 1.0 and only timing changes (document
"Avignon-AEC interface", section Integration notes, Release 1.1).

Runs
----

=============  ===============================================================  ==================
Run            What was run                                                     Verdict
=============  ===============================================================  ==================
eco_01         the patch, the plan of its targets and the first ECO layouts     decided the stage
eco_02         the ECO level built on a clean clone of 738df42 and signed off   SIGNOFF PASS
               with ``--record``, with its own checks and cases
release_02     ``signoff run --release`` on the ECO level, clean clone of the   SIGNOFF PASS      
               release commit
route_07       ``make views`` and ``make signoff`` of both levels on a clean    SIGNOFF PASS, both
               clone of the release commit
=============  ===============================================================  ==================

The records of these runs are in ``runs/``. The commits between 738df42 and the
release commit add the picture target, define the ECO's folders earlier in the
Makefile, and record the ECO's figures; none changes an input of the layout, whose
DEF is the same in every build. The commits after the release commit change the CI
target of the ECO, the documents and the run records.

Views
-----

``make eco-views`` writes every view of release 1.1 into ``build/eco/views``. The
abstract and the Liberty files are also committed in ``views/eco1/``, and the
``rebuilt`` check of the ECO's sign-off found them equal to those of a fresh build in
run eco_02. Their SHA-256 checksums, as ``python3 scripts/release_checksums.py 1cae620
views/eco1`` reads them from the release commit:

===================================  ====================================================================
File                                 SHA-256
===================================  ====================================================================
``avignon_aec.lef``                  ``146389682ede510d7139ed8ee66306aa21e77a57d1c7b8182b0bb3a567ab7a07``
``avignon_aec_fast_1p32V_m40C.lib``  ``e43362e89cd3660beb41f768a7776db21915361a6fafdfe1043dd8b51cffe912``
``avignon_aec_slow_1p08V_125C.lib``  ``7dd19bff9ae7dc0278a4c08f181f697cf05537f1b46a749922b1587eeb64a614``
``avignon_aec_typ_1p20V_25C.lib``    ``c25eef9da16fe61fb503cb0bb3e02908bd344cf269ee29896799f3cbb90e1b64``
===================================  ====================================================================

The abstract is the same file as that of release 1.0. The GDS, the netlists, the SPEF
and the SDC files are build products and are not committed. The routed DEF of the ECO
has the SHA-256 checksum
``320256dfd6d7dfcddd93c27071eb654ec908ba11c354043f82b2c6db7567df0b`` in the two builds
that were compared (the development build and the clone of run eco_02).

Open rows
---------

``signoff/pending`` holds three rows under the project's own keys:

======================  ===========================================================
Row                     Figure and cause
======================  ===========================================================
``cells``               80,195 cells in synthesis of 1.0 (80,162 in the patched
                        copy) against the specification's estimate of about 31,000
``bin_latency_target``  5 cycles for 62 of 1,333 workload requests against the design
                        target of 4; the bound of 5 holds
``left_2nxn_vector``    a row of release 1.0 alone, closed at 1.1: 0 of 345 PU vectors
                        of ``left_2nxn`` differ on the patched RTL
======================  ===========================================================

Not checked in this release: a scan capture cycle with ``test_mode`` high, dynamic IR
drop, the chip's own drop to the supply straps, the kit's density rules, and the cause
of the small changes of the Liberty arcs that the ECO does not touch. The failing
demonstrations of the own checks were not repeated on the ECO layout, and the
floorplan and scan check reads the first placement of 1.0, which the ECO keeps.
