# Conversano-SMF

Conversano-SMF is the shared-memory operand feeder of a GPU matrix engine. It
sits between an SM's L1 (north) and its matrix engine (south), holds a 128 KB
shared memory in eight hardened slices of one 16-byte column each, and turns
XOR-swizzled tiles into plain 128-byte rows of operands A and B, transposing
K-major 16-bit tiles on the way. The target is ASAP7 at 943 ps (1.06 GHz) at
SS 0.63 V 100 C, with 64 SRAMs.

![The west end of the placed top: the control strip, channels 1 and 2 with their source-register columns, repeaters and taps, and u_slice0 and u_slice1](doc/images/smf_top.png)

**The design is not signed off.** The figures below come from the whole
sign-off runs of both levels built at commit `3f382f9` (record
[Top sign-off of the second layout pass](runs/signoff_second_pass.rst)). The
top's DRC, LVS, IR drop, routing, equivalence, bench, coverage and mutants
pass; its setup (-166.6 ps at SS on the crossbar), hold (-36.0 ps at FF) and
slew (184 pins) are open. The slice passes every check but its die-area goal,
where the locked figure rounds the outline's area down by 0.15 um2 (see
`signoff/pending`). The ECO revision is laid out on an earlier base and not
signed off.

## Targets and results

Each figure names the run and the commit that made it. The run records are in
[runs/](runs/README.rst), and [runs/signoff.csv](runs/signoff.csv) holds the
recorded sign-off figures of both levels.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Throughput | 2 rows per cycle with fills landing | 2.00 operand rows and 1.00 fill row per cycle; 8-row tiles 2.00, 7-row 1.87, 4-row 1.33 | bench `+test=workload` in both sign-off runs | `3f382f9` |
| Issue to staging write | at most 7 cycles | 7 cycles on every measured row | bench `+test=transpose` | `3f382f9` |
| Slice sign-off | SIGNOFF PASS | SIGNOFF FAIL on the die-area goal alone (24,121.15 against the locked 24,121); every other check passes | slice whole run | `3f382f9` |
| Slice setup at SS, 943 ps | slack >= 0, 5% OCV, 28 ps uncertainty | +40.5 ps (estimate: typical-only SRAM views) | slice whole run | `3f382f9` |
| Slice hold at FF | slack >= 0 | +3.4 ps | slice whole run | `3f382f9` |
| Slice IR drop | 0.5% of 3% | passes, fed at the top's drop points | slice whole run | `3f382f9` |
| Slice cells | 22,000 estimated | 14,066 synthesized, 24,484 in the routed netlist | slice whole run, `make slvt-share` | `3f382f9` |
| Top sign-off | SIGNOFF PASS | SIGNOFF FAIL: 24 checks pass; slack and electrical open | top whole run | `3f382f9` |
| Top setup at SS | slack >= 0 | -166.6 ps, 447 of 15,284 endpoints, -21.15 ns in all (crossbar, channel 6 to `u_tap1`) | top whole run | `3f382f9` |
| Top hold at FF | slack >= 0 | -36.0 ps, 2,150 endpoints (read data of `u_slice3` into the source register beside it) | top whole run | `3f382f9` |
| Top slew | 320 ps | 184 pins over at SS, worst 402 ps (select of `u_tap1`) | top whole run | `3f382f9` |
| Top DRC and LVS | no rule beyond a stock block's; LVS clean | pass in 471 windows (none of M6.W.2, V7.M7.EN.1, M4.W.3, M4.S.2 any more); LVS traced, passes | top whole run | `3f382f9` |
| Top IR drop | 2.5% of 3% | passes, 399 VDD and 396 VSS bump points | top whole run | `3f382f9` |
| Top routing | no overflow, no violation | global route 208 tracks over the adjusted capacity, all within free tracks; detailed route 0 violations | `make top-handoff` | `3f382f9` |
| Top outline | die at most 224,408 um2, aspect 4.8 to 5.2 | 224,408 um2 (1,060.128 x 211.68 um), aspect 5.01 | top whole run, goals | `3f382f9` |
| Top cells | 20,000 estimated | 22,617 synthesized | top whole run | `3f382f9` |
| M6 over the slices | below 85% of usable tracks | 81.1% at the worst cut (over `u_slice0`) | `make top-m6-budget` | `3f382f9` |
| SLVT share | at most 28% | 0% (LVT only) | `make slvt-share` | `3f382f9` |
| Strip utilization and pin places | 90% +- 2; pins on the interface's edges and places | 90.7%; 3,295 pins, none off its place | `make strip-utilization` | `3f382f9` |
| Scan | every chain shifts, none mixes clocks | 10 chains shift through the routed netlists (8 x 8,284, 5,677 and 54 flops) | `make scan-shift` | `3f382f9` |
| Four-state reset | no control output unknown after reset | passes on RTL, synthesized and routed netlists | `make xcheck` | `3f382f9` |
| Flat timing and port-register skew across the levels | slack >= 0, skew within 47.2 ps | every loaded net annotated; setup -177.3 ps at SS and hold -36.6 ps at FF on the same paths as the top's run; fill_data hold +7.3 ps; skew: 27 registers of `u_slice4`'s step queue at up to 49.3 ps at SS, none at TT and FF | `make flat-timing`, `make clock-skew` | `3f382f9` |

## What is closed and what is open

RTL freeze is at commit `41df7b9`. Since then the RTL changed for the
reviews' cases (DR-19 to DR-23) and for the second layout pass (DR-24 to
DR-38 in [the design review](doc/design_review.rst)): a second crossbar
register in the spare seventh cycle, the fill port at mid-strip with its
landing mirror beside the barriers, and a register of its own for every
output, reset by local copies.

Closed:

- the specification (doc/), the protocol models, the reference model, the RTL
  of both levels and the testbench, whose twelve runs assert all five
  producer rules and measure issue to staging write;
- both levels from RTL to GDS with their hand-off views (`make slice-views`,
  `make top-handoff`);
- on the top: DRC (the via stacks of the grid and the slices' macro supply
  bars fixed), IR drop (bumps every 20 um along each row), the fill port's
  input budget, the output ports' budgets, the register crossing;
- the project's own checks: scan shift through every chain of both levels,
  the four-state reset simulation, the SLVT share, the strip's utilization
  and pin places, the slice's floorplan check and the M6 budget.

Open, with each miss in [signoff/pending](signoff/pending):

- the top's setup at SS on the crossbar's longest westward buses (5 to 6
  hops from channel 6), with a weak launch from the source register and the
  tap's select logic, and its hold on the zero-hop path from a slice's read
  pins into the source register beside them; a scripted repair on the routed
  database (`tools/routed_repair.tcl`, with the fixed cells freed for
  sizing) took setup from -133.9 to -85.8 ps on the repair's own estimate in
  a later run, which has not been signed off;
- 184 pins over the slew limit, on the taps' select nets;
- the slice's die-area goal, against a locked figure below its own outline;
- the ECO revision (ECO 1 in the slice, ECO 2 at the top): patches, bench
  runs, layout scripts and sign-off configurations exist and were run on an
  earlier base (record [ECO revision: first layout pass](runs/eco_first_pass.rst)),
  not on this one, and not signed off; release 1.0 is not made.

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
