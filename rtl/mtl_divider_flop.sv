module mtl_divider_flop (
  input  logic clk,
  input  logic d,
  output logic q
);

  // The flop stores the inverted input so that its QN is the clock itself and the divided tree
  // starts with no inverter. As a kit cell it keeps its name and drives only its clock mux.
  logic d_n;

  assign d_n = ~d;

  DFFHQNx1_ASAP7_75t_R u_dff (
    .CLK (clk),
    .D   (d_n),
    .QN  (q)
  );

endmodule
