// Page walker and two-level walk cache of the NIC's translation hub.
module ptw #(
  parameter int WALKS = 64
) (
  // CLOCKS AND RESETS
  input  logic         clk_core,
  input  logic         clk_ctrl,
  input  logic         rst_core_n,
  input  logic         rst_ctrl_n,

  // MISS REQUEST
  input  logic         miss_valid,
  output logic         miss_ready,
  input  logic [95:0]  miss_data,

  // TRANSLATION RESPONSE
  output logic         rsp_valid,
  input  logic         rsp_ready,
  output logic [95:0]  rsp_data,

  // HOST READ ADDRESS
  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,
  output logic [63:0]  m_axi_araddr,
  output logic [5:0]   m_axi_arid,
  output logic [7:0]   m_axi_arlen,
  output logic [2:0]   m_axi_arsize,
  output logic [1:0]   m_axi_arburst,
  output logic [3:0]   m_axi_arcache,
  output logic [2:0]   m_axi_arprot,

  // HOST READ DATA
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready,
  input  logic [5:0]   m_axi_rid,
  input  logic [255:0] m_axi_rdata,
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rlast,

  // REGISTER PORT
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [11:0]  s_axil_awaddr,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  output logic [1:0]   s_axil_bresp,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  input  logic [11:0]  s_axil_araddr,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,

  // SCAN
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  // BIST
  input  logic         bist_start,
  output logic         bist_done,
  output logic         bist_fail
);

  logic         cmd_req;
  logic [2:0]   cmd_op;
  logic [8:0]   cmd_region;
  logic [51:4]  set_ctx_base;
  logic [3:0]   set_axi_cache;
  logic [2:0]   set_axi_prot;
  logic         cmd_ack;
  logic         cmd_busy;
  logic         loaded;
  logic         intake_open;
  logic         bist_running;
  logic         core_bist_done;
  logic         core_bist_fail;
  logic [21:0]  bist_fail_map;
  logic [15:0]  bist_cycles;
  logic [703:0] bist_sig;
  logic [31:0]  cnt_misses;
  logic [31:0]  cnt_responses;
  logic [31:0]  cnt_joins;
  logic [31:0]  cnt_host_reads;
  logic [31:0]  cnt_faults;
  logic [31:0]  cnt_stray_beats;
  logic         core_miss_ready;
  logic         core_rready;
  logic         regs_awready;
  logic         regs_wready;
  logic         regs_arready;
  logic         bist_go;
  logic         bist_finished;
  ptw_pkg::bist_cmd_t bist_cmd;

  // READIES HELD LOW IN RESET
  // A ready register clears only at the first edge of reset, so each ready is
  // also gated by its reset: no transfer is taken at the edge that clears the
  // logic behind the port.
  assign miss_ready = core_miss_ready & rst_core_n;
  assign m_axi_rready = core_rready & rst_core_n;
  assign s_axil_awready = regs_awready & rst_ctrl_n;
  assign s_axil_wready = regs_wready & rst_ctrl_n;
  assign s_axil_arready = regs_arready & rst_ctrl_n;

  // Chains are stitched after placement; until then the outputs are held low.
  assign scan_out = '0;

  // WALKER
  ptw_core #(
    .WALKS(WALKS)
  ) u_core (
    .clk             (clk_core),
    .rst_n           (rst_core_n),
    .scan_mode       (scan_mode),
    .miss_valid      (miss_valid),
    .miss_ready      (core_miss_ready),
    .miss_data       (miss_data),
    .rsp_valid       (rsp_valid),
    .rsp_ready       (rsp_ready),
    .rsp_data        (rsp_data),
    .m_axi_arvalid   (m_axi_arvalid),
    .m_axi_arready   (m_axi_arready),
    .m_axi_araddr    (m_axi_araddr),
    .m_axi_arid      (m_axi_arid),
    .m_axi_arlen     (m_axi_arlen),
    .m_axi_arsize    (m_axi_arsize),
    .m_axi_arburst   (m_axi_arburst),
    .m_axi_arcache   (m_axi_arcache),
    .m_axi_arprot    (m_axi_arprot),
    .m_axi_rvalid    (m_axi_rvalid),
    .m_axi_rready    (core_rready),
    .m_axi_rid       (m_axi_rid),
    .m_axi_rdata     (m_axi_rdata),
    .m_axi_rresp     (m_axi_rresp),
    .m_axi_rlast     (m_axi_rlast),
    .cmd_req         (cmd_req),
    .cmd_op          (cmd_op),
    .cmd_region      (cmd_region),
    .set_ctx_base    (set_ctx_base),
    .set_axi_cache   (set_axi_cache),
    .set_axi_prot    (set_axi_prot),
    .cmd_ack         (cmd_ack),
    .cmd_busy        (cmd_busy),
    .loaded          (loaded),
    .intake_open     (intake_open),
    .bist_running    (bist_running),
    .bist_done       (core_bist_done),
    .bist_fail       (core_bist_fail),
    .bist_fail_map   (bist_fail_map),
    .bist_cycles     (bist_cycles),
    .bist_sig        (bist_sig),
    .cnt_misses      (cnt_misses),
    .cnt_responses   (cnt_responses),
    .cnt_joins       (cnt_joins),
    .cnt_host_reads  (cnt_host_reads),
    .cnt_faults      (cnt_faults),
    .cnt_stray_beats (cnt_stray_beats),
    .bist_go         (bist_go),
    .bist_finished   (bist_finished),
    .bist_cmd        (bist_cmd)
  );

  // MEMORY TEST SEQUENCER
  ptw_bist_ctrl u_bist_ctrl (
    .clk      (clk_core),
    .rst_n    (rst_core_n),
    .start    (bist_go),
    .bist_cmd (bist_cmd),
    .running  (),
    .finished (bist_finished)
  );

  // REGISTERS
  ptw_regs #(
    .WALKS(WALKS)
  ) u_regs (
    .clk             (clk_ctrl),
    .rst_n           (rst_ctrl_n),
    .s_axil_awvalid  (s_axil_awvalid),
    .s_axil_awready  (regs_awready),
    .s_axil_awaddr   (s_axil_awaddr),
    .s_axil_wvalid   (s_axil_wvalid),
    .s_axil_wready   (regs_wready),
    .s_axil_wdata    (s_axil_wdata),
    .s_axil_wstrb    (s_axil_wstrb),
    .s_axil_bvalid   (s_axil_bvalid),
    .s_axil_bready   (s_axil_bready),
    .s_axil_bresp    (s_axil_bresp),
    .s_axil_arvalid  (s_axil_arvalid),
    .s_axil_arready  (regs_arready),
    .s_axil_araddr   (s_axil_araddr),
    .s_axil_rvalid   (s_axil_rvalid),
    .s_axil_rready   (s_axil_rready),
    .s_axil_rdata    (s_axil_rdata),
    .s_axil_rresp    (s_axil_rresp),
    .bist_start      (bist_start),
    .bist_done_pin   (bist_done),
    .bist_fail_pin   (bist_fail),
    .cmd_req         (cmd_req),
    .cmd_op          (cmd_op),
    .cmd_region      (cmd_region),
    .set_ctx_base    (set_ctx_base),
    .set_axi_cache   (set_axi_cache),
    .set_axi_prot    (set_axi_prot),
    .cmd_ack         (cmd_ack),
    .cmd_busy        (cmd_busy),
    .loaded          (loaded),
    .intake_open     (intake_open),
    .bist_running    (bist_running),
    .bist_done       (core_bist_done),
    .bist_fail       (core_bist_fail),
    .bist_fail_map   (bist_fail_map),
    .bist_cycles     (bist_cycles),
    .bist_sig        (bist_sig),
    .cnt_misses      (cnt_misses),
    .cnt_responses   (cnt_responses),
    .cnt_joins       (cnt_joins),
    .cnt_host_reads  (cnt_host_reads),
    .cnt_faults      (cnt_faults),
    .cnt_stray_beats (cnt_stray_beats)
  );

endmodule
