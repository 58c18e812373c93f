power_01: power split of release 1.1 and the gating estimate of derivative 2.0
==============================================================================

This run splits the signed-off workload power of release 1.1 into the clock network,
the registers, the logic and the macros, measures how often each group of the motion
units loads in the workload run, and from both estimates the power, the synthesis cells
and the share of gated flops of derivative 2.0. No 2.0 netlist was built.

Inputs
------

The layout figures come from the ECO level's sign-off in route_07 (workload activity,
corner ``typ_1p20V_25C``). The files lie in ``build/eco/`` of that run's clone:

* ``signoff/report.json`` (``power_mw`` 58.79, ``synth_cells`` 80,162)
* ``signoff/power/instances.tsv``, the power of every leaf instance, and
  ``signoff/power/power.tcl``, which names the cell Liberty
  ``sg13g2_stdcell_typ_1p20V_25C.lib``
* ``signoff/activity/activity.tcl``, the toggle rate and duty of every pin
* ``signoff/layout/final.v``, the netlist of the database that the power was computed
  on. ``final/avignon_aec.v`` does not match it, because it lacks the port diodes, and
  the split stops on it with 223 powered instances that it lacks.
* ``synth/avignon_aec.v``, the ECO level's synthesized netlist of the 1.1 RTL (80,172
  cells with the 10 macros), for the hold logic

The load counts come from the top-level testbench on the RTL of commit c1d5ef8, which
equals 1cae620 with ``eco/rtl.patch`` applied, and again on the RTL of 31e8d59, whose
motion units differ only by the ``scan_en`` ports. Both runs printed the same counts.

Commands
--------

