route_23: release 2.6 signed off on a clean clone
================================================

A clean clone of commit 13e44b3 beside the project, with ``build/`` a link to an
empty folder, an empty home and only ``PATH``, ``PDK_ROOT``, ``FLOW_HOME`` and
``PYTHON_EXE`` set, ran plain ``make signoff``: the whole flow from the RTL, the
views, the sign-off run and every own check, in 73 minutes.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3460 s
   PASS  lvs          13 of 13 items passed, 1435 s
   PASS  gatesim      24 of 24 items passed, 1753 s
   PASS  mutants      2 of 2 items passed, 2064 s
   PASS  rtl          7 of 7 items passed, 2266 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS avignon_aec: 31 passed; not applicable: frozen, levels, faults
   own checks: all passed
   status 0

The lock compared the project's copies with the locked files, and the record check
found every figure of route_22 again. DRC ran the kit's 862 rules without a marker
(density not checked), and LVS compared 261,814 instances, 86,411 nets and 413 ports
with no open or short. The mutants: 29 of 30 and 19 of 20 caught, survivors 3 (all
draws) and 101 (control draw), both discussed in fix_02; mutant 21 is caught by the
``errors`` run with the case ``truncated_runs``. Coverage reached 97.5% of lines and
97.1% of branches.

The routed DEF (``d8dcf8d3...``) and the four committed views have the checksums of
the release note, the same as in the development build of route_22, and the own
checks gave the figures of route_22 (skew 0.188 and 0.105 ns, Liberty check -7.0,
-2.0 and -1.3 ps). ``make -k own-fails`` then failed every own check on its bad
input, as it must, and exited with status 0.

CI (``.ci/run`` on a clean clone of 13e44b3, empty home) passed 12 of 12 steps in 15
minutes, the engine unit bench among them.
