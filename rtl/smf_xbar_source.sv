// Crossbar source register for one slice
module smf_xbar_source (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  // Read register of the slice
  input  logic         rd_a_valid,
  input  logic [2:0]   rd_a_mask,
  input  logic [127:0] rd_a_data,
  input  logic         rd_b_valid,
  input  logic [2:0]   rd_b_mask,
  input  logic [127:0] rd_b_data,
  // Registered copy for the taps
  output logic         a_valid,
  output logic [2:0]   a_mask,
  output logic [127:0] a_data,
  output logic         b_valid,
  output logic [2:0]   b_mask,
  output logic [127:0] b_data
);

  logic a_clk;
  logic b_clk;

  // Gate data and mask with the read valid
  smf_clock_gate u_gate_a (
    .clk(clk),
    .enable(rd_a_valid),
    .test_mode(test_mode),
    .gated_clk(a_clk)
  );

  smf_clock_gate u_gate_b (
    .clk(clk),
    .enable(rd_b_valid),
    .test_mode(test_mode),
    .gated_clk(b_clk)
  );

  // Register the row (end of C4)
  always_ff @(posedge a_clk) begin
    a_mask <= rd_a_mask;
    a_data <= rd_a_data;
  end

  always_ff @(posedge b_clk) begin
    b_mask <= rd_b_mask;
    b_data <= rd_b_data;
  end

  // Follow the valids
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
      b_valid <= 1'b0;
    end else begin
      a_valid <= rd_a_valid;
      b_valid <= rd_b_valid;
    end
  end

endmodule
