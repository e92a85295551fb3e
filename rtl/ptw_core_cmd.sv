// Core-side command unit: settings, quiesce, clearing, BIST handoff, init sweep and counters.
module ptw_core_cmd (
  input  logic clk,
  input  logic rst_n,

  // COMMAND HANDSHAKE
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

  // CORE SETTINGS
  output logic [51:4] context_base,
  output logic [3:0] axi_cache,
  output logic [2:0] axi_prot,

  // QUIESCE AND CLEARING
  input  logic idle,
  input  logic pipeline_empty,
  output logic admit_enable,
  output logic fill_drop,
  output logic sweep_valid,
  output logic [7:0] sweep_index,
  output logic context_clear,
  output logic clear_read_valid,
  output logic [7:0] clear_index,
  output logic [8:0] clear_region,
  input  logic clear_read_taken,
  output logic walk_clear,

  // BIST
  output logic bist_go,
  input  logic bist_finished,
  input  logic [21:0] bist_fail_map,
  output logic bist_running,
  output logic bist_done,
  output logic bist_fail,
  output logic [15:0] bist_cycles,

  // EVENTS AND COUNTERS
  input  logic miss_accepted,
  input  logic response_sent,
  input  logic response_fault,
  input  logic join_event,
  input  logic host_read,
  input  logic stray_beat,
  output logic [31:0] cnt_misses,
  output logic [31:0] cnt_responses,
  output logic [31:0] cnt_joins,
  output logic [31:0] cnt_host_reads,
  output logic [31:0] cnt_faults,
  output logic [31:0] cnt_stray_beats
);

  typedef enum logic [3:0] {
    SWEEP,
    IDLE,
    QUIESCE,
    CONTEXT_CLEAR,
    CLEAR_READ,
    CLEAR_DRAIN,
    BIST_RUN,
    BIST_CLEAR,
    FINISH
  } state_t;

  state_t state;
  state_t state_next;
  logic [2:0] op;
  logic held;                            // the request stayed high since the start
  logic take;
  logic last_index;

  assign take = state == IDLE && cmd_req && !cmd_ack;
  assign last_index = sweep_index == 8'hff;

  // SEQUENCE
  always_comb begin
    state_next = state;
    case (state)
      SWEEP: begin
        if (last_index && cmd_busy) begin
          state_next = FINISH;
        end else if (last_index) begin
          state_next = IDLE;
        end
      end
      IDLE: begin
        if (take) begin
          if (cmd_op == ptw_pkg::CMD_FLUSH || cmd_op == ptw_pkg::CMD_INVALIDATE
              || cmd_op == ptw_pkg::CMD_BIST) begin
            state_next = QUIESCE;
          end else begin
            state_next = FINISH;
          end
        end
      end
      QUIESCE: begin
        if (idle) begin
          if (op == ptw_pkg::CMD_FLUSH) begin
            state_next = SWEEP;
          end else if (op == ptw_pkg::CMD_INVALIDATE) begin
            state_next = CONTEXT_CLEAR;
          end else begin
            state_next = BIST_RUN;
          end
        end
      end
      CONTEXT_CLEAR: begin
        state_next = CLEAR_READ;
      end
      CLEAR_READ: begin
        if (clear_read_taken && clear_index == 8'hff) begin
          state_next = CLEAR_DRAIN;
        end
      end
      CLEAR_DRAIN: begin
        if (pipeline_empty) begin
          state_next = FINISH;
        end
      end
      BIST_RUN: begin
        if (bist_finished) begin
          state_next = BIST_CLEAR;
        end
      end
      BIST_CLEAR: begin
        state_next = SWEEP;
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= SWEEP;
    end else begin
      state <= state_next;
    end
  end

  // HANDSHAKE
  // The acknowledge is given only for a request that stayed high through
  // the whole command, so a control reset never completes a later command.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_busy <= 1'b0;
      cmd_ack <= 1'b0;
      held <= 1'b0;
    end else begin
      if (take) begin
        cmd_busy <= 1'b1;
      end else if (state == FINISH) begin
        cmd_busy <= 1'b0;
      end

      if (take) begin
        held <= 1'b1;
      end else if (!cmd_req) begin
        held <= 1'b0;
      end

      if (state == FINISH && held && cmd_req) begin
        cmd_ack <= 1'b1;
      end else if (!cmd_req) begin
        cmd_ack <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      op <= cmd_op;
      clear_region <= cmd_region;
    end
  end

  // SETTINGS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loaded <= 1'b0;
      context_base <= '0;
      axi_cache <= '0;
      axi_prot <= '0;
    end else if (take && cmd_op == ptw_pkg::CMD_LOAD) begin
      loaded <= 1'b1;
      context_base <= set_ctx_base;
      axi_cache <= set_axi_cache;
      axi_prot <= set_axi_prot;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      intake_open <= 1'b0;
    end else begin
      intake_open <= (loaded || (take && cmd_op == ptw_pkg::CMD_LOAD)) && state_next == IDLE;
    end
  end

  // CLEARING
  assign admit_enable = state == IDLE || state == QUIESCE;
  assign fill_drop = state == QUIESCE;
  assign sweep_valid = state == SWEEP;
  assign context_clear = state == CONTEXT_CLEAR;
  assign clear_read_valid = state == CLEAR_READ;
  assign clear_index = sweep_index;
  assign walk_clear = state == BIST_CLEAR;
  assign bist_go = state == QUIESCE && idle && op == ptw_pkg::CMD_BIST;

  // One counter walks the sweep and the invalidate reads.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_index <= 8'h00;
    end else if (sweep_valid || clear_read_taken) begin
      sweep_index <= sweep_index + 8'h01;
    end
  end

  // BIST RESULT
  logic bist_take;

  assign bist_take = take && cmd_op == ptw_pkg::CMD_BIST;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_running <= 1'b0;
      bist_done <= 1'b0;
      bist_fail <= 1'b0;
      bist_cycles <= 16'h0000;
    end else begin
      if (bist_take) begin
        bist_running <= 1'b1;
        bist_done <= 1'b0;
        bist_fail <= 1'b0;
        bist_cycles <= 16'h0000;
      end else if (bist_running) begin
        bist_cycles <= bist_cycles + 16'h0001;
        if (state == FINISH) begin
          bist_running <= 1'b0;
          bist_done <= 1'b1;
          bist_fail <= |bist_fail_map;
        end
      end
    end
  end

  // EVENT COUNTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cnt_misses <= '0;
      cnt_responses <= '0;
      cnt_joins <= '0;
      cnt_host_reads <= '0;
      cnt_faults <= '0;
      cnt_stray_beats <= '0;
    end else begin
      cnt_misses <= cnt_misses + 32'(miss_accepted);
      cnt_responses <= cnt_responses + 32'(response_sent);
      cnt_joins <= cnt_joins + 32'(join_event);
      cnt_host_reads <= cnt_host_reads + 32'(host_read);
      cnt_faults <= cnt_faults + 32'(response_fault);
      cnt_stray_beats <= cnt_stray_beats + 32'(stray_beat);
    end
  end

endmodule
