`timescale 1ns / 1ps

module back_to_back_tb;
  import mtl_tb_pkg::*;

  int link_delay = 8;
  int rx_alloc = 20;
  int tx_alloc = 128;
  int duplex = 0;
  int duplex_alloc = 64;
  int warm_cycles = 6000;
  int window_packets = 1200;
  string out_name = "back_to_back_events.txt";
  int cycle = 0;
  int fd;
  event cycle_done;
  int errors = 0;

  logic clk_core = 1'b0;
  initial forever #0.5 clk_core = ~clk_core;

  // ports of blocks 0 and 1
  logic         rst_div_n = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         fab_rst_n = 1'b0;
  logic         axil_aresetn = 1'b0;
  logic [1:0]   div_phase [2];
  logic [15:0]  scan_out [2];
  logic [127:0] ll_tx_data [2];
  logic [3:0]   ll_tx_fill [2];
  logic [3:0]   ll_tx_head [2];
  logic         ll_tx_valid [2];
  logic         ll_tx_ready [2] = '{1'b0, 1'b0};
  logic [127:0] ll_rx_data [2] = '{'0, '0};
  logic [3:0]   ll_rx_fill [2] = '{'0, '0};
  logic [3:0]   ll_rx_head [2] = '{'0, '0};
  logic         ll_rx_valid [2] = '{1'b0, 1'b0};
  logic         ll_rx_ready [2];
  logic [511:0] fab_tx_data [2] = '{'0, '0};
  logic         fab_tx_valid [2] = '{1'b0, 1'b0};
  logic         fab_tx_ready [2];
  logic [3:0]   fab_tx_start [2] = '{'0, '0};
  logic [7:0]   fab_tx_offset [2] = '{'0, '0};
  logic [43:0]  fab_tx_hopid [2] = '{'0, '0};
  logic [35:0]  fab_tx_length [2] = '{'0, '0};
  logic [15:0]  fab_tx_pdf [2] = '{'0, '0};
  logic [3:0]   fab_tx_credit_valid [2];
  logic [43:0]  fab_tx_credit_hopid [2];
  logic [31:0]  fab_tx_credit_count [2];
  logic [511:0] fab_rx_data [2];
  logic         fab_rx_valid [2];
  logic         fab_rx_ready [2] = '{1'b0, 1'b0};
  logic [3:0]   fab_rx_start [2];
  logic [7:0]   fab_rx_offset [2];
  logic [43:0]  fab_rx_hopid [2];
  logic [35:0]  fab_rx_length [2];
  logic [15:0]  fab_rx_pdf [2];
  logic [11:0]  axil_awaddr [2] = '{'0, '0};
  logic         axil_awvalid [2] = '{1'b0, 1'b0};
  logic         axil_awready [2];
  logic [31:0]  axil_wdata [2] = '{'0, '0};
  logic         axil_wvalid [2] = '{1'b0, 1'b0};
  logic         axil_wready [2];
  logic [1:0]   axil_bresp [2];
  logic         axil_bvalid [2];
  logic [11:0]  axil_araddr [2] = '{'0, '0};
  logic         axil_arvalid [2] = '{1'b0, 1'b0};
  logic         axil_arready [2];
  logic [31:0]  axil_rdata [2];
  logic [1:0]   axil_rresp [2];
  logic         axil_rvalid [2];

  for (genvar i = 0; i < 2; i++) begin : blk
    moonstone_tl dut (
      .clk_core(clk_core), .rst_div_n(rst_div_n), .rst_core_n(rst_core_n), .div_phase(div_phase[i]),
      .scan_clk(1'b0), .scan_en(1'b0), .scan_mode(1'b0), .scan_in(16'h0), .scan_out(scan_out[i]),
      .ll_tx_data(ll_tx_data[i]), .ll_tx_fill(ll_tx_fill[i]), .ll_tx_head(ll_tx_head[i]),
      .ll_tx_valid(ll_tx_valid[i]), .ll_tx_ready(ll_tx_ready[i]),
      .ll_rx_data(ll_rx_data[i]), .ll_rx_fill(ll_rx_fill[i]), .ll_rx_head(ll_rx_head[i]),
      .ll_rx_valid(ll_rx_valid[i]), .ll_rx_ready(ll_rx_ready[i]),
      .fab_rst_n(fab_rst_n), .fab_tx_data(fab_tx_data[i]), .fab_tx_valid(fab_tx_valid[i]), .fab_tx_ready(fab_tx_ready[i]),
      .fab_tx_start(fab_tx_start[i]), .fab_tx_offset(fab_tx_offset[i]), .fab_tx_hopid(fab_tx_hopid[i]),
      .fab_tx_length(fab_tx_length[i]), .fab_tx_pdf(fab_tx_pdf[i]),
      .fab_tx_credit_valid(fab_tx_credit_valid[i]), .fab_tx_credit_hopid(fab_tx_credit_hopid[i]),
      .fab_tx_credit_count(fab_tx_credit_count[i]),
      .fab_rx_data(fab_rx_data[i]), .fab_rx_valid(fab_rx_valid[i]), .fab_rx_ready(fab_rx_ready[i]),
      .fab_rx_start(fab_rx_start[i]), .fab_rx_offset(fab_rx_offset[i]), .fab_rx_hopid(fab_rx_hopid[i]),
      .fab_rx_length(fab_rx_length[i]), .fab_rx_pdf(fab_rx_pdf[i]),
      .axil_aresetn(axil_aresetn), .axil_awaddr(axil_awaddr[i]), .axil_awvalid(axil_awvalid[i]), .axil_awready(axil_awready[i]),
      .axil_wdata(axil_wdata[i]), .axil_wstrb(4'hF), .axil_wvalid(axil_wvalid[i]), .axil_wready(axil_wready[i]),
      .axil_bresp(axil_bresp[i]), .axil_bvalid(axil_bvalid[i]), .axil_bready(1'b1),
      .axil_araddr(axil_araddr[i]), .axil_arvalid(axil_arvalid[i]), .axil_arready(axil_arready[i]),
      .axil_rdata(axil_rdata[i]), .axil_rresp(axil_rresp[i]), .axil_rvalid(axil_rvalid[i]), .axil_rready(1'b1)
    );
  end

  // values for the next cycle, applied at the falling edge
  logic         next_rst = 1'b0;
  logic         next_ll_tx_ready [2] = '{1'b0, 1'b0};
  logic [135:0] next_ll_rx_slot [2] = '{'0, '0};
  logic         next_ll_rx_valid [2] = '{1'b0, 1'b0};
  logic [511:0] next_fab_tx_data [2] = '{'0, '0};
  logic         next_fab_tx_valid [2] = '{1'b0, 1'b0};
  logic [3:0]   next_fab_tx_start [2] = '{'0, '0};
  logic [7:0]   next_fab_tx_offset [2] = '{'0, '0};
  logic [43:0]  next_fab_tx_hopid [2] = '{'0, '0};
  logic [35:0]  next_fab_tx_length [2] = '{'0, '0};
  logic         next_fab_rx_ready [2] = '{1'b0, 1'b0};
  logic [11:0]  next_axil_awaddr [2] = '{'0, '0};
  logic         next_axil_awvalid [2] = '{1'b0, 1'b0};
  logic [31:0]  next_axil_wdata [2] = '{'0, '0};
  logic         next_axil_wvalid [2] = '{1'b0, 1'b0};
  logic [11:0]  next_axil_araddr [2] = '{'0, '0};
  logic         next_axil_arvalid [2] = '{1'b0, 1'b0};

  always @(negedge clk_core) begin
    rst_div_n = next_rst;
    rst_core_n = next_rst;
    fab_rst_n = next_rst;
    axil_aresetn = next_rst;
    for (int i = 0; i < 2; i++) begin
      ll_tx_ready[i] = next_ll_tx_ready[i];
      {ll_rx_head[i], ll_rx_fill[i], ll_rx_data[i]} = next_ll_rx_slot[i];
      ll_rx_valid[i] = next_ll_rx_valid[i];
      fab_tx_data[i] = next_fab_tx_data[i];
      fab_tx_valid[i] = next_fab_tx_valid[i];
      fab_tx_start[i] = next_fab_tx_start[i];
      fab_tx_offset[i] = next_fab_tx_offset[i];
      fab_tx_hopid[i] = next_fab_tx_hopid[i];
      fab_tx_length[i] = next_fab_tx_length[i];
      fab_rx_ready[i] = next_fab_rx_ready[i];
      axil_awaddr[i] = next_axil_awaddr[i];
      axil_awvalid[i] = next_axil_awvalid[i];
      axil_wdata[i] = next_axil_wdata[i];
      axil_wvalid[i] = next_axil_wvalid[i];
      axil_araddr[i] = next_axil_araddr[i];
      axil_arvalid[i] = next_axil_arvalid[i];
    end
  end

  function automatic void error(string message);
    errors++;
    if (errors <= 20) $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  // delay lines, direction d carries block d's ll_tx to block 1-d's ll_rx
  typedef struct {
    logic [135:0] slot;
    int due;
  } line_entry_t;
  line_entry_t line_q [2][$];
  int line_depth = 0;
  int tx_ready_low [2] = '{0, 0};
  int rx_ready_low [2] = '{0, 0};
  bit link_up = 1'b0;

  // slot stream parser, one for each direction at each end (end 0 the ll_tx side, 1 the ll_rx side)
  int parse_left [2][2];
  bit parse_grant [2][2];
  int parse_hdr_cycle [2][2];
  bit parse_group_word [2][2];
  bit record = 1'b0;
  int data_hdr_count [2] = '{0, 0};
  int data_hdr_cycles [2][$];

  function automatic void parse_slot(int dir, int side, logic [135:0] slot);
    for (int k = 0; k < 4; k++) begin
      logic [31:0] word = slot[32*k +: 32];
      bit fill = slot[128 + k];
      bit head = slot[132 + k];
      if (head) begin
        parse_left[dir][side] = payload_dwords(int'(word[16:8]));
        parse_grant[dir][side] = word[27:17] == GRANT_HOPID;
        parse_hdr_cycle[dir][side] = cycle;
        parse_group_word[dir][side] = 1'b1;
        if (!header_ok(word)) error($sformatf("direction %0d bad header 0x%08h", dir, word));
        if (!parse_grant[dir][side]) begin
          if (record) $fdisplay(fd, "d%0d s%0d data %0d %0d %0d", dir, side, cycle, word[27:17], word[16:8]);
          if (side == 0 && word[27:17] == 11'd8) begin
            data_hdr_count[dir]++;
            if (cycle >= warm_cycles) data_hdr_cycles[dir].push_back(cycle);
          end
        end
      end else if (!fill && parse_left[dir][side] > 0) begin
        if (parse_grant[dir][side] && parse_group_word[dir][side] && record)
          $fdisplay(fd, "d%0d s%0d gcounts %0d %08h", dir, side, parse_hdr_cycle[dir][side], word);
        if (parse_grant[dir][side] && !parse_group_word[dir][side] && record)
          $fdisplay(fd, "d%0d s%0d ggroup %0d %0d", dir, side, parse_hdr_cycle[dir][side], word[7:0]);
        parse_group_word[dir][side] = 1'b0;
        parse_left[dir][side]--;
      end
    end
  endfunction

  function automatic void line_tick();
    for (int d = 0; d < 2; d++) begin
      int r = 1 - d;
      if (ll_tx_valid[d] && ll_tx_ready[d]) begin
        logic [135:0] slot = {ll_tx_head[d], ll_tx_fill[d], ll_tx_data[d]};
        line_q[d].push_back('{slot: slot, due: cycle + link_delay});
        parse_slot(d, 0, slot);
      end
      if (ll_rx_valid[r] && ll_rx_ready[r]) begin
        parse_slot(d, 1, line_q[d][0].slot);
        void'(line_q[d].pop_front());
      end
      if (link_up && !ll_tx_ready[d]) tx_ready_low[d]++;
      if (link_up && !ll_rx_ready[r]) rx_ready_low[r]++;
      if (line_q[d].size() > line_depth) line_depth = line_q[d].size();
      next_ll_rx_valid[r] = line_q[d].size() > 0 && line_q[d][0].due <= cycle + 1;
      next_ll_rx_slot[r] = line_q[d].size() > 0 ? line_q[d][0].slot : '0;
      next_ll_tx_ready[d] = line_q[d].size() < link_delay + 8;
    end
  endfunction

  // fabric models
  int credit [2][64];
  int zero_left [2][64];
  bit stream_on [2] = '{1'b0, 1'b0};
  int beat_left [2] = '{0, 0};
  bit beat_offered [2] = '{1'b0, 1'b0};
  int sent_long [2] = '{0, 0};
  int got_long [2] = '{0, 0};
  int got_zero [2] = '{0, 0};
  int got_other [2] = '{0, 0};
  int got_long_cycles [2][$];

  function automatic void fabric_build(int i);
    logic [3:0] start = '0;
    logic [43:0] hopid = '0;
    logic [35:0] length = '0;
    logic [511:0] data;
    bit any = 1'b0;
    for (int w = 0; w < 16; w++) data[32*w +: 32] = $urandom;
    if (beat_left[i] > 0) begin
      beat_left[i]--;
      any = 1'b1;
    end else begin
      int lane = 0;
      for (int p = 1; p < 64 && lane < 4; p++) begin
        while (zero_left[i][p] > 0 && credit[i][p] >= 1 && lane < 4) begin
          start[lane] = 1'b1;
          hopid[11*lane +: 11] = 11'(8 + p);
          credit[i][p]--;
          zero_left[i][p]--;
          lane++;
        end
      end
      if (lane > 0) begin
        any = 1'b1;
      end else if (stream_on[i] && credit[i][0] >= 2) begin
        start[0] = 1'b1;
        hopid[10:0] = 11'd8;
        length[8:0] = 9'd256;
        credit[i][0] -= 2;
        beat_left[i] = 3;
        sent_long[i]++;
        any = 1'b1;
      end
    end
    beat_offered[i] = any;
    next_fab_tx_valid[i] = any;
    next_fab_tx_data[i] = data;
    next_fab_tx_start[i] = start;
    next_fab_tx_offset[i] = '0;
    next_fab_tx_hopid[i] = hopid;
    next_fab_tx_length[i] = length;
  endfunction

  function automatic void fabric_tick(int i);
    for (int r = 0; r < 4; r++) begin
      if (fab_tx_credit_valid[i][r]) begin
        int path = int'(fab_tx_credit_hopid[i][11*r +: 11]) - 8;
        if (path < 0 || path >= 64) error($sformatf("block %0d credit return for HopID 0x%0h", i, fab_tx_credit_hopid[i][11*r +: 11]));
        else credit[i][path] += int'(fab_tx_credit_count[i][8*r +: 8]);
      end
    end
    if (beat_offered[i] && fab_tx_valid[i] && fab_tx_ready[i]) beat_offered[i] = 1'b0;
    if (!beat_offered[i]) fabric_build(i);
    if (fab_rx_valid[i] && fab_rx_ready[i]) begin
      for (int l = 0; l < 4; l++) begin
        if (fab_rx_start[i][l]) begin
          int len = int'(fab_rx_length[i][9*l +: 9]);
          if (fab_rx_hopid[i][11*l +: 11] == 11'd8 && len == 256) begin
            got_long[i]++;
            if (cycle >= warm_cycles) got_long_cycles[i].push_back(cycle);
          end else if (len == 0) got_zero[i]++;
          else got_other[i]++;
        end
      end
    end
    next_fab_rx_ready[i] = 1'b1;
  endfunction

  // control port masters on the clk_div2 phase
  typedef struct {
    bit write;
    logic [11:0] addr;
    logic [31:0] data;
  } axi_req_t;
  axi_req_t axi_q [2][$];
  bit axi_busy [2] = '{1'b0, 1'b0};
  bit axi_aw_left [2];
  bit axi_w_left [2];
  bit axi_ar_left [2];
  logic [31:0] axi_last_read [2];

  function automatic void axil_tick(int i);
    if (axil_awvalid[i] && axil_awready[i]) begin
      next_axil_awvalid[i] = 1'b0;
      axi_aw_left[i] = 1'b0;
    end
    if (axil_wvalid[i] && axil_wready[i]) begin
      next_axil_wvalid[i] = 1'b0;
      axi_w_left[i] = 1'b0;
    end
    if (axil_arvalid[i] && axil_arready[i]) begin
      next_axil_arvalid[i] = 1'b0;
      axi_ar_left[i] = 1'b0;
    end
    if (axi_busy[i] && axil_bvalid[i]) begin
      if (axil_bresp[i] != 0) error($sformatf("block %0d write of 0x%03h answered %0d", i, axi_q[i][0].addr, axil_bresp[i]));
      void'(axi_q[i].pop_front());
      axi_busy[i] = 1'b0;
    end else if (axi_busy[i] && axil_rvalid[i]) begin
      if (axil_rresp[i] != 0) error($sformatf("block %0d read of 0x%03h answered %0d", i, axi_q[i][0].addr, axil_rresp[i]));
      axi_last_read[i] = axil_rdata[i];
      if (record || 1) $fdisplay(fd, "read b%0d %03h %08h", i, axi_q[i][0].addr, axil_rdata[i]);
      void'(axi_q[i].pop_front());
      axi_busy[i] = 1'b0;
    end
    if (!axi_busy[i] && axi_q[i].size() > 0) begin
      axi_req_t req = axi_q[i][0];
      axi_busy[i] = 1'b1;
      axi_aw_left[i] = req.write;
      axi_w_left[i] = req.write;
      axi_ar_left[i] = !req.write;
      next_axil_awaddr[i] = req.addr;
      next_axil_wdata[i] = req.data;
      next_axil_araddr[i] = req.addr;
      next_axil_awvalid[i] = req.write;
      next_axil_wvalid[i] = req.write;
      next_axil_arvalid[i] = !req.write;
      if (req.write) $fdisplay(fd, "write b%0d %03h %08h cycle %0d", i, req.addr, req.data, cycle);
    end
  endfunction

  always @(posedge clk_core) begin
    cycle++;
    line_tick();
    if (next_rst) begin
      for (int i = 0; i < 2; i++) begin
        if (div_phase[i] == 2'd3) fabric_tick(i);
        if (div_phase[i][0]) axil_tick(i);
      end
    end
    -> cycle_done;
  end

  task automatic wait_cycles(int count);
    repeat (count) @(cycle_done);
  endtask

  task automatic reg_write(int i, logic [11:0] addr, logic [31:0] data);
    axi_q[i].push_back('{write: 1'b1, addr: addr, data: data});
  endtask

  task automatic reg_read(int i, logic [11:0] addr);
    axi_q[i].push_back('{write: 1'b0, addr: addr, data: 0});
  endtask

  task automatic wait_axi();
    while (axi_q[0].size() > 0 || axi_q[1].size() > 0) @(cycle_done);
  endtask

  function automatic real rate(ref int times[$]);
    int n = times.size();
    int span;
    if (n < 2) return 0.0;
    span = ((n - 1) / 4) * 4;
    if (span > window_packets) span = window_packets;
    if (span == 0) span = n - 1;
    return real'(times[span] - times[0]) / real'(span);
  endfunction

  initial begin
    int num_paths;
    int stop_cycle;
    void'($value$plusargs("L=%d", link_delay));
    void'($value$plusargs("rx_alloc=%d", rx_alloc));
    void'($value$plusargs("tx_alloc=%d", tx_alloc));
    void'($value$plusargs("duplex=%d", duplex));
    void'($value$plusargs("duplex_alloc=%d", duplex_alloc));
    void'($value$plusargs("warm=%d", warm_cycles));
    void'($value$plusargs("window=%d", window_packets));
    void'($value$plusargs("out=%s", out_name));
    fd = $fopen(out_name, "w");
    for (int i = 0; i < 2; i++)
      for (int p = 0; p < 64; p++) begin
        credit[i][p] = 0;
        zero_left[i][p] = 0;
      end
    for (int d = 0; d < 2; d++)
      for (int s = 0; s < 2; s++) begin
        parse_left[d][s] = 0;
        parse_grant[d][s] = 0;
        parse_group_word[d][s] = 0;
      end

    // every reset of both blocks held from power-up, then released on one edge
    next_rst = 1'b0;
    wait_cycles(16);
    next_rst = 1'b1;
    while (!(ll_tx_valid[0] && ll_tx_valid[1])) @(cycle_done);
    link_up = 1'b1;
    wait_cycles(40);
    reg_read(0, REG_PARAM);
    wait_axi();
    num_paths = int'(axi_last_read[0][7:0]);

    // other paths to zero, then their reset credit spent with empty packets
    for (int i = 0; i < 2; i++)
      for (int p = 1; p < num_paths; p++) reg_write(i, REG_PATH_ALLOC + 12'(4 * p), 32'h0);
    wait_axi();
    for (int i = 0; i < 2; i++)
      for (int p = 1; p < num_paths; p++) zero_left[i][p] = credit[i][p];
    wait_cycles(2000);
    for (int i = 0; i < 2; i++)
      for (int p = 0; p < num_paths; p++) reg_read(i, REG_PATH_LINK + 12'(4 * p));
    wait_axi();

    // path 0 allocations
    if (duplex) begin
      reg_write(0, REG_PATH_ALLOC, {16'h0, 8'(duplex_alloc), 8'(duplex_alloc)});
      reg_write(1, REG_PATH_ALLOC, {16'h0, 8'(duplex_alloc), 8'(duplex_alloc)});
    end else begin
      reg_write(0, REG_PATH_ALLOC, {16'h0, 8'(POOL_CREDITS / num_paths), 8'(tx_alloc)});
      reg_write(1, REG_PATH_ALLOC, {16'h0, 8'(rx_alloc), 8'(POOL_CREDITS / num_paths)});
    end
    wait_axi();
    warm_cycles += cycle;
    $display("back_to_back: %0d paths, link delay %0d, %s, configured at cycle %0d, window from cycle %0d", num_paths, link_delay,
             duplex ? $sformatf("both directions, allocation %0d both fields at both blocks", duplex_alloc) :
                      $sformatf("block 0 sends with transmit allocation %0d, block 1 receive allocation %0d", tx_alloc, rx_alloc),
             cycle, warm_cycles);
    record = 1'b1;
    stream_on[0] = 1'b1;
    stream_on[1] = duplex != 0;
    stop_cycle = warm_cycles + 64 * (window_packets + 8);
    while (cycle < stop_cycle && !(data_hdr_cycles[0].size() > window_packets + 4 && (!duplex || data_hdr_cycles[1].size() > window_packets + 4)))
      @(cycle_done);
    record = 1'b0;
    for (int i = 0; i < 2; i++) begin
      reg_read(i, REG_HEC_ERRORS);
      reg_read(i, REG_GRANT_ERRORS);
      reg_read(i, REG_DROPS);
      reg_read(i, REG_PATH_LINK);
    end
    wait_axi();
    for (int d = 0; d < 2; d++) begin
      if (d == 1 && !duplex) continue;
      $display("RESULT L %0d rx_alloc %0d duplex %0d dir %0d: link headers %0d in window, %0.4f cycles per packet; fabric delivered %0d, %0.4f cycles per packet",
               link_delay, duplex ? duplex_alloc : rx_alloc, duplex, d, data_hdr_cycles[d].size(), rate(data_hdr_cycles[d]),
               got_long_cycles[1 - d].size(), rate(got_long_cycles[1 - d]));
    end
    $display("back_to_back: sent %0d/%0d, delivered %0d/%0d long, %0d/%0d empty, %0d/%0d other; ll_tx_ready low %0d/%0d, ll_rx_ready low %0d/%0d, deepest line %0d",
             sent_long[0], sent_long[1], got_long[1], got_long[0], got_zero[0], got_zero[1], got_other[0], got_other[1],
             tx_ready_low[0], tx_ready_low[1], rx_ready_low[0], rx_ready_low[1], line_depth);
    if (got_other[0] + got_other[1] != 0) error("packets of unexpected size or path delivered");
    if (errors == 0) $display("BACK TO BACK DONE");
    else $display("BACK TO BACK ERRORS %0d", errors);
    $fclose(fd);
    $finish;
  end

endmodule
