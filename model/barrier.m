-- Barrier protocol model

const
  BARRIERS: 2;
  PHASES: 2;
  PHASE_CHUNKS: 2;
  TILE_DEPTH: 2;
  FILL_DEPTH: 2;

  -- Select a broken rule for the negative runs
  --   0  none
  --   1  ARM applied before the landing in a shared cycle
  --   2  producer arms the next phase before the TILE of this one
  --   3  producer arms the next phase once its last fill is accepted
  --   4  walker compares the phase at the head only, with no kept release
  FAULT: 0;

type
  barrier_t: 0..BARRIERS-1;
  phase_t: 0..PHASES-1;
  phase_count_t: 0..PHASES;
  chunks_t: 0..PHASE_CHUNKS;
  bit_t: 0..1;
  kind_t: enum { ARM, TILE };

  descriptor_t: record
    valid: boolean;
    kind: kind_t;
    barrier: barrier_t;
    phase: phase_t;
    stray: boolean;
  end;

  tile_t: record
    valid: boolean;
    barrier: barrier_t;
    phase: phase_t;
    released: boolean;
  end;

  fill_t: record
    valid: boolean;
    barrier: barrier_t;
    chunks: chunks_t;
    phase: phase_t;
    oversize: boolean;
  end;

  barrier_state_t: record
    count: chunks_t;
    armed: boolean;
    phase: bit_t;
  end;

  producer_t: record
    arms: phase_count_t;
    sent: chunks_t;
    tiles: phase_count_t;
  end;

  tracker_t: record
    applied: phase_count_t;
    done: phase_count_t;
    landed: chunks_t;
    taken: phase_count_t;
  end;

var
  -- Descriptor path and tile queue
  desc_ready: boolean;
  decode: descriptor_t;
  tiles: array [0..TILE_DEPTH-1] of tile_t;

  -- Fill path
  fill_ready: boolean;
  fill_command: fill_t;
  fill_queue: array [0..FILL_DEPTH-1] of fill_t;
  fill_report: fill_t;
  fill_apply: fill_t;

  -- Barriers and error flags
  bar: array [barrier_t] of barrier_state_t;
  arm_armed: boolean;
  over_landing: boolean;
  over_arrival: boolean;

  -- Producer and reference state
  producer: array [barrier_t] of producer_t;
  tracker: array [barrier_t] of tracker_t;
  stray_arm_sent: boolean;
  stray_arm_applied: boolean;
  oversize_sent: boolean;
  oversize_applied: boolean;

-- Empty slots

procedure clear_descriptor(var d: descriptor_t);
begin
  undefine d;
  d.valid := false;
end;

procedure clear_tile(var t: tile_t);
begin
  undefine t;
  t.valid := false;
end;

procedure clear_fill(var f: fill_t);
begin
  undefine f;
  f.valid := false;
end;

function tile_count(): 0..TILE_DEPTH;
var n: 0..TILE_DEPTH;
begin
  n := 0;
  for i: 0..TILE_DEPTH-1 do
    if tiles[i].valid then n := n + 1; end;
  end;
  return n;
end;

function fill_queue_count(): 0..FILL_DEPTH;
var n: 0..FILL_DEPTH;
begin
  n := 0;
  for i: 0..FILL_DEPTH-1 do
    if fill_queue[i].valid then n := n + 1; end;
  end;
  return n;
end;

-- True while a byte-carrying fill of barrier b has not yet been granted a bank
function fill_before_landing(b: barrier_t): boolean;
begin
  if fill_command.valid & fill_command.barrier = b & fill_command.chunks > 0 then
    return true;
  end;
  for i: 0..FILL_DEPTH-1 do
    if fill_queue[i].valid & fill_queue[i].barrier = b & fill_queue[i].chunks > 0 then
      return true;
    end;
  end;
  return false;
end;

-- True while bar_phase differs from the tile's parity
function phase_left(b: barrier_t; phase: phase_t): boolean;
begin
  return bar[b].phase != phase % 2;
end;

-- True when the walker would take the head tile if staging has room
function tile_ready(): boolean;
begin
  return tiles[0].valid & (tiles[0].released | phase_left(tiles[0].barrier, tiles[0].phase));
end;

-- Producer rules

