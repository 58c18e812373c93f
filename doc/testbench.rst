Testbench
=========

The testbench ``avignon_aec_tb`` (``tb/avignon_aec_tb.sv``) holds one instance of
``avignon_aec``, named ``dut``, and reaches it only through its ports. It plays the
cases of ``tests/cases/`` into the block and checks every command, grant descriptor
and bin response against the files that the reference model wrote for the case. It
was written from "Avignon-AEC specification" and "Avignon-AEC interface", not from the RTL.

Each run of the testbench is selected with ``+test=NAME``. The sign-off command
builds the testbench with Verilator (``--binary --timing``), starts it once for each
run from the repository root and adds ``+period_ns=8.695``. A run passes when its
last line is ``BENCH PASS``. Every failed check prints a line that starts with
``ERROR`` and names the run, the cycle, the case, the index and the expected and
received values, and the run then ends with ``BENCH FAIL``. After 20 errors the run
stops.

Clocks and agents
-----------------

``clk`` has the period given by ``+period_ns`` (8.695 ns when it is absent).
``axi_clk`` toggles at every rising edge of ``clk``, so it has twice the period and
its rising edges line up with every second rising edge of ``clk``. The testbench
samples the ports at the rising edges and drives its inputs after them, so a
simulator without delays and a netlist run the same way.

===========================  =================================================================
Agent                        Behaviour
===========================  =================================================================
Bitstream source             offers the beats of ``bitstream.hex`` in order. A beat stays
                             offered until it is taken. Gaps between beats are optional.
Collocated source            offers the words of ``collocated.hex`` in the same way.
Command sink                 takes commands with ``cmd_ready`` high, or with random runs of
                             ``cmd_ready`` low, and checks each against ``commands.hex``.
Coefficient parser           takes each grant, checks ``binrsp_cu`` against ``grants.hex``,
                             and sends the requests of ``binport.hex`` one at a time, each
                             after the response to the last. It answers every revoke with a
                             RELEASE.
AXI4-Lite master             plays ``regs.hex`` (writes, and polls of CTRL until GO reads 0),
                             one access at a time, and drops an access when ``axi_rst_n``
                             falls, as a master in reset does. Two tests place accesses
                             otherwise (see Errors and Resets).
===========================  =================================================================

Several cases can be played in one run. The streams of a case are appended to those
still queued, and ``slices.hex`` gives the first command, grant and bin request of
each slice, so that a slice that ends early can be skipped.

Checks
------

=====================================  ==========================================================
Check                                  Rule
=====================================  ==========================================================
Commands                               every handshake of ``cmd_data`` equals the next line of
                                       ``commands.hex``, and none is missing or left over
Grants                                 ``binrsp_cu`` at the rise of ``binrsp_grant`` equals the
                                       next line of ``grants.hex`` and holds until the grant ends,
                                       and the grant is low for two cycles or more between grants
Bin responses                          ``binrsp_value`` equals the value of the request's line in
                                       ``binport.hex``, with one response for each request taken,
                                       none without one and never two requests outstanding
RELEASE                                answered one cycle after it is taken, with value 0
Revoke                                 high after every core reset until a RELEASE is taken, and
                                       during a grant only after a truncation, an abort or a core
                                       reset, with the grant low while it is high
Aborted slice                          its commands are a prefix of the expected ones, followed by
                                       an END command at a command boundary with reason 2 (abort)
                                       and a CTU field that names the last CTU sent or the next one
Released grants                        the prefix of an aborted slice holds the CU of every grant of
                                       that slice that ended with a RELEASE, found by ``x8`` and
                                       ``y8`` of ``binrsp_cu``
Bin latency bound                      every request taken 16 cycles or more after the bitstream
                                       source handed over its last queued beat answers within the
                                       bin latency bound of 5
Reset windows                          no ready or valid output of a domain is high at an edge at
                                       which the domain's reset pin was sampled low two edges
                                       before (``bs_ready``, ``col_ready``, ``binreq_ready``,
                                       ``cmd_valid`` and ``binrsp_valid`` at ``clk``, the five AXI
                                       ready and valid outputs at ``axi_clk``), and ``irq`` is low
                                       from the third ``axi_clk`` edge of an AXI reset on
Unknown values                         no control output is unknown out of reset, and no data
                                       output is unknown while its valid is high
AXI responses                          OKAY, or SLVERR where the register file specifies it, and
                                       no response without a request
Counters                               after a clean run of a case, ``PERF_BINS``, ``PERF_CUS`` and
                                       ``PERF_COEF_BINS`` equal the case's counts, and
                                       ``PERF_CMD_LAT_MAX`` is at most 13
Counters through an AXI reset          a CLEAR that the AXI reset drops leaves ``PERF_BINS``,
                                       ``PERF_CYCLES`` and ``PERF_CUS`` as they were, and one that
                                       took effect before the reset window clears them
Progress                               a run fails after 20,000 cycles without a transfer on the
                                       bitstream, collocated, command or bin port, and after two
                                       million cycles in all
=====================================  ==========================================================

Figures
-------

The ``workload`` run prints these lines. The sign-off command takes each ``FIGURE
name value`` line as the figure ``bench_name``.

=======================  ====================================================================
Line                     Measurement
=======================  ====================================================================
``FIGURE bin_rate``      mode and motion bins of the case (``counts.hex``) over the counted
                         cycles, at least 0.85
``FIGURE bin_rate_all``  all bins, the coefficient parser's included, over every cycle in
                         which a slice is open
``FIGURE cmd_latency``   ``PERF_CMD_LAT_MAX``, read after a SNAPSHOT, at most 13
``FIGURE bin_latency``   the largest bin latency seen at the ports, at most 5
``FIGURE cycles``        cycles of the run
=======================  ====================================================================

A slice is open from the cycle after the B handshake of the CTRL write that sets GO
to the handshake of that slice's END command. A cycle in which any slice is open is
counted once, and the counted cycles are those of them in which ``binrsp_grant`` is
low. The END command is found by walking the expected commands, since a PU command
has no opcode. ``PERF_CYCLES`` starts only at the engine's slice start, so it must lie
between the count at the ports less 16 cycles per slice and that count plus 16 cycles
per slice. ``PERF_GRANT_CYCLES`` must equal the cycles in which ``binrsp_grant`` was
seen high.

