Protocol models
===============

Two rules of Conversano-SMF decide whether data reaches the engine in the
right order: the barriers, which hold a tile until all bytes of its phase have
landed, and the lockstep bank arbitration in the slices. Each is written as a
small Murphi model in ``model/`` and checked exhaustively with the rumur model
checker. Both models are cycle accurate against the latencies of the interface
specification, and they are built at the smallest size at which requests
collide.

You run them with ``make model``, which takes about four minutes on one core.
``make model-negative`` also runs each deliberately broken variant and passes
only if every variant fails for its stated reason. The checks are not part of
CI.

Running the models
------------------

``model/run_models.sh`` generates C from each model with rumur, compiles it
with ``cc -O2 -mcx16`` and runs the verifier on one pinned core. Outputs and
logs go to ``build/model`` unless you set ``MODEL_BUILD``. A run fails when
the checker is missing, when a model does not build, when the verifier reports
an error or leaves a cover point unhit, and when a verifier runs past its time
limit.

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
     - Meaning
   * - ``MODEL_CPU``
     - 8
     - core that every verifier is pinned to, taken from ``CPUS`` when you
       give that to ``make``
   * - ``MODEL_TIME_LIMIT``
     - 300
     - seconds before a verifier counts as failed
   * - ``MODEL_BUILD``
     - ``build/model``
     - directory for the generated C, the verifiers and their logs

A broken variant is selected by one constant at the top of its model
(``FAULT`` or ``FILL_BOUND``). The script writes a copy with that constant
changed into that directory and checks it. The counterexample trace is at the
end of the variant's log.

The verifiers run with rumur's deadlock detection off, because the idle cycle
is always enabled. Deadlock is checked instead by a liveness property, which
rumur proves in the form "from every reachable state, the goal state can still
be reached". Starvation is checked by invariants on saturating wait counters,
which is stronger than any liveness property rumur can express.

Barrier model
-------------

``model/barrier.m`` holds the descriptor path, the tile queue with the release
of each queued tile, the walker, the fill path from acceptance to the barrier
update, and the barriers themselves. Every cycle is one rule, and the environment chooses the
producers' descriptor and fill, whether the head fill gets its bank, and
whether staging has room for the head tile.

.. list-table::
   :header-rows: 1

   * - Element
     - Design
     - Model
   * - barriers
     - 16
     - 2
   * - phases per barrier
     - unbounded
     - 2
   * - ARM count
     - 16 to 131,072 bytes
     - 2 chunks (32 bytes)
   * - landing
     - 0 to 8 chunks
     - 0, 1 or 2 chunks
   * - tile queue
     - 8
     - 2
   * - fill credits
     - 6
     - 2
   * - state vector
     -
     - 134 bits

The timing follows the interface specification. A descriptor accepted in cycle
n is decoded in n+1, where an ARM is applied and a TILE enters the tile queue.
``desc_ready`` is registered and counts the decode register with the queue. A
fill accepted in n reaches the slice in n+1, can land from n+2 on, is reported
in n+3 and is applied to its barrier in n+4 or later. ``fill_ready`` is
registered from the fills accepted and not yet reported. When a landing and an
ARM meet on one barrier, the landing is applied first with its zero detect.
A queued tile is released in its decode cycle, or in any later cycle, in which
the registered ``bar_phase`` differs from its parity, and it keeps the release.
The walker takes the head tile once it is released and staging has room.

The producer is the widest one that keeps the ordering rules, including the
two that are added under findings below. For each barrier and phase it sends
one ARM, then one TILE and fills of 1 or 2 chunks that add up to the count, in
any order and interleaved with the other barrier. The ARM and the first fill
may be accepted in the same cycle. The TILE of a phase is accepted before the
ARM of the next phase, and nothing else holds back the next phase, so its
fills can land while that TILE still waits in the queue. On top of that, the
producer may send fills with an empty mask to either barrier at any time, one
ARM to a barrier that is still armed, and one fill one chunk larger than what
its phase still needs.

The model checks these properties:

- The phase bit equals the number of completed phases modulo 2, the armed bit
  is set exactly while a phase is open, and the pending count equals the bytes
  of the open phase that have not landed. So no phase flip is lost or faked.
- A fill lands while its own phase is open.
- A tile is released, and taken by the walker, only once its own phase has
  completed.
- No tile waits for a third flip. A queued tile whose barrier has completed
  both its phase and the next one is released.
- ``arm_armed`` is set exactly when the extra ARM is applied, and the barrier
  is unchanged by it. ``over_landing`` is set exactly when the oversize fill
  lands.
