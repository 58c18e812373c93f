eco_03: spare gates of release 2.3 in metal alone
=================================================

Release 2.3 makes an ABORT write withdraw a GO that the core has not taken
("Avignon-AEC interface", section ABORT against the take of GO). In the register
file's AXI domain this changes the next state of two flops and the GO level that the
core reads. GO clears on an ABORT write, STATUS bit 4 (ABORTED) also sets when that
write finds GO set and not cleared by the slice start, and the core sees GO low
while the write is about to take effect. In release 2.2's netlist both flops take
their next state through a hold delay cell, the ABORT write is the D net of the abort
flop, and synthesis merged the GO level into two core gates that read the GO flop's
output:

==========================================================  ==========================  ====================
Cell and pin                                                Net in 2.2                  Driver
==========================================================  ==========================  ====================
``u_register_file.u_regs_axi.go$_SDFFE_PP0P_/D``            ``net28862``                ``hold28985``
``u_register_file.u_regs_axi.status[4]$_SDFF_PP0_/D``       ``net28872``                ``hold28995``
``u_register_file.u_regs_axi.abort_level$_SDFF_PP0_/D``     ``u_regs_axi._0628_``       a logic gate
``_12071_/C`` and ``u_register_file.u_regs_core._10_/A``    ``_02727_``                 the GO flop's Q
==========================================================  ==========================  ====================

Plan
----

The plan was fixed before the first run of the stage. Five gates of one spare group
build the change, with A1 of the multiplexer left on its tie:

* GO next state: a multiplexer, ``X = S ? A1 : A0``, with A0 on the old next state
  (``net28862``), S on the ABORT write and A1 low, drives the GO flop's D pin.
* ABORTED next state: an AND-OR-invert and an inverter, ``D = old next | (abort & old
  GO next)``, drive the STATUS bit 4 flop's D pin. An ABORT write sets no GO, so the
  old next state of GO is exactly "GO set, not cleared by the slice start, both
  domains out of reset" whenever the ABORT write is high.
* GO to the core: an inverter on GO and a NOR with the ABORT write, ``GO & ~abort``,
  drive the two core gates that read GO.

The stage takes the group whose free gates lie nearest the cells that they join. Of
the 68 groups, ``spare_27`` stands in the AXI register area, and the next one is
about three times farther in sum. Distances are Manhattan, between cell centres, from
2.2's routed DEF:

=======================  ====================  ==========================  ================
Spare                    Joins                 Distance (um)               Next group (um)
=======================  ====================  ==========================  ================
``spare_27_mux2``        GO next state         87.8 to the GO flop         178.1
``spare_27_aoi21``       ABORTED next state    41.0 to the STATUS flop     224.9
``spare_27_inv0``        ABORTED next state    33.8 to the STATUS flop     232.1
``spare_27_inv1``        GO to the core        76.1 to the GO flop         189.8
``spare_27_nor2``        GO to the core        79.7 to the GO flop         186.2
=======================  ====================  ==========================  ================

The abort flop's D net gains three loads about 118 um from that flop, and the NOR
drives the two core gates 182 and 232 um away. Twelve nets are rerouted, and the
sign-off configuration of the ECO allows no more:

#. ``net28862``, the old GO next state, now to the multiplexer's A0 and the AOI's A2
#. ``net28872``, the old ABORTED next state, now to the AOI's B1
#. ``u_register_file.u_regs_axi._0628_``, the ABORT write, with the multiplexer's S,
   the AOI's A1 and the NOR's B added
#. ``_02727_``, the GO flop's output, which gives its two core loads to the NOR and
   gains the inverter
#. ``eco_spare_27_mux2``, the new GO next state, to the GO flop
#. ``eco_spare_27_aoi21``, from the AOI to its inverter
#. ``eco_spare_27_inv0``, the new ABORTED next state, to the STATUS bit 4 flop
#. ``eco_spare_27_inv1``, from the inverter to the NOR
#. ``eco_spare_27_nor2``, the GO level of the core
#. ``spare_27_low0``, ``spare_27_low1`` and ``spare_27_low2``, the group's low ties,
   which lose the gates' inputs

No cell is added, removed, resized or moved, and the fill cells stay.

Attempts
--------

