views_01: the timing views of 2.1 against views from sign-off's extraction
==========================================================================

The views of releases 1.0 to 2.1 were written from the flow's own extraction of the
routed layout (``6_final.spef``, capacitances scaled by 1.12 and 0.88 for the slow
and fast corners), which reads the wires' resistance two to three times lower than
sign-off's extraction (run clock_01). This record measures what that did to the
Liberty arcs.

What was run
------------

On the layout of 2.1 (routed DEF ``3a27cd62...``, the development build),
``signoff run signoff/avignon_aec.toml --only parasitics`` wrote sign-off's SPEF at
the three corners in 4 minutes 51 seconds (``PASS parasitics 3 of 3 items``). The
same command ran before on the same layout in route_11: apart from the ``*DATE``
line the slow and fast files are equal byte for byte. Sign-off scales the
capacitances of its one extraction by 1.12 and 0.88 as the views did. ``make views``
with the SPEF rule now taking those files wrote the three Liberty files, each from a
session with one corner loaded, as before. ``python3 scripts/compare_views.py --old
<views of f3c8daa> --new build/flow/avignon_aec/views`` compared them with the
committed views of 2.1.

Result
------

The abstract is unchanged. The first entry of each table (least slews and load),
view of 2.2 minus view of 2.1, by type of arc::

  slow_1p08V_125C
    hold_rising: 438 tables, change -8.3 ps (s_axi_wdata[11]) to +78.8 ps (binreq_valid), median +54.2 ps
    setup_rising: 450 tables, change -112.7 ps (bs_keep[0]) to +52.3 ps (scan_en), median -53.1 ps
    rising_edge: 318 tables, change -23.1 ps (cmd_valid) to +62.4 ps (col_ready), median +24.9 ps
    rising_edge early: 318 tables, change -5.3 ps (scan_out[2]) to +53.9 ps (binrsp_grant), median +22.5 ps
    combinational: 60 tables, change -67.1 ps (cmd_valid) to +20.7 ps (col_ready), median -15.4 ps
    max_clock_tree_path: 4 tables, change +21.2 ps (axi_clk) to +58.9 ps (clk), median +43.0 ps
  typ_1p20V_25C
    hold_rising: 438 tables, change +2.1 ps (scan_en) to +71.1 ps (binreq_valid), median +53.5 ps
    setup_rising: 450 tables, change -78.4 ps (bs_keep[0]) to +82.5 ps (scan_en), median -49.7 ps
    rising_edge: 318 tables, change +15.4 ps (cmd_valid) to +76.3 ps (col_ready), median +33.1 ps
  fast_1p32V_m40C
    hold_rising: 438 tables, change +4.8 ps (scan_en) to +66.3 ps (binreq_valid), median +52.4 ps
    setup_rising: 450 tables, change -60.9 ps (bs_valid) to +95.8 ps (scan_en), median -47.0 ps
    rising_edge: 318 tables, change +20.6 ps (irq) to +74.3 ps (col_ready), median +37.0 ps

The clock reaches the registers later under sign-off's extraction: the views'
insertion delay of ``clk`` rises by 59 to 62 ps. An input's hold requirement rises
with the capture clock's latency and its setup requirement falls; a clock-to-output
delay rises with the launch clock's. The views of 2.1 therefore stated up to 79 ps
less hold at the block's inputs than the block's sign-off timing gives, which is
optimistic for the chip. The delay tables' first load point moves with the output
net's own capacitance, so the first entries of the clock-to-output and combinational
arcs compare loads that differ slightly; the compare script reads 152 (slow) to 233
(fast) tables with other index points.

The own Liberty check (``make own-liberty``) of the new views against the block with
the same SPEF passed at all three corners in the development build: largest
difference -6.2 ps (slow), -2.1 ps (typical) and -1.5 ps (fast), the other inputs'
slews adding up to -11.2, -9.6 and -6.1 ps at ``s_axi_araddr[11]``. ``make
test-views`` passed, with every clock-to-output of the fast view below the typical
and the typical below the slow. The views' sessions report 874 unannotated drivers,
none with a load: 612 spare-cell outputs, 235 unused SRAM read-data bits and 27
inputs that reach no gate; the flow's SPEF left 847 (the 27 inputs have a net there).

Decided: from release 2.2 the views take sign-off's extraction (``make views`` runs
the sign-off command with its parasitics alone). The layout stays that of 2.1.
