// One collared tag macro with two macro inputs behind two collar levels and a BIST gate on one read-data bit.
module ptw (
  input  clk_core,
  input  bist_start,
  input  miss_ce,
  input  miss_we,
  input  miss_addr,
  input  miss_data,
  output tag_hit
);

  wire cmd_active_n;
  wire cmd_active;
  wire test_active;
  wire test_active_n;
  wire test_ce;
  wire test_we;
  wire test_addr;
  wire test_even;
  wire test_clear;
  wire e0_ce;
  wire e0_we;
  wire e0_addr;
  wire e0_data;
  wire macro_ce;
  wire macro_we;
  wire addr_functional;
  wire addr_functional_buffered;
  wire addr_test;
  wire [7:0] macro_addr;
  wire data_mux;
  wire [31:0] macro_data;
  wire [31:0] rdata;
  wire rdata_0_buffered;
  wire rdata_1_gated;
  wire signature_next;

  // BIST CONTROLLER
  DFFHQNx1_ASAP7_75t_L \u_bist_ctrl.bist_cmd_active$_DFF_P_  (.CLK(clk_core), .D(bist_start), .QN(cmd_active_n));
  INVx1_ASAP7_75t_L u_cmd_active (.A(cmd_active_n), .Y(cmd_active));

  // COLLAR REGISTERS
  DFFHQNx1_ASAP7_75t_L \u_walk_cache.u_tag_ram.test_active$_DFF_P_  (.CLK(clk_core), .D(cmd_active), .QN(test_active_n));
  INVx1_ASAP7_75t_L u_test_active (.A(test_active_n), .Y(test_active));
  DFFHQNx1_ASAP7_75t_L \u_walk_cache.u_tag_ram.test_ce$_DFF_P_  (.CLK(clk_core), .D(cmd_active), .QN(test_ce));
  DFFHQNx1_ASAP7_75t_L \u_walk_cache.u_tag_ram.test_we$_DFF_P_  (.CLK(clk_core), .D(cmd_active_n), .QN(test_we));
  DFFHQNx1_ASAP7_75t_L \u_walk_cache.u_tag_ram.test_addr$_DFF_P_  (.CLK(clk_core), .D(cmd_active_n), .QN(test_addr));
  DFFHQNx1_ASAP7_75t_L \u_walk_cache.u_tag_ram.test_even$_DFF_P_  (.CLK(clk_core), .D(cmd_active), .QN(test_even));
  DFFHQNx1_ASAP7_75t_L \u_walk_cache.u_tag_ram.test_clear$_DFF_P_  (.CLK(clk_core), .D(cmd_active), .QN(test_clear));

  // FUNCTIONAL DRIVERS
  DFFHQNx1_ASAP7_75t_L \u_lookup.e0_ce$_DFF_P_  (.CLK(clk_core), .D(miss_ce), .QN(e0_ce));
  DFFHQNx1_ASAP7_75t_L \u_lookup.e0_we$_DFF_P_  (.CLK(clk_core), .D(miss_we), .QN(e0_we));
  DFFHQNx1_ASAP7_75t_L \u_lookup.e0_addr$_DFF_P_  (.CLK(clk_core), .D(miss_addr), .QN(e0_addr));
  DFFHQNx1_ASAP7_75t_L \u_lookup.e0_data$_DFF_P_  (.CLK(clk_core), .D(miss_data), .QN(e0_data));

  // COLLAR MUXES
  AO22x1_ASAP7_75t_L u_ce_mux (.A1(test_active), .A2(test_ce), .B1(test_active_n), .B2(e0_ce), .Y(macro_ce));
  AO22x1_ASAP7_75t_L u_we_mux (.A1(test_active), .A2(test_we), .B1(test_active_n), .B2(e0_we), .Y(macro_we));

  // The address mux is split into two NAND levels.
  NAND2xp5_ASAP7_75t_L u_addr_functional (.A(e0_addr), .B(test_active_n), .Y(addr_functional));
  BUFx2_ASAP7_75t_L u_addr_buffer (.A(addr_functional), .Y(addr_functional_buffered));
  NAND2xp5_ASAP7_75t_L u_addr_test (.A(test_addr), .B(test_active), .Y(addr_test));
  NAND2xp5_ASAP7_75t_L u_addr_mux (.A(addr_functional_buffered), .B(addr_test), .Y(macro_addr[0]));

  // A second gate follows the write-data mux.
  AO22x1_ASAP7_75t_L u_data_mux (.A1(test_active), .A2(test_even), .B1(test_active_n), .B2(e0_data), .Y(data_mux));
  OR2x2_ASAP7_75t_L u_data_force (.A(data_mux), .B(test_clear), .Y(macro_data[0]));

  // MACRO
  fakeram7_256x32 \u_walk_cache.u_tag_ram.g_macro.u_macro  (
    .clk(clk_core),
    .ce_in(macro_ce),
    .we_in(macro_we),
    .addr_in(macro_addr),
    .wd_in(macro_data),
    .rd_out(rdata)
  );

  // READ DATA
  BUFx2_ASAP7_75t_L u_rdata_buffer (.A(rdata[0]), .Y(rdata_0_buffered));
  DFFHQNx1_ASAP7_75t_L \u_lookup.e2_tag[0]$_DFF_P_  (.CLK(clk_core), .D(rdata_0_buffered), .QN(tag_hit));

  // Bit 1 is gated by the BIST-active bit before its capture register.
  AND2x2_ASAP7_75t_L u_rdata_gate (.A(rdata[1]), .B(test_active_n), .Y(rdata_1_gated));
  DFFHQNx1_ASAP7_75t_L \u_lookup.e2_tag[1]$_DFF_P_  (.CLK(clk_core), .D(rdata_1_gated), .QN());

  // The signature register taps read data in parallel, which is allowed.
  XOR2x1_ASAP7_75t_L u_signature_step (.A(rdata[0]), .B(test_even), .Y(signature_next));
  DFFHQNx1_ASAP7_75t_L \u_walk_cache.u_tag_ram.u_misr.signature[0]$_DFF_P_  (.CLK(clk_core), .D(signature_next), .QN());

endmodule
