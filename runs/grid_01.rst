grid_01: fast-corner power, peak estimate and grid model of 2.1
===============================================================

The integration notes gave the fast-corner power, the peak estimate and the grid
model's drops from the layout of release 1.0 (run route_04). This run made them again
on the routed layout of 2.1.

What was run
------------

In a folder outside the checkout that held the routed DEF of commit f3c8daa (checksum
``3a27cd62...``), sign-off's typical and fast extraction of that layout (``signoff run
--only parasitics``), its ``SPECIALNETS`` section, and the workload activity written by
sign-off's power check in run release_04 (same layout), by hand:

* ``scripts/grid/power.tcl`` in openroad, at the fast corner with the workload
  activity, at the typical corner with the same, and at the fast corner with every net
  toggling once a core cycle (activity 1.0);
* ``scripts/grid/rails.py`` on the fast corner's instance powers at 1.32 V, for the
  workload and for the peak (with the SRAM currents of the Liberty's energy per
  access: 9.86, 8.11, 4.93 and 4.05 mA by shape), with the strap joined at two and at
  three points.

Results
-------

=====================================  ===================  ===================
Figure                                 Workload             Peak estimate
=====================================  ===================  ===================
power, fast corner                     31.1 mW              390.9 mW cells +
                                                            87.2 mW SRAMs = 478 mW
current, fast corner                   16.92 mA cells,      296.13 mA cells,
                                       6.66 mA SRAMs        66.07 mA SRAMs
drop, rails and stacks                 1.10 mV (VDD)        4.00 mV (VSS)
worst Metal1 rail current              110 uA               353 uA (limit 440)
worst via stack current                60 uA                217 uA (limit 2,800)
strap joined at its two ends           2.5 mV               29.8 mV
strap also joined at mid-height        1.1 mV               8.5 mV
=====================================  ===================  ===================

The typical corner with the workload activity gives 25.0 mW, against sign-off's
workload figure of the same layout in route_11.

What it says
------------

The workload's fast-corner power fell from 71.3 mW (1.0) to 31.1 mW with the clock
gating of 2.0. The peak estimate hardly moved (474 to 478 mW), since it toggles every
net regardless of the gates. At the peak a strap joined only at its ends drops 29.8 mV,
over the 26.4 mV of 2% at the fast corner, so the integration notes' instruction to
join every strap at least once between its ends stands. The worst rail carries 353 uA
of its 440 uA at the peak (271 uA in 1.0), a margin of 1.25. Dynamic drop was not
analysed.
