Implementation
==============

Avignon-AEC is implemented flat, as one level, on OpenROAD-flow-scripts with the
project's own settings (``flow/config.mk``) and hook scripts in ``flow/``.
Synthesis runs ahead of the flow, and the flow takes its netlist as given. The tools
that run each step, and their versions, are listed in ``tools/``.

Flow
----

You build the block with ``make`` from the top of the repository. Each target
builds what it needs of the targets before it.

================  ==================================================================
Target            What it builds
================  ==================================================================
``synth``         netlist from the RTL, reports of cells and flip-flops by unit
``floorplan``     outline, macros, halos, pins, scan flops and the power grid
``place``         global placement and the stitched scan chains, as DEF and netlist
``timing``        timing at the first placement, slow and fast corners
``prove``         equivalence of the placed netlist with the RTL, scan held off
``cts``           resizing, detailed placement, clock trees, timing repair
``route``         global and detailed routing
``gds``           fill, final reports and the merged GDS
``views``         GDS, LEF, Liberty and SPEF by corner, netlists and SDC by mode
``views-update``  the built LEF and Liberty files copied into ``views/``
``picture``       a picture of the placed layout, drawn from its DEF
``test``          what CI runs, see below
``signoff``       the whole flow to the views, every sign-off check, then the own checks
================  ==================================================================

Every stage saves its database under ``build/flow/avignon_aec/orfs/results``. A
stage is built again only when the content of one of its inputs changes (the
database of the stage before, its scripts and settings, the libraries): the
Makefile keeps a SHA-256 record of the inputs of each stage, and rewrites it only
when a hash differs. A newer date alone rebuilds nothing. Every run uses four
threads, because results repeat exactly only at a fixed thread count.

The flow stops with an error on any of these:

* an endpoint that no constraint times, after synthesis and again after the scan
  chains are stitched;
* a name in the constraints that matches nothing, in every stage that reads them;
* a macro that the floorplan cannot place by its role, that leaves the core,
  lies off the manufacturing grid, is turned other than R0 or MX, or overlaps
  another;
* a supply pin without a net, or a supply net that does not reach the macros
  (after the grid) or every cell (after detailed placement);
* a flop that cannot be swapped for its scan twin, or a clock domain other than
  ``clk`` and ``axi_clk``;
* any reference to the withdrawn single-port 512x64 SRAM in the RTL, the
  constraints, the flow settings or a netlist.

Memory list
~~~~~~~~~~~

The memory release withdraws ``RM_IHPSG13_1P_512x64_c2_bm_bist``. Before
synthesis, ``scripts/memory_list.py`` writes a run-time copy of the kit's memory
list (``libs.tech/openroad/export.yml`` of the PDK) to
``build/flow/avignon_aec/memory/export.yml`` without the seven entries of that
shape. It then reads the copy back and fails unless it equals the kit's list with
exactly those entries removed. The same script searches ``rtl/``,
``constraints/``, ``flow/``, ``design.json`` and the netlists of the build for
``512x64`` in any case, and fails on the first reference.

Note that the kit's list names none of the four shapes that the block uses. The
flow reads their LEF, Liberty and GDS views where the PDK keeps them
(``libs.ref/sg13g2_sram``), and copies nothing into the repository.

Continuous integration
~~~~~~~~~~~~~~~~~~~~~~

``make test`` is what CI runs (``.ci/run``). It runs every step even after one
fails, and ends with a line ``N passed, N failed``. The flow part builds only up to
global placement, which takes a few minutes.

=====================  ==========================================================
Step                   What it checks
=====================  ==========================================================
``test-rtl``           sign-off's lock, design, bench, coverage and mutants checks
                       on ``rtl/`` with the project's testbench (the locked
                       testbench with ``tb/avignon_aec_tb.patch``)
``test-place``         synthesis and the flow through global placement
``test-prove``         the placed netlist equals the RTL, with ``scan_en`` held low
``test-early``         sign-off's early run on the placed DEF: constraints in both
                       modes
``test-layout``        utilization, keep-outs, pin edges, macro orientations,
                       chains and routing layers of the placed DEF against the
                       flow settings (``scripts/check_layout.py``)
``test-layout-fails``  the layout check fails on a copy with a turned SRAM, a pin
                       on the north edge and a cut chain
``test-memory-fails``  the memory check fails on a reference to the withdrawn shape
``test-resets``        no flip-flop of the placed netlist uses its asynchronous
                       clear or set
``test-resets-fails``  that check fails on a flip-flop with an asynchronous clear
=====================  ==========================================================

Own checks
~~~~~~~~~~

``make signoff`` runs ``make own-checks`` after the sign-off command. These checks
cover what the sign-off command does not check on the final layout. Each one stops
with an error when its tool, an input file or an expected line of a report is
missing, so a check that cannot run never passes. ``make own-fails`` runs every
check on a bad input and passes only when each of them fails there.

===================  ======================================  ================================
Target               What it checks                          Bad input (``own-fails``)
===================  ======================================  ================================
``own-scan``         every chain of the final netlist        the last flop of chain 3 takes
                     shifts a pattern from ``scan_in`` to    its data input as scan input, and
                     ``scan_out`` in exactly its length,     one SRAM's enables tied high
                     and every SRAM keeps its contents       (``own-scan-fails``)
``own-clocks``       insertion delay and skew of             100 kOhm in series at the root
                     ``core_clk`` and ``axi_clk``, and the   of ``axi_clk`` in a copy of the
                     balance of the two trees, slow and      slow SPEF (``own-clocks-fails``)
                     fast corners
``own-no-x``         no control output is unknown after      ``+fault=top_no_x``, which never
                     reset, in a four-state simulation       asserts ``rst_n``
                     of the RTL                              (``own-no-x-fails``)
``own-cases``        the three directed cases of the         the dead-neighbour rule of
                     dead-neighbour rule, ``corner_dead``    release 1.0 in a copy of the
                     with the predictor hold                 predictor (``own-cases-fails``)
``own-layout``       the first placement against the         a spare flop moved by one site in
                     floorplan and scan targets, and every   a copy of the routed DEF
                     spare cell of the routed DEF where it   (``own-layout-fails``)
                     was placed
``own-gating``       at least ``gated_flop_share_min`` of    a least share of 95%, and a line
                     the final netlist's flops behind a      that cannot be read
                     clock gate                              (``own-gating-fails``)
``gating-compare``   every register of the motion units      a register bit flipped and an
                     against release 1.1, cycle by cycle,    enable held low one cycle in
                     in the twelve runs of the testbench     eight (``gating-compare-fails``)
``test-views``       the abstract and the timing views,      a damaged abstract, and the slow
                     see Hand-off views                      view in place of the fast one
                                                             (``test-views-fails``)
``own-liberty``      the port slacks of each Liberty view    the slow view with the setup arc
                     against those of the routed block, see  of ``bs_valid`` scaled by 1.1
                     Liberty check                           (``own-liberty-fails``)
===================  ======================================  ================================

