// Host memory behind the AXI4 read port, with reordering and injected errors.
module ptw_tb_host
  import ptw_model_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         arvalid,
  output logic         arready,
  input  logic [63:0]  araddr,
  input  logic [5:0]   arid,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  input  logic [1:0]   arburst,
  input  logic [3:0]   arcache,
  input  logic [2:0]   arprot,

  output logic         rvalid,
  input  logic         rready,
  output logic [5:0]   rid,
  output logic [255:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast
);

  // SETTINGS
  ptw_image image;
  bit armed;
  bit noise;                 // random R and AR ready while in reset
  int latency;               // AR handshake to first beat
  int jitter;                // extra random delay per read
  int beat_gap;              // idle cycles between the beats of one line
  bit shuffle;               // beats of ready lines in random order
  int ar_stall_pct;
  bit flood;                 // a stray beat in every cycle with no read beat due
  bit [3:0] expect_cache;
  bit [2:0] expect_prot;
  int walks;

  // STATE
  longint cycle;
  bit rst_seen;
  bit busy[64];
  bit [63:0] line[64];
  longint due[64];
  longint issued[64];
  int beats_sent[64];
  int error[64];
  bit hold_ar;
  bit [63:0] hold_addr;
  bit [5:0] hold_id;
  bit [3:0] hold_cache;
  bit [2:0] hold_prot;

  // DRIVE
  bit next_arready;
  bit next_rvalid;
  bit [5:0] next_rid;
  bit [255:0] next_rdata;
  bit [1:0] next_rresp;
  bit next_rlast;
  bit beat_stray;

  // STATISTICS
  int errors;
  longint reads_kind[KINDS];
  int line_reads[bit [63:0]];
  int slow_once[bit [63:0]];             // by line: latency of its next read only
  int slow_line[bit [63:0]];             // by line: latency of its later reads
  int stray_pending;
  int stray_ids[$];          // directed stray beats, each on its own ID
  bit stray_lasts[$];
  int strays_since_reset;
  bit next_first;            // the beat presented next is the first of a line
  longint last_ar_cycle[bit [63:0]];     // by line: cycle of the last AR handshake
  longint last_beat_cycle[bit [63:0]];   // by line: cycle of its last completed beat
  int id_errors[64][ERRS];               // reads by ID and line error

  initial begin
    armed = 0;
    noise = 0;
    latency = 192;
    jitter = 0;
    beat_gap = 0;
    shuffle = 0;
    ar_stall_pct = 0;
    flood = 0;
    expect_cache = 4'h0;
    expect_prot = 3'h0;
    walks = 64;
    cycle = 0;
    rst_seen = 0;
    errors = 0;
    stray_pending = 0;
    strays_since_reset = 0;
    next_first = 0;
    hold_ar = 0;
    hold_addr = '0;
    hold_id = '0;
    hold_cache = '0;
    hold_prot = '0;
    beat_stray = 0;
    for (int k = 0; k < KINDS; k++)
      reads_kind[k] = 0;
    for (int i = 0; i < 64; i++) begin
      for (int e = 0; e < ERRS; e++)
        id_errors[i][e] = 0;
      busy[i] = 0;
      line[i] = '0;
      due[i] = 0;
      issued[i] = 0;
      beats_sent[i] = 0;
      error[i] = 0;
    end
    next_arready = 0;
    next_rvalid = 0;
    next_rid = '0;
    next_rdata = '0;
    next_rresp = '0;
    next_rlast = 0;
    arready = 0;
    rvalid = 0;
    rid = '0;
    rdata = '0;
    rresp = '0;
    rlast = 0;
  end

  function automatic void fail(string message);
    errors++;
    if (errors <= 20)
      $display("ERROR host @%0d: %s", cycle, message);
  endfunction

  function automatic void clear_reads();
    for (int i = 0; i < 64; i++)
      busy[i] = 0;
    hold_ar = 0;
  endfunction

  task automatic inject_stray();
    stray_pending++;
  endtask

  // A stray beat on one ID, sent when no read is due; last gives its RLAST.
  task automatic inject_stray_on(int id, bit last);
    stray_ids.push_back(id);
    stray_lasts.push_back(last);
  endtask

  function automatic int strays_waiting();
    return stray_pending + stray_ids.size();
  endfunction

  function automatic int outstanding();
    int count = 0;
    for (int i = 0; i < 64; i++)
      count += int'(busy[i]);
    return count;
  endfunction

  function automatic int reads_of(bit [63:0] address);
    bit [63:0] key = line_of(address);
    if (line_reads.exists(key))
      return line_reads[key];
    return 0;
  endfunction

  // Beat to present in the next cycle, or -1.
  function automatic int pick_beat();
    int candidates[$];
    int best;
    for (int i = 0; i < 64; i++)
      if (busy[i] && due[i] <= cycle + 1)
        candidates.push_back(i);
    if (candidates.size() == 0)
      return -1;
    if (shuffle)
      return candidates[$urandom_range(candidates.size() - 1)];
    best = candidates[0];
    foreach (candidates[c])
      if (due[candidates[c]] < due[best] || (due[candidates[c]] == due[best] && issued[candidates[c]] < issued[best]))
        best = candidates[c];
    return best;
  endfunction

  function automatic void present_beat(int id);
    int beat = beats_sent[id];
    next_rvalid = 1;
    next_rid = 6'(id);
    next_rresp = 2'b00;
    next_rdata = image.beat(line[id], beat > 1 ? 1 : beat);
    case (error[id])
      ERR_SLVERR_FIRST: if (beat == 0) next_rresp = 2'b10;
      ERR_DECERR_SECOND: if (beat == 1) next_rresp = 2'b11;
      ERR_EXOKAY_FIRST: if (beat == 0) next_rresp = 2'b01;
      default: ;
    endcase
    if (error[id] == ERR_SHORT)
      next_rlast = 1;
    else if (error[id] == ERR_LONG)
      next_rlast = (beat == 2);
    else
      next_rlast = (beat == 1);
    if (error[id] == ERR_LONG && beat == 2)
      next_rdata = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
  endfunction

  function automatic int free_id();
    int candidates[$];
    for (int i = 0; i < 64; i++)
      if (!busy[i] && !(arvalid && arid == 6'(i)))
        candidates.push_back(i);
    if (candidates.size() == 0)
      return -1;
    return candidates[$urandom_range(candidates.size() - 1)];
  endfunction

  always @(posedge clk) begin
    bit held;
    bit [63:0] key;
    int kind;
    int id;
    int stray;
    cycle <= cycle + 1;
    held = 0;

    if (!rst_n || !armed) begin
      clear_reads();
      beat_stray = 0;
      stray_ids.delete();
      stray_lasts.delete();
      next_first = 0;
      strays_since_reset = 0;
      next_rvalid = noise ? 1'($urandom) : 1'b0;
      next_rid = 6'($urandom);
      next_rdata = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      next_rresp = 2'($urandom);
      next_rlast = 1'($urandom);
      next_arready = noise ? 1'($urandom) : 1'b0;
    end else begin
      // read data handshake
      if (rst_seen && !rready)
        fail("m_axi_rready low while rst_core_n is high (Host read port: the block never stalls R)");
      if (rvalid) begin
        if (rready) begin
          if (beat_stray) begin
            strays_since_reset++;
            beat_stray = 0;
          end else if (busy[rid]) begin
            beats_sent[rid]++;
            if (rlast) begin
              busy[rid] = 0;
              last_beat_cycle[line[rid]] = cycle;
            end else begin
              due[rid] = cycle + 1 + beat_gap;
            end
          end
        end else begin
          held = 1;
        end
      end

      // address handshake
      if (hold_ar) begin
        if (!arvalid || araddr != hold_addr || arid != hold_id || arcache != hold_cache || arprot != hold_prot)
          fail($sformatf("AR request changed or dropped before m_axi_arready (was 0x%0h id %0d)", hold_addr, hold_id));
      end
      if (arvalid && arready) begin
        key = line_of(araddr);
        kind = image.kind_of(araddr);
        if (arlen != 8'd1 || arsize != 3'd5 || arburst != 2'd1)
          fail($sformatf("AR len %0d size %0d burst %0d, expected 1, 5, INCR", arlen, arsize, arburst));
        if (araddr[5:0] != 0 || araddr[63:52] != 0)
          fail($sformatf("AR address 0x%0h not a 64-byte line below 2^52", araddr));
        if (arcache != expect_cache || arprot != expect_prot)
          fail($sformatf("AR cache %0h prot %0h, expected %0h %0h from the loaded AXI_ATTR", arcache, arprot, expect_cache, expect_prot));
        if (int'(arid) >= walks)
          fail($sformatf("AR id %0d at or above WALKS %0d", arid, walks));
        if (busy[arid])
          fail($sformatf("AR id %0d reused while its read of 0x%0h is outstanding", arid, line[arid]));
        busy[arid] = 1;
        line[arid] = key;
        issued[arid] = cycle;
        if (slow_once.exists(key)) begin
          due[arid] = cycle + slow_once[key];
          slow_once.delete(key);
        end else if (slow_line.exists(key)) begin
          due[arid] = cycle + slow_line[key];
        end else begin
          due[arid] = cycle + latency + (jitter > 0 ? $urandom_range(jitter) : 0);
        end
        beats_sent[arid] = 0;
        error[arid] = image.error_of(key);
        id_errors[arid][error[arid]]++;
        reads_kind[kind]++;
        if (line_reads.exists(key))
          line_reads[key]++;
        else
          line_reads[key] = 1;
        last_ar_cycle[key] = cycle;
      end
      hold_ar = arvalid && !arready;
      hold_addr = araddr;
      hold_id = arid;
      hold_cache = arcache;
      hold_prot = arprot;

      // next beat
      if (!held) begin
        id = pick_beat();
        next_rvalid = 0;
        next_rlast = 0;
        next_first = 0;
        if (stray_ids.size() > 0 && id < 0 && !busy[stray_ids[0]] && !(arvalid && arid == 6'(stray_ids[0]))) begin
          beat_stray = 1;
          next_rvalid = 1;
          next_rid = 6'(stray_ids.pop_front());
          next_rdata = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
          next_rresp = 2'b00;
          next_rlast = stray_lasts.pop_front();
        end else if (stray_pending > 0 && (id < 0 || $urandom_range(3) == 0)) begin
          stray = free_id();
          if (stray >= 0) begin
            stray_pending--;
            beat_stray = 1;
            next_rvalid = 1;
            next_rid = 6'(stray);
            next_rdata = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
            next_rresp = 2'b00;
            next_rlast = 1;
            id = -1;
          end
        end
        if (flood && id < 0 && !next_rvalid) begin
          stray = free_id();
          if (stray >= 0) begin
            beat_stray = 1;
            next_rvalid = 1;
            next_rid = 6'(stray);
            next_rdata = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
            next_rresp = 2'b00;
            next_rlast = 1'($urandom);
          end
        end
        if (id >= 0) begin
          present_beat(id);
          next_first = (beats_sent[id] == 0);
        end else if (!next_rvalid) begin
          next_rid = 6'($urandom);
          next_rdata = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
          next_rresp = 2'($urandom);
          next_rlast = 1'($urandom);
        end
      end
      next_arready = ($urandom_range(99) >= ar_stall_pct);
    end
    rst_seen = rst_n;
  end

  // Inputs change half a cycle after the sampling edge.
  always @(negedge clk) begin
    arready <= next_arready;
    rvalid <= next_rvalid;
    rid <= next_rid;
    rdata <= next_rdata;
    rresp <= next_rresp;
    rlast <= next_rlast;
  end

endmodule
