route_09: 2.0 with the pins of 1.1, whole sign-off with --record
================================================================

A clean clone of commit f128674 (RTL frozen at b2c5e0e, the pins of 1.1 kept, the
views of 2.0 committed) beside the project's parent folder, in an empty home, ran
``make views`` (2.5 minutes), then ``signoff run signoff/avignon_aec.toml --record``
on four threads (62 minutes), then the own checks::

  SIGNOFF PASS avignon_aec: 30 passed; not applicable: frozen, levels, faults, record

The lock check compared the locked files, ``rebuilt`` found the committed views equal
to the clone's, and the goals check passed ``power_mw`` 24.83 (at most 27.0) and
``synth_cells`` 70,162 (at most 75,000). The routed DEF has the checksum
``12dd1e5c...`` of the development build. The record check wrote 21 figures into
``runs/signoff.csv``, which commit 4745042 took.

=============================  ================  ==================  ==================
Figure                         1.1 (eco_02)      2.0, route_08       2.0, route_09
=============================  ================  ==================  ==================
setup, func, slow              +0.096 ns         +0.166 ns           +0.229 ns
hold, func, slow and fast      +0.280, +0.054    +0.259, +0.057      +0.234, +0.061 ns
shift, setup slow, hold fast   +27.088, +0.054   +27.023, +0.073     +27.130, +0.061 ns
capture, setup slow, hold fast not timed         +27.023, +0.073     +27.130, +0.061 ns
power, workload, typical       58.79 mW          24.66 mW            24.83 mW
clock network                  16.20 mW          6.64 mW             6.78 mW
placed cells                   93,350            84,398              84,239
static IR drop                 0.87 mV           1.13 mV             2.07 mV (0.17%)
=============================  ================  ==================  ==================

Coverage (97.9% of lines, 97.2% of branches), mutants (29 of 30, 19 of 20), the
bench figures and DRC (0) are those of route_08. The mutant survivors are 3 and 111
(document "Testbench", Mutants that no test can catch).

Own checks
----------

``make own-checks`` stopped after own-clocks, and was run again with every check
(commit 4745042's target, which runs them all)::

  scan shift: PASS, 3197 bits compared, 10 SRAMs unchanged
  clock balance: slow core_clk, 9272 flip-flops, insertion 1.973 to 2.285 ns, mean 2.094 ns, skew 0.311 ns
  clock balance: FAIL: slow core_clk skew 0.311 ns, over the target of 0.250 ns
  clock balance: fast core_clk skew 0.124 ns, within 0.150 ns
  clock balance: fast axi_clk to core_clk 0.066 ns, within 0.150 ns
  PASS tb_top_reset no_x: 2 checks
  directed cases: 0 of 3 cases differ from the model
  gated_share: PASS, share 0.91585 is at least 0.90000
  gating compare runs: PASS in 76 s
  liberty check: slow_1p08V_125C: ... largest difference -10.0 ps at bs_keep[3] setup, 0 outside -10.0/+2.0 ps, 0 other problems, PASS
  liberty check: typ_1p20V_25C: ... largest difference -5.9 ps at s_axi_araddr[3] setup, ... PASS
  liberty check: fast_1p32V_m40C: ... largest difference -4.1 ps at bs_keep[4] setup, ... PASS

The layout check found no placed DEF, which ``make views`` does not export, and
passed once the target built it (commit cb18f8e): 68 spare groups, 884 cells, 1.02%
of the placed cells, and all 884 unchanged in the routed DEF. test-views passed.

Clock tree
----------

The tree builder hung each of the 141 gates on a leaf and reported 113 ps of skew on
its own estimate, 302 ps by the timer with derates, and the gates' clock pins up to
895 ps before the last register (CTS-0927). At sign-off the core clock spreads over
0.311 ns at the slow corner. The latest flops are behind the collocated word gate of
the predictor (49 flops, 2.210 to 2.285 ns) and the neighbour ring's cells (2.16 to
2.25 ns), whose gates add a subtree below a leaf. The earliest are three leaves of
ungated flops at 1.973 to 1.980 ns. The fast corner (0.124 ns) and the balance of the
two trees (0.066 ns fast) meet their targets. The slow-corner balance was not
reported in this run, since the check stopped at the skew.

One attempt was made. A step after the tree lifted every gate whose latest flop came
more than 0.19 ns after the earliest, by one level of the core tree, with the fanout
limit kept. On the placement estimate the latest gated flop comes only 0.119 ns
after the earliest, and its ranking differs from sign-off's (the ring cells 15 and
27, the bin port's request gate first), so no gate was lifted and the step was taken
out again. A lift chosen from the routed arrivals would need the tree to be redone
after routing, which was not tried. The miss stands in ``signoff/pending`` as
``clock_skew``. The gate enables keep at least 0.45 ns of setup at sign-off (ring
cell 17 the least), so a lifted gate would cost no enable path.
