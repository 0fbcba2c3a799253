// Transaction-counting barriers
module smf_barriers (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              sync_n,
  // Registered landing
  input  logic [15:0]       landing_hit,
  input  logic [3:0]        landing_chunks,
  // Decoded ARM
  input  logic              arm_valid,
  input  logic              arm_count_valid,
  input  logic [3:0]        arm_barrier,
  input  logic [13:0]       arm_units,
  // State
  output logic [15:0][13:0] units,
  output logic [15:0]       armed,
  output logic [15:0]       phase,
  // Errors
  output logic              arm_armed,
  output logic              arm_count_bad,
  output logic              over_landing
);

  // Counts are kept in 16-byte units. Every accepted count is a multiple of
  // 16 and at most 131,072, so bits 3:0 and 19:18 are always zero.
  logic [15:0]       arm_select;
  logic [15:0]       arm_hit;
  logic [15:0][4:0]  low_difference;
  logic [15:0][9:0]  high_decrement;
  logic [15:0][13:0] difference;
  logic [15:0]       low_count;
  logic [15:0]       equal;
  logic [15:0]       below;
  logic [15:0]       landed;
  logic [15:0]       complete;
  logic [15:0]       over;
  logic [15:0]       armed_after;
  logic [15:0][13:0] units_next;
  logic [15:0]       armed_next;
  logic [15:0]       rejected;

  always_comb begin
    for (int b = 0; b < 16; b++) begin
      arm_select[b] = arm_valid && arm_barrier == 4'(b);
      arm_hit[b] = arm_select[b] && arm_count_valid;
    end
  end

  // Apply the landing, then the ARM to what the landing left. The zero and
  // borrow of the subtraction are found by comparing the count with the
  // landing, which is never more than 8 units, so they do not wait for the
  // difference.
  always_comb begin
    for (int b = 0; b < 16; b++) begin
      low_difference[b] = {1'b0, units[b][3:0]} - {1'b0, landing_chunks};
      high_decrement[b] = units[b][13:4] - 10'd1;
      difference[b] = {low_difference[b][4] ? high_decrement[b] : units[b][13:4], low_difference[b][3:0]};
      low_count[b] = units[b][13:4] == 10'd0;
      equal[b] = low_count[b] && units[b][3:0] == landing_chunks;
      below[b] = low_count[b] && units[b][3:0] < landing_chunks;
      landed[b] = landing_hit[b] && armed[b];
      over[b] = landed[b] && below[b];
      complete[b] = landed[b] && (equal[b] || below[b]);
      armed_after[b] = armed[b] && !complete[b];
      rejected[b] = arm_select[b] && armed_after[b];
      if (arm_hit[b] && !armed_after[b]) begin
        units_next[b] = arm_units;
      end else if (complete[b]) begin
        units_next[b] = 14'd0;
      end else if (landed[b]) begin
        units_next[b] = difference[b];
      end else begin
        units_next[b] = units[b];
      end
      armed_next[b] = armed_after[b] || arm_hit[b];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      units <= '0;
      armed <= 16'd0;
    end else begin
      units <= units_next;
      armed <= armed_next;
    end
  end

  // Register the phases, which drive bar_phase
  // The synchronizer's output clears them at the first edge after core_rst_n
  // falls, one edge before the counts are reset.
  always_ff @(posedge clk) begin
    if (!sync_n || !rst_n) begin
      phase <= 16'd0;
    end else begin
      phase <= phase ^ complete;
    end
  end

  // Report errors
  assign arm_armed = |rejected;
  assign arm_count_bad = arm_valid && !arm_count_valid;
  assign over_landing = |over;

endmodule
