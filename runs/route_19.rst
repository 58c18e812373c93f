route_19: the first layouts of release 2.5, from the RTL
========================================================

Release 2.5 is a new run of the whole flow from the repaired RTL, not a metal-only
ECO, since the mends add registers and search logic to the decoder, the predictor,
the collocated input and the register file. The flow, constraints, floorplan, pins, grid and
clock-tree settings are those of 2.2. Three layouts were made with ``make gds`` in a
few minutes each, and timed with ``signoff run signoff/avignon_aec.toml --only
slack`` (and ``parasitics``) on sign-off's extraction:

=====================================  ===========  ==========  =============  =============
RTL                                    Flow slack   Setup (ns)  Hold (ns)      Extraction
=====================================  ===========  ==========  =============  =============
2.4 as folded (ccea760)                +0.40        +0.316      +0.076         not checked
mends of faults 1 to 6, first form     +0.33        +0.376      +0.085         1 net open
  (0b42159)
with the bypass decisions (f8987f5)    +0.24        +0.261      +0.088         pass
=====================================  ===========  ==========  =============  =============

The first layout shows that a new run of the RTL of 2.4 closes with the settings of
2.2 (2.2 on sign-off's extraction: +0.370 ns and +0.081 ns). The router's checker
found no violation in any of them, and global routing had no overflow.

In the second layout sign-off's extraction failed on one net, while the flow's own
extraction of the same database connected it::

  fail typ_1p20V_25C: 1 of 83929 loaded nets have no or partial parasitics (unrouted or open?): _00088_

The net joins the Q pin of ``u_syntax_parser.cand[0][43]`` to four gate inputs and a
scan input. Its DEF wires connect every pin: a Metal3 jumper from the post-route
antenna repair runs between two Metal2 trunks, and no other net's Metal2 comes near.
Sign-off reads the DEF back and extracts it, and its network splits the net into two
parts at the Metal2 segment between the jumper's via and the three pins at one row.
The cause inside that reading was not traced. The third layout, from the RTL that
ships, has no such net, and its extraction passes, so the release does not depend on
it. If it comes back, the net's wires are the place to look.

The setup slack of the third layout falls by 0.115 ns against the second. Its worst
path runs from an output of the motion line store's SRAM to a load register of the
predictor, not through the decoder, whose bypass decisions a synthesis probe had
estimated to cost up to 0.15 ns. The cause of the shift was not traced. The slack
stays +0.261 ns at the slow corner, so no timing work followed.
