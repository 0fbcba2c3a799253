Conversano-SMF specification
============================

Conversano-SMF is the shared-memory operand feeder of one streaming
multiprocessor. It sits between L1 on its north edge and the matrix engine on
its south edge. L1 fills 128-byte rows into a 128 KB shared memory, where tiles
lie in XOR-swizzled layouts, and the feeder reads them back, un-swizzles and
optionally transposes them, and streams plain rows of operands A and B to the
engine. A control processor on the west edge sends tile descriptors and reads
registers over APB. The target is ASAP7 at 1.06 GHz (943 ps) at SS 0.63 V
100 C.

What you see at the ports and registers, with every cycle count, is in
*Conversano-SMF interface*. This document gives the structure behind it and
derives the main sizes and margins. The findings of the design review and
their cover are in *Conversano-SMF design review*, and what the chip team
needs is in *Conversano-SMF integration notes*.

The sizes, delays, power and drops were first derived as estimates, and the
derivations are kept below. Both levels have since been taken from RTL to GDS
and through the whole sign-off, last in the run of release 1.0 at commit
``b1e1d22`` (run record *Release 1.0: one make signoff from a clean
checkout*). Each measured figure stands next to its estimate and names the
run that made it. Figures that rest on the SRAMs' typical-only timing view or
on their stated power are estimates, and so is every timing figure of the
top, because it rests on the slice's views.

Levels
------

The feeder is eight identical slices under one top. The slice is hardened once
and placed eight times. Each slice holds one 16-byte column of every
shared-memory row.

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Signal layers
     - Cells (estimate)
     - Cells (synthesized)
     - Macros
   * - slice
     - ``smf_slice``
     - ``u_slice0`` to ``u_slice7``
     - M1 to M5
     - 22,000
     - 14,066
     - 4 ``fakeram_256x128``, 4 ``fakeregfile_128x64``
   * - top
     - ``smf_top``
     - 1
     - M1 to M7, power on M8 and M9
     - 20,000 of its own
     - 22,617 of its own
     - the eight slices

The synthesized counts are those of the release run's synthesis of both
levels (``make slice-synth`` and ``make top-synth``). The eight slices are
instantiated one by one, so that scripts find them by their plain names. The
whole feeder was estimated at about 196,000 cells and synthesizes to
8 x 14,066 + 22,617 = 135,145, with 64 SRAMs. Placement adds many more cells
than estimated (see `Cell counts`_).

Units
-----

.. list-table:: Top units
   :header-rows: 1

   * - Instance
     - Content
     - Placed in
   * - ``u_reset``
     - reset synchronizers of both domains and the copies of the registered
       core reset (see `Clocks, resets and modes`_)
     - control strip, each copy beside the logic that it resets
   * - ``u_apb``
     - APB slave, ``ID`` register, APB side of the register crossing, output
       registers of ``apb_rdata``, ``apb_ready`` and ``apb_slverr``
     - control strip, west edge
   * - ``u_regs``
     - core side of the crossing, ``STATUS``, ``ERROR``, ``CREDIT``,
       ``BARRIER``
     - control strip
   * - ``u_desc``
     - descriptor port, ``desc_ready`` register, decode register and 8-entry
       tile queue
     - control strip, west edge
   * - ``u_walker``
     - row walker, step issue and step-queue credits
     - control strip, step registers in the channel west of ``u_slice3``
   * - ``u_barriers``
     - 16 barriers with one shared landing update, phase registers that
       drive ``bar_phase``
     - control strip
   * - ``u_fill``
     - ``fill_ready`` register, fill-queue credits counted from
       ``u_slice3``, fill command broadcast, register that passes each
       accepted fill's barrier and chunk count on
     - north third of the channel west of ``u_slice4``, below the fill pins
   * - ``u_fill_mirror``
     - landing mirror of the fills in flight, popped from ``u_slice0``,
       landing register of the barriers
     - control strip, beside ``u_barriers``
   * - ``u_port_a``, ``u_port_b``
     - operand port control, credit counters, staging pops, output registers
       of ``opa_valid``, ``opa_last`` and ``opa_ready`` (and B)
     - control strip, south-west corner, pop registers in the channel west
       of ``u_slice4``
   * - ``u_xbar_source0`` to ``u_xbar_source7``
     - second crossbar register of one slice's read register, A and B, with
       mask and valid
     - channel east of the slice (channel s+1), except ``u_xbar_source6`` and
       ``u_xbar_source7``, which are both in the channel west of ``u_slice6``
   * - ``u_xbar_copy6``, ``u_xbar_copy7``
     - copies of ``u_xbar_source6`` and ``u_xbar_source7`` for ``u_tap7``
     - channel west of ``u_slice7``
   * - ``u_tap0`` to ``u_tap7``
     - crossbar select and destination registers for one slice, fed by the
       source registers
     - channel west of the slice (``u_tap0`` in the east part of the control
       strip)
   * - ``u_slice0`` to ``u_slice7``
     - the slices
     - one row, west to east

.. list-table:: Slice units
   :header-rows: 1

   * - Instance
     - Content
   * - ``u_fill_queue``
     - 6 fills, each a 128-bit chunk with its row and write bit
   * - ``u_step_queue_a``, ``u_step_queue_b``
     - 6 steps each
   * - ``u_arbiter``
     - grants A, B and the fill on the four banks, and holds an operand's
       step after a transposed block
   * - ``u_address``
     - bank row of this slice from the step, ``slice_id`` and the mode
   * - ``u_bank0`` to ``u_bank3``
     - ``smf_bank_ram`` around one ``fakeram_256x128`` each
   * - ``u_transpose_a``, ``u_transpose_b``
     - ``TRANSPOSE_SETS`` sets of 8 x 128 bits, written by rows and read by
       16-bit columns
   * - ``u_stage_a``, ``u_stage_b``
     - two ``smf_stage_ram``, each around one 64-bit wide
       ``fakeregfile_128x64``, side by side for 128 rows of 128 bits, as two
       64-row stages

The read register (A and B, 128 bits each, with the crossbar mask and valid)
and the output register (128 bits per operand) belong to the slice module
itself. Clock gates and synchronizers sit behind ``smf_clock_gate`` and
``smf_sync``.

``TRANSPOSE_SETS`` is 3, of the accepted range of 1 to 3. With 2 or 3 sets a
transposed stream runs at full rate, so the choice was made on size. A trial
synthesis of the slice for each value, with the slow-corner libraries and
without the flow's scan and cell restrictions, gave 8,820 cells for 1 set,
12,273 for 2 and 15,663 for 3. The slice came out well below its 22,000-cell
estimate at every value, and 3 sets came nearest to it. The slice is still
smaller than estimated, and nothing was added to make up the difference. The
outline follows from the synthesized area (see `Slice outline`_).

Data flow
---------

A row of shared memory is split into eight 16-byte chunks, and physical chunk
c lives in ``u_slice<c>``. Row bits [9:8] select the bank and [7:0] the bank
row, so a bank holds 256 consecutive rows. A and B tiles and the fills are
meant to lie in different banks, and then all three proceed in the same
cycle.

Swizzle
   In row mode every slice reads the same row. Slice c then holds physical
   chunk c, which carries logical chunk c XOR m, with m = row[2:0] AND M and
   M the pattern's mask. No slice needs a different address, so
   ``u_address`` only passes the row through.

Crossbar
   Destination slice s needs logical chunk s, which sits in source slice
   s XOR m. Each slice drives its read register (A and B, with m and a valid)
   to ``u_xbar_source<s>`` beside its read pins, which registers it once more
   and drives it onto the strip. ``u_tap<s>`` selects source s XOR m for each
   operand and registers it beside ``u_slice<s>``. The select travels with the
   data, so a tap needs no state of its own. Every source register carries
   the same m and valid, so each tap takes them from the source register in
   its own channel, ``u_tap0`` from ``u_xbar_source0`` and ``u_tap7`` from
   ``u_xbar_copy7``. The select then never crosses the length of the strip.

Transposition
   A transposed tile is read in eight blocks of eight steps. In step (q, t)
   slice p reads its own row, which ``u_address`` derives from the tile base,
   ``slice_id`` and q and t. The crossbar mask is t. Destination slice c
   writes the chunk into row (c XOR t XOR q) of a transpose set, and after
   eight steps the set is read out by 16-bit columns as eight output rows.
   Because the tile base is a multiple of 64 rows, the whole tile lies in one
   bank and every slice reads the same bank in every step.

Staging
   Untransposed rows bypass the transpose buffer and are written to staging
   directly. Tile k uses stage k mod 2 of both operands. The operand port pops
   rows in landing order and the slices move them into their output
   registers, so each slice drives its own 128 bits of ``opa_data`` and
   ``opb_data`` straight to the south edge.

A transposed block drains into staging in the 8 cycles after its last row.
The walker leaves 8 idle cycles on an operand after such a block when its
next tile is untransposed, and after every block with 1 set. It counts them
from issue, and bank collisions can delay the block's last grants until that
gap has closed. ``u_arbiter`` therefore holds an operand's next step for the
8 cycles after it grants the last step of a transposed block, when that step
is untransposed, or whatever it is with 1 set. A held step does not ask for
its bank. The hold is specified in *Conversano-SMF interface*, section "Bank
arbitration".

The slices keep in lockstep because they receive identical commands and hold
identical state. Every input of ``u_arbiter`` is the same in every slice. The
fill takes its bank in every slice whatever that slice's mask bit, and
``u_address`` is the only unit that uses ``slice_id``. The top therefore reads
step pops, the mirror's fill pops and staging writes from ``u_slice0``, and
the fill port's fill pops from ``u_slice3``, whose report pins face the fill
port's channel. Assertions in ``smf_top`` check in every cycle that all eight
slices report the same grants and staging writes and drive the same read
valids and masks, and that the source registers and their copies agree.
They are RTL assertions, because the testbench drives and reads only the
ports, and they are disabled while ``core_rst_n`` or the registered reset is
low.

Pipeline
--------

