Top global route: spread crossbar pins and repeaters in the channels
====================================================================

The top's global route had failed with 159,907 tracks of overflow (record
"Top global route: M6 capacity and the edge bands") because the slices'
crossbar pins sat in a 66 um band of their west and east edges. About 1,300
nets per cut had to leave the band over the slices and return at every tap.
The runs below took the top from that state to a global route with 433
tracks of overflow, all within free tracks, and on to detailed routing. Each
ran the top from its synthesis at ``THREADS=8`` on cores 0 to 7, on the
slice views built with the changes named.

Slice pins over the whole edge
------------------------------

The slice's 256 pairs of ``rd_*_data`` and ``xbar_*_data`` pins now run
over the whole core height, with the outer macros 4.32 um in from the west
and east edges so that pins beside them reach the middle band on M3 and M5.
The slice still routes with no violation, at +37.8 ps of setup at global
route. On the new abstract the top's global route ended with 244 tracks of
overflow, against 159,907 before.

The router's repair after that route then added 49,540 buffers on 37,705
nets, 21,634 of them flagged by the router as nets into or over the slices
that need sharper edges against switching neighbours. No limit of the
specification asks for that, and the incremental route that followed
overflowed by 317,176 tracks. The setting is now off for the top (see the
router settings in the tools' notes).

Repeaters in the edge rows
--------------------------

With that setting off, the top reached global route with 562 tracks of
overflow and +0.2 ps of setup after the clock tree, but the global routes
read the crossbar 600 ps slower than the placement estimate. The repeaters
that repair had strung along each bus bit, about one per 60 um, could only
be legalized into a channel or the edge rows, and the layout showed many in
the edge rows above and below the slices (for example
``rebuffer172156`` at 516, 208 um). A bit at mid-height then ran up to the
edge rows and back, on M7, once per repeater::

   rebuffer172156 net: guides M4 6 M5 3 M6 66 M7 41 um; pins at (516, 208) and (430, 209)
   rebuffer165653 net: guides M6 72 M7 147 um; pins at (222, 208), (150, 189) and u_tap1 at (150, 188)

Moving each such cell into the nearest channel at the height of its pins
(``flow/top/channel_cells.tcl``) left two or three repeaters back to back
in one channel, and setup after the clock tree fell to -786 ps.

One repeater per channel
------------------------

``flow/top/crossbar_repeaters.tcl`` now buffers each of the 2,048 read-data
bits before repair: one ``BUFx12f`` in every channel that the bit crosses,
at the height of its pins, an eastward chain from the source's east edge
and a westward chain across the source slice, 16,384 in all. They and their
nets are marked dont_touch, because repair removed them in the first try
and buffered the bus its own way again (-638 ps at global route, 21,096
tracks of overflow after the repair at that stage). The taps' fences shrank
from 6.48 to 3.24 um, and the repeaters stand 3 um from the slice to their
west, clear of the command registers' fences, since legalization ran short
of sites in both. The repair that the flow makes after global routing is
skipped, because its new repeaters went into the edge rows again.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup after the clock tree, slow (ps)
     - Hold after the clock tree, fast (ps)
     - Overflow after global route (tracks)
     - Setup at global route, slow (ps)
   * - pins in the middle band (before)
     - -54.4
     - -44.8
     - 159,907
     - not reached
   * - pins spread, crosstalk repair on
     - -12.6
     - +5.9
     - 244, then 134,081 after repair
     - not judged
   * - crosstalk repair off
     - +0.2
     - +5.0
     - 562
     - -619 before and -362.6 after repair
   * - cells moved into the channels
     - -786.0
     - +4.4
     - 950
     - not judged
   * - one repeater per channel, not protected
     - -340.0
     - +4.1
     - 216, then 21,096 after repair
     - -638.0
   * - one repeater per channel, dont_touch, no repair at global route
     - -169.7
     - -34.8
     - 433
     - -324.5

The worst path at global route is still the crossbar from ``u_slice7`` to
``u_tap0``, whose repeaters drive 68 to 77 fF in the middle of the strip,
against about 27 fF for 130 um of M6 and one tap, so the global routes of
those bits are not straight. The walker's broadcast to
``u_slice0`` and ``u_slice7`` misses by 321 to 324 ps, and hold misses by
up to 70.6 ps at the fast corner, with no repair after the clock tree's.
Detailed routing was started on this database to reach a first routed top
and GDS, with timing open. It ended with no violation after two minutes on
10 threads (3,161,657 um of wire). Sign-off's extracted timing of that
layout (``--only slack,electrical``) gave -391 ps of setup at SS on the
crossbar from ``u_slice7`` to ``u_tap0``, 1,123 endpoints missing by 100 ns in
all, and 744 pins over the slew limit, the worst at 575 ps on
``xbar_a2_118_east5/A``. That repeater stood in the wrong channel, 70 um off
its bit: the legalizer had moved cells up to 381 um to find room.

Locked repeaters and the routed repair
--------------------------------------

Each repeater now takes the free site nearest its bit in its own channel
and is locked there, and an ECO stage on the routed database repairs
setup, hold and limits on extracted wires and routes the changes
(``tools/routed_repair.tcl``). The repair may size the repeaters but not
remove them, since their nets stay dont_touch. Sign-off on the result:

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, extracted)
     - Repeaters legalized
     - Repeaters locked, routed repair
   * - setup at SS, worst
     - -391 ps (crossbar)
     - -322 ps (``fill_mask`` to ``u_fill/mirror``)
   * - endpoints missing setup at SS
     - 1,123, -100 ns in all
     - 561, -33.4 ns in all
   * - crossbar ``u_slice7`` to ``u_tap0``
     - -391 ps
     - -216 ps (445 tap endpoints miss)
   * - hold, worst
     - -18.3 ps
     - +3.9 ps
   * - pins over the slew limit at SS
     - 744
     - 26
   * - routing (violations, opens, shorts)
     - not run
     - passes

The scan output of chain 8 missed its budget by 1.6 ns in mode func,
because the chain ended at ``u_tap7``, 1 mm from its port. The top's scan
stitch now walks the southern half of the strip eastward and the northern
half back, so that each chain ends near the west edge.

The crossbar needs eight stages of about 100 ps at SS from ``u_slice7`` to
``u_tap0`` after the slice's 470 ps from clock to pin, against 730 ps, and misses by up to 216 ps. The
specification allows one more cycle from issue to staging write, which the
plan keeps for a second crossbar register. That register is the next step
for the crossbar's timing. It is an RTL change, and none was made in this
run.
