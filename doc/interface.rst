Conversano-SMF interface
========================

Conversano-SMF feeds a matrix engine from a 128 KB shared memory. L1 fills
128-byte rows from the north, the engine takes plain rows of operands A and B
on the south, and a control processor sends tile descriptors and reads
registers from the west. This document gives what you see at the ports and
registers of ``smf_top`` and of its hardened slice ``smf_slice``, with every
cycle count that a testbench needs.

Cycle numbers count rising edges of ``core_clk``. "Accepted in cycle n" means
that valid and ready are both high in cycle n, so the transfer is sampled at
the edge that ends cycle n.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Edge
     - Meaning
   * - ``core_clk``
     - west
     - 943 ps in mode ``func``, 10 ns in mode ``shift``; every port but APB
       is timed against it
   * - ``apb_clk``
     - west
     - 10 ns, asynchronous to ``core_clk``
   * - ``core_rst_n``
     - west
     - active low, asserted asynchronously, released through a two-flop
       synchronizer on ``core_clk``
   * - ``apb_rst_n``
     - west
     - active low, asserted asynchronously, released through a two-flop
       synchronizer on ``apb_clk``

Core reset
~~~~~~~~~~

The synchronizer output is registered once more before it reaches the logic,
and ``u_slice0`` to ``u_slice7`` get their ``rst_n`` from registers in that
same stage. If ``core_rst_n`` rises before rising edge E0, the first cycle out
of reset is the cycle that starts at E2, two edges later. That cycle is called
R0 below.

Every output of the top leaves a register, so an assertion of ``core_rst_n``
shows at the outputs only at the first rising edge of ``core_clk`` after
``core_rst_n`` falls. From that edge up to the end of cycle R0 - 1:

- ``fill_ready`` and ``desc_ready`` are low, and ``opa_valid``, ``opb_valid``,
  ``opa_last`` and ``opb_last`` are low.
- ``opa_credit`` and ``opb_credit`` are ignored, and ``opa_ready`` and
  ``opb_ready`` are low.
- ``bar_phase`` is 0.

In cycle R0 every port accepts a transfer: ``fill_ready`` and ``desc_ready``
are high, ``opa_ready`` and ``opb_ready`` are high, and a credit pulse in R0 is
counted.

In the cycle in which ``core_rst_n`` falls, the outputs still show the state
before the reset, and ``opa_valid`` and ``opb_valid`` can still deliver a row.
A fill, a descriptor or a credit accepted at the end of that cycle is cleared
by the reset with everything else that the feeder holds. The engine's port is
reset by the same ``core_rst_n``, so it loses no credit this way.

The engine returns a credit only in a cycle in which the port's ready is high.
Its own copy of the reset may end a cycle earlier or later than the feeder's,
because each synchronizer resolves ``core_rst_n`` on its own, so it waits for
ready before it returns its buffer depth. A pulse in a cycle in which ready is
low is lost.

A core reset clears the descriptor queue, the walker, the 16 barriers (count
0, not armed, phase 0), the credit counters, the error flags, every queue in
the slices and every pipeline valid. SRAM contents are kept. Register values in
the APB domain (the identification register) are not affected.

APB reset
~~~~~~~~~

