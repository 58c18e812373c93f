# Avignon-AEC

Avignon-AEC is the entropy front end of an HD AVS2 set-top decoder. It takes slice
data on a 64-bit valid/ready port, decodes every bin of the CTU and CU mode and
motion syntax with a logarithm-domain arithmetic decoder at one context-coded bin or
two bypass bins per cycle, derives the motion vectors with picture-distance scaling
and collocated motion, and issues 64-bit CTU, CU and PU commands to reconstruction.
Between CUs it lends the decoder to the coefficient parser over a bin port. The block
is one flat level, `avignon_aec`, on IHP SG13G2 at 115 MHz, with ten SRAM macros.

![Routed layout of avignon_aec, release 2.4](doc/images/avignon_aec_2.4_routed.png)

The picture shows the routed block of release 2.4, drawn by `make eco24-picture` from
the layout of the second metal-only ECO: the bitstream buffer, context banks and CU
store in the north row, the motion line store and the command FIFO halves in the wall
and the south row, the two logic bands between them, and the vertical TopMetal1
supply straps. It is the layout of releases 2.1 and 2.2 with 9 nets routed again by
the ECO of 2.3 and 38 by that of 2.4, which the picture's scale does not show. Outline, macros, pins and
straps are those of releases 1.1 and 2.0.

## Release 2.4

Release 2.4 is the current release, commit 340fbcd (tag v2.4): release 2.3 with two changes of
function made in metal alone. An aborted slice now ends only at a CTU or CU boundary,
so a CU command is always followed by all of its PU commands (document "Avignon-AEC
interface", Command port, section Where an aborted slice ends, which gives the places
for each kind of CU with the rule of 2.3 beside them). In 2.3 the motion predictor
dropped the record in hand on the abort, so an ABORT that reached a slice in the few
cycles after a CU command lost that CU's PU commands (design review, R28); it now
finishes the CTU or CU under way first. `ID` reads `0x41454333`, with the revision in
bits 7:0, so software can tell 2.4 from 2.2 and 2.3 (R21). Fifteen spare gates and one
spare flop of those that 2.0 placed carry the change, 38 nets are routed again on
Metal1 to Metal5, and the cells, metal fill, pins, outline, grid and clock tree are
those of 2.3 (run eco_04). The RTL of the frozen level stays at b2c5e0e, and
`eco/2.4/` holds the change as patches of the RTL and the testbench, applied after
those of 2.3, and the plan of spare cells. The release note, document "Avignon-AEC
release 2.4", gives the checksums of the views and the masks that change.

| Run | Commit | What was run | Verdict |
|---|---|---|---|
| route_18 | 340fbcd | clean clone, empty home: plain `make signoff`, which rebuilt 2.2, the ECO of 2.3 and the ECO of 2.4 with DEF checksums and views equal to the release note's, then started the three sign-off runs side by side; a `--release` run of 2.4 in the development checkout beside it | status 2: the kernel stopped the runs of 2.4 and 2.2 and the `--release` run for memory; 2.3: SIGNOFF PASS, 31 passed, record compared, every own and ECO check passes |
| release_05 | 340fbcd | `make signoff-eco24 ECO24_SIGNOFF_ARGS=--release` in the clone of route_18: the sign-off of 2.4 with its release bars, after the figures were recorded in route_17, then every own and ECO check of the level | SIGNOFF PASS, 31 passed, lock N/A in the clone, record 23 of 23, frozen 0 cells and 38 nets; the kit's extra DRC rules are left out at release and have not run on 2.4; every own and ECO check passes (scan shift, clock balance, Liberty check, spare paths, masks against 2.3 and 2.2, abstract) |
| route_17 | 5fe66ea | `signoff run signoff/avignon_aec_2.4.toml --record` with `--only` on the checks that give the main figures | 21 figures recorded and committed in 340fbcd; the lock check failed on the locked case list, which 8ba66ce put back |
| CI | 8ba66ce | `.ci/run` on a clean clone, empty home | 11 passed, 0 failed, 17 minutes |
| abort_02 | development checkout | the testbench of 2.4 on the RTL of 2.3 and of 2.4, and the locked testbench on the frozen RTL | the new cases fail on 2.3 and pass on 2.4; workload figures unchanged; locked testbench passes |
| eco_04 | development checkout | the cause of R28, the plans of the spare cells and three runs of the metal-only stage | layout of 2.4, 38 nets rerouted, worst new path +0.177 ns |

