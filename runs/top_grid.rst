Top power grid: IR drop and the stacks' DRC
===========================================

The first whole sign-off of the routed top (commit ``4406641``, record
"Sign-off of both levels after the first routed top") failed two items of
the top's power grid::

   fail drop/VDD: 3.2586 % (at most 2.5), 22.8 mV at clkbuf_leaf_86_core_clk (271.296, 87.75)
   fail drop/VSS: 3.3433 % (at most 2.5), 23.4 mV at clkbuf_leaf_86_core_clk (271.296, 88.02)
   fail rule/M6.W.2: 711 of 'Max. vertical width of M6 : 640nm' at (792.92, 31.09), (795.08, 31.09) and 709 more
   fail rule/V7.M7.EN.1: 142 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' at (276.68, 145.06) and 141 more

The grid was resized from the currents of that layout, on a fresh build of
the same design at commit ``2b4d27d``, and the top was rebuilt from its
floorplan with the new grid (``make top-handoff``). The plan's sections
*Static IR drop* and *Power grid as built* give the derivation.

Cause
-----

The solver's per-segment currents (``ir/VDD.current.csv``) and reruns of
its own script with parts of the grid made ideal show where the drop built.
Sign-off hangs each slice's current on one node of each supply pin at the
slice's centre height, so the middle M8 row took 648 of the 969 mA per rail
through its stacks. Its two 2 um straps per rail were fed every 40 um, which
gave a 13.4 mV share at the slice nodes. The channels fed their cells over 0.12 um
M5 stripes that run 33 um between drop straps, 10.6 mV in the channel west
of ``u_slice2``, which draws 16.4 mA per rail with ``u_barriers`` beside its
tap.

A sign-off IR run on the ``2b4d27d`` build found no slice report beside its
output folder and drew the slices at 0 W. The top's own cells alone then
dropped 2.19% on VDD and 2.34% on VSS at the same clock buffer, so the
channels' grid was short even without the slices.

The DRC markers came from the stacks between the channels' stripes and the
2 um M8 straps. pdngen filled the whole crossing with cuts, 25 rows of V5
and V6 and 26 of V7, so the M6 pad stood 1.926 um tall and the last V7 row
lay outside the M7 of the V6 array.

Fix
---

* Bump columns every 20 um instead of 40 um, still a checkerboard on the
  five drop rows, with 12 um pads (265 bumps). Every M9 pair now lies under
  a bump column.
* M5 stripes of the channels, the control strip and the edge rows 0.312 um
  wide instead of 0.12 um.
* At most seven cut rows in the stacks from those stripes to M8 (M6 pad
  0.522 um tall), and at most two cut columns from M2 to M5.
* Drops into the slices, M8 and M9 unchanged, so the slice's feed points and
  the M6 blockage over the slices (70 tracks per cut) stay as they were.

Trials on the routed ``2b4d27d`` layout, with the grid rebuilt by pdngen and
each slice at the 75.6 mW of its own power check, set the sizes. Worst VDD
drop in mV:

.. list-table::
   :header-rows: 1

   * - Trial
     - Change against the first grid
     - Worst
     - Slice nodes
     - Channels
   * - T0
     - none
     - 22.8
     - 19.7
     - 22.8
   * - T1
     - channel M5 0.408 um, seven cut rows
     - 19.6
     - 19.6
     - 15.4
   * - T2
     - T1, M9 pairs every 10 um
     - 17.7
     - 17.7
     - 14.2
   * - T3
     - T1, bump columns every 20 um, 16 um pads
     - 12.3
     - 12.3
     - 8.9
   * - T4
     - T3 with 12 um pads
     - 12.4
     - 12.4
     - 8.9
   * - T5
     - T3 with 10 um pads
     - 14.2
     - 14.2
     - 10.9
   * - T6
     - T3, four cut rows into the slices
     - 10.9
     - 10.9
     - 8.8
   * - T7
     - T4 with channel M5 0.12 um
     - 17.9
     - 12.4
     - 17.9
   * - T8
     - T4 with channel M5 0.216 um
     - 12.4
     - 12.4
     - 11.4
   * - T9
     - T4 with channel M5 0.312 um and three rail cut columns
     - 12.4
     - 12.4
     - 10.6

Before the full run, the kit's deck ran on the supply shapes alone of the
rebuilt floorplan, in eight windows over stacks of the channels, the control
strip, the east strip, the edge rows and a slice. It found only the via
rules that stock blocks break too, where the first grid gave M6.W.2 in
every window over a channel's stacks.