The scan shift (``scripts/scan_shift.py``) reads the chains and their lengths from
``scan_chains.rpt`` of the flow's reports and simulates
``build/flow/avignon_aec/final/avignon_aec.v`` in Icarus Verilog with the kit's
cell and SRAM models. It holds ``scan_en`` and ``test_mode`` high and every other
input low, clocks ``clk`` and ``axi_clk`` together, and shifts a pseudo-random
sequence into all eight chains at once. Every bit that leaves a ``scan_out`` after
the chain is full must equal the bit that entered the same chain exactly its length
of cycles before, which rules out a chain that is shorter, longer or broken. Before
the shift it fills every word of the ten SRAM models with random data, and after the
unload it counts the words that changed, which must be none. The run takes about five
minutes.

Note that the check simulates a copy of the cell models in which every storage
cell's output has a delay of 50 ps. With the kit's zero-delay models a flop can
change before a later leaf of the clock tree has clocked the flop it feeds, and the
shift then loses bits that the silicon keeps.

The clock balance (``flow/clock_balance.tcl``) runs in OpenROAD on the final DEF,
one corner's Liberty, the SPEF that the sign-off command writes for that corner
(``build/flow/avignon_aec/signoff/parasitics``) and the functional constraints,
with propagated clocks. It fails when a clock driver has no parasitics. For each
clock it takes the late arrival of the rising edge at every flip-flop's clock pin
and reports the earliest, latest and mean insertion delay and their spread (the
skew). The SRAM clock pins are listed apart, because the tree builder connects them
earlier by the macros' own insertion delay. The check fails when the mean insertion
delays of ``axi_clk`` and ``core_clk`` differ by more than the limit given under
Clocks. It also prints OpenROAD's ``report_clock_skew`` for each clock.

The reset run is ``tests/unit/infra/tb_top_reset.sv`` with ``+test=no_x`` on the
RTL, with the kit's models and their specify blocks left out. It needs four states,
so it runs in the four-state simulator (``tools/tools.mk``) and not in
Verilator. Logs of all three checks are kept in ``build/flow/avignon_aec/own``.

Floorplan
---------

Outline
~~~~~~~

The die is a rectangle of 1.6:1 with its long side west to east. Its size follows
from the netlist at the start of the floorplan stage (``flow/outline.tcl``), so that
the first placement meets 53% utilization, counted as the area of the standard
cells and macros over the core:

.. math::

   A_{core} = \frac{A_{cells} + A_{scan} + A_{macros}}{0.53}

:math:`A_{cells}` counts every tie cell once for each load, as the flow gives each
load its own. :math:`A_{scan}` is what the scan flops add over the plain ones
(14.5 um\ :sup:`2` for ``sg13g2_dfrbpq_1``). The core lies 10 um inside the die on
every side, so the die height :math:`h` solves
:math:`(1.6\,h - 20)(h - 20) = A_{core}`, and the die is rounded to 0.01 um.

For the netlist of 81,315 cells and 9,379 flip-flops, the derivation reads:

=================================  ===================
Quantity                           Value
=================================  ===================
standard cells                     1,179,750 um\ :sup:`2`
scan flops over plain flops        136,138 um\ :sup:`2`
ten SRAM macros                    904,085 um\ :sup:`2`
core at 53%                        4,188,628 um\ :sup:`2`
die                                2,614.78 x 1,634.24 um
core (snapped to sites and rows)   (10.08, 11.34) to (2,604.48, 1,621.62) um
=================================  ===================

The buffers that the timing-driven global placement adds raise the figure a little
(54.3% for this netlist). The layout check in CI allows 1.5 points either way. The
outline was fixed at the RTL freeze of release 1.0.

Derivative 2.0 keeps this outline (die 2,610.80 x 1,631.75 um), the wall between the
bands at y = 910.98 um and with them every macro place, halo, pin region and strap of
1.1 (``KEEP_DIE_AREA`` and ``KEEP_WALL_Y`` in ``flow/config.mk``). With the hold logic
of the motion units gone, its netlist fills less of the same core:

=================================  ===================
Quantity                           Value
=================================  ===================
standard cells, synthesis          1,085,049 um\ :sup:`2`
scan flops over plain flops        136,138 um\ :sup:`2`
ten SRAM macros                    904,085 um\ :sup:`2`
kept core                          4,175,722 um\ :sup:`2`
utilization from synthesis         50.9%
at the first placement             52.1% (buffers, ties, 884 spare cells)
=================================  ===================

The layout check's target is therefore 52% for 2.0 (``TARGET_UTILIZATION``), again
with 1.5 points either way. A smaller outline at 53% would be another derivative.

Macros
~~~~~~

Every signal pin of the SRAMs lies on one long edge, and their supply pins run
upright on Metal4. The macros are therefore placed only in R0 (pins south) or MX
(pins north), with the pin edge towards the logic that uses it. They form three
rows and a wall, which leave two horizontal bands of logic. Band 1 holds the
bitstream path and the decoder (stream buffer, bit aligner, arithmetic decoder,
context unit, syntax parser, bin port). Band 2 holds the motion path (collocated
input, motion predictor and scaling units, command queue) and the register file.

``flow/floorplan.tcl`` finds each macro by its shape and a pattern on its instance
path, and fails unless every role is taken by exactly one macro.

====================  =====================================  ======  ==================================
Role                  Instance (pattern)                     Orient  Place
====================  =====================================  ======  ==================================
bitstream buffer      ``stream_buffer``                      R0      row A, north-west corner
context bank 0        ``context_unit`` ... ``0``             R0      row A, east of the bitstream buffer
above-row CU store    ``parser``                             R0      row A, north-east corner
motion L1 vector      ``motion`` ... ``vec`` ... ``1``       MX      row C, south-west corner
motion L1 attribute   ``motion`` ... ``attr`` ... ``1``      MX      row C, east of the L1 vector
command FIFO low      ``command_queue`` ... ``lo``           MX      row C, south-east corner
motion L0 vector      ``motion`` ... ``vec`` ... ``0``       R0      wall, under context bank 1
motion L0 attribute   ``motion`` ... ``attr`` ... ``0``      R0      wall, east of the L0 vector
command FIFO high     ``command_queue`` ... ``hi``           R0      wall, above the low half
context bank 1        ``context_unit`` ... ``1``             MX      wall, on top of the motion L0 pair
====================  =====================================  ======  ==================================

The context banks sandwich band 1 at the decoder, the motion pairs sandwich band 2
at the predictor, and the FIFO halves sandwich the command queue at the east edge.
Rows A and C stand flush with the core edge. Context bank 1 stands back to back with
the motion L0 pair. The wall starts at the x of the banks (735.36 um), so the two
bands join west of it, where the bitstream and collocated ports enter.

Band heights follow the logic. Along the column of the banks the macros stack
671.9 um high (banks 137.0 um each, motion SRAMs 191.3 um each, 10 um between the
back-to-back macros of the wall), and the rest of the core height is split
between the bands by the cell area of their units. For the netlist above band 1
holds 25% of the logic, so band 2 is 706.4 um high and the wall stands at
y = 907.20 um.

The keep-outs are placement blockages around each macro:

=======================  =======  ==================================================
Keep-out                 Size     Reason
=======================  =======  ==================================================
halo on the pin edge     15 um    access to the Metal2 pins and the first via rows
halo on the other edges  5 um     clearance from the macro outline
gap inside a pair        10 um    blocked, the pair shares one pin edge
gap in the wall          10 um    blocked, between back-to-back macros
channel between rows     40 um    routing between neighbours in a row
=======================  =======  ==================================================

