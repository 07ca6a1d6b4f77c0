module mtl_clkgen (
  input  logic        clk_core,
  input  logic        scan_clk,
  input  logic        scan_mode,
  input  logic        scan_en,

  input  logic        rst_div_n,
  input  logic        rst_core_n,
  input  logic        fab_rst_n,
  input  logic        axil_aresetn,

  // tree roots after the scan muxes
  output logic        clk_core_root,
  output logic        clk_div2_root,
  output logic        clk_div4_root,

  output logic [1:0]  div_phase,

  // synchronous resets by domain, active high
  output logic        core_reset,
  output logic        div2_reset,
  output logic        div4_reset,
  output logic        fab_reset_div4,
  output logic        fab_reset_core,
  output logic        axil_reset,
  output logic        core_in_reset_div2
);

endmodule
