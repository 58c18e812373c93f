eco_04: spare gates of release 2.4 in metal alone
=================================================

Release 2.4 ends an aborted slice only at a CTU or CU boundary ("Avignon-AEC
interface", Command port, section Where an aborted slice ends). This record gives the
cause of the fault, the gate-level change, the plan of the spare cells, and the three
runs of the metal-only stage on the routed database of release 2.3.

Cause
-----

In 2.3 the parser's abort reaches the motion predictor as ``slice_abort`` in the
cycle after the ABORT write crosses into the core. That one signal clears
``in_valid``, returns the predictor's state to ``ST_IDLE`` and clears its issue and
pipeline flags in the same cycle, wherever the record in hand stands. A CU record
issues its CU command first and its PU commands afterwards, one per PU and each when
its vector is derived and scaled, so for a few cycles after every CU command the CU
is under way with its PU commands still to come. An abort in those cycles drops the
record, and the slice's END command with reason 2 follows the CU command directly. In
``+test=abort_go +sweep_before=30`` the write reaches the core 23 cycles before the
END of slice 26, in the last CU's PU window (run abort_01).

No earlier case placed the ABORT there. The ``abort`` case writes it early in a
slice, while the parser decodes bins and the predictor waits for a record, during a
grant to the coefficient parser, which starts only after a CU's commands have left,
and right behind GO, before the first CTU. The sweep of 2.3 placed it around the take
of the next GO, at the END of the running slice or after it, and its default window
started three cycles before the END, after the last PU command. None of those points
finds a CU command sent and its PU commands pending, and no run swept the ABORT over
the cycles of a CU.

Gate-level change
-----------------

The patch ``eco/2.4/rtl.patch`` gives the predictor its own abort, ``mp_abort``,
which replaces ``slice_abort`` in every place that drops the record in hand. The
parser's drain of the records up to the slice's REC_END still starts from
``slice_abort``. The abort waits in a new flop while the record in hand is under way:

==============  ===========================================================================
Signal          Function
==============  ===========================================================================
``abort_open``  ``ST_RUN | ST_END | ST_FETCH & setup done & (col_ok | intra picture) |
                ST_CTU & ~ctu_part[1]``
``abort_hold``  ``abort_open | record_take``
``mp_abort``    ``(slice_abort | abort_wait) & ~abort_hold``
``abort_wait``  next state ``(slice_abort | abort_wait) & abort_hold``, no reset term
==============  ===========================================================================

The flop has no reset term because the block resets synchronously and the change
has no spare gate left for the term. The reset returns the state to ``ST_IDLE`` and clears the parser's record valid at the
first edge, so ``abort_hold`` is low from then on and the flop is low after the
second. ``ID`` reads ``0x41454333`` (R21), which sets bit 1 of the read data when a
read selects ``ID``.

In 2.3's netlist the parser's abort, inverted, is net ``_06032_`` from ``_13317_``,
with four loads in the predictor that clear its record, state and flags, and a fifth,
``_35795_``, that starts the drain. Synthesis merged the
states into gates whose outputs give each term of ``abort_open``:

============================  ===============================  ========================
Term                          Net in 2.3                       Driver
============================  ===============================  ========================
state FETCH                   ``_02973_``                      ``_10258_/X``
setup done, words there       ``_05049_``                      ``_12334_/Y``
state RUN                     ``net13002``                     ``rebuffer13002/Y``
state CTU                     ``net12706``                     ``rebuffer12706/X``
state END                     ``_04900_``                      ``_12185_/X``
``ctu_part[1]``               ``_01061_``                      the flop's Q
``record_take``               ``u_motion_predictor._16227_``   ``_34398_/X``
``record_take``, inverted     ``u_motion_predictor._16228_``   ``_34399_/Y``
a read of ``ID``              ``u_regs_axi._0116_``            ``u_regs_axi._0859_/X``
AXI reset, active low         ``_02950_``                      ``_10226_/Y``
read data bit 1, next state   ``net31780``                     ``hold32063/X``
============================  ===============================  ========================

Plan
----

Sixteen spare cells carry the change, fifteen gates and one flop. The predictor's
part uses groups 36 and 37, the nearest to its cells whose used pins no other net's
Metal2 covers, and the OR of the four open terms the oai21 of group 26, because the
oai21 of group 37 drives the far load. ``ID`` uses group 27, the nearest to the AXI
read path. Distances are Manhattan, between cell centres, in the routed DEF:

====================  ======================  ===============================================
Spare                 Function                Distance (um)
====================  ======================  ===============================================
``spare_36_aoi21``    FETCH & ready | RUN     103 to 131 to the three drivers
``spare_36_mux2``     CTU & ~part             112 to the part flop, 176 to the CTU driver
``spare_36_nor2``     ~(END | CTU & ~part)    138 to the END driver
``spare_26_oai21``    ``abort_open``          468 and 470 to its inputs, 233 to its loads
``spare_37_flop``     ``abort_wait``          within 18 of the other gates of group 37
``spare_37_inv0``     ``~abort_wait``
``spare_37_nand2``    abort pending           442 to ``_13317_``, 263 to ``_35795_``
``spare_37_mux2``     pending & ~open
``spare_37_aoi21``    ~(open | take)          288 to ``_34398_``
``spare_37_inv1``     ~pending
``spare_37_nor2``     ``abort_wait`` next
``spare_36_oai21``    ``mp_abort``, inverted  83 to 122 to its three loads, 124 to ``_34399_``
``spare_37_oai21``    ``mp_abort``, inverted  169 to ``_23239_``
``spare_27_nand2``    ID read & AXI reset     105 to ``_0859_``
``spare_27_inv1``     ~old bit 1              189 to ``hold32063``
``spare_27_oai21``    new bit 1               213 to ``r_data[1]``
====================  ======================  ===============================================

``mp_abort`` is made twice, once for the three loads near the predictor's state and
once for ``_23239_`` 235 um to the east, and each copy takes ``record_take`` inverted
straight from ``_34399_``, so that the take, the latest input, passes one gate. The
38 nets that the plan reroutes, and the goal of the sign-off configuration of 2.4:

#. the eleven nets of the table above, each with new loads
#. ``_06032_``, the parser's abort inverted, which gives four of its loads to the
   predictor's new abort and keeps the drain's
#. the sixteen outputs of the spare cells, ``eco_spare_26_oai21`` to
   ``eco_spare_37_oai21``
#. ten tie nets of groups 26, 27, 36 and 37, which lose the gates' inputs or, for
   ``spare_37_high``, gain one

Every other net is held as special wiring while the router works, the fill within the
touched area is guarded 0.24 um wider, and every new wire is checked to keep 0.42 um
from fill, as in release 2.3 (run eco_03).

The new paths need a setup slack of at least zero at the slow corner on sign-off's
extraction and a hold slack of at least zero at the fast corner. On 2.3's layout the
worst setup slack through the nets that the gates tap is +0.848 ns at ``_10258_/X``,
+1.019 ns at ``_34398_/X`` and +1.828 ns at ``_13317_/X``, and the loads that move
have +1.8 to +2.7 ns. The take, which starts in the parser's record register, has the
least to spare, so it passes one gate to the loads.

Attempts
--------

All three runs start from 2.3's routed database.

===  ===============================================  ==================================================
Run  Plan                                             Outcome
===  ===============================================  ==================================================
1    gates of groups 36 and 25                        stopped before routing, FLW-0968: the output of
                                                      ``spare_25_aoi21`` lies under the Metal2 wire of
                                                      net ``_03058_``
2    groups 36, 37 and 27, one ``mp_abort`` gate      routed clean, 36 nets. Setup -0.004 ns at the slow
     driving the four loads, the take through the     corner, ``in_record[148]`` through ``record_take``,
     AND-OR-invert of ``abort_hold``                  ``spare_37_aoi21`` and ``spare_37_oai21`` into
                                                      ``status_col_mismatch``: the oai21 drove 70 fF
                                                      over 4 far loads with a 1.07 ns slew
3    the plan above                                   routed clean, 38 nets, see below
===  ===============================================  ==================================================

After run 1 the stage surveyed every group for spare pins under other nets' Metal2
wires. Groups 37, 14, 44, 46 to 48, 53 to 55 and 65 are free, and group 36 is free but
for the B pin of its nand2 and the D pin of its flop, which the plan therefore leaves
unused.

Run 3
-----

.. code-block:: text

   eco: spare spare_26_oai21 for open, in its group
   eco: spare spare_37_flop for waiting, in its group
   eco: u_motion_predictor._23239_/B from _06032_ to eco_spare_37_oai21
   eco: 38 nets touched
   eco: 84035 of 84035 held nets keep their wires
   eco: every new wire keeps 0.42 um from fill
   eco: done

The stage routed the 38 nets of the plan with no violation, every one of the 84,035
held nets kept its wires, and sign-off's frozen check counts no cell added, removed,
resized or moved and 38 nets rerouted against 2.3's routed DEF. The layer comparison of the GDS (``make eco24-masks``) finds changes on Metal1 to
Metal5 and Via1 to Via4 only, against 2.3 and against 2.2, and the abstract equals
that of 2.2 and 2.3. Sign-off's frozen, equivalence and timing groups passed on it
(``signoff run signoff/avignon_aec_2.4.toml --only equiv,frozen,timing``): 8 of 8
frozen items, 6 of 6 equivalence items and 45 of 45 slack items. The worst setup
slack of the block is +0.180 ns at the slow corner (2.3: +0.370 ns), on a path through
the new abort, and the worst hold slack +0.081 ns at the fast corner, as in 2.3.

The worst path through each joined gate, on sign-off's extraction (``make
eco24-spare-paths``):

