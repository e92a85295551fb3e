// expect: s_axil_bvalid is x, expected 0 while its reset holds it
// s_axil_bvalid comes from a flop that only holds its own value, so it
// starts unknown and stays unknown through both resets.
module ptw (clk_core, clk_ctrl, rst_core_n, rst_ctrl_n, miss_valid, miss_ready, miss_data,
  rsp_valid, rsp_ready, rsp_data, m_axi_arvalid, m_axi_arready, m_axi_araddr, m_axi_arid,
  m_axi_arlen, m_axi_arsize, m_axi_arburst, m_axi_arcache, m_axi_arprot, m_axi_rvalid,
  m_axi_rready, m_axi_rid, m_axi_rdata, m_axi_rresp, m_axi_rlast, s_axil_awvalid,
  s_axil_awready, s_axil_awaddr, s_axil_wvalid, s_axil_wready, s_axil_wdata, s_axil_wstrb,
  s_axil_bvalid, s_axil_bready, s_axil_bresp, s_axil_arvalid, s_axil_arready, s_axil_araddr,
  s_axil_rvalid, s_axil_rready, s_axil_rdata, s_axil_rresp, scan_en, scan_mode, scan_in,
  scan_out, bist_start, bist_done, bist_fail);
  input clk_core;
  input clk_ctrl;
  input rst_core_n;
  input rst_ctrl_n;
  input miss_valid;
  output miss_ready;
  input [95:0] miss_data;
  output rsp_valid;
  input rsp_ready;
  output [95:0] rsp_data;
  output m_axi_arvalid;
  input m_axi_arready;
  output [63:0] m_axi_araddr;
  output [5:0] m_axi_arid;
  output [7:0] m_axi_arlen;
  output [2:0] m_axi_arsize;
  output [1:0] m_axi_arburst;
  output [3:0] m_axi_arcache;
  output [2:0] m_axi_arprot;
  input m_axi_rvalid;
  output m_axi_rready;
  input [5:0] m_axi_rid;
  input [255:0] m_axi_rdata;
  input [1:0] m_axi_rresp;
  input m_axi_rlast;
  input s_axil_awvalid;
  output s_axil_awready;
  input [11:0] s_axil_awaddr;
  input s_axil_wvalid;
  output s_axil_wready;
  input [31:0] s_axil_wdata;
  input [3:0] s_axil_wstrb;
  output s_axil_bvalid;
  input s_axil_bready;
  output [1:0] s_axil_bresp;
  input s_axil_arvalid;
  output s_axil_arready;
  input [11:0] s_axil_araddr;
  output s_axil_rvalid;
  input s_axil_rready;
  output [31:0] s_axil_rdata;
  output [1:0] s_axil_rresp;
  input scan_en;
  input scan_mode;
  input [15:0] scan_in;
  output [15:0] scan_out;
  input bist_start;
  output bist_done;
  output bist_fail;
  wire core_low;
  wire ctrl_low;
  wire core_state_n;
  wire ctrl_state_n;
  wire held_n;

  TIELOx1_ASAP7_75t_L tie_low (.L(core_low));
  assign ctrl_low = core_low;

  // Flops that load 0 at their first edge stand in for reset flops.
  DFFHQNx1_ASAP7_75t_L core_state (.CLK(clk_core), .D(core_low), .QN(core_state_n));
  DFFHQNx1_ASAP7_75t_L ctrl_state (.CLK(clk_ctrl), .D(ctrl_low), .QN(ctrl_state_n));
  AND2x2_ASAP7_75t_L miss_gate (.A(rst_core_n), .B(core_low), .Y(miss_ready));
  AND2x2_ASAP7_75t_L rready_gate (.A(rst_core_n), .B(core_low), .Y(m_axi_rready));
  INVx1_ASAP7_75t_L rsp_inv (.A(core_state_n), .Y(rsp_valid));
  INVx1_ASAP7_75t_L ar_inv (.A(core_state_n), .Y(m_axi_arvalid));
  INVx1_ASAP7_75t_L done_inv (.A(core_state_n), .Y(bist_done));
  INVx1_ASAP7_75t_L fail_inv (.A(core_state_n), .Y(bist_fail));
  AND2x2_ASAP7_75t_L aw_gate (.A(rst_ctrl_n), .B(ctrl_low), .Y(s_axil_awready));
  AND2x2_ASAP7_75t_L w_gate (.A(rst_ctrl_n), .B(ctrl_low), .Y(s_axil_wready));
  AND2x2_ASAP7_75t_L ar_gate (.A(rst_ctrl_n), .B(ctrl_low), .Y(s_axil_arready));
  INVx1_ASAP7_75t_L r_inv (.A(ctrl_state_n), .Y(s_axil_rvalid));

  DFFHQNx1_ASAP7_75t_L b_state (.CLK(clk_ctrl), .D(held_n), .QN(held_n));
  assign s_axil_bvalid = held_n;

  assign scan_out = 16'h0000;
endmodule
