Slice DRC at the macros' supply bars
====================================

The top's whole sign-off at ``4406641`` (record "Sign-off of both levels
after the first routed top") drew DRC windows over the slice instances and
found two rules beyond a stock block's inside them: M4.W.3 (1,208 markers,
"M4 vertical width may not be an even integer multiple of its minimum
width") and M4.S.2 (12 markers, "Min. horizontal spacing between M4 : 40nm",
beside ``u_bank0``'s pins). They were put down to vertical M4 jogs in the
slice's pin columns, and the slice's own clean DRC to its sampled windows
missing them. Neither holds: the markers are not in the pin columns, and the
slice's own DRC cannot see them in any window.

The slice was built with ``make slice-views THREADS=4`` in a build folder
of its own at ``acbe5b1``, and again with the fix (the three flow files of
``9a9c4e2``) on the same RTL. The RTL was changing at the time, so the
second build was made from an export of ``acbe5b1`` with the three changed
flow files. ``a57b92c`` later widened the fix's search to eight
grid steps; rebuilt with it, the floorplan database came out bit for bit
the same, so every figure of ``9a9c4e2`` here holds for it.

Running the slice's DRC on another build folder
-----------------------------------------------

``signoff/smf_slice.toml`` names its files ``build/smf_slice/...`` with no
``[vars]``, so ``-D`` is refused ("-D build: [vars] has no such entry"), and
signoff reads paths from its working folder. Each run was therefore made
from a folder whose entries link to the project's and whose ``build`` links
to the build folder, with the command unchanged::

   signoff run signoff/smf_slice.toml --only drc --out OUT --seed N -j 4

The deck runs on 51 of the slice's 252 windows of 9.9 x 9.67 um (12 columns,
21 rows), drawn by the seed and weighted by signal wire. Column 0 holds the
west pins, column 11 the east pins; the middle band is rows 3 to 11;
``u_bank0``'s pin edge (x = 23.2 um) is in column 2, rows 11 to 20. The
windows of each seed were worked out the way signoff draws them, and every
marker of each run lies in them.

.. list-table:: The slice's own DRC at ``acbe5b1``: rows drawn in the pin columns and at the pads' places
   :header-rows: 1

   * - Seed
     - West pins, column 0 (rows)
     - East pins, column 11
     - ``u_bank0`` pin edge, column 2
     - ``u_stage_b`` high's west end, column 7
     - Rules beyond stock
   * - 1
     - none
     - 9, 16
     - 20
     - none
     - none
   * - 124
     - 1, 6, 10, 11, 14
     - 0, 5, 6, 11, 19
     - 11
     - none
     - none
   * - 49
     - 4, 5, 6, 13, 17
     - 8, 17
     - 19
     - 0, 3
     - none
   * - 8
     - 2, 3, 9, 10, 12
     - 1, 9, 13
     - none
     - 2
     - none
   * - 400
     - 0, 3, 7
     - 3, 11, 16, 20
     - 18, 20
     - none
     - none
   * - 167
     - 4, 8, 19
     - 7, 10
     - 12
     - 2
     - none
   * - 11
     - 5, 8
     - 12
     - 16, 20
     - 1
     - none
   * - 2
     - 1, 6, 7, 16
     - 4, 7, 8, 11
     - none
     - none
     - none
   * - 177
     - 9
     - 2
     - 15, 20
     - none
     - none
   * - 229
     - 10, 14
     - 9, 18
     - 17, 19
     - 1, 2
     - none
   * - 253
     - 5, 6, 9, 15, 20
     - none
     - none
     - 2
     - none
   * - 6
     - 4, 5
     - 8, 10
     - 13, 19, 20
     - none
     - none
   * - 18
     - 6, 19
     - 8, 14
     - none
     - none
     - none
   * - 56
     - 7, 13, 14
     - none
     - 14
     - 3
     - none
   * - 61
     - 6, 8, 10
     - 15
     - 12, 18, 20
     - none
     - none
   * - 91
     - 4, 18
     - 10
     - none
     - none
     - none

