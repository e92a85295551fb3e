// Walker core: miss intake, lookup pipeline, walk table, walk engine, host reads and responses.
module ptw_core #(
  parameter int WALKS = 64
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,

  // MISS REQUEST
  input  logic miss_valid,
  output logic miss_ready,
  input  logic [95:0] miss_data,

  // TRANSLATION RESPONSE
  output logic rsp_valid,
  input  logic rsp_ready,
  output logic [95:0] rsp_data,

  // HOST READ ADDRESS
  output logic m_axi_arvalid,
  input  logic m_axi_arready,
  output logic [63:0] m_axi_araddr,
  output logic [5:0] m_axi_arid,
  output logic [7:0] m_axi_arlen,
  output logic [2:0] m_axi_arsize,
  output logic [1:0] m_axi_arburst,
  output logic [3:0] m_axi_arcache,
  output logic [2:0] m_axi_arprot,

  // HOST READ DATA
  input  logic m_axi_rvalid,
  output logic m_axi_rready,
  input  logic [5:0] m_axi_rid,
  input  logic [255:0] m_axi_rdata,
  input  logic [1:0] m_axi_rresp,
  input  logic m_axi_rlast,

  // COMMANDS AND STATUS
  input  logic cmd_req,
  input  logic [2:0] cmd_op,
  input  logic [8:0] cmd_region,
  input  logic [51:4] set_ctx_base,
  input  logic [3:0] set_axi_cache,
  input  logic [2:0] set_axi_prot,
  output logic cmd_ack,
  output logic cmd_busy,
  output logic loaded,
  output logic intake_open,
  output logic bist_running,
  output logic bist_done,
  output logic bist_fail,
  output logic [21:0] bist_fail_map,
  output logic [15:0] bist_cycles,
  output logic [22*32-1:0] bist_sig,
  output logic [31:0] cnt_misses,
  output logic [31:0] cnt_responses,
  output logic [31:0] cnt_joins,
  output logic [31:0] cnt_host_reads,
  output logic [31:0] cnt_faults,
  output logic [31:0] cnt_stray_beats,

  // BIST SEQUENCER
  output logic bist_go,
  input  logic bist_finished,
  input  ptw_pkg::bist_cmd_t bist_cmd
);

  localparam int LOOKUP_ISSUE_DEPTH = 5;
  localparam int ENGINE_ISSUE_DEPTH = 4;
  localparam int FILL_DEPTH = 2;
  localparam int RESPONSE_DEPTH = 6;

  // INTERNAL SIGNALS
  logic intake_valid;
  logic [35:0] intake_vpn;
  logic [8:0] intake_region;
  logic [11:0] intake_tag;
  logic intake_take;
  logic intake_empty;
  logic miss_accepted;

  logic replay_valid;
  logic [35:0] replay_vpn;
  logic [8:0] replay_region;
  logic [11:0] replay_tag;
  logic [6:0] replay_slot;
  logic replay_solo;
  logic replay_idle;
  logic replay_admit;
  logic table_empty;

  logic walk_free_valid;
  logic [5:0] walk_free_index;
  logic slot_free_valid;
  logic [6:0] slot_free_index;
  logic admit;
  logic admit_new;

  logic [8:0] cand_region;
  logic [26:0] cand_span;
  logic e1_lookup;
  logic [8:0] e1_region;
  logic [26:0] e1_span;
  logic e2_lookup;
  logic [8:0] e2_region;
  logic [26:0] e2_span;
  logic e3_lookup;
  logic [8:0] e3_region;
  logic [26:0] e3_span;
  logic [5:0] e3_walk;

  logic join_found;
  logic [5:0] join_target;
  logic join_now;
  logic alloc_now;
  logic [2:0] alloc_level;
  logic alloc_joinable;
  logic alloc_page_2m;
  logic alloc_read;
  logic alloc_write;

  logic e4_lookup;
  logic e4_alloc;
  logic e4_join;
  logic e4_first_join;
  logic e4_issue;
  logic e4_range;
  logic [5:0] e4_walk;
  logic [5:0] e4_target;
  logic [6:0] e4_slot;
  logic [35:0] e4_vpn;
  logic [8:0] e4_region;
  logic [11:0] e4_tag;
  logic [1:0] e4_context_offset;
  logic [51:6] e4_line;
  logic early_valid;
  logic [51:6] early_line;
  logic early_taken;
  logic pipeline_empty;

  logic engine_read;
  logic [5:0] engine_walk;
  logic engine_grant;
  logic [63:0] walk_word;
  logic [5:0] state_walk;
  logic [2:0] engine_level;
  logic [8:0] engine_region;
  logic engine_page_2m;
  logic engine_read_right;
  logic engine_write_right;
  logic update_valid;
  logic [5:0] update_walk;
  logic [2:0] update_level;
  logic update_context;
  logic update_page_2m;
  logic update_read;
  logic update_write;
  logic update_end;
  logic update_fault;
  logic engine_empty;

  logic done_valid;
  logic done_ready;
  logic [5:0] done_id;
  logic done_error;
  logic rdback_valid;
  logic rdback_ready;
  logic [5:0] rdback_id;
  logic rdback_beat;
  logic rdback_data_valid;
  logic [255:0] rdback_data;
  logic outstanding_any;
  logic stray_beat;
  logic issued;

  logic engine_issue_push;
  logic [5:0] engine_issue_walk;
  logic [51:6] engine_issue_line;
  logic fill_push;
  logic [88:0] fill_push_data;
  logic response_push;
  logic [57:0] response_data;
  logic [2:0] response_count;
  logic response_sent;
  logic response_fault;
  logic response_empty;

  logic [51:4] context_base;
  logic [3:0] axi_cache;
  logic [2:0] axi_prot;
  logic admit_enable;
  logic fill_drop;
  logic sweep_valid;
  logic [7:0] sweep_index;
  logic context_clear;
  logic clear_read_valid;
  logic [7:0] clear_index;
  logic [8:0] clear_region;
  logic clear_read_taken;
  logic walk_clear;
  logic idle;

  logic [1:0] table_bist_fail;
  logic [63:0] table_bist_sig;
  logic [17:0] lookup_bist_fail;
  logic [18*32-1:0] lookup_bist_sig;
  logic [1:0] cbuf_bist_fail;
  logic [63:0] cbuf_bist_sig;

  // MISS INTAKE
  ptw_intake u_intake (
    .clk(clk),
    .rst_n(rst_n),
    .miss_valid(miss_valid),
    .miss_ready(miss_ready),
    .miss_data(miss_data),
    .open(intake_open),
    .head_valid(intake_valid),
    .head_vpn(intake_vpn),
    .head_region(intake_region),
    .head_tag(intake_tag),
    .take(intake_take),
    .accepted(miss_accepted),
    .empty(intake_empty)
  );

  // LOOKUP PIPELINE
  logic [2:0] lookup_issue_count;
  logic fill_valid;
  logic [88:0] fill_data;
  logic fill_pop;
  logic context_settled;
  logic [5:0] context_settled_walk;
  logic [1:0] fill_count;

  ptw_lookup #(
    .ISSUE_DEPTH(LOOKUP_ISSUE_DEPTH)
  ) u_lookup (
    .clk(clk),
    .rst_n(rst_n),
    .intake_valid(intake_valid),
    .intake_vpn(intake_vpn),
    .intake_region(intake_region),
    .intake_tag(intake_tag),
    .intake_take(intake_take),
    .admit_enable(admit_enable),
    .replay_valid(replay_valid),
    .replay_vpn(replay_vpn),
    .replay_region(replay_region),
    .replay_tag(replay_tag),
    .replay_slot(replay_slot),
    .replay_solo(replay_solo),
    .replay_idle(replay_idle),
    .replay_admit(replay_admit),
    .walk_free_valid(walk_free_valid),
    .walk_free_index(walk_free_index),
    .slot_free_valid(slot_free_valid),
    .slot_free_index(slot_free_index),
    .issue_count(lookup_issue_count),
    .admit(admit),
    .admit_new(admit_new),
    .cand_region(cand_region),
    .cand_span(cand_span),
    .e1_lookup(e1_lookup),
    .e1_region(e1_region),
    .e1_span(e1_span),
    .e2_lookup(e2_lookup),
    .e2_region(e2_region),
    .e2_span(e2_span),
    .e3_lookup(e3_lookup),
    .e3_region(e3_region),
    .e3_span(e3_span),
    .e3_walk(e3_walk),
    .join_found(join_found),
    .join_target(join_target),
    .join_now(join_now),
    .alloc_now(alloc_now),
    .alloc_level(alloc_level),
    .alloc_joinable(alloc_joinable),
    .alloc_page_2m(alloc_page_2m),
    .alloc_read(alloc_read),
    .alloc_write(alloc_write),
    .e4_lookup(e4_lookup),
    .e4_alloc(e4_alloc),
    .e4_join(e4_join),
    .e4_first_join(e4_first_join),
    .e4_issue(e4_issue),
    .e4_range(e4_range),
    .e4_walk(e4_walk),
    .e4_target(e4_target),
    .e4_slot(e4_slot),
    .e4_vpn(e4_vpn),
    .e4_region(e4_region),
    .e4_tag(e4_tag),
    .e4_context_offset(e4_context_offset),
    .e4_line(e4_line),
    .early_valid(early_valid),
    .early_line(early_line),
    .early_taken(early_taken),
    .fill_valid(fill_valid),
    .fill_data(fill_data),
    .fill_drop(fill_drop),
    .fill_pop(fill_pop),
    .context_settled(context_settled),
    .context_settled_walk(context_settled_walk),
    .sweep_valid(sweep_valid),
    .sweep_index(sweep_index),
    .context_clear(context_clear),
    .clear_read_valid(clear_read_valid),
    .clear_index(clear_index),
    .clear_region(clear_region),
    .clear_read_taken(clear_read_taken),
    .context_base(context_base),
    .pipeline_empty(pipeline_empty),
    .bist_cmd(bist_cmd),
    .bist_fail(lookup_bist_fail),
    .bist_sig(lookup_bist_sig)
  );

  // WALK TABLE
  ptw_walk_table #(
    .WALKS(WALKS)
  ) u_walk_table (
    .clk(clk),
    .rst_n(rst_n),
    .clear(walk_clear),
    .cand_region(cand_region),
    .cand_span(cand_span),
    .admit(admit),
    .admit_new(admit_new),
    .walk_free_valid(walk_free_valid),
    .walk_free_index(walk_free_index),
    .slot_free_valid(slot_free_valid),
    .slot_free_index(slot_free_index),
    .e1_lookup(e1_lookup),
    .e1_region(e1_region),
    .e1_span(e1_span),
    .e2_lookup(e2_lookup),
    .e2_region(e2_region),
    .e2_span(e2_span),
    .e3_lookup(e3_lookup),
    .e3_region(e3_region),
    .e3_span(e3_span),
    .e3_walk(e3_walk),
    .join_found(join_found),
    .join_target(join_target),
    .join_now(join_now),
    .alloc_now(alloc_now),
    .alloc_level(alloc_level),
    .alloc_joinable(alloc_joinable),
    .alloc_page_2m(alloc_page_2m),
    .alloc_read(alloc_read),
    .alloc_write(alloc_write),
    .e4_lookup(e4_lookup),
    .e4_alloc(e4_alloc),
    .e4_join(e4_join),
    .e4_walk(e4_walk),
    .e4_target(e4_target),
    .e4_slot(e4_slot),
    .e4_vpn(e4_vpn),
    .e4_region(e4_region),
    .e4_tag(e4_tag),
    .e4_context_offset(e4_context_offset),
    .engine_read(engine_read),
    .engine_walk(engine_walk),
    .engine_grant(engine_grant),
    .walk_word(walk_word),
    .state_walk(state_walk),
    .engine_level(engine_level),
    .engine_region(engine_region),
    .engine_page_2m(engine_page_2m),
    .engine_read_right(engine_read_right),
    .engine_write_right(engine_write_right),
    .update_valid(update_valid),
    .update_walk(update_walk),
    .update_level(update_level),
    .update_context(update_context),
    .update_page_2m(update_page_2m),
    .update_read(update_read),
    .update_write(update_write),
    .update_end(update_end),
    .update_fault(update_fault),
    .context_settled(context_settled),
    .context_settled_walk(context_settled_walk),
    .replay_valid(replay_valid),
    .replay_vpn(replay_vpn),
    .replay_region(replay_region),
    .replay_tag(replay_tag),
    .replay_slot(replay_slot),
    .replay_solo(replay_solo),
    .replay_admit(replay_admit),
    .replay_idle(replay_idle),
    .table_empty(table_empty),
    .bist_cmd(bist_cmd),
    .bist_fail(table_bist_fail),
    .bist_sig(table_bist_sig)
  );

  // WALK ENGINE
  logic [2:0] engine_issue_count;

  ptw_walk_engine #(
    .WALKS(WALKS),
    .ISSUE_DEPTH(ENGINE_ISSUE_DEPTH),
    .FILL_DEPTH(FILL_DEPTH),
    .RESPONSE_DEPTH(RESPONSE_DEPTH)
  ) u_walk_engine (
    .clk(clk),
    .rst_n(rst_n),
    .clear(walk_clear),
    .done_valid(done_valid),
    .done_ready(done_ready),
    .done_id(done_id),
    .done_error(done_error),
    .rdback_valid(rdback_valid),
    .rdback_ready(rdback_ready),
    .rdback_id(rdback_id),
    .rdback_beat(rdback_beat),
    .rdback_data_valid(rdback_data_valid),
    .rdback_data(rdback_data),
    .range_valid(e4_range),
    .range_walk(e4_walk),
    .engine_read(engine_read),
    .engine_walk(engine_walk),
    .engine_grant(engine_grant),
    .walk_word(walk_word),
    .state_walk(state_walk),
    .engine_level(engine_level),
    .engine_region(engine_region),
    .engine_page_2m(engine_page_2m),
    .engine_read_right(engine_read_right),
    .engine_write_right(engine_write_right),
    .update_valid(update_valid),
    .update_walk(update_walk),
    .update_level(update_level),
    .update_context(update_context),
    .update_page_2m(update_page_2m),
    .update_read(update_read),
    .update_write(update_write),
    .update_end(update_end),
    .update_fault(update_fault),
    .issue_count(engine_issue_count),
    .fill_count({1'b0, fill_count}),
    .response_count(response_count),
    .issue_push(engine_issue_push),
    .issue_walk(engine_issue_walk),
    .issue_line(engine_issue_line),
    .fill_push(fill_push),
    .fill_data(fill_push_data),
    .response_push(response_push),
    .response_data(response_data),
    .engine_empty(engine_empty)
  );

  // FILL QUEUE
  logic fill_not_empty;

  ptw_fifo #(
    .DEPTH(FILL_DEPTH),
    .WIDTH(89)
  ) u_fill_queue (
    .clk(clk),
    .rst_n(rst_n),
    .clear(walk_clear),
    .push(fill_push),
    .push_data(fill_push_data),
    .pop(fill_pop),
    .not_empty(fill_not_empty),
    .head_data(fill_data),
    .count(fill_count)
  );

  assign fill_valid = fill_not_empty;

  // ISSUE QUEUES
  // A lookup's read goes straight to the AR register when nothing waits
  // ahead of it, which gives the leaf AR of a double hit at E5, or at E4
  // when it is offered from E3. When both sides wait, the port alternates
  // so that walks in progress are not starved.
  logic lookup_issue_not_empty;
  logic [51:0] lookup_issue_head;
  logic lookup_issue_push;
  logic lookup_issue_pop;
  logic engine_issue_not_empty;
  logic [51:0] engine_issue_head;
  logic engine_issue_pop;
  logic engine_turn;
  logic lookup_side;
  logic early_issue;
  logic issue_valid;
  logic issue_ready;
  logic [5:0] issue_id;
  logic [51:6] issue_line;
  logic direct_issue;

  assign lookup_side = (lookup_issue_not_empty || e4_issue) && !(engine_turn && engine_issue_not_empty);
  assign direct_issue = lookup_side && !lookup_issue_not_empty;
  assign lookup_issue_push = e4_issue && !(direct_issue && issue_ready);
  assign lookup_issue_pop = lookup_side && lookup_issue_not_empty && issue_ready;
  assign engine_issue_pop = !lookup_side && engine_issue_not_empty && issue_ready;

  // The early read goes only when nothing else wants the port.
  assign early_issue = early_valid && !lookup_issue_not_empty && !e4_issue && !engine_issue_not_empty;
  assign early_taken = early_issue && issue_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_turn <= 1'b0;
    end else if (issue_ready && engine_issue_not_empty) begin
      engine_turn <= lookup_side;
    end
  end

  ptw_fifo #(
    .DEPTH(LOOKUP_ISSUE_DEPTH),
    .WIDTH(52)
  ) u_lookup_issue_queue (
    .clk(clk),
    .rst_n(rst_n),
    .clear(walk_clear),
    .push(lookup_issue_push),
    .push_data({e4_walk, e4_line}),
    .pop(lookup_issue_pop),
    .not_empty(lookup_issue_not_empty),
    .head_data(lookup_issue_head),
    .count(lookup_issue_count)
  );

  ptw_fifo #(
    .DEPTH(ENGINE_ISSUE_DEPTH),
    .WIDTH(52)
  ) u_engine_issue_queue (
    .clk(clk),
    .rst_n(rst_n),
    .clear(walk_clear),
    .push(engine_issue_push),
    .push_data({engine_issue_walk, engine_issue_line}),
    .pop(engine_issue_pop),
    .not_empty(engine_issue_not_empty),
    .head_data(engine_issue_head),
    .count(engine_issue_count)
  );

  always_comb begin
    if (early_issue) begin
      issue_id = e3_walk;
      issue_line = early_line;
    end else if (!lookup_side) begin
      {issue_id, issue_line} = engine_issue_head;
    end else if (lookup_issue_not_empty) begin
      {issue_id, issue_line} = lookup_issue_head;
    end else begin
      issue_id = e4_walk;
      issue_line = e4_line;
    end
  end

  assign issue_valid = lookup_issue_not_empty || e4_issue || engine_issue_not_empty || early_issue;

  // HOST READ ENGINE
  ptw_host_read #(
    .WALKS(WALKS)
  ) u_host_read (
    .clk(clk),
    .rst_n(rst_n),
    .clear(walk_clear),
    .issue_valid(issue_valid),
    .issue_ready(issue_ready),
    .issue_id(issue_id),
    .issue_line(issue_line),
    .axi_cache(axi_cache),
    .axi_prot(axi_prot),
    .m_axi_arvalid(m_axi_arvalid),
    .m_axi_arready(m_axi_arready),
    .m_axi_araddr(m_axi_araddr),
    .m_axi_arid(m_axi_arid),
    .m_axi_arlen(m_axi_arlen),
    .m_axi_arsize(m_axi_arsize),
    .m_axi_arburst(m_axi_arburst),
    .m_axi_arcache(m_axi_arcache),
    .m_axi_arprot(m_axi_arprot),
    .m_axi_rvalid(m_axi_rvalid),
    .m_axi_rready(m_axi_rready),
    .m_axi_rid(m_axi_rid),
    .m_axi_rdata(m_axi_rdata),
    .m_axi_rresp(m_axi_rresp),
    .m_axi_rlast(m_axi_rlast),
    .done_valid(done_valid),
    .done_ready(done_ready),
    .done_id(done_id),
    .done_error(done_error),
    .rdback_valid(rdback_valid),
    .rdback_ready(rdback_ready),
    .rdback_id(rdback_id),
    .rdback_beat(rdback_beat),
    .rdback_data_valid(rdback_data_valid),
    .rdback_data(rdback_data),
    .outstanding_any(outstanding_any),
    .stray_beat(stray_beat),
    .issued(issued),
    .bist_cmd(bist_cmd),
    .bist_fail(cbuf_bist_fail),
    .bist_sig(cbuf_bist_sig)
  );

  // RESPONSE FORMATTER
  ptw_rsp_format #(
    .DEPTH(RESPONSE_DEPTH)
  ) u_rsp_format (
    .clk(clk),
    .rst_n(rst_n),
    .push(response_push),
    .push_data(response_data),
    .count(response_count),
    .rsp_valid(rsp_valid),
    .rsp_ready(rsp_ready),
    .rsp_data(rsp_data),
    .sent(response_sent),
    .sent_fault(response_fault),
    .empty(response_empty)
  );

  // IDLE
  // Commands clear or test the memories only when nothing is left anywhere
  // and no miss can still arrive on the port.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle <= 1'b0;
    end else begin
      idle <= !miss_ready && intake_empty && pipeline_empty && table_empty && engine_empty
              && !fill_not_empty && !lookup_issue_not_empty && !engine_issue_not_empty
              && response_empty && !outstanding_any;
    end
  end

  // COMMAND UNIT
  ptw_core_cmd u_core_cmd (
    .clk(clk),
    .rst_n(rst_n),
    .cmd_req(cmd_req),
    .cmd_op(cmd_op),
    .cmd_region(cmd_region),
    .set_ctx_base(set_ctx_base),
    .set_axi_cache(set_axi_cache),
    .set_axi_prot(set_axi_prot),
    .cmd_ack(cmd_ack),
    .cmd_busy(cmd_busy),
    .loaded(loaded),
    .intake_open(intake_open),
    .context_base(context_base),
    .axi_cache(axi_cache),
    .axi_prot(axi_prot),
    .idle(idle),
    .pipeline_empty(pipeline_empty),
    .admit_enable(admit_enable),
    .fill_drop(fill_drop),
    .sweep_valid(sweep_valid),
    .sweep_index(sweep_index),
    .context_clear(context_clear),
    .clear_read_valid(clear_read_valid),
    .clear_index(clear_index),
    .clear_region(clear_region),
    .clear_read_taken(clear_read_taken),
    .walk_clear(walk_clear),
    .bist_go(bist_go),
    .bist_finished(bist_finished),
    .bist_fail_map(bist_fail_map),
    .bist_running(bist_running),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .bist_cycles(bist_cycles),
    .miss_accepted(miss_accepted),
    .response_sent(response_sent),
    .response_fault(response_fault),
    .join_event(e4_first_join),
    .host_read(issued),
    .stray_beat(stray_beat),
    .cnt_misses(cnt_misses),
    .cnt_responses(cnt_responses),
    .cnt_joins(cnt_joins),
    .cnt_host_reads(cnt_host_reads),
    .cnt_faults(cnt_faults),
    .cnt_stray_beats(cnt_stray_beats)
  );

  // BIST RESULTS
  assign bist_fail_map = {cbuf_bist_fail, lookup_bist_fail, table_bist_fail};
  assign bist_sig = {cbuf_bist_sig, lookup_bist_sig, table_bist_sig};

endmodule