``apb_rst_n`` resets the APB side of the register crossing. An APB reset
alone never shows the APB side a core reset. A core reset that falls while
``apb_rst_n`` is low, or later but before the rising edge of ``apb_clk`` that
begins the APB side's R0, is not reported to the APB side, and one that falls
less than two ``core_clk`` cycles before that edge may or may not be; one that
is reported ends an access as "Crossing and resets" states. An access
in progress across such a reset is cut short by the APB reset, and an access
whose setup phase begins in the APB side's R0 or later waits until the core
has left reset and then completes normally. Every core reset that falls at or
after that edge is reported as "Crossing and resets" states. These bounds hold
under the clock condition in "Crossing and resets".
``apb_ready``, ``apb_slverr`` and ``apb_rdata`` are registers, which are
cleared at the first rising edge of ``apb_clk`` after ``apb_rst_n`` falls.
``apb_ready`` stays low from that edge until the APB side is out of reset, in
its own R0 counted on ``apb_clk``. The core keeps running and keeps every
register value. An access cut short by an APB reset may or may not have been
applied, but is never applied twice.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Budget
     - Meaning
   * - ``fill_valid``
     - in
     - 1
     - north, over the channel west of ``u_slice4``
     - 380 ps
     - a fill row is offered
   * - ``fill_ready``
     - out
     - 1
     - north, over the channel west of ``u_slice4``
     - 380 ps
     - registered; the fill queue has room
   * - ``fill_row``
     - in
     - 10
     - north, over the channel west of ``u_slice4``
     - 380 ps
     - shared-memory row, bits [9:8] bank, [7:0] bank row
   * - ``fill_mask``
     - in
     - 8
     - north, over the channel west of ``u_slice4``
     - 380 ps
     - bit c writes chunk c (bytes 16c to 16c+15)
   * - ``fill_barrier``
     - in
     - 4
     - north, over the channel west of ``u_slice4``
     - 380 ps
     - barrier that counts the written bytes
   * - ``fill_data``
     - in
     - 1024
     - north, bits 128s+127:128s above slice s
     - 380 ps
     - the row as stored, chunk c in bits 128c+127:128c
   * - ``opa_valid``, ``opb_valid``
     - out
     - 1
     - south, west end
     - 425 ps
     - an operand row is delivered
   * - ``opa_last``, ``opb_last``
     - out
     - 1
     - south, west end
     - 425 ps
     - with valid: the last row of a tile
   * - ``opa_data``, ``opb_data``
     - out
     - 1024
     - south, chunk s below slice s
     - 425 ps
     - the plain row, logical chunk c in bits 128c+127:128c
   * - ``opa_credit``, ``opb_credit``
     - in
     - 1
     - south, west end
     - 425 ps
     - one pulse returns one row of engine buffer
   * - ``opa_ready``, ``opb_ready``
     - out
     - 1
     - south, west end
     - 425 ps
     - registered; high while the port counts credits, from cycle R0 to the
       first edge after a core reset is asserted
   * - ``desc_valid``
     - in
     - 1
     - west
     - 500 ps
     - a descriptor is offered
   * - ``desc_data``
     - in
     - 64
     - west
     - 500 ps
     - TILE or ARM word
   * - ``desc_ready``
     - out
     - 1
     - west
     - 500 ps
     - registered; the descriptor path has room
   * - ``bar_phase``
     - out
     - 16
     - west
     - 470 ps
     - registered phase bit of each barrier
   * - ``apb_*``
     - 
     - 
     - west
     - 4 ns
     - APB3 slave on ``apb_clk``: ``apb_addr[11:0]``, ``apb_sel``,
       ``apb_enable``, ``apb_write``, ``apb_wdata[31:0]``, ``apb_rdata[31:0]``,
       ``apb_ready``, ``apb_slverr``
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - west
     - shift only
     - scan shift enable; test mode forces clock gates open
   * - ``scan_in``, ``scan_out``
     - in, out
     - 10
     - west
     - shift only
     - chain s (0 to 7) runs through the four chains of ``u_slice<s>``,
       chain 8 holds the top's ``core_clk`` flops and chain 9 its ``apb_clk``
       flops

The scan outputs are tied low in the RTL, and the flow stitches the chains.

Descriptors
-----------

Bits [63:60] give the kind. Bits that are not listed are ignored.

.. list-table:: TILE, kind 1
   :header-rows: 1

   * - Bits
     - Field
   * - [9:0]
     - A base row
   * - [25:16]
     - B base row
   * - [38:32]
     - row count, 1 to 64
   * - [41:40]
     - A pattern
   * - [42]
     - A transposed
   * - [45:44]
     - B pattern
   * - [46]
     - B transposed
   * - [51:48]
     - barrier
   * - [52]
     - parity: the tile starts once the barrier's phase differs from it

.. list-table:: ARM, kind 2
   :header-rows: 1

   * - Bits
     - Field
   * - [19:0]
     - byte count
   * - [51:48]
     - barrier

Patterns 0, 1, 2 and 3 are none, 32-byte, 64-byte and 128-byte, with XOR
masks 0, 1, 3 and 7. Row r of a pattern with mask M holds logical chunk c in
physical chunk c XOR (r[2:0] AND M).