All four runs start from the routed database of release 2.2 (``5_route.odb``, before
the flow's metal fill) and take about 20 seconds each.

===  ===============================================  ==================================================
Run  Routing                                          Outcome
===  ===============================================  ==================================================
1    incremental global route, detailed route of the   routed clean, but net11678 was moved as well: its
     whole design, the twelve nets' wires destroyed    Metal2 wire ran over the output pin of
                                                       ``spare_27_mux2``, and the router jogged it one
                                                       track aside. Sign-off's frozen check read 14 nets
                                                       rerouted, against the 12 planned.
2    every other net held as special wiring (84,047    stopped at pin access, DRT-0073: no access point
     nets), its own wire detached meanwhile            for ``spare_27_mux2/X``
3    as 2, with ``spare_27_mux2`` left out             the next multiplexer, ``spare_26_mux2``, 178 um
                                                       away, had net ``u_scaler._1310_`` over its X pin
                                                       and stopped the same way
4    as 2, each gate taking the nearest spare whose    routed clean with no violation; 84,047 of 84,047
     used pins no other net's Metal2 covers            held nets kept their wires
===  ===============================================  ==================================================

Run 1 showed that the detailed router moves neighbours of a new route where it finds
a conflict, so holding the other nets is the fix. Runs 2 and 3 showed the cost: a
spare pin under another net's Metal2 wire cannot be reached while that wire stays,
and 158 of the spare gates of the plan's kinds lie under such wires. The stage
therefore checks, before it chooses, which pins that the plan uses lie under another
net's Metal2 wire or Via1 or Via2 cut, within 0.3 um, and takes the nearest spare of
each kind without one. For the multiplexer that is ``spare_28_mux2``:

=======================  ===================  =====================  ================================
Spare                    Joins                Distance (um)          Left out, nearer
=======================  ===================  =====================  ================================
``spare_28_mux2``        GO next state        323.5 to the GO flop   ``spare_27_mux2`` (X under
                                                                     net11678), ``spare_26_mux2`` (S
                                                                     under ``u_scaler._1623_``)
``spare_27_aoi21``       ABORTED next state   41.0                   none
``spare_27_inv0``        ABORTED next state   33.8                   none
``spare_27_inv1``        GO to the core       76.1                   none
``spare_27_nor2``        GO to the core       79.7                   none
=======================  ===================  =====================  ================================

The rerouted nets are the twelve of the plan, with ``spare_28_low2`` in place of
``spare_27_low2`` and ``eco_spare_28_mux2`` in place of ``eco_spare_27_mux2``. The
routed DEF differs from 2.2's in those twelve nets alone, and the layer comparison of
the GDS finds changes on Metal1 to Metal5 and Via1 to Via4 only.

The GO level gate misses setup
------------------------------

Run 4 was timed on sign-off's extraction of its layout (``make eco-spare-paths``). The
gate that hides GO from the core during an ABORT write puts the write's decode in
front of the core's slice start, and that start reaches the motion units' scaler
operands in the same core cycle:

=======================  =====================================================================  ===========
Gate output              Worst setup path at the slow corner                                    Slack (ns)
=======================  =====================================================================  ===========
``spare_27_nor2/Y``      ``u_regs_axi.aw_word[6]`` to ``g_unit[3].u_scaler.operand_factor[4]``    -3.130
``spare_27_inv1/Y``      ``u_regs_axi.go`` to ``g_unit[3].u_scaler.operand_factor[4]``           +1.113
=======================  =====================================================================  ===========

A spare flop of the core clock could carry the write one core cycle later with no
decode in the path, but it adds two nets and changes the rule again for a take at
E − 1. The gate is therefore dropped, and release 2.3 keeps the first rule: a take at
the edge of the ABORT write starts a slice that ends as aborted, and the interface
states how software tells it from a withdrawal (BUSY, or its END command).

Plan of the released logic
--------------------------

Fixed before run 5: the multiplexer, the AND-OR-invert and the inverter of the first
plan, each on the nearest reachable spare, which the stage picks as in run 4. Nine
nets are rerouted, and the configuration's goal is 9:

=======================  ===================  =====================
Spare                    Joins                Distance (um)
=======================  ===================  =====================
``spare_28_mux2``        GO next state        323.5 to the GO flop
``spare_27_aoi21``       ABORTED next state   41.0 to the STATUS flop
``spare_27_inv0``        ABORTED next state   33.8 to the STATUS flop
=======================  ===================  =====================

#. ``net28862``, ``net28872`` and ``u_register_file.u_regs_axi._0628_``, as in the
   first plan
#. ``eco_spare_28_mux2``, ``eco_spare_27_aoi21`` and ``eco_spare_27_inv0``, the new
   gate outputs
#. ``spare_28_low2``, ``spare_27_low1`` and ``spare_27_low0``, the ties that lose the
   gates' inputs

Fill spacing
------------

Run 5 routed the nine nets clean in the router's view, and sign-off passed frozen
(nine nets in the DEF), routing, antenna, LVS, equivalence and timing on it, but the
kit's DRC deck found 22 markers where new wires passed metal fill:

.. code-block:: text

   fail rule/M3Fil.c: 6 of '5.18. M3Fil.c : Min. Metal3:filler space to Metal3 is 0.42 um'
   fail rule/M4Fil.c: 3 of '5.18. M4Fil.c : Min. Metal4:filler space to Metal4 is 0.42 um'
   fail rule/M5Fil.c: 13 of '5.18. M5Fil.c : Min. Metal5:filler space to Metal5 is 0.42 um'

The router held fill at the LEF's spacing of 0.21 um. In run 6 the stage covers each
fill shape within 20 um of the touched cells (2,574 shapes over 391 x 108 um) with an
obstruction 0.24 um wider on each side while it routes, removes the obstructions
afterwards, and then checks every new wire against every fill shape of its layer: each
keeps at least 0.42 um. The fill itself is unchanged, and the routed DEF still differs
from 2.2's in the nine planned nets alone. Run 6 is the layout of release 2.3.

The check was seen to fail: the same stage with the obstructions left at the fill's
own size stopped with 24 wire shapes of the nine nets within 0.42 um of fill (FLW-966),
first ``u_register_file.u_regs_axi._0628_`` on Metal5 beside the fill at (2200.68,
588.34).
