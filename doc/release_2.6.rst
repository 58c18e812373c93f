Avignon-AEC release 2.6
=======================

Release 2.6 of ``avignon_aec`` is commit 13e44b3, a new layout of the RTL that mends two faults of
release 2.5 at the ports (run fix_02). It is a whole run of the flow with the
settings, outline, macro places, pins and supply grid of 2.2, so every cell and wire
is placed and routed anew, and ``ID`` reads ``0x41454335``.

What changed
------------

* A slice takes only the collocated words of its own picture, also after two or more
  truncated or aborted slices in a row. The block counts the parity runs between the
  head of the collocated stream and the latest slice, discards the words of earlier
  runs as they arrive, and drops a CTU held ahead when a slice opens a new run. The
  source must send every word of every P, F or B slice that the core starts, and
  after a truncated or aborted slice the next picture takes the other parity. While
  three runs are behind, the core waits with GO (document "Avignon-AEC interface",
  Collocated port, Tag rule and realignment).
* Every bin request of a slice in the block answers within the bin latency bound of
  5, also after an LPS whose normalization reads a long run of zero bits and in the
  valueS bound state. The decoder decides bins during the normalization once their
  values cannot change, the stream buffer and the aligner tell it whether the slice
  holds the bits that the normalization can read, and bypass pairs take one cycle in
  the bound state (Latency of a request). The row ``bin_latency_bound`` leaves
  ``signoff/pending``.
* The project's testbench holds six new cases: two aborted slices in a row followed
  by a slice of the first one's parity, three cases of zero runs up to the valueS
  bound with every request held to the bound, and slices truncated inside such a run.
  Each of the first five fails on the RTL of 2.5.
* The engine unit bench builds again, holds every slot of a slice in the block to one
  cycle, and runs in CI.
* The own Liberty check times the reset inputs' paths to the registers with the
  capture latency, as the views carry them (run route_22).

Runs
----

=============  ===============================================================  ====================
Run            What was run                                                     Verdict
=============  ===============================================================  ====================
fix_02         the new tests on the RTL of 2.5 and of 2.6, the engine unit      fail on 2.5, pass on
               test, and sign-off's RTL checks on the mended RTL                2.6
route_22       ``make gds``, ``make views``, the own checks, and ``signoff      21 figures recorded;
               run --record`` with ``--only`` on the checks that give the       own checks pass
               main figures
route_23       clean clone of the release commit: plain ``make signoff``        SIGNOFF PASS, 31
               with every own check                                             passed; own checks
                                                                                pass; status 0
CI             ``.ci/run`` on a clean clone of 13e44b3, empty home              12 passed, 0 failed
=============  ===============================================================  ====================

The records of these runs are in ``runs/``.

Views
-----

``make views`` writes every view of release 2.6 into ``build/flow/avignon_aec/views``:
the GDS, the abstract, Liberty and SPEF at three corners from sign-off's extraction,
the netlists and the SDC of the functional, shift and capture modes. The abstract and
the Liberty files are also committed in ``views/``, and the ``rebuilt`` check of
sign-off finds them equal to those of a fresh build. Their SHA-256 checksums, as
``python3 scripts/release_checksums.py 13e44b3 views`` reads them from the release
commit:

===================================  ====================================================================
File                                 SHA-256
===================================  ====================================================================
``avignon_aec.lef``                  ``a4c38b2fb0c7e424adcae7699a00126bbd32ecdbb0e2627d1c9989f63134d9e6``
``avignon_aec_fast_1p32V_m40C.lib``  ``d81b6dc875b7e2b20ffbcdd26ddac2640b292da1338e07e405aba415f9a3a6b2``
``avignon_aec_slow_1p08V_125C.lib``  ``a04b043ea37c92b3e076e977c962144ab0eafc474b4b461f7439c8908328039d``
``avignon_aec_typ_1p20V_25C.lib``    ``1a44e97e1fb819998fa4863910e0271aaf7a051efcdfd126db98b2421ff5e447``
===================================  ====================================================================

The routed DEF of the release has the SHA-256 checksum
``d8dcf8d3677f6b6a1a689dd2c83ea3d5908d7cc66b378157255e7b8c7e3f8fcc`` in the development build and in the clean clone of route_23.
The pins, their shapes and the obstructions of the abstract are those of 2.5, and the
shapes or antenna areas of 380 pins differ. Avignon-AEC interface, Integration notes,
Release 2.6, says how the timing views move. The views of 2.5 are in ``views/`` of
its release commit c3dfc0b.

Figures
-------

The figures of 2.6 from route_22, with those of 2.5 where they moved: setup +0.211 ns
at the slow corner (2.5: +0.261 ns), hold +0.073 ns at the fast corner (+0.088 ns),
hold +0.307 ns at the slow corner (+0.288 ns), shift and capture setup +26.116 ns
(+26.589 ns) and hold +0.073 ns (+0.089 ns), workload power 25.03 mW (24.78 mW),
IR drop 1.07 mV (0.71 mV), wire length 5,027,300 um (4,928,900 um), 72,071
cells in synthesis (70,102), clock skew 0.188 ns slow and 0.105 ns fast (0.145 and
0.068 ns), the two trees 0.056 and 0.011 ns apart (0.106 and 0.047 ns), bin rate
1.053 and bin latency 4 at the workload. The own Liberty check: largest difference
-7.0 ps (slow), -2.0 ps (typical) and -1.3 ps (fast).

Open rows
---------

``signoff/pending`` holds the project's row ``cells``. The README lists what stays
open or unchecked.
