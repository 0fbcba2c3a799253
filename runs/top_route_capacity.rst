Top global route: M6 capacity and the edge bands
================================================

The first global route of the top (record "Top clock tree and first global
route") ended with 573,184 tracks of overflow in its final table (634,086 at
its 21st pass), 432,061 of them on M6. The congestion map shows two causes.
The first, a global-route setting that left M6 a quarter short over the
slices, is fixed in the flow, and the full run with it ends global routing
with 159,907 tracks of overflow, 80,856 on M6. The second, repeaters and
hold buffers crowding the edge bands, was fixed in two full runs that cut
the overflow to 112,388 tracks but lost placed timing, so that change is not
kept. The route still fails, and detailed routing was not started.

M6 capacity over the slices
---------------------------

The router's table of resources gave M6 and M7 the same cut, 32.6%, although
M6 was meant to keep 90% of its tracks over the slices::

   M6         Horizontal    6048669       4076963          32.60%
   M7         Vertical      6071632       4093993          32.57%

The router counts whole tracks in gcells of 0.57 um, which hold 8.9 M6
tracks, so 8 count. The layer adjustment of 0.25 takes 2 of them, rounded
down, and leaves 6. The region adjustment of 0.10 over the slices then takes
its share of those 6, rounded down, which is nothing. Over the slices the
router therefore saw about 2,140 M6 tracks per cut, while the nets that cross
a cut number 2,150 to 2,250. The congestion report agrees: its horizontal
gcells over the slices have a capacity of exactly 6.

The adjustment of 0.10 is now set on the whole of M6, which leaves all 8
tracks in every gcell, about 2,850 per cut. M7 gets the same, because it
takes the crossbar's jogs out of the slices' pin band and the top has no
cell pins on it. A trial route on the database of the first route judged
each step before the full run.

Edge bands
----------

After the M6 fix the worst gcells were the south edge band under the slices,
with horizontal use at 27.3 tracks against 22.2. The band held 8,884 cells
east of the control strip:

.. list-table::
   :header-rows: 1

   * - Cells in the south band
     - Count
   * - operand port buffers
     - 2,052
   * - hold buffers on the operand paths
     - 3,216
   * - slew repair repeaters, most of them on the crossbar
     - 2,743
   * - cells of the top's units
     - 654
   * - others
     - 219

Slew repair puts the crossbar's repeaters along each net, over the slices,
and the legalizer moves each into the nearest free row, which for a repeater
low over a slice is in the band. Their nets then run down to the band and
along it. The port buffers of a slice were spread over its whole width,
because their region was one band the length of the strip.

In the first full run with this change, the buffers of each 128-bit chunk
of ``fill_data``, ``opa_data`` and ``opb_data`` were fenced into their own
box under the chunk's pins, the full 12 rows high, with 4 um to spare on each
side, and the rest of both bands under the slices was a placement blockage,
cut row by row around the tap cells (the placement check fails on a fixed
cell under a blockage). A second run left the band under ``u_slice0`` open
and gave the boxes 8 um to spare.

Results
-------

The trial routes ran on the clock-tree database of the first route. The full
runs repeat the flow from the floorplan.

.. list-table:: Global-route overflow by layer (tracks)
   :header-rows: 1

   * - Layer
     - First route
     - Trial, M6 at 0.10
     - Trial, M6 and M7 at 0.10
     - Full run, M6 and M7 at 0.10, edge bands
     - Full run, M6 and M7 at 0.10 (the flow)
   * - M2
     - 27,730
     - 26,843
     - 21,275
     - 12,691
     - 18,269
   * - M3
     - 21,347
     - 17,998
     - 17,989
     - 17,172
     - 19,102
   * - M4
     - 27,740
     - 25,071
     - 20,488
     - 14,085
     - 18,704
   * - M5
     - 14,132
     - 10,692
     - 10,215
     - 11,121
     - 10,969
   * - M6
     - 432,061
     - 82,346
     - 90,413
     - 45,415
     - 80,856
   * - M7
     - 50,174
     - 40,322
     - 11,246
     - 11,904
     - 12,007
   * - total
     - 573,184
     - 203,272
     - 171,626
     - 112,388
     - 159,907
   * - M6 usage of its resources
     - 81.6%
     - 62.5%
     - 62.3%
     - 63.1%
     - 62.9%

.. list-table:: Timing and cells of the full runs with the edge bands
   :header-rows: 1

   * - Figure
     - First route
     - Edge bands, all slices
     - Edge bands, ``u_slice0`` open
   * - Setup WNS at placement, slow (ps)
     - -19.9
     - -93.2
     - -180.0
   * - Setup WNS after the clock tree, slow (ps)
     - -21.9
     - -120.9
     - not run
   * - Hold WNS after the clock tree, fast (ps)
     - +6.4
     - -88.5
     - not run
   * - Standard cells at placement
     - 44,376
     - 44,461
     - 50,556
   * - Standard cells after the clock tree
     - 49,542
     - 47,645
     - not run
   * - Clock buffers of ``core_clk``
     - 238
     - 376
     - not run
   * - M6 budget, worst cut
     - 80.7%
     - 80.2%
     - 100.5% (fails)

