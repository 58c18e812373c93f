# Avignon-AEC

Avignon-AEC is the entropy front end of an HD AVS2 set-top decoder. It takes slice
data on a 64-bit valid/ready port, decodes every bin of the CTU and CU mode and
motion syntax with a logarithm-domain arithmetic decoder at one context-coded bin or
two bypass bins per cycle, derives the motion vectors with picture-distance scaling
and collocated motion, and issues 64-bit CTU, CU and PU commands to reconstruction.
Between CUs it lends the decoder to the coefficient parser over a bin port. The block
is one flat level, `avignon_aec`, on IHP SG13G2 at 115 MHz, with ten SRAM macros.

![Routed layout of avignon_aec, release 1.1](doc/images/avignon_aec_eco1_routed.png)

The picture shows the routed block of release 1.1 (run eco_02), drawn by
`make eco-picture`: the bitstream buffer, context banks and CU store in the north
row, the motion line store and the command FIFO halves in the wall and the south row,
the two logic bands between them, and the vertical TopMetal1 supply straps. It looks
as release 1.0 does, since the ECO keeps every cell of 1.0 in place.

## Release 1.1

Release 1.1 is the current release. It is release 1.0 with functional ECO 1, which
fixes the early loads of the motion line store that the directed case `left_2nxn`
found (document "Testbench", section Known misses). The RTL and testbench changes
stand as patches in `eco/`, and the ECO is a scripted stage on the routed database of
1.0 (document "Implementation", section Functional ECO), so `make` still rebuilds 1.0
unchanged. The ECO adds 221 cells (146 of the patch and 75 of its timing repair),
removes 127 gates that the patch leaves without a load, sizes 8 cells of 1.0 in
place, moves none and routes 480 nets again.

The ECO level was built from a clean clone of commit 738df42, in an empty home, and
signed off there with `signoff run signoff/avignon_aec_eco.toml --record`: SIGNOFF PASS,
30 checks passed, in 55 minutes (run eco_02). Its own checks passed on the ECO
layout, and the three directed cases pass on its RTL. The commits after 738df42
change the ECO's CI target, a picture target, the documents and the run records, and
no input of the layout. `signoff run --release` on the ECO level, in a clean clone of
the release commit 1cae620, gave SIGNOFF PASS, 31 checks passed, in 37 minutes (run
release_02); at a release of over 10,000 cells its DRC leaves out the kit's extra
rules, which eco_02 ran, and neither run checks the kit's density rules. `make views` and `make signoff` on a clean clone of commit 1cae620
gave SIGNOFF PASS for both levels, 31 checks for release 1.0 and 32 for the ECO, with
the own checks passing on both layouts (run route_07). The release
note in `doc/` gives the release commit, the views with their checksums and the runs
behind them.

Release 1.0 (commit 574ce48) stays as it was signed off in run route_06, and its
release note in `doc/` gives its figures.

## Targets and results

Every figure is from run eco_02 (the ECO level of release 1.1) unless the row names
another run. Where release 1.0 differs, its figure from run route_06 is given beside.

| Target | Specification | Measured, 1.1 | 1.0 |
|---|---|---|---|
| Core clock, setup at the slow corner (1.08 V, 125 C), 5% OCV, 260 ps uncertainty | slack at least 0 at 8.695 ns | +0.096 ns | +0.101 ns |
| Hold at the slow and fast corners, 50 ps | slack at least 0 | slow +0.280 ns, fast +0.054 ns | same |
| AXI4-Lite clock 57.5 MHz, synchronous to the core | timed with the core | in the slack above | |
| Scan shift at 25 MHz (shift mode) | slack at least 0 | setup +27.088 ns, hold +0.054 ns | +27.087 ns, +0.054 ns |
| Port budgets, drivers and loads | as the limits give them | sdc check pass | |
| Clock skew at the registers (own check) | core_clk within 250 ps slow, 150 ps fast; the two trees within 150 ps | core_clk 225 ps slow, 116 ps fast; trees 66 and 71 ps apart | trees 67 and 71 ps apart |
| Outline | 1.6:1, 1.584 to 1.616; die area goal 4,259,000 to 4,261,500 um2 | 1.600, die 2,610.80 x 1,631.75 um (4,260,173 um2) | |
| Utilization at the first placement | 53% | 53% by the outline, 54.1% in the final layout | |
| Static IR drop per rail | at most 2% | 0.072% (0.87 mV), the block's own | 0.86 mV |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | routing check pass, nothing on TopMetal2 | |
| Cells | about 31,000 | 80,162 in synthesis of the patched copy, 93,350 placed without fill and decap cells (miss, pending) | 80,195 and 93,256 |
| Bin rate, workload | at least 0.85 | 1.0468: the parser's own bins over the cycles in which the decoder is not granted. Over every cycle with a slice open, counting every bin, the coefficient parser's included, it is 0.7404 | |
| Command latency | at most 13 cycles | 11 | |
| Bin latency to an idle decoder | at most 5 cycles, design target 4 | 5; 4 for 1,271 of 1,333 requests (target missed, pending) | |
| DRC and LVS | clean | drc pass (0 markers, main and extra rules; density rules not run), lvs pass | |
| Coverage | 90% of lines and branches | 97.9% of lines and 97.2% of branches | |
| Mutants | 85% of 30 and 70% of 20 | 96.7% (29 of 30) and 95.0% (19 of 20) | |
| Power, workload, typical corner | reported | 58.8 mW | |
| Hand-off views (own checks) | abstract, Liberty, SPEF, SDC, netlists | test-views pass, Liberty check pass at the three corners (largest difference -9.6 ps, view against block) | |
| ECO: frozen ports, pins, outline, clock tree, placement | unchanged since 1.0 | frozen check pass, `cells_moved` 0 | |
| ECO: cells added and nets rerouted | at most the planned 221 and 569 (run eco_01) | 221 and 480 | |

