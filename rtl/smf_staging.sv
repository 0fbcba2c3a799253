// Staging FIFO
module smf_staging (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         write_valid,
  input  logic [6:0]   write_row,
  input  logic [127:0] write_data,
  input  logic         pop_valid,
  input  logic [6:0]   pop_row,
  output logic         write_report,
  output logic [127:0] read_data
);

  logic         read_pending;
  logic         output_clk;
  logic [127:0] ram_data;

  // Store rows in two 64-bit halves
  smf_stage_ram u_ram_low (
    .clk(clk),
    .write_enable(write_valid),
    .write_address(write_row),
    .write_data(write_data[63:0]),
    .read_enable(pop_valid),
    .read_address(pop_row),
    .read_data(ram_data[63:0])
  );

  smf_stage_ram u_ram_high (
    .clk(clk),
    .write_enable(write_valid),
    .write_address(write_row),
    .write_data(write_data[127:64]),
    .read_enable(pop_valid),
    .read_address(pop_row),
    .read_data(ram_data[127:64])
  );

  // Report the write and follow the read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_report <= 1'b0;
      read_pending <= 1'b0;
    end else begin
      write_report <= write_valid;
      read_pending <= pop_valid;
    end
  end

  // Capture the row in the output register, which holds it until the next pop
  smf_clock_gate u_output_gate (
    .clk(clk),
    .enable(read_pending),
    .test_mode(test_mode),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    read_data <= ram_data;
  end

endmodule
