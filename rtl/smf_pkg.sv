// Conversano-SMF shared parameters
package smf_pkg;

  // Sizing
  localparam int TRANSPOSE_SETS = 3;
  localparam int FILL_DEPTH = 6;
  localparam int STEP_DEPTH = 6;

  // Top-level sizes, unused when the slice is read alone
  /* verilator lint_off UNUSEDPARAM */
  localparam int TILE_QUEUE_DEPTH = 8;
  localparam int CREDIT_WIDTH = 8;
  /* verilator lint_on UNUSEDPARAM */

  // Transpose set index, wide enough for 1 to 3 sets
  localparam int SET_WIDTH = (TRANSPOSE_SETS > 2) ? 2 : 1;

  // Read step as broadcast by the walker
  typedef struct packed {
    logic [9:0] row;
    logic [2:0] mask;
    logic       transpose;
    logic [2:0] block;
    logic [2:0] cycle;
    logic [6:0] stage_row;
  } step_t;

  localparam int STEP_WIDTH = 27;

  // Destination of a read step, carried from the bank read to staging
  typedef struct packed {
    logic                 transpose;
    logic [SET_WIDTH-1:0] set;
    logic [2:0]           set_row;
    logic                 last;
    logic [6:0]           stage_row;
  } step_tag_t;

endpackage
