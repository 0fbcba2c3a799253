# Conversano-SMF

Conversano-SMF is the shared-memory operand feeder of a GPU matrix engine. It
sits between an SM's L1 (north) and its matrix engine (south), holds a 128 KB
shared memory in eight hardened slices of one 16-byte column each, and turns
XOR-swizzled tiles into plain 128-byte rows of operands A and B, transposing
K-major 16-bit tiles on the way. The target is ASAP7 at 943 ps (1.06 GHz) at
SS 0.63 V 100 C, with 64 SRAMs.

![The west end of the placed top: the control strip, channels 1 and 2 with their source-register columns, repeaters and taps, and u_slice0 and u_slice1](doc/images/smf_top.png)

**Release 1.1 is commit `cac6b15`, and no configuration is signed off.**
One `make signoff` from a clean clone of that commit built both levels of
both revisions and ran all four whole sign-off runs and the project's own
checks (record [Release 1.1](runs/release_1_1.rst)). Every check of every
configuration passes but one goal: the slice's die area, whose locked
figure (24,121 um2) rounds the slice's own outline (118.8 x 203.04 um,
24,121.15 um2) down. So both slices end SIGNOFF OPEN on that goal, and
both tops SIGNOFF OPEN on their levels check alone, which reads the
slice's verdict. Setup, hold, slew, clocks, DRC, LVS, IR drop,
equivalence, bench, coverage and mutants pass at both levels in both
revisions, and the ECO levels keep their base frozen. The project's own
checks all pass, the clock skew and flat timing across the levels among
them. Each open item, with its cause, is in
[signoff/pending](signoff/pending); since no configuration's list is
empty, no `signoff run --release` was made. Release 1.1 differs from
release 1.0 (`b1e1d22`, record [Release 1.0](runs/release_1_0.rst)) in
writing every GDS without dates, so that a level's GDS is the same file
whenever it is merged again, and in the order in which the hand-off views'
session reads its inputs; every figure that the sign-off runs record is
release 1.0's.

## Targets and results

Every figure comes from the release run of release 1.1 at `cac6b15`: the
whole sign-off run of the level and revision named, or the make target
named. Each equals the figure of release 1.0's run at `b1e1d22`. The run
records are in [runs/](runs/README.rst), and
[runs/signoff.csv](runs/signoff.csv) holds that run's recorded sign-off
figures of all four configurations.

| Target | Specification | Base revision | ECO revision | Run |
|---|---|---|---|---|
| Throughput | 2 rows per cycle with fills landing | 2.00 operand rows and 1.00 fill row per cycle; 8-row tiles 2.00, 7-row 1.87, 4-row 1.33 | the same | bench `+test=workload` in each level's whole run |
| Issue to staging write | at most 7 cycles | 7 cycles on every measured row | 7 | bench `+test=transpose` |
| Slice sign-off | SIGNOFF PASS | SIGNOFF OPEN: die-area goal alone (24,121.15 against the locked 24,121) | SIGNOFF OPEN: the same goal | slice whole runs |
| Slice setup at SS, 943 ps | slack >= 0, 5% OCV, 28 ps uncertainty | +40.5 ps (estimate: typical-only SRAM views) | +38.9 ps | the same runs |
| Slice hold at FF | slack >= 0 | +3.4 ps | +3.4 ps | the same runs |
| Slice cells | 22,000 estimated | 14,066 synthesized, 24,484 routed | 14,086 synthesized; the ECO adds 37 cells and removes 10 (0.15% of 24,492, limit 1%) | the same runs, `make eco-slice-cells` |
| Top sign-off | SIGNOFF PASS | SIGNOFF OPEN: 28 checks pass; levels (the slice's verdict) open | SIGNOFF OPEN: 29 checks pass, frozen and equivalence among them; levels open | top whole runs |
| Top setup at SS | slack >= 0 | +5.6 ps at SS (every corner and mode passes) | +5.7 ps | the same runs |
| Top hold at FF | slack >= 0 | +3.0 ps | +3.1 ps | the same runs |
| Top slew | 320 ps; clock slew 60 ps | worst 315.2 ps; clock slew 39.0 ps at TT | worst 315.3 ps; clock slew 39.0 ps | the same runs |
| Top DRC and LVS | no rule beyond a stock block's; LVS clean | pass in 471 windows, no rule beyond a stock block's; LVS traced, passes | the same | the same runs |
| Top IR drop | 2.5% of 3% | 1.76% on VDD, 1.74% on VSS | 1.76% on VDD, 1.74% on VSS | the same runs |
| Top outline | die at most 224,408 um2, aspect 4.8 to 5.2 | 224,408 um2 (1,060.128 x 211.68 um), aspect 5.01 | the same | the same runs, goals |
| Top cells | 20,000 estimated | 22,617 synthesized, 61,112 placed | the ECO adds 101 cells and removes 7, moving and resizing none (0.17% of 61,120, limit 1%); proved equal to its RTL in two steps | the same runs, `make eco-top-cells eco-top-equiv` |
| SLVT share | at most 28% | 0% (LVT only) | 0% | `make slvt-share`, `make eco-slvt-share` |
| Strip utilization and pin places | 90% +- 2; pins on the interface's edges and places | 90.7%; every pin on its place | unchanged by the ECO | `make strip-utilization` |
| Scan | every chain shifts, none mixes clocks | 10 chains shift through the routed netlists (8 x 8,284, 5,677 and 54 flops) | the ECO's new flops shift in the slice's chain 3 (2,074 flops, so each top chain through a slice has 8,287) and in the top's chains 8 and 9 (5,678 and 55) | `make scan-shift`, `make eco-scan-shift-slice eco-scan-shift-top` |
| Four-state reset | no control output unknown after reset | passes on RTL, synthesized and routed netlists | passes | `make xcheck`, `make eco-xcheck` |
| Flat timing and port-register skew across the levels | slack >= 0, skew within 47.2 ps | flat timing passes: every loaded net annotated, setup +5.2 ps at SS, hold +3.4 ps at FF; skew passes: worst 37.0 ps at SS (walker broadcast), 28.6 ps at TT, 30.7 ps at FF, every port-path register within the bar | flat timing passes: setup +5.3 ps, hold +3.4 ps; skew passes: worst 36.9 ps at SS, 29.3 ps at TT, 30.7 ps at FF | `make flat-timing clock-skew`, `make eco-flat-timing eco-clock-skew` |

## What is closed and what is open

RTL freeze is at commit `41df7b9`. Since then the RTL changed for the
reviews' cases (DR-19 to DR-23) and for the second layout pass (DR-24 to
DR-38 in [the design review](doc/design_review.rst)): a second crossbar
register in the spare seventh cycle, the fill port at mid-strip with its
landing mirror beside the barriers, and a register of its own for every
output, reset by local copies. The third layout pass (DR-39 to DR-42),
the fourth (DR-43 to DR-45) and the fifth (DR-46 to DR-48) changed the
layout scripts alone.