The commits after 340fbcd add the records of these runs, the release note and
documents, move the release-level bench script to `scripts/`, and make `make signoff`
run at most two sign-off runs at once (2ff8fa9); none changes an input of the
layouts, views or sign-off configurations. A plain `make signoff` that ends with
status 0 has not been run on release 2.4: three runs side by side ran out of memory
in route_18, and a run with the corrected schedule takes about three and a half
hours.

## Release 2.3

Release 2.3, commit 8ca824f, is release 2.2 with one change of
function made in metal alone. A write of 1 to ABORT also withdraws a GO that the core
has not taken, so that a GO left over at a channel change no longer starts a slice
with the old parameters (document "Avignon-AEC interface", section Slice control,
which gives the outcome for every timing of the write against the core's take of GO
and keeps the rule of 2.2 beside it). Three spare gates of those that 2.0 placed carry
the change: `spare_28_mux2` clears GO on the write, and `spare_27_aoi21` with
`spare_27_inv0` sets ABORTED when the write withdraws a GO. Nine nets are routed
again on Metal1 to Metal5, every other net keeps its wires, and the cells, the metal
fill, pins, outline, grid and clock tree are those of 2.2 (run eco_03). The RTL of the
frozen level stays at b2c5e0e, and `eco/` holds the change as patches of the RTL and
the testbench and the list of spare gates. The release note, document "Avignon-AEC
release 2.3", gives the checksums of the views and the masks that change.

| Run | Commit | What was run | Verdict |
|---|---|---|---|
| route_15 | 8ca824f | clean clone: `make signoff`, which rebuilt 2.2 and the ECO and signed off 2.2 with its own checks; its ECO half stopped on `--release --record` in one run, so `make signoff-eco ECO_SIGNOFF_ARGS=--record` followed in the same clone | 2.2: SIGNOFF PASS, 31 passed, every own check passes; 2.3: SIGNOFF PASS, 31 passed, frozen check 0 cells changed and 9 nets, every own and ECO check passes, the clock balance, scan shift, Liberty check, masks and abstract included |
| route_16 | 8ca824f with the figures of e1ef124 | `signoff run signoff/avignon_aec_eco.toml --release` in the clone of route_15 | SIGNOFF PASS, 32 passed, release bars included |
| CI | e1ef124 | `.ci/run` on a clean clone, empty home | 11 passed, 0 failed, 10 minutes |
| rebuild_04 | 8ca824f | `make release-build RELEASE=2.3` | 5 of 5 checksums equal the release note (compared by hand after the target's own comparison missed the note's DEF line) |
| abort_01 | development checkout | the cases of the new rule on the RTL of 2.2 and with the patch | fail on 2.2, pass with the patch; one listed miss |
| eco_03 | development checkout | the plans of the spare gates and six runs of the metal-only stage | layout of 2.3 |

The commits after 8ca824f add the records of these runs, the ECO's recorded figures,
the release note and documents, and change no input of the layout or the views. No
whole `make signoff` ran on them; route_15 ran it on the release commit.

## Release 2.2

Release 2.2, commit 327bdc5, is the layout of release 2.1 with
its Liberty and SPEF views written from sign-off's extraction. The views of 2.1 came
from the flow's own extraction, which reads wire resistance two to three times lower
than sign-off's, so they reached the registers' clock pins early and stated up to
79 ps less hold at the inputs than the block's sign-off timing gives (run views_01).
The routed DEF (`3a27cd62...`), the GDS, the abstract, the pins and every sign-off
figure of the block are those of 2.1; only the Liberty and SPEF views change. The
release note, document "Avignon-AEC release 2.2", gives the checksums of the views and
the runs behind them.

| Run | Commit | What was run | Verdict |
|---|---|---|---|
| route_13 | 327bdc5 | clean clone: `make signoff SIGNOFF_ARGS=--release`, which runs `make views`, `signoff run --release` and every own check | SIGNOFF PASS, 31 passed, release bars included; every own check passes, the clock balance at both corners included |
| rebuild_03 | 327bdc5 | `make release-build RELEASE=2.2` | 5 of 5 checksums equal the release note |
| CI | 327bdc5 | `.ci/run` on a clean clone, empty home | 11 passed, 0 failed, 10 minutes |
| route_14 | dd0ba30 | clean clone: `make signoff` on the commit with the records above | SIGNOFF PASS, 31 passed; every own check passes |
| route_12 | 076c8a8 | clean clone: `make signoff`, on the views of 2.1 with the corrected Liberty check | SIGNOFF PASS, 31 passed; every own check passes |
| views_01 | development checkout | sign-off's extraction of the 2.1 layout, views from it, compared with those of 2.1 | views of 2.2 |
| liberty_01 | development checkout, layout and views of route_11 | the cause of route_11's Liberty check miss and the corrected check | pass at three corners |

