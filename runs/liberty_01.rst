liberty_01: why the Liberty views of 2.1 read tighter than the block
=====================================================================

Run route_11 left the own Liberty check of 2.1 failing: the setup of
``s_axi_araddr[11]`` read 11.5 ps (slow) and 10.1 ps (typical) less slack in the view
than in the routed block, against a bound of 10.0 ps. This record finds the cause and
runs the corrected check on the layout and views of route_11 (commit f3c8daa).

Cause
-----

The block's worst setup path from ``s_axi_araddr[11]`` ends at
``u_register_file.u_regs_axi.r_data[9]``: 3.33071 ns of data path from the port, a
library setup time of 0.34731 ns and a capture clock latency of 2.01788 ns behind
the read data gate, so the input needs 1.66014 ns before the clock at slew 0. The
view's setup table for the same input gives 1.67168 ns at its first point (clock and
input slew 0). No other endpoint of the port needs more, and clock reconvergence
adds nothing to the port's path.

In a timing session on the same database, SPEF and constraints, with every other
signal input at the largest slew of its own table in the view (its
``max_transition``, about 2.507 ns), the worst path of ``s_axi_araddr[11]`` needs
1.67168 ns, exactly the view's figure. The address bits meet in the read address
decode, and there the late slew at a gate's output is that of its slowest input, so
each delay behind the gate grows. The timing-model writer thus characterizes each
input with the other inputs at their largest slews. A first version of the corrected
check that set those slews for the early analysis too moved the hold slacks of the
block away from the view's (``bs_keep[0]`` by 10.4 ps at the slow corner), while the
view's hold arcs equal the block's at slew 0: the condition holds for the late
analysis alone, and the check now sets it so.

Corrected check
---------------

``flow/liberty_check.tcl`` now records each input's slacks a second time, the other
inputs at their ``max_transition`` for the late analysis, and
``scripts/compare_liberty.py`` bounds the view against that figure (10 ps of
pessimism, 2 ps of optimism) and against the block at slew 0 (2 ps of optimism).
The three corners ran with the check of the development checkout on the build of
route_11::

  liberty check: slow_1p08V_125C: largest effect of the other inputs' slews -11.5 ps at s_axi_araddr[11] setup; the view shows -11.5 ps against the block at slew 0
  liberty check: slow_1p08V_125C: 409 ports, 757 slacks, largest difference -6.2 ps at binrsp_valid setup, 0 outside -10.0/+2.0 ps, 0 other problems, PASS
  liberty check: typ_1p20V_25C: largest effect of the other inputs' slews -10.1 ps at s_axi_araddr[11] setup; the view shows -10.1 ps against the block at slew 0
  liberty check: typ_1p20V_25C: 409 ports, 757 slacks, largest difference -2.1 ps at binrsp_valid setup, 0 outside -10.0/+2.0 ps, 0 other problems, PASS
  liberty check: fast_1p32V_m40C: largest effect of the other inputs' slews -6.5 ps at s_axi_araddr[11] setup; the view shows -6.5 ps against the block at slew 0
  liberty check: fast_1p32V_m40C: 409 ports, 757 slacks, largest difference -1.5 ps at binrsp_valid setup, 0 outside -10.0/+2.0 ps, 0 other problems, PASS

Under the view's condition every input agrees with the view to 0.1 ps, except the
inputs bounded by ``set_max_delay`` (``rst_n`` -4.7 ps, ``axi_rst_n`` -0.5 ps and
``test_mode`` -0.4 ps at the slow corner). The largest difference left is an output's
clock-to-output setup, ``binrsp_valid`` at -6.2 ps (slow); its cause was not traced.
The view shows at most 0.7 ps more slack than the block (``s_axi_rdata[16]``, slow).
The same check on the slow view with the setup arc of ``bs_valid`` scaled by 1.1
(``scripts/bad_liberty.py``) failed::

  liberty check: slow_1p08V_125C: 409 ports, 757 slacks, largest difference -153.2 ps at bs_valid setup, 1 outside -10.0/+2.0 ps, 0 other problems, FAIL

Not run here: the whole ``make signoff`` with this check, which run route_12 does on
a clean clone. The views' inputs still carry the condition's pessimism for the chip,
up to 11.5 ps at the slow corner, as the integration notes say.
