# Conversano-SMF

Conversano-SMF is the shared-memory operand feeder of a GPU matrix engine. It
sits between an SM's L1 (north) and its matrix engine (south), holds a 128 KB
shared memory in eight hardened slices of one 16-byte column each, and turns
XOR-swizzled tiles into plain 128-byte rows of operands A and B, transposing
K-major 16-bit tiles on the way. The target is ASAP7 at 943 ps (1.06 GHz) at
SS 0.63 V 100 C, with 64 SRAMs.

![The west end of the placed top: the control strip, channels 1 and 2 with their source-register columns, repeaters and taps, and u_slice0 and u_slice1](doc/images/smf_top.png)

**The slice is signed off; the top and the ECO revision are not.** The
register crossing now counts core resets in Gray code, so the APB side
sees every core reset once and an access after a reset's R0 completes
normally (interface, "Crossing and resets"); the bench's `reset_crossing`
cases fail on the RTL before the mend and pass on it. The slice's RTL and
layout did not change, and its whole run at commit `a978178`, under the
corrected die-area goal of 24,121.16 um2, ends **SIGNOFF PASS**. The top
was laid out again on the mended RTL. Sign-off's timing of that layout
(`signoff run --only slack,electrical`) misses setup by 1.3 ps at SS on
one register of the descriptor port, `u_desc/arm_count_valid`, whose hold
is met by 1.3 ps; every slew is within its limit. The top's whole run and
the ECO revision's whole runs were not made at this commit, so no figure
below for them is of this commit unless the row says so. Record:
[Register crossing mended](runs/crossing_mend.rst). Releases 1.0
(`b1e1d22`) and 1.1 (`cac6b15`) remain as recorded, both with every
configuration SIGNOFF OPEN on the old die-area goal.

## Targets and results

Base rows marked (this commit) come from commit `a978178`: the slice's
whole run, sign-off's timing and electrical checks of the top laid out at
`a23e638`, and the make targets named. Every other figure is release 1.1's
(`cac6b15`), on the top before the crossing was mended. The run records
are in [runs/](runs/README.rst), and [runs/signoff.csv](runs/signoff.csv)
holds the recorded sign-off figures.