The commits after 327bdc5 add the records of these runs, the release note and the
release build of 2.2, and change no input of the layout or the views; the last one
adds only the record of route_14.

Release 2.1 (commit f3c8daa) built the clock tree of 2.0 again: the flow estimates
wires from the kit's extraction rules with the technology LEF's cut resistances, and
the tree keeps at most 320 um of clock wire between two of its cells, so the core
clock spreads over 0.214 ns at the slow corner and 0.097 ns at the fast one (2.0:
0.311 and 0.124 ns), within its targets of 0.250 and 0.150 ns (run clock_01). Its
runs were release_04 (`signoff run --release`, SIGNOFF PASS, 31 passed) and route_11
(`make signoff`, SIGNOFF PASS, 30 passed; the own Liberty check then missed its bound,
a miss that run liberty_01 traced to the check). The RTL stays frozen at b2c5e0e (run
place_03); the function, ports, pins, pin order, outline, macro places, power grid,
the locked limits and the skew targets are those of 2.0.

Release 2.3 (commit 8ca824f), 2.2 (commit 327bdc5), 2.1 (commit f3c8daa), 2.0
(commit 4745042), 1.1 (commit 1cae620) and 1.0 (commit 574ce48) stay buildable, as
does 2.4 from its tag: `make release-build RELEASE=2.3` (or `2.4`, `2.2`, `2.1`,
`2.0`, `1.1`, `1.0`) exports the release commit into `build/release/` and rebuilds it
there. The views of 2.4 are in `views/2.4/`, those of 2.3 in `views/2.3/`, those of
2.2 in `views/` (this commit and 327bdc5), those of 2.1 in `views/` of commit f3c8daa,
those of 2.0 in `views/` of commit 4745042 (and of 775ad54, the same files), those of
1.1 in `views/eco1/` of 1cae620 and those of 1.0 in `views/` of 574ce48; the release
notes stay in `doc/`.
Release 2.0 gated the clocks of the motion units (141 gates serve 92% of the flops,
and the workload power fell from 58.8 to 24.8 mW), kept the SRAMs idle during scan
shift, added the scan capture mode and 68 spare groups.

## Targets and results

Every figure of 2.4 is from run release_05, the sign-off of the 2.4 level in a clean
clone of the release commit, unless the row names another run. Where 2.3 differs, its figure from run
route_15 is given beside; the figures of 2.2 are in the document "Avignon-AEC release
2.3", and those of 2.0 in "Avignon-AEC release 2.2" and run route_09.

