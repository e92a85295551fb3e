// Miss intake: boundary register and skid buffer in front of the lookup pipeline.
module ptw_intake (
  input  logic clk,
  input  logic rst_n,

  // MISS PORT
  input  logic miss_valid,
  output logic miss_ready,
  input  logic [95:0] miss_data,

  input  logic open,                     // the core may take misses

  // HEAD TOWARD THE LOOKUP
  output logic head_valid,
  output logic [35:0] head_vpn,
  output logic [8:0] head_region,
  output logic [11:0] head_tag,
  input  logic take,

  output logic accepted,                 // a miss entered the boundary register
  output logic empty
);

  localparam int WORD = 57;

  // BOUNDARY REGISTER
  // The port is sampled without logic in front, so a miss is valid here only
  // if the ready that went out with it was high.
  logic sampled_valid;
  logic ready_sent;
  logic [WORD-1:0] sampled_word;
  logic boundary_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sampled_valid <= 1'b0;
      ready_sent <= 1'b0;
    end else begin
      sampled_valid <= miss_valid;
      ready_sent <= miss_ready;
    end
  end

  always_ff @(posedge clk) begin
    sampled_word <= miss_data[WORD-1:0];
  end

  assign boundary_valid = sampled_valid && ready_sent;

  // SKID BUFFER
  // A boundary miss that is not taken moves here. Older misses leave first.
  logic skid_not_empty;
  logic [WORD-1:0] skid_head;
  logic [1:0] skid_count;
  logic skid_push;
  logic skid_pop;
  logic [WORD-1:0] head_word;
  logic [1:0] skid_count_next;

  assign skid_pop = take && skid_not_empty;
  assign skid_push = boundary_valid && !(take && !skid_not_empty);

  ptw_fifo #(
    .DEPTH(2),
    .WIDTH(WORD)
  ) u_skid (
    .clk(clk),
    .rst_n(rst_n),
    .clear(1'b0),
    .push(skid_push),
    .push_data(sampled_word),
    .pop(skid_pop),
    .not_empty(skid_not_empty),
    .head_data(skid_head),
    .count(skid_count)
  );

  assign head_valid = skid_not_empty || boundary_valid;
  assign head_word = skid_not_empty ? skid_head : sampled_word;
  assign head_vpn = head_word[ptw_pkg::MISS_VPN_LSB +: 36];
  assign head_region = head_word[ptw_pkg::MISS_REGION_LSB +: 9];
  assign head_tag = head_word[ptw_pkg::MISS_TAG_LSB +: 12];

  // READY
  // Ready stays high while the skid entries and the boundary register can
  // hold every miss that may still arrive, counting the one now on the port.
  assign skid_count_next = skid_count + 2'(skid_push) - 2'(skid_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      miss_ready <= 1'b0;
    end else begin
      miss_ready <= open && 3'(skid_count_next) + 3'(miss_ready) <= 3'd1;
    end
  end

  assign accepted = boundary_valid;
  assign empty = !boundary_valid && !skid_not_empty;

endmodule
