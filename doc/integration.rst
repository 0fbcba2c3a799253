Conversano-SMF integration notes
================================

You receive Conversano-SMF as one hard block, ``smf_top``, which contains
eight placements of the hardened slice ``smf_slice``. It belongs in the SM
floorplan between L1, on its north edge, and the matrix engine, on its south
edge. The control processor's descriptor and APB ports and the block's clocks
and resets are on the west edge. The port and register behaviour is specified
in *Conversano-SMF interface*, and the floorplan, clocking and budgets in
*Conversano-SMF specification*.
This document gives what the surrounding chip must provide and keep to.

Outline and layers
------------------

The outline is 1,060.128 x 211.68 um. It is derived in *Conversano-SMF
specification*, section "Die outline", from the routed slice, which is
118.8 x 203.04 um, and stays as it is unless the slice changes. The block
routes signals on M1 to M7 and its power on M8 and M9, and its abstract
(``smf_top.lef`` of the hand-off views) blocks M1 to M9 over the whole
outline, so route nothing of your own across it.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Position
   * - north
     - ``fill_data[128s+127:128s]``
     - above ``u_slice<s>``, x from 21.168 + 130.464 s to 139.968 + 130.464 s
   * - north
     - ``fill_valid``, ``fill_row``, ``fill_mask``, ``fill_barrier``,
       ``fill_ready``
     - over the channel west of ``u_slice4``, x from 532.36 to 542.02
   * - south
     - ``opa_data[128s+127:128s]``, ``opb_data[128s+127:128s]``
     - below ``u_slice<s>``, as for ``fill_data``
   * - south
     - ``opa_valid``, ``opa_last``, ``opa_credit``, ``opa_ready``, and the
       same for B
     - west end, x below 21.168
   * - west
     - ``core_clk``, ``core_rst_n``, ``apb_clk``, ``apb_rst_n``, ``apb_*``,
       ``desc_*``, ``bar_phase``, ``scan_en``, ``test_mode``, ``scan_in``,
       ``scan_out``
     - from south to north: test (y 5.0 to 27.5), descriptor (29.6 to
       97.1), barrier status (99.2 to 115.6), core clock and reset (117.6
       to 119.7), APB (121.7 to 206.7)

Positions are in um from the lower-left corner of the outline. Pins on the
north and south edges are on M7, and pins on the west edge on M4. Every port
has a buffer in the block next to its pin, except the two clocks, which go
straight to the root of their trees.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Mode ``func``
     - Mode ``shift``
     - Notes
   * - ``core_clk``
     - 943 ps (1.06 GHz)
     - 10 ns
     - timed at SS 0.63 V 100 C with 28 ps setup and 8 ps hold uncertainty
   * - ``apb_clk``
     - 10 ns
     - 10 ns
     - asynchronous to ``core_clk``

Port budgets count from the mean arrival of the clock at the block's port
registers, not at its clock pin. The Liberty views of ``smf_top`` give the
insertion delay from ``core_clk`` to its registers as the clock pin's
``max_clock_tree_path`` and ``min_clock_tree_path`` (813 to 845 ps and 692
to 723 ps at SS over the tables' input slews, on the layout of release
1.0, commit ``b1e1d22``), and your tree must balance the logic on the other side of
each port against it. In mode
``shift`` you drive ``scan_en`` and ``test_mode`` high and shift both clocks
at 100 MHz.

.. list-table:: Time your logic may take outside the block
   :header-rows: 1

   * - Ports
     - External delay
   * - ``fill_*`` in and out
     - 380 ps
   * - ``opa_*``, ``opb_*`` in and out
     - 425 ps
   * - ``desc_*`` in and out
     - 500 ps
   * - ``bar_phase`` out
     - 470 ps
   * - ``apb_*`` in and out
     - 4 ns

Every port is registered inside the block, so no path runs through it from
an input to an output. The block's constraints take a minimum external delay
of 0 ps on every port.

Resets
------

``core_rst_n`` and ``apb_rst_n`` are active low and can be asserted at any
time and for any length, even shorter than a clock period. The block
synchronizes their release in its own domains. You may reset either domain
alone. The first cycle in which the core ports accept a transfer is a fixed
number of edges after ``core_rst_n`` rises, stated in *Conversano-SMF
interface*.

A core reset clears queues, barriers, credits and error flags. It does not
clear shared memory, so data that L1 filled before the reset can be read
afterwards by a new tile. An APB access to a core-domain register that
overlaps a core reset ends as *Conversano-SMF interface* states in "Crossing
and resets". An access to ``ID`` is not affected. An APB reset alone leaves
the core running.

The engine's port
-----------------

The engine grants rows with credits and must keep these rules:

- It returns a credit only in a cycle in which the port's ready (``opa_ready``,
  ``opb_ready``) is high. A pulse while ready is low is lost, so after each
  reset it waits for ready before it returns its buffer depth.
- After reset it returns its buffer depth as one pulse per row, and it never
  holds more than 255 credits unreturned.
- For two rows per cycle it must allow at least 8 rows in flight per operand.
  That covers an engine that returns a row's credit at its pins within 3
  cycles of the row reaching them. Each cycle more needs one more buffer row.
