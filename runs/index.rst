Runs 
====

Every run that decided something has a record in this folder, named in the first
column. Slack is the worst over the modes and corners that the run timed (setup at the
slow corner, hold at the fast one); a dash marks a figure that the stage does not give.
Area is the standard-cell area without the macros.

==========  ===================  ==========  ========  =========  ========  ===  ==========  =============================================
Run         Stage reached        WNS (ns)    TNS (ns)  Hold (ns)  Overflow  DRC  Area (mm2)  Decided
==========  ===================  ==========  ========  =========  ========  ===  ==========  =============================================
synth_01    synthesis            -1.93 est   -         -          -         -    1.73        restructure the motion units
place_01    global placement     -5.16       -18,218   -          -         -    1.19        pipeline the factor table and scaler operands
route_01    GDS, whole sign-off  -1.213      -707.9    +0.042     0         0    1.45        restructure the motion units, hold the parser
synth_02    synthesis            +0.009 est  -         -          -         -    1.12        size accepted, planned size corrected
sizing_01   synthesis, 5 values  +0.004 est  -         -          -         -    1.08        MV_SCALERS stays 4
route_02    GDS, whole sign-off  +0.046      0         +0.067     0         0    1.35        fix the crossing and mutation failures
ci_01       global placement     +0.07       0         -          -         -    1.19        the 5% placed-timing target is met
place_02    global placement     -0.038      -0.072    -0.510     -         -    1.19        no RTL change for the placed timing
route_04    GDS, whole sign-off  +0.017      0         +0.052     0         0    1.34        RTL freeze; every check but record passes
route_05    GDS, whole sign-off  +0.017      0         +0.052     0         0    1.34        SIGNOFF PASS
cts_01      GDS, slack, trials   +0.153      0         +0.056     0         0    -           clock-tree plan, decap cells and margins
binlat_01   none                 -           -         -          -         -    -           bin-latency target not attempted
route_06    GDS, whole sign-off  +0.101      0         +0.054     0         0    1.35        SIGNOFF PASS of release 1.0 (574ce48)
release_01  whole sign-off       +0.101      0         +0.054     0         0    1.35        signoff --release: SIGNOFF PASS
eco_01      ECO layout, checks   -1.609      -         +0.054     0         0    1.35        ECO 1: patch, repair of its logic, targets
eco_02      ECO, whole sign-off  +0.096      0         +0.054     0         0    1.35        SIGNOFF PASS of the ECO level (738df42)
release_02  ECO, whole sign-off  +0.096      0         +0.054     0         0    1.35        signoff --release on 1.1 (1cae620): SIGNOFF PASS
route_07    both levels, whole   +0.101      0         +0.054     0         0    1.35        SIGNOFF PASS of both levels (1cae620)
rebuild_01  GDS and views        -           -         -          -         -    -           1.1 rebuilt from 1cae620, 5 of 5 checksums equal
power_01    analysis of 1.1      -           -         -          -         -    -           goals of 2.0: 27.0 mW, 75,000 cells, 90% gated
synth_03    synthesis            -           -         -          -         -    1.09        2.0 synthesis: 70,172 cells against 80,172
place_03    global placement     -0.290      -0.767    -          -         -    1.27        RTL freeze of 2.0 at b2c5e0e, pins of 1.1 kept
route_08    GDS, whole sign-off  +0.166      0         +0.057     0         0    1.29        first 2.0 layout: pins moved, keep 1.1's
route_09    GDS, whole sign-off  +0.229      0         +0.061     0         0    1.29        SIGNOFF PASS of 2.0 with --record; skew 0.311 ns
release_03  whole sign-off       +0.229      0         +0.061     0         0    1.29        signoff --release on 2.0 (4745042): SIGNOFF PASS
route_10    whole sign-off       -           -         -          -         -    1.29        make signoff on 2.0 stopped after gatesim, no verdict
ir_01       reports of 08, 09    -           -         -          -         -    -           the IR rise of 2.0 is local; no grid change
clock_01    GDS and extraction   +0.210 est  -         -          0         -    -           2.1's tree: rule-based estimates, 320 um wires
release_04  whole sign-off       +0.370      0         +0.081     0         0    1.30        signoff --release on 2.1 (f3c8daa): SIGNOFF PASS
route_11    GDS, whole sign-off  +0.370      0         +0.081     0         0    1.30        SIGNOFF PASS with --record; own Liberty check misses
grid_01     analysis of 2.1      -           -         -          -         -    -           fast power 31.1 mW, peak 478 mW, grid model
capture_01  capture-mode paths   +31.675     -         +0.083     -         -    -           capture times register paths at 40 ns
rebuild_02  GDS and views        -           -         -          -         -    -           2.1 rebuilt from f3c8daa, 5 of 5 checksums equal
liberty_01  own Liberty check    -           -         -          -         -    -           views characterized with other inputs slow
views_01    views of 2.1         -           -         -          -         -    -           views from sign-off's extraction: release 2.2
route_12    GDS, whole sign-off  +0.370      0         +0.081     0         0    1.30        make signoff on 076c8a8: PASS, own checks pass
route_13    GDS, whole sign-off  +0.370      0         +0.081     0         0    1.30        release 2.2 (327bdc5): --release PASS, own checks pass
rebuild_03  GDS and views        -           -         -          -         -    -           2.2 rebuilt from 327bdc5, 5 of 5 checksums equal
route_14    GDS, whole sign-off  +0.370      0         +0.081     0         0    1.30        make signoff on dd0ba30: PASS, own checks pass
eco_03      ECO layout, 6 runs   +0.370      0         +0.081     0         0    1.30        release 2.3: 3 spares, 9 nets, fill kept
abort_01    ABORT cases          -           -         -          -         -    -           new cases fail on 2.2, pass on 2.3
route_15    both levels, whole   +0.370      0         +0.081     0         0    1.30        2.2 and 2.3 (8ca824f): both SIGNOFF PASS
rebuild_04  GDS and views        -           -         -          -         -    -           2.3 rebuilt from 8ca824f, 5 of 5 equal
route_16    ECO, --release       +0.370      0         +0.081     0         0    1.30        signoff --release on 2.3: SIGNOFF PASS, 32
abort_02    ABORT end places     -           -         -          -         -    -           end places fail on 2.3, pass on 2.4, 12 runs
eco_04      ECO layout, 3 runs   +0.180      0         +0.081     0         0    1.30        release 2.4: 16 spares, 38 nets, fill kept
route_17    2.4, --record        +0.180      0         +0.081     0         0    1.30        21 figures of 2.4 recorded; lock failed, fixed
route_18    three levels, whole  +0.370      0         +0.081     0         0    1.30        out of memory: 2.3 PASS, 2.2 and 2.4 stopped
release_05  2.4, --release       +0.180      0         +0.081     0         0    1.30        2.4: SIGNOFF PASS, 31; own and ECO checks pass
fix_01      RTL, tests           -           -         -          -         -    -           seven faults: tests fail on 2.4, pass on 2.5
route_19    GDS, three layouts   +0.261      0         +0.088     0         0    -           new run from the RTL closes; one open net once
route_20    views, --record      +0.261      0         +0.088     0         0    1.29        21 figures of 2.5; gating compare on 2.2's RTL
route_21    GDS, whole sign-off  +0.261      0         +0.088     0         0    1.29        2.5 (c3dfc0b): SIGNOFF PASS, own checks pass
fix_02      RTL, tests           -           -         -          -         -    -           two faults: tests fail on 2.5, pass on 2.6
route_22    GDS, views, --record +0.211      0         +0.073     89 adj    0    1.32        21 figures of 2.6; Liberty check mended
route_23    GDS, whole sign-off  +0.211      0         +0.073     89 adj    0    1.32        2.6 (13e44b3): SIGNOFF PASS, own checks pass
==========  ===================  ==========  ========  =========  ========  ===  ==========  =============================================

"est" marks an estimate: the synthesis tool's of the layout, or in clock_01 the flow's after the tree. The global-route overflow
is zero in every routed run up to route_21; in route_22 89 tracks stand above the
router's adjusted capacity on 76 gcell edges, none short of tracks, and the router's
checker found no violation in any run.
