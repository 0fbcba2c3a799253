// Swizzle address generator
module smf_swizzle_address
  import smf_pkg::*;
(
  input  logic [2:0] slice_id,
  input  step_t      a_step,
  input  step_t      b_step,
  output logic [1:0] a_bank,
  output logic [7:0] a_address,
  output logic [2:0] a_mask,
  output step_tag_t  a_tag,
  output logic [1:0] b_bank,
  output logic [7:0] b_address,
  output logic [2:0] b_mask,
  output step_tag_t  b_tag
);

  // Bank row: the step row, or row 8(p^t) + (p^q) of a transposed block
  function automatic logic [7:0] bank_row(
    logic       transpose,
    logic [7:0] row,
    logic [2:0] cycle,
    logic [2:0] block,
    logic [2:0] id
  );
    logic [7:0] result;
    if (transpose) begin
      result = {row[7:6], id ^ cycle, id ^ block};
    end else begin
      result = row;
    end
    return result;
  endfunction

  // Crossbar mask: swizzle of the row, or t when transposed
  function automatic logic [2:0] cross_mask(
    logic       transpose,
    logic [2:0] row,
    logic [2:0] pattern,
    logic [2:0] cycle
  );
    logic [2:0] result;
    if (transpose) begin
      result = cycle;
    end else begin
      result = row & pattern;
    end
    return result;
  endfunction

  // Staging destination, and transpose set row (c^t^q) of this slice
  function automatic step_tag_t destination(
    logic       transpose,
    logic [2:0] cycle,
    logic [2:0] block,
    logic [6:0] stage_row,
    logic [2:0] id
  );
    step_tag_t result;
    result.transpose = transpose;
    result.set = SET_WIDTH'(block % 3'(TRANSPOSE_SETS));
    result.set_row = id ^ cycle ^ block;
    result.last = cycle == 3'd7;
    result.stage_row = stage_row;
    return result;
  endfunction

  // Every slice reads the same bank, also when transposed
  assign a_bank = a_step.row[9:8];
  assign b_bank = b_step.row[9:8];

  assign a_address = bank_row(a_step.transpose, a_step.row[7:0], a_step.cycle, a_step.block, slice_id);
  assign b_address = bank_row(b_step.transpose, b_step.row[7:0], b_step.cycle, b_step.block, slice_id);

  assign a_mask = cross_mask(a_step.transpose, a_step.row[2:0], a_step.mask, a_step.cycle);
  assign b_mask = cross_mask(b_step.transpose, b_step.row[2:0], b_step.mask, b_step.cycle);

  assign a_tag = destination(a_step.transpose, a_step.cycle, a_step.block, a_step.stage_row, slice_id);
  assign b_tag = destination(b_step.transpose, b_step.cycle, b_step.block, b_step.stage_row, slice_id);

endmodule
