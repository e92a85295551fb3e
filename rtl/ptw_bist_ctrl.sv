// March C- sequencer broadcasting to every memory collar.
module ptw_bist_ctrl (
  input  logic clk,
  input  logic rst_n,
  input  logic start,
  output ptw_pkg::bist_cmd_t bist_cmd,
  output logic running,
  output logic finished
);

  logic draining;                   // after the last access
  logic background;                 // 0 solid, 1 checkerboard
  logic [2:0] element;              // march element 0 to 5
  logic [7:0] step;                 // address count within the element
  logic second;                     // write slot of a read-write element

  // CURRENT OPERATION
  logic descending;
  logic read_write;
  logic op_write;
  logic op_invert;
  logic last_op;

  assign descending = element == 3'd3 || element == 3'd4;
  assign read_write = element != 3'd0 && element != 3'd5;
  assign op_write = element == 3'd0 || second;
  assign op_invert = read_write && (element[0] ^ ~second);
  assign last_op = background && element == 3'd5 && step == 8'hff;

  // SEQUENCE
  // The broadcast lags the counters by one cycle. The drain keeps the
  // collars selected for one cycle after the last access and reports the end
  // once the last read has reached every fail bit and signature.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      draining <= 1'b0;
      background <= 1'b0;
      element <= 3'd0;
      step <= 8'd0;
      second <= 1'b0;
      finished <= 1'b0;
      bist_cmd <= '0;
      bist_cmd.clear <= 1'b1;
    end else begin
      finished <= 1'b0;
      bist_cmd <= '0;
      if (!running) begin
        if (start) begin
          running <= 1'b1;
          bist_cmd.active <= 1'b1;
          bist_cmd.clear <= 1'b1;
        end
      end else if (!draining) begin
        bist_cmd.active <= 1'b1;
        bist_cmd.access <= 1'b1;
        bist_cmd.write <= op_write;
        bist_cmd.addr <= descending ? ~step : step;
        bist_cmd.checkerboard <= background;
        bist_cmd.invert <= op_invert;
        if (read_write && !second) begin
          second <= 1'b1;
        end else begin
          second <= 1'b0;
          step <= step + 8'd1;
          if (step == 8'hff) begin
            element <= element == 3'd5 ? 3'd0 : element + 3'd1;
            if (element == 3'd5) begin
              background <= ~background;
            end
          end
        end
        if (last_op) begin
          draining <= 1'b1;
        end
      end else begin
        step <= step + 8'd1;
        bist_cmd.active <= step == 8'd0;
        if (step == 8'd2) begin
          running <= 1'b0;
          draining <= 1'b0;
          step <= 8'd0;
          finished <= 1'b1;
        end
      end
    end
  end

endmodule