Every run passed. Together the 16 seeds drew 195 of the 252 windows: all 21
of each pin column (the middle band is rows 3 to 11; column 0 also holds
the west ends of ``u_bank0``, rows 11 to 20, and of ``u_stage_a``'s high
macro, rows 0 to 3), all ten along ``u_bank0``'s pin edge and all four at
``u_stage_b``'s high macro. None found a rule beyond a stock block's; the
markers they did draw are the stock rules' (127,000 to 147,000 a run, mostly
V2.M3.AUX.2 and V4.M5.AUX.2).

Cause
-----

The markers are at the macros' supply bars, not at the pins. The banks'
and staging macros' VDD and VSS pins are M4 bars across the macro's whole
width (x from 0.048 um to 0.048 um short of the far edge, 96 nm tall), and
``pdn.tcl`` joins them with VIA45 arrays to every M5 stripe that crosses
them. The stripes are 0.408 um wide, one every 1.104 um from x = 3.024 um.
Where a stripe crosses a bar whole, the array is one row of seven cuts with
an M4 pad 24 nm tall. Where a stripe covers a bar's end, the array is cut
short by the end (three or four cuts) and its M4 pad is drawn as tall as
the bar: 96 nm, four M4 widths, by 216 or 256 nm. That happened at both ends
of ``u_bank0`` (x 6.528 and 23.152 um) and at the west ends of the two MY
staging macros (6.528 and 76.080 um): 307 pads.

- In the slice's own run the macros are black boxes drawn as their LEF pins,
  supplies included, so each pad lies on its bar and merges with it, and a
  marker inside a macro's M4 pin box is the abstract's own and left out.
  No window can show these markers.
- In the top's run the slice is a hardened block with a GDS, and inside it
  the macros are empty cells that nothing draws. Each pad stands alone:
  its two vertical edges, 96 nm long, break M4.W.3, 614 markers a slice.
  At ``u_bank0``'s pin edge a pad ends 24 nm from the router's wire on a
  pin that shares the bar's height (the LEF has 24 nm between a bar's end
  and such a pin), which breaks M4.S.2, 68 markers a slice.

The top's first marker, (158.38, 39.17), is x = 6.74, y = 34.85 um in
``u_slice1``, the east end of a pad on ``u_stage_a``'s high macro; its M4.S.2
marker, (44.32, 188.27), is x = 23.152, y = 183.95 um in ``u_slice0``, the
end of a pad at ``u_bank0``'s pins. A check of the same two rules over
the whole of the top's latest final GDS (``build/smf_top/6_final.gds`` of
the build at ``2b4d27d``) finds 4,912
M4.W.3 and 544 M4.S.2 markers, 614 and 68 in each slice, all at those four
bar ends and none in the pin columns or outside the slices. The sign-off's 1,208 and 12 are the part of
them in its 471 windows. The pins, their M4 pitch and the router's access
at the edges were not involved.

The whole-layout figures here and below come from the deck's two
expressions run in KLayout's Python module on all M4 (drawn and pin
shapes, through the hierarchy), in the top's view with nothing added and in
the slice's view with the macros' LEF pins drawn and markers inside a
macro's M4 pin box left out, as signoff does::

   vedg = m4.width_check(481 nm, projection).edges().with_angle(90)
   M4.W.3 = vedg.with_length(48, 96, ... 480 nm)
   M4.S.2 = m4.space_check(40 nm, projection).edges().with_angle(90)

Windows were also run through the deck itself (signoff's copy,
``deck.drc``), cut as signoff cuts them.

Fix
---

``flow/slice/macro_place.tcl`` now keeps the ends of every macro's supply
bars between two M5 stripes. A macro whose bar ends under a stripe moves
by the fewest 0.432 um grid steps that clear both ends (east before west,
never into the 4.32 um edge column and never nearer to another macro than
4 um or than it was). A step is 9 M5 tracks and the stripes repeat every
23, so up to eight steps are tried, which reach a clear place from any
start even when one way is shut. The stripe grid is given in ``config.mk``
(``SUPPLY_STRIPE_X0``, ``_STEP``, ``_WIDTH``), and ``report_place.tcl`` stops
the flow if a stripe drawn by ``pdn.tcl`` still covers a bar end, so a
change of the grid cannot bring the pads back unseen. The grid steps keep
the staging macros' pin edges at the same offset to the M5 tracks, which
their pin access needs.