-- desc_kind: 0 none, 1 ARM, 2 TILE, 3 a second ARM on an armed barrier
function desc_legal(desc_kind: 0..3; b: barrier_t): boolean;
var p: producer_t;
begin
  if desc_kind = 0 then return b = 0; end;
  if !desc_ready then return false; end;
  p := producer[b];

  switch desc_kind
  case 1:
    if p.arms = PHASES then return false; end;
    if p.arms = 0 then return true; end;
    if p.sent != PHASE_CHUNKS then return false; end;
    if FAULT != 2 & p.tiles < p.arms then return false; end;
    -- The ARM is applied one cycle after it is accepted, so it may not come
    -- before the final landing of the previous phase is one cycle from being
    -- applied. The fill report stage is that point.
    return FAULT = 3 | !fill_before_landing(b);
  case 2:
    return p.tiles < p.arms;
  case 3:
    -- Send it only while bytes of the phase are still unsent, so the barrier
    -- is certain to be armed when the ARM is applied.
    return !stray_arm_sent & p.arms > 0 & p.sent < PHASE_CHUNKS;
  end;
  return false;
end;

-- fill_kind: 0 none, 1 one chunk, 2 two chunks, 3 empty mask, 4 oversize
function fill_legal(fill_kind: 0..4; b: barrier_t;
                    desc_kind: 0..3; desc_barrier: barrier_t): boolean;
var
  arms: phase_count_t;
  sent: chunks_t;
begin
  if fill_kind = 0 then return b = 0; end;
  if !fill_ready then return false; end;
  if fill_kind = 3 then return true; end;

  -- Count an ARM accepted in this cycle
  arms := producer[b].arms;
  sent := producer[b].sent;
  if desc_kind = 1 & desc_barrier = b then
    arms := arms + 1;
    sent := 0;
  end;
  if arms = 0 then return false; end;

  if fill_kind <= 2 then
    return sent + fill_kind <= PHASE_CHUNKS;
  end;
  return !oversize_sent & sent + 1 = PHASE_CHUNKS;
end;

-- Barrier update

procedure apply_landing(b: barrier_t);
var landed: 0..PHASE_CHUNKS + 2;
begin
  if bar[b].armed then
    if fill_apply.chunks < bar[b].count then
      bar[b].count := bar[b].count - fill_apply.chunks;
    else
      if fill_apply.chunks > bar[b].count then
        over_landing := true;
      end;
      bar[b].count := 0;
      bar[b].armed := false;
      bar[b].phase := 1 - bar[b].phase;
    end;
  else
    over_arrival := true;
  end;

  -- Track the bytes of each phase
  assert fill_apply.phase = tracker[b].done "fill lands in its own phase";
  landed := tracker[b].landed + fill_apply.chunks;
  if landed >= PHASE_CHUNKS then
    tracker[b].done := tracker[b].done + 1;
    tracker[b].landed := 0;
  else
    tracker[b].landed := landed;
  end;
  if fill_apply.oversize then
    oversize_applied := true;
  end;
end;

procedure apply_arm(b: barrier_t);
begin
  if bar[b].armed then
    arm_armed := true;
    assert decode.stray "only a second ARM meets an armed barrier";
    stray_arm_applied := true;
  else
    assert !decode.stray "second ARM finds the barrier armed";
    bar[b].count := PHASE_CHUNKS;
    bar[b].armed := true;
    tracker[b].applied := tracker[b].applied + 1;
  end;
end;

-- One core clock cycle

procedure cycle(desc_kind: 0..3; desc_barrier: barrier_t;
                fill_kind: 0..4; fill_barrier: barrier_t;
                bank_free: boolean; stage_free: boolean);
var
  head: tile_t;
  landing: boolean;
  arming: boolean;
  granted: fill_t;
  count: 0..TILE_DEPTH + 1;
  in_flight: 0..FILL_DEPTH + 2;
  entering: boolean;
