Fifth layout pass: the clock tree balanced on global routes
===========================================================

The fourth pass (record "Fourth layout pass") left the clock skew check
across the levels failing in both revisions: the tree was balanced on
placement's estimated wires, and once routed its groups spread from -41
to +55 ps about the mean arrival at SS. Of three attempts recorded there,
the third, which balances the groups on global routes at the tree's
stage, passed the check at 37.0 ps but left setup -1.4 ps on a descriptor
input. This pass takes that balance onto the main line, mends the
descriptor path at its cause, and mends a setup miss that the new base
gave the ECO top. The RTL, the constraints and the slice's layout are
those of the fourth pass.

Base top: the balance on global routes
--------------------------------------

At the tree's stage (``flow/top/cts_post.tcl``) the top is now routed
globally, the groups of ``flow/top/clock_balance.tcl`` (each channel's free
registers, each clock gate's registers and each slice's clock pin with its
insertion) are measured on those routes' parasitics, and delay buffers go
ahead of each group until its mean arrival lies within half a buffer of the
latest group, with the routes taken again after each set of buffers. On
global routes the latest group lay at 925.6 ps at SS, and the slices'
clock pins took 0 to 2 buffers each.

Base top: hold buffers on a path that misses setup
--------------------------------------------------

Sign-off's path for the descriptor input was:

.. code-block:: text

   desc_data[21] (in)                                 1.4023
   input69/Y (HB1xp67_ASAP7_75t_L)           0.0758   1.4780
   hold157550/Y (BUFx4_ASAP7_75t_L)          0.0492   1.5272
   hold187646/Y (HB1xp67_ASAP7_75t_L)        0.0218   1.5490
   hold179801/Y (HB1xp67_ASAP7_75t_L)        0.0240   1.5730
   hold157551/Y (BUFx4_ASAP7_75t_L)          0.0275   1.6005
   hold157552/Y (HB2xp67_ASAP7_75t_L)        0.0357   1.6363
   u_desc/low_field[21]$_DFF_P_/D                     1.6364
                                                     -0.0014   slack (VIOLATED)

Five hold buffers, 79 ps at FF, stood on a path whose hold slack at FF was
+44.5 ps (read with sign-off's own files of that run). They came from an
earlier repair round, before the clock moved, and setup repair takes no
buffer out. Each repair round on extracted parasitics
(``flow/top/spef_repair.tcl``) now first takes the hold buffers off every
path below its setup margin (``flow/top/unbuffer_holds.tcl``), longest
first and one at a time, while the worst hold slack through the buffer stays
above the hold margin by a guard, and until the endpoint meets the margin;
the nets that the buffers joined are routed again with the round's other
changes. On the trial layout's last round this took 36 buffers off 39 paths
and raised the flow's worst setup from +0.4 to +5.3 ps with hold unchanged
at +3.3 ps.

Four builds of the routed stage followed. The first and the last were
judged by whole sign-off runs, the two between by sign-off's slack,
electrical and parasitics checks alone, and each by flat timing on its
sign-off parasitics:

.. list-table:: Base top, the step's builds
   :header-rows: 1

   * - Build
     - Sign-off setup / hold (ps)
     - Flat timing setup (ps)
     - What the worst flat path showed
   * - guard of 1.5 times the buffer's fast delay and 5 ps
     - +3.4 / +3.4
     - -8.8 (``desc_data[63]`` to ``u_desc/arm_kind``)
     - six hold buffers with 36.7 ps of hold slack at FF
   * - guard of the buffer's fast delay and 5 ps
     - +3.6 / +2.5
     - -8.8 (``desc_data[5]`` to ``u_desc/low_field[5]``)
     - five hold buffers: it lost one in rounds 2 and 3, and each round's
       hold repair padded it again
   * - as above, and one buffer a path in the limits round, which adds no
       hold buffer
     - +6.0 / +2.5
     - -1.3 (``fill_mask[2]`` to ``u_fill/accepted_chunks[2]``)
     - five hold buffers inside ``u_fill``, which the step, matching names
       at the top of the hierarchy alone, had not seen
   * - buffers matched at any level, one a path in every round, input paths
       held to the margin plus flat timing's offset (``af1286b``)
     - +5.6 / +3.0
     - +5.2 (``u_xbar_source6`` to ``u_tap0``)
     - passes

Flat timing counts the port budgets from the mean arrival over every
register, the slices' included, which at SS lies 12.3 ps later than the
top's own registers' mean that the top's sign-off reads (875.4 against
863.1 ps with the derate), so an input path reads 12.3 ps worse flat. The
step now holds paths from input ports to the setup margin plus that
offset, which it computes from the clock arrivals on each round's
parasitics (9.8 to 10.0 ps: the top's registers at 855 ps, all at 865 ps,
each slice's taken at its clock pin plus its 255 ps of insertion). It takes
at most one buffer a path in each round, since a removal leaves the joined
net's parasitics stale until the next extraction (one removal read 25 ps
short), and the limits round takes one more after the last hold repair.

