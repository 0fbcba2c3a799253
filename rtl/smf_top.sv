// Conversano-SMF top level
module smf_top
  import smf_pkg::*;
(
  input  logic          core_clk,
  input  logic          core_rst_n,
  // APB
  input  logic          apb_clk,
  input  logic          apb_rst_n,
  input  logic [11:0]   apb_addr,
  input  logic          apb_sel,
  input  logic          apb_enable,
  input  logic          apb_write,
  input  logic [31:0]   apb_wdata,
  output logic [31:0]   apb_rdata,
  output logic          apb_ready,
  output logic          apb_slverr,
  // Descriptors and barrier status
  input  logic          desc_valid,
  input  logic [63:0]   desc_data,
  output logic          desc_ready,
  output logic [15:0]   bar_phase,
  // Fill
  input  logic          fill_valid,
  input  logic [9:0]    fill_row,
  input  logic [7:0]    fill_mask,
  input  logic [3:0]    fill_barrier,
  output logic          fill_ready,
  input  logic [1023:0] fill_data,
  // Operands
  output logic          opa_valid,
  output logic          opa_last,
  input  logic          opa_credit,
  output logic [1023:0] opa_data,
  output logic          opb_valid,
  output logic          opb_last,
  input  logic          opb_credit,
  output logic [1023:0] opb_data,
  output logic          opa_ready,
  output logic          opb_ready,
  // Test
  input  logic          scan_en,
  input  logic          test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  // Chains 8 and 9 hold the top's own flops, which the flow stitches
  input  logic [9:0]    scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [9:0]    scan_out
);

  // Resets
  logic                core_sync_n;
  logic                control_reset_n;
  logic                fill_reset_n;
  logic                port_reset_n;
  logic [7:0]          channel_reset_n;
  logic                apb_sync_n;
  logic                apb_reset_n;

  // Register crossing
  logic                request;
  logic [4:0]          request_index;
  logic                request_write;
  logic [5:0]          request_data;
  logic                acknowledge;
  logic [21:0]         response;
  logic [2:0]          reset_count;
  logic [2:0]          reset_count_seen;

  // Descriptors and barriers
  logic                arm_valid;
  logic                arm_count_valid;
  logic [3:0]          arm_barrier;
  logic [13:0]         arm_units;
  logic                head_valid;
  logic [9:0]          head_a_base;
  logic [9:0]          head_b_base;
  logic [5:0]          head_last;
  logic [1:0]          head_a_pattern;
  logic                head_a_transpose;
  logic [1:0]          head_b_pattern;
  logic                head_b_transpose;
  logic                head_released;
  logic                head_pop;
  logic [3:0]          descriptors_held;
  logic                bad_kind;
  logic                bad_count;
  logic                bad_transpose;
  logic [15:0][13:0]   barrier_units;
  logic [15:0]         barrier_armed;
  logic                arm_armed;
  logic                arm_count_bad;
  logic                over_landing;

  // Fills
  logic                fill_cmd_valid;
  logic [9:0]          fill_cmd_row;
  logic [7:0]          fill_cmd_write;
  logic                fill_accepted;
  logic [3:0]          fill_accepted_barrier;
  logic [3:0]          fill_accepted_chunks;
  logic [15:0]         landing_hit;
  logic [3:0]          landing_chunks;
  logic [2:0]          fills_in_flight;

  // Walker and steps
  logic                tile_start;
  logic                tile_stage;
  logic [5:0]          tile_last;
  logic                walker_busy;
  logic                step_a_valid;
  logic [9:0]          step_a_row;
  logic [2:0]          step_a_mask;
  logic                step_a_transpose;
  logic [2:0]          step_a_block;
  logic [2:0]          step_a_cycle;
  logic [6:0]          step_a_stage_row;
  logic                step_b_valid;
  logic [9:0]          step_b_row;
  logic [2:0]          step_b_mask;
  logic                step_b_transpose;
  logic [2:0]          step_b_block;
  logic [2:0]          step_b_cycle;
  logic [6:0]          step_b_stage_row;

  // Operand ports
  logic [1:0]          stage_busy_a;
  logic [1:0]          stage_busy_b;
  logic                pop_a_valid;
  logic [6:0]          pop_a_row;
  logic                pop_b_valid;
  logic [6:0]          pop_b_row;
  logic [7:0]          credits_a;
  logic [7:0]          credits_b;

  // Slice reports and crossbar
  logic [7:0]          rd_a_valid;
  logic [7:0][2:0]     rd_a_mask;
  logic [7:0][127:0]   rd_a_data;
  logic [7:0]          rd_b_valid;
  logic [7:0][2:0]     rd_b_mask;
  logic [7:0][127:0]   rd_b_data;
  logic [7:0]          step_a_pop;
  logic [7:0]          step_b_pop;
  logic [7:0]          fill_pop;
  logic [7:0]          stage_a_write;
  logic [7:0]          stage_b_write;
  logic [7:0]          source_a_valid;
  logic [7:0][2:0]     source_a_mask;
  logic [7:0][127:0]   source_a_data;
  logic [7:0]          source_b_valid;
  logic [7:0][2:0]     source_b_mask;
  logic [7:0][127:0]   source_b_data;
  logic [7:6]          copy_a_valid;
  logic [7:6][2:0]     copy_a_mask;
  logic [7:6][127:0]   copy_a_data;
  logic [7:6]          copy_b_valid;
  logic [7:6][2:0]     copy_b_mask;
  logic [7:6][127:0]   copy_b_data;
  logic [7:0][127:0]   xbar_a_data;
  logic [7:0][127:0]   xbar_b_data;
  logic [7:0][3:0]     slice_scan_out;

  // Reset synchronizers and registered resets
  smf_reset_control u_reset (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .apb_clk(apb_clk),
    .apb_rst_n(apb_rst_n),
    .core_sync_n(core_sync_n),
    .control_reset_n(control_reset_n),
    .fill_reset_n(fill_reset_n),
    .port_reset_n(port_reset_n),
    .channel_reset_n(channel_reset_n),
    .apb_sync_n(apb_sync_n),
    .apb_reset_n(apb_reset_n)
  );

  // APB slave
  smf_apb_slave u_apb (
    .apb_clk(apb_clk),
    .rst_n(apb_reset_n),
    .sync_n(apb_sync_n),
    .apb_addr(apb_addr),
    .apb_sel(apb_sel),
    .apb_enable(apb_enable),
    .apb_write(apb_write),
    .apb_wdata(apb_wdata),
    .apb_rdata(apb_rdata),
    .apb_ready(apb_ready),
    .apb_slverr(apb_slverr),
    .request(request),
    .request_index(request_index),
    .request_write(request_write),
    .request_data(request_data),
    .acknowledge(acknowledge),
    .response(response),
    .reset_count(reset_count),
    .reset_count_seen(reset_count_seen)
  );

  // Core registers
  smf_registers u_regs (
    .clk(core_clk),
    .rst_n(control_reset_n),
    .request(request),
    .request_index(request_index),
    .request_write(request_write),
    .request_data(request_data),
    .acknowledge(acknowledge),
    .response(response),
    .reset_count(reset_count),
    .reset_count_seen(reset_count_seen),
    .apb_sync_n(apb_sync_n),
    .descriptors_held(descriptors_held),
    .walker_busy(walker_busy),
    .fills_in_flight(fills_in_flight),
    .credits_a(credits_a),
    .credits_b(credits_b),
    .barrier_units(barrier_units),
    .barrier_armed(barrier_armed),
    .barrier_phase(bar_phase),
    .bad_kind(bad_kind),
    .bad_count(bad_count),
    .bad_transpose(bad_transpose),
    .arm_armed(arm_armed),
    .arm_count(arm_count_bad),
    .over_landing(over_landing)
  );

  // Descriptor port and tile queue
  smf_descriptor_port u_desc (
    .clk(core_clk),
    .rst_n(control_reset_n),
    .sync_n(core_sync_n),
    .desc_valid(desc_valid),
    .desc_data(desc_data),
    .desc_ready(desc_ready),
    .arm_valid(arm_valid),
    .arm_count_valid(arm_count_valid),
    .arm_barrier(arm_barrier),
    .arm_units(arm_units),
    .head_valid(head_valid),
    .head_a_base(head_a_base),
    .head_b_base(head_b_base),
    .head_last(head_last),
    .head_a_pattern(head_a_pattern),
    .head_a_transpose(head_a_transpose),
    .head_b_pattern(head_b_pattern),
    .head_b_transpose(head_b_transpose),
    .head_released(head_released),
    .head_pop(head_pop),
    .bar_phase(bar_phase),
    .descriptors_held(descriptors_held),
    .bad_kind(bad_kind),
    .bad_count(bad_count),
    .bad_transpose(bad_transpose)
  );

  // Barriers
  smf_barriers u_barriers (
    .clk(core_clk),
    .rst_n(control_reset_n),
    .sync_n(core_sync_n),
    .landing_hit(landing_hit),
    .landing_chunks(landing_chunks),
    .arm_valid(arm_valid),
    .arm_count_valid(arm_count_valid),
    .arm_barrier(arm_barrier),
    .arm_units(arm_units),
    .units(barrier_units),
    .armed(barrier_armed),
    .phase(bar_phase),
    .arm_armed(arm_armed),
    .arm_count_bad(arm_count_bad),
    .over_landing(over_landing)
  );

  // Row walker
  smf_walker u_walker (
    .clk(core_clk),
    .rst_n(control_reset_n),
    .head_valid(head_valid),
    .head_a_base(head_a_base),
    .head_b_base(head_b_base),
    .head_last(head_last),
    .head_a_pattern(head_a_pattern),
    .head_a_transpose(head_a_transpose),
    .head_b_pattern(head_b_pattern),
    .head_b_transpose(head_b_transpose),
    .head_released(head_released),
    .head_pop(head_pop),
    .stage_busy_a(stage_busy_a),
    .stage_busy_b(stage_busy_b),
    .tile_start(tile_start),
    .tile_stage(tile_stage),
    .tile_last(tile_last),
    .step_a_pop(step_a_pop[0]),
    .step_b_pop(step_b_pop[0]),
    .step_a_valid(step_a_valid),
    .step_a_row(step_a_row),
    .step_a_mask(step_a_mask),
    .step_a_transpose(step_a_transpose),
    .step_a_block(step_a_block),
    .step_a_cycle(step_a_cycle),
    .step_a_stage_row(step_a_stage_row),
    .step_b_valid(step_b_valid),
    .step_b_row(step_b_row),
    .step_b_mask(step_b_mask),
    .step_b_transpose(step_b_transpose),
    .step_b_block(step_b_block),
    .step_b_cycle(step_b_cycle),
    .step_b_stage_row(step_b_stage_row),
    .busy(walker_busy)
  );

  // Fill port at mid-strip, counting landings from u_slice3, whose report
  // pins face its channel
  smf_fill_port u_fill (
    .clk(core_clk),
    .rst_n(fill_reset_n),
    .sync_n(core_sync_n),
    .fill_valid(fill_valid),
    .fill_row(fill_row),
    .fill_mask(fill_mask),
    .fill_barrier(fill_barrier),
    .fill_ready(fill_ready),
    .command_valid(fill_cmd_valid),
    .command_row(fill_cmd_row),
    .command_write(fill_cmd_write),
    .fill_pop(fill_pop[3]),
    .accepted_valid(fill_accepted),
    .accepted_barrier(fill_accepted_barrier),
    .accepted_chunks(fill_accepted_chunks),
    .in_flight(fills_in_flight)
  );

  // Landing mirror beside the barriers
  smf_fill_mirror u_fill_mirror (
    .clk(core_clk),
    .rst_n(control_reset_n),
    .accepted_valid(fill_accepted),
    .accepted_barrier(fill_accepted_barrier),
    .accepted_chunks(fill_accepted_chunks),
    .fill_pop(fill_pop[0]),
    .landing_hit(landing_hit),
    .landing_chunks(landing_chunks)
  );

  // Operand port A
  smf_operand_port u_port_a (
    .clk(core_clk),
    .rst_n(port_reset_n),
    .sync_n(core_sync_n),
    .credit(opa_credit),
    .stage_write(stage_a_write[0]),
    .tile_start(tile_start),
    .tile_stage(tile_stage),
    .tile_last(tile_last),
    .stage_busy(stage_busy_a),
    .pop_valid(pop_a_valid),
    .pop_row(pop_a_row),
    .out_valid(opa_valid),
    .out_last(opa_last),
    .out_ready(opa_ready),
    .credits(credits_a)
  );

  // Operand port B
  smf_operand_port u_port_b (
    .clk(core_clk),
    .rst_n(port_reset_n),
    .sync_n(core_sync_n),
    .credit(opb_credit),
    .stage_write(stage_b_write[0]),
    .tile_start(tile_start),
    .tile_stage(tile_stage),
    .tile_last(tile_last),
    .stage_busy(stage_busy_b),
    .pop_valid(pop_b_valid),
    .pop_row(pop_b_row),
    .out_valid(opb_valid),
    .out_last(opb_last),
    .out_ready(opb_ready),
    .credits(credits_b)
  );

  // Crossbar source registers
  // Source s is registered in the channel beside the read pins of u_slice<s>
  // (channel s+1), except sources 6 and 7, which are registered in channel 6
  // so that their farthest tap is six hops away. u_tap7 lies east of that
  // register, so it takes both from copies in its own channel.
  smf_xbar_source u_xbar_source0 (
    .clk(core_clk),
    .rst_n(channel_reset_n[1]),
    .test_mode(test_mode),
    .rd_a_valid(rd_a_valid[0]),
    .rd_a_mask(rd_a_mask[0]),
    .rd_a_data(rd_a_data[0]),
    .rd_b_valid(rd_b_valid[0]),
    .rd_b_mask(rd_b_mask[0]),
    .rd_b_data(rd_b_data[0]),
    .a_valid(source_a_valid[0]),
    .a_mask(source_a_mask[0]),
    .a_data(source_a_data[0]),
    .b_valid(source_b_valid[0]),
    .b_mask(source_b_mask[0]),
    .b_data(source_b_data[0])
  );
  smf_xbar_source u_xbar_source1 (
    .clk(core_clk),
    .rst_n(channel_reset_n[2]),
    .test_mode(test_mode),
    .rd_a_valid(rd_a_valid[1]),
    .rd_a_mask(rd_a_mask[1]),
    .rd_a_data(rd_a_data[1]),
    .rd_b_valid(rd_b_valid[1]),
    .rd_b_mask(rd_b_mask[1]),
    .rd_b_data(rd_b_data[1]),
    .a_valid(source_a_valid[1]),
    .a_mask(source_a_mask[1]),
    .a_data(source_a_data[1]),
    .b_valid(source_b_valid[1]),
    .b_mask(source_b_mask[1]),
    .b_data(source_b_data[1])
  );
  smf_xbar_source u_xbar_source2 (
    .clk(core_clk),
    .rst_n(channel_reset_n[3]),
    .test_mode(test_mode),
    .rd_a_valid(rd_a_valid[2]),
    .rd_a_mask(rd_a_mask[2]),
    .rd_a_data(rd_a_data[2]),
    .rd_b_valid(rd_b_valid[2]),
    .rd_b_mask(rd_b_mask[2]),
    .rd_b_data(rd_b_data[2]),
    .a_valid(source_a_valid[2]),
    .a_mask(source_a_mask[2]),
    .a_data(source_a_data[2]),
    .b_valid(source_b_valid[2]),
    .b_mask(source_b_mask[2]),
    .b_data(source_b_data[2])
  );
  smf_xbar_source u_xbar_source3 (
    .clk(core_clk),
    .rst_n(channel_reset_n[4]),
    .test_mode(test_mode),
    .rd_a_valid(rd_a_valid[3]),
    .rd_a_mask(rd_a_mask[3]),
    .rd_a_data(rd_a_data[3]),
    .rd_b_valid(rd_b_valid[3]),
    .rd_b_mask(rd_b_mask[3]),
    .rd_b_data(rd_b_data[3]),
    .a_valid(source_a_valid[3]),
    .a_mask(source_a_mask[3]),
    .a_data(source_a_data[3]),
    .b_valid(source_b_valid[3]),
    .b_mask(source_b_mask[3]),
    .b_data(source_b_data[3])
  );
  smf_xbar_source u_xbar_source4 (
    .clk(core_clk),
    .rst_n(channel_reset_n[5]),
    .test_mode(test_mode),
    .rd_a_valid(rd_a_valid[4]),
    .rd_a_mask(rd_a_mask[4]),
    .rd_a_data(rd_a_data[4]),
    .rd_b_valid(rd_b_valid[4]),
    .rd_b_mask(rd_b_mask[4]),
    .rd_b_data(rd_b_data[4]),
    .a_valid(source_a_valid[4]),
    .a_mask(source_a_mask[4]),
    .a_data(source_a_data[4]),
    .b_valid(source_b_valid[4]),
    .b_mask(source_b_mask[4]),
    .b_data(source_b_data[4])
  );
  smf_xbar_source u_xbar_source5 (
    .clk(core_clk),
    .rst_n(channel_reset_n[6]),
    .test_mode(test_mode),
    .rd_a_valid(rd_a_valid[5]),
    .rd_a_mask(rd_a_mask[5]),
    .rd_a_data(rd_a_data[5]),
    .rd_b_valid(rd_b_valid[5]),
    .rd_b_mask(rd_b_mask[5]),
    .rd_b_data(rd_b_data[5]),
    .a_valid(source_a_valid[5]),
    .a_mask(source_a_mask[5]),
    .a_data(source_a_data[5]),
    .b_valid(source_b_valid[5]),
    .b_mask(source_b_mask[5]),
    .b_data(source_b_data[5])
  );
  smf_xbar_source u_xbar_source6 (
    .clk(core_clk),
    .rst_n(channel_reset_n[6]),
    .test_mode(test_mode),
    .rd_a_valid(rd_a_valid[6]),
    .rd_a_mask(rd_a_mask[6]),
    .rd_a_data(rd_a_data[6]),
    .rd_b_valid(rd_b_valid[6]),
    .rd_b_mask(rd_b_mask[6]),
    .rd_b_data(rd_b_data[6]),
    .a_valid(source_a_valid[6]),
    .a_mask(source_a_mask[6]),
    .a_data(source_a_data[6]),
    .b_valid(source_b_valid[6]),
    .b_mask(source_b_mask[6]),
    .b_data(source_b_data[6])
  );
  smf_xbar_source u_xbar_source7 (
    .clk(core_clk),
    .rst_n(channel_reset_n[6]),
    .test_mode(test_mode),
    .rd_a_valid(rd_a_valid[7]),
    .rd_a_mask(rd_a_mask[7]),
    .rd_a_data(rd_a_data[7]),
    .rd_b_valid(rd_b_valid[7]),
    .rd_b_mask(rd_b_mask[7]),
    .rd_b_data(rd_b_data[7]),
    .a_valid(source_a_valid[7]),
    .a_mask(source_a_mask[7]),
    .a_data(source_a_data[7]),
    .b_valid(source_b_valid[7]),
    .b_mask(source_b_mask[7]),
    .b_data(source_b_data[7])
  );

  // Copies of sources 6 and 7 for u_tap7
  smf_xbar_source u_xbar_copy6 (
    .clk(core_clk),
    .rst_n(channel_reset_n[7]),
    .test_mode(test_mode),
    .rd_a_valid(rd_a_valid[6]),
    .rd_a_mask(rd_a_mask[6]),
    .rd_a_data(rd_a_data[6]),
    .rd_b_valid(rd_b_valid[6]),
    .rd_b_mask(rd_b_mask[6]),
    .rd_b_data(rd_b_data[6]),
    .a_valid(copy_a_valid[6]),
    .a_mask(copy_a_mask[6]),
    .a_data(copy_a_data[6]),
    .b_valid(copy_b_valid[6]),
    .b_mask(copy_b_mask[6]),
    .b_data(copy_b_data[6])
  );
  smf_xbar_source u_xbar_copy7 (
    .clk(core_clk),
    .rst_n(channel_reset_n[7]),
    .test_mode(test_mode),
    .rd_a_valid(rd_a_valid[7]),
    .rd_a_mask(rd_a_mask[7]),
    .rd_a_data(rd_a_data[7]),
    .rd_b_valid(rd_b_valid[7]),
    .rd_b_mask(rd_b_mask[7]),
    .rd_b_data(rd_b_data[7]),
    .a_valid(copy_a_valid[7]),
    .a_mask(copy_a_mask[7]),
    .a_data(copy_a_data[7]),
    .b_valid(copy_b_valid[7]),
    .b_mask(copy_b_mask[7]),
    .b_data(copy_b_data[7])
  );

  // Crossbar destinations, source m of tap s being slice (s XOR m)
  // Each tap takes its mask and valid from the source register in its own
  // channel (u_tap0 from u_xbar_source0, one channel east), to keep the
  // select off the length of the strip. The slices run in lockstep, so
  // every source register holds the same mask and valid.
  smf_xbar_tap u_tap0 (
    .clk(core_clk),
    .test_mode(test_mode),
    .a_valid(source_a_valid[0]),
    .a_mask(source_a_mask[0]),
    .a_sources({source_a_data[7], source_a_data[6], source_a_data[5], source_a_data[4], source_a_data[3], source_a_data[2], source_a_data[1], source_a_data[0]}),
    .b_valid(source_b_valid[0]),
    .b_mask(source_b_mask[0]),
    .b_sources({source_b_data[7], source_b_data[6], source_b_data[5], source_b_data[4], source_b_data[3], source_b_data[2], source_b_data[1], source_b_data[0]}),
    .a_data(xbar_a_data[0]),
    .b_data(xbar_b_data[0])
  );
  smf_xbar_tap u_tap1 (
    .clk(core_clk),
    .test_mode(test_mode),
    .a_valid(source_a_valid[0]),
    .a_mask(source_a_mask[0]),
    .a_sources({source_a_data[6], source_a_data[7], source_a_data[4], source_a_data[5], source_a_data[2], source_a_data[3], source_a_data[0], source_a_data[1]}),
    .b_valid(source_b_valid[0]),
    .b_mask(source_b_mask[0]),
    .b_sources({source_b_data[6], source_b_data[7], source_b_data[4], source_b_data[5], source_b_data[2], source_b_data[3], source_b_data[0], source_b_data[1]}),
    .a_data(xbar_a_data[1]),
    .b_data(xbar_b_data[1])
  );
  smf_xbar_tap u_tap2 (
    .clk(core_clk),
    .test_mode(test_mode),
    .a_valid(source_a_valid[1]),
    .a_mask(source_a_mask[1]),
    .a_sources({source_a_data[5], source_a_data[4], source_a_data[7], source_a_data[6], source_a_data[1], source_a_data[0], source_a_data[3], source_a_data[2]}),
    .b_valid(source_b_valid[1]),
    .b_mask(source_b_mask[1]),
    .b_sources({source_b_data[5], source_b_data[4], source_b_data[7], source_b_data[6], source_b_data[1], source_b_data[0], source_b_data[3], source_b_data[2]}),
    .a_data(xbar_a_data[2]),
    .b_data(xbar_b_data[2])
  );
  smf_xbar_tap u_tap3 (
    .clk(core_clk),
    .test_mode(test_mode),
    .a_valid(source_a_valid[2]),
    .a_mask(source_a_mask[2]),
    .a_sources({source_a_data[4], source_a_data[5], source_a_data[6], source_a_data[7], source_a_data[0], source_a_data[1], source_a_data[2], source_a_data[3]}),
    .b_valid(source_b_valid[2]),
    .b_mask(source_b_mask[2]),
    .b_sources({source_b_data[4], source_b_data[5], source_b_data[6], source_b_data[7], source_b_data[0], source_b_data[1], source_b_data[2], source_b_data[3]}),
    .a_data(xbar_a_data[3]),
    .b_data(xbar_b_data[3])
  );
  smf_xbar_tap u_tap4 (
    .clk(core_clk),
    .test_mode(test_mode),
    .a_valid(source_a_valid[3]),
    .a_mask(source_a_mask[3]),
    .a_sources({source_a_data[3], source_a_data[2], source_a_data[1], source_a_data[0], source_a_data[7], source_a_data[6], source_a_data[5], source_a_data[4]}),
    .b_valid(source_b_valid[3]),
    .b_mask(source_b_mask[3]),
    .b_sources({source_b_data[3], source_b_data[2], source_b_data[1], source_b_data[0], source_b_data[7], source_b_data[6], source_b_data[5], source_b_data[4]}),
    .a_data(xbar_a_data[4]),
    .b_data(xbar_b_data[4])
  );
  smf_xbar_tap u_tap5 (
    .clk(core_clk),
    .test_mode(test_mode),
    .a_valid(source_a_valid[4]),
    .a_mask(source_a_mask[4]),
    .a_sources({source_a_data[2], source_a_data[3], source_a_data[0], source_a_data[1], source_a_data[6], source_a_data[7], source_a_data[4], source_a_data[5]}),
    .b_valid(source_b_valid[4]),
    .b_mask(source_b_mask[4]),
    .b_sources({source_b_data[2], source_b_data[3], source_b_data[0], source_b_data[1], source_b_data[6], source_b_data[7], source_b_data[4], source_b_data[5]}),
    .a_data(xbar_a_data[5]),
    .b_data(xbar_b_data[5])
  );
  smf_xbar_tap u_tap6 (
    .clk(core_clk),
    .test_mode(test_mode),
    .a_valid(source_a_valid[5]),
    .a_mask(source_a_mask[5]),
    .a_sources({source_a_data[1], source_a_data[0], source_a_data[3], source_a_data[2], source_a_data[5], source_a_data[4], source_a_data[7], source_a_data[6]}),
    .b_valid(source_b_valid[5]),
    .b_mask(source_b_mask[5]),
    .b_sources({source_b_data[1], source_b_data[0], source_b_data[3], source_b_data[2], source_b_data[5], source_b_data[4], source_b_data[7], source_b_data[6]}),
    .a_data(xbar_a_data[6]),
    .b_data(xbar_b_data[6])
  );
  smf_xbar_tap u_tap7 (
    .clk(core_clk),
    .test_mode(test_mode),
    .a_valid(copy_a_valid[7]),
    .a_mask(copy_a_mask[7]),
    .a_sources({source_a_data[0], source_a_data[1], source_a_data[2], source_a_data[3], source_a_data[4], source_a_data[5], copy_a_data[6], copy_a_data[7]}),
    .b_valid(copy_b_valid[7]),
    .b_mask(copy_b_mask[7]),
    .b_sources({source_b_data[0], source_b_data[1], source_b_data[2], source_b_data[3], source_b_data[4], source_b_data[5], copy_b_data[6], copy_b_data[7]}),
    .a_data(xbar_a_data[7]),
    .b_data(xbar_b_data[7])
  );

  // Slices, scan chain s running through the four chains of u_slice<s>
  smf_slice u_slice0 (
    .clk(core_clk),
    .rst_n(channel_reset_n[0]),
    .slice_id(3'd0),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in({slice_scan_out[0][2:0], scan_in[0]}),
    .scan_out(slice_scan_out[0]),
    .fill_data(fill_data[127:0]),
    .fill_cmd_valid(fill_cmd_valid),
    .fill_cmd_row(fill_cmd_row),
    .fill_cmd_write(fill_cmd_write[0]),
    .step_a_valid(step_a_valid),
    .step_a_row(step_a_row),
    .step_a_mask(step_a_mask),
    .step_a_transpose(step_a_transpose),
    .step_a_block(step_a_block),
    .step_a_cycle(step_a_cycle),
    .step_a_stage_row(step_a_stage_row),
    .step_b_valid(step_b_valid),
    .step_b_row(step_b_row),
    .step_b_mask(step_b_mask),
    .step_b_transpose(step_b_transpose),
    .step_b_block(step_b_block),
    .step_b_cycle(step_b_cycle),
    .step_b_stage_row(step_b_stage_row),
    .xbar_a_data(xbar_a_data[0]),
    .xbar_b_data(xbar_b_data[0]),
    .pop_a_valid(pop_a_valid),
    .pop_a_row(pop_a_row),
    .pop_b_valid(pop_b_valid),
    .pop_b_row(pop_b_row),
    .rd_a_valid(rd_a_valid[0]),
    .rd_a_mask(rd_a_mask[0]),
    .rd_a_data(rd_a_data[0]),
    .rd_b_valid(rd_b_valid[0]),
    .rd_b_mask(rd_b_mask[0]),
    .rd_b_data(rd_b_data[0]),
    .step_a_pop(step_a_pop[0]),
    .step_b_pop(step_b_pop[0]),
    .fill_pop(fill_pop[0]),
    .stage_a_write(stage_a_write[0]),
    .stage_b_write(stage_b_write[0]),
    .opa_data(opa_data[127:0]),
    .opb_data(opb_data[127:0])
  );
  smf_slice u_slice1 (
    .clk(core_clk),
    .rst_n(channel_reset_n[1]),
    .slice_id(3'd1),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in({slice_scan_out[1][2:0], scan_in[1]}),
    .scan_out(slice_scan_out[1]),
    .fill_data(fill_data[255:128]),
    .fill_cmd_valid(fill_cmd_valid),
    .fill_cmd_row(fill_cmd_row),
    .fill_cmd_write(fill_cmd_write[1]),
    .step_a_valid(step_a_valid),
    .step_a_row(step_a_row),
    .step_a_mask(step_a_mask),
    .step_a_transpose(step_a_transpose),
    .step_a_block(step_a_block),
    .step_a_cycle(step_a_cycle),
    .step_a_stage_row(step_a_stage_row),
    .step_b_valid(step_b_valid),
    .step_b_row(step_b_row),
    .step_b_mask(step_b_mask),
    .step_b_transpose(step_b_transpose),
    .step_b_block(step_b_block),
    .step_b_cycle(step_b_cycle),
    .step_b_stage_row(step_b_stage_row),
    .xbar_a_data(xbar_a_data[1]),
    .xbar_b_data(xbar_b_data[1]),
    .pop_a_valid(pop_a_valid),
    .pop_a_row(pop_a_row),
    .pop_b_valid(pop_b_valid),
    .pop_b_row(pop_b_row),
    .rd_a_valid(rd_a_valid[1]),
    .rd_a_mask(rd_a_mask[1]),
    .rd_a_data(rd_a_data[1]),
    .rd_b_valid(rd_b_valid[1]),
    .rd_b_mask(rd_b_mask[1]),
    .rd_b_data(rd_b_data[1]),
    .step_a_pop(step_a_pop[1]),
    .step_b_pop(step_b_pop[1]),
    .fill_pop(fill_pop[1]),
    .stage_a_write(stage_a_write[1]),
    .stage_b_write(stage_b_write[1]),
    .opa_data(opa_data[255:128]),
    .opb_data(opb_data[255:128])
  );
  smf_slice u_slice2 (
    .clk(core_clk),
    .rst_n(channel_reset_n[2]),
    .slice_id(3'd2),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in({slice_scan_out[2][2:0], scan_in[2]}),
    .scan_out(slice_scan_out[2]),
    .fill_data(fill_data[383:256]),
    .fill_cmd_valid(fill_cmd_valid),
    .fill_cmd_row(fill_cmd_row),
    .fill_cmd_write(fill_cmd_write[2]),
    .step_a_valid(step_a_valid),
    .step_a_row(step_a_row),
    .step_a_mask(step_a_mask),
    .step_a_transpose(step_a_transpose),
    .step_a_block(step_a_block),
    .step_a_cycle(step_a_cycle),
    .step_a_stage_row(step_a_stage_row),
    .step_b_valid(step_b_valid),
    .step_b_row(step_b_row),
    .step_b_mask(step_b_mask),
    .step_b_transpose(step_b_transpose),
    .step_b_block(step_b_block),
    .step_b_cycle(step_b_cycle),
    .step_b_stage_row(step_b_stage_row),
    .xbar_a_data(xbar_a_data[2]),
    .xbar_b_data(xbar_b_data[2]),
    .pop_a_valid(pop_a_valid),
    .pop_a_row(pop_a_row),
    .pop_b_valid(pop_b_valid),
    .pop_b_row(pop_b_row),
    .rd_a_valid(rd_a_valid[2]),
    .rd_a_mask(rd_a_mask[2]),
    .rd_a_data(rd_a_data[2]),
    .rd_b_valid(rd_b_valid[2]),
    .rd_b_mask(rd_b_mask[2]),
    .rd_b_data(rd_b_data[2]),
    .step_a_pop(step_a_pop[2]),
    .step_b_pop(step_b_pop[2]),
    .fill_pop(fill_pop[2]),
    .stage_a_write(stage_a_write[2]),
    .stage_b_write(stage_b_write[2]),
    .opa_data(opa_data[383:256]),
    .opb_data(opb_data[383:256])
  );
  smf_slice u_slice3 (
    .clk(core_clk),
    .rst_n(channel_reset_n[3]),
    .slice_id(3'd3),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in({slice_scan_out[3][2:0], scan_in[3]}),
    .scan_out(slice_scan_out[3]),
    .fill_data(fill_data[511:384]),
    .fill_cmd_valid(fill_cmd_valid),
    .fill_cmd_row(fill_cmd_row),
    .fill_cmd_write(fill_cmd_write[3]),
    .step_a_valid(step_a_valid),
    .step_a_row(step_a_row),
    .step_a_mask(step_a_mask),
    .step_a_transpose(step_a_transpose),
    .step_a_block(step_a_block),
    .step_a_cycle(step_a_cycle),
    .step_a_stage_row(step_a_stage_row),
    .step_b_valid(step_b_valid),
    .step_b_row(step_b_row),
    .step_b_mask(step_b_mask),
    .step_b_transpose(step_b_transpose),
    .step_b_block(step_b_block),
    .step_b_cycle(step_b_cycle),
    .step_b_stage_row(step_b_stage_row),
    .xbar_a_data(xbar_a_data[3]),
    .xbar_b_data(xbar_b_data[3]),
    .pop_a_valid(pop_a_valid),
    .pop_a_row(pop_a_row),
    .pop_b_valid(pop_b_valid),
    .pop_b_row(pop_b_row),
    .rd_a_valid(rd_a_valid[3]),
    .rd_a_mask(rd_a_mask[3]),
    .rd_a_data(rd_a_data[3]),
    .rd_b_valid(rd_b_valid[3]),
    .rd_b_mask(rd_b_mask[3]),
    .rd_b_data(rd_b_data[3]),
    .step_a_pop(step_a_pop[3]),
    .step_b_pop(step_b_pop[3]),
    .fill_pop(fill_pop[3]),
    .stage_a_write(stage_a_write[3]),
    .stage_b_write(stage_b_write[3]),
    .opa_data(opa_data[511:384]),
    .opb_data(opb_data[511:384])
  );
  smf_slice u_slice4 (
    .clk(core_clk),
    .rst_n(channel_reset_n[4]),
    .slice_id(3'd4),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in({slice_scan_out[4][2:0], scan_in[4]}),
    .scan_out(slice_scan_out[4]),
    .fill_data(fill_data[639:512]),
    .fill_cmd_valid(fill_cmd_valid),
    .fill_cmd_row(fill_cmd_row),
    .fill_cmd_write(fill_cmd_write[4]),
    .step_a_valid(step_a_valid),
    .step_a_row(step_a_row),
    .step_a_mask(step_a_mask),
    .step_a_transpose(step_a_transpose),
    .step_a_block(step_a_block),
    .step_a_cycle(step_a_cycle),
    .step_a_stage_row(step_a_stage_row),
    .step_b_valid(step_b_valid),
    .step_b_row(step_b_row),
    .step_b_mask(step_b_mask),
    .step_b_transpose(step_b_transpose),
    .step_b_block(step_b_block),
    .step_b_cycle(step_b_cycle),
    .step_b_stage_row(step_b_stage_row),
    .xbar_a_data(xbar_a_data[4]),
    .xbar_b_data(xbar_b_data[4]),
    .pop_a_valid(pop_a_valid),
    .pop_a_row(pop_a_row),
    .pop_b_valid(pop_b_valid),
    .pop_b_row(pop_b_row),
    .rd_a_valid(rd_a_valid[4]),
    .rd_a_mask(rd_a_mask[4]),
    .rd_a_data(rd_a_data[4]),
    .rd_b_valid(rd_b_valid[4]),
    .rd_b_mask(rd_b_mask[4]),
    .rd_b_data(rd_b_data[4]),
    .step_a_pop(step_a_pop[4]),
    .step_b_pop(step_b_pop[4]),
    .fill_pop(fill_pop[4]),
    .stage_a_write(stage_a_write[4]),
    .stage_b_write(stage_b_write[4]),
    .opa_data(opa_data[639:512]),
    .opb_data(opb_data[639:512])
  );
  smf_slice u_slice5 (
    .clk(core_clk),
    .rst_n(channel_reset_n[5]),
    .slice_id(3'd5),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in({slice_scan_out[5][2:0], scan_in[5]}),
    .scan_out(slice_scan_out[5]),
    .fill_data(fill_data[767:640]),
    .fill_cmd_valid(fill_cmd_valid),
    .fill_cmd_row(fill_cmd_row),
    .fill_cmd_write(fill_cmd_write[5]),
    .step_a_valid(step_a_valid),
    .step_a_row(step_a_row),
    .step_a_mask(step_a_mask),
    .step_a_transpose(step_a_transpose),
    .step_a_block(step_a_block),
    .step_a_cycle(step_a_cycle),
    .step_a_stage_row(step_a_stage_row),
    .step_b_valid(step_b_valid),
    .step_b_row(step_b_row),
    .step_b_mask(step_b_mask),
    .step_b_transpose(step_b_transpose),
    .step_b_block(step_b_block),
    .step_b_cycle(step_b_cycle),
    .step_b_stage_row(step_b_stage_row),
    .xbar_a_data(xbar_a_data[5]),
    .xbar_b_data(xbar_b_data[5]),
    .pop_a_valid(pop_a_valid),
    .pop_a_row(pop_a_row),
    .pop_b_valid(pop_b_valid),
    .pop_b_row(pop_b_row),
    .rd_a_valid(rd_a_valid[5]),
    .rd_a_mask(rd_a_mask[5]),
    .rd_a_data(rd_a_data[5]),
    .rd_b_valid(rd_b_valid[5]),
    .rd_b_mask(rd_b_mask[5]),
    .rd_b_data(rd_b_data[5]),
    .step_a_pop(step_a_pop[5]),
    .step_b_pop(step_b_pop[5]),
    .fill_pop(fill_pop[5]),
    .stage_a_write(stage_a_write[5]),
    .stage_b_write(stage_b_write[5]),
    .opa_data(opa_data[767:640]),
    .opb_data(opb_data[767:640])
  );
  smf_slice u_slice6 (
    .clk(core_clk),
    .rst_n(channel_reset_n[6]),
    .slice_id(3'd6),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in({slice_scan_out[6][2:0], scan_in[6]}),
    .scan_out(slice_scan_out[6]),
    .fill_data(fill_data[895:768]),
    .fill_cmd_valid(fill_cmd_valid),
    .fill_cmd_row(fill_cmd_row),
    .fill_cmd_write(fill_cmd_write[6]),
    .step_a_valid(step_a_valid),
    .step_a_row(step_a_row),
    .step_a_mask(step_a_mask),
    .step_a_transpose(step_a_transpose),
    .step_a_block(step_a_block),
    .step_a_cycle(step_a_cycle),
    .step_a_stage_row(step_a_stage_row),
    .step_b_valid(step_b_valid),
    .step_b_row(step_b_row),
    .step_b_mask(step_b_mask),
    .step_b_transpose(step_b_transpose),
    .step_b_block(step_b_block),
    .step_b_cycle(step_b_cycle),
    .step_b_stage_row(step_b_stage_row),
    .xbar_a_data(xbar_a_data[6]),
    .xbar_b_data(xbar_b_data[6]),
    .pop_a_valid(pop_a_valid),
    .pop_a_row(pop_a_row),
    .pop_b_valid(pop_b_valid),
    .pop_b_row(pop_b_row),
    .rd_a_valid(rd_a_valid[6]),
    .rd_a_mask(rd_a_mask[6]),
    .rd_a_data(rd_a_data[6]),
    .rd_b_valid(rd_b_valid[6]),
    .rd_b_mask(rd_b_mask[6]),
    .rd_b_data(rd_b_data[6]),
    .step_a_pop(step_a_pop[6]),
    .step_b_pop(step_b_pop[6]),
    .fill_pop(fill_pop[6]),
    .stage_a_write(stage_a_write[6]),
    .stage_b_write(stage_b_write[6]),
    .opa_data(opa_data[895:768]),
    .opb_data(opb_data[895:768])
  );
  smf_slice u_slice7 (
    .clk(core_clk),
    .rst_n(channel_reset_n[7]),
    .slice_id(3'd7),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in({slice_scan_out[7][2:0], scan_in[7]}),
    .scan_out(slice_scan_out[7]),
    .fill_data(fill_data[1023:896]),
    .fill_cmd_valid(fill_cmd_valid),
    .fill_cmd_row(fill_cmd_row),
    .fill_cmd_write(fill_cmd_write[7]),
    .step_a_valid(step_a_valid),
    .step_a_row(step_a_row),
    .step_a_mask(step_a_mask),
    .step_a_transpose(step_a_transpose),
    .step_a_block(step_a_block),
    .step_a_cycle(step_a_cycle),
    .step_a_stage_row(step_a_stage_row),
    .step_b_valid(step_b_valid),
    .step_b_row(step_b_row),
    .step_b_mask(step_b_mask),
    .step_b_transpose(step_b_transpose),
    .step_b_block(step_b_block),
    .step_b_cycle(step_b_cycle),
    .step_b_stage_row(step_b_stage_row),
    .xbar_a_data(xbar_a_data[7]),
    .xbar_b_data(xbar_b_data[7]),
    .pop_a_valid(pop_a_valid),
    .pop_a_row(pop_a_row),
    .pop_b_valid(pop_b_valid),
    .pop_b_row(pop_b_row),
    .rd_a_valid(rd_a_valid[7]),
    .rd_a_mask(rd_a_mask[7]),
    .rd_a_data(rd_a_data[7]),
    .rd_b_valid(rd_b_valid[7]),
    .rd_b_mask(rd_b_mask[7]),
    .rd_b_data(rd_b_data[7]),
    .step_a_pop(step_a_pop[7]),
    .step_b_pop(step_b_pop[7]),
    .fill_pop(fill_pop[7]),
    .stage_a_write(stage_a_write[7]),
    .stage_b_write(stage_b_write[7]),
    .opa_data(opa_data[1023:896]),
    .opb_data(opb_data[1023:896])
  );

  // The flow stitches the top's own flops into chains 8 (core_clk) and 9 (apb_clk)
  assign scan_out = {2'b00, slice_scan_out[7][3], slice_scan_out[6][3], slice_scan_out[5][3], slice_scan_out[4][3],
                     slice_scan_out[3][3], slice_scan_out[2][3], slice_scan_out[1][3], slice_scan_out[0][3]};

  // Disable the checks while core_rst_n is low as well as while the
  // registered reset is low, because the registered resets hold any value
  // until the first clock edges of a reset. The slices see only their
  // registered rst_n and hold no checks, so what they do is checked here.

  // Waive the second use of core_rst_n, which the synchronizer takes as its clear
  /* verilator lint_off SYNCASYNCNET */

  // Check slice lockstep
  assert property (@(posedge core_clk) disable iff (core_rst_n !== 1'b1 || control_reset_n !== 1'b1)
    step_a_pop == {8{step_a_pop[0]}} && step_b_pop == {8{step_b_pop[0]}} && fill_pop == {8{fill_pop[0]}})
    else $error("slices disagree on step or fill grants");
  assert property (@(posedge core_clk) disable iff (core_rst_n !== 1'b1 || control_reset_n !== 1'b1)
    stage_a_write == {8{stage_a_write[0]}} && stage_b_write == {8{stage_b_write[0]}})
    else $error("slices disagree on staging writes");
  assert property (@(posedge core_clk) disable iff (core_rst_n !== 1'b1 || control_reset_n !== 1'b1)
    rd_a_valid == {8{rd_a_valid[0]}} && rd_b_valid == {8{rd_b_valid[0]}})
    else $error("slices disagree on read valids");
  assert property (@(posedge core_clk) disable iff (core_rst_n !== 1'b1 || control_reset_n !== 1'b1)
    rd_a_valid[0] |-> rd_a_mask == {8{rd_a_mask[0]}})
    else $error("slices disagree on the A crossbar mask");
  assert property (@(posedge core_clk) disable iff (core_rst_n !== 1'b1 || control_reset_n !== 1'b1)
    rd_b_valid[0] |-> rd_b_mask == {8{rd_b_mask[0]}})
    else $error("slices disagree on the B crossbar mask");

  // Check that the source registers and their copies agree
  assert property (@(posedge core_clk) disable iff (core_rst_n !== 1'b1 || control_reset_n !== 1'b1)
    source_a_valid == {8{source_a_valid[0]}} && copy_a_valid == {2{source_a_valid[0]}}
    && source_b_valid == {8{source_b_valid[0]}} && copy_b_valid == {2{source_b_valid[0]}})
    else $error("crossbar source registers disagree on their valids");
  assert property (@(posedge core_clk) disable iff (core_rst_n !== 1'b1 || control_reset_n !== 1'b1)
    source_a_valid[0] |-> source_a_mask == {8{source_a_mask[0]}} && copy_a_mask == {2{source_a_mask[0]}})
    else $error("crossbar source registers disagree on the A mask");
  assert property (@(posedge core_clk) disable iff (core_rst_n !== 1'b1 || control_reset_n !== 1'b1)
    source_b_valid[0] |-> source_b_mask == {8{source_b_mask[0]}} && copy_b_mask == {2{source_b_mask[0]}})
    else $error("crossbar source registers disagree on the B mask");
  assert property (@(posedge core_clk) disable iff (core_rst_n !== 1'b1 || control_reset_n !== 1'b1)
    copy_a_valid[6] |-> copy_a_data[6] == source_a_data[6] && copy_a_data[7] == source_a_data[7])
    else $error("A copies for u_tap7 differ from their source registers");
  assert property (@(posedge core_clk) disable iff (core_rst_n !== 1'b1 || control_reset_n !== 1'b1)
    copy_b_valid[6] |-> copy_b_data[6] == source_b_data[6] && copy_b_data[7] == source_b_data[7])
    else $error("B copies for u_tap7 differ from their source registers");

  // Check the tile queue bounds
  assert property (@(posedge core_clk) disable iff (core_rst_n !== 1'b1 || control_reset_n !== 1'b1)
    !(u_desc.push && u_desc.queue_count == 4'(TILE_QUEUE_DEPTH) && !head_pop))
    else $error("tile queue overflow");
  assert property (@(posedge core_clk) disable iff (core_rst_n !== 1'b1 || control_reset_n !== 1'b1)
    !(head_pop && !head_valid))
    else $error("tile queue underflow");

  // Check the step queue credits
  assert property (@(posedge core_clk) disable iff (core_rst_n !== 1'b1 || control_reset_n !== 1'b1)
    !(step_a_pop[0] && u_walker.u_issue_a.credits == 3'(STEP_DEPTH)))
    else $error("A step queue report with no step outstanding");
  assert property (@(posedge core_clk) disable iff (core_rst_n !== 1'b1 || control_reset_n !== 1'b1)
    !(u_walker.u_issue_a.issue && u_walker.u_issue_a.credits == 3'd0))
    else $error("A step issued to a full step queue");
  assert property (@(posedge core_clk) disable iff (core_rst_n !== 1'b1 || control_reset_n !== 1'b1)
    !(step_b_pop[0] && u_walker.u_issue_b.credits == 3'(STEP_DEPTH)))
    else $error("B step queue report with no step outstanding");
  assert property (@(posedge core_clk) disable iff (core_rst_n !== 1'b1 || control_reset_n !== 1'b1)
    !(u_walker.u_issue_b.issue && u_walker.u_issue_b.credits == 3'd0))
    else $error("B step issued to a full step queue");

  // Check the fill queue credits and the landing mirror
  assert property (@(posedge core_clk) disable iff (core_rst_n !== 1'b1 || control_reset_n !== 1'b1)
    !(fill_pop[3] && fills_in_flight == 3'd0))
    else $error("fill landing reported with no fill in flight");
  assert property (@(posedge core_clk) disable iff (core_rst_n !== 1'b1 || control_reset_n !== 1'b1)
    !(fill_pop[0] && fill_accepted && fills_in_flight == 3'd1))
    else $error("fill landing reported before the mirror holds it");
  assert property (@(posedge core_clk) disable iff (core_rst_n !== 1'b1 || control_reset_n !== 1'b1)
    !(fill_valid && fill_ready && fills_in_flight == 3'(FILL_DEPTH)))
    else $error("fill accepted with the fill queues full");

  // Check the staging bounds
  assert property (@(posedge core_clk) disable iff (core_rst_n !== 1'b1 || control_reset_n !== 1'b1)
    !(stage_a_write[0] && u_port_a.landed == 8'd128))
    else $error("A staging row written with both stages full");
  assert property (@(posedge core_clk) disable iff (core_rst_n !== 1'b1 || control_reset_n !== 1'b1)
    !(tile_start && stage_busy_a[tile_stage]))
    else $error("tile started on a busy A stage");
  assert property (@(posedge core_clk) disable iff (core_rst_n !== 1'b1 || control_reset_n !== 1'b1)
    !(stage_b_write[0] && u_port_b.landed == 8'd128))
    else $error("B staging row written with both stages full");
  assert property (@(posedge core_clk) disable iff (core_rst_n !== 1'b1 || control_reset_n !== 1'b1)
    !(tile_start && stage_busy_b[tile_stage]))
    else $error("tile started on a busy B stage");

  // Check that a transposed step stages output row 8q + t
  assert property (@(posedge core_clk) disable iff (core_rst_n !== 1'b1 || control_reset_n !== 1'b1)
    !(step_a_valid && step_a_transpose && step_a_stage_row[2:0] != step_a_cycle))
    else $error("transposed A step with a staging row other than 8q + t");
  assert property (@(posedge core_clk) disable iff (core_rst_n !== 1'b1 || control_reset_n !== 1'b1)
    !(step_b_valid && step_b_transpose && step_b_stage_row[2:0] != step_b_cycle))
    else $error("transposed B step with a staging row other than 8q + t");
  /* verilator lint_on SYNCASYNCNET */

endmodule
