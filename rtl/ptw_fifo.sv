// Small first-in first-out queue with an occupancy count.
module ptw_fifo #(
  parameter int DEPTH = 4,
  parameter int WIDTH = 8,
  parameter int CW = $clog2(DEPTH + 1)
) (
  input  logic clk,
  input  logic rst_n,
  input  logic clear,
  input  logic push,
  input  logic [WIDTH-1:0] push_data,
  input  logic pop,                      // only while not empty
  output logic not_empty,
  output logic [WIDTH-1:0] head_data,
  output logic [CW-1:0] count
);

  localparam int PW = DEPTH > 1 ? $clog2(DEPTH) : 1;

  logic [WIDTH-1:0] entry [DEPTH];
  logic [PW-1:0] read_pointer;
  logic [PW-1:0] write_pointer;

  function automatic logic [PW-1:0] advance(input logic [PW-1:0] pointer);
    if (pointer == PW'(DEPTH - 1)) begin
      return '0;
    end
    return pointer + 1'b1;
  endfunction

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= advance(write_pointer);
      end
      if (pop) begin
        read_pointer <= advance(read_pointer);
      end
      count <= count + CW'(push) - CW'(pop);
    end
  end

  // STORAGE
  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_pointer] <= push_data;
    end
  end

  assign not_empty = count != '0;
  assign head_data = entry[read_pointer];

endmodule
