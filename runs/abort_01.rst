abort_01: the cases of the new ABORT rule on the RTL of 2.2 and of 2.3
======================================================================

The patched testbench (``eco/tb.patch``) adds the cases of "Avignon-AEC interface",
section ABORT against the take of GO, to the ``errors`` run, and plays them alone
with ``+test=abort_go``. It was built with Verilator (``--binary --timing``, at -O0 to
save build time) and run from the repository root with ``+period_ns=8.695`` on three
designs: the RTL of release 2.2 (``rtl/``), the same with ``eco/rtl.patch`` applied,
and, for the locked testbench, ``rtl/`` alone.

Cases
-----

The sweep writes a GO behind a running slice and places the ABORT write at even
offsets around the end of that slice, once with the RELEASE of the coefficient parser
held back one cycle, which moves the take of GO by one core cycle. From what the
ports show at each point (an END command with reason 2 for the second GO or none,
``irq`` one ``axi_clk`` cycle after the write's edge or later, and GO in a read right
after the write) it finds the one core edge R at which the core was ready, and fails
unless exactly one R explains every point and every row of the table is met.

=================================================  ===============  =================
Case                                               Patched RTL      RTL of 2.2
=================================================  ===============  =================
sweep, R at E − 3 or earlier                       8 points, pass   the run stops at
                                                                    20 errors
sweep, R at E − 2 or E − 1                         2 points, pass
sweep, R at E                                      1 point, pass
sweep, R at E + 1 or later                         17 points, pass
every R − E from −4 to +4                          met, pass
R at E, ABORTED cleared before the parser's abort  pass
GO behind a slice in progress                      pass             FAIL: the second
                                                                    slice ran in full
GO and ABORT in one write, a GO pending            pass             FAIL, as above
GO and ABORT in one write, slice running           pass             pass
GO and ABORT in one write, idle                    pass             pass
core reset while GO is set                         pass             pass
GO and ABORT written inside a core reset           pass             pass
ended slice, its END held with ``cmd_ready`` low   pass             not reached
=================================================  ===============  =================

The first failing lines on the RTL of 2.2:

.. code-block:: text

   ERROR run=errors cycle=19262 GO behind a slice in progress; the second slice ran in full after the ABORT; STATUS 00000011 after the ABORT, expected 00000010
   ERROR run=abort_go cycle=16780 sweep held 0, ABORT at GO+708; the second slice ran in full after the ABORT; STATUS 00000011 after the ABORT, expected 00000010

On the patched RTL every run of the patched testbench passes: ``errors`` and
``abort_go`` (36 cases) and the eleven others, whose output on the RTL of 2.2 is that
of the locked testbench byte for byte. The locked testbench still passes its
``errors`` and ``registers`` runs on ``rtl/``. The sign-off command's bench check on the
ECO configuration, which builds the patched testbench its own way, passed all twelve
runs (16 items, 106 s).

The sweep's own checks were seen to fail: with ``+sweep_before=-4`` the window misses
the take, and the run fails with six edges R that explain the outcomes and every row
unmet.

Listed miss
-----------

With ``+sweep_before=30`` the sweep also places an ABORT 23 core cycles before the end
of the first slice. That slice then ends with its END command right after the command
of a CU whose PU command is lost, on the RTL of 2.2 as well:

.. code-block:: text

   ERROR run=abort_go cycle=21518 case registers command 1104 (slice 26 of the run, its command 38) mismatch: expected 0000000000040000 received 600000000000043d

The interface has an aborted slice end at a command boundary, so this is a fault of
the frozen motion predictor (design review, R28). It stays in the testbench as a
listed miss, outside the default window of 16 cycles that the signed-off runs use,
and is open.

Not checked: the optimized Verilator build's run times outside the sign-off command,
an ABORT followed by an AXI reset, the truncated variant of a GO waiting behind an
ended slice, and the cases in the four-state simulator.
