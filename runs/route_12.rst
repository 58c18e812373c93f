route_12: make signoff on a clean clone, the corrected Liberty check on the views of 2.1
========================================================================================

A clean clone of commit 076c8a8 (the layout and views of 2.1, with the own Liberty
check corrected as run liberty_01 describes) beside the project's parent folder, in
an empty home, ran ``make signoff`` from 16:58 to 18:19 UTC: ``make views`` (the whole
flow from the RTL, then the views, still from the flow's own extraction), then
``signoff run signoff/avignon_aec.toml -j 4``, then every own check::

  PASS  rebuilt      4 of 4 items passed, 2 s
  ...
  PASS  gatesim      24 of 24 items passed, 3902 s
  PASS  mutants      2 of 2 items passed, 4223 s
  PASS  rtl          7 of 7 items passed, 4332 s
  PASS  goals        9 of 9 items passed, 0 s
  PASS  record       23 of 23 items passed, 0 s
  SIGNOFF PASS avignon_aec: 31 passed; not applicable: frozen, levels, faults

The routed DEF has the checksum ``3a27cd62...`` of release 2.1. The figures equal
those of route_11: setup +0.370 ns (func, slow), hold +0.081 ns (fast), shift and
capture setup +27.001 ns, power 25.08 mW (clock network 7.05 mW), IR drop 1.12 mV,
cell area 1.2969 mm2.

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
  gating compare runs: PASS in 84 s
  check_views: every clock-to-output of avignon_aec_fast_1p32V_m40C lies below avignon_aec_typ_1p20V_25C, and that below avignon_aec_slow_1p08V_125C
  liberty check: slow_1p08V_125C: 409 ports, 757 slacks, largest difference -6.2 ps at binrsp_valid setup, 0 outside -10.0/+2.0 ps, 0 other problems, PASS
  liberty check: typ_1p20V_25C: 409 ports, 757 slacks, largest difference -2.1 ps at binrsp_valid setup, 0 outside -10.0/+2.0 ps, 0 other problems, PASS
  liberty check: fast_1p32V_m40C: 409 ports, 757 slacks, largest difference -1.5 ps at binrsp_valid setup, 0 outside -10.0/+2.0 ps, 0 other problems, PASS
  own checks: all passed

``make signoff`` ended with status 0. This is the first whole ``make signoff`` of the
2.1 layout with every own check passing; the views it checked are those of 2.1,
which release 2.2 replaces (run views_01).
