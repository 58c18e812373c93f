Design review
=============

The architecture was reviewed against the requirements before design work began. Each
finding below was shown with a failing case, and the plan was changed as stated. A
second review of the plan added the cases S1 to S5. The last column names the
testbench run (``+test=NAME``) or the flow run that covers the finding.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Symmetric B and dual-hypothesis F make the second vector by scaling the
       finished first one, and a 2NxN CU chains two such scalings. Counted stage by
       stage, the 11-cycle target became 14 cycles.
     - serious
     - Candidate select and MVD addition fold into the scaler's last stage, the first
       PU's vector is forwarded to the second PU's candidate before the transport
       registers, and a derived vector has priority on a scaling unit.
     - ``derived`` run, ``workload`` run, and the motion unit bench at
       ``MV_SCALERS`` = 2
   * - R2
     - Counting only the parser's bins over the cycles it owned left hand-over cycles
       uncounted, so one CU could read 0.69 or 0.9 by choice of accounting.
     - serious
     - The bin rate counts every cycle from slice start to the last command in which
       the decoder is not granted. The whole-workload rate is reported beside it.
     - ``workload`` run (``FIGURE bin_rate``, ``FIGURE bin_rate_all``)
   * - R3
     - The AVS2 context set has 270 contexts with SAO and ALF, so 256 bank words
       aliased contexts in every slice that enables SAO or ALF.
     - serious
     - The 252 slice contexts stay in the banks, the 18 CTU-level contexts live in
       flops on the same candidate select.
     - ``sao_alf`` run
   * - R4
     - Writing 256 initial states at every slice start cost 256 counted cycles, so a
       one-row slice read 0.84 bins per cycle.
     - serious
     - A valid bit per context, cleared in one cycle, returns the initial state of
       every unwritten context.
     - ``short_slices`` run
   * - R5
     - A cell overrun of 9 to 15% made the rule "nearest 31,000" pick two or three
       scaling units, which stall bi-predicted CUs.
     - serious
     - ``MV_SCALERS`` is the value nearest 31,000 among those that meet the bin-rate
       and latency targets.
     - synthesis and placement count for each value tried (run records)
   * - R6
     - The collocated and left-column buffers did not fit the unit estimates, and the
       area per cell was below a NAND2.
     - serious
     - Estimates rebuilt from storage bits, outline derived from the measured area,
       chain lengths balanced without a fixed cap.
     - first synthesis and floorplan run records
   * - R7
     - An asynchronous reset of one domain changed flops inside the other domain's
       setup window.
     - serious
     - Both resets are asserted and released synchronously to their own clocks, and
       parameters are latched only while the AXI domain is out of reset.
     - ``reset_core``, ``reset_axi`` and ``reset_both`` runs
   * - R8
     - After a truncated slice or a core reset, the collocated stream stayed shifted
       against the CTUs.
     - serious
     - ``col_last`` marks each CTU, the first beat after a core reset starts a slice,
       mismatch and truncation raise status and the interrupt, and an abort bit ends
       a slice.
     - ``errors`` run
   * - R9
     - The coefficient parser learned of a CU only from the command port, which a
       stalled sink could hold back.
     - serious
     - The grant carries a CU descriptor.
     - ``stalls`` run (grant with ``cmd_ready`` low)
   * - R10
     - A run of 64x64 skip CUs needs 16 line-store writes per list each and stalled
       the parser near 0.19 bins per cycle.
     - minor
     - A write queue and a one-CTU-ahead read. The remaining cost is a listed bubble.
     - ``wide_skip`` run
   * - R11
     - Counters in the AXI domain missed one-cycle core events.
     - minor
     - Counters sit in the core domain and are read as a snapshot.
     - ``registers`` run
   * - R12
     - The latency checks fired whenever a stall run held ``cmd_ready`` low.
     - minor
     - The bound counts only cycles with ``cmd_ready`` high and the CU's collocated
       data present.
     - ``stalls`` run
   * - R13
     - ``binreq_ready`` had no output budget.
     - minor
     - The limits give the bin port 3.5 ns in both directions.
     - sign-off timing (``sdc`` check)
   * - R14
     - A core of exactly 1.6:1 gave a die outside the aspect goal.
     - minor
     - The die is 1.6:1 and the core is derived inside it.
     - floorplan check and the ``outline_aspect`` goal
   * - R15
     - The planned size of 62,000 cells read as a loosened size limit.
     - not changed
     - It is twice the estimate because synthesis settings alone move the count by
       half. The estimate is held by the sizing rule of R5.
     - synthesis size check

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A slice could start on reset values or on half-written parameters, because the
       first beat after reset started it whatever software had written.
     - serious
     - The ``GO`` bit of ``CTRL``. A slice starts only while it is set, latching
       clears it, and either reset clears it. Beats wait in the bitstream buffer.
     - ``registers`` and ``reset_axi`` runs
   * - S2
     - Skew between the ``clk`` and ``axi_clk`` ports was neither limited nor timed,
       so a 200 ps late ``axi_clk`` broke hold on core-to-AXI paths.
     - serious
     - A maximum port skew of 200 ps is specified for chip integration (Avignon-AEC
       interface, Integration notes) and added to the uncertainty between the two
       clocks.
     - sign-off timing with the skew in the constraints
   * - S3
     - After a truncated or aborted slice, the collocated words of the lost CTUs were
       taken by the next slice's CTUs.
     - serious
     - ``col_tag`` carries the picture parity and CTU address, and words are dropped
       until the tag matches the CTU needed. From release 2.6 the block also counts
       the parity runs of the stream and discards the words of earlier runs as they
       arrive, so two damaged slices in a row leave no words for a later picture.
     - ``errors`` run; two aborted slices in a row in ``derived`` (run fix_02)
   * - S4
     - Truncation, abort or core reset during a grant left the coefficient parser
       waiting or out of step.
     - serious
     - ``binrsp_revoke`` withdraws the grant, and requests before the answering
       release are discarded.
     - ``errors`` and ``reset_core`` runs
   * - S5
     - A flop cleared through an asynchronous pin changed the other domain's inputs
       without a timed path.
     - serious
     - Every flop is reset synchronously through its data input, so every path into
       the other domain is timed.
     - the synchronous-reset check of ``make test`` on the placed netlist, and the
       crossing check of sign-off

