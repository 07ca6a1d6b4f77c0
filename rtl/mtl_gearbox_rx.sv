module mtl_gearbox_rx (
  input  logic              clk_div4,
  input  logic              clk_core,
  input  logic              div4_reset,
  input  logic              fab_reset_div4,
  input  logic              core_reset,
  input  logic              fab_reset_core,
  input  logic [1:0]        div_phase,
  input  logic              scan_en,

  // core side
  input  logic              lane_valid,
  input  logic [127:0]      lane_data,
  input  logic              lane_start,
  input  logic [1:0]        lane_offset,
  input  logic [10:0]       lane_hopid,
  input  logic [8:0]        lane_length,
  input  logic [3:0]        lane_pdf,
  output logic              lane_ready,

  // fabric side
  output logic [511:0]      fab_rx_data,
  output logic              fab_rx_valid,
  input  logic              fab_rx_ready,
  output logic [3:0]        fab_rx_start,
  output logic [7:0]        fab_rx_offset,
  output logic [43:0]       fab_rx_hopid,
  output logic [35:0]       fab_rx_length,
  output logic [15:0]       fab_rx_pdf
);

endmodule
