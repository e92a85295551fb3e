// Read check and signature register of one memory collar.
module ptw_misr #(
  parameter int BITS = 64
) (
  input  logic clk,
  input  logic clear,              // from the collar's own input register
  input  logic test_read,          // the macro reads for BIST at this edge
  input  logic test_even,          // expected value of the even bits
  input  logic test_odd,           // expected value of the odd bits
  input  logic [BITS-1:0] rdata,   // macro read data, tapped beside the caller's capture
  output logic fail,
  output logic [31:0] signature
);

  localparam int SLICES = (BITS + 31) / 32;

  // RESULT STAGE CONTROL
  logic check_valid;
  logic check_even;
  logic check_odd;

  always_ff @(posedge clk) begin
    check_valid <= test_read;
    check_even <= test_even;
    check_odd <= test_odd;
  end

  // COMPARE
  // Every bit of one parity carries the same expected value, so an AND and an
  // OR of each parity class replace the per-bit XOR.
  logic [BITS/2-1:0] even_bits;
  logic [BITS/2-1:0] odd_bits;
  logic mismatch;

  always_comb begin
    for (int i = 0; i < BITS / 2; i++) begin
      even_bits[i] = rdata[2*i];
      odd_bits[i] = rdata[2*i+1];
    end
  end

  assign mismatch = (check_even ? ~&even_bits : |even_bits) | (check_odd ? ~&odd_bits : |odd_bits);

  // SIGNATURE STEP
  // A wide word enters as one 32-bit symbol per slice, highest slice first,
  // all in one cycle. A plain XOR of the slices would cancel for the solid and
  // checkerboard words, whose slices are all equal, and leave a good wide macro
  // with the same signature as a dead one.
  logic [32*SLICES-1:0] padded;
  logic [31:0] next_signature;

  assign padded = (32*SLICES)'(rdata);

  always_comb begin
    next_signature = signature;
    for (int s = SLICES - 1; s >= 0; s--) begin
      next_signature = {next_signature[30:0], 1'b0} ^ (next_signature[31] ? ptw_pkg::MISR_POLY : 32'h0) ^ padded[32*s +: 32];
    end
  end

  // SIGNATURE AND FAIL BIT
  always_ff @(posedge clk) begin
    if (clear) begin
      signature <= '0;
      fail <= 1'b0;
    end else if (check_valid) begin
      signature <= next_signature;
      fail <= fail | mismatch;
    end
  end

endmodule
