Avignon-AEC interface
=====================

Avignon-AEC is the block ``avignon_aec``. You feed it the arithmetic-coded data of
AVS2 slices on the bitstream port and the motion of the collocated picture on the
collocated port, and it returns one 64-bit command stream for reconstruction on the
command port. After the mode and motion syntax of every CU with residual data, the
block lends its arithmetic decoder to the coefficient parser, which decodes the
residual bins over the bin port and then releases it. Software sets each slice up
over AXI4-Lite. How the block works inside is described in the Avignon-AEC
specification.

The parameter ``MV_SCALERS`` (default 4, range 2 to 6) sets the number of
motion-vector scaling units. It changes nothing at the ports, but values below 3
miss the command latency bound (see Avignon-AEC specification, Latency budget).

Ports
-----

Every input is sampled and every output launched on the rising edge of the clock
named in the table. Bit 0 of a bus is its least significant bit. Every output comes
from a flop, gated at most with the synchronized reset of its domain, so outside
test mode no output depends on an input within the same cycle.

============================  =====  =====  ===========  ===============================================
Port                          Dir    Width  Clock        Function
============================  =====  =====  ===========  ===============================================
``clk``                       in     1                   core clock, 115 MHz
``rst_n``                     in     1      async        core reset, active low
``axi_clk``                   in     1                   AXI clock, ``clk`` divided by two, rising edges aligned
``axi_rst_n``                 in     1      async        AXI reset, active low
``bs_valid``                  in     1      ``clk``      bitstream beat valid
``bs_ready``                  out    1      ``clk``      bitstream beat accepted when both are high
``bs_data``                   in     64     ``clk``      slice data bytes, first byte in bits 7:0
``bs_keep``                   in     8      ``clk``      byte enables, a contiguous run from bit 0
``bs_last``                   in     1      ``clk``      last beat of a slice
``col_valid``                 in     1      ``clk``      collocated word valid
``col_ready``                 out    1      ``clk``      collocated word accepted when both are high
``col_data``                  in     64     ``clk``      collocated motion word
``col_last``                  in     1      ``clk``      last word of a CTU
``col_tag``                   in     10     ``clk``      picture parity (bit 9) and CTU address (bits 8:0)
``cmd_valid``                 out    1      ``clk``      command valid
``cmd_ready``                 in     1      ``clk``      command accepted when both are high
``cmd_data``                  out    64     ``clk``      CTU, CU, PU or END command
``binreq_valid``              in     1      ``clk``      bin request valid
``binreq_ready``              out    1      ``clk``      bin request accepted when both are high
``binreq_op``                 in     3      ``clk``      operation
``binreq_ctx``                in     8      ``clk``      residual context index, 0 to 180
``binreq_arg``                in     8      ``clk``      operation argument
``binrsp_valid``              out    1      ``clk``      response valid, one cycle per answered request
``binrsp_value``              out    8      ``clk``      response value
``binrsp_grant``              out    1      ``clk``      the decoder is lent to the coefficient parser
``binrsp_cu``                 out    32     ``clk``      descriptor of the granted CU, valid with the grant
``binrsp_revoke``             out    1      ``clk``      the grant is withdrawn, held until a RELEASE
``s_axi_awvalid``             in     1      ``axi_clk``  AXI4-Lite write address channel
``s_axi_awready``             out    1      ``axi_clk``
``s_axi_awaddr``              in     12     ``axi_clk``
``s_axi_wvalid``              in     1      ``axi_clk``  write data channel
``s_axi_wready``              out    1      ``axi_clk``
``s_axi_wdata``               in     32     ``axi_clk``
``s_axi_wstrb``               in     4      ``axi_clk``
``s_axi_bvalid``              out    1      ``axi_clk``  write response channel
``s_axi_bready``              in     1      ``axi_clk``
``s_axi_bresp``               out    2      ``axi_clk``
``s_axi_arvalid``             in     1      ``axi_clk``  read address channel
``s_axi_arready``             out    1      ``axi_clk``
``s_axi_araddr``              in     12     ``axi_clk``
``s_axi_rvalid``              out    1      ``axi_clk``  read data channel
``s_axi_rready``              in     1      ``axi_clk``
``s_axi_rdata``               out    32     ``axi_clk``
``s_axi_rresp``               out    2      ``axi_clk``
``irq``                       out    1      ``axi_clk``  interrupt, active high, level
``scan_en``                   in     1                   scan shift enable
``test_mode``                 in     1                   test mode, bypasses the reset synchronizers
``scan_in``                   in     8                   scan chain inputs
``scan_out``                  out    8                   scan chain outputs
============================  =====  =====  ===========  ===============================================

Handshakes
----------

A valid/ready interface transfers one beat, word, command or request at every rising
edge at which its valid and ready are both high. A source must hold its valid, and the
data that goes with it, until the transfer. The block's readies can fall without a
transfer, and outside reset the block never withdraws a valid of its own before the
transfer. The bin responses have no ready: ``binrsp_valid`` is high for exactly one
cycle, and the coefficient parser must take the response in that cycle.

==================  ================================  =================================================
Interface           Rate                              Ready or valid of the block
==================  ================================  =================================================
Bitstream           one beat of 8 bytes every third   ``bs_ready`` is a flop, see Bitstream port
                    cycle at most
Collocated motion   one word per cycle                ``col_ready`` is a flop, low while the two-word
                                                      input register is full
Commands            one command per cycle             ``cmd_valid`` comes from the output register and
                                                      holds until the command is taken
Bin requests        one request outstanding           ``binreq_ready`` is high while the grant or the
                                                      revoke is held and no response is pending
AXI4-Lite           one write and one read every two  see Registers
                    ``axi_clk`` cycles
==================  ================================  =================================================

Bitstream port
--------------

A slice is sent as a run of beats, the last of which has ``bs_last`` high. The
beats carry only the arithmetic-coded slice data, from its first byte to its last.
The slice header is decoded elsewhere, and the fields that the block needs reach it
through the registers. The residual bins that the coefficient parser decodes lie in
the same data, at the places where the block grants the decoder.

The bytes of a beat lie in stream order from bits 7:0 up, and ``bs_keep`` marks them
as a contiguous run from bit 0. The block takes every byte up to the highest set bit
of ``bs_keep``, so a gap in the run is read as data. A beat with ``bs_keep`` 0 carries
no byte. A slice without bytes (one last beat with ``bs_keep`` 0) is accepted and ends
as truncated.

``bs_ready`` comes from a flop. It is low during the core reset and in the first cycle
after it, and otherwise while the block cannot take a full beat. Beats are accepted
before the slice is started, so they wait in the 2 KB bitstream buffer until software
sets GO. The buffer holds the ends of at most four slices, and the beats of a fifth
slice wait at the port until the last word of the first has left the buffer. A slice
can be longer than the buffer, because the decoder drains it while it fills.

========================  =====================================================
Limit                     Value
========================  =====================================================
buffer                    512 words of 4 bytes (2,048 bytes)
slice ends held           4
beat rate                 one 8-byte beat every third cycle at most (2.7 bytes
                          per cycle)
flushed slices pending    7
========================  =====================================================

When the data of a slice ends before its syntax does, the block reports TRUNCATED.
When the syntax of a slice ends, normally, by truncation or by ABORT, the block drops
the rest of the slice's data up to and including its last beat, also beats that arrive
later. Up to seven slices can wait to be dropped at a time. After a core reset the
first beat that the block accepts must be the first beat of a slice.

Collocated port
---------------

The collocated port carries the motion of the collocated picture for every CTU of a
P, F or B slice, in decoding order. An I slice takes no collocated words. Each CTU
has exactly 16 words, one for each 16x16 block in raster order within the CTU. The
right and bottom CTUs of the picture have 16 words too, and the words of blocks
outside the picture are ignored. ``col_last`` is high on the sixteenth word.
``col_tag`` carries the picture parity (bit 9, from ``PIC_CTRL.parity``) and the CTU
raster address (bits 8 to 0) on every word of the CTU.

=========  =====  ====================================================================
Bits       Width  Field
=========  =====  ====================================================================
63:41      23     ignored, send zero
40         1      valid: 1 if the block has a list 0 vector, 0 if intra
39:32      8      reference distance of the collocated vector, 1 to 255 (0 reads as 1)
31:16      16     vector, vertical, two's complement in quarter pixels
15:0       16     vector, horizontal
=========  =====  ====================================================================

Tag rule and realignment
~~~~~~~~~~~~~~~~~~~~~~~~

The block holds two CTUs of collocated words: the CTU in use and one more. When the
block starts a CTU it needs the words whose tag is the slice's parity with that CTU's
address, and it applies these rules:

* A CTU already held with the needed tag is used, and so is the CTU in use if it has
  that tag. A CTU held ahead with another tag is dropped. When the core takes GO the
  block drops the CTU in use, so a slice never uses words that an earlier slice used,
  also under an equal tag. A CTU loaded ahead and not yet used is kept when the next
  P, F or B slice has the same parity.
* While no CTU with the needed tag is loading, a word at the head of the stream with
  another tag is taken and discarded.
* A word with the needed tag starts the CTU. Words are counted into it until
  ``col_last``.
* If ``col_last`` comes on a count other than 16, or a word with another tag arrives
  before ``col_last``, the CTU is closed as mismatched. The missing words of a short
  CTU read as intra, and words after the sixteenth are discarded. A word with another
  tag that closes a CTU stays at the head of the stream.
* ``STATUS.COL_MISMATCH`` is set when the block starts a CTU that was closed as
  mismatched.

Without a demand, the block loads ahead only the CTU that follows the one in use (the
next raster address with the same parity) and discards no word of the current
slice's parity, so the words of a later slice or picture are never lost while the
current slice ends. The CU commands of a CTU wait until its words have arrived, and
that wait does not count towards the command latency. Its two CTU commands do not
wait for them.

The source must send the 16 words of every CTU of every P, F or B slice that the
core starts, in decoding order, also when the slice ends truncated or aborted. The
words of the CTUs that such a slice did not reach then carry its tags, so after a
truncated or aborted slice you must give the next P, F or B slice of another picture
the other ``parity``. Consecutive P, F and B slices of one parity form a run, and I
slices do not count. The block counts the runs between the head of the stream and
the latest slice:

* A P, F or B slice whose parity differs from that of the last P, F or B slice opens a
  run when the core takes its GO, and the block drops the CTU held ahead.
* The head of the stream passes into the next run at the first word with the other
  parity.
* Words of a run before the latest slice's are taken and discarded as they arrive,
  without a demand.

A slice therefore never takes the words that an earlier slice of its parity left
behind, however many truncated or aborted slices came between. While three runs are
behind the latest slice, the core does not take GO (Slice control) until the first
word of the next run has arrived. After a core reset the source restarts at a slice
boundary and the count starts again.

Command port
------------

Every command is one 64-bit word on ``cmd_data``. CTU, CU and END commands carry an
opcode in bits 63 to 61. PU commands carry no opcode. They follow their CU command,
which gives their number.

========  ======  =============================================================
Opcode    Kind    Function
========  ======  =============================================================
``001``   CTU     opens a CTU and carries half of its SAO and ALF parameters
``010``   CU      one coding unit: position, size, type, modes, references
``011``   END     closes the slice
(none)    PU      the final motion vectors of one PU
========  ======  =============================================================

