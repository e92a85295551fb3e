// AXI4-Lite master for the register port.
module ptw_tb_axil (
  input  logic        clk,
  input  logic        drive_clk,
  input  logic        rst_n,
  input  longint      core_cycle,

  output logic        awvalid,
  input  logic        awready,
  output logic [11:0] awaddr,
  output logic        wvalid,
  input  logic        wready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  input  logic        bvalid,
  output logic        bready,
  input  logic [1:0]  bresp,
  output logic        arvalid,
  input  logic        arready,
  output logic [11:0] araddr,
  input  logic        rvalid,
  output logic        rready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp
);

  localparam int TIMEOUT = 400;

  bit armed;
  int errors;
  longint cycle;              // clk_ctrl edges
  bit rst_seen;
  longint last_write_cycle;   // clk_core edge of the last completed AW and W handshake
  longint last_aw_cycle;
  longint last_ar_cycle;

  initial begin
    armed = 0;
    errors = 0;
    cycle = 0;
    rst_seen = 0;
    last_write_cycle = 0;
    last_aw_cycle = 0;
    last_ar_cycle = 0;
    awvalid = 0;
    awaddr = '0;
    wvalid = 0;
    wdata = '0;
    wstrb = '0;
    bready = 0;
    arvalid = 0;
    araddr = '0;
    rready = 0;
  end

  function automatic void fail(string message);
    errors++;
    if (errors <= 20)
      $display("ERROR axil @%0d: %s", cycle, message);
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (armed && !rst_seen && (awready || wready || arready || bvalid || rvalid))
      fail($sformatf("register port output high after a control reset edge: awready %0d wready %0d arready %0d bvalid %0d rvalid %0d",
                     awready, wready, arready, bvalid, rvalid));
    rst_seen = rst_n;
  end

  task automatic drive_edge();
    @(negedge drive_clk);
  endtask

  task automatic idle_outputs();
    awvalid = 0;
    wvalid = 0;
    bready = 0;
    arvalid = 0;
    rready = 0;
  endtask

  // Random inputs, for the cycles before and during a reset.
  task automatic noise(int cycles);
    repeat (cycles) begin
      @(posedge clk);
      drive_edge();
      awvalid = 1'($urandom);
      awaddr = 12'($urandom);
      wvalid = 1'($urandom);
      wdata = $urandom;
      wstrb = 4'($urandom);
      bready = 1'($urandom);
      arvalid = 1'($urandom);
      araddr = 12'($urandom);
      rready = 1'($urandom);
    end
    @(posedge clk);
    drive_edge();
    idle_outputs();
  endtask

  // A write; with first set, AW and W must be taken at the first edge.
  task automatic write(input bit [11:0] address, input bit [31:0] data, input bit [3:0] strobe, output bit ok, input bit first = 0);
    bit aw_done = 0;
    bit w_done = 0;
    int waited = 0;
    ok = 0;
    @(posedge clk);
    drive_edge();
    awvalid = 1;
    awaddr = address;
    wvalid = 1;
    wdata = data;
    wstrb = strobe;
    while (!(aw_done && w_done)) begin
      @(posedge clk);
      waited++;
      if (!rst_n) begin
        drive_edge();
        idle_outputs();
        return;
      end
      if (awvalid && awready) begin
        aw_done = 1;
        last_aw_cycle = cycle;
      end
      if (wvalid && wready)
        w_done = 1;
      if (aw_done && w_done)
        last_write_cycle = core_cycle;
      if (first && waited == 1 && !(aw_done && w_done))
        fail($sformatf("write of 0x%03h not taken in the first clk_ctrl cycle after reset (awready %0d wready %0d; Clocks and resets)", address, awready, wready));
      if (waited > TIMEOUT) begin
        fail($sformatf("write of 0x%03h: no AW or W handshake", address));
        drive_edge();
        idle_outputs();
        return;
      end
      drive_edge();
      if (aw_done)
        awvalid = 0;
      if (w_done)
        wvalid = 0;
    end
    bready = 1;
    waited = 0;
    forever begin
      @(posedge clk);
      waited++;
      if (!rst_n) begin
        drive_edge();
        idle_outputs();
        return;
      end
      if (bvalid && bready)
        break;
      if (waited > TIMEOUT) begin
        fail($sformatf("write of 0x%03h: no B response", address));
        drive_edge();
        idle_outputs();
        return;
      end
    end
    if (bresp != 2'b00)
      fail($sformatf("write of 0x%03h answered BRESP %0d, expected OKAY", address, bresp));
    drive_edge();
    bready = 0;
    ok = 1;
  endtask

  task automatic read(input bit [11:0] address, output bit [31:0] data, output bit ok, input bit first = 0);
    int waited = 0;
    ok = 0;
    data = '0;
    @(posedge clk);
    drive_edge();
    arvalid = 1;
    araddr = address;
    forever begin
      @(posedge clk);
      waited++;
      if (!rst_n) begin
        drive_edge();
        idle_outputs();
        return;
      end
      if (arready)
        break;
      if (first && waited == 1)
        fail($sformatf("read of 0x%03h not taken in the first clk_ctrl cycle after reset (Clocks and resets)", address));
      if (waited > TIMEOUT) begin
        fail($sformatf("read of 0x%03h: no AR handshake", address));
        drive_edge();
        idle_outputs();
        return;
      end
    end
    last_ar_cycle = cycle;
    drive_edge();
    arvalid = 0;
    rready = 1;
    waited = 0;
    forever begin
      @(posedge clk);
      waited++;
      if (!rst_n) begin
        drive_edge();
        idle_outputs();
        return;
      end
      if (rvalid)
        break;
      if (waited > TIMEOUT) begin
        fail($sformatf("read of 0x%03h: no R response", address));
        drive_edge();
        idle_outputs();
        return;
      end
    end
    data = rdata;
    if (rresp != 2'b00)
      fail($sformatf("read of 0x%03h answered RRESP %0d, expected OKAY", address, rresp));
    drive_edge();
    rready = 0;
    ok = 1;
  endtask

endmodule