The cycles are those of the pipeline table in *Conversano-SMF interface*. The
table below adds where each stage sits.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Untransposed step
     - Where
   * - C0
     - ``u_walker`` issues the step
     - step registers in the channel west of ``u_slice3``
   * - C1
     - step crosses the strip into the step queues
     - slice, west edge
   * - C2
     - ``u_arbiter`` and ``u_address`` drive the bank inputs
     - slice, bank logic channels
   * - C3
     - bank read, A/B select, read register
     - slice, east edge
   * - C4
     - source register beside the read pins
     - ``u_xbar_source<s>`` in a channel near the read pins
   * - C5
     - crossbar along the strip, destination register
     - ``u_tap<s>`` in the channel
   * - C6
     - transpose bypass, staging write
     - slice, south band
   * - P0 to P3
     - pop, staging read, output register, pins
     - ``u_port_a``/``u_port_b``, slice, south edge

Issue to staging write takes 7 cycles, the specification's limit, with none
spare. The first routed top missed the crossbar by 198 ps at SS in one cycle
(see `Measured paths`_), so the crossbar now has a second register, placed as
derived under `Crossbar source registers`_. Every cycle after C4 in
*Conversano-SMF interface* moved by one. The slice changes with it: its
crossbar inputs carry no valid, and it times its staging and transpose-set
writes from its own grant, so its write control gains one stage and writes at
the end of C6 (C14 when transposed).

Queues and credits
------------------

Each queue must be at least as deep as the loop that frees its entries, or it
caps the rate. The loops are stated in *Conversano-SMF interface*.

.. list-table::
   :header-rows: 1

   * - Queue
     - Loop
     - Depth needed at one per cycle
     - Depth
   * - ``u_fill_queue``
     - 4 cycles (accept n, land n+2, report n+3, reuse n+4)
     - 4, plus 1 per cycle of bank denial
     - 6
   * - ``u_step_queue_a``/``b``
     - 4 cycles (issue n, grant n+2, report n+3, reuse n+4)
     - 4, plus 1 per cycle of bank denial
     - 6
   * - tile queue in ``u_desc``
     - the specification's size
     -
     - 8
   * - operand credits
     - 8 cycles (below)
     - 8
     - engine buffer, counter up to 255

With 6 entries a fill or step stream keeps one per cycle through two
consecutive denials. A 4-entry queue would cover the loop exactly but lose a
cycle at every denial.

The operand credit loop has a feeder part of 5 cycles: a row read in P0 is at
the pins in P3, and a credit pulse at the pin is sampled, added to the counter
in the next cycle and used by the read after that. The engine's part is the
time from a row at its pins to the credit for it at the pins. With a
registered input, one cycle to free the entry and a registered credit output
that is 3 cycles. The loop is therefore 8 cycles, and full rate needs 8
credits in flight. An engine that returns credits later needs one more buffer
row for each extra cycle.

Each staging FIFO holds two 64-row stages. A tile has at most 64 rows, so the
walker can fill one stage while the port drains the other, and the two hand
over without a gap.

A stage is free for the walker from the cycle in which the port pops its
last row, and the walker can start a tile on it in that cycle. With the
staging write at C6, that row is issued in cycle L, written at the end of
L+6, reported in L+7 and popped in L+8, so the new tile issues its first row
in L+9. The stage loop is therefore 9 cycles, and two stages keep full rate
for tiles of at least 8 rows. Shorter tiles leave the walker idle, for
example 7-row tiles give 14 rows in 15 cycles per operand. The port reports
the stage free in the pop cycle itself because the walker starts a tile one
cycle before its first issue, and a stage freed only at the next edge gave
a 10-cycle loop (16 rows in 17 cycles with 8-row tiles). *Conversano-SMF
interface* states the throughput for tiles of at least 8 rows.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``core_clk``
     - ``apb_clk``
     - ``scan_en``
     - ``test_mode``
   * - ``func``
     - 943 ps
     - 10 ns
     - 0
     - 0
   * - ``shift``
     - 10 ns
     - 10 ns
     - 1
     - 1

Both modes use 28 ps of setup and 8 ps of hold uncertainty on every clock,
with a 5% derate early and late on cells and nets and 10% on the SRAMs, whose
timing view is typical-only. ``scan_en`` and ``test_mode`` are set by case
analysis in each mode. The two clocks are asynchronous. The only paths between
them are the register crossing and the reset synchronizers, and each is bound
by a maximum delay of one core period, which is the specification's limit for
crossings.

The core clock enters on the west edge. The top's tree feeds its own flops in
the control strip and the channels, and the eight slice clock pins. It treats
each slice clock pin as a sink with the slice's insertion delay from its
Liberty view, so that the read registers inside a slice and the destination
registers in the channels see the same arrival. The crossbar and the
``xbar_*_data`` inputs are the paths that depend on this balance. The APB
clock feeds only ``u_apb`` and its side of the crossing.

The slice view gives its insertion as a range, 205 to 282 ps at SS, from its
earliest to its latest internal clock pin, and the tree builder balances the
slice clock pins by about the middle of it. With ideal clocks the timer takes
the late value off every launch from a slice and the early value off every
capture in one, which favours both kinds of path by up to 77 ps. Before the
tree is built, the flow therefore gives the top's own registers an early
latency of -38.5 ps and a late latency of +38.5 ps, so that paths out of the
slices and into them are timed as the built tree will time them.

The slice's own tree is built for a skew of 25 ps and a slew of 65 ps at SS.
The SRAM clock pins get a buffer of their own, fed one level above the
nearest leaf, because hung on a leaf they loaded it with up to 60 um of wire
and made its registers 120 ps late. The slice's whole sign-off in the
release run measured the tree on the routed slice:

.. list-table:: Slice clock tree
   :header-rows: 1

   * - Figure
     - Measured
     - Limit
   * - mean arrival at the registers, SS
     - 247 ps
     -
   * - skew, SS
     - 34 ps
     -
   * - port registers from their mean arrival, SS
     - 24.9 ps
     - 47.2 ps
   * - clock slew, TT
     - 42.1 ps
     - 60 ps

``u_reset`` releases each reset through a two-flop synchronizer in its own
domain. The core synchronizer output (``core_sync_n``) is registered once
more, in equal copies that are each placed beside the logic that they reset,
so that no reset net runs the length of the strip. Synthesis keeps equal
registers, so the copies stay apart.

.. list-table:: Copies of the registered core reset, in ``u_reset``
   :header-rows: 1

   * - Register
     - Resets
     - Placed in
   * - ``control_reset_n``
     - ``u_regs``, ``u_desc``, ``u_barriers``, ``u_walker``,
       ``u_fill_mirror``
     - control strip
   * - ``fill_reset_n``
     - ``u_fill``
     - channel west of ``u_slice4``, beside ``u_fill``
   * - ``port_reset_n``
     - ``u_port_a``, ``u_port_b``
     - control strip, south-west corner
   * - ``channel_reset_n[k]``
     - ``u_slice<k>`` and the source registers in channel k
       (``u_xbar_source<k-1>``, in channel 6 also ``u_xbar_source6`` and
       ``u_xbar_source7``, in channel 7 the two copies)
     - channel k, west of ``u_slice<k>`` (channel 0 in the east part of the
       control strip)

The APB side has one registered reset, ``apb_reset_n``, for ``u_apb``. The
core side of the register crossing follows the APB reset from the output of
its synchronizer, one ``apb_clk`` edge ahead of ``apb_reset_n``.

Every output of the top leaves a register of its own with no gate after it.
Each loads the next state of the logic behind it, that logic's reset
included, ANDed with its domain's synchronizer output, which falls at once
when the reset is asserted. The output therefore falls at the first clock
edge after the assertion, one edge before the logic itself is reset, and
rises at the start of R0 with the logic's state in R0. A register loaded
from a copy of the registered reset would be one cycle late at both ends.
Where the logic holds the same state (the ready, valid and phase
registers), the output register is that state, and the port's own accept
uses it.

.. list-table:: Output registers
   :header-rows: 1

   * - Output
     - Register
     - Loads, ANDed with the synchronizer output
   * - ``desc_ready``
     - ``u_desc/desc_ready``
     - room in the tile queue after this cycle, 1 in reset
   * - ``bar_phase[15:0]``
     - ``u_barriers/phase``
     - phase after this cycle's landing, 0 in reset
   * - ``fill_ready``
     - ``u_fill/fill_ready``
     - fewer than 6 fills in flight after this cycle, 1 in reset
   * - ``opa_valid``, ``opa_last``
     - ``u_port_a/out_valid``, ``u_port_a/out_last``
     - valid and last of P2, 0 in reset
   * - ``opa_ready``
     - ``u_port_a/out_ready``
     - 1
   * - ``opb_valid``, ``opb_last``, ``opb_ready``
     - the same in ``u_port_b``
     - as for A
   * - ``apb_ready``, ``apb_slverr``
     - ``u_apb/apb_ready``, ``u_apb/apb_slverr``
     - end of the access and its error, 0 in reset (``apb_sync_n``)
   * - ``apb_rdata[31:0]``
     - ``u_apb/apb_rdata``
     - read data, held between accesses (``apb_sync_n``)

``opa_data`` and ``opb_data`` leave the slices' output registers, and
``scan_out`` leaves the chain ends.

Every flop behind the registered resets uses a synchronous reset, because no
ASAP7 scan flop has an asynchronous one. The synchronizer flops are the only
flops with an asynchronous reset. They are not scan flops and stay out of the
chains. What each reset does at the ports, and the first cycle after it, is
specified in *Conversano-SMF interface*.

Floorplan
---------

The ASAP7 placement site is 0.054 um wide and a row is 0.27 um high. The
slices are placed on a grid of 0.432 um in x and 2.16 um in y, so that their
rows and their M4 and M5 tracks line up with the top's. Every outline below
is on these grids.

Slice outline
~~~~~~~~~~~~~

.. figure:: images/smf_slice.png
   :width: 240

   The routed slice (``make pictures``): banks along the north edge, staging
   along the south edge, transpose buffers and queues between them.

The slice outline is 203.04 um high, the height of the strip. Its core is
inset by 2.16 um on every side and holds 736 rows (198.72 um). The core width
follows from the specification's 46% utilization::

   core width = (SRAM area + cell area) / (0.46 x core height)