Order
~~~~~

For every CTU you receive two CTU commands (part 0, then part 1), then the commands
of each CU of that CTU in decoding order. Each CU gives its CU command followed by its
PU commands, PU 0 first. Every slice ends with exactly one END command, truncated and
aborted slices included. The commands of the next slice follow it.

==============================================  ===================================
CU                                              PU commands after the CU command
==============================================  ===================================
intra (``CU_INTRA_2NX2N``, ``CU_INTRA_NXN``)    none
``CU_2NX2N``                                    1
``CU_2NXN`` to ``CU_NRX2N``                     2, PU 0 above or left of PU 1
skip or direct, spatial (``skip_index`` > 0)    1
skip or direct, temporal, 8x8 CU                1
skip or direct, temporal, larger CU             4, quadrants in raster order
==============================================  ===================================

A truncated slice ends with the commands of the last CU or CTU header whose syntax was
complete, and its END command names the CTU in which the data ran out. A slice whose
data ends within the 9 bits that the decoder reads at its start sends its END command
alone. With SAO and ALF both off the first CTU header has no bins, and its two CTU
commands can precede the END command when the slice's last beat reaches the decoder
after the decoder has started.

Where an aborted slice ends
^^^^^^^^^^^^^^^^^^^^^^^^^^^

An aborted slice ends with a prefix of its commands that depends on timing, followed
by its END command, whose CTU field names the last CTU sent or the next one. From
release 2.4 on the prefix ends at a CTU or CU boundary: it holds both CTU commands of
every CTU that it holds, and every CU whose CU command it holds comes with all of its
PU commands. The END command therefore follows part 1 of a CTU command, an intra CU's
command, the last PU command of a CU, or, for a slice aborted before its first CTU
record reaches the motion predictor, the END command of the slice before:

.. list-table::
   :header-rows: 1
   :widths: 30 20 25 25

   * - Commands
     - Count
     - The END command may follow (2.4)
     - Release 2.3 and earlier
   * - CTU command, parts 0 and 1
     - 2
     - part 1
     - part 0 or part 1
   * - intra CU
     - CU alone
     - the CU command
     - the CU command
   * - ``CU_2NX2N``, skip or direct spatial, skip or direct temporal 8x8
     - CU and 1 PU
     - PU 0
     - the CU command or PU 0
   * - ``CU_2NXN`` to ``CU_NRX2N``
     - CU and 2 PUs
     - PU 1
     - the CU command, PU 0 or PU 1
   * - skip or direct, temporal, larger CU
     - CU and 4 PUs
     - PU 3
     - the CU command or any of PU 0 to PU 2 as well

You can check an aborted slice at the command port: its commands are the reference
model's commands of the slice up to one of these boundaries, followed by its END
command with reason 2.

The parser takes the abort in one core cycle A, the cycle in which ABORTED is
raised, and the motion predictor sees it in the same cycle. A is the cycle after the
one in which the abort request reaches the parser, which is the cycle that ends at
core edge E + 3 in ABORT against the take of GO. For a slice whose decoder has not
started yet, A is the cycle after the decoder starts. A record counts as taken
in A when the predictor takes it at the edge that ends A. The record in hand in A,
after that edge's take, and a record taken in A are each completed or dropped:

* A CTU record whose part 1 has not left sends its remaining parts, which wait only
  for ``cmd_ready``. Once both parts have left, the record is dropped, together with
  the wait for the above-row motion of its CU records.
* A CU record is taken only after its CTU record is done. It is completed when its
  CTU's collocated words are loaded (every CU of an I slice, and a CU of a P, F or B
  slice once the words of its CTU have arrived or its CTU was closed as mismatched),
  or when its grant ended with a RELEASE before A: its CU command and all its PU
  commands leave, also those that wait for the motion-vector scaling units, for the
  quadrant words that it reads from the CTU buffer, or for ``cmd_ready``. A released
  CU that needs no collocated motion (an intra CU, a CU with MVDs, a spatial skip or
  direct CU) leaves without the words. A released temporal skip or direct CU waits
  for the words of its CTU.
* Any other CU record whose CTU's collocated words are not loaded is dropped without
  any of its commands. That is a CU without a grant, or one whose grant the abort
  revokes.
* Every record taken after A, up to the slice's END record, is dropped. The END
  record is never dropped.

An abort therefore ends a slice up to one CTU's or one CU's commands later than in
release 2.3, and those commands wait for ``cmd_ready`` like any others. No bound in
cycles is given, since the last command of the prefix and the END command can wait
for the command sink, and after a released temporal CU for the collocated words of
its CTU, which the source sends like every word of the slice (Collocated port, Tag
rule and realignment). On the parser's side ABORTED is set in A as before, and
``binrsp_revoke`` rises during a grant. BUSY falls once the parser has queued the END
record. That can take longer than in 2.3, because the parser's record places stay
full while the predictor completes the record in hand: a stalled command sink then
holds BUSY high, and only the END command at the port marks the end of the prefix.

The abort does not change the grant. Every CU whose grant ended with a RELEASE
before A is in the prefix with all its commands. A CU whose grant the abort revokes
can be in the prefix with its residual cut short, or missing from it. Reconstruction
must therefore drop the residual of every CU of an aborted slice whose grant ended in
the revoke. A core reset still ends
the command stream anywhere, also inside a CU (Core reset alone), so the command
sink must drop a CU whose commands a core reset cut.

Release 2.4
  A CU whose CTU's collocated words are not loaded is dropped, also when its grant
  ended with a RELEASE, so the coefficient parser holds a residual that no CU of the
  prefix places.

Release 2.3 and earlier
  The predictor drops the record in hand as the abort reaches it, whatever its
  commands have done. An aborted slice can therefore end after part 0 of a CTU
  command, or after the CU command of a CU with PU commands and before the last of
  them, so reconstruction receives a CU without the motion of its PUs.

CTU command
~~~~~~~~~~~

=========  =====  ====================================================================
Bits       Width  Field
=========  =====  ====================================================================
63:61      3      opcode ``001``
60         1      part: 0 carries payload bits 35:0, 1 carries payload bits 71:36
59:51      9      CTU raster address
50:36      15     zero
35:0       36     half of the CTU payload
=========  =====  ====================================================================

The 72-bit CTU payload holds the SAO parameters of luma in bits 68 to 46, of Cb in 45
to 23 and of Cr in 22 to 0, and the ALF flags of luma, Cb and Cr in bits 69, 70 and
71. Each 23-bit SAO field is:

=======  =====================================================================
Bits     Content
=======  =====================================================================
22:21    mode: 0 off, 1 edge offset, 2 band offset, 3 merged (luma field only)
20:16    band position, or the edge class in bits 17:16, or for a merged CTU
         bit 16: 0 merged with the left CTU, 1 with the above CTU
15:0     offsets 0 to 3, four bits each in two's complement, offset 0 in 15:12
=======  =====================================================================

A merged CTU has mode 3 in the luma field and zero in the chroma fields.

CU command
~~~~~~~~~~

=========  =====  ====================================================================
Bits       Width  Field
=========  =====  ====================================================================
63:61      3      opcode ``010``
60:53      8      ``x8``, column of the CU's top-left corner in 8-pixel units
52:45      8      ``y8``, row in 8-pixel units
44:43      2      ``size``: 0 8x8, 1 16x16, 2 32x32, 3 64x64
42:39      4      CU type, below
38:37      2      ``skip_index`` (zero unless skip or direct)
36:35      2      PU commands that follow: 0 none, 1 one, 2 two, 3 four
34:29      6      CBP
28:27      2      zero
26:0       27     mode fields, below
=========  =====  ====================================================================

=====  ==================  =====  ==================
Code   CU type             Code   CU type
=====  ==================  =====  ==================
0      ``CU_SKIP``         6      ``CU_2NXND``
1      ``CU_DIRECT``       7      ``CU_NLX2N``
2      ``CU_2NX2N``        8      ``CU_NRX2N``
3      ``CU_2NXN``         9      ``CU_INTRA_2NX2N``
4      ``CU_NX2N``         10     ``CU_INTRA_NXN``
5      ``CU_2NXNU``
=====  ==================  =====  ==================

Every CU of an I picture is intra. The CBP has bits 0 to 3 for the luma transform
blocks 0 to 3 in Z order (bit 0 alone for an unsplit luma block), bit 4 for Cb and
bit 5 for Cr.

The mode fields of an intra CU are the chroma mode in bits 26 to 24 and the luma
modes of PU 3 to PU 0 in bits 23 to 0, six bits each (PU 0 in bits 5 to 0, and PU 0
alone for ``CU_INTRA_2NX2N``). Chroma modes are 0 derived from luma, 1 DC, 2
horizontal, 3 vertical and 4 bilinear. An inter CU carries one 6-bit field per PU,
PU 0 in bits 5 to 0 and PU 1 in bits 11 to 6, and bits 26 to 12 are zero. The four
PUs of a temporal skip or direct CU share the field of PU 0.

=========  =====  ====================================================================
PU bits    Width  Field
=========  =====  ====================================================================
5          1      list 1 used (backward in B pictures, second hypothesis in P and F)
4          1      list 0 used (forward, or first hypothesis)
3:2        2      list 1 reference index (0 in B pictures and when list 1 is unused)
1:0        2      list 0 reference index (0 in B pictures and when list 0 is unused)
=========  =====  ====================================================================

PU command
~~~~~~~~~~

=========  =====  ====================================================================
Bits       Width  Field
=========  =====  ====================================================================
63:48      16     list 1 vector, vertical
47:32      16     list 1 vector, horizontal
31:16      16     list 0 vector, vertical
15:0       16     list 0 vector, horizontal
=========  =====  ====================================================================

Vectors are two's complement in quarter-pixel units. An unused list reads zero.

END command
~~~~~~~~~~~

=========  =====  ====================================================================
Bits       Width  Field
=========  =====  ====================================================================
63:61      3      opcode ``011``
60:11      50     zero
10:9       2      reason: 0 end of slice (end-of-slice flag or last CTU of the
                  picture), 1 truncation, 2 abort
8:0        9      CTU raster address of the slice's last CTU
=========  =====  ====================================================================

Bin port
--------

Grant
~~~~~

``binrsp_grant`` rises in the cycle after the last CBP bin of a CU with a nonzero
CBP, and ``binrsp_cu`` holds that CU's descriptor from then until the grant ends. The
grant does not depend on the command port, so a stalled command sink never holds it
back. ``binrsp_grant`` falls at the edge at which the RELEASE is taken, so it is low
in the cycle in which the RELEASE response is valid. It stays low for at least two
cycles before the next grant, because the next CU has at least one bin of its own.
While a revoke is unanswered no grant rises, and the next grant comes at the earliest
in the cycle after the response to the RELEASE that answers it.

==========  =====  ===========================================================
Bits        Width  ``binrsp_cu`` field
==========  =====  ===========================================================
31:24       8      ``x8`` of the CU
23:16       8      ``y8`` of the CU
15:14       2      ``size``
13          1      intra
12          1      transform split of the luma block
11:6        6      CBP, as in the CU command
5:2         4      diagonal scan flag of luma TB 3 to TB 0 (TB 0 in bit 2)
1:0         2      zero
==========  =====  ===========================================================

