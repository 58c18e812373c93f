Avignon-AEC release 2.3
=======================

Release 2.3 of ``avignon_aec`` is commit 8ca824f, release 2.2 (commit 327bdc5) with
one change of function made in metal alone: a write of 1 to ABORT also withdraws a GO
that the core has not taken (document "Avignon-AEC interface", section Slice control).
Three spare gates that release 2.0 placed are joined on Metal1 to Metal5 and Via1 to
Via4. Every cell, the metal fill, the pins, outline, supply grid and clock tree are
those of 2.2, and the RTL of the frozen level stays at b2c5e0e; the change to it is
the patch ``eco/rtl.patch``, which make applies to a copy.

What changed
------------

* The GO flop's next state passes ``spare_28_mux2``, which clears it on an ABORT write,
  and the ABORTED bit's next state passes ``spare_27_aoi21`` and ``spare_27_inv0``,
  which set it when that write finds GO set and not cleared by the slice start (run
  eco_03). Nine nets are routed again, and no other net changes.
* The masks that change are Metal1, Metal2, Metal3, Metal4, Metal5, Via1, Via2, Via3
  and Via4. Every base layer, TopVia1, TopMetal1, TopVia2 and TopMetal2 are those of
  2.2 (``make eco-masks``).
* The abstract is that of 2.2, byte for byte. In the Liberty views two arcs of
  ``axi_clk`` grow, the setup of ``rst_n`` and the minimum period; every other arc
  stays within 2.5 ps (Avignon-AEC interface, Integration notes, Release 2.3).
* The testbench patch ``eco/tb.patch`` adds the cases of the new rule to the
  ``errors`` run.

Runs
----

=============  ===============================================================  ====================
Run            What was run                                                     Verdict
=============  ===============================================================  ====================
eco_03         the plans of the spare gates, six runs of the metal-only stage   layout of 2.3, nine
               and what each showed                                             nets rerouted
abort_01       the cases of the new rule on the RTL of 2.2 and of 2.3           fail on 2.2, pass on
                                                                                2.3, one listed miss
route_15       clean clone of the release commit: ``make signoff`` rebuilt 2.2  SIGNOFF PASS on both,
               and the ECO and signed off 2.2; the ECO's half, which stopped    31 passed each;
               on ``--release --record`` in one run, followed as ``make         every own and ECO
               signoff-eco ECO_SIGNOFF_ARGS=--record``                          check passes
rebuild_04     ``make release-build RELEASE=2.3``                               5 of 5 checksums
                                                                                equal
route_16       ``signoff run signoff/avignon_aec_eco.toml --release`` in the    SIGNOFF PASS, 32
               clone of route_15, with its recorded figures (commit e1ef124)    passed, release bars
CI             ``.ci/run`` on a clean clone of e1ef124, empty home              11 passed, 0 failed
=============  ===============================================================  ====================

The records of these runs are in ``runs/``.

Views
-----

``make eco-views`` writes every view of release 2.3 into ``build/eco/views``: the GDS,
the abstract, Liberty and SPEF at three corners from sign-off's extraction, the
netlists and the SDC of the functional, shift and capture modes. The abstract and the
Liberty files are also committed in ``views/2.3/``, beside those of 2.2 in ``views/``,
and the ``rebuilt`` check of sign-off finds them equal to those of a fresh build.
Their SHA-256 checksums, as ``python3 scripts/release_checksums.py 8ca824f
views/2.3`` reads them from the release commit:

===================================  ====================================================================
File                                 SHA-256
===================================  ====================================================================
``avignon_aec.lef``                  ``481794d68c2d155b1deb0ac9ddf80df11738c82329a7d51ca182c05f70d0cd83``
``avignon_aec_fast_1p32V_m40C.lib``  ``98932fee4fceab85259bf32f4aba0db3a3dbc7e2bb80e623652916bd7417117d``
``avignon_aec_slow_1p08V_125C.lib``  ``42883109f425a238785d7e2c1ce51d85d8226e5bc3ac40efdc3ce9e3db91e96c``
``avignon_aec_typ_1p20V_25C.lib``    ``eba768e9597b579f23df7399cec6286bf0daa221e5d9145307d530ef22c55c9f``
===================================  ====================================================================

The abstract is that of 2.2, byte for byte, and ``make eco-abstract`` finds its pins
and obstructions equal to those of 2.2. The routed DEF of the release
has the SHA-256 checksum
``f27160a8bead2cc1ba59731dd2e3c5955eaeb93676314d6bc2a2e2f5ca98c3a5`` in the
development build and in the clone of route_15. The views of 2.2 are in ``views/`` of
this commit and of 327bdc5, those of 2.1 in ``views/`` of commit f3c8daa, those of
2.0 in ``views/`` of commit 775ad54, those of 1.1 in ``views/eco1/`` of commit
1cae620, and those of 1.0 in ``views/`` of commit 574ce48.

Figures
-------

The ECO level's figures from route_15, with those of 2.2 where they moved: setup
+0.370 ns at the slow corner, hold +0.081 ns at the fast corner, shift and capture
setup +27.000 ns and hold +0.083 ns, workload power 25.08 mW, IR drop 1.12 mV, clock
skew 0.214 ns (slow) and 0.097 ns (fast), the two trees 0.076 ns apart at the slow
corner (2.2: 0.075 ns), wire length 5,016,245 um (2.2: 5,015,160 um), 70,187 cells in
the synthesis of the patched RTL (2.2: 70,162). No cell was added, removed, resized
or moved, and nine nets were rerouted, as planned. The worst path through the joined
spares has +2.500 ns of setup at the slow corner (through ``spare_28_mux2`` into the
GO flop) and +0.544 ns of hold at the fast corner; the worst hold through any joined
gate is +0.308 ns. The own Liberty check of the views of 2.3: largest difference
-6.2 ps (slow), -2.1 ps (typical) and -1.5 ps (fast), as in 2.2.

Open rows
---------

``signoff/pending`` holds the two rows of 2.2, ``cells`` and ``bin_latency_target``.
Open beside them: the fault in aborted slices that the new cases found, on the RTL of
2.2 as well (design review, R28), and ``ID``, which reads the same in 2.3 as in 2.2,
so software cannot tell the releases apart (R21). Not checked in this release:
dynamic IR drop, the kit's density rules, a launch-on-shift capture, an ABORT followed
by an AXI reset, and the truncated variant of a GO waiting behind an ended slice.