The core width is rounded up to a multiple of 0.432 um, and the outline adds
the two insets. The floorplan script derives the width this way from the
synthesized netlist, with every flop counted at the size of the scan flop
that replaces it after the floorplan.

.. list-table::
   :header-rows: 1

   * - Item
     - Estimate, 2 sets (um2)
     - Synthesized, 3 sets (um2)
   * - 4 banks, 16.72 x 84 um
     - 5,617.9
     - 5,617.9
   * - 4 staging macros, 8.36 x 33.6 um
     - 1,123.6
     - 1,123.6
   * - cells
     - 3,520 (22,000 cells)
     - 3,719.5 (14,066 cells)
   * - total
     - 10,261.5
     - 10,461.0
   * - core width
     - 112.32 um
     - 114.48 um
   * - outline
     - 116.64 x 203.04 um
     - 118.8 x 203.04 um

The cell area estimate counts about 5,900 flops per slice (4,096 in two
transpose sets, 840 in the fill queue, 336 in the step queues, 512 in the
read and output registers and about 100 in control) at the 0.36 um2 of a
scan flop, and about 16,100 other cells at 0.085 um2. With 3 sets the slice
synthesizes (``make slice-synth``) to 8,284 registers and 5,782 other cells.
The estimate gave a core width of 10,261.5 / (0.46 x 198.72) = 112.26 um,
rounded up to 112.32 um. The synthesized slice gives 10,461.0 / (0.46 x
198.72) = 114.44 um, rounded up to 114.48 um, and the floorplan reports
46.0%. Tap and end cells, hold buffers
and repair raise the utilization after the floorplan. The floorplan check
(``make slice-floorplan-check``) gives 47.2% at placement, within its two
points, and sign-off gives 50.7% on the routed slice in the release run.

.. list-table:: Width for each value of the sizing parameter (estimate)
   :header-rows: 1

   * - ``TRANSPOSE_SETS``
     - Cell area (um2)
     - Core width (um)
     - Outline width (um)
   * - 1
     - 2,640
     - 102.816
     - 107.136
   * - 2
     - 3,520
     - 112.32
     - 116.64
   * - 3
     - 4,400
     - 122.256
     - 126.576

Each step of the parameter adds or removes one set per operand, which is
2,048 scan flops with their column muxes, about 880 um2. The built slice with
3 sets is 7.8 um narrower than this table's estimate for 3 sets, because its
other cells came out below the estimate.

Inside the slice the macros sit in two bands. The four banks sit below the
north edge as two mirrored pairs, ``u_bank0`` (MY) facing ``u_bank1`` (R0)
and ``u_bank2`` (MY) facing ``u_bank3`` (R0), with a logic channel of 18.7
and 19.6 um between the two banks of each pair. The macros' pins are on M4 on
their west edge in R0, so only R0 and MY are used. The fill queue and the
bank input muxes sit in these two channels, and ``fill_data`` is split over
them, bits 0 to 63 above the west channel and 64 to 127 above the east one.
The staging macros line the south edge in two mirrored pairs, ``u_stage_a``
at the west end and ``u_stage_b`` at the east end, each with its operand's
output register in a channel of 18.69 um between its two macros and its 128
``opa_data`` or ``opb_data`` pins below that channel. The middle band, 74.4 um
high, holds the step queues, ``u_arbiter`` and ``u_address`` near the west
edge, the transpose sets in the middle and the read registers near the east
edge. Every macro keeps a 2 um halo.

.. list-table:: Slice macros in the final layout (commit ``9a9c4e2``)
   :header-rows: 1

   * - Macro
     - Orientation
     - x (um)
     - y (um)
   * - ``u_bank0``
     - MY
     - 6.912 to 23.632
     - 110.16 to 194.16
   * - ``u_bank1``
     - R0
     - 42.336 to 59.056
     - 110.16 to 194.16
   * - ``u_bank2``
     - MY
     - 59.184 to 75.904
     - 110.16 to 194.16
   * - ``u_bank3``
     - R0
     - 95.472 to 112.192
     - 110.16 to 194.16
   * - ``u_stage_a`` high, low
     - MY, R0
     - 7.344 to 15.704, 34.398 to 42.758
     - 2.16 to 35.76
   * - ``u_stage_b`` high, low
     - MY, R0
     - 76.896 to 85.256, 103.950 to 112.310
     - 2.16 to 35.76

The first plan put the banks flush with the core's north edge, the fill data
along the whole north edge and the operand pins along the whole south edge.
The slice's first run with three sets showed why this fails (run record
*Slice with three transpose sets*). Every bank takes the fill data, and with
the banks facing two channels the fill data crosses the two inner banks.
Pins over a macro can only be reached along the 2.16 um strip between the
macro and the die edge. Global route overflowed by 1,774 tracks there, and
setup missed by 65.5 ps on the bank write data. The slice as built differs
from the first plan in these points:

- The banks sit 6.72 um below the core's north edge (6.48 um asked, on the
  2.16 um macro grid), with rows above them that carry the fill data between
  the two channels.
- ``fill_data`` is split over the two bank channels, and each operand's pins
  sit below the channel of its staging pair, which is 18.69 um wide for its
  128 pins.
- Macros sit on a 0.432 um grid in x. The two inner banks keep two sites
  apart, because at 20 nm the router left an M4 spacing fault between their
  backs. The R0 staging macros sit five sites east of the grid, because the
  router left spacing faults and shorts at their pins where the pin edge fell
  on other offsets against the M5 pitch.
- No M5 supply stripe covers an end of a macro's M4 supply bars. Where one
  did, at both ends of ``u_bank0`` and the west ends of the MY staging
  macros, the grid's via arrays were cut short there and left M4 pads as
  tall as the bar, 96 nm by 216 or 256 nm. The top's DRC sees them alone,
  since the macros are empty cells in the slice's GDS, and they broke
  M4.W.3 and, beside ``u_bank0``'s pins, M4.S.2. Such a macro moves east by
  the fewest grid steps that clear both ends: ``u_bank0`` by 0.432 um, the
  MY staging macros by 0.864 um (run record *Slice DRC at the macros'
  supply bars*).
- The global-route adjustment of the slice's layers is 0.15 instead of the
  stock 0.25, which cleared the last overflowing gcells at the foot of the
  bank channels. Global route still ended with 3 tracks of overflow, and
  detailed routing, started with timing met, finished with no violation.

.. list-table:: Slice pins
   :header-rows: 1

   * - Edge
     - Pins
   * - north
     - ``fill_data``, above the two bank channels
   * - south
     - ``opa_data`` below the ``u_stage_a`` channel, ``opb_data`` below the
       ``u_stage_b`` channel
   * - west
     - ``clk``, ``rst_n``, ``slice_id``, test pins, ``fill_cmd_*``,
       ``step_a_*``, ``step_b_*``, ``pop_*``, ``xbar_a_data``, ``xbar_b_data``
   * - east
     - ``rd_a_*``, ``rd_b_*``, the five reports