The diagonal scan flag is 1 for inter CUs and, for intra CUs, 1 when the TB's PU has
a luma mode of the DC and diagonal class: modes 0 to 2, 5 to 7, 17 to 19 and 29 to 31.
The TBs of ``CU_INTRA_2NX2N`` share the flag of PU 0. An unsplit luma block is one
TB, and bits 5 to 2 all carry its flag.

Requests
~~~~~~~~

``binreq_ready`` is high while the grant or the revoke is held and no response is
pending, so only one request is outstanding at a time. It is low during the core
reset and in the first cycle after it. Requests made outside a grant wait at the port.
A request is taken at an edge at which ``binreq_valid`` and ``binreq_ready`` are both
high, and it is answered by one cycle of ``binrsp_valid`` with ``binrsp_value``.
``binreq_ready`` is high again in the cycle of that response.

=====  ===========  =========================================================  ==================
Op     Name         Bins                                                       ``binrsp_value``
=====  ===========  =========================================================  ==================
0      DECODE       one context bin, context ``binreq_ctx``                    the bin in bit 0
1      BYPASS       n = ``binreq_arg`` bypass bins, as pairs and a last        the bins, the first
                    single bin when n is odd. Arguments 0 and above 8 read     in bit n−1
                    as 8.
2      TERMINATE    one terminating bin                                        the bin in bit 0
3      UNARY        context bins with context ``binreq_ctx`` until a 0 or      the number of 1s
                    until ``binreq_arg`` bins of value 1. Argument 0
                    decodes nothing.
4      RELEASE      none, ends the grant or the revoke                         0
5–7    reserved     none                                                       0
=====  ===========  =========================================================  ==================

``binreq_ctx`` selects one of the 181 residual contexts of the AVS2 context set. Values
above 180 are reserved and read as 180. Each residual context keeps its state through
the slice and starts every slice in its initial state.

Latency of a request
~~~~~~~~~~~~~~~~~~~~

To an idle decoder a DECODE or TERMINATE request taken at edge e has its response
sampled at edge e+4 (``binrsp_valid`` high in the cycle after edge e+3). A request of
m slots answers m−1 cycles later, where a BYPASS of n bins takes ceil(n/2) slots and a
UNARY takes one slot per bin. A RELEASE, a reserved op and a UNARY with argument 0
have their response sampled at edge e+1. A decoder stall for bits that have not
arrived adds its cycles.

These latencies hold also after an LPS whose normalization reads a long run of zero
bits, up to the valueS bound of 254, and in the valueS bound state. The decoder reads
32 bits a cycle, but it decides the bins that follow during the normalization once
their values no longer depend on the bits still to be read.

Revoke
~~~~~~

``binrsp_revoke`` rises when a truncation or an abort ends the slice during a grant,
and it is high during and after every core reset. It holds until a RELEASE is taken.
``binrsp_grant`` falls when ``binrsp_revoke`` rises. While the revoke is high,
requests are taken and dropped without a response, and a request that was waiting for
its response is dropped too. You must therefore answer every revoke with a RELEASE,
including the one after reset, even when you held no grant.
The RELEASE that ends a revoke gets its response like any other.

Latency and throughput
----------------------

The block is held to three figures. The stage-by-stage budgets and the measured
values are in the Avignon-AEC specification, Latency budget.

=====================================  =========  ========  ====================================================
Figure                                 Bound      Design    Definition
                                                  target
=====================================  =========  ========  ====================================================
Command latency                        13         11        counted cycles from a CU's last mode or motion bin
                                                            to the handshake of its last command
Bin latency                            5          4         edges from a request taken to its response sampled,
                                                            to an idle decoder, less one for every slot after
                                                            the first
Bin rate                               0.85 min   0.9       the parser's own bins over the counted cycles of the
                                                            bin rate, over the workload
=====================================  =========  ========  ====================================================

A counted cycle of the command latency is a cycle in which ``cmd_ready`` is high and
no CU waits for collocated data. A CU waits for collocated data when the block waits
for the words of its current CTU and no CU's last command is queued. A stall of the
collocated source is therefore outside the block's latency, and so is a stall of the
command sink, except that a sink stall while the commands of a CU leave can add one
counted cycle to that CU. When ``cmd_ready`` falls for one cycle while a PU command
with another behind it is at the port, the next command waits one more cycle with
``cmd_ready`` high. At ``MV_SCALERS`` = 4 a CU of 11 counted cycles then takes 12,
within the bound.
The latency of a CU is the number of counted cycles from the cycle of its last mode or
motion bin, included, to the cycle of the handshake of its last command, excluded.
``PERF_CMD_LAT_MAX`` reports the largest, and an assertion in the RTL checks every CU.

The bin rate counts every bin that the parser decodes itself (the CTU-level and
end-of-slice bins included, a bypass pair as two) over every cycle of the slice in
which the decoder is not granted. The counting window is that of ``PERF_CYCLES`` (see
Performance counters), so hand-over, context initialization and every internal
bubble are charged. You can read the figure as ``PERF_BINS`` over ``PERF_CYCLES``
after a run of slices. The bitstream source and the command sink never stall in the workload.

Registers
---------

The register file is an AXI4-Lite slave with 12-bit byte addresses and 32-bit
registers in the ``axi_clk`` domain. Address bits 1:0 are ignored. Writes honour
``s_axi_wstrb`` byte by byte, and a control bit is written only when byte lane 0 is
enabled. Every register resets to 0 except ``ID``, and unused bits read 0 and ignore
writes. The access codes are RO (read only), RW (read and write), W1S (write 1 to
set), W1C (write 1 to clear) and WO (write only, reads 0).

Register map
~~~~~~~~~~~~

=========  =====================  ======  ======  ======  ==========================================================
Address    Register               Bits    Access  Reset   Field
=========  =====================  ======  ======  ======  ==========================================================
``0x000``  ``ID``                 31:8    RO      fixed   identification, ``0x414543`` ("AEC")
                                  7:0     RO      fixed   revision, below
``0x004``  ``CTRL``               0       W1S     0       GO: the parameters are complete, start the next slice
                                  1       WO      0       ABORT: end the slice in progress and withdraw a GO
                                                          that the core has not taken (2.3), reads 0
``0x008``  ``STATUS``             0       RO      0       BUSY: a slice is in progress
                                  1       W1C     0       SLICE_DONE: a slice ended normally
                                  2       W1C     0       TRUNCATED: a slice needed bits beyond its end
                                  3       W1C     0       COL_MISMATCH: a CTU started with mismatched collocated
                                                          words
                                  4       W1C     0       ABORTED: ABORT ended a slice or withdrew a GO (2.3)
``0x00C``  ``IRQ_ENABLE``         4:1     RW      0       enable of ``STATUS`` bits 4 to 1 onto ``irq``
``0x010``  ``PIC_SIZE``           7:0     RW      0       ``width8``, picture width in 8-pixel blocks
                                  15:8    RW      0       ``height8``, picture height in 8-pixel blocks
``0x014``  ``PIC_CTRL``           1:0     RW      0       ``pic_type``: 0 I, 1 P, 2 F, 3 B
                                  2       RW      0       ``parity`` of the picture, bit 9 of ``col_tag``,
                                                          which changes after a truncated or aborted
                                                          slice (Tag rule and realignment)
                                  4:3     RW      0       ``num_ref_minus1``, references of P and F pictures
                                                          less one
                                  5       RW      0       ``sao_luma``, SAO on luma
                                  6       RW      0       ``sao_chroma``, SAO on Cb and Cr
                                  9:7     RW      0       ``alf_enable``, ALF on luma (bit 7), Cb and Cr
``0x018``  ``SLICE``              8:0     RW      0       ``slice_ctu``, raster address of the slice's first CTU
``0x01C``  ``REF_DIST``           31:0    RW      0       ``ref_dist[i]`` in bits 8i+7 to 8i, i = 0 to 3, the
                                                          distance of reference index i
``0x020``  ``BWD_DIST``           7:0     RW      0       ``bwd_dist``, backward distance of B pictures
``0x040``  ``PERF_CTRL``          0       WO      0       SNAPSHOT: copy every counter into its snapshot, reads 0
                                  1       WO      0       CLEAR: restart every counter, reads 0
``0x044``  ``PERF_BINS``          31:0    RO      0       snapshot of the parser's bins
``0x048``  ``PERF_CYCLES``        31:0    RO      0       snapshot of the counted cycles of the bin rate
``0x04C``  ``PERF_CMD_LAT_MAX``   7:0     RO      0       snapshot of the largest command latency, saturated at 255
``0x050``  ``PERF_CUS``           31:0    RO      0       snapshot of the CUs decoded
``0x054``  ``PERF_COEF_BINS``     31:0    RO      0       snapshot of the bins decoded for the coefficient parser
``0x058``  ``PERF_GRANT_CYCLES``  31:0    RO      0       snapshot of the cycles granted to the coefficient parser
=========  =====================  ======  ======  ======  ==========================================================

The revision in bits 7:0 of ``ID`` changes with every release that changes what the
ports or the registers show:

========  ==========  ======================
Release   Revision    ``ID``
========  ==========  ======================
1.0–2.3   ``0x31``    ``0x41454331``
2.4       ``0x33``    ``0x41454333``
2.5       ``0x34``    ``0x41454334``
2.6       ``0x35``    ``0x41454335``
========  ==========  ======================

Releases 2.2 and 2.3 read the same ``ID``, so one read cannot tell them apart. Their
ABORT differs only while a GO waits (Slice control), and a chip that must know which
of the two it carries has to record it outside the block.

The parameter registers are ``PIC_SIZE`` to ``BWD_DIST``.
The picture has ceil(``width8``/8) CTUs per row and ceil(``height8``/8) CTU rows. It
must be at least three CTUs wide, and the block is sized for 1920x1080 (240 by 135
blocks, 510 CTUs). ``IRQ_ENABLE``, ``BWD_DIST`` and the bits of ``CTRL``, ``STATUS``
and ``PERF_CTRL`` are written only with byte lane 0. The block uses a distance of 0
as 1, wherever it scales from or to that distance, and ``REF_DIST`` and ``BWD_DIST``
read back the value written.

Responses
~~~~~~~~~

A read of a listed address responds OKAY, and a read of any other address responds
SLVERR with data 0. A write responds OKAY when it takes effect, and SLVERR without any
effect when:

* its address is not listed, or holds a read-only register (``ID``, ``PERF_BINS`` to
  ``PERF_GRANT_CYCLES``),
* it writes a parameter register while GO is set,
* it sets GO while the core domain is in reset.

A write that none of these cases refuses and whose strobes enable no byte of the
register's fields responds OKAY and changes nothing.

Write and read timing
~~~~~~~~~~~~~~~~~~~~~

``s_axi_awready`` and ``s_axi_wready`` are high while the slave holds no address and
no data respectively, so the two can be taken at the same edge or in either order.
The write takes effect at the first edge at which both are held and no write response
is pending, and ``s_axi_bvalid`` rises at that edge. ``s_axi_arready`` is high while no
read response is pending. The read data is taken at the edge of the read address
handshake, and ``s_axi_rvalid`` rises at that edge. With the ready inputs held high,
the slave takes one write and one read every two ``axi_clk`` cycles.

Slice control
~~~~~~~~~~~~~