Closed:

- the specification (doc/), the protocol models, the reference model, the RTL
  of both levels and the testbench, whose runs assert all five producer
  rules and measure issue to staging write;
- both levels of both revisions from RTL to GDS with every hand-off view
  (`make handoff`), the ECO revision as an ECO on the routed base;
- every sign-off check of all four configurations but the slice's
  die-area goal: setup and hold at every corner in both modes, slew,
  clocks, DRC, LVS, IR drop, routing, equivalence, bench, coverage and
  mutants, and on the ECO revision its frozen base;
- on the ECO revision: both levels' cell counts against the 1% limit
  (0.15% and 0.17%), their equivalence to the patched RTL, and the
  directed bench runs of both ECOs;
- the project's own checks: scan shift through every chain of both levels
  in both revisions, the four-state reset simulation, flat timing and the
  port-register skew across the levels, the SLVT share, the strip's
  utilization and pin places, the slice's floorplan check and the M6
  budget;
- release 1.0 (`b1e1d22`), from one `make signoff` on a clean clone, with
  the flow code that both levels repeated (scan swap, chain steps, stage
  reports, common settings, stage rules) now shared, and the layouts
  unchanged by that.
- release 1.1 (`cac6b15`), from one `make signoff` on a clean clone: every
  level's GDS written without dates (the slice's GDS came out as the same
  file on two machines), and the views' session reading the constraints
  after the parasitics, which leaves every view byte for byte the same.

Open, with each miss in [signoff/pending](signoff/pending):

- the slice's die-area goal in both revisions, against a locked figure
  below its own outline; the tops' levels check follows from it, so no
  configuration is signed off and releases 1.0 and 1.1 carry that open
  item;
- DRC is judged on the windows that each run draws (471 of the top's
  2,354), not on the whole die; the top passed in its whole runs' draw and
  in three more seeds (records [Release 1.0](runs/release_1_0.rst) and
  [Release 1.1](runs/release_1_1.rst)).

In the release runs the ECO top's whole run counted each slice at the
power of the ECO slice's run just before it (679.2 mW in all). The fifth
pass's whole run of the ECO top had counted the slices only as their views
state it, since the ECO slice's GDS had been written again after its run,
with a new date; since release 1.1 a GDS merged again is the same file.

Known weakness: one mutant of the slice survives sign-off's mutants check
(19 of 20 control mutants caught, against a bar of 14), and no test can
catch it, since no input of the top reaches it. [doc/checks.rst](doc/checks.rst)
gives the reasoning and the simulation that supports it.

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
| `make eco` | the ECO revision: patched sources, bench runs, both levels laid out as ECOs on the routed base, their cell counts and equivalence |
| `make handoff` | every hand-off view of both levels in both revisions (GDS, DEF, LEF, Liberty and SPEF per corner, netlist, SDC) |
| `make signoff` | every level of both revisions to GDS, the sign-off of all four configurations and the project's own checks, with a summary (outside CI) |
| `make checks-cases` | the project's own checks on their bad inputs, each of which must fail |
| `make model` | the Murphi protocol models (outside CI) |
| `bash tb/run_bench.sh` | the bench runs in Verilator |
| `make pictures` | the layout pictures of this page |

The layouts in the table were built with `THREADS=8` on pinned cores;
the router's results repeat exactly at a fixed thread count (the ECO
slice, first built with `THREADS=4`, came out byte for byte the same at
`THREADS=8`). The routed top's last repair rounds run
OpenROAD's extraction (`openroad` on the path), as sign-off does.
Releases 1.0 and 1.1 were made with
`make signoff CPUS=0-7 THREADS=8 SIGNOFF="taskset -c 0-7 signoff" SIGNOFF_RUN_ARGS="-j 8 --record"`
on a clean clone, release 1.0 in 2 h 31 min; `SIGNOFF_RUN_ARGS` reaches
each whole sign-off run. `make signoff` does not write the ECO top's
hand-off views, which no sign-off run reads; `make handoff` does.

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, floorplan and clocking
- [doc/interface.rst](doc/interface.rst): ports, registers and cycle counts
- [doc/protocol_models.rst](doc/protocol_models.rst): the Murphi models
- [doc/design_review.rst](doc/design_review.rst): the review findings
- [doc/integration.rst](doc/integration.rst): integration notes
- [doc/checks.rst](doc/checks.rst): the project's own sign-off checks
- [tb/README.rst](tb/README.rst): the testbench runs