A descriptor is dropped, with no other effect than its error flag, when:

.. list-table::
   :header-rows: 1

   * - Case
     - Flag in ``ERROR``
   * - kind other than 1 or 2
     - ``bad_kind``
   * - TILE with a row count of 0 or above 64
     - ``bad_count``
   * - TILE with an operand transposed whose pattern is not 3, whose row count
       is not 64 or whose base row is not a multiple of 64
     - ``bad_transpose``

A dropped TILE never enters the queue, and both of its operands are dropped.

Descriptor port
~~~~~~~~~~~~~~~

A descriptor accepted in cycle n is decoded in cycle n+1. An ARM is applied to
its barrier in cycle n+1. A TILE enters the 8-entry tile queue at the end of
cycle n+1. ``desc_ready`` is registered and is high when the tile queue and the
decode register together hold fewer than 8 descriptors after cycle n's
changes. So an ARM waits behind a full tile queue, and the producers keep two
rules, which the testbench asserts:

- the ARM of a phase is accepted before any TILE that waits on that phase;
- the ARM of a phase is accepted no later than the first fill of that phase
  (the same cycle is allowed).

The barrier rules add three more, which the protocol models showed to be
needed (*Protocol models*):

- the ARM of a barrier's next phase is accepted only after ``bar_phase`` shows
  that the previous phase has completed, or it is ignored with ``arm_armed``;
- every TILE that waits on a phase is accepted before the ARM of the
  barrier's next phase, because a TILE that enters the queue after the phase
  bit has flipped twice finds it at its parity again and waits for a third
  flip;
- the TILEs that wait on one barrier enter the queue in the order of their
  phases.

The rows that a TILE reads may be filled again only after the engine has
received that tile's last A and B rows (``opa_last`` and ``opb_last``). A
released TILE can wait in the queue while its barrier runs through later
phases, so the landing of a later phase says nothing about whether the rows
of an earlier tile have been read.

Barriers
--------

Each of the 16 barriers holds a 20-bit pending byte count, an armed bit and a
phase bit. ``bar_phase[b]`` is the phase bit, registered.

.. list-table::
   :header-rows: 1

   * - Event
     - Outcome
   * - ARM on a barrier that is not armed, count a multiple of 16 from 16 to
       131,072
     - count loaded, armed set
   * - ARM with a count of 0, not a multiple of 16, or above 131,072
     - ignored, ``arm_count`` flag
   * - ARM on an armed barrier
     - ignored, ``arm_armed`` flag
   * - landing of L bytes on an armed barrier, L below the count
     - count reduced by L
   * - landing of L bytes equal to the count
     - count 0, armed cleared, phase flips
   * - landing of L bytes above the count
     - count 0, armed cleared, phase flips, ``over_landing`` flag
   * - landing on a barrier that is not armed
     - no change
   * - ARM and landing on one barrier in one cycle
     - the landing is applied first, with its zero detect, and the ARM then
       applies to the barrier as the landing left it

A landing carries L = 16 times the number of set bits of the fill's
``fill_mask``. A landing with L = 0 changes nothing. At most one fill lands per
cycle. A fill accepted in cycle n lands in the slices in cycle n+2 at the
earliest, and its landing is applied to the barrier in cycle n+4 at the
earliest, so an ARM accepted in cycle n or earlier is always applied first.
The phase change shows on ``bar_phase`` one cycle after it is applied.

Shared memory and fills
-----------------------

Shared memory is 1,024 rows of 128 bytes in four banks of 256 rows. Slice c
holds chunk c of every row. A fill accepted in cycle n writes chunk c of
``fill_data`` into row ``fill_row`` of slice c when ``fill_mask[c]`` is set.
The fill occupies its bank in every slice in the cycle that it lands, whatever
the slice's mask bit.

The fill queue holds 6 fills. ``fill_ready`` is registered and is high when
fewer than 6 fills are accepted and not yet reported as landed after cycle n's
changes. A fill accepted in cycle n reaches the slices in n+1, lands in n+2 if
its bank is free, is reported by the slices in n+3, and frees its queue slot
for an acceptance in n+4. The credit loop is therefore 4 cycles, and 6 entries
carry one fill per cycle with two cycles of bank denials.

