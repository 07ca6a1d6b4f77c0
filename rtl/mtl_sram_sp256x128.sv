module mtl_sram_sp256x128 (
  input  logic          clk,
  input  logic          test_hold,
  input  logic          ce,
  input  logic          we,
  input  logic [7:0]    addr,
  input  logic [127:0]  wdata,
  output logic [127:0]  rdata
);

  // enables held off while shifting
  logic enable;

  assign enable = ce & ~test_hold;

  fakeram_256x128 u_macro (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
