ir_01: the static IR drop of 2.0, route_08 against route_09
===========================================================

The static IR drop rose from 1.13 mV in route_08 to 2.07 mV in route_09, though only
the pins changed between the two layouts and the power stayed at 24.6 and 24.8 mW.
This record reads both runs' reports of sign-off's ir check (``ir/VDD.log``,
``ir/VSS.log`` and the node voltages ``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv``
of each run's output folder). Nothing was run again for it.

What the reports say
--------------------

==============================  ==========================  ==========================
Figure                          route_08                    route_09
==============================  ==========================  ==========================
power in the analysis           24.6 mW                     24.8 mW
worst drop on VDD               1.13 mV (0.09%)             2.07 mV (0.17%)
average drop on VDD             0.054 mV                    0.056 mV
worst node on VDD               Metal1, (703.68, 1406.16)   Metal1, (703.20, 1398.60)
nodes over 1.0 mV on VDD        37, x 702 to 773 um         31, x 702 to 781 um
worst rise on VSS               0.67 mV at (1181, 1334)     0.54 mV at (2092, 1304)
resistors in the VDD grid       611,968                     612,063
connectivity                    all shapes connected        all shapes connected
==============================  ==========================  ==========================

Why
---

Both runs have their worst VDD node at the same place: the west end of the cell rows
that start at the east halo of the bitstream buffer's SRAM (placed at x 10.08 um, 685.49
um wide, from y 1,398.60 um up), one row apart (y 1,406.16 in route_08, 1,398.60 in
route_09). Every node over 1.0 mV lies on that one stretch of Metal1 rail, 80 um long,
and the average drop is the same in both runs. A rail there is fed only from the east,
since the SRAM ends it at the west, so its drop grows with the current of the cells that
placement puts at its end; between the two runs the placement of those rows changed
with the pins. The grid's connectivity and its resistor count (611,968 and 612,063,
95 apart) show no strap, via or supply connection lost, and the worst VSS node is not
in that corner in either run.

So the rise is local, not a fault of the grid, and no change of the grid was made.
The drop stays far below the specification's limit of 2.0% in both runs. Not done: the reports give branch
currents, not currents by cell, and the cells at the end of that rail were not
summed, so the share of each cell in the rise is not shown.

Release 2.1
-----------

On the layout of 2.1 (run release_04, the same layout as route_11) the ir check gives
1.12 mV (0.093%) on VDD and 0.88 mV on VSS. The worst VDD node lies at (701.04,
1406.16), at the west end of the same rows beside the bitstream buffer's SRAM, and the
23 nodes over 1.0 mV lie on x 701 to 750 um of that row. So the same rail end is the
worst in all three layouts, and its drop follows the cells placed at it.
