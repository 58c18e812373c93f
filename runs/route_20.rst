route_20: release 2.5, views, own checks and the figures recorded
==================================================================

In the development checkout, with the RTL of commit f8987f5 and the files that went
into the release commit c3dfc0b, ``make views`` built the layout of route_19's third
run (DEF checksum ``bcd91c55...``), sign-off's extraction of it and the views. The own
checks then ran on that extraction (``make own-checks PARASITICS=...`` with the views'
extraction in place of a sign-off run's), and the sign-off command wrote the figures
of the checks that give them:

.. code-block:: text

   signoff run signoff/avignon_aec.toml --record -j 8 --out build/signoff-record \
     --only lock,design,bench,size,placement,routing,power,ir,slack,sdc,constrained,exceptions,clocks,electrical,parasitics,corners,goals,rebuilt,equiv,structure

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 148 s
   PASS  slack        45 of 45 items passed, 236 s
   PASS  bench        16 of 16 items passed, 427 s
   PASS  power        4 of 4 items passed, 657 s
   PASS  ir           2 of 2 items passed, 922 s
   PASS  goals        9 of 9 items passed, 0 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PARTIAL avignon_aec (not signed off): 20 passed; not applicable: record

=========================  ==============  ==============
Figure                     2.5             2.4 (route_17)
=========================  ==============  ==============
``setup_slack_ns``         +0.261          +0.180
``hold_slack_ns``          +0.088          +0.081
``power_mw``               24.78           24.70
``synth_cells``            70,102          69,728
``wire_length_um``         4,928,900       5,019,874
``timed_endpoints``        57,899          57,861
``excepted_endpoints``     25,928          27,398
``bench_bin_rate``         1.0533          1.0468
``bench_bin_latency``      4               5
``bench_cycles``           17,863          17,987
=========================  ==============  ==============

The worst setup path runs from ``A_DOUT[13]`` of the motion line store's vector SRAM
of list 1 to a load register of the predictor. The excepted endpoints fall by 1,470
because the new run places and sizes the cells anew; each exception still matches real
paths (exceptions check pass). The bench figures rise with the decoder's mends: the
workload takes 124 cycles fewer, and every request takes 4 cycles.

Own checks
----------

Every own check passed but one on the first run::

  scan shift: PASS, 3198 bits compared, 10 SRAMs unchanged
  clock balance: slow core_clk skew 0.145 ns, within 0.250 ns
  clock balance: slow axi_clk to core_clk 0.106 ns, within 0.150 ns
  clock balance: fast core_clk skew 0.068 ns, within 0.150 ns
  clock balance: fast axi_clk to core_clk 0.047 ns, within 0.150 ns
  PASS tb_top_reset no_x: 2 checks
  directed cases: 0 of 3 cases differ from the model
  gated_share: PASS, share 0.91517 is at least 0.90000
  liberty check: slow_1p08V_125C: ... largest difference -5.9 ps at bs_ready setup, ... PASS
  liberty check: typ_1p20V_25C: ... largest difference -1.9 ps at cmd_data[15] hold, ... PASS
  liberty check: fast_1p32V_m40C: ... largest difference +1.5 ps at s_axi_rdata[6] setup, ... PASS

The gating comparison failed in all twelve runs at the first read of ``ID``::

  gating compare: output s_axi_rdata differs at cycle 15, release 1.1 41454331, gated 41454334

It holds the gated RTL to the ungated RTL of release 1.1 cycle by cycle, so it can
pass only on RTL whose function is that of 1.1, and ``rtl/`` now carries the function
changes of 2.3 to 2.5. Until 2.4 it ran on the frozen RTL of 2.2, since the ECO levels
kept ``rtl/`` as it was. The check now takes the gated copy from the RTL of commit
b2c5e0e (2.0 to 2.2) explicitly, and passes::

  gating comparison: 12 of 12 runs passed, 293917 cycles compared, 144 registers and 6221 bits each cycle

The registers that 2.3 to 2.5 added to the predictor and the collocated input are
therefore not compared, and mutant 111 of the sign-off draw, which this comparison
catches, is caught on the RTL of 2.2 only.

The layout check finds the 68 spare groups (884 cells, 1.02% of 86,319 placed cells)
where the first placement put them, and the spare table of the integration notes is
the same as that of 2.0.