The bin latency of a request is the number of ``clk`` edges from the edge at which it
is taken to the edge at which its response is sampled, less one for every slot after
the first (a BYPASS of n bins takes ceil(n/2) slots, a UNARY one slot per bin). The
coefficient parser sends a request only after the response to the last one, so every
request meets an idle decoder. Every run holds a request to the bound of 5 once the
bitstream source has no beat left to offer and its last beat was taken 16 cycles or
more before the request, because every bit of every queued slice is then in the
block, and only a stall for bits that have not arrived may add cycles. The first
three misses of each case and operation print an ``ERROR`` line, and the run ends
with one more line for the rest. Each run prints how many requests it held to the
bound and the largest latency among them. ``short_slices`` and ``wide_skip`` print their own
rate as ``FIGURE short_slices_bin_rate`` and ``FIGURE wide_skip_bin_rate``, without
a bound.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 24 14 44 10 8

   * - Plusargs
     - Cases
     - Content
     - Findings
     - Time (s)
   * - ``+test=workload``
     - ``workload``
     - Sustained run without stalls, figures and counter cross-checks.
     - R1, R2, R3
     - 0.2
   * - ``+test=stalls``
     - ``stalls``, ``workload``
     - Gaps in 30% of the cycles of both sources, ``cmd_ready`` low in 10% of the cycles for up to 24 cycles, 0 to 4 cycles before each bin request, 0 to 3 cycles before B and R are taken, AXI address and data offered up to three cycles apart, and ``cmd_ready`` held low through a quarter of the grants. Then an ABORT after the first RELEASE of ``abort_released`` while the collocated words are held back.
     - R9, R12
     - 0.4
   * - ``+test=registers``
     - ``registers``
     - Reset values, read-back, byte lanes, SLVERR cases, beats waiting for GO, a refused parameter write while GO is set, snapshots while the core counts, BUSY, interrupt, write one to clear, GO written with ABORT, SNAPSHOT with CLEAR.
     - R11, S1
     - 0.1
   * - ``+test=reset_core +verilator+rand+reset+2``
     - ``reset_core``
     - Core resets of minimum length during a grant, after a random number of commands and in each of 16 core cycles from the GO write on, from a random start state, then 12 core resets under back-to-back reads of ``PERF_CUS``. Then three core resets of ``reset_end`` that let its END be taken at edge k−1, k or k+1.
     - R7, R8, S4
     - 1.3
   * - ``+test=reset_axi +verilator+rand+reset+2``
     - ``reset_axi``
     - The same with AXI resets alone, then a CLEAR offered 0 to 5 core cycles after ``axi_rst_n`` falls.
     - R7, S1
     - 0.6
   * - ``+test=reset_both +verilator+rand+reset+2``
     - ``reset_both``
     - The same with both resets together.
     - R7
     - 0.5
   * - ``+test=derived``
     - ``derived``, ``neighbours``
     - 2NxN and Nx2N symmetric B and dual-hypothesis F CUs, second PU with zero MVD. Then neighbours scaled from twice the target distance, and top CUs of every CTU whose write-back covers the neighbour store's upper diagonals.
     - R1
     - 0.1
   * - ``+test=sao_alf``
     - ``sao_alf``
     - SAO and ALF on every component.
     - R3
     - 0.1
   * - ``+test=short_slices``
     - ``short_slices``, ``decoder_limits``, ``decoder_bounds``, ``bound_decode``, ``bound_bypass``, ``zero_runs``
     - Eight one-CTU slices back to back. Then bypass zero runs that take the renormalization close to the valueS bound, bypass pairs whose second bin is an LPS, and slices cut after their last bit read. Then bypass bins ``11001100`` after pairs of two LPS bins, and 2,048 bins of value 1 of context 9 after one of value 0, asked as DECODE and as UNARY of 255. Then zero runs up to the valueS bound, with every beat in the block before GO.
     - R4
     - 0.1
   * - ``+test=wide_skip``
     - ``wide_skip``
     - Runs of 64x64 skip CUs.
     - R10
     - 0.1
   * - ``+test=errors``
     - ``truncated``, ``truncated_runs``, ``col_mismatch``, ``abort``
     - Truncation in the parser's syntax and in a grant, truncation inside the zero run after an LPS, collocated counts of 15 and 17, an abort early in a slice, one during a grant and one written right behind GO, an abort while idle.
     - R8, S3, S4
     - 0.2
   * - ``+test=edges``
     - ``edges``, ``rows``
     - Partial CTUs at the right and bottom picture edges, then slices that run over CTU rows, so that the parser's and the motion predictor's above-row stores are read back, and one of 263 CTUs, past the 8-bit range of the CTU count.
     - none
     - 0.5

Times are those of Verilator on one core, without the build, which takes about seven
minutes on two cores. The twelve runs take about 4.5 seconds together.

Resets
~~~~~~

Every run starts with both resets asserted together for their minimum lengths (4
``clk`` cycles and 4 ``axi_clk`` cycles). The reset runs then repeat their case
19 times. Three times the reset comes in mid-traffic: twice during a grant, after at
least one of its responses, and once after a random number of commands. Sixteen
times it comes 0 to 15 ``clk`` cycles after the CTRL write that sets GO is offered,
so that it lands in each core cycle of the transfer of GO into the core, of the
slice start and of the parser's search for the first CTU. Each reset has its
minimum length.

During a core reset the sources keep their beat and word offered, and inside the
reset window they change to the first beat and word of the case, so that the first
cycle after the reset offers a transfer on both ports. During an AXI reset an ID
read is held at the AXI port from inside the window, and it must be taken at the
first ``axi_clk`` edge after the window and return the ID. After a core reset the
testbench checks that GO reads 0, BUSY is 0, the counters read 0 and the parameters
kept their values, and it answers the revoke. After an AXI reset it checks that
every register but ID reads 0 and ``irq`` is low, writes the parameters again, and
writes GO again when the slice had not started. The case then runs to its end and
is checked in full.

The ``reset_core`` run ends with 12 more core resets. Before each one the case is
played again without a SNAPSHOT, so the live CU count differs from its snapshot. The
testbench then reads ``PERF_CUS`` back to back and asserts the reset 0 to 11 core
cycles after the first read, and every read must return the old snapshot or 0. This
places the first reset edge at each phase of the read.

The ``reset_axi`` run ends with six AXI resets under a CLEAR of the counters. After
the case has given the counters values, ``axi_rst_n`` falls, and the master offers
the CLEAR 0 to 5 core cycles later and holds it until it is taken, as a master that
is not reset with the AXI domain does. The slave takes a transfer until its reset
window opens, and a write takes effect at the next edge. A CLEAR that takes effect
inside the window is dropped, so the counters must keep their values, and one that
takes effect before or after the window must clear them. The testbench judges each
CLEAR at the edge after the handshake with the same window that the port checks use,
and the run fails when no phase of the sweep gave a dropped CLEAR.

The reset runs add ``+verilator+rand+reset+2``, so that Verilator starts every
variable of the design from a random value and the first reset acts on a random
state.

Errors
~~~~~~

The ``errors`` run clears the counters before each case and enables TRUNCATED,
COL_MISMATCH and ABORTED onto ``irq``. After each case it checks that only the
expected status bit is set, that ``irq`` is high, and that writing the bits back
clears both. For ``truncated`` and ``col_mismatch`` the counters must equal the
case's counts, and the truncation inside a grant must revoke it while the request
that the case lists without a response is outstanding. ``abort`` is played three
times: as written, where ABORT follows the poll of GO, with the ABORT held until a
grant has had at least one response, and with the ABORT written right behind the
GO. In the third, the master offers the ABORT write while the GO write still waits for
its response, in place of the poll, so that the slave takes it at the earliest edge.
The abort then reaches the core between its start of the slice and its decoder start.
The slice must end with its END command alone, and the next slice must decode in
full.

