route_13: release 2.2, make signoff with --release on a clean clone
===================================================================

A clean clone of commit 327bdc5 (release 2.2) beside the project's parent folder, in
an empty home, ran ``make signoff SIGNOFF_ARGS=--release`` from 17:38 to 18:43 UTC:
``make views`` (the whole flow from the RTL, sign-off's extraction with ``signoff run
--only parasitics`` and the views from it), then ``signoff run
signoff/avignon_aec.toml -j 4 --release``, then every own check::

  PASS  parasitics   3 of 3 items passed, 330 s      (the views' extraction)
  ...
  PASS  rebuilt      4 of 4 items passed, 2 s
  PASS  lock         3 of 3 items passed, 2 s
  PASS  slack        45 of 45 items passed, 1364 s
  PASS  drc          3 of 3 items passed, 1701 s
  PASS  gatesim      24 of 24 items passed, 2057 s
  PASS  mutants      2 of 2 items passed, 2392 s
  PASS  rtl          7 of 7 items passed, 3075 s
  PASS  goals        9 of 9 items passed, 0 s
  PASS  record       23 of 23 items passed, 0 s
  SIGNOFF PASS avignon_aec: 31 passed; not applicable: frozen, levels, faults

The report marks the run as a release run. Its ``rebuilt`` check found the committed
abstract and Liberty files equal to those that the clone built from sign-off's
extraction. The routed DEF has the checksum ``3a27cd62...`` of release 2.1, and the
figures equal those of route_11 and route_12: setup +0.370 ns (func, slow), hold
+0.081 ns (fast), shift and capture setup +27.001 ns and hold +0.083 ns, power
25.08 mW (clock network 7.05 mW), IR drop 1.12 mV, cell area 1.2969 mm2.

Among sign-off's notes, as in the earlier runs: the DRC check ran without the kit's
extra rules ("a release of over 10,000 cells") and did not check density; the
equivalence check compared with ``scan_en`` low, and 859 of 30,612 compare points
rest on 20,000 random cycles rather than a proof.

Own checks, all passed::

  scan shift: PASS, 3197 bits compared, 10 SRAMs unchanged
  clock balance: slow core_clk skew 0.214 ns, within 0.250 ns
  clock balance: slow axi_clk to core_clk 0.075 ns, within 0.150 ns
  clock balance: fast core_clk skew 0.097 ns, within 0.150 ns
  clock balance: fast axi_clk to core_clk 0.032 ns, within 0.150 ns
  PASS tb_top_reset no_x: 2 checks
  directed cases: 0 of 3 cases differ from the model
  check: 884 of 884 spare cells unchanged in build/flow/avignon_aec/final/avignon_aec.def
  check: the placed layout meets the floorplan and scan targets
  gated_share: PASS, share 0.91585 is at least 0.90000
  gating compare runs: PASS in 88 s
  check_views: every clock-to-output of avignon_aec_fast_1p32V_m40C lies below avignon_aec_typ_1p20V_25C, and that below avignon_aec_slow_1p08V_125C
  liberty check: slow_1p08V_125C: largest effect of the other inputs' slews -11.2 ps at s_axi_araddr[11] setup; the view shows -11.2 ps against the block at slew 0
  liberty check: slow_1p08V_125C: 409 ports, 757 slacks, largest difference -6.2 ps at binrsp_valid setup, 0 outside -10.0/+2.0 ps, 0 other problems, PASS
  liberty check: typ_1p20V_25C: largest effect of the other inputs' slews -9.6 ps at s_axi_araddr[11] setup; the view shows -9.6 ps against the block at slew 0
  liberty check: typ_1p20V_25C: 409 ports, 757 slacks, largest difference -2.1 ps at binrsp_valid setup, 0 outside -10.0/+2.0 ps, 0 other problems, PASS
  liberty check: fast_1p32V_m40C: largest effect of the other inputs' slews -6.1 ps at s_axi_araddr[11] setup; the view shows -6.1 ps against the block at slew 0
  liberty check: fast_1p32V_m40C: 409 ports, 757 slacks, largest difference -1.5 ps at binrsp_valid setup, 0 outside -10.0/+2.0 ps, 0 other problems, PASS
  own checks: all passed

``make signoff`` ended with status 0: sign-off with the release bars passes, and every
own check passes, the clock balance at both corners included.
