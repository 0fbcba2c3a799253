// Slice command queue
module smf_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 6,
  parameter int HEAD_WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data
);

  localparam int TOP = WIDTH - HEAD_WIDTH;

  logic [DEPTH-1:0]      write_pointer;
  logic [DEPTH-1:0]      read_pointer;
  logic [DEPTH-1:0]      after_pointer;
  logic [DEPTH-1:0]      entry_valid;
  logic [DEPTH-1:0]      entry_load;
  logic [DEPTH-1:0]      entry_unload;
  logic [WIDTH-1:0]      entry_value [DEPTH];
  logic [WIDTH-1:0]      head_entry;
  logic [WIDTH-1:0]      after_entry;
  logic                  after_valid;
  logic [HEAD_WIDTH-1:0] head_copy;
  logic [HEAD_WIDTH-1:0] head_stay;
  logic [HEAD_WIDTH-1:0] head_after;

  assign entry_load = {DEPTH{push}} & write_pointer;
  assign entry_unload = {DEPTH{pop}} & read_pointer;
  assign after_pointer = {read_pointer[DEPTH-2:0], read_pointer[DEPTH-1]};

  // Rotate the one-hot pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= DEPTH'(1);
      read_pointer <= DEPTH'(1);
      entry_valid <= '0;
    end else begin
      if (push) begin
        write_pointer <= {write_pointer[DEPTH-2:0], write_pointer[DEPTH-1]};
      end
      if (pop) begin
        read_pointer <= after_pointer;
      end
      entry_valid <= (entry_valid & ~entry_unload) | entry_load;
    end
  end

  // Load an entry through its own clock gate
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] value;

    smf_clock_gate u_gate (
      .clk(clk),
      .enable(entry_load[i]),
      .test_mode(test_mode),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= push_data;
    end

    assign entry_value[i] = value;
  end

  // Select the head and the entry behind it with one-hot pointers
  always_comb begin
    head_entry = '0;
    after_entry = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head_entry = head_entry | (entry_value[i] & {WIDTH{read_pointer[i]}});
      after_entry = after_entry | (entry_value[i] & {WIDTH{after_pointer[i]}});
    end
  end

  assign after_valid = |(entry_valid & after_pointer);

  // Keep the fields that the arbiter decides on in a head register.
  // The pop comes late in the cycle, so it only picks between two values
  // that are ready early: the head as it stands and the entry behind it.
  // A push into an empty slot is taken straight from the input.
  assign head_stay = head_valid ? head_copy : push_data[WIDTH-1 -: HEAD_WIDTH];
  assign head_after = after_valid ? after_entry[WIDTH-1 -: HEAD_WIDTH] : push_data[WIDTH-1 -: HEAD_WIDTH];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (pop) begin
      head_valid <= after_valid || push;
    end else begin
      head_valid <= head_valid || push;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      head_copy <= head_after;
    end else begin
      head_copy <= head_stay;
    end
  end

  if (TOP > 0) begin : g_rest
    assign head_data = {head_copy, head_entry[TOP-1:0]};
  end else begin : g_whole
    assign head_data = head_copy;
  end

endmodule
