// APB slave and APB side of the register crossing
module smf_apb_slave (
  input  logic        apb_clk,
  input  logic        rst_n,
  input  logic        sync_n,
  input  logic [11:0] apb_addr,
  input  logic        apb_sel,
  input  logic        apb_enable,
  input  logic        apb_write,
  /* verilator lint_off UNUSEDSIGNAL */
  // Only the ERROR flags can be written
  input  logic [31:0] apb_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] apb_rdata,
  output logic        apb_ready,
  output logic        apb_slverr,
  // Crossing to the core domain
  output logic        request,
  output logic [4:0]  request_index,
  output logic        request_write,
  output logic [5:0]  request_data,
  input  logic        acknowledge,
  input  logic [21:0] response,
  input  logic [2:0]  reset_count,
  output logic [2:0]  reset_count_seen
);

  localparam logic [31:0] IDENTIFICATION = 32'h534D_4601;

  logic        access;
  logic        aligned;
  logic [4:0]  index;
  logic        identification_hit;
  logic        core_hit;
  logic        start;
  logic        waiting;
  logic        ready_next;
  logic        slverr_next;
  logic [31:0] rdata_next;
  logic        acknowledge_sync;
  logic [2:0]  count_sync;
  logic [1:0]  leaving;
  logic        reset_seen;
  logic [31:0] response_word;

  // Synchronize the acknowledge and the core reset count
  smf_sync u_acknowledge_sync (
    .clk(apb_clk),
    .clear_n(1'b1),
    .d(acknowledge),
    .q(acknowledge_sync)
  );

  for (genvar bit_index = 0; bit_index < 3; bit_index++) begin : g_count_sync
    smf_sync u_count_sync (
      .clk(apb_clk),
      .clear_n(1'b1),
      .d(reset_count[bit_index]),
      .q(count_sync[bit_index])
    );
  end

  // Decode the word address
  assign access = apb_sel & apb_enable;
  assign aligned = (apb_addr[1:0] == 2'd0) && (apb_addr[11:7] == 5'd0);
  assign index = apb_addr[6:2];
  assign identification_hit = aligned && (index == 5'd0);
  assign core_hit = aligned && (index[4] || (index[3:2] == 2'd0 && index[1:0] != 2'd0));
  assign start = access && !waiting && !apb_ready;

  // Acknowledge each new core reset count
  // The acknowledged count tracks the synchronizer's count in and out of
  // reset, so an APB reset alone never shows a new count. While the APB side
  // is in reset and for the first two edges of its R0 a new count is taken as
  // seen without ending an access: those edges take counts sampled up to
  // R0's first edge, which include the core's clear when both sides were in
  // reset.
  always_ff @(posedge apb_clk) begin
    reset_count_seen <= count_sync;
  end

  always_ff @(posedge apb_clk) begin
    if (!rst_n) begin
      leaving <= 2'b11;
    end else begin
      leaving <= {leaving[0], 1'b0};
    end
  end

  assign reset_seen = rst_n && !leaving[1] && (count_sync != reset_count_seen);

  // Unpack the core response
  assign response_word = {3'd0, response[21], 3'd0, response[20], 4'd0, response[19:0]};

  // Sequence the access
  always_comb begin
    ready_next = 1'b0;
    slverr_next = apb_slverr;
    if (start && !core_hit) begin
      ready_next = 1'b1;
      slverr_next = !identification_hit;
    end
    // A core reset seen as the access phase begins came after the setup
    // phase, so the access ends with an error before any request.
    if (start && core_hit && reset_seen) begin
      ready_next = 1'b1;
      slverr_next = 1'b1;
    end
    // A core reset seen during the access ends it with an error. The core
    // side takes no request until the count is acknowledged, so the access
    // has had no effect.
    if (waiting && reset_seen) begin
      ready_next = 1'b1;
      slverr_next = 1'b1;
    end else if (waiting && request && acknowledge_sync) begin
      ready_next = 1'b1;
      slverr_next = 1'b0;
    end
  end

  always_ff @(posedge apb_clk) begin
    if (!rst_n) begin
      waiting <= 1'b0;
      request <= 1'b0;
    end else begin
      if (start && core_hit && !reset_seen) begin
        waiting <= 1'b1;
      end
      if (waiting && (reset_seen || (request && acknowledge_sync))) begin
        waiting <= 1'b0;
        request <= 1'b0;
      end else if (waiting && !request && !acknowledge_sync) begin
        request <= 1'b1;
      end
    end
  end

  // Register the ready and error pins
  // The synchronizer's output clears them at the first edge after apb_rst_n
  // falls, one edge before the sequence itself is reset.
  always_ff @(posedge apb_clk) begin
    apb_ready <= sync_n && rst_n && ready_next;
    apb_slverr <= sync_n && rst_n && slverr_next;
  end

  // Hold the request fields for the crossing
  always_ff @(posedge apb_clk) begin
    if (start) begin
      request_index <= index;
      request_write <= apb_write;
      request_data <= apb_wdata[5:0];
    end
  end

  // Return read data with the ready pulse
  always_comb begin
    if (start && !core_hit) begin
      rdata_next = identification_hit ? IDENTIFICATION : 32'd0;
    end else if ((start || waiting) && reset_seen) begin
      rdata_next = 32'd0;
    end else if (waiting && request && acknowledge_sync) begin
      rdata_next = response_word;
    end else begin
      rdata_next = apb_rdata;
    end
  end

  always_ff @(posedge apb_clk) begin
    apb_rdata <= sync_n ? rdata_next : 32'd0;
  end

endmodule
