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
  output logic [7:0]                  rgrant_group,
  output logic [31:0]                 rgrant_counts,

  // error and drop events
  output logic                        hec_error,
  output logic                        grant_error,
  output logic                        rx_drop
);

  // pass from the boundary loop to the store stage
  logic          pass_valid;
  logic [127:0]  pass_data;
  logic          pass_c_active;
  logic [2:0]    pass_c_end;
  logic          pass_c_done;
  logic          pass_c_trunc;
  logic          pass_n_valid;
  logic          pass_n_ok;
  logic [1:0]    pass_n_pos;
  logic [2:0]    pass_n_end;
  logic          pass_n_done;
  logic          pass_n_trunc;
  logic          pass_g_valid;
  logic          pass_g_ok;
  logic [1:0]    pass_g_pos;
  logic [2:0]    pass_g_end;
  logic          pass_g_done;
  logic          pass_g_trunc;
  logic [1:0]    pass_cont;
  logic [1:0]    pass_errors;
  logic [3:0]    pass_match;
  logic [3:0][5:0]  pass_path;
  logic          pass_take;
  logic          pass_hold;

  mtl_unpacker_front #(
    .NUM_PATHS (NUM_PATHS)
  ) u_front (
    .clk           (clk),
    .reset         (reset),
    .ll_rx_data    (ll_rx_data),
    .ll_rx_fill    (ll_rx_fill),
    .ll_rx_head    (ll_rx_head),
    .ll_rx_valid   (ll_rx_valid),
    .ll_rx_ready   (ll_rx_ready),
    .rx_enable     (rx_enable),
    .path_hopid    (path_hopid),
    .path_enable   (path_enable),
    .pass_hold     (pass_hold),
    .pass_take     (pass_take),
    .pass_valid    (pass_valid),
    .pass_data     (pass_data),
    .pass_c_active (pass_c_active),
    .pass_c_end    (pass_c_end),
    .pass_c_done   (pass_c_done),
    .pass_c_trunc  (pass_c_trunc),
    .pass_n_valid  (pass_n_valid),
    .pass_n_ok     (pass_n_ok),
    .pass_n_pos    (pass_n_pos),
    .pass_n_end    (pass_n_end),
    .pass_n_done   (pass_n_done),
    .pass_n_trunc  (pass_n_trunc),
    .pass_g_valid  (pass_g_valid),
    .pass_g_ok     (pass_g_ok),
    .pass_g_pos    (pass_g_pos),
    .pass_g_end    (pass_g_end),
    .pass_g_done   (pass_g_done),
    .pass_g_trunc  (pass_g_trunc),
    .pass_cont     (pass_cont),
    .pass_errors   (pass_errors),
    .pass_match    (pass_match),
    .pass_path     (pass_path)
  );

  // store stage and bank queues
  logic [3:0]         wr_full;
  logic [3:0]         wr_offer;
  logic [3:0]         wr_valid;
  logic [3:0][7:0]    wr_addr;
  logic [3:0][127:0]  wr_data;
  logic [3:0][1:0]    wr_tag;
  logic [1:0]         query_tag;
  logic [3:0]         tag_pending;

  mtl_unpacker_store u_store (
    .clk           (clk),
    .reset         (reset),
    .pass_valid    (pass_valid),
    .pass_data     (pass_data),
    .pass_c_active (pass_c_active),
    .pass_c_end    (pass_c_end),
    .pass_c_done   (pass_c_done),
    .pass_c_trunc  (pass_c_trunc),
    .pass_n_valid  (pass_n_valid),
    .pass_n_ok     (pass_n_ok),
    .pass_n_pos    (pass_n_pos),
    .pass_n_end    (pass_n_end),
    .pass_n_done   (pass_n_done),
    .pass_n_trunc  (pass_n_trunc),
    .pass_g_valid  (pass_g_valid),
    .pass_g_ok     (pass_g_ok),
    .pass_g_pos    (pass_g_pos),
    .pass_g_end    (pass_g_end),
    .pass_g_done   (pass_g_done),
    .pass_g_trunc  (pass_g_trunc),
    .pass_cont     (pass_cont),
    .pass_errors   (pass_errors),
    .pass_match    (pass_match),
    .pass_path     (pass_path),
    .pass_take     (pass_take),
    .pass_hold     (pass_hold),
    .blk_avail     (blk_avail),
    .blk_id        (blk_id),
    .blk_take      (blk_take),
    .desc_room     (desc_room),
    .desc_push     (desc_push),
    .desc_data     (desc_data),
    .wr_full       (wr_full),
    .wr_offer      (wr_offer),
    .wr_valid      (wr_valid),
    .wr_addr       (wr_addr),
    .wr_data       (wr_data),
    .wr_tag        (wr_tag),
    .query_tag     (query_tag),
    .tag_pending   (tag_pending),
    .rgrant_valid  (rgrant_valid),
    .rgrant_group  (rgrant_group),
    .rgrant_counts (rgrant_counts),
    .hec_error     (hec_error),
    .grant_error   (grant_error),
    .rx_drop       (rx_drop)
  );

  for (genvar b = 0; b < 4; b++) begin : g_bank
    mtl_unpacker_bankq u_queue (
      .clk         (clk),
      .reset       (reset),
      .wr_offer    (wr_offer[b]),
      .wr_valid    (wr_valid[b]),
      .wr_addr     (wr_addr[b]),
      .wr_data     (wr_data[b]),
      .wr_tag      (wr_tag[b]),
      .wr_full     (wr_full[b]),
      .query_tag   (query_tag),
      .tag_pending (tag_pending[b]),
      .rd_en       (bank_rd_en[b]),
      .rd_addr     (bank_rd_addr[b]),
      .bank_ce     (bank_ce[b]),
      .bank_we     (bank_we[b]),
      .bank_addr   (bank_addr[b]),
      .bank_wdata  (bank_wdata[b])
    );
  end

endmodule
