abort_02: the end places of an aborted slice on the RTL of 2.3 and of 2.4
=========================================================================

Release 2.4 ends an aborted slice only at a CTU or CU boundary ("Avignon-AEC
interface", section Command port, Where an aborted slice ends). The patched
testbench of 2.4 (``eco/2.4/tb.patch``) checks every aborted slice against the end
places that the reference model writes into ``ends.hex``, and adds the cases of
"Testbench", section Release 2.4 patched testbench, to the default runs. It was built
and run from the repository root with ``scripts/bench_levels.sh``, which makes the
patched copy of a level, builds the simulator without C++ optimization and plays the
twelve default runs four at a time with ``+period_ns=8.695``:

.. code-block:: text

   scripts/bench_levels.sh 2.4 build/levels/2.4
   scripts/bench_levels.sh 2.3-tb2.4 build/levels/2.3-tb2.4
   scripts/bench_levels.sh frozen build/levels/frozen

Level 2.4 holds ``eco/rtl.patch``, ``eco/tb.patch``, ``eco/2.4/rtl.patch`` and
``eco/2.4/tb.patch`` in that order. Level 2.3-tb2.4 leaves out ``eco/2.4/rtl.patch``,
so it runs the new testbench on the RTL of 2.3. Level frozen is ``rtl/`` with the
locked testbench.

Cause and fix
-------------

On the RTL of 2.3 the motion predictor drops the record in hand when the abort
reaches it, so a slice can end after part 0 of a CTU command or after a CU command
whose PU commands never come (design review, R28). The RTL of 2.4 completes the CTU
or CU in hand and drops the rest. The testbench of 2.3 saw only the R28 point, and
only with ``+sweep_before=30``. The new checks see the fault in every default run
that aborts a slice.

Results
-------

=======================================  ==========================  ==========================
Run and case                             RTL of 2.3                  RTL of 2.4
=======================================  ==========================  ==========================
``errors``: ``abort`` early in a slice   FAIL, END after part 0      pass
``errors``: abort_go ``near_end``        FAIL, CU cut                pass
``errors``: abort_go sweep               FAIL at one point, END      pass
                                         after part 0
``workload``: 30 random aborts           FAIL, 4 CUs cut             pass, 29 aborted
``registers``: ``ends_intra`` sweep      FAIL, 5 errors              pass, 55 points
``short_slices``: ``ends_2nx2n``         FAIL, 12 errors             pass, 182 points
``sao_alf``: ``ends_two_pus``            FAIL, 12 errors             pass, 245 points
``wide_skip``: ``ends_spatial``          FAIL, 9 errors              pass, 90 points
``stalls``: ``ends_temporal_8x8``        FAIL, 9 errors              pass, 36 points
``edges``: ``ends_temporal_four``        FAIL, 13 errors             pass, 68 points
``registers``: truncated variant         pass                        pass
``stalls``: sink stalled                 pass                        pass
``stalls``: words missing                pass                        pass
``reset_axi``: ABORT, then AXI reset     not reached, 20 ID errors   pass, 4 points
every ``ID`` read                        FAIL, reads ``0x41454331``  pass
=======================================  ==========================  ==========================

The first line of each run on the RTL of 2.3 after the ``ID`` reads:

.. code-block:: text

   ERROR run=errors cycle=9848 case abort: the aborted slice ended with END 60000000000004f0 in place of command 526 (slice 5 of the run, its command 1), which is not a CTU or CU boundary
   ERROR run=errors cycle=26720 case registers: the aborted slice ended inside a CU, END 600000000000043d in place of command 2095 (slice 27 of the run, its command 38), 1 PU commands of the CU missing
   ERROR run=workload cycle=30882 case workload: the aborted slice ended inside a CU, END 6000000000000421 in place of command 2081 (slice 10 of the run, its command 167), 1 PU commands of the CU missing
   ERROR run=registers cycle=29252 case ends_intra: the aborted slice ended inside a CU, END 6000000000000423 in place of command 1284 (slice 37 of the run, its command 17), 2 PU commands of the CU missing
   ERROR run=short_slices cycle=9120 case ends_2nx2n: the aborted slice ended inside a CU, END 6000000000000424 in place of command 476 (slice 13 of the run, its command 9), 1 PU commands of the CU missing
   ERROR run=sao_alf cycle=8386 case ends_two_pus: the aborted slice ended inside a CU, END 6000000000000425 in place of command 421 (slice 12 of the run, its command 15), 2 PU commands of the CU missing
   ERROR run=wide_skip cycle=2858 case ends_spatial: the aborted slice ended inside a CU, END 6000000000000426 in place of command 269 (slice 6 of the run, its command 12), 2 PU commands of the CU missing
   ERROR run=stalls cycle=34866 case ends_temporal_8x8: the aborted slice ended inside a CU, END 6000000000000427 in place of command 1596 (slice 20 of the run, its command 21), 2 PU commands of the CU missing
   ERROR run=edges cycle=54164 case ends_temporal_four: the aborted slice ended inside a CU, END 6000000000000428 in place of command 3797 (slice 16 of the run, its command 17), 2 PU commands of the CU missing
   ERROR run=registers cycle=17 ID after reset: register 000 reads 41454331, expected 41454333 under mask ffffffff

On the RTL of 2.4 all twelve runs end with ``BENCH PASS``, for example:

.. code-block:: text

   abort_go case near_end: ABORT at E = GO+702, 23 core cycles before the first slice's END, second GO waiting; no slice and no command for the second GO, first slice was aborted, irq one axi_clk cycle after E, GO before E 1, BUSY after E 1, seen as withdrawn: pass
   end sweep ends_two_pus: 245 points, 237 aborted, 8 ended normally, 114 during a grant: pass
   workload aborts: 30 points, 29 aborted: pass
   abort_go case behind_truncated_slice: ABORT at E = GO+728, cmd_ready low for 60 cycles from E; no slice and no command for the second GO, first slice ended normally, irq one axi_clk cycle after E, GO before E 1, BUSY after E 1, seen as withdrawn, END held at the port, TRUNCATED and ABORTED: pass
   abort followed by an AXI reset 0 core cycles after the write response: slice aborted after PU 0 of the CU at command 17, next slice ended normally: pass

Workload figures
----------------

The ``workload`` run prints its figures before the new cases, and they are the same
on both RTLs and on the frozen level with the locked testbench:

=====================  ===========  ===========  ===========
Figure                 RTL of 2.3   RTL of 2.4   frozen
=====================  ===========  ===========  ===========
``bin_rate``           1.0468       1.0468       1.0468
``bin_rate_all``       0.7404       0.7404       0.7404
``cmd_latency``        11           11           11
``bin_latency``        5            5            5
``cycles``             17987        17987        17987
=====================  ===========  ===========  ===========

Run times
---------

Times of the 2.4 level, four runs at a time on a machine that other jobs shared. The
limit of a run is 40 seconds. Earlier plays of the same code, whose patch differed
only in comments and one unused counter, gave ``errors`` 20.5 s, 26.7 s alone, and
once 43.7 s of processor time while other jobs loaded every core. The testbench of
2.3 alone took 25.6 s for ``errors`` four at a time on this machine, so that run has
the least margin, and the new cases add one trial of about 0.6 s to it.

=====================  ========  ==================  ========
Run                    Time (s)  Run                 Time (s)
=====================  ========  ==================  ========
``workload``           14.9      ``derived``         10.9
``stalls``             7.6       ``sao_alf``         18.0
``registers``          14.0      ``short_slices``    22.4
``reset_core``         9.6       ``wide_skip``       4.5
``reset_axi``          8.5       ``errors``          25.5
``reset_both``         6.5       ``edges``           10.5
=====================  ========  ==================  ========

Locked testbench
----------------

The locked testbench passes all twelve runs on ``rtl/`` (level frozen), from 0.8 s
for ``registers`` to 16.1 s for ``derived``. Every case file that it reads is byte
for byte that of 700bc3a, and ``python3 model/make_cases.py`` writes every file of
``tests/cases`` again unchanged.

Checks seen to fail
-------------------

The RTL of 2.3 is the bad input for the place and cut-CU checks, the end sweeps, the
workload aborts, ``near_end`` and the ``ID`` value, as the lines above show. Two more
runs used a copy of ``tests/cases`` under ``build/neg``, with the CTU fields of
``ends_intra/ends.hex`` raised by 2 and ``ends_2nx2n/ends.hex`` removed, played from
that folder on the 2.4 build:

.. code-block:: text

   ERROR run=registers cycle=26830 case ends_intra: END 6000000000000423 in place of command 1129 (slice 30 of the run, its command 16) names CTU 35, expected 37 or the next
   ERROR run=short_slices cycle=7181 case ends_2nx2n: ends.hex has 0 lines, counts.hex says 17

The truncated variant failed on the RTL of 2.2, which lets a waiting GO run after
an ABORT, with ``scripts/bench_levels.sh 2.2-tb2.4 build/levels/2.2-tb2.4
+test=registers``:

.. code-block:: text

   ERROR run=registers cycle=6750 truncated slice ahead, ABORT at GO+716; the second slice ran in full after the ABORT; STATUS 00000011 after the ABORT, expected 00000010

The check that the later beats move the window by one cycle failed on
``ends_temporal_four`` in a first version that held back the first RELEASE instead,
because that case's first RELEASE falls inside the window.

Not checked
-----------

The sink-stalled, words-missing and AXI reset cases pass on both RTLs or are not
reached on 2.3, so no bad input has made them fail. The sweep's checks that
some point drops the last CU and that the window reaches the END have not failed
either. The sink-stalled case reads BUSY 0 during the stall, so the high BUSY of R33
is not seen. The sign-off command's bench check on the 2.4 configuration was not run,
and the new cases were not played in the four-state simulator.
