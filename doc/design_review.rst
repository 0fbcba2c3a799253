Conversano-SMF design review
============================

Before design work began, the plan was reviewed against the requirements
alone. The review worked concrete cases through the plan and recomputed its
budgets, and kept only faults that it could show with a failing case. The
plan was then fixed, and :doc:`plan` and :doc:`interface` carry every fix
below.

A finding is high when the failing case loses data, deadlocks or makes a
target unreachable, and medium when it costs throughput, margin or an
estimate. Bench runs are named by their ``+test`` argument. The status says
whether the test or run that covers a finding exists yet.

.. list-table::
   :header-rows: 1
   :widths: 5 25 7 28 28 7

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - DR-1
     - A goes from a transposed tile to an untransposed one. The last
       transposed block and the first plain rows ask for A's one staging write
       port in the same 8 cycles, and rows are lost.
     - high
     - The walker holds an operand's issue for 8 cycles when its transpose
       flag goes from 1 to 0. The opposite change leaves an 8-cycle gap at the
       port. The throughput target applies to a stream whose flags do not
       change.
     - ``+test=transpose``: transposed, plain, transposed on each port,
       checking every row and ``opa_last``/``opb_last``
     - planned
   * - DR-2
     - A transposed tile at base 224 spans banks 0 and 1. Slices disagree on
       B's grant in bank 1, chunks of two B rows are joined, and the reports
       of ``u_slice0`` no longer describe slices 4 to 7.
     - high
     - A transposed tile needs a base that is a multiple of 64, or it is
       dropped with ``bad_transpose``. Every arbiter input is the same in
       every slice. The fill takes its bank whatever its mask bit, and the
       ECO 1 denial counter is cleared by the core reset.
     - ``+test=descriptors`` (base 224 gives the flag and no rows),
       ``+test=collide`` (fill with a partial mask against a read of its
       bank), lockstep assertion in every run
     - planned
   * - DR-3
     - A 2-entry fill queue against its 4-cycle loop caps fills at half a row
       per cycle. 4-entry step queues lose a cycle at every bank denial.
     - medium
     - Fill and step queues hold 6 entries, and each loop is stated in
       cycles.
     - ``+test=workload``: fills every cycle into idle banks, printing the
       operand and fill rates against 2 rows per cycle
     - planned
   * - DR-4
     - A and B tiles both lie in bank 0. With A always first, A wins every
       cycle until its queue empties and B stalls.
     - medium
     - A and B alternate on a collision, A first after reset, and the loser
       of one collision wins the next.
     - ``+test=collide``: both tiles in one bank, checking the alternation
       and every row
     - planned
   * - DR-5
     - Nine tiles wait on barrier 5 and its ARM comes after them. The full
       tile queue holds ``desc_ready`` low, the ARM never enters, and the
       fills land on an unarmed barrier. ``desc_ready`` cannot be
       combinational, because 500 + 500 + 28 ps exceed the period.
     - high
     - The producers accept the ARM of a phase before any tile that waits on
       it and before the first fill of that phase. An ARM accepted in cycle n
       applies in n+1, before any later fill lands.
     - producer-rule assertions in every run, ``+test=barriers`` with the ARM
       one cycle before its first fill
     - planned
   * - DR-6
     - Barrier 3 has 128 bytes pending and its last row lands in the cycle of
       the next phase's ARM of 256. Summed, the count never reaches zero and
       the phase never flips. Two ARMs for one phase flip it early.
     - high
     - One ARM per phase, and an ARM on an armed barrier is ignored with
       ``arm_armed``. In a shared cycle the landing applies first with its
       zero detect, then the ARM.
     - ``+test=barriers``: completing landing and ARM in one cycle, second
       ARM on an armed barrier
     - planned
   * - DR-7
     - ARM of 200, one row lands and leaves 72, and the next row wraps the
       count to 1,048,520. An ARM of 0 never completes.
     - high
     - An ARM of 0, not a multiple of 16 or above 131,072 is ignored with
       ``arm_count``. A landing above the count clears it, flips the phase
       and sets ``over_landing``.
     - ``+test=barriers``: each bad ARM and the over-landing
     - planned
   * - DR-8
     - The engine drains 8 rows during a 20-cycle core reset and returns 8
       credits that the held counter drops, so the feeder never sends again.
       Separate synchronizers a cycle apart lose one credit.
     - high
     - The engine's port takes the same ``core_rst_n`` and returns credits
       from the first cycle after reset, a fixed count of edges after
       ``core_rst_n`` rises. Credits in that cycle are counted.
     - ``+test=reset_core``: core reset alone in mid-traffic, a credit in the
       first cycle after it
     - planned
   * - DR-9
     - Over ``u_slice3``, M6 offers 3,172 tracks and 2,379 at the stock
       adjustment. The crossbar needs 2,112, other nets about 100, and wide
       stacks under 14 M8 straps would block about 350 more.
     - high
     - An M6 budget per cut in :doc:`plan`. The bus runs on assigned tracks,
       the drops use narrow stacks at 8 fixed rows per slice (96 tracks), and
       the adjustment is lowered to 0.10 over the slices only. Above 85%
       demand the slice would leave M4 corridors.
     - top placement and global route against the per-cut table, floorplan
       check of the drop rows and the adjustment
     - planned
   * - DR-10
     - With the slices touching both core edges, the buffer of
       ``fill_data[128s+64]`` sits a channel away, about 55 um from its pin.
     - high
     - Twelve rows (3.24 um) along the north and south edges hold every
       port buffer next to its pin.
     - floorplan check (buffer-to-pin distance), top placement, sign-off
       electrical check
     - planned
   * - DR-11
     - Destination flops, their muxes, the crossbar repeaters and the port
       buffers give 25,600 to 31,800 top cells after placement, against
       20,000 planned.
     - medium
     - The estimate is compared with synthesized cells, the run table keeps
       synthesized and placed counts, and :doc:`plan` estimates about 32,000
       placed.
     - top synthesis and top placement
     - planned
   * - DR-12
     - Three transpose sets add about 880 um2 and put a fixed 110 x 203 um
       slice near 50%.
     - medium
     - The width is derived from the synthesized area at 46% for the chosen
       parameter (outlines of 107.136, 116.64 and 126.576 um for 1, 2 and 3
       sets, estimate).
     - slice synthesis and placement, floorplan check of the utilization
     - planned
   * - DR-13
     - A budget of the SRAMs alone misses the clock and the crossbar wires.
       With them the feeder takes about 460 mW, 2.1 W/mm2, and the split of
       the 3% drop no longer holds.
     - medium
     - The budget counts SRAMs, clock, crossbar wires and logic. The drop is
       split as 0.5% in the slice and 2.5% at the top, the stacks are sized
       from their current, and the top is fed at bump points, one per net in
       every 40 x 40 um.
     - sign-off power and IR at both levels
     - planned
   * - DR-14
     - A core reset while the four-phase request is high clears the
       acknowledge, and the core repeats the write. A reset shorter than the
       APB synchronizer is never seen, and the access hangs.
     - medium
     - The core side takes no request until it has seen the request low after
       its reset. The APB side sees every core reset as a stretched event and
       ends the access with ``apb_slverr``.
     - ``+test=reset_core``: a short core reset in the middle of an APB
       write, applied at most once and ended
     - planned

The other bench runs cover the rest of :doc:`interface`: ``+test=patterns``
the four swizzle patterns, ``+test=reset_apb`` the APB reset alone and
``+test=apb`` the register map and the crossing.
