Avignon-AEC release 1.0
=======================

Release 1.0 of ``avignon_aec`` is commit 574ce48. Its RTL is the frozen RTL of
commit 86999ea. The layout adds the clock-tree plan, decap cells before
detailed routing and antenna diodes at the inputs to the layout that was signed off
at RTL freeze, and the release adds the hand-off views.

Runs
----

=============  ===============================================================  ==================
Run            What was run                                                     Verdict
=============  ===============================================================  ==================
route_06       ``make views`` and ``make signoff`` on a clean clone of the      SIGNOFF PASS     
               release, with the own checks
release_01     ``signoff run --release`` on the release layout                  SIGNOFF PASS      
cts_01         clock-tree trials that chose the plan and the repair margins     decided the flow
binlat_01      the bin-latency design target                                    not attempted
=============  ===============================================================  ==================

The records of these runs are in ``runs/``. The commit after 574ce48 adds only the
README, this note and the run records, and changes no input of the build.

Views
-----

``make views`` writes every view into ``build/flow/avignon_aec/views``. The abstract
and the Liberty files are also committed in ``views/``, and the ``rebuilt`` check of
sign-off found them equal to those of a fresh build in run route_06. Their SHA-256
checksums, as ``python3 scripts/release_checksums.py 574ce48 views`` reads them from
the release commit:

===================================  ====================================================================
File                                 SHA-256
===================================  ====================================================================
``avignon_aec.lef``                  ``146389682ede510d7139ed8ee66306aa21e77a57d1c7b8182b0bb3a567ab7a07``
``avignon_aec_fast_1p32V_m40C.lib``  ``b140b9a437e5ca1cfdb026b4c06cee880b0dccd8382b5603e7065e19c6ea141b``
``avignon_aec_slow_1p08V_125C.lib``  ``32791f7474e3e70122e69650d15e038d5b2a14bb69c125568dbe38b78aee3fd2``
``avignon_aec_typ_1p20V_25C.lib``    ``2ac983f9e4f4fad560618a7658dba1783272aee2036a8e455ba9042ab8a44a62``
===================================  ====================================================================

An earlier version of this note gave the checksums of the Liberty files of commit
9f06e79, before commit 39e810a scaled their delay arcs by the constraints' derates.
The files of the release commit are the ones above. A build of commit 8494efc from an
empty build folder wrote the same four files and the same routed DEF, byte for byte,
on 2026-12-23.

The GDS, the netlists, the SPEF and the SDC files are build products and are not
committed. The routed DEF of the release has the SHA-256 checksum
``8c6cee686b67a9d7269081fca94370305dbf8ce6e8cc40fa9918ffe51d129fe6`` in every clean build. The GDS carries its
build date in its header, so its checksum changes from build to build while its
geometry stays the same.

Open rows
---------

``signoff/pending`` holds three rows under the project's own keys:

======================  ===========================================================
Row                     Figure and cause
======================  ===========================================================
``cells``               80,195 cells in synthesis against the specification's
                        estimate of about 31,000; the motion units hold state that
                        the function needs
``bin_latency_target``  5 cycles for 62 of 1,333 workload requests against the design
                        target of 4; the bound of 5 holds
``left_2nxn_vector``    5 of 345 PU vectors of the directed case ``left_2nxn`` differ
                        from the model; the RTL is frozen and the fix is not made
======================  ===========================================================

Release 1.1 closes ``left_2nxn_vector`` with a functional ECO on this release's
database (document "Avignon-AEC release 1.1").

Not checked in this release: a scan capture cycle with ``test_mode`` high, dynamic IR
drop, and the chip's own drop to the supply straps.
