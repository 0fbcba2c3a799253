# Conversano-SMF

Conversano-SMF is the shared-memory operand feeder of a GPU matrix engine. It
sits between an SM's L1 (north) and its matrix engine (south), holds a 128 KB
shared memory in eight hardened slices of one 16-byte column each, and turns
XOR-swizzled tiles into plain 128-byte rows of operands A and B, transposing
K-major 16-bit tiles on the way. The target is ASAP7 at 943 ps (1.06 GHz) at
SS 0.63 V 100 C, with 64 SRAMs.

![The west end of the placed top: the control strip, channels 1 and 2 with their source-register columns, repeaters and taps, and u_slice0 and u_slice1](doc/images/smf_top.png)

**Sign-off passes on all four configurations, and the project's own
checks pass on both revisions.** The register crossing counts core resets
in Gray code, and the APB side takes every count as seen while it is in
reset and for the first two edges of its R0, so an APB reset alone never
shows it a core reset and every core reset that falls from that R0 on is
reported (interface, "APB reset" and "Crossing and resets"). The bench's
crossing cases fail on the RTL before each mend and pass on it. The top
was laid out once more on the mended RTL (commit `6d0b1fd`), and a flavour
ECO on its routed database (`make top-vt-eco`, commit `5d9f273`) then made
13 delay buffers ahead of the clock gates of the crossbar copies in
channel 7 RVT and 4 cells of the descriptor decode's input paths SLVT,
with no wire moved, because the project's flat timing and port-register
skew checks had failed on the routed top. On that layout the top's whole
run at `5d9f273` ends **SIGNOFF PASS** (29 checks, setup +19.3 ps at SS,
hold +3.7 ps at FF), flat timing across both levels passes (setup +11.1 ps
at SS, hold +2.4 ps at FF) and every register on a port, crossbar or
broadcast path lies within 46.9 ps of the flat mean arrival (limit 47.2
ps). The ECO revision was built again on that base, and the ECO top's
whole run at `5d9f273` ends **SIGNOFF PASS** (30 checks, setup +19.3 ps,
hold +3.7 ps), with its flat timing and skew passing too. Record:
[Flavour ECO on the top](runs/flavour_eco.rst). Releases 1.0 (`b1e1d22`)
and 1.1 (`cac6b15`) remain as recorded, both with every configuration
SIGNOFF OPEN on the old die-area goal.

## Targets and results

Rows marked (this layout) come from the top laid out at commit `6d0b1fd`
with its flavour ECO at `5d9f273`, the slice unchanged since release 1.1,
and their ECO revision: the top's whole run at `5d9f273`, the ECO top's at
`5d9f273`, the ECO slice's whole run at `5096da2`, the slice's whole run on
the RTL of `6d0b1fd`, and the make targets named, run on those layouts.
Every figure in the table is of those runs. The run records are in
[runs/](runs/README.rst), and [runs/signoff.csv](runs/signoff.csv) holds
the recorded sign-off figures.

| Target | Specification | Base revision | ECO revision | Run |
|---|---|---|---|---|
| Throughput | 2 rows per cycle with fills landing | 2.00 operand rows and 1.00 fill row per cycle; 8-row tiles 2.00, 7-row 1.87, 4-row 1.33 (this layout) | the same (this layout) | bench `+test=workload` in each level's whole run |
| Issue to staging write | at most 7 cycles | 7 cycles on every measured row (this layout) | 7 (this layout) | bench `+test=transpose` |
| Slice sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks; lock, design, bench, coverage and mutants pass again at `5096da2` (this layout) | SIGNOFF PASS, 29 checks (this layout) | slice whole runs |
| Slice setup at SS, 943 ps | slack >= 0, 5% OCV, 28 ps uncertainty | +40.5 ps (estimate: typical-only SRAM views) (this layout) | +38.9 ps (this layout) | the same runs |
| Slice hold at FF | slack >= 0 | +3.4 ps (this layout) | +3.4 ps (this layout) | the same runs |
| Slice cells | 22,000 estimated | 14,066 synthesized, 24,484 routed (this layout) | 14,086 synthesized; the ECO changes 37 cells (0.15% of 24,492, limit 1%) (this layout) | the same runs, `make eco-slice-cells` |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks, with 534 of 534 lines covered and 30 of 30 mutants caught (this layout) | SIGNOFF PASS, 30 checks, frozen and equivalence among them, with 544 of 544 lines covered and 30 of 30 mutants caught (this layout) | top whole runs |
| Top setup at SS | slack >= 0 | +19.3 ps, `desc_data[11]` to `u_desc/arm_count_valid` (this layout) | +19.3 ps (this layout) | the same runs |
| Top hold at FF | slack >= 0 | +3.7 ps (this layout) | +3.7 ps (this layout) | the same runs |
| Top slew | 320 ps; clock slew 60 ps | worst 286.6 ps; clock slew 28.2 ps at TT (this layout) | worst 286.6 ps; clock slew 28.2 ps at TT (this layout) | the same runs |
| Top DRC and LVS | no rule beyond a stock block's; LVS clean | pass in 471 of 2,354 windows, among them the three that hold the 17 RVT and SLVT cells, no rule beyond a stock block's; LVS traced, passes (this layout) | pass in 471 of 2,354 windows, among them those that hold its 18 RVT and SLVT cells, no rule beyond a stock block's; LVS traced, passes (this layout) | the same runs |
| Top IR drop | 2.5% of 3% | 1.76% on VDD, 1.74% on VSS (this layout) | 1.76% on VDD, 1.74% on VSS (this layout) | the same runs |
| Top outline | die at most 224,408 um2, aspect 4.8 to 5.2 | 224,408 um2 (1,060.128 x 211.68 um), aspect 5.01 (this layout) | the same (this layout) | the same runs, goals |
| Top cells | 20,000 estimated | 22,850 synthesized, 64,263 placed, 13 of them RVT and 4 SLVT (this layout) | the ECO changes 97 cells (0.15% of 64,263, limit 1%), one of them an RVT hold cell, and is proved equal to its patched RTL (this layout) | the same runs, `make eco-top-cells eco-top-equiv` |
| SLVT share | at most 28% | slice 0%, top 0.01% (4 of 64,255 cells; 13 RVT), chip 0.00% (this layout) | top 0.01% (4 of 64,345; 14 RVT) (this layout) | `make slvt-share`, `make eco-slvt-share` |
| Strip utilization and pin places | 90% +- 2; pins on the interface's edges and places | 90.7%, every pin on its place (this layout) | unchanged by the ECO | `make strip-utilization` |
| Scan | every chain shifts, none mixes clocks | 10 chains shift through the routed netlists (8 x 8,284, 5,686 and 62 flops) (this layout) | the ECO's new flops shift in the slice's chain 3 (2,074 flops, so each top chain through a slice has 8,287) and in the top's chains 8 and 9 (5,687 and 63) (this layout) | `make scan-shift`, `make eco-scan-shift-slice eco-scan-shift-top` |
| Four-state reset | no control output unknown after reset | passes on RTL, synthesized and routed netlists (this layout) | passes (this layout) | `make xcheck`, `make eco-xcheck` |
| Flat timing across the levels | slack >= 0 | setup +11.1 ps at SS, `desc_data[11]` to `u_desc/arm_count_valid`; hold +2.4 ps at FF; every loaded net annotated (this layout) | setup +11.0 ps at SS, the same path; hold +2.4 ps at FF (this layout) | `make flat-timing`, `make eco-flat-timing` |
| Port-register skew across the levels | within 47.2 ps of the mean arrival | top ports within 40.4 ps, crossbar within 46.4 ps (FF), walker broadcast within 46.9 ps (SS) (this layout) | top ports within 45.1 ps (SS), crossbar within 46.5 ps (FF), walker broadcast within 46.8 ps (SS) (this layout) | `make clock-skew`, `make eco-clock-skew` |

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
- the project's own checks up to release 1.1: scan shift through every
  chain of both levels in both revisions, the four-state reset simulation,
  flat timing and the port-register skew across the levels, the SLVT
  share, the strip's utilization and pin places, the slice's floorplan
  check and the M6 budget;
