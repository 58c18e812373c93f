Clock gating
============

Every register group of at least about 16 flops that holds its state while its unit
is idle takes its clock from a clock gate, and the largest arrays have a gate for
each cell, word or entry. The block contains 141 gates. They serve 8,671 of the 9,403
flops of the RTL (92.2 percent), and synthesis keeps 8,652 of its 9,379 flops behind
them. The 95 gates of the motion units came with derivative 2.0. Release 1.1 had the
other 46, which served 29 percent of the flops.

Gates and enables
-----------------

A gate is an instance of ``clock_gate``, the wrapper of the integrated clock gate
``sg13g2_slgcp_1`` (see "Avignon-AEC specification", Memories). Its latch samples ``enable``
while the clock is low, so an enable that is high before a rising edge passes that
edge to the group, and ``test_enable`` passes every edge. ``test_enable`` is
``scan_en`` at every gate. The top routes its ``scan_en`` port to every unit with a
gate, through an input of the same name.

Gating never changes the value of a flop in any cycle. The enable of each gate is
high in every cycle in which any flop of its group would load a value other than
its own. It is built only from flops of the same domain, from the synchronized reset
of that domain and, for the byte queue and the AXI data registers, from the valid
input of the handshake that loads the group, through a few levels of logic. No
enable depends on the bin loop (``bin_advance``, ``bin_value``, ``ad_consume``),
which arrives too late for the setup check at the gate. In the motion units the
neighbour ring's and the far cells' enables come from the predictor's write-back, and
the command queue's transport enable from the predictor's command valid. They are the
latest enables of the block (see Implementation). Where the enable is wider than the load condition, the flops keep their own
load condition in the data path. Where the two are equal, the gate replaces the
load condition, which is marked as exact in the tables below.

Flops on a gated clock are reset synchronously, so the enable of a group with a
reset is high while its domain is in reset. The groups without a reset (the slice
ends and output entries of the stream buffer) load nothing in reset, as before.

Core domain
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 28 34 8

   * - Gate instance
     - Group
     - Enable
     - Flops
   * - ``u_arith_decoder.u_interval_gate``
     - ``s1``, ``t1``, ``gap``, ``value``, ``value_raw``, ``value_bound``
     - reset, ``init_wait`` or ``active``
     - 36
   * - ``u_bit_aligner.u_window_gate``
     - bit window ``buffer``, ``fill``, ``have_last``
     - reset, ``ad_flush``, flushing, a word accepted, or ``ad_active``
     - 72
   * - ``u_context_unit.g_valid[g].u_gate`` (g = 0 to 7)
     - valid bits of contexts 32g to 32g + 31 (group 7 ends at 251)
     - reset, ``clear_contexts``, or a context slot whose context has bits 8 to 5 equal to g
     - 252 (7 x 32 + 28)
   * - ``u_context_unit.g_flop[i].u_gate`` (i = 0 to 17)
     - SAO or ALF context word 252 + i
     - reset, ``clear_contexts``, or a context slot whose context is 252 + i
     - 576 (18 x 32)
   * - ``u_stream_buffer.u_queue_gate``
     - byte queue with its count and last flag, write pointer, ``end_tail``
     - reset, a beat accepted, or a word written
     - 112
   * - ``u_stream_buffer.u_end_gate``
     - ``end_address``, ``end_bytes``
     - a slice end written, exact
     - 48
   * - ``u_stream_buffer.g_output[k].u_gate`` (k = 0, 1)
     - output entry k (data, byte count, last flag)
     - read data returning into entry k, exact
     - 72 (2 x 36)
   * - ``u_syntax_parser.u_setup_gate``
     - latched slice parameters, CTUs per row and column, slice start divider
     - reset, GO pending in ``C_IDLE``, or ``C_SETUP``
     - 64
   * - ``u_syntax_parser.u_slot_gate``
     - ``slot``, ``cand``, their kinds, ``owns``
     - reset, ``slice_start``, or ``C_RUN``
     - 142
   * - ``u_syntax_parser.u_position_gate``
     - CTU position, availability, ALF flags, store range of the previous CTU
     - reset, ``slice_start``, or ``C_RUN`` with the slot in ``S_EOS`` or ``S_ALF``
     - 60
   * - ``u_syntax_parser.u_record.u_build_gate``
     - record being built
     - reset, ``C_RUN`` or ``C_END``, a pending record, or an MVD or luma mode finished in the last cycle
     - 196
   * - ``u_syntax_parser.u_record.u_out_gate``
     - output record place
     - reset, ``C_END``, a pending record, or a candidate that commits (``pc``)
     - 196
   * - ``u_syntax_parser.u_record.u_element_gate``
     - raw MVD and luma mode values
     - reset, or the slot in ``S_MV0`` to ``S_LREM``
     - 50
   * - ``u_syntax_parser.u_store.u_neighbour_gate``
     - CTU-local above row, left column
     - reset, ``may_swap`` or ``may_commit``
     - 232
   * - ``u_syntax_parser.u_store.u_swap_gate``
     - swap row, store write and read ranges
     - reset, ``may_swap``, or store read data returning
     - 136
   * - ``u_bin_port.u_descriptor_gate``
     - ``binrsp_cu``, ``waiting_cu``
     - reset, ``may_grant``, or a waiting grant
     - 64
   * - ``u_bin_port.u_request_gate``
     - request registers, ``slot``, ``cand``, ``result``, ``binrsp_value``
     - reset, ``revoke``, ``binrsp_grant`` or ``binrsp_revoke``
     - 63
   * - ``u_register_file.u_perf_counters.u_snapshot_gate``
     - counter snapshots
     - reset, or SNAPSHOT taken
     - 168