Bank arbitration
----------------

In each cycle and in every slice, the head step of A, the head step of B and
the head fill compete for the four banks:

.. list-table::
   :header-rows: 1

   * - Requests on one bank
     - Outcome
   * - one request
     - granted
   * - A and B
     - they alternate, A first after reset: the loser of one collision wins
       the next collision, and the loser keeps its place and retries
   * - a read and the fill
     - the read wins, the fill keeps its place and retries
   * - A, B and the fill
     - A and B alternate, the fill waits

Requests on different banks are all granted in the same cycle. A denied
request stays at the head of its queue. Every input of the arbiter is the same
in every slice, so every slice grants the same requests.

A transposed block writes staging in the 8 cycles after its last row. After a
slice grants the last step (t = 7) of a transposed block of an operand, it
holds that operand's next step for the 8 cycles after that grant when the
step is untransposed, or
whatever the step is when ``TRANSPOSE_SETS`` is 1. A held step does not ask
for its bank, so it neither blocks the fill nor flips the A/B toggle. Without
bank contention the walker's own idle cycles keep steps out of this window,
and the hold never acts.

Walker and steps
----------------

A TILE accepted in cycle n is released in the first cycle, from its decode
cycle n+1 on, in which ``bar_phase[barrier]`` differs from the tile's parity,
and it stays released. A TILE whose phase completes and whose barrier
then runs through its next phase while the TILE waits behind others therefore
starts as soon as it reaches the head. The walker takes the head TILE once it
is released and both staging stages that the tile will use are free. Tile
number k since reset (counting only tiles that entered the queue) uses staging
stage k mod 2 of both operands. The walker then issues at most one A step and
one B step per cycle, each while its step queue has room. When both operands
have issued all their rows, the next tile issues in the following cycle if
its barrier and stages allow it.

The step queues hold 6 steps each. A step issued in cycle n lands in the step
queues in n+1, is granted in n+2 at the earliest, is reported by ``u_slice0``
in n+3 and frees its slot for an issue in n+4: a 4-cycle loop.

A staging stage is free from the cycle in which the port reads its last row
(P0), and a tile can start on it in that cycle. When a tile's last row is
issued in cycle L, it is written at the end of L+6, reported in L+7 and read
in L+8 at the earliest, so the next tile on that stage issues its first row
in L+9. With this 9-cycle stage loop the two stages carry one row per cycle
on each operand for tiles of at least 8 rows. Shorter tiles leave the walker
idle, for example 14 rows in 15 cycles with 7-row tiles and 8 rows in 12
cycles with 4-row tiles.

Row mode
~~~~~~~~

Step i of an untransposed operand reads row base + i (modulo 1,024) in every
slice. The crossbar gives destination chunk s the chunk of source slice
s XOR m, with m = row[2:0] AND M. The row is written to staging row i of the
tile's stage.

Transposed mode
~~~~~~~~~~~~~~~

A transposed tile has 64 rows, pattern 3, and a base that is a multiple of 64.
It is read in 8 blocks q of 8 steps t. In step (q, t), slice p reads row
base + 8(p XOR t) + (p XOR q), the crossbar mask is t, and destination slice c
writes the chunk into row (c XOR t XOR q) of a transpose set. The set then
holds input rows 8c to 8c+7, elements 8q to 8q+7, 16 bits each, element e at
bits 16e+15:16e of the chunk. Output row j = 8q + m of the tile is column m of
the sets: chunk c of output row j holds input elements (8c + i, j) for i = 0
to 7 at bits 16i+15:16i. Output rows reach staging in order of j.

With ``TRANSPOSE_SETS`` of 2 or more, blocks follow one another with no gap.
With 1 set, the walker leaves 8 idle cycles on that operand after each block,
so a transposed operand delivers every other cycle.

Transpose changes
~~~~~~~~~~~~~~~~~

A transposed row reaches staging 8 cycles later than an untransposed one.
When an operand's transposed flag goes from 1 to 0 between two tiles, the
walker issues no step of that operand for 8 cycles after its last transposed
step, and the slices hold its first untransposed step for 8 cycles after the
bank grant of the last transposed step (see Bank arbitration), which covers
steps that waited in the step queues for their bank. When it goes from 0 to 1, the port sees an 8-cycle gap. The throughput
target applies to a stream whose flags do not change and whose tiles have at
least 8 rows.

