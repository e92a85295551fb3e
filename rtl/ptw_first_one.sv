// Index of the lowest set bit, as a balanced tree.
module ptw_first_one #(
  parameter int WIDTH = 64,
  parameter int IW = $clog2(WIDTH)
) (
  input  logic [WIDTH-1:0] bits,
  output logic found,
  output logic [IW-1:0] index
);

  localparam int SIZE = 1 << IW;

  logic [SIZE-1:0] node_found [IW+1];
  logic [IW-1:0] node_index [IW+1][SIZE];

  always_comb begin
    for (int n = 0; n < SIZE; n++) begin
      node_found[0][n] = n < WIDTH ? bits[n] : 1'b0;
      node_index[0][n] = '0;
    end
    for (int l = 1; l <= IW; l++) begin
      for (int n = 0; n < SIZE; n++) begin
        if (n < (SIZE >> l)) begin
          node_found[l][n] = node_found[l-1][2*n] | node_found[l-1][2*n+1];
          if (node_found[l-1][2*n]) begin
            node_index[l][n] = node_index[l-1][2*n];
          end else begin
            node_index[l][n] = node_index[l-1][2*n+1] | IW'(1 << (l - 1));
          end
        end else begin
          node_found[l][n] = 1'b0;
          node_index[l][n] = '0;
        end
      end
    end
  end

  assign found = node_found[IW][0];
  assign index = node_index[IW][0];

endmodule