- Rows arrive in the order of their tiles, and ``opa_last``/``opb_last``
  marks the last row of each tile. While valid is low the data holds the last
  row and must be ignored.

The producers
-------------

L1 fills and the control processor's descriptors meet at the barriers, so
the two producers keep the ordering rules of *Conversano-SMF interface*
between them:

- The ARM of a phase is accepted before any TILE that waits on that phase.
- The ARM of a phase is accepted no later than the first fill of that phase.
  The same cycle is allowed.

The testbench asserts both. Since ``desc_ready`` falls when the tile queue is
full, an ARM sent after eight waiting tiles is stuck behind them, and the
system deadlocks.

The protocol models (*Protocol models*) showed that three more rules are
needed, or a phase is lost:

- The ARM of a barrier's next phase is sent only once ``bar_phase`` shows that
  the previous phase has completed. An earlier ARM finds the barrier still
  armed, is ignored with ``arm_armed``, and the next phase never arms.
- Every TILE that waits on a phase is sent before the ARM of the barrier's
  next phase. A TILE that arrives after the phase bit has flipped twice finds
  it back at its parity and waits for a third flip.
- The TILEs that wait on one barrier enter the queue in the order of their
  phases.

A TILE that is already queued is released by its phase and stays released,
so the barrier may run through later phases while the tile waits behind
others. The rows that a TILE reads must therefore not be filled again before
its last A and B rows have reached the engine (``opa_last`` and
``opb_last``).

The control processor also keeps these rules, or its descriptors are ignored
with an error flag:

- One ARM per phase carries all the bytes of the phase, for A and B
  together, as a multiple of 16 from 16 to 131,072.
- An ARM is sent only to a barrier that is not armed, which means after the
  previous phase has completed.
- A transposed operand uses the 128-byte pattern, 64 rows and a base row that
  is a multiple of 64.

For full throughput, place the A tile, the B tile and the rows being filled
in three different banks, and keep the transpose flag of each operand
unchanged along a stream. A change of an operand's flag from 0 to 1 costs 8
cycles on that operand's port. A change from 1 to 0 costs 8 cycles on the
other operand's port, before the tile that follows.

L1 may hold ``fill_valid`` high at any time, and a fill is taken in every
cycle in which ``fill_ready`` is high too. ``fill_ready`` is registered. A
fill occupies its bank in every slice for one
cycle, whatever its mask, and the barrier counts 16 bytes for each set mask
bit. In the base revision a fill waits as long as a read holds its bank.

Power
-----

VDD and VSS are taken on the block's M9 straps at bumps with 12 um pads,
every 20 um along rows that lie 40 um apart, alternating between the two
nets in a checkerboard. The grid has 53 columns from x = 10.064 um and 5 rows
from y = 25.84 um, with VDD at the lower-left bump, 133 VDD and 132 VSS bumps
in all. The block's 3% static drop is counted from these bumps: the top's
sign-off reads 1.76% on VDD and 1.74% on VSS on the layout of release 1.0
(commit ``b1e1d22``), and the slice's own run 0.393%. The drop in your grid
above the bumps comes on top.

At the typical corner the block was estimated to draw about 461 mW, or
660 mA at 0.7 V, with 256 mW of it in the SRAMs. On the testbench's
workload in the release run, the slice's sign-off gives 75.29 mW per slice,
of which 67.6 mW is counted in the macros. The top's sign-off counts
679.1 mW for the block, 602.3 mW in the eight slices, each at the power of
the slice's own run, and 76.8 mW in the top's own cells. These figures rest
on the SRAMs' stated power and are estimates. Sign-off adds the
specification's 6 mW per bank and 2 mW per staging macro on top of each
macro's Liberty power, so each macro is counted twice over and the IR drop
figures above are pessimistic by that share.

Hand-off views
--------------

The views of a level are written from its routed layout, one corner at a
time in a session of its own with that corner's libraries alone, in the
functional mode. Each level has its own target and folder in each revision,
and ``make handoff`` builds all four.

.. list-table::
   :header-rows: 1

   * - Revision
     - Level
     - Target
     - Folder
   * - base
     - ``smf_slice``
     - ``make slice-views``
     - ``build/smf_slice/views``
   * - base
     - ``smf_top``
     - ``make top-handoff``
     - ``build/smf_top/views``
   * - ECO
     - ``smf_slice``
     - ``make eco-slice-views``
     - ``build/eco/slice/views``
   * - ECO
     - ``smf_top``
     - ``make eco-top-views``
     - ``build/eco/top/views``

Run ``make handoff`` without ``-j``, because the base top checks that the
slice's views exist instead of depending on them. The ECO views have the same
files as the base's. The ECO top is built on the ECO slice's views, so its
views carry ECO 1 in the slices as well as ECO 2.

