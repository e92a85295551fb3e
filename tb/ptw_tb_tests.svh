// Test sequences of ptw_tb, included in the module.

  // ---------------------------------------------------------------- TRAFFIC FEEDER

  bit feeding;
  int feed_depth;
  int feed_region[$];
  bit [35:0] feed_base[$];
  bit [35:0] feed_mask[$];

  function automatic void feed_clear();
    feed_region.delete();
    feed_base.delete();
    feed_mask.delete();
  endfunction

  function automatic void feed_add(int region, bit [35:0] base, bit [35:0] mask);
    feed_region.push_back(region);
    feed_base.push_back(base);
    feed_mask.push_back(mask);
  endfunction

  initial begin
    int i;
    feeding = 0;
    feed_depth = 4;
    forever begin
      @(negedge clk_core);
      if (feeding && rst_core_n && feed_region.size() > 0)
        while (u_hub.pending() < feed_depth) begin
          i = $urandom_range(feed_region.size() - 1);
          void'(u_hub.send(feed_region[i], feed_base[i] | (36'({$urandom, $urandom}) & feed_mask[i])));
        end
    end
  end

  // Four regions, one of each kind, with mapped spans and a few faults; fed in rotation.
  function automatic void traffic_regions(int first);
    bit [35:0] spans[$];
    feed_clear();

    // 4 KB pages, four levels
    spans = '{vpn_of(1, 1, 0, 0), vpn_of(1, 1, 1, 0), vpn_of(1, 1, 2, 0), vpn_of(1, 1, 3, 0)};
    region_with_spans(first, 0, 0, 2'b11, spans);
    tables.unmap(first, vpn_of(1, 1, 3, 7), 1);
    foreach (spans[i])
      feed_add(first, spans[i], 36'h1FF);
    feed_add(first, vpn_of(1, 1, 9, 0), 36'h1FF);          // level-2 entry not present

    // 2 MB pages, four levels
    tables.region(first + 1, 1, 1, 0, 2'b01);
    for (int p = 0; p < 64; p++)
      tables.map_random(first + 1, vpn_of(2, 3, p, 0));
    feed_add(first + 1, vpn_of(2, 3, 0, 0), 36'h7FFF);

    // 4 KB pages, three levels
    spans = '{vpn_of(0, 4, 0, 0), vpn_of(0, 4, 1, 0)};
    region_with_spans(first + 2, 0, 1, 2'b10, spans);
    feed_add(first + 2, vpn_of(0, 4, 0, 0), 36'h3FF);
    feed_add(first + 2, vpn_of(1, 4, 0, 0), 36'h1FF);      // out of range

    // 2 MB pages, three levels
    tables.region(first + 3, 1, 1, 1, 2'b11);
    for (int p = 0; p < 32; p++)
      tables.map_random(first + 3, vpn_of(0, 6, p, 0));
    feed_add(first + 3, vpn_of(0, 6, 0, 0), 36'h3FFF);
  endfunction

  task automatic run_traffic(int cycles, string what);
    feeding = 1;
    core_cycles(cycles);
    feeding = 0;
    wait_idle(what);
  endtask

  task automatic host_plain();
    u_host.latency = 192;
    u_host.jitter = 0;
    u_host.beat_gap = 0;
    u_host.shuffle = 0;
    u_host.ar_stall_pct = 0;
    u_hub.rsp_ready_pct = 100;
    u_hub.gap_pct = 0;
  endtask

  task automatic host_rough();
    u_host.jitter = 48;
    u_host.beat_gap = 1;
    u_host.shuffle = 1;
    u_host.ar_stall_pct = 20;
    u_hub.rsp_ready_pct = 70;
    u_hub.gap_pct = 30;
  endtask

  // ---------------------------------------------------------------- WORKLOAD

  task automatic test_workload();
    int region = 10;
    int span_count = 32;
    int window = 5000;
    bit [35:0] spans[$];
    counts_t prior;
    longint leaf_start;
    longint leaf_end;
    longint joins_before;
    longint joins_after;
    int rate;

    host_plain();
    for (int s = 0; s < span_count; s++)
      spans.push_back(vpn_of(3, 5, s, 0));
    region_with_spans(region, 0, 0, 2'b11, spans);

    // warm both cache levels
    void'(u_hub.send(region, spans[0] | 36'd1));
    wait_idle("workload warm-up");
    for (int s = 1; s < span_count; s++)
      void'(u_hub.send(region, spans[s] | 36'd1));
    wait_idle("workload warm-up");
    check_counters("workload warm-up");
    read_joins(joins_before);
    snapshot(prior);

    // sustained double hits
    feed_clear();
    foreach (spans[s])
      feed_add(region, spans[s], 36'h1FF);
    feed_depth = 4;
    feeding = 1;
    core_cycles(1500);
    leaf_start = u_hub.leaf_reads;
    core_cycles(window);
    leaf_end = u_hub.leaf_reads;
    feeding = 0;
    wait_idle("workload drain");

    rate = int'((leaf_end - leaf_start) * 1000 / window);
    $display("FIGURE leaf_reads_per_kcycle %0d", rate);
    if (rate < 250)
      fail($sformatf("%0d leaf reads per 1,000 cycles over %0d cycles of double hits; Performance: at least 250", rate, window));
    expect_reads(prior, "workload traffic of double hits", 0, 0, 0, 0, -1);
    read_joins(joins_after);
    if (joins_after != joins_before)
      fail($sformatf("JOINS rose by %0d in traffic of double hits, which never join", joins_after - joins_before));
    check_counters("workload");
  endtask

  // ---------------------------------------------------------------- LATENCY

  task automatic test_latency();
    int ra = 20;
    int rb = 21;
    int rc = 22;
    bit [35:0] span_a = vpn_of(1, 2, 3, 0);
    bit [35:0] span_b = vpn_of(1, 2, 4, 0);
    bit [35:0] spans[$];
    counts_t prior;
    longint joins_before;
    longint joins_after;
    int tags[$];
    int tag;
    int tag_a;
    int tag_b;
    int worst = 0;
    int isolated = 0;
    int latency;

    host_plain();
    spans = '{span_a, span_b};
    region_with_spans(ra, 0, 0, 2'b11, spans);
    tables.region(rb, 1, 1, 1, 2'b11);
    for (int p = 0; p < 16; p++)
      tables.map_random(rb, vpn_of(0, 5, p, 0));
    spans = '{vpn_of(7, 7, 7, 0)};
    region_with_spans(rc, 0, 0, 2'b01, spans);

    void'(u_hub.send(ra, span_a | 36'd1));
    void'(u_hub.send(ra, span_b | 36'd1));
    void'(u_hub.send(rb, vpn_of(0, 5, 0, 0)));
    wait_idle("latency warm-up");

    // isolated double hits, accepted on both clk_ctrl phases
    for (int i = 0; i < 12; i++) begin
      core_cycles(20 + i % 2);
      snapshot(prior);
      send_at_negedge(ra, (i % 2 == 1 ? span_a : span_b) | 36'(100 + i), tag);
      wait_tag(tag, "isolated double hit");
      wait_idle("isolated double hit");
      expect_reads(prior, "isolated double hit", 0, 0, 0, 0, 1);
      latency = u_hub.latency_of.exists(tag) ? u_hub.latency_of[tag] : 1000;
      if (latency > worst)
        worst = latency;
      if (i == 0)
        isolated = latency;

      // Hold the edge to the 7-edge limit and to the first isolated hit, not
      // to a count of lookup stages, so a stage added later needs no change.
      if (latency > 7)
        fail($sformatf("double hit accepted @%0d: leaf m_axi_arvalid at edge %0d after acceptance, limit 7",
                       u_hub.accepted_at[tag], latency));
      if (latency != isolated)
        fail($sformatf("double hit accepted @%0d: leaf m_axi_arvalid at edge %0d after acceptance, the first isolated one at edge %0d; Performance: a fixed edge without other traffic",
                       u_hub.accepted_at[tag], latency, isolated));
    end
    $display("FIGURE double_hit_cycles %0d", worst);

    // 2 MB region hitting its upper level goes straight to the leaf
    for (int i = 0; i < 4; i++) begin
      core_cycles(25);
      snapshot(prior);
      send_at_negedge(rb, vpn_of(0, 5, 1 + i, 3), tag);
      wait_idle("2 MB upper hit");
      expect_reads(prior, "2 MB region upper hit", 0, 0, 0, 0, 1);
      note($sformatf("2 MB upper hit: leaf AR at edge %0d after acceptance", u_hub.latency_of.exists(tag) ? u_hub.latency_of[tag] : -1));
    end

    // O1: back-to-back misses to one warm span, each within 7 cycles and never joined
    for (int n = 2; n <= 8; n++) begin
      core_cycles(20);
      snapshot(prior);
      read_joins(joins_before);
      tags.delete();
      @(negedge clk_core);
      for (int j = 0; j < n; j++)
        tags.push_back(u_hub.send(ra, span_a | 36'(200 + 10 * n + j)));
      wait_idle("back-to-back double hits");
      expect_reads(prior, $sformatf("%0d back-to-back double hits", n), 0, 0, 0, 0, n);
      read_joins(joins_after);
      if (joins_after != joins_before)
        fail($sformatf("%0d back-to-back double hits: JOINS rose by %0d; a miss that hits both levels never joins", n, joins_after - joins_before));
      foreach (tags[j]) begin
        latency = u_hub.latency_of.exists(tags[j]) ? u_hub.latency_of[tags[j]] : 1000;
        if (latency > 7)
          fail($sformatf("back-to-back double hit %0d of %0d: leaf AR %0d edges after acceptance, limit 7", j + 1, n, latency));
        if (j > 0 && u_hub.accepted_at[tags[j]] != u_hub.accepted_at[tags[j - 1]] + 1)
          fail($sformatf("back-to-back double hit %0d of %0d accepted @%0d, previous @%0d; Performance: one miss accepted in every cycle",
                         j + 1, n, u_hub.accepted_at[tags[j]], u_hub.accepted_at[tags[j - 1]]));
      end
    end

    // mixed spans and regions, back to back
    core_cycles(20);
    snapshot(prior);
    tags.delete();
    @(negedge clk_core);
    for (int j = 0; j < 8; j++) begin
      case (j % 3)
        0: tags.push_back(u_hub.send(ra, span_a | 36'(300 + j)));
        1: tags.push_back(u_hub.send(ra, span_b | 36'(300 + j)));
        default: tags.push_back(u_hub.send(rb, vpn_of(0, 5, 8 + j, j)));
      endcase
    end
    wait_idle("mixed back-to-back double hits");
    expect_reads(prior, "mixed back-to-back double hits", 0, 0, 0, 0, 8);
    foreach (tags[j]) begin
      latency = u_hub.latency_of.exists(tags[j]) ? u_hub.latency_of[tags[j]] : 1000;
      if (latency > 7)
        fail($sformatf("mixed back-to-back miss %0d: leaf AR %0d edges after acceptance, limit 7", j, latency));
    end

    // (d) cold four-level walk, then a double hit that answers first
    core_cycles(20);
    snapshot(prior);
    send_at_negedge(rc, vpn_of(7, 7, 7, 5), tag_a);
    send_at_negedge(ra, span_a | 36'd400, tag_b);
    wait_idle("out-of-order responses");
    expect_reads(prior, "cold walk and double hit", 1, 1, 1, 1, 2);
    if (!(u_hub.is_answered(tag_a) && u_hub.is_answered(tag_b) && u_hub.answered_at[tag_b] < u_hub.answered_at[tag_a]))
      fail("double hit behind a cold walk was not answered first (Performance, Walk sharing and ordering: responses in any order)");
    latency = u_hub.latency_of.exists(tag_b) ? u_hub.latency_of[tag_b] : 1000;
    if (latency > 7)
      fail($sformatf("double hit behind a cold walk: leaf AR %0d edges after acceptance, limit 7", latency));
    check_counters("latency");
  endtask

  // ---------------------------------------------------------------- BIST

  longint bist_ready_at_rise;
  longint ready_before[2];          // last miss_ready cycle one and two edges ago

  // Stuck read bit that the run's plusargs plant in a macro model
  int fault_index;                  // BIST index of that macro, -1 for none
  int fault_row;                    // -1 for every row
  int fault_bit;
  int fault_value;

  // bist_done follows the core's end of the run at the next clk_ctrl edge,
  // up to two clk_core cycles later, and miss_ready may rise in between. So
  // the run is taken to end two cycles before the pin rises.
  always @(posedge clk_core) begin
    ready_before[0] <= miss_ready ? cycle : last_miss_ready_cycle;
    ready_before[1] <= ready_before[0];
    if (bist_done && !bist_done_seen)
      bist_ready_at_rise <= ready_before[1];
  end

  // BIST PINS ON CLK_CTRL
  // The pins are sampled between clk_core edges, so a change is placed at
  // the rising edge before the sample also on a zero-delay netlist. clk_ctrl
  // is high after a rising clk_core edge exactly when that edge was also a
  // clk_ctrl edge.
  bit bist_pins_sampled;
  logic bist_done_last;
  logic bist_fail_last;
  int bist_core_only_changes;

  initial begin
    bist_pins_sampled = 0;
    bist_core_only_changes = 0;
  end

  always @(negedge clk_core) begin
    if (watch_bist_pins) begin
      if (bist_pins_sampled && (bist_done !== bist_done_last || bist_fail !== bist_fail_last) && clk_ctrl !== 1'b1) begin
        bist_core_only_changes++;
        fail($sformatf("bist_done %b->%b, bist_fail %b->%b at the clk_core edge @%0d, which is not a clk_ctrl edge (the BIST pins are registered on clk_ctrl)",
                       bist_done_last, bist_done, bist_fail_last, bist_fail, cycle));
      end
      if (bist_done === 1'b1 && bist_fail !== (fault_index >= 0))
        fail($sformatf("bist_fail %b while bist_done is 1, expected the run's result %0d", bist_fail, fault_index >= 0));
      bist_done_last = bist_done;
      bist_fail_last = bist_fail;
      bist_pins_sampled = 1;
    end
  end

  // A faulted run expects the fail bit and a changed signature of the macro at
  // fault_index alone, with its stuck read bit from the same plusargs.
  task automatic check_bist_results(string what);
    bit [31:0] status;
    bit failing = fault_index >= 0;
    bit [31:0] expected;
    reg_expect(REG_BIST_STATUS, failing ? 32'h6 : 32'h2, {what, ": BIST_STATUS"});
    reg_expect(REG_BIST_FAIL_MAP, failing ? 32'h1 << fault_index : 32'h0, {what, ": BIST_FAIL_MAP"});
    for (int i = 0; i < 22; i++) begin
      string label = $sformatf("%s: BIST_SIG[%0d] against March C- with both backgrounds", what, i);
      expected = ptw_model::bist_expected(i);
      if (i == fault_index) begin
        expected = march_signature(i, 1);
        label = {label, " and the stuck bit"};
      end
      reg_expect(REG_BIST_SIG + 12'(4 * i), expected, label);
    end
    reg_read(REG_STATUS, status);
    if (!status[ST_BIST_DONE] || status[ST_BIST_FAIL] != failing || status[ST_BIST_RUNNING])
      fail($sformatf("%s: STATUS 0x%08h, expected bist_done 1, bist_fail %0d, bist_running 0", what, status, failing));
    if (bist_done !== 1'b1 || bist_fail !== failing)
      fail($sformatf("%s: bist_done %b bist_fail %b, expected 1 and %0d", what, bist_done, bist_fail, failing));
  endtask

  // Signature of one macro after March C- with both backgrounds, with or
  // without the planted stuck bit.
  function automatic bit [31:0] march_signature(int index, bit faulty);
    int words;
    int bits;
    bit [31:0] signature = '0;
    ptw_model::macro_shape(index, words, bits);
    for (int background = 0; background < 2; background++)
      for (int element = 1; element <= 5; element++)
        for (int step = 0; step < words; step++) begin
          int address = (element == 3 || element == 4) ? words - 1 - step : step;
          bit invert = element == 2 || element == 4;
          for (int s = (bits + 31) / 32 - 1; s >= 0; s--) begin
            bit [31:0] slice = ptw_model::background_slice(background == 1, invert, address);
            if (faulty && (fault_row < 0 || fault_row == address) && fault_bit / 32 == s)
              slice[fault_bit % 32] = 1'(fault_value);
            signature = ptw_model::misr_step(signature, slice);
          end
        end
    return signature;
  endfunction

  // A BIST run from the register or the pin; returns cycles from the request to bist_done.
  task automatic run_bist(bit by_pin, string what, output int measured, input bit from_idle, input int probe_region = -1, input bit [35:0] probe_vpn = '0);
    int rises = bist_done_rises;
    bit was_done = bist_done;
    longint start;
    longint done;
    longint waited = 0;
    bit [31:0] value;
    bit [31:0] status;
    int probe = -1;

    if (by_pin) begin
      @(posedge clk_ctrl);
      @(negedge clk_core);
      bist_start = 1;
      @(posedge clk_ctrl);
      start = cycle;
      ctrl_cycles(2);
      @(negedge clk_core);
      bist_start = 0;
    end else begin
      reg_write(REG_CMD, OP_BIST);
      start = u_axil.last_write_cycle;
    end

    // a miss offered during the run is taken only after it
    if (probe_region >= 0) begin
      core_cycles(40);
      probe = u_hub.send(probe_region, probe_vpn);
    end

    while (bist_done_rises == rises) begin
      @(posedge clk_core);
      waited++;
      if (waited > 25000) begin
        fail($sformatf("%s: bist_done did not rise", what));
        measured = 0;
        return;
      end
    end
    done = bist_done_rise_cycle;
    measured = int'(done - start);
    wait_command(what, status);
    reg_read(REG_BIST_CYCLES, value);
    $display("%s: bist_done %0d cycles after the request, BIST_CYCLES %0d", what, measured, value);

    if (value > 32'(measured))
      fail($sformatf("%s: BIST_CYCLES %0d exceeds the %0d cycles from the request to bist_done", what, value, measured));
    if (from_idle && (value < 32'(ptw_model::march_cycles()) || value >= 6000))
      fail($sformatf("%s: BIST_CYCLES %0d from idle; Memory test: the march takes 5,120 cycles and the run stays under 6,000", what, value));
    if (bist_ready_at_rise > done - longint'(value) + 1)
      fail($sformatf("%s: miss_ready high @%0d, after the core took the command (@%0d); BIST keeps miss_ready low throughout",
                     what, bist_ready_at_rise, done - longint'(value)));
    if (was_done && (bist_done_fall_cycle < start || bist_done_fall_cycle > done))
      fail($sformatf("%s: bist_done fell @%0d, not between the request @%0d and the end @%0d", what, bist_done_fall_cycle, start, done));
    if (probe >= 0) begin
      wait_tag(probe, what);
      if (u_hub.accepted_at.exists(probe) && u_hub.accepted_at[probe] < done - 1)
        fail($sformatf("%s: miss offered during the run accepted @%0d, more than one clk_ctrl cycle before bist_done @%0d", what, u_hub.accepted_at[probe], done));
    end
    check_bist_results(what);
  endtask

  // A bist_start pulse after `delay` clk_ctrl edges, seen high at the two edges that follow.
  task automatic bist_pulse(int delay = 0);
    ctrl_cycles(delay);
    @(negedge clk_core);
    bist_start = 1;
    ctrl_cycles(2);
    @(negedge clk_core);
    bist_start = 0;
  endtask

  // The run of a bist_start edge that came while a command was busy must
  // follow that command, and the edge must not set cmd_overrun.
  task automatic expect_held_run(int rises, longint edge_cycle, string what);
    bit [31:0] status;
    while (bist_done_rises == rises && cycle < edge_cycle + 20000)
      @(posedge clk_core);
    if (bist_done_rises == rises)
      fail($sformatf("%s: bist_done did not rise within 20,000 cycles of the bist_start edge (the run must start once the command has finished)", what));
    wait_command(what, status);
    if (status[ST_CMD_OVERRUN]) begin
      fail($sformatf("%s: STATUS 0x%08h, cmd_overrun set (a bist_start edge never sets it)", what, status));
      reg_write(REG_STATUS, 32'h0000_0100);
    end
    if (bist_done_rises != rises)
      check_bist_results(what);
  endtask

  task automatic bist_edges_while_busy();
    bit [31:0] status;
    longint released;
    longint edge_cycle;
    int rises;

    // during the sweep after a core reset, while the reissued LOAD is due
    rises = bist_done_rises;
    core_reset(4);
    released = cycle;
    reg_read(REG_STATUS, status);
    if (!status[ST_CMD_BUSY])
      fail($sformatf("STATUS 0x%08h during the sweep after a core reset; cmd_busy must be 1 while the reissued LOAD is due", status));
    while (cycle < released + 53)
      @(posedge clk_core);
    edge_cycle = cycle;
    bist_pulse();
    expect_held_run(rises, edge_cycle, "bist_start edge during the sweep after a core reset");
    wait_intake("after a held bist_start edge");

    // while software runs FLUSH and INVALIDATE
    rises = bist_done_rises;
    reg_write(REG_CMD, OP_FLUSH);
    edge_cycle = cycle;
    bist_pulse();
    expect_held_run(rises, edge_cycle, "bist_start edge during FLUSH");
    rises = bist_done_rises;
    reg_write(REG_CMD, {7'h0, 9'd5, 13'h0, 3'(OP_INVALIDATE)});
    edge_cycle = cycle;
    bist_pulse();
    expect_held_run(rises, edge_cycle, "bist_start edge during INVALIDATE");

    // LOAD written with the pin first seen high at its AW and W handshake,
    // then one and two clk_ctrl edges later
    for (int delay = 0; delay <= 2; delay++) begin
      bit ok;
      core_cycles(20);
      @(posedge clk_ctrl);
      rises = bist_done_rises;
      edge_cycle = cycle;
      // The write drives AW and W after the next clk_ctrl edge, so its
      // handshake is at the edge after that one.
      fork
        u_axil.write(REG_CMD, OP_LOAD, 4'hF, ok);
        bist_pulse(delay + 1);
      join
      if (u_axil.last_write_cycle != edge_cycle + 4)
        fail($sformatf("LOAD write: AW and W taken %0d clk_core cycles after the fork, the pin timing of this case assumes 4", u_axil.last_write_cycle - edge_cycle));
      expect_held_run(rises, edge_cycle, $sformatf("bist_start seen high %0d clk_ctrl edges after the handshake of a LOAD write", delay));
    end
    wait_intake("after bist_start edges while busy");
  endtask

  // Runs behind a leaf read whose latency differs by one cycle, so that the
  // core ends the runs at both phases of clk_ctrl.
  task automatic bist_end_phases(int region, bit [35:0] span);
    int measured;
    int tag;
    for (int run = 0; run < 4; run++) begin
      bit by_pin = run >= 2;
      u_host.latency = 192 + run % 2;
      core_cycles(10);
      @(posedge clk_ctrl);
      @(negedge clk_core);
      tag = u_hub.send(region, span | 36'(40 + run));
      run_bist(by_pin, $sformatf("BIST by %s behind a leaf read of %0d cycles", by_pin ? "pin" : "register", u_host.latency), measured, 0);
      wait_idle("BIST behind a leaf read");
    end
    host_plain();
    note($sformatf("%0d changes of bist_done or bist_fail at clk_core edges that are not clk_ctrl edges", bist_core_only_changes));
  endtask

  task automatic test_bist();
    int measured;
    int worst = 0;
    int ra = 30;
    bit [35:0] span = vpn_of(4, 4, 4, 0);
    counts_t prior;
    int tag;
    longint released_at;
    bit [31:0] value;
    ptw_tables tables_high;

    host_plain();
    // The region's four tables are the top pages of the address space, so
    // the pointers that its walks fill have their high bits set when a
    // memory test starts after them.
    tables_high = new(image, BASE, 64'h000F_FFFF_FFFF_C000, 64'(seed) * 11 + 7);
    tables_high.region(ra, 1, 0, 0, 2'b11);
    tables_high.map_table(ra, span);
    traffic_regions(32);

    // from idle by register, a warm region then walked cold (L5)
    void'(u_hub.send(ra, span | 36'd1));
    wait_idle("BIST warm-up");
    snapshot(prior);
    run_bist(0, "BIST by register from idle", measured, 1, ra, span | 36'd2);
    wait_idle("BIST by register");
    expect_reads(prior, "first miss after BIST (its context must be fetched)", 1, 1, 1, 1, 1);
    if (measured > worst)
      worst = measured;

    // from idle by pin
    void'(u_hub.send(ra, span | 36'd3));
    wait_idle("BIST warm-up");
    snapshot(prior);
    run_bist(1, "BIST by pin from idle", measured, 1, ra, span | 36'd4);
    wait_idle("BIST by pin");
    expect_reads(prior, "first miss after BIST by pin", 1, 1, 1, 1, 1);
    if (measured > worst)
      worst = measured;
    $display("FIGURE bist_cycles %0d", worst);

    // a control reset alone keeps the results
    ctrl_reset(2);
    if (bist_done !== 1'b1)
      fail("bist_done fell on a control reset alone; it comes from the core and keeps its value");
    check_bist_results("BIST results after a control reset alone");
    load(BASE, ATTR);

    // L4: BIST in mid-traffic, by register and by pin
    host_rough();
    feeding = 1;
    core_cycles(800);
    run_bist(0, "BIST by register in mid-traffic", measured, 0);
    core_cycles(600);
    feeding = 0;
    wait_idle("BIST by register in mid-traffic");
    check_counters("BIST by register in mid-traffic");
    feeding = 1;
    core_cycles(800);
    run_bist(1, "BIST by pin in mid-traffic", measured, 0);
    core_cycles(600);
    feeding = 0;
    wait_idle("BIST by pin in mid-traffic");
    check_counters("BIST by pin in mid-traffic");
    host_plain();

    // (c) BIST requested 0 to 2 cycles after a miss accepted on an idle block
    for (int d = 0; d <= 2; d++) begin
      longint edge_ctrl;
      int bist_rises = bist_done_rises;
      core_cycles(10);
      @(posedge clk_ctrl);
      edge_ctrl = cycle;
      core_cycles(2 - d);
      @(negedge clk_core);
      tag = u_hub.send(ra, span | 36'(10 + d));
      while (cycle < edge_ctrl + 2)
        @(posedge clk_core);
      @(negedge clk_core);
      bist_start = 1;
      ctrl_cycles(3);
      @(negedge clk_core);
      bist_start = 0;
      wait_tag(tag, "miss just before BIST", 12000);
      while (bist_done_rises == bist_rises && cycle < edge_ctrl + 20000)
        @(posedge clk_core);
      if (u_hub.accepted_at.exists(tag))
        note($sformatf("miss accepted @%0d, bist_start sampled @%0d", u_hub.accepted_at[tag], edge_ctrl + 4));
      wait_idle("BIST just after a miss");
      check_bist_results($sformatf("BIST %0d cycles after a miss", d));
    end
    check_counters("BIST");

    bist_end_phases(ra, span);
    bist_edges_while_busy();
    check_counters("BIST with held bist_start edges");

    // a core reset clears the results
    core_reset(4);
    core_cycles(4);
    if (bist_done !== 1'b0 || bist_fail !== 1'b0)
      fail($sformatf("bist_done %b bist_fail %b after rst_core_n; both must be 0", bist_done, bist_fail));
    reg_expect(REG_BIST_STATUS, 32'h0, "BIST_STATUS after a core reset");
    reg_expect(REG_BIST_CYCLES, 32'h0, "BIST_CYCLES after a core reset");
    reg_expect(REG_BIST_SIG + 12'h10, 32'h0, "BIST_SIG[4] after a core reset");
    wait_intake("after a core reset");
    void'(u_hub.send(ra, span | 36'd20));
    wait_idle("after a core reset");
    check_counters("after a core reset");

    bist_behind_joined_burst();
  endtask

  // BIST written right behind 120 misses to distinct pages of one cold 2 MB
  // span, while their shared walk is still reading. That walk ends without a
  // fill because the command waits, so the other 119 misses walk again on
  // their own, and the quiesce grows to several cold walks.
  task automatic bist_behind_joined_burst();
    int region = 40;
    bit [35:0] span = vpn_of(5, 6, 7, 0);
    int burst = 120;
    int limit = 20000;             // whole BIST run, clk_core cycles
    int sweep = 256;
    int pages[$];
    int tags[$];
    int rises;
    longint joins_start;
    longint joins_end;
    longint write_cycle;
    longint done;
    longint taken;
    longint last_answer = 0;
    longint waited = 0;
    int measured;
    int quiesce;
    bit [31:0] status;
    bit [31:0] value;
    counts_t prior;

    // nothing cached, a fresh four-level 4 KB region
    host_plain();
    command(OP_FLUSH, 0, "FLUSH before the joined burst");
    region_with_spans(region, 0, 0, 2'b11, '{span});
    for (int p = 0; p < 512; p++)
      pages.push_back(p);
    pages.shuffle();
    read_joins(joins_start);
    snapshot(prior);

    // the burst, then BIST as soon as the last miss is taken
    for (int i = 0; i < burst; i++)
      tags.push_back(u_hub.send(region, span | 36'(pages[i])));
    while (u_hub.pending() > 0 && waited < 2000) begin
      @(posedge clk_core);
      waited++;
    end
    if (u_hub.pending() > 0)
      fail($sformatf("joined burst: %0d misses still not accepted after 2,000 cycles", u_hub.pending()));
    core_cycles($urandom_range(3));
    rises = bist_done_rises;
    reg_write(REG_CMD, OP_BIST);
    write_cycle = u_axil.last_write_cycle;

    waited = 0;
    while (bist_done_rises == rises && waited <= 2 * limit) begin
      @(posedge clk_core);
      waited++;
    end
    if (bist_done_rises == rises) begin
      fail($sformatf("BIST behind a joined burst: bist_done did not rise within %0d cycles of the CMD write", 2 * limit));
      return;
    end
    done = bist_done_rise_cycle;
    measured = int'(done - write_cycle);
    wait_command("BIST behind a joined burst", status);
    reg_read(REG_BIST_CYCLES, value);
    taken = done - longint'(value);
    quiesce = int'(value) - ptw_model::march_cycles() - sweep;
    read_joins(joins_end);

    // every miss answered after the write and before the march
    foreach (tags[i]) begin
      if (!u_hub.is_answered(tags[i])) begin
        fail($sformatf("BIST behind a joined burst: tag %0d not answered when cmd_busy fell", tags[i]));
        continue;
      end
      if (u_hub.answered_at[tags[i]] <= write_cycle)
        fail($sformatf("BIST behind a joined burst: tag %0d answered @%0d, before the CMD write @%0d; the shared walk must still be reading", tags[i], u_hub.answered_at[tags[i]], write_cycle));
      if (u_hub.answered_at[tags[i]] > last_answer)
        last_answer = u_hub.answered_at[tags[i]];
    end

    $display("BIST behind %0d joined misses: bist_done %0d cycles after the CMD write, BIST_CYCLES %0d, quiesce %0d (BIST_CYCLES less march and sweep), last response %0d cycles after the core took the command, JOINS %0d, host reads %0d context %0d level 4 %0d level 3 %0d level 2 %0d leaf",
             burst, measured, value, quiesce, last_answer - taken, joins_end - joins_start,
             reads_since(prior, KIND_CTX), reads_since(prior, KIND_L4), reads_since(prior, KIND_L3), reads_since(prior, KIND_L2), reads_since(prior, KIND_LEAF));
    $display("FIGURE bist_burst_cycles %0d", value);

    if (joins_end - joins_start != longint'(burst - 1))
      fail($sformatf("BIST behind a joined burst: JOINS rose by %0d, expected %0d (a burst to one cold span shares one walk)", joins_end - joins_start, burst - 1));
    if (measured > limit)
      fail($sformatf("BIST behind a joined burst: bist_done %0d cycles after the CMD write, over the %0d allowed for the whole run", measured, limit));
    if (longint'(value) > longint'(measured) || measured - int'(value) > 16)
      fail($sformatf("BIST behind a joined burst: BIST_CYCLES %0d against %0d cycles from the CMD write to bist_done; expected at most 16 fewer", value, measured));
    if (last_answer >= done - longint'(ptw_model::march_cycles() + sweep))
      fail($sformatf("BIST behind a joined burst: last response @%0d, inside the march before bist_done @%0d", last_answer, done));
    check_bist_results("BIST behind a joined burst");
    wait_idle("BIST behind a joined burst");
    check_counters("BIST behind a joined burst");
  endtask

  // A stuck read bit in one macro, planted by the run's plusargs. Both runs
  // of the memory test are checked against it, and a core reset clears the
  // fail bit again.
  task automatic test_bist_fault();
    int measured;
    if (fault_index < 0 || fault_index > 21) begin
      fail("bist_fault needs +fault_index with the BIST index of the macro named by +fault_macro");
      return;
    end
    for (int i = 0; i < 22; i++)
      if (march_signature(i, 0) != ptw_model::bist_expected(i))
        fail($sformatf("bench march signature of macro %0d disagrees with the reference model", i));
    if (march_signature(fault_index, 1) == ptw_model::bist_expected(fault_index))
      fail("the stuck bit leaves the signature unchanged; choose another bit");

    host_plain();
    run_bist(0, "BIST by register with a stuck bit", measured, 1);
    run_bist(1, "BIST by pin with a stuck bit", measured, 1);

    core_reset(4);
    core_cycles(4);
    if (bist_done !== 1'b0 || bist_fail !== 1'b0)
      fail($sformatf("bist_done %b bist_fail %b after rst_core_n; both must be 0", bist_done, bist_fail));
    reg_expect(REG_BIST_FAIL_MAP, 32'h0, "BIST_FAIL_MAP after a core reset");
  endtask

  // ---------------------------------------------------------------- SET INDEX

  // Set index of each walk-cache level.
  function automatic int upper_set(int region, bit [35:0] vpn);
    bit [47:0] va = {vpn, 12'h000};
    bit [8:0] number = 9'(region);
    return int'(va[37:30] ^ va[45:38] ^ number[7:0]);
  endfunction

  function automatic int lower_set(int region, bit [35:0] vpn);
    bit [47:0] va = {vpn, 12'h000};
    bit [8:0] number = 9'(region);
    return int'(va[28:21] ^ va[36:29] ^ number[7:0]);
  endfunction

  // Walks of passes 2 and 3 over keys that were all filled in pass 1. A key
  // must read its own pointer line again exactly when its set is the broken
  // one; the pointer of every key sits in a table of its own.
  task automatic set_passes(int region, bit [35:0] keys[$], int level, int broken, string what);
    counts_t prior;
    int earlier[$];
    int misses = 0;
    bit [35:0] stride = level == 2 ? vpn_of(0, 0, 0, 1) : vpn_of(0, 0, 1, 0);
    foreach (keys[i]) begin
      int index = level == 2 ? lower_set(region, keys[i]) : upper_set(region, keys[i]);
      misses += int'(index == broken);
    end
    for (int pass = 2; pass <= 3; pass++) begin
      earlier.delete();
      foreach (keys[i])
        earlier.push_back(u_host.reads_of(tables.entry_address(region, keys[i], level)));
      snapshot(prior);
      @(negedge clk_core);
      foreach (keys[i])
        void'(u_hub.send(region, keys[i] | 36'(pass) * stride));
      wait_idle(what);
      foreach (keys[i]) begin
        int index = level == 2 ? lower_set(region, keys[i]) : upper_set(region, keys[i]);
        int reads = u_host.reads_of(tables.entry_address(region, keys[i], level)) - earlier[i];
        if (reads != int'(index == broken))
          fail($sformatf("%s, pass %0d: key VA 0x%012h of region %0d in set %0d read its level-%0d entry %0d times, expected %0d (set %0d never hits)",
                         what, pass, {keys[i], 12'h000}, region, index, level, reads, int'(index == broken), broken));
      end
      if (level == 2)
        expect_reads(prior, $sformatf("%s, pass %0d", what, pass), 0, 0, 0, misses, keys.size());
      else
        expect_reads(prior, $sformatf("%s, pass %0d", what, pass), 0, misses, misses, 0, keys.size());
    end
  endtask

  // The run's plusargs clear the valid bit (bit 31) of word fault_row in all
  // eight tag macros, so every key of that set misses at every lookup while
  // keys of the sets one index bit away from it hit.
  task automatic test_sets();
    int broken = fault_row;
    int targets[$];
    bit [35:0] keys[$];
    bit [35:0] warm;
    counts_t prior;
    int region;
    int l3;

    if (broken < 0 || broken > 255) begin
      fail("sets needs +fault_row with the broken set");
      return;
    end
    targets = '{broken, broken};
    for (int k = 0; k < 8; k++)
      targets.push_back(broken ^ (1 << k));
    host_plain();

    // lower level: 4 KB region, each key in a 1 GB span of its own whose upper set works
    region = 77;
    tables.region(region, 1, 0, 0, 2'b11);
    l3 = 0;
    foreach (targets[i]) begin
      bit found = 0;
      do
        l3++;
      while (upper_set(region, vpn_of(3, l3, 0, 0)) == broken);
      for (int l2 = 0; l2 < 512 && !found; l2++)
        if (lower_set(region, vpn_of(3, l3, l2, 0)) == targets[i]) begin
          keys.push_back(vpn_of(3, l3, l2, 0));
          found = 1;
        end
    end
    warm = vpn_of(3, 400, 0, 0);
    while (upper_set(region, warm) == broken || lower_set(region, warm) inside {targets})
      warm += vpn_of(0, 1, 1, 0);
    foreach (keys[i])
      for (int pass = 1; pass <= 3; pass++)
        tables.map_random(region, keys[i] | 36'(pass));
    tables.map_random(region, warm);

    snapshot(prior);
    void'(u_hub.send(region, warm));
    wait_idle("lower sets warm-up");
    expect_reads(prior, "lower sets warm-up", 1, 1, 1, 1, 1);
    snapshot(prior);
    @(negedge clk_core);
    foreach (keys[i])
      void'(u_hub.send(region, keys[i] | 36'd1));
    wait_idle("lower sets, pass 1");
    expect_reads(prior, "lower sets, pass 1", 0, keys.size(), keys.size(), keys.size(), keys.size());
    set_passes(region, keys, 2, broken, "lower sets");

    // upper level: 2 MB region, each key under a level-4 entry of its own
    region = 150;
    keys.delete();
    tables.region(region, 1, 1, 0, 2'b11);
    foreach (targets[i]) begin
      bit found = 0;
      for (int entry = 0; entry < 512 && !found; entry++)
        if (upper_set(region, vpn_of(1 + i, entry, 0, 0)) == targets[i]) begin
          keys.push_back(vpn_of(1 + i, entry, 0, 0));
          found = 1;
        end
    end
    warm = vpn_of(100, 0, 0, 0);
    while (upper_set(region, warm) inside {targets})
      warm += vpn_of(0, 1, 0, 0);
    foreach (keys[i])
      for (int pass = 1; pass <= 3; pass++)
        tables.map_random(region, keys[i] | vpn_of(0, 0, pass, 0));
    tables.map_random(region, warm);

    snapshot(prior);
    void'(u_hub.send(region, warm));
    wait_idle("upper sets warm-up");
    expect_reads(prior, "upper sets warm-up", 1, 1, 1, 0, 1);
    snapshot(prior);
    @(negedge clk_core);
    foreach (keys[i])
      void'(u_hub.send(region, keys[i] | vpn_of(0, 0, 1, 0)));
    wait_idle("upper sets, pass 1");
    expect_reads(prior, "upper sets, pass 1", 0, keys.size(), keys.size(), 0, keys.size());
    set_passes(region, keys, 3, broken, "upper sets");
    check_counters("sets");
  endtask

  // ---------------------------------------------------------------- JOINS AND FILLS

  task automatic test_joins();
    counts_t prior;
    longint joins_before;
    longint joins_after;
    int tags[$];
    int tag;
    int r;
    bit [35:0] span;
    bit [35:0] spans[$];

    host_plain();

    // cold bursts of eight, one per kind of region: one read of each level above the leaf
    for (int kind = 0; kind < 4; kind++) begin
      bit page_2m = kind[1];
      bit levels3 = kind[0];
      r = 40 + kind;
      span = levels3 ? vpn_of(0, 9, 9, 0) : vpn_of(9, 9, 9, 0);
      tables.region(r, 1, page_2m, levels3, 2'b11);
      for (int j = 0; j < 8; j++)
        if (page_2m)
          tables.map_random(r, span | 36'((j + 1) << 9));
        else
          tables.map_random(r, span | 36'(j));
      snapshot(prior);
      read_joins(joins_before);
      @(negedge clk_core);
      for (int j = 0; j < 8; j++)
        void'(u_hub.send(r, page_2m ? span | 36'((j + 1) << 9) | 36'(j) : span | 36'(j)));
      wait_idle("cold burst");
      expect_reads(prior, $sformatf("cold burst of 8 (2 MB %0d, three levels %0d)", page_2m, levels3),
                   1, levels3 ? 0 : 1, 1, page_2m ? 0 : 1, 8);
      read_joins(joins_after);
      if (joins_after - joins_before < 7)
        fail($sformatf("cold burst of 8: JOINS rose by %0d, expected at least 7", joins_after - joins_before));
    end

    // O2: bursts of 2 to 8 joins, with one more miss in each cycle around the walk's resolution
    r = 45;
    spans = '{vpn_of(2, 2, 0, 0)};
    region_with_spans(r, 0, 0, 2'b11, spans);
    void'(u_hub.send(r, vpn_of(2, 2, 0, 1)));
    wait_idle("join warm-up");
    for (int k = -6; k <= 14; k++) begin
      int n = 2 + (k + 6) % 7;
      bit [63:0] l2_line;
      int reads_before;
      longint ar_cycle;
      longint target;
      int late;
      int waited = 0;
      span = vpn_of(2, 2, 20 + k + 6, 0);
      tables.map_table(r, span);
      l2_line = line_of(tables.entry_address(r, span, 2));
      reads_before = u_host.reads_of(l2_line);
      snapshot(prior);
      read_joins(joins_before);
      @(negedge clk_core);
      for (int j = 0; j < n; j++)
        void'(u_hub.send(r, span | 36'(j)));
      while (u_host.reads_of(l2_line) == reads_before && waited < 2000) begin
        @(negedge clk_core);
        waited++;
      end
      ar_cycle = u_host.last_ar_cycle[l2_line];
      target = ar_cycle + u_host.latency + 1 + k;    // last beat of the level-2 line, plus k
      while (cycle < target - 2)
        @(posedge clk_core);
      @(negedge clk_core);
      late = u_hub.send(r, span | 36'(100));
      wait_idle("joins around resolution");
      expect_reads(prior, $sformatf("burst of %0d and one miss %0d cycles from the last level-2 beat", n, k), 0, 0, 0, 1, n + 1);
      read_joins(joins_after);
      if (joins_after - joins_before < n - 1 || joins_after - joins_before > n)
        fail($sformatf("burst of %0d: JOINS rose by %0d, expected %0d or %0d", n, joins_after - joins_before, n - 1, n));
      if (u_hub.accepted_at.exists(late) && u_host.last_beat_cycle.exists(l2_line) && u_hub.accepted_at[late] - u_host.last_beat_cycle[l2_line] != k)
        note($sformatf("late miss accepted %0d cycles from the last level-2 beat, aimed at %0d",
                       u_hub.accepted_at[late] - u_host.last_beat_cycle[l2_line], k));
    end

    // A stream of misses, one per cycle, to other 2 MB spans of the 1 GB span
    // whose level-4 line is arriving for a walk. Past its context fetch that
    // walk is joined only on its own 2 MB span, so none of them joins.
    begin
      bit [35:0] walk_vpn = vpn_of(4, 2, 0, 1);
      bit [63:0] l4_line;
      int reads_before;
      int stream = 40;
      int waited = 0;
      longint target;
      r = 55;
      tables.region(r, 1, 0, 0, 2'b11);
      tables.map_random(r, vpn_of(4, 1, 0, 1));
      for (int c = 0; c <= stream; c++)
        tables.map_random(r, vpn_of(4, 2, c, 1));
      void'(u_hub.send(r, vpn_of(4, 1, 0, 1)));
      wait_idle("stream warm-up");
      l4_line = line_of(tables.entry_address(r, walk_vpn, 4));
      reads_before = u_host.reads_of(l4_line);
      snapshot(prior);
      read_joins(joins_before);
      @(negedge clk_core);
      void'(u_hub.send(r, walk_vpn));
      while (u_host.reads_of(l4_line) == reads_before && waited < 2000) begin
        @(negedge clk_core);
        waited++;
      end
      target = u_host.last_ar_cycle[l4_line] + u_host.latency + 1;
      while (cycle < target - 8)
        @(posedge clk_core);
      @(negedge clk_core);
      for (int c = 1; c <= stream; c++)
        void'(u_hub.send(r, vpn_of(4, 2, c, 1)));
      wait_idle("stream of other 2 MB spans");
      expect_reads(prior, $sformatf("%0d misses to other 2 MB spans around a walk's level-4 line", stream),
                   0, stream + 1, stream + 1, stream + 1, stream + 1);
      read_joins(joins_after);
      if (joins_after != joins_before)
        fail($sformatf("misses to other 2 MB spans around a walk's level-4 line: JOINS rose by %0d; a walk past its context is joined only on its own span",
                       joins_after - joins_before));
    end

    // joins on a context fetch, with one more miss in each cycle around the context's arrival
    for (int k = -6; k <= 10; k++) begin
      int n = 1 + (k + 6) % 5;
      bit [63:0] ctx_line;
      int reads_before;
      longint target;
      int late;
      int waited = 0;
      r = 300 + 4 * (k + 6);
      tables.region(r, 1, 1, 1, 2'b11);
      for (int p = 0; p < 16; p++) begin
        tables.map_random(r, vpn_of(0, 1, p, 0));
        tables.map_random(r, vpn_of(0, 2, p, 0));
      end
      ctx_line = line_of(tables.context_address(r));
      reads_before = u_host.reads_of(ctx_line);
      snapshot(prior);
      @(negedge clk_core);
      void'(u_hub.send(r, vpn_of(0, 1, 0, 0)));
      for (int j = 1; j <= n; j++)
        void'(u_hub.send(r, vpn_of(0, 1 + j % 2, j, 0)));
      while (u_host.reads_of(ctx_line) == reads_before && waited < 2000) begin
        @(negedge clk_core);
        waited++;
      end
      target = u_host.last_ar_cycle[ctx_line] + u_host.latency + 1 + k;
      while (cycle < target - 2)
        @(posedge clk_core);
      @(negedge clk_core);
      late = u_hub.send(r, vpn_of(0, 2, 15, 0));
      wait_idle("joins on a context fetch");
      expect_reads(prior, $sformatf("%0d misses on a context fetch and one %0d cycles from its last beat (Walk sharing and ordering: a miss shares the walk already doing its reads above the leaf)", n + 1, k), 1, 0, 2, 0, n + 2);
      if (u_hub.accepted_at.exists(late) && u_host.last_beat_cycle.exists(ctx_line) && u_hub.accepted_at[late] - u_host.last_beat_cycle[ctx_line] != k)
        note($sformatf("late miss accepted %0d cycles from the last context beat, aimed at %0d",
                       u_hub.accepted_at[late] - u_host.last_beat_cycle[ctx_line], k));
    end

    // joins on eight context fetches at once, interleaved
    for (int i = 0; i < 8; i++) begin
      tables.region(370 + 4 * i, 1, 1, 1, 2'b11);
      for (int p = 0; p < 6; p++)
        tables.map_random(370 + 4 * i, vpn_of(0, 1 + p % 3, p, 0));
    end
    snapshot(prior);
    @(negedge clk_core);
    for (int p = 0; p < 6; p++)
      for (int i = 0; i < 8; i++)
        void'(u_hub.send(370 + 4 * i, vpn_of(0, 1 + p % 3, p, 0)));
    wait_idle("interleaved joins on context fetches");
    expect_reads(prior, "six misses to each of eight cold regions, interleaved", 8, 0, 24, 0, 48);

    // joins on the fetch of an invalid context are walked again on their own
    tables.region(402, 0, 1, 1, 2'b11);
    snapshot(prior);
    @(negedge clk_core);
    for (int j = 0; j < 5; j++)
      void'(u_hub.send(402, vpn_of(0, j, 0, 0)));
    wait_idle("joins on an invalid context");
    if (reads_since(prior, KIND_CTX) < 1 || reads_since(prior, KIND_CTX) > 5)
      fail($sformatf("five misses to an invalid context read it %0d times, expected 1 to 5", reads_since(prior, KIND_CTX)));

    // O3: walks filling one set and one key after a flush, then lookups that must hit
    begin
      bit [35:0] first_pass[$];
      int keys;
      r = 46;
      tables.region(r, 1, 0, 0, 2'b11);
      for (int i = 0; i < 40; i++)
        first_pass.push_back(vpn_of(1 + random.range(500), random.range(512), random.range(512), 0));
      for (int i = 0; i < 8; i++) begin
        bit [35:0] base = vpn_of(1 + random.range(500), random.range(512), 0, 0);
        first_pass.push_back(base | vpn_of(0, 0, 2 * i + 1, 0));
        first_pass.push_back(base | vpn_of(0, 0, 2 * i + 2, 0));
      end
      foreach (first_pass[i]) begin
        tables.map_random(r, first_pass[i] | 36'd1);
        tables.map_random(r, first_pass[i] | 36'd2);
      end
      keys = first_pass.size();
      command(OP_FLUSH, 0, "FLUSH before fills");
      @(negedge clk_core);
      foreach (first_pass[i])
        void'(u_hub.send(r, first_pass[i] | 36'd1));
      wait_idle("concurrent fills");
      snapshot(prior);
      @(negedge clk_core);
      foreach (first_pass[i])
        void'(u_hub.send(r, first_pass[i] | 36'd2));
      wait_idle("lookups after concurrent fills");
      expect_reads(prior, $sformatf("%0d lookups after %0d concurrent fills (Fills: each filled key hits)", keys, keys), 0, 0, 0, 0, keys);
    end

    // O4: consecutive misses to 2 MB pages of one 1 GB span of a 2 MB region
    r = 47;
    tables.region(r, 1, 1, 0, 2'b11);
    for (int p = 1; p <= 7; p++) begin
      tables.map_random(r, vpn_of(2, 3, p, 0));
      tables.map_random(r, vpn_of(2, 4, p, 0));
    end
    snapshot(prior);
    read_joins(joins_before);
    @(negedge clk_core);
    for (int p = 1; p <= 3; p++)
      void'(u_hub.send(r, vpn_of(2, 3, p, p)));
    wait_idle("2 MB pages, cold context");
    expect_reads(prior, "three 2 MB pages of one cold span and cold context", 1, 1, 1, 0, 3);
    snapshot(prior);
    read_joins(joins_before);
    @(negedge clk_core);
    for (int p = 1; p <= 3; p++)
      void'(u_hub.send(r, vpn_of(2, 4, p, p)));
    wait_idle("2 MB pages, cold span");
    expect_reads(prior, "three 2 MB pages of one cold span", 0, 1, 1, 0, 3);
    read_joins(joins_after);
    if (joins_after - joins_before != 2)
      fail($sformatf("three 2 MB pages of one cold span: JOINS rose by %0d, expected 2", joins_after - joins_before));
    snapshot(prior);
    read_joins(joins_before);
    @(negedge clk_core);
    for (int p = 4; p <= 7; p++)
      void'(u_hub.send(r, vpn_of(2, 3, p, 0)));
    wait_idle("2 MB pages, upper hit");
    expect_reads(prior, "four 2 MB pages after an upper hit", 0, 0, 0, 0, 4);
    read_joins(joins_after);
    if (joins_after != joins_before)
      fail($sformatf("2 MB region upper hits: JOINS rose by %0d; they never join", joins_after - joins_before));

    // O4 with the context being fetched: 2 MB region, then 4 KB region
    r = 48;
    tables.region(r, 1, 1, 0, 2'b11);
    for (int p = 0; p <= 3; p++) begin
      tables.map_random(r, vpn_of(5, 1, p, 0));
      tables.map_random(r, vpn_of(5, 2, p, 0));
    end
    snapshot(prior);
    @(negedge clk_core);
    void'(u_hub.send(r, vpn_of(5, 1, 0, 0)));
    for (int p = 1; p <= 3; p++)
      void'(u_hub.send(r, vpn_of(5, 2, p, 0)));
    wait_idle("2 MB pages while the context is fetched");
    expect_reads(prior, "2 MB pages of two spans while the context is fetched", 1, 2, 2, 0, 4);
    r = 49;
    spans = '{vpn_of(1, 1, 1, 0), vpn_of(1, 1, 2, 0)};
    region_with_spans(r, 0, 0, 2'b11, spans);
    snapshot(prior);
    @(negedge clk_core);
    void'(u_hub.send(r, vpn_of(1, 1, 1, 0)));
    for (int p = 1; p <= 3; p++)
      void'(u_hub.send(r, vpn_of(1, 1, 2, p)));
    wait_idle("4 KB pages while the context is fetched");
    // The misses to the second span join the context fetch on the region
    // match and wait for that whole walk, which fills the upper level of the
    // shared 1 GB span; so they read only their own 2 MB span's level 2.
    expect_reads(prior, "4 KB pages of two 2 MB spans while the context is fetched", 1, 1, 1, 2, 4);

    // More keys than the 1,024 entries of a level, so that some set must
    // evict. Every translation is checked, and a second pass over the same
    // keys must walk again for at least the keys that did not fit.
    begin
      int per_region = 342;
      int keys = 3 * per_region;
      command(OP_FLUSH, 0, "FLUSH before eviction");
      for (int g = 0; g < 3; g++) begin
        tables.region(56 + g, 1, 1, 1, 2'b11);
        for (int s = 0; s < per_region; s++) begin
          tables.map_random(56 + g, vpn_of(0, s, 1, 0));
          tables.map_random(56 + g, vpn_of(0, s, 2, 0));
        end
        void'(u_hub.send(56 + g, vpn_of(0, 0, 1, 0)));
      end
      wait_idle("upper eviction warm-up");
      for (int pass = 1; pass <= 2; pass++) begin
        snapshot(prior);
        for (int s = 0; s < per_region; s++)
          for (int g = 0; g < 3; g++)
            void'(u_hub.send(56 + g, vpn_of(0, s, pass, 0)));
        wait_idle("upper eviction");
        expect_reads(prior, $sformatf("pass %0d over %0d upper keys", pass, keys), 0, 0, -1, 0, keys);
        if (pass == 2 && (reads_since(prior, KIND_L3) < keys - 1024 || reads_since(prior, KIND_L3) > keys))
          fail($sformatf("second pass over %0d upper keys read level 3 %0d times; at least %0d keys cannot be cached",
                         keys, reads_since(prior, KIND_L3), keys - 1024));
      end

      r = 59;
      tables.region(r, 1, 0, 0, 2'b11);
      for (int g = 0; g < 3; g++)
        for (int s = 0; s < per_region; s++) begin
          tables.map_random(r, vpn_of(1, g, s, 1));
          tables.map_random(r, vpn_of(1, g, s, 2));
        end
      for (int g = 0; g < 3; g++)
        void'(u_hub.send(r, vpn_of(1, g, 0, 1)));
      wait_idle("lower eviction warm-up");
      for (int pass = 1; pass <= 2; pass++) begin
        snapshot(prior);
        for (int s = 0; s < per_region; s++)
          for (int g = 0; g < 3; g++)
            void'(u_hub.send(r, vpn_of(1, g, s, pass)));
        wait_idle("lower eviction");
        expect_reads(prior, $sformatf("pass %0d over %0d lower keys", pass, keys), 0, 0, 0, -1, keys);
        if (pass == 2 && (reads_since(prior, KIND_L2) < keys - 1024 || reads_since(prior, KIND_L2) > keys))
          fail($sformatf("second pass over %0d lower keys read level 2 %0d times; at least %0d keys cannot be cached",
                         keys, reads_since(prior, KIND_L2), keys - 1024));
      end
      check_counters("eviction");
    end

    // (b) a full table: every walk carries two waiters
    r = 50;
    tables.region(r, 1, 0, 0, 2'b11);
    tables.map_random(r, vpn_of(3, 3, 0, 1));
    void'(u_hub.send(r, vpn_of(3, 3, 0, 1)));
    wait_idle("full table warm-up");
    for (int s = 1; s <= walks; s++)
      for (int j = 1; j <= 3; j++)
        tables.map_random(r, vpn_of(3, 3, s, j));
    snapshot(prior);
    @(negedge clk_core);
    for (int s = 1; s <= walks; s++)
      for (int j = 1; j <= 3; j++)
        void'(u_hub.send(r, vpn_of(3, 3, s, j)));
    wait_idle("full walk table", 40000);
    expect_reads(prior, $sformatf("%0d cold spans with two waiters each", walks), 0, 0, 0, walks, 3 * walks);

    // the same with back-pressure and a reordering host
    host_rough();
    for (int s = 1; s <= walks; s++)
      for (int j = 1; j <= 3; j++)
        tables.map_random(r, vpn_of(3, 4, s, j));
    void'(u_hub.send(r, vpn_of(3, 4, 0, 1)));
    wait_idle("full table warm-up");
    snapshot(prior);
    @(negedge clk_core);
    for (int s = 1; s <= walks; s++)
      for (int j = 1; j <= 3; j++)
        void'(u_hub.send(r, vpn_of(3, 4, s, j)));
    wait_idle("full walk table under back-pressure", 40000);
    expect_reads(prior, "full walk table under back-pressure", 0, 0, 0, walks, 3 * walks);
    host_plain();
    check_counters("joins");
  endtask

  // ---------------------------------------------------------------- FAULTS AND HOST ERRORS

  // The first read of a line fails and later reads are good. The first miss
  // owns the walk and gets HOST_ERROR; the others joined it and are walked
  // again on their own, so each reads the line itself and translates.
  task automatic first_read_fails(int region, bit [35:0] span, int level, int count, output int tags[$]);
    bit [63:0] bad_line;
    int reads_before;
    int waited = 0;
    bad_line = level == 0 ? line_of(tables.context_address(region)) : line_of(tables.entry_address(region, span, level));
    reads_before = u_host.reads_of(bad_line);
    image.set_error(bad_line, ERR_SLVERR_FIRST);
    tags.delete();
    @(negedge clk_core);
    for (int j = 0; j < count; j++)
      tags.push_back(u_hub.send(region, span | 36'(j + 1)));
    while (u_host.reads_of(bad_line) == reads_before && waited < 2000) begin
      @(negedge clk_core);
      waited++;
    end
    image.set_error(bad_line, ERR_NONE);
    for (int j = 1; j < count; j++)
      u_hub.reexpect(tags[j]);
  endtask

  // One walk with two waiters for every walk but one, faulted and good walks
  // in turn. The first read of a faulted walk's level-2 line fails, and its
  // waiters are walked again on their own, each with its own reads. One read
  // of each walk is slow, so that every waiter is placed before any walk
  // ends, the first good walks end ahead of the faulted ones, and a good walk
  // ends last. AR is held off meanwhile, so the waiters of the first good
  // walks fill the read path and the others queue until every walk has ended.
  // The waiters take every other waiter slot, the newest ones the even slots,
  // or with three waiters on the first walk the odd ones.
  task automatic waiter_round(int region, int l3, bit shift, bit good_parity, string what);
    counts_t prior;
    longint joins_before;
    int owners = walks - 1;
    int owner_tags[$];
    int waiters[$];
    bit [63:0] error_lines[$];
    int faulted_waiters = 0;
    int good_waiters = 0;
    int good_walks = 0;
    int waited = 0;
    bit pending = 1;
    bit [35:0] warm = vpn_of(7, l3, 1, 1);
    for (int i = 0; i < owners; i++)
      for (int p = 1; p <= 4; p++)
        tables.map_random(region, vpn_of(7, l3, 8 * i, p));
    tables.map_random(region, warm);
    void'(u_hub.send(region, warm));
    wait_idle({what, " warm-up"});
    for (int i = 0; i < owners; i++) begin
      bit [35:0] span = vpn_of(7, l3, 8 * i, 0);
      if (i % 2 == int'(good_parity)) begin
        u_host.slow_once[line_of(tables.leaf_address(region, span | 36'd1))] = i >= owners - 2 ? 2700 : 2000;
      end else begin
        error_lines.push_back(line_of(tables.entry_address(region, span, 2)));
        image.set_error(error_lines[$], ERR_SLVERR_FIRST);
        u_host.slow_once[error_lines[$]] = 2500;
      end
    end
    snapshot(prior);
    read_joins(joins_before);

    // place every walk and its waiters
    for (int i = 0; i < owners; i++) begin
      bit good = i % 2 == int'(good_parity);
      int count = (shift && i == 0) ? 3 : 2;
      bit [35:0] span = vpn_of(7, l3, 8 * i, 0);
      @(negedge clk_core);
      owner_tags.push_back(u_hub.send(region, span | 36'd1));
      for (int j = 0; j < count; j++) begin
        int tag;
        core_cycles(6);
        @(negedge clk_core);
        tag = u_hub.send(region, span | 36'(j + 2));
        if (!good)
          waiters.push_back(tag);
      end
      if (good) begin
        good_walks++;
        good_waiters += count;
      end else begin
        faulted_waiters += count;
      end
      core_cycles(6);
    end

    // Every slow read issued, the failing lines are good again. The waiters
    // run again as walks free up, some hundreds of cycles apart, so the reads
    // that they repeat are made slow enough that no fill of the first one
    // shows to the next.
    while (pending && waited < 2000) begin
      @(negedge clk_core);
      waited++;
      pending = u_host.slow_once.num() > 0;
    end
    if (pending)
      fail($sformatf("%s: %0d slow reads never issued", what, u_host.slow_once.num()));
    foreach (error_lines[i]) begin
      image.set_error(error_lines[i], ERR_NONE);
      u_host.slow_line[error_lines[i]] = 1200;
    end
    foreach (waiters[i])
      u_hub.reexpect(waiters[i]);

    // AR held off while the walks end
    u_host.ar_stall_pct = 100;
    foreach (owner_tags[i])
      wait_tag(owner_tags[i], what, 4000);
    core_cycles(30);
    u_host.ar_stall_pct = 0;
    wait_idle(what);
    u_host.slow_line.delete();
    expect_reads(prior, $sformatf("%s (waiters of a faulted walk are walked again on their own)", what), 0, 0, 0,
                 error_lines.size() + faulted_waiters + good_walks, faulted_waiters + good_walks + good_waiters);
    check_joins(joins_before, faulted_waiters + good_waiters, what);
  endtask

  // One walk with two waiters for every walk but one, each walk fetching the
  // context of a cold region of its own, with its waiters in another 1 GB
  // span. When they run again, the second joins the walk of the first. The
  // owners' leaf reads are slow, so every waiter is placed before any walk
  // ends, and the level-3 line that the waiters need is slow, so that its
  // fill never shows to the second before it looks up.
  task automatic context_round(int first_region, bit shift, string what);
    counts_t prior;
    longint joins_before;
    longint joins_after;
    int owners = walks - 1;
    int waiters = 0;
    int waited = 0;
    bit pending = 1;
    bit [63:0] replay_lines[$];
    for (int i = 0; i < owners; i++) begin
      tables.region(first_region + i, 1, 1, 1, 2'b11);
      tables.map_random(first_region + i, vpn_of(0, 1, 0, 0));
      for (int p = 1; p <= 3; p++)
        tables.map_random(first_region + i, vpn_of(0, 2, p, 0));
      u_host.slow_once[line_of(tables.leaf_address(first_region + i, vpn_of(0, 1, 0, 0)))] = 1800;
      replay_lines.push_back(line_of(tables.entry_address(first_region + i, vpn_of(0, 2, 0, 0), 3)));
    end
    snapshot(prior);
    read_joins(joins_before);
    for (int i = 0; i < owners; i++) begin
      int count = (shift && i == 0) ? 3 : 2;
      @(negedge clk_core);
      void'(u_hub.send(first_region + i, vpn_of(0, 1, 0, 0)));
      for (int j = 0; j < count; j++) begin
        core_cycles(6);
        @(negedge clk_core);
        void'(u_hub.send(first_region + i, vpn_of(0, 2, j + 1, 0)));
      end
      waiters += count;
      core_cycles(6);
    end
    while (pending && waited < 2000) begin
      @(negedge clk_core);
      waited++;
      pending = u_host.slow_once.num() > 0;
    end
    if (pending)
      fail($sformatf("%s: %0d slow reads never issued", what, u_host.slow_once.num()));
    foreach (replay_lines[i])
      u_host.slow_line[replay_lines[i]] = 800;
    wait_idle(what);
    u_host.slow_line.delete();
    expect_reads(prior, $sformatf("%s (waiters of a good walk join again when they run again)", what),
                 owners, 0, 2 * owners, 0, owners + waiters);
    read_joins(joins_after);
    if (joins_after - joins_before < waiters || joins_after - joins_before > 2 * waiters)
      fail($sformatf("%s: JOINS rose by %0d, expected %0d new misses joined", what, joins_after - joins_before, waiters));
  endtask

  task automatic check_joins(longint joins_start, int expected, string what);
    longint after;
    read_joins(after);
    if (after - joins_start != longint'(expected))
      fail($sformatf("%s: JOINS rose by %0d, expected %0d", what, after - joins_start, expected));
  endtask

  task automatic test_faults();
    counts_t prior;
    int r;
    int tags[$];
    bit [35:0] span;
    bit [35:0] spans[$];
    int error_regions[$];
    bit [35:0] error_vpns[$];
    bit [63:0] error_lines[$];

    host_plain();

    // REGION_INVALID is never cached
    r = 51;
    tables.region(r, 0, 0, 0, 2'b11);
    for (int i = 0; i < 2; i++) begin
      snapshot(prior);
      void'(u_hub.send(r, vpn_of(1, 1, 1, i)));
      wait_idle("invalid context");
      expect_reads(prior, "miss to an invalid context", 1, 0, 0, 0, 0);
    end
    @(negedge clk_core);
    for (int i = 0; i < 3; i++)
      void'(u_hub.send(r, vpn_of(1, 1, 1, i)));
    wait_idle("burst to an invalid context");

    // NOT_PRESENT at each level of a four-level 4 KB region, twice each
    r = 52;
    tables.region(r, 1, 0, 0, 2'b11);
    tables.unmap(r, vpn_of(1, 0, 0, 0), 4);
    tables.unmap(r, vpn_of(2, 1, 0, 0), 3);
    tables.unmap(r, vpn_of(3, 1, 1, 0), 2);
    tables.map_table(r, vpn_of(4, 1, 1, 0));
    tables.unmap(r, vpn_of(4, 1, 1, 5), 1);
    void'(u_hub.send(r, vpn_of(4, 1, 1, 6)));
    wait_idle("fault warm-up");
    for (int i = 0; i < 2; i++) begin
      snapshot(prior);
      void'(u_hub.send(r, vpn_of(1, 0, 0, i)));
      wait_idle("level-4 entry not present");
      expect_reads(prior, "level-4 entry not present", 0, 1, 0, 0, 0);
      snapshot(prior);
      void'(u_hub.send(r, vpn_of(2, 1, 0, i)));
      wait_idle("level-3 entry not present");
      expect_reads(prior, "level-3 entry not present", 0, 1, 1, 0, 0);
      snapshot(prior);
      void'(u_hub.send(r, vpn_of(3, 1, 1, i)));
      wait_idle("level-2 entry not present");
      expect_reads(prior, "level-2 entry not present", 0, i == 0 ? 1 : 0, i == 0 ? 1 : 0, 1, 0);
      snapshot(prior);
      void'(u_hub.send(r, vpn_of(4, 1, 1, 5)));
      wait_idle("leaf entry not present");
      expect_reads(prior, "leaf entry not present", 0, 0, 0, 0, 1);
    end

    // joined misses of a walk that faults are walked again on their own
    @(negedge clk_core);
    for (int i = 0; i < 3; i++)
      void'(u_hub.send(r, vpn_of(3, 1, 1, 10 + i)));
    @(negedge clk_core);
    for (int i = 0; i < 3; i++)
      void'(u_hub.send(r, vpn_of(2, 1, 0, 10 + i)));
    wait_idle("joined misses of faulting walks");

    // a level-2 line and a context line that fail only on their first read
    begin
      int tags[$];
      longint joins_before;
      r = 60;
      span = vpn_of(5, 5, 1, 0);
      tables.region(r, 1, 0, 0, 2'b11);
      tables.map_table(r, vpn_of(5, 5, 0, 0));
      tables.map_table(r, span);
      void'(u_hub.send(r, vpn_of(5, 5, 0, 1)));
      wait_idle("first-read failure warm-up");
      snapshot(prior);
      read_joins(joins_before);
      first_read_fails(r, span, 2, 5, tags);
      wait_idle("level-2 line failing on its first read");
      expect_reads(prior, "five misses on a level-2 line failing once (Walk sharing and ordering: joined misses of a faulted walk are walked again on their own)",
                   0, 0, 0, 5, 4);
      check_joins(joins_before, 4, "five misses on a level-2 line failing once");

      r = 64;
      span = vpn_of(0, 3, 3, 0);
      tables.region(r, 1, 1, 1, 2'b10);
      tables.map_random(r, span);
      snapshot(prior);
      read_joins(joins_before);
      first_read_fails(r, span, 0, 4, tags);
      wait_idle("context line failing on its first read");
      expect_reads(prior, "four misses on a context line failing once (Walk sharing and ordering: joined misses of a faulted walk are walked again on their own)",
                   4, 0, 3, 0, 3);
      check_joins(joins_before, 3, "four misses on a context line failing once");
    end

    // waiters of faulted and good walks on every waiter slot
    r = 72;
    tables.region(r, 1, 0, 0, 2'b11);
    waiter_round(r, 1, 0, 1, "walks with two waiters, odd ones good");
    waiter_round(r, 2, 0, 0, "walks with two waiters, even ones good");
    waiter_round(r, 3, 1, 1, "walks with two waiters after one with three, odd ones good");
    waiter_round(r, 4, 1, 0, "walks with two waiters after one with three, even ones good");
    context_round(320, 0, "walks on cold contexts with two waiters");
    context_round(384, 1, "walks on cold contexts with two waiters after one with three");

    // The faulted walk's waiters queue behind a long replay stalled on AR,
    // and a good walk with waiters is released behind them before they run.
    begin
      int tags[$];
      longint joins_before;
      bit [35:0] span_x = vpn_of(6, 6, 1, 0);
      bit [35:0] span_s = vpn_of(6, 6, 2, 0);
      bit [35:0] span_f = vpn_of(6, 6, 9, 0);
      bit [63:0] leaf_s;
      int s_owner;
      int waited = 0;
      r = 68;
      tables.region(r, 1, 0, 0, 2'b11);
      tables.map_table(r, vpn_of(6, 6, 0, 0));
      tables.map_table(r, span_x);
      tables.map_table(r, span_s);
      tables.map_table(r, span_f);
      leaf_s = line_of(tables.leaf_address(r, span_s | 36'd1));
      void'(u_hub.send(r, vpn_of(6, 6, 0, 1)));
      wait_idle("replay order warm-up");
      snapshot(prior);
      read_joins(joins_before);
      @(negedge clk_core);
      for (int j = 0; j < 13; j++)
        void'(u_hub.send(r, span_x | 36'(j + 1)));
      core_cycles(130);
      @(negedge clk_core);
      s_owner = u_hub.send(r, span_s | 36'd1);
      for (int j = 1; j < 4; j++)
        void'(u_hub.send(r, span_s | 36'(j + 1)));
      core_cycles(130);
      first_read_fails(r, span_f, 2, 4, tags);
      while (u_host.reads_of(leaf_s) == 0 && waited < 2000) begin
        @(negedge clk_core);
        waited++;
      end
      u_host.ar_stall_pct = 100;
      wait_tag(s_owner, "good walk released behind a faulted one", 2000);
      core_cycles(30);
      u_host.ar_stall_pct = 0;
      wait_idle("faulted and good lists behind a stalled replay");
      expect_reads(prior, "faulted list between a stalled replay and a good list (its waiters are walked again on their own)",
                   0, 0, 0, 6, 20);
      check_joins(joins_before, 18, "faulted list between a stalled replay and a good list");
    end

    // three-level 2 MB region: level 3 and leaf not present
    r = 53;
    tables.region(r, 1, 1, 1, 2'b01);
    tables.unmap(r, vpn_of(0, 2, 0, 0), 3);
    tables.map_random(r, vpn_of(0, 3, 4, 0));
    tables.unmap(r, vpn_of(0, 3, 5, 0), 2);
    snapshot(prior);
    void'(u_hub.send(r, vpn_of(0, 2, 7, 7)));
    wait_idle("three-level level-3 not present");
    expect_reads(prior, "three-level 2 MB region, level 3 not present", 1, 0, 1, 0, 0);
    snapshot(prior);
    void'(u_hub.send(r, vpn_of(0, 3, 5, 1)));
    wait_idle("three-level leaf not present");
    expect_reads(prior, "three-level 2 MB region, leaf not present", 0, 0, 1, 0, 1);
    snapshot(prior);
    void'(u_hub.send(r, vpn_of(0, 3, 4, 1)));
    wait_idle("three-level leaf present");
    expect_reads(prior, "three-level 2 MB region, upper hit", 0, 0, 0, 0, 1);

    // RANGE: the context is cached, the walk reads nothing more
    r = 54;
    spans = '{vpn_of(0, 1, 1, 0)};
    region_with_spans(r, 0, 1, 2'b11, spans);
    snapshot(prior);
    void'(u_hub.send(r, vpn_of(3, 1, 1, 1)));
    wait_idle("RANGE");
    expect_reads(prior, "three-level region, VA[47:39] not zero", 1, 0, 0, 0, 0);
    snapshot(prior);
    void'(u_hub.send(r, vpn_of(256, 0, 0, 0)));
    void'(u_hub.send(r, vpn_of(0, 1, 1, 1)));
    wait_idle("RANGE with cached context");
    expect_reads(prior, "RANGE with a cached context, and a good miss", 0, 0, 1, 1, 1);

    // HOST_ERROR: each kind of bad line at each level, two misses each, all at once
    for (int level = 0; level <= 5; level++)
      for (int kind = ERR_SLVERR_FIRST; kind < ERRS; kind++) begin
        bit [63:0] error_line;
        r = 200 + 4 * (level * 5 + kind - 1);    // contexts in lines of their own
        if (level == 5) begin
          tables.region(r, 1, 1, 0, 2'b11);
          span = vpn_of(7, 7, 7, 0);
          tables.map_random(r, span);
          error_line = line_of(tables.leaf_address(r, span));
        end else begin
          tables.region(r, 1, 0, 0, 2'b11);
          span = vpn_of(7, 7, 7, 0);
          tables.map_table(r, span);
          error_line = level == 0 ? line_of(tables.context_address(r)) : line_of(tables.entry_address(r, span, 5 - level));
        end
        image.set_error(error_line, kind);
        error_regions.push_back(r);
        error_vpns.push_back(span);
        error_lines.push_back(error_line);
      end
    host_rough();
    u_host.inject_stray();
    @(negedge clk_core);
    foreach (error_regions[i]) begin
      void'(u_hub.send(error_regions[i], error_vpns[i] | 36'd1));
      void'(u_hub.send(error_regions[i], error_vpns[i] | 36'd2));
    end
    u_host.inject_stray();
    wait_idle("host errors");
    check_counters("host errors");

    // the bad lines were never cached: cleared, the same misses translate
    foreach (error_lines[i])
      image.set_error(error_lines[i], ERR_NONE);
    @(negedge clk_core);
    foreach (error_regions[i])
      void'(u_hub.send(error_regions[i], error_vpns[i] | 36'd3));
    u_host.inject_stray();
    wait_idle("after host errors");

    // stray beats without RLAST on every ID, each followed by one with RLAST
    for (int id = 0; id < walks; id++) begin
      u_host.inject_stray_on(id, 0);
      u_host.inject_stray_on(id, 1);
    end
    begin
      int waited = 0;
      while (u_host.strays_waiting() > 0 && waited < 2000) begin
        @(posedge clk_core);
        waited++;
      end
    end
    core_cycles(8);
    check_counters("stray beats without RLAST on every ID");
    command(OP_FLUSH, 0, "FLUSH after stray beats without RLAST (Host read port: no read is outstanding)", 3000);

    // a stray beat in every cycle of a memory test, the end of its march included
    begin
      bit [31:0] status;
      bit [31:0] count_before;
      bit [31:0] count_after;
      int taken_before;
      int rises = bist_done_rises;
      longint start;
      reg_read(REG_STRAY_BEATS, count_before);
      taken_before = u_host.strays_since_reset;
      u_host.flood = 1;
      reg_write(REG_CMD, OP_BIST);
      start = cycle;
      while (bist_done_rises == rises && cycle < start + 20000)
        @(posedge clk_core);
      if (bist_done_rises == rises)
        fail("BIST with a stray beat in every cycle: bist_done did not rise");
      wait_command("BIST with a stray beat in every cycle", status);
      core_cycles(20);
      u_host.flood = 0;
      core_cycles(8);
      reg_read(REG_STRAY_BEATS, count_after);
      note($sformatf("%0d stray beats taken around a BIST run", u_host.strays_since_reset - taken_before));
      if (count_after - count_before != 32'(u_host.strays_since_reset - taken_before))
        fail($sformatf("BIST with a stray beat in every cycle: STRAY_BEATS rose by %0d, the block took %0d stray beats (Host read port: each is counted)",
                       count_after - count_before, u_host.strays_since_reset - taken_before));
    end

    // every kind of bad line on reads of every ID
    r = 56;
    spans = '{vpn_of(0, 1, 0, 0), vpn_of(0, 1, 1, 0)};
    region_with_spans(r, 0, 1, 2'b11, spans);
    void'(u_hub.send(r, vpn_of(0, 1, 0, 1)));
    void'(u_hub.send(r, vpn_of(0, 1, 1, 1)));
    wait_idle("bad lines warm-up");
    host_plain();
    for (int kind = ERR_SLVERR_FIRST; kind <= ERRS; kind++) begin
      for (int i = 0; i < 128; i++)
        image.set_error(line_of(tables.leaf_address(r, vpn_of(0, 1, i / 64, 8 * (i % 64)))), kind == ERRS ? ERR_NONE : kind);
      snapshot(prior);
      @(negedge clk_core);
      for (int i = 0; i < 128; i++)
        void'(u_hub.send(r, vpn_of(0, 1, i / 64, 8 * (i % 64) + kind)));
      wait_idle("bad lines on every ID");
      expect_reads(prior, $sformatf("128 leaf reads with line error %0d", kind), 0, 0, 0, 0, 128);
    end
    for (int kind = ERR_SLVERR_FIRST; kind < ERRS; kind++) begin
      int ids = 0;
      for (int i = 0; i < walks; i++)
        ids += int'(u_host.id_errors[i][kind] > 0);
      note($sformatf("line error %0d seen on %0d of %0d read IDs", kind, ids, walks));
    end

    // mixed traffic of good and faulting regions under back-pressure
    traffic_regions(140);
    feed_add(51, vpn_of(1, 1, 1, 0), 36'h1FF);
    feed_add(52, vpn_of(2, 1, 0, 0), 36'h1FF);
    feed_add(53, vpn_of(0, 3, 5, 0), 36'h1FF);
    u_host.ar_stall_pct = 50;
    u_hub.rsp_ready_pct = 40;
    u_host.jitter = 64;
    u_host.beat_gap = 2;
    image.set_error(line_of(tables.entry_address(140, vpn_of(1, 1, 2, 0), 2)), ERR_LONG);
    feeding = 1;
    core_cycles(1000);
    u_host.inject_stray();
    core_cycles(2000);
    feeding = 0;
    wait_idle("faults under back-pressure");
    check_counters("faults");
    host_plain();
  endtask

  // ---------------------------------------------------------------- REGISTERS AND COMMANDS

  task automatic test_registers();
    bit [31:0] value;
    bit [11:0] unlisted[$] = '{12'h004, 12'h01C, 12'h030, 12'h03C, 12'h098, 12'h0FC, 12'h118, 12'h200, 12'hFFC};

    reg_expect(REG_ID, 32'h0000_0100 | 32'(walks), "ID");
    reg_expect(REG_STATUS, 32'h0000_0006, "STATUS after LOAD (loaded, intake_open)");
    reg_expect(REG_CTX_BASE_LO, {BASE[31:4], 4'h0}, "CTX_BASE_LO");
    reg_expect(REG_CTX_BASE_HI, {12'h0, BASE[51:32]}, "CTX_BASE_HI");
    reg_expect(REG_AXI_ATTR, {25'h0, ATTR}, "AXI_ATTR");
    reg_expect(REG_BIST_STATUS, 32'h0, "BIST_STATUS at reset");
    reg_expect(REG_BIST_FAIL_MAP, 32'h0, "BIST_FAIL_MAP at reset");
    reg_expect(REG_BIST_CYCLES, 32'h0, "BIST_CYCLES at reset");
    for (int i = 0; i < 22; i++)
      reg_expect(REG_BIST_SIG + 12'(4 * i), 32'h0, $sformatf("BIST_SIG[%0d] at reset", i));
    reg_expect(REG_MISSES, 32'h0, "MISSES at reset");
    reg_expect(REG_STRAY_BEATS, 32'h0, "STRAY_BEATS at reset");

    // widths
    reg_write(REG_CTX_BASE_LO, 32'hFFFF_FFFF);
    reg_expect(REG_CTX_BASE_LO, 32'hFFFF_FFF0, "CTX_BASE_LO bits 3:0 read 0");
    reg_write(REG_CTX_BASE_HI, 32'hFFFF_FFFF);
    reg_expect(REG_CTX_BASE_HI, 32'h000F_FFFF, "CTX_BASE_HI holds bits 51:32");
    reg_write(REG_AXI_ATTR, 32'hFFFF_FFFF);
    reg_expect(REG_AXI_ATTR, 32'h0000_007F, "AXI_ATTR holds [6:0]");

    // byte strobes
    reg_write(REG_CTX_BASE_LO, 32'h1234_5670);
    reg_write(REG_CTX_BASE_LO, 32'hAABB_CCDD, 4'b0100);
    reg_expect(REG_CTX_BASE_LO, 32'h12BB_5670, "CTX_BASE_LO after a write of byte 2");
    reg_write(REG_CTX_BASE_HI, 32'h0000_0000);
    reg_write(REG_CTX_BASE_HI, 32'hFFFF_FFFF, 4'b0010);
    reg_expect(REG_CTX_BASE_HI, 32'h0000_FF00, "CTX_BASE_HI after a write of byte 1");
    reg_write(REG_AXI_ATTR, 32'h0000_0000);
    reg_write(REG_AXI_ATTR, 32'h0000_00FF, 4'b1110);
    reg_expect(REG_AXI_ATTR, 32'h0000_0000, "AXI_ATTR after a write without byte 0");

    // unlisted addresses and read-only registers
    foreach (unlisted[i]) begin
      reg_write(unlisted[i], 32'hFFFF_FFFF);
      reg_expect(unlisted[i], 32'h0, "unlisted address reads 0");
    end
    reg_write(REG_ID, 32'h0);
    reg_expect(REG_ID, 32'h0000_0100 | 32'(walks), "ID after a write");
    reg_write(REG_MISSES, 32'h1234);
    reg_expect(REG_MISSES, 32'h0, "MISSES after a write");
    reg_write(REG_BIST_SIG, 32'h1234);
    reg_expect(REG_BIST_SIG, 32'h0, "BIST_SIG[0] after a write");
    reg_write(REG_STATUS, 32'hFFFF_FEFF);
    reg_expect(REG_STATUS, 32'h0000_0006, "STATUS after a write of its read-only bits");

    // the core keeps its copy until LOAD
    tables.region(99, 1, 0, 0, 2'b11);
    tables.map_table(99, vpn_of(1, 2, 3, 0));
    void'(u_hub.send(99, vpn_of(1, 2, 3, 4)));
    wait_idle("miss with changed but not loaded registers");
    write_settings(BASE, ATTR);
    check_counters("registers");
  endtask

  // Waits, polling STATUS, for the command to end; returns clk_ctrl cycles from the write.
  task automatic timed_command(int op, int region, string what, output int ctrl_length);
    longint start;
    bit [31:0] status;
    reg_write(REG_CMD, {7'h0, 9'(region), 13'h0, 3'(op)});
    start = ctrl_cycle;
    reg_read(REG_STATUS, status);
    if (!status[ST_CMD_BUSY] && op != OP_LOAD)
      fail($sformatf("%s: STATUS.cmd_busy 0 right after the write; it rises with the write", what));
    if (status[ST_INTAKE_OPEN] && op != OP_LOAD)
      fail($sformatf("%s: STATUS.intake_open 1 while the command runs", what));
    wait_command(what, status);
    ctrl_length = int'(ctrl_cycle - start);
  endtask

  // A miss to a three-level region outside its range: context read, or nothing if cached.
  task automatic range_probe(int region, int expected_context_reads, string what);
    counts_t prior;
    snapshot(prior);
    void'(u_hub.send(region, vpn_of(1, 0, 0, 0)));
    wait_idle(what);
    expect_reads(prior, what, expected_context_reads, 0, 0, 0, 0);
  endtask

  // Control reset a given number of clk_ctrl cycles after a command write is taken.

  task automatic command_with_ctrl_reset(int op, int region, int offset);
    bit ok;
    longint writes_before;
    fork
      begin
        u_axil.write(REG_CMD, {7'h0, 9'(region), 13'h0, 3'(op)}, 4'hF, ok);
      end
      begin
        if (offset <= 0) begin
          // reset seen at the edge that would take the write
          @(posedge clk_ctrl);
          @(negedge clk_core);
          rst_ctrl_n = 0;
        end else begin
          longint write_edge;
          writes_before = u_axil.last_write_cycle;
          while (u_axil.last_write_cycle == writes_before)
            @(negedge clk_core);
          write_edge = u_axil.last_write_cycle;
          while (cycle < write_edge + 2 * offset - 1)
            @(posedge clk_core);
          @(negedge clk_core);
          rst_ctrl_n = 0;
        end
        ctrl_cycles(2);
        @(negedge clk_core);
        rst_ctrl_n = 1;
      end
    join
  endtask

  task automatic test_commands();
    counts_t prior;
    bit [31:0] status;
    int length;
    int flush_length;
    int invalidate_length;
    int tag;
    int r;
    bit [35:0] span;
    bit [35:0] spans[$];
    ptw_tables tables_alt;

    host_plain();
    test_registers();

    // LOAD of another base and attributes
    tables_alt = new(image, BASE_ALT, TABLES + 64'h0000_0010_0000_0000, 64'(seed) * 13 + 5);
    tables_alt.region(100, 1, 0, 1, 2'b10);
    tables_alt.map_table(100, vpn_of(0, 2, 2, 0));
    write_settings(BASE_ALT, ATTR_ALT);
    command(OP_LOAD, 0, "LOAD of another base");
    u_hub.ctx_base = BASE_ALT;
    u_host.expect_cache = ATTR_ALT[3:0];
    u_host.expect_prot = ATTR_ALT[6:4];
    snapshot(prior);
    void'(u_hub.send(100, vpn_of(0, 2, 2, 9)));
    void'(u_hub.send(101, vpn_of(0, 2, 2, 9)));
    wait_idle("after LOAD of another base");
    // Regions 100 and 101 share one context line, but misses join only within
    // a region, so each reads the line.
    expect_reads(prior, "misses after LOAD of another base", 2, 0, 1, 1, 1);
    load(BASE, ATTR);
    command(OP_FLUSH, 0, "FLUSH after the base change");

    // overrun: a write to CMD while busy is ignored and flagged
    reg_write(REG_AXI_ATTR, {25'h0, ATTR_ALT});
    reg_write(REG_CMD, OP_FLUSH);
    reg_write(REG_CMD, OP_LOAD);
    wait_command("FLUSH with an overrun", status);
    if (!status[ST_CMD_OVERRUN])
      fail("write to CMD while cmd_busy: STATUS.cmd_overrun not set");
    reg_write(REG_STATUS, 32'h0000_0100);
    reg_read(REG_STATUS, status);
    if (status[ST_CMD_OVERRUN])
      fail("STATUS.cmd_overrun not cleared by writing 1");
    r = 102;
    spans = '{vpn_of(1, 1, 1, 0)};
    region_with_spans(r, 0, 0, 2'b11, spans);
    void'(u_hub.send(r, vpn_of(1, 1, 1, 1)));     // AR attributes must still be the loaded ones
    wait_idle("after the ignored LOAD");
    write_settings(BASE, ATTR);

    // command lengths from idle
    timed_command(OP_FLUSH, 0, "FLUSH from idle", flush_length);
    timed_command(OP_INVALIDATE, 5, "INVALIDATE from idle", invalidate_length);
    $display("FLUSH %0d and INVALIDATE %0d clk_ctrl cycles from the write to cmd_busy low", flush_length, invalidate_length);

    // FLUSH and INVALIDATE in mid-traffic, with tables of an idle region changed
    traffic_regions(104);
    r = 110;
    span = vpn_of(6, 6, 6, 0);
    spans = '{span};
    region_with_spans(r, 0, 0, 2'b11, spans);
    void'(u_hub.send(r, span | 36'd1));
    void'(u_hub.send(104, vpn_of(1, 1, 0, 1)));
    wait_idle("command warm-up");
    host_rough();
    feeding = 1;
    core_cycles(600);
    tables.set_rights(r, 2'b01);
    tables.reroute(r, span, 3);
    timed_command(OP_FLUSH, 0, "FLUSH in mid-traffic", length);
    tag = u_hub.send(r, span | 36'd2);
    core_cycles(600);
    feeding = 0;
    wait_idle("FLUSH in mid-traffic");
    host_plain();
    check_counters("FLUSH in mid-traffic");

    feeding = 1;
    core_cycles(600);
    tables.set_rights(r, 2'b10);
    tables.reroute(r, span, 4);
    timed_command(OP_INVALIDATE, r, "INVALIDATE in mid-traffic", length);
    tag = u_hub.send(r, span | 36'd3);
    core_cycles(600);
    feeding = 0;
    wait_idle("INVALIDATE in mid-traffic");
    snapshot(prior);
    void'(u_hub.send(104, vpn_of(1, 1, 0, 2)));
    wait_idle("INVALIDATE leaves other regions");
    expect_reads(prior, "miss to another region after INVALIDATE (its entries stay)", 0, 0, 0, 0, 1);
    timed_command(OP_INVALIDATE, r, "INVALIDATE from idle", length);
    snapshot(prior);
    void'(u_hub.send(r, span | 36'd4));
    wait_idle("after INVALIDATE");
    expect_reads(prior, "first miss to an invalidated region", 1, 1, 1, 1, 1);
    check_counters("INVALIDATE");

    // (c) FLUSH written around a miss accepted on an idle block
    r = 111;
    tables.region(r, 1, 0, 0, 2'b11);
    tables.map_table(r, vpn_of(1, 1, 0, 0));
    void'(u_hub.send(r, vpn_of(1, 1, 0, 0)));
    wait_idle("FLUSH around a miss warm-up");
    for (int d = -3; d <= 4; d++) begin
      longint edge_ctrl;
      int miss_tag;
      int actual;
      bit ok;
      span = vpn_of(1, 1, 10 + d + 3, 0);
      tables.map_table(r, span);
      core_cycles(10);
      @(posedge clk_ctrl);
      edge_ctrl = cycle;
      fork
        begin
          ctrl_cycles(2);
          @(negedge clk_core);
          u_axil.write(REG_CMD, OP_FLUSH, 4'hF, ok);
        end
        begin
          while (cycle < edge_ctrl + 6 - d)
            @(posedge clk_core);
          @(negedge clk_core);
          miss_tag = u_hub.send(r, span | 36'd1);
        end
      join
      wait_command("FLUSH around a miss", status);
      wait_idle("FLUSH around a miss");
      actual = u_hub.accepted_at.exists(miss_tag) ? int'(u_axil.last_write_cycle - u_hub.accepted_at[miss_tag]) : 999;
      note($sformatf("FLUSH written %0d cycles after the miss was accepted", actual));
      if (d >= 1) begin
        snapshot(prior);
        void'(u_hub.send(r, span | 36'd2));
        wait_idle("after FLUSH around a miss");
        expect_reads(prior, $sformatf("miss after a FLUSH written %0d cycles after a cold miss", actual), 1, 1, 1, 1, 1);
      end
    end

    // L3: control reset in each cycle of a FLUSH and of an INVALIDATE, then a FLUSH that must run
    tables.region(112, 1, 0, 1, 2'b11);
    tables.region(116, 1, 1, 1, 2'b11);
    for (int pass = 0; pass < 2; pass++) begin
      int op = pass == 0 ? OP_FLUSH : OP_INVALIDATE;
      int last = (pass == 0 ? flush_length : invalidate_length) + 6;
      for (int offset = 0; offset <= last; offset += (offset < 12 || offset > last - 14) ? 1 : l3_stride) begin
        bit [31:0] id;
        bit ok;
        range_probe(112, -1, "warm context");
        range_probe(116, -1, "warm context");
        command_with_ctrl_reset(op, 112, offset);
        u_axil.read(REG_ID, id, ok, 1);
        write_settings(BASE, ATTR);
        command(OP_FLUSH, 0, $sformatf("FLUSH after a control reset %0d cycles into %s", offset, op == OP_FLUSH ? "FLUSH" : "INVALIDATE"));
        command(OP_LOAD, 0, "LOAD after a control reset");
        wait_intake("after the command");
        range_probe(112, 1, $sformatf("context of region 112 after a FLUSH behind a reset %0d cycles into op %0d", offset, op));
        range_probe(116, 1, $sformatf("context of region 116 after a FLUSH behind a reset %0d cycles into op %0d", offset, op));
      end
    end
    check_counters("commands");
  endtask

  int l3_stride;

  // ---------------------------------------------------------------- RESETS

  // First edge with miss_ready high from now on.
  task automatic first_ready(output longint ready_edge, input int limit);
    int waited = 0;
    ready_edge = -1;
    while (waited < limit) begin
      @(posedge clk_core);
      if (miss_ready) begin
        ready_edge = cycle;
        return;
      end
      waited++;
    end
  endtask

  // A core reset after a control reset, with no LOAD since the control
  // reset: nothing is loaded again, and the block stays shut.
  task automatic expect_no_reload(string what);
    counts_t prior;
    longint released;
    longint ready;
    bit [31:0] status;
    snapshot(prior);
    core_reset(4);
    released = cycle;
    first_ready(ready, 1256);
    if (ready >= 0)
      fail($sformatf("%s: miss_ready high %0d cycles after rst_core_n rose, with no LOAD since rst_ctrl_n (software must load again)", what, ready - released));
    core_cycles(1256 - int'(cycle - released));
    expect_reads(prior, what, 0, 0, 0, 0, 0);
    reg_read(REG_STATUS, status);
    if (status[ST_LOADED] || status[ST_CMD_BUSY] || status[ST_INTAKE_OPEN])
      fail($sformatf("%s: STATUS 0x%08h after the sweep, expected loaded 0, cmd_busy 0 and intake_open 0 until software loads", what, status));
  endtask

  // After software loads, a miss reads its context line at the new base with the new attributes.
  task automatic expect_context_read(ptw_tables where, int region, bit [35:0] vpn, string what);
    counts_t prior;
    int reads_before = u_host.reads_of(where.context_address(region));
    snapshot(prior);
    void'(u_hub.send(region, vpn));
    wait_idle(what);
    expect_reads(prior, what, 1, 1, 1, 1, 1);
    if (u_host.reads_of(where.context_address(region)) != reads_before + 1)
      fail($sformatf("%s: context of region %0d not read at 0x%0h (CTX_BASE + 16 * region)", what, region, where.context_address(region)));
  endtask

  task automatic reload_rules();
    localparam bit [6:0] ATTR_RELOAD = 7'h25;     // ARCACHE 5, ARPROT 2
    int r = 33;
    bit [35:0] span = vpn_of(2, 7, 1, 0);
    bit [35:0] spans[$];
    int gaps[3] = '{0, 17, 40};
    ptw_tables tables_alt;

    spans = '{span};
    region_with_spans(r, 0, 0, 2'b11, spans);
    load(BASE, ATTR_RELOAD);
    wait_intake("LOAD before the reload checks");
    expect_context_read(tables, r, span | 36'd1, "miss with the settings loaded");

    // control reset, then a core reset 0 to 40 cycles later
    foreach (gaps[i]) begin
      int gap = gaps[i];
      ctrl_reset(2);
      core_cycles(gap);
      expect_no_reload($sformatf("core reset %0d cycles after a control reset", gap));
      load(BASE, ATTR_RELOAD);
      wait_intake("LOAD after a control and a core reset");
      expect_context_read(tables, r, span | 36'(2 + i), $sformatf("first miss after LOAD behind a core reset %0d cycles after a control reset", gap));
    end

    // settings written but never loaded since the control reset
    ctrl_reset(2);
    write_settings(BASE, ATTR_RELOAD);
    expect_no_reload("core reset with settings written but not loaded since a control reset");
    load(BASE, ATTR_RELOAD);
    wait_intake("LOAD after settings written and not loaded");

    // loaded since the control reset, then rewritten: the reissued LOAD takes the new values
    tables_alt = new(image, BASE_ALT, TABLES + 64'h0000_0020_0000_0000, 64'(seed) * 17 + 9);
    tables_alt.region(r, 1, 0, 0, 2'b11);
    tables_alt.map_table(r, span);
    write_settings(BASE_ALT, ATTR_ALT);
    u_hub.ctx_base = BASE_ALT;
    u_host.expect_cache = ATTR_ALT[3:0];
    u_host.expect_prot = ATTR_ALT[6:4];
    core_reset(4);
    wait_intake("after a core reset with rewritten settings");
    expect_context_read(tables_alt, r, span | 36'd8, "first miss after the reissued LOAD of rewritten settings");
    load(BASE, ATTR);
  endtask

  task automatic test_resets();
    counts_t prior;
    bit [31:0] value;
    bit [31:0] id;
    bit ok;
    longint released_at;
    longint ready;
    int r = 138;
    bit [35:0] span = vpn_of(3, 1, 4, 0);
    bit [35:0] spans[$];
    int tag;

    host_plain();
    traffic_regions(130);
    spans = '{span};
    region_with_spans(r, 0, 0, 2'b11, spans);
    void'(u_hub.send(r, span | 36'd1));
    wait_idle("reset warm-up");

    // core reset alone in mid-traffic; a miss in the first cycle after it (a, L5)
    host_rough();
    feeding = 1;
    core_cycles(700);
    feeding = 0;
    @(negedge clk_core);
    rst_core_n = 0;
    core_cycles(4);
    @(negedge clk_core);
    rst_core_n = 1;
    // Offered in the first cycle after the reset, once the hub has stopped
    // forgetting its queue at the reset edges.
    tag = u_hub.send(r, span | 36'd2);
    released_at = cycle;
    snapshot(prior);
    first_ready(ready, 3000);
    if (ready < 0)
      fail("miss_ready did not rise after a core reset alone (the control side reissues LOAD)");
    else if (ready - released_at < 256)
      fail($sformatf("miss_ready high %0d cycles after a core reset; the init sweep takes 256 cycles", ready - released_at));
    wait_idle("first miss after a core reset");
    expect_reads(prior, "first miss after a core reset (context fetched at CTX_BASE + 16 * region)", 1, 1, 1, 1, 1);
    if (u_host.reads_of(tables.context_address(r)) < 2)
      fail("first miss after a core reset did not read its context at CTX_BASE + 16 * region");
    feeding = 1;
    core_cycles(800);
    feeding = 0;
    wait_idle("traffic after a core reset");
    check_counters("after a core reset alone");

    // long core reset: the register port works, loaded reads 0, counters are cleared
    fork
      begin
        @(negedge clk_core);
        rst_core_n = 0;
        core_cycles(60);
        @(negedge clk_core);
        rst_core_n = 1;
      end
      begin
        ctrl_cycles(4);
        reg_read(REG_STATUS, value);
        if (value[ST_LOADED] || value[ST_INTAKE_OPEN])
          fail($sformatf("STATUS 0x%08h during a core reset; loaded and intake_open must read 0", value));
        reg_expect(REG_MISSES, 32'h0, "MISSES during a core reset");
        reg_expect(REG_ID, 32'h0000_0100 | 32'(walks), "ID during a core reset");
      end
    join
    u_axil.read(REG_STATUS, value, ok);
    wait_intake("after a long core reset");
    check_counters("after a long core reset");

    // L2: control reset alone in mid-traffic; first-cycle read, then first-cycle write
    feeding = 1;
    core_cycles(500);
    ctrl_reset(2);
    u_axil.read(REG_ID, id, ok, 1);
    if (id != (32'h0000_0100 | 32'(walks)))
      fail($sformatf("ID read in the first cycle after a control reset: 0x%08h", id));
    reg_expect(REG_CTX_BASE_LO, 32'h0, "CTX_BASE_LO after a control reset");
    reg_expect(REG_CTX_BASE_HI, 32'h0, "CTX_BASE_HI after a control reset");
    reg_expect(REG_AXI_ATTR, 32'h3, "AXI_ATTR after a control reset");
    reg_read(REG_STATUS, value);
    if (!value[ST_LOADED])
      fail($sformatf("STATUS 0x%08h after a control reset alone; the core still holds its settings", value));
    core_cycles(500);
    ctrl_reset(2);
    u_axil.write(REG_CTX_BASE_LO, {BASE[31:4], 4'h0}, 4'hF, ok, 1);
    reg_write(REG_CTX_BASE_HI, {12'h0, BASE[51:32]});
    reg_write(REG_AXI_ATTR, {25'h0, ATTR});
    command(OP_LOAD, 0, "LOAD in mid-traffic after a control reset");
    core_cycles(500);
    feeding = 0;
    wait_idle("traffic across control resets");
    check_counters("after control resets alone");

    // both together in mid-traffic with random inputs: nothing runs until software loads
    feeding = 1;
    core_cycles(500);
    feeding = 0;
    both_reset(1);
    released_at = cycle;
    feeding = 1;
    u_axil.read(REG_ID, id, ok, 1);
    core_cycles(600);
    if (last_miss_ready_cycle >= released_at)
      fail($sformatf("miss_ready high @%0d after both resets, before any LOAD", last_miss_ready_cycle));
    load(BASE, ATTR);
    wait_intake("after both resets");
    core_cycles(600);
    feeding = 0;
    wait_idle("traffic after both resets");
    check_counters("after both resets");

    // L1: core reset in each cycle of a burst with a gap between its beats; a stray beat after it
    u_host.beat_gap = 2;
    u_host.shuffle = 0;
    u_host.jitter = 0;
    for (int k = 0; k <= 4; k++) begin
      longint first_beat;
      int live;
      int waited = 0;
      feeding = 1;
      core_cycles(500);
      feeding = 0;
      // Wait for at least one falling edge, also when the first beat is
      // already due, so that the reset never changes on a rising edge.
      do begin
        @(negedge clk_core);
        waited++;
      end while (!(u_host.next_first && u_host.next_rvalid) && waited < 3000);
      first_beat = cycle;
      live = u_host.outstanding();
      repeat (k) @(negedge clk_core);
      rst_core_n = 0;
      core_cycles(4);
      @(negedge clk_core);
      rst_core_n = 1;
      note($sformatf("core reset %0d edges after the first beat of a line was presented (%0d reads live)", k, live));
      u_host.inject_stray();
      wait_intake($sformatf("after a core reset %0d cycles into a burst", k));
      feeding = 1;
      core_cycles(700);
      feeding = 0;
      wait_idle("traffic after a core reset in a burst");
      check_counters($sformatf("after a core reset %0d cycles into a burst", k));
    end
    host_plain();
    reload_rules();
    check_counters("after the reload checks");
  endtask

  // ---------------------------------------------------------------- CLOCK CROSSINGS

  task automatic crossing_probe(string what);
    wait_intake(what);
    void'(u_hub.send(150, vpn_of(0, 1, $urandom_range(63), $urandom_range(511))));
    wait_idle(what);
  endtask

  task automatic core_reset_after_write(int op, int offset, string what);
    bit ok;
    longint writes_before = u_axil.last_write_cycle;
    fork
      u_axil.write(REG_CMD, op, 4'hF, ok);
      begin
        while (u_axil.last_write_cycle == writes_before)
          @(negedge clk_core);
        while (cycle < u_axil.last_write_cycle + offset - 1)
          @(posedge clk_core);
        @(negedge clk_core);
        rst_core_n = 0;
        core_cycles(4);
        @(negedge clk_core);
        rst_core_n = 1;
      end
    join
  endtask

  task automatic test_crossing();
    bit [31:0] status;
    bit [31:0] id;
    bit ok;
    int load_length;
    int flush_length;

    host_plain();
    tables.region(150, 1, 1, 1, 2'b11);
    for (int p = 0; p < 64; p++)
      tables.map_random(150, vpn_of(0, 1, p, 0));
    crossing_probe("crossing warm-up");
    timed_command(OP_LOAD, 0, "LOAD", load_length);
    timed_command(OP_FLUSH, 0, "FLUSH", flush_length);

    // control reset in each clk_ctrl cycle of a LOAD
    for (int offset = 0; offset <= load_length + 6; offset++) begin
      command_with_ctrl_reset(OP_LOAD, 0, offset);
      u_axil.read(REG_ID, id, ok, 1);
      if (id != (32'h0000_0100 | 32'(walks)))
        fail($sformatf("ID read in the first cycle after a control reset %0d cycles into LOAD: 0x%08h", offset, id));
      write_settings(BASE, ATTR);
      command(OP_LOAD, 0, $sformatf("LOAD after a control reset %0d cycles into LOAD", offset));
      crossing_probe($sformatf("after a control reset %0d cycles into LOAD", offset));
    end

    // core reset in each clk_core cycle of a LOAD and of the start and end of a FLUSH
    for (int offset = 0; offset <= 2 * load_length + 10; offset++) begin
      core_reset_after_write(OP_LOAD, offset, "LOAD");
      wait_command($sformatf("LOAD with a core reset %0d cycles after the write", offset), status);
      crossing_probe($sformatf("after a core reset %0d cycles into LOAD", offset));
    end
    for (int offset = 0; offset <= 2 * flush_length + 10; offset += (offset < 24 || offset > 2 * flush_length - 14) ? 1 : 9) begin
      core_reset_after_write(OP_FLUSH, offset, "FLUSH");
      wait_command($sformatf("FLUSH with a core reset %0d cycles after the write", offset), status);
      crossing_probe($sformatf("after a core reset %0d cycles into FLUSH", offset));
      command(OP_FLUSH, 0, $sformatf("FLUSH after a core reset %0d cycles into FLUSH", offset));
      crossing_probe("after the next FLUSH");
    end

    // second core reset in each cycle of the automatic LOAD
    for (int offset = 0; offset <= 24; offset++) begin
      core_reset(4);
      core_cycles(offset);
      core_reset(4);
      crossing_probe($sformatf("after a core reset %0d cycles after another", offset));
    end

    // control reset in each clk_ctrl cycle after a core reset, across the automatic LOAD
    for (int offset = 0; offset <= 16; offset++) begin
      core_reset(4);
      ctrl_cycles(offset);
      ctrl_reset(2);
      u_axil.read(REG_ID, id, ok, 1);
      write_settings(BASE, ATTR);
      core_cycles(400);
      reg_read(REG_STATUS, status);
      if (!status[ST_LOADED])
        command(OP_LOAD, 0, "LOAD after the automatic one was lost");
      else
        note($sformatf("control reset %0d cycles after a core reset: the automatic LOAD completed", offset));
      crossing_probe($sformatf("after a control reset %0d cycles after a core reset", offset));
    end
    check_counters("crossing");
  endtask

  // ---------------------------------------------------------------- RANDOM

  task automatic test_random();
    int phases = 8;
    bit [35:0] spans[$];
    traffic_regions(160);

    // cold spans with few pages make bursts that join
    for (int s = 0; s < 12; s++) begin
      bit [35:0] span = vpn_of(8 + s, random.range(512), random.range(512), 0);
      tables.map_table(160, span);
      feed_add(160, span, 36'h7);
    end
    tables.region(164, 0, 0, 0, 2'b11);
    feed_add(164, vpn_of(0, 0, 0, 0), 36'hF_FFFF_FFFF);
    image.set_error(line_of(tables.entry_address(161, vpn_of(2, 3, 40, 0), 2)), ERR_SLVERR_FIRST);

    for (int phase = 0; phase < phases; phase++) begin
      u_host.shuffle = 1'($urandom);
      u_host.jitter = $urandom_range(64);
      u_host.beat_gap = $urandom_range(2);
      u_host.ar_stall_pct = $urandom_range(3) == 0 ? 0 : $urandom_range(60);
      u_hub.rsp_ready_pct = 30 + $urandom_range(70);
      u_hub.gap_pct = $urandom_range(70);
      feed_depth = 1 + $urandom_range(7);
      feeding = 1;
      core_cycles(500 + $urandom_range(1000));
      case ($urandom_range(4))
        0: command(OP_FLUSH, 0, "FLUSH in random traffic");
        1: command(OP_INVALIDATE, 160 + $urandom_range(3), "INVALIDATE in random traffic");
        2: u_host.inject_stray();
        default: ;
      endcase
      core_cycles(500 + $urandom_range(1000));
      feeding = 0;
      wait_idle($sformatf("random phase %0d", phase));
      check_counters($sformatf("random phase %0d", phase));
    end
    host_plain();
  endtask

  // ---------------------------------------------------------------- DISPATCH

  task automatic run_test();
    l3_stride = 1;
    void'($value$plusargs("l3_stride=%d", l3_stride));
    fault_index = -1;
    fault_row = -1;
    fault_bit = 0;
    fault_value = 0;
    void'($value$plusargs("fault_index=%d", fault_index));
    void'($value$plusargs("fault_row=%d", fault_row));
    void'($value$plusargs("fault_bit=%d", fault_bit));
    void'($value$plusargs("fault_value=%d", fault_value));
    case (test)
      "workload": begin
        max_cycles = 20000;
        bring_up();
        test_workload();
      end
      "latency": begin
        max_cycles = 20000;
        bring_up();
        test_latency();
      end
      "bist": begin
        max_cycles = 300000;
        bring_up();
        test_bist();
      end
      "bist_fault": begin
        max_cycles = 40000;
        bring_up();
        test_bist_fault();
      end
      "sets": begin
        max_cycles = 40000;
        bring_up();
        test_sets();
      end
      "joins": begin
        max_cycles = 120000;
        bring_up();
        test_joins();
      end
      "faults": begin
        max_cycles = 100000;
        bring_up();
        test_faults();
      end
      "commands": begin
        max_cycles = 2000000;
        bring_up();
        test_commands();
      end
      "resets": begin
        max_cycles = 100000;
        bring_up();
        test_resets();
      end
      "crossing": begin
        max_cycles = 400000;
        bring_up();
        test_crossing();
      end
      "random": begin
        max_cycles = 60000;
        bring_up();
        test_random();
      end
      default:
        fail($sformatf("unknown test %s", test));
    endcase
  endtask