Release 2.3 patched testbench
-----------------------------

Release 2.3 withdraws a GO that the core has not taken when you write 1 to ABORT
("Avignon-AEC interface", section Slice control). The locked testbench stays as it
is, and the project's changes are the patch ``tb/avignon_aec_tb.patch``, which make
applies to the copy under ``build/bench``. This section gives the changes of 2.3. The
sign-off starts the patched testbench in the same twelve runs. The ``errors`` run plays its cases as above and then the
``abort_go`` sequence below, and ``+test=abort_go`` plays that sequence alone after
the first reset. Built without C++ optimization (``-O0``), the runs take these
Verilator times on one core:

=============================  ===========
Runs                           Time (s)
=============================  ===========
``+test=errors``               11.9
``+test=abort_go``             9.9
the twelve runs together       45.5
=============================  ===========

The abort_go sequence
~~~~~~~~~~~~~~~~~~~~~

The sequence enables ABORTED onto ``irq`` and plays the case ``registers`` as two
slices, with GO of the second set while the first runs. Every ABORT is written so
that it takes effect at a chosen ``axi_clk`` edge E, the rise of ``s_axi_bvalid``,
with a read of CTRL taken at E, which returns GO from before E. Each case prints a
line ``abort_go case NAME`` with its timing, its outcome and ``pass`` or ``FAIL``.

==========================  ================================================================
Case                        ABORT and expected outcome
==========================  ================================================================
``behind_slice``            in the middle of the first slice: the waiting GO is withdrawn
                            with ABORTED at E, and the first slice is aborted
``one_write_pending``       GO and ABORT in one write at the same place, with the same
                            outcome
``one_write_running``       GO and ABORT in one write with no GO waiting: the slice is
                            aborted, ABORTED is set after E, and no GO is set
``one_write_idle``          GO and ABORT in one write with no slice and no GO: nothing
                            changes, no status bit and no ``irq``
``core_reset``              a core reset while the second GO waits: GO 0, the first slice
                            dropped without END, no status bit
``core_reset_abort``        the same, with GO and ABORT written inside the reset and
                            answered OKAY
``sweep``                   every point of the sweep below
``at_edge_cleared``         the sweep's point with R at E again, with ABORTED cleared by the
                            next write: ``irq`` rises at E + 2, falls, and rises again when
                            the parser's abort sets ABORTED once more
``behind_ended_slice``      the withdrawn point of the sweep nearest the take, with
                            ``cmd_ready`` low from E, so that the first slice's END waits at
                            the port: STATUS shows BUSY and ABORTED while it waits, and
                            SLICE_DONE once it has left
==========================  ================================================================

After every ABORT the testbench reads STATUS at E + 4, writes the parameters of the
next slice at once and expects OKAY for each write, and then expects GO to read 0.
Each GO must end with exactly one status bit, and ``irq`` must be high until the bits
are cleared and low after. A withdrawn GO must give no command, no grant and no
BUSY. The testbench then sets GO again, requeuing the beats if a slice read them, and
that slice must decode in full and end with SLICE_DONE alone.

The sweep
~~~~~~~~~

A run without ABORT first gives the edge at which the first slice's END is accepted.
The sweep then places E at every ``axi_clk`` edge from 16 core cycles before that
edge to 10 after it, and plays the sweep twice: as it is, and with the first RELEASE
of the first slice held back by one cycle, which moves R by one core cycle. E falls
on every second core edge, so only the second pass can meet R at E. The testbench
tells the outcome of each point from the ports:

================================  ==========  ====================  ========================
Outcome seen                      GO at E     ``irq`` at E + 2      Second slice
================================  ==========  ====================  ========================
taken, GO 0 before E              0           no                    aborted, END reason 2
taken, GO 1 before E              1           no                    aborted, END reason 2
taken and withdrawn at E          1           yes                   aborted, END reason 2
withdrawn                         1           yes                   none, no command
================================  ==========  ====================  ========================

Each pass fails unless exactly one edge R explains every outcome by the rows of
"Avignon-AEC interface", section ABORT against the take of GO. Every point is then
checked against its row, and the run fails unless the two passes together meet
every row and every R − E from −4 to 4. The first slice must end as it does without
the ABORT in every row but the last. On the patched RTL R is 725 core cycles after
the first GO in the first pass and 726 in the second:

==============================  ====================================================  ======
Row                             Expected at the ports                                  Points
==============================  ====================================================  ======
R at E − 3 or earlier           GO 0 before E, second slice aborted, ABORTED from     8
                                the parser
R at E − 2 or E − 1             GO 1 before E, BUSY 1 at E + 4, second slice          2
                                aborted, ABORTED from the parser
R at E                          GO 1 before E, ``irq`` at E + 2, BUSY 1 at E + 4,     1
                                second slice aborted
R at E + 1 or later             GO 1 before E, ``irq`` at E + 2, no second slice      17
==============================  ====================================================  ======

Options
~~~~~~~

``+sweep_before=N`` starts the sweep N core cycles before the first slice's END in
place of 16. Wider sweeps reach into the end of the first slice, where the ABORT
aborts it, and meet the miss below. ``+test=abort_go`` and ``+test=errors`` both take
the option.

Known miss
~~~~~~~~~~

An ABORT 23 core cycles before the END of a slice cuts the slice at a point that is
not a command boundary: the slice ends right after the CU command of its command 37
and drops that CU's PU command, against "Avignon-AEC interface", section Command
port, Order. Release 2.2 does the same. The default sweep starts 16 core cycles
before the END, so the signed-off runs pass, and the case stays in the testbench as
a listed miss. With the RTL of 2.3 (commit 8ca824f) and the patched copy that
``scripts/bench_levels.sh 8ca824f OUT`` builds::

   OUT/obj/sim +test=abort_go +sweep_before=30 +period_ns=8.695

fails at the point ``ABORT at GO+702`` of the first pass with::

   ERROR run=abort_go cycle=21518 case registers command 1104 (slice 26 of the run, its command 38) mismatch: expected 0000000000040000 received 600000000000043d

and then with no transfer for 20,000 cycles, since the PU command that the block
dropped is still expected.

Release 2.4 patched testbench
-----------------------------