.. list-table:: Macros moved
   :header-rows: 1

   * - Macro
     - Before (x, um)
     - After
     - Channel that narrows
   * - ``u_bank0`` (MY)
     - 6.480 to 23.200
     - 6.912 to 23.632
     - bank channel 19.14 to 18.70 um
   * - ``u_stage_a`` high (MY)
     - 6.480 to 14.840
     - 7.344 to 15.704
     - ``u_stage_a`` channel 19.56 to 18.69 um
   * - ``u_stage_b`` high (MY)
     - 76.032 to 84.392
     - 76.896 to 85.256
     - ``u_stage_b`` channel 19.56 to 18.69 um

The outline (118.8 x 203.04 um), the pins and their edges, the macros'
orientations and the PDN's definition are unchanged. The clipped arrays are
gone: the bars now carry only whole seven-cut arrays. The rows beside the
moved macros, which end 2 um short of them, also no longer end under a
stripe, so the 295 M2-to-M5 stacks cut short there are whole too.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Check
     - ``acbe5b1``
     - ``9a9c4e2``
   * - Slice sign-off DRC (``--only drc``)
     - 16 seeds, each PASS with no rule beyond stock
     - seeds 124, 49, 8 and 1, each PASS with no rule beyond stock
   * - The deck in the top's view (macros empty), 9 windows over the bar
       ends (0,1 0,2 0,12 0,16 2,11 2,16 2,19 7,0 7,2)
     - M4.W.3 212, M4.S.2 20
     - none beyond stock
   * - The deck in the top's view, 3 pin-column windows (0,6 11,6 11,9)
     - none beyond stock
     - none beyond stock
   * - M4.W.3 and M4.S.2 over the whole slice, top's view
     - 614 and 68
     - 0 and 0
   * - Same, slice's view (LEF pins drawn)
     - 0 and 0
     - 0 and 0
   * - Via arrays with 96 nm M4 pads
     - 307
     - 0
   * - Router violations
     - 0
     - 0
   * - Global route after repair
     - 146 tracks over on 137 edges, all with free tracks
     - 120 tracks over on 112 edges, all with free tracks
   * - Setup, SS (sign-off ``--only timing``)
     - +44.5 ps, ``fill_cmd_valid`` to the fill queue
     - +38.6 ps, ``pop_a_valid`` to ``u_stage_a`` high's ``ren_in``
   * - Hold, FF (sign-off)
     - +1.4 ps
     - +1.1 ps
   * - Worst slack in the views (slow, typical, fast), setup / hold
     - 49.9 / 13.2, 121.8 / 5.8, 145.7 / 1.7 ps
     - 38.8 / 10.9, 115.2 / 7.5, 147.5 / 2.5 ps
   * - Static IR drop (sign-off ``--only ir``, limit 0.5%)
     - 0.393% (``1edb425``)
     - 0.393%, at the R0 staging macros
   * - Cell area at global route (logic, clock, flops)
     - 4,709 um2
     - 4,626 um2

The setup path that now limits starts at the west pin ``pop_a_valid``, which
reaches ``u_stage_a``'s high macro 0.864 um further east. The sign-off's
timing run (``--only timing``) passes all 8 of its checks. The one of
``acbe5b1`` gives the same setup and hold as the signed-off slice of
``1edb425`` (record "Sign-off of both levels after the first routed top"),
so that run's IR drop stands in the first column. The bars lost only their
cut-short end vias, and the IR drop did not move.

Left as it was
--------------

- The top has not been rebuilt on this slice, so its ``signoff/pending``
  row, the README and record "Sign-off of both levels after the first routed
  top" still give the M4 markers and call them jogs in the slices' pin
  columns; the top's next run should find none inside the slices. Its M6.W.2
  and V7.M7.EN.1 markers are the top's own grid.
- The slice's own DRC cannot see faults that only its macros' LEF pins hide.
  Here the pads are harmless in a real SRAM, whose bars they lie on; the
  flow's check now keeps them from being drawn at all.
- ``signoff/smf_slice.toml`` has no ``[vars]`` for its build folder, unlike
  the top's, so another build can only be judged from another working
  folder.