- The over-arrival condition of ECO 2 (bytes that reach a barrier which is not
  armed) never occurs. It is observed, not flagged, in the model.
- The queues never overflow.
- From every state the producers can finish every phase and the walker can
  take every tile, so nothing deadlocks.

Cover points confirm that the run reaches a landing and an ARM on one barrier
in one cycle, an ARM waiting behind a full tile queue, an ARM and its first
fill in one cycle, both error flags, an empty landing on an idle barrier, a
full tile queue whose head waits, and a tile that still waits when its barrier
has completed the next phase as well.

The model leaves out the rows of a tile, the steps, staging and the operand
ports. Bank contention and staging room are free choices of the environment in
every cycle. It leaves out the checks of the ARM count and the descriptor
errors, because they are decided in one cycle and involve no ordering, and it
leaves out the ``ERROR`` register and its clear over APB, core reset, and more
than one TILE per phase. A queue of two entries that holds two tiles keeps
``desc_ready`` low, so the next ARM cannot be accepted. A tile that waits while
its barrier runs the next phase is therefore reached only at the head of the
queue, held there by staging, and never behind another tile. The release works
the same in every entry. With a queue of three entries the model reaches the
case behind another tile and passes, but the run takes 296 s (667,251 states),
too close to the five-minute limit to be the regular model.

Bank arbiter model
------------------

``model/bank_arbiter.m`` holds the walker's issue of A and B steps with its
credit counters, the fill port with ``fill_ready``, the commands in flight to
the slices, and in each slice the two step queues, the fill queue, the A and B
toggle, the arbiter and its registered pop reports. The credit counters at the
top take their returns from slice 0 only, as in the design, so a slice that
grants differently overflows its own queues. In every cycle the environment
chooses whether A, B and the fill are offered and, if so, their bank, and for
a fill its mask.

.. list-table::
   :header-rows: 1

   * - Element
     - Design
     - Model
   * - slices
     - 8
     - 2
   * - banks
     - 4
     - 2
   * - step queues
     - 6 each
     - 2 each
   * - fill queue
     - 6
     - 2
   * - fill masks
     - 256
     - 3 (one slice or both)
   * - state vector
     -
     - 143 bits

The loops follow the interface specification. A step issued in cycle n is
pushed into the slice queues at the end of n+1, is granted in n+2 at the
earliest, is reported by slice 0 in n+3, and its credit allows a new issue in
n+4. The fill loop is the same. A denied request stays at the head of its
queue. Each step and fill carries a one-bit sequence number, which is enough
to catch a lost, repeated or swapped entry.

The model checks these properties:

- Every slice grants the same requests in every cycle.
- No bank gets two grants in one cycle.
- A, B and the fill are granted in queue order in every slice.
- A loses at most one collision in a row, and so does B.
- No queue overflows.
- From every state all queues can drain, so nothing deadlocks.

Cover points confirm that A, B and the fill meet on one bank, that each of A
and B loses a collision, that the fill is denied five times in a row, that a
fill whose mask covers one slice waits behind a read, and that each queue
fills.

The model leaves out the row addresses, the swizzle, everything after the
bank read (a fixed latency with no stall), staging, transposed mode with its
holds, and ECO 1. The empty fill mask is left out because it arbitrates
exactly as a full one. With queues of two and a loop of four cycles, one
operand can use at most two cycles in four, so the model needs both operands
to keep a bank busy, where the design's queues of six let one operand do it
alone.

Results
-------

These are the figures of one run of ``make model-negative`` on one core.

.. list-table::
   :header-rows: 1

   * - Run
     - Expected
     - Result
     - States
     - Rules fired
     - Time
   * - ``barrier``
     - pass
     - pass
     - 394,975
     - 3,868,357
     - 147 s
   * - ``bank_arbiter``
     - pass
     - pass
     - 708,080
     - 4,230,032
     - 103 s
   * - ``barrier_fault1``
     - fail
     - failed in 5 cycles
     - 12,017
     - 52,893
     - 1 s
   * - ``barrier_fault2``
     - fail
     - failed in 9 cycles
     - 247,106
     - 1,484,877
     - 23 s
   * - ``barrier_fault3``
     - fail
     - failed in 4 cycles
     - 4,535
     - 9,171
     - 0 s
   * - ``barrier_fault4``
     - fail
     - failed in 8 cycles
     - 104,626
     - 550,958
     - 9 s
   * - ``bank_arbiter_fault1``
     - fail
     - failed in 4 cycles
     - 59,319
     - 118,731
     - 2 s
   * - ``bank_arbiter_fault2``
     - fail
     - failed in 3 cycles
     - 7,227
     - 12,492
     - 0 s
   * - ``bank_arbiter_fill_bound``
     - fail
     - failed in 7 cycles
     - 472,464
     - 2,225,010
     - 28 s

