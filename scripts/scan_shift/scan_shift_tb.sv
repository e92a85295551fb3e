`timescale 1ps/1ps

module scan_shift_tb;

  `include "chains.svh"

  localparam int HALF_PERIOD = 5000;   // 100 MHz shift clock

  logic clock = 0;
  logic pattern [0:CHAINS - 1][0:PATTERN - 1];
  int mismatches [0:CHAINS - 1];
  int compared [0:CHAINS - 1];
  int failed_chains = 0;
  int total = 0;
  int seed = 32'h5ca9;

  // Both clocks come from one source, so their edges are aligned.
  always #HALF_PERIOD clock = ~clock;
  assign clk_core = clock;
  assign clk_ctrl = clock;

  initial begin
    load_chains();
    // Functional inputs stay unknown, so the shift cannot depend on them.
    drive_functional_inputs();
    scan_en = 1;
    scan_mode = 1;
    rst_core_n = 1;
    rst_ctrl_n = 1;
    scan_in = '0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      mismatches[chain] = 0;
      compared[chain] = 0;
      for (int bit_index = 0; bit_index < PATTERN; bit_index++)
        pattern[chain][bit_index] = $random(seed);
    end

    // SHIFT
    // Each cycle samples scan_out and then drives scan_in, a quarter period
    // after the rising edge.
    for (int cycle = 0; cycle <= LAST_CYCLE; cycle++) begin
      @(posedge clock);
      #(HALF_PERIOD / 2);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int position;
        logic expected;
        position = cycle - delay[chain];
        if (position >= 0 && position < PATTERN) begin
          expected = pattern[chain][position] ^ invert[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (mismatches[chain] == 1)
              $display("scan-shift: chain %0d, cycle %0d: scan_out is %b, expected %b (bit %0d of the pattern)",
                       chain, cycle, scan_out[chain], expected, position);
          end
        end
        scan_in[chain] = cycle < PATTERN ? pattern[chain][cycle] : $random(seed);
      end
    end

    // RESULT
    for (int chain = 0; chain < CHAINS; chain++) begin
      total += compared[chain];
      if (mismatches[chain] != 0 || compared[chain] != PATTERN) begin
        failed_chains++;
        $display("scan-shift: chain %0d: %0d of %0d bits wrong", chain, mismatches[chain], compared[chain]);
      end
    end
    if (failed_chains == 0)
      $display("scan-shift: RESULT PASS, %0d chains, %0d bits compared", CHAINS, total);
    else
      $display("scan-shift: RESULT FAIL, %0d of %0d chains wrong", failed_chains, CHAINS);
    $finish;
  end

endmodule