The load counts are written by ``tests/unit/power/run.sh``. It builds the testbench in
Verilator with the counters of ``tests/unit/power/motion_loads.sv`` bound into it,
runs ``+test=workload +period_ns=8.695`` from the repository root and checks that the
bench passed and that the counters saw every command of the case. The build takes
about 20 minutes on four threads. To count on a committed RTL rather than the work
tree, export its ``rtl/`` first::

   mkdir -p /var/cache/avignon_build/power/rtl_31e8d59
   for f in $(git ls-tree --name-only 31e8d59 rtl/); do
     git show 31e8d59:$f > /var/cache/avignon_build/power/rtl_31e8d59/${f#rtl/}
   done
   BUILD=/var/cache/avignon_build/power/loads_31e8d59 \
       RTL=/var/cache/avignon_build/power/rtl_31e8d59 tests/unit/power/run.sh

The split, the groups and the estimate, then the share, from the clone's root::

   python3 scripts/power_split.py build/eco/signoff/power build/eco/signoff/layout/final.v \
       --loads /var/cache/avignon_build/power/loads_31e8d59/workload.log --synth build/eco/synth/avignon_aec.v
   python3 scripts/gated_share.py build/eco/signoff/layout/final.v

Split of release 1.1
--------------------

The clock network is found by a trace from ``clk`` and ``axi_clk`` through buffers,
inverters and clock gates. It reaches 1,584 nets, 1,536 buffers and 46 gates, and ends
on 9,379 flop and 15 macro clock pins and two antenna diodes. The four classes equal
the sign-off's clock, sequential, combinational and macro figures to the microwatt::

  power_split: sum 58.795 mW, sign-off power_mw 58.795, difference -0.000% (at most 0.5%)

===============  =========  ========  =========  =======  ======  =====
Class            Instances  Internal  Switching  Leakage  Total   Share
===============  =========  ========  =========  =======  ======  =====
Clock network    1,582      8.011     8.189      0.001    16.200  27.6%
Registers        9,379      32.756    0.133      0.006    32.895  55.9%
Logic            248,402    0.834     2.124      0.010    2.967   5.0%
Macros           10         6.715     0.015      0.002    6.732   11.4%
Sum              259,373                                  58.795
===============  =========  ========  =========  =======  ======  =====

Powers are in mW, and the logic count includes the filler cells, which draw nothing.

Of the registers' internal power, 31.336 mW is drawn at the clock pins and 1.420 mW at
the data and output pins. The clock pin share is taken from the Liberty, as the timer
computes it: the energy of each ``internal_power`` group of pin ``CLK`` at a slew of
55.7 ps (the largest at the typical corner), averaged over rise and fall, times the
duty of its ``when`` condition from the pins' duties, times the pin's toggle rate. For
the 707 flops whose other pins never toggle, this model gives their whole internal
power within 1.56%. The 6,709 flops on an ungated clock draw 4.333 uW each at their
clock pins, and the 2,670 flops behind a gate 0.850 uW.

The clock gates of 1.1 serve 2,670 of the 9,379 flops of the netlist (0.28468). The
RTL count of 2,687 in "Clock gating" includes 17 flops that synthesis removed (16 of
the slot registers and one request register).

Motion unit groups
------------------

The counters sample, at every falling edge of ``clk``, the load condition of each
element as the always_ff block of the RTL writes it. The workload run has 17,987
cycles, and the bench passed with its usual figures (bin rate 1.0468, command latency
11, bin latency 5)::

  counts: 957 commands seen at the port and at the queue

=============  ========  ==============  ===========  =================  ==========
Counter        Elements  Element loads   Cycles with  Share per element  Share with
                                         any load                        any load
=============  ========  ==============  ===========  =================  ==========
ring           32        1,988           802          0.00345            0.04459
slot_word      32        224             224          0.00039            0.01245
factor_table   1         85              85           0.00473            0.00473
queue_entry    4         92              92           0.00128            0.00511
pu_vector      8         851             641          0.00591            0.03564
in_record      1         447             447          0.02485            0.02485
params         1         5               5            0.00028            0.00028
current        1         14              14           0.00078            0.00078
load_cell      1         252             252          0.01401            0.01401
far            2         28              28           0.00078            0.00156
operand        4         1,259           457          0.01750            0.02541
product        4         1,259           457          0.01750            0.02541
fifo_entry     2         239             239          0.00664            0.01329
transport      1         957             957          0.05321            0.05321
output         1         957             957          0.05321            0.05321
marks          4         433             433          0.00602            0.02407
=============  ========  ==============  ===========  =================  ==========

``factor_table`` counts ``setup_active``, the enable of the table's single gate. The
PU vector words are counted with the spatial fetch and the cycle after it taken for
PU 0 without their source conditions, so that counter is a bound from above. Every
other counter is the exact load condition.

The estimate gates each group as "Clock gating", section Motion units, lists it: one
gate per element for the ring, the collocated slot words, the write queue entries, the
far cells, the scaling units, the FIFO entries and the marks, and one gate per group
for the rest. A gate's flops then clock in the share of cycles in which their element
loads, so the saving of their clock pins is that power times one less the share. The
clock network is assigned to the sinks below each of its cells. The saving of the
cells that drive the flops directly is the low bound of the tree saving, and the
saving of the whole path up to the port is the high bound, because the tree that is
left above a gate drives one gate pin instead of the group.

==================================  =====  ======  ==========  ======  =====  ======  ==============  =====  ==========
Group                               Flops  Power   Clock pins  Tree    Gates  Load    Saving          Exact  Hold cells
==================================  =====  ======  ==========  ======  =====  ======  ==============  =====  ==========
Neighbour store ring                2,272  9.964   9.878       4.532   32     0.0034  13.28 to 14.36  yes    3,229
Collocated CTU slots                1,312  5.318   5.276       2.601   32     0.0004  7.28 to 7.87    yes    2,285
Temporal factor table               352    1.716   1.704       0.687   1      0.0047  2.21 to 2.38    no
Line store write queue              340    1.465   1.453       0.727   4      0.0013  1.99 to 2.18    yes    462
PU vectors                          256    1.045   1.031       0.580   1      0.0356  1.42 to 1.55    no
Predictor input record              191    0.854   0.840       0.420   1      0.0249  1.12 to 1.23    yes    93
Predictor slice parameters          75     0.362   0.359       0.158   1      0.0003  0.47 to 0.52    yes    107
Current CTU registers               28     0.126   0.125       0.064   1      0.0008  0.17 to 0.19    yes    30
Line store load and far cells       213    1.033   1.025       0.466   3      0.0052  1.37 to 1.48    yes    183
Scaling unit registers              516    2.573   2.529       1.124   8      0.0175  3.30 to 3.59    no
Collocated FIFO entries             104    0.421   0.416       0.199   2      0.0066  0.57 to 0.61    yes    102
Command queue transport and output  128    0.549   0.521       0.288   2      0.0532  0.70 to 0.77    yes    76
Command queue marks                 104    0.405   0.399       0.215   4      0.0060  0.56 to 0.61    yes    202
Groups together                     5,891  25.831  25.555      12.060  92             34.44 to 37.34         6,769
==================================  =====  ======  ==========  ======  =====  ======  ==============  =====  ==========

Power, clock pins, tree and saving are in mW. Load is the share of cycles in which a
gate of the group passes the clock, averaged over the group's flops. Hold cells are
those of the synthesized netlist that read a flop's output and feed only its data
input, the hold logic of ``if (load) q <= d``. They disappear where the enable equals
the load condition (exact). The factor table and the PU vectors keep their own load
conditions under a wider enable, and the scaling units load in every cycle today and
have no hold logic.

The flop counts are those of the netlist. The table of "Clock gating" gives 165 for
the input record, which has 175 flops of ``in_record`` and 16 of ``in_stamp``. It
gives 284 for the load and far cells, which counts the corner cell twice, since it is
``far[0]``. Its 120 for the scaling units is the count of one unit (129 flops). The
current CTU registers include ``left_in_slice`` and ``above_in_slice``, which load with
``ctu_enter`` in the same block. A further 328 flops of the three units stay on the
ungated clock.

Expected figures of 2.0
-----------------------

The 92 new gates are taken at the mean power of the 46 gates of 1.1, 2.2 uW each. The
removed hold cells drew 0.004 mW, since their inputs hardly toggle. Three costs are
not in the central estimate, so they set its upper end:

* Enables as wide as any load of their group, where a per-element enable is not met,
  cost 0.685 mW (printed by the script).
* Without hold logic a data pin follows its source in every cycle. The hold cells'
  input activity bounds the extra internal power at 0.1 mW (a one-off calculation on
  the same files, not part of the script).
* A registered enable at each new gate adds 92 flops on the ungated clock, at 4.33 uW
  of clock pins and 2.05 uW of tree each (the means of 1.1), 0.59 mW together.

==================================  ==================  =================
Item                                Low estimate (mW)   High estimate (mW)
==================================  ==================  =================
Release 1.1                         58.795              58.795
Clock pins of the gated flops       -25.369             -25.369
Clock tree                          -11.968             -9.072
Hold cells                          -0.004              -0.004
New gates                           +0.200              +0.200
Wide and registered enables, data                       +1.375
Derivative 2.0                      21.653              25.924
==================================  ==================  =================

The synthesized netlist loses 6,769 hold cells of the exact groups and 626 buffers and
inverters that drive only them, 7,395 cells, and gains 92 gates and their enables. Most
enables are decodes that already exist and now drive one gate pin instead of the hold
cells, so one to three cells a gate are allowed, and the high end adds a registered
enable of one flop and two cells at each gate. The rule of about two cells per bit
gives 9,534 for the 4,767 bits of the exact groups. The routed netlist has 6,227 hold
cells in these groups, so the count depends on the netlist's form by about 540 cells.

The gated share becomes (2,670 + 5,891) / 9,379 = 0.9128 if the flop count stays.

================  ==============  =========================  ============
Figure            Release 1.1     Derivative 2.0, expected   Goal
================  ==============  =========================  ============
``power_mw``      58.79           23.1 (21.7 to 25.9)        at most 27.0
``synth_cells``   80,162          73,050 (72,950 to 73,410)  at most 75,000
Gated share       0.2847          0.913                      at least 0.90
================  ==============  =========================  ============

The power goal lies 1.1 mW (4%) above the high estimate, because the estimate does not
build the new clock tree to the 138 gates and does not count the enable logic's own
power. The cell goal lies about 1,600 cells (2%) above the high estimate, which covers
the 540 cells of the hold count's spread and a change of 1% in the 51,700 cells of the
three units when they are synthesized again. It fails if a large group such as the ring (3,229 hold cells) ends with an enable wider than its
load condition. The share goal allows 119 fewer gated flops, enough for a registered
enable at each new gate (0.904) or for leaving the two smallest groups on the ungated
clock (0.902).

Checks
------

``scripts/power_split.py`` fails when the four classes differ from ``power_mw`` by
more than 0.5%, when a netlist cell has no power row or a powered row no cell, or when
the clock trace misses a flop. ``scripts/gated_share.py`` fails on a line it cannot
read, on a flop clock that does not trace to a port or a gate, and below the least
share. Each was seen to fail on a bad input:

==========================================  ==========================================================
Input                                       Result
==========================================  ==========================================================
1.1 netlist, ``--min 0.5``                  ``FAIL, share 0.28468 is below the least share 0.50000``
GCLK of the interval gate on a new net      ``FAIL, 36 flops have a clock that does not trace ...``
GCLK of the interval gate on a leaf net     ``FAIL, 123 flops ...``, the leaf net has two drivers
Gate's clock buffer fed from a leaf net     ``FAIL, share 0.28084 is below the least share 0.28460``
A line ``garbage here;`` inserted           ``FAIL, unparsed.v:5000: expected '(', found ';'``
``--config signoff/avignon_aec.toml``       ``FAIL, ... has no gated_flop_share_min in its [vars] table``
``power_mw`` raised by 1%                   ``FAIL, the four classes add up to 58.795 mW, not to 59.383 mW``
``instances.tsv`` without ``clkbuf_0_clk``  ``FAIL, 1 netlist cells have no power row, ...``
Load log with 950 queue takes               ``FAIL the case has 957 commands, the counters saw ...``
Load log without ``BENCH PASS``             ``FAIL the bench did not pass``
==========================================  ==========================================================

The interval gate is ``u_arith_decoder.u_interval_gate.u_cell`` and the leaf net
``clknet_leaf_12_clk``, which also clocks the gate. With the gate's first clock buffer
fed from that net, its 36 flops are ungated, and the unchanged netlist passes at
``--min 0.2846`` with 0.28468.

A candidate configuration with ``gated_flop_share_min = "0.90"`` and the two goals
passed ``signoff validate``. On it the share check fails on 1.1, as it must.

Not run or unchecked
--------------------

* No RTL of 2.0 was synthesized or laid out, so every 2.0 figure is an estimate.
* Only the workload run was counted, with seed 1. The enables of 2.0 may be registered
  supersets of the load conditions, which the upper end of the power estimate covers
  only as far as the group-wide shares.
* The clock pin energies use one slew for every flop. The tree model assigns power by
  sink count and builds no tree.
* The work-tree RTL of other changes in progress was not counted.
