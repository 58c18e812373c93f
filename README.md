# Avignon-AEC

Avignon-AEC is the entropy front end of an HD AVS2 set-top decoder. It takes slice
data on a 64-bit valid/ready port, decodes every bin of the CTU and CU mode and
motion syntax with a logarithm-domain arithmetic decoder at one context-coded bin or
two bypass bins per cycle, derives the motion vectors with picture-distance scaling
and collocated motion, and issues 64-bit CTU, CU and PU commands to reconstruction.
Between CUs it lends the decoder to the coefficient parser over a bin port. The block
is one flat level, `avignon_aec`, on IHP SG13G2 at 115 MHz, with ten SRAM macros.

![Routed layout of avignon_aec, release 2.6](doc/images/avignon_aec_routed.png)

The picture shows the routed block of release 2.6, drawn by `make picture-final`: the
bitstream buffer, context banks and CU store in the north row, the motion line store
and the command FIFO halves in the wall and the south row, the two logic bands between
them, and the vertical TopMetal1 supply straps. Outline, macros, pins and straps are
those of releases 1.1 to 2.5.

## Release 2.6

Release 2.6 is commit 13e44b3, a new layout from the RTL that mends two faults of release 2.5 at the
ports (run fix_02), with `ID` reading `0x41454335`:

- After two truncated or aborted slices in a row, a slice could take the collocated
  words that the first of them left in the stream, when its picture had the same
  parity. The block now counts the parity runs between the head of the collocated
  stream and the latest slice and discards the words of earlier runs as they arrive.
  The source must send every word of every P, F or B slice that the core starts
  (document "Avignon-AEC interface", Collocated port, Tag rule and realignment).
- A request after an LPS whose normalization read a long run of zero bits, or a
  BYPASS in the valueS bound state, answered beyond the bin latency bound of 5. The
  decoder now decides bins during the normalization once their values cannot change,
  and every request of a slice in the block answers within the bound (Latency of a
  request). The row `bin_latency_bound` leaves `signoff/pending`.

2.6 is a whole run of the flow from the RTL with the settings, floorplan, pins and
grid of 2.2, like 2.5 (run route_22). `rtl/` holds the RTL that ships and
`tb/avignon_aec_tb.patch` the project's changes to the locked testbench, which make
applies to a copy under `build/bench`. The metal-only ECO stages of 2.3 and 2.4, their
patches in `eco/`, `flow/eco.mk`, `flow/masks.mk`, `flow/eco_metal.tcl` and their
sign-off configurations stay in the tree outside the build and CI; they run at commit
340fbcd, the release commit of 2.4 (`make release-build RELEASE=2.4`). The release
note, document "Avignon-AEC release 2.6", gives the checksums of the views.

| Run | Commit | What was run | Verdict |
|---|---|---|---|
| route_23 | 13e44b3 | clean clone beside the project, empty home: plain `make signoff`, which builds the whole flow from the RTL, the views, the sign-off run and every own check | SIGNOFF PASS, 31 passed, lock compared, record 23 of 23, DRC 0 markers, LVS clean; every own check passes, and fails on its bad input; views and DEF equal the release note; status 0 |
| CI | 13e44b3 | `.ci/run` on a clean clone, empty home | 12 passed, 0 failed, 15 minutes; mutant 21 caught by the `errors` run |
| route_22 | development checkout | `make gds` and `make views` from the final RTL, the own checks on the views' extraction, and `signoff run --record` with `--only` on the checks that give the main figures | 21 figures recorded, 20 checks passed; every own check passes once the Liberty check times the reset inputs' register paths with the capture latency |
| fix_02 | development checkout | the new tests on the RTL of 2.5 and of 2.6, the engine unit test, and sign-off's RTL checks (lock, design, bench, coverage, mutants) | each new test fails on 2.5 and passes on 2.6; every slot of a slice in the block takes one cycle; the RTL checks pass once the locked case list is kept |

## Earlier releases