- release 1.0 (`b1e1d22`), from one `make signoff` on a clean clone, with
  the flow code that both levels repeated (scan swap, chain steps, stage
  reports, common settings, stage rules) now shared, and the layouts
  unchanged by that.
- release 1.1 (`cac6b15`), from one `make signoff` on a clean clone: every
  level's GDS written without dates (the slice's GDS came out as the same
  file on two machines), and the views' session reading the constraints
  after the parasitics, which leaves every view byte for byte the same.

- the register crossing across core resets and APB resets: the Gray count
  of core resets, which the APB side takes as seen while it is in reset and
  for the first two edges of its R0, and the core clears only while both
  sides are in reset; the bench cases that fail on the RTL before each
  mend (`crossing_read`, `crossing_write`, `crossing_apb_read`,
  `crossing_apb_release`) and the burst case that catches a mutant of the
  core's count of outstanding resets (`crossing_burst`), all run at the end
  of `apb`;
- the corrected statements of the interface and the integration notes,
  the bound for an access after a short core reset among them, the window
  of two core cycles before the APB side's R0, and the clock condition that
  the crossing's figures in APB cycles rest on;
- on the top of `6d0b1fd` with its flavour ECO (`5d9f273`): the slice's
  sign-off under the corrected die-area goal (slice unchanged), the top's
  whole run at `5d9f273`, the ECO revision built again on that base with
  its cell counts and equivalence, the ECO slice's whole run at `5096da2`
  and the ECO top's at `5d9f273`, and the ECO revision's bench, 11 of 11
  runs on its RTL (run again at `562042d`), with
  the `reset_core` run accepting an `ERROR` read that lacks a flag raised
  after it;
- on the same layouts, the project's own checks on both revisions: flat
  timing across both levels and the port-register skew, which failed on
  the routed top before its flavour ECO, scan shift, four-state reset,
  SLVT share, strip and slice floorplan checks.

Open ([signoff/pending](signoff/pending) holds no row, since every sign-off
item passes):

- the flavour ECO's clock delays are a table in `flow/top/top.mk`, taken
  from the skew check's run on the layout of `6d0b1fd`, and its setup
  margin on input paths (15 ps) from the difference that flat timing read
  on that layout. A new layout of the top needs both measured again. The
  skew margins left are small: the walker broadcast's latest register lies
  46.9 ps after the mean at SS (ECO: 46.8 ps), `u_xbar_copy7/a_valid`,
  which no gate delays, 46.4 ps before it at FF (ECO: 46.5 ps), and on the
  ECO revision a top port's register 45.1 ps after it at SS, against
  47.2 ps;
- the crossing's acknowledged count can move by more than one Gray step in
  one `apb_clk` cycle during a burst of core resets, and the core
  synchronizes it bit by bit, so a real core could sample a mix of two
  counts for one cycle. A simulation cannot show this; it is found by
  reasoning and not yet mended;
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

The layouts in the table were built with `THREADS=8` on pinned cores,
but for the top's flavour ECO, final stage and views, which ran with
`THREADS=14` (the flavour ECO made the same swaps with `THREADS=8`); the
router's results repeat exactly at a fixed thread count (the ECO slice,
first built with `THREADS=4`, and the ECO top of this base, first built
with `THREADS=5`, came out byte for byte the same at `THREADS=8`). The routed top's last repair rounds run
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
