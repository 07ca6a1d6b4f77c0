module mtl_unpacker
  import mtl_pkg::*;
#(
  parameter int NUM_PATHS = 32
)
(
  input  logic                        clk,
  input  logic                        reset,

  // logical layer
  input  logic [127:0]                ll_rx_data,
  input  logic [3:0]                  ll_rx_fill,
  input  logic [3:0]                  ll_rx_head,
  input  logic                        ll_rx_valid,
  output logic                        ll_rx_ready,

  // path table and control
  input  logic [NUM_PATHS-1:0][10:0]  path_hopid,
  input  logic [NUM_PATHS-1:0]        path_enable,
  input  logic                        rx_enable,

  // free blocks offered by the receive buffer manager
  input  logic [1:0]                  blk_avail,
  input  logic [1:0][7:0]             blk_id,
  output logic [1:0]                  blk_take,
  input  logic                        desc_room,

  // finished packets
  output logic                        desc_push,
  output logic [63:0]                 desc_data,

  // receive banks: reads from the buffer manager win
  input  logic [3:0]                  bank_rd_en,
  input  logic [3:0][7:0]             bank_rd_addr,
  output logic [3:0]                  bank_ce,
  output logic [3:0]                  bank_we,
  output logic [3:0][7:0]             bank_addr,
  output logic [3:0][127:0]           bank_wdata,

  // received credit grants
  output logic                        rgrant_valid,
  output logic [3:0]                  rgrant_group,
  output logic [31:0]                 rgrant_counts,

  // error and drop events
  output logic                        hec_error,
  output logic                        grant_error,
  output logic                        rx_drop
);

endmodule
