// Landing mirror of the fills in flight
module smf_fill_mirror
  import smf_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  // Accepted fill from the fill port
  input  logic        accepted_valid,
  input  logic [3:0]  accepted_barrier,
  input  logic [3:0]  accepted_chunks,
  // Landing report from u_slice0
  input  logic        fill_pop,
  // Registered landing to the barriers
  output logic [15:0] landing_hit,
  output logic [3:0]  landing_chunks
);

  typedef struct packed {
    logic [3:0] barrier;
    logic [3:0] chunks;
  } landing_t;

  landing_t   mirror [FILL_DEPTH];
  logic [2:0] write_pointer;
  logic [2:0] read_pointer;
  landing_t   head;

  // Write each accepted fill one cycle after its acceptance
  always_ff @(posedge clk) begin
    if (accepted_valid) begin
      mirror[write_pointer] <= '{barrier: accepted_barrier, chunks: accepted_chunks};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
    end else begin
      if (accepted_valid) begin
        write_pointer <= (write_pointer == 3'(FILL_DEPTH - 1)) ? 3'd0 : write_pointer + 3'd1;
      end
      if (fill_pop) begin
        read_pointer <= (read_pointer == 3'(FILL_DEPTH - 1)) ? 3'd0 : read_pointer + 3'd1;
      end
    end
  end

  // Register the landing for the barrier update
  always_comb begin
    head = mirror[0];
    for (int e = 1; e < FILL_DEPTH; e++) begin
      if (read_pointer == 3'(e)) begin
        head = mirror[e];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      landing_hit <= 16'd0;
    end else begin
      landing_hit <= fill_pop ? (16'd1 << head.barrier) : 16'd0;
    end
  end

  always_ff @(posedge clk) begin
    landing_chunks <= head.chunks;
  end

endmodule
