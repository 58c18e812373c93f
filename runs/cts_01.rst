cts_01: clock-tree plan, skew target and repair margins
=======================================================

Route_04 built the tree with the flow's default settings. Its clock-tree report and
the clock-balance script gave 258 ps of core_clk skew at the registers at the slow
corner, and a tree latency of 690 to 2,007 ps over all sinks:

==========================  ==================  ===========
Sinks                       Latency (ps, slow)  Depth
==========================  ==================  ===========
registers                   2,030 to 2,290      6 to 17
SRAM clock pins             700 to 2,230        6 to 17
==========================  ==================  ===========

The latest flops sat in the far south-west corner (about x 210, y 300 um) and the
earliest near the tree's root (about x 1,130, y 390 um). The builder had clustered
sinks up to the Liberty fanout limit of 8 and then added levels unevenly, and with no
skew bound it spent skew on timing. 1,822 clock buffers were placed.

Trials
------

Each trial changed the tree settings alone on the frozen RTL's layout, ran the flow
to GDS and ``signoff run --only slack,electrical``. Skew is core_clk at the
registers, slow corner, from the tree builder's report.

=====  ==============================================================  ===============  =========  ========  ========  ========
Trial  Change                                                          Latency (ps)     Skew (ps)  Buffers   Setup     Hold
=====  ==============================================================  ===============  =========  ========  ========  ========
A      cluster diameter 60 um, root buffer distance 200 um, skew 150   3,073 to 3,230   157.5      2,671     +0.007    +0.033
B      cluster size 8, buffers buf_4, buf_8, buf_16, skew 150          1,464 to 1,617   153.4      1,624     +0.033    +0.017
C      B with decap cells before detailed routing                      as B             as B       as B      +0.033    +0.017
D      C with skew 100                                                 1,430 to 1,566   135.1      1,490     +0.078    +0.009
E      D with a hold margin of 0.2 ns                                  as D             as D       as D      -0.023    +0.103
F      D with a hold margin of 0.15 ns                                 as D             as D       as D      +0.042    +0.011
G      D with 0.12 ns hold uncertainty on the SRAM clock pins          as D             as D       as D      -0.007    +0.053
H      G with a setup margin of 0.15 ns                                as D             as D       as D      +0.153    +0.056
=====  ==============================================================  ===============  =========  ========  ========  ========

Trial A's diameter bound doubled the depth (22 to 25) and the latency. Trial B kept
the depth at 8 to 10 and cut the buffer count. With a bound of 100 ps the builder
reported that its own reserve for legalization and routing (111 ps) took the whole
bound, and it kept the tree balanced. The routed skew of trial D was 224 ps at the
slow corner and 119 ps at the fast one, and the balance between the axi_clk and
core_clk roots 85 and 88 ps.

Trial D's hold slack of +0.009 ns was on the path from ``transport_data`` to the
command FIFO's ``A_DIN`` at the fast corner. The flow's hold margin is applied to
every endpoint, so a wider margin for all of them cost setup (trial E) or left the
SRAM inputs short (trial F). Uncertainty on the SRAM clock pins alone repaired those
inputs (trial G), and the setup margin of 0.15 ns then brought the worst setup path
(``in_record[146]`` to ``pu_vector`` in the motion predictor, an ``inv_1`` driving
140 fF) back above zero with room (trial H).

Trial C ran the whole sign-off deck set as well: drc passed in 3,254 s, ir passed
and power read 57.446 mW.

Fix
---

Trial H is the committed flow: cluster size 8 with the buffer list, a skew bound of
100 ps, decap cells before detailed routing, a setup margin of 0.15 ns and 0.12 ns of
hold uncertainty on the SRAM clock pins. The clock-balance script holds core_clk to
250 ps at the slow corner and 150 ps at the fast one. The final layout, with the input
diodes, is recorded in route_06.

What was not checked: the trials were judged by their own sign-off subsets, and only
trial C ran drc.
