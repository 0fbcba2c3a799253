// Row walker
module smf_walker (
  input  logic        clk,
  input  logic        rst_n,
  // Tile queue head
  input  logic        head_valid,
  input  logic [9:0]  head_a_base,
  input  logic [9:0]  head_b_base,
  input  logic [5:0]  head_last,
  input  logic [1:0]  head_a_pattern,
  input  logic        head_a_transpose,
  input  logic [1:0]  head_b_pattern,
  input  logic        head_b_transpose,
  input  logic        head_released,
  output logic        head_pop,
  // Staging stages
  input  logic [1:0]  stage_busy_a,
  input  logic [1:0]  stage_busy_b,
  output logic        tile_start,
  output logic        tile_stage,
  output logic [5:0]  tile_last,
  // Step queue reports from u_slice0
  input  logic        step_a_pop,
  input  logic        step_b_pop,
  // Steps to the slices
  output logic        step_a_valid,
  output logic [9:0]  step_a_row,
  output logic [2:0]  step_a_mask,
  output logic        step_a_transpose,
  output logic [2:0]  step_a_block,
  output logic [2:0]  step_a_cycle,
  output logic [6:0]  step_a_stage_row,
  output logic        step_b_valid,
  output logic [9:0]  step_b_row,
  output logic [2:0]  step_b_mask,
  output logic        step_b_transpose,
  output logic [2:0]  step_b_block,
  output logic [2:0]  step_b_cycle,
  output logic [6:0]  step_b_stage_row,
  output logic        busy
);

  logic next_stage;
  logic a_active;
  logic b_active;
  logic a_finishing;
  logic b_finishing;
  logic tile_ending;
  logic stage_free;

  // Start the head tile in the cycle that the current one issues its last
  // steps, so that consecutive tiles issue without a gap
  assign tile_ending = (!a_active || a_finishing) && (!b_active || b_finishing);
  assign stage_free = !stage_busy_a[next_stage] && !stage_busy_b[next_stage];
  assign tile_start = head_valid && head_released && stage_free && tile_ending;
  assign head_pop = tile_start;
  assign tile_stage = next_stage;
  assign tile_last = head_last;

  // Alternate the staging stage per tile
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_stage <= 1'b0;
    end else if (tile_start) begin
      next_stage <= !next_stage;
    end
  end

  // Issue each operand
  smf_step_issue u_issue_a (
    .clk(clk),
    .rst_n(rst_n),
    .load(tile_start),
    .load_base(head_a_base),
    .load_last(head_last),
    .load_pattern(head_a_pattern),
    .load_transpose(head_a_transpose),
    .load_stage(next_stage),
    .step_pop(step_a_pop),
    .active(a_active),
    .finishing(a_finishing),
    .step_valid(step_a_valid),
    .step_row(step_a_row),
    .step_mask(step_a_mask),
    .step_transpose(step_a_transpose),
    .step_block(step_a_block),
    .step_cycle(step_a_cycle),
    .step_stage_row(step_a_stage_row)
  );

  smf_step_issue u_issue_b (
    .clk(clk),
    .rst_n(rst_n),
    .load(tile_start),
    .load_base(head_b_base),
    .load_last(head_last),
    .load_pattern(head_b_pattern),
    .load_transpose(head_b_transpose),
    .load_stage(next_stage),
    .step_pop(step_b_pop),
    .active(b_active),
    .finishing(b_finishing),
    .step_valid(step_b_valid),
    .step_row(step_b_row),
    .step_mask(step_b_mask),
    .step_transpose(step_b_transpose),
    .step_block(step_b_block),
    .step_cycle(step_b_cycle),
    .step_stage_row(step_b_stage_row)
  );

  assign busy = a_active || b_active;

endmodule