You start a slice by writing its parameters and then writing 1 to GO. GO stays set
until the core starts the slice, latches the parameters and clears it, and the
parameters cannot be written while GO is set. Poll ``CTRL`` until GO reads 0 before
you write the parameters of the next slice. While GO is 0 no slice starts, and
bitstream beats wait in the bitstream buffer.

The core sees GO from the ``axi_clk`` edge at which the write takes effect, which is
also the edge at which ``s_axi_bvalid`` rises. It takes GO once the parser is idle and
the motion predictor has passed the previous slice's END command to the command
queue, which can be before that command leaves the port, and while fewer than three
runs of collocated words are behind the latest slice (Tag rule and realignment). GO clears at the first
``axi_clk`` edge after the core edge that latches the parameters. One GO starts exactly
one slice.

A write of 1 to ABORT gives the core one abort request. It ends the slice in
progress as aborted, from release 2.4 on at a CTU or CU boundary (Command port, Where
an aborted slice ends), and revokes a grant in progress. From release 2.3 on it also
withdraws a GO that is set and that the core has not taken: GO is 0 from the
``axi_clk`` edge at which the ABORT write takes effect, so every read taken after that
edge returns GO 0, no slice starts from the withdrawn GO, the parameters can be
written again from the next write on, and ABORTED is set at that edge. The core
samples GO at its own edges, so it can take GO at the very edge at which the ABORT
write withdraws it. That slice starts and ends as aborted, as the table below gives.
An ABORT write that takes effect reaches the core even if an AXI reset follows it. An ABORT while no slice is in
progress and no GO is set, while a slice whose syntax has ended, normally, by
truncation or by an earlier abort, waits for its END command and no GO is set, or
while the core domain is in reset has no effect.

Every GO ends with exactly one of SLICE_DONE, TRUNCATED and ABORTED, unless a core
reset or an AXI reset drops it. A withdrawn GO sends no END command, so a unit
downstream that counts slices by their END commands sees no slice for it.

The withdrawal drops no bitstream beat. The next slice that starts reads the beats
from where the bitstream buffer stands, so the beats of a withdrawn slice, if they
have been sent, are read by the next slice. A slice that the core took at the edge of
the ABORT write is aborted instead, and its beats are dropped up to its last beat.
Software tells the two apart by BUSY, which a read of ``STATUS`` from the second
``axi_clk`` edge after the ABORT write's edge shows as 1 for the aborted slice until
its END record is queued, or by the slice's END command, since a withdrawn GO sends
none. To decode a withdrawn slice after all, set GO again, since
its parameters are kept. To skip it, set GO, wait until BUSY reads 1 and write ABORT,
which ends it as aborted and drops its beats up to its last beat. In both cases the
source must send the slice up to its last beat. At a channel change with beats of the
old channel still queued, reset the core instead (Core reset alone).

Release 2.2 and earlier
  A write of 1 to ABORT never changes GO, and the core takes GO whenever it is ready.
  An ABORT while no slice is in progress, while a slice that ended normally waits for
  its END command to leave, or while the core domain is in reset has no effect, so a
  GO that is set and not yet taken survives the ABORT and starts its slice once the
  core is ready, with the parameters written before the ABORT.

ABORT against the take of GO
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The core takes GO at the core edge at which the parser latches the parameters, once
the parser is idle and the previous END command has passed to the command queue, and
it sends the slice's END command at the slice's end whenever it took GO, aborted
slices included. The AXI domain sees the take at the first ``axi_clk`` edge after
that core edge and clears GO there. Time is counted here in core cycles. An ABORT
write takes effect at an ``axi_clk`` edge E, the edge at which ``s_axi_bvalid``
rises, so E − 1 and E + 1 are the core edges halfway between ``axi_clk`` edges. R is
the first core edge at which the core is ready to take GO. The abort request reaches
the parser in the core cycle that ends at E + 2, as in release 2.2, with the outcome
that Concurrent requests gives for an ABORT against the end of a slice. The outcome
in release 2.3 and later:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Timing
     - Outcome
   * - R at E − 3 or earlier
     - The core takes GO at R, and GO clears at or before E − 2. The ABORT ends the
       slice in progress as aborted, as in release 2.2: ABORTED is set when the
       parser takes the abort, and the slice's END command leaves with reason 2,
       from release 2.4 on after a CTU or CU boundary (Where an aborted slice ends).
   * - R at E − 2 or E − 1
     - The core takes GO at R, and the take clears GO at E, so the ABORT withdraws
       nothing. The slice ends as aborted in the cycle after its decoder starts, with
       ABORTED and its END command, reason 2.
   * - R at E
     - The core takes GO at the edge at which the ABORT withdraws it. GO is 0 from E
       on, and ABORTED is set at E. The slice that started at E ends as aborted in the
       cycle after its decoder starts, with its END command, reason 2, and BUSY rises
       and falls as for any aborted slice. The parser's abort sets ABORTED once more,
       so if you clear ABORTED in between, it is set again and ``irq`` rises again.
       The GO ends with ABORTED alone.
   * - R at E + 1 or later, or the core not ready at all
     - GO is withdrawn. GO is 0 from E on, ABORTED is set at E, and ``irq`` rises at
       E + 2 if bit 4 of ``IRQ_ENABLE`` is set. No slice starts from the GO, no END
       command leaves for it, and BUSY does not rise for it. The abort request that
       reaches the parser afterwards ends the slice in progress, if any, as aborted,
       and otherwise has no effect.
   * - GO waits behind a slice in progress
     - The waiting GO is withdrawn at E, with ABORTED. If the parser is still busy
       with the slice in progress, that slice ends as aborted, with its END command,
       reason 2. A slice whose syntax has ended, normally or by truncation, keeps its
       end while its END command waits to pass to the command queue or to leave, and
       sets SLICE_DONE or TRUNCATED. Each GO ends with one status bit.
   * - GO and ABORT in one write
     - ABORT alone, with an OKAY response, also while the core domain is in reset:
       the write sets no GO. A GO that is set from an earlier write and not taken is
       withdrawn as above, with ABORTED, and a slice in progress is aborted. With
       neither, the write has no effect.
   * - A core reset alone
     - Unchanged from release 2.2: the core reset clears GO, drops a slice in
       progress without an END command, and sets no status bit, for the cleared GO
       neither (Core reset alone). An ABORT write at an edge at which the AXI domain
       sees the core domain in reset withdraws nothing and sets no ABORTED.

In release 2.2 and earlier the core takes GO at R in every row, and the ABORT changes
neither GO nor ``STATUS`` at E, so GO clears through the take. The ABORT then ends
the slice as aborted if R is at E + 1 or earlier, since the slice is then in progress
when the abort request reaches the parser. For R at E + 2 or later GO stays set, and
the slice runs with the parameters written before the ABORT and ends with SLICE_DONE
or TRUNCATED.

Status and interrupt
~~~~~~~~~~~~~~~~~~~~

Every slice sets exactly one of SLICE_DONE, TRUNCATED and ABORTED. SLICE_DONE is set
when the END command of a slice that ended normally is accepted at the command port.
TRUNCATED is set when the block finds that the slice needs bits beyond its end, and
ABORTED when it takes the abort, both before the slice's END command leaves. From
release 2.3 on, ABORTED is also set at the ``axi_clk`` edge at which an ABORT write
withdraws a GO that the core has not taken (see Slice control).
COL_MISMATCH is set when the block starts a CTU whose collocated words did not match
it (see Tag rule and realignment). The bits stay set until you write 1 to them.

BUSY rises after the core takes GO. For a slice that ends normally it stays high
until the slice's END command has left the command port. For a truncated or aborted
slice it falls once the parser has queued the slice's END record, which is before the
END command leaves. BUSY follows the core two or three core
cycles late.

``irq`` is a flop of the AXI domain. It is high one ``axi_clk`` cycle after any
``STATUS`` bit from 1 to 4 and its ``IRQ_ENABLE`` bit are both set, and falls one
cycle after you clear the last such bit or its enable.

Performance counters
~~~~~~~~~~~~~~~~~~~~

The counters are 32 bits wide (``PERF_CMD_LAT_MAX`` 8 bits), wrap around, and sit in
the core domain. Each counts exactly once for every core cycle in which its event
occurs. An event of core cycle c is counted at edge c+2.

=====================  ==========================================================================
Counter                Adds in each core cycle
=====================  ==========================================================================
``PERF_BINS``          the bins that the parser completes in the cycle (0, 1 or 2), its CTU-level
                       and end-of-slice bins included, not those of a grant
``PERF_CYCLES``        1 in every cycle of a slice's counting window in which ``binrsp_grant`` is
                       low
``PERF_CMD_LAT_MAX``   keeps the largest command latency of a CU, taken in the cycle after the
                       handshake of the CU's last command
``PERF_CUS``           1 for every CU whose syntax the parser completed
``PERF_COEF_BINS``     the bins decoded for the coefficient parser in the cycle (0, 1 or 2)
``PERF_GRANT_CYCLES``  1 in every cycle in which ``binrsp_grant`` is high
=====================  ==========================================================================

The counting window of a slice opens with the core cycle that begins at core edge
R + 7, where R is the core edge at which the core takes GO. For a slice that ended
normally it closes after the cycle that follows the handshake of its END command. For
a truncated or aborted slice it closes after the cycle in which the block detects the
truncation or takes the abort. The windows of back-to-back slices can join.

SNAPSHOT copies every counter into its snapshot at one core edge, the first after the
write takes effect, so a read issued after the write response returns the new
snapshot. CLEAR restarts every counter at the same kind of edge with the events of
that cycle. Written together, SNAPSHOT takes the values before the clear. The
``PERF_*`` registers read the snapshots, which change only at a SNAPSHOT and at a core
reset. The counters and snapshots are cleared by the core reset only.

Concurrent requests
-------------------