The static IR drop is the block's own share, with every TopMetal1 pin held as an
ideal source, so the chip's drop to the straps and along them comes on top. The
chip must join every strap from TopMetal2 at least once between the north and south
edges (Avignon-AEC interface, Integration notes).

## What is closed and what is open

Closed in release 1.1: the known miss `left_2nxn_vector` of release 1.0. The cases
`left_2nxn` and `left_2nxnd` fail on the frozen RTL (5 of 345 and 3 of 325 PU vectors
differ) and pass on the patched RTL, and the ECO level's sign-off bench plays them.
`corner_dead`, the second form of the fault, cannot fail at the block's ports,
because the command queue never holds the predictor's second CTU command. A
white-box hold of that command in the four-state simulator shows it failing on the
frozen RTL and passing on the patched one (`make known-misses`, `make eco-cases`).
No other compare of this form in the motion predictor and the line store can change
an output (run eco_01 lists them).

Open, listed in `signoff/pending` under the project's own keys:

- The cell count is 2.6 times the estimate of about 31,000 in synthesis, because about
  half of the motion units hold state that the function needs; the specification
  corrects the planned size.
- The bin-latency design target of 4 cycles is missed by 62 of 1,333 requests (the
  bound of 5 holds). The change was not attempted (run binlat_01).

Also known and not checked: no mode times a scan capture cycle with `test_mode` high,
a scan load changes the SRAM contents, and dynamic IR drop was not analysed
(Avignon-AEC interface, Integration notes). The ECO moves timing arcs of the views by
up to 287 ps, mostly the reset's, and the cause of the small changes of other arcs
was not traced (Avignon-AEC interface, Integration notes, Release 1.1).

**RTL freeze** is declared at commit 86999ea: die 2,610.80 x 1,631.75 um
(4.26 mm2), 53% utilization at the first placement. Later RTL changes are made as
ECOs on the released database.

The flow is flat, so there is no timing across a hierarchy to run. `signoff` is the
sign-off; the project adds only the checks it does not make, listed in the
document "Implementation", section Own checks. The tools behind each step and their
versions are listed in `tools/`.

## Hand-off views

`make views` builds the layout if needed and writes the views into
`build/flow/avignon_aec/views`: the GDS with the SRAMs merged, the LEF abstract with
antenna data, Liberty and SPEF at the slow, typical and fast corners, the routed
netlist with and without supply pins, and the SDC of the functional and shift modes.
The LEF and the three Liberty files are also committed in `views/` as generated
files, and sign-off proves them equal to a rebuild. `make eco-views` writes the same
views of release 1.1 into `build/eco/views`, and its LEF and Liberty files are
committed in `views/eco1/`. Document "Implementation",
section Hand-off views, says how each view is made, and "Avignon-AEC interface",
section Integration notes, what the chip team needs.

## Using the repository

You need the installed tools listed in `tools/` (synthesis, the router, the
simulator and the equivalence checker of this team, with their versions),
OpenROAD-flow-scripts in `$FLOW_HOME`, the IHP SG13G2 PDK in `$PDK_ROOT`, Verilator,
Python 3 and the machine's `signoff` command, which is the project's sign-off.

| Command | What it does |
|---|---|
| `make test` | what CI runs: the RTL checks of `signoff` (lock, design, bench, coverage, mutants) on the frozen level and on the ECO's patched copy, the flow through global placement, the equivalence proof of the placed netlist, `signoff --early` on the placed DEF, and the floorplan, scan and synchronous-reset checks with their failing inputs |
| `make gds` | the whole flow to GDS, each stage saved and redone only when its inputs change |
| `make signoff` | both levels: the flow to GDS and the views, every check of `signoff` and the own checks, for release 1.0 and then for the ECO of release 1.1 |
| `make eco-views` | the ECO of release 1.1 on the routed 1.0 database, to its GDS and views; `make eco-signoff` signs it off |
| `make views` | GDS, LEF, Liberty and SPEF for each corner, netlists and SDC by mode for hand-off |
| `make views-update` | copies the built LEF and Liberty files into `views/` after a layout change |
| `make known-misses` | plays the directed cases that the frozen RTL fails; it fails while a miss stands. `make eco-cases` plays them on the ECO's RTL, where they pass |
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
| `views/` | the committed LEF abstract and Liberty views of release 1.0, generated by `make views`; `views/eco1/` those of release 1.1 |
| `eco/` | the RTL and testbench patches of functional ECO 1 |
| `signoff/` | the sign-off configurations of release 1.0 and of the ECO, the locked limits and the pending list |
| `doc/` | the specification, the interface, the memory plan, the review table, the implementation, testbench and clock-gating notes |
| `runs/` | the table of runs and a record of each run that decided something |
