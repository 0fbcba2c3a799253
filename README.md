# Conversano-SMF

Conversano-SMF is the shared-memory operand feeder of a GPU matrix engine. It
sits between an SM's L1 (north) and its matrix engine (south), holds a 128 KB
shared memory in eight hardened slices of one 16-byte column each, and turns
XOR-swizzled tiles into plain 128-byte rows of operands A and B, transposing
K-major 16-bit tiles on the way. The target is ASAP7 at 943 ps (1.06 GHz) at
SS 0.63 V 100 C, with 64 SRAMs.

![The routed top: control strip west, eight slices in one row, the M8 and M9 grid over them](doc/images/smf_top.png)

**The design is not signed off.** The slice passes its whole sign-off run
(SIGNOFF PASS). The top is routed to GDS with its hand-off views, and its
whole sign-off run ends SIGNOFF FAIL, on DRC, with setup, slew and IR drop
open: setup misses by 353.5 ps at SS, mostly on the fill port's inputs and on
the crossbar across the strip
([record](runs/top_crossbar_channels.rst), [sign-off](runs/signoff_routed.rst)).

## Targets and results

Each figure names the run and the commit that made it. The run records are in
[runs/](runs/README.rst), and [runs/signoff.csv](runs/signoff.csv) holds the
recorded sign-off figures of both levels.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Throughput | 2 rows per cycle with fills landing | 2.00 operand rows and 1.00 fill row per cycle | bench `+test=workload` in the slice sign-off | `1edb425` |
| Slice sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks | slice sign-off, `signoff run --record` | `1edb425` |
| Slice setup at SS, 943 ps | slack >= 0, 5% OCV, 28 ps uncertainty | +44.5 ps (extracted; estimate: typical-only SRAM views) | slice sign-off | `1edb425` |
| Slice hold at FF | slack >= 0, 8 ps uncertainty | +1.4 ps | slice sign-off | `1edb425` |
| Slice static IR drop | 0.5% (its share of 3%) | 0.393% (2.75 mV), fed only at the top's 20 drop straps (estimate) | slice sign-off | `1edb425` |
| Slice utilization | 46% | 46% at the floorplan (outline derived from it) | `make slice-floorplan-check` | `1edb425` |
| Slice outline | height fixed by the strip | 118.8 x 203.04 um | `make slice-floorplan` | `1edb425` |
| Slice cells | 22,000 estimated | 14,014 synthesized, 25,190 in the routed netlist | slice sign-off, `make slvt-share` | `1edb425` |
| `TRANSPOSE_SETS` | 1 to 3, nearest the cell estimate | 3 (15,663 cells at first synthesis; 2 sets gave 12,273) | first synthesis | `875dc08` |
| Top sign-off | SIGNOFF PASS | SIGNOFF FAIL: 25 checks pass; DRC fails (4 rules, below); setup, slew and IR open | top sign-off, `signoff run --record` | `4406641` |
| Top setup at SS | slack >= 0 | -353.5 ps (extracted), 522 of 10,006 endpoints, -28.6 ns in all; crossbar -198 ps | top sign-off | `4406641` |
| Top hold at FF | slack >= 0 | -1.5 ps on 31 `fill_data` inputs (extracted) | top sign-off | `4406641` |
| Top DRC and LVS | no rule beyond a stock block's; LVS clean | LVS passes (traced, no deck for ASAP7); DRC finds M6.W.2 (711) and V7.M7.EN.1 (142) at the top's via stacks and M4.W.3 (1,208) and M4.S.2 (12) inside the slices | top sign-off | `4406641` |
| Top routing | no overflow, no violation | global route 193 tracks over the adjusted capacity, all within free tracks; detailed route 0 violations | `make top-route` | `4406641` |
| Top IR drop | 2.5% (its share of 3%) | 3.26% on VDD (22.8 mV), 3.34% on VSS (23.4 mV) | top sign-off | `4406641` |
| Top cells | 20,000 estimated | 17,228 synthesized, 47,286 in the routed netlist (16,384 of them crossbar repeaters) | top sign-off, `make slvt-share` | `4406641` |
| M6 over the slices | below 85% of usable tracks | 83.5% at the worst cut (over `u_slice1`), 2,330 nets against 2,791 tracks | `make top-m6-budget` | `4406641` |
| SLVT share | at most 28% | 0% (LVT only): slice 25,190 cells, top 47,286, chip 248,806 | `make slvt-share` | `4406641` |
| Strip utilization | 90% +- 2 (slices and channels) | 90.4% | `make strip-utilization` | `4406641` |
| Scan | every chain shifts, none mixes clocks | 10 chains shift a pattern through the routed netlists (8 x 8,254, 3,048 and 54 flops) | `make scan-shift` | `4406641` |
| Four-state reset | no control output unknown after reset | passes on RTL, synthesized and routed netlists | `make xcheck` | `4406641` |
| Flat timing and port-register skew across the levels | slack >= 0 | every loaded net annotated; setup -363.3 ps at SS, hold -19.7 ps at FF on 440 `fill_data` bits into `u_slice0` to `u_slice4`; 467 port-path registers beyond the skew bar at SS | `make flat-timing`, `make clock-skew` | `2b4d27d` |

