route_10: 2.0, make signoff on a clean clone, stopped
=====================================================

A clean clone of commit cb18f8e (the layout and views of 2.0, with the placed DEF that
the layout check reads built by ``make signoff``) beside the project's parent folder,
in an empty home, ran ``make views`` from 09:03 to 09:06 UTC and then ``make signoff``.
The session ended while the run was in sign-off, and the run ended with it. It gave
no verdict.

What it reached
---------------

The sign-off log shows 28 checks that had passed when the run stopped, the last of
them gatesim at 4,402 s::

  PASS  rebuilt      4 of 4 items passed, 2 s
  ...
  PASS  ir           2 of 2 items passed, 3698 s
  PASS  rtl          7 of 7 items passed, 4107 s
  PASS  drc          3 of 3 items passed, 4213 s
  PASS  gatesim      24 of 24 items passed, 4402 s

The checks that passed are rebuilt, lock, design, size, structure, antenna, equiv,
crossings, placement, grid, lvs, routing, bench, power, parasitics, electrical, slack,
corners, macros, coverage, ir, rtl, drc, exceptions, constrained, clocks, sdc and
gatesim.

What it did not reach
---------------------

The mutants and goals checks of sign-off did not finish, no verdict line was
written, and ``make signoff`` did not reach the own checks. So this run neither
confirms nor contradicts the clock balance miss of route_09. Its routed DEF has the
checksum ``12dd1e5c...`` of route_09's, so the miss found by route_09's own checks
holds for this layout too.
