// Fill port control and landing mirror
module smf_fill_port
  import smf_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_enable,
  input  logic        fill_valid,
  input  logic [9:0]  fill_row,
  input  logic [7:0]  fill_mask,
  input  logic [3:0]  fill_barrier,
  output logic        fill_ready,
  // Broadcast to the slices
  output logic        command_valid,
  output logic [9:0]  command_row,
  output logic [7:0]  command_write,
  // Landing report from u_slice0
  input  logic        fill_pop,
  // Registered landing to the barriers
  output logic [15:0] landing_hit,
  output logic [3:0]  landing_chunks,
  output logic [2:0]  in_flight
);

  typedef struct packed {
    logic [3:0] barrier;
    logic [3:0] chunks;
  } landing_t;

  logic       ready;
  logic       accept;
  logic [2:0] in_flight_next;
  logic [3:0] chunk_count;
  landing_t   mirror [FILL_DEPTH];
  logic [2:0] write_pointer;
  logic [2:0] read_pointer;
  landing_t   head;

  assign accept = fill_valid && ready;

  // Count fills not yet reported as landed
  assign in_flight_next = in_flight + {2'd0, accept} - {2'd0, fill_pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flight <= 3'd0;
      ready <= 1'b1;
    end else begin
      in_flight <= in_flight_next;
      ready <= in_flight_next < 3'(FILL_DEPTH);
    end
  end

  assign fill_ready = ready & port_enable;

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

  // Mirror each fill's barrier and chunk count until it lands
  always_comb begin
    chunk_count = 4'd0;
    for (int c = 0; c < 8; c++) begin
      chunk_count = chunk_count + {3'd0, fill_mask[c]};
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      mirror[write_pointer] <= '{barrier: fill_barrier, chunks: chunk_count};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
    end else begin
      if (accept) begin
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