.. list-table:: Base top at ``af1286b``, flow's figures after each repair round on extracted parasitics
   :header-rows: 1

   * - Round
     - Hold buffers taken off
     - Cells added or resized
     - Setup (ps)
     - Hold (ps)
   * - before the rounds
     -
     -
     - +1.2
     - +7.8
   * - 1
     - 3
     - 9,903
     - +6.8
     - +3.1
   * - 2
     - 33
     - 2,872
     - +5.8
     - +3.2
   * - 3
     - 38
     - 483
     - +4.9
     - +3.2
   * - 4 (limits only)
     - 39
     - 0
     - +5.2
     - +3.2

The fifth round found no detoured net over the slew limit.

ECO top: new loads on a base path
---------------------------------

On the new base the ECO top missed setup by 2.0 ps at SS (three endpoints,
3.5 ps in all) in sign-off's quick run, from
``u_fill_mirror/landing_chunks[0]`` to ``u_barriers/units[54]``. The path
holds no ECO cell, but ECO 2 put four gates on ``net132942``, the output of
an INVx1 (``rebuffer132942``) in that path, and two on ``_00822_``. The ECO
stage holds every base cell at its size, so the driver could not grow, and
its setup repair on global routes read the crossbar 60 ps worse than
extraction does, judged the target out of reach and was taken back. New
loads on a base net whose driver has less setup slack than a margin now go
behind a buffer of their own (``eco_isolate_loads`` in
``flow/eco_edits.tcl``). The slack is read on the base's extracted
parasitics, written with its hand-off views, since placement's estimate read
that path at +66.6 ps. On those parasitics the path read +22.3 ps with the
new loads unannotated, so the margin is the base's last repair margin on the
same parasitics (25 ps) and 5 ps for the new loads: 30 ps. A first layout at
20 ps took nothing off. At 30 ps the stage put the new loads of
``net132942`` (+22.5 ps) and ``net132293`` (+29.9 ps) behind a buffer each.

