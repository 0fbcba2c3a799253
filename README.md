# Conversano-SMF

Conversano-SMF is the shared-memory operand feeder of a GPU matrix engine. It
sits between an SM's L1 (north) and its matrix engine (south), holds a 128 KB
shared memory in eight hardened slices of one 16-byte column each, and turns
XOR-swizzled tiles into plain 128-byte rows of operands A and B, transposing
K-major 16-bit tiles on the way. The target is ASAP7 at 943 ps (1.06 GHz) at
SS 0.63 V 100 C, with 64 SRAMs.

![The top after placement: control strip west, eight slices in one row](doc/images/smf_top.png)

![The routed slice: banks north, staging south](doc/images/smf_slice.png)

The design is not signed off. The slice is routed to GDS and passes sign-off's
timing and layout checks; the top is placed and misses setup.

## Targets and results

Each figure names the run and the commit that made it. The run records are in
[runs/](runs/README.rst).

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Throughput | 2 rows per cycle with fills landing | 2.00 operand rows and 1.00 fill row per cycle | bench `+test=workload` | `78fe094` |
| Slice setup at SS, 943 ps | slack >= 0 | +33.7 ps (extracted) | sign-off timing, slice | `aa1f144` |
| Slice hold at FF | slack >= 0 | +2.1 ps (extracted) | sign-off timing, slice | `aa1f144` |
| Slice static IR drop | 0.5% (slice share of 3%) | 0.447% (estimate, SRAM power as stated) | sign-off ir, slice | `aa1f144` |
| Slice utilization | 46% | 45.9% at the floorplan, 50.3% routed | floorplan check, sign-off placement | `aa1f144` |
| Slice outline | height fixed by the strip | 118.8 x 203.04 um | slice flow | `aa1f144` |
| Slice cells | 22,000 estimated | 14,022 synthesized, 24,132 routed | slice flow | `aa1f144` |
| Top cells | 20,000 estimated | 17,170 synthesized, 46,718 placed | top flow, first placement | `aa1f144` |
| Top setup at SS, placed | slack >= 0 at sign-off; -47 ps aimed at placement | -502.6 ps (crossbar, `u_slice7` to `u_tap0`) | [top first placement](runs/top_first_placement.rst) | `aa1f144` |
| M6 over the slices | below 85% of usable tracks | 78.0% at the worst cut | `scripts/m6_budget.py` | `aa1f144` |
| SLVT share | at most 28% | 0% (LVT only) | synthesis | `aa1f144` |
| Slice function checks | sign-off lock, design, bench, coverage, mutants | all pass | `signoff run --only` on the slice | `78fe094` |

Timing figures rest on the SRAMs' typical-only views with a 10% derate, so
they are estimates.

## What is closed and what is open

Closed:

- the specification (doc/), the protocol models, the reference model, the RTL
  of both levels and the testbench with nine runs;
- the slice's flow from synthesis to GDS and hand-off views, with its timing
  and layout sign-off checks passing.

Open:

- the top's timing at placement, and its clock tree, routing and GDS;
- whole sign-off runs of both levels, the scan shift simulation, the
  four-state reset simulation and flat timing across the hierarchy;
- the two ECO revisions.

## Building

You need the tools listed in [tools/](tools/README.rst) (synthesis, place and
route, simulator, equivalence checker), OpenROAD-flow-scripts with the ASAP7
platform at `$FLOW_HOME`, Verilator, and the machine's `signoff` command, which
is the project's sign-off. Build outputs go to `build/`.

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-test, function sign-off of both levels, the slice through placement with its own checks and equivalence, early sign-off of both levels |
| `make slice-views` | the slice from RTL to GDS and its hand-off views |
| `make top` | the top through placement, on the slice's views |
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
