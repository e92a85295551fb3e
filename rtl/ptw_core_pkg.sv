// Codes shared by the units of the walker core.
package ptw_core_pkg;

  // WALK LEVEL
  // The table level whose entry the walk's current read returns.
  localparam logic [2:0] LEVEL_CONTEXT = 3'd0;
  localparam logic [2:0] LEVEL_4 = 3'd1;
  localparam logic [2:0] LEVEL_3 = 3'd2;
  localparam logic [2:0] LEVEL_2 = 3'd3;
  localparam logic [2:0] LEVEL_1 = 3'd4;
  localparam logic [2:0] LEVEL_RANGE = 3'd5;    // no read, answered with a RANGE fault

  // LOOKUP SLOT KIND
  localparam logic [1:0] KIND_LOOKUP = 2'd0;
  localparam logic [1:0] KIND_FILL_READ = 2'd1;
  localparam logic [1:0] KIND_CLEAR_READ = 2'd2;

  // FILL TARGET
  localparam logic [1:0] FILL_CONTEXT = 2'd0;
  localparam logic [1:0] FILL_UPPER = 2'd1;
  localparam logic [1:0] FILL_LOWER = 2'd2;

  // WALK RAM WORD
  localparam int WALK_VPN_LSB = 0;               // VA[47:12]
  localparam int WALK_TAG_LSB = 36;
  localparam int WALK_HEAD_LSB = 48;             // newest waiter
  localparam int WALK_TAIL_LSB = 55;             // oldest waiter
  localparam int WALK_OFFSET_LSB = 62;           // context address bits 5:4

  // WAITER RAM WORD
  localparam int WAITER_VPN_LSB = 0;
  localparam int WAITER_REGION_LSB = 36;
  localparam int WAITER_TAG_LSB = 45;
  localparam int WAITER_LINK_LSB = 57;

endpackage
