module mtl_scheduler
  import mtl_pkg::*;
#(
  parameter int NUM_PATHS = 32
)
(
  input  logic                        clk,
  input  logic                        reset,

  // head packets from the transmit buffer manager
  input  logic [NUM_PATHS-1:0]        head_valid,
  input  logic [NUM_PATHS-1:0][1:0]   head_cost,
  input  logic                        pkt_room,
  output logic                        sched_grant,
  output logic [PATH_W-1:0]           sched_path,

  // credit grants received by the unpacker
  input  logic                        rgrant_valid,
  input  logic [3:0]                  rgrant_group,
  input  logic [31:0]                 rgrant_counts,

  // receive credit freed by the receive buffer manager
  input  logic                        rfree_valid,
  input  logic [PATH_W-1:0]           rfree_path,
  input  logic [1:0]                  rfree_cost,

  // grant packets to the packer
  output logic                        gpkt_valid,
  output logic                        gpkt_urgent,
  output logic [95:0]                 gpkt_data,
  input  logic                        gpkt_take,

  // configuration
  output logic [NUM_PATHS-1:0][10:0]  path_hopid,
  output logic [NUM_PATHS-1:0]        path_enable,
  output logic [NUM_PATHS-1:0][7:0]   tx_alloc,
  output logic                        tx_enable,
  output logic                        rx_enable,

  // status events
  input  logic                        hec_error,
  input  logic                        grant_error,
  input  logic                        rx_drop,
  input  logic                        fab_drop,
  input  logic [8:0]                  tx_free_blocks,
  input  logic [8:0]                  rx_free_blocks,

  // register requests from the control port, one at a time
  input  logic                        reg_req,
  input  logic                        reg_write,
  input  logic [11:0]                 reg_addr,
  input  logic [31:0]                 reg_wdata,
  output logic                        reg_ack,
  output logic [31:0]                 reg_rdata,
  output logic                        reg_decerr
);

endmodule
