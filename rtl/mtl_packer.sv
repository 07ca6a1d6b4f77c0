module mtl_packer
  import mtl_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,

  // packets from the transmit buffer manager, one descriptor index a cycle
  input  logic                  pkt_valid,
  input  logic [DESC_W-1:0]     pkt_desc,
  output logic                  pkt_room,

  // descriptor queue read port
  output logic                  dq_re,
  output logic [DESC_W-1:0]     dq_raddr,
  input  logic [63:0]           dq_rdata,

  // bank reads, granted ahead of writes
  output logic [3:0]            bank_rd_en,
  output logic [3:0][7:0]       bank_rd_addr,
  input  logic [3:0][127:0]     bank_rdata,

  // blocks and descriptor given back once read
  output logic                  free_valid,
  output logic [DESC_W-1:0]     free_desc,
  output logic [PATH_W-1:0]     free_path,
  output logic [1:0]            free_cost,
  output logic [2:0]            free_nblocks,
  output logic [3:0][7:0]       free_blocks,

  // credit-grant packets from the scheduler
  input  logic                  gpkt_valid,
  input  logic                  gpkt_urgent,
  input  logic [95:0]           gpkt_data,
  output logic                  gpkt_take,

  // logical layer
  output logic [127:0]          ll_tx_data,
  output logic [3:0]            ll_tx_fill,
  output logic [3:0]            ll_tx_head,
  output logic                  ll_tx_valid,
  input  logic                  ll_tx_ready
);

endmodule
