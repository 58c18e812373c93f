Avignon-AEC specification
=========================

Avignon-AEC decodes the mode and motion syntax of AVS2 slices for an HD set-top
decoder. Slice data arrives from the stream buffer on the west edge, and a
logarithm-domain arithmetic decoder decodes every bin of the CTU and CU syntax at one
context-coded bin or two bypass bins per cycle. The syntax parser selects the context
of every bin, the motion predictor derives the motion vectors, and 64-bit commands
leave for reconstruction on the east edge. After the mode and motion syntax of a CU
with residual data, the arithmetic decoder is lent to the coefficient parser over the
bin port until that parser releases it.

The block is one flat level, ``avignon_aec``, on IHP SG13G2. Its core clock runs at
115 MHz (8.695 ns) and its AXI4-Lite port at half that rate. It holds ten SRAM macros.
What you see at its ports and registers, including every bound that verification
checks there, is given in the Avignon-AEC interface. This document describes the
design behind it.

Units and data flow
-------------------

Data flows west to east. The stream buffer writes bitstream beats into its SRAM, and
the bit aligner keeps a window of the next bits for the arithmetic decoder. The
context unit holds the probability states and has both candidate states of the next
bin ready before its value is known. The syntax parser walks the quadtree, decides
the kind and context of every bin and sends one record per CTU, per CU and per slice
end to the motion predictor. The predictor builds the candidates, scales them on the
scaling units, adds the motion-vector differences (MVDs) and hands complete commands
to the command queue, which holds them until reconstruction takes them. The
collocated input buffers the collocated motion of the CTU in use and of the next one.
The register file holds the slice parameters, the status and the snapshots of the
performance counters, and is the only unit with logic in the ``axi_clk`` domain.

.. list-table::
   :header-rows: 1
   :widths: 16 26 40 18

   * - Unit
     - Modules
     - Function
     - Macros
   * - Stream buffer
     - ``stream_buffer``
     - bitstream beats into a 2 KB FIFO of 32-bit words
     - bitstream buffer
   * - Bit aligner
     - ``bit_aligner``
     - 32-bit window of the next bits, flush of a slice
     -
   * - Arithmetic decoder
     - ``arith_decoder``, ``arith_normalizer``, ``log_to_linear``
     - one slot per cycle, renormalization, truncation
     -
   * - Context unit
     - ``context_unit``, ``context_update``
     - 270 dual-rate context states, prefetch of both candidates, update, forwarding
     - two context banks
   * - Syntax parser
     - ``syntax_parser``, ``parser_step``, ``parser_desc``, ``parser_record``,
       ``parser_store``
     - CTU-level SAO and ALF syntax, quadtree, CU syntax, context selection, records,
       grant
     - above-row CU store
   * - Bin port
     - ``bin_port``
     - grant, requests and responses of the coefficient parser
     -
   * - Motion predictor
     - ``motion_predictor``, ``motion_neighbour_store``, ``motion_line_store``,
       ``motion_mvp``, ``motion_reciprocal``
     - neighbours, candidates, predictor select, MVD addition, skip and direct,
       derived vectors, command assembly
     - four above-row motion macros
   * - MV scaling units
     - ``mv_scaler``, ``MV_SCALERS`` instances inside the predictor
     - one vector scaled per cycle
     -
   * - Collocated input
     - ``collocated_input``
     - collocated port, tag rule, the CTU in use and one ahead
     -
   * - Command queue
     - ``command_queue``
     - transport register, 256-entry FIFO with bypass, output register, latency clock
     - two command FIFO halves
   * - Register file
     - ``register_file``, ``regs_axi``, ``regs_core``, ``perf_counters``,
       ``regs_snapshot``
     - AXI4-Lite slave, parameters, control, status, interrupt, performance counters
     -
   * - Wrappers
     - ``sram_*``, ``clock_gate``, ``reset_sync``
     - SRAM macros, clock gates, reset synchronizers
     -

Every unit instance of the top is named after its module with the prefix ``u_`` (for
example ``u_syntax_parser``), and the two synchronizers are ``u_reset_core`` and
``u_reset_axi``.

Shared types are in the packages ``aec_pkg`` (picture types, record kinds, CU types,
prediction directions, ``pic_params_t`` and ``cu_record_t``) and ``parser_pkg`` (slot
kinds and the parser's states).

Pipeline
~~~~~~~~

A bit of slice data passes these stages on its way to a command:

#. The stream buffer packs beats into a 12-byte queue and writes 32-bit words into its
   SRAM. Words leave through a two-entry output stage, and every word read from the
   SRAM is registered next to it.
#. The bit aligner keeps a 64-bit buffer and shows its top 32 bits as the decoder's
   window.
#. The arithmetic decoder completes one slot per cycle from the state flops of the
   current context. The descriptors of each slot are chosen two slots ahead, so the
   context banks are read while the slot before is decoded.
#. The syntax parser registers the record of a CU after its last mode or motion bin.
   This register is the first of two transport stages across the floorplan.
#. The motion predictor's input register is the second. From there the CU's neighbour
   cells are read, its candidate groups go to the scaling units (operation register,
   multiply, clip with predictor select and MVD addition) and its commands are
   assembled.
#. The command queue's transport register takes each command. It passes to the output
   register directly when the FIFO is empty, otherwise through the FIFO, which is read
   one word ahead.

The bin port's requests enter a request register, from which the bin port drives
the descriptors of its slots in place of the parser's, and every response leaves from
a register. The stages are counted cycle by cycle in Latency budget.

Bin loop
--------

The engine is the context unit and the arithmetic decoder. It decodes one slot per
cycle. A slot is one context-coded bin, two bypass bins, one bypass bin, one
terminating bin, or nothing (a bubble). The syntax parser is the only requester. It
also carries the bin port's requests while the decoder is granted, so the engine never
sees the bin port. The contract below is what the parser and the engine rely on.

Slots
~~~~~

Slots are numbered in the order in which they are decoded. Slot k is the current slot
from the clock edge at which slot k−1 completes until the clock edge at which slot k
completes. A slot completes in a cycle in which ``bin_advance`` is high. A bubble
always completes in its first cycle. A bin slot completes when the decoder is
initialized, the bit window holds every bit that the slot reads, and the slice is not
truncated. Otherwise the slot stays current, and ``bin_advance`` is low. A bypass slot
during a long normalization is the exception (Arithmetic decoder).

The value of slot k, v(k), is ``bin_value[0]`` in the cycle in which slot k completes.
It is the bin of a single-bin slot and the second bin of a pair. The value of a bubble
is 0.

Descriptor prefetch
~~~~~~~~~~~~~~~~~~~

The probability state of slot k+1 must be in flops when slot k+1 starts, so its two
candidate context words are read from the context banks while slot k is current.
Their addresses therefore enter the banks at the edge at which slot k−1 completes,
before v(k) is known. In every cycle the requester drives four descriptors of slot
k+2, one for each pair of values (v(k), v(k+1)), on ``pf_kind`` (four 3-bit kinds,
entry i in bits 3i+2 to 3i) and ``pf_ctx`` (four 9-bit context addresses, entry i in
bits 9i+8 to 9i).

Entry i = 2 v(k) + v(k+1) describes slot k+2 for those two values. The engine samples
``pf_kind`` and ``pf_ctx`` at the edge at which slot k completes, and ignores them at
every other edge. At that edge it keeps entries 2 v(k) and 2 v(k) + 1 and sends their
addresses to port B of bank 0 and bank 1. At the edge at which slot k+1 completes,
v(k+1) selects one of the two as slot k+2.

The requester knows slot k and both candidates of slot k+1 from its own registers, so
it computes the four entries without any late input. It holds its registers while
``bin_advance`` is low. Entries that cannot be selected (for example those with
v(k) = 1 while slot k is a bubble) must still be driven to defined values.

============  ====================================================================
Kind          Slot
============  ====================================================================
0             bubble, no bin and no bits
1             one context-coded bin with context ``pf_ctx`` (0 to 269)
2             one bypass bin
3             two bypass bins, decoded exactly as two kind 2 slots in a row
4             one terminating bin
5 to 7        reserved, never driven
============  ====================================================================

The context address of a slot of kind 0, 2, 3 or 4 is ignored. Contexts 0 to 70
belong to the mode and motion syntax, 71 to 251 to the residual syntax (residual
context c of the bin port is address 71 + c) and 252 to 269 to the CTU-level SAO and
ALF syntax.

``bin_value`` carries the bin in bit 0, or for a pair the first bin in bit 1 and the
second in bit 0. Bit 1 is 0 for the other kinds, and both bits are 0 for a bubble.
``bin_value`` is driven for every slot kind, also while ``bin_advance`` is low, but it
is meaningful only while ``bin_advance`` is high. ``bin_advance`` and ``bin_value``
come from the decoder late in the cycle. ``eng_truncated`` and ``eng_flushing`` come
from flops.

Slice control
~~~~~~~~~~~~~

At the edge at which ``slice_start`` is high, the engine makes the current slot and
slot k+1 bubbles, marks every context as unwritten (the 252 bank contexts through
their valid bits, the 18 SAO and ALF contexts by loading their initial word), and
starts the decoder's initialization. The descriptors driven in that cycle are ignored.
From the next cycle on, bubbles complete every cycle, so the requester fills the
prefetch as usual. The first bin slot stays current until the initialization has read
its bits. If a flush is still in progress, the initialization waits for it to finish.

At the edge at which ``slice_flush`` is high, the current slot and slot k+1 become
bubbles, the decoder stops, ``eng_truncated`` clears, and the bit aligner drops the
rest of the slice, up to and including the stream buffer's word marked as the slice's
last. A slot that completes in the cycle of ``slice_flush`` is delivered normally, and
the flush applies at the edge that ends that cycle. ``eng_flushing`` is high until the
last word has been dropped, which can take many cycles when the slice's last beats
have not arrived yet. Flushes may follow each other before the dropped slices have
arrived, up to seven at a time.

The requester ends every slice with ``slice_flush``: after the terminating bin that
closes the slice, on abort and on truncation. After a core reset the first
``slice_start`` needs no flush before it. The two pulses are never high in the same
cycle, and bin slots driven between ``slice_flush`` and the next ``slice_start`` never
complete.

Truncation
~~~~~~~~~~

When the current slot reads at least one bit beyond the slice's last byte, the slot
does not complete, and ``eng_truncated`` rises at the next edge and holds until
``slice_flush``. The slot's value is never delivered, and no context is updated by it.
The slot count of the truncation point is therefore exact, and the reference model
raises its truncation at the same slot. ``eng_truncated`` also rises when the
decoder's initialization needs bits beyond the slice's end. The bubbles then still
complete, and the first bin slot never does.

Forwarding
~~~~~~~~~~

A candidate word read from the banks is stale when its context was written too
recently. At the edge at which slot k completes, the selected candidate of slot k+1
is taken, in this order of priority, from:

#. the update logic, when the candidate's context is the context of slot k (slot k is
   context-coded), because that update is being written at this edge,
#. the write register, when the candidate's context is the context written at the
   edge at which slot k started, because that write met the candidate's read in the
   same cycle,
#. the initial word, when a bank context has not been written since slice start,
#. the SAO and ALF flops for contexts 252 to 269,
#. the bank's read data.

Every slot's update is written at the edge at which the slot completes, to both banks
through port A, or to the flops. A bank read whose address meets the write of the same
edge is not issued, because the write register supplies that word. The requester sees
none of this, and any sequence of contexts decodes at one slot per cycle.

Timing budget
~~~~~~~~~~~~~

The loop is closed inside the engine. The requester's outputs come from its own
registers and logic, and only the engine's outputs are late.

=====================  ==================  ============================================
Signal                 Direction           Valid after the clock edge, at the boundary
=====================  ==================  ============================================
``bin_value``          to requester        4.5 ns
``bin_advance``        to requester        5.5 ns
``eng_truncated``      to requester        1.0 ns (flop)
``eng_flushing``       to requester        1.0 ns (flop)
``pf_kind``            to engine           6.0 ns
``pf_ctx``             to engine           6.0 ns
``slice_start``        to engine           6.0 ns
``slice_flush``        to engine           6.0 ns
=====================  ==================  ============================================

The engine's half is the decision and renormalization from the state flops to
``bin_value`` and the candidate select, and the descriptor select from ``pf_ctx``
through ``bin_value[0]`` to the address pins of both banks. The requester's half is
its own next-state logic from ``bin_advance`` and ``bin_value`` to its flops, and its
descriptor logic from its flops to ``pf_kind`` and ``pf_ctx``.

