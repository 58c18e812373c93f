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

The own and ECO checks of the level started at 10:10 and were still running in the
clone, at the scan shift, when these records were committed, so their results in this
clone are not part of this record. On the same layout in the development build every
own check passed, the clock balance with the extraction of sign-off's timing run, and
the masks, abstract and spare paths gave the results of run eco_04.

