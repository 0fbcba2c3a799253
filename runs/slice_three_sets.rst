Slice with three transpose sets
===============================

The slice was rebuilt from synthesis to GDS on the RTL with
``TRANSPOSE_SETS`` = 3: 14,022 synthesized cells, 8,254 of them registers,
and 3,707 um2 of cells with scan flops. The outline follows at 46%
(118.8 x 203.04 um, core 114.48 x 198.72 um). Placement met the clock with
about +30 ps at the slow corner on every run, so the work went into routing.

Global route overflowed over the banks
--------------------------------------

With the banks flush with the core's north edge and the ``fill_data`` and
operand pins spread along whole edges, the first global route ended with
1,774 tracks of overflow, all horizontal, in the 2.16 um strip between the
banks and the die edge, and setup at -65.5 ps on the bank write data::

   u_bank1.u_macro/wd_in[51] (fakeram_256x128) 1115.93 1181.39  -65.46 (VIOLATED)

Every bank takes the fill data, but the two bank pairs face two channels, so
the fill data crosses the two inner banks. Pins over a macro were only
reachable along the same strip. Three fixes went into the next run: the
banks sit 6.48 um below the core's edge (``BANK_TOP_GAP``), ``fill_data``
is split over the two bank channels, and each operand's pins sit below the
channel of its staging pair, widened to 19.44 um for 128 pins. A layer
adjustment of 0.15 instead of the stock 0.25 cleared the last gcells at the
foot of the bank channels.

Router faults at the staging macros
-----------------------------------

Detailed routing then left 7 to 13 markers. One was M4 spacing between the
backs of ``u_bank1`` and ``u_bank2``, which stood 20 nm apart; they now keep
two sites apart. The rest were spacing faults and shorts at two or three
pins of one staging macro against its supply bars, and which macro failed
followed where its pin edge fell against the M5 track pitch. Macros now sit
on a 0.432 um grid, and R0 staging macros five sites east of it, after which
the router ended with no marker.

Macro clocks
------------

The macros' clock pins are taken off the clock before the tree is built and
get a buffer of their own afterwards. Hung straight on the nearest leaf,
they loaded it with up to 60 um of wire and made its registers 120 ps late,
with hold at -147 ps. A buffer fed at the leaf's own level still left the
staging macros 45 ps late. A BUFx12f fed one level above the nearest leaf
now clocks them slightly ahead of the registers around them.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells (logic, clock, flops)
     - Utilization
     - Setup WNS slow
     - Hold WNS fast
     - Note
   * - placement
     - 8,452, 0, 8,254
     - 47%
     - +28.8 ps
     - -27.3 ps
     - ideal clock
   * - clock tree
     - 12,659, 821, 8,254
     - 49%
     - +8.7 ps
     - +1.9 ps
     - 4,170 hold buffers
   * - global route
     - 15,057, 821, 8,254
     - 50%
     - +23.4 ps
     - +5.0 ps
     - overflow 3 tracks, 2,398 more hold buffers
   * - final, extracted
     - as global route, fill added
     -
     - +33.9 ps
     - +2.5 ps
     - 0 router markers

Still open: about 6,600 hold buffers, most of them on the ``xbar_*_data``
inputs (minimum input delay 0 into 24 gated transpose rows each) and on
scan-chain links between gated and free clock branches. The global route
ended with 3 tracks of overflow, each on one gcell edge, which detailed
routing cleared.
