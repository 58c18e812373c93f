eco_01: the patch of functional ECO 1 and its first layouts
===========================================================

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

Compares of the same form
-------------------------

Both conditions compared the state and ignored a restart that had already happened
in it. The motion predictor and the line store were read for every other compare of
a state, phase or flag that could see the old unit of work in the cycle of a restart
(``ctu_enter`` and ``load_start``, ``record_take`` at ``in_done``, ``slice_start``,
``slice_abort``, ``run_push`` and ``run_pop``, ``capture_take``) or after it. Every
case was judged with ``mp_cmd_ready`` low in any cycle. The reading found no other
instance that can change an output, so the patch fixes the two alone. Line numbers
are those of the frozen RTL. The list rests on reading the RTL; no simulation was
made for it.

=======================================  ===============================================================
Compare (file and line)                  Why it cannot change an output
=======================================  ===============================================================
``dead_level``, ``corner_dead``          fixed: the restarted loader ran steps 0 to 17 while the state
(motion_predictor.sv 1483, 1484)         stayed ST_CTU after ``ctu_enter``
``step_ready`` (motion_line_store.sv     its ``~load_start`` term stops every step in the restart cycle
177)
``flight``, ``held``, ``load_valid``     ``read_cycle`` is low in the restart cycle and ``load_start``
(210 to 218), ``held_entry``,            clears ``load_valid`` ahead of ``capture_take``, so an old
``load_entry``, ``load_cell``            cell never reaches the neighbour store
(231 to 241)
``load_done`` and ``load_done_ctu``      stale only in the restart cycle, and ``ctu_entered`` masks
(244; predictor 1642)                    ``ctu_enter`` from the next cycle on
``flip`` with a valid load               happens only at a slice's first CTU, whose entries 16 to 33 are
(predictor 571)                          rewritten before they are read or are not available
``bottom_done``, ``top_done``            ``write_back`` (ST_FETCH, ST_RUN) and ``ctu_enter`` (ST_CTU)
(1486 to 1497)                           never meet
``queue_overlap`` (184 to 186)           the loads of the next CTU read columns above the current CTU's
                                         runs, and at a row change those of CTUs 0 and 1, pushed long
                                         before, because a picture is at least three CTUs wide
``run_space``, ``run_room`` (100, 101)   a run that leaves in the same cycle still counts, which can only
                                         delay a PU or ``mp_hold`` by a cycle
queue pointers, ``run_offset``           the pointers meet only at an empty or a full queue, and
(113 to 120, 246 to 257)                 ``run_pop`` resets the offset at the same edge
``capture_take``, ``copy_cycle``         exclude each other and both need ``capture_free``
(173 to 175, 193)
``rec_ready`` at ``slice_abort``         a record taken in the abort cycle belongs to the aborted slice
(230, 236)                               and gives no command either way
setup writes at ``slice_start``          the new setup rewrites all 16 entries before ``setup_done``
(183, 212, 1316)
``col_valid``, ``fallback`` in           read only in ST_RUN, after the next CU's fetch has rewritten them
ST_FETCH (1319 to 1322)
``skip_second`` (1235)                   a spatial CU cannot finish before its list 1 read, and the abort
                                         is masked
issue bookkeeping, ``emit_index``,       ``record_take`` and ``slice_abort`` take priority and clear them
``state``, ``ctu_part``,
``ctu_entered``
vectors and words in flight              ``cu_finish`` waits for every issued operation
(972, 1309 to 1376)
``col_pending``, ``col_ok``,             their events exclude each other, or the END handshake cannot
``draining``, ``first_ctu``              meet them
=======================================  ===============================================================

The overlap check of the queue relies on the specification's minimum picture width
of three CTUs. If that rule were ever relaxed, ``bottom_done`` should count only on
``write_back & mp_cmd_ready``, the edge at which the run is pushed.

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