The slow-corner read of the two-port 256x32 macro is 5.3 ns, which leaves about
1.8 ns for the wire from the data pins to the state flops. The candidate select for
bit i is therefore placed under data pin i, and the banks face the decoder from both
sides of its band. The closest paths of the engine, synthesized alone at the slow
corner with the macro's slow model and the budgets above (synthesis estimate, before
placement), are these:

=============================================  ========  ========  =======
Path                                           Arrival   Required  Slack
=============================================  ========  ========  =======
state flops to ``bin_value``                   3.53 ns   3.66 ns   +0.13
state flops to ``bin_advance``                 4.60 ns   4.66 ns   +0.06
bank read data to the state flops              6.62 ns   8.23 ns   +1.60
``pf_ctx`` to the bank address pins            6.43 ns   8.90 ns   +2.47
``pf_ctx`` to the bank read enables            7.02 ns   7.81 ns   +0.78
state flops to the bank write data             7.38 ns   9.18 ns   +1.81
decoder state to the next context word         8.16 ns   8.19 ns   +0.03
state flops through ``ad_consume`` to the      8.42 ns   8.19 ns   −0.23
aligner's buffer
=============================================  ========  ========  =======

The required times of ``bin_value`` and ``bin_advance`` are the budgets above less
the clock tree estimate and the uncertainty. The consume path runs from the decision
through the normalizer's leading-one search
to the aligner's 96-bit shifter. It misses by 0.23 ns in a timing check of the netlist
without placement and meets in the synthesis estimate with its own layout model, so
the loop has no margin left. The figures move by about 0.1 ns from one synthesis to
the next.

Latency
~~~~~~~

A descriptor driven in the cycle in which slot k completes becomes slot k+2, so a bin
requested while the engine decodes only bubbles has its value two cycles after the
cycle in which the requester first drives it.

Arithmetic decoding and context states
--------------------------------------

Arithmetic decoder
~~~~~~~~~~~~~~~~~~

The decoder keeps the AVS2 state: rS1 and rT1 of the range, valueS and valueT of the
offset, the flag that valueT still needs normalization, and the flag that valueS
reached its bound of 254. Instead of valueS it stores the difference valueS − rS1,
because a decision only asks whether that difference is 0, 1 or 2.

A context-coded bin uses the weighted MPS and LPS range (lgPmps >> 2) of its context
word. A bypass bin uses MPS 0 and an LPS range of 256, and a terminating bin MPS 0 and
an LPS range of 1. Neither updates a context. Every decision follows the AVS2 process.
The comparison of valueT with rT2 is folded into sums of valueT − rT1, which comes
from the decoder's own flops early in the cycle, so only the LPS range arrives late.

After an LPS, the standard normalizes valueT at the start of the next decision. The
decoder does it at the end of the LPS cycle when the window already holds the bits,
and consumes them at once. Bits that exist can be read early without a visible
difference. The same holds for a pair whose bins are both LPS, which has a
leading-one search of its own, formed again from the bypass range so that it starts
at the state flops. Otherwise the decoder keeps the raw value and normalizes it, 32
bits a cycle, in the bubble slots that follow and in the bin slots.

A bin slot need not wait for the normalization. While the value is raw, the stored
difference holds the shifts made so far, and valueS ends at or above that count plus
the leading zeros of the raw value less one. When that bound exceeds rS1 by 3 or
more, every bin of the slot is MPS whatever bits follow, so the slot completes with
its MPS values, adds its borrows to rS1 and lets the normalization go on. The first
cycle after an LPS whose run passes the window already qualifies, since the raw value
is then 0. A bypass pair whose first bin is such an LPS completes in the same cycle,
its second bin MPS. The slot goes ahead only when the normalization cannot run past
the slice's end, that is when the slice holds, stored in the stream buffer, on its
way out or in the aligner, either the bits that the normalization can still read (254
less the shifts made) or a one with 8 bits of the slice after it. The stream buffer
counts the slice's bits and records the last word of each slice with such a one. A
bubble slot never raises a truncation. If the bits end first, the next bin slot
raises it where the standard reads the missing bit.

A pair of bypass bins completes in one cycle when the window holds every bit that both
bins read, also in the valueS bound state. When the bound state ends in the middle of
a pair (rS1 from 253 to 255), the pair still completes in one cycle unless its second
bin can be an LPS, and otherwise the first bin is decoded alone and the pair completes
with its second bin in the next cycle. The split is not visible to the requester. The
decision that brings rS1 to 254 in the bound state renormalizes a value whose leading
one is within its first two bits at once, and a value with more leading zeros lets
the next slot go ahead as above. The cycles that these cases cost are listed in
Bubbles.

A slot reads bits in the order of the standard. When a read falls beyond the slice's
end (``ba_end`` high and too few bits left), the slot does not complete and
``eng_truncated`` rises. The normalization bits that the decoder reads early never
cause a truncation, because it reads them only when they exist.

Context model
~~~~~~~~~~~~~

Every context keeps two estimates of the MPS and its probability. The fast estimate is
the AVS2 context state: lgPmps (10 bits), MPS and cycno, with the window of 8, 16 or
32 that cycno selects. The slow estimate has lgPmps and MPS and a fixed window of 64.
Both are updated with every bin of their context.

=====================  ===================================================================
Estimate               Update with bin b
=====================  ===================================================================
fast, b is the MPS     lgPmps − (lgPmps >> w) − (lgPmps >> (w + 2)), with w = 3, 3, 4, 5
                       for cycno 0 to 3. Cycno 0 becomes 1.
fast, b is the LPS     lgPmps + 197, 95 or 46 for w = 3, 4 or 5, and cycno rises to at
                       most 3. A sum of 1024 or more becomes 2047 − sum and the MPS flips.
slow, b is the MPS     lgPmps − (lgPmps >> 6) − (lgPmps >> 8)
slow, b is the LPS     lgPmps + 23. A sum of 1024 or more becomes 2047 − sum and the MPS
                       flips.
=====================  ===================================================================

The step 23 follows the AVS2 steps, which are 1024 times −log2(1 − 2^−w) rounded
down. A bin is decoded with the AVS2 context-weighting rule applied to the two
estimates. With equal MPS, the MPS is kept and lgPmps is the mean of the two, rounded
down. With different MPS, the MPS of the smaller lgPmps is taken (the slow one when
both are equal), and lgPmps is 1023 minus half their difference, rounded down. The
decoder uses lgPmps >> 2 of the result.

The bank and flop word holds both estimates and the weighted LPS range. The weighted
MPS is recomputed from the word when it is used.

=========  ==========================================================
Bits       Content
=========  ==========================================================
9:0        fast lgPmps
10         fast MPS
12:11      cycno
22:13      slow lgPmps
23         slow MPS
31:24      weighted lgPmps >> 2
=========  ==========================================================

Every context starts a slice with both estimates at lgPmps 1023, MPS 0 and cycno 0,
so the initial word is ``0xFF7FE3FF``.

Context unit
~~~~~~~~~~~~

The context unit holds the current slot's kind, context and word in flops, the two
candidates of the next slot, and the descriptor pair of the slot after it. The two
banks (two-port 256x32) hold replicas of contexts 0 to 251. Port A of both banks
writes every update, and port B of bank j reads the candidate of the next slot for the
value j of the current one, so the two reads never conflict. Contexts 252 to 269 live
in 18 flop words that feed the same candidate select, because the AVS2 context set
with SAO and ALF (71 mode and motion, 181 residual and 18 CTU-level contexts) does not
fit 256 bank words. A valid bit per bank context marks it as written since slice
start, and an unwritten context reads as the initial word, so initialization costs one
cycle instead of 256.

The update of the current word is computed for both bin values, and the late bin picks
one. It is written to the banks or the flops, and copied into the write register, at
the edge at which the slot completes. The candidate select follows the priority list
of Forwarding.

At slice start the slot kinds become bubbles at once. The valid bits and the flop
words are cleared one cycle later, to keep ``slice_start`` off their fanout. The first
select that reads them is two edges after slice start, and no slot writes in between.

Log-to-linear step
~~~~~~~~~~~~~~~~~~

The LPS interval of a decision is computed in the form of the logarithm generator of
"An efficient hardware logarithm generator with modified quasi-symmetrical approach
for digital signal processing" (Section 3, Figure 7), run in the opposite direction.
The linear LPS range is formed by a segment of shift-and-add terms, a leading-one
detector and encoder finds its renormalization shift, and a barrel shifter returns the
new log-domain mantissa rT1.

=====================  =====  ==========================================================
Signal                 Width  Function
=====================  =====  ==========================================================
``t1``                 8      rT1 before the decision
``rlps``               9      lgPmps >> 2, 1 to 256
``borrow``             1      rT1 is smaller than ``rlps`` (the AVS2 sFlag)
``shift``              4      doublings that bring the LPS range to 256 or more, 0 to 8
``t1_next``            8      rT1 after the LPS
=====================  =====  ==========================================================

The AVS2 standard defines the conversion as one segment of slope 2^0 and offset 0.
The linear LPS range is ``rlps`` without borrow and rT1 + ``rlps`` with it. Its result
is exact by definition, so the correction table of the paper's form has no entries,
and the segment reduces to one adder. The step is checked over its whole input range
(131,072 inputs): the model against the plain interval arithmetic, and the RTL against
the model.

Bitstream buffer and bit aligner
--------------------------------

Beats enter a byte queue of 12 bytes. The stream buffer writes a 32-bit word into its
two-port 512x32 memory when the queue holds more than 4 bytes, or when it holds the
end of a slice. Slice bytes are therefore packed without gaps, and only the last word
of a slice can hold fewer than 4 bytes. A slice without bytes gives one word of 0
bytes. The address and byte count of each slice's last word wait in a list of 4
entries. ``bs_ready`` is a flop, low while the queue holds more than 4 bytes or the end
of a slice, while fewer than 3 words are free in the memory, and while the list of
slice ends is full. Words leave through a two-entry output stage at up to one per
cycle, far above the decoder's need. The port-level limits are given in Avignon-AEC
interface, Bitstream port.

The bit aligner keeps a 64-bit buffer with the next bits of the slice, first bit in
bit 63, and shows its top 32 bits as ``ba_window``. It takes a word whenever 32 bits
or fewer are left, and it stops at the word marked as its slice's last, so a window
never holds bits of two slices. ``ba_end`` is high when that word is in the buffer and
every remaining bit is in the window.

A flush clears the buffer. If the slice's last word is not in the buffer yet, the
aligner keeps taking words and drops them until it has dropped one last word for every
such flush, and it reports this with ``ba_flushing``. It then takes the next slice's
words as usual. The aligner's buffer loads on a clock gate that opens while the
decoder starts or decodes a slice (``ad_active``), during a flush and when a word is
taken, because ``ad_consume`` itself arrives too late in the cycle to drive the gate.

Syntax
------

The syntax is that of AVS2 (IEEE 1857.4), with the simplifications listed in
Simplifications against AVS2. Every rule below is given in executable form in the
reference model, ``model/syntax.py`` for the decoder side and ``model/encoder.py`` for
the writer of the test slices, and the RTL matches it bin for bin.

Slice
~~~~~

A slice covers the CTUs from ``slice_ctu`` on in raster order. Each CTU is coded as
follows:

#. the SAO parameters, when ``sao_luma`` or ``sao_chroma`` is set,
#. one ALF flag for each component whose bit of ``alf_enable`` is set (bit 0 luma,
   bit 1 Cb, bit 2 Cr),
#. the coding quadtree of the CTU,
#. the end-of-slice flag, one terminating bin. The value 1 ends the slice.

The slice also ends after the last CTU of the picture, whatever the value of its
end-of-slice flag. The picture is ``width8`` by ``height8`` blocks of 8x8 pixels. It
has W = ceil(``width8``/8) CTUs per row and H = ceil(``height8``/8) CTU rows, and CTU
addresses run from 0 to W·H−1. The parser uses the above-row CU store when W is 2 or
more, and keeps the above row in flops otherwise. The motion predictor needs W of 3 or
more (see Line store).

Availability
~~~~~~~~~~~~

A neighbour (a CTU, a CU or a 4x4 block) is available to the parser when it lies
inside the picture and in the current slice, that is, when its CTU address is at least
``slice_ctu``. An unavailable neighbour reads as an inter CU without residual: coded
block pattern 0, luma intra mode DC (0) and chroma intra mode 0.

Coding quadtree
~~~~~~~~~~~~~~~

