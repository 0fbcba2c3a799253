-- Bank arbiter model

const
  SLICES: 2;
  MASKS: 4;
  BANKS: 2;
  STEP_DEPTH: 2;
  FILL_DEPTH: 2;
  FILL_WAIT_LIMIT: 5;

  -- Select a broken rule for the negative runs
  --   0  none
  --   1  fixed A-over-B priority
  --   2  a slice whose fill mask bit is clear lets the fill go without the bank
  FAULT: 0;

  -- Hold the fill to four consecutive denials. Only ECO 1 meets this, so the
  -- base fails it.
  FILL_BOUND: false;

type
  slice_t: 0..SLICES-1;
  bank_t: 0..BANKS-1;
  sequence_t: 0..1;

  step_t: record
    valid: boolean;
    bank: bank_t;
    sequence: sequence_t;
  end;

  fill_t: record
    valid: boolean;
    bank: bank_t;
    write: boolean;
    sequence: sequence_t;
  end;

  fill_command_t: record
    valid: boolean;
    bank: bank_t;
    mask: array [slice_t] of boolean;
    sequence: sequence_t;
  end;

  grant_t: record
    a: boolean;
    b: boolean;
    fill: boolean;
    collision: boolean;
  end;

  step_queue_t: array [0..STEP_DEPTH-1] of step_t;
  fill_queue_t: array [0..FILL_DEPTH-1] of fill_t;

  slice_state_t: record
    step_a: step_queue_t;
    step_b: step_queue_t;
    fill: fill_queue_t;
    b_first: boolean;
    step_a_pop: boolean;
    step_b_pop: boolean;
    fill_pop: boolean;
  end;

var
  -- Commands in flight to the slices
  step_a_command: step_t;
  step_b_command: step_t;
  fill_command: fill_command_t;

  -- Credit counters at the top, fed by slice 0
  a_count: 0..STEP_DEPTH;
  b_count: 0..STEP_DEPTH;
  fill_count: 0..FILL_DEPTH;
  a_issue: sequence_t;
  b_issue: sequence_t;
  fill_issue: sequence_t;

  slices: array [slice_t] of slice_state_t;

  -- Reference order and waiting times
  a_expect: sequence_t;
  b_expect: sequence_t;
  fill_expect: sequence_t;
  a_wait: 0..2;
  b_wait: 0..2;
  fill_wait: 0..FILL_WAIT_LIMIT;

-- Empty slots

procedure clear_step(var s: step_t);
begin
  undefine s;
  s.valid := false;
end;

procedure clear_fill(var f: fill_t);
begin
  undefine f;
  f.valid := false;
end;

procedure clear_fill_command(var f: fill_command_t);
begin
  undefine f;
  f.valid := false;
end;

procedure push_step(var queue: step_queue_t; s: step_t);
var placed: boolean;
begin
  placed := false;
  for i: 0..STEP_DEPTH-1 do
    if !placed & !queue[i].valid then
      queue[i] := s;
      placed := true;
    end;
  end;
  assert placed "step queue overflow";
end;

procedure pop_step(var queue: step_queue_t);
begin
  for i: 0..STEP_DEPTH-2 do
    queue[i] := queue[i + 1];
  end;
  clear_step(queue[STEP_DEPTH-1]);
end;

procedure push_fill(var queue: fill_queue_t; f: fill_t);
var placed: boolean;
begin
  placed := false;
  for i: 0..FILL_DEPTH-1 do
    if !placed & !queue[i].valid then
      queue[i] := f;
      placed := true;
    end;
  end;
  assert placed "fill queue overflow";
end;

procedure pop_fill(var queue: fill_queue_t);
begin
  for i: 0..FILL_DEPTH-2 do
    queue[i] := queue[i + 1];
  end;
  clear_fill(queue[FILL_DEPTH-1]);
end;

-- Arbitration in one slice

function arbitrate(s: slice_t): grant_t;
var
  q: slice_state_t;
  g: grant_t;
  a_request: boolean;
  b_request: boolean;
  fill_request: boolean;
  a_bank: bank_t;
  b_bank: bank_t;
  fill_bank: bank_t;
  users: 0..3;
