module grant_pair
  import mtl_pkg::*;
#(
  parameter int NUM_PATHS = 24
)
(
  input  logic                         clk,
  input  logic                         reset,

  // unpacker
  input  logic [127:0]                 ll_rx_data,
  input  logic [3:0]                   ll_rx_fill,
  input  logic [3:0]                   ll_rx_head,
  input  logic                         ll_rx_valid,
  output logic                         ll_rx_ready,
  input  logic [NUM_PATHS-1:0][10:0]   path_hopid,
  input  logic [NUM_PATHS-1:0]         path_enable,
  input  logic                         rx_enable,
  input  logic [1:0]                   blk_avail,
  input  logic [1:0][7:0]              blk_id,
  output logic [1:0]                   blk_take,
  input  logic                         desc_room,
  output logic                         desc_push,
  output logic [63:0]                  desc_data,
  input  logic [3:0]                   bank_rd_en,
  input  logic [3:0][7:0]              bank_rd_addr,
  output logic [3:0]                   bank_ce,
  output logic [3:0]                   bank_we,
  output logic [3:0][7:0]              bank_addr,
  output logic [3:0][127:0]            bank_wdata,
  output logic                         hec_error,
  output logic                         grant_error,
  output logic                         rx_drop,

  // scheduler, its ports that share a name with the unpacker's renamed
  input  logic [NUM_PATHS-1:0]         head_valid,
  input  logic [NUM_PATHS-1:0][1:0]    head_cost,
  input  logic [NUM_PATHS-1:0]         head2_valid,
  input  logic [NUM_PATHS-1:0][1:0]    head2_cost,
  input  logic                         pkt_room,
  output logic                         sched_grant,
  output logic [PATH_W-1:0]            sched_path,
  input  logic                         rfree_valid,
  input  logic [PATH_W-1:0]            rfree_path,
  input  logic [1:0]                   rfree_cost,
  output logic                         gpkt_valid,
  output logic                         gpkt_urgent,
  output logic [95:0]                  gpkt_data,
  input  logic                         gpkt_take,
  input  logic                         ll_tx_ready,
  output logic [NUM_PATHS-1:0][10:0]   sched_path_hopid,
  output logic [NUM_PATHS-1:0]         sched_path_enable,
  output logic [NUM_PATHS-1:0][7:0]    tx_alloc,
  output logic                         tx_enable,
  output logic                         sched_rx_enable,
  input  logic                         sched_hec_error,
  input  logic                         sched_grant_error,
  input  logic                         sched_rx_drop,
  input  logic                         fab_drop,
  input  logic [8:0]                   tx_free_blocks,
  input  logic [8:0]                   rx_free_blocks,
  input  logic                         reg_req,
  input  logic                         reg_write,
  input  logic [11:0]                  reg_addr,
  input  logic [31:0]                  reg_wdata,
  output logic                         reg_ack,
  output logic [31:0]                  reg_rdata,
  output logic                         reg_decerr
);

  // The grant report is the only net kept inside, so the scheduler reads it as the top does and
  // every other port of both blocks is free.
  logic        rgrant_valid;
  logic [7:0]  rgrant_group;
  logic [31:0] rgrant_counts;

  mtl_unpacker #(
    .NUM_PATHS (NUM_PATHS)
  ) u_unpacker (
    .clk           (clk),
    .reset         (reset),
    .ll_rx_data    (ll_rx_data),
    .ll_rx_fill    (ll_rx_fill),
    .ll_rx_head    (ll_rx_head),
    .ll_rx_valid   (ll_rx_valid),
    .ll_rx_ready   (ll_rx_ready),
    .path_hopid    (path_hopid),
    .path_enable   (path_enable),
    .rx_enable     (rx_enable),
    .blk_avail     (blk_avail),
    .blk_id        (blk_id),
    .blk_take      (blk_take),
    .desc_room     (desc_room),
    .desc_push     (desc_push),
    .desc_data     (desc_data),
    .bank_rd_en    (bank_rd_en),
    .bank_rd_addr  (bank_rd_addr),
    .bank_ce       (bank_ce),
    .bank_we       (bank_we),
    .bank_addr     (bank_addr),
    .bank_wdata    (bank_wdata),
    .rgrant_valid  (rgrant_valid),
    .rgrant_group  (rgrant_group),
    .rgrant_counts (rgrant_counts),
    .hec_error     (hec_error),
    .grant_error   (grant_error),
    .rx_drop       (rx_drop)
  );

  mtl_scheduler #(
    .NUM_PATHS (NUM_PATHS)
  ) u_scheduler (
    .clk            (clk),
    .reset          (reset),
    .head_valid     (head_valid),
    .head_cost      (head_cost),
    .head2_valid    (head2_valid),
    .head2_cost     (head2_cost),
    .pkt_room       (pkt_room),
    .sched_grant    (sched_grant),
    .sched_path     (sched_path),
    .rgrant_valid   (rgrant_valid),
    .rgrant_group   (rgrant_group),
    .rgrant_counts  (rgrant_counts),
    .rfree_valid    (rfree_valid),
    .rfree_path     (rfree_path),
    .rfree_cost     (rfree_cost),
    .gpkt_valid     (gpkt_valid),
    .gpkt_urgent    (gpkt_urgent),
    .gpkt_data      (gpkt_data),
    .gpkt_take      (gpkt_take),
    .ll_tx_ready    (ll_tx_ready),
    .path_hopid     (sched_path_hopid),
    .path_enable    (sched_path_enable),
    .tx_alloc       (tx_alloc),
    .tx_enable      (tx_enable),
    .rx_enable      (sched_rx_enable),
    .hec_error      (sched_hec_error),
    .grant_error    (sched_grant_error),
    .rx_drop        (sched_rx_drop),
    .fab_drop       (fab_drop),
    .tx_free_blocks (tx_free_blocks),
    .rx_free_blocks (rx_free_blocks),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .reg_decerr     (reg_decerr)
  );

endmodule
