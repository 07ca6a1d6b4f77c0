module mtl_bufmgr_rx
  import mtl_pkg::*;
#(
  parameter int NUM_PATHS = 32
)
(
  input  logic                        clk,
  input  logic                        reset,
  input  logic                        fab_reset,

  // free blocks offered to the unpacker
  output logic [1:0]                  blk_avail,
  output logic [1:0][7:0]             blk_id,
  input  logic [1:0]                  blk_take,
  output logic                        desc_room,

  // finished packets from the unpacker
  input  logic                        desc_push,
  input  logic [63:0]                 desc_data,

  // descriptor queue, written from desc_push, read in arrival order
  output logic                        dq_we,
  output logic [DESC_W-1:0]           dq_waddr,
  output logic [63:0]                 dq_wdata,
  output logic                        dq_re,
  output logic [DESC_W-1:0]           dq_raddr,
  input  logic [63:0]                 dq_rdata,

  // bank reads through the unpacker's bank ports
  output logic [3:0]                  bank_rd_en,
  output logic [3:0][7:0]             bank_rd_addr,
  input  logic [3:0][127:0]           bank_rdata,

  // lanes to the receive gearbox
  output logic                        lane_valid,
  output logic [127:0]                lane_data,
  output logic                        lane_start,
  output logic [1:0]                  lane_offset,
  output logic [10:0]                 lane_hopid,
  output logic [8:0]                  lane_length,
  output logic [3:0]                  lane_pdf,
  input  logic                        lane_ready,

  // freed link credit
  output logic                        rfree_valid,
  output logic [PATH_W-1:0]           rfree_path,
  output logic [1:0]                  rfree_cost,

  // status
  output logic [8:0]                  free_blocks_count
);

endmodule