begin
  -- Compare a decoded TILE with the registered phase
  entering := FAULT != 4 & decode.valid & decode.kind = TILE &
              phase_left(decode.barrier, decode.phase);

  -- Take the head tile
  head := tiles[0];
  if tile_ready() & stage_free then
    assert tracker[head.barrier].done > head.phase
      "tile starts only once its own phase has landed";
    tracker[head.barrier].taken := tracker[head.barrier].taken + 1;
    for i: 0..TILE_DEPTH-2 do
      tiles[i] := tiles[i + 1];
    end;
    clear_tile(tiles[TILE_DEPTH-1]);
  end;

  -- Update the barriers, landing first
  for b: barrier_t do
    landing := fill_apply.valid & fill_apply.barrier = b & fill_apply.chunks > 0;
    arming := decode.valid & decode.kind = ARM & decode.barrier = b;
    if FAULT = 1 then
      if arming then apply_arm(b); end;
      if landing then apply_landing(b); end;
    else
      if landing then apply_landing(b); end;
      if arming then apply_arm(b); end;
    end;
  end;

  -- Push a decoded TILE
  if decode.valid & decode.kind = TILE then
    count := tile_count();
    assert count < TILE_DEPTH "tile queue overflow";
    tiles[count].valid := true;
    tiles[count].barrier := decode.barrier;
    tiles[count].phase := decode.phase;
    tiles[count].released := entering;
  end;

  -- Keep each release
  -- This compares with bar_phase as the next cycle will see it. That cycle
  -- would set the same bits before its walker looks, and setting them here
  -- saves states that differ only in such a bit.
  if FAULT != 4 then
    for i: 0..TILE_DEPTH-1 do
      if tiles[i].valid & phase_left(tiles[i].barrier, tiles[i].phase) then
        tiles[i].released := true;
      end;
    end;
  end;

  -- Advance the fill pipeline
  fill_apply := fill_report;
  clear_fill(granted);
  if fill_queue[0].valid & bank_free then
    granted := fill_queue[0];
    for i: 0..FILL_DEPTH-2 do
      fill_queue[i] := fill_queue[i + 1];
    end;
    clear_fill(fill_queue[FILL_DEPTH-1]);
  end;
  fill_report := granted;
  if fill_command.valid then
    count := fill_queue_count();
    assert count < FILL_DEPTH "fill queue overflow";
    fill_queue[count] := fill_command;
  end;

  -- Accept a descriptor
  clear_descriptor(decode);
  if desc_kind != 0 then
    decode.valid := true;
    decode.kind := (desc_kind = 2 ? TILE : ARM);
    decode.barrier := desc_barrier;
    decode.stray := desc_kind = 3;
    if desc_kind = 1 then
      decode.phase := producer[desc_barrier].arms;
      producer[desc_barrier].arms := producer[desc_barrier].arms + 1;
      producer[desc_barrier].sent := 0;
    elsif desc_kind = 2 then
      decode.phase := producer[desc_barrier].tiles;
      producer[desc_barrier].tiles := producer[desc_barrier].tiles + 1;
    else
      decode.phase := producer[desc_barrier].arms - 1;
    end;
    if desc_kind = 3 then
      stray_arm_sent := true;
    end;
  end;

  -- Accept a fill
  clear_fill(fill_command);
  if fill_kind != 0 then
    fill_command.valid := true;
    fill_command.barrier := fill_barrier;
    fill_command.oversize := fill_kind = 4;
    if fill_kind = 3 then
      fill_command.chunks := 0;
      fill_command.phase := 0;
    elsif fill_kind = 4 then
      fill_command.chunks := 2;
      fill_command.phase := producer[fill_barrier].arms - 1;
      producer[fill_barrier].sent := PHASE_CHUNKS;
      oversize_sent := true;
    else
      fill_command.chunks := fill_kind;
      fill_command.phase := producer[fill_barrier].arms - 1;
      producer[fill_barrier].sent := producer[fill_barrier].sent + fill_kind;
    end;
  end;

  -- Register the ready outputs
  desc_ready := tile_count() + (decode.valid ? 1 : 0) < TILE_DEPTH;
  in_flight := fill_queue_count();
  if fill_command.valid then in_flight := in_flight + 1; end;
  if fill_report.valid then in_flight := in_flight + 1; end;
  fill_ready := in_flight < FILL_DEPTH;
end;

ruleset desc_kind: 0..3; desc_barrier: barrier_t;
        fill_kind: 0..4; fill_barrier: barrier_t;
        bank_free: boolean; stage_free: boolean do
  -- A busy bank or full staging is only chosen where it can delay something
  rule "cycle"
    (bank_free | fill_queue[0].valid) & (stage_free | tile_ready()) &
    desc_legal(desc_kind, desc_barrier) &
    fill_legal(fill_kind, fill_barrier, desc_kind, desc_barrier)
  ==>
  begin
    cycle(desc_kind, desc_barrier, fill_kind, fill_barrier, bank_free, stage_free);
  end;
