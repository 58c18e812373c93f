binlat_01: the bin-latency design target, not attempted
========================================================

The bin latency to an idle decoder is 5 cycles for 62 of the workload's 1,333
requests and 4 for the rest (run route_04, unchanged in route_06). The bound of 5
holds, and the design target of 4 is missed. The fifth cycle is the decoder's
normalization cycle after a bypass pair whose two bins are both LPS, so meeting the
target means folding that normalization into the cycle of the pair.

Slack of the bin loop
---------------------

The worst setup slack of the paths that start and end inside each unit of the bin
loop was read on the layout of cts_01's trial H (slow corner, sign-off's parasitics),
which has the clock tree of the final layout:

======================  ==============
Unit                    Slack (ns)
======================  ==============
``arith_decoder``       +0.420
``context_unit``        +0.225
``bit_aligner``         +0.306
``syntax_parser``       +0.505
``bin_port``            +0.822
``motion_predictor``    +0.160
======================  ==============

Decision
--------

The change was not attempted. Folding the normalization into the pair's cycle puts
a second normalizer (a leading-zero count and a shift of the 10-bit offset) in series
with the first one on the decoder's loop. With the closure's setup margin of 0.15 ns,
the decoder has 0.27 ns left, which is about two to three gate delays at the slow
corner. That estimate is not a measurement, because the flat netlist keeps no
names for the normalizer's gates. The change would also be an RTL change after
freeze, which would renew the equivalence proof, the coverage and the mutant draw
of the signed-off block.

The pending row ``bin_latency_target`` stays, with its figure and cause.

What was not run: no trial RTL or layout was built for this change.
