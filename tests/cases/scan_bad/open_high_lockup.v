// expect: lockup latch lockup0 is open while its clock is high
// The lockup latch of chain 0 is open while clk_ctrl is high, so it does
// not hold the data over the capture edge.
module ptw (clk_core, clk_ctrl, rst_core_n, rst_ctrl_n, miss_valid, miss_ready,
  scan_en, scan_mode, scan_in, scan_out);
  input clk_core;
  input clk_ctrl;
  input rst_core_n;
  input rst_ctrl_n;
  input miss_valid;
  output miss_ready;
  input scan_en;
  input scan_mode;
  input [15:0] scan_in;
  output [15:0] scan_out;
  wire clk_core_tree;
  wire se_west;
  wire se_east;
  wire se_inverted;
  wire se_restored;
  wire low;
  wire [31:0] ram_q;
  wire q0a, q0b, q0l, q1a, q1b, q1i, q1h, q2a, q2b, q3a, q3b, q4a, q4b;
  wire q5a, q5b, q6a, q6b, q7a, q7b, q8a, q8b, q9a, q9b, q10a, q10b;
  wire q11a, q11b, q12a, q12b, q13a, q13b, q14a, q14b, q15a, q15b;
  wire d0a, d1a, d2a, d3a, d4a, d5a, d6a, d7a;
  wire s1;

  // CLOCK AND SCAN ENABLE TREES
  BUFx4_ASAP7_75t_L clock_buffer (.A(clk_core), .Y(clk_core_tree));
  BUFx4_ASAP7_75t_L se_buffer_west (.A(scan_en), .Y(se_west));
  BUFx4_ASAP7_75t_L se_buffer_east (.A(scan_en), .Y(se_east));
  INVx2_ASAP7_75t_L se_inverter (.A(scan_en), .Y(se_inverted));
  INVx2_ASAP7_75t_L se_restorer (.A(se_inverted), .Y(se_restored));
  TIELOx1_ASAP7_75t_L tie_low (.L(low));

  // FUNCTIONAL LOGIC
  NAND2x1_ASAP7_75t_L gate0 (.A(rst_ctrl_n), .B(q0b), .Y(d0a));
  NAND2x1_ASAP7_75t_L gate1 (.A(rst_core_n), .B(q1b), .Y(d1a));
  NAND2x1_ASAP7_75t_L gate2 (.A(miss_valid), .B(q2b), .Y(d2a));
  NOR2x1_ASAP7_75t_L gate3 (.A(q3b), .B(q4b), .Y(d3a));
  AND2x2_ASAP7_75t_L gate4 (.A(q4b), .B(rst_core_n), .Y(d4a));
  XOR2xp5_ASAP7_75t_L gate5 (.A(q5b), .B(q6b), .Y(d5a));
  OA21x2_ASAP7_75t_L gate6 (.A1(q6b), .A2(q7b), .B(rst_core_n), .Y(d6a));
  AO21x1_ASAP7_75t_L gate7 (.A1(q7b), .A2(q8b), .B(miss_valid), .Y(d7a));
  BUFx2_ASAP7_75t_L ready_buffer (.A(q6a), .Y(miss_ready));
  fakeram7_256x32 ram (.rd_out(ram_q), .addr_in({q5a, q6a, q7a, q8a, q9a, q10a, q11a, q12a}),
    .we_in(low), .wd_in({32{low}}), .clk(clk_core_tree), .ce_in(rst_core_n));

  // CHAIN 0
  SDFHx1_ASAP7_75t_L f0a (.CLK(clk_ctrl), .D(d0a), .SE(se_west), .SI(scan_in[0]), .QN(q0a));
  DHLx1_ASAP7_75t_L lockup0 (.CLK(clk_ctrl), .D(q0a), .Q(q0l));
  SDFHx1_ASAP7_75t_L f0b (.CLK(clk_core_tree), .D(q1a), .SE(se_west), .SI(q0l), .QN(q0b));
  BUFx2_ASAP7_75t_L out0 (.A(q0b), .Y(scan_out[0]));

  // CHAIN 1
  // Inverters between the stages cancel out.
  INVx1_ASAP7_75t_L in1 (.A(scan_in[1]), .Y(s1));
  SDFHx1_ASAP7_75t_L f1a (.CLK(clk_core), .D(d1a), .SE(se_west), .SI(s1), .QN(q1a));
  INVx1_ASAP7_75t_L link1 (.A(q1a), .Y(q1i));
  SDFHx1_ASAP7_75t_L f1b (.CLK(clk_core), .D(q0a), .SE(se_west), .SI(q1i), .QN(q1b));
  HB1xp67_ASAP7_75t_L out1 (.A(q1b), .Y(q1h));
  BUFx2_ASAP7_75t_L port1 (.A(q1h), .Y(scan_out[1]));

  // CHAIN 2
  // A falling-edge flop followed by a rising-edge one shifts in one cycle.
  SDFLx1_ASAP7_75t_L f2a (.CLK(clk_core), .D(d2a), .SE(se_west), .SI(scan_in[2]), .QN(q2a));
  SDFHx1_ASAP7_75t_L f2b (.CLK(clk_core), .D(q2a), .SE(se_west), .SI(q2a), .QN(q2b));
  BUFx2_ASAP7_75t_L out2 (.A(q2b), .Y(scan_out[2]));

  // CHAIN 3
  // Other threshold flavours, with SE through two inverters.
  SDFHx2_ASAP7_75t_SL f3a (.CLK(clk_core), .D(d3a), .SE(se_restored), .SI(scan_in[3]), .QN(q3a));
  SDFHx1_ASAP7_75t_R f3b (.CLK(clk_core), .D(q3a), .SE(se_restored), .SI(q3a), .QN(q3b));
  BUFx2_ASAP7_75t_R out3 (.A(q3b), .Y(scan_out[3]));

  // CHAIN 4
  // Ends on an inverter, so scan_out is inverted.
  SDFHx1_ASAP7_75t_L f4a (.CLK(clk_core), .D(d4a), .SE(se_west), .SI(scan_in[4]), .QN(q4a));
  SDFHx1_ASAP7_75t_L f4b (.CLK(clk_core), .D(q4a), .SE(se_west), .SI(q4a), .QN(q4b));
  INVx1_ASAP7_75t_L out4 (.A(q4b), .Y(scan_out[4]));

  // CHAINS 5 TO 15
  SDFHx1_ASAP7_75t_L f5a (.CLK(clk_core_tree), .D(d5a), .SE(se_west), .SI(scan_in[5]), .QN(q5a));
  SDFHx1_ASAP7_75t_L f5b (.CLK(clk_core_tree), .D(ram_q[0]), .SE(se_west), .SI(q5a), .QN(q5b));
  BUFx2_ASAP7_75t_L out5 (.A(q5b), .Y(scan_out[5]));
  SDFHx1_ASAP7_75t_L f6a (.CLK(clk_core_tree), .D(d6a), .SE(se_west), .SI(scan_in[6]), .QN(q6a));
  SDFHx1_ASAP7_75t_L f6b (.CLK(clk_core_tree), .D(ram_q[1]), .SE(se_west), .SI(q6a), .QN(q6b));
  BUFx2_ASAP7_75t_L out6 (.A(q6b), .Y(scan_out[6]));
  SDFHx1_ASAP7_75t_L f7a (.CLK(clk_core_tree), .D(d7a), .SE(se_west), .SI(scan_in[7]), .QN(q7a));
  SDFHx1_ASAP7_75t_L f7b (.CLK(clk_core_tree), .D(ram_q[2]), .SE(se_west), .SI(q7a), .QN(q7b));
  BUFx2_ASAP7_75t_L out7 (.A(q7b), .Y(scan_out[7]));
  SDFHx1_ASAP7_75t_L f8a (.CLK(clk_core_tree), .D(q7b), .SE(se_east), .SI(scan_in[8]), .QN(q8a));
  SDFHx1_ASAP7_75t_L f8b (.CLK(clk_core_tree), .D(ram_q[3]), .SE(se_east), .SI(q8a), .QN(q8b));
  BUFx2_ASAP7_75t_L out8 (.A(q8b), .Y(scan_out[8]));
  SDFHx1_ASAP7_75t_L f9a (.CLK(clk_core_tree), .D(q8b), .SE(se_east), .SI(scan_in[9]), .QN(q9a));
  SDFHx1_ASAP7_75t_L f9b (.CLK(clk_core_tree), .D(ram_q[4]), .SE(se_east), .SI(q9a), .QN(q9b));
  BUFx2_ASAP7_75t_L out9 (.A(q9b), .Y(scan_out[9]));
  SDFHx1_ASAP7_75t_L f10a (.CLK(clk_core_tree), .D(q9b), .SE(se_east), .SI(scan_in[10]), .QN(q10a));
  SDFHx1_ASAP7_75t_L f10b (.CLK(clk_core_tree), .D(ram_q[5]), .SE(se_east), .SI(q10a), .QN(q10b));
  BUFx2_ASAP7_75t_L out10 (.A(q10b), .Y(scan_out[10]));
  SDFHx1_ASAP7_75t_L f11a (.CLK(clk_core_tree), .D(q10b), .SE(se_east), .SI(scan_in[11]), .QN(q11a));
  SDFHx1_ASAP7_75t_L f11b (.CLK(clk_core_tree), .D(ram_q[6]), .SE(se_east), .SI(q11a), .QN(q11b));
  BUFx2_ASAP7_75t_L out11 (.A(q11b), .Y(scan_out[11]));
  SDFHx1_ASAP7_75t_L f12a (.CLK(clk_core_tree), .D(q11b), .SE(se_east), .SI(scan_in[12]), .QN(q12a));
  SDFHx1_ASAP7_75t_L f12b (.CLK(clk_core_tree), .D(ram_q[7]), .SE(se_east), .SI(q12a), .QN(q12b));
  BUFx2_ASAP7_75t_L out12 (.A(q12b), .Y(scan_out[12]));
  SDFHx1_ASAP7_75t_L f13a (.CLK(clk_core_tree), .D(q12b), .SE(se_east), .SI(scan_in[13]), .QN(q13a));
  SDFHx1_ASAP7_75t_L f13b (.CLK(clk_core_tree), .D(ram_q[8]), .SE(se_east), .SI(q13a), .QN(q13b));
  BUFx2_ASAP7_75t_L out13 (.A(q13b), .Y(scan_out[13]));
  SDFHx1_ASAP7_75t_L f14a (.CLK(clk_core_tree), .D(q13b), .SE(se_east), .SI(scan_in[14]), .QN(q14a));
  SDFHx1_ASAP7_75t_L f14b (.CLK(clk_core_tree), .D(ram_q[9]), .SE(se_east), .SI(q14a), .QN(q14b));
  BUFx2_ASAP7_75t_L out14 (.A(q14b), .Y(scan_out[14]));
  SDFHx1_ASAP7_75t_L f15a (.CLK(clk_core_tree), .D(q14b), .SE(se_east), .SI(scan_in[15]), .QN(q15a));
  SDFHx1_ASAP7_75t_L f15b (.CLK(clk_core_tree), .D(ram_q[10]), .SE(se_east), .SI(q15a), .QN(q15b));
  BUFx2_ASAP7_75t_L out15 (.A(q15b), .Y(scan_out[15]));
endmodule