Pipeline
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Cycle
     - Untransposed step
   * - C0
     - walker issues the step
   * - C1
     - step lands in the slice step queues
   * - C2
     - arbiter and address generator drive the bank inputs
   * - C3
     - bank read, A/B select, read register
   * - C4
     - crossbar source register beside the read pins
   * - C5
     - crossbar along the strip, destination register beside slice s
   * - C6
     - staging write
   * - C7
     - ``u_slice0`` reports the staging write
   * - C8
     - the port can read the row (P0 below)

Without contention the staging write happens at the end of C6, so issue to
staging write takes 7 cycles counted from the start of C0. A transposed row is
written to staging at C14.

Operand ports
-------------

Each operand has a credit counter of 8 bits, 0 after reset. A pulse on
``opa_credit`` in a cycle in which ``opa_ready`` is high adds one. The engine must not hold more than 255 credits
unreturned. In cycle P0 the port reads a staging row when one has landed and
the counter is above zero, and the counter drops by one. Data, ``opa_valid``
and ``opa_last`` appear at the pins in P3. Rows come out in the order that the
walker issued their tiles, and ``opa_last`` marks the last row of each tile.
While ``opa_valid`` is low, ``opa_data`` holds the last row delivered.

A core reset can leave in ``opa_data`` and ``opb_data`` a row that was read
from staging but not delivered. From R0 on they change only with a delivered
row.

Full rate needs at least 8 credits in flight.

Registers
---------

The APB slave has 4 KB of space and takes word accesses. ``ID`` lives in the
APB domain. Every other register is in the core domain and is reached through a
four-phase request and acknowledge crossing.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Content
   * - 0x000
     - ``ID``
     - RO
     - 0x534D_4601
   * - 0x004
     - ``STATUS``
     - RO
     - [3:0] descriptors held (0 to 8), [4] walker busy (a tile taken and not
       all of its A and B steps issued), [10:8] fills in flight (0 to 6)
   * - 0x008
     - ``ERROR``
     - W1C
     - [0] ``bad_kind``, [1] ``bad_count``, [2] ``bad_transpose``,
       [3] ``arm_armed``, [4] ``arm_count``, [5] ``over_landing``
   * - 0x00C
     - ``CREDIT``
     - RO
     - [7:0] A credits, [15:8] B credits
   * - 0x040 + 4b
     - ``BARRIER[b]``
     - RO
     - [19:0] pending count, [24] armed, [28] phase

Bits that the table does not list read 0.

Outside APB reset, ``apb_rdata`` changes only in a cycle in which
``apb_ready`` is high, and holds its value between accesses.

Error flags are sticky. A write of 1 clears a flag, and when a flag is set and
cleared in one cycle, the set wins. A descriptor with two faults sets both
flags (an ARM with a bad count on an armed barrier sets ``arm_count`` and
``arm_armed``). A write to a read-only register is ignored and ends normally.
An access to an offset not listed, or with ``apb_addr[1:0]`` not zero, returns
0 with ``apb_slverr`` = 1 and has no effect. Every access has at least one
wait state. ``STATUS[3:0]`` counts the decode register too, so an ARM or a
dropped descriptor shows there for one cycle.

Crossing and resets
~~~~~~~~~~~~~~~~~~~

The core counts its resets in a three-bit Gray count, which it steps once in
the first cycle of each core reset outside an APB reset, and the APB side
acknowledges every count that it sees. So the APB side sees every core
reset, however short, once, two to three ``apb_clk`` cycles after
``core_rst_n`` falls. The figures in ``apb_clk`` cycles in this section, and
the bounds in "APB reset", hold while three ``core_clk`` periods are shorter
than one ``apb_clk`` period, as at the rated clocks. A reset is seen in
that time even while earlier resets wait for their acknowledgement, as long
as fewer than seven do. A reset that finds seven waiting, which needs resets
less than about 5 ns apart, is counted once the first of them is acknowledged and seen
at most six ``apb_clk`` cycles after it falls. After such a burst, read six
``apb_clk`` cycles after the last fall for R0 below.