East and west pins are on M4. Bit i of ``rd_a_data`` on the east edge and
bit i of ``xbar_a_data`` on the west edge sit at the same height, and so do
the B bits, as 256 pairs spread over the M4 tracks of the whole core height
with A and B alternating. The top's crossbar therefore runs straight along
the strip and uses the M6 tracks over the whole slice. The first top built
on pins confined to the middle band, 66 um of the edge, overflowed M6 there
at global route (run record "Top global route: M6 capacity and the edge
bands"). The banks and staging macros keep 4.32 um clear of the core's west
and east edges, and the pins beside them reach the middle band through that
column on M3 and M5. The other east and west pins stay in the middle band.
Every east and west pin keeps 0.5 um clear of the top's 20 drop straps,
which lie in five rows 40 um apart from 16.27 um above the slice's south
edge, four straps 3.5 um apart in each row.

Die outline
~~~~~~~~~~~

From west to east the die holds the control strip, the eight slices with a
channel between neighbouring slices, and a narrow east strip where the
read-data pins of ``u_slice7`` turn onto M6. Rows of standard cells run along
the north and south edges, next to the pins, and hold the port buffers in
their outer six rows. The slices sit between these edge rows, which run right
up to them, so all 12 rows of each edge stay available. The table gives the
outline as the floorplan script derives it from the 118.8 um slice.

.. list-table::
   :header-rows: 1

   * - Region
     - x or y (um)
     - Size (um)
   * - core inset, west and east
     -
     - 0.864
   * - control strip with ``u_tap0`` in its east 6.48 um
     - 0.864 to 21.168
     - 20.304
   * - ``u_slice<s>``
     - from 21.168 + 130.464 s
     - 118.8
   * - channel, 7 times
     -
     - 11.664
   * - east strip
     - 1,053.216 to 1,059.264
     - 6.048
   * - die width
     -
     - 1,060.128
   * - core inset, south and north
     -
     - 1.08
   * - south edge rows, 12 rows
     - 1.08 to 4.32
     - 3.24
   * - slices
     - 4.32 to 207.36
     - 203.04
   * - north edge rows, 12 rows
     - 207.36 to 210.6
     - 3.24
   * - die height
     -
     - 211.68

The slice pitch is the slice width plus the 12 um channel limit, rounded down
to 0.432 um, so the channels are 11.664 um. The die is 1,060.128 x 211.68 um,
0.2244 mm2, with an aspect of 5.0 to 1. Every slice is placed in orientation
R0.

The channel west of ``u_slice<s>`` holds ``u_tap<s>``, fenced into the 6.48 um
next to the slice, the reset register of that slice, the joins of its four
scan chains and the crossbar repeaters. The first plan estimated a tap at
about 240 um2 and the repeaters of one channel at about 270 um2, so that a
channel would be about a fifth full, and the control units at about 1,200 um2
in the control strip. The placed top holds far more repeaters than that (see
`Cell counts`_). The strip utilization check (``make strip-utilization``)
gives 90.7% at placement for the top's cells and the slices over the top's
core, against 90% within two points.

The step registers of the walker and the pop registers of the operand ports
drive all eight slices. They are fenced into a box 2.16 um wide and 30 um
tall in channel 3, beside the middle of the slice's west edge where the
command pins are, so that no slice is more than four hops from them. The
fill port has the same kind of box at the north end of channel 4, below its
pins. In the first placement these registers stayed in the control strip,
and the walker broadcast to ``u_slice7`` missed by 338 ps (run record *Top
placement without buffering in global placement*). The second pass's
fences are described under `Second layout pass`_.

The edge rows hold the buffer of every port except the two clocks, 3,289 in
all. Each ``fill_data`` and operand data buffer sits above or below its own
slice, within a few microns of its pin. Below one slice the south edge rows
have 385 um2, and its 256 operand buffers of about 0.1 um2 each take less than
a tenth of it.

M6 track budget
~~~~~~~~~~~~~~~

Over the slices the top can route east to west only on M6, because the slices
use M1 to M5 and M7 runs north to south. The technology LEF gives M6 a pitch
of 0.064 um, so the 203.04 um of a slice offer 3,172 tracks. The platform's
stock global-route adjustment of 0.25 leaves 2,379 of them.

The crossbar carries every source chunk in both directions. Source slice j
drives from its east edge, and ``u_tap<d>`` sits west of ``u_slice<d>``. A
cut through ``u_slice<k>`` is crossed westward by every source j of k or more,
which must reach ``u_tap0`` to ``u_tap<k>``, and eastward by every source j
below k, which must reach ``u_tap<k+1>`` to ``u_tap7``. Each source bit is one
net with repeaters, so it crosses a cut once. For cuts 0 to 6 that is all
eight sources, 8 x 2 x 128 = 2,048 data bits plus 8 x 2 x 4 = 64 mask and
valid bits. Over ``u_slice7`` only its own source crosses, westward. The
estimate below was made while every tap took its select from ``u_slice0``.
Since each tap takes it from its western neighbour, only the 8 select bits
of ``u_tap0`` cross a cut, over ``u_slice0``, and the other 56 bits of each
cut are freed.

The other nets run from the control strip to the slices' west pins, so they
cross the cuts of the slices west of their target.

.. list-table::
   :header-rows: 1

   * - Nets
     - Tracks
     - Crosses cuts
   * - ``step_a_*``, ``step_b_*``
     - 56
     - 0 to 6
   * - ``fill_cmd_valid``, ``fill_cmd_row``
     - 11
     - 0 to 6
   * - ``pop_*``
     - 16
     - 0 to 6
   * - ``scan_en``, ``test_mode``
     - 2
     - 0 to 6
   * - clock trunk (3), reset to the channels (1), top scan chain 8 (2)
     - 6
     - 0 to 6
   * - ``fill_cmd_write``, ``scan_in``, ``scan_out`` of ``u_slice<d>``
     - 3 per slice
     - 0 to d-1
   * - reports of ``u_slice0``
     - 5
     - 0

The plan brought the power down to the slices' M5 pins at eight fixed rows per
slice, one every 25.38 um. Each row held a VDD and a VSS stack, each landing
on an M6 pad 0.288 um high, which with its spacing blocks 6 tracks. Because
the stacks repeat along the whole row, the blocked tracks are lost over the
whole slice, 12 per drop row and 96 per cut.

.. list-table:: M6 demand per cut (estimate)
   :header-rows: 1

   * - Cut over
     - Crossbar
     - Other nets
     - Power
     - Total
     - Of 3,172
     - Signal over capacity at 0.25
     - Signal over capacity at 0.10
   * - ``u_slice0``
     - 2,112
     - 117
     - 96
     - 2,325
     - 73.3%
     - 96.6%
     - 80.5%
   * - ``u_slice1``
     - 2,112
     - 109
     - 96
     - 2,317
     - 73.0%
     - 96.3%
     - 80.2%
   * - ``u_slice2``
     - 2,112
     - 106
     - 96
     - 2,314
     - 73.0%
     - 96.1%
     - 80.1%
   * - ``u_slice3``
     - 2,112
     - 103
     - 96
     - 2,311
     - 72.9%
     - 96.0%
     - 80.0%
   * - ``u_slice4``
     - 2,112
     - 100
     - 96
     - 2,308
     - 72.8%
     - 95.9%
     - 79.9%
   * - ``u_slice5``
     - 2,112
     - 97
     - 96
     - 2,305
     - 72.7%
     - 95.8%
     - 79.8%
   * - ``u_slice6``
     - 2,112
     - 94
     - 96
     - 2,302
     - 72.6%
     - 95.6%
     - 79.7%
   * - ``u_slice7``
     - 264
     - 0
     - 96
     - 360
     - 11.3%
     - 11.4%
     - 9.5%

Capacity here is the 3,076 tracks left after the power drops, reduced by the
adjustment. At the stock 0.25 the global router would see cuts 0 to 6 nearly
full. The top therefore lowers the M6 adjustment to 0.10, which puts every
cut near 80%. That is below the 85% at which the slice would have to leave
M4 corridors in its abstract, so the slice leaves none.

The adjustment is set for the whole layer, not for the slices alone. The
global router counts whole tracks in gcells of 0.57 um, 8 of the 8.9 M6
tracks, and takes the adjustment off those, rounded down, so 0.25 leaves 6
tracks and 0.10 leaves all 8. A region adjustment takes its share off what
the layer adjustment left, so it can only cut further, and 0.10 of 6 tracks
rounds to nothing. The first global route was run that way and saw 6 tracks
a gcell over the slices, about 2,140 per cut, which is less than the
crossbar alone needs. M7 is lowered to 0.10 as well, because it carries the
crossbar's jogs out of the slices' pin band (run record *Top global route:
M6 capacity and the edge bands*).

The budget script (``make top-m6-budget``) counts the nets that cross each
cut in the placed top, and the drops that the grid as built puts on M6. The
grid drops into the slices only under its five M8 rows (see
`Power grid as built`_). Each drop stack lands an M6 pad 0.132 um tall,
which with its spacing blocks 3 or 4 tracks, so the 20 drop straps block 70
tracks per cut instead of 96, and 2,791 tracks are usable at 0.10. The
stacks in the channels land pads 0.522 um tall, within the 1 um band that
the slices keep free of pins at each drop strap, so they block no track on
which a bus bit crosses a channel. The flow assigns no tracks to the bus, but
each bus bit enters and leaves the slices at one height, and gets one
repeater in every channel that it crosses, at that height, placed on a free
site of the channel and locked there (``flow/top/crossbar_repeaters.tcl``).
The bus therefore runs straight along the strip on M6. The repeaters'
chains run east from the source slice's east edge and west across the
source slice, 16,384 ``BUFx12f`` cells in all, about 2,300 in each channel.
At 130 um of M6 a stage, each drives about 50 fF, so the crossbar from
``u_slice7`` to ``u_tap0`` takes eight stages of about 100 ps at SS, more than
the period allows (see Timing budgets).

.. list-table:: M6 per cut at placement, after timing repair
   :header-rows: 1

   * - Cut over
     - Nets crossing
     - Used of 2,791
     - Estimate at 0.10
   * - ``u_slice0``
     - 2,260
     - 81.0%
     - 80.5%
   * - ``u_slice1``
     - 2,227
     - 79.8%
     - 80.2%
   * - ``u_slice2``
     - 2,226
     - 79.8%
     - 80.1%
   * - ``u_slice3``
     - 2,164
     - 77.5%
     - 80.0%
   * - ``u_slice4``
     - 2,146
     - 76.9%
     - 79.9%
   * - ``u_slice5``
     - 2,145
     - 76.9%
     - 79.8%
   * - ``u_slice6``
     - 2,145
     - 76.9%
     - 79.7%
   * - ``u_slice7``
     - 264
     - 9.5%
     - 9.5%

The table is the placement of the release layout. The worst cut uses 81.0% of
its usable tracks, which passes the script's 85% bar. The first placement,
with slew repair alone, gave 78.0%. With buffering inside global placement
every crossbar bit grew into a tree of repeaters whose branches crossed the
same cut, and the worst cut reached 108.2%, so the flow keeps buffering out
of global placement (run record *Top placement without buffering in global
placement*).

The first global route of the top (``make top-grt``, on the placement of the
table) failed with congestion. It ended with 573,184 tracks of overflow, of
which 432,061 were on M6, with M6 at 81.6% of its resources over the whole
die. The router found the channel between ``u_slice2`` and ``u_slice3``
short, with 4,369 nets to cross it over 3,986 tracks. The per-cut
count at placement therefore does not show whether the top can be routed.
With M6 and M7 at 0.10 over the whole layer the global route ended with
159,907 tracks of overflow, 80,856 on M6, and still failed (run record *Top
global route: M6 capacity and the edge bands*). With the slices' crossbar
pins spread over the whole core height and one repeater per channel on
every bus bit, the route fits (run record *Top global route: spread
crossbar pins and repeaters in the channels*), and the top of release 1.0
routes with no violation.

Power
-----

.. list-table:: Power at the typical corner (estimate)
   :header-rows: 1

   * - Part
     - Basis
     - mW
   * - banks
     - 32 x 6 mW, the specification's figure
     - 192
   * - staging macros
     - 32 x 2 mW, the specification's figure
     - 64
   * - clock
     - about 50,600 flops (5,900 per slice, 3,400 at the top) at 1.8 uW each,
       tree included
     - 91
   * - crossbar wires
     - 2,112 nets of about 900 um at 0.176 fF/um plus 20 fF of pins, 0.7 V,
       1.06 GHz, activity 0.25
     - 49
   * - logic
     - 196,000 cells at 0.33 uW
     - 65
   * - total
     -
     - 461

That is 2.1 W/mm2 over the die. One slice takes about 50 mW (32 in its
macros, 10.6 in its clock, 7.3 in its logic) and the top's own cells about
62 mW, most of it in the crossbar wires. At 0.7 V a slice draws 71 mA and the
whole feeder about 660 mA.

The slice's power check in the release run takes its activity from the
bench's ``+test=workload`` run, in which the feeder delivers 2.00 operand rows
and 1.00 fill row per cycle, and computes the routed slice at TT.

.. list-table:: Slice power at TT (estimate, SRAM power as stated)
   :header-rows: 1

   * - Part
     - Estimate (mW)
     - Sign-off (mW)
   * - macros
     - 32
     - 67.6
   * - clock network
     - 10.6
     - 1.3
   * - flops and logic
     - 7.3
     - 6.4
   * - total
     - 50
     - 75.3

The check counts each macro twice over. It takes the power of the macros'
Liberty views on the workload's activity, 35.6 mW for the eight, and adds
the specification's 6 and 2 mW per macro, 32 mW, on top. With the
specification's figures alone a slice takes 39.6 mW. The cells take
7.6 mW, against 17.9 mW estimated, because the clock part came out at an
eighth of its estimate. The top's sign-off in the release run counts
679.1 mW, 602.3 mW in the eight slices at the 75.29 mW of the slice's own
run and 76.8 mW in the top's own cells.

Static IR drop
~~~~~~~~~~~~~~

The specification allows a 3% static drop per rail. The drops of the two
levels add, so the limit is split as 0.5% inside the slice and 2.5% at the
top, 3.5 mV and 17.5 mV at the 0.7 V at which sign-off solves the grid. The
slice's share runs from the points where the top's stacks land on its M5
supply pins to its cells and macro pins, and its own check is fed at exactly
those points. Everything above them is the top's share: the bumps, M9 and
M8, the stacks, and the grid of the channels, the control strip and the edge
rows.

.. list-table:: Power grid as planned
   :header-rows: 1

   * - Level
     - Layer
     - Shape
   * - slice
     - M1, M2
     - rails on every row
   * - slice
     - M5
     - VDD and VSS stripes 0.288 um wide at a 4.32 um pitch, running the full
       height, over the macros too, and brought out as the supply pins
   * - top
     - M5 to M8
     - stacks at 8 drop rows per slice, one every 25.38 um starting 12.69 um
       above the slice's south edge, on every slice stripe under the row,
       each with at least 16 cuts per via level
   * - top
     - M8
     - a VDD and a VSS strap 2.0 um wide at each drop row, and a pair 0.6 um
       wide in each band of edge rows
   * - top
     - M9
     - a VDD and a VSS strap 2.0 um wide every 20 um
   * - top
     - M1, M2, M5
     - rails and stripes in the channels, the control strip and the edge rows

The plan fed the top at one VDD and one VSS bump in every 40 x 40 um and
estimated the top's share at 10.6 mV. The first grid was built with half as
many bumps and a drop row every 40 um, and the first routed top's sign-off
(commit ``4406641``) read 3.26% on VDD (22.8 mV) and 3.34% on VSS (23.4 mV),
at a clock buffer in the channel west of ``u_slice2``. The grid below is
sized from the currents of that layout. The trials named here are the
sign-off's own solver script, run again on that routed layout with the grid
rebuilt and each slice at its 75.6 mW (run record *Top power grid: IR drop
and the stacks' DRC*).

Current
^^^^^^^

On the first routed top sign-off counts 678 mW, 969 mA per rail. Each slice
counts with the 75.6 mW of its own power check, 108 mA, which carries its
macros' power twice over (see `Power`_). The top's own cells draw 73.6 mW,
and of their 105 mA per rail each channel between two slices takes 9 to
16 mA. The most goes to the channel west of ``u_slice2``, which holds
``u_barriers`` beside its tap.

The solver hangs a macro's whole current on one node of each of its supply
pins, at the macro's centre height. For a slice that is 101.52 um above its
south edge, between the VSS and VDD straps of the middle drop row, so in this
reading the middle M8 row feeds nearly the whole feeder: 648 of the 969 mA
per rail pass through its stacks (trial T0). The slice itself spreads its
current over all five drop rows, which its own check covers. The top's grid
is sized for the sign-off's reading, which is the harder case for the middle
row and its stacks.

Where the drop builds
^^^^^^^^^^^^^^^^^^^^^

Each share below is the fall in the worst drop when the solver runs again
with that part's resistance set to nearly zero, so the shares add up only
roughly. The slice node is the point at which the solver reads a slice's
drop.

.. list-table:: Worst VDD drop by part, at 678 mW (mV)
   :header-rows: 1

   * - Part
     - First grid, channel west of ``u_slice2``
     - First grid, slice node
     - Grid as built, slice node
     - Grid as built, channel west of ``u_slice2``
   * - bumps, M9 and M8
     - 10.1
     - 13.4
     - 6.1
     - 3.5
   * - stacks from M8 to M5
     - 2.1
     - 3.8
     - 3.2
     - 0.8
   * - M5 and below
     - 10.6
     - 2.5
     - 3.1
     - 6.3
   * - worst drop
     - 22.8
     - 19.7
     - 12.4
     - 10.6

Two parts dominated: the channels' M5 stripes and the mesh under the middle
row.

Sizing
^^^^^^

*Channels.* A channel's cells take their current from its M5 stripes, five
per rail, which M8 feeds only at the drop straps, so a rail's stripes run
33 um between the straps of two neighbouring rows. With the current spread
evenly over the channel's height, the drop midway between two straps is
λ L\ :sup:`2` R' / 8, where λ is the current per um of height, L the distance
between straps and R' the resistance per um of one rail's stripes. For the
channel west of ``u_slice2`` (16.4 mA, λ = 0.081 mA/um) with L = 33 um and
R' = 0.463 / (5 w) ohm/um, that is 8.5 mV at the first grid's w = 0.12 um
and 3.3 mV at 0.312 um. No stack can be added between the drop rows, since
its M6 pad would block tracks of the crossbar where it crosses the channel,
so the stripes are widened instead. With the new bumps, stripes of 0.12,
0.216 and 0.312 um gave 17.9, 11.4 and 10.6 mV in that channel (trials T7,
T8 and T9). At 0.312 um every channel stays about 2 mV under the slice
nodes, and a pair of stripes with its spacing takes 0.84 um of every 2.16 um
of the channel's M5.

*Mesh.* M8 cannot be made stronger. 2 um is the widest M8 that the deck
allows (M8.W.5), and the straps can only lie where the slices keep their
pins clear, at the 20 drop straps, so each rail has two 2 um straps a row,
0.1 ohm per um. Along the middle row the slices draw λ = 0.68 mA per um
(648 mA over their 950 um), and a row fed at points L apart drops
λ R L\ :sup:`2` / 8 between them. In the first grid the middle row had its
own VDD bumps every 80 um and M9 straps from the bumps of the rows above and
below midway between them. That is L = 40 um and 13.6 mV, against the
13.4 mV measured. A bump column every 20 um halves L and gives 3.4 mV. The
measured share fell to 6.1 mV, since half of the feed points still reach the
row over 40 um of M9. M9 pairs every 10 um instead of 20 um took only
1.9 mV off (trial T2), because M9 carries the current along the columns and
not along the row.

*Bumps.* The bumps keep the checkerboard and its 40 um rows, which lie on
the drop rows, and take a 12 um pad, which leaves 8 um between pads at the
20 um pitch. Sign-off feeds each bump at three points of its M9 strap, at
the pad's centre and a third of the pad to either side. Pads of 16, 12 and
10 um gave 12.3, 12.4 and 14.2 mV (trials T3, T4 and T5), because the outer
points of a 10 um pad fall between the M8 straps.

*Stacks.* The drops into the slices keep two rows of five cuts per via
level, 2.8 ohm a stack with 11.8 ohm a V5 cut and 8.2 ohm a V6 or V7 cut.
They take 3.2 mV at the slice node, where the straps beside the node carry
most of a slice's current. Four rows of cuts would take 1.5 mV off (trial
T6) and block about 50 more M6 tracks per cut over the slices, which the
margin does not need. The stacks in the channels, the control strip and the
edge rows have at most seven rows of cuts, four columns on a 0.312 um
stripe, 1.0 ohm, and carry at most 0.7 mA.

With these sizes the top's sign-off in the release run gives 1.76% on VDD
(12.3 mV at ``u_slice6``) and 1.74% on VSS (12.2 mV at ``u_slice5``) against
its 2.5%. The slice's own check at the same drop points gives 0.393% on VSS
(2.75 mV) and 0.388% on VDD, so the worst drops of the two levels add to
2.16% against 3%.

Power grid as built
~~~~~~~~~~~~~~~~~~~

The slice's M5 stripes differ from the plan. Each net has a stripe
0.408 um wide every 2.208 um, the other net halfway between, because the
top feeds them only at its drop straps. The slice's IR sign-off therefore
places its sources where the top's stacks land, at 1,030 points where the
20 drop straps cross the stripes. ``scripts/slice_ir_sources.py`` writes
them from the drop straps in the slice's ``config.mk`` and, given the top's
``geometry.tcl``, stops if the top's M8 straps are not those straps. With
the planned pitch of 4.32 um (at 0.312 um, the legal M5 width nearest the
planned 0.288 um) the drop was 0.75%, with the worst points at the staging
macros, which draw about 11 mA each between two straps. With the stripes as
built it is 0.393% (2.75 mV) against the slice's 0.5%.

.. list-table:: Top power grid as built
   :header-rows: 1

   * - Layer
     - Shape
   * - bumps
     - a checkerboard of VDD and VSS, 53 columns 20 um apart from
       x = 10.064 um and 5 rows 40 um apart from y = 25.84 um, VDD at the
       lower-left bump, 133 VDD and 132 VSS bumps with 12 um pads, each
       feeding its M9 strap at three points
   * - M9
     - a VDD and a VSS strap 2.0 um wide, 3 um apart, centred under each
       bump column
   * - M8
     - under each bump row, two pairs of straps 2.0 um wide at 1.5 um
       spacing, which are the drop straps, and a pair 0.6 um wide in each
       band of edge rows
   * - M5 to M8 into the slices
     - stacks where a drop strap crosses a slice stripe, two rows of five
       cuts per via level, with an M6 pad 0.132 um tall
   * - M5 to M8 elsewhere
     - stacks where an M8 strap crosses a stripe of the channels, the
       control strip or the edge rows, at most seven rows of cuts, with an
       M6 pad 0.522 um tall
   * - M2 to M5
     - stacks at every rail of the stripe's net, at most two cut columns
   * - M1, M2, M5
     - rails, and M5 stripes 0.312 um wide with a VDD and VSS pair every
       2.16 um, in the channels, the control strip and the edge rows

The first grid's stacks from the channels' 0.12 um stripes to the 2 um
straps had 25 rows of V5 and V6 cuts and 26 of V7 cuts. Their M6 pads stood
1.926 um tall, against the 0.64 um that M6 allows across its direction
(M6.W.2), and the last V7 cuts of each stack lay beyond the M7 of the V6
array (V7.M7.EN.1). With seven rows in every array the M6 pad is 0.522 um
tall and the V6 and V7 arrays are the same length. The 0.312 um stripes
would take up to eight V2 cuts per rail crossing, so the M2-to-M5 stacks are
held to two columns. pdngen names a via by its cut array, and the GDS merge
joins cells of one name, so with three columns the top's rail vias took the
name of the slice's M4-to-M5 vias, and each took the other's shapes.

.. list-table:: Top grid, first routed top and as built
   :header-rows: 1

   * - Figure
     - First grid (``4406641``)
     - Grid as built
   * - static drop, VDD
     - 3.26% (22.8 mV, channel west of ``u_slice2``)
     - 1.76% (12.3 mV, ``u_slice6``)
   * - static drop, VSS
     - 3.34% (23.4 mV, channel west of ``u_slice2``)
     - 1.74% (12.2 mV, ``u_slice5``)
   * - slice's drop at the top's drop points
     - 0.393%
     - 0.393%
   * - bumps
     - 135
     - 265
   * - M6 tracks blocked per cut over a slice
     - 70
     - 70
   * - M6.W.2 and V7.M7.EN.1 markers in a DRC draw of 471 windows
     - 711 and 142
     - none in two draws (default and seed 2), 251 windows over the stacks
       of the channels, the control strip and the edge rows

Timing budgets
--------------

A register-to-register path has 943 - 28 = 915 ps. The delays below are
estimates at SS with maximum RC. Gate delays come from the kit's SS tables,
and wire delays use the platform's RC for M6 (11.9 ohm and 0.176 fF per um)
with coupling left out. A large repeater every second channel (about 250 um)
gives about 90 ps per segment, or about 400 ps for 1 mm. The SRAMs' 218 ps
clock to output and 50 ps setup carry a 10% derate (240 ps and 55 ps). The
5% derate is applied to the cell and wire part of each path.

Ports of the top
~~~~~~~~~~~~~~~~

The external delay counts from the mean clock arrival at the port registers.
What is left for the block is 943 - 28 ps less the external delay. The last
column estimates what the path inside the block needs.

.. list-table::
   :header-rows: 1

   * - Interface
     - External (ps)
     - Left (ps)
     - Path in the block
     - Need (ps)
   * - ``fill_data`` in
     - 380
     - 535
     - edge-row buffer, slice input register
     - 110
   * - fill handshake in, ``fill_ready`` out
     - 380
     - 535
     - edge-row buffer, ``u_fill`` register
     - 110
   * - ``opa_data``, ``opb_data`` out
     - 425
     - 490
     - slice output register, edge-row buffer
     - 150
   * - operand valid, last out, credit in
     - 425
     - 490
     - ``u_port_a``/``u_port_b`` register, edge-row buffer
     - 110
   * - descriptor in and ``desc_ready`` out
     - 500
     - 415
     - ``u_desc`` register, buffer
     - 100
   * - ``bar_phase`` out
     - 470
     - 445
     - ``u_barriers`` register, buffer
     - 110
   * - APB, on the 10 ns clock
     - 4,000
     - 5,972
     - ``u_apb``
     - 200

Every port is registered inside the block, so no path runs from an input
port to an output port. ``desc_ready`` and ``fill_ready`` must be registered
because 500 + 500 + 28 ps and 380 + 380 + 28 ps leave no time for a
combinational answer. The minimum external delay is 0, so the input paths
need hold buffers at the fast corner, which the flow adds.

Ports of the slice
~~~~~~~~~~~~~~~~~~

The slice is closed alone with these budgets, counted from its own mean clock
arrival. Each is at least the estimate of what the top's path around it
takes, and where the estimate leaves room the budget keeps it as margin. The
minimum external delay is 0 on every pin. The slice's constraints and its
sign-off configuration apply the table as it stands. ``slice_id``, which the
table leaves out, gets 100 ps, because it is tied to a constant at the top
through a tie cell and a buffer.

.. list-table::
   :header-rows: 1

   * - Pins
     - Budget (ps)
     - Estimate (ps)
     - Path outside the slice
   * - ``step_*``, ``fill_cmd_*``, ``pop_*`` in
     - 550
     - 483
     - register and driver 90, 915 um to ``u_slice7`` 370, with 5%
   * - ``xbar_*_data``, ``rst_n`` in
     - 300
     - 120
     - register in the adjacent channel
   * - ``fill_data`` in
     - 420
     - 420
     - 380 outside the block, edge-row buffer and wire 40
   * - ``rd_*`` out
     - 640
     - 272
     - two hops 200 (``u_slice7`` to its source register in channel 6),
       setup 25, with 5%, skew 10, clock derate 25.5
   * - reports out
     - 600
     - 300
     - 133 um to the control strip, counter and ready logic in
       ``u_walker``, ``u_fill`` and the ports
   * - ``opa_data``, ``opb_data`` out
     - 465
     - 460
     - 425 outside the block, edge-row buffer and wire 35

The ``xbar_*_data`` inputs reach the staging macros with little delay, and
those macros need 55 ps of hold. The slice's flow must add hold buffers there
for the fast corner. The crossbar spans both levels, so it is also timed
flat, from the read register in the slice to the destination register in the
channel. Flat timing of the routed top passes in the release run, with
+5.2 ps of setup at SS and +3.4 ps of hold at FF (*Conversano-SMF project
checks*, section "Results on the current build").

The slice's whole sign-off in the release run, on the routed slice with
extracted parasitics, in both modes at SS, TT and FF, gives these worst
slacks against the budgets:

.. list-table:: Slice slacks (estimate, SRAM timing typical-only)
   :header-rows: 1

   * - Check
     - Slack (ps)
     - Path
   * - setup, SS
     - +40.5
     - ``pop_a_valid`` to the read enable of a ``u_stage_a`` macro
   * - output setup, SS
     - +88.0
     - read register to ``rd_b_data``
   * - hold, SS
     - +15.1
     - scan link between two fill queue registers
   * - hold, FF
     - +3.4
     - scan link between two transpose rows

The hold margins are held by about 6,700 hold buffers, most of them on the
``xbar_*_data`` inputs, which have a minimum input delay of 0 and feed 24
gated transpose rows each, and on scan links between gated and free clock
branches.

Internal paths
~~~~~~~~~~~~~~

.. list-table:: Crossbar, ``u_slice7`` to ``u_tap0`` (estimate)
   :header-rows: 1

   * - Step
     - ps
   * - read register clock to output, route to the east pin
     - 90
   * - 1,020 um of M6 with repeaters
     - 410
   * - select s XOR m, fanout to 128 mux bits
     - 60
   * - 8:1 mux
     - 70
   * - setup of the destination register
     - 25
   * - sum with 5% derate
     - 688
   * - skew between the slice's and the channel's registers
     - 40
   * - total against 915
     - 728, slack 187

.. list-table:: Walker broadcast, ``u_walker`` to the step queues of ``u_slice7`` (estimate)
   :header-rows: 1

   * - Step
     - ps
   * - issue register clock to output and driver
     - 90
   * - 915 um of M6 with repeaters
     - 370
   * - slice input to step-queue write enable
     - 105
   * - setup
     - 25
   * - sum with 5% derate, plus 40 skew
     - 660, slack 255

The barrier update shares one subtractor, since at most one fill lands per
cycle. The estimate takes the three steps in series.

.. list-table:: Barrier update in ``u_barriers`` (estimate)
   :header-rows: 1

   * - Step
     - ps
   * - landing register clock to output
     - 60
   * - barrier select, 16:1 of 20 bits
     - 80
   * - 20-bit subtract with borrow
     - 125
   * - zero detect and over-landing
     - 60
   * - ARM acceptance on the result, write-back decode
     - 30
   * - setup
     - 25
   * - sum with 5% derate, plus 20 skew
     - 419, slack 496

.. list-table:: SRAM paths (estimate)
   :header-rows: 1

   * - Cycle
     - Path
     - ps
     - Slack
   * - C2
     - step-queue head, bank compare, grant, address, bank input mux, wire,
       setup 55
     - 333
     - 582
   * - C3
     - clock to output 240, bank select, wire, read register setup
     - 350
     - 565
   * - C6
     - ``xbar_*_data`` at 120, transpose bypass, wire, staging setup 55
     - 244
     - 671
   * - P2
     - staging clock to output 240, output register setup
     - 287
     - 628

ECO 1 adds about 40 ps to the grant in C2 and leaves that path with over
500 ps of slack. On these estimates the barrier update and the crossbar, the
two timing risks of the design, both fit in one cycle.

Measured paths
~~~~~~~~~~~~~~

The first top was placed (``make top-report``) and taken through its clock
tree (``make top-cts``). Both stages time on estimated wires and on the
slice's views, so their slacks are estimates. At placement the clocks are
ideal, with the latency described under clocks, and after the tree they are
propagated.

.. list-table:: Top paths at the slow corner
   :header-rows: 1

   * - Path
     - Estimate (ps)
     - Placement (ps)
     - Clock tree (ps)
   * - crossbar, ``u_slice7`` to ``u_tap0``
     - +187
     - -5.4
     - -12.4
   * - walker broadcast to ``u_slice7``
     - +255
     - +60.4
     - -4.8
   * - fill command to ``u_slice7``
     -
     - +36.5
     - +2.1
   * - pop commands to ``u_slice7``
     -
     - +203.3
     - +139.1
   * - barrier update
     - +496
     - +46.2
     - +115.9
   * - worst setup, whole top
     -
     - -19.9 (total -148.6)
     - -21.9 (total -1,342.9)
   * - worst hold, fast corner
     -
     - not repaired before the tree
     - +6.4

The crossbar estimate missed by about 190 ps. In the placement report the
data leaves the slice pin 115 ps after the clock edge and takes 650 ps of
repeated wire to ``u_tap0``, where 90 and 410 ps were estimated. The first
placement, with slew repair alone, missed the crossbar by 503 ps and the
walker broadcast by 338 ps (run record *Top placement without buffering in
global placement*). Timing repair with large buffers and the fenced command
registers brought both back (run record *Top placement timing*).

The first routed top (commit ``4406641``, sign-off's extraction) missed setup
by 353.5 ps at SS. The worst paths were the fill port's inputs to its
registers beside the slices (``fill_mask`` to ``u_fill/mirror``), the
crossbar, up to 198 ps on 397 tap endpoints, and the ports driven from the
top's reset register, up to 243 ps. Eight repeater stages of about 100 ps
carried the crossbar from ``u_slice7`` to ``u_tap0``, after the slice's 470 ps
from its clock pin to ``rd_b_data``, where 90 ps per 250 um were estimated:
at 130 um of densely packed M6 a stage drives about 50 fF, twice the wire's
own capacitance to ground. The run record *Top global route: spread crossbar
pins and repeaters in the channels* has the sequence of layouts. The passes
below remove these misses, and the top of release 1.0 meets setup by +5.6 ps
at SS and hold by +3.0 ps at FF.

Second layout pass
~~~~~~~~~~~~~~~~~~

The first routed top missed setup at five places, each with its own cause.
This section derives the change for each. In it, channel k is the channel
west of ``u_slice<k>``, and channel 0 is the east part of the control strip.
A slice's read pins face channel k+1, and ``u_tap<k>`` sits in channel k. One
hop is one slice width plus a channel, 130.5 um.

The figures come from the routed top at ``4406641`` with sign-off's
extraction at SS: 215 ps from a slice's read register clock to its read pin
(470 ps from the slice clock pin, less the slice's mean insertion of 255 ps),
about 100 ps a hop on the crossbar's repeated M6, and about 100 ps for the
tap's select, 8:1 mux and setup. They are estimates for a new layout. Each
budget below adds the 5% derate to the data path, 28 ps of uncertainty and
10 ps of skew between two registers on the designed clock taps. The tables
leave out the 5% derate on the clock paths that two registers do not
share: at least 255 ps on each side between a slice and a channel or
between two channels, 25.5 ps, which the text below subtracts.

Crossbar source registers
^^^^^^^^^^^^^^^^^^^^^^^^^

Without a second register the farthest path, ``u_slice7`` to ``u_tap0``,
takes 215 + 8 x 100 + 100 = 1,115 ps, or 1,199 ps with derate and
uncertainty. Against 943 ps and the 67 ps by which the taps' clock followed
the slices' registers, that is -189 ps, close to the measured -198 ps. The
spare seventh cycle gives a second register. These places were considered:

.. list-table:: Second crossbar register, farthest path of each segment
   :header-rows: 1

   * - Place
     - Raw segment (ps)
     - Registered segment (ps)
     - Extra tracks over a slice
     - Flops
   * - in the middle channel (4), every bus
     - +233 (``u_slice7``, 4 hops)
     - +322 (4 hops)
     - up to 1,056 over ``u_slice3``, since buses from the west half
       cross it twice
     - 2,112
   * - beside the read pins, channel k+1 (``u_slice7`` in channel 7)
     - +548 (``u_slice7``, 1 hop)
     - +7 (channel 7 to ``u_tap0``, 7 hops)
     - none
     - 2,112
   * - beside the read pins, ``u_slice6`` and ``u_slice7`` in channel 6,
       with a copy of both in channel 7 for ``u_tap7``
     - +443 (``u_slice7``, 2 hops)
     - +112 (6 hops)
     - none
     - 2,640

The middle channel fails the M6 track budget (`M6 track budget`_), since
its worst crossing adds 1,056 tracks over ``u_slice4``. Beside the pins
alone leaves 7 ps at the far tap, and less than nothing with the clock
derate. The third place is taken, with +112 ps, or about +86 ps with the
clock derate: each bus is registered once
on its way west, the two eastmost sources one channel further west, and
``u_tap7``, which those two buses reach before their register, takes them
from copies of the register in its own channel. No bus crosses a slice
twice, so the track budget is unchanged.

Each source register holds 128 data bits, the 3-bit mask and the valid of
each operand, 264 flops, and is clock-gated by its valid as the taps are.
With the two copies that is 2,640 flops and a cycle of latency for every
tap, near ones included. Every tap takes its mask and valid from the
nearest source register (``u_tap0`` from channel 1), which the lockstep
slices make equal to every other. Hold is the concern for ``u_tap<k>`` fed from the register beside it
(no hop): clock to output and the mux give about 90 ps at FF against 8 ps
of uncertainty and the taps' skew.

The crossbar's repeaters keep one stage a hop and must be sizable by the
routed repair, so they are placed but no longer fixed in size. At 100 ps a
hop the registered segment needs at most 6 hops and the tap, 735 ps with
derate, of the 847 ps left after the register's clock to output and the
uncertainty.

Broadcast repeater chains
^^^^^^^^^^^^^^^^^^^^^^^^^^

The step, pop and fill commands leave registers in the middle channels
and drive the west pins of all eight slices, at most four hops away: the
step and pop registers sit in channel 3, one hop nearer the walker and the
operand ports, and the fill command register in channel 4 below its pins. With the repair's own buffering they missed by 191 ps
(broadcast) and 215 ps (pops) into ``u_slice0``, and 44 pins broke the slew
limit. Each of these bits now gets a designed chain: one repeater in each
channel that the bit crosses, placed at the bit's height beside the slice
pin that it feeds, which drives that pin and the next hop. Both ends are
within one hop of each other. ``flow/top/channel_chains.tcl`` builds these
chains, and the same for every other net that crosses two slices or more:
the walker's next step into the step registers, the landing record to the
mirror and the reset copies. The farthest slice then sees 55 ps from the
register, 4 x 100 ps of hops and 20 ps to the pin, about 510 ps with
derate and skew, or 535 ps with the clock derate, against the slice pins'
550 ps budget (`Ports of the slice`_). The slice's first stage behind these
pins is a write into a step or fill queue entry (an enable decode and a
flop), so if the layout leaves less than these 15 ps, the budget can move
to 600 ps, leaving the slice 315 ps for that write.

Fill port at mid-strip
^^^^^^^^^^^^^^^^^^^^^^

The fill handshake pins were at the north-west end, 400 um from the fill
command register, and ``fill_mask`` missed its 380 ps budget by 354 ps. The
pins are now on the north edge over channel 4, and the fill port's input
register, credit count and command register sit in the north third of
channel 4 below them. The path from a pin is then the edge-row buffer,
about 15 um of wire, the chunk count and a register, about 150 ps of the
535 ps left.

The landing mirror and the barriers stay in the control strip. The
mid-strip register passes each accepted fill's barrier and chunk count on,
and a register in the control strip writes the mirror one cycle later. A
fill accepted in cycle n is written into the mirror at the end of cycle
n+1, and ``u_slice0`` reports its landing in n+3 at the earliest, so the
mirror holds it in time. The
fill port counts fills in flight from ``u_slice3``'s fill pops, whose pins
face channel 4, and the mirror pops on ``u_slice0``'s, as the walker and
the operand ports do. The slices run in lockstep, so both reports are the
same. Nothing that the ports show changes.

Output registers
^^^^^^^^^^^^^^^^

The top's registered reset drove the whole design and gated ``opa_valid``,
``desc_ready`` and 14 other outputs through logic, 243 ps late. Each output
of the top now leaves a register of its own placed beside its pin, with no
gate after it. The register loads the next state of the logic that it
mirrors, that logic's own reset included, ANDed with the core
synchronizer's output. It therefore falls at the first edge after
``core_rst_n`` is asserted, as the registered reset does, and shows the
logic's state in R0. A register loaded from a copy of the registered reset
would be one cycle late at both ends, high in the cycle in which the logic
behind it clears and low in R0. The logic behind the ports is reset, as
before, by copies of the registered reset stage, each a flop loaded from
the synchronizer's output and placed beside the logic that it resets, so
that no reset net spans the strip. ``opa_ready`` and ``opb_ready`` now fall
at the first ``core_clk`` edge after ``core_rst_n`` falls, not at once. The
engine's port is reset by the same ``core_rst_n`` and returns no credit
before its reset ends, so none is lost.

Top clock distribution
^^^^^^^^^^^^^^^^^^^^^^

The stock tree builder gave 351 buffers in 29 levels and put the slice
clock pins at 466 to 494 ps. The crossbar, the broadcast and the fill port
time between registers in different channels and the slices, so the top
needs the same arrival in every channel and inside every slice.

Buffers of the top can only stand in the channels, so the trunk's nodes
are channels too. It runs from the west pin to channel 4, four hops, and
from there in equal steps to one tap buffer in every channel: two hops to
channels 2 and 6, one hop to channels 1, 3, 5 and 7, and one more to
channels 0, 2, 4 and 6. The tap in a pair's own channel gets a buffer in
place of that last hop. Every tap is eight stages from the root, and the
taps' arrivals differ only by their wires (within 10 ps on estimated
wires, 40 ps on global routes). ``flow/top/clock_trunk.tcl`` finds the
pins and channels by query and builds it before the tree builder runs.

A tap drives its slice's clock pin and two leaf buffers, one for the
channel's free registers and one for its clock gates. The tree builder
builds only those leaf nets and the gated nets below the gates, the gated
nets first. Its leaf trees differ by channel, and a gate's branch comes
about 150 ps after a free register, so ``flow/top/clock_balance.tcl``
then measures the mean arrival of every group of registers at SS: each
channel's free registers, the registers behind each clock gate, and each
slice's registers, which see its clock pin plus its mean insertion of
255 ps. It puts delay buffers ahead of each group's leaf buffer, gate or
slice pin until all groups lie within half a buffer (about 10 ps) of the
latest. The groups are measured on global routes, which the tree's stage
makes for this and takes again after each set of buffers: balanced on
placement's estimated wires, the routed groups spread from -41 to +55 ps
about the mean, and the port-path registers broke the skew bar across the
levels. The run records give the arrivals that result.

The price is latency. At SS the registers see the clock 791 to 863 ps after
the pin, about 820 ps on average, in the clock skew check of the release run
(*Conversano-SMF project checks*), and the 5% derate on the clock paths
that two registers do not share grows with it (see DR-26).

The control units (APB block, register block, descriptor port, barriers,
walker, operand ports, landing mirror and reset synchronizers) are fenced
into the control strip west of ``u_tap0``. Left free, the placer drew them
400 um east towards the command registers, where the register crossing
missed its maximum delay by 200 ps and the barrier update its cycle by
237 ps.

Third layout pass
~~~~~~~~~~~~~~~~~

The second routed top missed setup by 167 ps on the crossbar and hold by
36 ps on the read data into the source registers, and 184 pins broke the
slew limit. Read from its paths, these had three causes, none of them a
budget of the previous sections.

Tap bits
^^^^^^^^

Each bit of a tap selects one of eight chains, all of which arrive at the
height of the bit's read pins, and its register drives the slice pin at
about the same height. Global placement runs before the source registers
are moved to their read pins and before the chains exist, so it left each
bit's multiplexer where the unplaced sources had pulled it, on average
29 um and up to 80 um from its register. On the worst path the chain's
last repeater drove 75 um down to the multiplexer (175 ps), and the
multiplexer's OR3 drove 22 fF back up to the register (134 ps, a slew of
284 ps and a setup time of 52 ps), about 200 ps more than the 100 ps that
`Crossbar source registers`_ allows for the tap. The slew misses were the
same wires. ``flow/top/tap_bits.tcl`` now moves the cells that serve one bit
alone (the register's fan-in within the tap through nets of one load) onto
the register before the legalizer. The select decode, which every bit
shares, is buffered by repair as before.

Hold into the source registers
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

A slice's read data reaches the source register beside its pins with no
repeater, in 188 ps from the slice's clock pin at FF, while the source
register's clock comes 213 ps after that pin. Hold repair would pad such a
net with a buffer, but the chain script had marked every net that it
looked at dont_touch, those it gave no repeater included. Only nets with a
repeater are now held. The last wire of a plain long net, which may run
from the chain's height to a gate across the channel (one such wire broke
the slew limit by 87 ps), is left free for repair too.

Extraction and the end taps
^^^^^^^^^^^^^^^^^^^^^^^^^^^

The technology LEF gives the cut layers no resistance, so the flow's
extraction counted none for the vias, while sign-off does. Every hop of a
chain climbs from M1 to M6 and M7 and back, and the flow read the crossbar
about 50 ps faster than sign-off, which it then left unrepaired. The
flow's extraction (routed repair, reports and the hand-off views of both
levels) now takes the platform's via resistance.