AXI domain
~~~~~~~~~~

These gates take ``axi_clk`` and the AXI reset.

.. list-table::
   :header-rows: 1
   :widths: 30 28 34 8

   * - Gate instance
     - Group
     - Enable
     - Flops
   * - ``u_register_file.u_regs_axi.u_write_data_gate``
     - ``w_data``, ``w_strb``
     - reset, or the write data handshake, exact
     - 36
   * - ``u_register_file.u_regs_axi.u_parameter_gate``
     - ``IRQ_ENABLE`` and the parameter registers
     - reset, or a write of one of these registers that fires
     - 79
   * - ``u_register_file.u_regs_axi.u_read_data_gate``
     - ``r_data``, ``r_error``
     - reset, or the read address handshake, exact
     - 33

Signals between units
~~~~~~~~~~~~~~~~~~~~~

Some enables need a state that the gated unit does not hold itself, so the unit
that holds it drives an extra signal. Each is built from registers and covers an
event that arrives late in the cycle.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Signal
     - From and to
     - High when
   * - ``ad_active``
     - arithmetic decoder to bit aligner
     - the decoder waits for its first bits or decodes a slice. The decoder consumes no bits while it is low.
   * - ``port_may_grant``
     - syntax parser to bin port (``may_grant``)
     - a slice runs, the slot is not ``S_GRANT`` and a candidate of the next slot is. Every ``port_grant`` falls in such a cycle.
   * - ``may_swap``, ``may_commit``
     - syntax parser to its ``parser_store``
     - ``C_RUN`` with the slot in ``S_CTU_A``, or ``C_RUN`` with a committing candidate outside the CTU header. They cover every ``ctu_swap`` and ``cu_commit``.

Groups left ungated
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 10 50

   * - Group
     - Flops
     - Reason
   * - context unit slot pipeline (``cur_ctx``, ``cur_word``, ``pend_ctx``, written context and word)
     - 100
     - loads with ``bin_advance``, the latest signal of the bin loop, and in every idle cycle, since a bubble always advances
   * - parser CTU successors (``next_x`` to ``count_following``)
     - 40
     - loaded in every cycle from the CTU position, with no load condition to replace
   * - parser neighbour outputs (``nb_*``) and most probable modes (``mpm0``, ``mpm1``)
     - 41
     - loaded in every cycle
   * - stream buffer read side (``read_pointer``, ``end_head``, pending word)
     - 15
     - below the size of a gate
   * - AXI write address (``aw_word``)
     - 10
     - below the size of a gate

Motion units
------------

