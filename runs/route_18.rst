route_18: make signoff on the release commit of 2.4, out of memory
===================================================================

A clean clone of commit 340fbcd (release 2.4, tag v2.4) under ``/var/cache``, in an
empty home, ran a plain ``make signoff`` from 06:48 UTC. ``make views``, ``make
eco-views`` and ``make eco24-views`` rebuilt release 2.2, the ECO of 2.3 and the ECO
of 2.4 from the committed files, with the synthesis of each patched copy, and at 07:27
the three sign-off runs started side by side, as the ``signoff`` target then asked
(``-j 3``). Beside them, the development checkout ran ``signoff run
signoff/avignon_aec_2.4.toml --release`` from 06:48.

The machine has 47 GB. Each sign-off run of this block grew to 10 to 12 GB in the
sign-off command's own process, beside up to four DRC decks of 1 to 4 GB each. The
kernel stopped three processes:

=====  ====================================================  =================================
Time   Process stopped                                       State of its run
=====  ====================================================  =================================
07:42  the ``--release`` run of 2.4 in the development       16 checks passed (lock, frozen,
       checkout                                              equiv, slack and LVS among them)
08:02  the run of 2.4 in the clone                           ``make signoff`` fails
08:29  the run of 2.2 in the clone, chosen by its OOM score  slack, corners and the checks
       so that the runs of 2.3 and 2.4 could go on           before them passed
=====  ====================================================  =================================

.. code-block:: text

   Out of memory: Killed process 10849 (python3) ... anon-rss:10729052kB ... oom_score_adj:500
   Out of memory: Killed process 20687 (python3) ... anon-rss:11224244kB ... oom_score_adj:0
   Out of memory: Killed process 20637 (python3) ... anon-rss:11321560kB ... oom_score_adj:800

The run of 2.2 was given the higher OOM score at 08:29, when the whole sign-off of 2.4
with its release bars started again in the clone (run release_05), because 2.2's
configuration and layout are those of route_15, where it passed, and the DEF rebuilt
here has the same checksum. Four DRC processes that the stopped run left were ended
by hand.

The run of 2.3 in the clone went on alone with release_05:

.. code-block:: text

   PASS  slack        45 of 45 items passed, 3666 s
   PASS  lvs          13 of 13 items passed, 3056 s
   PASS  drc          3 of 3 items passed, 7186 s
   PASS  gatesim      24 of 24 items passed, 7292 s
   PASS  mutants      2 of 2 items passed, 7803 s
   PASS  goals        14 of 14 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS avignon_aec_eco: 31 passed; not applicable: lock, levels, faults

Release 2.3's configuration passed on the release commit of 2.4, with its recorded
figures, and its own and ECO checks followed, all passing: scan shift, clock balance
(core_clk skew 0.214 ns slow and 0.097 ns fast), the four-state reset run, the
directed cases, the gating share and comparison, the Liberty check at three corners,
the spare paths, the masks against 2.2 and the abstract, with their failing inputs.
``make signoff`` ended at 09:53 with status 2, for the two runs that the kernel had
stopped.

The lock check of each run in the clone reads N/A, because the clone has no locked
files beside it; the lock check passed in the development checkout at the same
commit (the ``--release`` run above and ``signoff lock``).

After the run, ``python3 scripts/release_compare.py doc/release_2.4.rst`` on the
clone's ``build/eco24/views`` and routed DEF found all 5 files equal to the
checksums of the release note (``release compare: PASS, 5 files equal the note``),
the comparison that ``make release-build RELEASE=2.4`` makes.

Fix
---

``make signoff`` now runs at most two sign-off runs at once: the frozen level beside
the ECO levels, which follow one another (commit 2ff8fa9). A whole run then takes
about three and a half hours on this machine, with the rebuild. That run was not made
in this session, so the plain ``make signoff`` with status 0 that the release asks for
is still missing.