``u_tap0`` and ``u_tap7`` are the only taps whose farthest sources are six
hops away, and they missed by up to 51 ps with the tap bits in place. Their
registers drive ``u_slice0`` and ``u_slice7`` with 275 and 318 ps to spare
at SS, ``u_tap0`` has no source in its own channel (its nearest input holds
60 ps at FF), and ``u_tap7``'s inputs from its own channel come from the two
copy registers, whose nets are free for hold repair. Both therefore get
their clock 60 ps later than the common arrival (``END_TAP_CLOCK_DELAY``),
three delay buffers. At FF that takes about 40 ps of the 60 ps of hold that
``u_tap0``'s nearest input had and of the 131 ps of its enables; the near
inputs of ``u_tap7`` are padded by hold repair (see below). The top's
sign-off at ``b2e71f8`` holds at every corner.

Repair on sign-off's parasitics
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

With the vias counted, the router's own extraction still read the long
chains faster than sign-off: both put the same resistance and capacitance
on a net (58.2 and 58.3 fF, 3.90 and 3.94 kohm on one crossbar hop), but
spread differently, so that each hop read up to 23 ps faster and the clock
trunk up to 80 ps faster. The routed repair therefore stopped at +43 ps
where sign-off read -38 ps. After it, the flow writes the routed top as
DEF, has OpenROAD extract it as sign-off does, and repairs setup and hold
on those parasitics with every other cell locked, three rounds, each routed
again before the next extraction. Each round first takes one hold buffer
off each path below its setup margin, while the hold slack through the
buffer stays above the hold margin by the buffer's own fast delay and 5 ps:
hold buffers that an earlier round put on a path stay when a later clock
gives the path hold slack, and setup repair takes none out. Paths from
input ports are held to the setup margin plus the offset of flat timing's
port reference (the mean arrival over all registers, the slices' included,
which lies about 10 ps after the top's own registers' mean at SS), so that
the ports' budgets hold for the block as a whole. A fourth round repairs only slew and load
on the nets that the rounds routed again. The margins are 25 ps for setup
and 3 ps for hold, since the parasitics are sign-off's own: a hold margin of
10 ps added 9,500 buffers and left the route with 227 markers.

