route_22: release 2.6, the layout, views, own checks and the figures recorded
=============================================================================

``make gds`` ran the whole flow from the mended RTL with the settings, outline, macro
places, pins and grid of 2.2, then ``make views`` built sign-off's extraction and the
views, and the own checks ran on that extraction. The layout was built three times,
each from committed files: on the first mends (flow estimate +0.33 ns), on the final
RTL (+0.36 ns, DEF checksum ``d8dcf8d3...``), and after a constraint trial described
below, again on the final RTL with the same DEF checksum. Global routing left 89
tracks above the adjusted capacity on 76 gcell edges, all with free tracks and none
short, and detailed routing ended with 0 violations.

.. code-block:: text

   signoff run signoff/avignon_aec.toml --record -j 8 --out build/signoff-record \
     --only lock,design,bench,size,placement,routing,power,ir,slack,sdc,constrained,exceptions,clocks,electrical,parasitics,corners,goals,rebuilt,equiv,structure

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 230 s
   PASS  slack        45 of 45 items passed, 315 s
   PASS  power        4 of 4 items passed, 703 s
   PASS  ir           2 of 2 items passed, 998 s
   PASS  goals        9 of 9 items passed, 0 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PARTIAL avignon_aec (not signed off): 20 passed; not applicable: record

=========================  ==============  ==============
Figure                     2.6             2.5 (route_20)
=========================  ==============  ==============
``setup_slack_ns``         +0.211          +0.261
``hold_slack_ns``          +0.073          +0.088
``power_mw``               25.03           24.78
``synth_cells``            72,071          70,102
``wire_length_um``         5,027,300       4,928,900
``timed_endpoints``        58,301          57,899
``excepted_endpoints``     27,528          25,928
``bench_bin_rate``         1.0533          1.0533
``bench_bin_latency``      4               4
``bench_cycles``           17,863          17,863
=========================  ==============  ==============

The worst setup path runs from a candidate register of the syntax parser to the
context bank SRAM of bank 1 (``u_syntax_parser.cand[0][22]`` to
``u_context_unit.g_bank[1].u_bank.u_macro``), the worst hold path from ``scan_in[1]``
in shift mode at the fast corner. Synthesis grows by about 2,000 cells, of which the
decoder, the aligner and the stream buffer take about 200 and the rest moves with the
synthesis of the whole block.

Own checks
----------

The first run of the own checks passed all but the Liberty check::

  scan shift: PASS, 3211 bits compared, 10 SRAMs unchanged
  clock balance: slow core_clk skew 0.188 ns, within 0.250 ns
  clock balance: slow axi_clk to core_clk 0.056 ns, within 0.150 ns
  clock balance: fast core_clk skew 0.105 ns, within 0.150 ns
  clock balance: fast axi_clk to core_clk 0.011 ns, within 0.150 ns
  PASS tb_top_reset no_x: 2 checks
  directed cases: 0 of 3 cases differ from the model
  check: 884 of 884 spare cells unchanged in build/flow/avignon_aec/final/avignon_aec.def
  gated_share: PASS, share 0.91398 is at least 0.90000
  gating compare runs: PASS in 24 s
  liberty check: slow_1p08V_125C: 409 ports, 757 slacks, largest difference +259.8 ps at rst_n setup, 1 outside -10.0/+2.0 ps, 0 other problems, FAIL

The bound on ``rst_n``, ``axi_rst_n`` and ``test_mode`` (one ``axi_clk`` period,
``-ignore_clock_latency``) leaves the capture latency out. Its worst path from
``rst_n`` now runs through the test-mode bypass into a context unit register (5.64
ns), while in 2.5 it ended at an output. The view's arcs to registers count from the
clock pin, so under the same bound the wrapper found the arc to ``col_ready`` worst
(5.90 ns). A trial that dropped ``-ignore_clock_latency`` from the constraints made
the check worse (+2,811 ps at ``rst_n``, since the check's wrapper bounds are built
for the latency-free bound) and was reverted, which rebuilt the same layout. The
check's block session now times the bounded inputs' paths to the registers with the
capture latency, as the view does, and leaves the bound to sign-off::

  liberty check: slow_1p08V_125C: 409 ports, 757 slacks, largest difference -7.0 ps at s_axi_rdata[6] setup, 0 outside -10.0/+2.0 ps, 0 other problems, PASS
  liberty check: typ_1p20V_25C: 409 ports, 757 slacks, largest difference -2.0 ps at cmd_data[48] hold, 0 outside -10.0/+2.0 ps, 0 other problems, PASS
  liberty check: fast_1p32V_m40C: 409 ports, 757 slacks, largest difference -1.3 ps at binrsp_cu[29] hold, 0 outside -10.0/+2.0 ps, 0 other problems, PASS
  own-liberty-fails: the Liberty check failed on bs_valid with its setup arc scaled, as it must

``rst_n`` now agrees to 3.7 ps (5.905 ns in the block, 5.902 ns in the view). The
views thus do not carry the latency-free bound on the resets, and the interface says
so.

The clock trees are longer than in 2.5 (insertion 2.90 to 3.09 ns at the slow
corner), and the core clock's skew rises from 0.145 to 0.188 ns slow and from 0.068
to 0.105 ns fast, within both limits.

Not run here: DRC, LVS, gate-level runs, coverage and mutants, which the clean-clone
run route_23 makes.
