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
  output logic [2:0]        reset_count,
  input  logic [2:0]        reset_count_seen,
  input  logic              apb_sync_n,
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
  logic [2:0]  seen_sync;
  logic        apb_running;
  logic        counted;
  logic        owed;
  logic [2:0]  outstanding;
  logic        pending;
  logic        request_seen_low;
  logic        take;
  logic [5:0]  error_flags;
  logic [5:0]  error_set;
  logic [5:0]  error_clear;
  logic [21:0] read_value;
  logic [3:0]  barrier;

  function automatic logic [2:0] gray_to_binary(input logic [2:0] gray);
    return {gray[2], gray[2] ^ gray[1], gray[2] ^ gray[1] ^ gray[0]};
  endfunction

  function automatic logic [2:0] binary_to_gray(input logic [2:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  // Synchronize the request, the count seen and the APB reset, taken from
  // the APB side's synchronizer one apb_clk edge ahead of its registered reset
  smf_sync u_request_sync (
    .clk(clk),
    .clear_n(1'b1),
    .d(request),
    .q(request_sync)
  );

  for (genvar bit_index = 0; bit_index < 3; bit_index++) begin : g_seen_sync
    smf_sync u_seen_sync (
      .clk(clk),
      .clear_n(1'b1),
      .d(reset_count_seen[bit_index]),
      .q(seen_sync[bit_index])
    );
  end

  smf_sync u_apb_reset_sync (
    .clk(clk),
    .clear_n(1'b1),
    .d(apb_sync_n),
    .q(apb_running)
  );

  // Count every core reset once, in Gray code
  // The count steps in the first cycle of each core reset that falls while
  // the APB side runs. While both sides are in reset it is cleared, which the
  // APB side takes as seen until two apb_clk edges into its R0, and which
  // makes the count known after power-up. apb_running follows the APB reset
  // from one apb_clk edge before that R0, so a clear always reaches the APB
  // side before R0 and a core reset that falls from R0 on is always counted,
  // while three core_clk periods are shorter than one apb_clk period. A reset
  // that finds seven counts unacknowledged is owed and counted once one is
  // seen, since a wrapped count would hide it.
  assign outstanding = gray_to_binary(reset_count) - gray_to_binary(seen_sync);
  assign pending = (reset_count != seen_sync) || owed;

  always_ff @(posedge clk) begin
    counted <= !rst_n;
    if (!apb_running && !rst_n) begin
      reset_count <= 3'd0;
      owed <= 1'b0;
    end else if (((!rst_n && !counted) || owed) && outstanding != 3'd7) begin
      reset_count <= binary_to_gray(gray_to_binary(reset_count) + 3'd1);
      owed <= 1'b0;
    end else if (!rst_n && !counted) begin
      owed <= 1'b1;
    end
  end

  // Take a request only after seeing it low once every reset is seen, so
  // that a request from before a reset is never applied again
  always_ff @(posedge clk) begin
    if (pending) begin
      request_seen_low <= 1'b0;
    end else if (!request_sync) begin
      request_seen_low <= 1'b1;
    end
  end

  assign take = rst_n && request_sync && request_seen_low && !pending && !acknowledge;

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
