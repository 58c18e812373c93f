# Avignon-AEC

Avignon-AEC is the entropy front end of an HD AVS2 set-top decoder. It takes slice
data on a 64-bit valid/ready port, decodes every bin of the CTU and CU mode and
motion syntax with a logarithm-domain arithmetic decoder at one context-coded bin or
two bypass bins per cycle, derives the motion vectors with picture-distance scaling
and collocated motion, and issues 64-bit CTU, CU and PU commands to reconstruction.
Between CUs it lends the decoder to the coefficient parser over a bin port. The block
is one flat level, `avignon_aec`, on IHP SG13G2 at 115 MHz, with ten SRAM macros.

![Routed layout of avignon_aec, release 2.0](doc/images/avignon_aec_routed.png)

The picture shows the routed block of release 2.0, drawn by `make picture-final`
from the layout of run route_09: the bitstream buffer, context banks and CU store in
the north row, the motion line store and the command FIFO halves in the wall and the
south row, the two logic bands between them, and the vertical TopMetal1 supply
straps. Outline, macros, pins and straps are those of release 1.1.

## Release 2.0

Release 2.0 is the current release, a drop-in replacement for 1.1. It gates the
clocks of the motion units: 141 clock gates now serve 92% of the flops (29% in 1.1),
which cuts the workload power from 58.8 mW to 24.8 mW and removes the hold logic of
every group whose gate enable equals its load condition (document "Clock gating").
The SRAMs stay idle and keep their contents while the chains shift, a third mode,
scan capture, is signed off, and 68 spare groups stand ready for a metal-only ECO
(Avignon-AEC interface, Integration notes). The level, its ports, pins, pin order,
outline, macro places and power grid are those of 1.1, and so is its function: the
patch of functional ECO 1 is part of the RTL and the testbench, and every register of
the motion units equals that of 1.1 in every cycle of the twelve top-level runs
(`make gating-compare`).

The **RTL freeze** of 2.0 is declared at commit b2c5e0e: the placed timing at the
slow corner, with scan flops, the new gates, OCV and uncertainty, is -0.290 ns raw
at global placement and +0.487 ns after setup repair there, within 5% of the period
(run place_03), at 52% utilization of the kept outline.

The sign-off runs of 2.0:

| Run | Commit | What was run | Verdict |
|---|---|---|---|
| route_09 | f128674 | clean clone: `make views`, `signoff run --record`, the own checks | SIGNOFF PASS, 30 passed; own checks pass but the slow-corner clock skew |
| release_03 | 4745042 | clean clone: `make views`, `signoff run --release` | SIGNOFF PASS, 31 passed |
| route_10 | cb18f8e | clean clone: `make views`, `make signoff` | not finished when this landed |
| rebuild_01 | 2f5fe28 | `make release-build RELEASE=1.1`: 1.1 rebuilt from 1cae620 | DEF, LEF and three Liberty files equal the 1.1 release note |
| CI | f128674 | `.ci/run` on a clean clone, empty home | 11 passed, 0 failed, 11 minutes |

Run route_10 had passed every check it had reached (through the IR drop, 60 minutes
in) when this was committed, and its verdict and own checks are not recorded. The
whole `make signoff` with the own checks on a clean clone of the final commit is
therefore not shown; route_09 ran the same sign-off with `--record` and every own
check on the same layout. Commit 4745042 differs from f128674 by the sign-off records, the pending list, the
own checks' Makefile target and documents, and cb18f8e from 4745042 by two
Makefile rules and the clock check's report. None changes an input of the layout,
whose DEF has the checksum `12dd1e5c...` in every build. The release note,
document "Avignon-AEC release 2.0", gives the checksums of the views and the runs
behind them.

Release 1.1 (commit 1cae620) and release 1.0 (commit 574ce48) stay buildable:
`make release-build RELEASE=1.1` (or `1.0`) exports the release commit into
`build/release/` and rebuilds it there. Their views are committed at their release
commits, in `views/eco1/` of 1cae620 and in `views/` of 574ce48, and their release
notes stay in `doc/`.

## Targets and results

Every figure of 2.0 is from run route_09 unless the row names another run. Where
1.1 differs, its figure from run eco_02 is given beside.

