place_03: placed timing of the 2.0 RTL, and its RTL freeze
==========================================================

``make place`` and ``make timing`` ran on commit b2c5e0e, the first RTL with the 95
clock gates of the motion units, with scan flops, the spare cells and the kept
outline of 1.1, at the slow corner with 5% OCV and 260 ps of uncertainty. The first
placement holds 86,664 instances at 52.1% utilization, 68 spare groups of 13 cells
(884 cells, 1.02% of the placed cells) and eight chains of 1,314 to 1,315 flops and
one of 175.

The raw estimate at global placement misses the 5% bound of the period (0.435 ns)::

  worst slack max -0.856
  tns max -9.634
  u_motion_predictor.pu_vector[49]$_DFFE_PP_/D   -0.856 (VIOLATED)
  u_context_unit.cur_word[24]$_SDFFE_PP1P_/D      -0.614 (VIOLATED)
  u_context_unit.g_bank[1].u_bank.u_macro/A_MEN  -0.476 (VIOLATED)

The worst path runs from the input record through the neighbour ring's read
multiplexers to the PU vectors and crosses the motion band twice, 400 um each way.
Two weak cells on its long wires take 1.63 ns together (a ``sg13g2_nand3_1`` on 64
fF and a ``sg13g2_a21oi_1`` on 40 fF). The second path is the bin loop into the
context unit, which the gating did not touch, and ends the same way (a
``sg13g2_nor4_1`` on 53 fF, 1.24 ns). The SRAM enables of the context banks now
also pass the gate that holds them idle in shift mode, one level more than in 1.1.
A run with the motion gates of the neighbour store, line store, collocated input and
command queue alone had read -0.193 ns on the same paths, so the raw figure moves by
about 0.6 ns with the placement alone.

Three placements were tried, each for one cause. Twice the share of endpoints that
weight the nets in timing-driven placement made it worse (-1.040 ns), and the placer
without its register spreading, or with more reweighting steps late in the
spreading, gave the same placement. None was kept.

``make timing-repaired`` then sized and buffered the same placement for setup, as
the placement's own repair would, with no clock tree::

  worst slack max 0.505
  tns max 0.000

The first sign-off run of that layout passed every slack item (route_08), but its pin
placer had moved 347 signal pins, so the floorplan now keeps the pins of 1.1. The same
RTL placed with the kept pins (commit 96ad32b and later) reads::

  make timing            worst slack max -0.290   tns max -0.767
  make timing-repaired   worst slack max  0.487   tns max  0.000

The raw estimate is within 5% of the period (0.435 ns), as release 1.1's was at the
same point (ci_01, place_02), and the RTL is frozen at commit b2c5e0e. The worst
paths of the first placement above were placement effects of the moved pins and not
of the RTL.