Release 2.5 (commit c3dfc0b) mended seven faults of 2.4 at the ports in a new layout
of the RTL, among them an MVD of +16384, a distance of 0 as a scaling target, the
collocated CTU in use across pictures and a released CU dropped at an ABORT.
Release 2.4 (commit 340fbcd) ended an aborted slice only at a CTU or CU boundary and
gave `ID` a revision, and release 2.3 (commit 8ca824f) let an ABORT withdraw a GO that
the core had not taken. Both were metal-only ECOs on the layout of 2.2, with spare
gates that 2.0 placed. Release 2.2 (commit 327bdc5) wrote the views of 2.1 from
sign-off's extraction, release 2.1 (commit f3c8daa) built the clock tree of 2.0 again,
release 2.0 (commit 4745042) gated the clocks of the motion units and added scan
capture and spare cells, and releases 1.1 (commit 1cae620) and 1.0 (commit 574ce48)
came first. The release notes in `doc/` give each one's changes, runs and checksums.
`make release-build RELEASE=2.6` (or `2.5`, `2.4`, `2.3`, `2.2`, `2.1`, `2.0`, `1.1`, `1.0`) exports
a release commit into `build/release/` and rebuilds it there. The views of 2.4 are in
`views/2.4/` and those of 2.3 in `views/2.3/`; those of 2.5 and earlier releases are
in `views/` of their release commits (1.1 in `views/eco1/` of 1cae620).

## Targets and results

Every figure of 2.6 is from run route_22, the sign-off run with `--record` on the
final layout, unless the row names another run. The figures of 2.5 (run route_20) are
given beside where they moved.

| Target | Specification | Measured, 2.6 | 2.5, where it moved |
|---|---|---|---|
| Core clock, setup at the slow corner (1.08 V, 125 C), 5% OCV, 260 ps uncertainty | slack at least 0 at 8.695 ns | +0.211 ns, from a candidate register of the syntax parser to a context bank SRAM | +0.261 ns |
| Hold at the slow and fast corners, 50 ps | slack at least 0 | slow +0.307 ns, fast +0.074 ns | slow +0.288 ns, fast +0.088 ns |
| AXI4-Lite clock 57.5 MHz, synchronous to the core | timed with the core | in the slack above | |
| Scan shift and capture at 25 MHz | slack at least 0 | setup +26.116 ns (a port path), hold +0.073 ns | +26.589 ns, +0.089 ns |
| Port budgets, drivers and loads | as the limits give them, and the capture mode's in the configuration | sdc check pass | |
| Clock skew at the registers (own check) | core_clk within 250 ps slow, 150 ps fast; the two trees within 150 ps | core_clk 188 ps slow, 105 ps fast; trees 56 ps apart slow, 11 ps fast | 145 and 68 ps; 106 and 47 ps |
| Outline | 1.6:1, 1.584 to 1.616; die area goal 4,259,000 to 4,261,500 um2 | 1.600, die 2,610.80 x 1,631.75 um, kept from 1.1 | |
| Utilization at the first placement | 52% for the kept outline | 51.4% | 52.2% |
| Static IR drop per rail | at most 2% | 0.09% (1.07 mV), the block's own | 0.71 mV |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | routing check pass, nothing on TopMetal2 | |
| Cells | about 31,000 | 72,071 in synthesis (goal at most 75,000), 88,071 placed with spares (miss against the estimate, pending) | 70,102 in synthesis |
| Flops behind a clock gate (own check) | goal at least 90% | 91.4% of the final netlist's flops | 91.5% |
| Bin rate, workload | at least 0.85 | 1.053: the parser's own bins over the cycles in which the decoder is not granted; 0.746 over every cycle with a slice open | |
| Command latency | at most 13 cycles | 11 | |
| Bin latency to an idle decoder | at most 5 cycles, design target 4 | 4 for every request of every run, the zero runs up to the valueS bound included (run fix_02) | 4, beyond 5 after long zero runs |
| DRC and LVS | clean | drc pass (0 markers) with the kit's 862 rules, density not checked; lvs pass, 261,814 instances (run route_23) | |
| Coverage | 90% of lines and branches | 97.5% of lines and 97.1% of branches (run route_23) | 97.7%, 97.2% |
| Mutants | 85% of 30 and 70% of 20 | 96.7% (29 of 30) and 95.0% (19 of 20), survivors 3 and 101 (run route_23; 21 survived until the case `truncated_runs`, run fix_02) | |
| Power, workload, typical corner | goal at most 27.0 mW (run power_01) | 25.03 mW: clock network 7.11, registers 8.42, logic 2.96, macros 6.54 | 24.78 mW |
| Power, fast corner, and peak estimate | none | 31.1 mW at the workload, 478 mW at the peak, for the layout of 2.1 (run grid_01), not measured again | |
| Spare cells | about 1% of the placed cells | 68 groups of 13 cells, 884 cells, 1.00% of the placed cells, all free | 1.02% |
| Hand-off views (own checks) | abstract, Liberty, SPEF, SDC of three modes, netlists | Liberty and SPEF from sign-off's extraction; test-views pass; Liberty check pass at three corners, largest difference -7.0 ps (slow), -2.0 ps (typical), -1.3 ps (fast); 413 pins, 380 with other shapes or antenna areas than 2.5 | -5.9, -1.9, +1.5 ps |

