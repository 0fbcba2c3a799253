# Conversano-SMF

Conversano-SMF is the shared-memory operand feeder of a GPU matrix engine. It
sits between an SM's L1 (north) and its matrix engine (south), holds a 128 KB
shared memory in eight hardened slices of one 16-byte column each, and turns
XOR-swizzled tiles into plain 128-byte rows of operands A and B, transposing
K-major 16-bit tiles on the way. The target is ASAP7 at 943 ps (1.06 GHz) at
SS 0.63 V 100 C, with 64 SRAMs.

![The top with its clock tree: control strip west, eight slices in one row, the M8 and M9 grid over them](doc/images/smf_top.png)

**The design is not signed off.** The slice passes its whole sign-off run
(SIGNOFF PASS). The top is placed and has a clock tree, but its global route
overflows, so it has no routed database or GDS, and its whole sign-off run on
the clock-tree database ([record](runs/top_signoff_cts.rst)) ends SIGNOFF FAIL
on every check that needs a routed layout.

## Targets and results

Each figure names the run and the commit that made it. The run records are in
[runs/](runs/README.rst), and [runs/signoff.csv](runs/signoff.csv) holds the
slice's recorded sign-off figures.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Throughput | 2 rows per cycle with fills landing | 2.00 operand rows and 1.00 fill row per cycle | bench `+test=workload` | `d3ef6a7` |
| Slice sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks | [slice sign-off](runs/slice_signoff.rst) | `d3ef6a7` |
| Slice setup at SS, 943 ps | slack >= 0, 5% OCV, 28 ps uncertainty | +33.7 ps (extracted, estimate: typical-only SRAM views) | slice sign-off | `d3ef6a7` |
| Slice hold at FF | slack >= 0, 8 ps uncertainty | +2.1 ps | slice sign-off | `d3ef6a7` |
| Slice static IR drop | 0.5% (its share of 3%) | 0.447% (estimate) | slice sign-off | `d3ef6a7` |
| Slice utilization | 46% | 45.9% at the floorplan, 50.3% routed | `make slice-floorplan-check`, slice sign-off | `d3ef6a7` |
| Slice outline | height fixed by the strip | 118.8 x 203.04 um | `make slice-floorplan` | `d3ef6a7` |
| Slice cells | 22,000 estimated | 14,014 synthesized, 24,132 routed | slice sign-off | `d3ef6a7` |
| `TRANSPOSE_SETS` | 1 to 3, nearest the cell estimate | 3 (15,663 cells at first synthesis; 2 sets gave 12,273) | first synthesis | `875dc08` |
| Top cells | 20,000 estimated | 17,355 synthesized, 44,649 placed, 53,312 with the clock tree | [top route capacity](runs/top_route_capacity.rst) | `9c69540` |
| Top setup at SS, placed | slack >= 0 at sign-off | -40.8 ps placed (crossbar, `u_slice0` to `u_tap7`), -54.4 ps after the clock tree; -19.9 and -21.9 ps at `fa41818` with a shallower tree | [top route capacity](runs/top_route_capacity.rst) | `9c69540` |
| Top hold at FF, after the clock tree | slack >= 0 at sign-off | -44.8 ps (one endpoint, `u_desc/arm_count_valid`) | [top route capacity](runs/top_route_capacity.rst) | `9c69540` |
| Top global route | no overflow | 159,907 tracks of overflow, 80,856 on M6 (573,184 at `fa41818`) | [top route capacity](runs/top_route_capacity.rst) | `9c69540` |
| M6 over the slices | below 85% of usable tracks | 80.6% at the worst cut (crossing nets only) | `scripts/m6_budget.py` | `9c69540` |
| SLVT share | at most 28% | 0% of 24,132 slice cells (LVT only) | `make slvt-share` | `d3ef6a7` |
| Top IR drop, flat timing, scan shift of the top | 2.5%, slack >= 0, every chain | not run: the top is not routed | | |

## What is closed and what is open

RTL freeze is at commit `41df7b9`. From then on an RTL change needs a reason
from a report, a review or a failing test, and CI runs coverage.

Closed:

- the specification (doc/), the protocol models, the reference model, the RTL
  of both levels and the testbench with nine runs (twelve entries with seeds);
- the slice from RTL to GDS with its hand-off views, signed off;
- the top's placement within the -47 ps aimed at, and its clock tree;
- the project's own checks on the slice: scan shift through its four chains,
  the four-state reset simulation, its SLVT share and utilization.

Open, with each miss in [signoff/pending](signoff/pending):

- the top's global route: the slices' crossbar pins sit in a 66 um band, so
  about 1,300 nets per cut leave it over the slices and return at every tap;
  spreading them over 160 um of the slice edge needs a slice rebuild, and the
  plan's M4 corridors are the fallback;
- with it the top's routing, GDS, hand-off views and sign-off, and the timing
  after its clock tree, which came out deeper in the last run;
- flat timing and clock skew across the levels, and the scan shift of the top,
  which need the routed top;
- the two ECO revisions.

## Building

You need the tools listed in [tools/](tools/README.rst) (synthesis, place and
route, simulator, equivalence checker), OpenROAD-flow-scripts with its ASAP7
platform at `$FLOW_HOME`, OpenROAD, Verilator, and the machine's `signoff`
command, which is the project's sign-off. Build outputs go to `build/`.

The test command, which CI runs, is `make -j4 ci THREADS=4`.

| Command | What it does |
|---|---|
| `make -j4 ci THREADS=4` | the model's self-test, function sign-off of both levels (lock, design, bench, coverage, mutants), the slice through placement with its own checks and equivalence, early sign-off of both levels |
| `make slice-views` | the slice from RTL to GDS and its hand-off views |
| `make top` | the top through placement, on the slice's views |
| `make top-cts` | the top's clock tree |
| `make signoff` | every level to GDS, sign-off of both levels and the project's own checks, with a summary (outside CI) |
| `make checks-cases` | the project's own checks on their bad inputs, each of which must fail |
| `make model` | the Murphi protocol models (outside CI) |
| `bash tb/run_bench.sh` | the nine bench runs in Verilator |
| `make pictures` | the layout pictures of this page |

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, floorplan and clocking
- [doc/interface.rst](doc/interface.rst): ports, registers and cycle counts
- [doc/protocol_models.rst](doc/protocol_models.rst): the Murphi models
- [doc/design_review.rst](doc/design_review.rst): the review findings
- [doc/integration.rst](doc/integration.rst): integration notes
- [doc/checks.rst](doc/checks.rst): the project's own sign-off checks
- [tb/README.rst](tb/README.rst): the testbench runs