| Target | Specification | Measured, 2.4 | 2.3, where it moved |
|---|---|---|---|
| Core clock, setup at the slow corner (1.08 V, 125 C), 5% OCV, 260 ps uncertainty | slack at least 0 at 8.695 ns | +0.180 ns, on the new abort path | +0.370 ns |
| Hold at the slow and fast corners, 50 ps | slack at least 0 | slow +0.296 ns, fast +0.081 ns | |
| AXI4-Lite clock 57.5 MHz, synchronous to the core | timed with the core | in the slack above | |
| Scan shift at 25 MHz (shift mode) | slack at least 0 | setup +26.978 ns, hold +0.083 ns | setup +27.000 ns |
| Scan capture at 25 MHz (capture mode, `test_mode` high) | slack at least 0 | setup +26.978 ns (a port path), hold +0.083 ns; worst register path +31.675 ns setup in 2.1 (run capture_01) | setup +27.000 ns |
| Port budgets, drivers and loads | as the limits give them, and the capture mode's in the configuration | sdc check pass | |
| Clock skew at the registers (own check) | core_clk within 250 ps slow, 150 ps fast; the two trees within 150 ps | core_clk 214 ps slow, 97 ps fast; trees 75 ps apart slow, 32 ps fast | |
| Outline | 1.6:1, 1.584 to 1.616; die area goal 4,259,000 to 4,261,500 um2 | 1.600, die 2,610.80 x 1,631.75 um, kept from 1.1 | |
| Utilization at the first placement | 52% for the kept outline (53% at 1.1's RTL freeze) | 52.1%, 52.8% in the final layout | |
| Static IR drop per rail | at most 2% | 0.09% (1.11 mV), the block's own | 1.12 mV |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | routing check pass, nothing on TopMetal2 | |
| Metal-only ECO (release 2.4) | cells added, removed, resized, moved 0; nets rerouted at most 38 (plan of run eco_04); base layers, placement, clock tree, pins, outline, TopMetal1 and TopVia1 of 2.3 kept | frozen check pass: 0, 0, 0, 0 cells, 38 nets; mask comparison against 2.3 and 2.2: Metal1 to Metal5 and Via1 to Via4 alone differ; abstract equal to 2.2's and 2.3's | 9 nets against 2.2 |
| Paths through the joined spares (own report) | setup and hold slack at least 0 | worst setup +0.177 ns (slow, through `spare_37_oai21`), the same path's hold +1.688 ns (fast); worst hold +0.200 ns (fast, the waiting flop `spare_37_flop` to itself) | setup +2.500 ns, hold +0.308 ns |
| Cells | about 31,000 | 69,728 in the synthesis of the patched RTL (goal at most 75,000), 84,422 placed without fill and decap cells, none added, removed, resized or moved (miss against the estimate, pending) | 70,187 in synthesis |
| Flops behind a clock gate (own check) | goal at least 90% | 91.6% of the final netlist's flops, spare flops included | |
| Bin rate, workload | at least 0.85 | 1.0468: the parser's own bins over the cycles in which the decoder is not granted; 0.7404 over every cycle with a slice open | |
| Command latency | at most 13 cycles | 11 | |
| Bin latency to an idle decoder | at most 5 cycles, design target 4 | 5; 4 for 1,271 of 1,333 requests (target missed, pending) | |
| DRC and LVS | clean | drc pass (0 markers) at release, without the kit's extra rules, which have not run on 2.4; lvs pass | extra rules run and pass (route_15) |
| Coverage | 90% of lines and branches | 97.9% of lines and 97.2% of branches | |
| Mutants | 85% of 30 and 70% of 20 | 96.7% (29 of 30) and 95.0% (19 of 20) | |
| Power, workload, typical corner | goal at most 27.0 mW (run power_01) | 24.70 mW: clock network 7.02, registers 8.29, logic 2.91, macros 6.48; the workload run of 2.4 adds 30 aborted slices, which the activity includes (run route_17) | 25.08 mW |
| Power, fast corner, and peak estimate | none | 31.1 mW at the workload, 478 mW at the peak (run grid_01) | |
| Spare cells | about 1% of the placed cells | 68 groups of 13 cells, 884 cells, 1.03% of the placed cells, in the places of 2.0; 3 gates used by 2.3 and 15 gates and 1 flop by 2.4, 526 of 544 gates and 67 of 68 flops left | 541 gates and 68 flops left |
| Hand-off views (own checks) | abstract, Liberty, SPEF, SDC of three modes, netlists | Liberty and SPEF from sign-off's extraction; test-views pass; Liberty check pass at three corners, largest difference -6.2 ps (slow), -2.1 ps (typical), -1.5 ps (fast) under the condition the view is characterized at; the inputs' arcs carry up to 13.7 ps of pessimism from that condition; 413 pins with the shapes of 2.0 | 11.2 ps of pessimism |

The static IR drop is the block's own share, with every TopMetal1 pin held as an
ideal source, so the chip's drop to the straps and along them comes on top
(Avignon-AEC interface, Integration notes).

## What is closed and what is open

Closed in 2.4: an ABORT no longer cuts a CU between its CU and PU commands (R28), and
`ID` tells the releases apart (R21). The changed rule was worked cycle by cycle from
the requirements and the changed interface alone before any layout work, and gave 14
findings (document "Design review", items R29 to R42). The testbench of 2.4 places
the ABORT in every cycle over a slice's last two CUs for each kind of CU and at
random points of the workload, and checks every aborted slice against the end places
that the reference model gives; those cases fail on the RTL of 2.3 and pass on 2.4,
with the workload's figures unchanged (run abort_02). No earlier case had placed an
ABORT in the few cycles after a CU command (run eco_04). The metal-only stage needed
three plans: a spare pin under another net's wire stopped the first, and the second
missed setup by 4 ps where one gate drove four far loads.

Open in 2.4, beside the rows below: BUSY of an aborted slice waits for a stalled
command sink and no case sees it (R33); the pairing of a revoked CU's residual with
the prefix of an aborted slice is not checked (R30); an abort that meets a truncation
(R34) and the first grant after an abort's revoke (R35) are not tested; the flop that
holds a waiting abort is in no scan chain; no plain `make signoff` has passed on 2.4
yet (run route_18), so the kit's extra DRC rules, which the sign-off command leaves
out at release, have not run on the 2.4 layout (run release_05).

Closed in 2.3: a GO left set at an ABORT no longer starts a slice with the old
parameters. The reading of the changed rule cycle by cycle, before any layout work,
gave nine findings (document "Design review", items R19 to R27); a gate that would
have hidden GO from the core during the ABORT write missed setup by 3.1 ns and was
dropped, so a take of GO at the edge of the write still starts a slice that ends as
aborted, which the interface states with the way software tells it apart. The
metal-only stage needed three attempts to leave every other net as it was (run
eco_03): the router moves a neighbour unless the other nets are held, a held wire
over a spare's pin leaves it no access, and fill must stay 0.42 um from new wires.

Closed in 2.2: the views of 2.1 were written from the flow's own extraction, which
reads wire resistance two to three times lower than sign-off's (run clock_01); the
views now take sign-off's extraction (run views_01). Also closed: the own Liberty
check's miss at route_11 (row `liberty_view_setup`). The timing-model writer
characterizes each input with every other input at the largest slew of its table,
and where the address bits meet in the read address decode the delays behind the
gate grow with the other inputs' slews; under that condition the block needs exactly
the view's 1.67168 ns for the setup of `s_axi_araddr[11]`, against 1.66014 ns at slew
0. The check now compares the inputs under that condition and bounds the view's
optimism against both (run liberty_01).

Closed in 2.1: the clock skew of 2.0. The trace of the clock paths (run clock_01)
found that the flow balanced the tree on estimates that took 2 ohms a via cut (the
LEF and sign-off: 20) and the platform's wire values, under which the gated
subtrees' routed loads came up to 70% over the estimate. The flow now estimates from
the extraction rules with the LEF's cut resistances, and the tree keeps its wires
short; the estimates come within 0.042 ns of sign-off's skew. The rise of the IR
drop in 2.0 (run ir_01) was local to the end of one rail beside the bitstream
buffer's SRAM, with no grid fault; 2.1 reads 1.12 mV there. The fast-corner power,
the peak estimate and the grid model of the integration notes are those of the 2.1
layout (run grid_01), and capture mode is shown to time the register paths at 40 ns
(run capture_01). Closed in 2.0: clock gating of the motion units, the SRAMs'
behaviour in scan shift, the untimed capture mode, and spare cells.

Open, listed in `signoff/pending` under the project's own keys:

- `cells`: 70,162 cells in synthesis, 2.3 times the estimate of about 31,000, because
  about half of the motion units hold state that the function needs.
- `bin_latency_target`: the design target of 4 cycles is missed by 62 of 1,333
  requests (the bound of 5 holds, run binlat_01).

Also known and not checked: dynamic IR drop was not analysed, the kit's density rules
were not run, the capture mode's constraints time one capture pulse and no
launch-on-shift, and four gated groups with a wide enable clock in most cycles (0.78
mW together, run route_08). The clock tree of 2.1 reaches the registers about 0.27 ns
later than that of 2.0 at the slow corner, and its clock network takes 0.27 mW more
at the workload. The flow's own final extraction (`6_final.spef`) still reads wire
resistance two to three times lower than sign-off's (run clock_01); the views no
longer use it. The views' input setup arcs carry up to 13.7 ps (slow, 2.4) of
pessimism from the characterization condition, and the largest difference left under it, -6.2 ps at
the clock-to-output setup of `binrsp_valid`, has no traced cause (runs liberty_01,
route_13). The views' SDC files take their reference registers from the new SPEF and
were not compared with those of 2.1. At the peak
estimate the worst Metal1 rail carries 353 of its 440 uA (run grid_01).

The flow is flat, so there is no timing across a hierarchy to run. `signoff` is the
sign-off; the project adds only the checks it does not make, listed in the
document "Implementation", section Own checks. The tools behind each step and their
versions are listed in `tools/`.

## Hand-off views

`make views` builds the layout if needed and writes the views into
`build/flow/avignon_aec/views`: the GDS with the SRAMs merged, the LEF abstract with
antenna data, Liberty and SPEF at the slow, typical and fast corners, the routed
netlist with and without supply pins, and the SDC of the functional, shift and
capture modes. The LEF and the three Liberty files are also committed in `views/` as
generated files, and sign-off proves them equal to a rebuild. Document
"Implementation", section Hand-off views, says how each view is made, and
"Avignon-AEC interface", section Integration notes, what the chip team needs and what
changed since 2.0. The SPEF views are sign-off's own extraction (`make views` runs
`signoff run --only parasitics`), and the Liberty views are written from them.
`make eco-views` writes the views of release 2.3 from the ECO layout into
`build/eco/views`, and `make eco24-views` those of release 2.4 into
`build/eco24/views`; their abstract and Liberty files are committed in `views/2.3/`
and `views/2.4/`.