The static IR drop is the block's own share, with every TopMetal1 pin held as an
ideal source, so the chip's drop to the straps and along them comes on top
(Avignon-AEC interface, Integration notes).

## What is closed and what is open

Closed in 2.6: the two faults of run fix_02, with the bin latency bound met by every
request of a slice in the block. Each fault has tests in the project's testbench that
fail on the RTL of 2.5 and pass on 2.6. The engine unit bench builds again and runs
in CI.

Open, listed in `signoff/pending` under the project's own key:

- `cells`: 72,071 cells in synthesis, 2.3 times the estimate of about 31,000, because
  about half of the motion units hold state that the function needs.

Also known and not checked:

- After a truncated or aborted slice, software must give the next picture the other
  parity, and the source must send every word of every P, F or B slice that the core
  starts (Avignon-AEC interface, Tag rule and realignment). Three parity runs
  behind the latest slice make the core wait with GO; no case reaches it.
- The bin latency bound excuses a stall for bits that have not arrived, and the
  decoder then waits for the bits of a long zero run as before.
- Mutant 101 of the sign-off draw (the byte queue of the stream buffer) survives: its
  change shows only when no word is written after a beat is taken onto 4 queued
  bytes, which the ready rule prevents, and no test reaches it. Mutant 3 survives
  since 2.0 (run fix_02).
- The views do not carry the reset inputs' own bound, one `axi_clk` period without
  the capture latency; sign-off checks it on the block, and the interface says so.
- The reference model sends a CTU's two commands before the END of a slice truncated
  within the decoder's first 9 bits when SAO and ALF are off, where the RTL sends the
  END alone if the slice's data is already in the aligner; no case truncates there.
- The gating comparison holds the gated motion units to 1.1 on the RTL of 2.2. The
  registers that 2.3 to 2.6 added to the predictor and the collocated input are not
  compared, and mutant 111 of the 2.5 draw, in the collocated input, was caught by
  that comparison on the RTL of 2.2 only.
- The leading-zero search of the decoder and that of its normalizer share a loop
  shape in two modules.
- From the design review: BUSY of an aborted slice waits for a stalled command sink and
  no case sees it (R33); the testbench checks that every CU whose grant ended with a
  RELEASE is in the prefix, but not how a revoked CU's residual pairs with it (R30); an
  abort that meets a truncation (R34) and the first grant after an abort's revoke (R35)
  are not tested.
