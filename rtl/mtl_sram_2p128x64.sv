module mtl_sram_2p128x64 (
  input  logic          clk,
  input  logic          test_hold,
  input  logic          we,
  input  logic [6:0]    waddr,
  input  logic [63:0]   wdata,
  input  logic          re,
  input  logic [6:0]    raddr,
  output logic [63:0]   rdata
);

  // enables held off while shifting
  logic write_enable;
  logic read_enable;

  assign write_enable = we & ~test_hold;
  assign read_enable = re & ~test_hold;

  fakeregfile_128x64 u_macro (
    .wclk      (clk),
    .wen_in    (write_enable),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  ({64{1'b1}}),
    .rclk      (clk),
    .ren_in    (read_enable),
    .raddr_in  (raddr),
    .rdata_out (rdata)
  );

endmodule
