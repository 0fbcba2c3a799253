// Conversano-SMF top-level testbench

module smf_tb;
  import smf_tb_pkg::*;

  `include "smf_model_vectors.svh"

  // Run options
  string test_name = "workload";
  int seed = 1;
  real period_ns = 0.943;
  real apb_period_ns = 10.0;
  int depth [2];
  int latency = 2;
  int latency_jitter = 0;
  int fill_stall = 0;
  int desc_stall = 0;
  bit rogue_credits = 0;
  int engine_lead = 0;
  bit engine_ignores_ready = 0;
  string break_case = "";
  int land_delay = 3;
  int watchdog_cycles = 60000;

  // Clocks, resets and ports
  `include "smf_tb_clocks.svh"

  logic [11:0] apb_addr = '0;
  logic apb_sel = 1'b0;
  logic apb_enable = 1'b0;
  logic apb_write = 1'b0;
  logic [31:0] apb_wdata = '0;
  wire [31:0] apb_rdata;
  wire apb_ready;
  wire apb_slverr;

  logic desc_valid = 1'b0;
  logic [63:0] desc_data = '0;
  wire desc_ready;
  wire [15:0] bar_phase;

  logic fill_valid = 1'b0;
  logic [9:0] fill_row = '0;
  logic [7:0] fill_mask = '0;
  logic [3:0] fill_barrier = '0;
  logic [1023:0] fill_data = '0;
  wire fill_ready;

  wire opa_valid;
  wire opa_last;
  wire [1023:0] opa_data;
  logic opa_credit = 1'b0;
  wire opa_ready;
  wire opb_valid;
  wire opb_last;
  wire [1023:0] opb_data;
  logic opb_credit = 1'b0;
  wire opb_ready;

  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [9:0] scan_in = '0;
  wire [9:0] scan_out;

  smf_top dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .apb_clk      (apb_clk),
    .apb_rst_n    (apb_rst_n),
    .apb_addr     (apb_addr),
    .apb_sel      (apb_sel),
    .apb_enable   (apb_enable),
    .apb_write    (apb_write),
    .apb_wdata    (apb_wdata),
    .apb_rdata    (apb_rdata),
    .apb_ready    (apb_ready),
    .apb_slverr   (apb_slverr),
    .desc_valid   (desc_valid),
    .desc_data    (desc_data),
    .desc_ready   (desc_ready),
    .bar_phase    (bar_phase),
    .fill_valid   (fill_valid),
    .fill_row     (fill_row),
    .fill_mask    (fill_mask),
    .fill_barrier (fill_barrier),
    .fill_data    (fill_data),
    .fill_ready   (fill_ready),
    .opa_valid    (opa_valid),
    .opa_last     (opa_last),
    .opa_data     (opa_data),
    .opa_credit   (opa_credit),
    .opb_valid    (opb_valid),
    .opb_last     (opb_last),
    .opb_data     (opb_data),
    .opb_credit   (opb_credit),
    .opa_ready    (opa_ready),
    .opb_ready    (opb_ready),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Bench state
  smf_model model;
  int cycle = 0;
  int rise_edges = 0;
  int start_edges = 0;
  int apb_start_edges = 0;
  int r0_cycle = -1;
  int first_r0 = -1;
  int fall_cycle = -1;
  real fall_ns = 0.0;
  real r0_ns = 0.0;
  real core_edge_ns = 0.0;
  int failures = 0;
  logic [31:0] random_state = 32'h1234_5678;

  // Random numbers of the bench's own, so every simulator draws the same stimulus
  function automatic int random_range(int low, int high);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    if (high <= low)
      return low;
    return low + int'(random_state % (high - low + 1));
  endfunction

  function automatic logic [1023:0] random_row();
    logic [1023:0] value;
    for (int word = 0; word < 32; word++)
      value[32*word +: 32] = 32'(random_range(0, 32'h7FFF_FFFF));
    return value;
  endfunction

  function automatic void fail(string message);
    failures++;
    $display("BENCH FAIL %0.3f ns, cycle %0d: %s", $realtime, cycle, message);
    if (failures >= 8) begin
      $display("BENCH FAIL: stopped after %0d errors", failures);
      $finish;
    end
  endfunction

  // --------------------------------------------------------------------------
  // Producers

  typedef struct {
    int row;
    logic [7:0] mask;
    int barrier;
    int generation;
    int at;
    bit stray;
    int arm_index;
    int tag;
  } fill_item_t;

  typedef struct {
    logic [63:0] word;
    int at;
    bit deliberate;
    int arm_index;
    int tag;
  } desc_item_t;

  fill_item_t fill_queue [$];
  desc_item_t desc_queue [$];
  int fill_done [int];
  int desc_done [int];
  int next_tag = 1;
  int generation = 1;
  int tiles_pushed = 0;

  // ARMs that the control processor has sent on each barrier since reset
  int arms_sent [BARRIERS];

  // A fill belongs to the last ARM sent on its barrier before it
  function automatic int push_fill(int row, logic [7:0] mask, int barrier, bit stray = 0,
                                   int at = 0);
    fill_item_t item;
    item.row = row % ROWS;
    item.mask = mask;
    item.barrier = barrier;
    item.generation = generation++;
    item.at = at;
    item.stray = stray;
    item.arm_index = arms_sent[barrier] - 1;
    item.tag = next_tag++;
    fill_queue.push_back(item);
    return item.tag;
  endfunction

  // A deliberate descriptor breaks a producer rule on purpose and is not asserted.
  // A TILE belongs to the last ARM sent on its barrier, or to the one arm_offset
  // ARMs from it, which lets a run send a TILE early or late on purpose.
  function automatic int push_desc(logic [63:0] word, int at = 0, bit deliberate = 0,
                                   int arm_offset = 0);
    desc_item_t item;
    int barrier;
    barrier = int'(word[51:48]);
    item.word = word;
    item.at = at;
    item.deliberate = deliberate;
    item.arm_index = -1;
    item.tag = next_tag++;
    if (word[63:60] == 4'd1) begin
      item.arm_index = arms_sent[barrier] - 1 + arm_offset;
      tiles_pushed++;
    end
    else if (word[63:60] == 4'd2)
      item.arm_index = arms_sent[barrier]++;
    desc_queue.push_back(item);
    return item.tag;
  endfunction

  function automatic int push_tile(tile_t tile, int at = 0, int arm_offset = 0);
    return push_desc(tile_word(tile), at, 0, arm_offset);
  endfunction

  // --------------------------------------------------------------------------
  // Model bookkeeping

  typedef struct {
    int barrier;
    int bytes;
    int accept;
    int order;
  } landing_t;

  typedef struct {
    int row;
    logic [7:0] mask;
    int accept;
  } recent_t;

  typedef struct {
    int accept;
    int order;
  } flip_t;

  typedef struct {
    int tile;
    int index;
    bit last;
  } expect_t;

  landing_t landings [$];
  recent_t recent_fills [$];
  flip_t flips [BARRIERS][$];
  int landing_sequence = 0;
  int last_flip_sequence = -1;
  logic [15:0] phase_seen;
  bit phase_tracking = 0;
  int last_fill_cycle [ROWS];
  int last_fill_sequence [ROWS];

  expect_t expected [2][$];
  tile_t tile_of [int];
  int tile_accept [int];
  int tile_ok [int];
  bit tile_started [int];
  int tile_open [int];
  int tiles_accepted = 0;
  int tiles_started = 0;

  int rows_delivered [2];
  int fills_accepted = 0;
  int first_row_cycle [2];

  // Producer view of each barrier: ARMs accepted and applied since reset, the
  // phase that each accepted ARM left open, the state of the last applied one
  // as bar_phase shows it, and the last phase that a TILE waited on. Phase k
  // opens with the k-th ARM applied since reset and is waited on with parity
  // k mod 2. Phase -1 is the reset state, which has already completed.
  localparam int ARM_CLOSED = 0;
  localparam int ARM_APPLIED = 1;
  localparam int ARM_SHOWN = 2;

  int arms_taken [BARRIERS];
  int arms_applied [BARRIERS];
  int arm_opens [BARRIERS][$];
  int arm_state [BARRIERS];
  logic arm_phase [BARRIERS];
  int tile_phase_last [BARRIERS];

  function automatic void producer_reset();
    for (int barrier = 0; barrier < BARRIERS; barrier++) begin
      arms_sent[barrier] = 0;
      arms_taken[barrier] = 0;
      arms_applied[barrier] = 0;
      arm_opens[barrier].delete();
      arm_state[barrier] = ARM_CLOSED;
      arm_phase[barrier] = 1'b0;
      tile_phase_last[barrier] = -2;
    end
  endfunction

  // Close an ARM once bar_phase has shown the phase bit that it opened and then left it.
  // An ARM that met its previous phase's landing is applied before bar_phase shows that flip.
  function automatic void producer_watch(logic [15:0] phases);
    for (int barrier = 0; barrier < BARRIERS; barrier++)
      if (arm_state[barrier] == ARM_APPLIED && phases[barrier] === arm_phase[barrier])
        arm_state[barrier] = ARM_SHOWN;
      else if (arm_state[barrier] == ARM_SHOWN && phases[barrier] !== arm_phase[barrier])
        arm_state[barrier] = ARM_CLOSED;
  endfunction

  // Project a barrier over the landings that the model has not applied yet
  function automatic void projected(int barrier, output bit phase, output bit armed,
                                    output int count);
    phase = model.phase[barrier];
    armed = model.armed[barrier];
    count = model.count[barrier];
    foreach (landings[index]) begin
      if (landings[index].barrier != barrier || landings[index].bytes == 0 || !armed)
        continue;
      if (landings[index].bytes >= count) begin
        count = 0;
        armed = 0;
        phase = !phase;
      end
      else
        count -= landings[index].bytes;
    end
  endfunction

  // Whether a tile that waits on this barrier is released only by a landing of this order or later
  function automatic bit covered(int barrier, bit parity, int order);
    bit armed;
    int count;
    if (!phase_tracking || phase_seen[barrier] != parity)
      return 0;
    if (flips[barrier].size() > 0)
      return flips[barrier][0].order >= order;
    armed = model.armed[barrier];
    count = model.count[barrier];
    foreach (landings[index]) begin
      if (landings[index].barrier != barrier || landings[index].bytes == 0 || !armed)
        continue;
      if (landings[index].bytes >= count)
        return landings[index].order >= order;
      count -= landings[index].bytes;
    end
    return 1;
  endfunction

  function automatic int operand_row(tile_t tile, int operand, int index);
    int base;
    base = operand == 0 ? int'(tile.a_base) : int'(tile.b_base);
    return (base + index) % ROWS;
  endfunction

  function automatic void accept_tile(tile_t tile, bit deliberate, int arm_index);
    int id;
    int row;
    int barrier;
    int waits_on;
    barrier = int'(tile.barrier);

    // Find the phase that the tile waits on from the ARM that it belongs to.
    // A tile whose ARM is still to come waits on the next phase.
    if (arm_index >= arms_taken[barrier]) begin
      waits_on = arms_applied[barrier];
      if (!deliberate)
        fail($sformatf("producer rule: TILE on barrier %0d accepted before the ARM of its phase",
                       tile.barrier));
    end
    else if (arm_index < 0)
      waits_on = -1;
    else
      waits_on = arm_opens[barrier][arm_index];
    if (!deliberate && waits_on < tile_phase_last[barrier])
      fail($sformatf("producer rule: TILE of phase %0d on barrier %0d accepted after a TILE of phase %0d",
                     waits_on, barrier, tile_phase_last[barrier]));
    if (!deliberate && waits_on < arms_applied[barrier] - 1)
      fail($sformatf("producer rule: TILE of phase %0d on barrier %0d accepted after the ARM of phase %0d",
                     waits_on, barrier, waits_on + 1));
    if (!deliberate && tile.parity != waits_on[0])
      fail($sformatf("bench discipline: TILE on barrier %0d has parity %0d, its phase %0d",
                     barrier, tile.parity, waits_on));
    if (waits_on > tile_phase_last[barrier])
      tile_phase_last[barrier] = waits_on;

    id = tiles_accepted++;
    tile_of[id] = tile;
    tile_accept[id] = cycle;
    tile_ok[id] = -1;
    tile_started[id] = 0;
    tile_open[id] = 2;
    for (int operand = 0; operand < 2; operand++)
      for (int index = 0; index < int'(tile.count); index++) begin
        row = operand_row(tile, operand, index);
        if (last_fill_cycle[row] > cycle - 64 && last_fill_sequence[row] > last_flip_sequence &&
            !covered(int'(tile.barrier), tile.parity, last_fill_sequence[row]))
          fail($sformatf("bench discipline: tile %0d reads row %0d that was filled at cycle %0d",
                         id, row, last_fill_cycle[row]));
        expected[operand].push_back('{id, index, index == int'(tile.count) - 1});
      end
  endfunction

  function automatic void apply_arm(int barrier, int bytes, bit deliberate);
    bit was_armed;
    bit valid_count;
    valid_count = bytes != 0 && bytes % 16 == 0 && bytes <= MAX_ARM_BYTES;
    if (valid_count && arm_state[barrier] != ARM_CLOSED && !deliberate)
      fail($sformatf("producer rule: ARM on barrier %0d accepted while bar_phase[%0d] still shows its previous phase open",
                     barrier, barrier));
    was_armed = model.armed[barrier];
    model.arm(barrier, bytes);
    if (!was_armed && model.armed[barrier]) begin
      arms_applied[barrier]++;
      arm_state[barrier] = ARM_APPLIED;
      arm_phase[barrier] = model.phase[barrier];
    end

    // Record the phase that the ARM leaves open, the one before it if ignored
    arms_taken[barrier]++;
    arm_opens[barrier].push_back(arms_applied[barrier] - 1);
  endfunction

  function automatic void apply_descriptor(logic [63:0] word, bit deliberate, int arm_index);
    tile_t tile;
    int problem;
    case (word[63:60])
      4'd2: apply_arm(int'(word[51:48]), int'(word[19:0]), deliberate);
      4'd1: begin
        tile = decode_tile(word);
        problem = tile_check(tile);
        if (problem >= 0)
          model.flag(problem);
        else
          accept_tile(tile, deliberate, arm_index);
      end
      default: model.flag(BAD_KIND);
    endcase
  endfunction

  function automatic bit tile_reads(tile_t tile, int operand, int row);
    int base;
    base = operand == 0 ? int'(tile.a_base) : int'(tile.b_base);
    return (row - base + ROWS) % ROWS < int'(tile.count);
  endfunction

  // A fill may rewrite the rows of a tile only while the tile still waits for its barrier.
  // A released tile stays released, even after its barrier's phase comes back to its parity.
  function automatic void check_fill_row(int row);
    foreach (tile_of[id])
      for (int operand = 0; operand < 2; operand++)
        if (tile_reads(tile_of[id], operand, row) &&
            (tile_started[id] || tile_ok[id] >= 0 ||
             !covered(int'(tile_of[id].barrier), tile_of[id].parity, landing_sequence)))
          fail($sformatf("bench discipline: fill of row %0d while tile %0d reads it", row, id));
  endfunction

  function automatic void apply_fill(fill_item_t item);
    bit phase;
    bit armed;
    int count;
    int bytes;
    bytes = 16 * popcount8(item.mask);
    if (!item.stray && bytes > 0) begin
      projected(item.barrier, phase, armed, count);
      if (item.arm_index < 0 || item.arm_index >= arms_taken[item.barrier])
        fail($sformatf("producer rule: fill of row %0d on barrier %0d accepted before its ARM",
                       item.row, item.barrier));
      else if (arm_opens[item.barrier][item.arm_index] != arms_applied[item.barrier] - 1 ||
               !armed || count < bytes)
        fail($sformatf("bench discipline: fill of row %0d on barrier %0d finds its phase %0d closed",
                       item.row, item.barrier, arm_opens[item.barrier][item.arm_index]));
    end
    check_fill_row(item.row);
    model.write_row(item.row, item.mask, fill_data_of(item));
    last_fill_cycle[item.row] = cycle;
    last_fill_sequence[item.row] = landing_sequence;
    recent_fills.push_back('{item.row, item.mask, cycle});
    while (recent_fills.size() > 0 && recent_fills[0].accept < cycle - 64)
      void'(recent_fills.pop_front());
    landings.push_back('{item.barrier, bytes, cycle, landing_sequence++});
    fills_accepted++;
  endfunction

  function automatic logic [1023:0] fill_data_of(fill_item_t item);
    return fill_row_data(seed, item.row, item.generation);
  endfunction

  // --------------------------------------------------------------------------
  // Matrix engine

  localparam int PULSE_NONE = 0;
  localparam int PULSE_OWN = 1;
  localparam int PULSE_EXTRA = 2;

  int credit_pending [2];
  int pulse_kind [2];
  bit engine_started [2];
  bit probe_credits = 0;
  int credits_returned [2];
  int credits_mature [2];
  int rows_received [2];
  int free_at [2][$];
  int pulse_cycles [2][$];
  bit engine_paused [2];
  logic [1023:0] held_data [2];
  bit held_valid [2];
  bit check_lag = 0;
  int lag_base [2];
  bit log_rows = 0;
  int row_cycles [2][$];
  int first_credit [2];

  // Credit offers around a core reset
  bit offer_credits = 0;
  bit offer_credit_r0 = 0;
  int offer_until = -1;

  function automatic void engine_reset();
    for (int operand = 0; operand < 2; operand++) begin
      credit_pending[operand] = 0;
      pulse_kind[operand] = PULSE_NONE;
      engine_started[operand] = 0;
      credits_returned[operand] = 0;
      credits_mature[operand] = 0;
      rows_received[operand] = 0;
      free_at[operand].delete();
      pulse_cycles[operand].delete();
      held_valid[operand] = 0;
      first_credit[operand] = -1;
    end
  endfunction

  function automatic string operand_name(int operand);
    return operand == 0 ? "A" : "B";
  endfunction

  function automatic void check_row(int operand, logic [1023:0] data, logic last);
    expect_t entry;
    tile_t tile;
    logic [1023:0] expected_data;
    logic [7:0] known;
    if (expected[operand].size() == 0) begin
      fail($sformatf("operand %s: row delivered with none expected", operand_name(operand)));
      return;
    end
    entry = expected[operand].pop_front();
    tile = tile_of[entry.tile];
    if (entry.index == 0) begin
      if (tile_ok[entry.tile] < 0)
        fail($sformatf("operand %s: tile %0d started while bar_phase[%0d] equals its parity",
                       operand_name(operand), entry.tile, tile.barrier));
      else if (cycle < tile_ok[entry.tile] + 10)
        fail($sformatf("operand %s: tile %0d first row at cycle %0d, barrier allowed it at %0d",
                       operand_name(operand), entry.tile, cycle, tile_ok[entry.tile]));
      if (!tile_started[entry.tile]) begin
        tile_started[entry.tile] = 1;
        tiles_started++;
      end
      if (first_row_cycle[operand] < 0)
        first_row_cycle[operand] = cycle;
    end
    model.expected_row(tile, operand, entry.index, expected_data, known);
    for (int chunk = 0; chunk < CHUNKS; chunk++)
      if (known[chunk] && data[128*chunk +: 128] !== expected_data[128*chunk +: 128]) begin
        fail({$sformatf("operand %s tile %0d row %0d chunk %0d: expected %h, seen %h",
                        operand_name(operand), entry.tile, entry.index, chunk,
                        expected_data[128*chunk +: 128], data[128*chunk +: 128]),
              $sformatf(" (base %0d, pattern %0d, transposed %0d)",
                        operand == 0 ? tile.a_base : tile.b_base,
                        operand == 0 ? tile.a_pattern : tile.b_pattern,
                        operand == 0 ? tile.a_transposed : tile.b_transposed)});
        break;
      end
    if (last !== entry.last)
      fail($sformatf("operand %s tile %0d row %0d: last %b, expected %b", operand_name(operand),
                     entry.tile, entry.index, last, entry.last));
    if (entry.last) begin
      tile_open[entry.tile]--;
      if (tile_open[entry.tile] == 0) begin
        tile_of.delete(entry.tile);
        tile_ok.delete(entry.tile);
        tile_started.delete(entry.tile);
        tile_accept.delete(entry.tile);
        tile_open.delete(entry.tile);
      end
    end
  endfunction

  function automatic void engine_receive(int operand, bit window, bit checked, logic valid,
                                         logic last, logic [1023:0] data);
    int chunk;
    if (window) begin
      if (checked && (valid !== 1'b0 || last !== 1'b0))
        fail($sformatf("operand %s: valid or last high in reset", operand_name(operand)));
      return;
    end
    if (valid === 1'b1) begin
      rows_received[operand]++;
      rows_delivered[operand]++;
      if (log_rows)
        row_cycles[operand].push_back(cycle);
      if (rows_received[operand] > credits_mature[operand])
        fail($sformatf("operand %s: row %0d delivered with %0d credits returned by cycle %0d",
                       operand_name(operand), rows_received[operand], credits_mature[operand],
                       cycle - 4));
      check_row(operand, data, last);
      free_at[operand].push_back(cycle + latency + random_range(0, latency_jitter));
      held_data[operand] = data;
      held_valid[operand] = 1;
    end
    else begin
      if (valid !== 1'b0)
        fail($sformatf("operand %s: valid is %b", operand_name(operand), valid));
      if (last !== 1'b0)
        fail($sformatf("operand %s: last high while valid is low", operand_name(operand)));

      // Hold from R0 on. A reset can leave a row that was read but never
      // delivered in the output register, so the value held is the one seen in R0.
      if (!held_valid[operand]) begin
        held_data[operand] = data;
        held_valid[operand] = 1;
      end
      else if (data !== held_data[operand]) begin
        chunk = 0;
        while (chunk < CHUNKS - 1 &&
               data[128*chunk +: 128] === held_data[operand][128*chunk +: 128])
          chunk++;
        fail($sformatf("operand %s: data changed while valid is low, chunk %0d from %h to %h",
                       operand_name(operand), chunk, held_data[operand][128*chunk +: 128],
                       data[128*chunk +: 128]));
        held_data[operand] = data;
      end
    end
  endfunction

  // Count the pulse of the cycle that ends now; the port takes it only while ready is high
  function automatic void settle_credit(int operand, logic ready);
    if (pulse_kind[operand] == PULSE_NONE)
      return;
    if (ready === 1'b1) begin
      credits_returned[operand]++;
      pulse_cycles[operand].push_back(cycle);
      if (first_credit[operand] < 0)
        first_credit[operand] = cycle;
    end
    else if (pulse_kind[operand] == PULSE_OWN)
      fail($sformatf("engine: credit on %s returned in a cycle where op%s_ready is %b",
                     operand_name(operand), operand == 0 ? "a" : "b", ready));
    pulse_kind[operand] = PULSE_NONE;
  endfunction

  // Return the credit pulse for the next cycle
  function automatic logic engine_credit(int operand, logic ready);
    bit active;
    settle_credit(operand, ready);
    while (pulse_cycles[operand].size() > 0 && pulse_cycles[operand][0] <= cycle - 4) begin
      void'(pulse_cycles[operand].pop_front());
      credits_mature[operand]++;
    end

    // Probe pulses in R0 - 1 and R0, outside the engine's own count
    if (probe_credits && core_rst_n && (rise_edges == 1 || rise_edges == 2)) begin
      pulse_kind[operand] = PULSE_EXTRA;
      return 1'b1;
    end

    // Offer the engine's first credit in R0, where ready must be high
    if (offer_credit_r0 && core_rst_n && rise_edges == 2) begin
      engine_started[operand] = 1;
      credit_pending[operand] = depth[operand] - 1;
      pulse_kind[operand] = PULSE_OWN;
      return 1'b1;
    end

    // Offer a pulse in every cycle around the fall of core_rst_n
    if (offer_credits && (offer_until < 0 || cycle + 1 <= offer_until)) begin
      pulse_kind[operand] = PULSE_EXTRA;
      return 1'b1;
    end

    // The engine's own reset ends engine_lead cycles before R0
    active = core_rst_n && rise_edges >= 2 - engine_lead;
    if (!active) begin
      if (rogue_credits && random_range(0, 1) == 1) begin
        pulse_kind[operand] = PULSE_EXTRA;
        return 1'b1;
      end
      return 1'b0;
    end
    if (!engine_started[operand]) begin
      engine_started[operand] = 1;
      credit_pending[operand] = depth[operand];
    end
    while (free_at[operand].size() > 0 && free_at[operand][0] <= cycle + 1) begin
      void'(free_at[operand].pop_front());
      credit_pending[operand]++;
    end

    // Return a credit only after a cycle with ready high, so never into a closed port
    if (engine_paused[operand] || credit_pending[operand] == 0 ||
        (ready !== 1'b1 && !engine_ignores_ready))
      return 1'b0;
    credit_pending[operand]--;
    pulse_kind[operand] = PULSE_OWN;
    return 1'b1;
  endfunction

  // --------------------------------------------------------------------------
  // Every core cycle

  function automatic void monitor_phase(bit window);
    logic [15:0] changed;
    flip_t flip;
    if (window) begin
      phase_tracking = 0;
      return;
    end
    if ($isunknown(bar_phase)) begin
      fail($sformatf("bar_phase is %b", bar_phase));
      return;
    end
    if (!phase_tracking) begin
      if (bar_phase !== 16'h0)
        fail($sformatf("bar_phase %h in the first cycle after reset", bar_phase));
      phase_seen = bar_phase;
      phase_tracking = 1;
      return;
    end
    changed = bar_phase ^ phase_seen;
    if (popcount8(changed[7:0]) + popcount8(changed[15:8]) > 1)
      fail($sformatf("bar_phase %h -> %h: two barriers flip in one cycle", phase_seen,
                     bar_phase));
    for (int barrier = 0; barrier < BARRIERS; barrier++) begin
      if (!changed[barrier])
        continue;
      if (flips[barrier].size() == 0) begin
        fail($sformatf("bar_phase[%0d] flipped with no completing landing", barrier));
        continue;
      end
      flip = flips[barrier].pop_front();
      if (cycle < flip.accept + 5)
        fail($sformatf("bar_phase[%0d] flipped at cycle %0d for a fill accepted at %0d",
                       barrier, cycle, flip.accept));
      if (flip.order < last_flip_sequence)
        fail($sformatf("bar_phase[%0d] flipped out of landing order", barrier));
      last_flip_sequence = flip.order;
    end
    phase_seen = bar_phase;
  endfunction

  function automatic void monitor_tiles(bit window);
    tile_t tile;
    if (window)
      return;
    foreach (tile_ok[id]) begin
      if (tile_ok[id] >= 0 || tile_started[id])
        continue;
      tile = tile_of[id];
      if (cycle >= tile_accept[id] + 1 && bar_phase[tile.barrier] !== tile.parity)
        tile_ok[id] = cycle;
    end
  endfunction

  function automatic bit tile_blocked(int id);
    return !tile_started[id] && tile_ok[id] < 0;
  endfunction

  // What the ports showed in the cycle in which core_rst_n last fell
  bit fall_fill_taken;
  bit fall_desc_taken;
  logic [3:0] fall_ready;

  always @(posedge core_clk) begin
    bit window;
    bit falling;
    bit checked;
    bit starts_r0;
    bit fill_accepted;
    bit desc_accepted;
    fill_item_t fill_item;
    desc_item_t desc_item;
    int difference;

    // The outputs fall at the first edge after core_rst_n falls, so the cycle
    // in which it falls still shows the state before the reset
    window = !core_rst_n || rise_edges < 3;
    starts_r0 = core_rst_n && rise_edges == 2;
    falling = window && cycle == fall_cycle;
    checked = window && !falling && start_edges >= 4;

    // Check the ports in reset and in R0
    if (checked) begin
      if (fill_ready !== 1'b0)
        fail("fill_ready high in reset");
      if (desc_ready !== 1'b0)
        fail("desc_ready high in reset");
      if (opa_ready !== 1'b0 || opb_ready !== 1'b0)
        fail($sformatf("opa_ready %b, opb_ready %b before R0", opa_ready, opb_ready));
      if (bar_phase !== 16'h0)
        fail($sformatf("bar_phase %h in reset", bar_phase));
    end
    if (!window && cycle == r0_cycle && (fill_ready !== 1'b1 || desc_ready !== 1'b1))
      fail($sformatf("R0: fill_ready %b, desc_ready %b", fill_ready, desc_ready));
    if (!window && (opa_ready !== 1'b1 || opb_ready !== 1'b1))
      fail($sformatf("opa_ready %b, opb_ready %b from R0 on (R0 was cycle %0d)", opa_ready,
                     opb_ready, r0_cycle));

    // Take the transfers of the cycle that ends now. One taken as core_rst_n
    // falls is cleared by the reset, and its offer was flushed with the queues.
    fill_accepted = fill_valid && fill_ready === 1'b1;
    desc_accepted = desc_valid && desc_ready === 1'b1;
    if (falling) begin
      fall_fill_taken = fill_accepted;
      fall_desc_taken = desc_accepted;
      fall_ready = {fill_ready, desc_ready, opa_ready, opb_ready};
    end
    else begin
      if (fill_accepted) begin
        fill_item = fill_queue.pop_front();
        fill_done[fill_item.tag] = cycle;
      end
      if (desc_accepted) begin
        desc_item = desc_queue.pop_front();
        desc_done[desc_item.tag] = cycle;
      end
      if (window && (fill_accepted || desc_accepted))
        fail("transfer accepted in reset");
    end

    // Apply the model in hardware order: due landings, the descriptor, the new fill
    if (!window) begin
      while (landings.size() > 0 && landings[0].accept + land_delay <= cycle) begin
        landing_t landing;
        landing = landings.pop_front();
        if (model.land(landing.barrier, landing.bytes))
          flips[landing.barrier].push_back('{landing.accept, landing.order});
      end
      producer_watch(bar_phase);
      if (desc_accepted)
        apply_descriptor(desc_item.word, desc_item.deliberate, desc_item.arm_index);
      if (fill_accepted)
        apply_fill(fill_item);
    end

    monitor_phase(window);
    monitor_tiles(window);

    // Engine side
    engine_receive(0, window, checked, opa_valid, opa_last, opa_data);
    engine_receive(1, window, checked, opb_valid, opb_last, opb_data);
    opa_credit <= engine_credit(0, opa_ready);
    opb_credit <= engine_credit(1, opb_ready);
    if (check_lag) begin
      difference = (rows_delivered[0] - lag_base[0]) - (rows_delivered[1] - lag_base[1]);
      if (difference > 4 || difference < -4)
        fail($sformatf("A and B on one bank: A delivered %0d rows more than B", difference));
    end

    // Offer the next fill and descriptor; an offer is held until it is taken
    if (fill_queue.size() == 0) begin
      fill_valid <= 1'b0;
      fill_data <= random_row();
      fill_row <= 10'(random_range(0, 1023));
      fill_mask <= 8'(random_range(0, 255));
      fill_barrier <= 4'(random_range(0, 15));
    end
    else if ((fill_valid && !fill_accepted) ||
             (fill_queue[0].at <= cycle + 1 && random_range(0, 99) >= fill_stall)) begin
      fill_valid <= 1'b1;
      fill_row <= 10'(fill_queue[0].row);
      fill_mask <= fill_queue[0].mask;
      fill_barrier <= 4'(fill_queue[0].barrier);
      fill_data <= fill_data_of(fill_queue[0]);
    end
    else
      fill_valid <= 1'b0;
    if (desc_queue.size() == 0) begin
      desc_valid <= 1'b0;
      desc_data <= {32'(random_range(0, 32'h7FFF_FFFF)), 32'(random_range(0, 32'h7FFF_FFFF))};
    end
    else if ((desc_valid && !desc_accepted) ||
             (desc_queue[0].at <= cycle + 1 && random_range(0, 99) >= desc_stall)) begin
      desc_valid <= 1'b1;
      desc_data <= desc_queue[0].word;
    end
    else
      desc_valid <= 1'b0;

    core_edge_ns = $realtime;

    // Count the edges out of reset; R0 starts at the second edge after the rise
    if (core_rst_n && rise_edges < 3)
      rise_edges <= rise_edges + 1;
    if (starts_r0) begin
      r0_cycle <= cycle + 1;
      r0_ns <= $realtime;
      if (first_r0 < 0)
        first_r0 <= cycle + 1;
    end
    if (start_edges < 4)
      start_edges <= start_edges + 1;
    cycle <= cycle + 1;
    if (cycle > watchdog_cycles && $realtime > real'(watchdog_cycles)) begin
      $display("BENCH FAIL %0.3f ns, cycle %0d: watchdog, the run did not end", $realtime, cycle);
      $finish;
    end
  end

  logic [31:0] rdata_seen;
  int apb_settled = 0;
  int apb_rise_edges = 0;
  bit apb_falling = 0;
  bit apb_cleared = 0;

  // Restart the counts at the fall, since a reset shorter than a cycle meets no edge
  always @(negedge apb_rst_n) begin
    apb_falling = 1;
    apb_rise_edges <= 0;
    apb_settled <= 0;
  end

  // The APB outputs clear at the first APB edge after apb_rst_n falls, and
  // apb_ready stays low to the end of the APB side's R0 - 1
  always @(posedge apb_clk) begin
    bit window;
    window = !apb_rst_n || apb_rise_edges < 3;
    if (apb_start_edges < 4)
      apb_start_edges <= apb_start_edges + 1;
    else if (window && !apb_falling) begin
      if (apb_ready !== 1'b0)
        fail("apb_ready high in APB reset");
      if (apb_cleared && (apb_slverr !== 1'b0 || apb_rdata !== 32'h0))
        fail($sformatf("apb_slverr %b, apb_rdata %h after the first APB edge in reset", apb_slverr,
                       apb_rdata));
    end
    apb_cleared = apb_falling;
    apb_falling = 0;
    if (!apb_rst_n)
      apb_rise_edges <= 0;
    else if (apb_rise_edges < 3)
      apb_rise_edges <= apb_rise_edges + 1;

    // Read data changes only with ready, once the APB side is out of reset
    if (!apb_rst_n)
      apb_settled <= 0;
    else if (apb_settled < 5)
      apb_settled <= apb_settled + 1;
    if (apb_settled >= 5 && apb_ready !== 1'b1 && apb_rdata !== rdata_seen)
      fail($sformatf("apb_rdata changed from %h to %h while apb_ready is low", rdata_seen,
                     apb_rdata));
    rdata_seen <= apb_rdata;
  end

  // --------------------------------------------------------------------------
  // Reset

  function automatic void core_reset_flush();
    foreach (recent_fills[index])
      model.forget_row(recent_fills[index].row, recent_fills[index].mask);
    recent_fills.delete();
    landings.delete();
    model.reset();
    producer_reset();
    for (int barrier = 0; barrier < BARRIERS; barrier++)
      flips[barrier].delete();
    for (int operand = 0; operand < 2; operand++)
      expected[operand].delete();
    tile_ok.delete();
    tile_started.delete();
    tile_of.delete();
    tile_accept.delete();
    tile_open.delete();
    tiles_pushed = tiles_accepted;
    tiles_started = tiles_accepted;
    fill_queue.delete();
    desc_queue.delete();
    engine_reset();
  endfunction

  // Assert core_rst_n now; the engine and the producers start over with it
  function automatic void core_reset_assert();
    core_rst_n = 1'b0;
    fall_cycle = cycle;
    fall_ns = $realtime;
    rise_edges <= 0;
    core_reset_flush();
    $display("[%0d] core reset asserted", cycle);
  endfunction

  task automatic wait_r0();
    int limit;
    limit = cycle + 10;
    while (!(core_rst_n && rise_edges >= 3)) begin
      @(posedge core_clk);
      if (cycle > limit)
        fail("R0 did not come");
    end
  endtask

  // --------------------------------------------------------------------------
  // APB master

  task automatic apb_access(bit write, logic [11:0] address, logic [31:0] wdata,
                            output logic [31:0] rdata, output logic slverr, output bit ended,
                            input bit aligned = 0);
    int waited;
    waited = 0;
    ended = 0;
    rdata = 'x;
    slverr = 1'bx;
    if (!aligned)
      @(posedge apb_clk);
    apb_sel <= 1'b1;
    apb_enable <= 1'b0;
    apb_write <= write;
    apb_addr <= address;
    apb_wdata <= wdata;
    @(posedge apb_clk);
    apb_enable <= 1'b1;
    forever begin
      @(posedge apb_clk);
      if (!apb_rst_n)
        break;
      if (apb_ready === 1'b1) begin
        rdata = apb_rdata;
        slverr = apb_slverr;
        ended = 1;
        break;
      end
      if (++waited > 200) begin
        fail($sformatf("APB access to 0x%03h did not end", address));
        break;
      end
    end
    apb_sel <= 1'b0;
    apb_enable <= 1'b0;
    apb_write <= 1'b0;
    apb_addr <= 12'(random_range(0, 4095));
    apb_wdata <= 32'(random_range(0, 32'h7FFF_FFFF));
  endtask

  task automatic apb_read(logic [11:0] address, output logic [31:0] data, output logic slverr);
    bit ended;
    apb_access(0, address, '0, data, slverr, ended);
  endtask

  task automatic apb_write_register(logic [11:0] address, logic [31:0] data,
                                    output logic slverr);
    logic [31:0] unused;
    bit ended;
    apb_access(1, address, data, unused, slverr, ended);
  endtask

  task automatic expect_register(logic [11:0] address, logic [31:0] value, string name);
    logic [31:0] data;
    logic slverr;
    apb_read(address, data, slverr);
    if (slverr !== 1'b0 || data !== value)
      fail($sformatf("%s (0x%03h): read %h slverr %b, expected %h", name, address, data,
                     slverr, value));
  endtask

  task automatic write_expect_ok(logic [11:0] address, logic [31:0] value);
    logic slverr;
    apb_write_register(address, value, slverr);
    if (slverr !== 1'b0)
      fail($sformatf("write to 0x%03h: slverr %b", address, slverr));
  endtask

  // Clear flags both in the model and in the design
  task automatic clear_errors(logic [5:0] value);
    write_expect_ok(REG_ERROR, {26'h0, value});
    model.write_error(value);
  endtask

  // --------------------------------------------------------------------------
  // Test utilities

  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_desc(int tag, int limit = 4000);
    int deadline;
    deadline = cycle + limit;
    while (!desc_done.exists(tag)) begin
      @(posedge core_clk);
      if (cycle > deadline) begin
        fail($sformatf("descriptor %0d was not accepted", tag));
        return;
      end
    end
  endtask

  task automatic wait_fill(int tag, int limit = 4000);
    int deadline;
    deadline = cycle + limit;
    while (!fill_done.exists(tag)) begin
      @(posedge core_clk);
      if (cycle > deadline) begin
        fail($sformatf("fill %0d was not accepted", tag));
        return;
      end
    end
  endtask

  task automatic arm(int barrier, int bytes, bit deliberate = 0);
    wait_desc(push_desc(arm_word(barrier, bytes), 0, deliberate));
  endtask

  // Fill rows on a barrier; return the parity that a tile waiting for them uses
  task automatic preload(int barrier, int first, int rows, output bit parity);
    bit armed;
    int count;
    projected(barrier, parity, armed, count);
    arm(barrier, rows * 128);
    for (int index = 0; index < rows; index++)
      void'(push_fill(first + index, 8'hFF, barrier));
  endtask

  task automatic wait_fills_taken(int limit = 8000);
    int deadline;
    deadline = cycle + limit;
    while (fill_queue.size() > 0) begin
      @(posedge core_clk);
      if (cycle > deadline) begin
        fail("fills were not accepted");
        return;
      end
    end
  endtask

  function automatic bit busy();
    if (fill_queue.size() > 0 || desc_queue.size() > 0 || landings.size() > 0)
      return 1;
    for (int barrier = 0; barrier < BARRIERS; barrier++)
      if (flips[barrier].size() > 0)
        return 1;
    for (int operand = 0; operand < 2; operand++) begin
      if (free_at[operand].size() > 0 || (credit_pending[operand] > 0 && !engine_paused[operand]))
        return 1;
      if (expected[operand].size() > 0 && !tile_blocked(expected[operand][0].tile))
        return 1;
    end
    return opa_valid !== 1'b0 || opb_valid !== 1'b0;
  endfunction

  // Wait until everything that can move has moved
  task automatic wait_quiet(int limit = 20000);
    int idle;
    int deadline;
    idle = 0;
    deadline = cycle + limit;
    while (idle < 40) begin
      @(posedge core_clk);
      idle = busy() ? 0 : idle + 1;
      if (cycle > deadline) begin
        fail($sformatf("traffic did not settle: fills %0d, descriptors %0d, rows A %0d, B %0d",
                       fill_queue.size(), desc_queue.size(), expected[0].size(),
                       expected[1].size()));
        return;
      end
    end
  endtask

  function automatic int tiles_held();
    int held;
    held = 0;
    foreach (tile_ok[id])
      if (!tile_started[id])
        held++;
    return held;
  endfunction

  // Compare the registers with the model once traffic has settled
  task automatic check_registers(logic [15:0] barriers = 16'hFFFF);
    logic [31:0] credit;
    logic [15:0] phases;
    $display("[%0d] checking registers", cycle);
    for (int barrier = 0; barrier < BARRIERS; barrier++)
      phases[barrier] = model.phase[barrier];
    if (bar_phase !== phases)
      fail($sformatf("bar_phase %h, model %h", bar_phase, phases));
    expect_register(REG_ID, ID_VALUE, "ID");
    expect_register(REG_STATUS, 32'(tiles_held()), "STATUS");
    expect_register(REG_ERROR, {26'h0, model.error}, "ERROR");
    credit = {16'h0, 8'(credits_returned[1] - rows_received[1]),
              8'(credits_returned[0] - rows_received[0])};
    expect_register(REG_CREDIT, credit, "CREDIT");
    for (int barrier = 0; barrier < BARRIERS; barrier++)
      if (barriers[barrier])
        expect_register(REG_BARRIER + 12'(4 * barrier), model.barrier_register(barrier),
                        $sformatf("BARRIER[%0d]", barrier));
  endtask

  // --------------------------------------------------------------------------
  // Background traffic: tiles from two banks, fills every cycle into the other two

  bit traffic_stop = 0;
  int traffic_running = 0;

  task automatic tile_stream(int tiles, int a_region, int b_region, int barrier, bit parity,
                             bit vary);
    tile_t tile;
    traffic_running++;
    for (int number = 0; number < tiles && !traffic_stop; number++) begin
      while (tiles_pushed - tiles_started >= 4 && !traffic_stop)
        @(posedge core_clk);
      if (traffic_stop)
        break;
      tile = make_tile(a_region + 64 * (number % 2), b_region + 64 * (number % 2), 64,
                       vary ? number % 4 : 3, 0, vary ? (number + 1) % 4 : 3, 0, barrier,
                       parity);
      void'(push_tile(tile));
    end
    traffic_running--;
  endtask

  task automatic fill_stream(int phases, int first_row);
    int row;
    int tag;
    int barrier;
    traffic_running++;
    row = 0;
    tag = push_desc(arm_word(1, 64 * 128));
    for (int phase_number = 0; phase_number < phases && !traffic_stop; phase_number++) begin
      barrier = 1 + phase_number % 15;
      while (!desc_done.exists(tag) && !traffic_stop)
        @(posedge core_clk);
      if (phase_number + 1 < phases && !traffic_stop)
        tag = push_desc(arm_word(1 + (phase_number + 1) % 15, 64 * 128));
      for (int index = 0; index < 64 && !traffic_stop; index++) begin
        while (fill_queue.size() >= 4 && !traffic_stop)
          @(posedge core_clk);
        if (!traffic_stop)
          void'(push_fill(first_row + row, 8'hFF, barrier));
        row = (row + 1) % 512;
      end
    end
    traffic_running--;
  endtask

  task automatic stop_traffic();
    traffic_stop = 1;
    while (traffic_running > 0)
      @(posedge core_clk);
    traffic_stop = 0;
  endtask

  // --------------------------------------------------------------------------
  // Cross-check of the bench model against the reference model's vectors

  task automatic check_model_vectors();
    smf_model replay;
    logic [3:0] op;
    logic [63:0] argument;
    int row;
    replay = new();
    for (int number = 0; number < VECTOR_OPS; number++) begin
      op = VECTOR_OP[number][67:64];
      argument = VECTOR_OP[number][63:0];
      case (op)
        4'd7:
          for (row = 0; row < ROWS; row++)
            replay.write_row(row, 8'hFF, fill_row_data(VECTOR_SEED, row, int'(argument)));
        4'd1: begin
          row = int'(argument[9:0]);
          replay.fill(row, argument[17:10], int'(argument[21:18]),
                      fill_row_data(VECTOR_SEED, row, int'(argument[63:22])));
        end
        4'd2:
          if (!replay.descriptor(argument))
            fail($sformatf("model vectors: op %0d finds the tile queue full", number));
        4'd3: replay.write_error(argument[5:0]);
        4'd4: begin
          replay.reset();
          replay.walk();
        end
        4'd5:
          if (replay.error !== argument[5:0])
            fail($sformatf("model vectors: op %0d ERROR %h, reference %h", number, replay.error,
                           argument[5:0]));
        4'd6:
          if (replay.barrier_register(int'(argument[35:32])) !== argument[31:0])
            fail($sformatf("model vectors: op %0d BARRIER[%0d] %h, reference %h", number,
                           argument[35:32], replay.barrier_register(int'(argument[35:32])),
                           argument[31:0]));
        default: fail($sformatf("model vectors: op %0d has unknown code %0d", number, op));
      endcase
    end
    if (replay.rows_out[0] != VECTOR_ROWS_A || replay.hash[0] !== VECTOR_HASH_A ||
        replay.rows_out[1] != VECTOR_ROWS_B || replay.hash[1] !== VECTOR_HASH_B)
      fail($sformatf("model vectors: streams A %0d/%h B %0d/%h, reference A %0d/%h B %0d/%h",
                     replay.rows_out[0], replay.hash[0], replay.rows_out[1], replay.hash[1],
                     VECTOR_ROWS_A, VECTOR_HASH_A, VECTOR_ROWS_B, VECTOR_HASH_B));
    if (replay.error !== VECTOR_ERROR || replay.queue.size() != VECTOR_QUEUE)
      fail("model vectors: final state differs from the reference");
    for (int barrier = 0; barrier < BARRIERS; barrier++)
      if (replay.barrier_register(barrier) !== VECTOR_BARRIER[barrier])
        fail($sformatf("model vectors: final BARRIER[%0d] differs", barrier));
    $display("[%0d] bench model matches the reference model on %0d steps, %0d + %0d rows",
             cycle, VECTOR_OPS, replay.rows_out[0], replay.rows_out[1]);
  endtask

  // --------------------------------------------------------------------------
  // Runs

  `include "smf_tb_tests.svh"

  // --------------------------------------------------------------------------
  // Main

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    configure_test();
    void'($value$plusargs("depth_a=%d", depth[0]));
    void'($value$plusargs("depth_b=%d", depth[1]));
    void'($value$plusargs("latency=%d", latency));
    void'($value$plusargs("jitter=%d", latency_jitter));
    void'($value$plusargs("fill_stall=%d", fill_stall));
    void'($value$plusargs("engine_lead=%d", engine_lead));
    void'($value$plusargs("break=%s", break_case));
    if (break_case == "ready")
      engine_ignores_ready = 1;
    random_state = mix32(seed) | 32'h1;
    $display("[0] test %s, seed %0d, core period %0.3f ns, engine depth %0d/%0d, latency %0d",
             test_name, seed, period_ns, depth[0], depth[1], latency);

    model = new();
    engine_reset();
    producer_reset();
    for (int row = 0; row < ROWS; row++)
      last_fill_cycle[row] = -1000;
    for (int operand = 0; operand < 2; operand++) begin
      rows_delivered[operand] = 0;
      first_row_cycle[operand] = -1;
      engine_paused[operand] = 0;
    end
    check_model_vectors();

    fork
      run_core_clock(period_ns);
      run_apb_clock(apb_period_ns);
    join_none

    // Release both resets, APB first, the core between two edges
    #(25.0);
    apb_rst_n = 1'b1;
    wait_cycles(6);
    #(period_ns * 0.37);
    core_rst_n = 1'b1;
    wait_r0();
    $display("[%0d] out of reset, R0 was cycle %0d", cycle, r0_cycle);

    run_test();

    wait_cycles(5);
    if (failures > 0)
      $display("BENCH FAIL: %0d errors", failures);
    else
      $display("BENCH PASS");
    $finish;
  end

endmodule
