Avignon-AEC release 2.4
=======================

Release 2.4 of ``avignon_aec`` is commit 340fbcd, release 2.3 (commit 8ca824f)
with two changes of function made in metal alone. An aborted slice now ends only at
a CTU or CU boundary, so a CU command is always followed by all of its PU commands
(document "Avignon-AEC interface", Command port, section Where an aborted slice
ends), and ``ID`` carries the revision in bits 7:0, so that software can tell 2.2,
2.3 and 2.4 apart (Register map). Fifteen spare gates and one spare flop that release
2.0 placed are joined on Metal1 to Metal5 and Via1 to Via4. Every cell, the metal
fill, the pins, outline, supply grid and clock tree are those of 2.3, and the RTL of
the frozen level stays at b2c5e0e. The changes to it are the patches
``eco/rtl.patch`` of 2.3 and ``eco/2.4/rtl.patch``, which make applies to a copy in
that order.

What changed
------------

* The motion predictor no longer drops the record in hand on the parser's abort. It
  finishes the two CTU commands until part 1 is taken, a CU whose collocated words
  are loaded up to its last PU command, and the END command, and then drops the
  slice's other records (run eco_04). A CU still waiting for collocated words is
  dropped, so an abort never waits on that port.
* ``ID`` reads ``0x41454333``. Releases 1.0 to 2.3 read ``0x41454331``, so 2.2 and 2.3
  cannot be told apart by ``ID``.
* Thirty-eight nets are routed again, and no other net changes (run eco_04).
* The masks that change are Metal1, Metal2, Metal3, Metal4, Metal5, Via1, Via2, Via3
  and Via4, against 2.3 and against 2.2. Every base layer, TopVia1, TopMetal1,
  TopVia2 and TopMetal2 are those of both (``make eco24-masks``).
* The abstract is that of 2.2 and 2.3, byte for byte. In the Liberty views the
  minimum period of ``clk`` grows by 193 ps at the slow corner (8.06 to 8.26 ns), the
  setup of ``axi_rst_n`` by up to 345 ps and that of ``s_axi_araddr`` by up to 263 ps,
  and the rising hold of ``s_axi_araddr`` by up to 91 ps. Avignon-AEC interface,
  Integration notes, Release 2.4, lists every arc that moves by more than 16 ps.
* The testbench patch ``eco/2.4/tb.patch`` checks every aborted slice against the end
  places that the reference model gives and adds the end sweeps, random aborts over
  the workload and the cases of R23, R24 and R28 to the default runs (run abort_02).

Runs
----

=============  ===============================================================  ====================
Run            What was run                                                     Verdict
=============  ===============================================================  ====================
eco_04         the cause of the fault, the plan of the spare cells and three    layout of 2.4, 38
               runs of the metal-only stage                                     nets rerouted
abort_02       the patched testbench of 2.4 on the RTL of 2.3 and of 2.4        fail on 2.3, pass on
                                                                                2.4, workload equal
route_17       ``signoff run signoff/avignon_aec_2.4.toml --record`` with       21 figures recorded;
               ``--only`` on the checks that give the main figures              lock failed, fixed
route_18       clean clone of the release commit: ``make signoff`` with three   status 2, out of
               sign-off runs side by side, and a ``--release`` run of 2.4 in    memory; 2.3 SIGNOFF
               the development checkout                                         PASS
release_05     ``make signoff-eco24 ECO24_SIGNOFF_ARGS=--release`` in the       SIGNOFF PASS, 31
               clone of route_18: sign-off of 2.4 with the release bars, then   passed; every own
               every own and ECO check of the level                             and ECO check passes
CI             ``.ci/run`` on a clean clone of 8ba66ce, empty home: the flow    11 passed, 0 failed;
               and the RTL checks of the frozen level, with the RTL of 2.2      no check of 2.4's
               and the locked testbench                                         RTL
=============  ===============================================================  ====================

The records of these runs are in ``runs/``.

Views
-----

``make eco24-views`` writes every view of release 2.4 into ``build/eco24/views``: the
GDS, the abstract, Liberty and SPEF at three corners from sign-off's extraction, the
netlists and the SDC of the functional, shift and capture modes. The abstract and the
Liberty files are also committed in ``views/2.4/``, and the ``rebuilt`` check of
sign-off finds them equal to those of a fresh build. Their SHA-256 checksums, as
``python3 scripts/release_checksums.py 340fbcd views/2.4`` reads them from the
release commit:

===================================  ====================================================================
File                                 SHA-256
===================================  ====================================================================
``avignon_aec.lef``                  ``481794d68c2d155b1deb0ac9ddf80df11738c82329a7d51ca182c05f70d0cd83``
``avignon_aec_fast_1p32V_m40C.lib``  ``9d61e80fa8f1a95d8a045731832369448f2c1a3412a8938004c9dd8168f47e10``
``avignon_aec_slow_1p08V_125C.lib``  ``3bc1562669b1cdb90d950a1e851f340eaf89482c71e8c03b507a19a25383940a``
``avignon_aec_typ_1p20V_25C.lib``    ``e897a4d8663267dc1632e316280252bff89cb74843df54b273e96c335856ad2a``
===================================  ====================================================================

The routed DEF of the release has the SHA-256 checksum
``2148b59fc8a0e1202bcff81acfd549160bf573f90b4edf430739d1e789a7e09e`` in the
development build and in the clean clone of route_18, where the views that ``make
eco24-views`` rebuilt equal the committed ones byte for byte. The views of 2.3 are in ``views/2.3/``, those of 2.2 in
``views/`` of this commit and of 327bdc5, those of 2.1 in ``views/`` of commit
f3c8daa, those of 2.0 in ``views/`` of commit 775ad54, those of 1.1 in
``views/eco1/`` of commit 1cae620, and those of 1.0 in ``views/`` of commit 574ce48.

Figures
-------

The figures of 2.4 from release_05, with those of 2.3 where they moved: setup +0.180 ns
at the slow corner (2.3: +0.370 ns), hold +0.081 ns at the fast corner, shift and
capture setup +26.978 ns (2.3: +27.000 ns) and hold +0.083 ns, workload power 24.70
mW (2.3: 25.08 mW, see route_17 for the cause), IR drop 1.11 mV (2.3: 1.12 mV), clock
skew 0.214 ns (slow) and 0.097 ns (fast), the two trees 0.075 ns apart at the slow
corner (own clock balance of run eco_04), wire length 5,019,874 um (2.3: 5,016,245 um), 69,728 cells in the synthesis
of the patched RTL (2.3: 70,187). No cell was added, removed, resized or moved, and
38 nets were rerouted, as planned. The worst path through the joined spares has
+0.177 ns of setup at the slow corner, from ``in_record[148]`` through
``record_take``, ``spare_37_oai21`` and ``_23239_`` into ``status_col_mismatch``, and
the same path has +1.688 ns of hold at the fast corner (run eco_04). The worst hold
through any joined gate is +0.200 ns, the waiting flop's own loop. The own Liberty check of the views of 2.4:
largest difference -6.2 ps (slow), -2.1 ps (typical) and -1.5 ps (fast), as in 2.3.
The inputs' setup arcs carry up to 13.7 ps of pessimism from the characterization
condition (2.3: 11.2 ps), at ``s_axi_araddr[8]``.

Spare cells
-----------

Release 2.4 uses ``spare_26_oai21``, ``spare_27_nand2``, ``spare_27_inv1``,
``spare_27_oai21``, ``spare_36_aoi21``, ``spare_36_mux2``, ``spare_36_nor2``,
``spare_36_oai21`` and every cell of group 37 but its buffer, its flop included. With
the three gates of 2.3, 526 of the 544 spare gates and 67 of the 68 spare flops are
left (Avignon-AEC interface, Integration notes, Spare cells).

Open rows
---------

``signoff/pending`` holds the two rows of 2.3, ``cells`` and ``bin_latency_target``.
Closed in this release: R28, the CU cut by an abort, and R21, the revision in ``ID``.
Still open from the design review: BUSY of an aborted slice waits for a stalled
command sink, and no case sees it (R33); the pairing of a revoked CU's residual with
the prefix of an aborted slice is not checked (R30); an abort that meets a truncation
(R34) and the first grant after an abort's revoke (R35) are not tested. The waiting
flop is in no scan chain, so a scan test does not reach it. Not checked in this
release: dynamic IR drop, the kit's density rules and a launch-on-shift capture. No
plain ``make signoff`` has ended with status 0 on this release: in route_18 three
sign-off runs side by side ran out of the machine's memory, and the target now runs
at most two at once (commit 2ff8fa9), which takes about three and a half hours.
The kit's extra DRC rules, which the sign-off command leaves out at release, have
therefore not run on the 2.4 layout (run release_05).