======================  ===============  ================================================================
Gate output             Slack (ns)       Worst path
======================  ===============  ================================================================
``spare_37_oai21/Y``    +0.177 setup     ``in_record[148]`` through ``record_take`` into
                                         ``status_col_mismatch``, slow corner
``spare_26_oai21/Y``    +0.413 setup     ``setup_step[0]`` into ``status_col_mismatch``, slow corner
``spare_36_oai21/Y``    +0.648 setup     ``in_record[148]`` into ``vector_done[0]``, slow corner
``spare_37_flop/Q``     +0.200 hold      ``spare_37_flop`` to itself, fast corner
``spare_27_oai21/Y``    +0.373 hold      ``u_snap_cus.snapshot[1]`` into ``r_data[1]``, fast corner
``spare_27_nand2/Y``    +0.398 hold      ``s_axi_araddr[4]`` into ``r_data[1]``, fast corner
======================  ===============  ================================================================

The worst new path is the one of run 2, now +0.177 ns at the slow corner against
-0.004 ns, because the take passes one gate and each copy of ``mp_abort`` drives its
own loads. Timed alone at the fast corner, with the same extraction and constraints
(``report_checks`` from ``in_record[148]`` through ``spare_37_oai21/Y`` to
``status_col_mismatch``), the same path has +1.688 ns of hold. The worst hold through
any joined gate is the waiting flop's own loop, +0.200 ns.
The report first read the constraints before the extraction and without the built
tree, so port paths counted from the ideal clock edge and showed -0.465 ns of hold at
``s_axi_araddr[4]``. Sign-off's timing counts port budgets from the mean clock
arrival, and the report now does the same, which gives +0.398 ns.

The own checks of the level ran on this layout (``make eco24-own-checks``): scan
shift over the eight chains with every SRAM unchanged, the four-state reset run, the
directed cases, the gating comparison and the Liberty check at three corners
passed. The clock balance needs sign-off's extraction under ``build/eco24/signoff``,
which the target found missing, so it failed there, and it passed when given the
extraction of the timing run: core_clk skew 0.214 ns slow and 0.097 ns fast, the two
trees 0.075 and 0.032 ns apart. The layout picture of 2.4
(``doc/images/avignon_aec_2.4_routed.png``, ``make eco24-picture``) looks the same as
2.3's at its scale.

Not checked here: the kit's density rules, dynamic IR drop, and a scan test of the
waiting flop, which is in no chain.
