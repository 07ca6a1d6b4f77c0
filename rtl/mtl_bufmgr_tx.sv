module mtl_bufmgr_tx
  import mtl_pkg::*;
#(
  parameter int NUM_PATHS = 32
)
(
  input  logic                        clk,
  input  logic                        reset,
  input  logic                        fab_reset,

  // lanes from the transmit gearbox
  input  logic                        lane_valid,
  input  logic [127:0]                lane_data,
  input  logic                        lane_start,
  input  logic [1:0]                  lane_offset,
  input  logic [10:0]                 lane_hopid,
  input  logic [8:0]                  lane_length,
  input  logic [3:0]                  lane_pdf,
  output logic                        lane_ready,

  // fabric credit returns toward the gearbox
  output logic [3:0]                  credit_valid,
  output logic [3:0][10:0]            credit_hopid,
  output logic [3:0][7:0]             credit_count,
  input  logic                        credit_take,

  // path table and allocations
  input  logic [NUM_PATHS-1:0][10:0]  path_hopid,
  input  logic [NUM_PATHS-1:0]        path_enable,
  input  logic [NUM_PATHS-1:0][7:0]   tx_alloc,

  // per-path head packets for the scheduler
  output logic [NUM_PATHS-1:0]        head_valid,
  output logic [NUM_PATHS-1:0][1:0]   head_cost,
  input  logic                        sched_grant,
  input  logic [PATH_W-1:0]           sched_path,

  // granted packets to the packer
  output logic                        pkt_valid,
  output logic [DESC_W-1:0]           pkt_desc,

  // blocks and descriptors given back by the packer
  input  logic                        free_valid,
  input  logic [DESC_W-1:0]           free_desc,
  input  logic [PATH_W-1:0]           free_path,
  input  logic [1:0]                  free_cost,
  input  logic [2:0]                  free_nblocks,
  input  logic [3:0][7:0]             free_blocks,

  // descriptor queue write port
  output logic                        dq_we,
  output logic [DESC_W-1:0]           dq_waddr,
  output logic [63:0]                 dq_wdata,

  // transmit banks: packer reads win
  input  logic [3:0]                  bank_rd_en,
  input  logic [3:0][7:0]             bank_rd_addr,
  output logic [3:0]                  bank_ce,
  output logic [3:0]                  bank_we,
  output logic [3:0][7:0]             bank_addr,
  output logic [3:0][127:0]           bank_wdata,

  // status
  output logic [8:0]                  free_blocks_count,
  output logic                        fab_drop
);

endmodule
