// Operand port control
module smf_operand_port
  import smf_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    sync_n,
  input  logic                    credit,
  // Staging write report from u_slice0
  input  logic                    stage_write,
  // Tile start from the walker
  input  logic                    tile_start,
  input  logic                    tile_stage,
  input  logic [5:0]              tile_last,
  output logic [1:0]              stage_busy,
  // Staging reads to the slices
  output logic                    pop_valid,
  output logic [6:0]              pop_row,
  // Port outputs, aligned with the slices' output registers
  output logic                    out_valid,
  output logic                    out_last,
  output logic                    out_ready,
  output logic [CREDIT_WIDTH-1:0] credits
);

  logic                    credit_pulse;
  logic [CREDIT_WIDTH-1:0] credits_next;
  logic                    credit_available;
  logic [7:0]              landed;
  logic [7:0]              landed_next;
  logic                    row_available;
  logic                    pop;
  logic                    read_stage;
  logic [5:0]              read_index;
  logic [5:0]              tile_length [2];
  logic                    read_last;
  logic [1:0]              stage_held;
  logic [1:0]              stage_release;
  logic                    valid_p2;
  logic                    last_p1;
  logic                    last_p2;

  // Register the credit pulse
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_pulse <= 1'b0;
    end else begin
      credit_pulse <= credit;
    end
  end

  // Count credits and landed rows
  assign pop = credit_available && row_available;
  assign credits_next = credits + CREDIT_WIDTH'(credit_pulse) - CREDIT_WIDTH'(pop);
  assign landed_next = landed + {7'd0, stage_write} - {7'd0, pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= '0;
      credit_available <= 1'b0;
      landed <= 8'd0;
      row_available <= 1'b0;
    end else begin
      credits <= credits_next;
      credit_available <= credits_next != '0;
      landed <= landed_next;
      row_available <= landed_next != 8'd0;
    end
  end

  // Record each tile's length and hold its stage until the last row is read.
  // A free stage follows the walker's tile length every cycle, so the length
  // needs no enable from the late tile start.
  assign read_last = read_index == tile_length[read_stage];

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (!stage_busy[s]) begin
        tile_length[s] <= tile_last;
      end
    end
  end

  // Free a stage in the cycle that reads its last row
  // The walker can then start the next tile on it in that cycle, which keeps
  // the stage loop at 9 cycles from the last issue to the next one.
  assign stage_release = (pop && read_last) ? 2'b01 << read_stage : 2'b00;
  assign stage_busy = stage_held & ~stage_release;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_held <= 2'd0;
      read_stage <= 1'b0;
      read_index <= 6'd0;
    end else begin
      stage_held <= stage_busy;
      if (tile_start) begin
        stage_held[tile_stage] <= 1'b1;
      end
      if (pop && read_last) begin
        read_stage <= !read_stage;
        read_index <= 6'd0;
      end else if (pop) begin
        read_index <= read_index + 6'd1;
      end
    end
  end

  // Issue the staging read (P0) and delay valid and last (P2)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pop_valid <= 1'b0;
      last_p1 <= 1'b0;
      valid_p2 <= 1'b0;
      last_p2 <= 1'b0;
    end else begin
      pop_valid <= pop;
      last_p1 <= pop && read_last;
      valid_p2 <= pop_valid;
      last_p2 <= last_p1;
    end
  end

  always_ff @(posedge clk) begin
    pop_row <= {read_stage, read_index};
  end

  // Register the pins (P3)
  // The synchronizer's output clears them at the first edge after core_rst_n
  // falls. The ready shows that credits are counted, which holds whenever
  // the port is out of reset.
  always_ff @(posedge clk) begin
    out_valid <= sync_n && rst_n && valid_p2;
    out_last <= sync_n && rst_n && last_p2;
    out_ready <= sync_n;
  end

endmodule
