// Shared types and constants of the page walker.
package ptw_pkg;

  // SIZES
  localparam int VPN_BITS = 36;     // VA[47:12]
  localparam int REGION_BITS = 9;
  localparam int TAG_BITS = 12;
  localparam int PPN_BITS = 40;     // PA[51:12]
  localparam int MACROS = 22;

  // MISS WORD
  localparam int MISS_VPN_LSB = 0;
  localparam int MISS_REGION_LSB = 36;
  localparam int MISS_TAG_LSB = 45;

  // RESPONSE WORD
  localparam int RSP_PPN_LSB = 0;
  localparam int RSP_PAGE_2M = 40;
  localparam int RSP_READ = 41;
  localparam int RSP_WRITE = 42;
  localparam int RSP_FAULT_LSB = 43;
  localparam int RSP_TAG_LSB = 46;

  // FAULT CODES
  localparam logic [2:0] FAULT_OK = 3'd0;
  localparam logic [2:0] FAULT_REGION_INVALID = 3'd1;
  localparam logic [2:0] FAULT_NOT_PRESENT = 3'd2;
  localparam logic [2:0] FAULT_HOST_ERROR = 3'd3;
  localparam logic [2:0] FAULT_RANGE = 3'd4;

  // COMMANDS
  localparam logic [2:0] CMD_LOAD = 3'd1;
  localparam logic [2:0] CMD_FLUSH = 3'd2;
  localparam logic [2:0] CMD_INVALIDATE = 3'd3;
  localparam logic [2:0] CMD_BIST = 3'd4;

  // BIST INDEX OF EACH MACRO
  localparam int BIST_WALK = 0;
  localparam int BIST_WAITER = 1;
  localparam int BIST_CTX = 2;          // banks 0 and 1
  localparam int BIST_UPPER_TAG = 4;    // ways 0 to 3
  localparam int BIST_UPPER_DATA = 8;
  localparam int BIST_LOWER_TAG = 12;
  localparam int BIST_LOWER_DATA = 16;
  localparam int BIST_CBUF = 20;        // beats 0 and 1

  // BIST BROADCAST TO EVERY COLLAR
  typedef struct packed {
    logic       active;   // collars select the BIST inputs
    logic       access;   // a read or write in this cycle
    logic       write;    // else read
    logic [7:0] addr;
    logic       checkerboard;  // else solid background
    logic       invert;   // data is the inverse background
    logic       clear;    // clear fail bit and signature
  } bist_cmd_t;

  // MISR feedback for x^32 + x^22 + x^2 + x + 1
  localparam logic [31:0] MISR_POLY = 32'h0040_0007;

endpackage