On that base the ECO top's quick run found four pins over the slew limit
(worst 332.3 ps at ``u_tap0/b_data[66]``'s scan input against 320 ps). They
lie on two scan links that hold buffers drive beside ``u_tap0``, where the
ECO's cells stand: the ECO's detailed route had moved them from 58.0 and
69.2 um to 71.8 and 81.4 um, over pins 48.5 and 52.7 um apart. The stage
routes again, alone, the base nets that its route lengthened and detoured,
but at 20% longer and a third over the half perimeter plus 10 um it took
neither. The bar is now 15% longer and a third over the half perimeter.

Results
-------

Whole sign-off runs of both tops on these layouts, with ``--record``, and
the project's checks that read them:

.. list-table:: Fifth pass, whole runs and the checks across the levels
   :header-rows: 1

   * - Check
     - Base top, ``af1286b``
     - ECO top, ``ae90ee7``
   * - verdict
     - SIGNOFF OPEN: 28 checks pass, levels open (the slice's die-area
       goal)
     - SIGNOFF OPEN: 29 checks pass, frozen and equivalence among them,
       levels open
   * - setup at SS / hold at FF
     - +5.6 / +3.0 ps
     - +5.7 / +3.1 ps
   * - slew, clock slew at TT
     - worst 315.2 ps against 320; 39.0 ps against 60
     - worst 315.3 ps; 39.0 ps
   * - DRC, LVS
     - no rule beyond a stock block's in 471 windows; LVS traced, passes
     - as the base
   * - IR drop
     - 1.76% on VDD, 1.74% on VSS
     - 1.76% on VDD, 1.74% on VSS, in the power and IR run below (the
       whole run: 0.96% and 1.03%, without the slices' power)
   * - placed cells
     - 61,112 (65,120 in the fourth pass)
     - 101 added, 7 removed, none moved or resized (0.17% of 61,120);
       proved equal to the patched RTL in two steps
   * - flat timing
     - setup +5.2 ps at SS, hold +3.4 ps at FF
     - setup +5.3 ps at SS, hold +3.4 ps at FF
   * - clock skew across the levels
     - passes: worst 37.0 ps at SS (walker broadcast into ``u_slice2``),
       28.6 ps at TT, 30.7 ps at FF, against 47.2 ps
     - passes: worst 36.9 ps at SS (walker broadcast into
       ``u_slice2``), 29.3 ps at TT, 30.7 ps at FF
   * - scan shift, four-state reset, SLVT share
     - pass (8 x 8,284, 5,677 and 54 flops; 0% SLVT)
     - pass (8 x 8,287, 5,678 and 55 flops; 0% SLVT)

Base top (run at ``af1286b``, 3,331 s for its DRC beside the ECO top's
run)::

   PASS  equiv        6 of 6 items passed, 129 s
   PASS  electrical   13 of 13 items passed, 259 s
   PASS  slack        42 of 42 items passed, 262 s
   PASS  ir           2 of 2 items passed, 706 s
   PASS  lvs          7 of 7 items passed, 870 s
   PASS  clocks       16 of 16 items passed, 900 s
   PASS  drc          3 of 3 items passed, 3331 s
           note: the deck ran on 471 of the die's 2354 windows; --seed draws others
   SIGNOFF OPEN smf_top (not signed off): 28 passed; open: levels

ECO top (run at ``ae90ee7``)::

   PASS  frozen       7 of 7 items passed, 464 s
   PASS  equiv        6 of 6 items passed, 536 s
   PASS  electrical   13 of 13 items passed, 829 s
   PASS  slack        42 of 42 items passed, 836 s
   PASS  power        4 of 4 items passed, 1070 s
           note: the power of smf_slice is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   PASS  ir           2 of 2 items passed, 1216 s
           note: static, with ideal supplies: VDD at the 399 points of power.sources; VSS at the 396 points of power.sources
   PASS  lvs          7 of 7 items passed, 1268 s
   PASS  clocks       16 of 16 items passed, 1389 s
   PASS  drc          3 of 3 items passed, 3829 s
   SIGNOFF OPEN smf_top-eco (not signed off): 29 passed; open: levels

The ECO top's goal on changed cells now takes 1% of the new base's 61,120
cells (611); its whole run above was made with the fourth pass's bar of
651, and its 101 changed cells meet both.

The ECO top's power and IR figures leave the slices out. Sign-off counts
each slice with the power of its own run only where that run's report
matches the slice's files, and the ECO slice's GDS, written again by the
stage with new dates in it, no longer matches its fourth-pass run (its DEF
does, byte for byte). The ECO top's run therefore noted that the slices'
power is only what their views state, and read 76.8 mW in all against the
base's 679.1 mW, with drops of 0.96% and 1.03% where the base, whose slice
run matches, reads 1.76% and 1.74%. The ECO slice's whole run was then made
again on its current files, with ``--record`` (SIGNOFF OPEN on its die-area
goal alone, setup +38.9 ps, hold +3.4 ps, 37 changed cells, 75.3 mW, the
fourth pass's figures), and the ECO top's power, IR and levels checks after
it, in a folder of their own::

   PASS  power        4 of 4 items passed, 253 s
           note: each smf_slice counts with the 75.3 mW of its own run
   PASS  ir           2 of 2 items passed, 426 s
   OPEN  levels       0 of 1 items passed, 0 s
   figures: power_mw=679.25

The drop is 1.76% on VDD (12.4 mV at ``u_slice6``) and 1.74% on VSS, as
in the base.

The balanced tree left the top with 4,008 fewer placed cells than the
fourth pass (61,112 against 65,120) and 4,138 fewer hold buffers (17,532
against 21,670, counted in the final DEF). The ECO slice was laid out again
by the stage's new code and came out with the fourth pass's DEF byte for
byte. Nothing was left open by this pass; the slice's die-area goal, and
so the levels of both tops, stay open as before.