| Target | Specification | Base revision | ECO revision | Run |
|---|---|---|---|---|
| Throughput | 2 rows per cycle with fills landing | 2.00 operand rows and 1.00 fill row per cycle; 8-row tiles 2.00, 7-row 1.87, 4-row 1.33 | the same | bench `+test=workload` in each level's whole run |
| Issue to staging write | at most 7 cycles | 7 cycles on every measured row | 7 | bench `+test=transpose` |
| Slice sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks (this commit) | release 1.1: SIGNOFF OPEN on the old die-area goal; not run since | slice whole runs |
| Slice setup at SS, 943 ps | slack >= 0, 5% OCV, 28 ps uncertainty | +40.5 ps (estimate: typical-only SRAM views) (this commit) | +38.9 ps | the same runs |
| Slice hold at FF | slack >= 0 | +3.4 ps (this commit) | +3.4 ps | the same runs |
| Slice cells | 22,000 estimated | 14,066 synthesized, 24,484 routed | 14,086 synthesized; the ECO adds 37 cells and removes 10 (0.15% of 24,492, limit 1%), also on this commit's build | the same runs, `make eco-slice-cells` |
| Top sign-off | SIGNOFF PASS | whole run not made at this commit; release 1.1: SIGNOFF OPEN, levels open | SIGNOFF OPEN: 29 checks pass, frozen and equivalence among them; levels open | top whole runs |
| Top setup at SS | slack >= 0 | -1.3 ps, `desc_data[6]` to `u_desc/arm_count_valid`, the only miss of 15,304 endpoints (this commit, open) | +5.7 ps | the same runs |
| Top hold at FF | slack >= 0 | +1.3 ps (this commit) | +3.1 ps | the same runs |
| Top slew | 320 ps; clock slew 60 ps | every pin within its limit (this commit); release 1.1: worst 315.2 ps, clock slew 39.0 ps at TT | worst 315.3 ps; clock slew 39.0 ps | the same runs |
| Top DRC and LVS | no rule beyond a stock block's; LVS clean | pass in 471 windows, no rule beyond a stock block's; LVS traced, passes | the same | the same runs |
| Top IR drop | 2.5% of 3% | 1.76% on VDD, 1.74% on VSS | 1.76% on VDD, 1.74% on VSS | the same runs |
| Top outline | die at most 224,408 um2, aspect 4.8 to 5.2 | 224,408 um2 (1,060.128 x 211.68 um), aspect 5.01 | the same | the same runs, goals |
| Top cells | 20,000 estimated | 64,028 placed (this commit) | on this commit's base the ECO adds 99 cells (0.15% of 64,028, limit 1%) and is proved equal to its patched RTL | the same runs, `make eco-top-cells eco-top-equiv` | the same runs, `make eco-top-cells eco-top-equiv` |
| SLVT share | at most 28% | 0% (LVT only) (this commit) | 0% | `make slvt-share`, `make eco-slvt-share` |
| Strip utilization and pin places | 90% +- 2; pins on the interface's edges and places | passes, every pin on its place (this commit) | unchanged by the ECO | `make strip-utilization` |
| Scan | every chain shifts, none mixes clocks | 10 chains shift through the routed netlists (8 x 8,284, 5,686 and 60 flops) (this commit) | the ECO's new flops shift in the slice's chain 3 (2,074 flops, so each top chain through a slice has 8,287) and in the top's chains 8 and 9 (5,678 and 55) | `make scan-shift`, `make eco-scan-shift-slice eco-scan-shift-top` |
| Four-state reset | no control output unknown after reset | passes on RTL, synthesized and routed netlists (this commit) | passes | `make xcheck`, `make eco-xcheck` |
| Flat timing and port-register skew across the levels | slack >= 0, skew within 47.2 ps | not run at this commit (they read the top's whole run); release 1.1: flat timing passes: every loaded net annotated, setup +5.2 ps at SS, hold +3.4 ps at FF; skew passes: worst 37.0 ps at SS (walker broadcast), 28.6 ps at TT, 30.7 ps at FF, every port-path register within the bar | flat timing passes: setup +5.3 ps, hold +3.4 ps; skew passes: worst 36.9 ps at SS, 29.3 ps at TT, 30.7 ps at FF | `make flat-timing clock-skew`, `make eco-flat-timing eco-clock-skew` |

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
- up to release 1.1, every sign-off check of all four configurations but
  the slice's die-area goal: setup and hold at every corner in both modes, slew,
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

- the register crossing across core resets: the Gray count of resets,
  the bench cases that fail on the RTL before it (`reset_crossing`, run
  at the end of `apb`), and the slice's sign-off under the corrected
  die-area goal, SIGNOFF PASS at `a978178`;
- the six corrected statements of the interface and the integration notes.

Open, with each sign-off miss in [signoff/pending](signoff/pending):

- the top's setup at SS misses by 1.3 ps on `u_desc/arm_count_valid`
  (hold +1.3 ps on it). The descriptor decode path has almost no window
  between setup at SS and hold at FF on the new layout, and the new timing
  ECO stage (`flow/top/timing_eco.tcl`, run by `make top-final`) did not
  close it there; on the first relayout its gates gained 9.7 ps on the
  same register;
- the top's whole sign-off run, the flat timing and clock-skew checks
  (which read it), and both whole runs of the ECO revision were not made
  at this commit. The ECO revision was built on the new base (`make eco`):
  both levels are within the 1% cell limit and proved equal to the patched
  RTL, but its bench passed 10 of 11 runs: `reset_core` fails because the
  run compares an `ERROR` read that waited for R0 with flags that the
  ECO's over-arrival check sets after the read;
- a third crossing case with bursts of up to 12 resets, which passed on
  this RTL in a separate bench build, is not in the bench;
- DRC is judged on the windows that each run draws (471 of the top's
  2,354), not on the whole die.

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
