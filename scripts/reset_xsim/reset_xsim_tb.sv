`timescale 1ps/1ps

module reset_xsim_tb;

  `include "ports.svh"

  localparam int CORE_RESET_EDGES = 4;   // rst_core_n minimum, clk_core edges
  localparam int CTRL_RESET_EDGES = 2;   // rst_ctrl_n minimum, clk_ctrl edges
  localparam int SETTLE_CYCLES = 300;    // covers the 256-cycle init sweep

  int errors = 0;
  int checks = 0;
  bit known_required = 0;
  bit core_edge_in_reset = 0;
  bit ctrl_edge_in_reset = 0;
  logic bist_done_held;
  logic bist_fail_held;
  string phase = "both resets";

  // CLOCKS
  // clk_ctrl toggles at every other clk_core toggle, so each clk_ctrl rising
  // edge falls on a clk_core rising edge.
  int tick = 0;
  initial begin
    clk_core = 0;
    clk_ctrl = 0;
    forever begin
      #500;
      tick++;
      clk_core = ~clk_core;
      if (tick % 2 == 1)
        clk_ctrl = ~clk_ctrl;
    end
  end

  always @(posedge clk_core)
    if (!rst_core_n)
      core_edge_in_reset = 1;

  always @(posedge clk_ctrl)
    if (!rst_ctrl_n)
      ctrl_edge_in_reset = 1;

  always @(posedge rst_core_n)
    core_edge_in_reset = 0;

  always @(posedge rst_ctrl_n)
    ctrl_edge_in_reset = 0;

  // CHECKS
  // Only the first failure of each port and rule is printed.
  string reported[$];

  task automatic complain(input string port, input string rule, input string value);
    string key;
    bit seen;
    errors++;
    key = {port, rule};
    seen = 0;
    foreach (reported[i])
      if (reported[i] == key)
        seen = 1;
    if (!seen) begin
      reported.push_back(key);
      $display("reset-x: %0t ps, %s: %s is %s, expected %s", $time, phase, port, value, rule);
    end
  endtask

  task automatic expect_low(input string port, input logic value);
    checks++;
    if (value !== 1'b0)
      complain(port, "0 while its reset holds it", $sformatf("%b", value));
  endtask

  task automatic expect_known(input string port, input logic [15:0] value, input int width);
    logic [15:0] mask;
    mask = (16'hffff >> (16 - width));
    checks++;
    if (^(value & mask) === 1'bx) begin
      if (width == 1)
        complain(port, "0 or 1", $sformatf("%b", value[0]));
      else
        complain(port, "0 or 1", $sformatf("%b", value & mask));
    end
  endtask

  task automatic sample;
    if (!rst_core_n) begin
      expect_low("miss_ready", miss_ready);
      expect_low("m_axi_rready", m_axi_rready);
      if (core_edge_in_reset) begin
        expect_low("rsp_valid", rsp_valid);
        expect_low("m_axi_arvalid", m_axi_arvalid);
      end
    end
    if (!rst_ctrl_n) begin
      expect_low("s_axil_awready", s_axil_awready);
      expect_low("s_axil_wready", s_axil_wready);
      expect_low("s_axil_arready", s_axil_arready);
      if (ctrl_edge_in_reset) begin
        expect_low("s_axil_bvalid", s_axil_bvalid);
        expect_low("s_axil_rvalid", s_axil_rvalid);
      end
      if (rst_core_n && known_required) begin
        checks++;
        if (bist_done !== bist_done_held || bist_fail !== bist_fail_held)
          complain("bist_done, bist_fail", "unchanged by rst_ctrl_n", $sformatf("%b%b", bist_done, bist_fail));
      end
    end
    if (known_required)
      check_control_outputs();
  endtask

  // Samples sit between the clock and input edges, which are all on 250 ps.
  initial begin
    #125;
    $display("reset-x: %0d of %0d control outputs unknown before the first clock edge",
             unknown_control_outputs(), CONTROL_OUTPUTS);
    forever begin
      sample();
      #250;
    end
  end

  // SEQUENCE
  initial begin
    drive_idle();
    scan_en = 0;
    scan_mode = 0;
    rst_core_n = 0;
    rst_ctrl_n = 0;

    // Both resets from an unknown start, at their minimum length
    repeat (CORE_RESET_EDGES) @(posedge clk_core);
    #250;
    rst_core_n = 1;
    rst_ctrl_n = 1;
    known_required = 1;
    phase = "after both resets";
    repeat (SETTLE_CYCLES) @(posedge clk_core);

    // Control reset alone
    @(posedge clk_ctrl);
    #250;
    bist_done_held = bist_done;
    bist_fail_held = bist_fail;
    phase = "rst_ctrl_n alone";
    rst_ctrl_n = 0;
    repeat (CTRL_RESET_EDGES) @(posedge clk_ctrl);
    #250;
    rst_ctrl_n = 1;
    phase = "after rst_ctrl_n";
    repeat (20) @(posedge clk_core);

    // Core reset alone
    @(posedge clk_core);
    #250;
    phase = "rst_core_n alone";
    rst_core_n = 0;
    repeat (CORE_RESET_EDGES) @(posedge clk_core);
    #250;
    rst_core_n = 1;
    phase = "after rst_core_n";
    repeat (SETTLE_CYCLES) @(posedge clk_core);

    #125;
    if (errors == 0)
      $display("reset-x: RESULT PASS, %0d checks", checks);
    else
      $display("reset-x: RESULT FAIL, %0d of %0d checks failed", errors, checks);
    $finish;
  end

endmodule