The quadtree starts at the 64x64 node of the CTU and visits the nodes in Z order. A
node whose origin lies outside the picture is skipped. A node larger than 8x8 that
crosses the right or bottom picture edge is split without a bin. Any other node larger
than 8x8 decodes a split flag, and the value 1 splits it into four nodes. A node that
is not split is a CU. At 1920x1080 the bottom CTU row is 56 pixels high, so each of its
CTUs holds 8x8 CUs on the rows 48 to 55 and skips the nodes on rows 56 to 63.

Coding unit
~~~~~~~~~~~

The syntax elements of a CU follow in this order:

#. ``cu_type``, except in I pictures, where every CU is intra.
#. The asymmetric partition (AMP) bins, for a 2NxN or Nx2N family CU of 16x16 or more.
#. ``skip_index``, for a skip or direct CU in P, F and B pictures.
#. ``intra_nxn``, for an intra 8x8 CU. The value 1 makes the CU ``CU_INTRA_NXN`` with
   four 4x4 prediction units (PUs), 0 makes it ``CU_INTRA_2NX2N``. A larger intra CU is
   always ``CU_INTRA_2NX2N``.
#. The prediction direction of the inter PUs, in B pictures and, with more than one
   reference, in F pictures.
#. ``ref_idx`` of each PU in P and F pictures with more than one reference, PU 0 first.
#. The MVDs: first those of list 0 for every PU that uses it, PU 0 first, then those of
   list 1. Each MVD is the horizontal component followed by the vertical one.
#. The luma intra mode of each intra PU in Z order, then the chroma intra mode.
#. The coded block pattern (CBP), except for skip CUs.

List 0 is used by ``DIR_FWD``, ``DIR_SYM`` and ``DIR_BI`` PUs and list 1 by ``DIR_BWD``
and, in B pictures, ``DIR_BI`` PUs. A symmetric B PU and a dual-hypothesis F PU
(``DIR_BI`` in an F picture) carry one MVD, in list 0. A CU with a nonzero CBP is
granted to the coefficient parser right after its last CBP bin, and its residual bins
follow in the bitstream at that point.

Binarization and contexts
~~~~~~~~~~~~~~~~~~~~~~~~~

Context addresses are those of the bin loop. "Unary, 1 stops" means that every bin
with value 0 adds one to the value and a bin with value 1 ends the element, and
"truncated at n" means that the element also ends after n bins of value 0, without a
stopping bin.

=========  ==========================  ===================================================
Address    Element                     Selection
=========  ==========================  ===================================================
0 to 2     split flag                  0 for 64x64, 1 for 32x32, 2 for 16x16 nodes
3 to 7     ``cu_type``                 3 + bin index
8, 9       AMP                         8 + bin index
10         ``intra_nxn``
11 to 13   ``skip_index``              11 + bin index
14 to 16   B direction, 2Nx2N          14 + bin index
17 to 19   B direction of PU 0         17 + bin index, two-PU CUs of 16x16 or more
20         B same-direction flag       two-PU CUs of 16x16 or more
21 to 28   B direction of PU 1         21 + 2·(code of PU 0) + bin index
29, 30     B directions, 8x8           29 for PU 0, 30 for the same-direction flag
31         F direction, 2Nx2N
32, 33     F directions, two PUs       32 for PU 0, 33 for the same-direction flag
34 to 36   ``ref_idx``                 34 + min(bin index, 2)
37 to 48   MVD                         37 + 6·list + 3·component + bin index
49 to 55   luma intra mode             49 MPM flag, 50 to 54 the five mode bits, 55 MPM
                                       index
