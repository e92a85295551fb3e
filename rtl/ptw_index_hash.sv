// Walk-cache set index of a region and virtual address.
module ptw_index_hash (
  input  logic [8:0] region,
  input  logic [35:0] vpn,               // VA[47:12]
  output logic [7:0] upper_index,
  output logic [7:0] lower_index
);

  // Region bits are folded into the address bits below the tag. The tag keeps
  // every key bit above them, so VA[37:30] and VA[28:21] need no tag bits.
  assign upper_index = vpn[25:18] ^ vpn[33:26] ^ region[7:0];
  assign lower_index = vpn[16:9] ^ vpn[24:17] ^ region[7:0];

endmodule