Derivative 2.0
--------------

The plan of derivative 2.0, which gates the clocks of the motion units and adds
spare cells, was reviewed before its RTL was written.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R16
     - The plan took each enable from the Motion units table of the clock-gating
       document, which gives the PU vectors only "a group or single result written".
       The RTL also loads ``pu_vector[0][l]`` on ``fetch_go & cu_spatial`` and on
       ``skip_second``. With the hold logic removed, a spatial skip or direct CU in a
       B slice would keep the previous CU's vectors, send them in its PU command and
       write them into the neighbour ring and the line store.
     - high
     - Every enable is derived from all load conditions of its group in the RTL, and
       the table is corrected.
     - ``workload`` and ``wide_skip`` runs; the per-gate checks of the motion unit
       bench; the comparison of every gated flop with release 1.1 over the twelve
       top-level runs (``make gating-compare``)
   * - R17
     - Spare flops placed before global placement would be scan flops with SCE tied
       low. The stitcher takes every scan flop into a chain, so a spare would load its
       tied D while shifting and turn every later bit of its chain to 0. Leaving them
       out of the chains fails the layout check instead, and a dont_touch flop stops
       the tree builder.
     - medium
     - Spares are created after global placement and stitching. The gates are
       dont_touch, the flop a plain ``sg13g2_dfrbpq_1`` with D tied low and RESET_B
       tied high, off the chains and free of dont_touch. The layout check names them.
     - the scan shift simulation through every chain, the layout check on the first
       placement and on the routed layout, and the clock tree of the first 2.0
       layout
   * - R18
     - The plan balanced the clock tree on the flow's estimates, which took 2 ohms a
       via cut where the LEF and sign-off take 20, and the platform's wire values
       rather than the extraction rules. The gated subtrees, built of weak buffers,
       drove routed wires up to 70% over the estimate, so release 2.0's core clock
       spread over 0.311 ns at sign-off against the target of 0.250 ns, while the
       estimate showed 0.119 ns.
     - medium
     - Estimates from the kit's extraction rules with the LEF's cut resistances
       (``tools/parasitics.tcl``), and at most 320 um of clock wire between two tree
       cells. Release 2.1 meets the skew at both corners; its clock network takes
       7.05 mW against 6.78 mW in 2.0 (runs clock_01 and release_04).
     - the own clock-balance check at the slow and fast corners (``make own-clocks``)
       in ``make signoff``; ``make clock-trace`` for the stage-by-stage comparison

Release 2.3
-----------