- Dynamic IR drop, the kit's density rules and a launch-on-shift capture were not
  checked. The fast-corner power and the peak estimate are those of 2.1. The flow's own
  extraction reads wire resistance two to three times lower than sign-off's (run
  clock_01); the views use sign-off's.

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
changed. The SPEF views are sign-off's own extraction (`make views` runs `signoff run
--only parasitics`), and the Liberty views are written from them.

## Using the repository

You need the installed tools listed in `tools/` (synthesis, the router, the
simulator and the equivalence checker of this team, with their versions),
OpenROAD-flow-scripts in `$FLOW_HOME`, the IHP SG13G2 PDK in `$PDK_ROOT`, Verilator,
Python 3 and the machine's `signoff` command, which is the project's sign-off.

| Command | What it does |
|---|---|
| `make test` | what CI runs: the RTL checks of `signoff` (lock, design, bench, coverage, mutants) on `rtl/` with the project's testbench, the engine unit bench, the flow through global placement, the equivalence proof of the placed netlist, `signoff --early` on the placed DEF, and the floorplan, scan and synchronous-reset checks with their failing inputs |
| `make gds` | the whole flow to GDS, each stage saved and redone only when its inputs change |
| `make timing`, `make timing-repaired` | the slow-corner timing of the first placement, raw and after setup repair at the placement |
| `make views` | GDS, LEF, Liberty and SPEF for each corner, netlists and SDC by mode for hand-off |
| `make views-update` | copies the built LEF and Liberty files into `views/` after a layout change |
| `make signoff` | the flow to GDS and the views, then every check of `signoff` and the own checks; `SIGNOFF_ARGS` passes `--record` or `--release` to the run (one of the two a run) |
| `make bench-source` | the project's testbench, the locked one with `tb/avignon_aec_tb.patch`, and the design description that sign-off reads, under `build/bench` |
| `scripts/bench_levels.sh shipped OUT` | the testbench's default runs on `rtl/`, four at a time; with a git revision in place of `shipped`, on that revision's RTL |
| `make clock-trace`, `make capture-paths` | the clock paths to the earliest and latest flops stage by stage on the estimates and on sign-off's extraction; the worst register paths of capture mode (after `make signoff`) |
| `make gating-compare` | every register of the gated motion units of the RTL of 2.2 against the ungated RTL of release 1.1, in the twelve runs of the testbench |
| `make release-build RELEASE=2.6` | exports a release commit (1.0, 1.1, 2.0, 2.1, 2.2, 2.3, 2.4, 2.5 or 2.6) into `build/release/` and rebuilds it, then compares its DEF, LEF and Liberty files with the checksums of its release note |
| `python3 model/make_cases.py` | writes the test cases of `tests/cases/` from the reference model |

`build/` holds every result and is never committed. Make it a link to a folder of
your own if you want the results outside the checkout.

## Where things are

| Path | Contents |
|---|---|
| `rtl/` | the RTL, one module per file; `avignon_aec.sv` is the top |
| `tb/` | the locked self-checking top-level testbench and the project's patch to it |
| `model/` | the bit-exact reference model and its slice encoder |
| `tests/cases/` | the generated test cases; `tests/unit/` the unit benches |
| `constraints/` | the constraints by mode, arranged by clock and interface |
| `flow/`, `scripts/` | the flow settings, floorplan, grid, scan and clock-tree scripts, and the checks |
| `eco/` | the metal-only ECOs of releases 2.3 and 2.4 (in `eco/2.4/`): RTL and testbench patches and spare gates, outside the build, run at commit 340fbcd |
| `tools/` | everything that names the team's tools, with their versions |
| `views/` | the committed LEF abstract and Liberty views of release 2.6, generated by `make views`; in `views/2.3/` and `views/2.4/` those of releases 2.3 and 2.4, generated at commit 340fbcd |
| `signoff/` | the sign-off configuration, the locked limits and the pending list; `avignon_aec_eco.toml` and `avignon_aec_2.4.toml` are those of releases 2.3 and 2.4, run at commit 340fbcd |
| `doc/` | the specification, the interface, the memory plan, the review table, the implementation, testbench and clock-gating notes |
| `runs/` | the table of runs and a record of each run that decided something |