An access to a core-domain register that is in progress when the APB side
first sees a reset ends with ``apb_slverr`` = 1 and no effect. An access that
starts after that, while the core is still in reset, either ends with
``apb_slverr`` = 1 and no effect or waits until the core has left reset and
the event has been acknowledged, and then completes normally. An access whose
setup phase begins in R0 or later, and after the third rising edge of
``apb_clk`` after ``core_rst_n`` fell, completes normally unless another core
reset meets it. After a reset so short that R0 comes before that edge, an
access whose setup phase the APB side has sampled when it sees the reset ends
with ``apb_slverr`` = 1 and no effect, as an access in progress does. An access counts as in progress when the APB side's
synchronizer shows the new count at or after the ``apb_clk`` edge that
samples the access's setup phase. The core side takes no request until the APB side has
acknowledged every reset counted and the core has seen the request low after
that acknowledgement. A request that the core's synchronizer still shows high
after the acknowledgement is therefore not taken, even when the APB side
dropped it when it saw the reset. An access can therefore not be applied
twice, and it waits at most until the core leaves reset.

An access cut short by ``apb_rst_n`` is dropped by the master. It may or may
not have been applied, and it is never applied twice.

Slice ports
-----------

``smf_slice`` has one clock, ``clk``, driven from ``core_clk``, and a
registered synchronous reset ``rst_n``. Its ports are:

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Edge
     - Meaning
   * - ``clk``, ``rst_n``
     - in
     - west
     - clock and registered reset
   * - ``slice_id[2:0]``
     - in
     - west
     - tied to s in ``u_slice<s>``
   * - ``scan_en``, ``test_mode``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, out
     - west
     - four chains; outputs tied low in the RTL
   * - ``fill_data[127:0]``
     - in
     - north
     - chunk s of the top's ``fill_data``, sampled every cycle
   * - ``fill_cmd_valid``, ``fill_cmd_row[9:0]``, ``fill_cmd_write``
     - in
     - west
     - the fill accepted in the previous cycle; ``fill_cmd_write`` is
       ``fill_mask[s]``
   * - ``step_a_valid``, ``step_a_row[9:0]``, ``step_a_mask[2:0]``,
       ``step_a_transpose``, ``step_a_block[2:0]``, ``step_a_cycle[2:0]``,
       ``step_a_stage_row[6:0]``
     - in
     - west
     - A step: row (base row when transposed), pattern mask, mode, q, t, and
       staging row {stage, index}, where the index is the output row (8q + t
       when transposed)
   * - ``step_b_*``
     - in
     - west
     - B step, as A
   * - ``xbar_a_data[127:0]``, ``xbar_b_data[127:0]``
     - in
     - west
     - destination registers of the crossbar for this slice, which carry no
       valid, because the slice times its writes from its own grant
   * - ``pop_a_valid``, ``pop_a_row[6:0]``, ``pop_b_valid``,
       ``pop_b_row[6:0]``
     - in
     - west
     - staging reads issued by the operand ports in P0
   * - ``rd_a_valid``, ``rd_a_mask[2:0]``, ``rd_a_data[127:0]``, and B
     - out
     - east
     - read register and its crossbar mask
   * - ``step_a_pop``, ``step_b_pop``, ``fill_pop``, ``stage_a_write``,
       ``stage_b_write``
     - out
     - east
     - registered reports of grants and staging writes
   * - ``opa_data[127:0]``, ``opb_data[127:0]``
     - out
     - south
     - output registers of chunk s

Slice timing against the pipeline table:

.. list-table::
   :header-rows: 1

   * - Signal
     - Cycle
   * - step inputs, ``fill_cmd_*``
     - C1, pushed at the end of C1
   * - ``fill_data``
     - the accept cycle n, sampled at its end and pushed with the command in
       n+1
   * - grant, bank inputs
     - C2
   * - ``step_*_pop``, ``fill_pop``
     - C3
   * - ``rd_*`` outputs
     - C4
   * - ``xbar_*_data`` inputs
     - C6 (registered by the top at the end of C4 and again at the end of C5)
   * - staging write
     - end of C6 (C14 when transposed)
   * - ``stage_*_write``
     - C7 (C15 when transposed)
   * - ``pop_*`` inputs
     - P1, staging read at the end of P1
   * - ``opa_data``, ``opb_data``
     - P3