Pins
~~~~

The pins follow the data flow. Buses keep their bit order along the edge.

======  ========================================  =======  =====================================
Edge    Ports                                     Layer    Position
======  ========================================  =======  =====================================
west    ``bs_*``                                  Metal3   height of band 1, below the bitstream buffer
west    ``col_*``                                 Metal3   height of band 2
east    ``binreq_*``, ``binrsp_*``                Metal3   height of band 1, below the CU store
east    ``cmd_*``                                 Metal3   height of band 2
south   all others: AXI, ``irq``, clocks,         Metal2   gap of row C, between the motion L1
        resets, scan                                       pair and the low FIFO half
======  ========================================  =======  =====================================

No pin lies on the north edge, and every pin keeps 15 um from the macros' pin edges.

Power grid
----------

``flow/pdn.tcl`` builds one grid on ``VDD`` and ``VSS``:

* Metal1 rails, 0.44 um, along every row;
* vertical TopMetal1 straps, 3.0 um wide, a pair every 100.32 um, joined to the
  rails by via stacks. These straps are the block's supply pins;
* over each SRAM, horizontal Metal5 straps, 2.0 um wide, one pair every 12 um,
  which cross its Metal4 supply pins and are joined to them and to the TopMetal1
  straps above. ``VDD!`` covers the first 38.83 um from the pin edge of a
  single-port SRAM and 47.05 um of a two-port one, ``VDDARRAY!`` lies beyond it and
  ``VSS!`` covers the full height.

TopMetal2 carries nothing of the block and is left to the chip. The density fill
covers Metal1 to Metal5 only, because the flow takes it off TopMetal1 and TopMetal2
again (``flow/top_fill.tcl``). The chip fills both layers over the block. Outside the SRAMs
there are no Metal5 straps: there they would run parallel to the rails, carry no
current to them, and the grid builder takes such rails as unconnected.

The figures below are for the worse of the two nets.

Limit and current
~~~~~~~~~~~~~~~~~

The specification's limit is a static drop of 2% on each rail. The block's share
is measured as sign-off measures it, with every point of every TopMetal1 strap held
at the supply. The chip's drop to the straps and along them comes on top. The limit
scales with the supply, and the current per volt is highest at the fast corner
(1.5% above the typical corner at the workload), so the derivation uses the fast
corner, where 2% is 26.4 mV.

==================================  ========  ========  ===============================================
Case                                Power     Current   Source
==================================  ========  ========  ===============================================
workload, typical corner (1.2 V)    58.1 mW   48.4 mA   sign-off, run route_04
workload, fast corner (1.32 V)      71.3 mW   54.0 mA   ``report_power``, the workload's activity
peak estimate, fast corner          474 mW    359 mA    ``report_power`` for the cells, Liberty for the
                                                        SRAMs
==================================  ========  ========  ===============================================

Both fast-corner figures are estimates, computed with OpenROAD's ``report_power``
on the routed layout of route_04 with its fast-corner parasitics. For the peak,
every net toggles once per core cycle, flip-flops and clock tree included, which
gives 387 mW for the cells. Every SRAM port is taken as accessed in every cycle at
the Liberty's energy per access (below), which adds 87.2 mW. The peak is a loose
bound, 6.6 times the workload's current at the same corner.

Kit values
~~~~~~~~~~

The resistances and current limits are those of the platform's technology LEF
(``RESISTANCE`` and ``DCCURRENTDENSITY``).

=====================  ================  ===============  ======================  ==================
Layer                  Resistance        Current limit    Use in the grid         Per use
=====================  ================  ===============  ======================  ==================
Metal1                 0.135 Ohm/sq      1 mA/um          rail, 0.44 um           0.307 Ohm/um,
                                                                                  0.44 mA
Via1 to Via4           20 Ohm a cut      0.4 mA a cut     stack, 7 cuts a level   2.86 Ohm, 2.8 mA
Via4                   20 Ohm a cut      0.4 mA a cut     SRAM pin, 24 or 36      9.6 mA or more
                                                          cuts
Metal5                 0.103 Ohm/sq      2 mA/um          SRAM strap, 2.0 um      0.0515 Ohm/um,
                                                                                  4.0 mA
TopVia1                4 Ohm a cut       1.4 mA a cut     joint, 3 cuts           1.33 Ohm, 4.2 mA
TopMetal1              0.021 Ohm/sq      15 mA/um         strap, 3.0 um           0.0070 Ohm/um,
                                                                                  45 mA
=====================  ================  ===============  ======================  ==================

A stack from a rail to a strap has four levels of 7 cuts and one of 3, so
:math:`R_{stack}` = 12.8 Ohm.

Rails and strap pitch
~~~~~~~~~~~~~~~~~~~~~

Every rail feeds the two rows beside it and carries their current to the nearest
stack of its net, :math:`p` = 100.32 um away at most. For an even load :math:`i`
per um of rail:

.. math::

   \Delta V_{rail} = \frac{i\,r\,p^2}{8} + i\,p\,R_{stack}, \qquad
   I_{rail} = \frac{i\,p}{2}, \qquad I_{stack} = i\,p

At the peak estimate the mean load is 0.69 uA/um (293 mA of cell current over
428 mm of rail), which gives 0.26 mV along the rail, 0.88 mV in the stack and
34 uA in the rail. The cells are far from even, so the table gives the results of
a model of the routed layout instead. In it every cell draws its ``report_power``
current at its place on its two rails, the rails are resistors between the cells,
and every stack is :math:`R_{stack}` to an ideal strap. For the workload at the
typical corner the model gives 0.97 mV where sign-off read 0.72 mV (0.060%) on the
same layout (run route_04), so it errs on the safe side. On the release layout, with
its higher workload power, sign-off reads 0.86 mV (0.072%, run route_06).

==========================  ==========  ==============  ========  ======================
Worst on any rail           Workload    Peak estimate   Limit     Peak at 200.64 um
==========================  ==========  ==============  ========  ======================
drop, rail and stack        1.09 mV     3.22 mV         26.4 mV   9.94 mV
rail current                122 uA      271 uA          440 uA    597 uA
stack current               57 uA       181 uA          2.8 mA    381 uA
==========================  ==========  ==============  ========  ======================

The current density of the rails sets the pitch. The worst rail current grows
about in proportion to the pitch (the last column is the model with every second
strap removed), so the limit is reached near 160 um, and 100.32 um keeps the peak
at 62% of it. The drop would allow far more (1.5% at 300.96 um). A denser grid
costs routing, because every stack has 3.0 x 0.44 um pads on Metal2 to Metal5.
These cut about seven vertical tracks of Metal2 and Metal4 under the strap at every
rail of its net, so the two straps of a pitch take about 14 of its 209 vertical
tracks (7%). The pitch is 209 sites and 44 TopMetal1 pitches, so every strap and
its stacks stand at the same place relative to the sites and tracks.

Strap width
~~~~~~~~~~~

A strap carries the current of its rails, and of the SRAM straps that it crosses,
to the points where the chip joins it. That is at most 3.4 mA at the workload and
16.7 mA at the peak estimate. Three bounds apply to its width :math:`w`:

* Current density. Even if all of the current left at one joint,
  :math:`w \ge I_s / J_{TM1}` = 16.7 mA / 15 mA/um = 1.1 um.
* Cuts. Three TopVia1 cuts side by side need 2.94 um of TopMetal1 (three cuts and
  two spaces of 0.42 um, and 0.42 um of enclosure each side), where the minimum
  width of 1.64 um takes one. Three cuts give every joint 4.2 mA and 1.33 Ohm, which
  the SRAM straps need.
* Drop along the strap. Between joints :math:`s` apart, with the strap's current
  :math:`I_s` spread over its length :math:`L` = 1,610 um, the drop is given below.
  It counts to the chip's share.

.. math::

   \Delta V_{strap} = \frac{\rho_{TM1}\, I_s\, s^2}{8\, w\, L}

3.0 um is the narrowest width that takes three cuts, with 2.7 times the current
that the straps carry at the peak estimate. The same model gives the drop along
the worst strap:

=============================================  ==========  ==============
Drop along a 3.0 um strap                      Workload    Peak estimate
=============================================  ==========  ==============
joined at the north and south edges only       5.0 mV      26.6 mV
joined at both edges and at mid-height         1.5 mV      6.8 mV
=============================================  ==========  ==============

A strap that is joined only at its ends drops about the whole limit at the peak
estimate. You must therefore join every strap from TopMetal2 at least once between
the north and south edges, as any TopMetal2 grid across the block does. A strap of
the minimum width would drop 1.8 times as much.

SRAM grid
~~~~~~~~~

An SRAM draws its current through its Metal4 pins, which the Metal5 straps join to
the TopMetal1 straps at 4 to 7 joints a strap. Its current is the Liberty's energy
per access at the fast corner, on every port in every cycle at 115 MHz, divided by
1.32 V.

=====================================  =====  ==========  =========  ================  =====================
Shape                                  Ports  Energy per  Current    ``VDD!`` height   ``VDD`` straps across
                                              access                                   ``VDD!``
=====================================  =====  ==========  =========  ================  =====================
``RM_IHPSG13_2P_512x32_c2_bm_bist``    2      56.61 pJ    9.86 mA    47.05 um          4
``RM_IHPSG13_2P_256x32_c2_bm_bist``    2      46.53 pJ    8.11 mA    47.05 um          4
``RM_IHPSG13_1P_512x32_c2_bm_bist``    1      56.61 pJ    4.93 mA    38.83 um          3
``RM_IHPSG13_1P_256x32_c2_bm_bist``    1      46.53 pJ    4.05 mA    38.83 um          3
=====================================  =====  ==========  =========  ================  =====================

To be safe, the whole current is taken to enter the short ``VDD!`` pins at the pin
edge, although the full-height ``VDD!`` pins and ``VDDARRAY!`` take part of it over
the other straps. Each of the :math:`n` straps across that band then carries
:math:`I/n`, at most 2.47 mA (two-port 512x32), against 4.0 mA for 2.0 um of
Metal5. The width must be at least 1.23 um. The band must hold
:math:`\lceil I / (J_{M5}\, w) \rceil` straps, which is three for the two-port
shapes and two for the single-port ones, so the pitch must stay below
47.05 / 3 = 15.7 um and 38.83 / 2 = 19.4 um. At 12 um every single-port band is
crossed by three straps of each net and every two-port band by four. Even if a
strap's whole current left at one joint, 2.47 mA stays within the 4.2 mA of three
TopVia1 cuts. A model like that of the rails gives at most 0.36 mA in any Metal5
segment and 1.5 mV of drop at the peak estimate.

Margins
~~~~~~~

=======================================  ==========  ========  ======  =================================
Bound at the peak estimate               Value       Limit     Margin  What it bounds
=======================================  ==========  ========  ======  =================================
drop, rails and stacks                   3.2 mV      26.4 mV   8.2     strap pitch, above 300 um
Metal1 rail current                      271 uA      440 uA    1.6     strap pitch, about 160 um
stack current, Via1 to Via4              181 uA      2.8 mA    15
TopMetal1 strap current                  16.7 mA     45 mA     2.7     strap width, 1.1 um
TopVia1 cuts at a joint                  3           3                 strap width, 2.94 um
Metal5 current, SRAM strap               2.47 mA     4.0 mA    1.6     SRAM strap width, 1.23 um
``VDD`` straps across ``VDD!``           4 and 3     3 and 2   1.3     SRAM strap pitch, 15.7 um
drop, SRAM grid                          1.5 mV      26.4 mV   17
=======================================  ==========  ========  ======  =================================

Dynamic drop and the chip's share were not checked here.

The figures of this section come from ``scripts/grid/power.tcl`` (OpenROAD's
``report_power`` and the power of every instance) and ``scripts/grid/rails.py``
(the rail, stack and strap model). Both were run by hand on the layout of run
route_04, in a folder that held its DEF, its typical and fast SPEF and the sign-off
command's workload activity. They are not part of ``make``. For release 2.1 both
were run the same way on the routed layout of commit f3c8daa, with sign-off's
extraction of that layout and the workload activity of run release_04: 31.1 mW at the
workload and 478 mW at the peak, 4.00 mV on the rails and stacks and 353 uA in the
worst rail at the peak (margin 1.25 against 440 uA). The derivation above keeps
1.0's figures; the integration notes give those of 2.1.

Decoupling
~~~~~~~~~~

Decap cells (``sg13g2_decap_8``, and ``sg13g2_decap_4`` where only four sites are
free) are placed by ``flow/decap.tcl`` after global routing and before detailed
routing, so that the router sees their Metal1 shapes. Placed after routing, as
fill, they broke the Metal1 spacing rule. The script fills the free sites by three
rules, in this order:

#. one cell beside every clock buffer and clock gate, in its own row, within 20 um;
#. half of the free sites of the densest tiles, the quarter of the 100 um tiles
   with the most cell area;
#. a quarter of the free sites of every other tile.

One free site is kept between a decap cell and any other cell, so that the
router keeps its access to the pins. Fill cells take the rest. A decap cell's
capacitance is estimated from its gate area in the kit's netlist (2.84 um\ :sup:`2`
for ``sg13g2_decap_8``) and the oxide thickness of the kit's low-voltage devices
(2.24 nm, 15.4 fF/um\ :sup:`2`), which gives about 44 fF, an upper estimate.

========================================  ==========================
Quantity                                  Value
========================================  ==========================
``sg13g2_decap_8`` placed                 28,379
``sg13g2_decap_4`` placed                 253
of them beside clock cells                1,475
area                                      0.362 mm\ :sup:`2`
capacitance, estimate                     1.25 nF
switched capacitance per cycle, workload  355 pF
========================================  ==========================

The switched capacitance is the workload power over :math:`V^2 f` (58.8 mW, 1.2 V,
115 MHz), so the decap cells hold about 3.5 times the charge that the block draws
in a cycle. The counts and the power are those of run route_06.

Scan and clock gating
---------------------

Synthesis maps to plain flops only. After the floorplan, ``flow/scan_swap.tcl``
replaces every flop by its scan twin under the same name (``sg13g2_dfrbpq_1`` by
``sg13g2_sdfrbpq_1`` and so on) and ties every scan enable (``SCE``) to
``scan_en``. After the first global placement, ``flow/scan_stitch.tcl`` stitches
eight chains by location:

* the flops are sorted by the clock port that their clock net comes from, through
  buffers and clock gates;
* chain 7 holds the whole ``axi_clk`` domain, so no chain crosses a clock domain
  and no lockup latch is needed;
* the ``clk`` domain is cut into seven stripes of equal flop count from west to
  east, chains 0 to 6. Each chain runs north along the west half of its stripe and
  south along the east half, so that both its ends lie near the scan pins on the
  south edge;
* no chain ends on the first stage of a reset synchronizer (a flop whose D input
  comes from ``rst_n`` or ``axi_rst_n``);
* each ``scan_in`` and ``scan_out`` gets a buffer next to its pin, since port
  buffering runs before the chains exist.

For the netlist above the chains are:

=======  ===========  ==============
Chain    Clock        Flops
=======  ===========  ==============
0 to 6   ``clk``      1,314 or 1,315
7        ``axi_clk``  175
=======  ===========  ==============

After the chains, ``flow/spare_cells.tcl`` places the spare groups (Avignon-AEC
interface, Integration notes, Spare cells). Each point of an 11 by 7 grid over the
core takes a group in the nearest free row span, found within 40% of the grid pitch
around it, off the macros, their halos and the blockages. Points whose whole reach
is covered by macros stay empty, which leaves 68 groups of 13 cells (1.02% of the
placed cells). Created this late, the spare flop is a plain ``sg13g2_dfrbpq_1`` that no
chain takes, and the tree builder puts it on a leaf of the ungated ``clk`` tree. The
gates and ties are dont_touch, and every spare cell is fixed. The layout check names
the groups and holds each cell to its master, its fixed place, the flop's ties and its
ungated clock, and ``own-layout`` finds every spare cell of the routed layout where the
first placement put it.

The RTL reads no ``scan_in`` and ties ``scan_out`` low. To shift, hold ``scan_en``
and ``test_mode`` high and clock ``clk`` and ``axi_clk`` together at up to 25 MHz.
``scan_in[k]`` is captured by the first flop of chain k at a rising edge, and
``scan_out[k]`` shows the last flop of chain k. ``scan_en`` high also opens every
clock gate (``test_enable``), and ``test_mode`` high passes ``rst_n`` and
``axi_rst_n`` straight to their domains.

Clocking and constraints
------------------------

Clocks
~~~~~~

============  ====================  ==========  ======
Clock         Source                Period      Mode
============  ====================  ==========  ======
``core_clk``  ``clk``               8.695 ns    func
``axi_clk``   ``axi_clk``           17.39 ns    func
``scan_clk``  ``clk``, ``axi_clk``  40 ns       shift
============  ====================  ==========  ======

``axi_clk`` is ``clk`` divided by two outside the block, with rising edges
aligned, and every path between the two clocks is timed. Uncertainty is 0.26 ns
for setup and 0.05 ns for hold. Between ``core_clk`` and ``axi_clk`` it grows by
the skew allowed between the rising edges at the ``clk`` and ``axi_clk`` pins,
0.20 ns, to 0.46 ns for setup and 0.25 ns for hold. Cell and net delays take 5%
derates, early and late.

Clock tree
~~~~~~~~~~

The clock tree builder makes one tree for each clock, from the settings of the
clock-tree stage in ``flow/config.mk``:

=============================  ==============================================================
Item                           Plan
=============================  ==============================================================
cells                          ``sg13g2_buf_4``, ``sg13g2_buf_8`` and ``sg13g2_buf_16``; no
                               inverters, so every branch keeps the polarity of the root
sink clusters                  8 sinks at most, the Liberty's fanout limit, which binds the
                               tree as well as the logic
wire between tree cells        320 um at most (``CTS_BUF_DISTANCE``, release 2.1); unbounded,
                               long leaf wires made the fast corner's late paths, and a bound
                               of 160 um chained buffers and nearly doubled the clock power
                               (run clock_01; in 1.0 a bound of 200 um made the tree 22 to 25
                               levels deep)
estimates                      from the kit's extraction rules with the LEF's cut resistances
                               (``tools/parasitics.tcl``, release 2.1), so that the builder
                               balances on what sign-off extracts
skew bound                     100 ps for the tree as built, which the builder fills with its
                               reserve for legalization and routing (111 ps), so no skew is
                               spent on purpose
clock gates                    placed by the global placer among their registers, each with
                               its own subtree, balanced against the free branches
SRAM clock pins                sinks like the flip-flops, with the same target insertion delay
skew target at the registers   250 ps at the slow corner and 150 ps at the fast corner,
                               routed and extracted
=============================  ==============================================================

The skew target follows from the builder's own report. It balances ``core_clk`` to
135 ps as built and states that it keeps 111 ps back for what cells, legalization
and routing add. The sum, rounded up, is the target at the slow corner. The fast
corner scales every delay by about 0.45, so 150 ps holds there.

The SRAMs' Liberty views give no clock insertion delay, so the builder times their
clock pins like those of the flip-flops. Without a skew bound it spent skew on
timing instead: it clocked the SRAMs 0.70 to 2.23 ns after the root while the
flip-flops saw 2.03 to 2.29 ns, and the flip-flops in the far south-west corner
came last (run route_04). With the bound the SRAM pins lie inside the spread of the
flip-flops.

In the tree of release 1.0, with 46 clock gates, the gates stood a median of 18 um
from the centre of their registers, gated registers were clocked 36 ps later than
free ones on average, since the gate adds a stage that the builder balances only in
part, and the latest registers sat behind the context unit's gates, the earliest in
the bit aligner. Those figures were not measured again for the 141 gates of 2.0 and
2.1; the trace of run clock_01 names the earliest and latest registers of 2.0.

After the tree is built, the flow delays the root of the earlier tree with buffers
until the mean latencies of the two trees, at the slow corner, lie within 75 ps of
each other (150 ps is the limit). The clock-balance check (``make own-clocks``)
reports insertion delay and skew per clock at the slow and fast corners from the
routed layout and fails when ``core_clk`` misses its skew target or the two trees
differ by more than 150 ps.

Release 2.0 met the targets on the flow's estimates, which took 2 ohms a via cut and
the platform's wire values, and missed the slow-corner skew at sign-off (0.311 ns, run
route_09): the weak buffers of the gated subtrees drove routed wires up to 70% over the
estimate, and sign-off reads the cuts at 20 ohms. Run clock_01 traces the clock paths
stage by stage and compares the changes that led to 2.1.

The tree of release 2.1 (run route_11) has 2,075 buffers (1,002 ``sg13g2_buf_4``, 982
``sg13g2_buf_8``, 91 ``sg13g2_buf_16``): 369 in the trunk of ``core_clk``, 27 in that of
``axi_clk`` and 1,679 behind the clock gates, and six buffers that delay the root of the
earlier tree. Routed and extracted, the clock-balance check gives:

===========  ==========  ============  ===================  =========  ============
Corner       Clock       Flip-flops    Insertion (ns)       Skew (ps)  Target (ps)
===========  ==========  ============  ===================  =========  ============
slow         core_clk    9,272         2.268 to 2.482       214        250
slow         axi_clk     175           2.270 to 2.303       34         -
fast         core_clk    9,272         0.941 to 1.038       97         150
fast         axi_clk     175           0.939 to 0.966       27         -
===========  ==========  ============  ===================  =========  ============