## Using the repository

You need the installed tools listed in `tools/` (synthesis, the router, the
simulator and the equivalence checker of this team, with their versions),
OpenROAD-flow-scripts in `$FLOW_HOME`, the IHP SG13G2 PDK in `$PDK_ROOT`, Verilator,
Python 3 and the machine's `signoff` command, which is the project's sign-off.

| Command | What it does |
|---|---|
| `make test` | what CI runs: the RTL checks of `signoff` (lock, design, bench, coverage, mutants), the flow through global placement, the equivalence proof of the placed netlist, `signoff --early` on the placed DEF, and the floorplan, scan and synchronous-reset checks with their failing inputs |
| `make gds` | the whole flow to GDS, each stage saved and redone only when its inputs change |
| `make timing`, `make timing-repaired` | the slow-corner timing of the first placement, raw and after setup repair at the placement |
| `make views` | GDS, LEF, Liberty and SPEF for each corner, netlists and SDC by mode for hand-off |
| `make views-update` | copies the built LEF and Liberty files into `views/` after a layout change |
| `make signoff` | the flow to GDS and the views of 2.2, of the ECO of 2.3 and of the ECO of 2.4, then every check of `signoff` and the own checks of the three levels side by side; `SIGNOFF_ARGS`, `ECO_SIGNOFF_ARGS` and `ECO24_SIGNOFF_ARGS` pass `--record` or `--release` to each level's run (one of the two a run) |
| `make eco-route`, `make eco-gds`, `make eco-views` | the metal-only stage of release 2.3 on 2.2's final database, its GDS and its views; `make eco-masks`, `eco-abstract` and `eco-spare-paths` compare it with 2.2 and time the joined spares |
| `make eco24-route`, `make eco24-views`, `make eco24-NAME` | the metal-only stage of release 2.4 on 2.3's final database, and every `eco-NAME` target on that level: masks against 2.3 and 2.2, abstract, spare paths, own checks, picture |
| `make clock-trace`, `make capture-paths` | the clock paths to the earliest and latest flops stage by stage on the estimates and on sign-off's extraction; the worst register paths of capture mode (after `make signoff`) |
| `make gating-compare` | every register of the motion units against the ungated RTL of release 1.1, in the twelve runs of the testbench |
| `make release-build RELEASE=2.4` | exports a release commit (1.0, 1.1, 2.0, 2.1, 2.2, 2.3 or 2.4) into `build/release/` and rebuilds it, then compares its DEF, LEF and Liberty files with the checksums of its release note |
| `python3 model/make_cases.py` | writes the test cases of `tests/cases/` from the reference model |

