// Single-port SRAM macro with its BIST collar.
module ptw_sram_sp #(
  parameter int WORDS = 256,
  parameter int BITS = 64,
  parameter int AW = $clog2(WORDS)
) (
  input  logic clk,
  input  logic ce,
  input  logic we,
  input  logic [AW-1:0] addr,
  input  logic [BITS-1:0] wdata,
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
  logic test_ce;
  logic test_we;
  logic [AW-1:0] test_addr;
  logic test_even;                  // data of the even bits
  logic test_odd;                   // data of the odd bits

  assign in_range = {1'b0, bist_cmd.addr} < 9'(WORDS);

  (* keep *)
  always_ff @(posedge clk) begin
    test_active <= bist_cmd.active;
    test_idle <= ~bist_cmd.active;
    test_clear <= bist_cmd.clear;
    test_ce <= bist_cmd.access & in_range;
    test_we <= bist_cmd.write;
    test_addr <= bist_cmd.addr[AW-1:0];
    test_even <= bist_cmd.invert ^ (bist_cmd.checkerboard & bist_cmd.addr[0]);
    test_odd <= bist_cmd.invert ^ (bist_cmd.checkerboard & ~bist_cmd.addr[0]);
  end

  // MACRO INPUT SELECT
  logic macro_ce;
  logic macro_we;
  logic [AW-1:0] macro_addr;
  logic [BITS-1:0] macro_wdata;

  ptw_collar_mux #(
    .WIDTH(2 + AW + BITS)
  ) u_select (
    .select_func(test_idle),
    .select_test(test_active),
    .func({ce, we, addr, wdata}),
    .test({test_ce, test_we, test_addr, {(BITS/2){test_odd, test_even}}}),
    .out({macro_ce, macro_we, macro_addr, macro_wdata})
  );

  // MACRO
  if (WORDS == 256 && BITS == 64) begin : g_macro
    fakeram_256x64 u_macro (
      .clk(clk),
      .ce_in(macro_ce),
      .we_in(macro_we),
      .addr_in(macro_addr),
      .wd_in(macro_wdata),
      .rd_out(rdata)
    );
  end else if (WORDS == 256 && BITS == 128) begin : g_macro
    fakeram_256x128 u_macro (
      .clk(clk),
      .ce_in(macro_ce),
      .we_in(macro_we),
      .addr_in(macro_addr),
      .wd_in(macro_wdata),
      .rd_out(rdata)
    );
  end else if (WORDS == 256 && BITS == 32) begin : g_macro
    fakeram7_256x32 u_macro (
      .clk(clk),
      .ce_in(macro_ce),
      .we_in(macro_we),
      .addr_in(macro_addr),
      .wd_in(macro_wdata),
      .rd_out(rdata)
    );
  end else if (WORDS == 64 && BITS == 256) begin : g_macro
    fakeram7_64x256 u_macro (
      .clk(clk),
      .ce_in(macro_ce),
      .we_in(macro_we),
      .addr_in(macro_addr),
      .wd_in(macro_wdata),
      .rd_out(rdata)
    );
  end

  // READ CHECK AND SIGNATURE
  ptw_misr #(
    .BITS(BITS)
  ) u_misr (
    .clk(clk),
    .clear(test_clear),
    .test_read(test_ce & ~test_we),
    .test_even(test_even),
    .test_odd(test_odd),
    .rdata(rdata),
    .fail(bist_fail),
    .signature(bist_sig)
  );

endmodule
