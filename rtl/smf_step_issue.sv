// Step issue for one operand
module smf_step_issue
  import smf_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  // Tile start
  input  logic       load,
  input  logic [9:0] load_base,
  input  logic [5:0] load_last,
  input  logic [1:0] load_pattern,
  input  logic       load_transpose,
  input  logic       load_stage,
  // Step queue report from u_slice0
  input  logic       step_pop,
  output logic       active,
  output logic       finishing,
  // Registered step to the slices
  output logic       step_valid,
  output logic [9:0] step_row,
  output logic [2:0] step_mask,
  output logic       step_transpose,
  output logic [2:0] step_block,
  output logic [2:0] step_cycle,
  output logic [6:0] step_stage_row
);

  logic [9:0] base;
  logic [5:0] last;
  logic [2:0] mask;
  logic       transpose;
  logic       stage;
  logic [5:0] index;
  logic       at_last;
  logic [2:0] credits;
  logic [2:0] credits_next;
  logic       credit_available;
  logic [3:0] quiet;
  logic [3:0] quiet_next;
  logic       quiet_zero;
  logic       quiet_needed;
  logic       issue;
  logic       done;

  // Issue while the step queue has room. Untransposed steps, and with a
  // single transpose set every block, wait out the quiet count.
  assign quiet_needed = !transpose || TRANSPOSE_SETS == 1;
  assign issue = active && credit_available && (quiet_zero || !quiet_needed);
  assign finishing = issue && at_last;

  // Walk the tile
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else if (load) begin
      active <= 1'b1;
    end else if (finishing) begin
      active <= 1'b0;
    end
  end

  // Follow the head tile while this operand has nothing left to issue, so
  // that only active waits for the late tile start
  assign done = !active || finishing;

  always_ff @(posedge clk) begin
    if (done) begin
      base <= load_base;
      last <= load_last;
      mask <= {&load_pattern, load_pattern[1], |load_pattern};
      transpose <= load_transpose;
      stage <= load_stage;
      index <= 6'd0;
      at_last <= load_last == 6'd0;
    end else if (issue) begin
      index <= index + 6'd1;
      at_last <= index + 6'd1 == last;
    end
  end

  // Track the step queue credits
  assign credits_next = credits - {2'd0, issue} + {2'd0, step_pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= 3'(STEP_DEPTH);
      credit_available <= 1'b1;
    end else begin
      credits <= credits_next;
      credit_available <= credits_next != 3'd0;
    end
  end

  // Count 8 idle cycles after each transposed block, which covers the
  // change to untransposed and the single-set pacing
  always_comb begin
    if (issue && transpose && index[2:0] == 3'd7) begin
      quiet_next = 4'd8;
    end else if (quiet_zero) begin
      quiet_next = 4'd0;
    end else begin
      quiet_next = quiet - 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quiet <= 4'd0;
      quiet_zero <= 1'b1;
    end else begin
      quiet <= quiet_next;
      quiet_zero <= quiet_next == 4'd0;
    end
  end

  // Register the step for the broadcast
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_valid <= 1'b0;
    end else begin
      step_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    step_row <= transpose ? base : base + {4'd0, index};
    step_mask <= mask;
    step_transpose <= transpose;
    step_block <= index[5:3];
    step_cycle <= index[2:0];
    step_stage_row <= {stage, index};
  end

endmodule