The mean insertion delays of the two trees differ by 75 ps at the slow corner and
32 ps at the fast corner, within the 150 ps limit. Release 1.0 (run route_06) had
225 and 116 ps of skew and 67 and 71 ps between the trees, with 1,490 buffers on
``core_clk``.

Constraint files
~~~~~~~~~~~~~~~~

===================================  ======================================================
File                                 Use
===================================  ======================================================
``constraints/avignon_aec.sdc``      the flow and synthesis; ``scan_en`` and ``test_mode`` free
``constraints/func.sdc``             sign-off, functional mode
``constraints/shift.sdc``            sign-off, scan shift mode
``constraints/ports.sdc``            drivers, loads, scan ports, resets and derates
``constraints/interfaces.sdc``       budgets of the functional interfaces
===================================  ======================================================

The flow leaves ``scan_en`` free and times it as a scan port, so that repair also
sees the shift paths at the functional clocks. Sign-off holds both test inputs by
case analysis in each mode.

Port budgets
~~~~~~~~~~~~

Every budget counts from the mean clock arrival at the registers of its clock
(``at_mean_arrival`` of the sign-off helper), with a minimum of 0 ns. Every input
is driven by ``sg13g2_buf_4`` and every output loaded with 20 fF.

========================================  ==========  =========================
Ports                                     Clock       Budget in and out
========================================  ==========  =========================
``bs_*``                                  core        3.5 ns
``col_*``                                 core        4.3 ns
``cmd_*``                                 core        3.9 ns
``binreq_*``, ``binrsp_*``                core        3.5 ns
``s_axi_*``, ``irq``                      AXI         8.7 ns
``scan_in[6:0]``, ``scan_out[6:0]``       core        a quarter of the period
``scan_in[7]``, ``scan_out[7]``           AXI         a quarter of the period
``scan_en`` (flow only)                   core        a quarter of the period
========================================  ==========  =========================

In shift mode every port is timed against ``scan_clk``, with the budgets above.

Exceptions
~~~~~~~~~~

==================================  =========================================  =======================================================
Exception                           Where                                      Reason
==================================  =========================================  =======================================================
``set_case_analysis 0``             ``scan_en``, ``test_mode``, func           functional mode
``set_case_analysis 1``             ``scan_en``, ``test_mode``, shift          shift mode
``set_max_delay``, one AXI period   from ``rst_n``, ``axi_rst_n``              asynchronous resets; outside test mode they reach only
                                                                               the first stage of their synchronizer, in test mode the
                                                                               bypass takes them to the registers and ready outputs
``set_false_path -hold``            from ``rst_n``, ``axi_rst_n``              no hold requirement on an asynchronous input
``set_max_delay``, one AXI period   from ``test_mode``, flow only              static, and shares the resets' paths through the bypass
``set_false_path -hold``            from ``test_mode``, flow only              no hold requirement on a static input
==================================  =========================================  =======================================================

There is no other false path, multicycle path or clock group.

Hand-off views
--------------

``make views`` writes the views of the routed block into
``build/flow/avignon_aec/views``. It reads the final layout of ``make gds`` and
changes nothing in it. The abstract and the three Liberty files are also committed
in ``views/``, and sign-off proves them equal to the built ones (its ``rebuilt``
check). The GDS, the netlists, the SPEF and the SDC files are never committed.

==========================================  ===============================================================
File                                        Content
==========================================  ===============================================================
``avignon_aec.gds``                         final layout with the ten SRAMs merged
``avignon_aec.lef``                         abstract: pins, supply straps, obstructions, antenna data
``avignon_aec_<corner>.lib``                timing view of the routed block at one corner
``avignon_aec_<corner>.spef``               parasitics of the routed layout at one corner
``avignon_aec.v``                           routed netlist without supply pins
``avignon_aec_pg.v``                        routed netlist with ``VDD`` and ``VSS`` on every cell
``avignon_aec_func.sdc``                    sign-off constraints, functional mode
``avignon_aec_shift.sdc``                   sign-off constraints, scan shift mode
==========================================  ===============================================================

Both netlists leave out the fill cells, which hold no devices, and keep the antenna
diodes. The SDC files are ``constraints/func.sdc`` and ``constraints/shift.sdc`` as
the timer reads them on the routed block with all three corners loaded, so every
budget names the register nearest the mean clock arrival at each corner as its
reference pin. They need no helper script.

Corners
~~~~~~~

=====================  ======================  ======================  ===========
Corner                 Standard cells          SRAMs                   Capacitance
=====================  ======================  ======================  ===========
``slow_1p08V_125C``    1.08 V, 125 C           1.08 V, 125 C           x 1.12
``typ_1p20V_25C``      1.20 V, 25 C            1.20 V, 25 C            x 1
``fast_1p32V_m40C``    1.32 V, -40 C           1.32 V, -55 C           x 0.88
=====================  ======================  ======================  ===========

The kit has no SRAM view at -40 C, so the fast corner takes the SRAMs at -55 C, as
the flow does. The SPEF files are sign-off's own extraction of the layout: ``make
views`` runs the sign-off command with its parasitics alone (``signoff run
signoff/avignon_aec.toml --only parasitics``, into ``views/work/signoff`` of the
build) and copies its three files. Sign-off extracts the layout once, with the kit's
extraction rules and the technology LEF's cut resistances, and the slow and fast
files scale every capacitance by 1.12 and 0.88 in their ``*C_UNIT`` line.
Resistance is not scaled. Apart from the ``*DATE`` line, each file is the same from
run to run.

Until release 2.1 the views took the flow's own extraction (``6_final.spef``) with
the same scaling. It reads the wires' resistance two to three times lower than
sign-off's (run clock_01), so those views reached the registers' clock pins
earlier than sign-off does: the views of 2.2, from the same layout, need 52 to 54 ps
more hold and 47 to 53 ps less setup at the median input, and give a clock-to-output
25 to 37 ps later at the median output (run views_01).

Timing views
~~~~~~~~~~~~

Each Liberty file is written by ``write_timing_model`` in a session of its own that
loads that corner's libraries alone (``flow/view_timing.tcl``). With several
corners in one session, the timer can give the fast view the slow corner's
clock-to-output, which hides hold misses at the chip. The session reads the routed
database, the corner's SPEF and the flow's final constraints, and propagates the
clocks, so every arc includes the latency of the routed clock tree.

The constraints are the flow's final SDC without its ``set_driving_cell`` and
``set_clock_uncertainty`` lines. A driving cell on the clock ports would be counted
into every arc, and the chip applies its own uncertainty to the paths that end at
the block. The 5% derates stay in, and the timing-model writer applies them to the
setup and hold arcs of the inputs. It leaves them out of the delay arcs, so
``scripts/finish_views.py`` scales the delay tables of every clock-to-output and
combinational arc by the SDC's derates, 1.05 for the late arcs and 0.95 for the
early ones (the groups with an ``sdf_cond``), and leaves the transition tables
as written. The arcs then carry the block's on-chip variation, so give the block's
instance no further derate at the chip. The clock-tree path groups
(``max_clock_tree_path``, ``min_clock_tree_path``) are left unscaled. The port
budgets do not change the views.

