// Host read engine: AXI4 line reads by walk ID, with a completion buffer of one line per ID.
module ptw_host_read #(
  parameter int WALKS = 64
) (
  input  logic clk,
  input  logic rst_n,
  input  logic clear,                    // only while outstanding_any is low

  // ISSUE
  input  logic issue_valid,
  output logic issue_ready,              // from a flop
  input  logic [5:0] issue_id,
  input  logic [51:6] issue_line,
  input  logic [3:0] axi_cache,          // sampled when the AR register loads
  input  logic [2:0] axi_prot,

  // AXI4 AR
  output logic m_axi_arvalid,            // in the cycle after an accepted issue, when AR and skid are empty
  input  logic m_axi_arready,
  output logic [63:0] m_axi_araddr,
  output logic [5:0] m_axi_arid,
  output logic [7:0] m_axi_arlen,
  output logic [2:0] m_axi_arsize,
  output logic [1:0] m_axi_arburst,
  output logic [3:0] m_axi_arcache,
  output logic [2:0] m_axi_arprot,

  // AXI4 R
  input  logic m_axi_rvalid,
  output logic m_axi_rready,
  input  logic [5:0] m_axi_rid,
  input  logic [255:0] m_axi_rdata,
  input  logic [1:0] m_axi_rresp,
  input  logic m_axi_rlast,

  // COMPLETION
  output logic done_valid,               // two cycles after the RLAST beat is taken, when nothing is queued
  input  logic done_ready,
  output logic [5:0] done_id,
  output logic done_error,

  // READ-BACK
  input  logic rdback_valid,
  output logic rdback_ready,             // low while an R beat writes the macro of rdback_beat
  input  logic [5:0] rdback_id,
  input  logic rdback_beat,
  output logic rdback_data_valid,        // exactly two cycles after the cycle that accepts rdback
  output logic [255:0] rdback_data,

  // STATUS
  output logic outstanding_any,          // one cycle behind the reads it covers
  output logic stray_beat,
  output logic issued,                   // one cycle after the AR handshake

  // BIST
  input  ptw_pkg::bist_cmd_t bist_cmd,
  output logic [1:0] bist_fail,
  output logic [63:0] bist_sig
);

  localparam int IDS = 64;               // ID space of the port
  localparam logic [1:0] RESP_OKAY = 2'b00;

  logic reset_state;
  assign reset_state = !rst_n || clear;

  // ISSUE SKID
  // The AR register and two skid entries hold three requests. issue_ready is
  // set only when three fit even if nothing leaves, so m_axi_arready never
  // reaches it.
  logic issue_ready_q;
  logic issue_fire;
  logic [1:0] skid_count_q;
  logic skid_write_q;                    // entry written next
  logic skid_read_q;                     // entry loaded into AR next
  logic [51:6] skid_line_q [2];
  logic [5:0] skid_id_q [2];
  logic skid_empty;
  logic skid_push;
  logic skid_pop;
  logic ar_valid_q;
  logic ar_free;
  logic [2:0] held_count;

  assign issue_fire = issue_valid && issue_ready_q;
  assign skid_empty = skid_count_q == 2'd0;
  assign ar_free = !ar_valid_q || m_axi_arready;
  assign skid_pop = ar_free && !skid_empty;
  assign skid_push = issue_fire && !(ar_free && skid_empty);
  assign held_count = {2'b00, ar_valid_q} + {1'b0, skid_count_q} + {2'b00, issue_fire};

  always_ff @(posedge clk) begin
    if (reset_state) begin
      issue_ready_q <= 1'b0;
      skid_count_q <= 2'd0;
      skid_write_q <= 1'b0;
      skid_read_q <= 1'b0;
    end else begin
      issue_ready_q <= held_count <= 3'd2;
      skid_count_q <= skid_count_q + {1'b0, skid_push} - {1'b0, skid_pop};
      if (skid_push) begin
        skid_write_q <= !skid_write_q;
      end
      if (skid_pop) begin
        skid_read_q <= !skid_read_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue_fire) begin
      skid_line_q[skid_write_q] <= issue_line;
      skid_id_q[skid_write_q] <= issue_id;
    end
  end

  assign issue_ready = issue_ready_q;

  // AR OUTPUT REGISTER
  logic [51:6] ar_line_q;
  logic [5:0] ar_id_q;
  logic [3:0] ar_cache_q;
  logic [2:0] ar_prot_q;

  always_ff @(posedge clk) begin
    if (reset_state) begin
      ar_valid_q <= 1'b0;
    end else if (ar_free) begin
      ar_valid_q <= !skid_empty || issue_fire;
    end
  end

  // The payload loads whenever the register is free, to keep
  // m_axi_arready to one gate before the enable. With nothing to load it
  // takes the idle issue port, and arvalid is low.
  always_ff @(posedge clk) begin
    if (ar_free) begin
      ar_cache_q <= axi_cache;
      ar_prot_q <= axi_prot;
      if (skid_empty) begin
        ar_line_q <= issue_line;
        ar_id_q <= issue_id;
      end else begin
        ar_line_q <= skid_line_q[skid_read_q];
        ar_id_q <= skid_id_q[skid_read_q];
      end
    end
  end

  assign m_axi_arvalid = ar_valid_q;
  assign m_axi_araddr = {12'h000, ar_line_q, 6'h00};
  assign m_axi_arid = ar_id_q;
  assign m_axi_arlen = 8'd1;
  assign m_axi_arsize = 3'd5;
  assign m_axi_arburst = 2'b01;
  assign m_axi_arcache = ar_cache_q;
  assign m_axi_arprot = ar_prot_q;

  // AR HANDSHAKE
  // The ID is marked outstanding one edge after its handshake. A beat taken on
  // the handshake edge itself is then still seen as stray, which is right
  // because R cannot legally precede its AR.
  logic armed_q;
  logic [5:0] armed_id_q;

  always_ff @(posedge clk) begin
    if (reset_state) begin
      armed_q <= 1'b0;
    end else begin
      armed_q <= ar_valid_q && m_axi_arready;
    end
  end

  always_ff @(posedge clk) begin
    armed_id_q <= ar_id_q;
  end

  assign issued = armed_q;

  // R BOUNDARY REGISTER
  logic rready_q;
  logic beat_valid_q;
  logic [5:0] beat_id_q;
  logic [255:0] beat_data_q;
  logic [1:0] beat_resp_q;
  logic beat_last_q;

  always_ff @(posedge clk) begin
    rready_q <= rst_n;
  end

  // A beat taken while the walk state is cleared still reaches the stray
  // count, so the boundary register and stray flag reset only with rst_n.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid_q <= 1'b0;
    end else begin
      beat_valid_q <= m_axi_rvalid && rready_q;
    end
  end

  always_ff @(posedge clk) begin
    beat_id_q <= m_axi_rid;
    beat_data_q <= m_axi_rdata;
    beat_resp_q <= m_axi_rresp;
    beat_last_q <= m_axi_rlast;
  end

  assign m_axi_rready = rready_q;

  // PER-ID STATE
  // Each ID holds a one-hot position in its line. Every update uses only the
  // ID's own flops, so the lookups below feed the macro enables and the
  // completion alone.
  logic [IDS-1:0] expect_first;          // AR taken, no beat yet
  logic [IDS-1:0] expect_second;         // one beat taken
  logic [IDS-1:0] overrun;               // two beats taken, no RLAST yet
  logic [IDS-1:0] line_error;            // bad RRESP so far, then the line's result
  logic [IDS-1:0] busy;
  logic [WALKS-1:0] arm_select;
  logic [WALKS-1:0] beat_select;
  logic beat_live;
  logic beat_resp_bad;
  logic line_end;
  logic end_error;

  assign busy = expect_first | expect_second | overrun;
  assign arm_select = armed_q ? WALKS'(IDS'(1) << armed_id_q) : '0;
  assign beat_select = beat_valid_q ? WALKS'(IDS'(1) << beat_id_q) : '0;
  assign beat_live = beat_valid_q && busy[beat_id_q];
  assign beat_resp_bad = beat_resp_q != RESP_OKAY;
  assign line_end = beat_live && beat_last_q;
  assign end_error = line_error[beat_id_q] || beat_resp_bad || !expect_second[beat_id_q];

  for (genvar i = 0; i < IDS; i++) begin : g_id
    if (i < WALKS) begin : g_walk
      always_ff @(posedge clk) begin
        if (reset_state) begin
          expect_first[i] <= 1'b0;
          expect_second[i] <= 1'b0;
          overrun[i] <= 1'b0;
        end else if (arm_select[i]) begin
          expect_first[i] <= 1'b1;
          expect_second[i] <= 1'b0;
          overrun[i] <= 1'b0;
        end else if (beat_select[i] && beat_last_q) begin
          expect_first[i] <= 1'b0;
          expect_second[i] <= 1'b0;
          overrun[i] <= 1'b0;
        end else if (beat_select[i]) begin
          expect_first[i] <= 1'b0;
          expect_second[i] <= expect_first[i];
          overrun[i] <= overrun[i] || expect_second[i];
        end
      end

      always_ff @(posedge clk) begin
        if (arm_select[i]) begin
          line_error[i] <= 1'b0;
        end else if (beat_select[i] && busy[i] && beat_last_q) begin
          line_error[i] <= line_error[i] || beat_resp_bad || !expect_second[i];
        end else if (beat_select[i] && busy[i]) begin
          line_error[i] <= line_error[i] || beat_resp_bad;
        end
      end
    end else begin : g_unused
      assign expect_first[i] = 1'b0;
      assign expect_second[i] = 1'b0;
      assign overrun[i] = 1'b0;
      assign line_error[i] = 1'b0;
    end
  end

  // STRAY BEATS
  logic stray_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stray_q <= 1'b0;
    end else begin
      stray_q <= beat_valid_q && !busy[beat_id_q];
    end
  end

  assign stray_beat = stray_q;

  // COMPLETION BUFFER
  // Beats 0 and 1 of a line go to their own macro at address ID. A third beat
  // is not written. Each macro has its own address, so an R beat refuses
  // only a read-back from the macro that it writes.
  logic write_0;
  logic write_1;
  logic rdback_fire;
  logic [5:0] cbuf_addr_0;
  logic [5:0] cbuf_addr_1;
  logic cbuf_ce_0;
  logic cbuf_ce_1;
  logic [255:0] cbuf_rdata_0;
  logic [255:0] cbuf_rdata_1;

  assign write_0 = beat_valid_q && expect_first[beat_id_q];
  assign write_1 = beat_valid_q && expect_second[beat_id_q];
  assign rdback_ready = !(rdback_beat ? write_1 : write_0);
  assign rdback_fire = rdback_valid && rdback_ready;
  assign cbuf_addr_0 = write_0 ? beat_id_q : rdback_id;
  assign cbuf_addr_1 = write_1 ? beat_id_q : rdback_id;
  assign cbuf_ce_0 = write_0 || (rdback_valid && !rdback_beat);
  assign cbuf_ce_1 = write_1 || (rdback_valid && rdback_beat);

  ptw_sram_sp #(
    .WORDS(64),
    .BITS(256)
  ) u_cbuf_ram_0 (
    .clk(clk),
    .ce(cbuf_ce_0),
    .we(write_0),
    .addr(cbuf_addr_0),
    .wdata(beat_data_q),
    .rdata(cbuf_rdata_0),
    .bist_cmd(bist_cmd),
    .bist_fail(bist_fail[0]),
    .bist_sig(bist_sig[31:0])
  );

  ptw_sram_sp #(
    .WORDS(64),
    .BITS(256)
  ) u_cbuf_ram_1 (
    .clk(clk),
    .ce(cbuf_ce_1),
    .we(write_1),
    .addr(cbuf_addr_1),
    .wdata(beat_data_q),
    .rdata(cbuf_rdata_1),
    .bist_cmd(bist_cmd),
    .bist_fail(bist_fail[1]),
    .bist_sig(bist_sig[63:32])
  );

  // READ-BACK CAPTURE
  // Each macro output goes straight into its own capture register, and the
  // beat is selected after the flops.
  logic [255:0] capture_0_q;
  logic [255:0] capture_1_q;
  logic read_q;
  logic read_beat_q;
  logic data_valid_q;
  logic data_beat_q;

  always_ff @(posedge clk) begin
    capture_0_q <= cbuf_rdata_0;
    capture_1_q <= cbuf_rdata_1;
  end

  always_ff @(posedge clk) begin
    if (reset_state) begin
      read_q <= 1'b0;
      data_valid_q <= 1'b0;
    end else begin
      read_q <= rdback_fire;
      data_valid_q <= read_q;
    end
  end

  always_ff @(posedge clk) begin
    read_beat_q <= rdback_beat;
    data_beat_q <= read_beat_q;
  end

  assign rdback_data_valid = data_valid_q;
  assign rdback_data = data_beat_q ? capture_1_q : capture_0_q;

  // COMPLETION QUEUE
  // At most one completion per ID is waiting, so WALKS entries behind the
  // output register never fill, and the entry at the tail is free to be
  // written in every cycle. A queued ID is not busy, so its line_error holds
  // the result until the ID is armed again.
  localparam int QW = $clog2(WALKS);

  logic [5:0] queue_q [WALKS];
  logic [QW-1:0] queue_head_q;
  logic [QW-1:0] queue_tail_q;
  logic queue_empty;
  logic slot_free;
  logic queue_push;
  logic queue_pop;
  logic done_valid_q;
  logic [5:0] done_id_q;
  logic done_error_q;

  assign queue_empty = queue_head_q == queue_tail_q;
  assign slot_free = !done_valid_q || done_ready;
  assign queue_pop = slot_free && !queue_empty;
  assign queue_push = line_end && !(slot_free && queue_empty);

  always_ff @(posedge clk) begin
    queue_q[queue_tail_q] <= beat_id_q;
  end

  always_ff @(posedge clk) begin
    if (reset_state) begin
      queue_head_q <= '0;
      queue_tail_q <= '0;
      done_valid_q <= 1'b0;
    end else begin
      if (queue_push) begin
        queue_tail_q <= queue_tail_q == QW'(WALKS - 1) ? '0 : queue_tail_q + 1'b1;
      end
      if (queue_pop) begin
        queue_head_q <= queue_head_q == QW'(WALKS - 1) ? '0 : queue_head_q + 1'b1;
      end
      if (slot_free) begin
        done_valid_q <= !queue_empty || line_end;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (slot_free) begin
      if (queue_empty) begin
        done_id_q <= beat_id_q;
        done_error_q <= end_error;
      end else begin
        done_id_q <= queue_q[queue_head_q];
        done_error_q <= line_error[queue_q[queue_head_q]];
      end
    end
  end

  assign done_valid = done_valid_q;
  assign done_id = done_id_q;
  assign done_error = done_error_q;

  // OUTSTANDING
  logic outstanding_q;

  always_ff @(posedge clk) begin
    if (reset_state) begin
      outstanding_q <= 1'b0;
    end else begin
      outstanding_q <= issue_fire || ar_valid_q || !skid_empty || armed_q || (|busy)
                       || !queue_empty || done_valid_q || rdback_fire || read_q;
    end
  end

  assign outstanding_any = outstanding_q;

endmodule
