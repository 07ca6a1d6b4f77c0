module mtl_gearbox_tx (
  input  logic              clk_div4,
  input  logic              clk_core,
  input  logic              div4_reset,
  input  logic              fab_reset_div4,
  input  logic              core_reset,
  input  logic              fab_reset_core,
  input  logic [1:0]        div_phase,
  input  logic              scan_en,

  // fabric side
  input  logic [511:0]      fab_tx_data,
  input  logic              fab_tx_valid,
  output logic              fab_tx_ready,
  input  logic [3:0]        fab_tx_start,
  input  logic [7:0]        fab_tx_offset,
  input  logic [43:0]       fab_tx_hopid,
  input  logic [35:0]       fab_tx_length,
  input  logic [15:0]       fab_tx_pdf,
  output logic [3:0]        fab_tx_credit_valid,
  output logic [43:0]       fab_tx_credit_hopid,
  output logic [31:0]       fab_tx_credit_count,

  // core side
  output logic              lane_valid,
  output logic [127:0]      lane_data,
  output logic              lane_start,
  output logic [1:0]        lane_offset,
  output logic [10:0]       lane_hopid,
  output logic [8:0]        lane_length,
  output logic [3:0]        lane_pdf,
  input  logic              lane_ready,
  input  logic [3:0]        credit_valid,
  input  logic [3:0][10:0]  credit_hopid,
  input  logic [3:0][7:0]   credit_count,
  output logic              credit_take
);

endmodule