Wherever two requests can meet on one register, memory word or resource, the outcome
is fixed as below.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Requests that meet
     - Outcome
   * - A bin whose context was updated by the bin before it or the one before that
     - The bin is decoded with the updated state, and every sequence of contexts
       decodes at one slot per cycle. The context banks are never read and written
       at one address in the same cycle (Avignon-AEC specification, Forwarding).
   * - A read of the above-row motion store for the next CTU against queued
       bottom-row writes
     - The read goes first unless a queued write covers a column that it reads, or
       the write queue is full. The read therefore returns the newest motion of its
       column (Avignon-AEC specification, Line store).
   * - Writes and reads of the above-row CU store
     - The old row of a CTU is written before the next CTU's row is read, one word a
       cycle on the single port (Avignon-AEC specification, Neighbours and the
       above-row CU store).
   * - Command FIFO and bitstream buffer, a write and a read of one word
     - Never in the same cycle. A word is read at the earliest one edge after it is
       written.
   * - AXI read at the edge at which a write takes effect
     - The read returns the value from before the write. Otherwise the order between
       a read and a write is the order of these two edges.
   * - STATUS event and a write of 1 to clear the same bit at one edge
     - The bit stays set.
   * - A read of ``STATUS`` or ``BUSY`` while the core changes it
     - The read returns the value before the edge of the read address handshake.
   * - A read of a ``PERF_*`` register while the core counts
     - The read returns the snapshot, which the core changes only at SNAPSHOT.
   * - SNAPSHOT and CLEAR in one write
     - The snapshot takes the values before the clear, and no event is lost or
       counted twice.
   * - GO written while the previous slice still runs
     - GO stays set, and the core takes it once the parser is idle and the motion
       predictor has passed the previous END command to the command queue (see Slice
       control).
   * - GO written while the core starts a slice (the clear of GO at the same edge)
     - The clear wins and the write has no effect. One GO starts one slice.
   * - GO written while GO is set, or 0 written to GO
     - No effect, OKAY.
   * - GO and ABORT in one write
     - ABORT alone. From release 2.3 on it also withdraws a GO that is set and not
       taken (see ABORT against the take of GO).
   * - ABORT written while GO is set and not yet taken (2.3)
     - GO is withdrawn with ABORTED at the edge of the write, and no slice starts
       from it, unless the core takes GO at that same edge, when the slice starts and
       ends as aborted (see ABORT against the take of GO). In release 2.2 and earlier
       GO stays set.
   * - GO written while the core domain is in reset
     - Refused with SLVERR, GO stays 0.
   * - A parameter write while GO is set, including the edge at which GO clears
     - Refused with SLVERR, the parameters are unchanged. The core latches parameters
       only while GO is set, so it never sees a half-written set.
   * - A parameter write while a slice runs after GO has cleared
     - Allowed. The running slice keeps the parameters it latched.
   * - A grant against a bin of the parser still in flight
     - None can meet. The grant starts in the cycle after the CU's last bin, the
       parser issues no bin while the grant is held, and after the RELEASE its next
       bin follows after one bubble.
   * - A bin request before the grant
     - It waits at the port with ``binreq_ready`` low.
   * - A request, a RELEASE included, taken at the edge at which the revoke rises
     - Dropped without a response. Answer the revoke with a new RELEASE.
   * - An ABORT against the end of the slice or a truncation
     - The ABORT reaches the core as a one-cycle request. If the slice ends in that
       cycle, normally or by truncation, the ABORT has no effect. Otherwise the slice
       ends as aborted in the next cycle, unless a truncation is found in that cycle,
       which wins.
   * - An abort between the core's start of a slice and its decoder start
     - The slice ends as aborted in the cycle after the decoder starts.
   * - ``cmd_ready`` held low during a grant
     - The grant proceeds and ends with its RELEASE. The parser then holds its next
       CU's last bin while three or more commands are queued (Avignon-AEC
       specification, Motion predictor hold).

Resets
------

``rst_n`` resets the core domain and ``axi_rst_n`` the AXI domain. Each is
synchronized to its own clock, so both edges of each reset reach its domain on a clock
edge, and both clocks must run while either reset is asserted. At power-up assert
both resets together, each for at least its minimum length.

=================================  ====================  ========================
Property                           ``rst_n``             ``axi_rst_n``
=================================  ====================  ========================
Minimum low time at the pin        4 ``clk`` cycles      4 ``axi_clk`` cycles
Pin fall to internal reset         2 ``clk`` edges       2 ``axi_clk`` edges
Pin rise to internal release       2 ``clk`` edges       2 ``axi_clk`` edges
=================================  ====================  ========================

The edge counts grow by one when the pin changes inside the setup and hold window of
the first synchronizer flop. The minimum low time therefore keeps the internal reset
low for at least three cycles of its clock. Every control flop of the domain is
cleared at the first of those edges, except flops of the core domain that the
second edge clears. The first stage of the register file's event stretcher still
takes SLICE_DONE and COL_MISMATCH at the first edge, since their units register them
one cycle after the event, and its second stage shifts on through reset. The motion
predictor's waiting abort has no reset and clears once the first edge has cleared the
predictor's state and the parser's record.
A core reset of three core cycles spans at least one ``axi_clk`` edge, at which the AXI
domain clears GO, and an AXI reset of three ``axi_clk`` cycles spans six core edges, at
which the core sees GO low. No pipeline or handshake of the block needs more.

Ports in reset
~~~~~~~~~~~~~~

No port accepts a transfer while the logic behind it is in reset. While the internal
reset of a domain is low, every ready and valid output of that domain is low: for the
core ``bs_ready``, ``col_ready``, ``binreq_ready``, ``cmd_valid`` and
``binrsp_valid``, and for the AXI domain ``s_axi_awready``, ``s_axi_wready``,
``s_axi_arready``, ``s_axi_bvalid`` and ``s_axi_rvalid``.

If the pin falls between edges k−1 and k of its clock, these outputs are low from
edge k+1 on. ``binrsp_grant`` falls and ``binrsp_revoke`` rises at edge k+2, and
``irq`` falls at edge k+2 of ``axi_clk``. If the pin rises between edges m−1 and m,
the internal reset ends at edge m+1. The AXI readies are high from then on, so an AXI
access held at the port is taken at edge m+2, the first edge after the reset. The core
readies rise at edge m+2, so a bitstream beat, a collocated word or a RELEASE held at
its port is taken at edge m+3.

Core reset alone
~~~~~~~~~~~~~~~~

* Every flop of the core domain is reset, the performance counters and their
  snapshots included. A slice in progress is dropped without an END command, the
  commands still queued are lost, and nothing is reported for the slice.
* GO is cleared. The AXI domain holds GO clear while the core domain is in reset, and
  a CTRL write that sets GO during that time is refused with SLVERR.
* The AXI port, the parameters, ``IRQ_ENABLE`` and the sticky ``STATUS`` bits are
  kept. A status event of the last core cycle before the reset still reaches
  ``STATUS``, and so does the SLICE_DONE of an END command taken at edge k+1 (Ports in
  reset). The reset itself sets no status bit.
* ``binrsp_revoke`` is high, and the coefficient parser must answer it with a RELEASE.
* After the reset both input sources restart at a slice boundary. The bitstream
  source starts with the first beat of a slice, and the collocated stream realigns by
  the tag rule. Software writes the parameters if needed and sets GO again.

AXI reset alone
~~~~~~~~~~~~~~~

* Every register of the AXI domain is reset, so GO, ``STATUS``, ``IRQ_ENABLE`` and
  the parameter registers read 0, and ``irq`` is low.
* A slice in progress continues with the parameters it latched at its start, and the
  performance counters and their snapshots are kept. No new slice starts until
  software has written the parameters and set GO again.
* Status events of the core while the AXI domain is in reset are lost.
* A transfer in progress on the AXI port is dropped. The AXI master must therefore be
  reset together with ``axi_rst_n``, or have no transfer outstanding.

Integration notes
-----------------

Views
~~~~~

``make views`` writes the block's hand-off views into ``build/flow/avignon_aec/views``.
It takes the final layout of ``make gds``, which it builds first if needed, and that
target leaves the routed DEF, netlist and GDS in ``build/flow/avignon_aec/final``. Only
the views that are out of date are rebuilt.

====================================  =========================================================
File                                  Content
====================================  =========================================================
``avignon_aec.gds``                   layout with the ten SRAMs merged
``avignon_aec.lef``                   abstract with pins, supply straps, obstructions and
                                      antenna data
``avignon_aec_<corner>.lib``          timing view of the routed block
``avignon_aec_<corner>.spef``         parasitics of the routed block
``avignon_aec.v``                     routed netlist without supply pins
``avignon_aec_pg.v``                  routed netlist with ``VDD`` and ``VSS`` on every cell
``avignon_aec_func.sdc``              sign-off constraints, functional mode
``avignon_aec_shift.sdc``             sign-off constraints, scan shift mode
``avignon_aec_capture.sdc``           sign-off constraints, scan capture mode
====================================  =========================================================

The corners are ``slow_1p08V_125C``, ``typ_1p20V_25C`` and ``fast_1p32V_m40C``. The
SPEF files are sign-off's own extraction of the layout, the one that signed the block
off: one extraction, with every capacitance scaled by 1.12 (slow) and 0.88 (fast).
The Liberty arcs are written from them and include the routed clock tree and the
block's 5% derates, but no uncertainty and no driving cell, so give the block's
instance no further derate and time its ports with the chip's own uncertainty. Each
input's setup arcs assume every other input switching at the largest slew of its
table (about 2.5 ns), so inputs that meet other inputs at a gate carry some
pessimism against the block's own timing at small slews: in 2.2 up to 11.2 ps at the
slow corner, 9.6 ps at the typical and 6.1 ps at the fast one, all at the AXI read
address inputs ``s_axi_araddr`` (Implementation, Liberty check). The abstract and the
Liberty files of the release are also committed in ``views/``, and ``make
views-update`` renews them after a change of the layout. How each view is made is
described in Implementation, Hand-off views.

Release 2.6
~~~~~~~~~~~

Release 2.6 is a new layout of the mended RTL, made by the whole flow with the
settings, outline, macro places, pins and grid of 2.2, like 2.5. ``make views`` writes
its views into ``build/flow/avignon_aec/views``, and the abstract and Liberty files are
committed in ``views/``. The comparison with the views of 2.5 (``python3
scripts/compare_views.py``) finds the same 413 pins and the same obstructions, and
other shapes or antenna areas on 380 pins, since every net is routed anew. No timing
arc is added or removed, but most tables change. At the slow corner the clock tree
paths grow by 197 to 359 ps, so the hold arcs grow (median +285 ps) and the setup
arcs shrink (median −285 ps), and the minimum period of ``clk`` grows by 51 ps. The
largest changes are the setup of ``binreq_ctx[0]``, 1.28 ns smaller, and that of
``rst_n``, up to 1.00 ns larger, both at the slow corner. The ports and their budgets
are unchanged, but a top level timed with the views of 2.5 must be timed again with
those of 2.6. The setup arcs of ``rst_n``, ``axi_rst_n`` and ``test_mode`` count
from the clock pin like every arc of the views. The block's own bound on these
inputs, one ``axi_clk`` period without the capture latency, is met with 5.64 ns of
slack at the slow corner (``rst_n`` through the test-mode bypass) and is not carried
by the views, so apply your own bound to the resets at the chip.

Release 2.5
~~~~~~~~~~~

Release 2.5 is a new layout of the repaired RTL, made by the whole flow with the
settings, outline, macro places, pins and grid of 2.2. ``make views`` writes its views
into ``build/flow/avignon_aec/views``, and the abstract and Liberty files are committed
in ``views/``. The comparison with the views of 2.4 (``python3
scripts/compare_views.py``) finds the same 413 pins with the same shapes and the same
obstructions, and other antenna areas on 382 pins, since every net is routed anew. No
timing arc is added or removed, but almost every table changes. At the slow corner the
clock tree paths grow by 239 to 285 ps, so the hold arcs grow (median +289 ps) and the
setup arcs shrink (median −224 ps), and the minimum period of ``clk`` falls by 84 ps.
The largest change is the arc from ``rst_n`` to ``col_ready``, up to 1.65 ns slower at
the slow corner. The ports and their budgets are unchanged, but a top level timed with
the views of 2.4 must be timed again with those of 2.5.

Release 2.4
~~~~~~~~~~~

Release 2.4 is release 2.3 with the abort rule of Command port (Where an aborted
slice ends) and the revision in ``ID``, made in metal alone: fifteen spare gates and
one spare flop are joined on Metal1 to Metal5 and Via1 to Via4 (Spare cells), and
every other mask, the cells, pins, outline, grid and clock tree are those of 2.3.
``make eco24-views`` writes its views into ``build/eco24/views``, and the abstract and
Liberty files are committed in ``views/2.4/``. The abstract has the pins, antenna
data and obstructions of 2.2 and 2.3. The comparison of the Liberty views with those
of 2.3 (``python3 scripts/compare_views.py``, run eco_04) finds no arc added or
removed, and at the first entry of each table:

===================  ==================================================================
View                 Release 2.3 to 2.4
===================  ==================================================================
``slow_1p08V_125C``  minimum period of ``clk`` +193 ps (8.06 to 8.26 ns) and of
                     ``axi_clk`` +21 ps, setup of ``axi_rst_n`` up to +345 ps (4.65
                     to 4.99 ns), of ``s_axi_araddr`` up to +263 ps, of ``test_mode``
                     +63 ps and of ``rst_n`` +29 ps, rising hold of ``s_axi_araddr``
                     up to +91 ps (0.63 to 0.72 ns, the falling hold stays 0.75 ns),
                     every other arc within 16 ps
``typ_1p20V_25C``    minimum period of ``clk`` +21 ps, setup of ``s_axi_araddr`` up to
                     +171 ps and of ``axi_rst_n`` up to +135 ps, rising hold of
                     ``s_axi_araddr`` up to +92 ps, every other arc within 17 ps
``fast_1p32V_m40C``  rising hold of ``s_axi_araddr`` up to +75 ps (0.28 to 0.36 ns,
                     the falling hold stays 0.33 ns), setup of ``axi_rst_n`` up to
                     +70 ps and of ``s_axi_araddr`` up to +64 ps, every other arc
                     within 7 ps
===================  ==================================================================

The core clock's minimum period grows because the predictor's abort now passes the
spare gates of groups 36 and 37. The AXI read address reaches bit 1 of the read data
through ``spare_27_nand2`` and ``spare_27_oai21`` on a path shorter than the old one,
which passed a hold buffer, so its rising hold grows; the largest hold of each
address input is still its falling one at the slow corner and within 30 ps of 2.3's
at the fast corner. The ports and their budgets are unchanged, so a top level timed
with the views of 2.3 needs only the new files.

Release 2.3
~~~~~~~~~~~

Release 2.3 is release 2.2 with the ABORT rule of Slice control, made in metal alone:
three spare gates are joined on Metal1 to Metal5 and Via1 to Via4 (Spare cells), and
every other mask, the cells, pins, outline, grid and clock tree are those of 2.2.
``make eco-views`` writes its views into ``build/eco/views``, and the abstract and
Liberty files are committed in ``views/2.3/``. The abstract equals that of 2.2 byte
for byte. The comparison of the Liberty views with those of 2.2 (``python3
scripts/compare_views.py``) finds no arc added or removed, and at the first entry of
each table:

===================  ==================================================================
View                 Release 2.2 to 2.3
===================  ==================================================================
``slow_1p08V_125C``  setup of ``rst_n`` against ``axi_clk`` +1,080 ps (2.40 to 3.48 ns),
                     minimum period of ``axi_clk`` +1,028 ps (6.10 to 7.13 ns); every
                     other arc within 2.5 ps
``typ_1p20V_25C``    the same two arcs +610 and +575 ps
``fast_1p32V_m40C``  the same two arcs +352 and +348 ps
===================  ==================================================================

Both arcs grow because the GO flop's next state now passes the multiplexer of spare
group 28, about 320 um away. The minimum period stays far below the 17.39 ns of
``axi_clk``. The ports, their budgets and every other arc are unchanged, so a top level
timed with the views of 2.2 needs no change beyond the new files.

Release 2.2
~~~~~~~~~~~

Release 2.2 is release 2.1 with its timing and parasitic views written from
sign-off's extraction. The layout is that of 2.1, unchanged: the same GDS and DEF,
the same abstract, pins, outline, grid, spare groups and figures of the block's own
sign-off. The views of 2.1 came from the flow's own extraction, which reads the
wires' resistance two to three times lower than sign-off's, so they reached the
registers' clock pins earlier than the block's sign-off does and were optimistic for
hold at the chip. The comparison of the views of 2.1 (commit f3c8daa) with those in
``views/`` (``python3 scripts/compare_views.py``) gives, at the first entry of each
table (least slews and load; run views_01):

===================  ==================================================================
View                 Release 2.1 to 2.2
===================  ==================================================================
abstract             unchanged
``slow_1p08V_125C``  inputs: hold +54.2 ps at the median (-8.3 to +78.8 ps), setup
                     -53.1 ps (-112.7 to +52.3 ps); clock-to-output +24.9 ps (-23.1 to
                     +62.4 ps), early +22.5 ps; insertion delay of ``clk`` +58.9 ps
``typ_1p20V_25C``    inputs: hold +53.5 ps (+2.1 to +71.1 ps), setup -49.7 ps (-78.4 to
                     +82.5 ps); clock-to-output +33.1 ps (+15.4 to +76.3 ps), early
                     +29.7 ps; insertion delay of ``clk`` +62.0 ps
``fast_1p32V_m40C``  inputs: hold +52.4 ps (+4.8 to +66.3 ps), setup -47.0 ps (-60.9 to
                     +95.8 ps); clock-to-output +37.0 ps (+20.6 to +74.3 ps), early
                     +33.4 ps; insertion delay of ``clk`` +61.9 ps
===================  ==================================================================

The arcs move as a later clock at the registers moves them: the inputs need more hold
and less setup, and the outputs switch later. Time the top level again with the views
of 2.2, above all for hold at the block's inputs, which the views of 2.1 understated
by up to 79 ps. The block's own sign-off, its layout and its figures are those of
2.1. The views of 2.1 stay in ``views/`` of commit f3c8daa.

Release 2.1
~~~~~~~~~~~

Release 2.1 is a drop-in replacement for 2.0 with the clock tree built again. The RTL
(frozen at b2c5e0e), the function, ports, pins, pin order, outline, macro places and
power grid are those of 2.0. The flow now estimates wires as sign-off extracts them,
and the tree keeps its clock wires shorter, so that the core clock meets its skew
targets at sign-off (run clock_01). The comparison of the views of 2.0 (commit
775ad54) with those in ``views/`` (``python3 scripts/compare_views.py``) gives:

===================  =========================================================================
View                 Release 2.0 to 2.1
===================  =========================================================================
abstract             413 pins, none added or removed, every pin and strap shape the same;
                     378 pins with other antenna areas, since the wires behind them changed;
                     obstructions unchanged
``slow_1p08V_125C``  2,416 tables, 410 with other index points, 2,006 with other values;
                     largest change 1,213 ps, the clock-to-output fall of ``bs_ready``
``typ_1p20V_25C``    2,416 tables, 350 with other index points, 2,066 with other values;
                     largest change 802 ps, the same arc
``fast_1p32V_m40C``  2,416 tables, 300 with other index points, 2,116 with other values;
                     largest change 684 ps, the clock-to-output fall of ``binrsp_valid``
===================  =========================================================================