Release 2.4 ends an aborted slice only at a CTU or CU boundary ("Avignon-AEC
interface", section Command port, Where an aborted slice ends). Its testbench
changes are part of ``tb/avignon_aec_tb.patch``. ``scripts/bench_levels.sh`` makes the
patched copy with ``rtl/`` or with the RTL of another revision, builds it and plays
the runs. The
sign-off plays the same twelve runs, so each new case sits in one existing run, and
the cases are spread over the runs for the time limit of each.

End places
~~~~~~~~~~

The testbench reads ``ends.hex`` of every case beside ``commands.hex``, and a case
without it fails at its load. The file has one line for each line of
``commands.hex``, after three comment lines that name its generator, and tells where
the END command of an aborted slice may stand in place of that command. The
reference model writes it with ``end_places`` in ``model/avignon_model.py``, and
``python3 model/make_cases.py`` writes every case again:

=======  ===========================================================================
Bits     Field
=======  ===========================================================================
13       the rule of release 2.3 and earlier allows the place (every place)
12       the rule of release 2.4 allows it: the place follows part 1 of a CTU
         command, an intra CU's command, the last PU command of a CU, or nothing of
         the slice
9        the END may also name the CTU after the one in bits 8:0
8:0      the CTU that the END names: the last CTU sent, or the slice's first CTU
         when none was sent
=======  ===========================================================================

The cases that release 2.4 adds, and the run that plays each:

======================  ======================  ==============================================
Case                    Testbench run           Content
======================  ======================  ==============================================
``ends_intra``          ``registers``           a P slice of one CTU that ends on two 8x8
                                                intra CUs
``ends_2nx2n``          ``short_slices``        a B slice of one CTU that ends on two 16x16
                                                2Nx2N CUs
``ends_two_pus``        ``sao_alf``             an F slice of one CTU that ends on two 16x16
                                                CUs of two PUs
``ends_spatial``        ``wide_skip``           a B slice of one CTU that ends on two 16x16
                                                skip or direct CUs with ``skip_index`` 1 to 3
``ends_temporal_8x8``   ``stalls``              a P slice of one CTU that ends on two 8x8
                                                temporal skip or direct CUs
``ends_temporal_four``  ``edges``               an F slice of one CTU that ends on two 16x16
                                                temporal skip or direct CUs of four PUs
``truncated_end``       ``registers``           a P slice cut inside the parser's syntax
======================  ======================  ==============================================

Each ``ends_`` case holds three 32x32 CUs and a bottom-right quadrant split into
16x16 CUs, the last of them split into 8x8 CUs for the 8x8 kinds. Only the last two
CUs are forced to their kind.
Every aborted slice of every run is checked against it, the abort cases of 2.3
included:

============  ==========================================================================
Check         Rule
============  ==========================================================================
Place         an END with reason 2 in place of command i is allowed only when bit 12 of
              line i is set
Cut CU        an END with reason 2 where a PU command is due fails as a CU cut short, and
              the slice is taken as ended there
CTU           the END names the CTU in bits 8:0 of the line, or the next one when bit 9 is
              set
ID            every read of ``ID`` returns ``0x41454335``, the value of release 2.6
============  ==========================================================================

The locked testbench keeps ``0x41454331`` and its own prefix check.

New cases
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - Run
     - Case
     - Content
   * - ``workload``
     - workload aborts
     - 30 ABORTs at random points, one in each of the five slices of six plays,
       after the figures
   * - ``registers``
     - GO behind a truncated slice
     - the truncated variant of R24
   * - ``registers``
     - end sweep of ``ends_intra``
     - the ABORT in every core cycle of the window
   * - ``stalls``
     - sink stalled
     - ABORT with ``cmd_ready`` held low
   * - ``stalls``
     - words missing
     - ABORT while the CUs wait for collocated words
   * - ``stalls``
     - end sweep of ``ends_temporal_8x8``
     - as above
   * - ``sao_alf``
     - end sweep of ``ends_two_pus``
     - as above
   * - ``wide_skip``
     - end sweep of ``ends_spatial``
     - as above
   * - ``short_slices``
     - end sweep of ``ends_2nx2n``
     - as above
   * - ``edges``
     - end sweep of ``ends_temporal_four``
     - as above
   * - ``reset_axi``
     - ABORT, then AXI reset
     - the AXI reset 0 to 3 core cycles after the ABORT's write response (R23)
   * - ``errors``
     - ``near_end`` of the abort_go sequence
     - the ABORT of R28, 23 core cycles before the END of the first slice

Each case prints one line with its outcome and ``pass`` or ``FAIL``. The cases first
switch off the random gaps and stalls of their run, so that every slice runs the same
way from its GO.

The end sweep
~~~~~~~~~~~~~

An ``ends_`` case is one slice that ends on two CUs of one kind of the order table.
The sweep plays it once for every point, from a copy held in memory, and offers its
beats from 16 core cycles after the GO, so that the decoder waits for them. Its
collocated words follow from 32 core cycles after the GO, after the slice has asked
for its CTU, so that the load of that CTU does not tie the slice to the GO. Beats
and words offered one cycle later move the whole slice by one core cycle against
``axi_clk``.
One run without ABORT for each of the two offsets gives the window. It opens 16 core
cycles before the handshake of the CU command of the CU ahead of the last two, since
the parser decodes the first bin of the last two CUs after that CU's syntax, and the
command follows the syntax within the latency bound of 13 cycles. It closes at the
handshake of the END. The parser takes an abort two core cycles after the edge E of
the ABORT write, so E at every ``axi_clk`` edge of both offsets places the abort in
every core cycle of the window.

Every point must end its slice at an end place of the model, or normally at the
cycle of the run without ABORT, with STATUS showing ABORTED or SLICE_DONE alone. The
sweep fails unless the second run without ABORT moved by exactly one cycle, some
point dropped the last CU whole, and the window reached the END. It prints how many
points ended at each place. On the 2.4 copy (run abort_02):

======================  ==================  ======  =======  ======  ===============
Case                    Window              Points  Aborted  Normal  During a grant
======================  ==================  ======  =======  ======  ===============
``ends_intra``          GO+254 to GO+308    55      50       5       0
``ends_2nx2n``          GO+277 to GO+458    182     177      5       112
``ends_two_pus``        GO+224 to GO+468    245     237      8       114
``ends_spatial``        GO+166 to GO+255    90      85       5       50
``ends_temporal_8x8``   GO+350 to GO+385    36      30       6       0
``ends_temporal_four``  GO+100 to GO+167    68      59       9       30
======================  ==================  ======  =======  ======  ===============

Directed cases
~~~~~~~~~~~~~~

The workload aborts start each slice of ``workload`` alone, after the END of the one
before, and write ABORT at an even offset from 8 core cycles after its GO up to 64
past its length in the clean play, drawn with the fixed seed ``0x2404``. Each slice
after an aborted one must decode as the model has it, so the collocated stream must
realign after every abort.

The sink-stalled case holds ``cmd_ready`` low once the first CU of ``ends_two_pus``
has left and writes ABORT 200 cycles later. ABORTED must be set while the sink
stalls and no command may leave. Once the sink resumes, the END must come at an end
place, and STATUS must show ABORTED alone with BUSY 0. The case prints BUSY as read
during the stall.

The words-missing case holds the collocated source back while ``ends_2nx2n``
starts. Both CTU commands must leave and no CU command before the ABORT. The first
CU of the slice has a grant, which ends with its RELEASE while the words are held,
so the prefix must hold that CU (Released grants above). The source resumes once the
END has left, or 200 cycles after the ABORT if the prefix waits for the words. The
next copy of the slice must then decode in full from the words left queued.

The AXI reset case writes ABORT in the middle of the slice of ``registers`` and
asserts the AXI reset for its minimum length 0 to 3 core cycles after the write
response. The slice must end as aborted, ``CTRL`` and the parameter registers must
read 0 and ``ID`` its value, and the next slice must decode in full.

The truncated variant plays the abort_go trial with ``truncated_end`` as the first
slice and places E at every ``axi_clk`` edge from 16 core cycles before that slice's
END to 2 after it. Each GO must end with one status bit, TRUNCATED for a first slice
whose syntax had ended before the abort. The last point that withdrew the GO behind
the truncated slice is played again with ``cmd_ready`` low for 60 cycles from E.
While the END waits, STATUS must read TRUNCATED and ABORTED without BUSY, since a
truncated slice drops BUSY once its END record is queued.

``near_end`` places the ABORT where the option ``+sweep_before=30`` of 2.3 met the
known miss above. The first slice must end as aborted at an end place, and the GO
behind it must be withdrawn. The sweep keeps its window of 16 cycles, because a
window of 30 cycles took the ``errors`` run to 36 to 38 seconds four at a time.

Times
~~~~~

Built by ``scripts/bench_levels.sh`` without C++ optimization and started four at a
time on one machine that other jobs shared, the twelve runs of the 2.4 copy took
these times (run abort_02). They vary by several seconds with the load.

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

Untested
~~~~~~~~

* BUSY held high by a stalled sink (R33). While the command queue has room the
  predictor does not wait for the sink, so the stalled case reads BUSY 0, and it
  checks ABORTED and the held END only.
* An abort while the command queue or its latency marks are full, or while a CU
  waits for the motion-vector scaling units. The sweeps place the abort in every
  cycle, but the ports do not show whether these states occurred.
* The pairing of a revoked CU's residual with the prefix (R30), an abort against a
  truncation in the same cycle (R34), and the first grant of the next slice after a
  revoke (R35).
* A second ABORT while the prefix is completed (R39), and an abort during a core
  reset.
* The new cases in the four-state simulator.

Cases of the MVD, distance and collocated rules
-----------------------------------------------

The ``derived`` run plays four more cases after ``corner_dead``. The first three are
played like the others of the run, each with the counters cleared before it and
checked after it. You can play one of them alone with ``+test=derived +case=NAME``.
``+test=col_after_abort`` plays the fourth alone, since it needs the collocated hold
below. The bench keeps its twelve default runs, the most that the sign-off command
accepts.

=====================  ==========================================================
Case                   Content
=====================  ==========================================================
``mvd_limit``          a P and a B slice of one CTU in a picture of 24 by 8 blocks,
                       whose MVD components are ±16384, ±16383 or ±16382. The first
                       CU is an 8x8 2Nx2N CU with no neighbour and the list 0 MVD
                       (16384, −16384).
``zero_distance``      P, F and B slices of one CTU with ``ref_dist[0]`` or
                       ``bwd_dist`` 0, so that a distance of 0 is the target of
                       temporal skip and direct, neighbour, dual-hypothesis and
                       symmetric scaling. The P slice has ``REF_DIST``
                       ``0x04030200`` and starts with an 8x8 temporal skip CU whose
                       collocated word is ``0x108ff86008e``.
``col_same_parity``    two P pictures of parity 0 in a picture five CTUs wide, the
                       first over CTUs 0 and 1 and the second at CTU 1, all of
                       8x8 temporal skip CUs
``col_after_abort``    three P pictures of the same CUs with parities 1, 0 and 1:
                       the first over CTUs 0 and 1, the second over CTUs 2 to 4 and
                       aborted, the third at CTU 1
=====================  ==========================================================

The reference model reads a distance of 0 as 1 wherever it takes one from the
registers, as the register map states, and a slice never takes the collocated
words of the CTU that the slice before it used, since two pictures of one parity
carry the same tags.

For ``col_after_abort`` the testbench finds the slice whose register lines write
ABORT and holds the collocated source at that slice's first word, as ``slices.hex``
gives it. It writes the ABORT 200 core cycles after the poll that shows the slice's
GO taken, and it lets the words go once the slice's END has left, or after 2,000
cycles. The slice must end as aborted without any of its words taken. The next
slice finds the aborted slice's words at the head of the stream and its own
behind them, and it must decode in full. STATUS must then show ABORTED, without
TRUNCATED or COL_MISMATCH.

On the RTL of release 2.4 each case fails at the first PU command that its rule
touches:

=====================  ==============  =====================  =====================
Case                   Command         Expected               Received
=====================  ==============  =====================  =====================
``mvd_limit``          3 of slice 0    ``00000000c0004000``   ``00000000c0000000``
``zero_distance``      3 of slice 0    ``00000000fff10012``   ``0000000000000000``
``col_same_parity``    3 of slice 1    ``000000000079ff17``   ``00000000000e0006``
``col_after_abort``    3 of slice 2    ``00000000000bffff``   ``0000000000050013``
=====================  ==============  =====================  =====================

The received vectors of the two collocated cases are those of the first
picture's words of CTU 1. The ``derived`` run stops at its error limit in
``mvd_limit``, so it reaches the other three cases only once ``mvd_limit`` passes.
With the mends of the MVD magnitude, of the target distance and of the CTU in use,
each case passes alone, and the ``derived`` run passes in 6.8 seconds, built by
``scripts/bench_levels.sh`` and started four at a time.

Release 2.5 checks
------------------

The patch also holds the checks below, which hold release 2.5 to rules of
"Avignon-AEC interface" that release 2.4 breaks, and every read of ``ID`` must
return ``0x41454335`` (release 2.6). The cases ``decoder_bounds``, ``abort_released`` and
``reset_end`` come from ``model/make_cases.py`` with fixed seeds. Each run ends with
two lines, one with the requests that it held to the bin latency bound and one with
the grants that it checked against the prefixes of aborted slices.

Released grants
~~~~~~~~~~~~~~~

Reconstruction drops the residual only of a CU whose grant ended in a revoke
(section Command port, Where an aborted slice ends), so it needs the commands of
every CU whose grant ended with a RELEASE. The coefficient parser notes the slice and
``binrsp_cu`` of every grant that its RELEASE ends, and at the END of an aborted
slice the sink looks for a CU command with the same ``x8`` and ``y8`` in that
slice's prefix. The check applies to every aborted slice of every run.

The case after a RELEASE plays ``abort_released`` in the ``stalls`` run, a P slice
of one CTU whose 8x8 2Nx2N CUs all have residual. The collocated source holds its
words back, the first grant ends with its RELEASE, and the ABORT takes effect about
30 core cycles later. The source resumes once the END has left, or 200 cycles after
the ABORT, and the next copy of the slice must decode in full.

Bin latency bound
~~~~~~~~~~~~~~~~~

The bound of 5 counts every slot of a request and excuses only a stall for bits
that have not arrived (section Latency of a request). Once the bitstream source has
no beat left and took its last one 16 cycles or more before a request, the bits are
in the block, and the request must answer within the bound. ``decoder_bounds`` holds
two I slices of one CTU. In the first, every grant asks for BYPASS bins
``11001100`` after pairs of two LPS bins. In the second, one grant asks for eight
bins of value 1 of context 9, one of value 0 and 2,048 more of value 1 as single
DECODE requests, and the next grant asks for the bins after the 0 as UNARY requests
of 255. The encoder codes the run of 1s after the 0 as a long run of zero bits, which
the decoder reads in one renormalization. ``decoder_limits`` reaches the same
renormalization with its bypass zero runs.

Core reset at the END
~~~~~~~~~~~~~~~~~~~~~

When ``rst_n`` falls between edges k−1 and k, the outputs are low only from edge
k+1 on, so the END of a slice can still be taken at k+1, and its SLICE_DONE must
reach ``STATUS`` (sections Ports in reset and Core reset alone). The ``reset_core``
run plays the I slice of ``reset_end`` on quiet ports, with its beats offered 16
core cycles after GO, once to warm up and once to find the edge of its END. It then
plays the slice three more times and lets the pin fall so that the END is taken at
k−1, k and k+1, and each time ``STATUS`` must read SLICE_DONE alone.

On release 2.4
~~~~~~~~~~~~~~

Built with the RTL of release 2.4, the checks fail with these first lines:

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Check
     - Run
     - First failing line
   * - Released grants
     - ``stalls``
     - ``case ends_2nx2n: the aborted slice 8 ended with END 6000000000000424 without
       CU (48, 8), whose grant 300895fc ended with a RELEASE``, and the same for CU
       (0, 0) of ``abort_released``
   * - Bin latency bound, LPS pairs
     - ``short_slices``, ``derived``, ``sao_alf``
     - ``case decoder_bounds: bin latency 6 above the bound of 5, grant 59 (01012040)
       op 1 ctx 17 arg 8 value cc``, and 226 requests in all
   * - Bin latency bound, zero run
     - ``short_slices``
     - ``case decoder_limits: bin latency 13 above the bound of 5, grant 17 (5119043c)
       op 1 ctx 7 arg 8 value 00``, then latency 8 for the DECODE and for a UNARY of
       255 of ``decoder_bounds``
   * - Core reset at the END
     - ``reset_core``
     - ``core reset at the END: STATUS 00000000 with the END taken at edge k+1,
       expected SLICE_DONE alone``, while k−1 and k pass
   * - ID
     - every run
     - ``ID after reset: register 000 reads 41454333, expected 41454334``

Faults of release 2.5
---------------------

Five more cases hold release 2.5 to two rules: a slice merges only the collocated
words of its own picture, also after two aborted slices in a row, and the bin
latency bound holds also after a long run of zero bits ("Avignon-AEC interface",
sections Tag rule and realignment and Latency and throughput). They come from
``model/make_cases.py`` with fixed seeds.

Two aborted slices
~~~~~~~~~~~~~~~~~~

``col_two_aborts`` holds three P pictures in a picture five CTUs wide, all of 8x8
temporal skip CUs. ``cmd_ready`` stays high, and the collocated source sends the
words of each slice behind those of the slice before. The first picture has parity
0 and covers CTUs 0 to 3, and its ABORT is written once the two CTU commands of its
CTU 1 have left, so 20 of its words are still queued when it ends. The second has
parity 1 and covers CTUs 0 and 1, and its ABORT takes effect 10 core cycles after
its GO, before its demand has discarded those words. The third has parity 0 and
starts at CTU 3, whose tag the queued words of the first picture carry too. It must
decode with its own words, as the model has it. ``col_two_aborts_ahead`` is the same
with the third picture at CTU 2, which the first one had loaded ahead.

Both aborted slices are checked as prefixes, and each must end as aborted within
4,000 cycles of its ABORT. STATUS must then show ABORTED without TRUNCATED or
COL_MISMATCH. The testbench prints how many of the first picture's words the block
had taken at each of the two ENDs, and whether GO was still set when the second ABORT
took effect, because a GO that the core has not taken by then is withdrawn and sends
no END. The ``derived`` run plays both cases after
``col_after_abort``, and ``+test=col_two_aborts`` plays the first alone
(``+case=col_two_aborts_ahead`` the second).

Zero runs up to the valueS bound
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each case is an I slice of one CTU in a picture of 24 by 8 blocks, whose first grants
hold scripted requests. The model's encoder writes the exact code of their bins, so
a run of MPS bins after an LPS becomes a run of zero bits that the decoder reads in
its next normalization.

==================  ===================================================================
Case                Requests
==================  ===================================================================
``bound_decode``    eight DECODE of context 9 that answer 1, one that answers 0, then
                    7,000 that answer 1. The DECODE after the 0 normalizes the 254
                    zero bits of the valueS bound, and a later DECODE of the run meets
                    rS1 at the bound.
``bound_bypass``    the same 0 in each of three grants, then 320 bypass zeros, mostly
                    as BYPASS of 8 in the valueS bound state. rS1 reaches the bound on
                    the first bin of a pair, on the second (behind a BYPASS of 7) and
                    on a BYPASS of 1.
``zero_runs``       five UNARY of 255 that read runs of 34 to 254 bits inside them,
                    two BYPASS of 8 whose first bin of a pair is an LPS followed by
                    runs of 106 and 198 bits, and three DECODE right after an LPS with
                    runs of 42, 66 and 98 bits
==================  ===================================================================

A UNARY cannot hold two such LPS bins, because its bins are all 1 up to the last and
the MPS of its context turns to 1 at most once, so each UNARY of ``zero_runs``
starts a fresh context. The testbench sets GO only once the slice's last beat was
taken 50 cycles before, and the case fails unless the bound was asserted for every
one of its requests. The ``short_slices`` run plays the three cases after
``decoder_bounds``, each with the counters cleared before it and checked after it,
and ``+test=zero_runs`` plays them alone (``+case=NAME`` one of them). The run then
holds 18,145 requests to the bound instead of 9,543, and its run time grows from
about 13 to 18 seconds.

On release 2.5
~~~~~~~~~~~~~~

Built with the RTL of commit e3b23ee by ``scripts/bench_levels.sh e3b23ee OUT``,
every other case still passes, and the new ones fail with these first lines:

.. list-table::
   :header-rows: 1
   :widths: 20 14 66

   * - Case
     - Run
     - First failing line
   * - ``col_two_aborts``
     - ``derived``
     - ``case col_two_aborts command 5745 (slice 28 of the run, its command 3)
       mismatch: expected 0000000000000000 received 00000000003dff99``
   * - ``col_two_aborts_ahead``
     - alone
     - ``case col_two_aborts_ahead command 785 (slice 2 of the run, its command 3)
       mismatch: expected 00000000fff6fff1 received 000000000006fff4``
   * - ``bound_decode``
     - ``short_slices``
     - ``case bound_decode: bin latency 9 above the bound of 5, grant 175 (00002c3c)
       op 0 ctx 9 arg 0 value 01``
   * - ``bound_bypass``
     - ``short_slices``
     - ``case bound_bypass: bin latency 8 above the bound of 5, grant 237 (000036b8)
       op 1 ctx 9 arg 8 value 00``
   * - ``zero_runs``
     - ``short_slices``
     - ``case zero_runs: bin latency 6 above the bound of 5, grant 301 (00002400) op 3
       ctx 30 arg 255 value ff``

The four-state simulator, given the same copy, prints the same error lines for
``+test=col_two_aborts`` (both cases) and ``+test=zero_runs``. The received vectors
of the third picture are those that the model gives it with the first picture's
words of CTU 3 (or CTU 2). The ``derived`` run stops at its error
limit in ``col_two_aborts``, so it reaches ``col_two_aborts_ahead`` only once the
first case passes. Release 2.5 answers these requests of the zero-run cases beyond
the bound, in edges less one for every slot after the first:

==================================================================  =======  ========
Request                                                             Latency  Requests
==================================================================  =======  ========
DECODE after the normalization of 254 bits                          9        1
BYPASS of 8 in the valueS bound state of ``bound_bypass``           8        91
BYPASS of 8 whose second bin of a pair meets rS1 at the bound       9        1
BYPASS of 6 in the valueS bound state                               7        1
UNARY of 255 with a run of 34 or 35 bits inside                     6, 7     2
UNARY of 255 with a run of 66, 130 or 254 bits inside               7 to 13  3
BYPASS of 8 whose LPS in a pair starts a run of 106 or 198 bits     6        2
BYPASS of 8 after the UNARY that reached the valueS bound           8        28
==================================================================  =======  ========

The 91 include the pair whose first bin meets rS1 at the bound. The DECODE requests
right after an LPS with runs of 42 to 98 bits, and the DECODE and the BYPASS of 1 at
which rS1 reaches the bound, answer within the bound.

Truncation inside a zero run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The decoder decides bins during a long normalization only when the slice holds the
bits that the normalization can still read, or a one with 8 bits of the slice after
it ("Avignon-AEC specification", section Arithmetic decoder). The case
``truncated_runs`` holds the other side of that rule. A slice whose data ends inside
the zero run after an LPS must truncate at the next decision, as the standard does,
and that request must get no response.

The case holds ten I slices of one CTU in a picture of 24 by 8 blocks, followed by a
clean I slice. The first grant of each cut slice holds an LPS, the request after it,
320 bypass zeros and three more requests. The encoder codes the zeros as a run of
zero bits, and ``model/make_cases.py`` cuts the slice at the first byte boundary at
least 100, 150, 230 or 250 bits after the decoder's position behind the LPS. Every bit
from that position to the cut is 0, and the normalization of the request after the
LPS reads up to 254 bits, so it runs past the end of the slice:

=====  ===================================  ================  ==========
Slice  LPS                                  Request after it  Cut (bits)
=====  ===================================  ================  ==========
0      BYPASS of 1                          DECODE            100
1      BYPASS of 1                          DECODE            155
2      BYPASS of 1                          DECODE            232
3      DECODE of 0 after eight of 1         DECODE            235
4      BYPASS of 1                          BYPASS of 8       156
5      BYPASS of 1                          BYPASS of 8       235
6      BYPASS of 1                          BYPASS of 8       251
7      BYPASS of 1                          BYPASS of 2       231
8      BYPASS of 1                          UNARY of 255      151
9      BYPASS of 1                          UNARY of 255      234
=====  ===================================  ================  ==========

As in ``truncated``, the cut grant lists the requests that have responses, then the
request that gets none, then its RELEASE. The block must report TRUNCATED and revoke
the grant while that request is outstanding, and the next slice must decode in full.
The ``errors`` run plays the case after ``truncated``, with the counters cleared
before it and checked after it, and holds it to two more checks:

==============  ===================================================================
Check           Rule
==============  ===================================================================
No response     a response to the last request before the RELEASE of the last grant
                of a slice whose END reports a truncation fails the run
Revokes         the case gives one revoke for every slice whose END reports a
                truncation
==============  ===================================================================

Both checks assume that every truncated slice is cut inside its last grant, so they
apply to this case alone. You can play it alone with ``+test=truncated_runs``, for
example with ``scripts/bench_levels.sh shipped OUT +test=truncated_runs``, which
takes about 0.4 seconds. It adds about 3,100 cycles and 0.3 seconds to the ``errors``
run, which takes about 12 seconds.

To see the checks fail, copy the repository, tie ``buffer_one`` to 1 in the copy's
``rtl/bit_aligner.sv`` for the case in which the slice's last word is not yet in the
aligner (line 57, ``... : 1'b1;``), and run the copy's ``scripts/bench_levels.sh
shipped OUT``. The decoder then takes a slice whose last word is outside the
aligner as holding a one ahead, decides the request after the LPS during the
normalization and answers it. The ``errors``
run fails first with::

   ERROR run=errors cycle=5230 case truncated_runs: response 00 to the request of grant 56 (000030d0) op 0 ctx 44 arg 0 that the truncation leaves without one, slice 4 of the run

This is slice 1 of the case. Slices 2, 3 and 6 to 9 fail in the same way, and the
run then fails on ``PERF_COEF_BINS`` (615 against 592) and on 3 revokes for 10 cut
slices. The other eleven runs pass on that copy, and so do slices 0, 4 and 5. The
first slot of a request comes three cycles after the request is taken, and the
decoder reads 32 bits a cycle in between. In slice 0 the aligner therefore holds the
slice's last word by that slot, and in slices 4 and 5 by the last of the four slots
of the BYPASS of 8, so the faulty copy truncates where the model does.

Limits
------

The testbench cannot see when the core takes GO, so the bin rate starts its count
at the B handshake, a few cycles before ``PERF_CYCLES`` does. An aborted slice is
checked only as a prefix of its expected commands, because the model cannot know
the cycle of the abort. The bin latency figure includes the decoder's stalls for
bits, which the interface allows, and the bound is held only where the bitstream
source has handed over every beat. The random start state of the reset runs comes from
Verilator's own option, so another simulator starts those runs from its own initial
values. The scan ports are held inactive, since the scan chains exist only in the
netlist.

Mutants that no test can catch
------------------------------

The mutants below of the sign-off draw (default seed) change no output under any
input sequence from reset, so no test at the ports can catch them. They are listed
here with the reason. On release 1.1 the runs caught 29 of the 30 mutants of the draw
"all" and 19 of the 20 of the draw "control", and mutants 3 and 110 survived. On 2.0
(run route_09) the draw "control" holds mutant 111 in place of 110, and the counts
are the same. The testbench is locked, so the own check ``make gating-compare``,
which compares every register of the motion units with release 1.1, is the better
test for mutant 111, and it fails on it in all twelve runs.

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - Mutant
     - Change
     - Reason
   * - 3 (all)
     - found flag of the MVD search stuck at 1 after its first two steps (list 0 of
       PU 0 and PU 1), ``rtl/parser_step.sv`` line 155, in ``g_step[1]``
     - The net belongs to the search of state ``S_BD1``, the direction of PU 1 of a
       two-PU B CU. ``S_BD1`` is reached only through ``S_BD0`` and ``S_BDSAME``, so
       the CU has two PUs, and PU 1 takes a direction code that skips the code of
       PU 0, so ``d1`` never equals ``d0``. Only ``DIR_BWD`` leaves list 0 unused,
       so at least one of the two PUs uses list 0 and the flag is already 1 at that
       point.
   * - 110 (control)
     - ``inflight`` loaded with 0 instead of kept when an immediate request
       (RELEASE, reserved operation or a request under revoke) is taken,
       ``rtl/bin_port.sv`` line 169
     - A request is taken only with ``binreq_ready`` high, which requires
       ``inflight`` low, so the value kept in that branch is always 0.
   * - 111 (control)
     - load condition of word 0 of a collocated slot stuck at 1 under its gate,
       ``rtl/collocated_input.sv`` line 259
     - The gate opens word 0 only while slot s is empty and may start, or while a
       word is taken at index 0. With the condition stuck, an empty slot's word 0
       takes the FIFO head early, and the slot's real start writes it again before
       any read. ``make gating-compare`` sees word 0 differ from release 1.1 at cycle
       20 of the first run and fails.

Directed cases of the dead-neighbour rule
-----------------------------------------

Release 1.0 let the line store's loads overwrite neighbour entries too early when a
CTU's loads were done before its second CTU command had been taken. Functional ECO 1
fixed it in release 1.1, and 2.0 carries the fix in ``rtl/``: ``dead_level`` and
``corner_dead`` in ``rtl/motion_predictor.sv`` hold the loads back once the next CTU
has been entered (``loads_free``). Three directed cases from the reference model
cover the rule, and the ``derived`` run of the sign-off bench plays all three after
``neighbours``, each with the counters cleared before it and checked after it.

``make own-cases`` also plays each case alone with ``+test=derived +case=NAME`` in
the four-state simulator, ``corner_dead`` with the predictor hold below, and
``scripts/known_miss.py`` reads each log. It prints every PU command that differs
from the model, with its CU and expected and received vectors, and ends with a count
line. It fails when any vector differs, when the run stops early or when it reports
any other error. When the run stops at its error limit of 20, the script says so and
the count reads "at least". ``make own-cases-fails`` puts the rule of release 1.0
back into a copy of the predictor and plays the same cases, which must all fail.

.. list-table::
   :header-rows: 1
   :widths: 13 37 22 28

   * - Case
     - Input
     - RTL (``make own-cases``)
     - Rule of 1.0 (``make own-cases-fails``)
   * - ``left_2nxn``
     - PU 1 of an 8x8 2NxN CU in the bottom-left 8x8 of a CTU, cells (0, 14) to
       (1, 15), whose left CTU is in the same slice, in P, F and B slices
     - 0 of 345 PU vectors differ
     - 5 of 345 differ
   * - ``left_2nxnd``
     - PU 1 of a 16x16 2NxnD CU in the bottom-left 16x16 of a CTU, cells (0, 15) to
       (3, 15), in the picture and slice types of ``left_2nxn``
     - 0 of 325 differ
     - 3 of 325 differ
   * - ``corner_dead``
     - top-right 8x8 Nx2N CU in each CTU of the second row, reading entries 32 and
       33 below distinct inter cells of the first row
     - 0 of 972 differ, with the predictor hold of 8 cycles
     - at least 20 of 972 differ

The left neighbour of PU 1 in ``left_2nxn`` is cell (−1, 15), which the
specification makes available and the model uses. The neighbour store keeps it in
entry 0, and the line store's step 0 overwrites that entry with a copy of entry 32
(the cell above the CTU's last column). The specification lets step 0 go only after
bottom-row cell 0 has been decoded, which is after this PU. Each of the three cases
starts with an I slice over the whole picture, which writes every column of the line
store, so a wrong cell comes from a written macro word and has the same value in
every simulator.

Predictor hold
~~~~~~~~~~~~~~

The case ``corner_dead`` cannot fail at the block's ports. The command queue takes a
command from the predictor whenever its FIFO has room, whatever ``cmd_ready`` does.
The FIFO holds 256 commands, and ``mp_hold`` stops the parser at a queue level of 3,
so the queue never holds the predictor's second CTU command, and no port sequence can
make the loader run steps 1 to 3 early. The sign-off bench plays the case, but only
the hold can show a fault in it.

The module ``predictor_hold`` (``tests/unit/eco/predictor_hold.sv``) is compiled after
the testbench as a second top module, and the testbench itself is unchanged. When
the predictor offers the second command of a CTU (the CTU opcode with the part bit
set, at the predictor's own command output), the module forces the queue's ready low
for N cycles and then releases it. You set N with ``+predictor_hold=N`` (8 when it
is absent). The predictor must keep its valid high and its data stable through the
hold, as for any back-pressure, and the module fails the run when it does not, or
when the queue takes the command during the hold. At every END command it prints how
many second CTU commands it has held, and in how many of those holds the loader had
restarted for the next CTU. The force acts on the queue's own ready, which drives the
net into the predictor. Forced on that net or on the predictor's input alone, it
leaves the queue taking the command, which is then sent twice.

Gate checks
-----------

The motion unit bench (``tests/unit/motion``) binds a checker into each gated motion
module (``gate_checks_*.sv``). At every rising edge of ``clk`` with ``scan_en`` low,
it computes each group's ungated next state, the value that the group would load in
release 1.1, and fails with ``gate check:`` and the gate's name when that value
differs from the group's value while the gate's enable is low. For the scaling units'
operand and product stages it checks that every valid operation reaches the stage.
Each checker was seen to fail on a copy of its RTL with one enable term removed, and
the checker of the operand stages on an enable that passes only every other tag.
The motion unit bench and its negative runs pass at one, three, four and six scaling
units, and the build with two units fails ten of its cases on a command latency of
14 against the bound of 13, as it does without the gates.

Comparison with release 1.1
---------------------------

``make gating-compare`` builds the RTL of release 1.1 (the release commit with its
ECO patch) with every module renamed, beside the current RTL, in a wrapper with the
block's ports that drives both from the same inputs. The locked testbench drives the
wrapper in its twelve runs, and at every rising edge of ``clk`` after the first reset
the wrapper compares every output and every register of the motion units between
the two copies, the scaling units' stage registers only while their stage is valid.
The first difference fails the run with the register, the cycle and both values
(see ``tests/unit/gating/README.rst``).

Running it
----------

You can build and run the testbench by hand from the repository root. The design
files are those of ``design.json``, followed by the SRAM and clock-gate models named
in "Avignon-AEC interface", Integration notes::

   verilator --binary --timing -Wno-fatal --timescale 1ns/1ps --top avignon_aec_tb \
       -f FILES.f -o sim
   obj_dir/sim +test=errors +period_ns=8.695

``+case=NAME`` plays another case in the runs that take one case.
``+cycles=N`` changes the limit of two million cycles. The testbench also runs in
the event-driven simulator in four states, with specify blocks off.
