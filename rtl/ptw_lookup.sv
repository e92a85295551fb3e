// Lookup pipeline: context and walk-cache reads, tag compare, next-action decision and fills.
module ptw_lookup
  import ptw_core_pkg::*;
#(
  parameter int ISSUE_DEPTH = 5
) (
  input  logic clk,
  input  logic rst_n,

  // NEW MISSES
  input  logic intake_valid,
  input  logic [35:0] intake_vpn,
  input  logic [8:0] intake_region,
  input  logic [11:0] intake_tag,
  output logic intake_take,
  input  logic admit_enable,

  // REPLAYS
  input  logic replay_valid,
  input  logic [35:0] replay_vpn,
  input  logic [8:0] replay_region,
  input  logic [11:0] replay_tag,
  input  logic [6:0] replay_slot,
  input  logic replay_solo,              // its walk ended with a fault
  input  logic replay_idle,
  output logic replay_admit,

  // RESERVATIONS
  input  logic walk_free_valid,
  input  logic [5:0] walk_free_index,
  input  logic slot_free_valid,
  input  logic [6:0] slot_free_index,
  input  logic [2:0] issue_count,
  output logic admit,
  output logic admit_new,

  // MERGE COMPARE
  output logic [8:0] cand_region,
  output logic [26:0] cand_span,
  output logic e1_lookup,
  output logic [8:0] e1_region,
  output logic [26:0] e1_span,
  output logic e2_lookup,
  output logic [8:0] e2_region,
  output logic [26:0] e2_span,
  output logic e3_lookup,
  output logic [8:0] e3_region,
  output logic [26:0] e3_span,
  output logic [5:0] e3_walk,

  // DECISION
  input  logic join_found,
  input  logic [5:0] join_target,
  output logic join_now,
  output logic alloc_now,
  output logic [2:0] alloc_level,
  output logic alloc_joinable,
  output logic alloc_page_2m,
  output logic alloc_read,
  output logic alloc_write,

  // E4 RECORD
  output logic e4_lookup,
  output logic e4_alloc,
  output logic e4_join,
  output logic e4_first_join,            // a new miss joined, not a replay
  output logic e4_issue,
  output logic e4_range,
  output logic [5:0] e4_walk,
  output logic [5:0] e4_target,
  output logic [6:0] e4_slot,
  output logic [35:0] e4_vpn,
  output logic [8:0] e4_region,
  output logic [11:0] e4_tag,
  output logic [1:0] e4_context_offset,
  output logic [51:6] e4_line,

  // LEAF READ OF A DOUBLE HIT, ISSUED FROM E3
  output logic early_valid,
  output logic [51:6] early_line,
  input  logic early_taken,

  // FILLS
  input  logic fill_valid,
  input  logic [88:0] fill_data,
  input  logic fill_drop,
  output logic fill_pop,
  output logic context_settled,          // every lookup from now on sees this walk's context fill
  output logic [5:0] context_settled_walk,

  // CLEARING
  input  logic sweep_valid,              // clear every valid bit at sweep_index
  input  logic [7:0] sweep_index,
  input  logic context_clear,            // clear the context of clear_region
  input  logic clear_read_valid,         // read both tag sets at clear_index
  input  logic [7:0] clear_index,
  input  logic [8:0] clear_region,
  output logic clear_read_taken,

  // SETTINGS
  input  logic [51:4] context_base,

  output logic pipeline_empty,

  // BIST
  input  ptw_pkg::bist_cmd_t bist_cmd,
  output logic [17:0] bist_fail,         // contexts, upper tags, upper data, lower tags, lower data
  output logic [18*32-1:0] bist_sig
);

  localparam int WAYS = 4;

  // STAGE REGISTERS
  logic e1_valid;
  logic [1:0] e1_kind;
  logic [35:0] e1_vpn;
  logic [11:0] e1_tag;
  logic [5:0] e1_walk;
  logic [6:0] e1_slot;
  logic e1_replay;
  logic e1_solo;
  logic e2_valid;
  logic [1:0] e2_kind;
  logic [35:0] e2_vpn;
  logic [11:0] e2_tag;
  logic [5:0] e2_walk;
  logic [6:0] e2_slot;
  logic e2_replay;
  logic e2_solo;
  logic [9:0] e2_context_low;            // context address bits 12:4 and carry
  logic [51:13] e2_context_high;
  logic e3_valid;
  logic [1:0] e3_kind;
  logic [35:0] e3_vpn;
  logic [11:0] e3_tag;
  logic [6:0] e3_slot;
  logic e3_replay;
  logic e3_solo;
  logic [51:4] e3_context_address;
  logic e4_valid;

  // FILL HEAD
  logic [5:0] fill_walk;
  logic [1:0] fill_target;
  logic [8:0] fill_region;
  logic [26:0] fill_span;
  logic [44:0] fill_value;

  assign {fill_walk, fill_target, fill_region, fill_span, fill_value} = fill_data;

  // SLOT CHOICE
  // A clear or fill write uses the slot three cycles after its tag read. Fills
  // go before replays, and replays before new misses.
  logic write_slot;
  logic fill_write_slot;
  logic clear_write_slot;
  logic fill_busy;
  logic command_slot;
  logic fill_ready;
  logic fill_context_slot;
  logic fill_read_slot;
  logic fill_skip;
  logic sweep_slot;
  logic context_clear_slot;
  logic clear_read_slot;
  logic lookup_free;
  logic use_replay;
  logic cand_valid;
  logic [35:0] cand_vpn;
  logic [11:0] cand_tag;
  logic [2:0] lookups_in_flight;
  logic issue_room;

  assign fill_write_slot = e3_valid && e3_kind == KIND_FILL_READ;
  assign clear_write_slot = e3_valid && e3_kind == KIND_CLEAR_READ;
  assign write_slot = fill_write_slot || clear_write_slot;
  assign command_slot = sweep_valid || context_clear || clear_read_valid;
  assign sweep_slot = !write_slot && sweep_valid;
  assign context_clear_slot = !write_slot && !sweep_valid && context_clear;
  assign clear_read_slot = !write_slot && !sweep_valid && !context_clear && clear_read_valid;
  assign fill_ready = !write_slot && !command_slot && fill_valid && !fill_busy && !fill_drop;
  assign fill_context_slot = fill_ready && fill_target == FILL_CONTEXT;
  assign fill_read_slot = fill_ready && fill_target != FILL_CONTEXT;
  assign fill_skip = fill_valid && !fill_busy && fill_drop;
  assign fill_pop = fill_write_slot || fill_context_slot || fill_skip;

  assign lookup_free = !write_slot && !fill_context_slot && !fill_read_slot && admit_enable;

  // CONTEXT FILL SETTLED
  // Lookups admitted before a context write reach their join decision up to
  // three cycles later, so the walk learns only then that its fill is seen.
  // A dropped context fill is reported the same way.
  logic [2:0] settle_valid;
  logic [5:0] settle_walk [3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle_valid <= '0;
    end else begin
      settle_valid <= {settle_valid[1:0], (fill_context_slot || fill_skip) && fill_target == FILL_CONTEXT};
    end
    settle_walk[0] <= fill_walk;
    settle_walk[1] <= settle_walk[0];
    settle_walk[2] <= settle_walk[1];
  end

  assign context_settled = settle_valid[2];
  assign context_settled_walk = settle_walk[2];

  assign use_replay = replay_valid;
  assign cand_valid = replay_valid || (replay_idle && intake_valid);
  assign cand_vpn = use_replay ? replay_vpn : intake_vpn;
  assign cand_region = use_replay ? replay_region : intake_region;
  assign cand_tag = use_replay ? replay_tag : intake_tag;
  assign cand_span = cand_vpn[35:9];

  // Every lookup in E1 to E4 may still push its read into the issue queue.
  assign lookups_in_flight = 3'(e1_lookup) + 3'(e2_lookup) + 3'(e3_lookup) + 3'(e4_lookup);
  assign issue_room = 4'(issue_count) + 4'(lookups_in_flight) < 4'(ISSUE_DEPTH);

  assign admit = lookup_free && cand_valid && walk_free_valid && (use_replay || slot_free_valid)
                 && issue_room;
  assign admit_new = admit && !use_replay;
  assign replay_admit = admit && use_replay;
  assign intake_take = admit_new;
  assign clear_read_taken = clear_read_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_busy <= 1'b0;
    end else if (fill_read_slot) begin
      fill_busy <= 1'b1;
    end else if (fill_write_slot) begin
      fill_busy <= 1'b0;
    end
  end

  // SLOT KEY AND INDEX
  logic fill_key;
  logic [8:0] slot_region;
  logic [35:0] slot_vpn;
  logic [7:0] upper_hash;
  logic [7:0] lower_hash;
  logic [7:0] upper_address;
  logic [7:0] lower_address;
  logic [7:0] context_address;
  logic direct_index;
  logic [7:0] index;

  assign fill_key = fill_write_slot || fill_read_slot || fill_context_slot;
  assign slot_region = fill_key ? fill_region : context_clear_slot ? clear_region : cand_region;
  assign slot_vpn = fill_key ? {fill_span, 9'h000} : cand_vpn;

  ptw_index_hash u_hash (
    .region(slot_region),
    .vpn(slot_vpn),
    .upper_index(upper_hash),
    .lower_index(lower_hash)
  );

  assign direct_index = sweep_slot || clear_read_slot || clear_write_slot;
  assign index = sweep_slot ? sweep_index : clear_read_slot ? clear_index : e3_vpn[7:0];
  assign upper_address = direct_index ? index : upper_hash;
  assign lower_address = direct_index ? index : lower_hash;
  assign context_address = sweep_slot ? sweep_index : slot_region[8:1];

  // E1
  logic [8:0] e1_region_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e1_valid <= 1'b0;
    end else begin
      e1_valid <= admit || fill_read_slot || clear_read_slot;
    end
  end

  always_ff @(posedge clk) begin
    e1_kind <= fill_read_slot ? KIND_FILL_READ : clear_read_slot ? KIND_CLEAR_READ : KIND_LOOKUP;
    e1_vpn <= clear_read_slot ? {28'h0000000, clear_index} : slot_vpn;
    e1_region_q <= slot_region;
    e1_tag <= cand_tag;
    e1_walk <= walk_free_index;
    e1_slot <= use_replay ? replay_slot : slot_free_index;
    e1_replay <= use_replay;
    e1_solo <= use_replay && replay_solo;
  end

  assign e1_lookup = e1_valid && e1_kind == KIND_LOOKUP;
  assign e1_region = e1_region_q;
  assign e1_span = e1_vpn[35:9];

  // E2
  logic [8:0] e2_region_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e2_valid <= 1'b0;
    end else begin
      e2_valid <= e1_valid;
    end
  end

  always_ff @(posedge clk) begin
    e2_kind <= e1_kind;
    e2_vpn <= e1_vpn;
    e2_region_q <= e1_region_q;
    e2_tag <= e1_tag;
    e2_walk <= e1_walk;
    e2_slot <= e1_slot;
    e2_replay <= e1_replay;
    e2_solo <= e1_solo;
    e2_context_low <= {1'b0, context_base[12:4]} + {1'b0, e1_region_q};
    e2_context_high <= context_base[51:13];
  end

  assign e2_lookup = e2_valid && e2_kind == KIND_LOOKUP;
  assign e2_region = e2_region_q;
  assign e2_span = e2_vpn[35:9];

  // MACRO CONTROL
  logic [1:0] context_ce;
  logic [1:0] context_we;
  logic [127:0] context_wdata;
  logic [WAYS-1:0] upper_tag_ce;
  logic [WAYS-1:0] upper_tag_we;
  logic [WAYS-1:0] upper_data_ce;
  logic [WAYS-1:0] upper_data_we;
  logic [WAYS-1:0] lower_tag_ce;
  logic [WAYS-1:0] lower_tag_we;
  logic [WAYS-1:0] lower_data_ce;
  logic [WAYS-1:0] lower_data_we;
  logic [31:0] upper_tag_wdata;
  logic [31:0] lower_tag_wdata;
  logic [63:0] data_wdata;
  logic [WAYS-1:0] fill_way;
  logic fill_upper;
  logic fill_lower;
  logic [WAYS-1:0] e3_upper_clear;
  logic [WAYS-1:0] e3_lower_clear;
  logic context_bank;
  logic context_write;

  assign fill_upper = fill_write_slot && fill_target == FILL_UPPER;
  assign fill_lower = fill_write_slot && fill_target == FILL_LOWER;
  assign context_bank = slot_region[0];
  assign context_write = fill_context_slot || context_clear_slot;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      context_ce[b] = sweep_slot || ((admit || context_write) && context_bank == 1'(b));
      context_we[b] = sweep_slot || (context_write && context_bank == 1'(b));
    end
    for (int w = 0; w < WAYS; w++) begin
      upper_tag_ce[w] = admit || sweep_slot || clear_read_slot || (fill_read_slot && fill_target == FILL_UPPER)
                        || (fill_upper && fill_way[w]) || (clear_write_slot && e3_upper_clear[w]);
      upper_tag_we[w] = sweep_slot || (fill_upper && fill_way[w]) || (clear_write_slot && e3_upper_clear[w]);
      upper_data_ce[w] = admit || (fill_upper && fill_way[w]);
      upper_data_we[w] = fill_upper && fill_way[w];
      lower_tag_ce[w] = admit || sweep_slot || clear_read_slot || (fill_read_slot && fill_target == FILL_LOWER)
                        || (fill_lower && fill_way[w]) || (clear_write_slot && e3_lower_clear[w]);
      lower_tag_we[w] = sweep_slot || (fill_lower && fill_way[w]) || (clear_write_slot && e3_lower_clear[w]);
      lower_data_ce[w] = admit || (fill_lower && fill_way[w]);
      lower_data_we[w] = fill_lower && fill_way[w];
    end
  end

  // Contexts keep the host layout: valid, page size, rights and levels in
  // bits 4:0 and the root in bits 51:12.
  assign context_wdata = fill_context_slot ? {76'h0, fill_value[44:5], 7'h00, fill_value[4:0]} : 128'h0;
  assign upper_tag_wdata = fill_upper ? {1'b1, 12'h000, fill_span[26:17], fill_region} : 32'h0;
  assign lower_tag_wdata = fill_lower ? {1'b1, 3'b000, fill_span[26:8], fill_region} : 32'h0;
  assign data_wdata = {24'h000000, fill_value[39:0]};

  // MACROS AND CAPTURE REGISTERS
  logic [127:0] context_rdata [2];
  logic [31:0] upper_tag_rdata [WAYS];
  logic [63:0] upper_data_rdata [WAYS];
  logic [31:0] lower_tag_rdata [WAYS];
  logic [63:0] lower_data_rdata [WAYS];
  logic [44:0] context_capture [2];
  logic [19:0] upper_tag_capture [WAYS];  // valid, VA[47:38], region
  logic [39:0] upper_data_capture [WAYS];
  logic [28:0] lower_tag_capture [WAYS];  // valid, VA[47:29], region
  logic [39:0] lower_data_capture [WAYS];

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      context_capture[b] <= {context_rdata[b][51:12], context_rdata[b][4:0]};
    end
    for (int w = 0; w < WAYS; w++) begin
      upper_tag_capture[w] <= {upper_tag_rdata[w][31], upper_tag_rdata[w][18:0]};
      upper_data_capture[w] <= upper_data_rdata[w][39:0];
      lower_tag_capture[w] <= {lower_tag_rdata[w][31], lower_tag_rdata[w][27:0]};
      lower_data_capture[w] <= lower_data_rdata[w][39:0];
    end
  end

  ptw_sram_sp #(
    .WORDS(256),
    .BITS(128)
  ) u_ctx_ram_0 (
    .clk(clk),
    .ce(context_ce[0]),
    .we(context_we[0]),
    .addr(context_address),
    .wdata(context_wdata),
    .rdata(context_rdata[0]),
    .bist_cmd(bist_cmd),
    .bist_fail(bist_fail[0]),
    .bist_sig(bist_sig[0*32 +: 32])
  );

  ptw_sram_sp #(
    .WORDS(256),
    .BITS(128)
  ) u_ctx_ram_1 (
    .clk(clk),
    .ce(context_ce[1]),
    .we(context_we[1]),
    .addr(context_address),
    .wdata(context_wdata),
    .rdata(context_rdata[1]),
    .bist_cmd(bist_cmd),
    .bist_fail(bist_fail[1]),
    .bist_sig(bist_sig[1*32 +: 32])
  );

  ptw_sram_sp #(
    .WORDS(256),
    .BITS(32)
  ) u_upper_tag_ram_0 (
    .clk(clk),
    .ce(upper_tag_ce[0]),
    .we(upper_tag_we[0]),
    .addr(upper_address),
    .wdata(upper_tag_wdata),
    .rdata(upper_tag_rdata[0]),
    .bist_cmd(bist_cmd),
    .bist_fail(bist_fail[2]),
    .bist_sig(bist_sig[2*32 +: 32])
  );

  ptw_sram_sp #(
    .WORDS(256),
    .BITS(32)
  ) u_upper_tag_ram_1 (
    .clk(clk),
    .ce(upper_tag_ce[1]),
    .we(upper_tag_we[1]),
    .addr(upper_address),
    .wdata(upper_tag_wdata),
    .rdata(upper_tag_rdata[1]),
    .bist_cmd(bist_cmd),
    .bist_fail(bist_fail[3]),
    .bist_sig(bist_sig[3*32 +: 32])
  );

  ptw_sram_sp #(
    .WORDS(256),
    .BITS(32)
  ) u_upper_tag_ram_2 (
    .clk(clk),
    .ce(upper_tag_ce[2]),
    .we(upper_tag_we[2]),
    .addr(upper_address),
    .wdata(upper_tag_wdata),
    .rdata(upper_tag_rdata[2]),
    .bist_cmd(bist_cmd),
    .bist_fail(bist_fail[4]),
    .bist_sig(bist_sig[4*32 +: 32])
  );

  ptw_sram_sp #(
    .WORDS(256),
    .BITS(32)
  ) u_upper_tag_ram_3 (
    .clk(clk),
    .ce(upper_tag_ce[3]),
    .we(upper_tag_we[3]),
    .addr(upper_address),
    .wdata(upper_tag_wdata),
    .rdata(upper_tag_rdata[3]),
    .bist_cmd(bist_cmd),
    .bist_fail(bist_fail[5]),
    .bist_sig(bist_sig[5*32 +: 32])
  );

  ptw_sram_sp #(
    .WORDS(256),
    .BITS(64)
  ) u_upper_data_ram_0 (
    .clk(clk),
    .ce(upper_data_ce[0]),
    .we(upper_data_we[0]),
    .addr(upper_address),
    .wdata(data_wdata),
    .rdata(upper_data_rdata[0]),
    .bist_cmd(bist_cmd),
    .bist_fail(bist_fail[6]),
    .bist_sig(bist_sig[6*32 +: 32])
  );

  ptw_sram_sp #(
    .WORDS(256),
    .BITS(64)
  ) u_upper_data_ram_1 (
    .clk(clk),
    .ce(upper_data_ce[1]),
    .we(upper_data_we[1]),
    .addr(upper_address),
    .wdata(data_wdata),
    .rdata(upper_data_rdata[1]),
    .bist_cmd(bist_cmd),
    .bist_fail(bist_fail[7]),
    .bist_sig(bist_sig[7*32 +: 32])
  );

  ptw_sram_sp #(
    .WORDS(256),
    .BITS(64)
  ) u_upper_data_ram_2 (
    .clk(clk),
    .ce(upper_data_ce[2]),
    .we(upper_data_we[2]),
    .addr(upper_address),
    .wdata(data_wdata),
    .rdata(upper_data_rdata[2]),
    .bist_cmd(bist_cmd),
    .bist_fail(bist_fail[8]),
    .bist_sig(bist_sig[8*32 +: 32])
  );

  ptw_sram_sp #(
    .WORDS(256),
    .BITS(64)
  ) u_upper_data_ram_3 (
    .clk(clk),
    .ce(upper_data_ce[3]),
    .we(upper_data_we[3]),
    .addr(upper_address),
    .wdata(data_wdata),
    .rdata(upper_data_rdata[3]),
    .bist_cmd(bist_cmd),
    .bist_fail(bist_fail[9]),
    .bist_sig(bist_sig[9*32 +: 32])
  );

  ptw_sram_sp #(
    .WORDS(256),
    .BITS(32)
  ) u_lower_tag_ram_0 (
    .clk(clk),
    .ce(lower_tag_ce[0]),
    .we(lower_tag_we[0]),
    .addr(lower_address),
    .wdata(lower_tag_wdata),
    .rdata(lower_tag_rdata[0]),
    .bist_cmd(bist_cmd),
    .bist_fail(bist_fail[10]),
    .bist_sig(bist_sig[10*32 +: 32])
  );

  ptw_sram_sp #(
    .WORDS(256),
    .BITS(32)
  ) u_lower_tag_ram_1 (
    .clk(clk),
    .ce(lower_tag_ce[1]),
    .we(lower_tag_we[1]),
    .addr(lower_address),
    .wdata(lower_tag_wdata),
    .rdata(lower_tag_rdata[1]),
    .bist_cmd(bist_cmd),
    .bist_fail(bist_fail[11]),
    .bist_sig(bist_sig[11*32 +: 32])
  );

  ptw_sram_sp #(
    .WORDS(256),
    .BITS(32)
  ) u_lower_tag_ram_2 (
    .clk(clk),
    .ce(lower_tag_ce[2]),
    .we(lower_tag_we[2]),
    .addr(lower_address),
    .wdata(lower_tag_wdata),
    .rdata(lower_tag_rdata[2]),
    .bist_cmd(bist_cmd),
    .bist_fail(bist_fail[12]),
    .bist_sig(bist_sig[12*32 +: 32])
  );

  ptw_sram_sp #(
    .WORDS(256),
    .BITS(32)
  ) u_lower_tag_ram_3 (
    .clk(clk),
    .ce(lower_tag_ce[3]),
    .we(lower_tag_we[3]),
    .addr(lower_address),
    .wdata(lower_tag_wdata),
    .rdata(lower_tag_rdata[3]),
    .bist_cmd(bist_cmd),
    .bist_fail(bist_fail[13]),
    .bist_sig(bist_sig[13*32 +: 32])
  );

  ptw_sram_sp #(
    .WORDS(256),
    .BITS(64)
  ) u_lower_data_ram_0 (
    .clk(clk),
    .ce(lower_data_ce[0]),
    .we(lower_data_we[0]),
    .addr(lower_address),
    .wdata(data_wdata),
    .rdata(lower_data_rdata[0]),
    .bist_cmd(bist_cmd),
    .bist_fail(bist_fail[14]),
    .bist_sig(bist_sig[14*32 +: 32])
  );

  ptw_sram_sp #(
    .WORDS(256),
    .BITS(64)
  ) u_lower_data_ram_1 (
    .clk(clk),
    .ce(lower_data_ce[1]),
    .we(lower_data_we[1]),
    .addr(lower_address),
    .wdata(data_wdata),
    .rdata(lower_data_rdata[1]),
    .bist_cmd(bist_cmd),
    .bist_fail(bist_fail[15]),
    .bist_sig(bist_sig[15*32 +: 32])
  );

  ptw_sram_sp #(
    .WORDS(256),
    .BITS(64)
  ) u_lower_data_ram_2 (
    .clk(clk),
    .ce(lower_data_ce[2]),
    .we(lower_data_we[2]),
    .addr(lower_address),
    .wdata(data_wdata),
    .rdata(lower_data_rdata[2]),
    .bist_cmd(bist_cmd),
    .bist_fail(bist_fail[16]),
    .bist_sig(bist_sig[16*32 +: 32])
  );

  ptw_sram_sp #(
    .WORDS(256),
    .BITS(64)
  ) u_lower_data_ram_3 (
    .clk(clk),
    .ce(lower_data_ce[3]),
    .we(lower_data_we[3]),
    .addr(lower_address),
    .wdata(data_wdata),
    .rdata(lower_data_rdata[3]),
    .bist_cmd(bist_cmd),
    .bist_fail(bist_fail[17]),
    .bist_sig(bist_sig[17*32 +: 32])
  );

  // E3: TAG COMPARE
  logic [44:0] context_word;
  logic [WAYS-1:0] upper_hits;
  logic [WAYS-1:0] lower_hits;
  logic [39:0] upper_pointer;
  logic [39:0] lower_pointer;

  assign context_word = e2_region_q[0] ? context_capture[1] : context_capture[0];

  always_comb begin
    upper_pointer = '0;
    lower_pointer = '0;
    for (int w = 0; w < WAYS; w++) begin
      upper_hits[w] = upper_tag_capture[w] == {1'b1, e2_vpn[35:26], e2_region_q};
      lower_hits[w] = lower_tag_capture[w] == {1'b1, e2_vpn[35:17], e2_region_q};
      upper_pointer = upper_pointer | (upper_hits[w] ? upper_data_capture[w] : 40'h0);
      lower_pointer = lower_pointer | (lower_hits[w] ? lower_data_capture[w] : 40'h0);
    end
  end

  logic e3_context_hit;
  logic e3_page_2m;
  logic e3_read;
  logic e3_write;
  logic e3_levels3;
  logic [39:0] e3_root;
  logic e3_upper_hit;
  logic e3_lower_hit;
  logic [39:0] e3_upper_pointer;
  logic [39:0] e3_lower_pointer;
  logic [WAYS-1:0] e3_upper_hits;
  logic [WAYS-1:0] e3_lower_hits;
  logic [WAYS-1:0] e3_upper_valid;
  logic [WAYS-1:0] e3_lower_valid;
  logic e3_high_bits;                    // VA[47:39] not zero
  logic [8:0] e3_region_q;
  logic [5:0] e3_walk_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e3_valid <= 1'b0;
    end else begin
      e3_valid <= e2_valid;
    end
  end

  always_ff @(posedge clk) begin
    e3_kind <= e2_kind;
    e3_vpn <= e2_vpn;
    e3_region_q <= e2_region_q;
    e3_tag <= e2_tag;
    e3_walk_q <= e2_walk;
    e3_slot <= e2_slot;
    e3_replay <= e2_replay;
    e3_solo <= e2_solo;
    e3_context_address <= {e2_context_high + 39'(e2_context_low[9]), e2_context_low[8:0]};
    e3_context_hit <= context_word[0];
    e3_page_2m <= context_word[1];
    e3_read <= context_word[2];
    e3_write <= context_word[3];
    e3_levels3 <= context_word[4];
    e3_root <= context_word[44:5];
    e3_upper_hit <= |upper_hits;
    e3_lower_hit <= |lower_hits;
    e3_upper_pointer <= upper_pointer;
    e3_lower_pointer <= lower_pointer;
    e3_upper_hits <= upper_hits;
    e3_lower_hits <= lower_hits;
    e3_high_bits <= e2_vpn[35:27] != 9'h000;
    for (int w = 0; w < WAYS; w++) begin
      e3_upper_valid[w] <= upper_tag_capture[w][19];
      e3_lower_valid[w] <= lower_tag_capture[w][28];
      e3_upper_clear[w] <= upper_tag_capture[w][19] && upper_tag_capture[w][8:0] == clear_region;
      e3_lower_clear[w] <= lower_tag_capture[w][28] && lower_tag_capture[w][8:0] == clear_region;
    end
  end

  assign e3_lookup = e3_valid && e3_kind == KIND_LOOKUP;
  assign e3_region = e3_region_q;
  assign e3_span = e3_vpn[35:9];
  assign e3_walk = e3_walk_q;

  // FILL WAY
  // A fill writes the way that already holds its key, else the first invalid
  // way, else the level's round-robin victim.
  logic [WAYS-1:0] fill_hits;
  logic [WAYS-1:0] fill_invalid;
  logic hit_found;
  logic [1:0] hit_way;
  logic invalid_found;
  logic [1:0] invalid_way;
  logic [1:0] victim_upper;
  logic [1:0] victim_lower;
  logic [1:0] chosen_way;

  assign fill_hits = fill_target == FILL_UPPER ? e3_upper_hits : e3_lower_hits;
  assign fill_invalid = fill_target == FILL_UPPER ? ~e3_upper_valid : ~e3_lower_valid;

  ptw_first_one #(
    .WIDTH(WAYS),
    .IW(2)
  ) u_hit_way (
    .bits(fill_hits),
    .found(hit_found),
    .index(hit_way)
  );

  ptw_first_one #(
    .WIDTH(WAYS),
    .IW(2)
  ) u_invalid_way (
    .bits(fill_invalid),
    .found(invalid_found),
    .index(invalid_way)
  );

  always_comb begin
    if (hit_found) begin
      chosen_way = hit_way;
    end else if (invalid_found) begin
      chosen_way = invalid_way;
    end else if (fill_target == FILL_UPPER) begin
      chosen_way = victim_upper;
    end else begin
      chosen_way = victim_lower;
    end
    for (int w = 0; w < WAYS; w++) begin
      fill_way[w] = chosen_way == 2'(w);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      victim_upper <= 2'd0;
      victim_lower <= 2'd0;
    end else if ((fill_upper || fill_lower) && !hit_found && !invalid_found) begin
      if (fill_upper) begin
        victim_upper <= victim_upper + 2'd1;
      end else begin
        victim_lower <= victim_lower + 2'd1;
      end
    end
  end

  // E4 DECISION
  // A miss that hits both levels, or the upper level of a 2 MB region, goes
  // straight to its leaf read and never joins.
  logic double_hit;
  logic range_fault;
  logic [51:6] line;

  assign double_hit = e3_context_hit && e3_upper_hit && (e3_page_2m || e3_lower_hit);
  assign range_fault = e3_context_hit && e3_levels3 && e3_high_bits;
  // A replay joins like a new miss, unless its walk ended with a fault: such
  // waiters are walked again on their own, so that a failing walk is not
  // repeated once per waiter in turn. While a command waits for idle, fills
  // are dropped, so no miss joins.
  assign join_now = e3_lookup && join_found && !double_hit && !range_fault && !e3_solo && !fill_drop;
  assign alloc_now = e3_lookup && !join_now;
  assign alloc_joinable = !double_hit && !range_fault;
  assign alloc_page_2m = e3_page_2m;
  assign alloc_read = e3_read;
  assign alloc_write = e3_write;

  // EARLY LEAF READ
  // A double hit offers its leaf read to the AR register from E3, which puts
  // m_axi_arvalid up at E4. It can never join, so the offer does not wait
  // for the merge decision. If the read is not taken, it goes at E4 as usual.
  assign early_valid = e3_lookup && double_hit && !range_fault;
  assign early_line = e3_page_2m ? {e3_upper_pointer, e3_vpn[17:12]} : {e3_lower_pointer, e3_vpn[8:3]};

  always_comb begin
    if (!e3_context_hit) begin
      alloc_level = LEVEL_CONTEXT;
      line = e3_context_address[51:6];
    end else if (range_fault) begin
      alloc_level = LEVEL_RANGE;
      line = e3_context_address[51:6];
    end else if (!e3_upper_hit) begin
      alloc_level = e3_levels3 ? LEVEL_3 : LEVEL_4;
      line = e3_levels3 ? {e3_root, e3_vpn[26:21]} : {e3_root, e3_vpn[35:30]};
    end else if (e3_page_2m || !e3_lower_hit) begin
      alloc_level = LEVEL_2;
      line = {e3_upper_pointer, e3_vpn[17:12]};
    end else begin
      alloc_level = LEVEL_1;
      line = {e3_lower_pointer, e3_vpn[8:3]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e4_valid <= 1'b0;
      e4_lookup <= 1'b0;
      e4_alloc <= 1'b0;
      e4_join <= 1'b0;
      e4_first_join <= 1'b0;
      e4_issue <= 1'b0;
      e4_range <= 1'b0;
    end else begin
      e4_valid <= e3_valid;
      e4_lookup <= e3_lookup;
      e4_alloc <= alloc_now;
      e4_join <= join_now;
      e4_first_join <= join_now && !e3_replay;
      e4_issue <= alloc_now && !range_fault && !early_taken;
      e4_range <= alloc_now && range_fault;
    end
  end

  always_ff @(posedge clk) begin
    e4_walk <= e3_walk_q;
    e4_target <= join_target;
    e4_slot <= e3_slot;
    e4_vpn <= e3_vpn;
    e4_region <= e3_region_q;
    e4_tag <= e3_tag;
    e4_context_offset <= e3_context_address[5:4];
    e4_line <= line;
  end

  assign pipeline_empty = !e1_valid && !e2_valid && !e3_valid && !e4_valid && !fill_busy;

endmodule