``make test-views`` fails unless every clock-to-output arc is shorter in the fast
view than in the typical one, and shorter there than in the slow one. In the views
of release 1.0 (run route_06), the late arc that comes closest to its slow value is
the falling one of ``binrsp_value[7]`` from ``clk``, at 2.099 ns (slow), 1.311 ns
(typical) and 0.869 ns (fast) at the least slew and load.

Each session reports 874 unannotated drivers, none of which drives a load: the
outputs of the 612 spare cells, 235 unused read-data bits of the SRAMs
(``A_DOUT``) and the 27 inputs that reach no gate (see Abstract).

Abstract
~~~~~~~~

``flow/view_abstract.tcl`` writes the abstract with ``write_abstract_lef
-bloat_occupied_layers``, and ``scripts/finish_views.py`` completes it.

* The signal pins lie on the edges and layers of the pin table (see Pins).
* ``VDD`` and ``VSS`` are the TopMetal1 straps of each net, 26 full-height straps and
  one short strap between macros.
* Metal1 to Metal5 are obstructed over the whole die. TopMetal1 holds the supply
  pins alone and TopMetal2 holds nothing, so the chip can route across the block on
  both.
* Each input carries the gate area that its net reaches (``ANTENNAGATEAREA``), and
  each output and each input with a diode carries the diffusion area
  (``ANTENNADIFFAREA``). Both are sums over the cells on the pin's net in the routed
  layout, from the antenna data of the standard-cell and SRAM LEF files.

The session stops with an error if any fill, wire, pin or obstruction other than the
supply straps lies on TopMetal1 or TopMetal2. The 27 inputs that reach no gate
(``col_data[63:41]``, ``s_axi_awaddr[1:0]`` and ``s_axi_araddr[1:0]``) carry a gate
area of 0. Where the abstract writer gives antenna figures of its own, the script
compares them with its sums and stops on any difference.

Input diodes
~~~~~~~~~~~~

The kit's antenna rule Ant.b allows a net at most 200 times as much cumulative
metal area, from Metal1 up, as the gate area that it connects to. A diode of more
than 0.16 um\ :sup:`2` on the net raises the limit to 20,000. The chip can route a net of
2 mm to an input, which at the 0.20 um minimum width of Metal2 to Metal5 holds
400 um\ :sup:`2` of metal and therefore needs more than 2.0 um\ :sup:`2` of gate.

Before global routing, ``flow/port_diodes.tcl`` adds up the gate area on the net of
every input and places an ``sg13g2_antennanp`` (2.0154 um\ :sup:`2` of diffusion)
beside the input's nearest cell where the sum is 2.0 um\ :sup:`2` or less. It reads
the ratio and the widths from the technology LEF. Detailed placement then
legalizes the diodes, and they are routed and checked with the rest of the layout.
In the frozen RTL's layout every input that reaches a gate has between 0.109 and
1.934 um\ :sup:`2`, so all 223 of them have a diode (``port_diode_<port>``).

Rebuilding
~~~~~~~~~~

``make views`` rebuilds what is out of date when the layout or a view script
changes, in about six minutes, five of them sign-off's extraction. The LEF and Liberty files depend on the layout alone,
and the same layout gives the same files byte for byte. After a change of the
layout, run ``make views-update`` and commit ``views/`` together with the change.
``make signoff`` builds the views before it runs the sign-off command, whose
``rebuilt`` check compares ``views/`` with the build (Liberty figures within 1% or
0.5 ps).

``make test-views`` runs ``scripts/check_views.py``, which holds the abstract to the
pin table, the grid and the antenna rule and compares the clock-to-output of the
three corners, and then reads the abstract and the three Liberty files back in
OpenROAD (``flow/views_load.tcl``). ``make test-views-fails`` runs the same check
on a copy of the abstract with ``bs_valid`` on the north edge, ``cmd_ready`` without
antenna data, ``bs_data[0]`` without its diode, ``VDD`` on Metal5 and an obstruction
on TopMetal2, with the slow view in place of the fast one. It passes only when each
fault is reported.

Liberty check
~~~~~~~~~~~~~

``make own-liberty`` compares each Liberty view with the routed block it was
written from, one corner at a time (``flow/liberty_check.tcl`` and
``scripts/compare_liberty.py``). Each corner takes two timing sessions.

1. The block session loads the corner's cell and SRAM libraries, the routed
   database, the corner's SPEF and the same ``timing.sdc`` as the view, with
   propagated clocks. For every signal port it records the worst setup and hold
   slack of the paths that start or end there, and the port budget as the timer
   applies it: the early and late arrival at an input, and the setup and hold
   required time at an output, relative to the ideal clock edge. Both include the
   latency of the reference register that the budgets count from.
2. The wrapper session reads the view alone and a small netlist, written by the
   block session, in which ``u_block`` of cell ``avignon_aec`` has every pin tied to
   a top port of the same name. The same clocks, loads and port exceptions apply,
   and the input and output delays are the absolute budgets from the block
   session. The session records the same worst slacks.

The timing-model writer characterizes the setup and hold arcs of each input with
every other signal input at the largest slew of its own table, the pin's
``max_transition`` in the view (about 2.507 ns), in the late analysis. Where two
inputs meet at a gate, the late slew at the gate's output then comes from the other
input, and every delay behind the gate grows. The block session therefore records the
inputs' slacks a second time under that condition: each other input at its
``max_transition`` from the view being checked (for the late analysis, written by
``scripts/compare_liberty.py slews``), the input itself at slew 0. The outputs' arcs
come out as at slew 0 and are compared there.

The comparer pairs the slacks port by port and writes every pair, largest
difference first, to ``build/flow/avignon_aec/own/liberty/<corner>/table.txt``: the
block's slack at slew 0, the block's slack under the view's condition (an output's
is the one at slew 0), the view's slack, and the difference of the view from the
second and from the first. A port with a constrained path on one side must have one
on the other. The check fails on a missing port, a slack on one side alone, an input
without its second slack, an unparsed line, a session that did not finish, or a
difference outside the tolerance below.

=============================================  ===========
Difference, view minus block                   Tolerance
=============================================  ===========
view shows more slack, either block figure     2 ps
view shows less slack, under the view's        10 ps
condition
=============================================  ===========

An optimistic view hides misses at the chip, so only rounding and table
interpolation are allowed there, against the block at slew 0 as well. The
pessimism that the condition adds to an input is listed and not bounded: it errs on
the safe side, and the chip meets it in full only where its own drivers are that
slow.

Until release 2.1 the block's inputs were compared at slew 0 alone, and the view's
input setup arcs came out up to 9.6 ps (release 1.0, ``bs_keep[0]``), 10.0 ps
(2.0) and 11.5 ps (2.1, ``s_axi_araddr[11]``, run route_11) more pessimistic than
the block; 2.1 then failed the 10 ps bound at the slow and typical corners. Under
the view's condition, the block's worst setup of ``s_axi_araddr[11]`` (to
``r_data[9]``, through the address decode that the address bits share) needs exactly
the view's 1.67168 ns at slew 0 instead of 1.66014 ns, and every input's slack
agrees with the view's to 0.1 ps but the bounded inputs ``rst_n``, ``axi_rst_n`` and
``test_mode`` (up to 4.7 ps; run liberty_01). With the other inputs' slews set for the early analysis as well, the
hold slacks no longer matched the view's, so the condition is a late one. The
earlier text here put the 9.6 ps of 1.0 down to registers with different clock
arrivals behind one table; that cause was not shown.

