// Two-port register file macro with its BIST collar.
module ptw_regfile_tp #(
  parameter int WORDS = 64,
  parameter int BITS = 64,
  parameter int AW = $clog2(WORDS)
) (
  input  logic clk,
  input  logic wen,
  input  logic [AW-1:0] waddr,
  input  logic [BITS-1:0] wdata,
  input  logic [BITS-1:0] wmask,
  input  logic ren,
  input  logic [AW-1:0] raddr,
  output logic [BITS-1:0] rdata,
  input  ptw_pkg::bist_cmd_t bist_cmd,
  output logic bist_fail,
  output logic [31:0] bist_sig
);

  // COLLAR INPUT REGISTERS
  // The broadcast crosses the die, so every BIST input of the macro starts
  // from a register beside it. The registers are kept apart from the equal
  // ones of the other collars, or synthesis merges them into one flop
  // whose selects fan out to every collar gate on the die.
  logic in_range;
  logic test_active;
  logic test_idle;
  logic test_clear;
  logic test_ren;
  logic test_wen;
  logic [AW-1:0] test_addr;
  logic test_even;                  // data of the even bits
  logic test_odd;                   // data of the odd bits

  assign in_range = {1'b0, bist_cmd.addr} < 9'(WORDS);

  (* keep *)
  always_ff @(posedge clk) begin
    test_active <= bist_cmd.active;
    test_idle <= ~bist_cmd.active;
    test_clear <= bist_cmd.clear;
    test_ren <= bist_cmd.access & ~bist_cmd.write & in_range;
    test_wen <= bist_cmd.access & bist_cmd.write & in_range;
    test_addr <= bist_cmd.addr[AW-1:0];
    test_even <= bist_cmd.invert ^ (bist_cmd.checkerboard & bist_cmd.addr[0]);
    test_odd <= bist_cmd.invert ^ (bist_cmd.checkerboard & ~bist_cmd.addr[0]);
  end

  // MACRO INPUT SELECT
  logic macro_ren;
  logic [AW-1:0] macro_raddr;
  logic macro_wen;
  logic [AW-1:0] macro_waddr;
  logic [BITS-1:0] macro_wdata;
  logic [BITS-1:0] macro_wmask;

  ptw_collar_mux #(
    .WIDTH(2 + 2 * AW + 2 * BITS)
  ) u_select (
    .select_func(test_idle),
    .select_test(test_active),
    .func({ren, raddr, wen, waddr, wdata, wmask}),
    .test({test_ren, test_addr, test_wen, test_addr, {(BITS/2){test_odd, test_even}}, {BITS{1'b1}}}),
    .out({macro_ren, macro_raddr, macro_wen, macro_waddr, macro_wdata, macro_wmask})
  );

  // MACRO
  if (WORDS == 64 && BITS == 64) begin : g_macro
    fakeregfile_64x64 u_macro (
      .rclk(clk),
      .ren_in(macro_ren),
      .raddr_in(macro_raddr),
      .rdata_out(rdata),
      .wclk(clk),
      .wen_in(macro_wen),
      .waddr_in(macro_waddr),
      .wdata_in(macro_wdata),
      .wmask_in(macro_wmask)
    );
  end else if (WORDS == 128 && BITS == 64) begin : g_macro
    fakeregfile_128x64 u_macro (
      .rclk(clk),
      .ren_in(macro_ren),
      .raddr_in(macro_raddr),
      .rdata_out(rdata),
      .wclk(clk),
      .wen_in(macro_wen),
      .waddr_in(macro_waddr),
      .wdata_in(macro_wdata),
      .wmask_in(macro_wmask)
    );
  end

  // READ CHECK AND SIGNATURE
  ptw_misr #(
    .BITS(BITS)
  ) u_misr (
    .clk(clk),
    .clear(test_clear),
    .test_read(test_ren),
    .test_even(test_even),
    .test_odd(test_odd),
    .rdata(rdata),
    .fail(bist_fail),
    .signature(bist_sig)
  );

endmodule
