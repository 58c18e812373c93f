eco_01: the patch of functional ECO 1 and its first layouts
==========================================================

Functional ECO 1 fixes the known miss ``left_2nxn_vector`` of release 1.0 on the
routed 1.0 database (document "Avignon-AEC testbench", section Known misses). The
RTL change in ``eco/rtl.patch`` adds ``~ctu_entered`` to the two conditions that let
the line store's loads go between CTUs. This record covers the patch, the plan stated
before the first layout, and the layouts that changed the ECO stage. Each layout was
judged by ``signoff run signoff/avignon_aec_eco.toml --only`` with the checks named
below, on the development build at the commits that precede ffe0729.

The patch
---------

Synthesis of the patched copy with the frozen settings gave 80,172 cells against
80,195 for 1.0. Its gate and net names differ from the routed netlist's almost
everywhere, so the patch is found by function: ``scripts/eco_patch.py`` simulates the
routed and the new netlist on the same random states of every register, macro output
and input, first 8,192 uniform ones and then 8,192 drawn around the states in which
an endpoint differs. It printed::

  eco patch: 113 endpoints differ in 65 of 8192 uniform states
  eco patch: 149 of 21325 endpoints changed, in 4180 of 16384 states

The 149 endpoints are all in the line store: the D inputs of ``load_cell`` (71),
``flight_entry``, ``load_entry``, ``run_offset``, ``step`` (5 each or more),
``queue_valid``, ``queue_read``, ``flight`` and ``load_valid``, and the address,
enable and write pins of the four macros of the line store. No single gate on an old
net, with any of the 493 signals that feed the changed logic, makes every endpoint
equal. 80 old nets instead take the function of a net of the new netlist, and the new
cells between that net and signals the old netlist already has are copied in::

  eco patch: check of the patched netlist: 0 endpoints differ from the new netlist, 0 nets with several drivers
  eco patch: 146 cells added, 127 removed, 80 nets re-driven, 0 pins reconnected, 66 new nets, 419 nets touched

Most of the substituted nets are the per-bit multiplexer terms of ``load_cell``,
because the new netlist splits its load enable and select differently from the old
one. Of the 146 cells, 74 are ``sg13g2_a22oi_1``. The first patch cut at the
shallowest copy of each signal and at the macro outputs directly. That layout failed
electrical with 61 macro output pins over their 64 fF limit and a fanout of 70, and
the cuts now take buffered copies before macro pins, within the fanout limit of 8,
spread over the copies of a signal.

Plan before the first layout
----------------------------

The 1.0 database has no spare cells, so a metal-only ECO is not possible: every new
gate needs a site. The cone of 146 cells sits in the line store's logic between the
south row of macros and the logic band, x 389 to 1536 um and y 567 to 869 um. 80 of
the cells start at the places of the gates that they replace, and the others at the
centre of the old cells on their nets, in the sites that the removed fill cells free.
The targets written before the first run were ``cells_moved`` 0, ``cells_added`` 146
(the cone) and ``nets_rerouted`` 419 (the nets whose pins the patch changes).

Layouts
-------

==========================  ===========  ==========  ===========  ======  =====  =========================
Layout                      Setup slow   Hold fast   Electrical   Cells   Nets   Verdict of the checks
==========================  ===========  ==========  ===========  ======  =====  =========================
1.0 (route_06)              +0.101       +0.054      pass         -       -      SIGNOFF PASS
patch alone                 -1.609       +0.054      pass         146     399    slack and goals fail
patch, repair of new cells  -0.87 (est)  -           -            149     -      stopped at the ECO stage
patch, repair, 17 sized     +0.090       +0.054      pass         241     519    goals fail (146, 419)
patch, repair, 8 sized      +0.096       +0.054      pass         221     480    goals pass at 221 and 569
==========================  ===========  ==========  ===========  ======  =====  =========================

Slacks are in ns, from the sign-off command's timing check, except the estimate that
the ECO stage printed. With the patch alone, the worst setup path ran from
``u_motion_predictor.state[0]`` through 19 new gates to ``step[4]``, with unsized
cells driving long wires (an ``sg13g2_inv_1`` into 247 fF took 1.25 ns). The new logic
is synthesis output, sized for no wires, and the copies of ``load_cell``'s terms read
old signals whose drivers were sized for their 1.0 loads. ``flow/eco.tcl`` now
repairs the new logic after placement, with every old net that the patch leaves
alone held, and lets the repair size up the old drivers of nets that new cells read.
A repair that could touch only new cells gained nothing (-0.87 ns estimated), since
the late paths run through those drivers. The first repair that could size old
drivers also sized drivers of nets that merely lost a load and sized some cells down,
which moved the timing arcs of unrelated ports in the views. The kept version sizes
up only drivers that new cells load, 8 of them, and adds 75 buffers.

The targets were then written again, before the whole sign-off run of the ECO: the
cone and the repair's cells (146 + 75 = 221) and the changed nets with two for each
repair buffer (419 + 150 = 569). ``make eco-config`` writes them and the list of
removed gates from the patch and the ECO stage's log, and ``make eco-signoff``
checks that the configuration matches them before it runs.

Before and after, by mode and corner (last layout)
--------------------------------------------------

=====================  ==============  ==============
Slack (ns)             1.0 (route_06)  1.1 layout
=====================  ==============  ==============
func setup, slow       +0.101          +0.096
func setup, typical    not recorded    +2.054
func setup, fast       not recorded    +2.911
func hold, slow        +0.280          +0.280
func hold, fast        +0.054          +0.054
shift setup, slow      +27.087         +27.088
shift hold, fast       +0.054          +0.054
=====================  ==============  ==============

The frozen check passed on the last layout: ports, pins, pin order, outline, clock
tree and placement are those of 1.0, with the 127 removed gates listed under
``except``. ``cells_moved`` is 0, 8 old cells are resized in place, and the
equivalence check proved the layout's netlist equal to the resynthesized one. The
fill cells are placed again, and the frozen check does not count them.

Not checked in these runs: DRC, LVS, power, IR drop, gatesim, coverage and mutants;
the whole run of the ECO covers them (eco_02).
