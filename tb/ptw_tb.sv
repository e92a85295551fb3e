`timescale 1ns/1ps

// Self-checking top-level testbench of the page walker.
module ptw_tb;
  import ptw_model_pkg::*;
  import ptw_tb_pkg::*;

  // CLOCKS AND RESETS
  real period_ns;
  logic clk_core;
  logic clk_ctrl;
  logic rst_core_n;
  logic rst_ctrl_n;

  // MISS AND RESPONSE
  logic miss_valid;
  logic miss_ready;
  logic [95:0] miss_data;
  logic rsp_valid;
  logic rsp_ready;
  logic [95:0] rsp_data;

  // HOST READ
  logic m_axi_arvalid;
  logic m_axi_arready;
  logic [63:0] m_axi_araddr;
  logic [5:0] m_axi_arid;
  logic [7:0] m_axi_arlen;
  logic [2:0] m_axi_arsize;
  logic [1:0] m_axi_arburst;
  logic [3:0] m_axi_arcache;
  logic [2:0] m_axi_arprot;
  logic m_axi_rvalid;
  logic m_axi_rready;
  logic [5:0] m_axi_rid;
  logic [255:0] m_axi_rdata;
  logic [1:0] m_axi_rresp;
  logic m_axi_rlast;

  // REGISTER PORT
  logic s_axil_awvalid;
  logic s_axil_awready;
  logic [11:0] s_axil_awaddr;
  logic s_axil_wvalid;
  logic s_axil_wready;
  logic [31:0] s_axil_wdata;
  logic [3:0] s_axil_wstrb;
  logic s_axil_bvalid;
  logic s_axil_bready;
  logic [1:0] s_axil_bresp;
  logic s_axil_arvalid;
  logic s_axil_arready;
  logic [11:0] s_axil_araddr;
  logic s_axil_rvalid;
  logic s_axil_rready;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;

  // SCAN AND BIST
  logic scan_en;
  logic scan_mode;
  logic [15:0] scan_in;
  logic [15:0] scan_out;
  logic bist_start;
  logic bist_done;
  logic bist_fail;

  ptw dut (
    .clk_core       (clk_core),
    .clk_ctrl       (clk_ctrl),
    .rst_core_n     (rst_core_n),
    .rst_ctrl_n     (rst_ctrl_n),
    .miss_valid     (miss_valid),
    .miss_ready     (miss_ready),
    .miss_data      (miss_data),
    .rsp_valid      (rsp_valid),
    .rsp_ready      (rsp_ready),
    .rsp_data       (rsp_data),
    .m_axi_arvalid  (m_axi_arvalid),
    .m_axi_arready  (m_axi_arready),
    .m_axi_araddr   (m_axi_araddr),
    .m_axi_arid     (m_axi_arid),
    .m_axi_arlen    (m_axi_arlen),
    .m_axi_arsize   (m_axi_arsize),
    .m_axi_arburst  (m_axi_arburst),
    .m_axi_arcache  (m_axi_arcache),
    .m_axi_arprot   (m_axi_arprot),
    .m_axi_rvalid   (m_axi_rvalid),
    .m_axi_rready   (m_axi_rready),
    .m_axi_rid      (m_axi_rid),
    .m_axi_rdata    (m_axi_rdata),
    .m_axi_rresp    (m_axi_rresp),
    .m_axi_rlast    (m_axi_rlast),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .bist_start     (bist_start),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail)
  );

  ptw_tb_host u_host (
    .clk                (clk_core),
    .rst_n              (rst_core_n),
    .arvalid            (m_axi_arvalid),
    .arready            (m_axi_arready),
    .araddr             (m_axi_araddr),
    .arid               (m_axi_arid),
    .arlen              (m_axi_arlen),
    .arsize             (m_axi_arsize),
    .arburst            (m_axi_arburst),
    .arcache            (m_axi_arcache),
    .arprot             (m_axi_arprot),
    .rvalid             (m_axi_rvalid),
    .rready             (m_axi_rready),
    .rid                (m_axi_rid),
    .rdata              (m_axi_rdata),
    .rresp              (m_axi_rresp),
    .rlast              (m_axi_rlast)
  );

  ptw_tb_hub u_hub (
    .clk        (clk_core),
    .rst_n      (rst_core_n),
    .miss_valid (miss_valid),
    .miss_ready (miss_ready),
    .miss_data  (miss_data),
    .rsp_valid  (rsp_valid),
    .rsp_ready  (rsp_ready),
    .rsp_data   (rsp_data),
    .arvalid    (m_axi_arvalid),
    .arready    (m_axi_arready),
    .araddr     (m_axi_araddr),
    .rready     (m_axi_rready)
  );

  ptw_tb_axil u_axil (
    .clk       (clk_ctrl),
    .drive_clk (clk_core),
    .rst_n     (rst_ctrl_n),
    .core_cycle(cycle),
    .awvalid   (s_axil_awvalid),
    .awready   (s_axil_awready),
    .awaddr    (s_axil_awaddr),
    .wvalid    (s_axil_wvalid),
    .wready    (s_axil_wready),
    .wdata     (s_axil_wdata),
    .wstrb     (s_axil_wstrb),
    .bvalid    (s_axil_bvalid),
    .bready    (s_axil_bready),
    .bresp     (s_axil_bresp),
    .arvalid   (s_axil_arvalid),
    .arready   (s_axil_arready),
    .araddr    (s_axil_araddr),
    .rvalid    (s_axil_rvalid),
    .rready    (s_axil_rready),
    .rdata     (s_axil_rdata),
    .rresp     (s_axil_rresp)
  );

  // SETTINGS OF THE RUN
  localparam bit [51:0] BASE = 52'h0_0123_4567_8000;       // context table, high bits set
  localparam bit [51:0] BASE_ALT = 52'h0_00AB_C001_2340;   // not page aligned
  localparam bit [63:0] TABLES = 64'h0000_0200_0000_0000;
  localparam bit [6:0] ATTR = 7'h2B;                       // ARPROT 2, ARCACHE 0xB
  localparam bit [6:0] ATTR_ALT = 7'h55;

  string test;
  int seed;
  longint cycle;           // clk_core edges so far
  longint ctrl_cycle;
  int errors;
  int walks;
  ptw_image image;
  ptw_tables tables;
  ptw_random random;
  int max_cycles;

  // CLOCK EVENTS SEEN BY THE TESTS
  longint bist_done_rise_cycle;
  longint bist_done_fall_cycle;
  int bist_done_rises;
  longint last_miss_ready_cycle;
  bit bist_done_seen;
  bit watch_bist_pins;     // from the end of bring-up

  // FAILURE REPORTING
  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("ERROR %s @%0d (%0t): %s", test, cycle, $time, message);
  endfunction

  function automatic void note(string message);
    $display("NOTE %s @%0d: %s", test, cycle, message);
  endfunction

  function automatic int total_errors();
    return errors + u_hub.errors + u_host.errors + u_axil.errors;
  endfunction

  // CLOCKS
  initial begin
    clk_core = 0;
    clk_ctrl = 0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    forever begin
      #(period_ns / 2.0);
      clk_core = ~clk_core;
      if (clk_core)
        clk_ctrl = ~clk_ctrl;
    end
  end

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
    if (miss_ready)
      last_miss_ready_cycle <= cycle;
    if (bist_done && !bist_done_seen) begin
      bist_done_rise_cycle <= cycle;
      bist_done_rises <= bist_done_rises + 1;
    end
    if (!bist_done && bist_done_seen)
      bist_done_fall_cycle <= cycle;
    bist_done_seen <= bist_done;
  end

  always @(posedge clk_ctrl)
    ctrl_cycle <= ctrl_cycle + 1;

  // WATCHDOG
  initial begin
    wait (max_cycles > 0);
    forever begin
      @(posedge clk_core);
      if (cycle > longint'(max_cycles)) begin
        fail($sformatf("watchdog: run longer than %0d clk_core cycles", max_cycles));
        finish_run();
      end
      if (total_errors() > 60) begin
        $display("too many errors, stopping");
        finish_run();
      end
    end
  end

  task automatic finish_run();
    int total = total_errors();
    $display("errors: bench %0d, hub %0d, host %0d, register port %0d", errors, u_hub.errors, u_host.errors, u_axil.errors);
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // ---------------------------------------------------------------- WAITING

  task automatic core_cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic ctrl_cycles(int count);
    repeat (count) @(posedge clk_ctrl);
  endtask

  task automatic wait_idle(string where, int limit = 20000);
    int waited = 0;
    while (!(u_hub.idle() && u_host.outstanding() == 0 && !m_axi_arvalid)) begin
      @(posedge clk_core);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: misses still unanswered after %0d cycles (Walk sharing and ordering: every accepted miss gets exactly one response)", where, limit));
        u_hub.list_outstanding();
        return;
      end
    end
    core_cycles(4);
  endtask

  task automatic wait_tag(int tag, string where, int limit = 5000);
    int waited = 0;
    while (!u_hub.is_answered(tag)) begin
      @(posedge clk_core);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: tag %0d not answered after %0d cycles", where, tag, limit));
        return;
      end
    end
  endtask

  // A miss pushed between edges is presented after the next edge.
  task automatic send_at_negedge(int region, bit [35:0] vpn, output int tag);
    @(negedge clk_core);
    tag = u_hub.send(region, vpn);
  endtask

  // ---------------------------------------------------------------- RESETS

  task automatic drive_inputs_idle();
    bist_start = 0;
    scan_en = 0;
    scan_mode = 0;
    scan_in = '0;
  endtask

  // Reset of clk_core, seen low at exactly `length` edges.
  task automatic core_reset(int length = 4);
    @(negedge clk_core);
    rst_core_n = 0;
    repeat (length) @(posedge clk_core);
    @(negedge clk_core);
    rst_core_n = 1;
  endtask

  // Reset of clk_ctrl, seen low at exactly `length` clk_ctrl edges.
  task automatic ctrl_reset(int length = 2);
    @(posedge clk_ctrl);
    @(negedge clk_core);
    rst_ctrl_n = 0;
    repeat (length) @(posedge clk_ctrl);
    @(negedge clk_core);
    rst_ctrl_n = 1;
  endtask

  // Both resets from one clk_ctrl edge, at their minimum lengths.
  task automatic both_reset(bit with_noise);
    @(posedge clk_ctrl);
    @(negedge clk_core);
    u_hub.noise = with_noise;
    u_host.noise = with_noise;
    rst_core_n = 0;
    rst_ctrl_n = 0;
    if (with_noise)
      fork
        u_axil.noise(1);
        bist_noise(3);
      join_none
    @(posedge clk_ctrl);
    u_hub.armed = 1;
    u_host.armed = 1;
    u_axil.armed = 1;
    @(posedge clk_core);
    u_hub.noise = 0;
    u_host.noise = 0;
    @(posedge clk_ctrl);
    @(negedge clk_core);
    rst_core_n = 1;
    rst_ctrl_n = 1;
  endtask

  // Random edges on bist_start, ending low.
  task automatic bist_noise(int count);
    repeat (count) begin
      @(negedge clk_core);
      bist_start = 1'($urandom);
    end
    @(negedge clk_core);
    bist_start = 0;
  endtask

  // ---------------------------------------------------------------- REGISTERS

  task automatic reg_write(bit [11:0] address, bit [31:0] data, bit [3:0] strobe = 4'hF);
    bit ok;
    u_axil.write(address, data, strobe, ok);
    if (!ok)
      fail($sformatf("register write of 0x%03h did not complete", address));
  endtask

  task automatic reg_read(bit [11:0] address, output bit [31:0] data);
    bit ok;
    u_axil.read(address, data, ok);
    if (!ok)
      fail($sformatf("register read of 0x%03h did not complete", address));
  endtask

  task automatic reg_expect(bit [11:0] address, bit [31:0] expected, string what);
    bit [31:0] data;
    reg_read(address, data);
    if (data !== expected)
      fail($sformatf("%s: register 0x%03h read 0x%08h, expected 0x%08h", what, address, data, expected));
  endtask

  task automatic write_settings(bit [51:0] base, bit [6:0] attr);
    reg_write(REG_CTX_BASE_LO, {base[31:4], 4'h0});
    reg_write(REG_CTX_BASE_HI, {12'h0, base[51:32]});
    reg_write(REG_AXI_ATTR, {25'h0, attr});
  endtask

  // Waits for cmd_busy to fall; returns the last STATUS.
  task automatic wait_command(string what, output bit [31:0] status, input int limit = 30000);
    longint start = cycle;
    forever begin
      reg_read(REG_STATUS, status);
      if (!status[ST_CMD_BUSY])
        return;
      if (cycle - start > longint'(limit)) begin
        fail($sformatf("%s: STATUS.cmd_busy still 1 after %0d cycles", what, limit));
        return;
      end
    end
  endtask

  task automatic command(int op, int region, string what, input int limit = 30000);
    bit [31:0] status;
    reg_write(REG_CMD, {7'h0, 9'(region), 13'h0, 3'(op)});
    wait_command(what, status, limit);
    if (status[ST_CMD_OVERRUN])
      fail($sformatf("%s: STATUS.cmd_overrun set", what));
  endtask

  // Settings into the core; the bench expects them from the next miss on.
  task automatic load(bit [51:0] base, bit [6:0] attr);
    write_settings(base, attr);
    command(OP_LOAD, 0, "LOAD");
    u_hub.ctx_base = base;
    u_host.expect_cache = attr[3:0];
    u_host.expect_prot = attr[6:4];
  endtask

  task automatic wait_intake(string what, int limit = 4000);
    bit [31:0] status;
    longint start = cycle;
    forever begin
      reg_read(REG_STATUS, status);
      if (status[ST_INTAKE_OPEN] && status[ST_LOADED])
        break;
      if (cycle - start > longint'(limit)) begin
        fail($sformatf("%s: STATUS.intake_open still 0 after %0d cycles (STATUS 0x%08h)", what, limit, status));
        return;
      end
    end
  endtask

  // Counters against the bench's own counts since the last core reset, at idle.
  task automatic check_counters(string what);
    bit [31:0] value;
    reg_read(REG_MISSES, value);
    if (value != 32'(u_hub.accepted))
      fail($sformatf("%s: MISSES %0d, bench accepted %0d", what, value, u_hub.accepted));
    reg_read(REG_RESPONSES, value);
    if (value != 32'(u_hub.answered))
      fail($sformatf("%s: RESPONSES %0d, bench saw %0d", what, value, u_hub.answered));
    reg_read(REG_HOST_READS, value);
    if (value != 32'(u_hub.host_reads))
      fail($sformatf("%s: HOST_READS %0d, bench saw %0d", what, value, u_hub.host_reads));
    reg_read(REG_FAULTS, value);
    if (value != 32'(u_hub.faults))
      fail($sformatf("%s: FAULTS %0d, bench saw %0d", what, value, u_hub.faults));
    reg_read(REG_STRAY_BEATS, value);
    if (value != 32'(u_host.strays_since_reset))
      fail($sformatf("%s: STRAY_BEATS %0d, bench sent %0d", what, value, u_host.strays_since_reset));
    if (u_hub.leaf_reads != u_hub.leaf_needed)
      fail($sformatf("%s: %0d leaf reads for %0d misses that reach a leaf (each miss issues its own leaf read)", what, u_hub.leaf_reads, u_hub.leaf_needed));
  endtask

  task automatic read_joins(output longint joins);
    bit [31:0] value;
    reg_read(REG_JOINS, value);
    joins = value;
  endtask

  // ---------------------------------------------------------------- HOST READ COUNTS

  typedef longint counts_t[KINDS];

  function automatic void snapshot(output counts_t counts);
    for (int k = 0; k < KINDS; k++)
      counts[k] = u_host.reads_kind[k];
  endfunction

  // Reads of each kind since a snapshot; -1 leaves a kind unchecked.
  function automatic void expect_reads(counts_t prior, string what, int ctx, int l4, int l3, int l2, int leaf);
    int expected[KINDS];
    longint seen[KINDS];
    bit bad = 0;
    expected[KIND_NONE] = 0;
    expected[KIND_CTX] = ctx;
    expected[KIND_L4] = l4;
    expected[KIND_L3] = l3;
    expected[KIND_L2] = l2;
    expected[KIND_LEAF] = leaf;
    for (int k = 0; k < KINDS; k++) begin
      seen[k] = u_host.reads_kind[k] - prior[k];
      if (expected[k] >= 0 && seen[k] != longint'(expected[k]))
        bad = 1;
    end
    if (bad)
      fail($sformatf("%s: host reads context %0d, level 4 %0d, level 3 %0d, level 2 %0d, leaf %0d, other %0d; expected %0d %0d %0d %0d %0d 0 (-1: any)",
                     what, seen[KIND_CTX], seen[KIND_L4], seen[KIND_L3], seen[KIND_L2], seen[KIND_LEAF], seen[KIND_NONE],
                     ctx, l4, l3, l2, leaf));
  endfunction

  function automatic longint reads_since(counts_t prior, int kind);
    return u_host.reads_kind[kind] - prior[kind];
  endfunction

  // ---------------------------------------------------------------- ADDRESSES

  function automatic bit [35:0] vpn_of(int l4, int l3, int l2, int l1);
    return {9'(l4), 9'(l3), 9'(l2), 9'(l1)};
  endfunction

  // Region with its leaf table for each listed span filled.
  function automatic void region_with_spans(int region, bit page_2m, bit levels3, bit [1:0] rights, bit [35:0] spans[$]);
    tables.region(region, 1, page_2m, levels3, rights);
    foreach (spans[i])
      tables.map_table(region, spans[i]);
  endfunction

  // ---------------------------------------------------------------- BRING-UP

  // Power-up from random inputs, both resets at minimum length, first accesses, settings.
  task automatic bring_up();
    bit [31:0] id;
    bit ok;
    drive_inputs_idle();
    rst_core_n = 1;
    rst_ctrl_n = 1;
    u_hub.noise = 1;
    u_host.noise = 1;
    fork
      u_axil.noise(3);
      bist_noise(5);
    join_none
    core_cycles(5);
    both_reset(1);

    // first clk_ctrl cycle after reset: the register port must take a read
    u_axil.read(REG_ID, id, ok, 1);
    if (!ok)
      fail("ID read after reset did not complete");
    walks = int'(id[7:0]);
    if (id[31:8] != 24'h000001 || walks < 32 || walks > 64)
      fail($sformatf("ID 0x%08h: expected version 1 and WALKS 32 to 64", id));
    u_host.walks = walks;
    $display("WALKS %0d from the ID register", walks);

    // no miss before the first LOAD
    load(BASE, ATTR);
    wait_intake("bring-up");
    watch_bist_pins = 1;
  endtask

  // ---------------------------------------------------------------- TESTS

  `include "ptw_tb_tests.svh"

  // ---------------------------------------------------------------- MAIN

  initial begin
    cycle = 0;
    ctrl_cycle = 0;
    errors = 0;
    walks = 0;
    max_cycles = 0;
    bist_done_rise_cycle = 0;
    bist_done_fall_cycle = 0;
    bist_done_rises = 0;
    last_miss_ready_cycle = 0;
    bist_done_seen = 0;
    watch_bist_pins = 0;
    rst_core_n = 1;
    rst_ctrl_n = 1;
    drive_inputs_idle();
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    image = new;
    random = new(64'(seed));
    tables = new(image, BASE, TABLES, 64'(seed) * 7 + 3);
    u_hub.image = image;
    u_host.image = image;
    run_test();
    finish_run();
  end

endmodule
