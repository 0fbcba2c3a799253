// Descriptor port, decode and tile queue
module smf_descriptor_port
  import smf_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sync_n,
  input  logic        desc_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  // Bits that no descriptor kind lists are ignored
  input  logic [63:0] desc_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        desc_ready,
  // ARM to the barriers
  output logic        arm_valid,
  output logic        arm_count_valid,
  output logic [3:0]  arm_barrier,
  output logic [13:0] arm_units,
  // Queue head to the walker
  output logic        head_valid,
  output logic [9:0]  head_a_base,
  output logic [9:0]  head_b_base,
  output logic [5:0]  head_last,
  output logic [1:0]  head_a_pattern,
  output logic        head_a_transpose,
  output logic [1:0]  head_b_pattern,
  output logic        head_b_transpose,
  output logic        head_released,
  input  logic        head_pop,
  // Barrier phases
  input  logic [15:0] bar_phase,
  // Status and errors
  output logic [3:0]  descriptors_held,
  output logic        bad_kind,
  output logic        bad_count,
  output logic        bad_transpose
);

  typedef struct packed {
    logic [9:0] a_base;
    logic [9:0] b_base;
    logic [5:0] last;
    logic [1:0] a_pattern;
    logic       a_transpose;
    logic [1:0] b_pattern;
    logic       b_transpose;
    logic [3:0] barrier;
    logic       parity;
  } tile_t;

  logic        ready_next;
  logic        accept;
  logic        decode_valid;
  logic        tile_kind;
  logic        arm_kind;
  logic [25:0] low_field;
  logic [6:0]  count;
  logic [2:0]  a_mode;
  logic [2:0]  b_mode;
  logic [4:0]  barrier_field;
  logic        is_tile;
  logic        row_count_valid;
  logic        a_transpose_valid;
  logic        b_transpose_valid;
  logic        push;
  tile_t       push_entry;
  tile_t       entries [TILE_QUEUE_DEPTH];
  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer;
  logic [3:0]  queue_count;
  logic [3:0]  queue_count_next;
  logic [3:0]  queue_pushed;
  tile_t       head;
  logic [TILE_QUEUE_DEPTH-1:0] released;

  // Accept into the decode register
  assign accept = desc_valid && desc_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decode_valid <= 1'b0;
    end else begin
      decode_valid <= accept;
    end
  end

  // Load the decode register every cycle, decode_valid marking an accepted word
  always_ff @(posedge clk) begin
    tile_kind <= desc_data[63:60] == 4'd1;
    arm_kind <= desc_data[63:60] == 4'd2;
    arm_count_valid <= desc_data[3:0] == 4'd0
                    && desc_data[19:4] != 16'd0
                    && desc_data[19:18] == 2'd0
                    && (!desc_data[17] || desc_data[16:4] == 13'd0);
    low_field <= desc_data[25:0];
    count <= desc_data[38:32];
    a_mode <= desc_data[42:40];
    b_mode <= desc_data[46:44];
    barrier_field <= desc_data[52:48];
  end

  // Decode (n+1)
  assign is_tile = decode_valid && tile_kind;
  assign arm_valid = decode_valid && arm_kind;
  assign arm_barrier = barrier_field[3:0];
  assign arm_units = low_field[17:4];

  assign row_count_valid = count != 7'd0 && !(count[6] && count[5:0] != 6'd0);
  assign a_transpose_valid = !a_mode[2] || (a_mode[1:0] == 2'd3 && count == 7'd64 && low_field[5:0] == 6'd0);
  assign b_transpose_valid = !b_mode[2] || (b_mode[1:0] == 2'd3 && count == 7'd64 && low_field[21:16] == 6'd0);

  assign bad_kind = decode_valid && !is_tile && !arm_valid;
  assign bad_count = is_tile && !row_count_valid;
  assign bad_transpose = is_tile && !(a_transpose_valid && b_transpose_valid);
  assign push = is_tile && row_count_valid && a_transpose_valid && b_transpose_valid;

  assign push_entry.a_base = low_field[9:0];
  assign push_entry.b_base = low_field[25:16];
  assign push_entry.last = count[5:0] - 6'd1;
  assign push_entry.a_pattern = a_mode[1:0];
  assign push_entry.a_transpose = a_mode[2];
  assign push_entry.b_pattern = b_mode[1:0];
  assign push_entry.b_transpose = b_mode[2];
  assign push_entry.barrier = barrier_field[3:0];
  assign push_entry.parity = barrier_field[4];

  // Tile queue
  always_ff @(posedge clk) begin
    if (push) begin
      entries[write_pointer] <= push_entry;
    end
  end

  // Release each queued tile once its barrier's phase has left the tile's
  // parity. The release is kept, so a phase that flips again before the tile
  // reaches the head does not hold it back.
  always_ff @(posedge clk) begin
    for (int i = 0; i < TILE_QUEUE_DEPTH; i++) begin
      if (!rst_n) begin
        released[i] <= 1'b0;
      end else if (push && write_pointer == 3'(i)) begin
        released[i] <= bar_phase[push_entry.barrier] != push_entry.parity;
      end else begin
        released[i] <= released[i] || bar_phase[entries[i].barrier] != entries[i].parity;
      end
    end
  end

  // Count what the queue and the decode register hold. The accept and the
  // pop arrive late, so they only select between precomputed results.
  assign queue_pushed = queue_count + {3'd0, push};
  assign queue_count_next = head_pop ? queue_pushed - 4'd1 : queue_pushed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      queue_count <= 4'd0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (head_pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
      queue_count <= queue_count_next;
    end
  end

  always_comb begin
    case ({head_pop, accept})
      2'b01: ready_next = queue_pushed < 4'(TILE_QUEUE_DEPTH - 1);
      2'b10: ready_next = 1'b1;
      default: ready_next = queue_pushed < 4'(TILE_QUEUE_DEPTH);
    endcase
  end

  // Register desc_ready as the output register of its pin
  // It loads the queue's next state, reset included, and the synchronizer's
  // output clears it at the first edge after core_rst_n falls, one edge
  // before the queue itself is reset.
  always_ff @(posedge clk) begin
    desc_ready <= sync_n && (!rst_n || ready_next);
  end

  // Count what the status register shows
  assign descriptors_held = queue_count + {3'd0, decode_valid};

  // Present the head
  assign head = entries[read_pointer];
  assign head_valid = queue_count != 4'd0;
  assign head_a_base = head.a_base;
  assign head_b_base = head.b_base;
  assign head_last = head.last;
  assign head_a_pattern = head.a_pattern;
  assign head_a_transpose = head.a_transpose;
  assign head_b_pattern = head.b_pattern;
  assign head_b_transpose = head.b_transpose;
  assign head_released = released[read_pointer] || bar_phase[head.barrier] != head.parity;

endmodule
