Top placement without buffering in global placement
===================================================

The top was synthesized and placed through detailed placement on the slice's
hand-off views (118.8 x 203.04 um, three transpose sets). Synthesis gave
17,170 cells, 3,098 of them registers. The floorplan is 1,060.1 x 211.7 um
(aspect 5.0), with the eight slices in one row, channels of 11.7 um, and
twelve rows along the north and south edges. Slacks are on estimated wires
with ideal clocks, before any timing repair, and rest on the slice's views,
whose SRAMs have a typical view alone, so they are estimates.

The first placement used timing-driven global placement with its own
buffering, as the flow sets it by default. That buffering grew each crossbar
bit into a branching tree of repeaters, so that several branches of one bit
crossed the same slice on M6:

::

   u_slice0      80.6   3019      1559   1460    3172     70   3102    2791 108.2%
   m6_budget: FAIL, the worst cut uses 108.2% of its usable tracks, above 85%

The crossbar path from ``u_slice7`` to ``u_tap0`` ran through 25 repeater
stages, most of them BUFx2 and BUFx3. The second placement keeps buffering out of global placement
(``GPL_KEEP_OVERFLOW = 0``), and lets the next stage's repair buffer the long
nets in plain chains. Every figure improved:

.. list-table::
   :header-rows: 1

   * - Placement
     - Standard cells
     - Buffers
     - Setup WNS, slow (ps)
     - Setup TNS, slow (ps)
     - Setup WNS, fast (ps)
     - M6 at the worst cut
   * - buffering in global placement
     - 70,686
     - 53,503
     - -1,150
     - -1,217,358
     - -273
     - 108%
   * - buffering after it
     - 46,718
     - 29,535
     - -503
     - -563,557
     - +25
     - 78%

Cells count without the 14,162 taps and end caps. Hold on ideal clocks
misses by 0.4 ps at the fast corner, which the clock tree stage repairs. The paths of the known risks, at the slow corner
after the change:

.. list-table::
   :header-rows: 1

   * - Path
     - Slack (ps)
   * - crossbar, ``u_slice7`` read register to ``u_tap0``
     - -503
   * - walker broadcast, ``u_walker`` to ``u_slice7``
     - -338
   * - barrier update, ``u_fill`` to ``u_barriers``
     - +95

The crossbar path starts with 197 ps of slew on the slice's read-data pin,
which drives 27 fF, and takes 14 repeater stages over 900 um. No clock tree,
routing, extraction or IR analysis was run, and the scan chains were checked
for continuity only.
