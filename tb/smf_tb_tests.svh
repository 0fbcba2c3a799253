// Conversano-SMF testbench runs

  function automatic void configure_test();
    depth[0] = 16;
    depth[1] = 16;
    case (test_name)
      "patterns": begin
        depth[0] = 12;
        depth[1] = 12;
        latency = 1;
        latency_jitter = 5;
        fill_stall = 30;
        desc_stall = 20;
      end
      "transpose", "transpose_change": latency_jitter = 3;
      "barriers", "barrier_reuse": begin
        depth[0] = 8;
        depth[1] = 8;
        latency = 3;
      end
      "reset_core", "credit_release": begin
        depth[0] = 10;
        depth[1] = 10;
        latency = 3;
        rogue_credits = 1;
      end
      "apb_reset_write": begin
        depth[0] = 37;
        depth[1] = 200;
      end
      "apb", "reset_crossing", "crossing_read", "crossing_write", "crossing_apb_read",
      "crossing_apb_release", "crossing_burst": begin
        depth[0] = 37;
        depth[1] = 200;
        watchdog_cycles = 400000;
      end
      "descriptors": begin
        latency = 1;
        latency_jitter = 2;
      end
      default: ;
    endcase
  endfunction

  task automatic run_test();
    case (test_name)
      "workload": test_workload();
      "patterns": test_patterns();
      "transpose": begin
        test_transpose();
        case_transpose_change();
      end
      "collide": test_collide();
      "barriers": begin
        test_barriers();
        case_barrier_reuse();
      end
      "reset_core": begin
        test_reset_core();
        case_credit_release();
      end
      "reset_apb": test_reset_apb();
      "apb": begin
        test_apb();
        case_apb_reset_write();
        case_crossing_read();
        case_crossing_write();
        case_crossing_apb_read();
        case_crossing_apb_release();
        case_crossing_burst();
      end
      "reset_crossing": begin
        case_crossing_read();
        case_crossing_write();
        case_crossing_apb_read();
        case_crossing_apb_release();
        case_crossing_burst();
      end
      "crossing_read": case_crossing_read();
      "crossing_write": case_crossing_write();
      "crossing_apb_read": case_crossing_apb_read();
      "crossing_apb_release": case_crossing_apb_release();
      "crossing_burst": case_crossing_burst();
      "transpose_change": case_transpose_change();
      "barrier_reuse": case_barrier_reuse();
      "credit_release": case_credit_release();
      "apb_reset_write": case_apb_reset_write();
      "descriptors": test_descriptors();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
  endtask

  task automatic wait_rows(int operand, int rows, int limit = 8000);
    int deadline;
    deadline = cycle + limit;
    while (rows_delivered[operand] < rows) begin
      @(posedge core_clk);
      if (cycle > deadline) begin
        fail($sformatf("operand %s: %0d rows delivered, waiting for %0d", operand_name(operand),
                       rows_delivered[operand], rows));
        return;
      end
    end
  endtask

  // Wait until an operand has delivered a row in each of four cycles, with more to come
  task automatic wait_streaming(int operand, int limit = 4000);
    int streak;
    int earlier;
    int deadline;
    streak = 0;
    deadline = cycle + limit;
    while (streak < 4 || expected[operand].size() < 16) begin
      earlier = rows_delivered[operand];
      @(posedge core_clk);
      streak = rows_delivered[operand] > earlier ? streak + 1 : 0;
      if (cycle > deadline) begin
        fail($sformatf("operand %s did not stream", operand_name(operand)));
        return;
      end
    end
  endtask

  // Wait for a barrier's phase bit to change; return the cycle that shows it
  task automatic wait_flip(int barrier, output int seen, input int limit = 4000);
    logic old;
    int deadline;
    old = bar_phase[barrier];
    deadline = cycle + limit;
    seen = -1;
    while (seen < 0) begin
      @(posedge core_clk);
      if (bar_phase[barrier] !== old)
        seen = cycle;
      else if (cycle > deadline) begin
        fail($sformatf("bar_phase[%0d] did not flip", barrier));
        return;
      end
    end
  endtask

  // ==========================================================================
  // workload: sustained 64-row tiles from banks 0 and 1, fills into banks 2 and 3,
  // then streams of short tiles (DR-28)

  // Stream tiles of a few rows from banks 0 and 1 and compare the operand rate
  // with the stated one, rows_stated rows in cycles_stated cycles per operand.
  // The rate is taken from the first row of the third tile to the first row of
  // the third from last, a whole number of stage loops.
  task automatic short_tile_rate(int rows, int rows_stated, int cycles_stated);
    int tiles;
    int first;
    int last;
    int span [2];
    real rate;
    real stated;

    tiles = 24;
    wait_quiet();
    for (int operand = 0; operand < 2; operand++)
      row_cycles[operand].delete();
    log_rows = 1;
    for (int number = 0; number < tiles; number++)
      void'(push_tile(make_tile(16 * (number % 8), 256 + 16 * (number % 8), rows, number % 4, 0,
                                (number + 1) % 4, 0, 0, !model.phase[0])));
    wait_quiet();
    log_rows = 0;

    first = 2 * rows;
    last = (tiles - 2) * rows;
    rate = 0.0;
    for (int operand = 0; operand < 2; operand++) begin
      if (row_cycles[operand].size() != tiles * rows) begin
        fail($sformatf("%0d-row tiles: operand %s delivered %0d rows, expected %0d", rows,
                       operand_name(operand), row_cycles[operand].size(), tiles * rows));
        return;
      end
      span[operand] = row_cycles[operand][last] - row_cycles[operand][first];
      rate += real'(last - first) / real'(span[operand]);
    end
    stated = 2.0 * real'(rows_stated) / real'(cycles_stated);
    $display("[%0d] %0d-row tiles: A %0d rows in %0d cycles, B %0d rows in %0d cycles, %0.2f operand rows a cycle, stated %0.2f",
             cycle, rows, last - first, span[0], last - first, span[1], rate, stated);
    $display("FIGURE operand_rows_per_cycle_%0d_row_tiles %0.2f", rows, rate);
    for (int operand = 0; operand < 2; operand++)
      if ((last - first) * cycles_stated < span[operand] * rows_stated)
        fail($sformatf("%0d-row tiles: operand %s delivered %0d rows in %0d cycles, below the stated %0d in %0d",
                       rows, operand_name(operand), last - first, span[operand], rows_stated,
                       cycles_stated));
  endtask

  task automatic test_workload();
    bit parity_a;
    bit parity_b;
    int window;
    int rows_start [2];
    int fills_start;
    real operand_rate;
    real fill_rate;
    real start_ns;
    tile_t tile;

    $display("[%0d] preloading 256 rows in banks 0 and 1", cycle);
    preload(14, 256, 128, parity_b);
    preload(0, 0, 128, parity_a);
    fork
      tile_stream(40, 0, 256, 0, parity_a, 1);
      fill_stream(45, 512);
    join_none

    wait_rows(0, 128);
    wait_rows(1, 128);
    window = 1536;
    start_ns = $realtime;
    rows_start = rows_delivered;
    fills_start = fills_accepted;
    $display("[%0d] steady window of %0d cycles starts", cycle, window);
    wait_cycles(window);
    operand_rate = real'(rows_delivered[0] - rows_start[0] + rows_delivered[1] - rows_start[1]) /
                   real'(window);
    fill_rate = real'(fills_accepted - fills_start) / real'(window);
    $display("[%0d] window: A %0d rows, B %0d rows, %0d fills", cycle,
             rows_delivered[0] - rows_start[0], rows_delivered[1] - rows_start[1],
             fills_accepted - fills_start);
    $display("FIGURE operand_rows_per_cycle %0.2f", operand_rate);
    $display("FIGURE fill_rows_per_cycle %0.2f", fill_rate);
    $display("FIGURE steady_start_ns %0.1f", start_ns);
    $display("FIGURE steady_end_ns %0.1f", $realtime);
    if (rows_delivered[0] - rows_start[0] != window || rows_delivered[1] - rows_start[1] != window)
      fail($sformatf("operand rate %0.3f rows per cycle, the specification's full rate is 2",
                     operand_rate));
    if (fills_accepted - fills_start != window)
      fail($sformatf("fill rate %0.3f rows per cycle into idle banks, expected 1", fill_rate));

    while (tiles_pushed < 40 && !traffic_stop)
      @(posedge core_clk);
    stop_traffic();
    wait_quiet();
    wait_cycles(64);

    // Tiles of 8 rows keep full rate on the 9-cycle stage loop, shorter ones cannot
    $display("[%0d] streams of 8-, 7- and 4-row tiles", cycle);
    short_tile_rate(8, 16, 16);
    short_tile_rate(7, 14, 15);
    short_tile_rate(4, 8, 12);

    // Read back rows that the stream filled in banks 2 and 3
    $display("[%0d] reading back filled rows of banks 2 and 3", cycle);
    tile = make_tile(512, 768, 64, 0, 0, 3, 0, 0, !model.phase[0]);
    void'(push_tile(tile));
    wait_quiet();
    check_registers();
    $display("FIGURE cycles %0d", cycle - first_r0);
  endtask

  // ==========================================================================
  // patterns: every swizzle pattern on both operands, odd bases, wrap-around

  task automatic test_patterns();
    bit parity;
    int swap;
    int count;
    int bytes;
    logic [7:0] masks [16];
    tile_t tile;

    $display("[%0d] preloading banks 0 and 1, the bottom of bank 2 and the top of bank 3",
             cycle);
    preload(0, 0, 256, parity);
    preload(1, 256, 256, parity);
    preload(4, 512, 64, parity);
    preload(2, 960, 64, parity);

    // Alternate the banks of A and B, so that each operand reads banks 0 and 1
    for (int a_pattern = 0; a_pattern < 4; a_pattern++)
      for (int b_pattern = 0; b_pattern < 4; b_pattern++) begin
        swap = (a_pattern + b_pattern) % 2;
        count = random_range(1, 64);
        tile = make_tile(256 * swap + random_range(0, 256 - count),
                         256 * (1 - swap) + random_range(0, 256 - count), count, a_pattern, 0,
                         b_pattern, 0, 2, parity);
        void'(push_tile(tile));
      end
    $display("[%0d] 16 pattern pairs queued", cycle);

    // Banks 2 and 3 on both operands, and bases that wrap past row 1,023
    void'(push_tile(make_tile(512 + random_range(0, 32), 960 + random_range(0, 32), 32, 1, 0, 2, 0,
                              2, parity)));
    void'(push_tile(make_tile(960 + random_range(0, 32), 512 + random_range(0, 32), 32, 3, 0, 0, 0,
                              2, parity)));
    void'(push_tile(make_tile(1000, 980, 40, 3, 0, 1, 0, 2, parity)));
    void'(push_tile(make_tile(990, 1020, 64, 2, 0, 0, 0, 2, parity)));
    for (int pattern = 0; pattern < 4; pattern++)
      void'(push_tile(make_tile(64 * pattern, 256 + 64 * pattern, 64, pattern, 0, pattern, 0, 2,
                                parity)));
    wait_quiet();
    $display("[%0d] %0d + %0d rows checked", cycle, rows_delivered[0], rows_delivered[1]);

    // Rewrite part of each row, then read the merged rows
    bytes = 0;
    for (int row = 0; row < 16; row++) begin
      masks[row] = 8'(random_range(1, 254));
      bytes += 16 * popcount8(masks[row]);
    end
    parity = model.phase[3];
    arm(3, bytes);
    for (int row = 0; row < 16; row++)
      void'(push_fill(row, masks[row], 3));
    void'(push_tile(make_tile(0, 0, 16, 3, 0, 2, 0, 3, parity)));
    void'(push_tile(make_tile(4, 8, 8, 1, 0, 0, 0, 3, parity)));
    wait_quiet();
    $display("[%0d] partial fills merged, %0d + %0d rows checked", cycle, rows_delivered[0],
             rows_delivered[1]);
    check_registers();
  endtask

  // ==========================================================================
  // Cycle model of tiles that run back to back from an idle design: the walker,
  // the step queues, A/B arbitration, the transpose drain and the port reads.
  // It holds while no fill is queued, credits never run out and every stage
  // is free when its tile starts.

  typedef struct {
    int index;
    int bank;
    bit transposed;
    int ready;
    int issued;
  } step_model_t;

  // A change of an operand from transposed to untransposed steps, as the model sees it
  typedef struct {
    int operand;
    int last_grant;
    bit grant_met;
    bit queue_full;
    int first_request;
    bit request_met;
    bit request_won;
  } change_t;

  tile_t timed_tiles [$];
  int timed_pins [2][$];
  int timed_tile [2][$];
  int timed_index [2][$];
  int timed_issue [2][$];
  bit timed_direct [2][$];
  int staging_latency = 0;
  change_t timed_changes [$];
  bit timed_b_first_end;
  bit toggle_b_first = 0;

  function automatic void predict_pins(bit b_first_at_start);
    step_model_t queue [2][$];
    step_model_t step;
    int credit_back [2][$];
    int credits [2];
    int tile_start [$];
    int issued [2];
    int finished [2];
    int quiet_until [2];
    int hold_until [2];
    int writes [2][$];
    int write_issue [2][$];
    int tile_number [2];
    int read_at;
    int limit;
    bit transposed;
    bit a_request;
    bit b_request;
    bit collision;
    bit grant [2];
    bit b_first;
    bit requesting;
    bit change_open [2];
    bit full_tile [2];
    bit full_last [2];
    int last_grant [2];
    bit grant_met [2];
    change_t change;
    tile_t tile;

    timed_changes.delete();
    for (int operand = 0; operand < 2; operand++) begin
      change_open[operand] = 0;
      full_tile[operand] = 0;
      full_last[operand] = 0;
      last_grant[operand] = -1;
      grant_met[operand] = 0;
      credits[operand] = 6;
      issued[operand] = 0;
      quiet_until[operand] = 0;
      hold_until[operand] = -1;
      tile_number[operand] = 0;
      timed_pins[operand].delete();
      timed_tile[operand].delete();
      timed_index[operand].delete();
      timed_issue[operand].delete();
      timed_direct[operand].delete();
    end
    b_first = b_first_at_start;
    tile_start.push_back(0);
    limit = 200 * timed_tiles.size();

    for (int now = 0; now < limit; now++) begin
      // Arbitrate the heads of the step queues
      a_request = queue[0].size() > 0 && queue[0][0].ready <= now &&
                  !(!queue[0][0].transposed && now <= hold_until[0]);
      b_request = queue[1].size() > 0 && queue[1][0].ready <= now &&
                  !(!queue[1][0].transposed && now <= hold_until[1]);
      collision = a_request && b_request && queue[0][0].bank == queue[1][0].bank;
      grant[0] = a_request && !(collision && b_first);
      grant[1] = b_request && !(collision && !b_first);
      if (collision)
        b_first = !b_first;

      // Record the first request of an untransposed step after a transposed block
      for (int operand = 0; operand < 2; operand++) begin
        requesting = operand == 0 ? a_request : b_request;
        if (change_open[operand] && requesting && !queue[operand][0].transposed) begin
          change.operand = operand;
          change.last_grant = last_grant[operand];
          change.grant_met = grant_met[operand];
          change.queue_full = full_last[operand];
          change.first_request = now;
          change.request_met = collision;
          change.request_won = grant[operand];
          timed_changes.push_back(change);
          change_open[operand] = 0;
        end
      end

      for (int operand = 0; operand < 2; operand++) begin
        if (!grant[operand])
          continue;
        step = queue[operand].pop_front();
        credit_back[operand].push_back(now + 2);

        // Write staging at the end of C6, 4 cycles after the grant, and drain
        // a transposed block from 5 cycles after its last grant. Keep the issue
        // of rows granted without waiting for their bank.
        if (!step.transposed) begin
          writes[operand].push_back(now + 4);
          write_issue[operand].push_back(now == step.ready ? step.issued : -1);
        end
        else if (step.index % 8 == 7) begin
          last_grant[operand] = now;
          grant_met[operand] = collision;
          change_open[operand] = 1;
          hold_until[operand] = now + 8;
          for (int column = 0; column < 8; column++) begin
            writes[operand].push_back(now + 5 + column);
            write_issue[operand].push_back(-1);
          end
        end
      end

      // Issue one step per operand while the queue has room
      for (int operand = 0; operand < 2; operand++) begin
        while (credit_back[operand].size() > 0 && credit_back[operand][0] <= now) begin
          void'(credit_back[operand].pop_front());
          credits[operand]++;
        end
        if (tile_number[operand] >= timed_tiles.size() ||
            tile_start.size() <= tile_number[operand] || tile_start[tile_number[operand]] > now)
          continue;
        tile = timed_tiles[tile_number[operand]];
        transposed = operand == 0 ? tile.a_transposed : tile.b_transposed;
        if (transposed && credits[operand] == 0)
          full_tile[operand] = 1;
        if (credits[operand] == 0 || (!transposed && now < quiet_until[operand]))
          continue;
        step.index = issued[operand];
        step.transposed = transposed;
        step.bank = (operand == 0 ? int'(tile.a_base) : int'(tile.b_base)) / 256;
        if (!transposed)
          step.bank = operand_row(tile, operand, step.index) / 256;
        step.ready = now + 2;
        step.issued = now;
        queue[operand].push_back(step);
        credits[operand]--;
        timed_tile[operand].push_back(tile_number[operand]);
        timed_index[operand].push_back(step.index);
        if (transposed && step.index % 8 == 7)
          quiet_until[operand] = now + 9;
        issued[operand]++;
        if (issued[operand] == int'(tile.count)) begin
          if (transposed)
            full_last[operand] = full_tile[operand];
          full_tile[operand] = 0;
          finished[operand] = now;
          issued[operand] = 0;
          tile_number[operand]++;
        end
      end

      // Start the next tile once both operands have issued the current one
      if (tile_number[0] == tile_start.size() && tile_number[1] == tile_start.size())
        tile_start.push_back((finished[0] > finished[1] ? finished[0] : finished[1]) + 1);
    end

    if (tile_number[0] < timed_tiles.size() || tile_number[1] < timed_tiles.size())
      fail("timing model: the chain did not finish");
    timed_b_first_end = b_first;

    // Read each landed row in order, one per cycle, and show it three cycles later
    for (int operand = 0; operand < 2; operand++) begin
      read_at = -1000;
      for (int row = 0; row < writes[operand].size(); row++) begin
        read_at = writes[operand][row] + 2 > read_at + 1 ? writes[operand][row] + 2 : read_at + 1;
        timed_pins[operand].push_back(read_at + 3);
        timed_issue[operand].push_back(write_issue[operand][row]);
        timed_direct[operand].push_back(read_at == writes[operand][row] + 2);
      end
    end
  endfunction

  // Run the tiles from idle and compare every row's cycle at the pins with the model.
  // Model cycle 0 is the first issue of the chain. The first TILE is accepted in
  // cycle n, enters the queue at the end of n + 1, starts in n + 2 and issues in n + 3.
  task automatic check_timing(bit b_first, string name);
    int offset;
    int misses;
    int tag;
    int first_tag;
    int span;
    int measured;
    int longest;
    int shortest;

    if (depth[0] < 16 || depth[1] < 16 || latency + latency_jitter > 5)
      fail($sformatf("%s: the timing check needs 16 credits and a credit latency of 5 at most",
                     name));
    wait_quiet();
    predict_pins(b_first);
    for (int operand = 0; operand < 2; operand++)
      row_cycles[operand].delete();
    log_rows = 1;
    foreach (timed_tiles[number]) begin
      tag = push_tile(timed_tiles[number]);
      if (number == 0)
        first_tag = tag;
    end
    wait_quiet();
    log_rows = 0;

    offset = desc_done[first_tag] + 3;
    for (int operand = 0; operand < 2; operand++) begin
      misses = 0;
      if (row_cycles[operand].size() != timed_pins[operand].size())
        fail($sformatf("%s: operand %s delivered %0d rows, the model %0d", name,
                       operand_name(operand), row_cycles[operand].size(),
                       timed_pins[operand].size()));
      foreach (row_cycles[operand][row]) begin
        if (row >= timed_pins[operand].size())
          break;
        if (row_cycles[operand][row] - offset == timed_pins[operand][row])
          continue;
        if (misses == 0)
          fail({$sformatf("%s: operand %s, tile %0d of the chain, row %0d", name,
                          operand_name(operand), timed_tile[operand][row],
                          timed_index[operand][row]),
                $sformatf(" at the pins in cycle %0d, expected %0d", row_cycles[operand][row],
                          timed_pins[operand][row] + offset)});
        misses++;
      end
      $display("[%0d] %s: %0d %s rows checked to the cycle, %0d off", cycle, name,
               row_cycles[operand].size(), operand_name(operand), misses);
    end

    // Measure issue to staging write on each untransposed row that met no
    // contention and that the port read as soon as it landed, which reaches
    // the pins 5 cycles after its write
    measured = 0;
    longest = 0;
    shortest = 1000;
    for (int operand = 0; operand < 2; operand++)
      foreach (row_cycles[operand][row]) begin
        if (row >= timed_issue[operand].size() || timed_issue[operand][row] < 0 ||
            !timed_direct[operand][row])
          continue;
        span = row_cycles[operand][row] - 5 - (timed_issue[operand][row] + offset) + 1;
        measured++;
        longest = span > longest ? span : longest;
        shortest = span < shortest ? span : shortest;
      end
    if (measured > 0) begin
      $display("[%0d] %s: issue to staging write %0d to %0d cycles on %0d uncontended rows",
               cycle, name, shortest, longest, measured);
      if (longest > 7)
        fail($sformatf("%s: issue to staging write takes %0d cycles, the specification allows 7",
                       name, longest));
      staging_latency = longest > staging_latency ? longest : staging_latency;
    end
    toggle_b_first = timed_b_first_end;
  endtask

  // ==========================================================================
  // transpose: transposed tiles, mode changes on each port, bad bases (DR-1, DR-2)

  task automatic test_transpose();
    bit parity;
    bit parity_fill;
    int bytes;
    int start;
    int rows_start;

    $display("[%0d] preloading banks 0 and 1", cycle);
    preload(0, 0, 256, parity);
    preload(1, 256, 256, parity);

    // A: T U T T U T, B: U T U T U U
    void'(push_tile(make_tile(0, 256, 64, 3, 1, 3, 0, 1, parity)));
    void'(push_tile(make_tile(64, 320, 64, 2, 0, 3, 1, 1, parity)));
    wait_rows(0, 1);

    // Partial fills into bank 0 while transposed reads hold it
    $display("[%0d] partial fills against transposed reads of bank 0", cycle);
    bytes = 0;
    for (int row = 0; row < 8; row++)
      bytes += 16 * popcount8(8'h0F << (row % 5));
    parity_fill = model.phase[3];
    arm(3, bytes);
    for (int row = 0; row < 8; row++)
      void'(push_fill(248 + row, 8'h0F << (row % 5), 3));
    void'(push_tile(make_tile(128, 384, 64, 3, 1, 1, 0, 1, parity)));
    void'(push_tile(make_tile(192, 448, 64, 3, 1, 3, 1, 3, parity_fill)));
    start = cycle;
    rows_start = rows_delivered[0];
    void'(push_tile(make_tile(0, 256, 30, 0, 0, 3, 0, 1, parity)));

    // DR-2: transposed bases that are not a multiple of 64 rows
    void'(push_tile(make_tile(224, 0, 64, 3, 1, 0, 0, 1, parity)));
    void'(push_tile(make_tile(0, 288, 64, 0, 0, 3, 1, 1, parity)));
    void'(push_tile(make_tile(64, 256, 64, 3, 1, 2, 0, 1, parity)));
    wait_quiet();
    $display("[%0d] %0d + %0d rows checked", cycle, rows_delivered[0], rows_delivered[1]);
    $display("[%0d] A delivered %0d rows in %0d cycles across the mode changes", cycle,
             rows_delivered[0] - rows_start, cycle - start);
    check_registers();

    // Mode changes on each port without bank contention. So far A and B have
    // never met on a bank, so A wins the first collision below.
    $display("[%0d] mode changes on idle banks, to the cycle", cycle);
    timed_tiles = '{make_tile(0, 256, 64, 2, 0, 3, 1, 1, parity),
                    make_tile(64, 320, 64, 1, 0, 1, 0, 1, parity),
                    make_tile(128, 384, 64, 3, 0, 0, 0, 1, parity),
                    make_tile(192, 448, 64, 0, 0, 3, 1, 1, parity),
                    make_tile(0, 256, 64, 3, 1, 2, 0, 1, parity),
                    make_tile(64, 320, 64, 0, 0, 3, 0, 1, parity),
                    make_tile(128, 384, 64, 1, 0, 1, 0, 1, parity),
                    make_tile(192, 448, 64, 3, 1, 0, 0, 1, parity)};
    check_timing(0, "idle banks");

    // Mode changes on one port while the other port reads the same bank
    $display("[%0d] mode changes with A and B in bank 0, to the cycle", cycle);
    timed_tiles = '{make_tile(0, 64, 64, 3, 1, 1, 0, 1, parity),
                    make_tile(128, 192, 64, 2, 0, 0, 0, 1, parity),
                    make_tile(0, 64, 64, 0, 0, 3, 1, 1, parity),
                    make_tile(128, 192, 64, 3, 0, 2, 0, 1, parity),
                    make_tile(128, 0, 64, 3, 1, 3, 1, 1, parity),
                    make_tile(64, 192, 64, 1, 0, 3, 0, 1, parity)};
    check_timing(0, "one bank");
    $display("FIGURE issue_to_staging_cycles %0d", staging_latency);
    check_registers();
  endtask

  // ==========================================================================
  // collide: A and B in one bank, with a fill waiting for the same bank (DR-4)

  task automatic test_collide();
    bit parity;
    bit parity_fill;

    $display("[%0d] preloading bank 0", cycle);
    preload(0, 0, 256, parity);

    lag_base = rows_delivered;
    check_lag = 1;
    void'(push_tile(make_tile(0, 64, 64, 3, 0, 1, 0, 0, parity)));
    void'(push_tile(make_tile(128, 160, 64, 2, 0, 0, 0, 0, parity)));
    void'(push_tile(make_tile(64, 0, 64, 1, 0, 3, 0, 0, parity)));
    void'(push_tile(make_tile(100, 100, 64, 3, 0, 0, 0, 0, parity)));
    wait_rows(0, 1);

    // A fill for bank 0 waits behind the reads, and a bank 2 fill waits behind it
    parity_fill = model.phase[5];
    arm(5, 8 * 128);
    for (int row = 0; row < 4; row++)
      void'(push_fill(240 + row, 8'hFF, 5));
    for (int row = 0; row < 4; row++)
      void'(push_fill(600 + row, 8'hFF, 5));
    wait_rows(0, 256);
    wait_rows(1, 256);
    check_lag = 0;
    if (first_row_cycle[0] >= first_row_cycle[1])
      fail($sformatf("first collision after reset: A row at cycle %0d, B row at %0d",
                     first_row_cycle[0], first_row_cycle[1]));
    $display("[%0d] 256 + 256 rows from one bank, first A at %0d, first B at %0d", cycle,
             first_row_cycle[0], first_row_cycle[1]);

    void'(push_tile(make_tile(240, 600, 4, 0, 0, 2, 0, 5, parity_fill)));
    wait_quiet();
    check_registers();
  endtask

  // ==========================================================================
  // barriers: ARM timing, ARM meeting a landing, bad ARMs, walker wait (DR-5, DR-6, DR-7)

  task automatic test_barriers();
    bit parity;
    int at;
    int tag;
    int arm_tag;
    int fill_tag;
    int seen;
    int delay;
    int rows_before;

    preload(15, 0, 64, parity);
    wait_quiet();

    // Measure the landing delay on idle banks
    arm(0, 16);
    wait_quiet();
    at = cycle + 4;
    tag = push_fill(100, 8'h01, 0, 0, at);
    wait_flip(0, seen);
    delay = seen - fill_done[tag];
    $display("[%0d] fill accepted at %0d shows on bar_phase at %0d: %0d cycles", cycle,
             fill_done[tag], seen, delay);
    if (delay < 5)
      fail($sformatf("landing shows on bar_phase %0d cycles after the fill, at least 5 expected",
                     delay));
    land_delay = delay - 2;
    wait_quiet();

    // DR-5: ARM one cycle before its first fill, tile waiting on that phase
    $display("[%0d] DR-5: ARM one cycle before its first fill", cycle);
    at = cycle + 4;
    parity = model.phase[1];
    arm_tag = push_desc(arm_word(1, 256), at);
    void'(push_tile(make_tile(0, 16, 16, 1, 0, 2, 0, 1, parity), at + 1));
    fill_tag = push_fill(101, 8'hFF, 1, 0, at + 1);
    void'(push_fill(102, 8'hFF, 1, 0, at + 2));
    wait_quiet();
    if (desc_done[arm_tag] != at || fill_done[fill_tag] != at + 1)
      fail($sformatf("DR-5 set-up: ARM at %0d, fill at %0d, planned %0d and %0d",
                     desc_done[arm_tag], fill_done[fill_tag], at, at + 1));
    check_registers(16'h0003);

    // DR-6: a completing landing and the next ARM, around the cycle they meet
    for (int offset = -2; offset <= 1; offset++) begin
      $display("[%0d] DR-6: next ARM %0d cycles from the completing landing", cycle, offset);
      arm(2, 128);
      wait_quiet();
      at = cycle + 4;
      fill_tag = push_fill(103 + offset, 8'hFF, 2, 0, at);
      arm_tag = push_desc(arm_word(2, 256), at + delay - 2 + offset, 1);
      wait_flip(2, seen);
      wait_quiet();
      if (fill_done[fill_tag] != at || desc_done[arm_tag] != at + delay - 2 + offset ||
          seen != at + delay)
        fail($sformatf("DR-6 set-up: fill %0d, ARM %0d, flip %0d, planned %0d, %0d, %0d",
                       fill_done[fill_tag], desc_done[arm_tag], seen, at,
                       at + delay - 2 + offset, at + delay));
      check_registers(16'h0004);
      if (model.armed[2]) begin
        void'(push_fill(110, 8'hFF, 2));
        void'(push_fill(111, 8'hFF, 2));
        wait_quiet();
      end
      clear_errors(6'h3F);
    end

    // DR-6: a second ARM on an armed barrier
    $display("[%0d] DR-6: second ARM on an armed barrier", cycle);
    arm(4, 512);
    arm(4, 256, 1);
    wait_quiet();
    check_registers(16'h0010);
    for (int row = 0; row < 4; row++)
      void'(push_fill(120 + row, 8'hFF, 4));
    wait_quiet();
    check_registers(16'h0010);
    clear_errors(6'h3F);

    // DR-7: bad counts, the largest count, over-landing
    $display("[%0d] DR-7: bad ARM counts", cycle);
    arm(5, 0);
    arm(5, 8);
    arm(5, 200);
    wait_quiet();
    check_registers(16'h0020);
    clear_errors(6'h3F);
    arm(5, MAX_ARM_BYTES + 16);
    arm(5, 20'hFFFFF);
    wait_quiet();
    check_registers(16'h0020);
    clear_errors(6'h3F);
    $display("[%0d] DR-7: ARM of 131072 bytes, filled by every row", cycle);
    arm(5, MAX_ARM_BYTES);
    wait_quiet();
    check_registers(16'h0020);
    for (int row = 0; row < ROWS; row++)
      void'(push_fill(row, 8'hFF, 5));
    wait_quiet();
    check_registers(16'h0020);

    $display("[%0d] DR-7: over-landing", cycle);
    arm(6, 48);
    void'(push_fill(130, 8'hFF, 6, 1));
    wait_quiet();
    check_registers(16'h0040);
    clear_errors(6'h3F);
    arm(6, 256);
    void'(push_fill(131, 8'h0F, 6));
    wait_quiet();
    check_registers(16'h0040);
    void'(push_fill(132, 8'hFF, 6));
    void'(push_fill(133, 8'hFF, 6, 1));
    wait_quiet();
    check_registers(16'h0040);
    clear_errors(6'h3F);

    // Landing on an unarmed barrier, landing of no bytes
    $display("[%0d] landings on an unarmed barrier and of no bytes", cycle);
    void'(push_fill(140, 8'hFF, 7, 1));
    wait_quiet();
    check_registers(16'h0080);
    arm(7, 32);
    void'(push_fill(141, 8'h00, 7));
    wait_quiet();
    check_registers(16'h0080);
    void'(push_fill(142, 8'h11, 7));
    wait_quiet();
    check_registers(16'h0080);

    // Walker waits on parity, in order, for one and for two flips
    $display("[%0d] walker waits on parity", cycle);
    arm(8, 128);
    void'(push_tile(make_tile(0, 32, 16, 0, 0, 3, 0, 8, model.phase[8])));
    void'(push_tile(make_tile(16, 48, 16, 2, 0, 1, 0, 9, !model.phase[9])));
    rows_before = rows_delivered[0] + rows_delivered[1];
    wait_cycles(150);
    if (rows_delivered[0] + rows_delivered[1] != rows_before)
      fail("rows delivered while the head tile waits on its barrier");
    void'(push_fill(300, 8'hFF, 8));
    wait_quiet();
    arm(8, 16);
    void'(push_tile(make_tile(32, 0, 8, 3, 0, 3, 0, 8, model.phase[8])));
    rows_before = rows_delivered[0] + rows_delivered[1];
    wait_cycles(100);
    if (rows_delivered[0] + rows_delivered[1] != rows_before)
      fail("rows delivered before the second flip of the barrier");
    void'(push_fill(301, 8'h01, 8));
    wait_quiet();
    check_registers();
  endtask

  // ==========================================================================
  // reset_core: core reset alone in mid-traffic, transfers around the fall and in R0 (DR-8, DR-25)

  int offer_first;
  int offer_descs [3];
  int offer_fills [3];

  // Offer a fill, a descriptor and a credit in the two cycles before the fall
  // and in the cycle of the fall, assert core_rst_n at a fraction of that
  // cycle, and go on pulsing credits to two cycles after it. The engine's first
  // credit after the reset comes in R0.
  task automatic assert_with_offers(real fraction);
    while (fill_queue.size() > 0 || desc_queue.size() > 0)
      @(posedge core_clk);
    @(posedge core_clk);
    #(period_ns * 0.5);
    offer_first = cycle + 1;
    offer_until = -1;
    offer_credits = 1;
    offer_credit_r0 = 1;

    // The fill and the descriptor taken as core_rst_n falls must leave no
    // trace. A TILE of no rows would set bad_count, and the fill would rewrite
    // row 40, which later tiles read.
    offer_descs[0] = push_desc(64'h0, offer_first);
    offer_descs[1] = push_desc(64'h0, offer_first + 1);
    offer_descs[2] = push_desc(tile_word(make_tile(0, 0, 0, 0, 0, 0, 0, 0, 1)), offer_first + 2);
    offer_fills[0] = push_fill(704, 8'hFF, 9, 1, offer_first);
    offer_fills[1] = push_fill(705, 8'hFF, 9, 1, offer_first + 1);
    offer_fills[2] = push_fill(40, 8'hFF, 9, 1, offer_first + 2);
    repeat (3) @(posedge core_clk);
    #(period_ns * fraction);
    core_reset_assert();
    offer_until = cycle + 2;
  endtask

  // Check what the ports took around the fall and in R0
  task automatic check_offers();
    offer_credits = 0;
    offer_credit_r0 = 0;
    for (int index = 0; index < 2; index++)
      if (!desc_done.exists(offer_descs[index]) || desc_done[offer_descs[index]] != offer_first + index ||
          !fill_done.exists(offer_fills[index]) || fill_done[offer_fills[index]] != offer_first + index)
        fail($sformatf("DR-25: offers of cycle %0d before the fall were not taken in that cycle",
                       offer_first + index));
    if (!fall_fill_taken || !fall_desc_taken || fall_ready !== 4'b1111)
      fail($sformatf("DR-25: in the cycle of the fall fill_ready %b, desc_ready %b, opa_ready %b, opb_ready %b, fill %0s, descriptor %0s",
                     fall_ready[3], fall_ready[2], fall_ready[1], fall_ready[0],
                     choose(fall_fill_taken, "taken", "not taken"),
                     choose(fall_desc_taken, "taken", "not taken")));
    if (first_credit[0] != r0_cycle || first_credit[1] != r0_cycle)
      fail($sformatf("DR-25: first credits counted in cycles %0d and %0d, R0 was cycle %0d",
                     first_credit[0], first_credit[1], r0_cycle));
    $display("[%0d] offers from cycle %0d: taken up to the fall in cycle %0d, none in reset, credits counted from R0 (cycle %0d)",
             cycle, offer_first, offer_first + 2, r0_cycle);
  endtask

  task automatic core_reset_traffic(bit parity);
    fork
      tile_stream(30, 0, 256, 0, parity, 1);
      fill_stream(40, 512);
    join_none
  endtask

  task automatic test_reset_core();
    bit parity_a;
    bit parity_b;
    int arm_tag;
    int stray_tag;
    int fill_tag;
    int tile_tag;
    logic [31:0] data;
    logic slverr;
    bit ended;
    bit read_done;
    bit after_r0;
    int read_waits;
    real read_start;

    preload(14, 256, 128, parity_b);
    preload(0, 0, 128, parity_a);
    core_reset_traffic(parity_a);
    wait_cycles(random_range(250, 600));
    stop_traffic();
    $display("[%0d] traffic in flight: %0d + %0d rows expected, %0d fills queued", cycle,
             expected[0].size(), expected[1].size(), fill_queue.size());

    // Long reset with APB accesses during it
    assert_with_offers(real'(random_range(10, 90)) / 100.0);
    arm_tag = push_desc(arm_word(3, 256));
    stray_tag = push_fill(700, 8'hFF, 9, 1);
    fill_tag = push_fill(701, 8'hFF, 3);
    expect_register(REG_ID, ID_VALUE, "ID during core reset");

    // Read ERROR after the APB side has seen the reset. The read may end with
    // apb_slverr in reset or wait for R0, so the reset is released after it
    // ends or after it has waited 12 APB cycles.
    read_done = 0;
    read_waits = 0;
    fork
      begin
        @(posedge apb_clk);
        read_start = $realtime;
        apb_access(0, REG_ERROR, '0, data, slverr, ended, 1);
        after_r0 = core_rst_n && rise_edges >= 3;
        read_done = 1;
      end
      while (!read_done && read_waits < 12) begin
        @(posedge apb_clk);
        read_waits++;
      end
      begin
        wait (read_done || read_waits >= 12);
        wait_cycles(10);
        #(period_ns * real'(random_range(10, 90)) / 100.0);
        core_rst_n = 1'b1;
      end
    join
    wait_r0();
    if (read_start < fall_ns + 3.0 * apb_period_ns)
      fail($sformatf("bench discipline: ERROR read started %0.1f ns after the fall, before the APB side must have seen the reset",
                     read_start - fall_ns));

    // Accept a flag missing from a read that ends after R0, since a transfer
    // taken in R0 can raise it after the core took the read, but never one
    // that the model does not hold
    if (slverr === 1'b0 && !after_r0)
      fail("ERROR read during core reset: normal end before R0");
    else if (slverr === 1'b0 && (data & ~32'(model.error)) !== 32'h0)
      fail($sformatf("ERROR read during core reset: read %h after R0, expected no flag outside %h",
                     data, 32'(model.error)));
    else if (slverr !== 1'b0 && slverr !== 1'b1)
      fail($sformatf("ERROR read during core reset: ended %0d, slverr %b", ended, slverr));
    $display("[%0d] ERROR read from %0.1f ns after the fall ended %s", cycle, read_start - fall_ns,
             choose(slverr === 1'b1, "with apb_slverr in reset", "normally after R0"));
    wait_cycles(4);
    $display("[%0d] R0 was cycle %0d: ARM at %0d, fills at %0d and %0d", cycle, r0_cycle,
             desc_done[arm_tag], fill_done[stray_tag], fill_done[fill_tag]);
    if (desc_done[arm_tag] != r0_cycle || fill_done[stray_tag] != r0_cycle ||
        fill_done[fill_tag] != r0_cycle + 1)
      fail("transfers offered through the reset were not taken in R0 and R0 + 1");
    check_offers();
    wait_cycles(depth[0] + 10);
    wait_quiet();
    check_registers();
    void'(push_fill(703, 8'hFF, 3));
    wait_quiet();

    // Traffic again, from rows that were filled before the reset
    $display("[%0d] traffic from memory kept through the reset", cycle);
    core_reset_traffic(!model.phase[0]);
    wait_cycles(random_range(200, 500));
    stop_traffic();
    assert_with_offers(real'(random_range(10, 60)) / 100.0);
    tile_tag = push_tile(make_tile(0, 256, 64, 3, 0, 0, 0, 0, 1));
    stray_tag = push_fill(702, 8'hFF, 9, 1);
    #(0.3);
    core_rst_n = 1'b1;
    wait_r0();
    wait_cycles(4);
    $display("[%0d] short reset: R0 was cycle %0d, TILE at %0d, fill at %0d", cycle, r0_cycle,
             desc_done[tile_tag], fill_done[stray_tag]);
    if (desc_done[tile_tag] != r0_cycle || fill_done[stray_tag] != r0_cycle)
      fail("transfers offered through the short reset were not taken in R0");
    check_offers();
    wait_quiet();
    check_registers();

    // Reset of one cycle while B streams, so that a staging read is cut short
    core_reset_traffic(!model.phase[0]);
    wait_cycles(random_range(100, 300));
    stop_traffic();
    wait_streaming(1);
    #(period_ns * 0.5);
    core_reset_assert();
    #(period_ns);
    core_rst_n = 1'b1;
    wait_r0();
    void'(push_tile(make_tile(64, 320, 64, 1, 0, 2, 0, 0, 1)));
    wait_quiet();
    check_registers();
  endtask

  // ==========================================================================
  // reset_apb: APB reset alone in mid-traffic, access in the first cycle after it

  task automatic test_reset_apb();
    bit parity_a;
    bit parity_b;
    logic [31:0] data;
    logic slverr;
    bit ended;
    int rows_before;

    preload(14, 256, 128, parity_b);
    preload(0, 0, 128, parity_a);
    core_reset_traffic(parity_a);
    void'(push_desc(64'h3000_0000_0000_0000));
    wait_rows(0, 64);

    // Cut a read short, and hold the APB side in reset while rows flow
    $display("[%0d] APB reset during a read", cycle);
    fork
      apb_read(REG_ERROR, data, slverr);
      begin
        do @(posedge apb_clk); while (!(apb_sel && apb_enable));
        #(apb_period_ns * real'(random_range(5, 95)) / 100.0);
        apb_rst_n = 1'b0;
        rows_before = rows_delivered[0] + rows_delivered[1];
        #(apb_period_ns * 3.0);
        if (rows_delivered[0] + rows_delivered[1] == rows_before)
          fail("no operand rows while the APB side was in reset");
        apb_rst_n = 1'b1;
      end
    join

    // Access in the first APB cycle after the reset
    @(posedge apb_clk);
    apb_access(0, REG_ERROR, '0, data, slverr, ended, 1);
    if (!ended || slverr !== 1'b0 || data !== {26'h0, model.error})
      fail($sformatf("first access after APB reset: ERROR %h slverr %b, expected %h", data,
                     slverr, model.error));
    expect_register(REG_ID, ID_VALUE, "ID after APB reset");
    $display("[%0d] first access after APB reset ended with ERROR %h", cycle, data);

    // APB reset just after apb_ready rises: the ready must fall at the next
    // APB edge, and an access whose setup phase is the APB side's R0 must end
    fork
      apb_read(REG_ID, data, slverr);
      begin
        @(posedge apb_ready);
        #(0.5);
        apb_rst_n = 1'b0;
        #(apb_period_ns * 2.0);
        apb_rst_n = 1'b1;
      end
    join
    repeat (3) @(posedge apb_clk);
    apb_access(0, REG_ERROR, '0, data, slverr, ended, 1);
    if (!ended || slverr !== 1'b0 || data !== {26'h0, model.error})
      fail($sformatf("access from the APB side's R0: ERROR %h slverr %b, expected %h", data,
                     slverr, model.error));
    $display("[%0d] access from the APB side's R0 ended with ERROR %h", cycle, data);
    expect_register(REG_ID, ID_VALUE, "ID after an APB reset at ready");

    // A clear cut short by an APB reset is never applied later
    $display("[%0d] APB reset during a clear of ERROR", cycle);
    fork
      apb_write_register(REG_ERROR, 32'h1, slverr);
      begin
        do @(posedge apb_clk); while (!(apb_sel && !apb_enable));
        #(apb_period_ns * real'(random_range(5, 195)) / 100.0);
        apb_rst_n = 1'b0;
        #(apb_period_ns * 2.0);
        apb_rst_n = 1'b1;
      end
    join
    wait_cycles(20);
    void'(push_desc(64'h0000_0000_0000_0000));
    wait_cycles(200);
    expect_register(REG_ERROR, {26'h0, model.error}, "ERROR after the cut clear");

    stop_traffic();
    wait_quiet();
    check_registers();
  endtask

  // ==========================================================================
  // apb: every register, unmapped offsets, set-wins clear, core reset in an access (DR-14)

  task automatic test_apb();
    logic [31:0] data;
    logic slverr;
    bit ended;
    bit parity;
    bit outcome;
    int start;
    int finish;
    int tag;
    int ones;
    int apb_cycle;
    int offsets_total;
    int stride;
    logic [11:0] unmapped [8];
    real offsets [4];
    real pulses [4];

    // Identification and idle values
    expect_register(REG_ID, ID_VALUE, "ID");
    write_expect_ok(REG_ID, 32'hFFFF_FFFF);
    wait_quiet();
    check_registers();

    // Writes to read-only registers end normally and change nothing
    write_expect_ok(REG_STATUS, 32'hFFFF_FFFF);
    write_expect_ok(REG_CREDIT, 32'hFFFF_FFFF);
    write_expect_ok(REG_BARRIER + 12'd12, 32'hFFFF_FFFF);
    check_registers();

    // Unmapped offsets
    unmapped = '{12'h010, 12'h014, 12'h020, 12'h03C, 12'h080, 12'h100, 12'h7FC, 12'hFFC};
    foreach (unmapped[index]) begin
      apb_read(unmapped[index], data, slverr);
      if (slverr !== 1'b1 || data !== 32'h0)
        fail($sformatf("read of unmapped 0x%03h: %h slverr %b", unmapped[index], data, slverr));
      apb_write_register(unmapped[index], 32'h3F, slverr);
      if (slverr !== 1'b1)
        fail($sformatf("write to unmapped 0x%03h: slverr %b", unmapped[index], slverr));
    end
    $display("[%0d] unmapped offsets answer slverr", cycle);

    // Every error flag, then clears of some of them
    void'(push_desc(64'hF000_0000_0000_0000));
    void'(push_tile(make_tile(0, 0, 0, 0, 0, 0, 0, 0, 1)));
    void'(push_tile(make_tile(0, 0, 64, 1, 1, 0, 0, 0, 1)));
    arm(1, 16);
    arm(1, 32, 1);
    arm(2, 0);
    void'(push_fill(10, 8'hFF, 1, 1));
    wait_quiet();
    check_registers(16'h0006);
    apb_write_register(12'h010, 32'h3F, slverr);
    apb_write_register(12'hFFC, 32'h3F, slverr);
    clear_errors(6'h05);
    check_registers(16'h0000);
    clear_errors(6'h3A);
    check_registers(16'h0000);

    // A flag set around the cycle of its clear: early sets are cleared, late ones stay
    apb_cycle = int'(apb_period_ns / period_ns);
    offsets_total = 6 * apb_cycle < 72 ? 6 * apb_cycle : 72;
    stride = (6 * apb_cycle + offsets_total - 1) / offsets_total;
    $display("[%0d] ERROR clear against a new flag, %0d offsets %0d cycles apart", cycle,
             offsets_total, stride);
    ones = 0;
    for (int offset = 0; offset < offsets_total; offset++) begin
      wait_desc(push_desc(64'h3000_0000_0000_0000));
      wait_cycles(4);
      @(posedge apb_clk);
      start = cycle;
      tag = push_desc(64'h3000_0000_0000_0000, start + 2 + stride * offset);
      apb_access(1, REG_ERROR, 32'h1, data, slverr, ended, 1);
      finish = cycle;
      wait_desc(tag);
      wait_cycles(4);
      apb_read(REG_ERROR, data, slverr);
      outcome = data[0];
      ones += int'(outcome);
      if (desc_done[tag] + 1 < start + apb_cycle && outcome)
        fail($sformatf("flag set at cycle %0d, before the clear sent at %0d could reach the core, survived it",
                       desc_done[tag] + 1, start));
      if (desc_done[tag] + 1 > finish && !outcome)
        fail($sformatf("flag set at cycle %0d, after the clear ended at %0d, was lost",
                       desc_done[tag] + 1, finish));
      model.error[0] = outcome;
    end
    $display("[%0d] %0d of %0d offsets left the flag set", cycle, ones, offsets_total);
    if (ones == 0 || ones == offsets_total)
      fail("the offsets did not cover the cycle of the clear");
    clear_errors(6'h01);
    check_registers(16'h0000);

    // STATUS with two waiting tiles, a busy walker and fills held by reads
    $display("[%0d] STATUS under load", cycle);
    preload(0, 0, 128, parity);
    arm(3, 128);
    void'(push_tile(make_tile(0, 64, 64, 3, 0, 2, 0, 0, parity)));
    void'(push_tile(make_tile(0, 8, 8, 0, 0, 0, 0, 3, model.phase[3])));
    void'(push_tile(make_tile(8, 16, 8, 0, 0, 0, 0, 3, model.phase[3])));
    wait_rows(0, 1);
    arm(4, 10 * 128);
    for (int row = 0; row < 10; row++)
      void'(push_fill(200 + row, 8'hFF, 4));
    wait_cycles(12);

    // The read must sample STATUS while the one-bank tile still issues
    if (4.0 * apb_period_ns / period_ns < 90.0)
      expect_register(REG_STATUS, 32'h0000_0612, "STATUS under load");
    else
      $display("[%0d] STATUS under load not checked: an APB access is too long at this period",
               cycle);
    void'(push_fill(300, 8'hFF, 3));
    wait_quiet();
    check_registers();

    // Every barrier register
    for (int barrier = 0; barrier < BARRIERS; barrier++)
      arm(barrier, 16 * (barrier + 3));
    wait_quiet();
    check_registers();

    // DR-14: short core resets inside a clear of ERROR, and inside a read
    offsets = '{0.5, 4.5, 8.0, 9.4};
    pulses = '{0.3, period_ns, 5.0 * period_ns, 0.2};
    for (int variant = 0; variant < 4; variant++) begin
      $display("[%0d] DR-14: core reset of %0.2f ns, %0.1f ns into a write", cycle,
               pulses[variant], offsets[variant]);
      void'(push_desc(64'h3000_0000_0000_0000));
      wait_quiet();
      fork
        apb_access(1, REG_ERROR, 32'h1, data, slverr, ended);
        begin
          do @(posedge apb_clk); while (!(apb_sel && !apb_enable));
          #(offsets[variant]);
          core_reset_assert();
          tag = push_desc(64'h0000_0000_0000_0000);
          #(pulses[variant]);
          core_rst_n = 1'b1;
        end
      join
      if (!ended || slverr !== 1'b1)
        fail($sformatf("write overlapping a core reset: ended %0d, slverr %b", ended, slverr));
      wait_r0();
      wait_desc(tag);
      wait_cycles(150);
      expect_register(REG_ERROR, {26'h0, model.error}, "ERROR after the reset in a write");
    end
    fork
      apb_read(REG_STATUS, data, slverr);
      begin
        do @(posedge apb_clk); while (!(apb_sel && apb_enable));
        #(2.0);
        core_reset_assert();
        #(0.3);
        core_rst_n = 1'b1;
      end
    join
    if (slverr !== 1'b1)
      fail($sformatf("read overlapping a core reset: slverr %b", slverr));
    wait_r0();
    wait_cycles(depth[1] + 10);
    wait_quiet();
    check_registers();
  endtask

  // ==========================================================================
  // descriptors: bad kinds, counts and transposes, ignored bits, full queue

  task automatic test_descriptors();
    bit parity;
    int tags [16];
    int accepted_at;
    logic [63:0] word;

    preload(14, 256, 128, parity);
    preload(0, 0, 128, parity);

    // Bad kinds back to back, valid tiles between them
    $display("[%0d] bad kinds", cycle);
    for (int kind = 0; kind < 16; kind++) begin
      word = {4'(kind), 60'h0};
      if (kind == 1)
        word = tile_word(make_tile(0, 256, 5, 1, 0, 2, 0, 0, parity));
      else if (kind == 2)
        word = tile_word(make_tile(5, 261, 7, 3, 0, 3, 0, 0, parity));
      tags[kind] = push_desc(word);
    end
    wait_quiet();
    for (int kind = 1; kind < 16; kind++)
      if (desc_done[tags[kind]] != desc_done[tags[kind - 1]] + 1)
        fail($sformatf("descriptor %0d accepted at %0d, the one before at %0d", kind,
                       desc_done[tags[kind]], desc_done[tags[kind - 1]]));
    check_registers(16'h0001);
    clear_errors(6'h3F);

    // Bad counts
    $display("[%0d] bad counts", cycle);
    void'(push_tile(make_tile(0, 256, 0, 0, 0, 0, 0, 0, parity)));
    void'(push_tile(make_tile(0, 256, 64, 0, 0, 1, 0, 0, parity)));
    void'(push_tile(make_tile(0, 256, 65, 0, 0, 0, 0, 0, parity)));
    void'(push_tile(make_tile(17, 300, 1, 2, 0, 0, 0, 0, parity)));
    void'(push_tile(make_tile(0, 256, 127, 0, 0, 0, 0, 0, parity)));
    wait_quiet();
    check_registers(16'h0000);
    clear_errors(6'h3F);

    // Bad transposed tiles, with good ones between them
    $display("[%0d] bad transposed tiles", cycle);
    void'(push_tile(make_tile(0, 256, 64, 2, 1, 0, 0, 0, parity)));
    void'(push_tile(make_tile(0, 256, 32, 3, 1, 0, 0, 0, parity)));
    void'(push_tile(make_tile(64, 256, 64, 3, 1, 3, 1, 0, parity)));
    void'(push_tile(make_tile(32, 256, 64, 3, 1, 0, 0, 0, parity)));
    void'(push_tile(make_tile(0, 256, 64, 0, 0, 0, 1, 0, parity)));
    void'(push_tile(make_tile(0, 264, 64, 0, 0, 3, 1, 0, parity)));
    void'(push_tile(make_tile(0, 320, 64, 1, 0, 3, 1, 0, parity)));
    wait_quiet();
    check_registers(16'h0000);
    clear_errors(6'h3F);

    // Bits outside the fields are ignored
    $display("[%0d] ignored bits", cycle);
    word = tile_word(make_tile(3, 270, 33, 2, 0, 1, 0, 0, parity));
    word |= 64'h0FE0_8880_FC00_FC00;
    void'(push_desc(word));
    word = arm_word(4, 128) | 64'h0FE0_FFFF_FFF0_0000;
    void'(push_desc(word));
    wait_quiet();
    check_registers(16'h0010);
    void'(push_fill(400, 8'hFF, 4));
    wait_quiet();

    // Full tile queue holds an ARM back
    $display("[%0d] eight waiting tiles and an ARM behind them", cycle);
    arm(1, 128);
    for (int number = 0; number < 8; number++)
      tags[number] = push_tile(make_tile(4 * number, 256 + 4 * number, 4, 0, 0, 3, 0, 1,
                                         model.phase[1]));
    tags[8] = push_desc(arm_word(2, 16));
    wait_desc(tags[7]);
    accepted_at = desc_done[tags[7]];
    while (cycle < accepted_at + 80) begin
      @(posedge core_clk);
      if (cycle > accepted_at && desc_ready !== 1'b0)
        fail($sformatf("desc_ready high at cycle %0d with eight tiles held", cycle));
    end
    if (desc_done.exists(tags[8]))
      fail("ARM accepted past a full tile queue");
    expect_register(REG_STATUS, 32'h8, "STATUS with eight tiles held");
    void'(push_fill(500, 8'hFF, 1));
    wait_desc(tags[8]);
    void'(push_fill(501, 8'h01, 2));
    wait_quiet();
    check_registers(16'h0006);

    // With seven tiles held, each ARM fills the last place for one cycle
    $display("[%0d] seven waiting tiles and ARMs back to back", cycle);
    arm(3, 16);
    for (int number = 0; number < 7; number++)
      void'(push_tile(make_tile(4 * number, 256 + 4 * number, 4, 1, 0, 1, 0, 3,
                                model.phase[3])));
    for (int number = 0; number < 3; number++)
      tags[number] = push_desc(arm_word(4 + number, 16));
    wait_desc(tags[2]);
    if (desc_done[tags[1]] != desc_done[tags[0]] + 2 || desc_done[tags[2]] != desc_done[tags[0]] + 4)
      fail($sformatf("ARMs behind seven tiles accepted at %0d, %0d, %0d", desc_done[tags[0]],
                     desc_done[tags[1]], desc_done[tags[2]]));
    void'(push_fill(502, 8'h01, 3));
    for (int number = 0; number < 3; number++)
      void'(push_fill(503 + number, 8'h01, 4 + number));
    wait_quiet();
    check_registers();
  endtask

  // ==========================================================================
  // barrier_reuse: a released tile waits behind stalled tiles while its barrier
  // runs through the next phase

  task automatic case_barrier_reuse();
    bit parity_stall;
    bit parity_reuse;
    int first;
    int reuse_tag;
    int arm_tag;
    int fill_tag;
    int at;
    int seen;
    int stalled_rows;
    int gap;
    int widest;
    int delivered;

    $display("[%0d] barrier reuse: bring barrier 0 to phase 0", cycle);
    wait_quiet();
    if (model.phase[0]) begin
      arm(0, 16);
      void'(push_fill(1000, 8'h01, 0));
      wait_quiet();
    end

    // Three tiles that stall on credits, from rows of bank 1
    preload(14, 256, 128, parity_stall);
    wait_quiet();
    for (int operand = 0; operand < 2; operand++)
      row_cycles[operand].delete();
    log_rows = 1;
    engine_paused = '{1, 1};
    first = tiles_accepted;
    for (int number = 0; number < 3; number++)
      void'(push_tile(make_tile(256 + 64 * (number % 2), 320 - 64 * (number % 2), 64, number % 4,
                                0, 3 - number % 4, 0, 14, parity_stall)));

    // Phase 0 of barrier 0 and the tile that waits on it
    parity_reuse = model.phase[0];
    arm(0, 32 * 128);
    if (break_case != "tile_late") begin
      reuse_tag = push_tile(make_tile(512, 528, 16, 2, 0, 1, 0, 0, parity_reuse));
      wait_desc(reuse_tag);
    end
    for (int row = 0; row < 32; row++)
      void'(push_fill(512 + row, 8'hFF, 0));
    if (break_case != "arm_early")
      wait_flip(0, seen);
    $display("[%0d] barrier reuse: phase 0 complete, bar_phase[0] = %b", cycle, bar_phase[0]);

    // Phase 1 on other rows, with a tile that waits on it
    if (break_case == "tile_early")
      wait_desc(push_tile(make_tile(600, 608, 8, 3, 0, 0, 0, 0, !parity_reuse), 0, 1));
    if (break_case == "fill_early") begin
      at = cycle + 4;
      arm_tag = push_desc(arm_word(0, 16 * 128), at + 1);
      fill_tag = push_fill(600, 8'hFF, 0, 0, at);
      wait_desc(arm_tag);
      $display("[%0d] barrier reuse: first fill of phase 1 at %0d, its ARM at %0d", cycle,
               fill_done[fill_tag], desc_done[arm_tag]);
    end
    else
      arm(0, 16 * 128);
    if (break_case == "tile_late")
      void'(push_tile(make_tile(512, 528, 16, 2, 0, 1, 0, 0, parity_reuse), 0, -1));
    if (break_case != "tile_early")
      void'(push_tile(make_tile(600, 608, 8, 3, 0, 0, 0, 0, !parity_reuse)));
    if (break_case == "tile_order")
      void'(push_tile(make_tile(512, 528, 16, 2, 0, 1, 0, 0, parity_reuse), 0, -1));
    for (int row = break_case == "fill_early" ? 1 : 0; row < 16; row++)
      void'(push_fill(600 + row, 8'hFF, 0));
    wait_flip(0, seen);
    wait_cycles(20);
    $display("[%0d] barrier reuse: phase 1 complete, bar_phase[0] = %b, %0d of %0d tiles started",
             cycle, bar_phase[0], tiles_started - first, tiles_accepted - first);
    if (tiles_started != first + 1)
      fail($sformatf("barrier reuse: %0d tiles started while the engine held its credits, expected 1",
                     tiles_started - first));
    if (bar_phase[0] !== parity_reuse)
      fail($sformatf("barrier reuse: bar_phase[0] is %b, not back at the waiting tile's parity",
                     bar_phase[0]));

    // Release the credits; the tile must start as soon as it reaches the head
    stalled_rows = 3 * 64;
    engine_paused = '{0, 0};
    wait_quiet();
    log_rows = 0;
    delivered = row_cycles[0].size();
    $display("[%0d] barrier reuse: %0d A rows from the five tiles", cycle, delivered);
    if (delivered != stalled_rows + 16 + 8)
      fail($sformatf("barrier reuse: %0d A rows delivered, expected %0d", delivered,
                     stalled_rows + 16 + 8));
    else begin
      widest = 0;
      for (int row = stalled_rows - 63; row < stalled_rows; row++)
        if (row_cycles[0][row] - row_cycles[0][row - 1] > widest)
          widest = row_cycles[0][row] - row_cycles[0][row - 1];
      gap = row_cycles[0][stalled_rows] - row_cycles[0][stalled_rows - 1];
      $display("[%0d] barrier reuse: first row of the reused phase's tile %0d cycles after the last stalled row, widest gap before it %0d",
               cycle, gap, widest);
      if (gap > widest)
        fail($sformatf("barrier reuse: the released tile's first row came %0d cycles after the tile before it, the stalled tile's rows came at most %0d apart",
                       gap, widest));
    end
    check_registers();
  endtask

  // ==========================================================================
  // transpose_change: an operand changes from transposed to untransposed while
  // the other port holds the same bank, so that the staging drain meets the
  // next untransposed step

  function automatic string choose(bit condition, string when_true, string when_false);
    return condition ? when_true : when_false;
  endfunction

  // Run timed_tiles to the cycle and check the model's view of the change
  task automatic check_change(string name, int operand, bit at_hold_end);
    int found;
    found = 0;
    check_timing(toggle_b_first, name);
    foreach (timed_changes[index]) begin
      change_t change;
      change = timed_changes[index];
      if (change.operand != operand)
        continue;
      found++;
      $display("[%0d] %s: last transposed grant at model cycle %0d, %s, queue %s, first untransposed request at %0d, %s, %s",
               cycle, name, change.last_grant, choose(change.grant_met, "met", "alone"),
               choose(change.queue_full, "full", "with room"), change.first_request,
               choose(change.request_met, "met", "alone"),
               choose(change.request_won, "granted", "denied"));
      if (at_hold_end && !(change.request_met && change.request_won &&
                           change.first_request == change.last_grant + 9))
        fail($sformatf("%s: %s's first untransposed step is not granted against the other port right after the hold",
                       name, operand_name(operand)));
      if (!at_hold_end && !(change.grant_met && change.request_met && change.queue_full))
        fail($sformatf("%s: no bank contention at the mode change of %s (grant met %b, request met %b, queue full %b)",
                       name, operand_name(operand), change.grant_met, change.request_met,
                       change.queue_full));
    end
    if (found == 0)
      fail($sformatf("%s: the model saw no change of %s to untransposed steps", name,
                     operand_name(operand)));
  endtask

  task automatic case_transpose_change();
    bit parity;
    int other;
    int boundary;

    $display("[%0d] transpose change: preloading rows 0 to 319", cycle);
    preload(6, 0, 320, parity);
    other = break_case == "no_contention" ? 256 : 0;

    // A in bank 0, B in bank 0 throughout
    timed_tiles = '{make_tile(0, 64 + other, 64, 3, 1, 0, 0, 6, parity),
                    make_tile(128, 192 + other, 64, 1, 0, 2, 0, 6, parity)};
    check_change("A change", 0, 0);
    timed_tiles = '{make_tile(0, 128 + other, 64, 3, 1, 0, 0, 6, parity),
                    make_tile(64, 192 + other, 64, 3, 1, 1, 0, 6, parity),
                    make_tile(128, 64 + other, 64, 0, 0, 3, 0, 6, parity)};
    check_change("A change after two transposed tiles", 0, 0);
    timed_tiles = '{make_tile(64 + other, 0, 64, 0, 0, 3, 1, 6, parity),
                    make_tile(192 + other, 128, 64, 2, 0, 1, 0, 6, parity)};
    check_change("B change", 1, 0);

    // Under steady contention A loses its first request after the hold. Move
    // B's first tile across into bank 1 until the model shows A's first
    // untransposed step granted against B in the first cycle after the hold,
    // which is the first cycle that keeps its staging write clear of the drain.
    // Such a chain exists only while the A/B toggle favours A at its start, so
    // one collision on an idle design flips the toggle first when it does not.
    if (toggle_b_first) begin
      timed_tiles = '{make_tile(200, 201, 1, 0, 0, 0, 0, 6, parity)};
      check_timing(toggle_b_first, "toggle flip");
    end
    boundary = -1;
    for (int base = 192; base < 256 && boundary < 0; base++) begin
      timed_tiles = '{make_tile(0, base + other, 64, 3, 1, 0, 0, 6, parity),
                      make_tile(128, 64 + other, 64, 1, 0, 2, 0, 6, parity)};
      predict_pins(toggle_b_first);
      foreach (timed_changes[index])
        if (timed_changes[index].operand == 0 && timed_changes[index].request_met &&
            timed_changes[index].request_won &&
            timed_changes[index].first_request == timed_changes[index].last_grant + 9)
          boundary = base;
    end
    if (boundary < 0)
      fail("transpose change: no B base from 192 to 255 puts a collision at the end of A's hold");
    else begin
      $display("[%0d] transpose change: B base %0d meets A at the end of its hold", cycle, boundary);
      check_change("A change at the end of the hold", 0, 1);
    end
    check_registers();
  endtask

  // ==========================================================================
  // credit_release: the engine's reset ends a cycle before the feeder's; it
  // waits for ready, and a pulse while ready is low is lost

  task automatic case_credit_release();
    real offsets [5];
    logic [31:0] expected;
    logic [31:0] counted;
    int lead;

    offsets = '{0.001, 0.3, period_ns / 2.0, period_ns - 0.3, period_ns - 0.001};
    lead = engine_lead;
    engine_lead = 1;
    for (int variant = 0; variant < 2; variant++)
      foreach (offsets[index]) begin
        wait_quiet();
        @(posedge core_clk);
        #(period_ns * 0.4);
        core_reset_assert();
        if (variant == 1) begin
          engine_paused = '{1, 1};
          probe_credits = 1;
        end
        wait_cycles(3);
        #(offsets[index]);
        core_rst_n = 1'b1;
        wait_r0();
        $display("[%0d] credit release: core_rst_n rose %0.3f ns after an edge, R0 was cycle %0d, %s",
                 cycle, offsets[index], r0_cycle,
                 choose(variant == 1, "probe pulses in R0 - 1 and R0", "engine waits for ready"));
        wait_cycles(3);
        probe_credits = 0;
        wait_quiet();

        // A full buffer, or only the probe in R0
        if (variant == 0)
          expected = {16'h0, 8'(depth[1]), 8'(depth[0])};
        else
          expected = 32'h0000_0101;
        counted = {16'h0, 8'(credits_returned[1]), 8'(credits_returned[0])};
        if (counted !== expected)
          fail($sformatf("credit release: the bench counts credits %h, expected %h", counted,
                         expected));
        expect_register(REG_CREDIT, expected, "CREDIT after the release");

        // Let the engine return the rest of its buffer
        if (variant == 1) begin
          for (int operand = 0; operand < 2; operand++)
            credit_pending[operand] = depth[operand] - credits_returned[operand];
          engine_paused = '{0, 0};
          wait_quiet();
          expect_register(REG_CREDIT, {16'h0, 8'(depth[1]), 8'(depth[0])},
                          "CREDIT once the engine has returned its buffer");
        end
      end
    engine_lead = lead;

    // Rows from memory kept through the resets, at full credit
    void'(push_tile(make_tile(0, 256, 64, 3, 0, 3, 0, 0, !model.phase[0])));
    wait_quiet();
    check_registers();
  endtask

  // ==========================================================================
  // apb_reset_write: a clear of ERROR whose setup phase spans a short core reset

  task automatic case_apb_reset_write();
    real offsets [8];
    real widths [2];
    logic [31:0] data;
    logic slverr;
    bit ended;
    int tags [2];
    int errors;
    int cleared;

    offsets = '{-4.0, 1.0, 5.0, 8.0, 8.6, 9.0, 9.4, 9.8};
    widths = '{0.3, 0.8};
    errors = 0;
    cleared = 0;
    foreach (offsets[index])
      foreach (widths[width]) begin
        wait_quiet();

        // Start the write at the next APB edge; the pulse is timed from that edge
        @(posedge apb_clk);
        fork
          apb_access(1, REG_ERROR, 32'h1, data, slverr, ended);
          begin
            #(apb_period_ns + offsets[index]);
            core_reset_assert();
            tags[0] = push_desc(64'h0000_0000_0000_0000);
            tags[1] = push_tile(make_tile(0, 0, 0, 0, 0, 0, 0, 0, 1));
            #(widths[width]);
            core_rst_n = 1'b1;
          end
        join
        wait_desc(tags[1]);
        $display("[%0d] ERROR clear, core reset of %0.1f ns at %0.1f ns from the start of its setup phase: ended %0d, slverr %b",
                 cycle, widths[width], offsets[index], ended, slverr);

        // Either an error and no effect, or a normal end and the clear applied once
        if (!ended)
          fail($sformatf("ERROR clear across a core reset at %0.1f ns did not end",
                         offsets[index]));
        else if (slverr === 1'b1)
          errors++;
        else if (slverr === 1'b0) begin
          cleared++;
          model.write_error(6'h01);
        end
        else
          fail($sformatf("ERROR clear across a core reset: slverr %b", slverr));
        wait_cycles(200);
        expect_register(REG_ERROR, {26'h0, model.error}, "ERROR after the clear across a core reset");

        // Set the flag again; a late second application would clear it
        void'(push_desc(64'h0000_0000_0000_0000));
        wait_cycles(300);
        expect_register(REG_ERROR, {26'h0, model.error}, "ERROR set again after the clear");
      end
    $display("[%0d] %0d clears ended with slverr, %0d were applied", cycle, errors, cleared);
    clear_errors(6'h3F);
    wait_quiet();
    check_registers();
  endtask

  // ==========================================================================
  // reset_crossing: STATUS reads after core resets of every length, and a clear
  // of ERROR across two short core resets

  // List the values set in hits, which rise in steps of step, as ranges
  function automatic string value_ranges(logic [127:0] hits, int step);
    string text;
    int first;
    text = "";
    first = -1;
    for (int value = 0; value < 128; value++)
      if (hits[value]) begin
        if (first < 0)
          first = value;
        if (value + step < 128 && hits[value + step])
          continue;
        if (text != "")
          text = {text, ", "};
        if (first == value)
          text = {text, $sformatf("%0d", value)};
        else
          text = {text, $sformatf("%0d to %0d", first, value)};
        first = -1;
      end
    return text;
  endfunction

  // Hold core_rst_n low for length cycles, placed so that the setup phase of
  // a STATUS read begins offset APB cycles after the start of R0, to within
  // half a core cycle
  task automatic read_after_reset(int length, real offset, output logic [31:0] data,
                                  output logic slverr, output bit ended, output real late);
    real apb_edge;
    real core_edge;
    real setup;
    real r0_at;
    real fall_at;
    int r0_edge;

    // Pick the APB edge of the setup phase, then the core edge nearest to R0
    @(posedge apb_clk);
    apb_edge = $realtime;
    @(posedge core_clk);
    core_edge = $realtime;
    setup = apb_edge + apb_period_ns *
            ($floor((core_edge + real'(length + 5) * period_ns + offset * apb_period_ns -
                     apb_edge) / apb_period_ns) + 1.0);
    r0_edge = int'((setup - offset * apb_period_ns - core_edge) / period_ns);
    r0_at = core_edge + real'(r0_edge) * period_ns;
    fall_at = r0_at - (real'(length) + 2.5) * period_ns;

    // Fall and rise in the middle of a cycle, so R0 starts 2 edges after the rise
    #(fall_at - $realtime);
    core_reset_assert();
    #(real'(length) * period_ns);
    core_rst_n = 1'b1;

    // Raise apb_sel at the chosen edge
    #(setup - 0.5 * apb_period_ns - $realtime);
    apb_access(0, REG_STATUS, '0, data, slverr, ended);
    late = setup - r0_ns;
    if (r0_ns < r0_at - 0.01 || r0_ns > r0_at + 0.01)
      fail($sformatf("bench discipline: R0 after a core reset of %0d cycles started at %0.3f ns, expected %0.3f ns",
                     length, r0_ns, r0_at));
  endtask

  task automatic case_crossing_read();
    real offsets [6];
    logic [5:0][127:0] failed;
    string first [6];
    string missed;
    logic [31:0] data;
    logic [31:0] expected;
    logic slverr;
    bit ended;
    real late;
    int reads;

    offsets = '{0.5, 1.0, 1.5, 2.0, 2.5, 3.0};
    failed = '0;
    reads = 0;
    $display("[%0d] crossing read: STATUS reads 0.5 to 3 APB cycles after R0 of core resets of 5 to 103 cycles",
             cycle);
    wait_quiet();
    for (int length = 5; length <= 103; length += 2) begin
      missed = "";
      foreach (offsets[index]) begin
        repeat (8) @(posedge apb_clk);
        read_after_reset(length, offsets[index], data, slverr, ended, late);
        expected = 32'(tiles_held());
        reads++;
        if (ended && slverr === 1'b0 && data === expected)
          continue;
        if (failed[index] == '0)
          first[index] = $sformatf("after %0d cycles, %0.2f ns after R0: ended %0d, apb_slverr %b, apb_rdata %h, expected %h",
                                   length, late, ended, slverr, data, expected);
        failed[index][length] = 1'b1;
        missed = {missed, $sformatf(" %0.1f", offsets[index])};
      end
      if (missed == "")
        $display("[%0d] crossing read: core reset of %0d cycles, every read ended normally", cycle,
                 length);
      else
        $display("[%0d] crossing read: core reset of %0d cycles, reads at%s APB cycles after R0 failed",
                 cycle, length, missed);
    end
    $display("[%0d] crossing read: %0d reads done", cycle, reads);

    // Report each offset once, with the reset lengths at which it failed
    foreach (offsets[index])
      if (failed[index] != '0)
        fail($sformatf("crossing read: STATUS read %0.1f APB cycles after R0 failed after core resets of %s cycles, first %s",
                       offsets[index], value_ranges(failed[index], 2), first[index]));
    wait_quiet();
    check_registers();
  endtask

  // Two core resets of 1 ns, spacing ns apart, with a write of 0xFF to ERROR
  // whose apb_sel rises select ns after the first fall, and a kind 5
  // descriptor that sets bad_kind in the second reset's R0. The returned
  // problem is empty when the outcome is one that the crossing allows. With
  // exact set, the write must end with apb_slverr whatever its length.
  task automatic write_across_resets(real spacing, real select, bit exact,
                                     output string problem);
    real apb_edge;
    real setup;
    real finish;
    real falls [2];
    real r0s [2];
    logic [31:0] data;
    logic [31:0] error;
    logic slverr;
    logic read_slverr;
    bit ended;
    bit fixed;
    int tag;

    problem = "";
    wait_quiet();
    repeat (8) @(posedge apb_clk);

    // Place the first fall select ns before an APB edge at least one cycle ahead
    @(posedge apb_clk);
    apb_edge = $realtime;
    setup = apb_edge +
            apb_period_ns * (2.0 + $floor((select > 0.0 ? select : 0.0) / apb_period_ns));
    falls[0] = setup - select;
    falls[1] = falls[0] + spacing;
    fork
      begin
        #(setup - 0.5 * apb_period_ns - $realtime);
        apb_access(1, REG_ERROR, 32'hFF, data, slverr, ended);
        finish = $realtime;
      end
      for (int reset = 0; reset < 2; reset++) begin
        #(falls[reset] - $realtime);

        // Keep the fall off a core clock edge, where the first edge after it is not defined
        if (core_edge_ns + period_ns - $realtime < 0.05) begin
          #(0.1);
          falls[reset] = $realtime;
        end
        core_reset_assert();
        if (reset == 1)
          tag = push_desc(64'h5000_0000_0000_0000);
        #(1.0);
        core_rst_n = 1'b1;
        wait_r0();
        r0s[reset] = r0_ns;
      end
    join
    wait_desc(tag);
    if (desc_done[tag] != r0_cycle)
      fail($sformatf("bench discipline: kind 5 descriptor taken in cycle %0d, R0 was cycle %0d",
                     desc_done[tag], r0_cycle));
    wait_quiet();
    apb_read(REG_ERROR, error, read_slverr);
    $display("[%0d] crossing write: resets %0.0f ns apart, apb_sel %0.0f ns from the second fall: ended %0d after %0.0f ns, apb_slverr %b, then ERROR %h",
             cycle, spacing, select - spacing, ended, finish - setup, slverr, error);

    // A write that began before a reset's R0 and was still open four APB
    // cycles after that reset fell was in progress when the APB side saw it
    fixed = exact;
    for (int reset = 0; reset < 2; reset++)
      if (setup < r0s[reset] && finish > falls[reset] + 4.0 * apb_period_ns)
        fixed = 1;
    if (!ended)
      problem = "the write did not end";
    else if (fixed && slverr !== 1'b1)
      problem = $sformatf("the write was in progress when the APB side saw a reset and ended %0.0f ns after apb_sel with apb_slverr %b",
                          finish - setup, slverr);
    else if (slverr !== 1'b0 && slverr !== 1'b1)
      problem = $sformatf("the write ended with apb_slverr %b", slverr);
    if (read_slverr !== 1'b0 || error !== {26'h0, model.error})
      problem = {problem, problem == "" ? "" : ", ",
                 $sformatf("ERROR reads %h with apb_slverr %b after the traffic settled, expected %h, so the write %s",
                           error, read_slverr, {26'h0, model.error},
                           choose(slverr === 1'b0, "took effect after the second reset's R0",
                                  "ended with apb_slverr and still took effect"))};
  endtask

  task automatic case_crossing_write();
    real shifts [7];
    logic [6:0][127:0] failed;
    string first;
    string problem;
    string ranges;
    int writes;
    int count;

    $display("[%0d] crossing write: core resets of 1 ns 18 ns apart, apb_sel 20 ns after the first fall",
             cycle);
    write_across_resets(18.0, 20.0, 1, problem);
    if (problem != "")
      fail($sformatf("crossing write: resets 18 ns apart, apb_sel 2 ns after the second fall: %s",
                     problem));

    // Spacing of the resets against the start of the write
    shifts = '{-16.0, -12.0, -8.0, -4.0, -2.0, 0.0, 2.0};
    failed = '0;
    first = "";
    writes = 0;
    count = 0;
    for (int spacing = 10; spacing <= 40; spacing += 2)
      foreach (shifts[index]) begin
        write_across_resets(real'(spacing), real'(spacing) + shifts[index], 0, problem);
        writes++;
        if (problem == "")
          continue;
        count++;
        failed[index][spacing] = 1'b1;
        if (first == "")
          first = $sformatf("resets %0d ns apart, apb_sel %0.0f ns from the second fall: %s",
                            spacing, shifts[index], problem);
      end
    $display("[%0d] crossing write: %0d of %0d writes across two resets failed", cycle, count,
             writes);
    if (count > 0) begin
      ranges = "";
      foreach (shifts[index])
        if (failed[index] != '0)
          ranges = {ranges, ranges == "" ? "" : "; ",
                    $sformatf("apb_sel %0.0f ns from the second fall with resets %s ns apart",
                              shifts[index], value_ranges(failed[index], 2))};
      fail($sformatf("crossing write: %0d of %0d writes failed: %s. First %s", count, writes,
                     ranges, first));
    end
    clear_errors(6'h3F);
    wait_quiet();
    check_registers();
  endtask

  // ==========================================================================
  // crossing_apb_read, crossing_apb_release: accesses in the APB side's R0
  // after APB resets of every phase, and core resets just after that R0 begins

  // List the values set in hits as ranges, value i being first + i * step
  function automatic string real_ranges(logic [63:0] hits, real first, real step);
    string text;
    int start;
    text = "";
    start = -1;
    for (int index = 0; index < 64; index++)
      if (hits[index]) begin
        if (start < 0)
          start = index;
        if (index < 63 && hits[index + 1])
          continue;
        if (text != "")
          text = {text, ", "};
        if (start == index)
          text = {text, $sformatf("%0.2f", first + real'(index) * step)};
        else
          text = {text, $sformatf("%0.2f to %0.2f", first + real'(start) * step,
                                  first + real'(index) * step)};
        start = -1;
      end
    return text;
  endfunction

  // Hold apb_rst_n low for width ns from offset ns after the next apb_clk
  // edge, and return at the edge that begins the APB side's R0, the second
  // edge after the first one that finds apb_rst_n high
  task automatic apb_reset_pulse(real offset, real width);
    @(posedge apb_clk);
    #(offset);
    apb_rst_n = 1'b0;
    #(width);
    apb_rst_n = 1'b1;
    repeat (3) @(posedge apb_clk);
    if (apb_rise_edges != 2)
      fail($sformatf("bench discipline: APB R0 taken where the APB monitor has counted %0d edges out of reset, expected 2",
                     apb_rise_edges));
  endtask

  // Delay a core reset of width ns until neither its fall nor its rise comes
  // within 50 ps of a core clock edge, where the first edge after it is not
  // defined
  task automatic keep_reset_off_edges(real width);
    real fall_phase;
    real rise_phase;
    forever begin
      fall_phase = $realtime - core_edge_ns;
      rise_phase = fall_phase + width - period_ns * $floor((fall_phase + width) / period_ns);
      if (fall_phase > 0.01 && fall_phase < period_ns - 0.05 && rise_phase > 0.05 &&
          rise_phase < period_ns - 0.05)
        break;
      #(0.1);
    end
  endtask

  // Reset the core for 10 cycles, and wait until the APB side has seen and
  // acknowledged the new count and the engine has returned its buffers
  task automatic acknowledged_core_reset();
    wait_quiet();
    @(posedge core_clk);
    #(period_ns * 0.4);
    core_reset_assert();
    wait_cycles(10);
    #(period_ns * 0.5);
    core_rst_n = 1'b1;
    wait_r0();
    wait_quiet();
  endtask

  task automatic case_crossing_apb_read();
    real widths [8];
    logic [7:0][63:0] failed;
    logic [31:0] data;
    logic [31:0] expected;
    logic slverr;
    bit ended;
    real offset;
    string first;
    string ranges;
    int reads;
    int count;

    widths = '{0.4, 0.9, 2.5, 5.0, 7.5, 10.0, 20.0, 30.0};
    failed = '0;
    first = "";
    reads = 0;
    count = 0;
    $display("[%0d] crossing APB read: CREDIT reads in the APB side's R0 after APB resets of 0.4 to 30 ns falling 0.25 to 9.75 ns after an apb_clk edge",
             cycle);
    foreach (widths[width]) begin
      for (int step = 0; step < 20; step++) begin
        offset = 0.25 + 0.5 * real'(step);
        acknowledged_core_reset();
        expected = {16'h0, 8'(credits_returned[1] - rows_received[1]),
                    8'(credits_returned[0] - rows_received[0])};

        // Raise apb_sel at the edge that begins R0
        apb_reset_pulse(offset, widths[width]);
        apb_access(0, REG_CREDIT, '0, data, slverr, ended, 1);
        reads++;
        if (ended && slverr === 1'b0 && data === expected)
          continue;
        count++;
        failed[width][step] = 1'b1;
        if (first == "")
          first = $sformatf("APB reset of %0.1f ns falling %0.2f ns after an edge: ended %0d, apb_slverr %b, apb_rdata %h, expected %h",
                            widths[width], offset, ended, slverr, data, expected);
      end
      if (failed[width] == '0)
        $display("[%0d] crossing APB read: APB resets of %0.1f ns, every read ended normally",
                 cycle, widths[width]);
      else
        $display("[%0d] crossing APB read: APB resets of %0.1f ns, reads after falls %s ns after an edge failed",
                 cycle, widths[width], real_ranges(failed[width], 0.25, 0.5));
    end
    $display("[%0d] crossing APB read: %0d of %0d reads failed", cycle, count, reads);
    if (count > 0) begin
      ranges = "";
      foreach (widths[width])
        if (failed[width] != '0)
          ranges = {ranges, ranges == "" ? "" : "; ",
                    $sformatf("APB resets of %0.1f ns falling %s ns after an edge", widths[width],
                              real_ranges(failed[width], 0.25, 0.5))};
      fail($sformatf("crossing APB read: %0d of %0d reads in the APB side's R0 failed: %s. First %s",
                     count, reads, ranges, first));
    end
    wait_quiet();
    check_registers();
  endtask

  // APB reset of width ns, then a write of 0xFF to ERROR or a read of ERROR
  // that raises apb_sel 150 ps after the edge that begins the APB side's R0,
  // and a core reset of 1 ns that falls delay ns after that edge. A kind 5
  // descriptor taken in the core's R0 sets bad_kind. The APB side is out of
  // reset when the core reset falls, so the access must end with apb_slverr
  // and no effect. The returned problem is empty when it does.
  task automatic access_at_apb_release(bit write, real width, real delay, output string problem);
    real release_edge;
    real fall_after;
    real finish;
    logic [31:0] data;
    logic [31:0] error;
    logic slverr;
    logic read_slverr;
    bit ended;
    int tag;

    problem = "";
    wait_quiet();
    repeat (4) @(posedge apb_clk);
    apb_reset_pulse(3.0, width);
    release_edge = $realtime;
    fork
      begin
        #(0.15);
        apb_access(write, REG_ERROR, 32'hFF, data, slverr, ended, 1);
        finish = $realtime;
      end
      begin
        #(delay);
        keep_reset_off_edges(1.0);
        fall_after = $realtime - release_edge;
        core_reset_assert();
        tag = push_desc(64'h5000_0000_0000_0000);
        #(1.0);
        core_rst_n = 1'b1;
        wait_r0();
      end
    join
    wait_desc(tag);
    if (desc_done[tag] != r0_cycle)
      fail($sformatf("bench discipline: kind 5 descriptor taken in cycle %0d, R0 was cycle %0d",
                     desc_done[tag], r0_cycle));
    wait_quiet();
    apb_read(REG_ERROR, error, read_slverr);
    $display("[%0d] crossing APB release: APB reset of %0.0f ns, core reset %0.2f ns after R0's edge, %s ended %0d after %0.0f ns, apb_slverr %b, then ERROR %h",
             cycle, width, fall_after, choose(write, "write", "read"), ended,
             finish - release_edge, slverr, error);

    if (!ended)
      problem = $sformatf("core reset %0.2f ns after R0's edge: the %s did not end", fall_after,
                          choose(write, "write", "read"));
    else if (slverr !== 1'b1)
      problem = $sformatf("core reset %0.2f ns after R0's edge: the %s ended with apb_slverr %b",
                          fall_after, choose(write, "write", "read"), slverr);
    if (read_slverr !== 1'b0 || error !== {26'h0, model.error})
      problem = {problem, problem == "" ? "" : ", ",
                 $sformatf("ERROR reads %h with apb_slverr %b after the traffic settled, expected %h",
                           error, read_slverr, {26'h0, model.error})};
  endtask

  task automatic case_crossing_apb_release();
    real widths [3];
    logic [1:0][2:0][63:0] failed;
    string first [2];
    string problem;
    string ranges;
    int accesses [2];
    int count [2];

    widths = '{10.0, 20.0, 30.0};
    failed = '0;
    $display("[%0d] crossing APB release: APB resets of 1 to 3 cycles, core resets of 1 ns falling 0.1 to 2 ns after the edge that begins the APB side's R0",
             cycle);
    for (int write = 1; write >= 0; write--) begin
      first[write] = "";
      accesses[write] = 0;
      count[write] = 0;
      foreach (widths[width])
        for (int step = 0; step < 20; step++) begin
          access_at_apb_release(write[0], widths[width], 0.1 * real'(step + 1), problem);
          accesses[write]++;
          if (problem == "")
            continue;
          count[write]++;
          failed[write][width][step] = 1'b1;
          if (first[write] == "")
            first[write] = $sformatf("APB reset of %0.0f ns, %s", widths[width], problem);
        end
      $display("[%0d] crossing APB release: %0d of %0d %ss failed", cycle, count[write],
               accesses[write], choose(write == 1, "write", "read"));
    end

    // Report writes and reads once each, with the falls at which they failed
    for (int write = 1; write >= 0; write--)
      if (count[write] > 0) begin
        ranges = "";
        foreach (widths[width])
          if (failed[write][width] != '0)
            ranges = {ranges, ranges == "" ? "" : "; ",
                      $sformatf("APB resets of %0.0f ns with core resets %s ns after R0's edge",
                                widths[width], real_ranges(failed[write][width], 0.1, 0.1))};
        fail($sformatf("crossing APB release: %0d of %0d %ss failed: %s. First %s", count[write],
                       accesses[write], choose(write == 1, "write", "read"), ranges,
                       first[write]));
      end
    wait_quiet();
    check_registers();
  endtask

  // ==========================================================================
  // crossing_burst: bursts of short core resets a few ns apart, with register
  // accesses open across them

  real apb_origin = 0.0;

  typedef struct {
    real setup_ns;
    real end_ns;
    bit write;
    logic [11:0] address;
    bit ended;
    logic slverr;
    logic [31:0] rdata;
  } timed_access_t;

  // Time of the count-th rising edge of apb_clk after moment, which may fall on an edge
  function automatic real apb_edge_after(real moment, int count);
    return apb_origin + apb_period_ns * ($floor((moment - apb_origin) / apb_period_ns + 0.0001) +
                                         real'(count));
  endfunction

  // Find the first reset that the APB side sees while an access whose setup
  // phase it sampled at sample is certainly still open, or -1. The request
  // reaches the core two edges after that sample, and the core can take it
  // only out of reset, in the R0 that began at opens[pulse] before a fall,
  // and once every reset before it can have been seen, two edges after it
  // fell.
  function automatic int reset_meeting(real falls [$], bit separate [$], real opens [$],
                                       real sample);
    real request;
    real seen;
    request = sample + 2.0 * apb_period_ns;
    if (falls.size() == 0 || falls[0] >= request)
      return -1;
    seen = falls[0];
    foreach (falls[pulse]) begin
      if (!separate[pulse])
        continue;
      if (pulse > 0 && falls[pulse] > request &&
          (opens[pulse] > seen ? opens[pulse] : seen) < falls[pulse])
        return -1;
      if (sample <= apb_edge_after(falls[pulse], 2))
        return pulse;
      seen = apb_edge_after(falls[pulse], 2);
    end
    return -1;
  endfunction

  // Begin an access at this apb_clk edge, a clear of ERROR[0] or a read
  task automatic timed_access(bit write, logic [11:0] address, output timed_access_t access);
    logic [31:0] rdata;
    logic slverr;
    bit ended;
    access.setup_ns = $realtime;
    access.write = write;
    access.address = address;
    apb_access(write, address, write ? 32'h1 : 32'h0, rdata, slverr, ended, 1);
    access.end_ns = $realtime;
    access.ended = ended;
    access.slverr = slverr;
    access.rdata = rdata;
  endtask

  // Pulse core_rst_n pulses times for width ns, gap_low to gap_high ns from fall
  // to fall. The first fall comes phase APB cycles after the edge that begins
  // the opening access: a clear of ERROR[0] (opening 0), a read of BARRIER[9]
  // (opening 1), or none (opening 2), in which case a read of BARRIER[9]
  // begins lag edges after the first edge that follows the fall. With probing
  // set, reads of BARRIER[9], and clears while a reset is due to be seen,
  // follow one another up to the bound, the edge from which an access must
  // end normally. A read of ERROR begins at the first free edge from there.
  // A kind 5 descriptor taken in the last pulse's R0 sets bad_kind.
  task automatic burst_across_accesses(int number, int pulses, real width, real gap_low,
                                       real gap_high, int opening, real phase, int lag, bit probing,
                                       output string problem, output int separate_count,
                                       output int accesses,
                                       output int errors);
    real gaps [$];
    real falls [$];
    real opens [$];
    bit separate [$];
    timed_access_t log [$];
    timed_access_t access;
    real first_edge;
    real bound;
    real sample;
    real fell;
    bit falls_done;
    bit apb_done;
    bit clear;
    logic [31:0] expected;
    logic [31:0] data;
    logic slverr;
    int tag;
    int pulse;
    int meeting;

    problem = "";
    separate_count = 0;
    falls_done = 0;
    apb_done = 0;
    for (pulse = 0; pulse < pulses; pulse++)
      gaps.push_back(gap_low + 0.1 * real'(random_range(0, int'((gap_high - gap_low) * 10.0))));

    // Arm barrier 9, whose register a read taken before the burst would return
    arm(9, 16 * (number + 1));
    repeat (2) @(posedge apb_clk);
    apb_origin = $realtime;
    first_edge = apb_origin + apb_period_ns;
    fork
      // Core resets
      begin
        #(first_edge + phase * apb_period_ns - $realtime);
        for (pulse = 0; pulse < pulses; pulse++) begin
          if (pulse > 0)
            #(falls[pulse - 1] + gaps[pulse] - $realtime);
          keep_reset_off_edges(width);

          // A pulse that falls before the R0 of the one before it extends that reset
          if (pulse == 0)
            separate.push_back(1);
          else
            separate.push_back(r0_ns > falls[pulse - 1]);
          if (separate[pulse])
            separate_count++;
          opens.push_back(r0_ns);
          falls.push_back($realtime);
          core_reset_assert();
          if (pulse == pulses - 1)
            tag = push_desc(64'h5000_0000_0000_0000);
          #(width);
          core_rst_n = 1'b1;
        end

        // Find the bound, not before R0. A reset is seen by the third edge
        // after its fall, or by the sixth when it may have found seven waiting,
        // so an access whose setup phase begins at that edge is sampled after
        // every reset is seen.
        fell = falls[pulses - 1];
        bound = apb_edge_after(fell, separate_count > 7 ? 6 : 3);
        if (bound < apb_edge_after(fell + width + 3.0 * period_ns, 1))
          bound = apb_edge_after(fell + width + 3.0 * period_ns, 1);
        falls_done = 1;
        wait_r0();
      end

      // Register accesses
      begin
        @(posedge apb_clk);
        if (opening < 2)
          timed_access(opening == 0, opening == 0 ? REG_ERROR : REG_BARRIER + 12'd36, access);
        else begin
          repeat (lag + 1) @(posedge apb_clk);
          timed_access(0, REG_BARRIER + 12'd36, access);
        end
        log.push_back(access);
        forever begin
          if (falls_done && $realtime > bound - 0.01)
            break;
          if (!probing) begin
            @(posedge apb_clk);
            continue;
          end

          // Clear only while a reset is still to be seen
          clear = 0;
          if (reset_meeting(falls, separate, opens, $realtime + apb_period_ns) >= 0)
            clear = random_range(0, 2) == 0;
          timed_access(clear, clear ? REG_ERROR : REG_BARRIER + 12'd36, access);
          log.push_back(access);
          if (random_range(0, 1) == 1)
            @(posedge apb_clk);
        end
        timed_access(0, REG_ERROR, access);
        log.push_back(access);
        apb_done = 1;
      end
    join
    wait_desc(tag);
    if (desc_done[tag] != r0_cycle)
      fail($sformatf("bench discipline: kind 5 descriptor taken in cycle %0d, R0 was cycle %0d",
                     desc_done[tag], r0_cycle));
    if (r0_ns > bound)
      fail($sformatf("bench discipline: R0 at %0.3f ns, after the bound at %0.3f ns", r0_ns,
                     bound));

    // Judge each access by the edge that samples its setup phase
    accesses = log.size();
    errors = 0;
    foreach (log[index]) begin
      access = log[index];
      sample = access.setup_ns + apb_period_ns;
      if (access.slverr === 1'b1)
        errors++;
      if (!access.ended) begin
        problem = {problem, problem == "" ? "" : "; ",
                   $sformatf("access to 0x%03h with its setup phase from %0.3f ns did not end",
                             access.address, access.setup_ns)};
        continue;
      end
      if (access.slverr !== 1'b0 && access.slverr !== 1'b1)
        problem = {problem, problem == "" ? "" : "; ",
                   $sformatf("access to 0x%03h ended with apb_slverr %b", access.address,
                             access.slverr)};

      // Require an error from an access open when a reset is seen
      meeting = reset_meeting(falls, separate, opens, sample);
      if (meeting >= 0 && access.slverr !== 1'b1) begin
        fell = falls[meeting];
        problem = {problem, problem == "" ? "" : "; ",
                   $sformatf("%s with its setup phase sampled at %0.3f ns was open when the APB side saw the reset that fell at %0.3f ns, and ended at %0.3f ns with apb_slverr %b",
                             access.write ? "clear" : "read", sample, fell, access.end_ns,
                             access.slverr)};
      end

      // Require a normal end with the register's value from the bound on
      expected = access.address == REG_ERROR ? {26'h0, model.error} : model.barrier_register(9);
      if (access.setup_ns > bound - 0.01 && (access.slverr !== 1'b0 || access.rdata !== expected))
        problem = {problem, problem == "" ? "" : "; ",
                   $sformatf("read of 0x%03h with its setup phase from %0.3f ns, %0.1f ns after the last fall, ended with apb_slverr %b and %h, expected %h",
                             access.address, access.setup_ns, access.setup_ns - falls[pulses - 1],
                             access.slverr, access.rdata, expected)};
      else if (!access.write && access.slverr === 1'b0 && access.rdata !== expected)
        problem = {problem, problem == "" ? "" : "; ",
                   $sformatf("read of 0x%03h with its setup phase from %0.3f ns ended normally with %h, expected %h",
                             access.address, access.setup_ns, access.rdata, expected)};
    end

    // Check that no clear erased the flag raised in R0
    repeat (4) @(posedge apb_clk);
    apb_read(REG_ERROR, data, slverr);
    if (slverr !== 1'b0 || data !== {26'h0, model.error})
      problem = {problem, problem == "" ? "" : "; ",
                 $sformatf("ERROR reads %h with apb_slverr %b after the burst, expected %h", data,
                           slverr, {26'h0, model.error})};
  endtask

  task automatic case_crossing_burst();
    real spacings [5][2];
    real widths [3];
    string opening_name [3];
    string first;
    string problem;
    real phase;
    int bursts;
    int failed;
    int long_bursts;
    int pulses;
    int spacing;
    int width;
    int opening;
    int lag;
    int separate_count;
    int accesses;
    int errors;
    bit probing;

    spacings = '{'{2.0, 6.0}, '{3.4, 4.4}, '{2.2, 3.4}, '{4.5, 6.0}, '{3.2, 3.6}};
    widths = '{0.3, 0.6, 1.0};
    opening_name = '{"clear open", "read open", "no access open"};
    bursts = 72;
    failed = 0;
    long_bursts = 0;
    first = "";
    $display("[%0d] crossing burst: %0d bursts of 2 to 12 core resets of 0.3 to 1 ns, 2 to 6 ns apart",
             cycle, bursts);
    wait_quiet();
    for (int number = 0; number < bursts; number++) begin
      width = random_range(0, 2);

      // Take resets as close as they come while each is counted, so that the
      // last finds one to seven waiting, then long bursts and short ones
      if (number % 3 == 0) begin
        pulses = random_range(2, 8);
        spacing = 4;
      end
      else if (number % 3 == 1) begin
        pulses = random_range(8, 12);
        case (random_range(0, 2))
          0: spacing = 1;
          1: spacing = 4;
          default: spacing = random_range(0, 3);
        endcase
      end
      else begin
        pulses = random_range(2, 7);
        spacing = random_range(0, 3);
      end
      if (spacing == 4)
        width = 0;
      opening = (number / 3) % 3;
      probing = (number / 9) % 2 == 0;
      lag = random_range(0, 3);
      if (opening < 2)
        phase = 0.2 + 0.1 * real'(random_range(0, 26));
      else
        phase = 0.1 + 0.1 * real'(random_range(0, 8));
      burst_across_accesses(number, pulses, widths[width], spacings[spacing][0],
                            spacings[spacing][1], opening, phase, lag, probing, problem,
                            separate_count, accesses, errors);
      if (separate_count > 7)
        long_bursts++;
      $display("[%0d] crossing burst %0d: %0d resets of %0.1f ns %0.1f to %0.1f ns apart (%0d separate), %s, first fall %0.1f APB cycles in, %s: %0d accesses, %0d ended with apb_slverr%s",
               cycle, number, pulses, widths[width], spacings[spacing][0], spacings[spacing][1],
               separate_count, opening_name[opening], phase, probing ? "probes" : "quiet",
               accesses, errors, problem == "" ? "" : {", FAILED: ", problem});
      if (problem == "")
        continue;
      failed++;
      if (first == "")
        first = $sformatf("burst %0d: %s", number, problem);
    end
    $display("[%0d] crossing burst: %0d of %0d bursts failed, %0d had more than seven separate resets",
             cycle, failed, bursts, long_bursts);
    if (failed > 0)
      fail($sformatf("crossing burst: %0d of %0d bursts failed. First %s", failed, bursts, first));
    wait_quiet();
    check_registers();
  endtask