The wrapper's clocks are propagated. It has no tree, so each edge reaches the
block's clock pin at its ideal time, and the arcs add the routed tree's latency
themselves. With ideal clocks the timer instead takes the view's own insertion
delay (``max_clock_tree_path``, 1.51 ns at the slow corner) off the clock pin, and
every arc comes out short by the tree's latency.

The exceptions are handled as follows.

* ``set_max_delay -ignore_clock_latency`` from ``rst_n``, ``axi_rst_n`` and
  ``test_mode`` is copied. The block measures a bounded path to an output against
  the output delay as written, without the reference register's latency, which
  the wrapper's absolute output delay contains. The wrapper therefore bounds each
  of the 10 outputs that these inputs reach with its own ``set_max_delay -from
  -to``, set so that the required time equals the block's.
* The view's setup arcs from these inputs to the registers count from the clock
  pin, so the view cannot carry a bound that leaves the capture latency out. The
  block session therefore times their paths to the registers with the capture
  latency (``set_max_delay -from -to`` the registers' data pins, without
  ``-ignore_clock_latency``), and the bound itself is left to sign-off. In release
  2.6 the bound's worst path from ``rst_n`` ends at a register of the context unit
  through the test-mode bypass (5.64 ns at the slow corner), where the view shows
  5.90 ns (run route_22).
* ``set_false_path -hold`` from the same inputs is copied, so none of the three
  has a hold slack on either side. Their input delays have no early value.
* The derates are left out of the wrapper, because the view carries them.
* ``s_axi_bresp[0]`` and ``s_axi_rresp[0]`` are driven by tie cells and have no
  path. They get an output delay of 0 in the wrapper, so that any arc of the view
  to them would show as a slack on the view side alone.

The first run of the check, on views written without the scaling of the delay
arcs, failed at every corner: all 159 outputs and the three bounded inputs showed
81 to 247 ps more setup slack and 95 to 151 ps more hold slack in the slow view
than in the routed block, because the view's clock-to-output times were the
block's divided by 1.05 (late) or 0.95 (early). The scaling in
``scripts/finish_views.py`` follows from that run. Results of ``make own-liberty``
on the views of release 1.0 (run route_06):

===================  =====  ======  ==========================  =======  =======
Corner               Ports  Slacks  Largest difference          Outside  Verdict
===================  =====  ======  ==========================  =======  =======
``slow_1p08V_125C``  409    757     -9.6 ps, ``bs_keep[0]``     0        PASS
``typ_1p20V_25C``    409    757     -8.3 ps, ``bs_keep[0]``     0        PASS
``fast_1p32V_m40C``  409    757     -6.7 ps, ``bs_keep[0]``     0        PASS
===================  =====  ======  ==========================  =======  =======

Each corner has 409 signal ports (the clock ports ``clk`` and ``axi_clk`` are not
compared). The largest difference is at setup, and the view never shows more than
0.2 ps more slack than the block. The clock pins' own arcs and the clock-tree path
groups are not compared.

Results on the views of release 2.2, from sign-off's extraction (run route_13):

===================  =====  ======  ==========================  ==============================  =======  =======
Corner               Ports  Slacks  Largest difference          Other inputs' slews add         Outside  Verdict
===================  =====  ======  ==========================  ==============================  =======  =======
``slow_1p08V_125C``  409    757     -6.2 ps, ``binrsp_valid``   -11.2 ps, ``s_axi_araddr[11]``  0        PASS
``typ_1p20V_25C``    409    757     -2.1 ps, ``binrsp_valid``   -9.6 ps, ``s_axi_araddr[11]``   0        PASS
``fast_1p32V_m40C``  409    757     -1.5 ps, ``binrsp_valid``   -6.1 ps, ``s_axi_araddr[11]``   0        PASS
===================  =====  ======  ==========================  ==============================  =======  =======

The largest difference is the clock-to-output setup of ``binrsp_valid``; its cause was
not traced. The views of 2.1 gave the same largest differences under the corrected
check (runs liberty_01, route_12).

``make own-liberty-fails`` scales the setup constraint of ``bs_valid`` to ``clk``
by 1.1 in a copy of the slow view (``scripts/bad_liberty.py``) and requires the
check to fail with ``bs_valid`` flagged. On the views of release 1.0 it failed
with a difference of -236.8 ps for ``bs_valid`` at setup.

ECO stages of releases 2.3 and 2.4
----------------------------------

Releases 2.3 and 2.4 were metal-only ECOs on the routed database of release 2.2:
each joined spare gates that 2.0 placed, and every base layer stayed. Their RTL and
testbench patches (``eco/`` and ``eco/2.4/``), their plans of spare gates, the stage
(``flow/eco.mk``, ``flow/eco_metal.tcl``), the mask and abstract comparisons
(``flow/masks.mk``) and their sign-off configurations
(``signoff/avignon_aec_eco.toml``, ``signoff/avignon_aec_2.4.toml``) stay in the tree
outside the build and CI. They run at commit 340fbcd, the release commit of 2.4,
where ``make eco24-views`` and ``make signoff`` build and sign off both levels, and
``make release-build RELEASE=2.4`` runs them from that commit. Release 2.5 is a new layout from the RTL, and ``rtl/`` holds the
changes of 2.3 and 2.4 with those of 2.5.

The stage read the final database of the level below, with its metal fill, and that
level's SPEF views from sign-off's extraction. For each gate of the plan it took the
nearest free spare of the kind named whose used pins no other net's Metal2 wire or
Via1 or Via2 cut covered within 0.3 um, moved its inputs from the ties to the logic
and the listed pins onto its output, and routed the touched nets again around every
other net's wires and the metal fill, which stayed in place. Since the kit keeps
metal 0.42 um from fill, the stage failed on a new wire closer than that to any fill
shape (run eco_03). The ECO configurations include the same limits, with a
``[frozen]`` table that keeps the base layers, placement, clock tree, pins and
outline of the level below, and goals of no cell added, removed, resized or moved.

Integration notes
-----------------

* The block's supply pins are the TopMetal1 straps (vertical, 3.0 um wide, every
  100.32 um for each net). Join them from TopMetal2 of the chip. The block uses no
  TopMetal2 and has no fill on TopMetal1 or TopMetal2, so fill both at the chip.
* Signal pins are on Metal2 (south) and Metal3 (west and east), at the edges that
  the pin table gives.
* The rising edges of ``clk`` and ``axi_clk`` must reach the block's pins within
  0.20 ns of each other, and the block's own trees are balanced within 150 ps.
* ``rst_n`` and ``axi_rst_n`` may change at any time; each is synchronized in its
  own domain. ``test_mode`` may change only while both domains are in reset.
* Port budgets count from the mean clock arrival at the block's registers. The
  hand-off SDC states them, and the Liberty views of ``make views`` carry the
  timing of the routed block at each corner, with the block's 5% derates.
* Every input that reaches a gate has an antenna diode, and the abstract gives the
  gate and diffusion area of every signal pin for the chip's antenna repair.
