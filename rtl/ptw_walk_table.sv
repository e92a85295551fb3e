// Walk table: match fields, merge compare, walk state, waiter lists and replay chain.
module ptw_walk_table
  import ptw_core_pkg::*;
#(
  parameter int WALKS = 64
) (
  input  logic clk,
  input  logic rst_n,
  input  logic clear,                    // after BIST, with the table idle

  // CANDIDATE AND ADMISSION
  input  logic [8:0] cand_region,
  input  logic [26:0] cand_span,         // VA[47:21]
  input  logic admit,                    // the candidate enters E1
  input  logic admit_new,                // it is a new miss and takes a waiter slot
  output logic walk_free_valid,
  output logic [5:0] walk_free_index,
  output logic slot_free_valid,
  output logic [6:0] slot_free_index,

  // LOOKUPS IN E1 TO E3
  input  logic e1_lookup,
  input  logic [8:0] e1_region,
  input  logic [26:0] e1_span,
  input  logic e2_lookup,
  input  logic [8:0] e2_region,
  input  logic [26:0] e2_span,
  input  logic e3_lookup,
  input  logic [8:0] e3_region,
  input  logic [26:0] e3_span,
  input  logic [5:0] e3_walk,

  // DECISION, REGISTERED AT E4
  output logic join_found,
  output logic [5:0] join_target,
  input  logic join_now,
  input  logic alloc_now,
  input  logic [2:0] alloc_level,
  input  logic alloc_joinable,
  input  logic alloc_page_2m,
  input  logic alloc_read,
  input  logic alloc_write,

  // E4 RECORD, WRITTEN AT E5
  input  logic e4_lookup,
  input  logic e4_alloc,
  input  logic e4_join,
  input  logic [5:0] e4_walk,
  input  logic [5:0] e4_target,
  input  logic [6:0] e4_slot,
  input  logic [35:0] e4_vpn,
  input  logic [8:0] e4_region,
  input  logic [11:0] e4_tag,
  input  logic [1:0] e4_context_offset,

  // WALK ENGINE
  input  logic engine_read,              // walk RAM read of engine_walk wanted
  input  logic [5:0] engine_walk,
  output logic engine_grant,
  output logic [63:0] walk_word,         // walk RAM read data
  input  logic [5:0] state_walk,
  output logic [2:0] engine_level,
  output logic [8:0] engine_region,
  output logic engine_page_2m,
  output logic engine_read_right,
  output logic engine_write_right,
  input  logic update_valid,
  input  logic [5:0] update_walk,
  input  logic [2:0] update_level,
  input  logic update_context,           // page size and rights are known
  input  logic update_page_2m,
  input  logic update_read,
  input  logic update_write,
  input  logic update_end,               // the walk stops being joinable
  input  logic update_fault,             // and ends with a fault
  input  logic context_settled,          // lookups now see the context fill
  input  logic [5:0] context_settled_walk, // of this walk

  // REPLAY CANDIDATE
  output logic replay_valid,
  output logic [35:0] replay_vpn,
  output logic [8:0] replay_region,
  output logic [11:0] replay_tag,
  output logic [6:0] replay_slot,
  output logic replay_solo,              // its walk ended with a fault
  input  logic replay_admit,
  output logic replay_idle,              // no waiter is ready to run again
  output logic table_empty,              // no walk, waiter or release left

  // BIST
  input  ptw_pkg::bist_cmd_t bist_cmd,
  output logic [1:0] bist_fail,
  output logic [63:0] bist_sig
);

  localparam int SLOTS = 128;

  logic wipe;
  assign wipe = !rst_n || clear;

  // WALK STATE
  logic [8:0] match_region [WALKS];
  logic [26:0] match_span [WALKS];
  logic [2:0] level [WALKS];
  logic [WALKS-1:0] live;
  logic [WALKS-1:0] joinable;
  logic [WALKS-1:0] has_waiters;
  logic [WALKS-1:0] page_2m;
  logic [WALKS-1:0] read_right;
  logic [WALKS-1:0] write_right;
  logic [WALKS-1:0] faulted;

  // MERGE COMPARE
  // Each comparator gives the region, 1 GB and 2 MB matches of the candidate.
  logic [WALKS-1:0] compare_region;
  logic [WALKS-1:0] compare_upper;
  logic [WALKS-1:0] compare_lower;

  for (genvar w = 0; w < WALKS; w++) begin : g_compare
    logic region_equal;
    logic upper_equal;
    logic lower_equal;

    assign region_equal = match_region[w] == cand_region;
    assign upper_equal = match_span[w][26:9] == cand_span[26:9];
    assign lower_equal = match_span[w][8:0] == cand_span[8:0];
    assign compare_region[w] = region_equal;
    assign compare_upper[w] = region_equal && upper_equal;
    assign compare_lower[w] = region_equal && upper_equal && lower_equal;
  end

  // BYPASS COMPARE
  // Lookups in E1 to E3 have no walk in the flops yet. Their matches replace
  // the bit of their reserved walk as each of them passes E3.
  logic [2:0] bypass_1;                  // region, upper, lower
  logic [2:0] bypass_2;
  logic [2:0] bypass_3;

  function automatic logic [2:0] span_match(input logic valid, input logic [8:0] region,
                                            input logic [26:0] span);
    logic region_equal;
    logic upper_equal;
    logic lower_equal;
    region_equal = valid && region == cand_region;
    upper_equal = span[26:9] == cand_span[26:9];
    lower_equal = span[8:0] == cand_span[8:0];
    return {region_equal, region_equal && upper_equal, region_equal && upper_equal && lower_equal};
  endfunction

  assign bypass_1 = span_match(e1_lookup, e1_region, e1_span);
  assign bypass_2 = span_match(e2_lookup, e2_region, e2_span);
  assign bypass_3 = span_match(e3_lookup, e3_region, e3_span);

  // MATCH VECTORS, E1 TO E3
  logic [WALKS-1:0] e3_select;
  logic [WALKS-1:0] region_1;
  logic [WALKS-1:0] upper_1;
  logic [WALKS-1:0] lower_1;
  logic [WALKS-1:0] region_2;
  logic [WALKS-1:0] upper_2;
  logic [WALKS-1:0] lower_2;
  logic [WALKS-1:0] region_3;
  logic [WALKS-1:0] upper_3;
  logic [WALKS-1:0] lower_3;
  logic [2:0] bypass_1_at_1;
  logic [2:0] bypass_2_at_1;
  logic [2:0] bypass_1_at_2;

  for (genvar w = 0; w < WALKS; w++) begin : g_select
    assign e3_select[w] = e3_lookup && e3_walk == 6'(w);
  end

  always_ff @(posedge clk) begin
    for (int w = 0; w < WALKS; w++) begin
      if (e3_select[w]) begin
        {region_1[w], upper_1[w], lower_1[w]} <= bypass_3;
        {region_2[w], upper_2[w], lower_2[w]} <= bypass_2_at_1;
        {region_3[w], upper_3[w], lower_3[w]} <= bypass_1_at_2;
      end else begin
        {region_1[w], upper_1[w], lower_1[w]} <= {compare_region[w], compare_upper[w], compare_lower[w]};
        {region_2[w], upper_2[w], lower_2[w]} <= {region_1[w], upper_1[w], lower_1[w]};
        {region_3[w], upper_3[w], lower_3[w]} <= {region_2[w], upper_2[w], lower_2[w]};
      end
    end
    bypass_1_at_1 <= bypass_1;
    bypass_2_at_1 <= bypass_2;
    bypass_1_at_2 <= bypass_1_at_1;
  end

  // JOIN CHOICE
  // A walk fetching its context is joined on the region, any other on the
  // span that its page size gives. The choice of match is kept in flops
  // beside the walk state, so the decision sees one gate per walk.
  logic [WALKS-1:0] join_on_region;
  logic [WALKS-1:0] join_on_upper;
  logic [WALKS-1:0] join_on_lower;
  logic [WALKS-1:0] eligible;

  assign eligible = (join_on_region & region_3) | (join_on_upper & upper_3) | (join_on_lower & lower_3);

  ptw_first_one #(
    .WIDTH(WALKS),
    .IW(6)
  ) u_join_choice (
    .bits(eligible),
    .found(join_found),
    .index(join_target)
  );

  // WALK RAM PORTS
  logic [63:0] walk_rdata;
  logic walk_ren;
  logic [5:0] walk_raddr;
  logic walk_wen;
  logic [5:0] walk_waddr;
  logic [63:0] walk_wdata;
  logic [63:0] walk_wmask;
  logic release_go;
  logic [5:0] release_walk;

  // The join's head read has the port first because E4 cannot wait. A
  // release comes next, at most every other cycle, so the engine never waits
  // long and its request stays off the release path.
  assign engine_grant = engine_read && !join_now && !release_go;
  assign walk_ren = join_now || release_go || engine_read;
  assign walk_raddr = join_now ? join_target : release_go ? release_walk : engine_walk;
  assign walk_word = walk_rdata;

  // JOIN APPEND AT E5
  logic [WALKS-1:0] e4_target_select;
  logic list_empty;
  logic last_join;
  logic [5:0] last_join_target;
  logic [6:0] last_join_slot;
  logic [6:0] old_head;
  logic [6:0] link;

  for (genvar w = 0; w < WALKS; w++) begin : g_target
    assign e4_target_select[w] = e4_target == 6'(w);
  end

  // The previous join wrote its head at this read's edge, so it is forwarded.
  assign list_empty = !(|(has_waiters & e4_target_select));
  assign old_head = last_join && last_join_target == e4_target ? last_join_slot
                                                               : walk_rdata[WALK_HEAD_LSB +: 7];
  assign link = list_empty ? e4_slot : old_head;

  always_ff @(posedge clk) begin
    if (wipe) begin
      last_join <= 1'b0;
    end else begin
      last_join <= e4_join;
    end
  end

  always_ff @(posedge clk) begin
    last_join_target <= e4_target;
    last_join_slot <= e4_slot;
  end

  assign walk_wen = e4_alloc || e4_join;
  assign walk_waddr = e4_alloc ? e4_walk : e4_target;
  assign walk_wdata = {e4_context_offset, e4_slot, e4_slot, e4_tag, e4_vpn};
  assign walk_wmask = e4_alloc ? {2'b11, 14'h0000, {48{1'b1}}}
                               : {2'b00, {7{list_empty}}, 7'h7f, 48'h0};

  // FREE WALKS AND SLOTS
  logic [WALKS-1:0] walk_free;
  logic [WALKS-1:0] walk_taken;
  logic [WALKS-1:0] walk_returned;
  logic [WALKS-1:0] walk_released;
  logic [WALKS-1:0] walk_candidates;
  logic walk_next_valid;
  logic [5:0] walk_next;
  logic [SLOTS-1:0] slot_free;
  logic [SLOTS-1:0] slot_taken;
  logic [SLOTS-1:0] slot_returned;
  logic [SLOTS-1:0] slot_candidates;
  logic slot_next_valid;
  logic [6:0] slot_next;

  for (genvar w = 0; w < WALKS; w++) begin : g_walk_free
    assign walk_taken[w] = walk_free_valid && walk_free_index == 6'(w);
    assign walk_returned[w] = e4_lookup && !e4_alloc && e4_walk == 6'(w);
  end

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot_free
    assign slot_taken[s] = slot_free_valid && slot_free_index == 7'(s);
    assign slot_returned[s] = e4_lookup && !e4_join && e4_slot == 7'(s);
  end

  // The next free entry is chosen as if the current one were taken, so the
  // admission decision only selects between two ready values.
  assign walk_candidates = (walk_free & ~walk_taken) | walk_returned | walk_released;
  assign slot_candidates = (slot_free & ~slot_taken) | slot_returned;

  ptw_first_one #(
    .WIDTH(WALKS),
    .IW(6)
  ) u_walk_choice (
    .bits(walk_candidates),
    .found(walk_next_valid),
    .index(walk_next)
  );

  ptw_first_one #(
    .WIDTH(SLOTS),
    .IW(7)
  ) u_slot_choice (
    .bits(slot_candidates),
    .found(slot_next_valid),
    .index(slot_next)
  );

  always_ff @(posedge clk) begin
    if (wipe) begin
      walk_free <= '1;
      slot_free <= '1;
      walk_free_valid <= 1'b0;
      slot_free_valid <= 1'b0;
    end else begin
      walk_free <= (walk_free & ~(admit ? walk_taken : '0)) | walk_returned | walk_released;
      slot_free <= (slot_free & ~(admit_new ? slot_taken : '0)) | slot_returned;
      if (admit || !walk_free_valid) begin
        walk_free_valid <= walk_next_valid;
      end
      if (admit_new || !slot_free_valid) begin
        slot_free_valid <= slot_next_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (admit || !walk_free_valid) begin
      walk_free_index <= walk_next;
    end
    if (admit_new || !slot_free_valid) begin
      slot_free_index <= slot_next;
    end
  end

  // RELEASE DELAY
  // A walk releases three cycles after it stops being joinable, so a join
  // decided in its last joinable cycle has written its head first.
  logic [2:0] ended;
  logic [5:0] ended_walk [3];
  logic [WALKS-1:0] ended_select;

  always_ff @(posedge clk) begin
    if (wipe) begin
      ended <= '0;
    end else begin
      ended <= {ended[1:0], update_valid && update_end};
    end
  end

  always_ff @(posedge clk) begin
    ended_walk[0] <= update_walk;
    ended_walk[1] <= ended_walk[0];
    ended_walk[2] <= ended_walk[1];
  end

  for (genvar w = 0; w < WALKS; w++) begin : g_ended
    assign ended_select[w] = ended[2] && ended_walk[2] == 6'(w);
  end

  // RELEASE
  // A walk without waiters is freed at once. One with waiters has its head
  // and tail read, is freed, and its list is appended to the replay chain.
  logic [WALKS-1:0] release_pending;
  logic [WALKS-1:0] release_select;
  logic release_found;
  logic release_reading;
  logic append_valid;
  logic [6:0] append_head;
  logic [6:0] append_tail;
  logic append_solo;
  logic append_write;

  logic [WALKS-1:0] release_pending_next;
  logic release_next_found;
  logic [5:0] release_next;
  logic [5:0] release_walk_read;
  logic [WALKS-1:0] release_freed;

  // The next walk to release is chosen a cycle ahead, from the pending set
  // after this cycle's choice, to keep the OR tree off the port arbitration.
  ptw_first_one #(
    .WIDTH(WALKS),
    .IW(6)
  ) u_release_choice (
    .bits(release_pending_next),
    .found(release_next_found),
    .index(release_next)
  );

  assign release_go = release_found && !release_reading && !append_valid && !join_now;

  for (genvar w = 0; w < WALKS; w++) begin : g_release
    assign release_select[w] = release_go && release_walk == 6'(w);
    assign release_freed[w] = release_reading && release_walk_read == 6'(w);
  end

  // The walk is freed in the cycle after its head and tail are read.
  assign walk_released = (ended_select & ~has_waiters) | release_freed;
  assign release_pending_next = (release_pending | (ended_select & has_waiters)) & ~release_select;

  always_ff @(posedge clk) begin
    if (wipe) begin
      release_pending <= '0;
      release_found <= 1'b0;
      release_reading <= 1'b0;
    end else begin
      release_pending <= release_pending_next;
      release_found <= release_next_found;
      release_reading <= release_go;
    end
  end

  always_ff @(posedge clk) begin
    release_walk <= release_next;
    release_walk_read <= release_walk;
  end

  // WALK STATE UPDATE
  logic [WALKS-1:0] alloc_select;
  logic [WALKS-1:0] update_select;
  logic [WALKS-1:0] end_select;
  logic [WALKS-1:0] join_select;

  for (genvar w = 0; w < WALKS; w++) begin : g_update
    assign alloc_select[w] = alloc_now && e3_walk == 6'(w);
    assign update_select[w] = update_valid && update_walk == 6'(w);
    assign end_select[w] = update_select[w] && update_end;
    assign join_select[w] = e4_join && e4_target_select[w];
    assign settled_select[w] = context_settled && context_settled_walk == 6'(w);
  end

  logic [WALKS-1:0] settled_select;
  logic [WALKS-1:0] context_hold;
  logic [WALKS-1:0] context_hold_next;
  logic [WALKS-1:0] joinable_next;
  logic [WALKS-1:0] context_next;
  logic [WALKS-1:0] page_2m_next;

  assign joinable_next = (joinable & ~end_select & ~walk_released) | (alloc_select & {WALKS{alloc_joinable}});

  // A walk past its context read is still joined on the region until its
  // context fill is visible to every lookup, since a lookup that read the
  // context cache before the fill neither hits it nor starts a second read.
  assign context_hold_next = (context_hold | (update_select & {WALKS{update_context}}))
                             & ~settled_select & ~alloc_select & ~walk_released;

  always_comb begin
    for (int w = 0; w < WALKS; w++) begin
      if (alloc_select[w]) begin
        context_next[w] = alloc_level == LEVEL_CONTEXT;
        page_2m_next[w] = alloc_page_2m;
      end else if (update_select[w]) begin
        context_next[w] = update_level == LEVEL_CONTEXT;
        page_2m_next[w] = update_context ? update_page_2m : page_2m[w];
      end else begin
        context_next[w] = level[w] == LEVEL_CONTEXT;
        page_2m_next[w] = page_2m[w];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (wipe) begin
      live <= '0;
      joinable <= '0;
      context_hold <= '0;
      has_waiters <= '0;
      join_on_region <= '0;
      join_on_upper <= '0;
      join_on_lower <= '0;
    end else begin
      live <= (live | alloc_select) & ~walk_released;
      joinable <= joinable_next;
      context_hold <= context_hold_next;
      has_waiters <= (has_waiters | join_select) & ~walk_released;
      join_on_region <= joinable_next & (context_next | context_hold_next);
      join_on_upper <= joinable_next & ~context_next & page_2m_next;
      join_on_lower <= joinable_next & ~context_next & ~page_2m_next;
    end
  end

  // Match fields are written for every lookup passing E3, because its
  // reserved walk is not live until the allocation at the same edge.
  always_ff @(posedge clk) begin
    for (int w = 0; w < WALKS; w++) begin
      if (e3_select[w]) begin
        match_region[w] <= e3_region;
        match_span[w] <= e3_span;
      end
      if (end_select[w]) begin
        faulted[w] <= update_fault;
      end
      if (alloc_select[w]) begin
        level[w] <= alloc_level;
        page_2m[w] <= alloc_page_2m;
        read_right[w] <= alloc_read;
        write_right[w] <= alloc_write;
      end else if (update_select[w]) begin
        level[w] <= update_level;
        if (update_context) begin
          page_2m[w] <= update_page_2m;
          read_right[w] <= update_read;
          write_right[w] <= update_write;
        end
      end
    end
  end

  assign engine_level = level[state_walk];
  assign engine_region = match_region[state_walk];
  assign engine_page_2m = page_2m[state_walk];
  assign engine_read_right = read_right[state_walk];
  assign engine_write_right = write_right[state_walk];

  // REPLAY CHAIN
  // Released lists are joined into one chain through the waiter links. The
  // chain's last waiter is known by its slot, since its link is stale.
  logic chain_valid;
  logic [6:0] chain_head;
  logic [6:0] chain_tail;
  logic head_pending;                    // the next head is the fetched link
  logic fetch_go;
  logic fetching;
  logic [6:0] fetch_slot;
  logic [63:0] waiter_rdata;
  logic waiter_wen;
  logic [6:0] waiter_waddr;
  logic [63:0] waiter_wdata;
  logic [63:0] waiter_wmask;
  logic append_take;
  logic [SLOTS-1:0] list_start;          // slot heads a released list
  logic [SLOTS-1:0] list_solo;           // fault flag of that list's walk
  logic fetch_solo;
  logic chain_solo;

  assign append_write = append_valid && chain_valid && !e4_join;
  assign append_take = append_valid && (!chain_valid || append_write);
  assign fetch_go = chain_valid && !head_pending && !append_valid && (!replay_valid || replay_admit);

  always_ff @(posedge clk) begin
    if (wipe) begin
      append_valid <= 1'b0;
      chain_valid <= 1'b0;
      head_pending <= 1'b0;
      fetching <= 1'b0;
      replay_valid <= 1'b0;
    end else begin
      if (release_reading) begin
        append_valid <= 1'b1;
      end else if (append_take) begin
        append_valid <= 1'b0;
      end

      if (append_valid && !chain_valid) begin
        chain_valid <= 1'b1;
      end else if (fetch_go && chain_head == chain_tail) begin
        chain_valid <= 1'b0;
      end

      if (fetch_go) begin
        head_pending <= chain_head != chain_tail;
      end else if (fetching) begin
        head_pending <= 1'b0;
      end

      fetching <= fetch_go;

      if (fetching) begin
        replay_valid <= 1'b1;
      end else if (replay_admit) begin
        replay_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (release_reading) begin
      append_head <= walk_rdata[WALK_HEAD_LSB +: 7];
      append_tail <= walk_rdata[WALK_TAIL_LSB +: 7];
      append_solo <= faulted[release_walk_read];
    end

    if (append_valid && !chain_valid) begin
      chain_head <= append_head;
      chain_tail <= append_tail;
    end else begin
      if (append_write) begin
        chain_tail <= append_tail;
      end
      if (fetching && head_pending) begin
        chain_head <= waiter_rdata[WAITER_LINK_LSB +: 7];
      end
    end

    if (fetch_go) begin
      fetch_slot <= chain_head;
    end

    if (fetching) begin
      replay_vpn <= waiter_rdata[WAITER_VPN_LSB +: 36];
      replay_region <= waiter_rdata[WAITER_REGION_LSB +: 9];
      replay_tag <= waiter_rdata[WAITER_TAG_LSB +: 12];
      replay_slot <= fetch_slot;
      replay_solo <= fetch_solo;
    end
  end

  // LIST MARKS
  // The waiters of one released list run again in one stretch of the chain,
  // so the head of each list carries the fault flag of its walk, and the
  // waiters behind it take the flag of the last head fetched.
  assign fetch_solo = list_start[fetch_slot] ? list_solo[fetch_slot] : chain_solo;

  always_ff @(posedge clk) begin
    if (wipe) begin
      list_start <= '0;
    end else begin
      for (int i = 0; i < SLOTS; i++) begin
        if (append_take && append_head == 7'(i)) begin
          list_start[i] <= 1'b1;
        end else if (fetching && fetch_slot == 7'(i)) begin
          list_start[i] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < SLOTS; i++) begin
      if (append_take && append_head == 7'(i)) begin
        list_solo[i] <= append_solo;
      end
    end
    if (fetching) begin
      chain_solo <= fetch_solo;
    end
  end

  // Joins write first: the append waits, as it is never urgent.
  assign waiter_wen = e4_join || append_write;
  assign waiter_waddr = e4_join ? e4_slot : chain_tail;
  assign waiter_wdata = e4_join ? {link, e4_tag, e4_region, e4_vpn} : {append_head, 57'h0};
  assign waiter_wmask = e4_join ? '1 : {7'h7f, 57'h0};

  // New misses wait while any released waiter is still to run again. The
  // flag is registered to keep the release OR tree off the admission path.
  logic replay_waiting;

  assign replay_waiting = replay_valid || fetching || chain_valid || append_valid || release_reading
                          || (|release_pending);

  always_ff @(posedge clk) begin
    if (wipe) begin
      replay_idle <= 1'b1;
    end else begin
      replay_idle <= !replay_waiting;
    end
  end

  assign table_empty = !replay_waiting && !(|live) && !(|ended);

  // REGISTER FILES
  ptw_regfile_tp #(
    .WORDS(64),
    .BITS(64)
  ) u_walk_ram (
    .clk(clk),
    .wen(walk_wen),
    .waddr(walk_waddr),
    .wdata(walk_wdata),
    .wmask(walk_wmask),
    .ren(walk_ren),
    .raddr(walk_raddr),
    .rdata(walk_rdata),
    .bist_cmd(bist_cmd),
    .bist_fail(bist_fail[0]),
    .bist_sig(bist_sig[31:0])
  );

  ptw_regfile_tp #(
    .WORDS(128),
    .BITS(64)
  ) u_waiter_ram (
    .clk(clk),
    .wen(waiter_wen),
    .waddr(waiter_waddr),
    .wdata(waiter_wdata),
    .wmask(waiter_wmask),
    .ren(fetch_go),
    .raddr(chain_head),
    .rdata(waiter_rdata),
    .bist_cmd(bist_cmd),
    .bist_fail(bist_fail[1]),
    .bist_sig(bist_sig[63:32])
  );

endmodule
