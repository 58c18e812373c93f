route_21: release 2.5, make signoff on a clean clone of the release commit
==========================================================================

A clean clone of commit c3dfc0b (release 2.5) beside the project's parent folder, in
an empty home, ran a plain ``make signoff`` from 22:30 UTC. It built the whole flow
from the RTL to GDS, the views and sign-off's extraction, ran the sign-off command
with 8 jobs and then every own check. Nothing else large ran beside it, apart from a
CI run on a second clean clone (22:36 to 22:48), and the machine never had less than
10 GB free when looked at.

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  lock         3 of 3 items passed, 2 s
   PASS  equiv        6 of 6 items passed, 120 s
   PASS  slack        45 of 45 items passed, 326 s
   PASS  bench        16 of 16 items passed, 395 s
   PASS  coverage     3 of 3 items passed, 547 s
   PASS  lvs          13 of 13 items passed, 1159 s
   PASS  gatesim      24 of 24 items passed, 1545 s
   PASS  mutants      2 of 2 items passed, 1943 s
   PASS  rtl          7 of 7 items passed, 2050 s
   PASS  drc          3 of 3 items passed, 2778 s
           note: density was not checked
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS avignon_aec: 31 passed; not applicable: frozen, levels, faults

The lock check compared the project with the locked files, since the clone lies
beside them. The DRC check ran the kit's main decks and its extra rules, which a
``--release`` run leaves out, and found no marker. The mutant survivors are 3 and 111,
as since 2.0 (document "Testbench", section Mutants that no test can catch). The RTL
proof rests on random cycles for 853 of 30,633 compare points at the SRAM enables, as
in earlier releases.

The rebuilt views and the routed DEF equal the checksums of the release note
(``python3 scripts/release_compare.py doc/release_2.5.rst`` on the clone's build)::

  release compare: PASS, 5 files equal the note

Own checks
----------

Every own check passed, and ``make signoff`` ended at 23:37 with status 0::

  scan shift: PASS, 3198 bits compared, 10 SRAMs unchanged
  clock balance: slow core_clk skew 0.145 ns, within 0.250 ns
  clock balance: slow axi_clk to core_clk 0.106 ns, within 0.150 ns
  clock balance: fast core_clk skew 0.068 ns, within 0.150 ns
  clock balance: fast axi_clk to core_clk 0.047 ns, within 0.150 ns
  PASS tb_top_reset no_x: 2 checks
  directed cases: 0 of 3 cases differ from the model
  check: 884 of 884 spare cells unchanged in build/flow/avignon_aec/final/avignon_aec.def
  gated_share: PASS, share 0.91517 is at least 0.90000
  gating comparison: 12 of 12 runs passed, 293917 cycles compared, 144 registers and 6221 bits each cycle
  own checks: all passed

The Liberty check passed at the three corners with the differences of route_20
(-5.9, -1.9 and +1.5 ps). The gating comparison ran on the RTL of 2.2, as route_20
describes. After ``make signoff``, ``make -k own-fails`` in the same clone ran every own check
on its failing input, and each failed as it must (status 0): the cut scan chain and
the freed SRAM enables, the delayed clock root and leaf, the reset left out, the
dead-neighbour rule of 1.0, the moved spare flop, the gated-share goal of 95% and an
unreadable netlist line, the damaged abstract, the scaled Liberty arc, and the faults
planted in the gated copy of the gating comparison (4 of 4 as expected).
