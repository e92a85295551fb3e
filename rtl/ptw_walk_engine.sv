// Walk engine: reads back each completed line, steps the walk and posts its next action.
module ptw_walk_engine
  import ptw_core_pkg::*;
#(
  parameter int WALKS = 64,
  parameter int ISSUE_DEPTH = 4,
  parameter int FILL_DEPTH = 2,
  parameter int RESPONSE_DEPTH = 6
) (
  input  logic clk,
  input  logic rst_n,
  input  logic clear,

  // COMPLETIONS
  input  logic done_valid,
  output logic done_ready,
  input  logic [5:0] done_id,
  input  logic done_error,

  // READ-BACK
  output logic rdback_valid,
  input  logic rdback_ready,
  output logic [5:0] rdback_id,
  output logic rdback_beat,
  input  logic rdback_data_valid,
  input  logic [255:0] rdback_data,

  // WALKS ALLOCATED WITH A RANGE FAULT
  input  logic range_valid,
  input  logic [5:0] range_walk,

  // WALK TABLE
  output logic engine_read,
  output logic [5:0] engine_walk,
  input  logic engine_grant,
  input  logic [63:0] walk_word,
  output logic [5:0] state_walk,         // walk whose state is read below
  input  logic [2:0] engine_level,
  input  logic [8:0] engine_region,
  input  logic engine_page_2m,
  input  logic engine_read_right,
  input  logic engine_write_right,
  output logic update_valid,
  output logic [5:0] update_walk,
  output logic [2:0] update_level,
  output logic update_context,
  output logic update_page_2m,
  output logic update_read,
  output logic update_write,
  output logic update_end,
  output logic update_fault,

  // OUTPUT QUEUES
  input  logic [2:0] issue_count,
  input  logic [2:0] fill_count,
  input  logic [2:0] response_count,
  output logic issue_push,
  output logic [5:0] issue_walk,
  output logic [51:6] issue_line,
  output logic fill_push,
  output logic [88:0] fill_data,         // walk, target, region, VA[47:21], value
  output logic response_push,
  output logic [57:0] response_data,

  output logic engine_empty
);

  // RANGE FAULTS WAITING
  logic [WALKS-1:0] range_pending;
  logic [WALKS-1:0] range_set;
  logic [WALKS-1:0] range_taken;
  logic range_found;
  logic [5:0] range_next;

  ptw_first_one #(
    .WIDTH(WALKS),
    .IW(6)
  ) u_range_choice (
    .bits(range_pending),
    .found(range_found),
    .index(range_next)
  );

  // STAGE A: WAIT FOR THE WALK RAM
  // Two entries keep the walk RAM read going in every cycle after a burst of
  // completions. The walk's state is taken as the completion enters, as it
  // cannot change before the walk's own step.
  localparam int ENTRY = 25;

  logic a_valid;
  logic [1:0] a_count;
  logic [ENTRY-1:0] a_head;
  logic [5:0] a_walk;
  logic a_error;
  logic a_range;
  logic [2:0] a_level;
  logic [8:0] a_region;
  logic a_page_2m;
  logic a_read_right;
  logic a_write_right;
  logic a_may_issue;
  logic a_may_fill;
  logic a_load;
  logic a_go;
  logic load_error;
  logic load_range;
  logic [1:0] load_needs;

  assign done_ready = a_count != 2'd2 && !range_found;
  assign a_load = a_count != 2'd2 && (range_found || done_valid);
  assign state_walk = range_found ? range_next : done_id;
  assign load_error = !range_found && done_error;
  assign load_range = range_found;

  for (genvar w = 0; w < WALKS; w++) begin : g_range
    assign range_set[w] = range_valid && range_walk == 6'(w);
    assign range_taken[w] = a_load && range_found && range_next == 6'(w);
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      range_pending <= '0;
    end else begin
      range_pending <= (range_pending | range_set) & ~range_taken;
    end
  end

  // CREDITS
  // An item reserves a response entry, and an issue or fill entry only if
  // its level can need one, from the walk RAM read until its action.
  logic b_valid;
  logic [1:0] c_count;
  logic d1_valid;
  logic d2_valid;
  logic e_valid;
  logic e_may_issue;
  logic e_may_fill;
  logic [2:0] in_flight;
  logic [2:0] issue_reserved;
  logic [2:0] fill_reserved;
  logic credit;

  function automatic logic [1:0] needs(input logic [2:0] level, input logic page_2m,
                                       input logic error, input logic range);
    logic upper_level;
    upper_level = !error && !range && (level == LEVEL_CONTEXT || level == LEVEL_3
                                       || (level == LEVEL_2 && !page_2m));
    return {upper_level || (!error && !range && level == LEVEL_4), upper_level};
  endfunction

  assign load_needs = needs(engine_level, engine_page_2m, load_error, load_range);

  ptw_fifo #(
    .DEPTH(2),
    .WIDTH(ENTRY)
  ) u_completion_queue (
    .clk(clk),
    .rst_n(rst_n),
    .clear(clear),
    .push(a_load),
    .push_data({state_walk, load_error, load_range, engine_level, engine_region, engine_page_2m,
                engine_read_right, engine_write_right, load_needs}),
    .pop(a_go),
    .not_empty(a_valid),
    .head_data(a_head),
    .count(a_count)
  );

  assign {a_walk, a_error, a_range, a_level, a_region, a_page_2m, a_read_right, a_write_right,
          a_may_issue, a_may_fill} = a_head;

  assign in_flight = 3'(b_valid) + 3'(c_count) + 3'(d1_valid) + 3'(d2_valid) + 3'(e_valid);
  assign credit = 4'(response_count) + 4'(in_flight) < 4'(RESPONSE_DEPTH)
                  && (!a_may_issue || 4'(issue_count) + 4'(issue_reserved) < 4'(ISSUE_DEPTH))
                  && (!a_may_fill || 4'(fill_count) + 4'(fill_reserved) < 4'(FILL_DEPTH));

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      issue_reserved <= '0;
      fill_reserved <= '0;
    end else begin
      issue_reserved <= issue_reserved + 3'(a_go && a_may_issue) - 3'(e_valid && e_may_issue);
      fill_reserved <= fill_reserved + 3'(a_go && a_may_fill) - 3'(e_valid && e_may_fill);
    end
  end

  // STAGE B: WALK RAM READ IN FLIGHT
  logic [5:0] b_walk;
  logic b_error;
  logic b_range;
  logic [2:0] b_level;
  logic [8:0] b_region;
  logic b_page_2m;
  logic b_read_right;
  logic b_write_right;

  assign engine_read = a_valid && 3'(c_count) + 3'(b_valid) < 3'd2 && credit;
  assign engine_walk = a_walk;
  assign a_go = engine_grant;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      b_valid <= 1'b0;
    end else begin
      b_valid <= a_go;
    end
  end

  always_ff @(posedge clk) begin
    if (a_go) begin
      b_walk <= a_walk;
      b_error <= a_error;
      b_range <= a_range;
      b_level <= a_level;
      b_region <= a_region;
      b_page_2m <= a_page_2m;
      b_read_right <= a_read_right;
      b_write_right <= a_write_right;
    end
  end

  // STAGE C: READ-BACK REQUEST
  // Two entries wait here, so a read-back refused by an R beat does not
  // hold up the walk RAM read behind it.
  localparam int ITEM = 73;

  logic c_valid;
  logic c_fire;
  logic [ITEM-1:0] c_head;
  logic [5:0] c_walk;
  logic c_error;
  logic c_range;
  logic [2:0] c_level;
  logic [8:0] c_region;
  logic c_page_2m;
  logic c_read_right;
  logic c_write_right;
  logic [35:0] c_vpn;
  logic [11:0] c_tag;
  logic [1:0] c_offset;
  logic [2:0] c_entry;                   // beat and word of the entry in its line
  logic c_needs_data;

  ptw_fifo #(
    .DEPTH(2),
    .WIDTH(ITEM)
  ) u_read_back_queue (
    .clk(clk),
    .rst_n(rst_n),
    .clear(clear),
    .push(b_valid),
    .push_data({b_walk, b_error, b_range, b_level, b_region, b_page_2m, b_read_right, b_write_right,
                walk_word[WALK_VPN_LSB +: 36], walk_word[WALK_TAG_LSB +: 12], walk_word[WALK_OFFSET_LSB +: 2]}),
    .pop(c_fire),
    .not_empty(c_valid),
    .head_data(c_head),
    .count(c_count)
  );

  assign {c_walk, c_error, c_range, c_level, c_region, c_page_2m, c_read_right, c_write_right,
          c_vpn, c_tag, c_offset} = c_head;

  always_comb begin
    case (c_level)
      LEVEL_CONTEXT: c_entry = {c_offset, 1'b0};
      LEVEL_4: c_entry = c_vpn[29:27];
      LEVEL_3: c_entry = c_vpn[20:18];
      LEVEL_2: c_entry = c_vpn[11:9];
      default: c_entry = c_vpn[2:0];
    endcase
  end

  assign c_needs_data = !c_error && !c_range;
  assign rdback_valid = c_valid && c_needs_data;
  assign rdback_id = c_walk;
  assign rdback_beat = c_entry[2];
  assign c_fire = c_valid && (!c_needs_data || rdback_ready);

  // STAGE D: READ-BACK IN FLIGHT
  // The line comes back exactly two edges after the read-back is taken, so
  // an item steps through two registers and meets its data in the second.
  logic [5:0] d1_walk;
  logic d1_error;
  logic d1_range;
  logic d1_needs_data;
  logic [2:0] d1_level;
  logic [8:0] d1_region;
  logic d1_page_2m;
  logic d1_read_right;
  logic d1_write_right;
  logic [35:0] d1_vpn;
  logic [11:0] d1_tag;
  logic [1:0] d1_word;
  logic [5:0] d_walk;
  logic d_error;
  logic d_range;
  logic d_needs_data;
  logic [2:0] d_level;
  logic [8:0] d_region;
  logic d_page_2m;
  logic d_read_right;
  logic d_write_right;
  logic [35:0] d_vpn;
  logic [11:0] d_tag;
  logic [1:0] d_word;
  logic d_done;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      d1_valid <= 1'b0;
      d2_valid <= 1'b0;
    end else begin
      d1_valid <= c_fire;
      d2_valid <= d1_valid;
    end
  end

  always_ff @(posedge clk) begin
    d1_walk <= c_walk;
    d1_error <= c_error;
    d1_range <= c_range;
    d1_needs_data <= c_needs_data;
    d1_level <= c_level;
    d1_region <= c_region;
    d1_page_2m <= c_page_2m;
    d1_read_right <= c_read_right;
    d1_write_right <= c_write_right;
    d1_vpn <= c_vpn;
    d1_tag <= c_tag;
    d1_word <= c_entry[1:0];
    d_walk <= d1_walk;
    d_error <= d1_error;
    d_range <= d1_range;
    d_needs_data <= d1_needs_data;
    d_level <= d1_level;
    d_region <= d1_region;
    d_page_2m <= d1_page_2m;
    d_read_right <= d1_read_right;
    d_write_right <= d1_write_right;
    d_vpn <= d1_vpn;
    d_tag <= d1_tag;
    d_word <= d1_word;
  end

  assign d_done = d2_valid;

  // The read-back latency is fixed by the host read engine.
  always @(posedge clk) begin
    if (rst_n && !clear) begin
      assert (rdback_data_valid == (d2_valid && d_needs_data));
    end
  end

  // STEP
  logic [63:0] entry;
  logic present;
  logic [39:0] address;
  logic context_levels3;
  logic context_range;
  logic leaf;
  logic step_issue;
  logic step_end;
  logic step_fill;
  logic [1:0] step_fill_target;
  logic [44:0] step_fill_value;
  logic [2:0] step_level;
  logic [51:6] step_line;
  logic [2:0] step_fault;
  logic [39:0] step_ppn;

  assign entry = rdback_data[64*d_word +: 64];
  assign present = entry[0];
  assign address = entry[51:12];
  assign context_levels3 = entry[4];
  assign context_range = context_levels3 && d_vpn[35:27] != 9'h000;
  assign leaf = d_level == LEVEL_1 || (d_level == LEVEL_2 && d_page_2m);

  always_comb begin
    step_issue = 1'b0;
    step_end = 1'b0;
    step_fill = 1'b0;
    step_fill_target = FILL_CONTEXT;
    step_fill_value = {5'b00000, address};
    step_level = d_level;
    step_line = {address, d_vpn[26:21]};
    step_fault = ptw_pkg::FAULT_OK;
    step_ppn = address;

    if (d_error) begin
      step_end = 1'b1;
      step_fault = ptw_pkg::FAULT_HOST_ERROR;
    end else if (d_range) begin
      step_end = 1'b1;
      step_fault = ptw_pkg::FAULT_RANGE;
    end else if (!present) begin
      step_end = 1'b1;
      step_fault = d_level == LEVEL_CONTEXT ? ptw_pkg::FAULT_REGION_INVALID
                                            : ptw_pkg::FAULT_NOT_PRESENT;
    end else begin
      case (d_level)
        LEVEL_CONTEXT: begin
          step_fill = 1'b1;
          step_fill_value = {address, entry[4:0]};
          if (context_range) begin
            step_end = 1'b1;
            step_fault = ptw_pkg::FAULT_RANGE;
          end else begin
            step_issue = 1'b1;
            step_level = context_levels3 ? LEVEL_3 : LEVEL_4;
            step_line = context_levels3 ? {address, d_vpn[26:21]} : {address, d_vpn[35:30]};
          end
        end
        LEVEL_4: begin
          step_issue = 1'b1;
          step_level = LEVEL_3;
          step_line = {address, d_vpn[26:21]};
        end
        LEVEL_3: begin
          step_issue = 1'b1;
          step_fill = 1'b1;
          step_fill_target = FILL_UPPER;
          step_level = LEVEL_2;
          step_line = {address, d_vpn[17:12]};
        end
        default: begin
          if (leaf) begin
            step_end = 1'b1;
            step_ppn = d_level == LEVEL_2 ? {address[39:9], d_vpn[8:0]} : address;
          end else begin
            step_issue = 1'b1;
            step_fill = 1'b1;
            step_fill_target = FILL_LOWER;
            step_level = LEVEL_1;
            step_line = {address, d_vpn[8:3]};
          end
        end
      endcase
    end
  end

  // WALK UPDATE
  assign update_valid = d_done;
  assign update_walk = d_walk;
  assign update_level = step_level;
  assign update_context = d_level == LEVEL_CONTEXT && step_fill;
  assign update_page_2m = entry[1];
  assign update_read = entry[2];
  assign update_write = entry[3];
  assign update_end = step_end;
  assign update_fault = step_fault != ptw_pkg::FAULT_OK;

  // STAGE E: ACTION
  logic e_issue;
  logic e_fill;
  logic e_respond;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      e_valid <= 1'b0;
      e_issue <= 1'b0;
      e_fill <= 1'b0;
      e_respond <= 1'b0;
    end else begin
      e_valid <= d_done;
      e_issue <= d_done && step_issue;
      e_fill <= d_done && step_fill;
      e_respond <= d_done && step_end;
    end
  end

  // Rights of a leaf are the region's ANDed with the entry's. A fault
  // carries nothing but its code and the tag.
  logic ok;
  logic leaf_read;
  logic leaf_write;

  assign ok = step_fault == ptw_pkg::FAULT_OK;
  assign leaf_read = ok && d_read_right && entry[1];
  assign leaf_write = ok && d_write_right && entry[2];

  always_ff @(posedge clk) begin
    {e_may_issue, e_may_fill} <= needs(d_level, d_page_2m, d_error, d_range);
  end

  always_ff @(posedge clk) begin
    if (d_done) begin
      issue_walk <= d_walk;
      issue_line <= step_line;
      fill_data <= {d_walk, step_fill_target, d_region, d_vpn[35:9], step_fill_value};
      response_data <= {d_tag, step_fault, leaf_write, leaf_read, ok && d_level == LEVEL_2,
                        ok ? step_ppn : 40'h0};
    end
  end

  assign issue_push = e_issue;
  assign fill_push = e_fill;
  assign response_push = e_respond;

  assign engine_empty = !a_valid && !b_valid && !c_valid && !d1_valid && !d2_valid && !e_valid
                        && !(|range_pending);

endmodule
