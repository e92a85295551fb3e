// Collar select of one macro input bus, one kit gate per bit.
module ptw_collar_mux #(
  parameter int WIDTH = 8
) (
  input  logic select_func,
  input  logic select_test,
  input  logic [WIDTH-1:0] func,
  input  logic [WIDTH-1:0] test,
  output logic [WIDTH-1:0] out
);

  // Each bit is a kit AO22 of its own, so synthesis cannot fold the test
  // select into the functional logic ahead of it, and the path from the
  // functional driver to the macro pin holds exactly one collar gate.
  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    AO22x1_ASAP7_75t_L u_select (
      .A1(func[i]),
      .A2(select_func),
      .B1(test[i]),
      .B2(select_test),
      .Y(out[i])
    );
  end

endmodule