The first rebuild kept T9's three cut columns in the stacks from M2 to M5,
and its sign-off DRC was stopped after 112 of its 471 windows, which held
9,226 M4.S.1, 8,372 M4.AUX.3 and 19,430 M4.W.3 markers, most of them in the
channels. pdngen had named those vias ``VIA45_1_3_58_58``, the name of the
slice's own M4-to-M5 vias, and the GDS merge joins cells of one name, so
every top via took the slice's 0.216 x 0.096 um M4 pad and every slice via
the top's 0.312 um M5. The windows of supply shapes alone could not show
it. With two columns the top's via names are none of the slice's, and the
top was rebuilt again.

Results
-------

The rebuilt top routes with no router violation, and its global route ends
with 34 tracks of overflow, all within free tracks. Its sign-off IR run,
with each slice at the 75.6 mW of the slice's own run, gives::

   pass drop/VDD: 1.7716 % (at most 2.5), 12.4 mV at u_slice6 (863.484, 105.84)
   pass drop/VSS: 1.743 % (at most 2.5), 12.2 mV at u_slice5 (733.02, 105.842)
   fail pending/*: nothing fails under the pending row smf_top:ir:*: remove the row

The slice's IR run, fed at the same drop points::

   pass drop/VDD: 0.38814 % (at most 0.5), 2.72 mV at u_stage_a.u_ram_low.u_macro (38.578, 19.104)
   pass drop/VSS: 0.393 % (at most 0.5), 2.75 mV at u_stage_b.u_ram_low.u_macro (108.13, 18.72)

The rebuilt top's sign-off DRC on the default draw::

   fail rule/M4.S.2: 20 of 'Min. horizontal spacing between M4 : 40nm' at (44.32, 188.27) in smf_top, (44.34, 188.27) in smf_top, (44.32, 183.66) in smf_top and 17 more; stock blocks have none
   fail rule/M4.W.3: 1197 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (158.38, 39.17) in smf_top, (158.16, 39.17) in smf_top, (158.38, 39.94) in smf_top and 1194 more; stock blocks have none
   note: the deck ran on 471 of the die's 2354 windows; --seed draws others

No M6.W.2 or V7.M7.EN.1 marker is left, and every M4 marker lies inside a
slice's outline, where the slice of ``2b4d27d`` puts them.

The whole sign-off of the second layout pass (record "Top sign-off of the
second layout pass"), whose top carries this grid and the slice built since,
reads 1.7644% on VDD and 1.737% on VSS at 683 mW, and its DRC draw of 471
windows finds no rule beyond a stock block's.

.. list-table:: DRC draws of the rebuilt top
   :header-rows: 1

   * - Seed
     - Windows over stacks outside the slices
     - Windows over slice drops alone
     - Windows without stacks
     - M6.W.2
     - V7.M7.EN.1
     - M4.W.3 and M4.S.2, all in the slices
   * - default
     - 198
     - 89
     - 184
     - 0
     - 0
     - 1,197 and 20
   * - 2
     - 207
     - 77
     - 187
     - 0
     - 0
     - 1,243 and 50

The two draws hold 251 different windows over stacks outside the slices.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``4406641``
     - Rebuilt top
   * - static drop, VDD
     - 3.26% (22.8 mV)
     - 1.77% (12.4 mV)
   * - static drop, VSS
     - 3.34% (23.4 mV)
     - 1.74% (12.2 mV)
   * - slice's drop at the top's drop points
     - 0.393%
     - 0.393%
   * - both levels
     - 3.73%
     - 2.17%
   * - M6.W.2 and V7.M7.EN.1 markers, default draw
     - 711 and 142
     - 0 and 0
   * - M6.W.2 and V7.M7.EN.1 markers, seed 2
     - not run
     - 0 and 0
   * - M6 over the worst cut at placement (``make top-m6-budget``)
     - 83.5% (``2b4d27d`` build)
     - 84.1%
   * - cell area (um2)
     - 8,348
     - 8,534

Unchecked and open
------------------

* Timing of the rebuilt top was not signed off here. The flow's report of
  its final stage gives setup +53.1 ps at SS and hold -102.6 ps at FF,
  against +44.9 and -98.7 ps for the ``2b4d27d`` build, and its placement
  differs (50,663 cells against 48,824). The timing figures of this grid
  are those of the second layout pass's whole sign-off.
* The slices' own M4 markers (M4.W.3 and M4.S.2) are not part of this
  change. The slice built since keeps them out (record "Slice DRC at the
  macros' supply bars").
* The grid is sized for the solver's reading, in which each slice draws its
  whole current at its centre height. A slice's real current spreads over
  the five drop rows and loads the mesh more evenly.
