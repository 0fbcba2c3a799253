Fourth layout pass: detoured hops and the ECO's placement
=========================================================

The whole runs of the third pass (record "Sign-off of the third layout
pass") left the base top with three pins over the slew limit, and the ECO
top 52.1 ps short of setup with 37 slew misses and one clock slew miss. This
pass changed the layout scripts alone: the RTL, the constraints and the base
slice's layout are those of the third pass. Each layout below was judged by
sign-off's slack, electrical and frozen checks alone
(``signoff run ... --only``, in a folder of its own), and the last of each
level by a whole run, recorded below.

Base top: a fifth round that routes detoured slew misses again
---------------------------------------------------------------

The three pins were the inputs of ``load_slew161246`` and
``load_slew161244``, on hops of about 127 um from channel 1 over
``u_slice0`` into ``u_tap0``, and of ``load_slew157294``, on a hop of
129 um eastward over ``u_slice6``. The repair rounds route the nets of
their changed cells again, and these had come back round the full M6 over
the slices at 281, 302 and 205 um. The fourth
round's repair could not mend them: its buffers went to the load's end of
the wire. On the final database of the third pass:

.. list-table:: Routing detoured nets again on the third pass's final database
   :header-rows: 1

   * - Nets routed again
     - Result
   * - the 80 signal nets of more than 40 um whose wire is more than 1.5
       times their pins' half perimeter plus 20 um
     - 75 came back near straight, but detailed routing ended its passes
       with 198 markers, mostly M6 shorts: the detours are where the
       router fitted the crossbar
   * - the three nets over the slew limit alone
     - 302 to 146 um and 281 to 166 um, no marker

So a fifth round (``flow/top/spef_reroute.tcl`` with
``flow/top/detours.tcl``) reads OpenROAD's extraction of the fourth
round's layout and routes again, alone, each net with a pin over the slew
limit whose wire is more than a third longer than its pins' half perimeter.
Rounds one to four came out as in the third pass (the flow repeats at eight
threads), and the fifth took the three nets to 131, 156 and 139 um.
Sign-off's quick run on that layout: setup +0.6 ps at SS, hold +3.1 ps at
FF, no pin over the slew limit.

ECO slice: new cells among their peers
--------------------------------------

The ECO stage started a new cell at the mean place of the base cells that
it connects to; a cell that connects only to new cells had no place, and
the legalizer put four of ECO 1's gates into the die's corner, at
(2.3, 2.2) um. New cells now settle among the nets that they connect to in
repeated passes (each net pulls a cell to the mean of its other pins, and
nets of more than 64 pins pull only a cell that has no other net). Placed
so, the fill denial counter ``u_arbiter.fill_denials[0]`` stood beside the
queue flop ahead of it in scan chain 3 and missed hold by 4.8 ps at its
scan input, which the stage had not checked; it now checks the new flops'
D and SI inputs and buffered that one.

.. list-table:: ECO slice layouts, sign-off's slack and frozen checks
   :header-rows: 1

   * - Layout
     - Setup at SS (ps)
     - Hold (ps)
     - Changed cells
   * - third pass (``a96e054``)
     - +26.0
     - +3.4
     - 51 added, 10 removed
   * - settled places
     - +42.2
     - -4.8 (scan input of the new counter)
     - 35 added, 10 removed
   * - settled places, hold checked at SI (``2a73d76``)
     - +38.9
     - +3.4
     - 37 changed

ECO top: fences, margins and the base held in place
---------------------------------------------------

The top's channels and control strip are fenced regions. The ECO stage
legalized its cells with no group, so the legalizer kept them out of every
fence and put them into the free edge rows north and south: that was the
cause of the 52.1 ps, not a full strip (the strip's free sites, with the
filler cells taken out, are about three quarters of its rows).

.. list-table:: ECO top layouts, sign-off's slack, electrical and frozen checks
   :header-rows: 1

   * - Layout
     - Setup at SS (ps)
     - Slew
     - Frozen
     - Worst and cause
   * - third pass (``6af3035``)
     - -52.1 (5 endpoints)
     - 37 pins, worst 379 ps; clock slew 76.6 ps at the new APB flop
     - pass
     - ECO 2's cells in the edge rows
   * - cells join the region they stand in, settled places, a buffer for
       ``apb_wdata[6]``
     - -4.0 (3)
     - 2 pins, worst 339 ps; clock slew passes
     - pass
     - ``u_fill_mirror/landing_chunks[0]`` into ``u_barriers/units[38]``:
       ECO 2's taps on the landing's nets slowed a base path
   * - repair margins (30% slew, 20 ps setup) on global routes, base nets
       with new loads open to buffering
     - -0.1 (1)
     - 4 pins, worst 433 ps
     - fail: a base inverter resized and moved
     - a base net of the core reset across ``u_slice0`` rerouted from 123
       to 245 um by the ECO's route; one gate left in the gap between two
       fences, which went to the north edge row
   * - base cells held in the slew repair, the gap's cells snapped into a
       fence, base nets that the ECO's route detoured routed again
     - -8.1 (2)
     - pass
     - fail: ``u_regs/_280_`` one site west
     - a crossbar path into ``u_tap0``, +4.1 ps in the base: a dozen ECO
       gates had joined tap 0's fence by their start places, and the
       route's changes to a tap net (+0.8 fF) slowed an INVx1 that drives
       245 ps of slew by 12 ps
   * - cells join the fence of most of their peers, base cells put back
       after each repair, the stage stops if one has moved
       (``9999d6c``)
     - +0.7
     - pass
     - pass
     - none

By ``make eco-top-cells`` the last layout adds 129 cells (96 of the
patch, a port buffer and the repairs' buffers) and removes 7 of the base's
65,128, and moves and resizes none: 129 of the 651 that the 1% allows
(0.20%). Its netlist is proved equal to the patched RTL in two steps
(RTL to the ECO synthesis, then register by register to the netlist).

Whole runs
----------

.. list-table::
   :header-rows: 1

   * - Configuration
     - Layout
     - Verdict
     - Open
   * - ``smf_slice``
     - ``3f382f9``; its whole run of the third pass (``efff0b7``) stands
     - SIGNOFF OPEN, 27 passed
     - goals: die area 24,121.15 um2 against the locked 24,121
   * - ``smf_top``
     - ``a0c66d1``
     - SIGNOFF OPEN, 28 passed
     - levels (the slice's verdict)
   * - ``smf_slice-eco``
     - ``2a73d76``
     - SIGNOFF OPEN, 28 passed
     - goals, as the base slice's
   * - ``smf_top-eco``
     - ``9999d6c``
     - see below
     - see below

Base top (run at ``a0c66d1``, 2,907 s for its DRC)::

   PASS  electrical   13 of 13 items passed, 252 s
   PASS  slack        42 of 42 items passed, 255 s
   PASS  ir           2 of 2 items passed, 744 s
   PASS  clocks       16 of 16 items passed, 783 s
   PASS  lvs          7 of 7 items passed, 883 s
   PASS  drc          3 of 3 items passed, 2907 s
           note: the deck ran on 471 of the die's 2354 windows; --seed draws others
   OPEN  levels       0 of 1 items passed, 0 s
   SIGNOFF OPEN smf_top (not signed off): 28 passed; open: levels

Figures: setup +0.6 ps at SS (``u_xbar_source5/b_data[26]`` into
``u_tap0``), hold +3.1 ps at FF, worst slew 312.7 ps against 320, IR drop
1.76% on VDD and 1.74% on VSS, clock latency 824 ps at SS, clock slew
52.6 ps at TT, port-register skew 34.1 ps against 47.15, 65,120 placed
cells, 2.66 m of wire.

ECO slice (run at ``2a73d76``)::

   PASS  frozen       7 of 7 items passed, 133 s
   PASS  slack        36 of 36 items passed, 157 s
   PASS  equiv        6 of 6 items passed, 163 s
   PASS  drc          3 of 3 items passed, 799 s
   PASS  mutants      2 of 2 items passed, 820 s
   OPEN  goals        1 of 2 items passed, 0 s
   SIGNOFF OPEN smf_slice-eco (not signed off): 28 passed; open: goals

Figures: setup +38.9 ps at SS, hold +3.4 ps at FF, 37 changed cells
(0.15% of 24,492, limit 244), power 75.3 mW.

Own checks
----------

On the base (top built at ``a0c66d1``, its whole run's netlists and
parasitics): scan shift through every chain of both levels, the four-state
reset check, the SLVT share (0%), the strip utilization and pins, and the
slice floorplan check pass. Flat timing now passes: setup +0.6 ps at SS on
the path that the top's own run reports, hold +1.2 ps at FF
(``u_slice5/rd_b_data[39]`` into ``u_xbar_source5``). The clock skew
check fails as in the third pass, since this pass left the clock tree as it
was:

.. list-table:: Registers by unit, arrival against the mean of all core_clk registers at SS (ps)
   :header-rows: 1

   * - Unit
     - Min
     - Mean
     - Max
   * - ``u_slice1``
     - -49.8
     - -41.0
     - -16.1
   * - ``u_slice0``, ``u_slice3``
     - -34.2
     - -25.4 and -24.6
     - 0.3
   * - ``u_slice2``
     - -0.3
     - +8.5
     - +33.5
   * - ``u_slice4`` to ``u_slice7``
     - +9.4
     - +18.2 to +27.0
     - +52.0
   * - control strip units
     - -36.7
     - about -34
     - -19.4
   * - ``u_xbar_source0``, ``u_tap1``
     - -47.1
     - -40.6 and -36.1
     - -29.1
   * - ``u_tap6``, ``u_tap7``
     - +26.3
     - +42.7 and +55.1
     - +59.8

The tree's balance, made on placement's estimated wires, held the groups
within about 10 ps of each other; after routing they spread from -41 to
+55 ps about the mean (``u_tap7`` by design, 60 ps late).

Three attempts were made in a separate build; none is on the main line
yet. The first two balanced again after routing. In the first, a round
before the first repair round read
OpenROAD's extraction of the routed top (after the router's own repair),
measured the tree's balance groups as the tree's balance does, and put
delay buffers (19.8 ps each at SS, the mean of the tree's own) ahead of
every group up to the latest one, ``u_tap6``'s gate at 925.3 ps, and the
end taps 60 ps later. The groups then lay between 826.7 and 925.3 ps, and
the round added 134 buffers, up to five ahead of a group, which routed
clean. The first repair round on that layout then found 935 endpoints
missing hold and added 7,499 hold buffers (8,038 changes in all in the
base's first round, 11,595 here), and detailed routing was left with 590
markers after three calls, so the layout was not finished. Balancing up to
the latest group puts up to 100 ps more on the early groups' hold paths.

The second balanced to the mean arrival of all registers (868.2 ps, the
slices weighted by their 8,284 registers each), taking 26 of the tree's own
delay buffers out ahead of the late groups and putting 20 ahead of the
early ones. The first repair round then made 8,794 changes (8,038 in the
base), and detailed routing stayed at 878 markers through three calls,
mostly shorts between crossbar chain nets in the channel of ``u_tap0``,
where the hold buffers of the moved paths had gone. Neither layout was
finished.

The third went to the cause: the tree's balance itself now reads global
routes. At the tree's stage the top is routed globally, and the groups are
measured and given delay buffers on those routes' parasitics, the routes
taken again after each set of buffers; the later stages are as before.
On global routes the tree's balance found the latest group at 925.6 ps,
150 ps later than on the estimate, and gave the slices 0 to 2 buffers
each. The layout routed clean through every round (the first repair round
made 9,886 changes), and on it, with sign-off's own extraction:

.. list-table:: Third attempt, sign-off's quick run and the clock skew check
   :header-rows: 1

   * - Check
     - Result
   * - setup at SS
     - -1.4 ps on one endpoint, ``desc_data[21]`` to
       ``u_desc/low_field[21]``, where the flow's last repair round had read
       +0.4 ps; the descriptor port's registers lie 26 ps before the mean
       arrival of all registers at SS, as in the base (-34 ps there), and
       the port's budget counts from the mean late arrival
   * - hold at FF
     - +3.9 ps
   * - slew, clocks
     - pass
   * - clock skew across the levels
     - pass: worst 37.0 ps at SS (walker broadcast into ``u_slice2``),
       30.7 ps at FF, against 47.2 ps; the slices' mean arrivals at SS lie
       between 803.9 and 832.7 ps

The change is kept on the branch ``skew-exp`` (commit ``dabd106``) for the
next pass, which has to close the descriptor port's path and then run the
whole sign-off of both revisions on it.