These gates serve the motion predictor with its neighbour store, line store and
scaling units, the collocated input and the command queue. None of their groups has
a reset, so no enable holds a reset term. The neighbour ring has no load of its own
on a change of CTU, because the flip only toggles the ring's parity, which
``ring_hit`` already holds.

.. list-table::
   :header-rows: 1
   :widths: 32 28 32 8

   * - Gate instance
     - Group
     - Enable
     - Flops
   * - ``u_motion_predictor.u_neighbours.g_ring[p].u_gate`` (p = 0 to 31)
     - ring cell p
     - ``ring_hit[p]``, exact
     - 2,272 (32 x 71)
   * - ``u_motion_predictor.u_neighbours.g_far[f].u_gate`` (f = 0, 1)
     - far cell f (``far[0]`` is the corner cell)
     - the write that hits entry 32 + f, exact
     - 142 (2 x 71)
   * - ``u_motion_predictor.u_line_store.g_queue[i].u_gate`` (i = 0 to 3)
     - write queue entry i
     - ``queue_write`` equal to i
     - 340 (4 x 85)
   * - ``u_motion_predictor.u_line_store.u_start_gate``
     - load base, wrap and ``load_done_ctu``
     - ``load_start``, exact
     - 19
   * - ``u_motion_predictor.u_line_store.u_cell_gate``
     - ``load_entry``, ``load_cell``
     - a load in flight or held, or step 0 of an active load
     - 77
   * - ``u_motion_predictor.u_params_gate``
     - ``params_*``, ``width4``, ``height4``, ``width_ctu``
     - the predictor's ``slice_start``, exact
     - 75
   * - ``u_motion_predictor.u_factor_gate``
     - temporal factor table
     - ``setup_active`` past step 0
     - 352
   * - ``u_motion_predictor.u_record_gate``
     - ``in_record``, ``in_stamp``
     - ``rec_valid``
     - 193
   * - ``u_motion_predictor.u_current_gate``
     - ``current_*``, ``left_in_slice``, ``above_in_slice``
     - ``ctu_enter``, exact
     - 28
   * - ``u_motion_predictor.u_vector_gate``
     - ``pu_vector``
     - a group or single result written, the spatial fetch, or ``skip_second``
     - 256
   * - ``u_motion_predictor.u_skip_gate``
     - ``skip_usage``, ``skip_source_held``
     - ``fetch_go & cu_spatial``, exact
     - 17
   * - ``u_motion_predictor.u_word_gate``
     - collocated word, quadrant and reciprocal
     - ``setup_active``, or a temporal CU in ``ST_FETCH`` or ``ST_RUN``
     - 49
   * - ``u_motion_predictor.g_unit[u].u_scaler.u_operand_gate`` (u = 0 to 3)
     - operand stage of scaling unit u
     - ``in_valid``
     - 296 (4 x 74)
   * - ``u_motion_predictor.g_unit[u].u_scaler.u_product_gate`` (u = 0 to 3)
     - product stage of scaling unit u
     - ``operand_valid``
     - 220 (4 x 55)
   * - ``u_collocated_input.g_slot[s].g_word[w].u_gate`` (s = 0, 1; w = 1 to 15)
     - slot s, word w
     - a word taken into slot s at index w, exact
     - 1,230 (30 x 41)
   * - ``u_collocated_input.g_slot[s].g_word[0].u_gate`` (s = 0, 1)
     - slot s, word 0
     - a slot that may start, or a word taken at index 0
     - 82 (2 x 41)
   * - ``u_collocated_input.g_entry[0].u_gate``
     - FIFO entry 0
     - ``col_ready`` with entry 0 empty, or entry 0 valid while a slot loads or may start
     - 52
   * - ``u_collocated_input.g_entry[1].u_gate``
     - FIFO entry 1
     - ``col_ready`` with an entry valid
     - 52
   * - ``u_command_queue.u_transport_gate``
     - ``transport_data``
     - ``take``, exact
     - 64
   * - ``u_command_queue.u_output_gate``
     - ``output_data``
     - a read pending, or a valid transport register with the FIFO empty
     - 64
   * - ``u_command_queue.g_mark[m].u_gate`` (m = 0 to 3)
     - mark m (end flag, sequence, stamp)
     - ``mark_write`` equal to m with mark m free
     - 104 (4 x 26)

