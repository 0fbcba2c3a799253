// Crossbar destination for one slice
module smf_xbar_tap (
  input  logic          clk,
  input  logic          test_mode,
  // Source m of each operand is the source register of slice (s XOR m)
  input  logic          a_valid,
  input  logic [2:0]    a_mask,
  input  logic [1023:0] a_sources,
  input  logic          b_valid,
  input  logic [2:0]    b_mask,
  input  logic [1023:0] b_sources,
  output logic [127:0]  a_data,
  output logic [127:0]  b_data
);

  logic a_clk;
  logic b_clk;

  // Gate each destination register with its valid
  smf_clock_gate u_gate_a (
    .clk(clk),
    .enable(a_valid),
    .test_mode(test_mode),
    .gated_clk(a_clk)
  );

  smf_clock_gate u_gate_b (
    .clk(clk),
    .enable(b_valid),
    .test_mode(test_mode),
    .gated_clk(b_clk)
  );

  // Select and register (end of C5)
  always_ff @(posedge a_clk) begin
    a_data <= a_sources[128 * a_mask +: 128];
  end

  always_ff @(posedge b_clk) begin
    b_data <= b_sources[128 * b_mask +: 128];
  end

endmodule
