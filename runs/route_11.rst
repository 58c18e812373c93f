route_11: 2.1, make signoff with --record on a clean clone
==========================================================

A clean clone of commit f3c8daa (the layout and views of 2.1) beside the project's
parent folder, in an empty home, ran ``make signoff SIGNOFF_ARGS=--record`` from 15:02
to 16:13 UTC: ``make views`` (the whole flow from the RTL, then the views), then
``signoff run signoff/avignon_aec.toml -j 4 --record``, then every own check::

  PASS  rebuilt      4 of 4 items passed, 2 s
  ...
  PASS  gatesim      24 of 24 items passed, 3512 s
  PASS  mutants      2 of 2 items passed, 3789 s
  PASS  goals        9 of 9 items passed, 0 s
  SIGNOFF PASS avignon_aec: 30 passed; not applicable: frozen, levels, faults, record

The record check wrote the figures of 2.1 into ``runs/signoff.csv``, which the commit
after this run takes: setup slack +0.370 ns, hold +0.081 ns, power 25.08 mW, cell
area 1.2969 mm2, wire length 5.015 m (2.0: +0.229, +0.061, 24.83, 1.2947, 4.971).
The routed DEF has the checksum ``3a27cd62...`` of the development build and of
release_04.

Timing by mode (sign-off's reports, worst slack):

==========  ===========  ==========  ==========
Mode        setup slow   hold fast   hold slow
==========  ===========  ==========  ==========
func        +0.370 ns    +0.081 ns   +0.296 ns
shift       +27.001 ns   +0.083 ns   +0.296 ns
capture     +27.001 ns   +0.083 ns   +0.296 ns
==========  ===========  ==========  ==========

Own checks
----------

::

  scan shift: PASS, 3197 bits compared, 10 SRAMs unchanged
  clock balance: slow core_clk, 9272 flip-flops, insertion 2.268 to 2.482 ns, mean 2.367 ns, skew 0.214 ns
  clock balance: slow core_clk skew 0.214 ns, within 0.250 ns
  clock balance: slow axi_clk to core_clk 0.075 ns, within 0.150 ns
  clock balance: fast core_clk, 9272 flip-flops, insertion 0.941 to 1.038 ns, mean 0.987 ns, skew 0.097 ns
  clock balance: fast core_clk skew 0.097 ns, within 0.150 ns
  clock balance: fast axi_clk to core_clk 0.032 ns, within 0.150 ns
  PASS tb_top_reset no_x: 2 checks
  directed cases: 0 of 3 cases differ from the model
  check: 68 spare groups, 884 cells, 1.03% of 85993 placed cells
  check: 884 of 884 spare cells unchanged in build/flow/avignon_aec/final/avignon_aec.def
  check: the placed layout meets the floorplan and scan targets
  gated_share: PASS, share 0.91585 is at least 0.90000
  gating compare runs: PASS in 95 s
  check_views: every clock-to-output of avignon_aec_fast_1p32V_m40C lies below avignon_aec_typ_1p20V_25C, and that below avignon_aec_slow_1p08V_125C
  views: LEF avignon_aec, 2610.80 x 1631.75 um, 413 pins
  views: Liberty avignon_aec_slow_1p08V_125C, cell avignon_aec with 413 pins
  liberty check: slow_1p08V_125C: 409 ports, 757 slacks, largest difference -11.5 ps at s_axi_araddr[11] setup, 1 outside -10.0/+2.0 ps, 0 other problems, FAIL
  own checks failed: own-liberty

Every own check passed but the Liberty check of the views, which failed at the slow
corner on one of 757 slacks: the input setup of ``s_axi_araddr[11]`` is 11.5 ps tighter
in the Liberty view than in the block's own timing, against a bound of 10.0 ps of
pessimism. The make target stopped there, so the typical and fast corners were run
afterwards in the development checkout on the same layout and views (``make -k
own-liberty-typ_1p20V_25C own-liberty-fast_1p32V_m40C``)::

  liberty check: typ_1p20V_25C: 409 ports, 757 slacks, largest difference -10.1 ps at s_axi_araddr[11] setup, 1 outside -10.0/+2.0 ps, 0 other problems, FAIL
  liberty check: fast_1p32V_m40C: 409 ports, 757 slacks, largest difference -6.5 ps at s_axi_araddr[11] setup, 0 outside -10.0/+2.0 ps, 0 other problems, PASS

The next ports are ``s_axi_araddr[10]``, ``[7]`` and ``[8]`` at -9.2 ps (slow). In 2.0 the
largest difference was -10.0 ps (``bs_keep[3]``), on the bound. The view errs towards
less slack, the safe side for the chip, but the check's bound is missed and stays
listed in ``signoff/pending`` as ``liberty_view_setup``; its cause in the timing model
was not found. ``make signoff`` therefore ends with status 2.