Most arcs change because the clock reaches the registers later: the mean insertion
delay of ``core_clk`` rose from 2.094 to 2.367 ns at the slow corner and from 0.910 to
0.987 ns at the fast corner, and that of ``axi_clk`` from 1.999 to 2.291 ns and from
0.844 to 0.955 ns (own clock check, sign-off's extraction). The arcs through the
clock tree move with it; the largest changes above are in tables whose index points
changed too, which the comparison reads at one index point. The arcs were not
checked one by one against the insertion delays. Time the top level again with the
views of 2.1. For the chip, 2.1 also changes:

* the clock skew at the registers: ``core_clk`` 0.214 ns at the slow corner and 0.097 ns
  at the fast one, against 0.311 and 0.124 ns in 2.0;
* the workload power at the typical corner: 25.1 mW, against 24.8 mW (Power below);
* the antenna areas of 378 pins (check the antenna budget of the nets to the block).

The spare groups keep their count, cells and places (Spare cells below). The views
of 2.0 stay in ``views/`` of commit 775ad54.

Release 2.0
~~~~~~~~~~~

Release 2.0 is a drop-in replacement for 1.1. It keeps the level ``avignon_aec``, its
ports, their functions and the command format, the outline, the macro places and the
supply straps. The comparison of the views of 1.1 (rebuilt by ``make release-build
RELEASE=1.1``, run rebuild_01) with those in ``views/`` (``python3
scripts/compare_views.py --old build/release/1.1/build/eco/views --new views``) gives:

===================  =========================================================================
View                 Release 1.1 to 2.0
===================  =========================================================================
abstract             413 pins, none added or removed, every pin and strap shape the same;
                     383 pins with other antenna areas, since the wires behind them changed;
                     obstructions unchanged
``slow_1p08V_125C``  2,416 tables, 641 with other index points, 1,775 with other values;
                     largest change 1,824 ps, the setup of ``rst_n`` against ``axi_clk``
``typ_1p20V_25C``    2,416 tables, 598 with other index points, 1,818 with other values;
                     largest change 1,134 ps, the same arc
``fast_1p32V_m40C``  2,416 tables, 493 with other index points, 1,923 with other values;
                     largest change 739 ps, the same arc
===================  =========================================================================

The reset arcs change most, because the resets now reach about 6,000 more flops
through clock-gated groups, and the block's own reset tree was built again. Time the
top level again with the views of 2.0, and check the antenna budget of the nets that
reach the block's pins with the new antenna areas. For the chip, 2.0 also changes:

* the clock gating: 141 gates serve 92% of the flops (29% in 1.1);
* the workload power at the typical corner: 24.7 mW, against 58.8 mW (Power below);
* the SRAMs in test: every macro is held idle while ``scan_en`` is high, so a scan
  load keeps their contents (SRAM test below);
* a third timed mode, scan capture, with its constraints ``avignon_aec_capture.sdc``
  (Scan test below);
* 68 spare groups for a metal-only ECO (Spare cells below).

Release 1.1 is the layout of release 1.0 with functional ECO 1. Its abstract and
Liberty files stay in ``views/eco1/`` of commit 1cae620, and those of 1.0 in
``views/`` of commit 574ce48. For the chip, 1.1 changed only timing against 1.0: the
largest arc change was 287 ps, the setup of ``axi_rst_n`` against ``clk``.

Pins
~~~~

The die is 2,610.80 x 1,631.75 um, and every coordinate below is in um from its lower
left corner. The west edge takes the bitstream and collocated ports, the east edge the
command and bin ports, and the south edge AXI, ``irq``, clocks, resets and scan. No pin
lies on the north edge. Every signal pin is one rectangle that touches its edge, on
Metal3 at the west and east edges and on Metal2 at the south edge. A bus starts with
bit 0 at its first centre and runs up the west and east edges and eastwards along the
south edge.

The table was generated by ``scripts/pin_table.py`` from the committed abstract of the
release layout (run route_06). The routed DEF places all 411 signal pins at the same
centres.

======================  =====  ======  ===================  ==================  =====  ==============
Ports                   Edge   Layer   First centre (x, y)  Last centre (x, y)  Pitch  Shape (x by y)
======================  =====  ======  ===================  ==================  =====  ==============
``col_data[63:0]``      west   Metal3  0.36, 671.16         0.36, 724.08        0.84   0.72 x 0.20
``col_last``            west   Metal3  0.36, 724.92         0.36, 724.92        -      0.72 x 0.20
``col_ready``           west   Metal3  0.36, 725.76         0.36, 725.76        -      0.72 x 0.20
``col_tag[9:0]``        west   Metal3  0.36, 726.60         0.36, 734.16        0.84   0.72 x 0.20
``col_valid``           west   Metal3  0.36, 735.00         0.36, 735.00        -      0.72 x 0.20
``bs_data[63:0]``       west   Metal3  0.36, 1286.88        0.36, 1339.80       0.84   0.72 x 0.20
``bs_keep[7:0]``        west   Metal3  0.36, 1340.64        0.36, 1346.52       0.84   0.72 x 0.20
``bs_last``             west   Metal3  0.36, 1347.36        0.36, 1347.36       -      0.72 x 0.20
``bs_ready``            west   Metal3  0.36, 1348.20        0.36, 1348.20       -      0.72 x 0.20
``bs_valid``            west   Metal3  0.36, 1349.04        0.36, 1349.04       -      0.72 x 0.20
``cmd_data[63:0]``      east   Metal3  2610.44, 761.88      2610.44, 814.80     0.84   0.72 x 0.20
``cmd_ready``           east   Metal3  2610.44, 815.64      2610.44, 815.64     -      0.72 x 0.20
``cmd_valid``           east   Metal3  2610.44, 816.48      2610.44, 816.48     -      0.72 x 0.20
``binreq_arg[7:0]``     east   Metal3  2610.44, 1267.56     2610.44, 1273.44    0.84   0.72 x 0.20
``binreq_ctx[7:0]``     east   Metal3  2610.44, 1274.28     2610.44, 1280.16    0.84   0.72 x 0.20
``binreq_op[2:0]``      east   Metal3  2610.44, 1281.00     2610.44, 1282.68    0.84   0.72 x 0.20
``binreq_ready``        east   Metal3  2610.44, 1283.52     2610.44, 1283.52    -      0.72 x 0.20
``binreq_valid``        east   Metal3  2610.44, 1284.36     2610.44, 1284.36    -      0.72 x 0.20
``binrsp_cu[31:0]``     east   Metal3  2610.44, 1285.20     2610.44, 1311.24    0.84   0.72 x 0.20
``binrsp_grant``        east   Metal3  2610.44, 1312.08     2610.44, 1312.08    -      0.72 x 0.20
``binrsp_revoke``       east   Metal3  2610.44, 1312.92     2610.44, 1312.92    -      0.72 x 0.20
``binrsp_valid``        east   Metal3  2610.44, 1313.76     2610.44, 1313.76    -      0.72 x 0.20
``binrsp_value[7:0]``   east   Metal3  2610.44, 1314.60     2610.44, 1320.48    0.84   0.72 x 0.20
``axi_clk``             south  Metal2  1437.12, 0.36        1437.12, 0.36       -      0.20 x 0.72
``axi_rst_n``           south  Metal2  1438.08, 0.36        1438.08, 0.36       -      0.20 x 0.72
``clk``                 south  Metal2  1439.04, 0.36        1439.04, 0.36       -      0.20 x 0.72
``irq``                 south  Metal2  1440.00, 0.36        1440.00, 0.36       -      0.20 x 0.72
``rst_n``               south  Metal2  1440.96, 0.36        1440.96, 0.36       -      0.20 x 0.72
``s_axi_araddr[11:0]``  south  Metal2  1441.92, 0.36        1452.48, 0.36       0.96   0.20 x 0.72
``s_axi_arready``       south  Metal2  1453.44, 0.36        1453.44, 0.36       -      0.20 x 0.72
``s_axi_arvalid``       south  Metal2  1454.40, 0.36        1454.40, 0.36       -      0.20 x 0.72
``s_axi_awaddr[11:0]``  south  Metal2  1455.36, 0.36        1465.92, 0.36       0.96   0.20 x 0.72
``s_axi_awready``       south  Metal2  1466.88, 0.36        1466.88, 0.36       -      0.20 x 0.72
``s_axi_awvalid``       south  Metal2  1467.84, 0.36        1467.84, 0.36       -      0.20 x 0.72
``s_axi_bready``        south  Metal2  1468.80, 0.36        1468.80, 0.36       -      0.20 x 0.72
``s_axi_bresp[1:0]``    south  Metal2  1469.76, 0.36        1470.72, 0.36       0.96   0.20 x 0.72
``s_axi_bvalid``        south  Metal2  1471.68, 0.36        1471.68, 0.36       -      0.20 x 0.72
``s_axi_rdata[31:0]``   south  Metal2  1472.64, 0.36        1502.40, 0.36       0.96   0.20 x 0.72
``s_axi_rready``        south  Metal2  1503.36, 0.36        1503.36, 0.36       -      0.20 x 0.72
``s_axi_rresp[1:0]``    south  Metal2  1504.32, 0.36        1505.28, 0.36       0.96   0.20 x 0.72
``s_axi_rvalid``        south  Metal2  1506.24, 0.36        1506.24, 0.36       -      0.20 x 0.72
``s_axi_wdata[31:0]``   south  Metal2  1507.20, 0.36        1536.96, 0.36       0.96   0.20 x 0.72
``s_axi_wready``        south  Metal2  1537.92, 0.36        1537.92, 0.36       -      0.20 x 0.72
``s_axi_wstrb[3:0]``    south  Metal2  1538.88, 0.36        1541.76, 0.36       0.96   0.20 x 0.72
``s_axi_wvalid``        south  Metal2  1542.72, 0.36        1542.72, 0.36       -      0.20 x 0.72
``scan_en``             south  Metal2  1543.68, 0.36        1543.68, 0.36       -      0.20 x 0.72
``scan_in[7:0]``        south  Metal2  1544.64, 0.36        1551.36, 0.36       0.96   0.20 x 0.72
``scan_out[7:0]``       south  Metal2  1552.32, 0.36        1559.04, 0.36       0.96   0.20 x 0.72
``test_mode``           south  Metal2  1560.00, 0.36        1560.00, 0.36       -      0.20 x 0.72
======================  =====  ======  ===================  ==================  =====  ==============

The abstract obstructs Metal1 to Metal5 over the whole die. TopMetal1 holds only the
supply straps and TopMetal2 holds nothing, so the chip can route across the block on
both.

Supply straps and IR drop
~~~~~~~~~~~~~~~~~~~~~~~~~

The supply pins are vertical TopMetal1 straps, which you join from TopMetal2. From the
same abstract (run route_06, ``scripts/pin_table.py``):

=======  ===========  =======  =========  ===============  ==================  ================
Net      Full straps  Width    Pitch      First strap (x)  Last strap (x)      Height (y)
=======  ===========  =======  =========  ===============  ==================  ================
``VDD``  26           3.00 um  100.32 um  79.26 to 82.26   2587.26 to 2590.26  11.12 to 1621.84
``VSS``  26           3.00 um  100.32 um  29.10 to 32.10   2537.10 to 2540.10  10.71 to 1622.25
=======  ===========  =======  =========  ===============  ==================  ================

Some ``VSS`` straps reach 0.41 um further at one end or both. Each net also has one
short strap in a gap between macros, which the abstract lists with the same pin:
``VDD`` at x 711.32 to 714.32, y 1473.57 to 1621.84, and ``VSS`` at x 1155.92 to
1158.92, y 902.79 to 918.76. Both are joined to the Metal1 rails by via stacks, like
the full-height straps, so you need only join the full-height straps.

The block's limit is a static drop of 2% on each rail, counted with every point of
every TopMetal1 strap held at the supply. The chip's own drop to the straps and along
them comes on top. The figures below are given in Implementation, Power grid. The
sign-off figure is for the workload at the typical corner, and the others come from
the rail, stack and strap model (``scripts/grid/rails.py``) of the routed layout of
2.1 at the fast corner, where 2% is 26.4 mV.

================================================  ================  ==============
Drop                                              Workload          Peak estimate
================================================  ================  ==============
block's own, sign-off, run release_04             1.12 mV (0.093%)
block's own, model, rails and stacks              1.10 mV           4.00 mV
along a strap joined at the north and south ends  2.5 mV            29.8 mV
along a strap also joined at mid-height           1.1 mV            8.5 mV
================================================  ================  ==============

At the peak estimate the worst Metal1 rail carries 353 uA (limit 440 uA) and the worst
via stack 217 uA (limit 2.8 mA). Release 1.0's layout (run route_04) gave 1.09 and
3.22 mV for the rails and stacks, 5.0 and 26.6 mV along a strap joined at its ends,
and 1.5 and 6.8 mV with a joint at mid-height.

A strap that the chip joins only near its ends drops more than the whole 2% along
its own length at the peak estimate (29.8 mV against 26.4 mV). You must therefore join every strap from TopMetal2 at
least once between the north and south edges, as any TopMetal2 grid across the block
does. Dynamic drop was not checked.

Fill and antennas
~~~~~~~~~~~~~~~~~

The block has no fill on TopMetal1 or TopMetal2, so fill both layers at the chip, over
the block too. Every input that reaches a gate has an antenna diode beside its first
cell, which covers a chip net of 2 mm at minimum width. The abstract gives the gate
area of every input and the diffusion area of every output and diode, so the chip's
antenna repair can count the block's side of each net.

Clocks
~~~~~~

``axi_clk`` must be ``clk`` divided by two, with rising edges aligned, and every path
between the two clocks is timed as a synchronous path of one ``clk`` period. Keep the
arrival skew between the rising edges at the ``clk`` and ``axi_clk`` pins within
200 ps in either direction, at the slow, typical and fast corners. The block's
constraints add this skew to the uncertainty between the two clocks (0.46 ns for setup
and 0.25 ns for hold, against 0.26 ns and 0.05 ns within one clock), and the block
balances its own two trees within 150 ps. Both clocks must run whenever either reset is
asserted.

Resets and test mode
~~~~~~~~~~~~~~~~~~~~

``rst_n`` and ``axi_rst_n`` are asynchronous inputs and may change at any time. Each
reaches only the first stage of its synchronizer outside test mode. ``test_mode`` is a
static input, so change it only while both domains are in reset. With ``test_mode``
high the synchronizers are bypassed and the tester controls the resets from the pins.
The block bounds every path from a reset pin to one ``axi_clk`` period (17.39 ns) and
sets no hold requirement on it.

Port timing
~~~~~~~~~~~

Every budget counts from the mean clock arrival at the block's registers, and applies
to the interface's data and handshake signals in both directions. Every input is
assumed driven by ``sg13g2_buf_4`` and every output loaded with 20 fF.

========================================  ===========  =========================
Ports                                     Clock        Budget in and out
========================================  ===========  =========================
``bs_*``                                  ``clk``      3.5 ns
``col_*``                                 ``clk``      4.3 ns
``cmd_*``                                 ``clk``      3.9 ns
``binreq_*``, ``binrsp_*``                ``clk``      3.5 ns
``s_axi_*``, ``irq``                      ``axi_clk``  8.7 ns
``scan_in[6:0]``, ``scan_out[6:0]``       ``clk``      a quarter of the period
``scan_in[7]``, ``scan_out[7]``           ``axi_clk``  a quarter of the period
========================================  ===========  =========================

In shift mode every port is timed against the 40 ns shift clock with the same budgets,
so the scan ports have 10 ns.

Scan test
~~~~~~~~~

The block has eight scan chains, stitched by location after the first placement
(Implementation, Scan and clock gating). Chains 0 to 6 hold the ``clk`` domain and
chain 7 the ``axi_clk`` domain, so no chain crosses a clock domain and none needs a
lockup latch. The lengths below are those of the flow's chain report of the 2.0
layout (run route_09), and equal those that release 1.0 counted in its routed netlist
(run route_06).

=======  ===========  =====================
Chain    Clock        Flops
=======  ===========  =====================
0        ``clk``      1,314
1 to 6   ``clk``      1,315 each
7        ``axi_clk``  175
=======  ===========  =====================

The chains hold all 9,379 flops of the logic. The 68 spare flops are in no chain. The order of the flops is that of the
routed netlist, in which the scan input (``SCD``) of every flop is driven by its
predecessor through buffers, delay cells or pairs of inverters, so no link inverts. The
RTL reads no ``scan_in`` and ties ``scan_out`` low, so scan runs only on the stitched
netlist.

To run a pattern:

#. With both clocks running, assert ``rst_n`` and ``axi_rst_n``, set ``test_mode``
   high and release both resets. Keep ``test_mode`` high for the whole test, and hold
   both resets high, since they now reach the registers directly.
#. Set ``scan_en`` high. It selects the scan input of every flop and opens every clock
   gate.
#. Shift 1,315 cycles, with one clock of at most 25 MHz on both ``clk`` and
   ``axi_clk``. ``scan_in[k]`` is taken by the first flop of chain k at each rising
   edge, and ``scan_out[k]`` shows the last flop of chain k. The first bit of chain 0
   and the first 1,140 bits of chain 7 leave their chains again before the load ends,
   so make them don't-care bits.
#. Set ``scan_en`` low, apply the pattern's inputs and give one capture pulse on both
   clocks. The clock gates then follow their functional enables.
#. Set ``scan_en`` high and shift the response out while the next pattern shifts in.
#. To leave test mode, assert both resets, set ``test_mode`` low and release the
   resets.

Sign-off times three modes: the functional mode, the shift mode and the capture mode
(``test_mode`` high, ``scan_en`` low, both clock pins at the 40 ns scan clock), each
for setup and hold at the slow and fast corners (``constraints/capture.sdc``). The
shift itself does not depend on the skew between the clock pins, because no chain
crosses a domain, and in capture both pins carry one clock, so keep them within the
200 ps of the functional mode. Sign-off holds ``scan_en`` constant in each mode, and
only the flow times it, with a quarter of the core period after the clock edge.
Change it midway between two clock pulses.

SRAM test
~~~~~~~~~

The ten SRAM macros have BIST ports, but their wrappers tie every BIST input inactive,
the bit masks to all ones and ``A_DLY`` and ``B_DLY`` to 1, the kit's recommended
delay setting. None of these pins reaches a port, so the chip has no BIST access to the
macros and cannot adjust their internal timing. The macros are in no scan chain, and
scan does not control their read data.

The macros can therefore be tested only functionally, through the block's ports, by
decoding slices whose commands are known and comparing the commands, as the
testbench does with the cases of the reference model. Such a test shows that the arrays
hold what the decode needs, not that every bit cell works. No figure exists for the
share of addresses and bits that a case reaches. Macro contents are not reset.

While ``scan_en`` is high, every SRAM wrapper holds its chip enable and write enable
inactive, so a scan load and unload neither reads nor writes a macro and its contents
stay as they were. The scan shift check fills all ten macros with random words,
shifts every chain through a full load and unload and finds no word changed. In the
capture cycle ``scan_en`` is low, and the macros follow the flops' enables as in
functional operation, so a capture pulse can read or write a macro. Release 1.1 and
earlier clocked the macros while shifting, with enables from the flops being shifted.

Spare cells
~~~~~~~~~~~

The block carries 68 spare groups for a metal-only ECO, on a grid of 11 by 7 points
over the core, each in one row of free sites off the macros and their halos. A group
holds 13 fixed cells in one row, from left to right: ``sg13g2_tiehi``, three
``sg13g2_tielo``, two ``sg13g2_inv_1``, ``sg13g2_nand2_1``, ``sg13g2_nor2_1``,
``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``, ``sg13g2_mux2_1``, ``sg13g2_buf_1`` and a
``sg13g2_dfrbpq_1``. Every gate input is tied low through the three low ties (at most
six inputs a tie), and every output is open. The gates and ties are dont_touch, so
repair never used them. The flop has D low, RESET_B on the high tie and CLK on a leaf
of the ungated ``clk`` tree, and it is in no scan chain. Its Q is open, and it loads 0
at every edge. The instances are named ``spare_NN_KIND`` (for example
``spare_07_mux2``, ``spare_07_flop``).

To use a spare, disconnect its input from the tie, connect it and its output on
Metal2 to Metal5, and route the new nets. A flop that you use stays on its leaf of the
clock tree, which sign-off balanced with the other flops.

The table gives the lower-left corner of each group's first cell, and whether its
row is flipped (``MX``). It was written by ``scripts/spare_table.py`` from the routed
DEF of run route_08 (2.0), and the same script on the routed DEFs of 2.1 (commit
f3c8daa) and 2.5 writes the same table. The layout check finds every spare cell of the
routed DEF where the first placement put it.

=====  =======  =======  ===  =====  =======  =======  ===  =====  =======  =======  ===  =====  =======  =======  ===
Group  x (um)   y (um)   Row  Group  x (um)   y (um)   Row  Group  x (um)   y (um)   Row  Group  x (um)   y (um)   Row
=====  =======  =======  ===  =====  =======  =======  ===  =====  =======  =======  ===  =====  =======  =======  ===
00     858.24   124.74   R0   01     1050.24  124.74   R0   02     1285.92  124.74   R0   03     1521.60  124.74   R0
04     1756.80  124.74   R0   05     1992.48  166.32   MX   06     2228.16  166.32   MX   07     2463.36  166.32   MX
08     108.48   355.32   MX   09     343.68   355.32   MX   10     579.36   355.32   MX   11     815.04   355.32   MX
12     1050.24  355.32   MX   13     1285.92  355.32   MX   14     1521.60  355.32   MX   15     1756.80  355.32   MX
16     1992.48  355.32   MX   17     2228.16  355.32   MX   18     2463.36  355.32   MX   19     108.48   585.90   R0
20     343.68   585.90   R0   21     579.36   585.90   R0   22     815.04   585.90   R0   23     1050.24  585.90   R0
24     1285.92  585.90   R0   25     1521.60  585.90   R0   26     1756.80  585.90   R0   27     1992.48  585.90   R0
28     2228.16  585.90   R0   29     2463.36  585.90   R0   30     108.48   816.48   MX   31     343.68   816.48   MX
32     579.36   816.48   MX   33     815.04   816.48   MX   34     1050.24  816.48   MX   35     1285.92  816.48   MX
36     1521.60  816.48   MX   37     1756.80  816.48   MX   38     1992.48  816.48   MX   39     2228.16  816.48   MX
40     2463.36  816.48   MX   41     108.48   1047.06  R0   42     343.68   1047.06  R0   43     579.36   1047.06  R0
44     1521.60  1107.54  R0   45     1756.80  1047.06  R0   46     1992.48  1054.62  R0   47     2228.16  1054.62  R0
48     2463.36  1054.62  R0   49     108.48   1277.64  MX   50     343.68   1277.64  MX   51     579.36   1277.64  MX
52     815.04   1277.64  MX   53     1050.24  1277.64  MX   54     1285.92  1277.64  MX   55     1521.60  1277.64  MX
56     1756.80  1277.64  MX   57     1992.48  1277.64  MX   58     2228.16  1277.64  MX   59     2463.36  1277.64  MX
60     815.04   1462.86  R0   61     1050.24  1462.86  R0   62     1285.92  1462.86  R0   63     1521.60  1508.22  R0
64     1756.80  1508.22  R0   65     1992.48  1508.22  R0   66     2228.16  1481.76  MX   67     2463.36  1481.76  MX
=====  =======  =======  ===  =====  =======  =======  ===  =====  =======  =======  ===  =====  =======  =======  ===

Every spare cell of release 2.5 is free. The gates that releases 2.3 and 2.4 joined in
metal are part of the RTL of 2.5, and their spare cells and functions are listed in
this section at commit 340fbcd.

Power
~~~~~

The workload power comes from the sign-off command's power check, which takes the
activity of the testbench's ``workload`` run simulated on the final netlist at the
115 MHz core clock. The estimates are given in Implementation, Power grid.

======================================  ========  ========  =============================================
Case                                    Power     Current   Source
======================================  ========  ========  =============================================
workload, typical corner (1.2 V)        25.1 mW   20.9 mA   sign-off, release 2.1, run release_04
workload, typical corner, release 2.0   24.8 mW   20.7 mA   sign-off, run route_09
workload, typical corner, release 1.1   58.8 mW   49.0 mA   sign-off, run eco_02
workload, fast corner (1.32 V)          31.1 mW   23.6 mA   estimate, same activity, run grid_01
peak estimate, fast corner              478 mW    362 mA    estimate, every net toggling every cycle and
                                                            every SRAM port accessed, run grid_01
======================================  ========  ========  =============================================

The fast-corner figures come from ``scripts/grid/power.tcl`` on the routed layout of
2.1 (commit f3c8daa) with sign-off's fast extraction and the workload activity of run
release_04; the peak takes every net toggling once a core cycle (390.9 mW in the
cells) and every SRAM port accessed every cycle at the Liberty's energy per access
(87.2 mW). Release 1.0's layout gave 71.3 mW at the workload and 474 mW at the peak
(run route_04).

Simulation models
~~~~~~~~~~~~~~~~~

RTL simulations read the PDK's Verilog views where they lie, in
``$PDK_ROOT/ihp-sg13g2/libs.ref``. The SRAM models need their macro files and the
behavioural core files, and the clock gate needs the standard-cell models with their
primitives:

* ``sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v`` and the files of the
  other three macros
* ``sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v``
* ``sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v``
* ``sg13g2_stdcell/verilog/sg13g2_udp.v``
* ``sg13g2_stdcell/verilog/sg13g2_stdcell.v``

Add ``--timescale 1ns/1ps`` in Verilator, because the PDK files set a time scale and
the RTL does not. Without ``FUNCTIONAL`` defined, the macro models route every input
through the delayed signals of their ``$setuphold`` checks. Verilator 5.046 builds
these as plain copies and ignores the path delays, so the models work with and without
``FUNCTIONAL``. For lint, define ``FUNCTIONAL`` and switch off the warnings of the PDK
files with a configuration file (``lint_off -file``), because without it the macro
models declare wires that are never used.

An event-driven four-state simulator with specify blocks active reports a ``$hold``
violation at almost every macro access, because the RTL drives the macro pins at the
clock edge and the models carry a 1.0 ns hold limit. The notifier of the models is not
connected to the array, so the data stays correct, but run RTL simulations with
specify blocks off or with ``FUNCTIONAL`` defined. The read data then appears 1.0 ns
after the clock edge (path delay) or at the edge (``FUNCTIONAL``), which is the same
at the next edge.

Make ``clk`` and ``axi_clk`` in one process of the testbench. With two processes a
task resumed by ``clk`` can catch the ``axi_clk`` edge of the same time step after the
slave has sampled it. Drive stimulus from a task 1 ns after the clock edge, because
Verilator can commit a nonblocking update of a resumed task before the design's flops
sample that edge.