A net that a round routes again goes into the M6 that the crossbar has
nearly filled, and a 127 um hop over a slice came back at up to 302 um,
three pins over the slew limit, which the fourth round's buffers at the
load's end could not mend. A fifth round reads the extraction of the
fourth's layout and routes again, alone, each net with a pin over the slew
limit whose wire is more than a third longer than its pins' half perimeter;
the three came back at 131 to 156 um. Routing all 80 long detoured nets
again in one go is no cure: the detours are where the router fitted the
crossbar, and the route ended with 198 markers.

The descriptor port's decode registers take wide ORs and ANDs of
``desc_data`` and ``desc_valid``, whose gates have one slow and one fast
edge. The clock derates cost each input path about 90 ps of its setup
budget at SS and as much of its hold at FF, which leaves these paths a
window of a few picoseconds, and hold repair pads them with buffers, which
delay both edges alike. The rounds can then end with a decode register missing
setup by 14 ps while its hold is met by 1 ps, and setup repair finds no
move that keeps hold. A last stage therefore runs on the routed and filled
layout, on parasitics that OpenROAD extracts from it. On each path that
misses setup it puts tied-input AND4 or OR4 gates in place of a run of hold
buffers that does not start at a port. An AND4 rises slowly and falls
quickly, an OR4 the other way round, so the run keeps its delay on the edge
that hold needs and loses it on the edge that setup needs. A run takes the
gates only where its register's setup slack gains and its hold slack stays
positive, and the register gets the scan flop with the least hold time
where that is needed. The stage then takes one or two hold buffers off each
path that still misses, while the hold slack through the buffer stays 3 ps
above the buffer's delay at FF, and routes the changed nets again.

