// Translation hub side: miss driver, response scoreboard and host read checks.
module ptw_tb_hub
  import ptw_model_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  output logic         miss_valid,
  input  logic         miss_ready,
  output logic [95:0]  miss_data,

  input  logic         rsp_valid,
  output logic         rsp_ready,
  input  logic [95:0]  rsp_data,

  input  logic         arvalid,
  input  logic         arready,
  input  logic [63:0]  araddr,
  input  logic         rready
);

  // SETTINGS
  ptw_image image;
  bit [51:0] ctx_base;        // the core's copy, as last loaded
  bit armed;
  bit noise;                  // random miss inputs while in reset
  int rsp_ready_pct;
  int gap_pct;                // idle cycles between misses
  bit check_reads;            // every host read belongs to an outstanding miss

  // MISS QUEUE
  bit [8:0] queue_region[$];
  bit [35:0] queue_vpn[$];
  bit [11:0] queue_tag[$];
  bit presenting;
  bit [95:0] present_word;
  bit [11:0] present_tag;
  bit tag_busy[4096];
  int tag_next;

  // OUTSTANDING MISSES BY TAG
  ptw_walk expected[int];
  longint accepted_at[int];
  longint answered_at[int];
  int latency_of[int];
  int leaf_watch[bit [63:0]][$];
  int line_need[bit [63:0]];

  // COUNTS SINCE THE LAST CORE RESET
  longint cycle;
  longint accepted;
  longint answered;
  longint faults;
  longint leaf_needed;
  longint leaf_reads;
  longint host_reads;

  // CHECK STATE
  int errors;
  bit rst_seen;
  bit hold_rsp;
  bit [95:0] hold_rsp_data;

  // DRIVE
  bit next_miss_valid;
  bit [95:0] next_miss_data;
  bit next_rsp_ready;

  initial begin
    armed = 0;
    noise = 0;
    rsp_ready_pct = 100;
    gap_pct = 0;
    check_reads = 1;
    ctx_base = '0;
    presenting = 0;
    present_word = '0;
    present_tag = '0;
    tag_next = 0;
    foreach (tag_busy[t])
      tag_busy[t] = 0;
    cycle = 0;
    accepted = 0;
    answered = 0;
    faults = 0;
    leaf_needed = 0;
    leaf_reads = 0;
    host_reads = 0;
    errors = 0;
    rst_seen = 0;
    hold_rsp = 0;
    hold_rsp_data = '0;
    next_miss_valid = 0;
    next_miss_data = '0;
    next_rsp_ready = 0;
    miss_valid = 0;
    miss_data = '0;
    rsp_ready = 0;
  end

  function automatic void fail(string message);
    errors++;
    if (errors <= 20)
      $display("ERROR hub @%0d: %s", cycle, message);
  endfunction

  // QUEUE A MISS
  function automatic int send(int region, bit [35:0] vpn);
    int tag = -1;
    for (int i = 0; i < 4096; i++) begin
      int candidate = (tag_next + i) % 4096;
      if (!tag_busy[candidate]) begin
        tag = candidate;
        break;
      end
    end
    if (tag < 0) begin
      fail("no free tag");
      return -1;
    end
    tag_next = (tag + 1) % 4096;
    tag_busy[tag] = 1;
    if (answered_at.exists(tag))
      answered_at.delete(tag);
    if (accepted_at.exists(tag))
      accepted_at.delete(tag);
    if (latency_of.exists(tag))
      latency_of.delete(tag);
    queue_region.push_back(9'(region));
    queue_vpn.push_back(vpn);
    queue_tag.push_back(12'(tag));
    return tag;
  endfunction

  function automatic int pending();
    return queue_tag.size() + int'(presenting);
  endfunction

  function automatic int outstanding();
    return expected.num();
  endfunction

  function automatic bit idle();
    return pending() == 0 && expected.num() == 0;
  endfunction

  function automatic bit is_answered(int tag);
    return answered_at.exists(tag);
  endfunction

  function automatic void list_outstanding();
    int shown = 0;
    foreach (expected[tag]) begin
      if (shown < 8)
        $display("  outstanding tag %0d accepted @%0d, expected 0x%024h", tag, accepted_at[tag], expected[tag].rsp);
      shown++;
    end
    if (shown > 8)
      $display("  ... %0d outstanding in all", shown);
  endfunction

  function automatic void forget_all();
    foreach (expected[tag])
      tag_busy[tag] = 0;
    foreach (queue_tag[i])
      tag_busy[queue_tag[i]] = 0;
    if (presenting)
      tag_busy[present_tag] = 0;
    expected.delete();
    leaf_watch.delete();
    line_need.delete();
    queue_region.delete();
    queue_vpn.delete();
    queue_tag.delete();
    presenting = 0;
    accepted = 0;
    answered = 0;
    faults = 0;
    leaf_needed = 0;
    leaf_reads = 0;
    host_reads = 0;
    hold_rsp = 0;
  endfunction

  function automatic void accept();
    int tag = int'(present_tag);
    ptw_walk walk = ptw_model::walk(image, ctx_base, present_word[44:36], present_word[35:0], present_tag);
    expected[tag] = walk;
    accepted_at[tag] = cycle;
    accepted++;
    foreach (walk.lines[i]) begin
      if (line_need.exists(walk.lines[i]))
        line_need[walk.lines[i]]++;
      else
        line_need[walk.lines[i]] = 1;
    end
    if (walk.reaches_leaf)
      leaf_watch[walk.leaf_line].push_back(tag);
    presenting = 0;
  endfunction

  // Expected response of an outstanding miss walked again from the current image.
  function automatic void reexpect(int tag);
    ptw_walk walk;
    ptw_walk old;
    if (!expected.exists(tag)) begin
      fail($sformatf("tag %0d has no outstanding miss to walk again", tag));
      return;
    end
    old = expected[tag];
    walk = ptw_model::walk(image, ctx_base, old.region, old.vpn, 12'(tag));
    foreach (walk.lines[i]) begin
      if (line_need.exists(walk.lines[i]))
        line_need[walk.lines[i]]++;
      else
        line_need[walk.lines[i]] = 1;
    end
    foreach (old.lines[i]) begin
      line_need[old.lines[i]]--;
      if (line_need[old.lines[i]] == 0)
        line_need.delete(old.lines[i]);
    end
    if (old.reaches_leaf && leaf_watch.exists(old.leaf_line))
      foreach (leaf_watch[old.leaf_line][i])
        if (leaf_watch[old.leaf_line][i] == tag) begin
          leaf_watch[old.leaf_line].delete(i);
          break;
        end
    if (walk.reaches_leaf)
      leaf_watch[walk.leaf_line].push_back(tag);
    expected[tag] = walk;
  endfunction

  function automatic void answer(bit [95:0] word);
    int tag = int'(word[57:46]);
    ptw_walk walk;
    if (!expected.exists(tag)) begin
      fail($sformatf("response 0x%024h for tag %0d, which has no outstanding miss", word, tag));
      return;
    end
    walk = expected[tag];
    if (word !== walk.rsp)
      fail($sformatf("tag %0d: response 0x%024h, expected 0x%024h (fault %0d, expected %0d)", tag, word, walk.rsp, word[45:43], walk.rsp[45:43]));
    foreach (walk.lines[i]) begin
      line_need[walk.lines[i]]--;
      if (line_need[walk.lines[i]] == 0)
        line_need.delete(walk.lines[i]);
    end
    if (walk.reaches_leaf) begin
      leaf_needed++;
      if (leaf_watch.exists(walk.leaf_line)) begin
        foreach (leaf_watch[walk.leaf_line][i])
          if (leaf_watch[walk.leaf_line][i] == tag) begin
            leaf_watch[walk.leaf_line].delete(i);
            break;
          end
        if (leaf_watch[walk.leaf_line].size() == 0)
          leaf_watch.delete(walk.leaf_line);
      end
    end
    if (word[45:43] != 0)
      faults++;
    expected.delete(tag);
    tag_busy[tag] = 0;
    answered++;
    answered_at[tag] = cycle;
  endfunction

  // First cycle with m_axi_arvalid high for a leaf read that a miss waits for.
  function automatic void watch_leaf(bit [63:0] address);
    bit [63:0] key = line_of(address);
    if (!leaf_watch.exists(key))
      return;
    foreach (leaf_watch[key][i]) begin
      int tag = leaf_watch[key][i];
      if (!latency_of.exists(tag))
        latency_of[tag] = int'(cycle - accepted_at[tag]);
    end
  endfunction

  always @(posedge clk) begin
    bit [63:0] key;
    bit [95:0] word;
    cycle <= cycle + 1;

    if (armed) begin
      // outputs held low in reset
      if (!rst_seen && (miss_ready || rsp_valid || arvalid || rready))
        fail($sformatf("output high after a core reset edge: miss_ready %0d rsp_valid %0d m_axi_arvalid %0d m_axi_rready %0d",
                       miss_ready, rsp_valid, arvalid, rready));

      if (hold_rsp && (!rsp_valid || rsp_data !== hold_rsp_data))
        fail($sformatf("rsp_valid dropped or rsp_data changed before rsp_ready (was 0x%024h)", hold_rsp_data));

      if (!rst_n) begin
        forget_all();
      end else begin
        if (miss_valid && miss_ready && presenting)
          accept();
        if (rsp_valid && rsp_ready)
          answer(rsp_data);
        if (arvalid)
          watch_leaf(araddr);
        if (arvalid && arready) begin
          key = line_of(araddr);
          host_reads++;
          if (image.kind_of(araddr) == KIND_LEAF)
            leaf_reads++;
          if (check_reads && !line_need.exists(key))
            fail($sformatf("host read of 0x%0h (%s) that no outstanding miss needs", araddr, kind_name(image.kind_of(araddr))));
        end
      end
      hold_rsp = rst_n && rsp_valid && !rsp_ready;
      hold_rsp_data = rsp_data;
    end
    rst_seen = rst_n;

    // next inputs
    if (!rst_n || !armed) begin
      next_miss_valid = noise ? 1'($urandom) : 1'b0;
      next_miss_data = {$urandom, $urandom, $urandom};
      next_rsp_ready = noise ? 1'($urandom) : 1'b0;
    end else begin
      if (!presenting && queue_tag.size() > 0 && $urandom_range(99) >= gap_pct) begin
        word = {$urandom, $urandom, $urandom};
        word[35:0] = queue_vpn.pop_front();
        word[44:36] = queue_region.pop_front();
        word[56:45] = queue_tag.pop_front();
        present_word = word;
        present_tag = word[56:45];
        presenting = 1;
      end
      next_miss_valid = presenting;
      next_miss_data = presenting ? present_word : {$urandom, $urandom, $urandom};
      next_rsp_ready = ($urandom_range(99) < rsp_ready_pct);
    end
  end

  always @(negedge clk) begin
    miss_valid <= next_miss_valid;
    miss_data <= next_miss_data;
    rsp_ready <= next_rsp_ready;
  end

endmodule