ECO revision
------------

The ECO revision changes the feeder in two places, bank arbitration in the
slices (ECO 1) and a sticky over-arrival flag at the top (ECO 2). Everything
that this document does not restate below is as in the base revision.

Fill grant after four denials
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Reads still beat the fill, but only for four cycles in a row. When the fill
at the head of the fill queue has been denied its bank in four consecutive
cycles, it is granted its bank in the fifth, whatever the reads ask for. It
is never granted over a read before then.

.. list-table::
   :header-rows: 1

   * - Requests on one bank
     - Outcome in the ECO revision
   * - a read and the fill, fewer than four denials of the fill so far
     - the read wins, the fill keeps its place and retries
   * - a read and the fill, after four denials of the fill
     - the fill wins, the read keeps its place and retries
   * - A, B and the fill, after four denials of the fill
     - the fill wins, A and B both retry, and the A/B alternation is left as
       it was

The denial count belongs to the fill at the head. It starts at zero when a
fill reaches the head and after a core reset, and a grant ends it, whether
the grant is forced or the bank was free. So when a read leaves the bank
after one to three denials, the fill takes the bank at once and the next
fill at the head counts its own four denials. A read that is held for a
transposed drain does not ask for its bank, so it causes no denial.

The read that loses to a forced fill waits exactly one cycle: in the next
cycle it meets the next fill, whose count starts at zero, and wins. Reads of
other banks are not affected. Because reads are still granted in the order
of their step queue, the wait delays the later rows of that operand by one
cycle and changes no order. At the operand port it shows as one cycle
without ``opa_valid`` (or ``opb_valid``), given enough credits. A fill that
waits behind reads shows on ``bar_phase`` exactly four cycles later than a
fill on an idle bank.

The count depends only on whether the head fill is valid and whether it is
granted, which are the same in every slice (``fill_mask`` gates only the
write). Every slice therefore forces the same fill in the same cycle, and the
slices stay in lockstep.

In a busy bank each fill is denied four cycles and granted in the fifth,
and the next fill starts its own count, so the bank serves four reads and
one fill in every five cycles. The table gives the rows per cycle of each
stream for tiles of 64 rows, enough credits and a fill offered in every
cycle.

.. list-table::
   :header-rows: 1

   * - Workload
     - Base: A, B, fills
     - ECO: A, B, fills
   * - A and B on their own banks, fills on the other two
     - 1, 1, 1
     - 1, 1, 1
   * - A and B on their own banks, every fill on A's bank
     - 1, 1, 0
     - 0.8, 0.8, 0.2
   * - A and B on one bank, every fill on that bank
     - 0.5, 0.5, 0
     - 0.4, 0.4, 0.2

In the base revision such fills wait until the reads leave the bank. With
fills in a busy bank the fill queue stays full and takes one fill in every
five cycles, so ``STATUS[10:8]`` reads 5 or 6.

Over-arrival flag
~~~~~~~~~~~~~~~~~

A landing of L > 0 bytes on a barrier that is not armed, because its stage
has completed or because it has not been armed since reset, sets the
over-arrival flag, bit 6 of ``ERROR``. The landing itself changes the
barrier no more than in the base revision. A landing with L = 0 sets
nothing, and a landing larger than the count of an armed barrier sets
``over_landing`` as before. When an ARM meets a landing on one barrier in
one cycle, the landing is applied first, so it sets the flag if the barrier
was not armed before the ARM.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Content in the ECO revision
   * - 0x008
     - ``ERROR``
     - W1C
     - [5:0] as in the base revision, [6] ``over_arrival``

The flag is set at the end of the cycle in which the landing is applied to
its barrier, the cycle at whose end a completing landing flips the phase. It
stays set until a write of 1 to bit 6 of ``ERROR`` clears it. Writes of 1 to
bits 5:0 leave it alone. When a landing sets the flag in the cycle in which
the core applies the clear, set wins and the flag stays set.

The flag is a core-domain register. A core reset clears it, together with
the other error flags. An APB reset alone leaves it as it is, and the first
access after the APB reset reads it.
