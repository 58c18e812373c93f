fix_02: two faults of release 2.5 at the ports, their tests and mends
=====================================================================

Release 2.5 (commit c3dfc0b, ``rtl/`` as at e3b23ee) left two faults at its ports.
Each got cases in the project's testbench, written from "Avignon-AEC interface" and
the requirements with the reference model, and each case was run on the RTL of 2.5
and on the mended RTL with ``scripts/bench_levels.sh``.

========  =============================================  ==========================================
Fault     Cause in the RTL of 2.5                        Mend
========  =============================================  ==========================================
1         the collocated input discarded words at the    the block counts the parity runs between
          head of the stream only on a demand and kept   the head of the stream and the latest
          a CTU loaded ahead across slices, so after     slice and discards the words of earlier
          two truncated or aborted slices in a row the   runs as they arrive; a new run drops the
          third slice took words of the first one,       CTU held ahead; GO waits while three runs
          whose picture had the same parity              are behind
2         the decoder shifted at most 32 bits a cycle    bins are decided as MPS during any
          and decided only bypass bins during a zero     normalization once their values cannot
          run, from 32 shifts on and while 9 words of    change, from the first cycle after the
          the slice were stored; in the valueS bound     LPS; the stream buffer and aligner tell
          state every bypass pair took two cycles        whether the slice holds the bits the
                                                         normalization can read or a one with 8
                                                         bits after it; pairs take one cycle in
                                                         the bound state, also across rS1 = 254
========  =============================================  ==========================================

``ID`` steps to ``0x41454335``. The interface states the source's duty to send the
words of every P, F or B slice that the core starts, the run count, and that the
latency of a request holds after long zero runs.

Tests on the RTL of 2.5
-----------------------

Five cases play inside the default runs ``derived`` and ``short_slices``, so the
bench keeps its twelve runs. ``scripts/bench_levels.sh e3b23ee build/bench_25`` failed
every run at the first read of ``ID`` (``reads 41454334, expected 41454335``), and the
new cases with these first lines:

========================  ================  ================================================
Case                      Run               First failing line
========================  ================  ================================================
``col_two_aborts``        ``derived``       ``command 5745 (slice 28 of the run, its command
                                            3) mismatch: expected 0000000000000000 received
                                            00000000003dff99``
``col_two_aborts_ahead``  alone             ``command 785 (slice 2 of the run, its command 3)
                                            mismatch: expected 00000000fff6fff1 received
                                            000000000006fff4``
``bound_decode``          ``short_slices``  ``bin latency 9 above the bound of 5, grant 175
                                            (00002c3c) op 0 ctx 9 arg 0 value 01``
``bound_bypass``          ``short_slices``  ``bin latency 8 above the bound of 5, grant 237
                                            (000036b8) op 1 ctx 9 arg 8 value 00``
``zero_runs``             ``short_slices``  ``bin latency 6 above the bound of 5, grant 301
                                            (00002400) op 3 ctx 30 arg 255 value ff``
========================  ================  ================================================

``col_two_aborts_ahead`` ran alone (``+test=col_two_aborts
+case=col_two_aborts_ahead``), since ``derived`` stops at its error limit in the case
before it.

Tests on the mended RTL
-----------------------

``scripts/bench_levels.sh shipped build/bench_new``: 12 of 12 runs pass. Each run
holds every request taken with its slice in the block to the bound, and the largest
latency is 4 in every run. ``short_slices`` now holds 18,145 requests (9,543 before
the new cases), among them 7,476 of ``bound_decode``, 602 of ``bound_bypass`` and 524
of ``zero_runs``. In ``derived`` the third slice of both two-abort cases decodes with
its own words, and by the second END the block has taken every word of the first
slice.

The engine unit test (``tests/unit/engine/run.sh``) had failed its build since 2.0,
because its SRAM models lacked ``scan_en``, and left the decoder's look-ahead inputs
open. With both mended it also counts the cycles of every slot taken once the slice
is in the block. Over 8 seeds, the three case styles and source gaps of 0, 60 and 95%
(72 runs), 449,537 such slots each took one cycle, and 582,474 bin values matched the
model. With the look-ahead held off (``+no_ahead``) the slot check fails, as it must.
``run.sh`` passes 61 of 61, and the motion unit test passes with its collocated input
connected to the new ports.

Sign-off's RTL checks
---------------------

``signoff run signoff/avignon_aec.toml --only lock,design,bench,coverage,mutants -j 6``
on the mended RTL and the testbench before the case ``truncated_runs``::

  PASS  design       14 of 14 items passed, 3 s
  PASS  bench        16 of 16 items passed, 439 s
  PASS  coverage     3 of 3 items passed, 448 s
  PASS  mutants      2 of 2 items passed, 832 s

The lock failed on that run, because the case table of ``tests/cases/README.rst``, a
locked file, had been extended; the table went back to the locked text, the cases
are described in "Avignon-AEC testbench", and the lock passes. Coverage reached
97.5% of lines and 97.1% of branches. Of the mutants, 28 of 30 and 19 of 20 were
caught. The survivors:

* 3 (all draws), in the parser's list use, survives since 2.0.
* 21 (all draws) holds ``buffer_one`` of the aligner at 1 while the slice's last
  word has not arrived, so the decoder would decide bins past a truncation inside a
  zero run. The case ``truncated_runs`` (ten slices cut 100 to 251 bits into the
  zero run after an LPS, in the ``errors`` run) answers it: on a copy of the RTL with
  that change the ``errors`` run fails at ``case truncated_runs: response 00 to the
  request of grant 56 (000030d0) op 0 ctx 44 arg 0 that the truncation leaves without
  one``, and on the RTL it passes. In CI and in the clean-clone run route_23 the
  ``errors`` run catches mutant 21 (29 of 30 and 19 of 20 caught).
* 101 (control draw) turns the condition that clears bytes 8 to 11 of the stream
  buffer's byte queue into its inverse, so those bytes are cleared whenever no word
  is written. They hold data only after a beat is accepted onto 4 queued bytes, and
  the next cycle always writes a word: the ready that took the beat held 3 words of
  room and a free slice end. No test was found that reaches it, and none is claimed.

Not checked
-----------

* A slice whose GO waits for the run count: three damaged slices in a row with the
  source holding back their words. No case reaches it.
* The bin latency while the slice is not yet in the block. The bound excuses a stall
  for bits that have not arrived, and the decoder then waits for bits as before.