`build/` holds every result and is never committed. Make it a link to a folder of
your own if you want the results outside the checkout.

## Where things are

| Path | Contents |
|---|---|
| `rtl/` | the RTL, one module per file; `avignon_aec.sv` is the top |
| `tb/` | the self-checking top-level testbench |
| `model/` | the bit-exact reference model and its slice encoder |
| `tests/cases/` | the generated test cases; `tests/unit/` the unit benches |
| `constraints/` | the constraints by mode, arranged by clock and interface |
| `flow/`, `scripts/` | the flow settings, floorplan, grid, scan and clock-tree scripts, and the checks |
| `eco/` | the ECO of release 2.3 on the frozen level: the RTL and testbench patches and the spare gates of the metal-only stage; in `eco/2.4/` those of release 2.4, applied after them |
| `tools/` | everything that names the team's tools, with their versions |
| `views/` | the committed LEF abstract and Liberty views of release 2.2, generated by `make views`, in `views/2.3/` those of release 2.3, generated by `make eco-views`, and in `views/2.4/` those of release 2.4, generated by `make eco24-views`; those of 2.1 stay in `views/` of commit f3c8daa, those of 2.0 in `views/` of commit 4745042, those of 1.1 in `views/eco1/` of commit 1cae620 and those of 1.0 in `views/` of commit 574ce48 |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | the specification, the interface, the memory plan, the review table, the implementation, testbench and clock-gating notes |
| `runs/` | the table of runs and a record of each run that decided something |
