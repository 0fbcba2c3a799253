// Conversano-SMF slice
module smf_slice
  import smf_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic [2:0]   slice_id,
  /* verilator lint_off UNUSEDSIGNAL */
  // Scan enable and scan inputs are connected when the flow stitches the chains
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         test_mode,
  output logic [3:0]   scan_out,
  input  logic [127:0] fill_data,
  input  logic         fill_cmd_valid,
  input  logic [9:0]   fill_cmd_row,
  input  logic         fill_cmd_write,
  input  logic         step_a_valid,
  input  logic [9:0]   step_a_row,
  input  logic [2:0]   step_a_mask,
  input  logic         step_a_transpose,
  input  logic [2:0]   step_a_block,
  input  logic [2:0]   step_a_cycle,
  input  logic [6:0]   step_a_stage_row,
  input  logic         step_b_valid,
  input  logic [9:0]   step_b_row,
  input  logic [2:0]   step_b_mask,
  input  logic         step_b_transpose,
  input  logic [2:0]   step_b_block,
  input  logic [2:0]   step_b_cycle,
  input  logic [6:0]   step_b_stage_row,
  input  logic [127:0] xbar_a_data,
  input  logic [127:0] xbar_b_data,
  input  logic         pop_a_valid,
  input  logic [6:0]   pop_a_row,
  input  logic         pop_b_valid,
  input  logic [6:0]   pop_b_row,
  output logic         rd_a_valid,
  output logic [2:0]   rd_a_mask,
  output logic [127:0] rd_a_data,
  output logic         rd_b_valid,
  output logic [2:0]   rd_b_mask,
  output logic [127:0] rd_b_data,
  output logic         step_a_pop,
  output logic         step_b_pop,
  output logic         fill_pop,
  output logic         stage_a_write,
  output logic         stage_b_write,
  output logic [127:0] opa_data,
  output logic [127:0] opb_data
);

  localparam int FILL_WIDTH = 10 + 1 + 128;

  assign scan_out = 4'd0;

  // Sample the fill chunk in the accept cycle
  logic [127:0] fill_chunk;

  always_ff @(posedge clk) begin
    fill_chunk <= fill_data;
  end

  // Queue fills and steps (C1)
  logic                  fill_valid;
  logic [FILL_WIDTH-1:0] fill_head;
  logic                  fill_grant;
  step_t                 a_push;
  step_t                 b_push;
  step_t                 a_head;
  step_t                 b_head;
  logic                  a_valid;
  logic                  b_valid;
  logic                  a_grant;
  logic                  b_grant;

  smf_queue #(
    .WIDTH(FILL_WIDTH),
    .DEPTH(FILL_DEPTH),
    .HEAD_WIDTH(11)
  ) u_fill_queue (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .push(fill_cmd_valid),
    .push_data({fill_cmd_row, fill_cmd_write, fill_chunk}),
    .pop(fill_grant),
    .head_valid(fill_valid),
    .head_data(fill_head)
  );

  assign a_push = {step_a_row, step_a_mask, step_a_transpose, step_a_block, step_a_cycle, step_a_stage_row};
  assign b_push = {step_b_row, step_b_mask, step_b_transpose, step_b_block, step_b_cycle, step_b_stage_row};

  smf_queue #(
    .WIDTH(STEP_WIDTH),
    .DEPTH(STEP_DEPTH),
    .HEAD_WIDTH(STEP_WIDTH)
  ) u_step_queue_a (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .push(step_a_valid),
    .push_data(a_push),
    .pop(a_grant),
    .head_valid(a_valid),
    .head_data(a_head)
  );

  smf_queue #(
    .WIDTH(STEP_WIDTH),
    .DEPTH(STEP_DEPTH),
    .HEAD_WIDTH(STEP_WIDTH)
  ) u_step_queue_b (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .push(step_b_valid),
    .push_data(b_push),
    .pop(b_grant),
    .head_valid(b_valid),
    .head_data(b_head)
  );

  // Address the banks and arbitrate (C2)
  logic [1:0]       a_bank;
  logic [7:0]       a_address;
  logic [2:0]       a_mask;
  step_tag_t        a_tag;
  logic [1:0]       b_bank;
  logic [7:0]       b_address;
  logic [2:0]       b_mask;
  step_tag_t        b_tag;
  logic [3:0]       bank_enable;
  logic [3:0]       bank_write;
  logic [3:0][7:0]  bank_address;
  logic [3:0][127:0] bank_data;

  smf_swizzle_address u_address (
    .slice_id(slice_id),
    .a_step(a_head),
    .b_step(b_head),
    .a_bank(a_bank),
    .a_address(a_address),
    .a_mask(a_mask),
    .a_tag(a_tag),
    .b_bank(b_bank),
    .b_address(b_address),
    .b_mask(b_mask),
    .b_tag(b_tag)
  );

  smf_bank_arbiter u_arbiter (
    .clk(clk),
    .rst_n(rst_n),
    .a_valid(a_valid),
    .a_bank(a_bank),
    .a_transpose(a_tag.transpose),
    .a_last(a_tag.last),
    .a_address(a_address),
    .b_valid(b_valid),
    .b_bank(b_bank),
    .b_transpose(b_tag.transpose),
    .b_last(b_tag.last),
    .b_address(b_address),
    .fill_valid(fill_valid),
    .fill_bank(fill_head[FILL_WIDTH-1 -: 2]),
    .fill_write(fill_head[128]),
    .fill_address(fill_head[136:129]),
    .a_grant(a_grant),
    .b_grant(b_grant),
    .fill_grant(fill_grant),
    .bank_enable(bank_enable),
    .bank_write(bank_write),
    .bank_address(bank_address),
    .a_pop(step_a_pop),
    .b_pop(step_b_pop),
    .fill_pop(fill_pop)
  );

  // Banks
  smf_bank_ram u_bank0 (
    .clk(clk),
    .enable(bank_enable[0]),
    .write(bank_write[0]),
    .address(bank_address[0]),
    .write_data(fill_head[127:0]),
    .read_data(bank_data[0])
  );

  smf_bank_ram u_bank1 (
    .clk(clk),
    .enable(bank_enable[1]),
    .write(bank_write[1]),
    .address(bank_address[1]),
    .write_data(fill_head[127:0]),
    .read_data(bank_data[1])
  );

  smf_bank_ram u_bank2 (
    .clk(clk),
    .enable(bank_enable[2]),
    .write(bank_write[2]),
    .address(bank_address[2]),
    .write_data(fill_head[127:0]),
    .read_data(bank_data[2])
  );

  smf_bank_ram u_bank3 (
    .clk(clk),
    .enable(bank_enable[3]),
    .write(bank_write[3]),
    .address(bank_address[3]),
    .write_data(fill_head[127:0]),
    .read_data(bank_data[3])
  );

  // Carry the step tags beside the bank read (C3)
  logic       read_a_valid;
  logic       read_b_valid;
  logic [3:0] read_a_bank;
  logic [3:0] read_b_bank;
  logic [2:0] read_a_mask;
  logic [2:0] read_b_mask;
  step_tag_t  read_a_tag;
  step_tag_t  read_b_tag;

  always_ff @(posedge clk) begin
    read_a_bank <= 4'b0001 << a_bank;
    read_b_bank <= 4'b0001 << b_bank;
    read_a_mask <= a_mask;
    read_b_mask <= b_mask;
    read_a_tag <= a_tag;
    read_b_tag <= b_tag;
  end

  // Select the bank that each operand read
  logic [127:0] a_read_data;
  logic [127:0] b_read_data;

  always_comb begin
    a_read_data = '0;
    b_read_data = '0;
    for (int k = 0; k < 4; k++) begin
      a_read_data = a_read_data | (bank_data[k] & {128{read_a_bank[k]}});
      b_read_data = b_read_data | (bank_data[k] & {128{read_b_bank[k]}});
    end
  end

  // Load the read registers (C4)
  logic      read_a_clk;
  logic      read_b_clk;
  step_tag_t cross_a_tag;
  step_tag_t cross_b_tag;

  smf_clock_gate u_read_a_gate (
    .clk(clk),
    .enable(read_a_valid),
    .test_mode(test_mode),
    .gated_clk(read_a_clk)
  );

  smf_clock_gate u_read_b_gate (
    .clk(clk),
    .enable(read_b_valid),
    .test_mode(test_mode),
    .gated_clk(read_b_clk)
  );

  always_ff @(posedge read_a_clk) begin
    rd_a_data <= a_read_data;
  end

  always_ff @(posedge read_b_clk) begin
    rd_b_data <= b_read_data;
  end

  always_ff @(posedge clk) begin
    rd_a_mask <= read_a_mask;
    rd_b_mask <= read_b_mask;
    cross_a_tag <= read_a_tag;
    cross_b_tag <= read_b_tag;
  end

  // Follow the row through the top's source register and tap (C5)
  logic      tap_a_valid;
  logic      tap_b_valid;
  step_tag_t tap_a_tag;
  step_tag_t tap_b_tag;

  always_ff @(posedge clk) begin
    tap_a_tag <= cross_a_tag;
    tap_b_tag <= cross_b_tag;
  end

  // Land the crossbar rows (C6)
  // The crossbar inputs carry no valid, so the write is timed from the
  // slice's own grant, which the top's two crossbar registers follow.
  logic      land_a_valid;
  logic      land_b_valid;
  step_tag_t land_a_tag;
  step_tag_t land_b_tag;

  always_ff @(posedge clk) begin
    land_a_tag <= tap_a_tag;
    land_b_tag <= tap_b_tag;
  end

  // Advance the step valids
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_a_valid <= 1'b0;
      read_b_valid <= 1'b0;
      rd_a_valid <= 1'b0;
      rd_b_valid <= 1'b0;
      tap_a_valid <= 1'b0;
      tap_b_valid <= 1'b0;
      land_a_valid <= 1'b0;
      land_b_valid <= 1'b0;
    end else begin
      read_a_valid <= a_grant;
      read_b_valid <= b_grant;
      rd_a_valid <= read_a_valid;
      rd_b_valid <= read_b_valid;
      tap_a_valid <= rd_a_valid;
      tap_b_valid <= rd_b_valid;
      land_a_valid <= tap_a_valid;
      land_b_valid <= tap_b_valid;
    end
  end

  // Transpose or pass each row, then stage it
  logic         stage_a_valid;
  logic [6:0]   stage_a_row;
  logic [127:0] stage_a_data;
  logic         stage_b_valid;
  logic [6:0]   stage_b_row;
  logic [127:0] stage_b_data;

  smf_transpose_buffer u_transpose_a (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .write_valid(land_a_valid),
    .write_tag(land_a_tag),
    .write_data(xbar_a_data),
    .stage_valid(stage_a_valid),
    .stage_row(stage_a_row),
    .stage_data(stage_a_data)
  );

  smf_transpose_buffer u_transpose_b (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .write_valid(land_b_valid),
    .write_tag(land_b_tag),
    .write_data(xbar_b_data),
    .stage_valid(stage_b_valid),
    .stage_row(stage_b_row),
    .stage_data(stage_b_data)
  );

  smf_staging u_stage_a (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .write_valid(stage_a_valid),
    .write_row(stage_a_row),
    .write_data(stage_a_data),
    .pop_valid(pop_a_valid),
    .pop_row(pop_a_row),
    .write_report(stage_a_write),
    .read_data(opa_data)
  );

  smf_staging u_stage_b (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .write_valid(stage_b_valid),
    .write_row(stage_b_row),
    .write_data(stage_b_data),
    .pop_valid(pop_b_valid),
    .pop_row(pop_b_row),
    .write_report(stage_b_write),
    .read_data(opb_data)
  );

endmodule
