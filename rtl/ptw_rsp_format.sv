// Response formatter: response queue and the registered hub response port.
module ptw_rsp_format #(
  parameter int DEPTH = 4
) (
  input  logic clk,
  input  logic rst_n,

  input  logic push,
  input  logic [57:0] push_data,         // tag, fault, write, read, 2 MB, PA[51:12]
  output logic [2:0] count,

  output logic rsp_valid,
  input  logic rsp_ready,
  output logic [95:0] rsp_data,

  output logic sent,                     // one cycle after each transfer
  output logic sent_fault,
  output logic empty
);

  logic queue_not_empty;
  logic [57:0] queue_head;
  logic output_free;
  logic [57:0] output_word;

  assign output_free = !rsp_valid || rsp_ready;

  ptw_fifo #(
    .DEPTH(DEPTH),
    .WIDTH(58)
  ) u_queue (
    .clk(clk),
    .rst_n(rst_n),
    .clear(1'b0),
    .push(push),
    .push_data(push_data),
    .pop(output_free && queue_not_empty),
    .not_empty(queue_not_empty),
    .head_data(queue_head),
    .count(count)
  );

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
    end else if (output_free) begin
      rsp_valid <= queue_not_empty;
    end
  end

  always_ff @(posedge clk) begin
    if (output_free) begin
      output_word <= queue_head;
    end
  end

  assign rsp_data = {38'h0, output_word};

  // TRANSFER COUNT
  // rsp_ready is sampled raw and the transfer is counted a cycle later.
  logic ready_sampled;
  logic valid_sampled;
  logic fault_sampled;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_sampled <= 1'b0;
      valid_sampled <= 1'b0;
    end else begin
      ready_sampled <= rsp_ready;
      valid_sampled <= rsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    fault_sampled <= output_word[ptw_pkg::RSP_FAULT_LSB +: 3] != ptw_pkg::FAULT_OK;
  end

  assign sent = ready_sampled && valid_sampled;
  assign sent_fault = sent && fault_sampled;
  assign empty = !rsp_valid && !queue_not_empty;

endmodule