The state space is explored in about 62 s for the barrier model and 47 s for
the arbiter model. The rest of each passing run proves the liveness property.
The whole negative run takes 6 minutes.

``barrier_fault2`` and ``barrier_fault4`` fail on the invariant "no tile waits
for a third flip". With that invariant taken out, both break the liveness
property instead, which is the deadlock itself, but only after the full search
(688,941 states in 447 s and 394,975 states in 271 s, measured while other
verifiers shared the machine). The invariant gives the short trace within the
time limit.

Findings and decisions
----------------------

The models pass with the rules below. The first two bind the producers in
addition to the two ordering rules of the descriptor port, and the third binds
the walker. Without any one of them the barrier model fails.

.. list-table::
   :header-rows: 1

   * - Rule
     - Why
   * - The ARM of phase k+1 of a barrier must not be applied before the
       landing that completes phase k. The producer cannot see that cycle, so
       it waits until ``bar_phase`` shows phase k complete. The widest timing
       that the model accepts is an ARM accepted in the cycle before the final
       landing is applied, which puts both in one cycle.
     - An earlier ARM meets an armed barrier and is ignored with
       ``arm_armed``. The next phase then never arms, its bytes arrive at an
       idle barrier (ECO 2's over-arrival), and its tile never starts.
   * - Every TILE that waits on phase k of a barrier is accepted before the
       ARM of phase k+1. The fills of phase k+1 may then land while that TILE
       still waits.
     - The phase is a single bit. A TILE that enters the queue after phases k
       and k+1 have both completed finds the bit at its parity and waits for
       phase k+2.
   * - A queued tile is released in its decode cycle, or in any later cycle,
       in which ``bar_phase`` differs from its parity, and it keeps the
       release until the walker takes it.
     - A tile held behind other tiles or by staging can see phase k and phase
       k+1 complete before it starts. A compare at the head alone then finds
       the bit back at the tile's parity, and the tile waits for phase k+2.
   * - "The ARM is accepted before the first fill" includes the same cycle.
     - The ARM is applied in n+1 and the fill lands in n+4 at the earliest.
   * - TILEs that wait on one barrier enter the queue in phase order. The
       second rule, with the ARM of a phase ahead of its TILEs, already
       implies this.
     - A TILE of phase k+1 that entered while phase k is open would find the
       bit away from its parity and start before its bytes land.
   * - A landing with an empty mask changes nothing and sets no flag, on an
       armed barrier or an idle one. ECO 2's over-arrival counts bytes, not
       fills.
     - The port allows an empty mask, and a fill that writes nothing must not
       raise an error.
   * - ``desc_ready`` counts an ARM in the decode register as a held
       descriptor.
     - The model follows the interface specification here, and an ARM then
       waits behind a full tile queue without harm, as long as the ARM of
       each phase precedes its TILEs.
   * - The toggle flips on every A and B collision on one bank and on
       nothing else. A collision with the fill leaves it alone.
     - The loser of a collision then waits exactly one cycle, which the model
       proves.
   * - A fill is denied whenever a read asks for its bank, whether or not that
       read wins its own collision.
     - Only one of A and B is denied in a cycle, so the bank is used by the
       winner in any case.
   * - The fill competes for its bank in every slice whatever the slice's mask
       bit, and the mask only gates the write.
     - Otherwise the slices pop the fill in different cycles, and the reports
       of slice 0 no longer describe the others.

Under continuous reads of its bank the fill is denied without bound in the
base design. In the counterexample of ``bank_arbiter_fill_bound``, B issues
two steps to bank 0, then A two, then B two, and so on. Each operand's credits
return in time for its next pair, so bank 0 has a read in every cycle and the
pattern repeats for as long as the walker issues. This is expected in the base,
where fills are meant to go to banks that A and B do not read, and ECO 1 ends
it by granting the fill after four consecutive denials. The base model still
proves that the fill lands once the reads of its bank pause.

Release of waiting tiles
~~~~~~~~~~~~~~~~~~~~~~~~

The walker used to compare ``bar_phase`` with the parity of the head tile
only, and the producers had to hold the first fill of a barrier's next phase
until every TILE of the previous phase had started, which it sees only at the
operand ports. Without that rule, a tile that waits behind others or for
staging while its barrier runs through its own phase and the next one finds
the bit back at its parity when it reaches the head, and hangs
(``barrier_fault4``). The release bit of each queued tile cures this, and the
fill rule is replaced by the second rule above, which only orders
descriptors. Under that rule every TILE is queued while the bit is away from
its parity for at least one cycle, so the release is never missed. The model
finds no error or deadlock with these rules, and it fails when either the
producer rule (``barrier_fault2``) or the kept release (``barrier_fault4``) is
taken out.

Note that the fills of the next phase can now land before a waiting tile has
read its rows. A producer that reuses the same rows for the next phase must
still wait for that tile's last rows (``opa_last`` and ``opb_last``).

Counterexamples and testbench cases
-----------------------------------

Every counterexample becomes a directed case in the testbench. Cycle numbers
below count from the first cycle after reset.

.. list-table::
   :header-rows: 1

   * - Variant
     - Broken rule
     - Counterexample
     - Bench run and case
   * - ``barrier_fault1``
     - ARM applied before the landing in a shared cycle
     - Cycle 1 accepts ARM 0 (32 bytes) and a 32-byte fill of barrier 0,
       cycle 3 a TILE on barrier 0, cycle 4 the ARM of the next phase. In
       cycle 5 the final landing and the ARM meet, and the ARM finds the
       barrier armed.
     - Run ``barriers``, the DR-6 case of a completing landing and the next
       ARM around the cycle in which they meet. The phase flips, the barrier
       is armed with the new count and no flag is set.
   * - ``barrier_fault3``
     - producer arms the next phase once its last fill is accepted
     - Cycle 1 accepts ARM 0, cycle 2 the TILE and a 32-byte fill, cycle 3
       the next ARM. The fill is denied its bank in cycle 4, when the ARM is
       applied to the armed barrier.
     - Run ``barriers``, the DR-6 case of a second ARM on an armed barrier.
       ``arm_armed`` is set and the barrier keeps its count and phase. The
       bench asserts only the first two producer rules, not this one.
   * - ``barrier_fault2``
     - producer arms the next phase before the TILE of this one
     - Cycle 1 accepts ARM 0 (32 bytes) and a 32-byte fill of barrier 0,
       cycle 4 the ARM of the next phase and its 32-byte fill, cycle 8 the
       TILE of phase 0. The phase bit flips in cycle 5 and back in cycle 8,
       so the TILE is decoded in cycle 9 at its parity and waits for a third
       flip.
     - Run ``barriers``, the walker's wait on parity for one and for two
       flips. The bench asserts only the first two producer rules, so the
       hang itself is shown by the model alone.
   * - ``barrier_fault4``
     - walker compares the phase at the head only
     - Cycle 1 accepts ARM 0 and a 32-byte fill of barrier 0, cycle 3 the
       TILE, cycle 4 the next ARM and its 32-byte fill. Phase 0 completes in
       cycle 5, staging has no room in cycles 6 to 8, and phase 1 completes
       in cycle 8. From cycle 9 the head tile sees its parity again.
     - No directed case in the bench yet. The reference model's vectors hold
       the same case with the tile behind another tile, and the bench model
       replays them.
   * - ``bank_arbiter_fault1``
     - fixed A-over-B priority
     - A and B are issued to bank 0 in cycle 1 and A again in cycle 2. B
       loses in cycles 3 and 4.
     - Run ``collide``, A and B on one bank. Both progress and every row is
       checked. The exact alternation is checked to the cycle in the
       one-bank chain of run ``transpose``.
   * - ``bank_arbiter_fault2``
     - a slice whose mask bit is clear lets the fill go without the bank
     - Cycle 1 issues B to bank 0 and a fill of bank 0 that writes slice 0
       only. In cycle 3 slice 1 pops the fill while slice 0 holds it.
     - Run ``transpose``, the DR-2 case of a fill with a partial mask against
       a read of the same bank. The top's lockstep assertion checks that every
       slice reports the same pops in every cycle.
   * - ``bank_arbiter_fill_bound``
     - none, the base checked against ECO 1's bound
     - B, B, A, A, B issued to bank 0 from cycle 1 with a fill of bank 0 in
       cycle 1. The fill is denied from cycle 3 to cycle 7 and on.
     - Run ``collide``, a fill waiting for the bank that A and B read. It
       lands once the reads pause. The bench does not count its denials.
