clock_01: where the skew of 2.0 arises, and the clock tree of 2.1
=================================================================

Release 2.0 met the clock-tree targets on the flow's estimates and missed them at
sign-off: ``core_clk`` spread over 0.311 ns at the slow corner (target 0.250 ns, run
route_09). This run traced the clock paths of the routed layout of 2.0 stage by stage
on the flow's estimates and on sign-off's extraction, named the cause, and judged the
changes of the tree before routing. The layout of 2.1 (commit f3c8daa) is the result.

What was run
------------

``make clock-trace`` (``flow/clock_trace.tcl``) loads one routed database at the slow
corner (Liberty ``slow_1p08V_125C``, constraints of the functional mode, propagated
clocks) with one kind of parasitics, and walks the clock path from the ``clk`` port to
the earliest and the latest flip-flop of ``core_clk``, and to named ones: each cell's
input slew, its delay, the wire delay to the next stage and the wire's capacitance. On
the layout of 2.0 (the build of route_09, routed DEF ``12dd1e5c...``) it ran with:

* the placement estimate, with the platform's wire values that 2.0 used;
* the global-route estimate of ``5_1_grt.odb``, with the same values;
* the flow's own extraction (``6_final.spef``, nominal), as the views use it;
* sign-off's extraction at the slow corner (``slow_1p08V_125C.spef`` of route_09);
* the same with its capacitance unit set back from 1.12 to 1, to part the corner's
  capacitance scale from the rest.

The trace was read by hand. The figures below are from these logs.

The two trees at the slow corner in 2.0
---------------------------------------

route_09's own check stopped at the skew and did not print the balance. Its log gives
the means: ``core_clk`` 2.094 ns, ``axi_clk`` 1.999 ns, so the trees lay 0.095 ns
apart at the slow corner (limit 0.150 ns); at the fast corner 0.066 ns.

Skew of 2.0 by the source of the parasitics
-------------------------------------------

===================================  ===========  ==========================================
Parasitics                           core skew    earliest and latest flip-flop
===================================  ===========  ==========================================
placement estimate                   0.119 ns     1.921 to 2.041 ns
global-route estimate                0.210 ns     1.878 to 2.089 ns
flow's extraction, nominal           0.272 ns     1.801 to 2.073 ns
sign-off, capacitance at nominal     0.299 ns     1.887 to 2.185 ns
sign-off, slow corner                0.311 ns     1.974 to 2.285 ns
===================================  ===========  ==========================================

Stage by stage, the two flip-flops of sign-off's extremes, output arrival in ns at
each stage (``fifo_count[6]`` of the command queue, ungated, and ``word_vector[18]``
of the predictor, behind the collocated word gate)::

  earliest, u_command_queue.fifo_count[6]   placement  global route  sign-off
    clkbuf_0_clk           sg13g2_buf_8       0.200       0.188       0.178
    clkbuf_1_0_0_clk       sg13g2_buf_8       0.498       0.473       0.527
    clkbuf_2_1_0_clk       sg13g2_buf_16      0.711       0.674       0.737
    clkbuf_3_3_0_clk       sg13g2_buf_16      0.891       0.863       0.920
    clkbuf_4_9__f_clk      sg13g2_buf_16      1.110       1.098       1.150
    clkbuf_leaf_25_clk     sg13g2_buf_16      1.336       1.331       1.389
    clkbuf_6_4_0_clk       sg13g2_buf_16      1.561       1.553       1.621
    clkbuf_7_10__f_clk     sg13g2_buf_8       1.779       1.749       1.825
    clkbuf_leaf_92_clk     sg13g2_buf_8       1.931       1.892       1.972
    flip-flop                                 1.931       1.892       1.974

  latest, u_motion_predictor.word_vector[18]
    clkbuf_0_clk           sg13g2_buf_8       0.200       0.188       0.178
    clkbuf_1_0_0_clk       sg13g2_buf_8       0.498       0.473       0.527
    clkbuf_2_0_0_clk       sg13g2_buf_16      0.705       0.680       0.756
    clkbuf_3_0__f_clk      sg13g2_buf_16      0.898       0.898       0.981
    clkbuf_leaf_0_clk      sg13g2_buf_16      1.091       1.099       1.196
    u_word_gate.u_cell     sg13g2_slgcp_1     1.269       1.288       1.398
    subtree level 0        sg13g2_buf_4       1.469       1.501       1.632
    subtree level 2        sg13g2_buf_8       1.625       1.662       1.814
    subtree level 3        sg13g2_buf_8       1.806       1.849       2.025
    subtree leaf           sg13g2_buf_4       2.038       2.078       2.283
    flip-flop                                 2.039       2.080       2.285

