// AXI4-Lite control registers and the control side of the command handshake.
module ptw_regs #(
  parameter int WALKS = 64
) (
  input  logic clk,
  input  logic rst_n,

  input  logic s_axil_awvalid,
  output logic s_axil_awready,
  input  logic [11:0] s_axil_awaddr,
  input  logic s_axil_wvalid,
  output logic s_axil_wready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0] s_axil_wstrb,
  output logic s_axil_bvalid,
  input  logic s_axil_bready,
  output logic [1:0] s_axil_bresp,
  input  logic s_axil_arvalid,
  output logic s_axil_arready,
  input  logic [11:0] s_axil_araddr,
  output logic s_axil_rvalid,
  input  logic s_axil_rready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0] s_axil_rresp,

  input  logic bist_start,
  output logic bist_done_pin,
  output logic bist_fail_pin,

  output logic cmd_req,
  output logic [2:0] cmd_op,
  output logic [8:0] cmd_region,
  output logic [51:4] set_ctx_base,
  output logic [3:0] set_axi_cache,
  output logic [2:0] set_axi_prot,

  input  logic cmd_ack,
  input  logic cmd_busy,
  input  logic loaded,
  input  logic intake_open,
  input  logic bist_running,
  input  logic bist_done,
  input  logic bist_fail,
  input  logic [21:0] bist_fail_map,
  input  logic [15:0] bist_cycles,
  input  logic [22*32-1:0] bist_sig,
  input  logic [31:0] cnt_misses,
  input  logic [31:0] cnt_responses,
  input  logic [31:0] cnt_joins,
  input  logic [31:0] cnt_host_reads,
  input  logic [31:0] cnt_faults,
  input  logic [31:0] cnt_stray_beats
);

  // WORD ADDRESSES
  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_CMD = 10'h002;
  localparam logic [9:0] ADDR_STATUS = 10'h003;
  localparam logic [9:0] ADDR_CTX_BASE_LO = 10'h004;
  localparam logic [9:0] ADDR_CTX_BASE_HI = 10'h005;
  localparam logic [9:0] ADDR_AXI_ATTR = 10'h006;
  localparam logic [9:0] ADDR_BIST_STATUS = 10'h008;
  localparam logic [9:0] ADDR_BIST_FAIL_MAP = 10'h009;
  localparam logic [9:0] ADDR_BIST_CYCLES = 10'h00a;
  localparam logic [9:0] ADDR_BIST_SIG = 10'h010;
  localparam logic [9:0] ADDR_MISSES = 10'h040;
  localparam logic [9:0] ADDR_RESPONSES = 10'h041;
  localparam logic [9:0] ADDR_JOINS = 10'h042;
  localparam logic [9:0] ADDR_HOST_READS = 10'h043;
  localparam logic [9:0] ADDR_FAULTS = 10'h044;
  localparam logic [9:0] ADDR_STRAY_BEATS = 10'h045;

  localparam logic [7:0] VERSION = 8'd1;

  // WRITE CHANNELS
  // One write at a time: address and data are held until both are in, the
  // register is written in the next cycle, and the response follows.
  logic aw_held;
  logic w_held;
  logic [9:0] write_addr;
  logic [31:0] write_data;
  logic [3:0] write_strb;
  logic write_go;
  logic aw_fire;
  logic w_fire;
  logic b_fire;
  logic aw_held_next;
  logic w_held_next;
  logic bvalid_next;

  assign aw_fire = s_axil_awvalid & s_axil_awready;
  assign w_fire = s_axil_wvalid & s_axil_wready;
  assign b_fire = s_axil_bvalid & s_axil_bready;
  assign write_go = aw_held & w_held;
  assign aw_held_next = (aw_held | aw_fire) & ~write_go;
  assign w_held_next = (w_held | w_fire) & ~write_go;
  assign bvalid_next = (s_axil_bvalid | write_go) & ~b_fire;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_held <= 1'b0;
      w_held <= 1'b0;
      s_axil_awready <= 1'b0;
      s_axil_wready <= 1'b0;
      s_axil_bvalid <= 1'b0;
    end else begin
      aw_held <= aw_held_next;
      w_held <= w_held_next;
      s_axil_awready <= ~aw_held_next & ~bvalid_next;
      s_axil_wready <= ~w_held_next & ~bvalid_next;
      s_axil_bvalid <= bvalid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (aw_fire) begin
      write_addr <= s_axil_awaddr[11:2];
    end
    if (w_fire) begin
      write_data <= s_axil_wdata;
      write_strb <= s_axil_wstrb;
    end
  end

  assign s_axil_bresp = 2'b00;

  // SETTINGS
  logic [31:4] ctx_base_lo;
  logic [19:0] ctx_base_hi;
  logic [6:0] axi_attr;
  logic [31:0] byte_mask;

  assign byte_mask = {{8{write_strb[3]}}, {8{write_strb[2]}}, {8{write_strb[1]}}, {8{write_strb[0]}}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctx_base_lo <= '0;
      ctx_base_hi <= '0;
      axi_attr <= 7'h03;
    end else if (write_go) begin
      if (write_addr == ADDR_CTX_BASE_LO) begin
        ctx_base_lo <= (ctx_base_lo & ~byte_mask[31:4]) | (write_data[31:4] & byte_mask[31:4]);
      end
      if (write_addr == ADDR_CTX_BASE_HI) begin
        ctx_base_hi <= (ctx_base_hi & ~byte_mask[19:0]) | (write_data[19:0] & byte_mask[19:0]);
      end
      if (write_addr == ADDR_AXI_ATTR) begin
        axi_attr <= (axi_attr & ~byte_mask[6:0]) | (write_data[6:0] & byte_mask[6:0]);
      end
    end
  end

  assign set_ctx_base = {ctx_base_hi, ctx_base_lo};
  assign set_axi_cache = axi_attr[3:0];
  assign set_axi_prot = axi_attr[6:4];

  // BIST START PIN
  // The delayed copy resets to 1, so a level that is high when the reset
  // ends is not taken as a rising edge.
  logic start_sample;
  logic start_last;
  logic start_edge;

  always_ff @(posedge clk) begin
    start_sample <= bist_start;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_last <= 1'b1;
    end else begin
      start_last <= start_sample;
    end
  end

  assign start_edge = start_sample & ~start_last;

  // BIST RESULT PINS
  // Taken from the core on every control edge, in reset too, so the pins
  // change only on clk_ctrl and keep the core's values through rst_ctrl_n.
  always_ff @(posedge clk) begin
    bist_done_pin <= bist_done;
    bist_fail_pin <= bist_fail;
  end

  // COMMAND HANDSHAKE
  // A command is busy from its write until the core acknowledges it. Its
  // request is raised only when the core shows neither busy nor acknowledge,
  // so after a control reset a new command waits in cmd_pending while the
  // core finishes the command that the reset cut off. A LOAD taken since the
  // last control reset is reissued on its own once a core reset has cleared
  // the core's copies, with the settings that the registers hold then.
  // A bist_start edge that finds a command busy waits in start_held and
  // starts the memory test when the block is free.
  logic settings_programmed;
  logic reload_due;
  logic status_busy;
  logic cmd_pending;
  logic core_free;
  logic raise;
  logic cmd_write;
  logic cmd_known;
  logic cmd_taken;
  logic start_request;
  logic start_held;
  logic start_taken;
  logic accepted;
  logic cmd_overrun;
  logic overrun_set;
  logic overrun_clear;

  assign reload_due = settings_programmed & ~loaded;
  assign status_busy = cmd_pending | cmd_req | reload_due;
  assign core_free = ~cmd_ack & ~cmd_busy;
  assign raise = ~cmd_req & core_free & (cmd_pending | reload_due);
  assign cmd_write = write_go & write_addr == ADDR_CMD & write_strb[0];
  assign cmd_known = write_data[2:0] >= ptw_pkg::CMD_LOAD && write_data[2:0] <= ptw_pkg::CMD_BIST;
  assign cmd_taken = ~status_busy & cmd_write & cmd_known;
  assign start_request = start_edge | start_held;
  assign start_taken = ~status_busy & start_request & ~cmd_taken;
  assign accepted = cmd_taken | start_taken;
  assign overrun_set = status_busy & cmd_write;
  assign overrun_clear = write_go & write_addr == ADDR_STATUS & write_strb[1] & write_data[8];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_req <= 1'b0;
      cmd_pending <= 1'b0;
      settings_programmed <= 1'b0;
      start_held <= 1'b0;
      cmd_overrun <= 1'b0;
    end else begin
      if (cmd_req && cmd_ack) begin
        cmd_req <= 1'b0;
      end else if (raise || (accepted && core_free)) begin
        cmd_req <= 1'b1;
      end
      if (accepted && !core_free) begin
        cmd_pending <= 1'b1;
      end else if (raise) begin
        cmd_pending <= 1'b0;
      end
      if (cmd_taken && write_data[2:0] == ptw_pkg::CMD_LOAD) begin
        settings_programmed <= 1'b1;
      end
      start_held <= start_request & ~start_taken;
      if (overrun_set) begin
        cmd_overrun <= 1'b1;
      end else if (overrun_clear) begin
        cmd_overrun <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (cmd_taken) begin
      cmd_op <= write_data[2:0];
      cmd_region <= write_data[24:16] & {write_strb[3], {8{write_strb[2]}}};
    end else if (start_taken) begin
      cmd_op <= ptw_pkg::CMD_BIST;
      cmd_region <= 9'd0;
    end else if (raise && !cmd_pending) begin
      cmd_op <= ptw_pkg::CMD_LOAD;
      cmd_region <= 9'd0;
    end
  end

  // READ CHANNELS
  logic read_held;
  logic [9:0] read_addr;
  logic ar_fire;
  logic r_fire;
  logic rvalid_next;
  logic [31:0] read_word;

  assign ar_fire = s_axil_arvalid & s_axil_arready;
  assign r_fire = s_axil_rvalid & s_axil_rready;
  assign rvalid_next = (s_axil_rvalid | read_held) & ~r_fire;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_held <= 1'b0;
      s_axil_arready <= 1'b0;
      s_axil_rvalid <= 1'b0;
    end else begin
      read_held <= ar_fire;
      s_axil_arready <= ~ar_fire & ~rvalid_next;
      s_axil_rvalid <= rvalid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (ar_fire) begin
      read_addr <= s_axil_araddr[11:2];
    end
    if (read_held) begin
      s_axil_rdata <= read_word;
    end
  end

  assign s_axil_rresp = 2'b00;

  // READ SELECT
  // Core values come straight from core registers. The clocks are
  // edge-aligned, so each of these paths is one core cycle long.
  always_comb begin
    read_word = '0;
    for (int i = 0; i < 22; i++) begin
      if (read_addr == ADDR_BIST_SIG + 10'(i)) begin
        read_word = bist_sig[32*i +: 32];
      end
    end
    case (read_addr)
      ADDR_ID: read_word = {16'h0, VERSION, 8'(WALKS)};
      ADDR_STATUS: read_word = {23'h0, cmd_overrun, 2'b00, bist_fail, bist_done, bist_running, intake_open, loaded, status_busy};
      ADDR_CTX_BASE_LO: read_word = {ctx_base_lo, 4'h0};
      ADDR_CTX_BASE_HI: read_word = {12'h0, ctx_base_hi};
      ADDR_AXI_ATTR: read_word = {25'h0, axi_attr};
      ADDR_BIST_STATUS: read_word = {29'h0, bist_fail, bist_done, bist_running};
      ADDR_BIST_FAIL_MAP: read_word = {10'h0, bist_fail_map};
      ADDR_BIST_CYCLES: read_word = {16'h0, bist_cycles};
      ADDR_MISSES: read_word = cnt_misses;
      ADDR_RESPONSES: read_word = cnt_responses;
      ADDR_JOINS: read_word = cnt_joins;
      ADDR_HOST_READS: read_word = cnt_host_reads;
      ADDR_FAULTS: read_word = cnt_faults;
      ADDR_STRAY_BEATS: read_word = cnt_stray_beats;
      default: ;
    endcase
  end

endmodule
