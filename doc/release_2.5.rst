Avignon-AEC release 2.5
=======================

Release 2.5 of ``avignon_aec`` is commit c3dfc0b, a new layout of the RTL that mends
seven faults of release 2.4 at the ports (run fix_01). It is a whole run of the flow
with the settings, outline, macro places, pins and supply grid of 2.2, so every cell
and wire is placed and routed anew. ``rtl/`` holds the RTL that ships, the changes of
2.3 and 2.4 included, and ``ID`` reads ``0x41454334``.

What changed
------------

* An MVD component of +16384 decodes as +16384. Its magnitude was formed in 13 bits
  and wrapped to 0.
* A reference distance of 0 is used as 1 also where it is the target of a scaling
  (neighbour scaling, the second vector of a dual-hypothesis PU, B temporal skip and
  direct), as the register map states.
* The block drops the collocated CTU in use when the core takes GO, so a slice never
  uses words that an earlier slice used under an equal tag. After a truncated or
  aborted slice the next picture takes the other parity, or the core is reset
  (document "Avignon-AEC interface", Collocated port, Tag rule and realignment).
* An aborted slice's prefix holds every CU whose grant ended with a RELEASE before the
  abort, so reconstruction can place its residual. A released temporal CU waits for its
  CTU's collocated words (Command port, Where an aborted slice ends).
* A bypass pair of two LPS bins normalizes in its own cycle, bubble slots normalize
  between requests, and a bypass slot decides its bins during a long zero run. Every
  bin request of the testbench answers within 4 cycles, the design target. The bound
  of 5 is still missed after normalizations of more than about 110 bits between two
  requests (row ``bin_latency_bound``).
* SLICE_DONE and COL_MISMATCH of an END command or a CTU at the last edge before a
  core reset reach ``STATUS``.
* The interface and specification state eleven timing and reset rules that they left
  open or misstated.
* The project's testbench (``tb/avignon_aec_tb.patch`` on the locked testbench) holds a
  test of each fault, seen to fail on the RTL of 2.4, and checks the bin latency bound
  and the released grants in every run.
* The metal-only ECO stages of 2.3 and 2.4 leave the build and CI. They run at commit
  340fbcd.

Runs
----

=============  ===============================================================  ====================
Run            What was run                                                     Verdict
=============  ===============================================================  ====================
fix_01         the new tests on the RTL of 2.4 and of 2.5, and sign-off's RTL   fail on 2.4, pass on
               checks on the repaired RTL                                       2.5
route_19       three layouts from the RTL of 2.4 and of the mends               timing met; one net
                                                                                open once
route_20       ``make views``, the own checks, and ``signoff run --record``     21 figures recorded
               with ``--only`` on the checks that give the main figures
route_21       clean clone of the release commit: plain ``make signoff``        SIGNOFF PASS, 31
               with every own check                                             passed; own checks
                                                                                pass; status 0
CI             ``.ci/run`` on a clean clone of 24a7c16, empty home: the RTL     11 passed, 0 failed
               checks on the RTL of 2.5 with its testbench, and the flow
=============  ===============================================================  ====================

The records of these runs are in ``runs/``.

Views
-----

``make views`` writes every view of release 2.5 into ``build/flow/avignon_aec/views``:
the GDS, the abstract, Liberty and SPEF at three corners from sign-off's extraction,
the netlists and the SDC of the functional, shift and capture modes. The abstract and
the Liberty files are also committed in ``views/``, and the ``rebuilt`` check of
sign-off finds them equal to those of a fresh build. Their SHA-256 checksums, as
``python3 scripts/release_checksums.py c3dfc0b views`` reads them from the release
commit:

===================================  ====================================================================
File                                 SHA-256
===================================  ====================================================================
``avignon_aec.lef``                  ``3cacca39c0758652572ac61738140e213cb038380d07472eb4b04c0685c0f2de``
``avignon_aec_fast_1p32V_m40C.lib``  ``a82723a832be04ac3a3f852cfc70ae197ba1e0d067f30ddee8051c7d54cda1aa``
``avignon_aec_slow_1p08V_125C.lib``  ``785d4b68107e12fca35c634e3d84fdfe468b7520fcaae48cf98efd3b7aee13ea``
``avignon_aec_typ_1p20V_25C.lib``    ``111f7a5036c72db1d236c64de1f1cd3d8e0a599251d3ab1a621296a1b3759c6d``
===================================  ====================================================================

The routed DEF of the release has the SHA-256 checksum
``bcd91c559a963171935e1f87ebea659e9f4ddab06ed87209201fa96bdb003c37`` in the development build and in the clean clone of route_21.
The pins, their shapes and the obstructions of the abstract are those of 2.4, and the
antenna areas of 382 pins differ. Avignon-AEC interface, Integration notes, Release
2.5, says how the timing views move. The views of 2.4 and 2.3 are in ``views/2.4/``
and ``views/2.3/``.

Figures
-------

The figures of 2.5 from route_20, with those of 2.4 where they moved: setup +0.261 ns
at the slow corner (2.4: +0.180 ns), hold +0.088 ns at the fast corner (+0.081 ns)
and +0.288 ns at the slow one, shift and capture setup +26.589 ns (+26.978 ns) and
hold +0.089 ns, workload power 24.78 mW (24.70 mW), IR drop 0.71 mV (1.11 mV), wire
length 4,928,900 um (5,019,874 um), 70,102 cells in synthesis (69,728), clock skew
0.145 ns slow and 0.068 ns fast (0.214 and 0.097 ns), the two trees 0.106 and 0.047 ns
apart (0.075 and 0.032 ns), bin rate 1.053 (1.047) and bin latency 4 (5) at the
workload. The own Liberty check: largest difference -5.9 ps (slow), -1.9 ps (typical)
and +1.5 ps (fast).

Open rows
---------

``signoff/pending`` holds the project's rows ``cells`` and ``bin_latency_bound``.
The row ``bin_latency_target`` is closed, since every workload request now takes 4
cycles. The README lists what stays open or unchecked.
