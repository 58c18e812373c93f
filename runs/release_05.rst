release_05: signoff --release on release 2.4, with the own and ECO checks
=========================================================================

After the figures of 2.4 were recorded in a run of their own (route_17, committed in
340fbcd), the clean clone of route_18 ran the sign-off of the 2.4 level with its
release bars and then every own and ECO check of that level, from 08:29 UTC:

.. code-block:: text

   make signoff-eco24 ECO24_SIGNOFF_ARGS=--release

This is the 2.4 half of ``make signoff`` with ``--release`` passed to the sign-off
command. It ran on the layout, views and synthesis that ``make signoff`` of route_18
had rebuilt in that clone, beside the clone's run of 2.3.

.. code-block:: text

   PASS  frozen       8 of 8 items passed, 637 s
   PASS  equiv        6 of 6 items passed, 1149 s
   PASS  drc          3 of 3 items passed, 2879 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  slack        45 of 45 items passed, 3512 s
   PASS  lvs          13 of 13 items passed, 3733 s
   PASS  mutants      2 of 2 items passed, 5429 s
   PASS  rtl          7 of 7 items passed, 6026 s
   PASS  goals        14 of 14 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS avignon_aec_2.4: 31 passed; not applicable: lock, levels, faults

Every check of the 2.4 configuration passed with the release bars, and the record
check found the run's figures within 2% of those of route_17. The frozen check found
no cell added, removed, resized or moved and 38 nets rerouted, the goals of the plan,
and the equivalence check proved the ECO netlist equal to the synthesis of the RTL
with both patches. The lock check reads N/A in this clone, which has no locked files
beside it; it passed at the same commit in the development checkout (route_18) and
with ``signoff lock``.

At release the sign-off command leaves the kit's extra DRC rules out for a block of
over 10,000 cells. A run without ``--release`` runs them, and none has finished on the
2.4 layout: the run of 2.4 in route_18 was stopped before its DRC ended. The extra
rules include the fill spacing that release 2.3 first missed (run eco_03); the ECO
stage checks that spacing itself on every new wire, and found none closer than
0.42 um (run eco_04), but the kit's deck has not confirmed it.

The own and ECO checks of the level followed, and ``make`` ended at 10:27 with status
0:

.. code-block:: text

   scan shift: PASS, 3197 bits compared, 10 SRAMs unchanged
   clock balance: slow core_clk skew 0.214 ns, within 0.250 ns
   clock balance: fast core_clk skew 0.097 ns, within 0.150 ns
   PASS tb_top_reset no_x: 2 checks
   directed cases: 0 of 3 cases differ from the model
   gated_share: PASS, share 0.91585 is at least 0.90000
   liberty check: slow_1p08V_125C: 409 ports, 757 slacks, largest difference -6.2 ps at binrsp_valid setup, 0 outside -10.0/+2.0 ps, 0 other problems, PASS
   own checks: all passed
   spare paths: spare_37_oai21/Y max slack 0.177 ns, u_motion_predictor.in_record[148]$_DFFE_PP_/Q to u_motion_predictor.status_col_mismatch$_SDFF_PP0_/D
   spare paths: spare_37_flop/Q min slack 0.200 ns, spare_37_flop/Q to spare_37_flop/D
   compare masks: PASS: only allowed masks differ: Metal1 Metal2 Metal3 Metal4 Metal5 Via1 Via2 Via3 Via4
   compare abstracts: PASS: same outline, pins and obstructions, 0 antenna differences
   ECO checks: all passed

The mask comparison ran against 2.2 and against 2.3, and the failing inputs of the
mask and abstract checks failed as they must.