begin
  q := slices[s];
  a_request := q.step_a[0].valid;
  b_request := q.step_b[0].valid;
  fill_request := q.fill[0].valid;
  if a_request then a_bank := q.step_a[0].bank; end;
  if b_request then b_bank := q.step_b[0].bank; end;
  if fill_request then fill_bank := q.fill[0].bank; end;

  -- Alternate A and B on one bank
  g.collision := a_request & b_request & a_bank = b_bank;
  if FAULT = 1 then
    g.a := a_request;
    g.b := b_request & !g.collision;
  else
    g.a := a_request & !(g.collision & q.b_first);
    g.b := b_request & !(g.collision & !q.b_first);
  end;

  -- Give the fill a bank that no read asks for
  g.fill := fill_request &
            !(a_request & a_bank = fill_bank) &
            !(b_request & b_bank = fill_bank);
  if FAULT = 2 & fill_request & !q.fill[0].write then
    g.fill := true;
  end;

  -- Check one user per bank
  for k: bank_t do
    users := 0;
    if g.a & a_bank = k then users := users + 1; end;
    if g.b & b_bank = k then users := users + 1; end;
    if g.fill & fill_bank = k & (FAULT != 2 | q.fill[0].write) then
      users := users + 1;
    end;
    assert users <= 1 "two grants on one bank";
  end;

  return g;
end;

-- One core clock cycle

procedure cycle(a_choice: 0..BANKS; b_choice: 0..BANKS;
                fill_choice: 0..BANKS; fill_mask: 0..MASKS-1);
var
  bits: 0..MASKS-1;
  grants: array [slice_t] of grant_t;
  g: grant_t;
  s_fill: fill_t;
begin
  -- Arbitrate in every slice
  for s: slice_t do
    grants[s] := arbitrate(s);
  end;
  g := grants[0];
  for s: slice_t do
    assert grants[s] = g "slices grant differently";
  end;

  -- Track waiting heads in slice 0
  if slices[0].step_a[0].valid & !g.a then
    if a_wait < 2 then a_wait := a_wait + 1; end;
  else
    a_wait := 0;
  end;
  if slices[0].step_b[0].valid & !g.b then
    if b_wait < 2 then b_wait := b_wait + 1; end;
  else
    b_wait := 0;
  end;
  if slices[0].fill[0].valid & !g.fill then
    if fill_wait < FILL_WAIT_LIMIT then fill_wait := fill_wait + 1; end;
  else
    fill_wait := 0;
  end;

  -- Check queue order at the grant
  for s: slice_t do
    if g.a then
      assert slices[s].step_a[0].sequence = a_expect "A steps out of order";
    end;
    if g.b then
      assert slices[s].step_b[0].sequence = b_expect "B steps out of order";
    end;
    if g.fill then
      assert slices[s].fill[0].sequence = fill_expect "fills out of order";
    end;
  end;
  if g.a then a_expect := 1 - a_expect; end;
  if g.b then b_expect := 1 - b_expect; end;
  if g.fill then fill_expect := 1 - fill_expect; end;

  -- Return credits from the reports of slice 0
  if slices[0].step_a_pop then a_count := a_count - 1; end;
  if slices[0].step_b_pop then b_count := b_count - 1; end;
  if slices[0].fill_pop then fill_count := fill_count - 1; end;

  -- Pop granted heads and register the reports
  for s: slice_t do
    if g.a then pop_step(slices[s].step_a); end;
    if g.b then pop_step(slices[s].step_b); end;
    if g.fill then pop_fill(slices[s].fill); end;
    if g.collision then slices[s].b_first := !slices[s].b_first; end;
    slices[s].step_a_pop := g.a;
    slices[s].step_b_pop := g.b;
    slices[s].fill_pop := g.fill;
  end;

  -- Push the commands of the previous cycle
  for s: slice_t do
    if step_a_command.valid then push_step(slices[s].step_a, step_a_command); end;
    if step_b_command.valid then push_step(slices[s].step_b, step_b_command); end;
    if fill_command.valid then
      s_fill.valid := true;
      s_fill.bank := fill_command.bank;
      s_fill.write := fill_command.mask[s];
      s_fill.sequence := fill_command.sequence;
      push_fill(slices[s].fill, s_fill);
    end;
  end;

  -- Issue new steps and accept a fill
  clear_step(step_a_command);
  if a_choice != 0 then
    step_a_command.valid := true;
    step_a_command.bank := a_choice - 1;
    step_a_command.sequence := a_issue;
    a_issue := 1 - a_issue;
    a_count := a_count + 1;
  end;
  clear_step(step_b_command);
  if b_choice != 0 then
    step_b_command.valid := true;
    step_b_command.bank := b_choice - 1;
    step_b_command.sequence := b_issue;
    b_issue := 1 - b_issue;
    b_count := b_count + 1;
  end;
  clear_fill_command(fill_command);
  if fill_choice != 0 then
    fill_command.valid := true;
    fill_command.bank := fill_choice - 1;
    bits := fill_mask;
    for s: slice_t do
      fill_command.mask[s] := bits % 2 = 1;
      bits := bits / 2;
    end;
    fill_command.sequence := fill_issue;
    fill_issue := 1 - fill_issue;
    fill_count := fill_count + 1;
  end;