Two kinds of net are treated apart in these repairs. The taps' D nets
carry the select of eight sources, and a hold buffer there for a near
source delayed the far ones by up to 240 ps, so hold repair is kept off them
at every stage and pads the near source's own branch. A scan link that the
stitch hung on a chained net is let through to hold repair, which buffers
that load alone.

In the functional mode ``scan_in`` only reaches the scan input of each
chain's first flop, which ``scan_en`` at 0 deselects. Like ``scan_out``, it
is now timed in the shift mode alone (chains 6 and 7 enter their slices
800 um from their pins). The equivalence proofs of both levels, with
``scan_en`` held at 0, find no register that depends on it.

Scan
----

.. list-table::
   :header-rows: 1

   * - Chain
     - Content
     - Flops (estimate)
     - Flops (built)
   * - 0 to 7
     - ``u_slice<s>`` chains 0 to 3 in series
     - about 5,900
     - 8,284 (four slice chains of 2,071)
   * - 8
     - the top's ``core_clk`` flops
     - about 3,400
     - 5,677
   * - 9
     - the top's ``apb_clk`` flops
     - about 100
     - 54

The chains are those of the routed netlists. In the release run the scan
shift check (``make scan-shift``) passes on both levels with the traced
lengths and polarities, and each of the top's chains 0 to 7 passes the four
chains of its slice. In the ECO revision chain 3 of the slice has 2,074
flops, so chains 0 to 7 of the top have 8,287, and chains 8 and 9 have 5,678
and 55.

