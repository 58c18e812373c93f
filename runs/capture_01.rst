capture_01: what the capture mode times
=======================================

In route_09 the capture mode reported exactly the shift mode's worst setup and hold
(+27.130 ns and +0.061 ns). This record shows why, and names the worst path from
register to register in capture mode, so that it is seen that capture times the
functional paths at the test clock's 40 ns.

2.0: sign-off's reports (route_09)
----------------------------------

The ten setup paths of each report at the slow corner (``timing/capture`` and
``timing/shift`` of route_09's output, ``setup.rpt``) are the same in both modes:
five ``set_max_delay`` paths from ``axi_rst_n`` to the AXI ready and valid outputs
(+27.78 to +28.02 ns) and five from the input ``s_axi_araddr[10]`` to the read data
registers, the worst being ``u_register_file.u_regs_axi.r_data[14]`` at +27.130 ns.
Both are port paths, whose budgets the two test modes share, so the worst setup
of both modes is the same port path. The worst hold at the fast corner
(``hold.rpt``) is the register path from ``u_syntax_parser.u_record.build[189]`` to
``u_motion_predictor.u_line_store.queue_entry[339]`` at +0.061 ns in both modes: a short
path between registers that both modes time. The reports list the worst paths of
the whole mode only, so no register-to-register setup path appears in them.

2.1: the worst register-to-register paths in capture mode
---------------------------------------------------------

``make capture-paths`` (``flow/capture_paths.tcl``) reads the routed database of 2.1 (commit f3c8daa) in one
corner with the capture mode's constraints (``constraints/capture.sdc``) and sign-off's
extraction of that layout (``signoff run --only parasitics``), and reports the worst
path from a register clock pin to a register data pin::

  slow corner, setup
  Startpoint: u_motion_predictor.in_record[148]$_DFFE_PP_ (clocked by scan_clk)
  Endpoint:   u_motion_predictor.word_recip[1]$_DFFE_PP_ (clocked by scan_clk)
      2.361   launch clock at the register
      9.921   data arrival time
     40.000   capture edge of scan_clk, period 40 ns
     -0.260   clock uncertainty
     -0.346   library setup time
     41.596   data required time
     31.675   slack (MET)

  fast corner, hold
  Startpoint: u_motion_predictor.u_neighbours.ring[1333]$_DFF_P_
  Endpoint:   u_motion_predictor.u_neighbours.ring[410]$_DFF_P_
      1.010   data arrival time
      0.927   data required time
      0.083   slack (MET)

The setup path is the predictor's reciprocal path, 7.56 ns of logic from the launching
clock pin to the capturing data pin. In the functional mode the same path is the worst
between registers at the slow corner, +0.370 ns at 8.695 ns (route_11, sign-off's
``timing/func/slow_1p08V_125C/setup.rpt``); in capture mode it has the 40 ns of the
test clock. So capture times the
functional paths, and its worst setup figure is a port path only because the port
budgets of the test modes leave less room than 40 ns leaves the logic. The hold path is
a register path between two gated groups of the neighbour ring.
