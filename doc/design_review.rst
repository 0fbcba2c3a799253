Conversano-SMF design review
============================

Before design work began, the plan was reviewed against the requirements
alone. The review worked concrete cases through the plan and recomputed its
budgets, and kept only faults that it could show with a failing case. The
plan was then fixed, and *Conversano-SMF specification* and *Conversano-SMF
interface* carry every fix below. Findings DR-15 to DR-18 record later
changes to the architecture in the same form, each with the case that
required it. DR-24 to DR-29 come from a review of the second layout pass in
*Conversano-SMF specification* (section "Second layout pass"), made from the
requirements and the changed plan before its RTL and scripts were written,
DR-30 to DR-38 are the misses of the first routed top that the pass fixes,
DR-39 to DR-42 the causes that the third layout pass found in the second
routed top, DR-43 to DR-45 those of the fourth pass, and DR-46 to DR-48 those
of the fifth.

A finding is high when the failing case loses data, deadlocks or makes a
target unreachable, and medium when it costs throughput, margin or an
estimate. Bench runs are named by their ``+test`` argument. All nine runs,
and three more seeds, pass in the whole sign-off runs of both levels in the
run of release 1.0 at commit ``b1e1d22`` (record "Release 1.0: one make
signoff from a clean checkout"), and again in that of release 1.1 at
``cac6b15`` with the same figures, on RTL and on the synthesized and routed
netlists (gate-level runs), with coverage and mutants. The ``transpose``
run checks its chains of tiles to the cycle from commit ``d3ef6a7`` on. The
protocol models run with ``make model``. The status says whether the cover
passes, or why the finding is still open.

.. list-table::
   :header-rows: 1
   :widths: 5 22 7 24 22 20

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
     - passes, ``+test=transpose`` at both levels
   * - DR-2
     - A transposed tile at base 224 spans banks 0 and 1. Slices disagree on
       B's grant in bank 1, chunks of two B rows are joined, and the reports
       of ``u_slice0`` no longer describe slices 4 to 7.
     - high
     - A transposed tile needs a base that is a multiple of 64, or it is
       dropped with ``bad_transpose``. Every arbiter input is the same in
       every slice. The fill takes its bank whatever its mask bit, and the
       ECO 1 denial counter is cleared by the core reset.
     - ``+test=descriptors`` and ``+test=transpose`` (bases 224 and 288 give
       the flag and no rows), ``+test=collide`` (fill with a partial mask
       against a read of its bank), the lockstep assertions in ``smf_top``
       in every run, the bank arbiter model
     - passes, on RTL in every bench run, and in the model with its fault
       variant caught. The lockstep assertions are in the RTL, because the
       testbench reaches only the ports.
   * - DR-3
     - A 2-entry fill queue against its 4-cycle loop caps fills at half a row
       per cycle. 4-entry step queues lose a cycle at every bank denial.
     - medium
     - Fill and step queues hold 6 entries, and each loop is stated in
       cycles.
     - ``+test=workload``: fills every cycle into idle banks, printing the
       operand and fill rates against 2 rows per cycle
     - passes, ``+test=workload`` gives 2.00 operand rows and 1.00 fill row
       per cycle
   * - DR-4
     - A and B tiles both lie in bank 0. With A always first, A wins every
       cycle until its queue empties and B stalls.
     - medium
     - A and B alternate on a collision, A first after reset, and the loser
       of one collision wins the next.
     - ``+test=collide``: both tiles in one bank, checking the alternation
       and every row, and the bank arbiter model
     - passes, ``+test=collide``, and the model proves that neither A nor B
       loses two collisions in a row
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
       one cycle before its first fill, ``+test=descriptors`` with eight
       waiting tiles holding an ARM back, the barrier model
     - passes, ``+test=barriers``, ``+test=descriptors`` and the barrier
       model
   * - DR-6
     - Barrier 3 has 128 bytes pending and its last row lands in the cycle of
       the next phase's ARM of 256. Summed, the count never reaches zero and
       the phase never flips. Two ARMs for one phase flip it early.
     - high
     - One ARM per phase, and an ARM on an armed barrier is ignored with
       ``arm_armed``. In a shared cycle the landing applies first with its
       zero detect, then the ARM.
     - ``+test=barriers``: next ARM from 2 cycles before to 1 cycle after
       the completing landing, second ARM on an armed barrier, and the
       barrier model
     - passes, ``+test=barriers`` and the barrier model
   * - DR-7
     - ARM of 200, one row lands and leaves 72, and the next row wraps the
       count to 1,048,520. An ARM of 0 never completes.
     - high
     - An ARM of 0, not a multiple of 16 or above 131,072 is ignored with
       ``arm_count``. A landing above the count clears it, flips the phase
       and sets ``over_landing``.
     - ``+test=barriers``: each bad ARM, an ARM of 131,072 bytes and the
       over-landing
     - passes, ``+test=barriers``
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
     - passes, ``+test=reset_core``
   * - DR-9
     - Over ``u_slice3``, M6 offers 3,172 tracks and 2,379 at the stock
       adjustment. The crossbar needs 2,112, other nets about 100, and wide
       stacks under 14 M8 straps would block about 350 more.
     - high
     - An M6 budget per cut in *Conversano-SMF specification*, section
       "M6 track budget". The drops use narrow stacks at a few fixed rows,
       and the adjustment is lowered to 0.10 over the slices only. Above
       85% demand the slice would leave M4 corridors.
     - ``make top-m6-budget`` on the placed top, the top's global route and
       its congestion report
     - passes: the budget script passes on the placed top of the release
       layout with 81.0% at the worst cut, and the release run's top routes
       with no violation. The first global route of the top had failed with
       congestion, most of it on M6.
   * - DR-10
     - With the slices touching both core edges, the buffer of
       ``fill_data[128s+64]`` sits a channel away, about 55 um from its pin.
     - high
     - Twelve rows (3.24 um) along the north and south edges hold every
       port buffer next to its pin.
     - floorplan check (buffer-to-pin distance), top placement, sign-off
       electrical check
     - passes: the port buffers stand in the edge rows, and the top's
       electrical sign-off in the release run passes with every port behind
       a buffer and no pin over the slew limit. The floorplan check's
       buffer distance is not run on the top.
   * - DR-11
     - Destination flops, their muxes, the crossbar repeaters and the port
       buffers give 25,600 to 31,800 top cells after placement, against
       20,000 planned.
     - medium
     - The estimate is compared with synthesized cells, the run table keeps
       synthesized and placed counts, and *Conversano-SMF specification*
       estimates about 32,000 placed.
     - ``make top-synth``, ``make top-report``
     - passes as a comparison of estimates. In the release run the top
       synthesizes to 22,617 cells (DR-29) and its final layout holds
       61,112, well above the predicted range, because the repeater chains
       and hold repair add about 32,000 buffers.
   * - DR-12
     - Three transpose sets add about 880 um2 and put a fixed 110 x 203 um
       slice near 50%.
     - medium
     - The width is derived from the synthesized area at 46% for the chosen
       parameter (outlines of 107.136, 116.64 and 126.576 um for 1, 2 and 3
       sets, estimate).
     - ``make slice-synth``, the floorplan and its check
       (``make slice-floorplan-check``)
     - passes. With 3 sets the outline is 118.8 um at 46.0%, 47.2% at
       placement within two points of the target (release run).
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
     - passes in the release run, on estimates of the SRAMs' power: the
       slice with 75.29 mW and 0.393%, the top with 679.1 mW, 1.76% on VDD
       and 1.74% on VSS, on the grid resized under DR-37.
   * - DR-14
     - A core reset while the four-phase request is high clears the
       acknowledge, and the core repeats the write. A reset shorter than the
       APB synchronizer is never seen, and the access hangs.
     - medium
     - The core side takes no request until it has seen the request low after
       its reset. The APB side sees every core reset as a step of a Gray
       count of resets and ends the access with ``apb_slverr``.
     - ``+test=reset_core``: a short core reset in the middle of an APB
       write, applied at most once and ended. ``+test=apb``: core resets of
       0.2 ns to 5 cycles inside writes and a read
     - passes, ``+test=reset_core`` and ``+test=apb``
   * - DR-15
     - A and B read one bank while A goes from transposed to plain. The
       collisions delay A's last transposed grants, so the first plain step,
       issued 8 cycles after the last transposed issue, is granted while the
       block still drains, and both write A's staging port. With 1 set the
       next block overwrites rows still being drained.
     - high
     - Each slice holds an operand's next step for the 8 cycles after it
       grants the last step of a transposed block, when that step is
       untransposed, or any step with 1 set. A held step does not ask for its
       bank.
     - ``+test=transpose``: six tiles with A and B in bank 0, changing one
       port's flag while the other collides with it, checked to the cycle
     - passes, ``+test=transpose``. A mutant of the hold that survived the
       function sign-off is caught by this chain, shown on a mutated copy.
   * - DR-16
     - The producer sends the next phase's ARM once the last fill of the
       phase is accepted. The fill is denied its bank, the ARM finds the
       barrier armed and is ignored, and the next phase never arms. Or the
       next phase's first fill lands before the walker took the last tile of
       the phase, the phase bit flips twice, and that tile waits for ever.
     - high
     - Three more producer rules in *Conversano-SMF interface*: the next
       phase's ARM only after ``bar_phase`` shows the phase complete, the
       tiles of a phase before the next phase's ARM, and the tiles of one
       barrier in phase order. The rule of the first version, the next
       phase's first fill only after every tile of the phase has started,
       was replaced when DR-19 made a queued tile's release stick.
     - the barrier model, whose fault variants fail on these cases,
       ``+test=barriers`` with the next ARM around the completing landing and
       the walker waiting for two flips, and the control processor of the
       testbench, which asserts all five producer rules
     - passes, the barrier model and ``+test=barriers``
   * - DR-17
     - Every crossbar tap took its mask and valid from ``u_slice0``, so the
       select of ``u_tap7`` crossed the whole strip before it fanned out to
       its 256 muxes.
     - medium
     - Each tap takes the mask and valid from the slice just west of it
       (``u_tap0`` from ``u_slice0``). The slices run in lockstep, and the
       assertions in ``smf_top`` check that all eight drive the same valids
       and masks.
     - every bench run at both levels, top placement
     - passes on RTL in every bench run, and the crossbar meets timing in
       the release run: the top's setup is +5.6 ps at SS, and flat timing's
       worst path, from ``u_xbar_source6`` into ``u_tap0``, +5.2 ps.
   * - DR-18
     - Placement left the step, pop and fill command registers beside their
       inputs in the control strip, about 1 mm from ``u_slice7``, and the
       walker broadcast missed by 338 ps. The top's registered reset, placed
       about 600 um from ``desc_ready``, missed that port's budget by 53 ps.
     - high
     - The step and pop registers are fenced in the channel west of
       ``u_slice4``, the fill command registers one channel further west, and
       the top's reset register at the west edge beside ``core_rst_n``.
     - ``make top-report`` and ``make top-cts``, the paths to ``u_slice7``
     - passes: no command path misses in the top's setup sign-off of the
       release run (DR-33), and the worst command path into the slices keeps
       +30.0 ps in flat timing. The first routed top (commit ``4406641``)
       had missed by up to 215 ps.
   * - DR-19
     - Barrier 0 is reused while an older TILE waits. Its fills land and the
       phase flips, the next phase is armed and completes, and the phase is
       back at the tile's parity before the tile reaches the head. The
       walker compared the phase only at the head, so the tile waited for a
       third flip and every tile behind it stopped.
     - high
     - Each queued TILE keeps a released bit, set from its decode cycle on
       once ``bar_phase`` differs from its parity, and the walker takes the
       head once it is released. The producer rule that asked for every
       tile of a phase to start before the next phase's first fill is
       replaced by one that asks for the tiles of a phase before the next
       phase's ARM. The rows of a tile are refilled only after its last rows
       reached the engine.
     - ``+test=barriers`` (its ``barrier_reuse`` case: the tile starts as it
       reaches the head, rows checked), the reference model's self-test,
       the barrier model with a fault variant of the old head-only wait
     - passes. A copy of the RTL with the head-only wait hangs the case.
   * - DR-20
     - A and B read one bank, so A's step queue fills. A's last transposed
       step is granted late, and the first untransposed step, issued after
       the walker's 8-cycle hold, wins the bank 2 cycles later. Its row
       meets the block's drain on the staging write port.
     - high
     - Already in the design: each slice holds an untransposed step for 8
       cycles after the grant of the last transposed step of the operand,
       counted at the bank grant (*Conversano-SMF interface*, section
       "Bank arbitration").
     - ``+test=transpose`` (its ``transpose_change`` case: contention at the
       change confirmed by the bench's cycle model, every row checked to the
       cycle)
     - passes
   * - DR-21
     - The slice's IR check fed its M5 stripes along their whole length,
       while the top feeds them only through the via stacks under its drop
       straps. The drop along the stripes between the straps was counted at
       neither level.
     - medium
     - The slice's IR sign-off feeds the stripes only at the top's 20 drop
       straps (``scripts/slice_ir_sources.py``), with its 0.5% limit kept.
       At 0.312 um every 4.32 um per net it gave 0.75%, so the stripes are
       now 0.408 um every 2.16 um.
     - the slice's ``ir`` check
     - passes, 0.393% (2.75 mV) at the drop straps alone, from
       ``signoff run --only power,ir`` on the slice built at the commit
       that made the change
   * - DR-22
     - The engine synchronizes ``core_rst_n`` on its own and can leave reset
       a cycle before the feeder, so the first of its credit pulses is lost
       and full rate is never reached again, or with one credit the port
       hangs.
     - high
     - New outputs ``opa_ready`` and ``opb_ready``, high while the port
       counts credits. The engine returns credits only while they are high.
     - ``+test=reset_core`` (its ``credit_release`` case: five release
       offsets, full depth counted each time, a pulse while ready is low
       ignored), the four-state reset run
     - passes
   * - DR-23
     - A short core reset falls inside an APB write's setup phase. The core
       sees the request low just after its reset and takes it, while the APB
       side sees the reset event first and ends the access with
       ``apb_slverr``, so an access reported as failed has taken effect.
     - high
     - Already in the design: the core takes no request until the APB side
       has acknowledged every core reset counted and the request has been
       seen low after that.
     - ``+test=apb`` (its ``apb_reset_write`` case: 16 pulse positions, each
       ending with either an error and no effect or normally with the
       effect)
     - passes. A copy of the RTL that takes the request early fails it.

   * - DR-24
     - The second crossbar register delays the crossbar data by a cycle, but
       the slice times its staging and transpose-set writes from its own
       grant. Each staging row then gets the previous row's chunk and the
       last row of every tile is lost.
     - high
     - The slice's write control gains one stage for each operand and
       writes at the end of C6 (C14 transposed). Its pins do not change.
     - every row checked in ``+test=patterns``, ``+test=workload`` and
       ``+test=transpose``, the lockstep assertions on staging writes, and
       the bench's measured issue to staging write of 7 cycles
     - passes: the transpose run's cycle model, anchored at each chain's
       first issue, measures 7 cycles on every row that it counts and fails
       above 7
   * - DR-25
     - Output registers reset by a copy of the registered reset are one
       cycle late at both ends: ``fill_ready`` stays high in the cycle in
       which the logic behind it clears, so a fill taken then is lost, and
       every ready is low in R0.
     - high
     - Each output register loads the next state of the logic that it
       mirrors, with that logic's reset, ANDed with the synchronizer
       output. It falls at the first edge after ``core_rst_n`` falls and
       shows the logic's state in R0. ``opa_ready`` and ``opb_ready`` fall
       at that edge too, which the interface now states.
     - ``+test=reset_core`` (offers in every cycle around the fall and in
       R0), its ``credit_release`` case, the four-state reset run
     - passes. Copies of the RTL with the output registers loaded a cycle
       late or early fail it
   * - DR-26
     - The second pass's budgets derated the data paths only. Between a
       slice and a channel or two channels, at least 2 x 255 ps of clock
       path is not shared, whose 5% derate takes 25.5 ps off each budget.
     - medium
     - The budgets in *Conversano-SMF specification* subtract it: the
       crossbar's registered segment keeps about 86 ps, the broadcast about
       15 ps, with a move of the slice's command budget to 600 ps held in
       reserve.
     - flat timing of the routed top at SS and FF
     - passes in the top's sign-off at ``b2e71f8`` (setup +0.01 ps at SS),
       after the third layout pass (DR-39 to DR-42), and in the release run
       with +5.2 ps of setup at SS and +3.4 ps of hold at FF in flat timing;
       ``u_tap0`` and ``u_tap7``, six hops from their farthest sources, take
       their clock 60 ps late
   * - DR-27
     - A trunk rooted at the strip's centre cannot give equal branches,
       because channel 0 lies in the control strip. The branches differ by
       116 um, about 89 ps of skew against the 10 ps assumed.
     - medium
     - The trunk's buffers stand in the channels, with the same number of
       stages to every tap, and each channel's leaf buffer gets delay
       buffers until its registers' mean arrival matches the slice's.
     - the clock tree's record of the latency at every slice clock pin and
       every channel
     - passes: the slices' clock pins lie within 30 ps of each other on
       global routes, and the clock skew check passes at every corner, with
       the port-path registers within 37.0 ps of their clock's mean arrival
       at SS against 47.2 ps in the release run (DR-46)
   * - DR-28
     - With the staging write at C6, a stage is free for the walker one
       cycle later, so 7-row tiles no longer keep full rate (14 rows in 15
       cycles per operand). The RTL was found to free a stage only in the
       cycle after the pop of its last row, a loop of 10 cycles, so 7-row
       tiles had not kept full rate before the change either.
     - medium
     - The walker frees a stage in the cycle that reads its last row, a
       9-cycle loop. *Conversano-SMF specification* and *Conversano-SMF
       interface* state the loop and full rate for tiles of 8 rows or more.
     - ``+test=workload``, with streams of 8-, 7- and 4-row tiles
     - passes: 2.00 rows a cycle for 8-row tiles, 1.87 for 7-row and 1.33
       for 4-row tiles, each at its stated bound
   * - DR-29
     - The planned cell counts left out the second pass's 2,640 source
       register flops, so the strip's utilization, scan chain 8 and the
       clock power were understated.
     - medium
     - The counts are taken again from the new synthesis and placement.
     - the run table, the strip utilization check
     - passes: 22,617 synthesized cells at the top (5,735 registers) and
       14,066 in the slice, the strip at 90.7%
   * - DR-30
     - The fill handshake pins sat at the north-west end, 400 um from the
       fill command register in the middle channel, and ``fill_mask`` missed
       its 380 ps input budget by 354 ps on the routed top.
     - high
     - The pins sit on the north edge over channel 4, beside the fill port's
       register and command register, and the landing mirror stays beside
       the barriers, written a cycle later.
     - the top's setup sign-off, the floorplan check of the pin places,
       ``+test=barriers``
     - passes: no fill port path misses in the top's sign-off at ``3f382f9``,
       and its pins are on their place by the floorplan check
   * - DR-31
     - The crossbar from ``u_slice7`` to ``u_tap0`` took 470 ps to the slice
       pin and eight repeater stages of about 100 ps, and missed by 198 ps.
     - high
     - A source register beside the read pins in the spare seventh cycle,
       placed as derived in *Conversano-SMF specification*, section
       "Crossbar source registers".
     - the top's setup sign-off, flat timing, the bench's measured issue to
       staging write of 7 cycles
     - passes in the top's sign-off at ``b2e71f8``; it missed by 166.6 ps
       at ``3f382f9`` for the causes of DR-39 and DR-41
   * - DR-32
     - The synchronized reset register gated ``opa_valid``, ``desc_ready``
       and 14 other outputs through logic, 243 ps late.
     - high
     - Every output leaves a register of its own beside its pin (DR-25).
     - the top's output setup, ``+test=reset_core``
     - passes: no output port misses in mode func at ``3f382f9`` apart from
       ``scan_out[7]``, which is timed in mode shift alone from commit
       ``8494435``
   * - DR-33
     - One register set in the middle channel drove the step and pop
       commands over about 520 um through repair's buffering, 191 and 215 ps
       late into ``u_slice0``, and 44 pins broke the slew limit.
     - high
     - A designed repeater chain for every broadcast bit, one repeater a
       channel.
     - the top's setup and electrical sign-off
     - passes for the commands: none misses setup or slew. The 184 pins
       over the slew limit at ``3f382f9`` were the taps' multiplexer inputs
       (DR-39); the 3 pins left at ``b2e71f8``, on hops that the last repair
       rounds routed round the congestion over ``u_slice0``, pass since
       ``a0c66d1`` (DR-43)
   * - DR-34
     - ``fill_data`` inputs missed hold at FF by 1.5 ps at the top and by
       19.7 ps in flat timing.
     - medium
     - Hold repaired where the path is short, with the margin that flat
       timing shows.
     - the top's hold sign-off, flat timing
     - passes: no hold miss is left. In the release run the top's hold is
       +3.0 ps at FF and flat timing's +3.4 ps, and ``fill_data`` holds by
       +33.8 ps in flat timing
   * - DR-35
     - The stock tree builder grew 351 buffers in 29 levels and put the
       slice clock pins at 466 to 494 ps.
     - medium
     - The designed trunk of DR-27.
     - the clock tree's record, the clock skew check
     - passes, as DR-27
   * - DR-36
     - The top's M5-to-M8 stacks have M6 pads as tall as the 2 um M8 straps
       (M6.W.2, V7.M7.EN.1), and the slice's pin columns and bank pins break
       M4.W.3 and M4.S.2, which the slice's sampled DRC windows missed.
     - medium
     - Stacks redesigned, the slice's pin and routing geometry fixed, and
       the slice's DRC run with further seeds over its pin columns.
     - the DRC check at both levels, with the seeds recorded
     - passes: the top's DRC draws no rule beyond a stock block's in 471
       windows at ``3f382f9``; the slice's seeds are in its run record
   * - DR-37
     - The top's static drop was 3.26% on VDD and 3.34% on VSS against its
       2.5%.
     - medium
     - The grid sized from the current (bumps, M9, M8, drop rows and
       stacks), derived in *Conversano-SMF specification*, section
       "Static IR drop".
     - the IR check at both levels
     - passes in both levels' sign-off at ``3f382f9``, and in the release
       run with 1.76% on VDD and 1.74% on VSS at the top and 0.393% in the
       slice
   * - DR-38
     - 46 drivers had no parasitics when both levels' SPEF were read, so
       flat timing and the clock skew check across the levels judged no
       path fully.
     - medium
     - Every view written from the final database of its level.
     - the flat timing and clock skew checks
     - passes: every loaded net is annotated, and both checks judge every
       path and pass in the release run
   * - DR-39
     - Global placement ran before the source registers were moved to their
       read pins and before the chains existed, so each tap bit's
       multiplexer sat on average 29 um, and up to 80 um, from its register
       and its chains: about 200 ps of the crossbar's worst path and its
       184 slew misses.
     - high
     - Each tap bit's own cells are moved onto its register before the
       legalizer (``flow/top/tap_bits.tcl``).
     - the top's setup and electrical sign-off
     - passes: setup at SS in the top's sign-off at ``b2e71f8``; the
       multiplexer inputs no longer break the slew limit
   * - DR-40
     - The chain script marked every net that it looked at dont_touch,
       those it gave no repeater included, so hold repair could not pad a
       slice's read data into the source register beside it (-36 ps at FF).
     - medium
     - Only nets with a repeater are held; the last wire of a plain long
       net is left free too.
     - the top's hold sign-off
     - passes: hold +3.1 ps at FF at ``b2e71f8``
   * - DR-41
     - The flow's extraction gave the vias no resistance and spread each
       net's resistance differently from sign-off's, so its repair stopped
       at +43 ps where sign-off read -38 ps on the crossbar.
     - high
     - The vias' resistance is set before extraction, and three repair
       rounds after routing work on parasitics extracted by OpenROAD from
       the routed DEF, as sign-off extracts them.
     - the top's setup and hold sign-off
     - passes at ``b2e71f8``
   * - DR-42
     - Hold repair put buffers on a tap's D net for a near source, which
       delayed the far sources through the same net by up to 240 ps.
     - medium
     - Hold repair is kept off the taps' D nets at every stage and pads the
       near source's own branch.
     - the top's setup and hold sign-off
     - passes at ``b2e71f8``

   * - DR-43
     - The top's repair rounds on extracted parasitics route the nets of
       their changed cells again, and a hop over ``u_slice0`` so routed came
       back through a full M6 at 205 to 302 um for 127 um of distance: three
       pins at 341 to 356 ps against 320 ps.
     - medium
     - A fifth round reads the extraction of the fourth's layout and routes
       again, alone, each net with a pin over the slew limit whose wire is
       more than a third longer than its pins' half perimeter
       (``flow/top/detours.tcl``).
     - the top's electrical sign-off
     - passes: the three nets came back at 131 to 156 um, and no pin
       breaks the slew limit (record "Fourth layout pass")
   * - DR-44
     - The ECO stage started a new cell that connects only to other new
       cells at the die's origin, and legalized every new cell outside the
       top's fenced regions, so that the slice's ECO had four gates in the
       die's corner and the top's ECO put its cells into the free edge rows,
       up to 78 um from their loads: setup -52 ps and 37 slew misses.
     - high
     - New cells settle among the nets that they connect to in repeated
       passes, join the region that they stand in (or the region of most of
       their peers, at its nearest point), and each input port that the
       patch reads gets a buffer of its own.
     - the ECO revisions' setup and electrical sign-off
     - passes: in the fourth pass the ECO slice's setup +38.9 ps, the ECO
       top's +0.7 ps, no slew miss, and no base cell moved (record "Fourth
       layout pass"); in the release run the ECO top's setup is +5.7 ps
       (DR-48)
   * - DR-45
     - A new flop joins a scan chain, so its scan input is a new endpoint
       too; the ECO stage checked hold at D alone, and the settled slice
       ECO missed hold by 5 ps at the fill denial counter's scan input.
     - medium
     - Hold is checked, and a buffer added, at the new flops' D and SI
       inputs.
     - the ECO slice's hold sign-off
     - passes: hold +3.4 ps at FF in the ECO slice's whole run
   * - DR-46
     - The top's clock tree was balanced on placement's estimated wires;
       routed, its groups spread from -41 to +55 ps about the mean at SS,
       and the clock skew check across the levels failed at up to 54.2 ps
       against 47.2 ps.
     - medium
     - The tree's groups are balanced on global routes at the tree's stage,
       the routes taken again after each set of delay buffers.
     - the clock skew check across the levels
     - passes: port-path registers within 37.0 ps of their clock's mean
       arrival at SS in the base and 36.9 ps in the ECO revision (record
       "Fifth layout pass")
   * - DR-47
     - Hold buffers that one repair round puts on a path stay there when a
       later round's clock gives the path hold slack, and setup repair takes
       none out: a descriptor input kept five (79 ps at FF) with 44.5 ps of
       hold slack and missed setup by 1.4 ps.
     - medium
     - Each repair round on extracted parasitics first takes hold buffers
       off the paths below its setup margin, while hold keeps its margin.
     - the top's setup and hold sign-off
     - passes: the base top's setup +5.6 ps at SS and hold +3.0 ps at FF in
       its whole run, and flat timing +5.2 ps at SS
   * - DR-48
     - The ECO stage holds the base's cells at their sizes, so a new load on
       a base net can slow a base path that the ECO's repair does not reach:
       ECO 2's gates on an INVx1's net in the fill landing's path cost 2 ps
       of setup at SS.
     - medium
     - New loads on a base net whose driver has less than 30 ps of setup
       slack, on the base's extracted parasitics, go behind a buffer of
       their own.
     - the ECO top's setup sign-off
     - passes: the ECO top's setup +5.7 ps at SS in its whole run

The other bench runs cover the rest of *Conversano-SMF interface*:
``+test=patterns`` the four swizzle patterns, ``+test=reset_apb`` the APB
reset alone and ``+test=apb`` the register map and the crossing. All three
pass at both levels, on RTL and on the routed netlists.
