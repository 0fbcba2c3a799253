// Core side of the register crossing and the core registers
module smf_registers (
  input  logic              clk,
  input  logic              rst_n,
  // Crossing from the APB side
  input  logic              request,
  input  logic [4:0]        request_index,
  input  logic              request_write,
  input  logic [5:0]        request_data,
  output logic              acknowledge,
  output logic [21:0]       response,
  output logic              reset_event,
  input  logic              reset_event_ack,
  // Status
  input  logic [3:0]        descriptors_held,
  input  logic              walker_busy,
  input  logic [2:0]        fills_in_flight,
  input  logic [7:0]        credits_a,
  input  logic [7:0]        credits_b,
  input  logic [15:0][13:0] barrier_units,
  input  logic [15:0]       barrier_armed,
  input  logic [15:0]       barrier_phase,
  // Error events
  input  logic              bad_kind,
  input  logic              bad_count,
  input  logic              bad_transpose,
  input  logic              arm_armed,
  input  logic              arm_count,
  input  logic              over_landing
);

  logic        request_sync;
  logic        event_ack_sync;
  logic        event_pending;
  logic        request_seen_low;
  logic        take;
  logic [5:0]  error_flags;
  logic [5:0]  error_set;
  logic [5:0]  error_clear;
  logic [21:0] read_value;
  logic [3:0]  barrier;

  // Synchronize the request and the event acknowledge
  smf_sync u_request_sync (
    .clk(clk),
    .clear_n(1'b1),
    .d(request),
    .q(request_sync)
  );

  smf_sync u_event_ack_sync (
    .clk(clk),
    .clear_n(1'b1),
    .d(reset_event_ack),
    .q(event_ack_sync)
  );

  // Report every core reset to the APB side. The event handshake keeps
  // running during reset, so a long reset still ends any waiting access, and
  // an event is raised only after the previous acknowledge has dropped.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_pending <= 1'b1;
      reset_event <= !event_ack_sync;
    end else begin
      if (reset_event && event_ack_sync) begin
        event_pending <= 1'b0;
      end
      reset_event <= !event_ack_sync && (reset_event || event_pending);
    end
  end

  // Take a request only after seeing it low once the event is acknowledged,
  // so that a request from before the reset is never applied again
  always_ff @(posedge clk) begin
    if (!rst_n || event_pending) begin
      request_seen_low <= 1'b0;
    end else if (!request_sync) begin
      request_seen_low <= 1'b1;
    end
  end

  assign take = request_sync && request_seen_low && !event_pending && !acknowledge;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
    end else if (take) begin
      acknowledge <= 1'b1;
    end else if (!request_sync) begin
      acknowledge <= 1'b0;
    end
  end

  // Select the read value, packed as bits 28, 24 and 19:0
  assign barrier = request_index[3:0];

  always_comb begin
    read_value = 22'd0;
    if (request_index[4]) begin
      read_value = {barrier_phase[barrier], barrier_armed[barrier], 2'd0, barrier_units[barrier], 4'd0};
    end else begin
      case (request_index[1:0])
        2'd1: read_value = {11'd0, fills_in_flight, 3'd0, walker_busy, descriptors_held};
        2'd2: read_value = {16'd0, error_flags};
        2'd3: read_value = {6'd0, credits_b, credits_a};
        default: read_value = 22'd0;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      response <= read_value;
    end
  end

  // Update the sticky error flags, set winning over clear
  assign error_set = {over_landing, arm_count, arm_armed, bad_transpose, bad_count, bad_kind};
  assign error_clear = (take && request_write && request_index == 5'd2) ? request_data : 6'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_flags <= 6'd0;
    end else begin
      error_flags <= (error_flags & ~error_clear) | error_set;
    end
  end

endmodule
