route_14: make signoff on a clean clone of the release 2.2 records commit
=========================================================================

A clean clone of commit dd0ba30 (release 2.2 with its release note, records and
release build; no input of the layout or the views differs from 327bdc5) beside the
project's parent folder, in an empty home, ran ``make signoff`` from 19:08 to 20:33
UTC: ``make views`` (the whole flow, sign-off's extraction and the views), then
``signoff run signoff/avignon_aec.toml -j 4``, then every own check::

  PASS  rebuilt      4 of 4 items passed, 2 s
  PASS  lock         3 of 3 items passed, 2 s
  PASS  slack        45 of 45 items passed, 1789 s
  PASS  rtl          7 of 7 items passed, 3174 s
  PASS  gatesim      24 of 24 items passed, 3894 s
  PASS  mutants      2 of 2 items passed, 4205 s
  SIGNOFF PASS avignon_aec: 31 passed; not applicable: frozen, levels, faults

  scan shift: PASS, 3197 bits compared, 10 SRAMs unchanged
  clock balance: slow core_clk skew 0.214 ns, within 0.250 ns
  clock balance: slow axi_clk to core_clk 0.075 ns, within 0.150 ns
  clock balance: fast core_clk skew 0.097 ns, within 0.150 ns
  clock balance: fast axi_clk to core_clk 0.032 ns, within 0.150 ns
  liberty check: slow_1p08V_125C: 409 ports, 757 slacks, largest difference -6.2 ps at binrsp_valid setup, 0 outside -10.0/+2.0 ps, 0 other problems, PASS
  liberty check: typ_1p20V_25C: 409 ports, 757 slacks, largest difference -2.1 ps at binrsp_valid setup, 0 outside -10.0/+2.0 ps, 0 other problems, PASS
  liberty check: fast_1p32V_m40C: 409 ports, 757 slacks, largest difference -1.5 ps at binrsp_valid setup, 0 outside -10.0/+2.0 ps, 0 other problems, PASS
  own checks: all passed

``make signoff`` ended with status 0. The routed DEF has the checksum ``3a27cd62...``,
and setup (+0.370 ns), hold (+0.081 ns) and power (25.08 mW) equal those of route_13.
The commit that adds this record changes the record, the table of runs and the
README only.