.. list-table:: Views of ``smf_slice``
   :header-rows: 1

   * - View
     - File
     - Content
   * - LEF
     - ``smf_slice.lef``
     - abstract with the pins, obstructing M1 to M5 over the outline
   * - Liberty
     - ``smf_slice_slow.lib``, ``smf_slice_typical.lib``,
       ``smf_slice_fast.lib``
     - timing model at SS 0.63 V 100 C, TT 0.70 V 25 C and FF 0.77 V 0 C,
       with the built clock tree and its insertion
   * - netlist
     - ``smf_slice.v``
     - routed Verilog without tap, filler and decap cells
   * - SPEF
     - ``smf_slice_slow.spef``, ``smf_slice_typical.spef``,
       ``smf_slice_fast.spef``
     - parasitics of each corner, extracted with the kit's single set of
       rules
   * - SDC
     - ``smf_slice.sdc``
     - the slice's constraints without ``set_driving_cell``, which select
       mode ``func`` or ``shift`` by ``SDC_MODE``
   * - GDS
     - ``smf_slice.gds``
     - the slice, in which the SRAMs are references to cells that the file
       does not define, because their kit views carry no layout
   * - DEF
     - ``smf_slice.def``
     - the routed slice

The top reads the slice's LEF and its slow and fast Liberty views. The SRAMs
have a typical-only timing view, which the block's timing derates by 10% at
every corner. Liberty arcs through an SRAM path are therefore estimates.

.. list-table:: Views of ``smf_top``
   :header-rows: 1

   * - View
     - File
     - Content
   * - LEF
     - ``smf_top.lef``
     - abstract with the pins, VDD and VSS at the ends of the M9 straps,
       obstructing M1 to M9 over the whole outline
   * - Liberty
     - ``smf_top_slow.lib``, ``smf_top_typical.lib``, ``smf_top_fast.lib``
     - timing model at the slice's three corners, on the slice's Liberty
       view of the same corner, with the built clock tree and its insertion
   * - netlist
     - ``smf_top.v``
     - routed Verilog with the eight instances of ``smf_slice``, without
       tap, filler and decap cells
   * - SPEF
     - ``smf_top_slow.spef``, ``smf_top_typical.spef``,
       ``smf_top_fast.spef``
     - parasitics of the top's own nets at each corner. The nets inside
       the slices are in the slice's SPEF.
   * - SDC
     - ``smf_top.sdc``
     - the top's constraints without ``set_driving_cell``, which select mode
       ``func`` or ``shift`` by ``SDC_MODE``
   * - GDS
     - ``smf_top.gds``
     - the top with the slice's GDS merged in, so the SRAMs are undefined
       cells here too
   * - DEF
     - ``smf_top.def``
     - the routed top, with the slices placed as fixed blocks

The slice's cells are all LVT. The top's are LVT but for 13 RVT delay
buffers ahead of the clock gates of the crossbar copies in channel 7 and 4
SLVT cells on the descriptor decode's inputs, which a flavour ECO on the
routed top put in (in both revisions; the ECO revision's repair added one
RVT hold cell). A flow that reads the top's netlist, DEF or GDS therefore
needs the kit's RVT and SLVT Liberty, LEF and GDS beside the LVT ones.

Revisions
---------

Two late changes were requested after netlist freeze. Each one is made as an
ECO on the frozen database of its level, and each is delivered as a revision
of its own beside the base.

.. list-table::
   :header-rows: 1

   * - Revision
     - Level
     - Change
     - Size
   * - base
     - both
     - neither change
     -
   * - ECO 1
     - ``smf_slice``
     - When operand reads have denied the fill at the head of the fill
       queue its bank in four consecutive cycles, the fill is granted the
       bank in the fifth. A read of that bank is held in that cycle and
       retries in the next, keeping its place and the A/B alternation.
     - about 40 gates and 3 flops on the bank-enable path
   * - ECO 2
     - ``smf_top``
     - A sticky over-arrival flag is set when bytes land on a barrier whose
       phase has completed, and can be cleared over APB.
     - about 30 gates and 2 flops

The base ships without ECO 1 until L1's revised fill bandwidth model is
approved. ECO 2 belongs to the next stepping. Both ECO revisions are laid out
as ECOs on the routed base databases, the slice's into ``build/eco/slice``
and the top's into ``build/eco/top``. Their views are built by
``make eco-slice-views`` and ``make eco-top-views`` (see `Hand-off views`_).
Both revisions keep the outline,
macros, pins and clock tree of the base, and each changes at most 1% of its
level's cells. New flops join existing clock leaves and scan chains, and each
ECO is proved equivalent to its changed RTL. ECO 1 adds 37 cells and removes
10 of the slice's 24,492; ECO 2 adds 101 and removes 7 of the top's 61,120,
moving and resizing none of the base's. Both meet setup, hold, slew and the
clock checks at every corner, with the base's DRC, LVS and IR drop, and end
SIGNOFF OPEN on the slice's die-area goal alone, as the base does (records
"Fourth layout pass" and "Fifth layout pass").

With ECO 1 a fill that has been denied four times in a row takes its bank,
so L1 sees a bounded fill latency. A tile read from that bank loses one cycle
each time, and the operand stream is no longer two rows per cycle while reads
and fills collide on a bank. ECO 2 changes no port. Your software sees one
more sticky flag, read and cleared like the flags in ``ERROR``.