The changed rule of Slice control, in which an ABORT write also withdraws a GO that the
core has not taken, was worked cycle by cycle from the requirements and the changed
interface and specification alone, before any layout work. The findings and what
became of them:

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R19
     - A take of GO at the edge of the ABORT write (R at E) starts a slice that ends
       as aborted and drops its beats, while a take one edge later is a withdrawal that
       keeps them. A read at E + 2 shows GO 0, BUSY 0 and ABORTED 1 in both, and the
       parser's abort sets ABORTED a second time.
     - serious
     - A gate that hid GO from the core during the write was built and timed: it put
       the write's decode in front of the slice start and missed setup by 3.130 ns
       (run eco_03), so it was dropped. The interface gives the outcome of each
       timing, the second ABORTED, and how software tells the two apart (BUSY from the
       second ``axi_clk`` edge after E, or the END command).
     - the sweep of R against E in the patched ``errors`` run (``+test=abort_go``
       alone), which meets every row of the table
   * - R20
     - The beats of a withdrawn slice stay in the bitstream buffer, and the text gave
       no way to decode or skip that slice.
     - serious
     - The interface gives both: set GO again to decode it, or set GO, wait for BUSY
       and abort it to drop its beats; at a channel change reset the core.
     - the patched ``errors`` run, which sets the withdrawn slice's GO again and checks
       that it decodes in full
   * - R21
     - Software cannot tell release 2.3 from 2.2: ``ID`` is unchanged and no bit
       selects the rule of 2.2, under which an ABORT lets a queued GO run next.
     - medium
     - Not changed: the new rule is the one asked for, and the rule of 2.2 is stated
       beside it as that of 2.2 and earlier. Changing ``ID`` would take more spare
       gates and nets. The release note says so. Fixed in release 2.4: ``ID`` reads
       ``0x41454333`` and its bits 7:0 give the revision (R36).
     - in 2.3 none; from 2.4 every ``ID`` read of the patched testbench
   * - R22
     - The note on release 2.2 said that its outcomes for a take at E or earlier were
       those of the table, but a 2.2 ABORT changes neither GO nor ``STATUS`` at E.
     - medium
     - The note now gives the 2.2 outcome by R: aborted if R is at E + 1 or earlier,
       otherwise the GO runs with the old parameters.
     - the ``abort_go`` cases fail on the RTL of 2.2 (run abort_01)
   * - R23
     - "Every GO ends with exactly one of SLICE_DONE, TRUNCATED and ABORTED" was
       false under an AXI reset, and the fate of an ABORT followed by an AXI reset was
       not stated.
     - medium
     - The interface names the AXI reset beside the core reset and states that a write
       that took effect reaches the core.
     - in 2.3 not tested; from 2.4 the ``reset_axi`` run, an ABORT followed by an AXI
       reset at four points (run abort_02)
   * - R24
     - The row of a GO waiting behind a slice said that slice ends as aborted even
       where its syntax had already ended and only its END command waited.
     - medium
     - The row now separates a busy parser (aborted) from a slice whose syntax has
       ended (it keeps SLICE_DONE or TRUNCATED, and the GO ends with ABORTED).
     - the patched ``errors`` run: GO behind a running slice, and behind an END held
       at the port with ``cmd_ready`` low; the truncated variant from 2.4, in the
       ``registers`` run, which fails on the RTL of 2.2 (run abort_02)
   * - R25
     - The response to GO and ABORT in one write during a core reset was undefined.
     - low
     - OKAY, as ABORT alone.
     - the patched ``errors`` run, a GO and ABORT written inside a 16-cycle core reset
   * - R26
     - "GO reads 0 from E" clashed with the rule that a read at the edge of a write
       returns the value before it.
     - low
     - Every read taken after E returns GO 0.
     - the patched ``errors`` run reads CTRL after each ABORT write
   * - R27
     - The decoder start is given as seven cycles after the take in one place and as
       waiting for the previous slice's flush in another, so the end of a slice
       aborted before its decoder starts can wait on the source.
     - low
     - Not changed in 2.3; the behaviour is that of 2.2.
     - none; open
   * - R28
     - Found by the sweep of the patched testbench, on the RTL of 2.2 as well: an ABORT
       that reaches a slice 23 core cycles before its END (``+test=abort_go
       +sweep_before=30``) ends the slice right after a CU command and loses that CU's
       PU command, where the interface has an aborted slice end at a command boundary.
     - serious
     - Not changed in 2.3: the fault lies in the frozen motion predictor, outside a
       metal-only change of the register file. Fixed in release 2.4 (R29 to R42
       below).
     - in 2.3 none; from 2.4 the abort cases of the patched testbench's default runs

Release 2.4
-----------

