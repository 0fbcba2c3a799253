// Conversano-SMF testbench model

package smf_tb_pkg;

  localparam int ROWS = 1024;
  localparam int CHUNKS = 8;
  localparam int BARRIERS = 16;
  localparam int QUEUE_DEPTH = 8;
  localparam int MAX_ARM_BYTES = 131072;

  localparam int BAD_KIND = 0;
  localparam int BAD_COUNT = 1;
  localparam int BAD_TRANSPOSE = 2;
  localparam int ARM_ARMED = 3;
  localparam int ARM_COUNT = 4;
  localparam int OVER_LANDING = 5;

  localparam logic [31:0] ID_VALUE = 32'h534D_4601;
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_ERROR = 12'h008;
  localparam logic [11:0] REG_CREDIT = 12'h00C;
  localparam logic [11:0] REG_BARRIER = 12'h040;

  typedef struct packed {
    logic [9:0] a_base;
    logic [9:0] b_base;
    logic [6:0] count;
    logic [1:0] a_pattern;
    logic       a_transposed;
    logic [1:0] b_pattern;
    logic       b_transposed;
    logic [3:0] barrier;
    logic       parity;
  } tile_t;

  // Test data

  function automatic logic [31:0] mix32(logic [31:0] value);
    value = value ^ (value >> 16);
    value = value * 32'h7FEB_352D;
    value = value ^ (value >> 15);
    value = value * 32'h846C_A68B;
    value = value ^ (value >> 16);
    return value;
  endfunction

  function automatic logic [127:0] fill_chunk(int seed, int row, int chunk, int generation);
    logic [31:0] salt;
    logic [31:0] key;
    logic [127:0] value;
    salt = mix32(seed);
    for (int word = 0; word < 4; word++) begin
      key = ((generation * ROWS + row) * CHUNKS + chunk) * 4 + word;
      value[32*word +: 32] = mix32(key ^ salt);
    end
    return value;
  endfunction

  function automatic logic [1023:0] fill_row_data(int seed, int row, int generation);
    logic [1023:0] value;
    for (int chunk = 0; chunk < CHUNKS; chunk++)
      value[128*chunk +: 128] = fill_chunk(seed, row, chunk, generation);
    return value;
  endfunction

  // Descriptor words

  function automatic logic [63:0] tile_word(tile_t tile);
    logic [63:0] word;
    word = 64'h1000_0000_0000_0000;
    word[9:0] = tile.a_base;
    word[25:16] = tile.b_base;
    word[38:32] = tile.count;
    word[41:40] = tile.a_pattern;
    word[42] = tile.a_transposed;
    word[45:44] = tile.b_pattern;
    word[46] = tile.b_transposed;
    word[51:48] = tile.barrier;
    word[52] = tile.parity;
    return word;
  endfunction

  function automatic logic [63:0] arm_word(int barrier, int count);
    logic [63:0] word;
    word = 64'h2000_0000_0000_0000;
    word[19:0] = count[19:0];
    word[51:48] = barrier[3:0];
    return word;
  endfunction

  function automatic tile_t decode_tile(logic [63:0] word);
    tile_t tile;
    tile.a_base = word[9:0];
    tile.b_base = word[25:16];
    tile.count = word[38:32];
    tile.a_pattern = word[41:40];
    tile.a_transposed = word[42];
    tile.b_pattern = word[45:44];
    tile.b_transposed = word[46];
    tile.barrier = word[51:48];
    tile.parity = word[52];
    return tile;
  endfunction

  function automatic tile_t make_tile(int a_base, int b_base, int count, int a_pattern,
                                     bit a_transposed, int b_pattern, bit b_transposed,
                                     int barrier, bit parity);
    tile_t tile;
    tile.a_base = a_base[9:0];
    tile.b_base = b_base[9:0];
    tile.count = count[6:0];
    tile.a_pattern = a_pattern[1:0];
    tile.a_transposed = a_transposed;
    tile.b_pattern = b_pattern[1:0];
    tile.b_transposed = b_transposed;
    tile.barrier = barrier[3:0];
    tile.parity = parity;
    return tile;
  endfunction

  // Return the flag that drops a TILE, or -1
  function automatic int tile_check(tile_t tile);
    if (tile.count == 0 || tile.count > 64)
      return BAD_COUNT;
    if (tile.a_transposed && (tile.a_pattern != 3 || tile.count != 64 || tile.a_base[5:0] != 0))
      return BAD_TRANSPOSE;
    if (tile.b_transposed && (tile.b_pattern != 3 || tile.count != 64 || tile.b_base[5:0] != 0))
      return BAD_TRANSPOSE;
    return -1;
  endfunction

  function automatic int pattern_mask(int pattern);
    case (pattern)
      0: return 0;
      1: return 1;
      2: return 3;
      default: return 7;
    endcase
  endfunction

  function automatic int popcount8(logic [7:0] mask);
    int total = 0;
    for (int bit_index = 0; bit_index < 8; bit_index++)
      total += int'(mask[bit_index]);
    return total;
  endfunction

  function automatic logic [63:0] fnv_word(logic [63:0] state, logic [31:0] word);
    state = state ^ {32'h0, word};
    return state * 64'h0000_0100_0000_01B3;
  endfunction

  // Transaction-level model of shared memory, barriers, descriptors and walker

  class smf_model;
    logic [127:0] memory [ROWS][CHUNKS];
    bit known [ROWS][CHUNKS];
    int count [BARRIERS];
    bit armed [BARRIERS];
    bit phase [BARRIERS];
    logic [5:0] error;

    // Replay of the reference model's vectors
    tile_t queue [$];
    bit released [$];
    int rows_out [2];
    logic [63:0] hash [2];

    function new();
      for (int row = 0; row < ROWS; row++)
        for (int chunk = 0; chunk < CHUNKS; chunk++) begin
          memory[row][chunk] = '0;
          known[row][chunk] = 0;
        end
      reset();
      for (int operand = 0; operand < 2; operand++) begin
        rows_out[operand] = 0;
        hash[operand] = 64'hCBF2_9CE4_8422_2325;
      end
    endfunction

    function void reset();
      for (int barrier = 0; barrier < BARRIERS; barrier++) begin
        count[barrier] = 0;
        armed[barrier] = 0;
        phase[barrier] = 0;
      end
      error = '0;
      queue.delete();
      released.delete();
    endfunction

    function void flag(int bit_index);
      error[bit_index] = 1'b1;
    endfunction

    function void write_error(logic [5:0] value);
      error = error & ~value;
    endfunction

    function void write_row(int row, logic [7:0] mask, logic [1023:0] data);
      for (int chunk = 0; chunk < CHUNKS; chunk++)
        if (mask[chunk]) begin
          memory[row][chunk] = data[128*chunk +: 128];
          known[row][chunk] = 1;
        end
    endfunction

    function void forget_row(int row, logic [7:0] mask);
      for (int chunk = 0; chunk < CHUNKS; chunk++)
        if (mask[chunk])
          known[row][chunk] = 0;
    endfunction

    // Return 1 when the landing flips the phase
    function bit land(int barrier, int landed);
      if (landed == 0 || !armed[barrier])
        return 0;
      if (landed > count[barrier])
        flag(OVER_LANDING);
      if (landed >= count[barrier]) begin
        count[barrier] = 0;
        armed[barrier] = 0;
        phase[barrier] = !phase[barrier];
        return 1;
      end
      count[barrier] -= landed;
      return 0;
    endfunction

    function void arm(int barrier, int bytes);
      if (bytes == 0 || bytes % 16 != 0 || bytes > MAX_ARM_BYTES)
        flag(ARM_COUNT);
      else if (armed[barrier])
        flag(ARM_ARMED);
      else begin
        count[barrier] = bytes;
        armed[barrier] = 1;
      end
    endfunction

    function logic [31:0] barrier_register(int barrier);
      logic [31:0] value;
      value = '0;
      value[19:0] = count[barrier][19:0];
      value[24] = armed[barrier];
      value[28] = phase[barrier];
      return value;
    endfunction

    function void row_mode(int row, int pattern, output logic [1023:0] data,
                           output logic [7:0] row_known);
      int mask;
      row = row % ROWS;
      mask = row[2:0] & pattern_mask(pattern);
      for (int chunk = 0; chunk < CHUNKS; chunk++) begin
        data[128*chunk +: 128] = memory[row][chunk ^ mask];
        row_known[chunk] = known[row][chunk ^ mask];
      end
    endfunction

    // Output row j of a transposed tile: chunk c holds element j of input rows 8c to 8c+7
    function void transposed_row(int base, int out_row, output logic [1023:0] data,
                                 output logic [7:0] row_known);
      int row;
      int physical;
      for (int chunk = 0; chunk < CHUNKS; chunk++) begin
        row_known[chunk] = 1;
        for (int index = 0; index < 8; index++) begin
          row = base + 8 * chunk + index;
          physical = (out_row / 8) ^ (row % 8);
          data[128*chunk + 16*index +: 16] = memory[row][physical][16*(out_row % 8) +: 16];
          if (!known[row][physical])
            row_known[chunk] = 0;
        end
      end
    endfunction

    function void expected_row(tile_t tile, int operand, int index, output logic [1023:0] data,
                               output logic [7:0] row_known);
      if (operand == 0 && tile.a_transposed)
        transposed_row(int'(tile.a_base), index, data, row_known);
      else if (operand == 1 && tile.b_transposed)
        transposed_row(int'(tile.b_base), index, data, row_known);
      else if (operand == 0)
        row_mode(int'(tile.a_base) + index, int'(tile.a_pattern), data, row_known);
      else
        row_mode(int'(tile.b_base) + index, int'(tile.b_pattern), data, row_known);
    endfunction

    function int tile_rows(tile_t tile);
      return int'(tile.count);
    endfunction

    // Replay: descriptors and fills applied at once. A queued tile is released
    // once its barrier's phase leaves its parity and stays released, and the
    // walker takes released tiles in queue order.

    function bit descriptor(logic [63:0] word);
      tile_t tile;
      int problem;
      if (queue.size() >= QUEUE_DEPTH)
        return 0;
      if (word[63:60] == 4'd2)
        arm(int'(word[51:48]), int'(word[19:0]));
      else if (word[63:60] == 4'd1) begin
        tile = decode_tile(word);
        problem = tile_check(tile);
        if (problem < 0) begin
          queue.push_back(tile);
          released.push_back(0);
          release_waiting();
        end
        else
          flag(problem);
      end
      else
        flag(BAD_KIND);
      walk();
      return 1;
    endfunction

    function void fill(int row, logic [7:0] mask, int barrier, logic [1023:0] data);
      void'(land(barrier, 16 * popcount8(mask)));
      release_waiting();
      write_row(row, mask, data);
      walk();
    endfunction

    function void release_waiting();
      foreach (queue[index])
        if (phase[queue[index].barrier] != queue[index].parity)
          released[index] = 1;
    endfunction

    function void walk();
      tile_t tile;
      logic [1023:0] data;
      logic [7:0] row_known;
      while (queue.size() > 0 && released[0]) begin
        void'(released.pop_front());
        tile = queue.pop_front();
        for (int operand = 0; operand < 2; operand++)
          for (int index = 0; index < tile_rows(tile); index++) begin
            expected_row(tile, operand, index, data, row_known);
            for (int chunk = 0; chunk < CHUNKS; chunk++)
              for (int word = 0; word < 4; word++)
                hash[operand] = fnv_word(hash[operand], row_known[chunk] ?
                                         data[128*chunk + 32*word +: 32] : 32'hFFFF_FFFF);
            hash[operand] = fnv_word(hash[operand], 32'(index == tile_rows(tile) - 1));
            rows_out[operand]++;
          end
      end
    endfunction
  endclass

endpackage