end;

startstate "reset"
begin
  desc_ready := true;
  clear_descriptor(decode);
  for i: 0..TILE_DEPTH-1 do clear_tile(tiles[i]); end;

  fill_ready := true;
  clear_fill(fill_command);
  for i: 0..FILL_DEPTH-1 do clear_fill(fill_queue[i]); end;
  clear_fill(fill_report);
  clear_fill(fill_apply);

  for b: barrier_t do
    bar[b].count := 0;
    bar[b].armed := false;
    bar[b].phase := 0;
    producer[b].arms := 0;
    producer[b].sent := 0;
    producer[b].tiles := 0;
    tracker[b].applied := 0;
    tracker[b].done := 0;
    tracker[b].landed := 0;
    tracker[b].taken := 0;
  end;
  arm_armed := false;
  over_landing := false;
  over_arrival := false;
  stray_arm_sent := false;
  stray_arm_applied := false;
  oversize_sent := false;
  oversize_applied := false;
end;

-- Barrier state against the reference

invariant "phase bit counts completed phases"
  forall b: barrier_t do bar[b].phase = tracker[b].done % 2 end;

invariant "armed while a phase is open"
  forall b: barrier_t do bar[b].armed = (tracker[b].applied > tracker[b].done) end;

invariant "pending count"
  forall b: barrier_t do
    bar[b].count = (bar[b].armed ? PHASE_CHUNKS - tracker[b].landed : 0)
  end;

invariant "arm_armed only for a second ARM" arm_armed = stray_arm_applied;

invariant "over_landing only for an oversize fill" over_landing = oversize_applied;

invariant "no bytes reach a completed phase" !over_arrival;

invariant "tile released only once its phase has landed"
  forall i: 0..TILE_DEPTH-1 do
    tiles[i].valid & tiles[i].released -> tracker[tiles[i].barrier].done > tiles[i].phase
  end;

-- A tile at its parity again after two flips would need a third one. The
-- model has no third phase, so such a tile would also break the liveness
-- property below, but only after the full search.
invariant "no tile waits for a third flip"
  forall i: 0..TILE_DEPTH-1 do
    tiles[i].valid & tracker[tiles[i].barrier].done > tiles[i].phase + 1 ->
    tiles[i].released | phase_left(tiles[i].barrier, tiles[i].phase)
  end;

-- Deadlock

liveness "every phase completes and every tile starts"
  forall b: barrier_t do
    producer[b].arms = PHASES & producer[b].sent = PHASE_CHUNKS &
    producer[b].tiles = PHASES & tracker[b].taken = PHASES
  end;

-- Cases that must be reached

cover "landing and ARM on one barrier in one cycle"
  exists b: barrier_t do
    fill_apply.valid & fill_apply.barrier = b & fill_apply.chunks > 0 &
    tracker[b].landed + fill_apply.chunks >= PHASE_CHUNKS &
    decode.valid & decode.kind = ARM & decode.barrier = b & !decode.stray
  end;

cover "ARM waits behind a full tile queue"
  !desc_ready & tiles[TILE_DEPTH-1].valid &
  exists b: barrier_t do
    producer[b].arms < PHASES & producer[b].arms > 0 &
    producer[b].tiles = producer[b].arms &
    producer[b].sent = PHASE_CHUNKS
  end;

cover "fill and its ARM accepted in one cycle"
  exists b: barrier_t do
    decode.valid & decode.kind = ARM & decode.barrier = b & !decode.stray &
    fill_command.valid & fill_command.barrier = b & fill_command.chunks > 0
  end;

cover "second ARM flagged" arm_armed;

cover "oversize landing flagged" over_landing;

cover "landing with an empty mask on an idle barrier"
  exists b: barrier_t do
    fill_apply.valid & fill_apply.barrier = b & fill_apply.chunks = 0 & !bar[b].armed
  end;

-- With two entries the queue cannot take the next ARM behind a second tile,
-- so the waiting tile is reached at the head, held there by staging.
cover "tile waits while its barrier runs the next phase too"
  exists i: 0..TILE_DEPTH-1 do
    tiles[i].valid & tracker[tiles[i].barrier].done > tiles[i].phase + 1
  end;

cover "tile queue full while its head waits"
  tiles[TILE_DEPTH-1].valid & !tile_ready();