56 to 58   chroma intra mode           first bin 56 + (left CU's chroma mode nonzero),
                                       later bins 58
59 to 62   luma CBP bit                59 + a + 2·b (see CBP below)
63, 64     inter chroma CBP            63 first bin, 64 later bins
65, 66     intra chroma CBP            65 first bin, 66 later bins
67         CBP zero flag               inter CUs other than direct
68 to 70   inter transform split       68 for 8x8, 69 for 16x16, 70 for 32x32 and 64x64
=========  ==========================  ===================================================

The CTU-level contexts follow, with component c 0 for luma, 1 for Cb and 2 for Cr.

=========  ===========================================================================
Address    Element
=========  ===========================================================================
252        SAO merge, one candidate available
253, 254   SAO merge, both candidates available, first and second bin
255 + c    SAO mode, first bin
258 + c    first bin of a band offset
261 + c    first bin of an edge offset
264 + c    ALF flag, left CTU unavailable or its flag for c is 0
267 + c    ALF flag, left CTU available with its flag for c set to 1
=========  ===========================================================================

Elements
~~~~~~~~

Split flag
    One bin. 1 splits the node.

``cu_type``
    Unary, 1 stops, truncated at 5: 0 skip, 1 direct, 2 2Nx2N, 3 2NxN family,
    4 Nx2N family, 5 intra.

AMP
    First bin 1 keeps the symmetric partition (2NxN or Nx2N). After a 0 the second bin
    gives the asymmetric one: 1 selects 2NxnU or nLx2N, 0 selects 2NxnD or nRx2N. 8x8
    CUs have no AMP bins.

``skip_index``
    Unary, 1 stops, truncated at 3: values 0 to 3. Sub-mode 0 is temporal, 1 to 3 are
    spatial, as Skip and direct defines them.

B direction
    A direction code is unary, 1 stops, truncated at 3, with codes 0 ``DIR_FWD``,
    1 ``DIR_BWD``, 2 ``DIR_SYM``, 3 ``DIR_BI``. A 2Nx2N CU codes one direction. A
    two-PU CU of 16x16 or more codes the direction of PU 0, then the same-direction
    flag. 1 gives PU 1 the direction of PU 0. After a 0, PU 1 takes one of the three
    other codes in increasing order. A first bin 1 selects the lowest, otherwise a
    second bin selects the middle one with 1 and the highest with 0. An 8x8 two-PU CU
    allows only ``DIR_FWD`` and ``DIR_BWD``. Bin 29 gives PU 0 ``DIR_FWD`` with 1 and
    ``DIR_BWD`` with 0, and bin 30 gives PU 1 the same direction with 1 and the other
    one with 0.

F direction
    Coded only with more than one reference. A bin with value 1 selects the dual
    hypothesis (``DIR_BI``), 0 a single hypothesis (``DIR_FWD``). A 2Nx2N CU codes one
    such bin. A two-PU CU of 16x16 or more codes the bin of PU 0 and the
    same-direction flag, as in B pictures. An 8x8 two-PU CU codes nothing and uses a
    single hypothesis. In P pictures every inter PU is ``DIR_FWD``.

``ref_idx``
    Unary, 1 stops, truncated at the number of references minus 1. A dual-hypothesis
    PU uses it as its first reference, and its second reference is 1 when the first is
    0 and 0 otherwise. B pictures code no reference index.

MVD component
    Up to three context bins, of which a 0 ends the element. The magnitude is 0 after
    ``0``, 1 after ``10`` and 2 after ``110``. After ``111`` follow a bypass bin p, an
    order-0 Exp-Golomb prefix (bypass, unary, 1 stops, truncated at 12) of length k,
    then k bypass suffix bits s, most significant first, and the magnitude is
    2·(2^k − 1 + s) + 3 + p. A nonzero magnitude is followed by a bypass sign bin, 1
    for negative. Encoders keep every MVD within ±16384.

Luma intra mode
    MPM flag (context 49). After a 1, one bin (context 55) selects the first (0) or the
    second (1) most probable mode. After a 0, five bins (contexts 50 to 54, most
    significant first) give a value r from 0 to 31, and the mode is
    r + (r ≥ mpm0) + (r + 1 ≥ mpm1). The most probable modes come from the modes L of
    the left 4x4 neighbour (x−1, y) and A of the above one (x, y−1) of the PU, each DC
    (0) when the neighbour is unavailable or not intra. Then mpm0 = min(L, A) and
    mpm1 = max(L, A). When L equals A, mpm0 becomes DC (0), and mpm1 becomes bilinear
    (2) if it was DC. The PUs of an intra NxN CU are decoded in Z order, and each is a
    neighbour of the later ones.

Chroma intra mode
    First bin 1 gives mode 0 (derived from luma). After a 0 a value v is coded unary,
    1 stops, truncated at 3, plus one (1 to 4). If the luma mode of PU 0 is DC (0),
    bilinear (2), vertical (12) or horizontal (24), its chroma equivalent is 1, 4, 3 or
    2 in that order, and a value v at least equal to that equivalent is increased by
    one. The chroma mode codes are given in Avignon-AEC interface, CU command.

CBP
    The CBP bits are those of the CU command. An inter CU other than direct starts with
    the CBP zero flag, and 1 ends the CBP with the value 0. Otherwise, and always for a
    direct CU, the transform split flag follows (1 splits the luma block into four
    TBs), then the chroma bins. A first bin 0 means no chroma, after a 1 a second bin 1
    means both components, and after ``10`` a third bin gives Cr with 1 and Cb with 0.
    The luma bits follow. An unsplit CU decodes the bit of TB 0, except when the chroma
    bits are 0, in which case the bit is 1 without a bin. A split CU decodes the bits
    of TBs 0 to 3.

    An intra CU starts with the luma bits, one for ``CU_INTRA_2NX2N`` and four for
    ``CU_INTRA_NXN`` (whose luma block is always split), then the chroma bins as above
    with contexts 65 and 66.

    The context of a luma bit is 59 + a + 2·b, where a is the CBP bit of the TB left of
    the TB's top-left 4x4 block and b the bit of the TB above it, both 0 when
    unavailable. Inside the CU these are the bits already decoded (TB 0 is left of TB 1
    and above TB 2, and so on).

SAO
    When the left and the above CTU are both available, bin 253 with 1 merges with the
    left CTU, and after a 0 bin 254 with 1 merges with the above CTU. When only one is
    available, bin 252 with 1 merges with it. Otherwise no merge bin is decoded. A
    merged CTU decodes nothing more for SAO. Otherwise each enabled component (luma
    with ``sao_luma``, Cb and Cr with ``sao_chroma``) decodes:

    * the mode. Bin 255 + c with 1 turns SAO off for the component. After a 0 a bypass
      bin selects band offset (1) or edge offset (0).
    * four offsets. A band offset is unary, 0 continuing and 1 stopping, truncated at
      7, with its first bin at 258 + c and the rest bypass, followed by a bypass sign
      bin (1 negative) when nonzero. An edge offset i (classes 0, 1, 3 and 4 for i = 0
      to 3) is unary, 0 continuing and 1 stopping, truncated at 7, 1, 1 and 7, with its
      first bin at 261 + c and the rest bypass. Class 0 maps the count n to
      (1, 0, 2, −1, 3, 4, 5, 6)[n], class 1 to n, class 3 to −n and class 4 to
      −(1, 0, 2, −1, 3, 4, 5, 6)[n].
    * the band position (band offset, five bypass bins) or the edge class (edge offset,
      two bypass bins), least significant bit first.

ALF flag
    One bin per enabled component, context 264 + c or 267 + c as in the table.

End-of-slice flag
    One terminating bin after every CTU.

Bypass pairs
~~~~~~~~~~~~

The engine decodes two bypass bins in one slot, and the parser uses such pairs where
the second bin alone decides what follows. An MVD's bin p and its first prefix bin
form one pair, and its suffix bits and sign bin follow in pairs from the first, with a
single slot at the end when their number is odd. The band position is two pairs and a
single slot, and the edge class one pair. Every other bypass bin has a slot of its
own. Truncation is reported per slot, so this grouping decides the exact point at
which a truncated slice stops.

Records
~~~~~~~

The parser sends ``aec_pkg::cu_record_t`` records on ``rec_valid``, ``rec_ready``,
``rec_data`` and ``rec_stamp``. ``rec_data`` and ``rec_stamp`` come from flops, the
first of the two register stages between the parser and the predictor. Fields that the
table leaves out are zero.

============  ======================================================================
Kind          Fields
============  ======================================================================
``REC_CTU``   ``ctu``, ``x8`` and ``y8`` of the CTU's origin, ``size`` 3,
              ``ctu_payload``. Sent after the CTU's last ALF bin, or after its SAO
              bins or at its start when ALF or both are off.
``REC_CU``    ``ctu``, ``x8``, ``y8``, ``size``, ``cu_type``, ``skip_index``,
              ``dir``, ``ref_idx``, ``mvd``, ``intra_luma``, ``intra_chroma``,
              ``cbp``. Sent after the CU's last mode or motion bin.
``REC_END``   ``ctu`` of the slice's last CTU, and ``cu_type`` giving the reason as
              in the END command.
============  ======================================================================

Inter fields use the PU index of ``dir``, ``ref_idx`` and ``mvd``
(``mvd[pu][list][component]``, component 0 horizontal), with PU 0 above or left of
PU 1. A 2Nx2N CU fills PU 0 alone. ``ref_idx`` is the list 0 reference index in P and
F pictures (0 in B pictures). ``intra_luma[i]`` is the luma mode of PU i (PU 0 alone
for ``CU_INTRA_2NX2N``) and ``intra_chroma`` the chroma mode, both after the
derivation above. ``ctu_payload`` has the layout of the CTU command's payload
(Avignon-AEC interface, CTU command). The predictor ignores every field that it does
not use, and a ``DIR_BWD`` PU uses list 1 of ``mvd`` alone.

``rec_stamp`` is the value of ``lat_clock[15:0]`` in the cycle in which the record's
last bin completes (for a ``REC_CTU`` without bins, its start, and for a truncated or
aborted slice, the cycle of the truncation or abort). The parser holds at most two
records, and when both places are full, the next record's first bin waits.

Neighbours and the above-row CU store
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The parser keeps four kinds of neighbour data for every 8-pixel column (above row) and
every 8-pixel row (left column): the CBP bits of the luma TBs that touch the CU's
bottom or right edge, one for each 4-pixel half, the luma intra modes of the two 4x4
blocks on that edge, and, for the left column only, whether the chroma mode is
nonzero. They give the contexts of the luma CBP bits and of the first chroma bin, and
the most probable modes.

The left column is eight rows of flops and serves the next CU and the next CTU. The
above row of the current CTU is eight columns of flops. A second set of eight columns
exchanges rows with the store, one 32-bit word per column at the column's address
(8·CTU column + column in the CTU, so 240 words at 1920 pixels). While CTU n is
decoded the second set first writes the bottom row of CTU n−1 to the store, unless
CTU n−1 is in the last CTU row or outside the slice, and then reads the above row of
CTU n+1, unless that row is unavailable. At the start of CTU n+1 the two sets exchange
their roles. Unavailable rows read as zero. The store has one port, so its writes and
reads never meet.

==========  ==================================================================
Word bits   Content
==========  ==================================================================
1:0         CBP bits of the left and the right 4-pixel half
13:2        luma intra modes of the left (7:2) and the right (13:8) half
31:14       zero
==========  ==================================================================

Slice start and end
~~~~~~~~~~~~~~~~~~~

The parser pulses ``slice_started`` in the first cycle in which ``go_pending`` is high
while it is idle, both of its record places are empty and ``mp_idle`` is high. The
motion predictor latches the parameters with the same pulse, so the pulse waits until
the predictor has finished the previous slice's ``REC_END``. The parser latches the
parameters at the end of that cycle and then works out the CTU row and column of
``slice_ctu`` in six cycles, one quotient bit per cycle. It pulses the engine's
``slice_start`` seven cycles after ``slice_started``. Every context reads its initial
state until it is first written, so the first bin of each context after the slice
start uses the initial state.

After the end-of-slice bin with value 1, or after the last CTU of the picture, the
parser pulses the engine's ``slice_flush``, sends ``REC_END`` with reason 0 as soon as
a record place is free, and is idle again. The slice stays busy until ``slice_done``,
and a slice can start while the previous one waits for its ``slice_done``.

Truncation and abort
~~~~~~~~~~~~~~~~~~~~

When the engine reports ``eng_truncated``, the parser drops the CU in progress (a CU
whose record was sent keeps its record), revokes a grant in progress, sends
``REC_END`` with reason 1, pulses ``truncated`` and ``slice_flush``, and returns to
idle. ``abort_request`` during a slice does the same with reason 2 and ``aborted``.
The request is kept from the cycle after it arrives, and the truncation wins when both
apply. An abort that arrives in the cycle in which the slice ends, or when no slice is
in progress, has no effect. An abort that arrives between ``slice_started`` and the
engine's ``slice_start`` ends the slice in the cycle after ``slice_start``. In every
case the next slice can start as soon as ``go_pending`` is high, and its initialization
waits until the flush has dropped the rest of the interrupted slice.

Motion predictor hold
~~~~~~~~~~~~~~~~~~~~~

The command latency bound holds only if no CU's last mode or motion bin is decoded
while ``mp_hold`` is high. The parser decides each slot two slots ahead, so it cannot
see ``mp_hold`` in the cycle in which the slot completes. A slot that can be the last
bin of a CU (a ``skip_index`` bin of a skip CU, the CBP zero flag, or a CBP bin that
can close the CBP) therefore becomes a bubble when, in the cycle in which it is
decided, ``mp_hold`` is high, a record waits in one of the parser's record places, or
the slot before it sends a record. The predictor raises ``mp_hold`` in the cycle after
it takes a record, so these conditions cover every record that it can take before the
slot completes. The bubble repeats every cycle until the conditions clear, and the slot
then follows with its own kind and context, so the bins and their order do not change.

``mp_hold`` is a flop of the predictor. It is high in the cycle after a record is
taken, while the predictor holds a record that it will not finish within two cycles,
during the 17 setup cycles after the predictor's slice start, while the command queue
holds three commands or more, and while the line store's run queue has fewer than two
free places. The rise for a full command queue can come within the two cycles that
the parser cannot see, and the CU then waits behind the queued commands. The latency
assertion of the command queue and ``PERF_CMD_LAT_MAX`` check the bound in every
testbench run, ``stalls`` included.

Motion prediction
-----------------

The motion predictor turns the parser's CU records into commands. For every inter PU
it fetches the spatial neighbours, scales their vectors to the PU's reference distance
on the scaling units, selects the predictor, adds the MVDs and derives the second
vector of symmetric B and dual-hypothesis F prediction. Skip and direct CUs take their
motion from the collocated picture, which arrives on its own port, or from the
neighbours. The reference model is ``model/motion.py``. Every rule below is given
there in executable form, and the RTL matches it bit for bit.

============================  =========================================================
Module                        Function
============================  =========================================================
``motion_predictor``          record sequencing, neighbour reads, candidate groups and
                              single operations on the scaling units, skip and direct
                              derivation, write-back, command assembly
``motion_neighbour_store``    CTU-local neighbour motion, 34 entries, one write port, a
                              three-entry window read and a single read
``motion_line_store``         above-row line store (four ``sram_1p_512x32``), loads of
                              the next CTU's above row, queue of bottom-row runs
``mv_scaler``                 one vector scaled per cycle (``MV_SCALERS`` instances)
``motion_mvp``                predictor select and MVD addition of one component
``motion_reciprocal``         table of floor(16384 / d), shared by the factor table and
                              the collocated words
``collocated_input``          collocated port, tag rule, the CTU in use and one ahead
``command_queue``             transport register, 256-entry FIFO in two
                              ``sram_2p_256x32``, output register, latency clock
============================  =========================================================

Positions below are in 4x4 cells. A CU at ``x8``, ``y8`` of size ``2 << size`` cells
is split into PUs as AVS2 does: 2NxN and Nx2N in halves, 2NxnU and nLx2N with PU 0 a
quarter, 2NxnD and nRx2N with PU 0 three quarters. A cell's motion is a reference
index per list (or unused), a vector per list and a symmetric flag. Intra cells have
both lists unused.

Distances and scaling
~~~~~~~~~~~~~~~~~~~~~

The distance of reference index i is ``ref_dist[i]`` in P and F pictures. In B
pictures list 0 has ``ref_dist[0]`` and list 1 has ``bwd_dist``. A vector component v
is scaled from distance s to distance d with the factor F = d · floor(16384 / s)
(a distance of 0 reads as 1, for s and d alike) in one of three roundings, and the result is clipped to −32768 to
32767:

========================  ===============================================================
Rounding                  Result before clipping
========================  ===============================================================
neighbour                 sign(v) · ((abs(v) · F + 8192) >> 14)
skip                      (v · F + 8192) >> 14, arithmetic shift
bi-skip                   sign(v) · ((abs(v) · F + floor(16384 / s) − 1) >> 14)
========================  ===============================================================

Where a rule below negates a vector, the negation saturates, so −(−32768) gives
32767. The scaling units compute the signed product v · F plus an addend k and shift
it, which gives the same results. k is 8192 for the neighbour and skip roundings and
r − 1 for the bi-skip one (r = floor(16384 / s)), and a negative v takes 16383 − k
instead in the neighbour and bi-skip roundings.

Neighbours and availability
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A PU at (x, y) of width w takes four neighbours: left (x−1, y), above (x, y−1),
above-left (x−1, y−1) and above-right (x+w, y−1). A neighbour is available when it is
inside the picture, in the current slice and already decoded. Within a CTU a cell is
decoded when its z-order index is below that of the CU's top-left cell, and the cells
of PU 0 are decoded for PU 1. The CTU to the left and the three CTUs above are decoded
when they exist and their raster address is not below ``slice_ctu``. The CTU to the
right is never decoded. An unavailable neighbour counts as intra.

Predictor rule
~~~~~~~~~~~~~~

For list l and target reference index r of a PU (r = 0 in B pictures), the three
candidates are left (A), above (B) and corner (C), where C is the above-right
neighbour when it is available and the above-left one otherwise. A candidate is valid
when its cell uses list l. A valid candidate's vector is scaled with the neighbour
rounding from the distance of its own reference index to that of r (in B pictures from
the list's distance to itself). An invalid candidate is the zero vector. The predictor
is then chosen in this order:

#. If exactly one candidate is valid, that candidate.
#. A PU narrower than high that is the left PU, or wider than high that is the bottom
   PU, takes A if A's reference index is r. The right PU takes C, and the top PU takes
   B, under the same condition.
#. Otherwise, per component, when one candidate has the opposite sign of the other two
   (zero has no sign), the average of the other two. Otherwise the average of the pair
   with the smallest absolute difference, in the order (A, B), (B, C), (C, A) on ties.
   Averages truncate toward zero.

Inter PUs and derived vectors
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A PU's vector of list l is the predictor plus the MVD, clipped to 16 bits. B PUs with
``DIR_FWD`` use list 0, ``DIR_BWD`` list 1, and ``DIR_BI`` both with their own
predictors and MVDs. Two kinds of PU derive their second vector from the first:

* ``DIR_SYM`` in B. The list 1 vector is the negation of the list 0 vector scaled with
  the skip rounding from the forward to the backward distance.
* ``DIR_BI`` in F (dual hypothesis). The list 1 reference index is 1 if the list 0
  index is 0 and 0 otherwise, and the list 1 vector is the list 0 vector scaled with
  the skip rounding from the list 0 index's distance to the list 1 index's.

PU 1 of a two-PU CU takes PU 0 as its above neighbour (2NxN family) or its left
neighbour (Nx2N family), with PU 0's final reference indices and vectors, derived
vectors included. This chain (PU 0's vector, PU 1's predictor, PU 1's derived vector)
is the worst case of the command latency, and Latency budget counts it cycle by cycle.

Skip and direct
~~~~~~~~~~~~~~~

Skip and direct CUs use the same derivation. ``skip_index`` 0 is temporal. A CU of 8x8
has one PU. A larger CU has four quadrant PUs, and each quadrant takes the collocated
word of the 16x16 block that holds its top-left cell.

* P and F: list 0 with reference index 0. A valid collocated vector is scaled with the
  skip rounding from the collocated distance to ``ref_dist[0]``. An intra block gives
  the zero vector.
* B: both lists, reference indices 0, symmetric flag set. A valid collocated vector v
  gives list 0 = bi-skip(v) from the collocated distance to the forward distance and
  list 1 = the negation of bi-skip(v) to the backward distance. For an intra block
  both lists take the predictor rule of the whole CU as one square PU (no MVD).

``skip_index`` 1 to 3 are spatial. The four neighbours of the CU are scanned in the
order above-left, above, left, above-right, and no vector is scaled.

In B pictures each valid neighbour is bi-directional (both lists, not symmetric),
symmetric, backward or forward. For each class the last neighbour of the scan supplies
its vectors, and the first bi-directional one is kept too. With no bi-directional
neighbour but forward and backward ones, the bi-directional pair is (forward,
backward). Without a symmetric neighbour the symmetric pair comes from the first
bi-directional neighbour if there are two or more, else from a backward one (list 0 =
negated backward vector), else from a forward one (list 1 = negated forward vector).
Without a backward neighbour, the backward vector is the first bi-directional
neighbour's if there are two or more, else the last one's. Whatever is not found is
reference index 0 with the zero vector. Sub-mode 1 is bi-directional, 2 backward
(list 1 only), 3 symmetric.

In P and F pictures each neighbour using list 0 is dual (list 1 used too) or single.
The last dual neighbour gives the dual motion, the last single neighbour the first
single one. With no dual neighbour and two or more single ones, the dual motion is the
last single neighbour with the first single neighbour as its second hypothesis. With
no single neighbour the first single motion is the list 0 half of the first dual
neighbour if there are two or more, else of the dual one. The second single motion is
the first single neighbour if there are two or more, else the list 1 half of the first
dual neighbour if there are two or more, else of the dual one. Whatever is not found is
reference index 0 with the zero vector. Sub-mode 1 is dual, 2 first single, 3 second
single.

Record handling
~~~~~~~~~~~~~~~

The predictor works on one record at a time. The input register holds the record
until its last command has been taken, and the next record can enter in the same
cycle. The MVDs, the intra modes and the CTU payload share one 128-bit field of the
input register, since a record carries at most one of them. A ``REC_CTU`` record
gives the two CTU commands and the request for the CTU's collocated words, and a
``REC_END`` record gives the END command. ``slice_abort`` is high in the one cycle in
which the parser takes the abort, and every record that the predictor takes after
that cycle is dropped up to the slice's ``REC_END``, whose END command it still sends.
From release 2.4 on the record in hand after the take at the end of that cycle is
dropped only when ``abort_open`` is low. ``abort_open`` is high in the run state, in
the fetch state with the setup done and either the CTU's collocated words loaded or
the CU released, in the CTU state until part 1 has been taken, and in the END state.
A CU is released when it has residual and ``grant_released`` is set, a flag that
``grant_start`` clears and a ``grant_release`` that ends the grant sets. Since
``mp_hold`` holds the next CU's last bin back, a CU in hand with residual is the CU
of the latest grant. A released CU that needs no collocated motion sets
``abort_pass``, a flop that lets the fetch go on without the words, and a released
temporal skip or direct CU waits for them. Until it falls, and while a
record is taken, ``abort_wait`` holds the abort. The internal ``mp_abort`` then clears
the record in hand, the collocated request and the CU's bookkeeping, and ``abort_wait``
with it. The outcome at the ports is in "Avignon-AEC interface", section Where an
aborted slice ends. In release 2.3 and earlier ``slice_abort`` cleared the record in
hand at once, which could cut a CU between its CU command and its last PU command, and
a CTU between its two commands. A truncated slice needs no ``slice_abort``, since its
records are complete. Its end waits for the collocated words of its CTUs, like every
CU record.

Neighbour store
~~~~~~~~~~~~~~~

Within a CTU, z-order leaves the decoded area as a staircase, in which every cell left
of or above a decoded cell is decoded. Every diagonal x − y = k therefore crosses the
edge of the decoded area once, and the last decoded cell on it is exactly the cell
that a later CU can take as left, above, above-left or above-right neighbour. The
neighbour store keeps one cell per diagonal in entry k + 16, for k = −16 to 17, which
covers the CTU, its left column (x = −1) and its above row (y = −1, x = −1 to 16).

Entries 0 to 31 sit in a ring at place e XOR (16 · parity). At a change of CTU the
parity flips, so that the right column (entries 16 to 31) becomes the left column
(entries 0 to 15) without a move. Entries 32 and 33 lie above the CTU's right edge,
where no cell of the CTU falls, and do not rotate. The store has one write port, which
writes one cell into a range of entries, and two read ports that work in the same
cycle:

* a window of three entries from a base, the left, above-left and above neighbours of
  a PU at (x, y), in entries x − y + 15 to x − y + 17,
* one more entry, the above-right neighbour of a PU of width w, in entry
  x + w − y + 17.

Both ports give the reference use of both lists and the vector of one list, which the
predictor selects for the cycle. A PU writes back while its command is offered: its
cells on the CU's bottom row and right column, which form one range of entries. The
write repeats harmlessly while the sink stalls, which keeps ``cmd_ready`` off the
store, and the line store's loads use the write port in the cycles that a PU leaves
free.

Line store
~~~~~~~~~~

The line store holds the bottom row of the CTU row above, one entry per 4-pixel column
(480 at 1920 pixels), in four ``sram_1p_512x32`` that are accessed in step:

=================  ===============================================================
Macro              Word
=================  ===============================================================
``u_vector0``      list 0 vector, vertical in bits 31:16, horizontal in 15:0
``u_attribute0``   bit 0 list 0 used, bits 2:1 list 0 reference index, bit 3
                   symmetric, bits 31:4 zero
``u_vector1``      list 1 vector
``u_attribute1``   bit 0 list 1 used, bits 2:1 list 1 reference index, bit 3
                   symmetric, bits 31:4 zero
=================  ===============================================================

The attribute word holds no distance, because the reference index and the picture's
distance list give it. A PU that reaches the CTU's bottom row pushes its bottom cells
as one run (a motion, a first column and a length) into a 4-entry queue when its
command is taken. The queue writes one column per cycle to all four macros.

While CTU n is decoded, the line store loads the above row of CTU n+1 straight into
the neighbour store, into the entries that CTU n no longer reads. At the flip these
entries become CTU n+1's entries 16 to 31, so no prefetch buffer is needed. An entry of
CTU n's bottom frontier (entries 0 to 15) is free once the CU that holds the
bottom-row cell to its right has been written back, and entries 32 and 33 are free
once the CU at the CTU's top right has. Column c below is the first column of CTU n+1,
or 0 when CTU n+1 starts a row.

==========  ===========  ========================  ==================================
Step        Entry        Source                    Waits until CTU n has decoded
==========  ===========  ========================  ==================================
0           0            entry 32, copied          bottom-row cell 0
1           1            column c                  bottom-row cells 0 and 1
2 and 3     32 and 33    columns c + 15, c + 16    the CU at its top right
4 to 17     2 to 15      columns c + 1 to c + 14   bottom-row cells 0 to the entry
==========  ===========  ========================  ==================================

Step 0 copies because CTU n overwrites column c − 1 with its own bottom row. It is left
out when CTU n+1 starts a row, since its above-left cell then lies outside the
picture, and a step whose column lies outside the picture reads nothing. For a CTU
that the picture cuts at the bottom, its last picture row stands for the bottom row,
and diagonals that run below the picture are free at once. For a CTU that the picture
cuts at the right, the loads wait until the CTU ends. A read goes before the queued
runs unless a queued run covers a column that it reads, which happens at a change of
row, or the queue is full. The read data is registered next to the macro pins and then
written through the neighbour store's write port. CTU n+1 starts when all its loads
are written. The first CTU of a slice does not wait, because the row above it belongs
to another slice.

Because the above row of CTU n+1 is read before CTU n ends, the picture must be at
least three CTUs wide (W of 3 or more).

Scaling units and candidates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``MV_SCALERS`` units (2 to 6, default 4) each scale one vector per cycle. A unit
registers the operation, multiplies and adds in the next stage, and clips in the stage
after, where the predictor select and the MVD addition follow in the same cycle. Its
result leaves two cycles after the operation. The units take two kinds of operation:

* A candidate group is the left, above and corner candidates of one PU and list, on
  units 0, 1 and 2 in the same cycle. The group's cells are read from the neighbour
  store in the cycle in which it is issued, with the list of the group, and a
  candidate that the choice does not use, or that is invalid, enters as zero. The
  three results leave together into the predictor select (``motion_mvp``, one per
  component), which serves every group. With fewer than three units a group takes two
  cycles, its corner going to unit 0 in the second.
* A single operation is a derived vector, or one list of a temporal vector. Single 0
  goes to the last unit and single 1 to the one before it, each when no group holds
  that unit. List 1 results are negated after the units where the rules say so.

One group is issued per cycle: PU 0's groups from the fetch cycle on, and PU 1's group
of a list once PU 0's vector of that list is final, taken straight from the predictor
select or from the derived vector as it leaves its unit. A B temporal CU with an intra
quadrant issues its two fallback groups (the CU as one square PU) first. A derived
vector is issued in the cycle in which its PU's list 0 vector leaves the predictor
select, one a cycle, and has priority on its unit. A temporal CU reads the valid bits
of its four quadrant words through ports 0 to 3 in the fetch cycle, and one whole word
a cycle through port 0 into a temporal stage, which forms the reciprocal of its
distance and the factors of both lists. At most a group and two singles are issued in
a cycle, so units beyond five stay idle.

The factor table holds dist[dst] · floor(16384 / dist[src]) for the 16 pairs of
reference indices. It is filled in the 17 cycles after the predictor's slice start with
the temporal stage's reciprocal table and multiplier, so that no path runs from the
collocated port into the table.

Spatial skip and direct
~~~~~~~~~~~~~~~~~~~~~~~

The fetch cycle reads the reference use of the four neighbours and their list 0
vectors, decides from which neighbour and list each result vector comes, and takes the
results that come from list 0. The next cycle reads the list 1 vectors for the others,
negates where the rule says so, and sends the CU command. The PU command follows in
the cycle after.

Command emission
~~~~~~~~~~~~~~~~

The CU command leaves in the fetch cycle (a spatial CU's in the cycle after), then the
PU commands in order, each once its vectors are final. A derived or temporal vector
goes into its PU's command in the cycle in which it leaves its unit. A vector from the
predictor select is registered first, so its PU's command follows a cycle later. The
command formats are given in Avignon-AEC interface, Command port.

Command queue
~~~~~~~~~~~~~

A command enters the transport register, goes to the output register directly when
the FIFO is empty and the output register frees, and otherwise into the FIFO, whose
low and high words sit in two ``sram_2p_256x32``. The FIFO is read one word ahead, and
its read data goes straight into the output register. A word is read only once the
FIFO counts it, so a write and a read never meet on one address. The last command of
each CU, with its stamp, and each END command are marked in a 4-entry FIFO by sequence
number, since the macros have no room for them. While ``mp_hold`` keeps the queue
short, four marks suffice. When the FIFO of marks is full, a marked command waits in
the predictor. ``queue_level`` counts the commands between the predictor and the port.

The queue also keeps ``lat_clock``, which advances at the end of every counted cycle of
the command latency (Avignon-AEC interface, Latency and throughput). When a CU's last
command is accepted at the port, the queue reports ``lat_clock`` minus the CU's stamp
on ``perf_cmd_latency`` with ``perf_cu_done``, and an assertion in ``command_queue``
requires it to be at most 13 on every CU. When an END command is accepted it pulses
``slice_done`` with the command's reason.

Storage
~~~~~~~

===============================  =========  ======================================
Store                            Bits       Organization
===============================  =========  ======================================
neighbour store                  2,414      34 cells of 71 bits
run queue                        340        4 runs of 85 bits
load register                    77         one cell and its entry
factor table                     352        16 factors of 22 bits
PU vectors                       256        4 PUs, 2 lists, 32 bits
input register                   193        the record's fields in 177 bits, the
                                            stamp
temporal stage                   49         vector, reciprocal, quadrant
scaling units                    131        per unit, operation and product
collocated CTUs                  1,312      2 CTUs of 16 words of 41 bits (valid,
                                            distance, vector)
collocated input register        104        2 words of 52 bits
marks                            104        4 marks of 26 bits
line store                       4 macros   ``sram_1p_512x32``
command FIFO                     2 macros   ``sram_2p_256x32``
===============================  =========  ======================================

Latency budget
--------------

The bounds and the definitions of the three figures are given in Avignon-AEC
interface, Latency and throughput. This section counts the design against them.

Command latency
~~~~~~~~~~~~~~~

After the last bin of a CU the path is the record register, the predictor's input
register, the final candidate select (candidates are fetched and scaled while earlier
bins are decoded), the MVD addition, command assembly, the command queue's transport
register, the FIFO (bypassed when empty) and the output register. A derived vector
adds a scaling step after the MVD addition, and a 2NxN CU can chain two of them. The
worst case is therefore a 2NxN-family CU with symmetric B or dual-hypothesis F PUs and
a zero MVD in PU 1. It meets the target because the candidate select and the MVD
addition fold into the scaler's last stage, PU 0's vector goes to PU 1's candidate
before the transport registers, and a derived vector has priority on a scaling unit.
Counted from the last bin (cycle 0) at ``MV_SCALERS`` = 4, with every cycle counted:

======  ========================================================================
Cycle   Stage
======  ========================================================================
0       last bin, stamp
1       parser record register, the first of the two transport stages
2       predictor input register, the second. PU 0's neighbours are read and its
        group is issued to units 0 to 2, and the CU command is sent.
3       multiply
4       clip, predictor and MVD give PU 0's vector, which goes straight to the
        units. PU 1's group (PU 0's vector as its inner candidate, the others
        read from the store) and PU 0's derived vector are issued.
5       multiply
6       PU 1's vector. PU 1's derived vector is issued, PU 0's derived vector
        leaves its unit and PU 0's command is sent with it.
7       multiply
8       PU 1's derived vector leaves its unit, and PU 1's command enters the
        command queue's transport register with it.
9       bypass into the output register
10      ``cmd_valid`` high, handshake
======  ========================================================================

This gives 10, one cycle below the design target of 11, when the parser's record
register follows the last bin by one cycle. Each extra cycle there adds one. Three
units give the same 10, since PU 0's derived vector can wait a cycle for a unit. Two
other kinds of CU reach 11 at four units and 12 at three. In a two-PU B CU whose PU 0
is symmetric and whose PU 1 uses list 1, PU 1's list 1 group waits for PU 0's derived
vector, and PU 1's command follows the registered predictor result. A temporal CU reads
its words one a cycle, and its last PU command follows its last word by three cycles.

With ``MV_SCALERS`` = 2 the bound is missed on two-PU CUs of B pictures whose second PU
is bi-directional. Every candidate group takes two cycles of the two units, and PU 1's
two groups follow PU 0's, so such a CU reaches 14 (13 with one group in PU 1). A stall
of the command sink while a CU's commands leave can add one counted cycle (Avignon-AEC
interface, Latency and throughput), and at two units it also takes other CUs to 14,
among them the direct CUs of B pictures with four PUs. Three or more units meet the
bound.

Bin latency
~~~~~~~~~~~

A DECODE request taken at edge e loads the bin port's request register, which drives
the slot's descriptors from the next cycle on. The engine samples them at edge e+1,
the slot becomes current at edge e+2 and completes at edge e+3, where the response
register loads. The response is sampled at edge e+4, which is the design target of 4.
A stall for bits that have not arrived adds one cycle or more. A long normalization
adds none once the slice is in the block, since the bins go ahead during it
(Arithmetic decoder).

Measured results
~~~~~~~~~~~~~~~~

The top-level testbench at ``MV_SCALERS`` = 4 gives these figures in the runs named
in the table (sign-off's bench check on the RTL of release 2.6, runs fix_02 and
route_22). Every one of the 1,333 bin requests of the workload run took 4 cycles, and
every run holds each request taken with all of its slice's beats in the block to the
bound of 5, the 18,145 of ``short_slices`` with its zero runs up to the valueS bound
included, and none took more than 4. The testbench does not separate the cycles that decoder stalls add.

==============================  ==========================  ========  ===========
Run                             Figure                      Measured  Bound
==============================  ==========================  ========  ===========
``workload``                    bin rate                    1.053     at least 0.85
``workload``                    bin rate of every bin over  0.746     none
                                every open cycle
``workload``                    command latency             11        13
``workload``                    bin latency                 4         5
``short_slices``                bin rate                    0.969     none
``wide_skip``                   bin rate                    0.218     none
``stalls``                      command latency             11        13
``derived``                     command latency             11        13
``edges``                       command latency             11        13
``sao_alf``                     command latency             11        13
==============================  ==========================  ========  ===========

The motion unit bench gives these largest command latencies by ``MV_SCALERS``. The
worst-case run has the CUs above with ten cycles between last bins, and the
back-to-back run the same CUs with one. Seeds 1, 2 and 3 give the same figures, except
where the table shows two (seed 2 gives 11 in the two worst-case runs at three and four
units, on a 16x16 temporal CU). The 2-unit column was measured with the latency
assertion off, and every command matched.

===============================  ======  ======  ======  ======
Run of the motion unit bench     2       3       4       6
===============================  ======  ======  ======  ======
worst case                       12      10, 11  10, 11  10
worst case back to back          12      10, 11  10, 11  10
mixed P, F, B and I pictures     14      12      11      11
the same with stalls             12      11      10      11
1920-pixel wide pictures         14      12      11      11
skip and direct runs             14      12      11      11
records of the parser's model    14      12      11      11
collocated stream errors         14      12      11      11
abort                            14      12      11      11
===============================  ======  ======  ======  ======

Bubbles
-------

A bubble is a cycle in which the engine decodes no bin for the parser between the
slice start and the slice end. The tables list every cause with its cost. Bubbles of
the decoder come from the bits, those of the parser from its own syntax, and those of
the motion predictor reach the parser as ``rec_ready`` low or ``mp_hold`` high.

Decoder
~~~~~~~

=================================  ==========================================================
Situation                          Cost
=================================  ==========================================================
slice start                        two bubble slots, then one cycle to read 9 bits, then one
                                   normalization cycle before the first bin, unless a bubble
                                   slot takes the normalization
LPS whose normalization bits are   none when the bubble slots before the next bin slot read
not yet in the window              them, otherwise one normalization cycle at the start of that
                                   slot
run of zero bits longer than the   none once the slice is in the block (see Arithmetic
window after an LPS                decoder), otherwise the slots wait for the bits
valueS bound reached (254 zeros)   none once the slice is in the block
pair whose bits are not all in     one extra cycle, more if normalization cycles are needed
the window, or whose second bin
can be an LPS after rS1 = 254
window holding fewer bits than     the slot waits until the bits arrive
the slot reads
=================================  ==========================================================

Syntax parser
~~~~~~~~~~~~~

The parser's descriptors look two slots ahead, so it never waits for a value, a
context or a neighbour inside a CU or from one CU to the next.

========================================  ==========================================
Cause                                     Cost
========================================  ==========================================
slice start                               1 cycle, and the engine's initialization
                                          where it is longer
CTU start (two bubbles that switch the    2 cycles per CTU, the first CTU of a slice
CTU position and the neighbour rows)      included
above-row exchange                        the start of CTU n+1 waits until the store
                                          has finished the accesses that began with
                                          CTU n, one cycle per word written or read
                                          (up to 8 and 8), plus 1 for the last read
node outside the picture                  1 cycle per skipped node
hand-over after a grant                   1 cycle after the RELEASE is taken
record places full                        from the section's start until a record
                                          is taken
motion predictor hold                     one bubble per cycle while a slot that
                                          can end a CU is held back
slice end                                 from the last bin to ``slice_done``
========================================  ==========================================

The grant itself starts in the cycle after the CU's last bin, and its cycles are not
counted. A section (a CTU header or a CU) starts only while at most one record is
held, counting the records that the two slots in flight will commit, so runs of CUs
with one or two slots each wait for the motion predictor. A run of 64x64 skip CTUs with
about five bins each is held back by the above-row exchange to about 0.6 bins per
cycle (syntax unit bench, with a predictor that takes every record at once).

Motion predictor
~~~~~~~~~~~~~~~~

The cycles of a CU count from its fetch to its last command.

=====================================  ================================================
Cause                                  Cost
=====================================  ================================================
slice start                            17 cycles for the factor table before the first
                                       CU is fetched
CTU start                              waits until its above row is loaded, none when
                                       the previous CTU ends with small CUs, up to
                                       about 20 cycles after a CTU whose last CU
                                       covers its whole bottom row
collocated words missing               the CU records of the CTU wait (not counted)
record in hand (``mp_hold``)           a CU's last bin waits until the record in hand
                                       finishes within two cycles, and at least one
                                       cycle after each record
intra CU                               1 cycle
spatial skip or direct                 3 cycles
inter CU                               4 cycles with one PU, up to 7 with two PUs and
                                       derived vectors
temporal skip or direct                4 cycles, one more for each further valid
                                       quadrant, two more with a fallback
run queue with fewer than two places   ``mp_hold`` high, and a PU that reaches the
                                       CTU's bottom row waits for a free place
command queue level of 3 or more       ``mp_hold`` high until it drains
four marked commands queued            ``mp_cmd_ready`` low for a CU's last command or
                                       an END command
=====================================  ================================================

A run of 64x64 skip CTUs is limited by the line store to one CTU in about 35 cycles (16
writes and 17 reads). In the block this limits the ``wide_skip`` run to 0.218 bins per
cycle (top-level testbench, run ``wide_skip``).

Workload
--------

The ``workload`` case has five slices (P, F, B, F and B pictures) of two or three CTUs
each in a 1920x1080 picture, with SAO in two of them and ALF in two. It holds 428 CUs
with 10,232 mode and motion bins, and 190 grants with 2,947 coefficient bins. By count
the CUs are:

==============================  ========
CU                              Share
==============================  ========
skip                            17%
direct                          10%
2Nx2N inter                     20%
2NxN, Nx2N and AMP inter        32%
intra 2Nx2N                     14%
intra NxN                        7%
==============================  ========

Their sizes are 8x8 (80%), 16x16 (15%) and 32x32 (4%). The case has no 64x64 CU,
which the ``wide_skip`` case covers. 54% of the non-skip CUs carry residual data, and
each grant holds 4 to 24 coefficient bins in DECODE, BYPASS, UNARY and TERMINATE
requests. The bitstream source and the command sink never stall in the workload run.

Memories
--------

The block holds its arrays in ten SRAM macros. The document Memory plan maps each
array to its macros and gives the measured command and bin latencies. Every macro is
instantiated through one of four wrappers, which tie the BIST inputs inactive, tie
``A_DLY`` and ``B_DLY`` to 1 as the macro datasheet requires, set every bit mask to
all ones, and drive the memory, read and write enables from their own ports.

==================  =====================================  ===========================
Wrapper             Macro                                  Ports of the macro used
==================  =====================================  ===========================
``sram_2p_512x32``  ``RM_IHPSG13_2P_512x32_c2_bm_bist``    port A writes, port B reads
``sram_2p_256x32``  ``RM_IHPSG13_2P_256x32_c2_bm_bist``    port A writes, port B reads
``sram_1p_512x32``  ``RM_IHPSG13_1P_512x32_c2_bm_bist``    port A reads and writes
``sram_1p_256x32``  ``RM_IHPSG13_1P_256x32_c2_bm_bist``    port A reads and writes
==================  =====================================  ===========================

The two-port wrappers have the ports ``clk``, ``wr_en``, ``wr_addr``, ``wr_data``,
``rd_en``, ``rd_addr`` and ``rd_data``, and the single-port wrappers ``clk``, ``en``,
``wr``, ``addr``, ``wr_data`` and ``rd_data``. The address is 8 bits wide for 256 words
and 9 bits wide for 512 words, and the data is 32 bits wide. The wrappers behave as
follows:

* A read issued at a clock edge (``rd_en`` high, or ``en`` high with ``wr`` low)
  presents its word on ``rd_data`` after that edge, so the data is available to the
  next edge.
* ``rd_data`` holds its value until the next read. A write, an idle cycle or a read of
  the other port never changes it, and a write of the single-port wrapper does not
  change it either.
* A two-port wrapper that reads and writes the same address at the same edge returns
  undefined data, and the written word is stored correctly. A unit that can collide
  must take the word from its own update logic, as the context unit does.
* Macro contents are not reset and are unknown after power-up. The contexts are
  initialized at every slice start through their valid bits, and the stores are
  written before they are read in every picture.

The read data arrives 5.3 ns (two-port 256x32) to 6.4 ns (single-port 512x32) after
the clock at the slow corner, so every unit registers it close to the macro.

Clocks, resets and modes
------------------------

============  ====================  ==========  ======
Clock         Port                  Period      Mode
============  ====================  ==========  ======
``core_clk``  ``clk``               8.695 ns    func
``axi_clk``   ``axi_clk``           17.39 ns    func
``scan_clk``  ``clk``, ``axi_clk``  40 ns       shift
============  ====================  ==========  ======

``axi_clk`` is ``clk`` divided by two outside the block, with rising edges aligned, and
every path between the two domains is timed as a synchronous path of one ``clk``
period. A level of the
AXI domain lasts at least two core cycles, so the core samples it at least twice. A
one-cycle pulse of the core domain can fall between two ``axi_clk`` edges, so the core
stretches every event to exactly two core cycles, of which exactly one ends on an
``axi_clk`` edge. Every crossing is a direct path, and the allowed port skew costs hold
buffers on the 75 parameter bits into the units, the 32 bits of the AXI read data and
about ten control bits.

==================  ===============  ==============================================================
Signal              Direction        Crossing
==================  ===============  ==============================================================
``cfg_params``      AXI to core      registers, stable while ``go_pending`` is high
GO                  AXI to core      level, ANDed with the AXI domain's reset
ABORT               AXI to core      one ``axi_clk`` cycle, of which the core takes the first half
SNAPSHOT, CLEAR     AXI to core      one ``axi_clk`` cycle, of which the core takes the first half
``rst_n_core``      core to AXI      level of at least three core cycles, clears GO
slice start         core to AXI      stretched to two core cycles, clears GO
status events       core to AXI      stretched to two core cycles, set the sticky STATUS bits
``busy``            core to AXI      registered level
counter snapshots   core to AXI      registers, changed only by SNAPSHOT and by the core reset
==================  ===============  ==============================================================

The core hides GO from itself once it has started a slice, until the AXI domain has
cleared it one or two core cycles later, so that one GO never starts two slices. The
ABORT, SNAPSHOT and CLEAR detectors come out of reset as if they had seen their
command, so a write during a core reset is not replayed.

From release 2.3 on, the ABORT write also clears GO in ``regs_axi`` at the edge at
which the write takes effect, unless the core domain is in reset. Where GO was set
and the slice start does not clear it at that edge, the write sets the ABORTED bit
of ``STATUS`` at the same edge, with no event from the core. The core may take GO at
that same edge, since it sampled GO high before it: the slice then starts and the
abort request, one core cycle later, ends it as aborted. The timing of each case is
in "Avignon-AEC interface", section ABORT against the take of GO. In release 2.2 and
earlier the ABORT write changes neither GO nor ``STATUS``.

``reset_sync`` shifts its input through two flops of its own clock that have no reset.
Both edges of the reset therefore reach the domain on a clock edge, two edges after the
input changes, or three if the input changes within the setup and hold window of the
first flop. With ``test_mode`` high the output follows the input pin directly.

===================  ===========  ================  ===========================
Instance             Clock        Input             Output
===================  ===========  ================  ===========================
``u_reset_core``     ``clk``      ``rst_n``         ``rst_n_core``
``u_reset_axi``      ``axi_clk``  ``axi_rst_n``     ``rst_n_axi``
===================  ===========  ================  ===========================

Every flop of the block that has a reset takes the output of its domain's synchronizer
as a synchronous reset through its data input, so a reset of one domain is seen by the
other only on timed paths. The exceptions are the synchronizer flops themselves and
flops that the second edge of a reset clears. The first stage of the register file's
event stretcher still takes SLICE_DONE and COL_MISMATCH at the first edge, since the
command queue and the motion predictor register them one cycle after the event, and
its second stage shifts on through reset, so that an event of the last cycle before
a reset still reaches ``STATUS``. The motion predictor's ``abort_wait`` has no
reset term, and its hold condition is low once the first edge
has cleared the predictor's state and the parser's record. Data
registers and macro contents are not reset, and nothing reads them before they are
written. The top ANDs ``bs_ready``, ``col_ready``, ``binreq_ready``, ``cmd_valid`` and
``binrsp_valid`` with ``rst_n_core``, because the units clear these flops only at the
first edge of the reset. ``binrsp_grant`` and ``binrsp_revoke`` are not gated, because
the revoke must be visible after a core reset. The register file gates its own AXI
readies and valids with ``rst_n_axi``. What a reset of each domain does at the ports,
and each reset's minimum length, are given in Avignon-AEC interface, Resets.

The two modes are ``func`` (``scan_en`` and ``test_mode`` low) and ``shift`` (both
high). Uncertainty is 260 ps for setup and 50 ps for hold in both modes. Timing is
signed off at the slow corner (1.08 V, 125 C) for setup and at the slow and fast
corners for hold, with 5% OCV. Between ``core_clk`` and ``axi_clk`` the uncertainty
grows by the allowed port skew (Avignon-AEC interface, Integration notes).

Scan and clock gating
---------------------

Every flop becomes a scan flop after the floorplan, and the eight chains are stitched
by location after the first global placement. Chain 7 holds the ``axi_clk`` domain
and chains 0 to 6 the core domain, so no chain crosses a clock domain and no lockup
latch is needed, and no chain ends on the first stage of a reset synchronizer. The
chains are described in Implementation, Scan and clock gating.

Clock gates are ``sg13g2_slgcp_1`` cells behind ``clock_gate`` (latch on the low phase,
then AND), one per register group that holds its state while its unit is idle, with
``scan_en`` on the test enable. Its ports map to the cell as ``clk`` to ``CLK``,
``enable`` to ``GATE``, ``test_enable`` to ``SCE`` and ``gated_clk`` to ``GCLK``.
``enable`` must be stable before the rising edge of ``clk``, and the gated edge
follows in the same cycle. The cell is marked ``dont_use`` and ``dont_touch`` in the
library, so synthesis keeps every instance and never infers one of its own. Flops on a
gated clock are reset synchronously too, so the enable of every gate that feeds a
flop with a reset is forced high while its domain is in reset. The gates and their
enables are listed in Clock gating.

Size
----

The cell counts below are synthesis estimates at the slow corner, taken before
placement. Synthesis of the whole block, with the units kept apart in the names and
optimized across their borders, gives these counts for the motion units at
``MV_SCALERS`` = 4. Logic that the optimization moves across a border counts in the
unit that receives it.

========================  ======  ======
Unit                      Cells   Flops
========================  ======  ======
``u_motion_predictor``    44,809  4,441
``u_collocated_input``    5,436   1,455
``u_command_queue``       1,911   323
total                     52,156  6,219
========================  ======  ======

Synthesis of the predictor alone, with its modules kept apart, splits it as follows. A
stored bit that holds its value costs a flip-flop, an AND-OR-invert gate and an
inverter, so the storage accounts for about half of the cells.

========================  ======  ======
Part                      Cells   Flops
========================  ======  ======
neighbour store           14,195  2,415
four scaling units        12,857  524
predictor select (two)    3,085   0
line store                2,643   470
reciprocal table          244     0
the predictor's own       11,197  1,032
========================  ======  ======

The three motion units synthesized together with the port budgets give 47,546, 50,624,
54,138 and 60,989 cells at ``MV_SCALERS`` = 2, 3, 4 and 6. The engine (bit aligner,
decoder and context unit) synthesizes to about 9,800 cells, 1,054 of them flops,
against 6,700 planned for these units. Both are far above the planned block size of
31,000 cells.

The whole block synthesizes to 81,305 cells, 78,597 of them logic cells without
buffers and ties, and 9,379 flip-flops, and the routed layout holds 93,520 placed
cells (run route_02 in the run records). About half of the motion units' cells hold
stored state that the function needs (the neighbour store, the collocated buffer one
CTU ahead, the line-store queue), and no unit carries logic beyond its function. The
planned size of the block is therefore corrected from about 31,000 to about 81,000
cells in synthesis. The outline and the scan chains are derived from the measured
netlist, so the correction changes neither rule.

The RTL default of ``MV_SCALERS`` is 4. The sizing rule takes the value in range whose
placed cell count comes nearest 31,000 among the values that meet the bin-rate and
command-latency bounds in the workload run. Two units miss the latency bound and
three miss the design target of 11 cycles for the derived-vector worst case, so 4 is
the value nearest 31,000 that meets both (run sizing_01 in the run records). The
top-level testbench has been run at 4 only, and placed counts for the other values
have not been made.

Simplifications against AVS2
----------------------------

The block differs from the full AVS2 standard (IEEE 1857.4) as follows:

* There is no delta QP, no weighted skip (F temporal skip with a second reference), no
  distance-dependent multi-hypothesis (DMH), no SDIP, no non-square transform (NSQT),
  no progressive motion-vector resolution (PMVR), no background or S pictures and no
  reference recheck for background references. The transform split of an intra CU
  follows its partition, and a vector is the predictor plus the MVD.
* Only frame coding is supported. The vertical offsets that AVS2 applies when scaling
  across field parities are left out, and ``parity`` is used only in ``col_tag``.
* Only the 4:2:0 chroma format is supported.
* ``cu_type`` has no terminating sixth bin.
* ``skip_index`` has four sub-modes (values 0 to 3) in every inter picture, coded with
  three contexts. The forward spatial sub-mode of B pictures and the second dual
  sub-mode of F pictures are left out, and P pictures take the sub-modes of F
  pictures.
* Spatial skip and direct scan four neighbours instead of six (the lower-left and the
  last above cell are not used), in the order given in Skip and direct.
* The B direction of PU 0 of a two-PU CU uses the same code order as the 2Nx2N
  direction, and PU 1 selects among the other codes in increasing order.
* MVD contexts are separate for each list, the Exp-Golomb prefix of an MVD is cut at 12
  bins, and the inter transform split flag has one context per CU size class.
* The first bin of an edge offset is context-coded, SAO contexts are separate for each
  component, the band offset has no second band position (the four bands are
  consecutive), and the ALF flag context depends on the left CTU's flag.
* A slice also ends after the last CTU of the picture, whatever its end-of-slice flag.
* Distances are 8 bits (AVS2's distance index has 9), a distance of 0 reads as 1, and
  the negation of a scaled vector saturates where the reference decoder wraps.
* Collocated motion comes at 16x16 granularity and carries its own reference
  distance, where a decoder keeps the collocated picture's reference indices and
  distance table.
* Pictures must be at least three CTUs wide.
* Legality is not checked. AMP and bi-prediction limits of 8x8 CUs, reference indices
  beyond ``num_ref_minus1`` and vector ranges are taken as they come.

Verification
------------

The reference model in ``model/`` is bit-exact with the RTL and written in Python with
the standard library only. ``model/make_cases.py`` writes every case of
``tests/cases/`` from fixed seeds, and the top-level testbench plays them, as
described in Testbench.

============================  ==================================================================
Model file                    Content
============================  ==================================================================
``engine.py``                 ``SliceDecoder`` and ``SliceEncoder``, which decode and encode a
                              slice slot by slot in the kinds of the bin loop, the coder alone
                              (``ArithDecoder``, ``ArithEncoder``), the 270 context words
                              (``ContextStates``, ``INITIAL_WORD``, ``update_word``) and
                              ``log_to_linear``. A slot that raises ``Truncated`` leaves the
                              decoder and the contexts unchanged, and every later call raises
                              it again.
``syntax.py``                 ``decode_slice``, the parser's walk of a slice, with its records,
                              grants and bin counts
``encoder.py``                the writer of random but legal slices
``motion.py``                 ``predict``, which runs one slice of records into commands,
                              ``MotionState``, which carries the collocated stream from slice
                              to slice, and ``make_collocated``
``avignon_model.py``          the block from its ports: slices in, commands, grants and bins out
``make_cases.py``             the cases of the testbench
============================  ==================================================================

The RTL is linted with ``verilator --lint-only -Wall`` and parsed by the SystemVerilog
front end of synthesis, with the PDK's Liberty views read first so that the macros and
the clock gate cell are known. Both must pass for the whole design without a warning.
Each unit also has a bench of its own in ``tests/unit``, which builds with Verilator and
runs every check once on a deliberately wrong input, where it must fail.

=================  ================================================================================
Bench              Content
=================  ================================================================================
``engine``         lint and parse of the engine files, the model's round trips, the log-to-linear
                   step over all 131,072 inputs in the model and the RTL, and the stream buffer,
                   aligner, decoder and context unit against the model on random slices of every
                   slot kind, with repeated contexts at distances 1 to 3, truncated and aborted
                   slices and source gaps of 0, 60 and 95 percent. It reports how often each
                   forwarding source was selected.
``syntax``         the parser and the bin port with the engine's RTL on the cases, every record,
                   descriptor and response against the model, with back pressure and an emulated
                   predictor that checks that no stamped bin falls in a cycle with ``mp_hold``
                   high
``motion``         the predictor, the collocated input and the command queue against the model at
                   ``MV_SCALERS`` 2, 3, 4 and 6, with the latency assertion active, and the scaling
                   units and predictor select on 6,000 operations each
``infra``          the four memory wrappers, the clock gate, the register file with its
                   synchronizers, and a top-level reset bench that offers a transfer on every input
                   port while each reset alone and both together are applied at their minimum
                   length. A run ``no_x`` of the last two checks in a four-state simulator that no
                   control output is unknown after both resets.
=================  ================================================================================

Unit interfaces
---------------

The units meet at the interfaces below. Every unit runs on ``clk`` and takes the
synchronous active-low reset ``rst_n_core`` from the core reset synchronizer, except
the register file, which also runs on ``axi_clk`` with ``rst_n_axi``.

Stream buffer to bit aligner
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

===================  =====  ============================================================
Signal               Width  Function
===================  =====  ============================================================
``sb_word_valid``    1      a word is offered
``sb_word_ready``    1      the aligner takes it when both are high
``sb_word_data``     32     slice bytes, first byte in bits 31:24, so bit 31 is the next bit
``sb_word_bytes``    3      valid bytes in the word, 0 to 4, from bit 31 down (0 only for
                            the one word of a slice without bytes)
``sb_word_last``     1      the word ends its slice
``sb_ahead``         1      a flop, 9 or more words of the slice wait behind the read
                            pointer with no slice end among them
===================  =====  ============================================================

Bit aligner to arithmetic decoder
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

===================  =====  ============================================================
Signal               Width  Function
===================  =====  ============================================================
``ba_window``        32     the next bits of the slice, bit 31 first
``ba_count``         6      valid bits in the window, 0 to 32
``ba_end``           1      the window holds every remaining bit of the slice
``ba_flushing``      1      the aligner is dropping the rest of a flushed slice
``ba_ahead``         1      ``sb_ahead`` while the aligner holds no last word
``ad_consume``       6      bits taken by the decoder in this cycle, at most ``ba_count``
``ad_flush``         1      drop the rest of the current slice
``ad_active``        1      the decoder starts or decodes a slice, so it may consume
===================  =====  ============================================================

Context unit and arithmetic decoder
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The context unit presents the current slot to the decoder on ``cur_kind`` (3 bits),
``cur_mps`` and ``cur_rlps`` (8 bits, the weighted lgPmps >> 2), and takes
``bin_advance`` and ``bin_value[0]`` back as ``slot_value``. Both take ``slice_start``.
The decoder also takes ``slice_flush`` and passes it on to the aligner as
``ad_flush``. It repeats ``ba_flushing`` as ``eng_flushing``, which has no consumer,
because the engine itself holds the next slice's initialization until a flush has
ended.

Bin loop
~~~~~~~~

The parser meets the engine with ``pf_kind``, ``pf_ctx``, ``slice_start`` and
``slice_flush`` in one direction and ``bin_advance``, ``bin_value`` and
``eng_truncated`` in the other, as Bin loop defines them.

Syntax parser
~~~~~~~~~~~~~

=======================  ====  =====  ==============================================
Signal                   Dir   Width  Function
=======================  ====  =====  ==============================================
``cfg_params``           in    75     ``aec_pkg::pic_params_t``
``go_pending``           in    1      a slice may start
``slice_started``        out   1      one cycle, ``cfg_params`` latched at its end
``abort_request``        in    1      one cycle, ends the slice in progress
``busy``                 out   1      from the cycle after ``slice_started`` until
                                      the slice ends
``truncated``            out   1      one cycle, the slice needed bits beyond its end
``aborted``              out   1      one cycle, ``abort_request`` ended a slice
``slice_done``           in    1      the command queue accepted the slice's END
                                      command with reason 0
``lat_clock``            in    16     latency clock of the command queue
``rec_valid``            out   1      record valid
``rec_ready``            in    1      record accepted when both are high
``rec_data``             out   276    ``aec_pkg::cu_record_t``
``rec_stamp``            out   16     ``lat_clock`` at the record's last bin
``mp_hold``              in    1      from the motion predictor, no CU's last bin
                                      while high
``mp_idle``              in    1      from the motion predictor, no record in hand
``port_grant``           out   1      to the bin port, one cycle, a grant starts
``port_may_grant``       out   1      to the bin port, a grant can start in this
                                      cycle (the enable of its descriptor gate)
``port_descriptor``      out   32     to the bin port, ``binrsp_cu`` of that grant
``port_revoke``          out   1      to the bin port, one cycle, a truncation or an
                                      abort ends the slice during a grant
``port_pf_kind``         in    12     from the bin port, its four slot kinds
``port_pf_ctx``          in    36     from the bin port, its four context addresses
``port_release``         in    1      from the bin port, a RELEASE is taken in this
                                      cycle while the grant is held
``perf_bin``             out   2      parser bins completed in this cycle
``perf_slice_active``    out   1      the counting window of ``PERF_CYCLES``
``perf_cu``              out   1      one cycle per ``REC_CU`` record accepted
=======================  ====  =====  ==============================================

``perf_bin`` counts every bin that the parser decodes, CTU-level and end-of-slice bins
included, and a bypass pair counts 2. ``busy`` ends at ``slice_done`` for a slice that
ended normally, and otherwise once the parser has queued the slice's ``REC_END``.
``perf_slice_active`` is high from the cycle after the engine's ``slice_start``. For a
slice that ended normally it stays high through the cycle of ``slice_done``, and
otherwise through the cycle of ``truncated`` or ``aborted``.

While the bin port holds the grant, the parser passes ``port_pf_kind`` and
``port_pf_ctx`` to the engine instead of its own descriptors. In the cycle of
``port_release`` it drives its own again, so that its next bin follows the grant after
one bubble.

Bin port
~~~~~~~~

The bin port has the ports ``binreq_*`` and ``binrsp_*`` of the block, the ``port_*``
signals of the parser (as ``grant``, ``may_grant``, ``descriptor``, ``revoke``,
``port_pf_kind``, ``port_pf_ctx`` and ``port_release``), ``bin_advance`` and
``bin_value`` from the engine, ``perf_coef_bins`` (bins decoded for the coefficient
parser in this cycle, 0 to 2) and ``perf_grant`` (equal to ``binrsp_grant``).

Parser to motion predictor
~~~~~~~~~~~~~~~~~~~~~~~~~~

Records of type ``aec_pkg::cu_record_t`` pass over ``rec_valid``, ``rec_ready`` and
``rec_data``, with ``rec_stamp`` (16 bits), the value of ``lat_clock`` at the record's
last bin. ``lat_clock`` is the command queue's count of counted cycles. The predictor
drives ``mp_hold``, a flop, while which the parser decodes no CU's last mode or motion
bin (see Motion predictor hold). It also drives ``mp_idle``, high while it holds no
record and is idle, and the parser starts a slice only while ``mp_idle`` is high and
its own record places are empty. The parser must observe three rules:

* It must not decode the last mode or motion bin of a CU while ``mp_hold`` is high. It
  may instead hold the first bin of every CU while ``mp_hold`` is high, at a cost in
  bin rate. Without this rule a stamped CU can wait behind others, and the command
  latency bound no longer holds.
* Every slice ends with a ``REC_END`` record, truncated and aborted slices included.
* ``slice_start`` of the predictor comes only while ``mp_idle`` is high, that is after
  the previous slice's ``REC_END`` was taken.

Motion predictor
~~~~~~~~~~~~~~~~

=========================  ====  =====  ==================================================
Signal                     Dir   Width  Function
=========================  ====  =====  ==================================================
``cfg_params``             in    75     ``aec_pkg::pic_params_t``, latched at
                                        ``slice_start``, each distance of 0 as 1
``slice_start``            in    1      one cycle, starts a slice (the parser's
                                        ``slice_started``)
``slice_abort``            in    1      one cycle, drops records up to ``REC_END`` (the
                                        parser's ``aborted``)
``grant_start``            in    1      one cycle, a grant of the bin port rises
``grant_release``          in    1      one cycle, a RELEASE without a revoke ends the
                                        grant
``rec_valid``              in    1      record valid
``rec_ready``              out   1      record taken when both are high
``rec_data``               in    276    ``aec_pkg::cu_record_t``
``rec_stamp``              in    16     ``lat_clock`` at the record's last bin
``mp_hold``                out   1      a flop, no CU's last bin while high
``col_req_valid``          out   1      the collocated words of a CTU are needed
``col_req_tag``            out   10     their tag
``col_req_ready``          in    1      that CTU is loaded, taken when both are high
``col_req_mismatch``       in    1      it was closed as mismatched
``col_read_index``         out   4x4    word indices of the four quadrants
``col_read_word``          in    4x48   bit 47 valid, bits 39:32 distance, 31:16
                                        vertical, 15:0 horizontal, 46:40 zero
``mp_cmd_valid``           out   1      command valid
``mp_cmd_ready``           in    1      command taken when both are high
``mp_cmd_data``            out   64     command
``mp_cmd_cu_last``         out   1      last command of a CU
``mp_cmd_end``             out   1      END command
``mp_cmd_stamp``           out   16     the CU's ``rec_stamp``
``queue_level``            in    9      commands in the command queue
``mp_col_wait``            out   1      waiting for the current CTU's collocated words
``mp_idle``                out   1      no record in hand and idle
``status_col_mismatch``    out   1      one cycle per mismatched CTU started
=========================  ====  =====  ==================================================

The predictor's ``slice_start`` is the parser's ``slice_started``, the one cycle in
which the register file guarantees the parameters. The engine's ``slice_start`` comes
seven cycles later, when software may already have written the next slice's
parameters. The predictor's ``slice_abort`` is the parser's ``aborted``, so it drops
records only when a slice was really aborted.

Collocated input
~~~~~~~~~~~~~~~~

``collocated_input`` has the collocated port of the block, and its ``req_valid``,
``req_tag``, ``req_ready``, ``req_mismatch``, ``read_index`` and ``read_word`` connect
to the predictor's ``col_req_*`` and ``col_read_*``. The predictor uses the whole word
of port 0 and only the valid bits of ports 1 to 3. The input register holds 2 words,
and the CTU in use and the CTU ahead hold 16 words of 41 bits each (valid, distance and
vector). Its ``slice_start`` is the parser's ``slice_started``, at which it drops the
CTU in use and keeps a CTU loaded ahead unless the slice opens a parity run, with
``slice_inter`` and ``slice_parity`` from the parameters. A 2-bit count holds the runs
between the head of the stream and the latest slice (Avignon-AEC interface, Collocated
port, Tag rule and realignment), and ``slice_room`` is low while it holds 3, which
keeps the parser from starting a slice.

Command queue
~~~~~~~~~~~~~

``command_queue`` takes the predictor's ``mp_cmd_*`` and ``mp_col_wait`` and gives
back ``mp_cmd_ready`` and ``queue_level``. Its other signals are these.

=========================  ====  =====  ==================================================
Signal                     Dir   Width  Function
=========================  ====  =====  ==================================================
``cmd_valid``              out   1      command port
``cmd_ready``              in    1      command port
``cmd_data``               out   64     command port
``lat_clock``              out   16     latency clock, to the parser
``slice_done``             out   1      one cycle after an END command was accepted at
                                        the port, taken by the event stretcher also at
                                        the first reset edge
``slice_done_reason``      out   2      the reason it carries, valid with ``slice_done``
``perf_cu_done``           out   1      one cycle after a CU's last command was accepted
``perf_cmd_latency``       out   8      that CU's latency, saturated at 255
=========================  ====  =====  ==================================================

The top passes ``slice_done`` on to the parser and the register file only for END
commands of reason 0, since the parser ends a truncated or aborted slice at its own
pulse and never waits for its END.

Register file
~~~~~~~~~~~~~

The register file connects to the core units with the signals below. All are sampled
or launched at ``clk``. Every input of the register file ends at a flop of the core
domain, so it may come from logic.

========================  ====  =====  ====================  ===================================================================
Signal                    Dir   Width  Driven by             Meaning
========================  ====  =====  ====================  ===================================================================
``cfg_params``            out   75     register file         picture and slice parameters, ``aec_pkg::pic_params_t``, stable
                                                             while ``go_pending`` is high
``go_pending``            out   1      register file         a slice may start, high while GO is set, the AXI domain is out of
                                                             reset and the core has not started the slice yet
``slice_started``         in    1      syntax parser         high for one cycle, at whose end the core latches ``cfg_params``.
                                                             Allowed only while ``go_pending`` is high, which is low from the
                                                             next cycle on.
``abort_request``         out   1      register file         high for one cycle for each ABORT write
``busy``                  in    1      syntax parser         high from the cycle after ``slice_started`` until the slice ends
``slice_done``            in    1      top level             high for one cycle when an END command with reason 0 has been
                                                             accepted at the command port
``truncated``             in    1      syntax parser         high for one cycle when the slice needs bits beyond its end
``col_mismatch``          in    1      motion predictor      high for one cycle when a CTU with mismatched collocated words
                                                             is started
``aborted``               in    1      syntax parser         high for one cycle when ``abort_request`` has ended a slice
``perf_bin``              in    2      syntax parser         mode and motion bins decoded in this cycle (0, 1 or 2)
``perf_slice_active``     in    1      syntax parser         level, the counting window of ``PERF_CYCLES``
``perf_cu``               in    1      syntax parser         high for one cycle for each CU decoded
``perf_coef_bins``        in    2      bin port              bins decoded for the coefficient parser in this cycle
``perf_grant``            in    1      bin port              high in every cycle in which the decoder is granted
``perf_cu_done``          in    1      command queue         high for one cycle after the handshake of a CU's last command
``perf_cmd_latency``      in    8      command queue         that CU's latency in counted cycles, valid with ``perf_cu_done``
========================  ====  =====  ====================  ===================================================================

A pulse that lasts several cycles sets its status bit once. The register file's units
are ``regs_axi`` (the AXI slave and the registers, on ``axi_clk``), ``regs_core`` (GO
and abort handling and the event stretcher, on ``clk``) and ``perf_counters`` with its
``regs_snapshot`` registers (on ``clk``).
