module moonstone_tl
  import mtl_pkg::*;
#(
  parameter int NUM_PATHS = 24
)
(
  // clocks, resets and phase
  input  logic          clk_core,
  input  logic          rst_div_n,
  input  logic          rst_core_n,
  output logic [1:0]    div_phase,

  // scan
  input  logic          scan_clk,
  input  logic          scan_en,
  input  logic          scan_mode,
  input  logic [15:0]   scan_in,
  output logic [15:0]   scan_out,

  // logical layer, transmit
  output logic [127:0]  ll_tx_data,
  output logic [3:0]    ll_tx_fill,
  output logic [3:0]    ll_tx_head,
  output logic          ll_tx_valid,
  input  logic          ll_tx_ready,

  // logical layer, receive
  input  logic [127:0]  ll_rx_data,
  input  logic [3:0]    ll_rx_fill,
  input  logic [3:0]    ll_rx_head,
  input  logic          ll_rx_valid,
  output logic          ll_rx_ready,

  // fabric
  input  logic          fab_rst_n,
  input  logic [511:0]  fab_tx_data,
  input  logic          fab_tx_valid,
  output logic          fab_tx_ready,
  input  logic [3:0]    fab_tx_start,
  input  logic [7:0]    fab_tx_offset,
  input  logic [43:0]   fab_tx_hopid,
  input  logic [35:0]   fab_tx_length,
  input  logic [15:0]   fab_tx_pdf,
  output logic [3:0]    fab_tx_credit_valid,
  output logic [43:0]   fab_tx_credit_hopid,
  output logic [31:0]   fab_tx_credit_count,
  output logic [511:0]  fab_rx_data,
  output logic          fab_rx_valid,
  input  logic          fab_rx_ready,
  output logic [3:0]    fab_rx_start,
  output logic [7:0]    fab_rx_offset,
  output logic [43:0]   fab_rx_hopid,
  output logic [35:0]   fab_rx_length,
  output logic [15:0]   fab_rx_pdf,

  // control port
  input  logic          axil_aresetn,
  input  logic [11:0]   axil_awaddr,
  input  logic          axil_awvalid,
  output logic          axil_awready,
  input  logic [31:0]   axil_wdata,
  input  logic [3:0]    axil_wstrb,
  input  logic          axil_wvalid,
  output logic          axil_wready,
  output logic [1:0]    axil_bresp,
  output logic          axil_bvalid,
  input  logic          axil_bready,
  input  logic [11:0]   axil_araddr,
  input  logic          axil_arvalid,
  output logic          axil_arready,
  output logic [31:0]   axil_rdata,
  output logic [1:0]    axil_rresp,
  output logic          axil_rvalid,
  input  logic          axil_rready
);

  // chains are stitched in the layout
  assign scan_out = '0;

  // clocks and resets
  logic clk;
  logic clk_div2;
  logic clk_div4;
  logic core_reset;
  logic div4_reset;
  logic fab_reset_div4;
  logic fab_reset_core;
  logic axil_reset;
  logic core_in_reset_div2;

  mtl_clkgen u_clkgen (
    .clk_core           (clk_core),
    .scan_clk           (scan_clk),
    .scan_mode          (scan_mode),
    .scan_en            (scan_en),
    .rst_div_n          (rst_div_n),
    .rst_core_n         (rst_core_n),
    .fab_rst_n          (fab_rst_n),
    .axil_aresetn       (axil_aresetn),
    .clk_core_root      (clk),
    .clk_div2_root      (clk_div2),
    .clk_div4_root      (clk_div4),
    .div_phase          (div_phase),
    .core_reset         (core_reset),
    .div2_reset         (),
    .div4_reset         (div4_reset),
    .fab_reset_div4     (fab_reset_div4),
    .fab_reset_core     (fab_reset_core),
    .axil_reset         (axil_reset),
    .core_in_reset_div2 (core_in_reset_div2)
  );

  // configuration
  logic [NUM_PATHS-1:0][10:0] path_hopid;
  logic [NUM_PATHS-1:0]       path_enable;
  logic [NUM_PATHS-1:0][7:0]  tx_alloc;
  logic                       rx_enable;

  // transmit gearbox to buffer manager
  logic              txl_valid;
  logic [127:0]      txl_data;
  logic              txl_start;
  logic [1:0]        txl_offset;
  logic [10:0]       txl_hopid;
  logic [8:0]        txl_length;
  logic [3:0]        txl_pdf;
  logic              txl_ready;
  logic [3:0]        txc_valid;
  logic [3:0][10:0]  txc_hopid;
  logic [3:0][7:0]   txc_count;
  logic              txc_take;

  mtl_gearbox_tx u_gearbox_tx (
    .clk_div4            (clk_div4),
    .clk_core            (clk),
    .div4_reset          (div4_reset),
    .fab_reset_div4      (fab_reset_div4),
    .core_reset          (core_reset),
    .fab_reset_core      (fab_reset_core),
    .div_phase           (div_phase),
    .scan_en             (scan_en),
    .fab_tx_data         (fab_tx_data),
    .fab_tx_valid        (fab_tx_valid),
    .fab_tx_ready        (fab_tx_ready),
    .fab_tx_start        (fab_tx_start),
    .fab_tx_offset       (fab_tx_offset),
    .fab_tx_hopid        (fab_tx_hopid),
    .fab_tx_length       (fab_tx_length),
    .fab_tx_pdf          (fab_tx_pdf),
    .fab_tx_credit_valid (fab_tx_credit_valid),
    .fab_tx_credit_hopid (fab_tx_credit_hopid),
    .fab_tx_credit_count (fab_tx_credit_count),
    .lane_valid          (txl_valid),
    .lane_data           (txl_data),
    .lane_start          (txl_start),
    .lane_offset         (txl_offset),
    .lane_hopid          (txl_hopid),
    .lane_length         (txl_length),
    .lane_pdf            (txl_pdf),
    .lane_ready          (txl_ready),
    .credit_valid        (txc_valid),
    .credit_hopid        (txc_hopid),
    .credit_count        (txc_count),
    .credit_take         (txc_take)
  );

  // transmit pool
  logic [3:0]            txb_ce;
  logic [3:0]            txb_we;
  logic [3:0][7:0]       txb_addr;
  logic [3:0][127:0]     txb_wdata;
  logic [3:0][127:0]     txb_rdata;
  logic [3:0]            txb_rd_en;
  logic [3:0][7:0]       txb_rd_addr;
  logic                  txq_we;
  logic [DESC_W-1:0]     txq_waddr;
  logic [63:0]           txq_wdata;
  logic                  txq_re;
  logic [DESC_W-1:0]     txq_raddr;
  logic [63:0]           txq_rdata;

  for (genvar bank = 0; bank < 4; bank++) begin : g_tx_bank
    mtl_sram_sp256x128 u_bank (
      .clk       (clk),
      .test_hold (scan_en),
      .ce        (txb_ce[bank]),
      .we        (txb_we[bank]),
      .addr      (txb_addr[bank]),
      .wdata     (txb_wdata[bank]),
      .rdata     (txb_rdata[bank])
    );
  end

  mtl_sram_2p128x64 u_tx_queue (
    .clk       (clk),
    .test_hold (scan_en),
    .we        (txq_we),
    .waddr     (txq_waddr),
    .wdata     (txq_wdata),
    .re        (txq_re),
    .raddr     (txq_raddr),
    .rdata     (txq_rdata)
  );

  // transmit buffer manager
  logic [NUM_PATHS-1:0]      head_valid;
  logic [NUM_PATHS-1:0][1:0] head_cost;
  logic [NUM_PATHS-1:0]      head2_valid;
  logic [NUM_PATHS-1:0][1:0] head2_cost;
  logic                      sched_grant;
  logic [PATH_W-1:0]         sched_path;
  logic                      pkt_valid;
  logic [DESC_W-1:0]         pkt_desc;
  logic                      pkt_room;
  logic                      free_valid;
  logic [DESC_W-1:0]         free_desc;
  logic [PATH_W-1:0]         free_path;
  logic [1:0]                free_cost;
  logic [2:0]                free_nblocks;
  logic [3:0][7:0]           free_blocks;
  logic [8:0]                tx_free_blocks;
  logic                      fab_drop;

  mtl_bufmgr_tx #(
    .NUM_PATHS (NUM_PATHS)
  ) u_bufmgr_tx (
    .clk               (clk),
    .reset             (core_reset),
    .fab_reset         (fab_reset_core),
    .lane_valid        (txl_valid),
    .lane_data         (txl_data),
    .lane_start        (txl_start),
    .lane_offset       (txl_offset),
    .lane_hopid        (txl_hopid),
    .lane_length       (txl_length),
    .lane_pdf          (txl_pdf),
    .lane_ready        (txl_ready),
    .credit_valid      (txc_valid),
    .credit_hopid      (txc_hopid),
    .credit_count      (txc_count),
    .credit_take       (txc_take),
    .path_hopid        (path_hopid),
    .path_enable       (path_enable),
    .tx_alloc          (tx_alloc),
    .head_valid        (head_valid),
    .head_cost         (head_cost),
    .head2_valid       (head2_valid),
    .head2_cost        (head2_cost),
    .sched_grant       (sched_grant),
    .sched_path        (sched_path),
    .pkt_valid         (pkt_valid),
    .pkt_desc          (pkt_desc),
    .free_valid        (free_valid),
    .free_desc         (free_desc),
    .free_path         (free_path),
    .free_cost         (free_cost),
    .free_nblocks      (free_nblocks),
    .free_blocks       (free_blocks),
    .dq_we             (txq_we),
    .dq_waddr          (txq_waddr),
    .dq_wdata          (txq_wdata),
    .bank_rd_en        (txb_rd_en),
    .bank_rd_addr      (txb_rd_addr),
    .bank_ce           (txb_ce),
    .bank_we           (txb_we),
    .bank_addr         (txb_addr),
    .bank_wdata        (txb_wdata),
    .free_blocks_count (tx_free_blocks),
    .fab_drop          (fab_drop)
  );

  // packer
  logic        gpkt_valid;
  logic        gpkt_urgent;
  logic [95:0] gpkt_data;
  logic        gpkt_take;

  mtl_packer u_packer (
    .clk          (clk),
    .reset        (core_reset),
    .pkt_valid    (pkt_valid),
    .pkt_desc     (pkt_desc),
    .pkt_room     (pkt_room),
    .dq_re        (txq_re),
    .dq_raddr     (txq_raddr),
    .dq_rdata     (txq_rdata),
    .bank_rd_en   (txb_rd_en),
    .bank_rd_addr (txb_rd_addr),
    .bank_rdata   (txb_rdata),
    .free_valid   (free_valid),
    .free_desc    (free_desc),
    .free_path    (free_path),
    .free_cost    (free_cost),
    .free_nblocks (free_nblocks),
    .free_blocks  (free_blocks),
    .gpkt_valid   (gpkt_valid),
    .gpkt_urgent  (gpkt_urgent),
    .gpkt_data    (gpkt_data),
    .gpkt_take    (gpkt_take),
    .ll_tx_data   (ll_tx_data),
    .ll_tx_fill   (ll_tx_fill),
    .ll_tx_head   (ll_tx_head),
    .ll_tx_valid  (ll_tx_valid),
    .ll_tx_ready  (ll_tx_ready)
  );

  // receive pool
  logic [3:0]            rxb_ce;
  logic [3:0]            rxb_we;
  logic [3:0][7:0]       rxb_addr;
  logic [3:0][127:0]     rxb_wdata;
  logic [3:0][127:0]     rxb_rdata;
  logic [3:0]            rxb_rd_en;
  logic [3:0][7:0]       rxb_rd_addr;
  logic                  rxq_we;
  logic [DESC_W-1:0]     rxq_waddr;
  logic [63:0]           rxq_wdata;
  logic                  rxq_re;
  logic [DESC_W-1:0]     rxq_raddr;
  logic [63:0]           rxq_rdata;

  for (genvar bank = 0; bank < 4; bank++) begin : g_rx_bank
    mtl_sram_sp256x128 u_bank (
      .clk       (clk),
      .test_hold (scan_en),
      .ce        (rxb_ce[bank]),
      .we        (rxb_we[bank]),
      .addr      (rxb_addr[bank]),
      .wdata     (rxb_wdata[bank]),
      .rdata     (rxb_rdata[bank])
    );
  end

  mtl_sram_2p128x64 u_rx_queue (
    .clk       (clk),
    .test_hold (scan_en),
    .we        (rxq_we),
    .waddr     (rxq_waddr),
    .wdata     (rxq_wdata),
    .re        (rxq_re),
    .raddr     (rxq_raddr),
    .rdata     (rxq_rdata)
  );

  // unpacker
  logic [1:0]       blk_avail;
  logic [1:0][7:0]  blk_id;
  logic [1:0]       blk_take;
  logic             desc_room;
  logic             desc_push;
  logic [63:0]      desc_data;
  logic             rgrant_valid;
  logic [7:0]       rgrant_group;
  logic [31:0]      rgrant_counts;
  logic             hec_error;
  logic             grant_error;
  logic             rx_drop;

  mtl_unpacker #(
    .NUM_PATHS (NUM_PATHS)
  ) u_unpacker (
    .clk           (clk),
    .reset         (core_reset),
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
    .bank_rd_en    (rxb_rd_en),
    .bank_rd_addr  (rxb_rd_addr),
    .bank_ce       (rxb_ce),
    .bank_we       (rxb_we),
    .bank_addr     (rxb_addr),
    .bank_wdata    (rxb_wdata),
    .rgrant_valid  (rgrant_valid),
    .rgrant_group  (rgrant_group),
    .rgrant_counts (rgrant_counts),
    .hec_error     (hec_error),
    .grant_error   (grant_error),
    .rx_drop       (rx_drop)
  );

  // receive buffer manager
  logic              rxl_valid;
  logic [127:0]      rxl_data;
  logic              rxl_start;
  logic [1:0]        rxl_offset;
  logic [10:0]       rxl_hopid;
  logic [8:0]        rxl_length;
  logic [3:0]        rxl_pdf;
  logic              rxl_ready;
  logic              rfree_valid;
  logic [PATH_W-1:0] rfree_path;
  logic [1:0]        rfree_cost;
  logic [8:0]        rx_free_blocks;

  mtl_bufmgr_rx #(
    .NUM_PATHS (NUM_PATHS)
  ) u_bufmgr_rx (
    .clk               (clk),
    .reset             (core_reset),
    .fab_reset         (fab_reset_core),
    .blk_avail         (blk_avail),
    .blk_id            (blk_id),
    .blk_take          (blk_take),
    .desc_room         (desc_room),
    .desc_push         (desc_push),
    .desc_data         (desc_data),
    .dq_we             (rxq_we),
    .dq_waddr          (rxq_waddr),
    .dq_wdata          (rxq_wdata),
    .dq_re             (rxq_re),
    .dq_raddr          (rxq_raddr),
    .dq_rdata          (rxq_rdata),
    .bank_rd_en        (rxb_rd_en),
    .bank_rd_addr      (rxb_rd_addr),
    .bank_rdata        (rxb_rdata),
    .lane_valid        (rxl_valid),
    .lane_data         (rxl_data),
    .lane_start        (rxl_start),
    .lane_offset       (rxl_offset),
    .lane_hopid        (rxl_hopid),
    .lane_length       (rxl_length),
    .lane_pdf          (rxl_pdf),
    .lane_ready        (rxl_ready),
    .rfree_valid       (rfree_valid),
    .rfree_path        (rfree_path),
    .rfree_cost        (rfree_cost),
    .free_blocks_count (rx_free_blocks)
  );

  mtl_gearbox_rx u_gearbox_rx (
    .clk_div4       (clk_div4),
    .clk_core       (clk),
    .div4_reset     (div4_reset),
    .fab_reset_div4 (fab_reset_div4),
    .core_reset     (core_reset),
    .fab_reset_core (fab_reset_core),
    .div_phase      (div_phase),
    .scan_en        (scan_en),
    .lane_valid     (rxl_valid),
    .lane_data      (rxl_data),
    .lane_start     (rxl_start),
    .lane_offset    (rxl_offset),
    .lane_hopid     (rxl_hopid),
    .lane_length    (rxl_length),
    .lane_pdf       (rxl_pdf),
    .lane_ready     (rxl_ready),
    .fab_rx_data    (fab_rx_data),
    .fab_rx_valid   (fab_rx_valid),
    .fab_rx_ready   (fab_rx_ready),
    .fab_rx_start   (fab_rx_start),
    .fab_rx_offset  (fab_rx_offset),
    .fab_rx_hopid   (fab_rx_hopid),
    .fab_rx_length  (fab_rx_length),
    .fab_rx_pdf     (fab_rx_pdf)
  );

  // scheduler and registers
  logic        reg_req;
  logic        reg_write;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        reg_decerr;

  mtl_scheduler #(
    .NUM_PATHS (NUM_PATHS)
  ) u_scheduler (
    .clk            (clk),
    .reset          (core_reset),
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
    .path_hopid     (path_hopid),
    .path_enable    (path_enable),
    .tx_alloc       (tx_alloc),
    .tx_enable      (),
    .rx_enable      (rx_enable),
    .hec_error      (hec_error),
    .grant_error    (grant_error),
    .rx_drop        (rx_drop),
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

  mtl_axil_slave u_axil_slave (
    .clk           (clk_div2),
    .reset         (axil_reset),
    .core_in_reset (core_in_reset_div2),
    .axil_awaddr   (axil_awaddr),
    .axil_awvalid  (axil_awvalid),
    .axil_awready  (axil_awready),
    .axil_wdata    (axil_wdata),
    .axil_wstrb    (axil_wstrb),
    .axil_wvalid   (axil_wvalid),
    .axil_wready   (axil_wready),
    .axil_bresp    (axil_bresp),
    .axil_bvalid   (axil_bvalid),
    .axil_bready   (axil_bready),
    .axil_araddr   (axil_araddr),
    .axil_arvalid  (axil_arvalid),
    .axil_arready  (axil_arready),
    .axil_rdata    (axil_rdata),
    .axil_rresp    (axil_rresp),
    .axil_rvalid   (axil_rvalid),
    .axil_rready   (axil_rready),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .reg_decerr    (reg_decerr)
  );

endmodule
