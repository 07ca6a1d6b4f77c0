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
  input  logic [NUM_PATHS-1:0]        head2_valid,
  input  logic [NUM_PATHS-1:0][1:0]   head2_cost,
  input  logic                        pkt_room,
  output logic                        sched_grant,
  output logic [PATH_W-1:0]           sched_path,

  // credit grants received by the unpacker
  input  logic                        rgrant_valid,
  input  logic [7:0]                  rgrant_group,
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
  input  logic                        ll_tx_ready,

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

  localparam int INDEX_W = $clog2(NUM_PATHS);
  localparam logic [7:0] ALLOC_RESET = 8'(POOL_CREDITS / NUM_PATHS);
  localparam logic [31:0] ID_VALUE = 32'h4D54_0100;

  // register access pipeline
  logic              access_armed;
  logic              access_busy;
  logic              access_start;
  logic              stage_decode;
  logic              stage_read;
  logic              access_write;
  logic [11:2]       access_addr;
  logic [17:0]       access_wdata;
  logic              unused_access_bits;

  // byte offset and upper write bits have no function
  assign unused_access_bits = ^{reg_addr[1:0], reg_wdata[31:18]};

  assign access_start = access_armed && reg_req && ~access_busy;

  always_ff @(posedge clk) begin
    if (reset) begin
      access_armed <= 1'b0;
      access_busy <= 1'b0;
      stage_decode <= 1'b0;
      stage_read <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      if (~reg_req) begin
        access_armed <= 1'b1;
      end
      stage_decode <= access_start;
      stage_read <= stage_decode;
      if (access_start) begin
        access_busy <= 1'b1;
      end else if (reg_ack && ~reg_req) begin
        access_busy <= 1'b0;
      end
      if (stage_read) begin
        reg_ack <= 1'b1;
      end else if (~reg_req) begin
        reg_ack <= 1'b0;
      end
    end
  end

  // the path of a request is also kept one-hot, for the row reads and the write strobes
  logic [NUM_PATHS-1:0]  access_onehot;

  always_ff @(posedge clk) begin
    if (access_start) begin
      access_write <= reg_write;
      access_addr <= reg_addr[11:2];
      access_wdata <= reg_wdata[17:0];
      for (int p = 0; p < NUM_PATHS; p++) begin
        access_onehot[p] <= (reg_addr[7:2] == 6'(p));
      end
    end
  end

  // address decode, bits 1:0 ignored
  logic [5:0]            access_word;
  logic [5:0]            access_path_wide;
  logic                  access_path_valid;
  logic                  sel_id;
  logic                  sel_param;
  logic                  sel_ctrl;
  logic                  sel_hec;
  logic                  sel_grant;
  logic                  sel_drops;
  logic                  sel_pool;
  logic                  sel_cfg;
  logic                  sel_alloc;
  logic                  sel_link;
  logic                  sel_any;
  logic                  write_now;

  assign access_word = access_addr[7:2];
  assign access_path_wide = access_addr[7:2];
  assign access_path_valid = (access_path_wide < 6'(NUM_PATHS));
  assign sel_id = (access_addr[11:8] == 4'h0) && (access_word == 6'h00);
  assign sel_param = (access_addr[11:8] == 4'h0) && (access_word == 6'h01);
  assign sel_ctrl = (access_addr[11:8] == 4'h0) && (access_word == 6'h02);
  assign sel_hec = (access_addr[11:8] == 4'h0) && (access_word == 6'h04);
  assign sel_grant = (access_addr[11:8] == 4'h0) && (access_word == 6'h05);
  assign sel_drops = (access_addr[11:8] == 4'h0) && (access_word == 6'h06);
  assign sel_pool = (access_addr[11:8] == 4'h0) && (access_word == 6'h07);
  assign sel_cfg = (access_addr[11:8] == 4'h1) && access_path_valid;
  assign sel_alloc = (access_addr[11:8] == 4'h2) && access_path_valid;
  assign sel_link = (access_addr[11:8] == 4'h3) && access_path_valid;
  assign sel_any = sel_id || sel_param || sel_ctrl || sel_hec || sel_grant || sel_drops || sel_pool || sel_cfg || sel_alloc || sel_link;
  assign write_now = stage_decode && access_write;

  // Register writes are decoded into strobes at the end of the decode stage
  // and land one cycle later, because a count reset reaches every counter of
  // its path and the decode in front of it does not fit the same cycle.
  logic                  write_land;
  logic                  write_ctrl;
  logic                  clear_hec;
  logic                  clear_grant;
  logic                  clear_drops;
  logic [NUM_PATHS-1:0]  write_cfg;
  logic [NUM_PATHS-1:0]  write_alloc;
  logic [NUM_PATHS-1:0]  count_reset;
  logic [NUM_PATHS-1:0][7:0] rx_alloc;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_land <= 1'b0;
      write_ctrl <= 1'b0;
      clear_hec <= 1'b0;
      clear_grant <= 1'b0;
      clear_drops <= 1'b0;
      write_cfg <= '0;
      write_alloc <= '0;
      count_reset <= '0;
    end else begin
      write_land <= write_now;
      write_ctrl <= write_now && sel_ctrl;
      clear_hec <= write_now && sel_hec;
      clear_grant <= write_now && sel_grant;
      clear_drops <= write_now && sel_drops;
      write_cfg <= {NUM_PATHS{write_now && sel_cfg}} & access_onehot;
      write_alloc <= {NUM_PATHS{write_now && sel_alloc}} & access_onehot;
      count_reset <= {NUM_PATHS{write_now && sel_cfg && access_wdata[17]}} & access_onehot;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      tx_enable <= 1'b1;
      rx_enable <= 1'b1;
    end else if (write_ctrl) begin
      tx_enable <= access_wdata[0];
      rx_enable <= access_wdata[1];
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < NUM_PATHS; p++) begin
      if (reset) begin
        path_hopid[p] <= 11'(8 + p);
        path_enable[p] <= 1'b1;
        tx_alloc[p] <= ALLOC_RESET;
        rx_alloc[p] <= ALLOC_RESET;
      end else begin
        if (write_cfg[p]) begin
          path_hopid[p] <= access_wdata[10:0];
          path_enable[p] <= access_wdata[16];
        end
        if (write_alloc[p]) begin
          tx_alloc[p] <= access_wdata[7:0];
          rx_alloc[p] <= access_wdata[15:8];
        end
      end
    end
  end

  // status counters, a write clears and the event of that cycle still counts
  logic [15:0] hec_count;
  logic [15:0] grant_error_count;
  logic [15:0] rx_drop_count;
  logic [15:0] fab_drop_count;

  always_ff @(posedge clk) begin
    if (reset) begin
      hec_count <= '0;
      grant_error_count <= '0;
      rx_drop_count <= '0;
      fab_drop_count <= '0;
    end else begin
      if (clear_hec) begin
        hec_count <= 16'(hec_error);
      end else if (hec_error && hec_count != 16'hFFFF) begin
        hec_count <= hec_count + 16'd1;
      end
      if (clear_grant) begin
        grant_error_count <= 16'(grant_error);
      end else if (grant_error && grant_error_count != 16'hFFFF) begin
        grant_error_count <= grant_error_count + 16'd1;
      end
      if (clear_drops) begin
        rx_drop_count <= 16'(rx_drop);
        fab_drop_count <= 16'(fab_drop);
      end else begin
        if (rx_drop && rx_drop_count != 16'hFFFF) begin
          rx_drop_count <= rx_drop_count + 16'd1;
        end
        if (fab_drop && fab_drop_count != 16'hFFFF) begin
          fab_drop_count <= fab_drop_count + 16'd1;
        end
      end
    end
  end

  // both engines pause while a write lands, so that no pick uses a value from before it
  logic write_pause;
  logic write_pause_late;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pause_late <= 1'b0;
    end else begin
      write_pause_late <= write_land;
    end
  end

  assign write_pause = write_land || write_pause_late;

  // transmit credit
  logic [NUM_PATHS-1:0][7:0] spent;
  logic [NUM_PATHS-1:0][7:0] received;
  logic                      last_cost_two;
  logic [NUM_PATHS-1:0]      eligible;
  logic [NUM_PATHS-1:0]      fits_one_more;
  logic [NUM_PATHS-1:0]      fits_two_more;
  logic [NUM_PATHS-1:0]      tx_last;
  logic [NUM_PATHS-1:0]      tx_request;
  logic [NUM_PATHS-1:0]      tx_pick;
  logic [INDEX_W-1:0]        tx_pick_index;
  logic                      tx_pick_any;
  logic                      tx_allowed;
  logic                      room;

  // the buffer manager pops a granted path at the end of the cycle in which it
  // sees the grant, so until then that path's head is its second entry
  logic [NUM_PATHS-1:0]      current_valid;
  logic [NUM_PATHS-1:0][1:0] current_cost;

  always_comb begin
    for (int p = 0; p < NUM_PATHS; p++) begin
      current_valid[p] = tx_last[p] ? head2_valid[p] : head_valid[p];
      current_cost[p] = tx_last[p] ? head2_cost[p] : head_cost[p];
    end
  end

  // Eligibility register, with the fit of a following packet for the bypass.
  // The deduction of a grant reaches spent one edge after the pick, so the
  // path granted last has the cost of that grant taken off here as well.
  always_ff @(posedge clk) begin
    for (int p = 0; p < NUM_PATHS; p++) begin
      logic [7:0] avail;
      logic       at_least_1;
      logic       at_least_2;
      logic       at_least_3;
      logic       at_least_4;
      logic       open;
      avail = received[p] - spent[p] - ((tx_last[p] && last_cost_two) ? 8'd2 : 8'(tx_last[p]));
      at_least_1 = (avail != 8'd0);
      at_least_2 = (avail[7:1] != 7'd0);
      at_least_3 = (avail[7:2] != 6'd0) || (avail[1:0] == 2'd3);
      at_least_4 = (avail[7:2] != 6'd0);
      open = path_enable[p] && tx_enable;
      if (reset) begin
        eligible[p] <= 1'b0;
        fits_one_more[p] <= 1'b0;
        fits_two_more[p] <= 1'b0;
      end else if (current_cost[p][1]) begin
        eligible[p] <= open && current_valid[p] && at_least_2;
        fits_one_more[p] <= open && at_least_3;
        fits_two_more[p] <= open && at_least_4;
      end else begin
        eligible[p] <= open && current_valid[p] && at_least_1;
        fits_one_more[p] <= open && at_least_2;
        fits_two_more[p] <= open && at_least_3;
      end
    end
  end

  // The arbiter's mask starts above the path granted last, so that path wins
  // only when no other path requests. It is therefore left out of the
  // arbiter, and its own request, which waits for head2_valid from the buffer
  // manager, only decides whether it is granted again when the arbiter finds
  // nothing.
  logic [NUM_PATHS-1:0]      last_fits;
  logic                      last_request;
  logic [NUM_PATHS-1:0]      other_pick;
  logic [INDEX_W-1:0]        other_index;
  logic                      other_any;

  always_comb begin
    for (int p = 0; p < NUM_PATHS; p++) begin
      last_fits[p] = head2_valid[p] && (head2_cost[p][1] ? fits_two_more[p] : fits_one_more[p]);
    end
  end

  assign tx_request = eligible & ~tx_last;
  assign last_request = |(tx_last & last_fits);

  always_ff @(posedge clk) begin
    if (reset) begin
      room <= 1'b0;
    end else begin
      room <= pkt_room;
    end
  end

  assign tx_allowed = room && ~write_pause;

  mtl_scheduler_arbiter #(
    .WIDTH (NUM_PATHS)
  ) u_tx_arbiter (
    .clk         (clk),
    .reset       (reset),
    .request     (tx_request),
    .advance     (tx_allowed),
    .grant       (other_pick),
    .grant_index (other_index),
    .grant_any   (other_any)
  );

  // sched_path still holds the index of the path granted last
  assign tx_pick = other_any ? other_pick : (tx_last & {NUM_PATHS{last_request}});
  assign tx_pick_any = other_any || last_request;
  assign tx_pick_index = other_index | ({INDEX_W{~other_any && last_request}} & sched_path[INDEX_W-1:0]);

  logic [NUM_PATHS-1:0] cost_two;

  always_comb begin
    for (int p = 0; p < NUM_PATHS; p++) begin
      cost_two[p] = current_cost[p][1];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      sched_grant <= 1'b0;
      sched_path <= '0;
      tx_last <= '0;
      last_cost_two <= 1'b0;
    end else begin
      sched_grant <= tx_allowed && tx_pick_any;
      sched_path <= PATH_W'(tx_pick_index);
      tx_last <= tx_allowed ? tx_pick : '0;
      last_cost_two <= |(tx_pick & cost_two);
    end
  end

  // received grants cover four paths each
  always_ff @(posedge clk) begin
    for (int p = 0; p < NUM_PATHS; p++) begin
      if (reset || count_reset[p]) begin
        spent[p] <= 8'd0;
        received[p] <= 8'd0;
      end else begin
        if (tx_last[p]) begin
          spent[p] <= spent[p] + (last_cost_two ? 8'd2 : 8'd1);
        end
        if (rgrant_valid && rgrant_group == 8'(p / 4)) begin
          received[p] <= rgrant_counts[8 * (p % 4) +: 8];
        end
      end
    end
  end

  // receive credit
  logic                      free_valid;
  logic [NUM_PATHS-1:0]      free_onehot;
  logic [1:0]                free_cost;
  logic [NUM_PATHS-1:0]      free_hit;
  logic [NUM_PATHS-1:0][7:0] granted;
  logic [NUM_PATHS-1:0][7:0] outstanding;
  logic [NUM_PATHS-1:0]      wants_one;
  logic [NUM_PATHS-1:0]      wants_two;
  logic [NUM_PATHS-1:0]      rx_last;
  logic [NUM_PATHS-1:0]      rx_request;
  logic [NUM_PATHS-1:0]      rx_pick;
  logic [INDEX_W-1:0]        rx_pick_index;
  logic                      rx_pick_any;
  logic                      rx_allowed;
  logic                      rx_last_any;
  logic [7:0]                outstanding_total;
  logic [7:0]                total_less_free;
  logic [7:0]                cleared_credit;

  always_ff @(posedge clk) begin
    if (reset) begin
      free_valid <= 1'b0;
    end else begin
      free_valid <= rfree_valid;
    end
  end

  // the freed path is registered one-hot, so the counters see no compare
  always_ff @(posedge clk) begin
    for (int p = 0; p < NUM_PATHS; p++) begin
      free_onehot[p] <= (rfree_path == PATH_W'(p));
    end
    free_cost <= rfree_cost;
  end

  assign free_hit = {NUM_PATHS{free_valid}} & free_onehot & ~count_reset;

  always_ff @(posedge clk) begin
    for (int p = 0; p < NUM_PATHS; p++) begin
      if (reset) begin
        wants_one[p] <= 1'b0;
        wants_two[p] <= 1'b0;
      end else begin
        wants_one[p] <= (9'(outstanding[p]) + 9'(rx_last[p]) < 9'(rx_alloc[p]));
        wants_two[p] <= (9'(outstanding[p]) + 9'(rx_last[p]) + 9'd1 < 9'(rx_alloc[p]));
      end
    end
  end

  // the path served last is left out of the arbiter, as on the transmit side
  logic                      rx_last_request;
  logic [NUM_PATHS-1:0]      rx_other_pick;
  logic                      rx_other_any;

  assign rx_request = wants_one & ~rx_last;
  assign rx_last_request = |(rx_last & wants_two);

  // one credit a cycle, and never more than the pool outstanding over all paths
  assign rx_allowed = (9'(outstanding_total) + 9'(rx_last_any) < 9'(POOL_CREDITS)) && ~write_pause;

  mtl_scheduler_arbiter #(
    .WIDTH (NUM_PATHS)
  ) u_rx_arbiter (
    .clk         (clk),
    .reset       (reset),
    .request     (rx_request),
    .advance     (rx_allowed),
    .grant       (rx_other_pick),
    .grant_index (rx_pick_index),
    .grant_any   (rx_other_any)
  );

  assign rx_pick = rx_other_any ? rx_other_pick : (rx_last & {NUM_PATHS{rx_last_request}});
  assign rx_pick_any = rx_other_any || rx_last_request;

  logic unused_rx_pick_index;
  assign unused_rx_pick_index = ^rx_pick_index;

  always_ff @(posedge clk) begin
    if (reset) begin
      rx_last <= '0;
      rx_last_any <= 1'b0;
    end else begin
      rx_last <= rx_allowed ? rx_pick : '0;
      rx_last_any <= rx_allowed && rx_pick_any;
    end
  end

  // G, O and the sum take a credit one edge after its pick, from rx_last, so
  // the pick only has to reach rx_last. Until then the credit is counted in
  // by the want flags, the pool limit and the count reset.
  always_ff @(posedge clk) begin
    for (int p = 0; p < NUM_PATHS; p++) begin
      logic [7:0] change;
      change = free_hit[p] ? 8'(rx_last[p]) - 8'(free_cost) : 8'(rx_last[p]);
      if (reset || count_reset[p]) begin
        granted[p] <= 8'd0;
        outstanding[p] <= 8'd0;
      end else begin
        granted[p] <= granted[p] + 8'(rx_last[p]);
        outstanding[p] <= outstanding[p] + change;
      end
    end
  end

  // A count reset takes its path's outstanding credit off the total one cycle
  // later. The register has no reset of its own, because count_reset is
  // cleared by reset, so it reads zero from the second cycle of a core reset
  // on, and the core reset is kept off the select network.
  always_ff @(posedge clk) begin
    logic [7:0] cleared;
    cleared = '0;
    for (int p = 0; p < NUM_PATHS; p++) begin
      cleared = cleared | ({8{count_reset[p]}} & outstanding[p]);
    end
    cleared_credit <= cleared + 8'(|(count_reset & rx_last));
  end

  assign total_less_free = outstanding_total - cleared_credit - ((free_valid && free_hit != '0) ? 8'(free_cost) : 8'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      outstanding_total <= 8'd0;
    end else begin
      outstanding_total <= total_less_free + 8'(rx_last_any);
    end
  end

  // grant packets
  mtl_scheduler_grants #(
    .NUM_PATHS (NUM_PATHS)
  ) u_grants (
    .clk          (clk),
    .reset        (reset),
    .granted      (granted),
    .granted_step (rx_last),
    .gpkt_valid   (gpkt_valid),
    .gpkt_urgent  (gpkt_urgent),
    .gpkt_data    (gpkt_data),
    .gpkt_take    (gpkt_take),
    .ll_tx_ready  (ll_tx_ready)
  );

  // register reads, path row first
  logic [10:0] row_hopid;
  logic        row_enable;
  logic [15:0] row_alloc;
  logic [31:0] row_link;
  logic        read_id;
  logic        read_param;
  logic        read_ctrl;
  logic        read_hec;
  logic        read_grant;
  logic        read_drops;
  logic        read_pool;
  logic        read_cfg;
  logic        read_alloc;
  logic        read_link;
  logic        read_decerr;

  logic [10:0] path_hopid_row;
  logic        path_enable_row;
  logic [15:0] path_alloc_row;
  logic [31:0] path_link_row;

  always_comb begin
    path_hopid_row = '0;
    path_enable_row = 1'b0;
    path_alloc_row = '0;
    path_link_row = '0;
    for (int p = 0; p < NUM_PATHS; p++) begin
      path_hopid_row = path_hopid_row | ({11{access_onehot[p]}} & path_hopid[p]);
      path_enable_row = path_enable_row | (access_onehot[p] & path_enable[p]);
      path_alloc_row = path_alloc_row | ({16{access_onehot[p]}} & {rx_alloc[p], tx_alloc[p]});
      path_link_row = path_link_row | ({32{access_onehot[p]}} & {outstanding[p], granted[p], received[p], spent[p]});
    end
  end

  always_ff @(posedge clk) begin
    if (stage_decode) begin
      row_hopid <= path_hopid_row;
      row_enable <= path_enable_row;
      row_alloc <= path_alloc_row;
      row_link <= path_link_row;
      read_id <= sel_id;
      read_param <= sel_param;
      read_ctrl <= sel_ctrl;
      read_hec <= sel_hec;
      read_grant <= sel_grant;
      read_drops <= sel_drops;
      read_pool <= sel_pool;
      read_cfg <= sel_cfg;
      read_alloc <= sel_alloc;
      read_link <= sel_link;
      read_decerr <= ~sel_any;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_read) begin
      reg_decerr <= read_decerr;
      reg_rdata <= ({32{read_id}} & ID_VALUE)
                 | ({32{read_param}} & 32'(NUM_PATHS))
                 | ({32{read_ctrl}} & {30'd0, rx_enable, tx_enable})
                 | ({32{read_hec}} & {16'd0, hec_count})
                 | ({32{read_grant}} & {16'd0, grant_error_count})
                 | ({32{read_drops}} & {fab_drop_count, rx_drop_count})
                 | ({32{read_pool}} & {7'd0, rx_free_blocks, 7'd0, tx_free_blocks})
                 | ({32{read_cfg}} & {15'd0, row_enable, 5'd0, row_hopid})
                 | ({32{read_alloc}} & {16'd0, row_alloc})
                 | ({32{read_link}} & row_link);
    end
  end

endmodule