## What is closed and what is open

RTL freeze is at commit `41df7b9`. From then on an RTL change needs a reason
from a report, a review or a failing test, and CI runs coverage. Since the
freeze, the RTL changed once for the cases of the second review of the plan
(DR-19 and DR-22 in [the design review](doc/design_review.rst)): queued tiles
keep their release, and the new outputs `opa_ready` and `opb_ready` tell the
engine when credits count.

Closed:

- the specification (doc/), the protocol models, the reference model, the RTL
  of both levels and the testbench, whose twelve runs also hold the review's
  directed cases;
- the slice from RTL to GDS with its hand-off views, signed off;
- the top from RTL to a routed database and GDS with its hand-off views
  (`make top-handoff`: GDS, DEF, LEF, Liberty and SPEF for each corner,
  netlist, SDC);
- the project's own checks: scan shift through every chain of both levels,
  the four-state reset simulation, the SLVT share and the strip's
  utilization.

Open, with each miss in [signoff/pending](signoff/pending):

- the top's setup at SS. The crossbar from `u_slice7` to `u_tap0` crosses
  the whole strip in one cycle, eight repeater stages of about 100 ps after
  470 ps from the slice's clock to its pin. The specification allows one more
  cycle from issue to staging write, which the plan keeps for a second
  crossbar register: that RTL change is the next step. The fill port's inputs
  to its per-slice registers miss too;
- the top's DRC: the M5-to-M8 via stacks of the top's grid leave M6 pads 2 um
  tall (M6.W.2) and short V7 enclosures (V7.M7.EN.1), and the slices hold
  vertical M4 jogs in their pin columns (M4.W.3) and a few spacing markers
  beside a bank's pins (M4.S.2), which the slice's own sampled DRC did not
  draw;
- the top's static IR drop, 3.26% and 3.34% against its 2.5% share, with the
  bumps on a 40 um checkerboard, and 44 pins over the slew limit on the
  walker's broadcast into the slices;
- flat timing and port-register skew across the levels, which read both
  levels' sign-off parasitics (see the table);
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
| `make top-handoff` | the top from its synthesis to GDS and its hand-off views, on the slice's views |
| `make signoff` | every level to GDS, sign-off of both levels and the project's own checks, with a summary (outside CI) |
| `make checks-cases` | the project's own checks on their bad inputs, each of which must fail |
| `make model` | the Murphi protocol models (outside CI) |
| `bash tb/run_bench.sh` | the bench runs in Verilator |
| `make pictures` | the layout pictures of this page |

The layouts in the table were built with `THREADS=8` on eight pinned cores;
the router's results repeat exactly at a fixed thread count.

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, floorplan and clocking
- [doc/interface.rst](doc/interface.rst): ports, registers and cycle counts
- [doc/protocol_models.rst](doc/protocol_models.rst): the Murphi models
- [doc/design_review.rst](doc/design_review.rst): the review findings
- [doc/integration.rst](doc/integration.rst): integration notes
- [doc/checks.rst](doc/checks.rst): the project's own sign-off checks
- [tb/README.rst](tb/README.rst): the testbench runs