All four scan pins of a slice are on its west edge. The top joins ``scan_out``
of one slice chain to ``scan_in`` of the next in the channel west of the slice.
Both ends of such a join are flops of one slice on one clock tree, so no
lockup latch is needed. Chains never mix ``core_clk`` and
``apb_clk`` flops. The SRAMs and the reset synchronizer flops are not on a
chain.

Shift runs at 100 MHz on both clocks. The longest chain takes 8,284 cycles
(8,287 in the ECO revision), 83 us per load. ``test_mode`` holds every
``smf_clock_gate`` open, and because the resets are synchronous, the scan
multiplexer ignores them while ``scan_en`` is high.

Cell counts
-----------

The synthesized count is compared with the estimate, and the run table keeps
both the synthesized and the placed count of each level. Tap and filler cells
are not counted.

.. list-table:: Cell counts
   :header-rows: 1

   * - Level
     - Synthesized, estimate
     - Synthesized
     - Placed, estimate
     - Placed or routed
   * - ``smf_slice``
     - 22,000
     - 14,066
     - about 22,500
     - 24,484 routed
   * - ``smf_top``, own cells
     - 20,000
     - 22,617
     - about 32,000
     - 61,112 routed
   * - whole feeder
     - 196,000
     - 135,145
     - about 212,000
     - 256,984

The counts come from the whole sign-off runs of both levels in the release
run. The whole feeder counts eight routed slices and the routed top.

The slice gains about 10,400 cells in layout. About 6,700 of them are hold
buffers, most on the ``xbar_*_data`` inputs and on scan links, where the plan
expected a few hundred. The rest are the clock tree (about 850 cells) and
repair buffers.

The top was estimated to add 8,400 crossbar repeaters, 3,289 port buffers and
a few hundred repair buffers, and the design review put it at 25,600 to
31,800 placed cells. Its final layout holds about 38,100 buffers, about
15,500 of them in the designed repeater chains and about 16,800 from hold
repair, so the routed count is well above the reviewed range. Of the top's
22,617 synthesized cells, 5,735 are registers.