The operand and product stages of a scaling unit loaded in every cycle in release 1.1.
Behind their gates an idle stage holds its old value, which no output reads while the
stage's valid bit is low. Every other enable is high in every cycle in which its group
would load a new value. Where the enable is not marked exact, the group keeps its load
condition in the data path, because that condition waits for the command queue's
ready, the collocated port, the store's read data or a port handshake. The factor
table has one gate and keeps the write select of its entries.

The motion units leave these groups on the ungated clock:

.. list-table::
   :header-rows: 1
   :widths: 40 10 50

   * - Group
     - Flops
     - Reason
   * - collocated slot tags, counts and mismatch flags
     - 32
     - a slot starts late in the cycle, and a gate for each slot would serve 16 flops
   * - command queue latency clock (``lat_clock``)
     - 16
     - counts with ``cmd_ready`` from the port, so no early enable exists
   * - predictor split-group registers (``held_value``, ``corner_vector``, ``corner_factor``)
     - 118
     - built only with fewer than three scaling units
   * - predictor stage registers (``stage_group``, ``stage_choice``)
     - below 16
     - loaded in every cycle
   * - state, pointers, valid bits and counters of every unit
     - below 16 a group
     - below the size of a gate

Implementation
--------------

The gated clocks are clocks of ``core_clk`` or ``axi_clk``. No generated clock is
declared for them. The clock tree must balance the flops behind each gate with the
ungated flops of the same clock, and each gate is timed by the setup and hold check
of the cell between ``GATE`` and ``CLK``. The gate's clock pin sits higher in the
tree than the flops, so its enable has less time than a flop's data input. In a
synthesis at the slow corner with ideal clocks, the worst enable has 3.1 ns of
slack (the bit aligner's gate, most of whose path is the buffer tree of the core
reset), and the enables from ports have 4.3 ns (``bs_valid``) and 7.9 ns (AXI).

``scan_en`` reaches every gate and needs its own buffer tree. In shift mode every
gate passes the clock, so the chains shift through gated groups as through ungated
ones.

Simulation
----------

A simulation that contains a gated unit needs ``rtl/clock_gate.sv`` and the PDK's
``sg13g2_udp.v`` and ``sg13g2_stdcell.v`` (see "Avignon-AEC interface", Simulation models), and
``--timescale 1ns/1ps`` in Verilator. A bench that instantiates a unit must tie its
``scan_en`` low. An open ``scan_en`` makes a gated clock unknown in a four-state
simulator whenever the enable is low.

The gated clock follows ``clk`` through the gates of the cell model, a few delta
cycles later. This is safe because every flop and both SRAM models load with
nonblocking assignments, so a flop on a gated clock samples the values from before
the edge, as a flop on ``clk`` does. Do not drive a signal that a gated flop samples
with a blocking assignment at the clock edge, and do not add a delay between
``clk`` and the gates in a bench.

Before the first edge of a reset, an enable that depends on unknown flops is
unknown, and a four-state simulator can load a gated group at that edge where the
ungated register would stay unknown. Both are reset at the first edge with the
reset low, so no output differs from then on.

Verification
------------

The gates were checked in both simulators with a flop pair that samples one counter
on ``clk`` and on a gated clock. The block was then run cycle by cycle against a
copy of itself without the gates, in the twelve runs of the top-level testbench,
comparing every output and every flop of every gated group in every cycle. The runs
started from zero and, for the reset runs, from a random state in Verilator, and
from unknown values in the four-state simulator, with specify blocks off and once
with them on. No difference was found after the first reset. The bench results,
counters and figures are the same as without the gates (bin rate 1.0468, command
latency 11, bin latency 5, 17,987 cycles in the workload run), and so are the
results of the unit benches.

The comparison fails when one term is taken out of an enable (the byte queue's
word write, the slot registers' slice start, a context word's clear, the
``IRQ_ENABLE`` write). The waiting term of the descriptor gate is an exception.
The top-level testbench never grants while a revoke is pending, so only the syntax
unit bench, with its delayed RELEASE, fails without that term.
