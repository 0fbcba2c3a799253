// Bank arbiter
module smf_bank_arbiter
  import smf_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            a_valid,
  input  logic [1:0]      a_bank,
  input  logic            a_transpose,
  input  logic            a_last,
  input  logic [7:0]      a_address,
  input  logic            b_valid,
  input  logic [1:0]      b_bank,
  input  logic            b_transpose,
  input  logic            b_last,
  input  logic [7:0]      b_address,
  input  logic            fill_valid,
  input  logic [1:0]      fill_bank,
  input  logic            fill_write,
  input  logic [7:0]      fill_address,
  output logic            a_grant,
  output logic            b_grant,
  output logic            fill_grant,
  output logic [3:0]      bank_enable,
  output logic [3:0]      bank_write,
  output logic [3:0][7:0] bank_address,
  output logic            a_pop,
  output logic            b_pop,
  output logic            fill_pop
);

  logic       b_first;
  logic [3:0] a_guard;
  logic [3:0] b_guard;
  logic       a_hold;
  logic       b_hold;
  logic       a_request;
  logic       b_request;
  logic       collision;

  // Hold a step while a transposed block drains into staging.
  // A drain writes staging in the 8 cycles after the block's last row, so
  // an untransposed step granted in that window would meet it on the write
  // port, and with a single set the next block would overwrite rows that are
  // still being read. Without bank contention the walker's idle cycles keep
  // steps out of the window and this hold never acts.
  assign a_hold = (a_guard != 4'd0) && (!a_transpose || TRANSPOSE_SETS == 1);
  assign b_hold = (b_guard != 4'd0) && (!b_transpose || TRANSPOSE_SETS == 1);
  assign a_request = a_valid && !a_hold;
  assign b_request = b_valid && !b_hold;

  // Alternate A and B on one bank
  assign collision = a_request && b_request && (a_bank == b_bank);
  assign a_grant = a_request && !(collision && b_first);
  assign b_grant = b_request && !(collision && !b_first);

  // Give the fill a bank that no read asks for
  assign fill_grant = fill_valid
                      && !(a_request && a_bank == fill_bank)
                      && !(b_request && b_bank == fill_bank);

  // Drive the bank inputs
  for (genvar k = 0; k < 4; k++) begin : g_bank
    logic a_owns;
    logic b_owns;
    logic fill_owns;

    assign a_owns = a_grant && a_bank == 2'(k);
    assign b_owns = b_grant && b_bank == 2'(k);
    assign fill_owns = fill_grant && fill_bank == 2'(k) && fill_write;

    assign bank_enable[k] = a_owns || b_owns || fill_owns;
    assign bank_write[k] = fill_owns;
    assign bank_address[k] = a_owns ? a_address : (b_owns ? b_address : fill_address);
  end

  // Keep the toggle, the drain guards and the reports
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_first <= 1'b0;
      a_guard <= 4'd0;
      b_guard <= 4'd0;
      a_pop <= 1'b0;
      b_pop <= 1'b0;
      fill_pop <= 1'b0;
    end else begin
      if (collision) begin
        b_first <= !b_first;
      end
      if (a_grant && a_transpose && a_last) begin
        a_guard <= 4'd8;
      end else if (a_guard != 4'd0) begin
        a_guard <= a_guard - 4'd1;
      end
      if (b_grant && b_transpose && b_last) begin
        b_guard <= 4'd8;
      end else if (b_guard != 4'd0) begin
        b_guard <= b_guard - 4'd1;
      end
      a_pop <= a_grant;
      b_pop <= b_grant;
      fill_pop <= fill_grant;
    end
  end

endmodule
