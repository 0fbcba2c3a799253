// Fill port at mid-strip
module smf_fill_port
  import smf_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sync_n,
  input  logic        fill_valid,
  input  logic [9:0]  fill_row,
  input  logic [7:0]  fill_mask,
  input  logic [3:0]  fill_barrier,
  output logic        fill_ready,
  // Broadcast to the slices
  output logic        command_valid,
  output logic [9:0]  command_row,
  output logic [7:0]  command_write,
  // Landing report from u_slice3
  input  logic        fill_pop,
  // Accepted fill, passed on to the landing mirror
  output logic        accepted_valid,
  output logic [3:0]  accepted_barrier,
  output logic [3:0]  accepted_chunks,
  output logic [2:0]  in_flight
);

  logic       accept;
  logic [2:0] in_flight_next;
  logic [3:0] chunk_count;

  assign accept = fill_valid && fill_ready;

  // Count fills not yet reported as landed
  assign in_flight_next = in_flight + {2'd0, accept} - {2'd0, fill_pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flight <= 3'd0;
    end else begin
      in_flight <= in_flight_next;
    end
  end

  // Register fill_ready beside its pin, cleared by the synchronizer's output
  always_ff @(posedge clk) begin
    fill_ready <= sync_n && (!rst_n || in_flight_next < 3'(FILL_DEPTH));
  end

  // Broadcast the accepted fill
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_valid <= 1'b0;
    end else begin
      command_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    command_row <= fill_row;
    command_write <= fill_mask;
  end

  // Pass the barrier and chunk count on to the control strip
  always_comb begin
    chunk_count = 4'd0;
    for (int c = 0; c < 8; c++) begin
      chunk_count = chunk_count + {3'd0, fill_mask[c]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accepted_valid <= 1'b0;
    end else begin
      accepted_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    accepted_barrier <= fill_barrier;
    accepted_chunks <= chunk_count;
  end

endmodule