The rule of Command port, Where an aborted slice ends, under which an aborted slice
ends only at a CTU or CU boundary, was worked cycle by cycle against each point of a
CU's command sequence from the requirements and the changed interface and
specification alone, before any layout work. The motion predictor's abort had cut the
record in hand wherever its commands stood (R28). The findings and what became of
them:

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R29
     - A CTU whose part 0 has not left when the abort arrives and whose collocated
       words never come would hold the abort forever, if CTU commands waited for the
       words, as the tag rule's text could be read.
     - serious
     - CTU commands never wait for collocated words, only a CTU's CU commands do. The
       tag rule and the abort rule now say so, and a CTU whose two parts have left is
       dropped with the wait for its above-row motion.
     - the end sweeps of the patched testbench, which place the ABORT in every cycle
       from the first bin of a slice's last two CUs to its END, for a slice ending on
       each kind of CU (run abort_02)
   * - R30
     - The abort does not change the grant, so a revoked CU can be in the prefix with
       its residual cut short, and a granted CU can be missing from it.
     - serious
     - Changed in 2.5: a CU whose grant ended with a RELEASE before the abort is
       completed, so only a CU whose grant the abort revokes can be missing. The
       interface states that reconstruction must drop the residual of every CU of an
       aborted slice whose grant ended in the revoke.
     - the end sweeps place ABORTs during grants (114 of 245 points in
       ``ends_two_pus``) and check the revoke; every aborted slice is checked for the
       CUs of its released grants (run fix_01); the pairing of a revoked CU's residual
       is not checked
   * - R31
     - The cycle of the abort, the record taken in it and the cycle in which the
       predictor acts were not defined to the edge, and nothing kept ``mp_abort`` off
       an END record taken meanwhile.
     - medium
     - The interface defines cycle A and a record taken in A. The predictor holds the
       abort while a record is taken and while the END state lasts, and never drops
       the END record.
     - the end sweeps, every cycle of each kind of CU's commands
   * - R32
     - The interface and the specification finished different CUs: one named the
       collocated words, the other the fetch state with the setup done.
     - medium
     - Both state one rule: a CU record is completed when its CTU's collocated words
       are loaded, and taken only after its CTU record is done.
     - the end sweeps and the 30 random aborts of the ``workload`` run
   * - R33
     - BUSY of an aborted slice now waits for the command sink, because the parser's
       record places stay full while the predictor completes the record in hand.
     - medium
     - Not changed in metal. The interface states it, and that only the END command
       marks the end of the prefix.
     - not tested: the ``stalls`` run aborts with the sink stalled and checks ABORTED
       and the held END, but BUSY reads 0 there, so the wait of BUSY is not seen
   * - R34
     - An abort against a truncation in the same cycle ends the slice as truncated,
       and the end of a truncated slice waits for collocated words, against the
       specification's claim that they are present.
     - medium
     - The specification now says that a truncated slice's end waits for the words of
       its CTUs. The outcome of the meeting is that of 2.3 (Concurrent requests).
     - not tested in 2.4
   * - R35
     - The revoke of an abort during a grant and the next slice's first grant: the
       Grant and Revoke sections differ on whether a grant waits for the RELEASE of
       any revoke.
     - medium
     - Not changed; the behaviour is that of 2.3.
     - none; open
   * - R36
     - ``ID`` cannot tell 2.2 from 2.3, and its revision field was undefined.
     - medium
     - ``ID`` bits 31:8 read ``0x414543`` and bits 7:0 a revision, ``0x33`` from 2.4.
       The interface states that 2.2 and 2.3 read the same ``ID``.
     - the patched ``registers`` run and every ID read of the patched testbench
   * - R37
     - The prefix could not be checked at the ports.
     - medium
     - The interface states the rule a testbench can check: the model's commands of the
       slice up to a CTU or CU boundary, then the END command with reason 2.
     - the testbench's check of every aborted slice against the model's end places
       (``ends.hex`` of each case)
   * - R38
     - Release 2.4 had no integration note, and the interface cited the design review.
     - low
     - Integration notes, Release 2.4, in the form of 2.3's, and the fault stated in
       the interface's own words.
     - the view comparison of make eco24-masks and eco24-abstract
   * - R39
     - A second ABORT while the prefix is completed had no stated outcome, and the
       ABORT-against-GO table was headed as the outcome of 2.3.
     - low
     - An ABORT after the slice's syntax has ended, for any reason, has no effect on its
       commands and withdraws a waiting GO. The table holds for 2.3 and later.
     - the 2.3 abort_go sweep, which the patched testbench keeps
   * - R40
     - The list of commands that END may follow left out the previous slice's END.
     - low
     - Added.
     - the end sweeps, whose window starts at the first bin of the last two CUs; an
       END right after the previous slice's END is not seen in them
   * - R41
     - The collocated wording read as a wait on the port while a CU reads its quadrant
       words, and left out a CTU closed as mismatched.
     - low
     - Reworded: the quadrant words come from the CTU buffer, and a mismatched CTU
       counts as loaded.
     - the ``ends_temporal_four`` end sweep; a CTU closed as mismatched is not
       aborted in any case
   * - R42
     - A core reset still cuts a CU.
     - low
     - The interface states it and that the sink must drop a CU that a core reset cut.
     - the ``reset_core`` run