From placement to sign-off the earliest path gains 0.043 ns and the latest 0.246 ns.
On the earliest path the cells' delays sum to 1.728 ns on the estimate and 1.703 ns at
sign-off, and its wires grow by 0.064 ns. On the latest path the cells grow by
0.147 ns and the wires by 0.102 ns. The growth sits in the gate's subtree and in the
branch above it: the subtree's weak buffers drive routed wires well over the estimate
(level 0: 30.0 fF estimated, 52.0 fF at sign-off; level 3: 99.2 against 138.5 fF), so
their delays grow by 0.022 to 0.034 ns each, and the slews at their inputs grow with
them (0.125 against 0.160 ns at the subtree leaf).

Causes
------

* **Cut resistance.** The platform's wire values take 2 ohms a cut, where the
  technology LEF gives 20 ohms for Via1 to Via4, and sign-off's extraction sets the
  LEF's values. Sign-off's resistance of ``clknet_0_clk`` is 984 ohms against 501 in the
  flow's own extraction, and in a sample of short signal nets the two differ by up to
  nine times. The flow's estimates, which the tree builder balances on, left this out.
* **Estimated wire against routed wire.** The placement estimate went by the
  platform's wire values and not by the extraction rules, and put the routed wire
  capacitance of the gated subtrees 40 to 70% low. The gated subtrees are built of
  ``sg13g2_buf_4`` and ``sg13g2_buf_8``, whose delay moves most with load.
* **The slow corner's capacitance scale** (1.12 on the nominal rules) adds 0.012 ns of
  the 0.311 ns (0.299 ns with the capacitance at nominal).
* The layers and rules of the clock nets play no part: the tree's non-default rule
  ``CTS_NDR_0`` doubles the spacing and keeps the width, and both the flow and
  sign-off route and read the clock on Metal2 to Metal5.

With the LEF's cut resistances and the kit's extraction rules in the estimate, the
placement estimate of the same layout reads 0.264 ns of skew, and the difference
between estimate and sign-off spreads over 0.096 ns across the flip-flops, against
0.215 ns with the platform's values.

Attempts, judged before detailed routing was kept
-------------------------------------------------

Each attempt ran the flow from the netlist to GDS in a clean copy of the project,
then ``signoff run --only parasitics`` for sign-off's extraction, then the own clock
check (``make own-clocks``) on it at both corners. The clock network's power is the
timer's figure at the typical corner on sign-off's typical extraction, with every
clock net toggling and no gate activity (2.0: 11.01 mW by the same reading); it
compares trees, and is not the workload figure of the power check. Targets: skew 0.250
ns slow and 0.150 ns fast, the two trees within 0.150 ns.

