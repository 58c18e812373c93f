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
       until the tag matches the CTU needed.
     - ``errors`` run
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
