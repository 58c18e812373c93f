route_15: release 2.3, make signoff on a clean clone of the release commit
==========================================================================

A clean clone of commit 8ca824f (release 2.3) beside the project's parent folder, in
an empty home, ran ``make signoff ECO_SIGNOFF_ARGS="--release --record"`` from 00:14
UTC. ``make views`` and ``make eco-views`` rebuilt release 2.2 from the RTL and the
ECO on it, and the ECO's synthesis; the two sign-off runs then started side by side.
The frozen level's run and its own checks passed and ended at 01:40. The ECO's run
stopped at once, because the sign-off command takes ``--release`` and ``--record``
only in runs of their own::

  SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

so ``make signoff`` ended with status 2. In the same clone ``make signoff-eco
ECO_SIGNOFF_ARGS=--record``, the ECO half of ``make signoff``, then ran from 00:30 to
01:56: the ECO's sign-off, writing its figures into ``runs/signoff.csv`` (committed
after this run), and every own check of the ECO level.

Frozen level, release 2.2
-------------------------

::

  PASS  drc          3 of 3 items passed, 3967 s
  PASS  goals        9 of 9 items passed, 0 s
  PASS  record       23 of 23 items passed, 0 s
  SIGNOFF PASS avignon_aec: 31 passed; not applicable: frozen, levels, faults
  own checks: all passed

The routed DEF has the checksum ``3a27cd62...`` of release 2.2, and the figures and
own checks equal those of route_13: setup +0.370 ns, hold +0.081 ns, clock skew 0.214
and 0.097 ns, Liberty check -6.2, -2.1 and -1.5 ps.

ECO level, release 2.3
----------------------

::

  PASS  rebuilt      4 of 4 items passed, 2 s
  PASS  frozen       8 of 8 items passed
  PASS  equiv        6 of 6 items passed
  PASS  slack        45 of 45 items passed
  PASS  lvs          13 of 13 items passed, 2340 s
  PASS  mutants      2 of 2 items passed, 3865 s
  PASS  drc          3 of 3 items passed, 4784 s
  PASS  goals        14 of 14 items passed, 0 s
  N/A   record       21 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS avignon_aec_eco: 31 passed; not applicable: levels, faults, record

The routed DEF of the ECO has the checksum ``f27160a8...`` of the development build,
and the committed views in ``views/2.3/`` equal the rebuilt ones (``rebuilt``). The
frozen check found no cell added, removed, resized or moved and nine nets rerouted,
the goals of the plan, with base layers, placement, clock tree, pins, pin order,
outline, TopMetal1 and TopVia1 of 2.2. The equivalence check proved the ECO netlist
equal to the synthesis of the patched RTL. The DRC check, with the fill guards of
eco_03's run 6, found no marker. Figures: setup +0.370 ns (func, slow), hold
+0.081 ns (fast), shift and capture +27.000 and +0.083 ns, power 25.08 mW, IR drop
1.12 mV, wire length 5,016,245 um (2.2: 5,015,160 um), 70,187 cells in the synthesis
of the patched RTL (2.2: 70,162). The bench check ran the patched testbench, with
the new cases in its ``errors`` run; coverage 97.9% of lines and 97.2% of branches,
mutants 29 of 30 and 19 of 20, the same two survivors as the frozen level's, neither
in the changed logic.

Own checks of the ECO level, all passed::

  scan shift: PASS, 3197 bits compared, 10 SRAMs unchanged
  clock balance: slow core_clk skew 0.214 ns, within 0.250 ns
  clock balance: slow axi_clk to core_clk 0.076 ns, within 0.150 ns
  clock balance: fast core_clk skew 0.097 ns, within 0.150 ns
  clock balance: fast axi_clk to core_clk 0.032 ns, within 0.150 ns
  PASS tb_top_reset no_x: 2 checks
  directed cases: 0 of 3 cases differ from the model
  liberty check: slow_1p08V_125C: 409 ports, 757 slacks, largest difference -6.2 ps at binrsp_valid setup, 0 outside -10.0/+2.0 ps, 0 other problems, PASS
  liberty check: typ_1p20V_25C: 409 ports, 757 slacks, largest difference -2.1 ps at binrsp_valid setup, 0 outside -10.0/+2.0 ps, 0 other problems, PASS
  liberty check: fast_1p32V_m40C: 409 ports, 757 slacks, largest difference -1.5 ps at binrsp_valid setup, 0 outside -10.0/+2.0 ps, 0 other problems, PASS
  own checks: all passed
  spare paths: spare_28_mux2/X max slack 2.500 ns, u_reset_core.stages[1]$_DFF_P_/Q to u_register_file.u_regs_axi.go$_SDFFE_PP0P_/D
  spare paths: spare_27_aoi21/Y min slack 0.308 ns, u_register_file.u_regs_core.event_second[4]$_DFF_P_/Q to u_register_file.u_regs_axi.status[4]$_SDFF_PP0_/D
  compare masks: PASS: only allowed masks differ: Metal1 Metal2 Metal3 Metal4 Metal5 Via1 Via2 Via3 Via4
  compare abstracts: PASS: same outline, pins and obstructions, 0 antenna differences
  eco-masks-fails: the mask comparison failed on a shape added on Activ, passed one on Metal3 and stopped on an unnamed layer, as it must
  eco-abstract-fails: the abstract comparison failed on a moved pin shape, passed a changed antenna area and stopped on a cut abstract, as it must
  ECO checks: all passed

The worst path through the joined spares at the slow corner runs from the core reset
synchronizer through ``spare_28_mux2`` into the GO flop, +2.500 ns; its hold at the
fast corner is +0.544 ns, and the worst hold through any joined gate is +0.308 ns,
through ``spare_27_aoi21`` into the ABORTED flop.

Not checked here, as in sign-off's notes: density (the DRC check ran without the
kit's extra rules), 892 of 30,612 equivalence points that rest on 20,000 random cycles
rather than a proof, and the failing demonstrations of the scan, clock, no-X, views
and Liberty checks on the ECO layout, which ran on the frozen level in earlier runs.
``make signoff`` itself did not end with status 0 in this run, for the reason above;
the ``--release`` run of the ECO configuration followed once its figures were
recorded (run route_16).