=====  ==========================================  ===========  ===========  =============  =========  ============
Try    Change                                      skew slow    skew fast    trees s / f    clock mW   tree latency
=====  ==========================================  ===========  ===========  =============  =========  ============
2.0    none (route_09)                             0.311 miss   0.124        0.095 / 0.066  11.01      1.83-1.94
1      estimates from the rules and LEF cuts       0.246        0.153 miss   0.126 / 0.111  9.69       1.55-1.74
2      1, no ``sg13g2_buf_4`` in the tree          0.219        0.161 miss   0.087 / 0.086  11.55      1.45-1.60
3a     2, tree wires at most 160 um                0.166        0.086        0.003 / 0.013  19.39      2.70-2.82
3b     3a, clusters at most 80 um across           0.197        0.078        0.052 / 0.026  22.16      2.82-2.97
3c     1, 160 um, clusters 80 um                   0.189        0.091        0.090 / 0.065  19.80      2.33-2.43
3d     1, tree wires at most 320 um (2.1)          0.214        0.097        0.075 / 0.032  10.87      2.05-2.20
3e     1, 480 um                                   0.230        0.134        0.165 miss     10.52      1.94-2.10
3f     2, 320 um                                   0.215        0.080        0.115 / 0.046  12.82      2.32-2.48
3g     2, 480 um                                   0.151        0.074        0.133 / 0.071  12.13      1.74-1.89
=====  ==========================================  ===========  ===========  =============  =========  ============

The tree latency is the tree builder's own range on its estimate, in ns.

* **1, estimates that foretell sign-off's extraction.** ``tools/parasitics.tcl``
  (``LAYER_PARASITICS_FILE``) keeps the platform's values per layer, sets the LEF's cut
  resistances and reads the kit's extraction rules, from which every stage's estimate
  then foretells extraction. The tree builder now sees 186.9 ps of skew where it saw
  113.4 ps, and builds a tree that sign-off reads at 0.246 ns. The fast corner rose to
  0.153 ns: its late paths end on leaf wires of up to 0.078 ns, and at the fast corner
  wire delay shrinks far less than cell delay.
* **2, no weak buffer in the tree.** The tree had used ``sg13g2_buf_4`` at fanout 1 to
  pad delay. Without it the slow corner improved, the fast corner did not.
* **3, a limit on the wire between two cells of the tree.** This cuts the long leaf
  wires that made the fast corner's late paths. At 160 um every target was met with
  margin, but the tree grew chains of buffers at fanout 1 from the root, its latency
  rose by about 0.9 ns, and the clock network's power by 8.4 mW, which the power goal
  of 27.0 mW could not take (2.0 used 24.83 mW). At 320 um with the weak buffer kept
  (3d) every target is met, the timer's clock-network figure is below 2.0's, and
  the latency rises by about 0.2 ns. 3d is release 2.1. At sign-off, with the
  workload's activity, its clock network takes 7.05 mW against 6.78 mW in 2.0
  (runs release_04 and route_09), so the timer's reading without gate activity
  ranked the trees but did not foretell that small rise.

Also tried and not taken: ``-clone_clock_gates`` on try 1 gave a routed DEF of the
same checksum (the builder copied no gate), and ``repair_clock_tree -no_timing`` on
try 1's tree moved the estimated skew only from 204.3 to 203.3 ps. No clock ECO on the
routed database was needed, since a change before routing reached the targets.

The tree of 2.1
---------------

On the layout of commit f3c8daa (routed DEF ``3a27cd62...``), with the estimates of
``tools/parasitics.tcl``:

===================================  ===========  ==========================================
Parasitics                           core skew    earliest and latest flip-flop
===================================  ===========  ==========================================
placement estimate                   0.172 ns     2.187 to 2.359 ns
global-route estimate                0.185 ns     2.181 to 2.365 ns
sign-off, slow corner                0.214 ns     2.268 to 2.482 ns
===================================  ===========  ==========================================

The estimates now come within 0.042 ns of sign-off, against 0.192 ns in 2.0. The
flow's own extraction (``6_final.spef``, which the SPEF and Liberty views take) still
reads less resistance than sign-off's: 166 against 454 ohms on ``clknet_0_clk`` of 2.1.
The flow's estimates, not its extraction, build the tree, so this changes no figure
of the tree; it is a known weakness of the views. The
latest flip-flops are those of the neighbour ring behind their gates, the earliest the
spare flops and ungated leaves. The mean insertion delay rose from 2.094 to 2.367 ns at
the slow corner and from 0.910 to 0.987 ns at the fast one. The whole sign-off of this
layout is run route_11.