end;

-- The walker issues while its credits last, the fill port accepts while
-- fill_ready is high, and either may stay idle in any cycle. An empty fill
-- mask is left out because it arbitrates exactly as a full one.
ruleset a_choice: 0..BANKS; b_choice: 0..BANKS;
        fill_choice: 0..BANKS; fill_mask: 0..MASKS-1 do
  rule "cycle"
    (a_choice = 0 | a_count < STEP_DEPTH) &
    (b_choice = 0 | b_count < STEP_DEPTH) &
    (fill_choice = 0 | fill_count < FILL_DEPTH) &
    (fill_choice = 0 ? fill_mask = 0 : fill_mask != 0)
  ==>
  begin
    cycle(a_choice, b_choice, fill_choice, fill_mask);
  end;
end;

startstate "reset"
begin
  clear_step(step_a_command);
  clear_step(step_b_command);
  clear_fill_command(fill_command);
  a_count := 0;
  b_count := 0;
  fill_count := 0;
  a_issue := 0;
  b_issue := 0;
  fill_issue := 0;
  for s: slice_t do
    for i: 0..STEP_DEPTH-1 do
      clear_step(slices[s].step_a[i]);
      clear_step(slices[s].step_b[i]);
    end;
    for i: 0..FILL_DEPTH-1 do
      clear_fill(slices[s].fill[i]);
    end;
    slices[s].b_first := false;
    slices[s].step_a_pop := false;
    slices[s].step_b_pop := false;
    slices[s].fill_pop := false;
  end;
  a_expect := 0;
  b_expect := 0;
  fill_expect := 0;
  a_wait := 0;
  b_wait := 0;
  fill_wait := 0;
end;

-- Fairness

invariant "A loses at most one collision in a row" a_wait <= 1;

invariant "B loses at most one collision in a row" b_wait <= 1;

invariant "fill denied at most four times in a row"
  !FILL_BOUND | fill_wait <= 4;

-- Deadlock

liveness "every queue drains"
  !step_a_command.valid & !step_b_command.valid & !fill_command.valid &
  forall s: slice_t do
    !slices[s].step_a[0].valid & !slices[s].step_b[0].valid & !slices[s].fill[0].valid
  end;

-- Cases that must be reached

cover "A, B and the fill on one bank"
  slices[0].step_a[0].valid & slices[0].step_b[0].valid & slices[0].fill[0].valid &
  slices[0].step_a[0].bank = slices[0].step_b[0].bank &
  slices[0].step_a[0].bank = slices[0].fill[0].bank;

cover "A loses a collision" a_wait = 1;

cover "B loses a collision" b_wait = 1;

cover "fill denied five times in a row" fill_wait = FILL_WAIT_LIMIT;

cover "fill written in one slice only, waiting behind a read"
  fill_wait > 0 & slices[0].fill[0].write != slices[1].fill[0].write;

cover "A step queue full" slices[0].step_a[STEP_DEPTH-1].valid;

cover "B step queue full" slices[0].step_b[STEP_DEPTH-1].valid;

cover "fill queue full" slices[0].fill[FILL_DEPTH-1].valid;