| Target | Specification | Measured, 2.0 | 1.1 |
|---|---|---|---|
| Core clock, setup at the slow corner (1.08 V, 125 C), 5% OCV, 260 ps uncertainty | slack at least 0 at 8.695 ns | +0.229 ns | +0.096 ns |
| Hold at the slow and fast corners, 50 ps | slack at least 0 | slow +0.234 ns, fast +0.061 ns | +0.280, +0.054 ns |
| AXI4-Lite clock 57.5 MHz, synchronous to the core | timed with the core | in the slack above | |
| Scan shift at 25 MHz (shift mode) | slack at least 0 | setup +27.130 ns, hold +0.061 ns | +27.088, +0.054 ns |
| Scan capture at 25 MHz (capture mode, `test_mode` high) | slack at least 0 | setup +27.130 ns, hold +0.061 ns | not timed |
| Port budgets, drivers and loads | as the limits give them, and the capture mode's in the configuration | sdc check pass | |
| Clock skew at the registers (own check) | core_clk within 250 ps slow, 150 ps fast; the two trees within 150 ps | core_clk 311 ps slow (miss, pending), 124 ps fast; trees 66 ps apart fast | 225 and 116 ps; 66 and 71 ps |
| Outline | 1.6:1, 1.584 to 1.616; die area goal 4,259,000 to 4,261,500 um2 | 1.600, die 2,610.80 x 1,631.75 um, kept from 1.1 | |
| Utilization at the first placement | 52% for the kept outline (53% at 1.1's RTL freeze) | 52.1%, 52.7% in the final layout | 53%, 54.1% |
| Static IR drop per rail | at most 2% | 0.17% (2.07 mV), the block's own | 0.87 mV |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | routing check pass, nothing on TopMetal2 | |
| Cells | about 31,000 | 70,162 in synthesis (goal at most 75,000), 84,239 placed without fill and decap cells (miss against the estimate, pending) | 80,162 and 93,350 |
| Flops behind a clock gate (own check) | goal at least 90% | 91.6% of the final netlist's flops, spare flops included | 28.5% |
| Bin rate, workload | at least 0.85 | 1.0468: the parser's own bins over the cycles in which the decoder is not granted; 0.7404 over every cycle with a slice open | |
| Command latency | at most 13 cycles | 11 | |
| Bin latency to an idle decoder | at most 5 cycles, design target 4 | 5; 4 for 1,271 of 1,333 requests (target missed, pending) | |
| DRC and LVS | clean | drc pass (0 markers), lvs pass | |
| Coverage | 90% of lines and branches | 97.9% of lines and 97.2% of branches | |
| Mutants | 85% of 30 and 70% of 20 | 96.7% (29 of 30) and 95.0% (19 of 20) | |
| Power, workload, typical corner | goal at most 27.0 mW (run power_01) | 24.83 mW: clock network 6.78, registers 8.39, logic 2.94, macros 6.73 | 58.79 mW: 16.20, 32.90, 2.97, 6.73 |
| Spare cells | about 1% of the placed cells | 68 groups of 13 cells, 884 cells, 1.02%, unchanged after repair, tree and routing | none |
| Hand-off views (own checks) | abstract, Liberty, SPEF, SDC of three modes, netlists | test-views pass; Liberty check pass at the three corners (largest difference -10.0 ps); 413 pins with the shapes of 1.1 | |

The static IR drop is the block's own share, with every TopMetal1 pin held as an
ideal source, so the chip's drop to the straps and along them comes on top
(Avignon-AEC interface, Integration notes).

## What is closed and what is open

Closed in 2.0: clock gating of the motion units, the SRAMs' behaviour in scan shift,
the untimed capture mode, and spare cells, each with its check: the gate checks of
the motion unit bench, `make gating-compare` against 1.1, the scan shift with SRAM
contents compared, the capture mode in sign-off, and the layout check on the spare
groups.

Open, listed in `signoff/pending` under the project's own keys:

- `clock_skew`: the core clock spreads over 0.311 ns at the slow corner, against the
  clock-tree target of 0.250 ns, because the gates of the collocated word registers
  and of the neighbour ring hang on leaves and add a subtree below them. One attempt,
  lifting the latest gates on the placement estimate, found none to lift (run
  route_09). Sign-off's own clock checks pass, and `make signoff` ends with this own
  check failing.
- `cells`: 70,162 cells in synthesis, 2.3 times the estimate of about 31,000, because
  about half of the motion units hold state that the function needs.
- `bin_latency_target`: the design target of 4 cycles is missed by 62 of 1,333
  requests (the bound of 5 holds, run binlat_01).

Also known and not checked: dynamic IR drop was not analysed, the kit's density rules
were not run, the capture mode's constraints time one capture pulse and no
launch-on-shift, and four gated groups with a wide enable clock in most cycles (0.78
mW together, run route_08). The fast-corner power and the peak estimate in the
integration notes are those of release 1.0's layout.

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
changed since 1.1.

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
| `make signoff` | the flow to GDS and the views, every check of `signoff` and the own checks |
| `make gating-compare` | every register of the motion units against the ungated RTL of release 1.1, in the twelve runs of the testbench |
| `make release-build RELEASE=1.1` | exports a release commit (1.0 or 1.1) into `build/release/` and rebuilds it, then compares its DEF, LEF and Liberty files with the checksums of its release note |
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
| `tools/` | everything that names the team's tools, with their versions |
| `views/` | the committed LEF abstract and Liberty views of release 2.0, generated by `make views`; those of 1.0 stay in `views/` of commit 574ce48 and those of 1.1 in `views/eco1/` of commit 1cae620 |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | the specification, the interface, the memory plan, the review table, the implementation, testbench and clock-gating notes |
| `runs/` | the table of runs and a record of each run that decided something |
