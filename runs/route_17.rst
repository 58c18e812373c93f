route_17: release 2.4, the figures recorded
============================================

The sign-off command compares a run's main figures with ``runs/signoff.csv``, and a
run that writes them must be one of its own. In the development checkout, with the
layout, views and configuration of the release (commit 5fe66ea), this run wrote the
figures of the 2.4 configuration from the checks that give them, from 06:11 to 06:44
UTC:

.. code-block:: text

   signoff run signoff/avignon_aec_2.4.toml --record -j 4 --out build/eco24/record \
     --only lock,design,bench,size,placement,routing,power,ir,slack,sdc,constrained,exceptions,clocks,electrical,parasitics,corners,goals,rebuilt,frozen,equiv,structure

With ``--only`` the command writes the figures of the checks that ran, which are
the 21 main figures of the configuration. DRC, LVS, antennas, the mutants,
coverage, the gate-level runs and the RTL proof give no main figure and were left
to the whole runs route_18 and release_05. The run's verdict:

.. code-block:: text

   FAIL  lock         1 of 2 items passed, 2 s
           fail files: 1 of 164 locked files are missing or changed: tests/cases/README.rst
   PASS  bench        16 of 16 items passed, 1187 s
   PASS  power        4 of 4 items passed, 1267 s
   PASS  slack        45 of 45 items passed, 1320 s
   PASS  ir           2 of 2 items passed, 1828 s
   PASS  goals        14 of 14 items passed, 0 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL avignon_aec_2.4 (not signed off): 20 passed; failed: lock; not applicable: record; ...

The lock check failed because the testbench work of 2.4 had added the new cases to
the case list under ``tests/cases``, one of the locked files. Commit 8ba66ce put the
list back and moved the new rows to the testbench document; the list is read by no
check and by no test, so no figure depends on it. Every other check of the run
passed, and the figures went into commit 340fbcd, the release commit:

=========================  ==============  ==============
Figure                     2.4             2.3 (route_15)
=========================  ==============  ==============
``setup_slack_ns``         +0.180          +0.370
``hold_slack_ns``          +0.081          +0.081
``power_mw``               24.70           25.08
``synth_cells``            69,728          70,187
``wire_length_um``         5,019,874       5,016,245
``timed_endpoints``        57,861          57,858
``excepted_endpoints``     27,398          27,394
bench figures              the same        
=========================  ==============  ==============

The setup slack falls on the new abort path (run eco_04). The workload power falls
because the ``workload`` run of the 2.4 testbench adds 30 aborted slices after the
workload, and the power check takes the activity of that whole run, not because the
layout draws less. The workload's own figures (bin rate 1.0468, command latency 11,
bin latency 5, 17,987 cycles) are those of 2.3 (run abort_02). The IR drop is 1.11
mV (2.3: 1.12 mV). Three more endpoints are timed and four more fall under an
exception; the cause of each was not traced. The synthesis of the patched RTL has
459 cells fewer than 2.3's although the patch adds logic. That netlist serves only
the equivalence proof, which passed, and no cell of the layout changed.
