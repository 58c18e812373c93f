route_08: first 2.0 layout, whole sign-off
==========================================

``make gds`` took the RTL frozen at b2c5e0e to GDS with the kept outline and wall,
and ``signoff run`` judged it in the working tree of commit 3f1e21e (goals written,
views of 1.0 still committed, no records of 2.0), on four threads, in 66 minutes::

  SIGNOFF FAIL avignon_aec (not signed off): 29 passed; failed: rebuilt, record; not applicable: frozen, levels, faults

Both failures were expected. ``rebuilt`` compared the 2.0 views with the committed
views of 1.0, and ``record`` compared the 2.0 figures with the rows of 1.0. Every
other check passed at the first attempt, among them slack in all three modes,
electrical, clocks, crossings, equivalence with the spare cells in the netlist,
DRC, LVS, power, IR, coverage and mutants, and the three goals of 2.0.

=============================  ================  ==================
Figure                         1.1 (eco_02)      2.0 (route_08)
=============================  ================  ==================
setup, func, slow              +0.096 ns         +0.166 ns
hold, func, slow and fast      +0.280, +0.054    +0.259, +0.057 ns
setup and hold, shift, slow    +27.088, +0.280   +27.023, +0.259 ns
setup and hold, capture        not timed         +27.023 slow, +0.073 fast ns
power, workload, typical       58.79 mW          24.66 mW
clock network                  16.20 mW (27.6%)  6.64 mW (26.9%)
registers                      32.90 mW          8.39 mW
logic                          2.97 mW           2.90 mW
macros                         6.73 mW           6.73 mW
synthesis cells                80,162            70,162
placed cells                   93,350            84,398
static IR drop                 0.87 mV           1.13 mV (0.094%)
lines and branches covered     97.9%, 97.2%      97.9%, 97.2%
mutants                        29/30, 19/20      29/30, 19/20
=============================  ================  ==================

The power check sees the gated clocks. The clock network draws 59% less and the
registers 74% less, and the clock network's share of the total falls from 27.6% to
26.9% (``scripts/power_split.py`` on the run's power folder, whose four classes equal
the sign-off figures). Power lies inside the estimate of run power_01 (21.7 to 25.9
mW) and under the goal of 27.0 mW. Four groups with a wide enable clock in most
cycles: the line store's write queue (0.37 mW, its enable follows the write pointer),
the load and far cells (0.21 mW), the command queue marks (0.10 mW) and the collocated
FIFO entries (0.10 mW). A tighter enable there would save up to 0.7 mW and was not
tried.

The comparison of the abstract with that of release 1.1 (``scripts/compare_views.py``
against the rebuild of run rebuild_01) found the outline and all 413 pins, but 347
signal pins at other places: ``bs_data[0]`` was at y = 1,286.88 um in 1.1 and at
1,270.08 um here. The pin placer orders each group inside its region as told, but
places the group by the netlist, so a changed netlist moves it. The floorplan
therefore takes the 411 signal pins of 1.1 from ``flow/kept_pins.tcl``, written by
``scripts/kept_pins.py`` from 1.1's routed DEF, and the layout was built again
(route_09).