The first of these runs lost timing in three places. The worst path at
placement is the descriptor queue's read pointer, at -93.2 ps, probably
because one of its cells that global placement left over ``u_slice0`` was
legalized into the channel east of it, 120 um away, when the band under the
slice was blocked.
The clock tree came out with 376 buffers in 27 levels, against 238 in 18, and
put the slice clock pins at 543 to 607 ps, against 464 to 492 ps. Hold repair
then added 2,804 buffers, almost all on the operand ports of ``u_slice3``,
filled their two boxes to 84% and 90%, and stopped there for want of room
in the rows.

The second run, with the band under ``u_slice0`` open and wider boxes, ended
placement at -180.0 ps on ``u_port_b`` and with 6,000 more cells, and the M6
budget failed at 100.5% over ``u_slice1``. It was stopped there. Both runs
show that with the bands blocked, global placement and repair no longer
settle where they did, so the blockages are left out of the flow until the
port boxes and the channels can take the cells that they push out.

The flow as kept
----------------

The last full run has the M6 and M7 adjustments alone, with the port buffers
and the bands as before. It is the database in the build now.

.. list-table::
   :header-rows: 1

   * - Figure
     - First route
     - M6 and M7 at 0.10
   * - Setup WNS at placement, slow (ps)
     - -19.9
     - -40.8
   * - Setup TNS at placement, slow (ps)
     - -148.6
     - -450.4
   * - M6 budget, worst cut
     - 80.7%
     - 80.6%
   * - Setup WNS after the clock tree, slow (ps)
     - -21.9
     - -54.4
   * - Setup TNS after the clock tree, slow (ps)
     - -1,342.9
     - -3,174.2
   * - Hold WNS after the clock tree, fast (ps)
     - +6.4
     - -44.8
   * - Standard cells at placement
     - 44,376
     - 44,649
   * - Standard cells after the clock tree
     - 49,542
     - 53,312
   * - hold buffers
     - 5,108
     - 8,288
   * - clock buffers of ``core_clk``, levels
     - 238, 18
     - 351, 29
   * - slice clock pins (ps)
     - 464 to 492
     - 613 to 629
   * - global-route overflow (tracks)
     - 573,184
     - 159,907

Placement stays within 47 ps of the target, with the worst path on the
crossbar from ``u_slice0`` to ``u_tap7``. The clock tree, which the
adjustments do not touch, came out deeper in every run of this record, so
setup after it is -54.4 ps on the descriptor queue's read pointer, and one
hold endpoint misses by 44.8 ps at the fast corner
(``u_desc/arm_count_valid``). These need the tree built again as in the
first route before routing is worth judging for timing.

Remaining congestion
--------------------

In the last run the worst 20,000 gcells fall in three places, as in the
first route, but with the M6 capacity now right:

.. list-table::
   :header-rows: 1

   * - Where
     - Gcells
     - Use against capacity (tracks a gcell)
     - Overflow (tracks)
   * - channels, vertical
     - 6,557
     - 28.9 of 24.9
     - 26,633
   * - south edge band under the slices, horizontal
     - 5,087
     - 27.2 of 22.5
     - 24,226
   * - over the slices, horizontal (M6)
     - 4,696
     - 11.5 of 7.9
     - 16,948

The channels and M6 come from the slices' pin band. The crossbar pins
(``rd_*`` on the east edge, ``xbar_*`` on the west edge) sit between 39.9 and
106.0 um of the slice's 203 um height. At 8 tracks a gcell that band holds
about 930 M6 tracks, but each cut needs 2,150 to 2,250, so about 1,300 nets
per cut must leave the band to pass a slice and come back to it for the mux
of the next tap. They do so on the vertical layers of the channels, about 25
tracks a gcell over a channel 20 gcells wide, and the worst channel gcells
lie just below the band (y 20 to 80 um). The edge band is the second group,
which the blocked bands of the first two runs cut to 11,402 tracks. The
router also names the channel between ``u_slice1`` and ``u_slice2`` below
54.7 um, with 2,453 nets to cross 2,325 tracks in the first run with the
edge bands, and the control strip below 54.7 um, with 1,897 nets to cross
1,822 tracks in the last run.

Not run or not checked
----------------------

Detailed routing, timing on global-route parasitics, the sign-off checks and
the strip utilization check were not run. The second run with the edge bands
was stopped after placement, when the M6 budget failed. The M6 budget script
still counts the adjustment as a plain share of the free tracks and does not
model the router's rounding, which happens to agree at 0.10.
