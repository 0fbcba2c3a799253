// Transpose buffer
module smf_transpose_buffer
  import smf_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         write_valid,
  input  step_tag_t    write_tag,
  input  logic [127:0] write_data,
  output logic         stage_valid,
  output logic [6:0]   stage_row,
  output logic [127:0] stage_data
);

  localparam int ROWS = 8 * TRANSPOSE_SETS;

  // Mark the first row of every set
  function automatic logic [ROWS-1:0] set_start();
    logic [ROWS-1:0] result;
    result = '0;
    for (int s = 0; s < TRANSPOSE_SETS; s++) begin
      result[8 * s] = 1'b1;
    end
    return result;
  endfunction

  localparam logic [ROWS-1:0] SET_START = set_start();

  logic [127:0]         row_value [ROWS];
  logic [127:0]         column;
  logic                 block_done;
  logic [ROWS-1:0]      drain_select;
  logic                 drain_active;
  logic [2:0]           drain_column;
  logic [3:0]           drain_base;

  // Write row (c^t^q) of set (q mod TRANSPOSE_SETS) from the crossbar
  for (genvar r = 0; r < ROWS; r++) begin : g_row
    logic         row_load;
    logic         row_clk;
    logic [127:0] value;

    assign row_load = write_valid
                      && write_tag.transpose
                      && write_tag.set == SET_WIDTH'(r / 8)
                      && write_tag.set_row == 3'(r % 8);

    smf_clock_gate u_gate (
      .clk(clk),
      .enable(row_load),
      .test_mode(test_mode),
      .gated_clk(row_clk)
    );

    always_ff @(posedge row_clk) begin
      value <= write_data;
    end

    assign row_value[r] = value;
  end

  // Start the drain once the block's last row is in its set.
  // The drain walks a one-hot select over the rows of all sets, so that
  // the wide column multiplexer is driven straight from registers.
  assign block_done = write_valid && write_tag.transpose && write_tag.last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_select <= '0;
      drain_active <= 1'b0;
      drain_column <= 3'd0;
    end else if (block_done) begin
      drain_select <= ROWS'(1) << (8 * write_tag.set);
      drain_active <= 1'b1;
      drain_column <= 3'd0;
    end else begin
      drain_select <= (drain_select << 1) & ~SET_START;
      drain_active <= drain_active && drain_column != 3'd7;
      drain_column <= drain_column + 3'(drain_active);
    end
  end

  // Keep the staging rows {stage, q} of the draining block
  always_ff @(posedge clk) begin
    if (block_done) begin
      drain_base <= write_tag.stage_row[6:3];
    end
  end

  // Read column m: element i comes from bits 16m+15:16m of set row i
  always_comb begin
    column = '0;
    for (int s = 0; s < TRANSPOSE_SETS; s++) begin
      for (int m = 0; m < 8; m++) begin
        for (int i = 0; i < 8; i++) begin
          column[16 * i +: 16] = column[16 * i +: 16] | (row_value[8 * s + i][16 * m +: 16] & {16{drain_select[8 * s + m]}});
        end
      end
    end
  end

  // Share the staging write port between plain rows and the drain
  assign stage_valid = (write_valid && !write_tag.transpose) || drain_active;
  assign stage_row = drain_active ? {drain_base, drain_column} : write_tag.stage_row;
  assign stage_data = drain_active ? column : write_data;

endmodule
