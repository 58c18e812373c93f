release_04: signoff run --release on 2.1
========================================

A clean clone of the release commit f3c8daa beside the project's parent folder, in an
empty home, ran ``make views`` from 15:05 to 15:08 UTC (the whole flow from the RTL to
GDS, then the views), then ``signoff run signoff/avignon_aec.toml --release -j 4``
until 15:51::

  PASS  rebuilt      4 of 4 items passed
  ...
  PASS  goals        9 of 9 items passed, 0 s
  PASS  record       23 of 23 items passed, 0 s
  SIGNOFF PASS avignon_aec: 31 passed; not applicable: frozen, levels, faults

The routed DEF has the checksum ``3a27cd62...`` of the development build. ``rebuilt``
found the committed views equal to the clone's. The record check compared the
figures with ``runs/signoff.csv`` as committed at f3c8daa, which held route_09's
figures of 2.0; every figure lay within its 2% (setup slack within 2% of the period),
and the new figures of 2.1 are recorded by route_11.

The run's figures::

  synth_cells=70162 die_area_um2=4.2602e+06 core_area_um2=4.1715e+06
  cell_area_um2=1.2969e+06 wire_length_um=5.0152e+06 power_mw=25.082
  period_ns=8.695 setup_slack_ns=0.37031 hold_slack_ns=0.080749
  timed_endpoints=57858 exceptions=8 excepted_endpoints=27394

Against 2.0 (route_09): setup +0.370 ns (+0.229), hold +0.081 ns (+0.061), power
25.08 mW (24.83), cell area 1.2969 (1.2947) mm2, wire length 5.015 (4.971) m. The
power splits (``scripts/power_split.py`` on the run's power folder and netlist) into
7.046 mW of clock network (6.78), 8.361 mW of registers (8.39), 2.942 mW of logic
(2.94) and 6.733 mW of macros (6.73). The IR check gave 1.12 mV (0.09%) on VDD and
0.88 mV on VSS (2.07 and 0.54 mV in 2.0, run ir_01). Mutants: the survivors are 3 and
111, as in 2.0.

Not run here: the own checks, which route_11 ran on the same layout.
