Top clock tree and first global route
=====================================

The clock tree was built on the placement of record "Top placement timing",
with the slice clock pins as sinks that carry the slice view's insertion.
The constraints are then read again against the built tree, so that port
delays count from the mean arrival, and setup and hold are repaired
(``flow/top/cts_post.tcl``). Slacks are on estimated wires with propagated
clocks, the 5% derates and 28 ps uncertainty.

Clock tree
----------

The tree builder's default tree looks at the data paths. On this design it
put the slice clock pins at 610 to 645 ps and the registers of ``u_tap0``
only about 205 ps after ``u_slice6``, the early end of the slices' insertion,
and 432 endpoints missed setup by up to 71 ps before repair. Repair gave up
on them, judging the target out of reach::

   u_tap0/b_data[17]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1710.91 1767.82  -56.92 (VIOLATED)

A tree built without looking at the data paths (``-no_timing``) put the
slice pins at 466 to 494 ps, and before repair left 315 ps of TNS against
8,700. It is now the flow's tree. On the crossbar from ``u_slice7`` to
``u_tap0`` the slice pin is reached at 469 ps and the tap register at
733 ps (nominal), so the tree gives 264 ps of the slices' 205 to 282 ps
insertion. The derates then cost 5% of each side's own branch, less 29 ps
of common trunk.

.. list-table:: Clock tree of ``core_clk``, slow corner
   :header-rows: 1

   * - Figure
     - Value
   * - clock buffers
     - 238, at most 18 levels
   * - latency at the registers
     - 442 to 761 ps
   * - slice clock pins
     - 464 to 492 ps
   * - largest slew at a register
     - 40.2 ps
   * - hold buffers added
     - 5,108

.. list-table:: After the tree and its repair
   :header-rows: 1

   * - Figure
     - Placement
     - Clock tree
   * - Setup WNS, slow (ps)
     - -19.9
     - -21.9
   * - Setup TNS, slow (ps)
     - -148.6
     - -1,342.9
   * - Hold WNS, fast (ps)
     - not judged
     - +6.4
   * - Hold WNS, slow (ps)
     - not judged
     - +21.4
   * - Standard cells
     - 44,376
     - 49,542
   * - crossbar, ``u_slice7`` to ``u_tap0`` (ps)
     - -5.4
     - -12.4
   * - walker broadcast to ``u_slice7`` (ps)
     - +60.4
     - -4.8
   * - fill command to ``u_slice7`` (ps)
     - +36.5
     - +2.1
   * - pop commands to ``u_slice7`` (ps)
     - +203.3
     - +139.1
   * - barrier update (ps)
     - +46.2
     - +115.9

The 246 endpoints that still miss are crossbar registers in the taps, by
22 ps at most. Repair sized 11,945 cells and then made no further gain.

Global route
------------

The first global route did not converge. Overflow fell from 1.5 million
tracks to 634,000 and stayed there from the 21st pass on::

   M6   4076963   3328460   81.64%   5 /  0 / 432061

The router found 45% of the die asking for more than detailed routing can
fill, up to 201%, and 4,369 nets that must cross the channel between
``u_slice2`` and ``u_slice3`` where it counts 3,986 tracks. Its own lines are
in the tool layer's excerpts.

The 20,000 worst gcells of the congestion report fall in three places:

.. list-table::
   :header-rows: 1

   * - Where
     - Gcells
     - Overflow (tracks)
   * - channels, vertical
     - 8,041
     - 37,497
   * - south edge rows under the slices, horizontal
     - 5,131
     - 34,141
   * - over the slices, horizontal (M6)
     - 4,665
     - 25,675

Each crossbar bit reaches a mux input in every channel, and repair put a
repeater on it in every channel too, so every channel takes about 2,000
drops from M6 to M1 and as many repeaters, in 11.7 um. The edge rows were
meant for the port buffers, but repair also placed repeaters there, and the
buffers of one slice's 256 operand bits spread along its whole width in six
rows, so their wires run along the 3.24 um band. The M6 budget of the
floorplan counts one track for each net that crosses a cut, and passes at
80.7%, but the route also needs M6 where these nets turn down into the
channels, which the budget does not count.

Lower adjustments alone do not clear it. A trial global route on the same
database with 0.15 on M2 to M5 and 0.05 on M6 and M7 still ended congested,
with 57% of the die above what detailed routing can fill and up to 222% near
(803.7, 43.3) um.

This stops the top at the clock tree. The fixes that the route asks for
change the floorplan, and were not tried: a repeater on every second channel
as the floorplan document plans, with the mux inputs fed from it; the edge
rows kept for the port buffers alone, each buffer placed under its own pin;
the M6 adjustment lowered over the channels as well; and, if that is not
enough, the M4 corridors in the slice's abstract that the floorplan document
keeps in reserve for M6 demand above 85%, which needs a new slice.
Detailed routing, fill, the final GDS, the layout picture and the sign-off
run of timing and layout were not run.
