`timescale 1ns / 1ps

module moonstone_tl_tb;
  import mtl_tb_pkg::*;

  // run settings
  real period_ns = 1.0;
  string test_name = "workload";
  int link_delay = 8;
  int watchdog_cycles = 200000;
  int watchdog_base = 0;
  string step = "start";

  // clock
  logic clk_core = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  // design under test
  logic         rst_div_n = 1'b0;
  logic         rst_core_n = 1'b0;
  logic [1:0]   div_phase;
  logic         scan_clk = 1'b0;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;
  logic [127:0] ll_tx_data;
  logic [3:0]   ll_tx_fill;
  logic [3:0]   ll_tx_head;
  logic         ll_tx_valid;
  logic         ll_tx_ready = 1'b0;
  logic [127:0] ll_rx_data = '0;
  logic [3:0]   ll_rx_fill = '0;
  logic [3:0]   ll_rx_head = '0;
  logic         ll_rx_valid = 1'b0;
  logic         ll_rx_ready;
  logic         fab_rst_n = 1'b0;
  logic [511:0] fab_tx_data = '0;
  logic         fab_tx_valid = 1'b0;
  logic         fab_tx_ready;
  logic [3:0]   fab_tx_start = '0;
  logic [7:0]   fab_tx_offset = '0;
  logic [43:0]  fab_tx_hopid = '0;
  logic [35:0]  fab_tx_length = '0;
  logic [15:0]  fab_tx_pdf = '0;
  logic [3:0]   fab_tx_credit_valid;
  logic [43:0]  fab_tx_credit_hopid;
  logic [31:0]  fab_tx_credit_count;
  logic [511:0] fab_rx_data;
  logic         fab_rx_valid;
  logic         fab_rx_ready = 1'b0;
  logic [3:0]   fab_rx_start;
  logic [7:0]   fab_rx_offset;
  logic [43:0]  fab_rx_hopid;
  logic [35:0]  fab_rx_length;
  logic [15:0]  fab_rx_pdf;
  logic         axil_aresetn = 1'b0;
  logic [11:0]  axil_awaddr = '0;
  logic         axil_awvalid = 1'b0;
  logic         axil_awready;
  logic [31:0]  axil_wdata = '0;
  logic [3:0]   axil_wstrb = '0;
  logic         axil_wvalid = 1'b0;
  logic         axil_wready;
  logic [1:0]   axil_bresp;
  logic         axil_bvalid;
  logic         axil_bready = 1'b0;
  logic [11:0]  axil_araddr = '0;
  logic         axil_arvalid = 1'b0;
  logic         axil_arready;
  logic [31:0]  axil_rdata;
  logic [1:0]   axil_rresp;
  logic         axil_rvalid;
  logic         axil_rready = 1'b0;

  moonstone_tl dut (.*);

  // values for the next cycle, applied at the falling edge
  logic         next_rst_div_n = 1'b0;
  logic         next_rst_core_n = 1'b0;
  logic         next_fab_rst_n = 1'b0;
  logic         next_axil_aresetn = 1'b0;
  logic         next_ll_tx_ready = 1'b0;
  logic [127:0] next_ll_rx_data = '0;
  logic [3:0]   next_ll_rx_fill = '0;
  logic [3:0]   next_ll_rx_head = '0;
  logic         next_ll_rx_valid = 1'b0;
  logic [511:0] next_fab_tx_data = '0;
  logic         next_fab_tx_valid = 1'b0;
  logic [3:0]   next_fab_tx_start = '0;
  logic [7:0]   next_fab_tx_offset = '0;
  logic [43:0]  next_fab_tx_hopid = '0;
  logic [35:0]  next_fab_tx_length = '0;
  logic [15:0]  next_fab_tx_pdf = '0;
  logic         next_fab_rx_ready = 1'b0;
  logic [11:0]  next_axil_awaddr = '0;
  logic         next_axil_awvalid = 1'b0;
  logic [31:0]  next_axil_wdata = '0;
  logic [3:0]   next_axil_wstrb = '0;
  logic         next_axil_wvalid = 1'b0;
  logic         next_axil_bready = 1'b0;
  logic [11:0]  next_axil_araddr = '0;
  logic         next_axil_arvalid = 1'b0;
  logic         next_axil_rready = 1'b0;

  always @(negedge clk_core) begin
    rst_div_n = next_rst_div_n;
    rst_core_n = next_rst_core_n;
    fab_rst_n = next_fab_rst_n;
    axil_aresetn = next_axil_aresetn;
    ll_tx_ready = next_ll_tx_ready;
    ll_rx_data = next_ll_rx_data;
    ll_rx_fill = next_ll_rx_fill;
    ll_rx_head = next_ll_rx_head;
    ll_rx_valid = next_ll_rx_valid;
    fab_tx_data = next_fab_tx_data;
    fab_tx_valid = next_fab_tx_valid;
    fab_tx_start = next_fab_tx_start;
    fab_tx_offset = next_fab_tx_offset;
    fab_tx_hopid = next_fab_tx_hopid;
    fab_tx_length = next_fab_tx_length;
    fab_tx_pdf = next_fab_tx_pdf;
    fab_rx_ready = next_fab_rx_ready;
    axil_awaddr = next_axil_awaddr;
    axil_awvalid = next_axil_awvalid;
    axil_wdata = next_axil_wdata;
    axil_wstrb = next_axil_wstrb;
    axil_wvalid = next_axil_wvalid;
    axil_bready = next_axil_bready;
    axil_araddr = next_axil_araddr;
    axil_arvalid = next_axil_arvalid;
    axil_rready = next_axil_rready;
  end

  // configuration as the bench knows it
  int num_paths = MAX_PATHS;
  int num_groups = MAX_GROUPS;
  int path_of_hop[2048];
  logic [10:0] hop_of_path[MAX_PATHS];
  int block_tx_alloc[MAX_PATHS];
  int block_rx_alloc[MAX_PATHS];
  int tx_alloc_max[MAX_PATHS];
  bit block_tx_enable = 1'b1;

  // traffic sources and expected packets
  mtl_packet fab_src[MAX_PATHS][$];
  mtl_packet partner_src[MAX_PATHS][$];
  mtl_packet fab_src_raw[$];
  mtl_packet partner_src_raw[$];
  mtl_packet awaited_tx[MAX_PATHS][$];
  mtl_packet awaited_rx[MAX_PATHS][$];
  int tx_packets = 0;
  int rx_packets = 0;
  int tx_dropped = 0;
  int tx_lost_first = -1;
  int tx_kept_last = -1;
  int rx_dropped = 0;
  packet_time_t tx_times[$];
  packet_time_t rx_times[$];
  bit record_times = 1'b0;

  // errors and verdict
  bit finished = 1'b0;
  int refresh_gap_max = 0;
  int count_reset_until[MAX_PATHS];
  int count_reset_base[MAX_PATHS];
  int emerged_cost[MAX_PATHS];
  int error_count = 0;
  int cycle = 0;
  event cycle_done;

  function automatic void error(string message);
    if (finished) return;
    error_count++;
    if (error_count <= 30) $display("ERROR cycle %0d [%s]: %s", cycle, step, message);
    if (error_count == 31) $display("ERROR further errors not printed");
  endfunction

  function automatic void finish_run();
    if (finished) return;
    finished = 1'b1;
    $display("bench: %0d transmit and %0d receive packets checked, longest grant refresh gap %0d cycles, %0d port rises after a reset, %0d core cycles",
             tx_packets, rx_packets, refresh_gap_max, rises_checked, cycle);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors in test %s", error_count, test_name);
    $finish;
  endfunction

  function automatic void fail_now(string message);
    error(message);
    finish_run();
  endfunction

  // reset history, bit 0 is this edge
  logic [15:0] core_reset_history = '0;
  logic [15:0] div_reset_history = '0;
  logic [15:0] core_start_history = '0;
  logic [1:0] fabric_reset_ticks = '0;
  logic [1:0] axil_reset_ticks = '0;
  int axi_grace = 0;
  bit checks_on = 1'b0;
  bit tx_up = 1'b0;
  logic [1:0] phase_seen = '0;
  logic [1:0] phase_before = '0;
  // clk_div2 and clk_div4 edges from the first edge that samples rst_div_n low, while it is held
  int div_hold_div2_edges = 0;
  int div_hold_div4_edges = 0;

  // link partner, receiving the block's transmit stream

  int tx_stall_percent = 0;
  bit tx_hold = 1'b0;
  int link_quiet_until = 0;
  bit tx_prev_stall = 1'b0;
  logic [135:0] tx_prev_slot = '0;
  int tx_remaining = 0;
  logic [31:0] tx_header = '0;
  logic [31:0] tx_words[$];
  int tx_hdr_cycle = 0;
  int tx_hdr_dword = 0;
  int tx_hdr_grants = 0;
  int tx_grant_dwords = 0;
  int tx_data_dwords = 0;
  int tx_fill_dwords = 0;
  int tx_slots = 0;
  int tx_stall_cycles = 0;
  int tx_spent[MAX_PATHS];
  int partner_delivered[MAX_PATHS];
  logic [7:0] partner_delivered_last[MAX_PATHS];

  // grants the block sends for its receive direction
  logic [7:0] block_grant_last[MAX_PATHS];
  int block_granted[MAX_PATHS];
  int block_group_changed[MAX_GROUPS];
  int block_group_sent[MAX_GROUPS];
  int block_group_stall_base[MAX_GROUPS];
  bit block_group_late[MAX_GROUPS];
  int block_last_change = 0;
  int block_drop_group = -1;
  int block_dropped_at = -1;
  int block_lose_group = -1;
  int block_lose_until = -1;
  int block_lost_copies = 0;
  int block_lost_last = -1;
  int block_lose_all_until = -1;
  int block_lost_all = 0;
  int rx_done_cost[MAX_PATHS];
  int pool_slack = 8;
  int refresh_slack = 16;

  // link partner as receiver: its own grants to the block
  int partner_alloc[MAX_PATHS];
  int partner_granted[MAX_PATHS];
  int partner_out[MAX_PATHS];
  credit_event_t partner_frees[$];
  int partner_changed[MAX_GROUPS];
  int partner_sent[MAX_GROUPS];
  bit partner_pending[MAX_GROUPS];
  int partner_pend_ptr = 0;
  int partner_rot = 0;
  int partner_last_change = 0;
  bit partner_fill_grants = 1'b1;
  int partner_fault_group = -1;
  int partner_fault_kind = 0;
  int partner_fault_cycle = -1;
  bit partner_path_off[MAX_PATHS];
  stream_dword_t grant_in_flight[$];

  // link partner as sender on ll_rx
  logic [7:0] partner_recv_g[MAX_PATHS];
  logic [7:0] partner_spent[MAX_PATHS];
  grant_event_t partner_grant_queue[$];
  stream_dword_t partner_stream[$];
  stream_dword_t partner_slot[4];
  bit partner_offered = 1'b0;
  bit partner_hold = 1'b0;
  int partner_gap_percent = 0;
  int partner_start_limit = 1;
  int partner_rr = 0;
  int partner_inject_hec = 0;
  int partner_injected = 0;
  int partner_inject_cut = 0;
  int partner_cut = 0;
  bit partner_send_enable = 1'b1;
  logic [135:0] partner_replay[$];
  int rx_grant_dwords = 0;
  int rx_header_taken = 0;
  int rx_grant_taken = 0;
  int rx_slots = 0;

  function automatic void partner_mark_group(int path);
    int group = path / 4;
    partner_pending[group] = 1'b1;
    partner_changed[group] = cycle;
    partner_last_change = cycle;
  endfunction

  function automatic void partner_regrant();
    int used = 0;
    for (int p = 0; p < num_paths; p++) used += partner_out[p];
    for (int p = 0; p < num_paths; p++) begin
      int amount = partner_alloc[p] - partner_out[p];
      if (partner_path_off[p]) continue;
      if (amount > POOL_CREDITS - used) amount = POOL_CREDITS - used;
      if (amount > 0) begin
        partner_out[p] += amount;
        partner_granted[p] += amount;
        used += amount;
        partner_mark_group(p);
      end
    end
  endfunction

  function automatic void apply_block_grant(int group, logic [31:0] counts);
    for (int i = 0; i < 4; i++) begin
      int path = 4 * group + i;
      if (path < num_paths) partner_recv_g[path] = counts[8*i +: 8];
    end
  endfunction

  function automatic void finish_tx_packet();
    logic [10:0] hopid = tx_header[27:17];
    int length = int'(tx_header[16:8]);
    logic [3:0] pdf = tx_header[31:28];
    if (hopid == GRANT_HOPID) begin
      take_block_grant();
      return;
    end
    if (path_of_hop[hopid] < 0) begin
      error($sformatf("ll_tx carries a packet with HopID 0x%0h of no path", hopid));
      return;
    end
    begin
      int path = path_of_hop[hopid];
      int cost = credit_cost(length);
      string diff;
      tx_spent[path] += cost;
      if (tx_spent[path] > partner_delivered[path])
        error($sformatf("path %0d sent %0d credits on ll_tx but was granted only %0d", path, tx_spent[path], partner_delivered[path]));
      while (awaited_tx[path].size() > 0 && awaited_tx[path][0].may_drop &&
             packet_diff(awaited_tx[path][0], hopid, pdf, length, tx_words) != "")
        tx_packet_lost(awaited_tx[path].pop_front());
      if (awaited_tx[path].size() > 0 && awaited_tx[path][0].may_drop && awaited_tx[path][0].fabric_order > tx_kept_last)
        tx_kept_last = awaited_tx[path][0].fabric_order;
      if (awaited_tx[path].size() == 0) begin
        error($sformatf("unexpected packet on ll_tx, path %0d, HopID 0x%0h length %0d", path, hopid, length));
      end else begin
        int found;
        diff = packet_diff(awaited_tx[path][0], hopid, pdf, length, tx_words);
        found = diff == "" ? 0 : queue_index(awaited_tx[path], hopid, pdf, length, tx_words);
        if (diff != "")
          error($sformatf("ll_tx path %0d packet %0d: %s (%s)", path, tx_packets, diff,
                          found > 0 ? $sformatf("it is awaited packet %0d of the path, so the ones before it are lost", found) : "it matches no awaited packet"));
        repeat (found > 0 ? found + 1 : 1) void'(awaited_tx[path].pop_front());
      end
      tx_packets++;
      emerged_cost[path] += cost;
      partner_frees.push_back('{due: cycle + link_delay, path: path, cost: cost});
      if (record_times)
        tx_times.push_back('{hdr_cycle: tx_hdr_cycle, hdr_dword: tx_hdr_dword, end_cycle: cycle, length: length,
                             grant_dwords_before: tx_hdr_grants, grant_dwords_after: tx_grant_dwords});
    end
  endfunction

  // a transmit packet lost to a fabric reset, which must come after every one that was kept
  function automatic void tx_packet_lost(mtl_packet pkt);
    tx_dropped++;
    if (tx_lost_first < 0 || pkt.fabric_order < tx_lost_first) tx_lost_first = pkt.fabric_order;
  endfunction

  function automatic void take_block_grant();
    int group;
    bit changed = 1'b0;
    bit stale = 1'b0;
    logic [7:0] check;
    if (tx_header[31:28] != 0 || tx_header[16:8] != 9'd8) begin
      error($sformatf("grant packet header 0x%08h has the wrong PDF or length", tx_header));
      return;
    end
    check = grant_check(tx_words[0], tx_words[1][23:0]);
    if (check != tx_words[1][31:24]) error($sformatf("grant check code 0x%02h, expected 0x%02h", tx_words[1][31:24], check));
    if (tx_words[1][23:8] != 0) error("grant dword 1 bits 23:8 are not zero");
    group = int'(tx_words[1][7:0]);
    if (group >= num_groups) begin
      error($sformatf("grant for group %0d of %0d", group, num_groups));
      return;
    end
    for (int i = 0; i < 4; i++) begin
      int path = 4 * group + i;
      logic [7:0] count = tx_words[0][8*i +: 8];
      if (path >= num_paths) begin
        if (count != 0) error($sformatf("grant count of path %0d above NUM_PATHS is %0d", path, count));
      end else if (cycle < count_reset_until[path]) begin
        // counts above what a cleared path can have granted were sent before its count reset
        if (int'(count) <= block_rx_alloc[path] + rx_done_cost[path] - count_reset_base[path]) begin
          block_grant_last[path] = count;
          block_granted[path] = count_reset_base[path] + int'(count);
          changed = 1'b1;
        end else begin
          stale = 1'b1;
        end
      end else if (int'(8'(count - block_grant_last[path])) > POOL_CREDITS) begin
        error($sformatf("grant count of path %0d moves back from %0d to %0d", path, block_grant_last[path], count));
        block_grant_last[path] = count;
      end else if (count != block_grant_last[path]) begin
        block_granted[path] += int'(8'(count - block_grant_last[path]));
        block_grant_last[path] = count;
        changed = 1'b1;
      end
    end
    if (changed) begin
      block_group_changed[group] = cycle;
      block_last_change = cycle;
    end
    if (block_group_changed[group] >= 0 && !changed && cycle - block_group_changed[group] < REFRESH_WINDOW - 300) begin
      int gap = cycle - block_group_sent[group] - (tx_stall_cycles - block_group_stall_base[group]);
      if (gap > refresh_gap_max) refresh_gap_max = gap;
    end
    block_group_sent[group] = cycle;
    block_group_stall_base[group] = tx_stall_cycles;
    block_group_late[group] = 1'b0;
    check_rx_pool();
    if (stale) return;
    if (block_drop_group == group && changed) begin
      block_drop_group = -1;
      block_dropped_at = cycle;
      return;
    end
    if (block_lose_group == group && cycle < block_lose_until) begin
      block_lost_copies++;
      block_lost_last = cycle;
      return;
    end
    if (cycle < block_lose_all_until) begin
      block_lost_all++;
      return;
    end
    partner_grant_queue.push_back('{due: cycle + link_delay, group: group, counts: tx_words[0]});
  endfunction

  bit rx_pool_over = 1'b0;
  bit pool_check_on = 1'b1;

  // where a wrong packet stands in the awaited queue, to tell reordering from damage
  function automatic int queue_index(input mtl_packet queue[$], input logic [10:0] hopid, input logic [3:0] pdf,
                                     input int length, input logic [31:0] words[$]);
    foreach (queue[i]) if (packet_diff(queue[i], hopid, pdf, length, words) == "") return i;
    return -1;
  endfunction

  function automatic void check_rx_pool();
    int held = 0;
    string detail = "";
    for (int p = 0; p < num_paths; p++) begin
      held += block_granted[p] - rx_done_cost[p];
      if (block_granted[p] - rx_done_cost[p] > 0) detail = {detail, $sformatf(" %0d:%0d", p, block_granted[p] - rx_done_cost[p])};
    end
    if (pool_check_on && held > POOL_CREDITS + pool_slack && !rx_pool_over)
      error($sformatf("the block has granted %0d receive credits that the fabric has not taken (path:credits%s)", held, detail));
    rx_pool_over = held > POOL_CREDITS + pool_slack;
  endfunction

  // slot shapes on ll_tx, for the packing runs
  bit shape_on = 1'b0;
  bit fill_order_check = 1'b0;
  int shape_slots = 0;
  int shape_fill = 0;
  int shape_grants = 0;
  int shape_starts = 0;
  int shape_waiting_slots = 0;
  int shape_waiting_fill = 0;
  int shape_multi_start = 0;
  int shape_end_hold_start = 0;
  int shape_four_start = 0;
  int shape_fill_errors = 0;
  int shape_waiting_floor = 24;

  task automatic clear_shapes();
    shape_slots = 0;
    shape_fill = 0;
    shape_grants = 0;
    shape_starts = 0;
    shape_waiting_slots = 0;
    shape_waiting_fill = 0;
  endtask

  function automatic string tx_slot_picture();
    string picture = "";
    for (int i = 0; i < 4; i++) begin
      if (ll_tx_fill[i]) picture = {picture, "F"};
      else if (!ll_tx_head[i]) picture = {picture, "."};
      else if (ll_tx_data[32*i + 17 +: 11] == GRANT_HOPID) picture = {picture, "G"};
      else picture = {picture, "D"};
    end
    return picture;
  endfunction

  // transmit packets held 64 cycles or more with link credit, from the head of each path. A slot counts
  // as waiting at 24 of them, well above what the packer pipeline can hold.
  function automatic int waiting_packets();
    int count = 0;
    for (int p = 0; p < num_paths; p++) begin
      int credit = partner_delivered[p] - tx_spent[p];
      foreach (awaited_tx[p][k]) begin
        if (cycle - awaited_tx[p][k].sent_cycle < 64 || credit < awaited_tx[p][k].cost()) break;
        credit -= awaited_tx[p][k].cost();
        count++;
      end
    end
    return count;
  endfunction

  function automatic void tally_tx_slot();
    bit ended = tx_remaining > 0 && tx_remaining <= 3 && tx_header[27:17] != GRANT_HOPID;
    bit held = 1'b0;
    bit shape_found = 1'b0;
    bit fill_seen = 1'b0;
    bit order_bad = 1'b0;
    int starts = 0;
    int fill = 0;
    int waiting = waiting_packets();
    for (int i = 0; i < 4; i++) begin
      logic [31:0] word = ll_tx_data[32*i +: 32];
      if (ll_tx_fill[i]) begin
        fill++;
        fill_seen = 1'b1;
        continue;
      end
      if (fill_seen) order_bad = 1'b1;
      if (ll_tx_head[i]) begin
        int last = i + payload_dwords(int'(word[16:8]));
        if (word[27:17] == GRANT_HOPID) begin
          shape_grants++;
        end else begin
          starts++;
          if (last > 3 && held) shape_found = 1'b1;
          if (last <= 3 && ended) held = 1'b1;
        end
      end
    end
    if (order_bad && fill_order_check) begin
      shape_fill_errors++;
      if (shape_fill_errors <= 4)
        error($sformatf("ll_tx slot %s has fill before a packet dword, with %0d packets waiting", tx_slot_picture(), waiting));
    end
    shape_slots++;
    shape_fill += fill;
    shape_starts += starts;
    if (waiting >= shape_waiting_floor) begin
      shape_waiting_slots++;
      shape_waiting_fill += fill;
    end
    if (starts >= 2) shape_multi_start++;
    if (starts == 4) shape_four_start++;
    if (shape_found) shape_end_hold_start++;
  endfunction

  function automatic void take_tx_dword(logic [31:0] word, bit fill, bit head, int index);
    if (head) begin
      if (tx_remaining > 0) error("ll_tx header inside a packet");
      tx_remaining = 0;
      if (!header_ok(word)) begin
        error($sformatf("ll_tx header 0x%08h fails its HEC or length", word));
        return;
      end
      tx_header = word;
      tx_words.delete();
      tx_remaining = payload_dwords(int'(word[16:8]));
      tx_hdr_cycle = cycle;
      tx_hdr_dword = index;
      tx_hdr_grants = tx_grant_dwords;
      if (word[27:17] == GRANT_HOPID) tx_grant_dwords++;
      else tx_data_dwords++;
      if (tx_remaining == 0) finish_tx_packet();
    end else if (fill) begin
      tx_fill_dwords++;
      if (tx_remaining > 0) error("ll_tx fill inside a packet");
      tx_remaining = 0;
    end else begin
      if (tx_remaining == 0) begin
        error($sformatf("ll_tx payload dword 0x%08h outside a packet", word));
        return;
      end
      if (tx_header[27:17] == GRANT_HOPID) tx_grant_dwords++;
      else tx_data_dwords++;
      tx_words.push_back(word);
      tx_remaining--;
      if (tx_remaining == 0) finish_tx_packet();
    end
  endfunction

  function automatic void monitor_ll_tx();
    logic [135:0] slot = {ll_tx_head, ll_tx_fill, ll_tx_data};
    bit in_reset = |core_reset_history[8:0];
    if (in_reset) tx_up = 1'b0;
    if (checks_on && ll_tx_valid) begin
      for (int i = 0; i < 4; i++) begin
        if (ll_tx_fill[i] && ll_tx_head[i]) error($sformatf("ll_tx dword %0d has both marks", i));
        if (ll_tx_fill[i] && ll_tx_data[32*i +: 32] != 0) error($sformatf("ll_tx fill dword %0d is not zero", i));
      end
      if (tx_prev_stall && slot != tx_prev_slot) error("ll_tx slot changed while ll_tx_ready was low");
      if (!in_reset) tx_up = 1'b1;
    end
    if (checks_on && tx_up && !ll_tx_valid && !in_reset) begin
      error("ll_tx_valid fell outside reset");
      tx_up = 1'b0;
    end
    if (checks_on && ll_tx_valid && ll_tx_ready && cycle >= link_quiet_until) begin
      tx_slots++;
      if (shape_on) tally_tx_slot();
      for (int i = 0; i < 4; i++) take_tx_dword(ll_tx_data[32*i +: 32], ll_tx_fill[i], ll_tx_head[i], i);
    end
    if (ll_tx_valid && !ll_tx_ready) tx_stall_cycles++;
    tx_prev_stall = ll_tx_valid && !ll_tx_ready;
    tx_prev_slot = slot;
    next_ll_tx_ready = !tx_hold && (tx_stall_percent == 0 || $urandom_range(99) >= tx_stall_percent);
  endfunction

  // refresh rule, checked against the grants seen on ll_tx
  function automatic void check_refresh();
    if (!checks_on) return;
    for (int g = 0; g < num_groups; g++) begin
      int since_change = cycle - block_group_changed[g];
      int waited = cycle - block_group_sent[g] - (tx_stall_cycles - block_group_stall_base[g]);
      if (block_group_changed[g] >= 0 && since_change < REFRESH_WINDOW - 300 && !block_group_late[g] &&
          waited > REFRESH_PERIOD + refresh_slack) begin
        error($sformatf("grant group %0d changed %0d cycles ago and was not sent for %0d cycles", g, since_change, waited));
        block_group_late[g] = 1'b1;
      end
    end
  endfunction

  // link partner, sending on ll_rx

  function automatic int partner_pick_grant();
    for (int k = 0; k < num_groups; k++) begin
      int g = (partner_pend_ptr + k) % num_groups;
      if (partner_pending[g]) begin
        partner_pend_ptr = (g + 1) % num_groups;
        return g;
      end
    end
    for (int g = 0; g < num_groups; g++) begin
      if (partner_changed[g] >= 0 && cycle - partner_changed[g] < REFRESH_WINDOW && cycle - partner_sent[g] >= REFRESH_PERIOD - 56)
        return g;
    end
    return -1;
  endfunction

  function automatic void partner_push_grant(int group);
    logic [31:0] counts = '0;
    logic [31:0] header;
    logic [31:0] dword1;
    bit good = 1'b1;
    for (int i = 0; i < 4; i++) begin
      int path = 4 * group + i;
      if (path < num_paths) counts[8*i +: 8] = 8'(partner_granted[path]);
    end
    header = make_header(4'd0, GRANT_HOPID, 9'd8);
    dword1 = {grant_check(counts, {16'h0, 8'(group)}), 16'h0, 8'(group)};
    partner_pending[group] = 1'b0;
    partner_sent[group] = cycle;
    if (partner_fault_group == group) begin
      partner_fault_cycle = cycle;
      partner_fault_group = -1;
      good = 1'b0;
      case (partner_fault_kind)
        1: return;
        2: dword1[31:24] = dword1[31:24] ^ 8'h10;
        default: header = header ^ 32'h1;
      endcase
    end
    partner_stream.push_back('{data: header, fill: 0, head: 1, first_data: 0, last_data: 0, last_grant: 0, good_grant: 0, is_grant: 1, group: group, counts: counts});
    partner_stream.push_back('{data: counts, fill: 0, head: 0, first_data: 0, last_data: 0, last_grant: 0, good_grant: 0, is_grant: 1, group: group, counts: counts});
    partner_stream.push_back('{data: dword1, fill: 0, head: 0, first_data: 0, last_data: 0, last_grant: 1, good_grant: good, is_grant: 1, group: group, counts: counts});
  endfunction

  function automatic bit partner_credit_ok(int path, int cost);
    return int'(8'(partner_recv_g[path] - partner_spent[path])) >= cost;
  endfunction

  function automatic int partner_pick_path();
    for (int k = 0; k < num_paths; k++) begin
      int p = (partner_rr + k) % num_paths;
      if (partner_src[p].size() > 0 && !partner_path_off[p] && partner_credit_ok(p, partner_src[p][0].cost())) begin
        partner_rr = (p + 1) % num_paths;
        return p;
      end
    end
    return -1;
  endfunction

  function automatic void partner_push_packet(mtl_packet pkt, bit expected, int position);
    logic [31:0] header = pkt.header();
    int kept = pkt.payload.size();
    if (expected && partner_inject_hec > 0 && position != 0) begin
      header = header ^ 32'h8;
      partner_inject_hec--;
      partner_injected++;
      expected = 1'b0;
    end else if (expected && partner_inject_cut > 0 && kept >= 24) begin
      // the next header or fill cuts the packet after some of its blocks are written
      kept = kept / 2;
      partner_inject_cut--;
      partner_cut++;
      expected = 1'b0;
    end
    if (expected) awaited_rx[pkt.path].push_back(pkt);
    partner_stream.push_back('{data: header, fill: 0, head: 1, first_data: 1, last_data: pkt.length == 0,
                          last_grant: 0, good_grant: 0, is_grant: 0, group: 0, counts: 0});
    for (int i = 0; i < kept; i++)
      partner_stream.push_back('{data: pkt.payload[i], fill: 0, head: 0, first_data: 0, last_data: i == kept - 1,
                            last_grant: 0, good_grant: 0, is_grant: 0, group: 0, counts: 0});
  endfunction

  function automatic void partner_start_item(int position, ref int data_starts, ref int grant_starts);
    int group;
    int path;
    if (grant_starts == 0) begin
      group = partner_pick_grant();
      if (group >= 0) begin
        grant_starts++;
        partner_push_grant(group);
        if (partner_stream.size() > 0) return;
      end
    end
    if (partner_send_enable && (partner_start_limit == 0 || data_starts < partner_start_limit)) begin
      if (partner_src_raw.size() > 0) begin
        data_starts++;
        partner_push_packet(partner_src_raw.pop_front(), 1'b0, position);
        return;
      end
      path = partner_pick_path();
      if (path >= 0) begin
        mtl_packet pkt = partner_src[path].pop_front();
        partner_spent[path] = partner_spent[path] + 8'(pkt.cost());
        data_starts++;
        partner_push_packet(pkt, 1'b1, position);
        return;
      end
    end
    if (grant_starts == 0 && partner_fill_grants && num_groups > 0) begin
      group = partner_rot;
      partner_rot = (partner_rot + 1) % num_groups;
      grant_starts++;
      partner_push_grant(group);
      if (partner_stream.size() > 0) return;
    end
    partner_stream.push_back('{data: 0, fill: 1, head: 0, first_data: 0, last_data: 0, last_grant: 0, good_grant: 0, is_grant: 0, group: 0, counts: 0});
  endfunction

  function automatic void partner_build_slot();
    int data_starts = 0;
    int grant_starts = 0;
    if (partner_replay.size() > 0) begin
      logic [135:0] word = partner_replay.pop_front();
      for (int i = 0; i < 4; i++)
        partner_slot[i] = '{data: word[32*i +: 32], fill: word[128 + i], head: word[132 + i], first_data: 0, last_data: 0,
                       last_grant: 0, good_grant: 0, is_grant: 0, group: 0, counts: 0};
      return;
    end
    for (int i = 0; i < 4; i++) begin
      if (partner_stream.size() == 0) partner_start_item(i, data_starts, grant_starts);
      partner_slot[i] = partner_stream.pop_front();
    end
  endfunction

  function automatic void partner_slot_taken();
    rx_slots++;
    for (int i = 0; i < 4; i++) begin
      stream_dword_t d = partner_slot[i];
      if (d.is_grant) rx_grant_dwords++;
      if (d.first_data && rx_header_taken < 0) rx_header_taken = cycle;
      if (d.last_grant && d.good_grant && d.group == 0 && rx_grant_taken < 0) rx_grant_taken = cycle;
      if (d.first_data && record_times)
        rx_times.push_back('{hdr_cycle: cycle, hdr_dword: i, end_cycle: -1, length: int'(d.data[16:8]),
                             grant_dwords_before: rx_grant_dwords, grant_dwords_after: 0});
      if (d.last_data && record_times) begin
        for (int k = rx_times.size() - 1; k >= 0; k--) begin
          if (rx_times[k].end_cycle < 0) begin
            rx_times[k].end_cycle = cycle;
            rx_times[k].grant_dwords_after = rx_grant_dwords;
            break;
          end
        end
      end
      if (d.last_grant && d.good_grant) begin
        for (int k = 0; k < 4; k++) begin
          int path = 4 * d.group + k;
          if (path < num_paths) begin
            partner_delivered[path] += int'(8'(d.counts[8*k +: 8] - partner_delivered_last[path]));
            partner_delivered_last[path] = d.counts[8*k +: 8];
          end
        end
      end
    end
  endfunction

  function automatic void drive_ll_rx();
    if (checks_on && partner_offered && ll_rx_valid && ll_rx_ready && cycle >= link_quiet_until) begin
      partner_slot_taken();
      partner_offered = 1'b0;
    end
    if (!partner_offered && !partner_hold && (partner_gap_percent == 0 || $urandom_range(99) >= partner_gap_percent)) begin
      partner_build_slot();
      partner_offered = 1'b1;
    end
    next_ll_rx_valid = partner_offered && !partner_hold;
    for (int i = 0; i < 4; i++) begin
      next_ll_rx_data[32*i +: 32] = partner_slot[i].data;
      next_ll_rx_fill[i] = partner_slot[i].fill;
      next_ll_rx_head[i] = partner_slot[i].head;
    end
  endfunction

  function automatic void link_partner_events();
    while (partner_frees.size() > 0 && partner_frees[0].due <= cycle) begin
      credit_event_t e = partner_frees.pop_front();
      partner_out[e.path] -= e.cost;
      if (partner_out[e.path] < 0) error($sformatf("path %0d freed more link credit than was granted", e.path));
    end
    partner_regrant();
    while (partner_grant_queue.size() > 0 && partner_grant_queue[0].due <= cycle) begin
      grant_event_t e = partner_grant_queue.pop_front();
      apply_block_grant(e.group, e.counts);
    end
  endfunction

  // fabric

  int fab_credit[MAX_PATHS];
  int fab_returned[MAX_PATHS];
  int fab_consumed[MAX_PATHS];
  mtl_packet tx_beat_packet;
  int tx_beat_index = 0;
  mtl_packet tx_beat_unfinished[$];
  mtl_packet tx_beat_beat_last[$];
  int tx_beat_rr = 0;
  int tx_beats_built = 0;
  int tx_beat_number = 0;
  int tx_lanes_taken = 0;
  int fab_sequence = 0;
  int tx_beat_gap_percent = 0;
  bit tx_beat_offer_empty = 1'b0;
  bit tx_beat_offered = 1'b0;
  bit fab_hold = 1'b0;
  int fab_quiet_ticks = 0;
  int fab_ticks = 0;
  int rx_beat_stall_percent = 0;
  bit rx_beat_hold = 1'b0;
  bit rx_beat_prev_stall = 1'b0;
  logic [635:0] rx_beat_prev_beat = '0;
  int rx_beat_remaining = 0;
  logic [10:0] rx_beat_hop = '0;
  logic [3:0] rx_beat_pdf = '0;
  int rx_beat_len = 0;
  logic [31:0] rx_beat_words[$];
  int rx_beat_beats = 0;
  bit rx_after_reset = 1'b0;
  int fab_resets = 0;

  function automatic int tx_beat_pick_path();
    for (int k = 0; k < num_paths; k++) begin
      int p = (tx_beat_rr + k) % num_paths;
      if (fab_src[p].size() > 0 && fab_credit[p] >= fab_src[p][0].cost()) begin
        tx_beat_rr = (p + 1) % num_paths;
        return p;
      end
    end
    return -1;
  endfunction

  function automatic void tx_beat_build_beat();
    logic [511:0] data;
    logic [3:0] start = '0;
    logic [7:0] offset;
    logic [43:0] hopid;
    logic [35:0] length;
    logic [15:0] pdf;
    int pos = 0;
    bit any = 1'b0;
    for (int i = 0; i < 16; i++) data[32*i +: 32] = $urandom;
    offset = 8'($urandom);
    hopid = {12'($urandom), $urandom};
    length = {4'($urandom), $urandom};
    pdf = 16'($urandom);
    tx_beat_beat_last.delete();
    if (tx_beat_packet != null) begin
      while (pos < 16 && tx_beat_index < tx_beat_packet.payload.size()) begin
        data[32*pos +: 32] = tx_beat_packet.payload[tx_beat_index];
        pos++;
        tx_beat_index++;
      end
      any = 1'b1;
      if (tx_beat_index == tx_beat_packet.payload.size()) begin
        tx_beat_packet.end_lane = 4 * tx_beats_built + (pos - 1) / 4;
        tx_beat_beat_last.push_back(tx_beat_packet);
        tx_beat_packet = null;
      end
    end
    while (tx_beat_packet == null && pos < 16 && !fab_hold) begin
      mtl_packet pkt;
      int path;
      int s;
      int lane;
      int index = 0;
      bit raw = 1'b0;
      if (tx_beat_gap_percent != 0 && $urandom_range(99) < tx_beat_gap_percent) pos += $urandom_range(1, 5);
      if (pos >= 16) break;
      path = -1;
      if (fab_src_raw.size() > 0) raw = 1'b1;
      else path = tx_beat_pick_path();
      if (!raw && path < 0) break;
      s = pos;
      lane = s / 4;
      if (start[lane]) begin
        lane++;
        s = 4 * lane;
      end
      if (s >= 16) break;
      if (raw) begin
        pkt = fab_src_raw.pop_front();
      end else begin
        pkt = fab_src[path].pop_front();
        pkt.sent_cycle = cycle;
        fab_credit[path] -= pkt.cost();
        fab_consumed[path] += pkt.cost();
        awaited_tx[path].push_back(pkt);
      end
      pkt.fabric_order = fab_sequence++;
      start[lane] = 1'b1;
      offset[2*lane +: 2] = 2'(s % 4);
      hopid[11*lane +: 11] = pkt.hopid;
      length[9*lane +: 9] = 9'(pkt.length);
      pdf[4*lane +: 4] = pkt.pdf;
      tx_beat_unfinished.push_back(pkt);
      any = 1'b1;
      pos = s;
      while (pos < 16 && index < pkt.payload.size()) begin
        data[32*pos +: 32] = pkt.payload[index];
        pos++;
        index++;
      end
      if (index < pkt.payload.size()) begin
        tx_beat_packet = pkt;
        tx_beat_index = index;
      end else begin
        pkt.end_lane = 4 * tx_beats_built + (index == 0 ? lane : (pos - 1) / 4);
        tx_beat_beat_last.push_back(pkt);
      end
    end
    if (!any && tx_beat_offer_empty) begin
      any = 1'b1;
      start = '0;
    end
    tx_beat_offered = any;
    if (any) tx_beat_number = tx_beats_built++;
    next_fab_tx_valid = any;
    next_fab_tx_data = data;
    next_fab_tx_start = start;
    next_fab_tx_offset = offset;
    next_fab_tx_hopid = hopid;
    next_fab_tx_length = length;
    next_fab_tx_pdf = pdf;
  endfunction

  function automatic void fabric_tx_tick();
    // the fabric is reset with the core, and a return still offered as the reset reaches the divided domains is not counted
    for (int r = 0; r < 4; r++) begin
      if (fab_tx_credit_valid[r] && !(|core_reset_history[8:0])) begin
        logic [10:0] hopid = fab_tx_credit_hopid[11*r +: 11];
        int count = int'(fab_tx_credit_count[8*r +: 8]);
        int path = path_of_hop[hopid];
        if (count < 1 || count > 128) error($sformatf("fabric credit return %0d counts %0d", r, count));
        if (path < 0) begin
          error($sformatf("fabric credit return %0d for HopID 0x%0h of no path", r, hopid));
        end else begin
          fab_credit[path] += count;
          fab_returned[path] += count;
          if (fab_returned[path] - fab_consumed[path] > tx_alloc_max[path])
            error($sformatf("path %0d holds %0d fabric credits, above its allocation %0d", path,
                            fab_returned[path] - fab_consumed[path], tx_alloc_max[path]));
        end
      end
    end
    check_tx_pool();
    if (tx_beat_offered && fab_tx_valid && fab_tx_ready) begin
      foreach (tx_beat_beat_last[i]) begin
        foreach (tx_beat_unfinished[k]) begin
          if (tx_beat_unfinished[k] == tx_beat_beat_last[i]) begin
            tx_beat_unfinished.delete(k);
            break;
          end
        end
      end
      tx_lanes_taken = 4 * tx_beat_number + 4;
      if (fab_tx_start == 0) tx_beat_offer_empty = 1'b0;
      tx_beat_offered = 1'b0;
    end
    if (!tx_beat_offered) tx_beat_build_beat();
    if (fab_hold) next_fab_tx_valid = 1'b0;
  endfunction

  bit tx_pool_over = 1'b0;

  function automatic void check_tx_pool();
    int held = 0;
    for (int p = 0; p < num_paths; p++) held += fab_returned[p] - emerged_cost[p];
    if (held > POOL_CREDITS + 16 && !tx_pool_over)
      error($sformatf("fabric credit and stored transmit packets reach %0d credits", held));
    tx_pool_over = held > POOL_CREDITS + 16;
  endfunction

  function automatic void finish_rx_packet();
    int path = path_of_hop[rx_beat_hop];
    int found;
    string diff;
    if (path < 0) begin
      error($sformatf("fab_rx delivers HopID 0x%0h of no path", rx_beat_hop));
      return;
    end
    rx_done_cost[path] += credit_cost(rx_beat_len);
    while (awaited_rx[path].size() > 0 && awaited_rx[path][0].may_drop &&
           packet_diff(awaited_rx[path][0], rx_beat_hop, rx_beat_pdf, rx_beat_len, rx_beat_words) != "") begin
      void'(awaited_rx[path].pop_front());
      rx_dropped++;
    end
    if (awaited_rx[path].size() == 0) begin
      error($sformatf("unexpected packet on fab_rx, path %0d, length %0d", path, rx_beat_len));
      return;
    end
    diff = packet_diff(awaited_rx[path][0], rx_beat_hop, rx_beat_pdf, rx_beat_len, rx_beat_words);
    found = diff == "" ? 0 : queue_index(awaited_rx[path], rx_beat_hop, rx_beat_pdf, rx_beat_len, rx_beat_words);
    if (diff != "")
      error($sformatf("fab_rx path %0d packet %0d: %s (%s)", path, rx_packets, diff,
                      found > 0 ? $sformatf("it is awaited packet %0d of the path, so the ones before it are lost", found) : "it matches no awaited packet"));
    repeat (found > 0 ? found + 1 : 1) void'(awaited_rx[path].pop_front());
    rx_after_reset = 1'b0;
    rx_packets++;
  endfunction

  function automatic void parse_rx_beat();
    int prev_end = -1;
    bit [3:0] taken = '0;
    rx_beat_beats++;
    for (int lane = 0; lane < 4; lane++) begin
      for (int d = 0; d < 4; d++) begin
        int pos = 4 * lane + d;
        if (fab_rx_start[lane] && int'(fab_rx_offset[2*lane +: 2]) == d) begin
          bit placed;
          if (rx_beat_remaining > 0) error($sformatf("fab_rx packet starts in lane %0d before the previous one ends", lane));
          placed = (d == 0 && pos >= prev_end) || (pos == prev_end && !taken[lane]) || rx_after_reset;
          if (!placed) error($sformatf("fab_rx packet placed at lane %0d dword %0d, previous end %0d", lane, d, prev_end));
          taken[lane] = 1'b1;
          rx_beat_hop = fab_rx_hopid[11*lane +: 11];
          rx_beat_len = int'(fab_rx_length[9*lane +: 9]);
          rx_beat_pdf = fab_rx_pdf[4*lane +: 4];
          rx_beat_words.delete();
          rx_beat_remaining = payload_dwords(rx_beat_len);
          if (rx_beat_len > 256) begin
            error($sformatf("fab_rx length %0d", rx_beat_len));
            rx_beat_remaining = 0;
          end
          if (rx_beat_remaining == 0) begin
            finish_rx_packet();
            prev_end = pos;
          end
        end
        if (rx_beat_remaining > 0) begin
          rx_beat_words.push_back(fab_rx_data[32*pos +: 32]);
          rx_beat_remaining--;
          if (rx_beat_remaining == 0) begin
            finish_rx_packet();
            prev_end = pos + 1;
          end
        end
      end
    end
  endfunction

  function automatic void fabric_rx_tick();
    logic [635:0] beat = {fab_rx_start, fab_rx_offset, fab_rx_hopid, fab_rx_length, fab_rx_pdf, fab_rx_data};
    if (checks_on && fab_rx_valid && rx_beat_prev_stall && beat != rx_beat_prev_beat) error("fab_rx beat changed while fab_rx_ready was low");
    if (fab_rx_valid && fab_rx_ready) parse_rx_beat();
    rx_beat_prev_stall = fab_rx_valid && !fab_rx_ready;
    rx_beat_prev_beat = beat;
    next_fab_rx_ready = !rx_beat_hold && !fab_hold && (rx_beat_stall_percent == 0 || $urandom_range(99) >= rx_beat_stall_percent);
  endfunction

  // AXI4-Lite master on the clk_div2 phase

  bit axi_go = 1'b0;
  bit axi_busy = 1'b0;
  bit axi_done = 1'b0;
  bit axi_do_write = 1'b0;
  bit axi_do_read = 1'b0;
  logic [11:0] axi_waddr = '0;
  logic [11:0] axi_raddr = '0;
  logic [31:0] axi_wdata = '0;
  logic [3:0] axi_wstrb = '0;
  int axi_order = 0;
  bit axi_aw_left = 1'b0;
  bit axi_w_left = 1'b0;
  bit axi_ar_left = 1'b0;
  bit axi_b_left = 1'b0;
  bit axi_r_left = 1'b0;
  logic [1:0] axi_bresp = '0;
  logic [1:0] axi_rresp = '0;
  logic [31:0] axi_rdata = '0;
  int axi_ticks = 0;
  bit axi_w_gate = 1'b0;
  int axi_aw_edge = 0;
  int axi_w_edge = 0;
  int axi_ar_edge = 0;
  int axi_last_edge = 0;
  int core_low_edge = -1;
  int core_release_edge = -1;

  function automatic int axi_last_request_edge();
    return axi_aw_edge > axi_w_edge ? axi_aw_edge : axi_w_edge;
  endfunction

  // an access whose request handshake is at least two core edges after the release of the core reset
  // answers without SLVERR, and an earlier one after the release answers SLVERR
  function automatic void check_reset_response(int handshake, logic [1:0] resp, string what);
    if (core_release_edge <= core_low_edge || handshake < core_release_edge) return;
    if ((handshake <= core_release_edge + 1) != (resp == RESP_SLVERR))
      error($sformatf("%s with its handshake %0d core edges after the core reset ended answered %0d", what, handshake - core_release_edge, resp));
  endfunction
  int axi_ready_percent = 0;
  bit axi_timeout = 1'b0;

  // a response offered and not taken must stay as it is until it is taken
  bit axi_b_waiting = 1'b0;
  bit axi_r_waiting = 1'b0;
  logic [1:0] axi_b_held = '0;
  logic [1:0] axi_r_held = '0;
  logic [31:0] axi_r_data_held = '0;

  function automatic void check_held_responses();
    if (checks_on && axil_aresetn && axi_b_waiting && !(axil_bvalid && axil_bresp == axi_b_held))
      error($sformatf("write response changed from %0d before it was taken (bvalid %0b, bresp %0d)", axi_b_held, axil_bvalid, axil_bresp));
    if (checks_on && axil_aresetn && axi_r_waiting && !(axil_rvalid && axil_rresp == axi_r_held && axil_rdata == axi_r_data_held))
      error($sformatf("read response changed before it was taken (rvalid %0b, rresp %0d, rdata 0x%08h)", axil_rvalid, axil_rresp, axil_rdata));
    axi_b_waiting = axil_aresetn && axil_bvalid && !axil_bready;
    axi_r_waiting = axil_aresetn && axil_rvalid && !axil_rready;
    axi_b_held = axil_bresp;
    axi_r_held = axil_rresp;
    axi_r_data_held = axil_rdata;
  endfunction

  function automatic void axil_tick();
    if (axi_grace > 0) axi_grace--;
    check_held_responses();
    if (checks_on && axi_grace == 0 && axil_bvalid && !axi_b_left) error("axil_bvalid with no write waiting");
    if (checks_on && axi_grace == 0 && axil_rvalid && !axi_r_left) error("axil_rvalid with no read waiting");
    if (axil_bvalid && axil_bready && axi_b_left) begin
      axi_last_edge = axi_aw_edge > axi_w_edge ? axi_aw_edge : axi_w_edge;
      check_reset_response(axi_last_edge, axil_bresp, "write");
      axi_bresp = axil_bresp;
      axi_b_left = 1'b0;
    end
    if (axil_rvalid && axil_rready && axi_r_left) begin
      axi_last_edge = axi_ar_edge;
      check_reset_response(axi_ar_edge, axil_rresp, "read");
      axi_rresp = axil_rresp;
      axi_rdata = axil_rdata;
      axi_r_left = 1'b0;
    end
    if (axil_awvalid && axil_awready) begin
      axi_aw_edge = cycle;
      next_axil_awvalid = 1'b0;
      axi_aw_left = 1'b0;
    end
    if (axil_wvalid && axil_wready) begin
      axi_w_edge = cycle;
      next_axil_wvalid = 1'b0;
      axi_w_left = 1'b0;
    end
    if (axil_arvalid && axil_arready) begin
      axi_ar_edge = cycle;
      next_axil_arvalid = 1'b0;
      axi_ar_left = 1'b0;
    end
    if (axi_go && !axi_busy) begin
      axi_go = 1'b0;
      axi_busy = 1'b1;
      axi_ticks = 0;
      axi_timeout = 1'b0;
      axi_aw_left = axi_do_write;
      axi_w_left = axi_do_write;
      axi_b_left = axi_do_write;
      axi_ar_left = axi_do_read;
      axi_r_left = axi_do_read;
      next_axil_awaddr = axi_waddr;
      next_axil_wdata = axi_wdata;
      next_axil_wstrb = axi_wstrb;
      next_axil_araddr = axi_raddr;
      next_axil_awvalid = axi_do_write && axi_order != 2;
      next_axil_wvalid = axi_do_write && axi_order != 1;
      next_axil_arvalid = axi_do_read;
    end else if (axi_busy) begin
      if (axi_order == 1 && !axi_aw_left && axi_w_left && !axi_w_gate) next_axil_wvalid = 1'b1;
      if (axi_order == 2 && !axi_w_left && axi_aw_left) next_axil_awvalid = 1'b1;
      axi_ticks++;
      if (!(axi_aw_left || axi_w_left || axi_ar_left || axi_b_left || axi_r_left)) begin
        axi_busy = 1'b0;
        axi_done = 1'b1;
      end else if (axi_ticks > 300) begin
        error($sformatf("AXI4-Lite access (write 0x%03h, read 0x%03h) not answered", axi_waddr, axi_raddr));
        axi_timeout = 1'b1;
        axi_busy = 1'b0;
        axi_done = 1'b1;
        axi_aw_left = 1'b0;
        axi_w_left = 1'b0;
        axi_ar_left = 1'b0;
        axi_b_left = 1'b0;
        axi_r_left = 1'b0;
        next_axil_awvalid = 1'b0;
        next_axil_wvalid = 1'b0;
        next_axil_arvalid = 1'b0;
      end
    end
    next_axil_bready = axi_ready_percent == 0 || $urandom_range(99) >= axi_ready_percent;
    next_axil_rready = axi_ready_percent == 0 || $urandom_range(99) >= axi_ready_percent;
  endfunction

  // abandon the access in progress, as a reset of the port does
  function automatic void axil_abandon();
    axi_grace = 3;
    axi_busy = 1'b0;
    axi_go = 1'b0;
    axi_done = 1'b1;
    axi_aw_left = 1'b0;
    axi_w_left = 1'b0;
    axi_ar_left = 1'b0;
    axi_b_left = 1'b0;
    axi_r_left = 1'b0;
    next_axil_awvalid = 1'b0;
    next_axil_wvalid = 1'b0;
    next_axil_arvalid = 1'b0;
  endfunction

  // checks of the ports while a reset is in force

  function automatic void check_reset_levels(bit div4_tick, bit div2_tick);
    if (!checks_on) return;
    if (core_reset_history[2] || |core_start_history[5:2] || |div_reset_history[7:2]) begin
      if (ll_tx_valid) error("ll_tx_valid high while the core domain is in reset");
      if (ll_rx_ready) error("ll_rx_ready high while the core domain is in reset");
    end
    if (div_reset_history[1] || div_reset_history[2]) begin
      if (div_phase != 2'(phase_before + 2'd1)) error($sformatf("div_phase is %0d after %0d in divider reset", div_phase, phase_before));
    end
    if (div_hold_div4_edges >= 1 && (fab_tx_ready || fab_rx_valid || fab_tx_credit_valid != 0))
      error("fabric port active after the first clk_div4 edge in divider reset");
    if (div_hold_div2_edges >= 1 && (axil_awready || axil_wready || axil_arready))
      error("control port ready high after the first clk_div2 edge in divider reset");
    if (div_hold_div2_edges >= 2 && (axil_bvalid || axil_rvalid))
      error("control port response after the second clk_div2 edge in divider reset");
    if (div4_tick) begin
      if (core_reset_history[5] || |core_start_history[8:5] || &fabric_reset_ticks) begin
        if (fab_tx_ready) error("fab_tx_ready high while the logic behind it is in reset");
        if (fab_rx_valid) error("fab_rx_valid high while the logic behind it is in reset");
        if (fab_tx_credit_valid != 0) error("fab_tx_credit_valid high while the logic behind it is in reset");
      end
    end
    if (div2_tick) begin
      if (&axil_reset_ticks) begin
        if (axil_awready || axil_wready || axil_arready) error("control port ready high in reset");
        if (axil_bvalid || axil_rvalid) error("control port response in reset");
      end
    end
  endfunction

  // the core edge on which each port rises again after a reset pin is released, -1 when not awaited
  localparam int WATCH_LL_TX_VALID = 0;
  localparam int WATCH_LL_RX_READY = 1;
  localparam int WATCH_FAB_TX_READY = 2;
  localparam int WATCH_FAB_CREDIT = 3;
  localparam int WATCH_FAB_RX_VALID = 4;
  localparam int WATCH_AXIL_READY = 5;
  localparam int WATCHES = 6;
  int rise_due[WATCHES] = '{-1, -1, -1, -1, -1, -1};
  int rise_base[WATCHES];
  string rise_pin[WATCHES];
  bit rise_low_seen[WATCHES];
  int rises_checked = 0;
  bit core_pin_seen = 1'b1;
  bit div_pin_seen = 1'b1;
  bit fab_pin_seen = 1'b1;
  bit axil_pin_seen = 1'b1;
  bit rx_beat_waiting = 1'b0;
  int axil_low_edge = -1;


  function automatic string watch_name(int port);
    case (port)
      WATCH_LL_TX_VALID: return "ll_tx_valid";
      WATCH_LL_RX_READY: return "ll_rx_ready";
      WATCH_FAB_TX_READY: return "fab_tx_ready";
      WATCH_FAB_CREDIT: return "fab_tx_credit_valid";
      WATCH_FAB_RX_VALID: return "fab_rx_valid";
      default: return "the control port's ready";
    endcase
  endfunction

  function automatic bit watch_high(int port);
    logic [WATCHES-1:0] high;
    high = {axil_awready && axil_wready && axil_arready, fab_rx_valid, fab_tx_credit_valid != 0, fab_tx_ready, ll_rx_ready, ll_tx_valid};
    return high[port];
  endfunction

  function automatic void await_rise(int port, int due, string pin);
    rise_due[port] = due;
    rise_base[port] = cycle;
    rise_pin[port] = pin;
    rise_low_seen[port] = !watch_high(port);
  endfunction

  function automatic void check_rises();
    logic [WATCHES-1:0] high;
    for (int i = 0; i < WATCHES; i++) high[i] = watch_high(i);
    for (int i = 0; i < WATCHES; i++) begin
      if (rise_due[i] < 0) continue;
      // a short pulse reaches a divided domain after its release, so the port first falls
      if (!high[i]) rise_low_seen[i] = 1'b1;
      if ((high[i] && rise_low_seen[i]) || cycle - 1 > rise_due[i]) begin
        if (!high[i] || cycle - 1 != rise_due[i])
          error($sformatf("%0s %0s on core edge %0d after %0s was sampled high, expected on edge %0d", watch_name(i),
                          high[i] ? "rose" : "had not risen", cycle - 1 - rise_base[i], rise_pin[i], rise_due[i] - rise_base[i]));
        rises_checked++;
        rise_due[i] = -1;
      end
    end
  endfunction

  // releases seen on this edge, with the other pins high
  function automatic void watch_releases(bit div4_tick, bit div2_tick);
    bit others_high = rst_div_n && rst_core_n && fab_rst_n && axil_aresetn;
    if (!checks_on) return;
    if (!rst_core_n || !rst_div_n) core_low_edge = cycle;
    if (rst_div_n && !div_pin_seen) begin
      core_release_edge = cycle;
      if (others_high) begin
        await_rise(WATCH_AXIL_READY, cycle + 4, "rst_div_n");
        await_rise(WATCH_LL_TX_VALID, cycle + 7, "rst_div_n");
        await_rise(WATCH_LL_RX_READY, cycle + 7, "rst_div_n");
        await_rise(WATCH_FAB_TX_READY, cycle + 10, "rst_div_n");
        await_rise(WATCH_FAB_CREDIT, cycle + 10, "rst_div_n");
      end
    end else if (rst_core_n && !core_pin_seen && rst_div_n) begin
      core_release_edge = cycle;
      await_rise(WATCH_LL_TX_VALID, cycle + 4, "rst_core_n");
      await_rise(WATCH_LL_RX_READY, cycle + 4, "rst_core_n");
      if (fab_rst_n) begin
        await_rise(WATCH_FAB_TX_READY, cycle + 8 + int'(2'(3 - div_phase)), "rst_core_n");
        await_rise(WATCH_FAB_CREDIT, cycle + 8 + int'(2'(3 - div_phase)), "rst_core_n");
      end
    end
    if (div4_tick) begin
      if (fab_rst_n && !fab_pin_seen && div_reset_history[7:0] == 0 && rst_core_n) begin
        if (rx_beat_waiting) await_rise(WATCH_FAB_RX_VALID, cycle, "fab_rst_n");
        await_rise(WATCH_FAB_TX_READY, cycle + 4, "fab_rst_n");
        await_rise(WATCH_FAB_CREDIT, cycle + 8, "fab_rst_n");
      end
      if (fab_pin_seen) rx_beat_waiting = fab_rx_valid && !fab_rx_ready;
      fab_pin_seen = fab_rst_n;
    end
    if (div2_tick) begin
      if (axil_aresetn && !axil_pin_seen && div_reset_history[7:0] == 0) await_rise(WATCH_AXIL_READY, cycle, "axil_aresetn");
      if (!axil_aresetn && axil_pin_seen) axil_low_edge = cycle;
      axil_pin_seen = axil_aresetn;
    end
    core_pin_seen = rst_core_n;
    div_pin_seen = rst_div_n;
  endfunction

  // every core cycle

  always @(posedge clk_core) begin
    bit div4_tick;
    bit div2_tick;
    cycle++;
    phase_before = phase_seen;
    phase_seen = div_phase;
    div4_tick = (div_phase == 2'd3);
    div2_tick = div_phase[0];
    core_start_history = {core_start_history[14:0], (!rst_core_n || !rst_div_n) && !core_reset_history[0]};
    core_reset_history = {core_reset_history[14:0], !rst_core_n || !rst_div_n};
    div_reset_history = {div_reset_history[14:0], !rst_div_n};
    check_reset_levels(div4_tick, div2_tick);
    if (rst_div_n) begin
      div_hold_div2_edges = 0;
      div_hold_div4_edges = 0;
    end else begin
      div_hold_div2_edges += div2_tick;
      div_hold_div4_edges += div4_tick;
    end
    check_rises();
    watch_releases(div4_tick, div2_tick);
    monitor_ll_tx();
    check_refresh();
    link_partner_events();
    drive_ll_rx();
    if (partner_hold) next_ll_rx_valid = 1'b0;
    if (div4_tick && checks_on) begin
      fab_ticks++;
      if (fab_quiet_ticks > 0) begin
        fab_quiet_ticks--;
        next_fab_tx_valid = 1'b0;
        tx_beat_offered = 1'b0;
        next_fab_rx_ready = 1'b0;
      end else begin
        fabric_tx_tick();
        fabric_rx_tick();
      end
      fabric_reset_ticks = {fabric_reset_ticks[0], !fab_rst_n};
    end
    if (div2_tick && checks_on) begin
      axil_tick();
      axil_reset_ticks = {axil_reset_ticks[0], !axil_aresetn};
    end
    if (cycle - watchdog_base > watchdog_cycles) fail_now($sformatf("watchdog: no verdict after %0d cycles", watchdog_cycles));
    -> cycle_done;
  end

  // sequences

  task automatic wait_cycles(int count);
    repeat (count) @(cycle_done);
  endtask

  task automatic wait_div4_ticks(int count);
    int target = fab_ticks + count;
    while (fab_ticks < target) @(cycle_done);
  endtask

  task automatic wait_div2_tick();
    @(cycle_done);
    while (div_phase != 2'd1 && div_phase != 2'd3) @(cycle_done);
  endtask

  task automatic axi_access(bit do_write, logic [11:0] waddr, logic [31:0] wdata, bit do_read, logic [11:0] raddr,
                            int order, logic [3:0] strb, output logic [1:0] bresp, output logic [1:0] rresp,
                            output logic [31:0] rdata);
    axi_do_write = do_write;
    axi_do_read = do_read;
    axi_waddr = waddr;
    axi_wdata = wdata;
    axi_wstrb = strb;
    axi_raddr = raddr;
    axi_order = order;
    axi_done = 1'b0;
    axi_go = 1'b1;
    while (!axi_done) @(cycle_done);
    bresp = axi_bresp;
    rresp = axi_rresp;
    rdata = axi_rdata;
  endtask

  task automatic axi_write(logic [11:0] addr, logic [31:0] data, output logic [1:0] resp, input int order = 0,
                           input logic [3:0] strb = 4'hF);
    logic [1:0] unused_resp;
    logic [31:0] unused_data;
    axi_access(1'b1, addr, data, 1'b0, 12'h0, order, strb, resp, unused_resp, unused_data);
  endtask

  task automatic axi_read(logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp);
    logic [1:0] unused_resp;
    axi_access(1'b0, 12'h0, 32'h0, 1'b1, addr, 0, 4'hF, unused_resp, resp, data);
  endtask

  task automatic reg_write(logic [11:0] addr, logic [31:0] data);
    logic [1:0] resp;
    axi_write(addr, data, resp);
    if (resp != RESP_OKAY) error($sformatf("write of 0x%03h answered %0d", addr, resp));
  endtask

  task automatic reg_read(logic [11:0] addr, output logic [31:0] data);
    logic [1:0] resp;
    axi_read(addr, data, resp);
    if (resp != RESP_OKAY) error($sformatf("read of 0x%03h answered %0d", addr, resp));
  endtask

  task automatic reg_expect(logic [11:0] addr, logic [31:0] mask, logic [31:0] value, string what);
    logic [31:0] data;
    reg_read(addr, data);
    if ((data & mask) != (value & mask)) error($sformatf("%s reads 0x%08h, expected 0x%08h under mask 0x%08h", what, data, value, mask));
  endtask

  // every partner forgets its link and fabric state, as the integration requires on a core reset
  task automatic reset_partners();
    partner_stream.delete();
    partner_replay.delete();
    partner_frees.delete();
    partner_grant_queue.delete();
    partner_offered = 1'b0;
    partner_pend_ptr = 0;
    partner_rot = 0;
    for (int p = 0; p < MAX_PATHS; p++) begin
      partner_path_off[p] = 1'b0;
      partner_out[p] = 0;
      partner_granted[p] = 0;
      partner_recv_g[p] = 0;
      partner_spent[p] = 0;
      partner_delivered[p] = 0;
      partner_delivered_last[p] = 0;
      tx_spent[p] = 0;
      block_grant_last[p] = 0;
      block_granted[p] = 0;
      rx_done_cost[p] = 0;
      awaited_tx[p].delete();
      awaited_rx[p].delete();
    end
    for (int g = 0; g < MAX_GROUPS; g++) begin
      partner_pending[g] = 1'b0;
      partner_changed[g] = -1;
      partner_sent[g] = 0;
      block_group_changed[g] = -1;
      block_group_sent[g] = cycle;
      block_group_late[g] = 1'b0;
    end
    tx_remaining = 0;
    reset_fabric();
  endtask

  task automatic reset_fabric();
    for (int p = 0; p < MAX_PATHS; p++) begin
      fab_credit[p] = 0;
      fab_returned[p] = 0;
      fab_consumed[p] = 0;
      emerged_cost[p] = 0;
    end
    tx_beat_packet = null;
    tx_beat_unfinished.delete();
    tx_beat_beat_last.delete();
    tx_beat_offered = 1'b0;
    rx_beat_remaining = 0;
  endtask

  // the divided clocks must run and div_phase count 0 to 3
  task automatic wait_divider_running();
    int seen = 0;
    for (int i = 0; i < 40; i++) begin
      @(cycle_done);
      if (div_phase == 2'd3) seen++;
    end
    if (seen == 0) fail_now("div_phase never reaches 3 after divider reset, so the divided clocks are taken as stopped");
  endtask

  task automatic wait_link_up();
    int waited = 0;
    while (!ll_tx_valid) begin
      @(cycle_done);
      waited++;
      if (waited > 300) fail_now("ll_tx_valid does not rise after reset");
    end
  endtask

  task automatic set_defaults();
    for (int p = 0; p < MAX_PATHS; p++) begin
      block_tx_alloc[p] = (p < num_paths) ? POOL_CREDITS / num_paths : 0;
      block_rx_alloc[p] = block_tx_alloc[p];
      tx_alloc_max[p] = block_tx_alloc[p];
      hop_of_path[p] = 11'(8 + p);
    end
    for (int h = 0; h < 2048; h++) path_of_hop[h] = -1;
    for (int p = 0; p < num_paths; p++) path_of_hop[8 + p] = p;
    block_tx_enable = 1'b1;
  endtask

  // full reset of every domain, then the link and register reads that every run starts with
  // a second test in the same run, with its own watchdog
  task automatic next_phase(string name);
    $display("bench: phase %s from cycle %0d", name, cycle);
    watchdog_base = cycle;
  endtask

  task automatic bring_up();
    logic [31:0] data;
    step = "bring-up";
    next_rst_div_n = 1'b0;
    next_rst_core_n = 1'b0;
    next_fab_rst_n = 1'b0;
    next_axil_aresetn = 1'b0;
    next_ll_tx_ready = 1'b1;
    wait_cycles(16);
    checks_on = 1'b1;
    wait_cycles(16);
    set_defaults();
    reset_partners();
    for (int p = 0; p < MAX_PATHS; p++) tx_alloc_max[p] = POOL_CREDITS;
    next_rst_div_n = 1'b1;
    next_rst_core_n = 1'b1;
    next_fab_rst_n = 1'b1;
    next_axil_aresetn = 1'b1;
    wait_divider_running();
    wait_link_up();
    reg_read(REG_PARAM, data);
    if (data[7:0] < 24 || data[7:0] > 48) fail_now($sformatf("PARAM reads %0d paths, outside 24 to 48", data[7:0]));
    num_paths = int'(data[7:0]);
    num_groups = (num_paths + 3) / 4;
    set_defaults();
    for (int p = 0; p < MAX_PATHS; p++) begin
      if (fab_returned[p] - fab_consumed[p] > tx_alloc_max[p])
        error($sformatf("path %0d holds %0d fabric credits after reset, above its allocation %0d", p, fab_returned[p] - fab_consumed[p], tx_alloc_max[p]));
      partner_alloc[p] = block_tx_alloc[p];
    end
    partner_regrant();
    $display("bench: %0d paths, link delay %0d core cycles, period %0.3f ns", num_paths, link_delay, period_ns);
  endtask

  // allocations written so that neither field's sum passes the pool on the way
  task automatic set_allocations(int tx_new[MAX_PATHS], int rx_new[MAX_PATHS]);
    for (int p = 0; p < num_paths; p++) begin
      int tx_low = tx_new[p] < block_tx_alloc[p] ? tx_new[p] : block_tx_alloc[p];
      int rx_low = rx_new[p] < block_rx_alloc[p] ? rx_new[p] : block_rx_alloc[p];
      if (tx_low != block_tx_alloc[p] || rx_low != block_rx_alloc[p]) begin
        reg_write(REG_PATH_ALLOC + 12'(4 * p), {16'h0, 8'(rx_low), 8'(tx_low)});
        block_tx_alloc[p] = tx_low;
        block_rx_alloc[p] = rx_low;
      end
    end
    for (int p = 0; p < num_paths; p++) begin
      if (tx_new[p] != block_tx_alloc[p] || rx_new[p] != block_rx_alloc[p]) begin
        if (tx_new[p] > tx_alloc_max[p]) tx_alloc_max[p] = tx_new[p];
        reg_write(REG_PATH_ALLOC + 12'(4 * p), {16'h0, 8'(rx_new[p]), 8'(tx_new[p])});
        block_tx_alloc[p] = tx_new[p];
        block_rx_alloc[p] = rx_new[p];
      end
    end
  endtask

  // credit that idle paths still hold after their allocation fell is spent with empty packets,
  // because the pools give it to other paths only once it is freed
  task automatic spend_stale_credit();
    wait_cycles(100);
    for (int p = 0; p < num_paths; p++) begin
      int extra_tx = fab_credit[p] - block_tx_alloc[p];
      int extra_link = int'(8'(partner_recv_g[p] - partner_spent[p])) - block_rx_alloc[p];
      int link_tx = partner_delivered[p] - tx_spent[p];
      // fabric credit beyond the link credit that the partner granted the path stays with the fabric
      if (extra_tx > link_tx) extra_tx = link_tx;
      if (extra_tx > 0) queue_tx(p, 0, extra_tx);
      if (extra_link > 0) queue_rx(p, 0, extra_link);
    end
    wait_idle(4000);
  endtask

  // the block's count reset: U, received G, own G and O of the path
  task automatic block_counts_cleared(int path);
    count_reset_until[path] = cycle + 300;
    count_reset_base[path] = rx_done_cost[path];
    tx_spent[path] = 0;
    partner_delivered[path] = 0;
    partner_delivered_last[path] = 0;
  endtask

  // the link partner's count reset, as receiver and as sender of the path
  task automatic partner_counts_cleared(int path);
    partner_granted[path] = 0;
    partner_out[path] = 0;
    partner_recv_g[path] = 0;
    partner_spent[path] = 0;
    partner_mark_group(path);
  endtask

  // both ends at once, for an idle path whose grants carry no credit
  task automatic forget_path_counts(int path);
    block_counts_cleared(path);
    partner_counts_cleared(path);
    foreach (partner_grant_queue[i]) if (partner_grant_queue[i].group == path / 4) partner_grant_queue[i].counts[8*(path%4) +: 8] = 8'h0;
  endtask

  // the interface's procedure: disable both ends, wait with the fabric taking packets, reset the
  // receiving end, wait, reset the sending end, enable both ends
  task automatic count_reset_procedure(int path, bit block_receives);
    logic [31:0] cfg = {21'h0, hop_of_path[path]};
    logic [31:0] data;
    reg_write(REG_PATH_CFG + 12'(4 * path), cfg);
    partner_path_off[path] = 1'b1;
    rx_beat_hold = 1'b0;
    wait_cycles(COUNT_RESET_WAIT);

    // receiving end
    if (block_receives) begin
      if (awaited_rx[path].size() != 0) error($sformatf("%0d packets of path %0d not taken by the fabric before the count reset", awaited_rx[path].size(), path));
      reg_read(REG_POOL, data);
      if (data[24:16] != 9'd256) error($sformatf("POOL shows %0d free receive blocks before the count reset, expected 256", data[24:16]));
      reg_expect(REG_PATH_LINK + 12'(4 * path), 32'hFF00_0000, {8'(block_granted[path] - rx_done_cost[path]), 24'h0},
                 $sformatf("PATH_LINK[%0d] outstanding before the count reset", path));
      reg_write(REG_PATH_CFG + 12'(4 * path), cfg | 32'h2_0000);
      block_counts_cleared(path);
    end else begin
      partner_counts_cleared(path);
    end
    foreach (grant_in_flight[i]) partner_stream.push_back(grant_in_flight[i]);
    grant_in_flight.delete();
    wait_cycles(COUNT_RESET_WAIT);

    // sending end
    if (block_receives) begin
      reg_expect(REG_PATH_LINK + 12'(4 * path), 32'hFFFF_0000, {8'(block_rx_alloc[path]), 8'(block_rx_alloc[path]), 16'h0},
                 $sformatf("PATH_LINK[%0d] own counts between the count resets", path));
      partner_counts_cleared(path);
    end else begin
      reg_write(REG_PATH_CFG + 12'(4 * path), cfg | 32'h2_0000);
      block_counts_cleared(path);
      reg_expect(REG_PATH_LINK + 12'(4 * path), 32'h0000_FFFF, 32'h0, $sformatf("PATH_LINK[%0d] sending counts after the count reset", path));
    end
    reg_write(REG_PATH_CFG + 12'(4 * path), cfg | 32'h1_0000);
    partner_path_off[path] = 1'b0;
    partner_regrant();
  endtask

  // a grant packet of the link partner with its present counts, kept off the link until released
  task automatic hold_partner_grant(int group);
    logic [31:0] counts = '0;
    logic [31:0] dword1;
    for (int i = 0; i < 4; i++)
      if (4 * group + i < num_paths) counts[8*i +: 8] = 8'(partner_granted[4 * group + i]);
    dword1 = {grant_check(counts, {16'h0, 8'(group)}), 16'h0, 8'(group)};
    grant_in_flight.delete();
    grant_in_flight.push_back('{data: make_header(4'd0, GRANT_HOPID, 9'd8), fill: 0, head: 1, first_data: 0, last_data: 0, last_grant: 0, good_grant: 0, is_grant: 1, group: group, counts: counts});
    grant_in_flight.push_back('{data: counts, fill: 0, head: 0, first_data: 0, last_data: 0, last_grant: 0, good_grant: 0, is_grant: 1, group: group, counts: counts});
    grant_in_flight.push_back('{data: dword1, fill: 0, head: 0, first_data: 0, last_data: 0, last_grant: 1, good_grant: 0, is_grant: 1, group: group, counts: counts});
  endtask

  // one setting for a list of paths, zero elsewhere, on the block and on the link partner
  task automatic allocate(int paths[$], int tx_share, int rx_share, int partner_share);
    int tx_new[MAX_PATHS];
    int rx_new[MAX_PATHS];
    for (int p = 0; p < MAX_PATHS; p++) begin
      tx_new[p] = 0;
      rx_new[p] = 0;
      partner_alloc[p] = 0;
    end
    foreach (paths[i]) begin
      tx_new[paths[i]] = tx_share;
      rx_new[paths[i]] = rx_share;
      partner_alloc[paths[i]] = partner_share;
    end
    set_allocations(tx_new, rx_new);
    partner_regrant();
    spend_stale_credit();
    spend_stale_credit();
  endtask

  task automatic queue_tx(int path, int length, int count);
    repeat (count) begin
      mtl_packet pkt = new(path, hop_of_path[path], length);
      fab_src[path].push_back(pkt);
    end
  endtask

  task automatic queue_rx(int path, int length, int count);
    repeat (count) begin
      mtl_packet pkt = new(path, hop_of_path[path], length);
      partner_src[path].push_back(pkt);
    end
  endtask

  function automatic int outstanding();
    int total = fab_src_raw.size() + partner_src_raw.size() + tx_beat_unfinished.size();
    for (int p = 0; p < MAX_PATHS; p++) begin
      total += fab_src[p].size() + partner_src[p].size() + awaited_rx[p].size();
      foreach (awaited_tx[p][k]) total += !awaited_tx[p][k].may_drop;
    end
    return total;
  endfunction

  function automatic int outstanding_rx();
    int total = partner_src_raw.size();
    for (int p = 0; p < num_paths; p++) total += partner_src[p].size() + awaited_rx[p].size();
    return total;
  endfunction

  task automatic wait_idle(int limit);
    int waited = 0;
    while (outstanding() > 0) begin
      @(cycle_done);
      waited++;
      if (waited > limit) begin
        for (int p = 0; p < num_paths; p++) begin
          if (fab_src[p].size() + awaited_tx[p].size() + partner_src[p].size() + awaited_rx[p].size() > 0)
            $display("  path %0d: %0d to send and %0d awaited on transmit, %0d to send and %0d awaited on receive, fabric credit %0d, link credit %0d and %0d (granted %0d)",
                     p, fab_src[p].size(), awaited_tx[p].size(), partner_src[p].size(), awaited_rx[p].size(), fab_credit[p],
                     int'(8'(partner_recv_g[p] - partner_spent[p])), partner_delivered[p] - tx_spent[p], partner_granted[p]);
        end
        fail_now($sformatf("traffic did not drain within %0d cycles", limit));
      end
    end
  endtask

  // mean cycles per packet over a window, from the first slot to the last
  // from header to header where the packet after the window has been seen, so that a window whose first
  // header is not in dword 0 is not charged the part slots at its two ends
  function automatic real window_cycles(ref packet_time_t times[$], input int first, input int count);
    if (first + count < times.size() && times[first + count].hdr_cycle >= 0)
      return real'(times[first + count].hdr_cycle - times[first].hdr_cycle) / real'(count);
    return real'(times[first + count - 1].end_cycle - times[first].hdr_cycle + 1) / real'(count);
  endfunction

  // the first window that starts a slot and holds no grant packet, else the first that starts a slot
  function automatic int window_start(ref packet_time_t times[$], input int from_cycle, input int count);
    for (int i = 0; i + count <= times.size(); i++)
      if (times[i].hdr_cycle >= from_cycle && times[i].hdr_dword == 0 && times[i + count - 1].end_cycle >= 0 &&
          times[i + count - 1].grant_dwords_after == times[i].grant_dwords_before) return i;
    for (int i = 0; i + count <= times.size(); i++)
      if (times[i].hdr_cycle >= from_cycle && times[i].hdr_dword == 0 && times[i + count - 1].end_cycle >= 0) return i;
    for (int i = 0; i + count <= times.size(); i++)
      if (times[i].hdr_cycle >= from_cycle && times[i + count - 1].end_cycle >= 0) return i;
    return -1;
  endfunction

  // link efficiency: the cycles the packets and grants need at one slot a cycle, and at one packet a cycle
  // from the scheduler, over the cycles taken
  function automatic real window_efficiency(ref packet_time_t times[$], input int first, input int count, input bit tx);
    int dwords = 0;
    int grants;
    int cycles = times[first + count - 1].end_cycle - times[first].hdr_cycle + 1;
    real ideal;
    for (int i = first; i < first + count; i++) dwords += 1 + payload_dwords(times[i].length);
    if (tx) grants = times[first + count - 1].grant_dwords_after - times[first].grant_dwords_after;
    else grants = times[first + count - 1].grant_dwords_after - times[first].grant_dwords_before;
    ideal = real'(dwords + grants) / 4.0;
    if (ideal < real'(count)) ideal = real'(count);
    return ideal / real'(cycles);
  endfunction

  task automatic clear_times();
    tx_times.delete();
    rx_times.delete();
    record_times = 1'b1;
  endtask

  // rate over the middle of the last phase, checked against a floor
  task automatic check_rate(string what, bit tx, int skip, real floor_value);
    int count;
    int first;
    real efficiency;
    real cpp;
    if (tx) count = tx_times.size() - 2 * skip;
    else count = rx_times.size() - 2 * skip;
    if (count < 8) begin
      error($sformatf("%s: only %0d packets to measure", what, count));
      return;
    end
    first = skip;
    if (tx) begin
      efficiency = window_efficiency(tx_times, first, count, 1'b1);
      cpp = window_cycles(tx_times, first, count);
    end else begin
      efficiency = window_efficiency(rx_times, first, count, 1'b0);
      cpp = window_cycles(rx_times, first, count);
    end
    $display("rate %s: %0d packets, %0.3f cycles per packet, %0.3f of the link", what, count, cpp, efficiency);
    if (efficiency < floor_value) error($sformatf("%s runs at %0.3f of the link, below %0.2f", what, efficiency, floor_value));
  endtask

  // vectors from the reference model

  logic [31:0] vectors[0:16383];

  function automatic void load_vectors(string file);
    for (int i = 0; i < 16384; i++) vectors[i] = 'x;
    $readmemh(file, vectors);
    if ($isunknown(vectors[0])) fail_now($sformatf("%s is missing or empty", file));
  endfunction

  // one packet from a vector list, starting at its header
  function automatic mtl_packet vector_packet(inout int index);
    logic [31:0] header;
    logic [10:0] hopid;
    mtl_packet pkt;
    header = vectors[index];
    hopid = header[27:17];
    pkt = new(path_of_hop[hopid], hopid, int'(header[16:8]));
    pkt.pdf = header[31:28];
    index++;
    foreach (pkt.payload[i]) begin
      pkt.payload[i] = vectors[index];
      index++;
    end
    return pkt;
  endfunction

  task automatic check_vectors();
    int count;
    int index;
    step = "model vectors";
    set_defaults();

    // header check
    load_vectors("tests/cases/hec_vectors.hex");
    count = int'(vectors[0]);
    for (int i = 1; i <= count; i++) begin
      logic [31:0] word = vectors[i];
      if (make_header(word[31:28], word[27:17], word[16:8]) != word)
        error($sformatf("bench HEC of header 0x%08h differs from the model", word));
    end

    // grant check code
    load_vectors("tests/cases/grant_vectors.hex");
    count = int'(vectors[0]);
    for (int i = 0; i < count; i++) begin
      logic [31:0] dword0 = vectors[1 + 2 * i];
      logic [31:0] dword1 = vectors[2 + 2 * i];
      if (grant_check(dword0, dword1[23:0]) != dword1[31:24])
        error($sformatf("bench grant check code of 0x%08h 0x%08h differs from the model", dword0, dword1));
    end

    // bench packer and slot parser against the reference packer
    check_pack_vectors("tests/cases/pack_single.hex");
    check_pack_vectors("tests/cases/pack_dense.hex");
    if (error_count > 0) fail_now("the bench disagrees with the reference model");
  endtask

  task automatic check_pack_vectors(string file);
    int limit;
    int packets;
    int slots;
    int index;
    mtl_packet list[$];
    load_vectors(file);
    limit = int'(vectors[0]);
    packets = int'(vectors[1]);
    slots = int'(vectors[2]);
    index = 3;
    repeat (packets) list.push_back(vector_packet(index));

    // packer
    partner_start_limit = limit;
    partner_fill_grants = 1'b0;
    foreach (list[i]) partner_src_raw.push_back(list[i]);
    for (int n = 0; n < slots; n++) begin
      partner_build_slot();
      for (int i = 0; i < 4; i++) begin
        logic [31:0] marks = vectors[index + 4];
        if (partner_slot[i].data != vectors[index + i] || partner_slot[i].fill != marks[i] || partner_slot[i].head != marks[4 + i])
          error($sformatf("%s: bench packer slot %0d dword %0d differs from the model", file, n, i));
      end
      index += 5;
    end
    if (partner_src_raw.size() != 0 || partner_stream.size() != 0) error($sformatf("%s: bench packer needs more slots than the model", file));

    // parser, with every packet expected in order
    index -= 5 * slots;
    foreach (list[i]) begin
      int path = list[i].path;
      awaited_tx[path].push_back(list[i]);
    end
    for (int p = 0; p < MAX_PATHS; p++) partner_delivered[p] = 1 << 20;
    for (int n = 0; n < slots; n++) begin
      logic [31:0] marks = vectors[index + 4];
      for (int i = 0; i < 4; i++) take_tx_dword(vectors[index + i], marks[i], marks[4 + i], i);
      index += 5;
    end
    for (int p = 0; p < MAX_PATHS; p++)
      if (awaited_tx[p].size() != 0) error($sformatf("%s: bench parser missed packets of path %0d", file, p));
    reset_partners();
    tx_packets = 0;
    partner_start_limit = 1;
    partner_fill_grants = 1'b1;
  endtask

  // building blocks of the runs

  function automatic int random_length();
    case ($urandom_range(5))
      0: return $urandom_range(0, 8);
      1: return $urandom_range(9, 32);
      2: return $urandom_range(33, 128);
      3: return $urandom_range(129, 256);
      4: return 256;
      default: return 4 * $urandom_range(0, 64);
    endcase
  endfunction

  task automatic queue_mixed(int paths[$], int count);
    repeat (count) begin
      queue_tx(paths[$urandom_range(paths.size() - 1)], random_length(), 1);
      queue_rx(paths[$urandom_range(paths.size() - 1)], random_length(), 1);
    end
  endtask

  task automatic measure(bit tx, int length, int window, string figure);
    int quiet = tx ? block_last_change + BLOCK_RECENT_MAX + 64 : partner_last_change + REFRESH_WINDOW + 64;
    real ideal = (length > 12) ? real'(payload_dwords(length) + 1) / 4.0 : 1.0;
    int warm = 32;
    int total;
    int first;
    step = figure;
    if (quiet > cycle) warm += int'(real'(quiet - cycle) / ideal);
    total = warm + window + 64;
    clear_times();
    if (tx) queue_tx(0, length, total);
    else queue_rx(0, length, total);
    wait_idle(int'(real'(total) * ideal * 3.0) + 4000);
    record_times = 1'b0;
    if (tx) first = window_start(tx_times, quiet, window);
    else first = window_start(rx_times, quiet, window);
    if (first < 0) begin
      error($sformatf("%s: fewer than %0d packets after the refresh window", figure, window));
      return;
    end
    if (tx) begin
      $display("window %s: packets %0d to %0d, cycles %0d to %0d, first header in dword %0d, %0d grant dwords inside", figure,
               first, first + window - 1, tx_times[first].hdr_cycle, tx_times[first + window - 1].end_cycle, tx_times[first].hdr_dword,
               tx_times[first + window - 1].grant_dwords_after - tx_times[first].grant_dwords_before);
      $display("FIGURE %s %0.4f", figure, window_cycles(tx_times, first, window));
    end else begin
      $display("window %s: packets %0d to %0d, cycles %0d to %0d, first header in dword %0d, %0d grant dwords inside", figure,
               first, first + window - 1, rx_times[first].hdr_cycle, rx_times[first + window - 1].end_cycle, rx_times[first].hdr_dword,
               rx_times[first + window - 1].grant_dwords_after - rx_times[first].grant_dwords_before);
      $display("FIGURE %s %0.4f", figure, window_cycles(rx_times, first, window));
    end
  endtask

  // a reset of the core or of the whole block, with the partners reset alongside
  task automatic hold_partners();
    partner_hold = 1'b1;
    tx_hold = 1'b1;
    fab_hold = 1'b1;
    next_ll_rx_valid = 1'b0;
    next_ll_tx_ready = 1'b0;
    next_fab_tx_valid = 1'b0;
    next_fab_rx_ready = 1'b0;
    fab_quiet_ticks = 1;
    link_quiet_until = cycle + 2;
    reset_partners();
    set_defaults();
    for (int p = 0; p < MAX_PATHS; p++) partner_alloc[p] = block_tx_alloc[p];
  endtask

  task automatic release_partners();
    partner_hold = 1'b0;
    tx_hold = 1'b0;
    fab_hold = 1'b0;
    tx_beat_offer_empty = 1'b1;
  endtask

  task automatic core_reset(int length, bit divider);
    if (divider) next_rst_div_n = 1'b0;
    else next_rst_core_n = 1'b0;
    hold_partners();
    wait_cycles(2);
    release_partners();
    wait_cycles(length - 2 > 0 ? length - 2 : 0);
  endtask

  task automatic after_core_reset();
    logic [31:0] data;
    logic [1:0] resp;

    // access in the first cycle after the reset ends, which answers OKAY at once
    axi_read(REG_ID, data, resp);
    if (resp != RESP_OKAY || data != ID_VALUE)
      error($sformatf("ID read %0d core edges after the reset ended reads 0x%08h with response %0d", axi_last_edge - core_release_edge, data, resp));
    wait_link_up();
    reg_expect(REG_CTRL, 32'h3, 32'h3, "CTRL after reset");
    reg_expect(REG_PATH_ALLOC, 32'hFFFF, {16'h0, 8'(POOL_CREDITS / num_paths), 8'(POOL_CREDITS / num_paths)}, "PATH_ALLOC[0] after reset");
    set_defaults();
    for (int p = 0; p < MAX_PATHS; p++) partner_alloc[p] = block_tx_alloc[p];
    partner_regrant();
  endtask

  task automatic fabric_reset(int ticks);
    wait_div4_ticks(1);
    next_fab_rst_n = 1'b0;
    fab_hold = 1'b1;
    next_fab_tx_valid = 1'b0;
    next_fab_rx_ready = 1'b0;
    fab_quiet_ticks = 1;
    fab_resets++;

    // transmit packets not fully sent are lost, and the last beat may be lost in the gearbox
    foreach (tx_beat_unfinished[i]) begin
      mtl_packet pkt = tx_beat_unfinished[i];
      if (pkt.path >= 0) begin
        for (int k = 0; k < awaited_tx[pkt.path].size(); k++) begin
          if (awaited_tx[pkt.path][k] == pkt) begin
            awaited_tx[pkt.path].delete(k);
            break;
          end
        end
      end
    end

    // packets that end in the last seven lanes taken may still be in the gearbox or the lane register
    tx_lost_first = -1;
    tx_kept_last = -1;
    for (int p = 0; p < num_paths; p++)
      foreach (awaited_tx[p][k]) if (awaited_tx[p][k].end_lane >= tx_lanes_taken - FABRIC_RESET_LANES) awaited_tx[p][k].may_drop = 1'b1;

    // the fabric forgets a receive packet that it had begun to take, and every other receive packet is kept
    if (rx_beat_remaining > 0 && path_of_hop[rx_beat_hop] >= 0) begin
      void'(awaited_rx[path_of_hop[rx_beat_hop]].pop_front());
      rx_dropped++;
    end
    reset_fabric();
    rx_after_reset = 1'b1;
    for (int p = 0; p < MAX_PATHS; p++) tx_alloc_max[p] = block_tx_alloc[p];
    wait_div4_ticks(1);
    fab_hold = 1'b0;
    tx_beat_offer_empty = 1'b1;
    wait_div4_ticks(ticks);
    next_fab_rst_n = 1'b1;
  endtask

  // after the traffic of a fabric reset drains, a packet still awaited that may be lost was lost
  task automatic settle_fabric_reset(string what);
    int kept = 0;
    wait_cycles(500);
    for (int p = 0; p < num_paths; p++) begin
      while (awaited_tx[p].size() > 0 && awaited_tx[p][0].may_drop) tx_packet_lost(awaited_tx[p].pop_front());
      foreach (awaited_tx[p][k]) awaited_tx[p][k].may_drop = 1'b0;
    end
    $display("%s: %0d transmit packets lost, %0d receive packet cut, the last kept packet %0d and the first lost %0d in fabric order",
             what, tx_dropped, rx_dropped, tx_kept_last, tx_lost_first);
    if (tx_lost_first >= 0 && tx_lost_first < tx_kept_last)
      error($sformatf("transmit packet %0d was lost to the fabric reset while the later packet %0d was kept", tx_lost_first, tx_kept_last));
  endtask

  // a write whose handshake is followed by axil_aresetn sampled low on the given clk_div2 edge after it
  task automatic abandoned_write(logic [11:0] addr, logic [31:0] value, int edges);
    axi_ready_percent = 100;
    axi_do_write = 1'b1;
    axi_do_read = 1'b0;
    axi_waddr = addr;
    axi_wdata = value;
    axi_wstrb = 4'hF;
    axi_order = 0;
    axi_done = 1'b0;
    axi_go = 1'b1;
    while (!(axi_busy && !axi_aw_left && !axi_w_left)) @(cycle_done);
    repeat (edges - 1) wait_div2_tick();
    next_axil_aresetn = 1'b0;
    axil_abandon();
    axi_ready_percent = 0;
    wait_cycles(8);
    wait_div2_tick();
    if (axil_low_edge - axi_last_request_edge() != 2 * edges)
      error($sformatf("axil_aresetn sampled low %0d core edges after the write handshake, expected %0d", axil_low_edge - axi_last_request_edge(), 2 * edges));
    next_axil_aresetn = 1'b1;
  endtask

  task automatic check_counter(logic [11:0] addr, logic [31:0] mask, int expected, string what);
    reg_expect(addr, mask, expected, what);
    reg_write(addr, 32'h0);
    reg_expect(addr, mask, 0, {what, " after a write"});
  endtask

  // runs

  task automatic test_workload();
    int paths[$] = '{0};
    watchdog_cycles = 160000;
    bring_up();
    step = "allocate";
    allocate(paths, POOL_CREDITS, POOL_CREDITS, POOL_CREDITS);
    measure(1'b1, 256, 1000, "tx_cycles_per_packet_256");
    measure(1'b0, 256, 1000, "rx_cycles_per_packet_256");
    measure(1'b1, 12, 1000, "tx_cycles_per_packet_short");
    measure(1'b0, 12, 1000, "rx_cycles_per_packet_short");
    step = "full duplex";
    for (int i = 0; i < 100; i++) begin
      queue_tx(0, 256, 1);
      queue_rx(0, 256, 1);
      queue_tx(0, 12, 4);
      queue_rx(0, 12, 4);
    end
    wait_idle(20000);

    // a 256-byte packet from the link partner, from its header slot on ll_rx until the block's grant has
    // given the credit back to the partner, with the fabric ready
    step = "credit round trip";
    wait_cycles(300);
    begin
      int credit = int'(8'(partner_recv_g[0] - partner_spent[0]));
      int receive_loop;
      int send_turn = -1;
      rx_header_taken = -1;
      queue_rx(0, 256, 1);
      while (rx_header_taken < 0) wait_cycles(1);
      for (int i = 0; i < 1000 && int'(8'(partner_recv_g[0] - partner_spent[0])) < credit; i++) wait_cycles(1);
      receive_loop = cycle - rx_header_taken;

      // the block as sender: from the grant packet taken on ll_rx to the header of the packet that it lets go
      partner_path_off[0] = 1'b1;
      queue_tx(0, 12, partner_delivered[0] - tx_spent[0] + 1);
      wait_cycles(400);
      clear_times();
      rx_grant_taken = -1;
      partner_path_off[0] = 1'b0;
      partner_regrant();
      for (int i = 0; i < 1000 && send_turn < 0; i++) begin
        wait_cycles(1);
        if (rx_grant_taken >= 0 && tx_times.size() > 0) send_turn = tx_times[0].hdr_cycle - rx_grant_taken;
      end
      record_times = 1'b0;
      wait_idle(4000);
      $display("credit round trip at link delay %0d: %0d cycles from a 256-byte packet's header slot on ll_rx to its credit back at the link partner, %0d cycles from a grant slot on ll_rx to the header it frees on ll_tx",
               link_delay, receive_loop, send_turn);
      if (receive_loop >= 1000 || send_turn < 0) error("the credit round trip was not measured");
    end
  endtask

  task automatic test_sizes();
    int paths[$] = '{0};
    int sizes[6] = '{0, 4, 8, 20, 68, 256};
    int counts[6] = '{300, 300, 300, 250, 120, 60};
    watchdog_cycles = 40000;
    bring_up();
    allocate(paths, POOL_CREDITS, POOL_CREDITS, POOL_CREDITS);
    foreach (sizes[i]) begin
      step = $sformatf("%0d bytes", sizes[i]);
      clear_times();
      queue_tx(0, sizes[i], counts[i]);
      queue_rx(0, sizes[i], counts[i]);
      wait_idle(20000);
      check_rate($sformatf("transmit %0d bytes", sizes[i]), 1'b1, 8, 0.9);
      check_rate($sformatf("receive %0d bytes", sizes[i]), 1'b0, 8, 0.9);
    end
  endtask

  task automatic test_short();
    int one[$] = '{0};
    int two[$] = '{0, 1};
    watchdog_cycles = 40000;
    bring_up();
    allocate(one, POOL_CREDITS, POOL_CREDITS, POOL_CREDITS);

    step = "one-way transmit";
    clear_times();
    queue_tx(0, 12, 600);
    wait_idle(6000);
    check_rate("one-way transmit 12 bytes", 1'b1, 16, 0.9);

    step = "one-way receive";
    clear_times();
    queue_rx(0, 12, 600);
    wait_idle(6000);
    check_rate("one-way receive 12 bytes", 1'b0, 16, 0.9);

    step = "full duplex";
    clear_times();
    queue_tx(0, 12, 600);
    queue_rx(0, 12, 600);
    wait_idle(6000);
    check_rate("full-duplex transmit 12 bytes", 1'b1, 16, 0.9);
    check_rate("full-duplex receive 12 bytes", 1'b0, 16, 0.9);

    step = "back-to-back 24 bytes";
    clear_times();
    queue_tx(0, 24, 400);
    queue_rx(0, 24, 400);
    wait_idle(6000);
    check_rate("transmit 24 bytes", 1'b1, 16, 0.9);
    check_rate("receive 24 bytes", 1'b0, 16, 0.9);

    step = "two paths alternating";
    allocate(two, POOL_CREDITS / 2, POOL_CREDITS / 2, POOL_CREDITS / 2);
    clear_times();
    for (int i = 0; i < 200; i++) begin
      queue_tx(0, 24, 1);
      queue_tx(1, 24, 1);
      queue_rx(0, 24, 1);
      queue_rx(1, 24, 1);
    end
    wait_idle(6000);
    check_rate("transmit 24 bytes on two paths", 1'b1, 16, 0.9);
    check_rate("receive 24 bytes on two paths", 1'b0, 16, 0.9);
  endtask

  task automatic test_stalls();
    int paths[$] = '{0, 1, 2, 3, 4, 5, 6, 7};
    watchdog_cycles = 60000;
    bring_up();
    allocate(paths, 16, 16, 16);
    step = "random stalls";
    tx_stall_percent = 30;
    rx_beat_stall_percent = 30;
    tx_beat_gap_percent = 15;
    partner_gap_percent = 15;
    partner_start_limit = 0;
    axi_ready_percent = 40;
    queue_mixed(paths, 700);
    wait_idle(50000);
    $display("stalls: %0d transmit and %0d receive packets, %0d ll_tx stall cycles", tx_packets, rx_packets, tx_stall_cycles);
    tx_stall_percent = 0;
    rx_beat_stall_percent = 0;
    reg_expect(REG_HEC_ERRORS, 32'hFFFF, 0, "HEC_ERRORS");
    reg_expect(REG_GRANT_ERRORS, 32'hFFFF, 0, "GRANT_ERRORS");
    reg_expect(REG_DROPS, 32'hFFFF_FFFF, 0, "DROPS");
  endtask

  task automatic test_resets();
    int paths[$] = '{0, 1, 2, 3};
    logic [31:0] data;
    logic [1:0] resp;
    int release_cycle;
    watchdog_cycles = 60000;
    bring_up();
    allocate(paths, 32, 32, 32);

    // core reset in mid-traffic, with accesses that must answer SLVERR
    step = "rst_core_n";
    queue_mixed(paths, 150);
    wait_cycles(800);
    core_reset(4, 1'b0);
    axi_read(REG_ID, data, resp);
    if (resp != RESP_SLVERR) error($sformatf("read in core reset answered %0d", resp));
    axi_write(REG_PATH_CFG + 12'(4 * (num_paths - 1)), 32'h0, resp);
    if (resp != RESP_SLVERR) error($sformatf("write in core reset answered %0d", resp));

    // a read whose handshake is one core edge after the release answers SLVERR, and one two edges after answers OKAY
    for (int k = 1; k >= 0; k--) begin
      if (k == 0) begin
        core_reset(4, 1'b0);
        wait_cycles(4);
      end
      while (div_phase != 2'd0) wait_cycles(1);
      fork
        axi_read(REG_ID, data, resp);
        begin
          wait_cycles(k);
          next_rst_core_n = 1'b1;
        end
      join
      $display("read with its handshake %0d core edges after the core reset ended answered %0d", axi_last_edge - core_release_edge, resp);
      if (axi_last_edge - core_release_edge != 2 - k) error($sformatf("read handshake %0d core edges after the release, expected %0d", axi_last_edge - core_release_edge, 2 - k));
      after_core_reset();
    end
    reg_expect(REG_PATH_CFG + 12'(4 * (num_paths - 1)), 32'h3_07FF, 32'h1_0000 | (8 + num_paths - 1), "PATH_CFG after a write answered SLVERR");
    allocate(paths, 32, 32, 32);
    wait_idle(30000);

    // one-cycle core reset pulse
    step = "rst_core_n pulse";
    queue_mixed(paths, 100);
    wait_cycles(700);
    next_rst_core_n = 1'b0;
    hold_partners();
    wait_cycles(1);
    next_rst_core_n = 1'b1;
    wait_cycles(1);
    release_partners();
    after_core_reset();
    allocate(paths, 32, 32, 32);
    wait_idle(30000);

    // core reset while a write response waits to be taken, which must leave it as it was
    step = "rst_core_n with a write response waiting";
    axi_ready_percent = 100;
    axi_do_write = 1'b1;
    axi_do_read = 1'b0;
    axi_waddr = REG_CTRL;
    axi_wdata = 32'h3;
    axi_wstrb = 4'hF;
    axi_order = 0;
    axi_done = 1'b0;
    axi_go = 1'b1;
    while (!axil_bvalid) @(cycle_done);
    core_reset(4, 1'b0);
    wait_cycles(8);
    axi_ready_percent = 0;
    while (!axi_done) @(cycle_done);
    if (axi_bresp != RESP_OKAY) error($sformatf("write answered %0d after a core reset while its response waited", axi_bresp));
    next_rst_core_n = 1'b1;
    after_core_reset();
    allocate(paths, 32, 32, 32);
    wait_idle(30000);

    // fabric reset alone, with link traffic going on
    step = "fab_rst_n";
    queue_mixed(paths, 150);
    wait_cycles(800);
    fabric_reset(3);
    wait_idle(30000);
    settle_fabric_reset("fab_rst_n in traffic");

    // control port reset with a read waiting for its response
    step = "axil_aresetn";
    reg_write(REG_PATH_CFG + 12'(4 * (num_paths - 1)), 32'h1_0123);
    path_of_hop[8 + num_paths - 1] = -1;
    path_of_hop[11'h123] = num_paths - 1;
    hop_of_path[num_paths - 1] = 11'h123;
    queue_mixed(paths, 100);
    wait_cycles(400);
    axi_ready_percent = 100;
    axi_do_write = 1'b0;
    axi_do_read = 1'b1;
    axi_raddr = REG_ID;
    axi_done = 1'b0;
    axi_go = 1'b1;
    wait_cycles(24);
    wait_div2_tick();
    next_axil_aresetn = 1'b0;
    axil_abandon();
    axi_ready_percent = 0;
    wait_cycles(8);
    wait_div2_tick();
    next_axil_aresetn = 1'b1;
    reg_expect(REG_PATH_CFG + 12'(4 * (num_paths - 1)), 32'h3_07FF, 32'h1_0123, "PATH_CFG after the control port reset");
    wait_idle(30000);

    // divider reset: the whole block, with the divided clocks restarting in a fixed phase
    step = "rst_div_n";
    queue_mixed(paths, 150);
    wait_cycles(800);
    core_reset(24, 1'b1);
    next_rst_div_n = 1'b1;
    wait_cycles(1);
    release_cycle = cycle;
    // cycle 0 still counts, then the dividers stop for a cycle and restart in phase 0
    for (int k = 1; k <= 6; k++) begin
      logic [1:0] want;
      want = (k == 1) ? phase_seen + 2'd1 : 2'(k >= 3 ? k - 3 : 0);
      wait_cycles(1);
      if (phase_seen != want)
        error($sformatf("div_phase is %0d in cycle %0d after divider reset ends, expected %0d", phase_seen, k - 1, want));
    end
    after_core_reset();
    allocate(paths, 32, 32, 32);
    wait_idle(30000);
  endtask

  task automatic test_fab_reset();
    int one[$] = '{0};
    int tx_new[MAX_PATHS];
    int rx_new[MAX_PATHS];
    logic [31:0] data;
    int stored = 0;
    int stored_blocks = 0;
    watchdog_cycles = 30000;
    bring_up();

    // path 0 holds transmit packets without link credit, path 1 carries traffic
    for (int p = 0; p < MAX_PATHS; p++) begin
      tx_new[p] = 0;
      rx_new[p] = 0;
      partner_alloc[p] = 0;
    end
    tx_new[0] = 16;
    rx_new[0] = 16;
    tx_new[1] = 32;
    rx_new[1] = 32;
    partner_alloc[1] = 32;
    set_allocations(tx_new, rx_new);
    partner_regrant();
    spend_stale_credit();
    step = "use the link credit of path 0";
    queue_tx(0, 64, int'(8'(partner_granted[0])));
    queue_tx(1, 256, 20);
    wait_idle(8000);

    step = "store packets";
    rx_beat_hold = 1'b1;
    queue_tx(0, 200, 5);
    queue_rx(0, 100, 6);
    wait_cycles(600);
    for (int i = 0; i < awaited_tx[0].size(); i++) begin
      stored += awaited_tx[0][i].cost();
      stored_blocks += (awaited_tx[0][i].length + 63) / 64;
    end
    if (stored != 10) error($sformatf("path 0 stores %0d credits, expected 10", stored));
    reg_read(REG_POOL, data);
    if (data[8:0] != 9'(256 - stored_blocks)) error($sformatf("POOL shows %0d free transmit blocks, expected %0d", data[8:0], 256 - stored_blocks));

    step = "fabric reset";
    fabric_reset(3);
    wait_div4_ticks(40);
    for (int p = 0; p < num_paths; p++) begin
      int expected = block_tx_alloc[p] - (p == 0 ? stored : 0);
      if (fab_returned[p] != expected)
        error($sformatf("path %0d got %0d fabric credits after fabric reset, expected %0d", p, fab_returned[p], expected));
    end

    step = "release stored packets";
    for (int i = 0; i < awaited_tx[0].size(); i++) awaited_tx[0][i].may_drop = 1'b0;
    partner_alloc[0] = 16;
    partner_regrant();
    rx_beat_hold = 1'b0;
    wait_idle(8000);
    if (tx_dropped != 0) error($sformatf("%0d stored transmit packets lost", tx_dropped));
    wait_div4_ticks(20);
    if (fab_returned[0] - fab_consumed[0] != block_tx_alloc[0])
      error($sformatf("path 0 holds %0d fabric credits at rest, expected %0d", fab_returned[0] - fab_consumed[0], block_tx_alloc[0]));
  endtask

  task automatic test_hec();
    int tx_new[MAX_PATHS];
    int rx_new[MAX_PATHS];
    int slots;
    int packets;
    int hec_expected;
    int grant_expected;
    int spent[2];
    int index;
    int lost;
    logic [31:0] data;
    watchdog_cycles = 140000;
    bring_up();
    for (int p = 0; p < MAX_PATHS; p++) begin
      tx_new[p] = (p == 2 || p == 3) ? 64 : 0;
      rx_new[p] = (p == 0 || p == 1) ? 64 : 0;
      partner_alloc[p] = tx_new[p];
    end
    set_allocations(tx_new, rx_new);
    partner_regrant();
    spend_stale_credit();

    // the model's stream with damaged headers, under full transmit traffic
    step = "model stream";
    load_vectors("tests/cases/hec_stream.hex");
    slots = int'(vectors[0]);
    packets = int'(vectors[1]);
    hec_expected = int'(vectors[2]);
    grant_expected = int'(vectors[3]);
    spent[0] = int'(vectors[4]);
    spent[1] = int'(vectors[5]);
    queue_tx(2, 256, 60);
    queue_tx(3, 256, 60);
    for (int i = 0; i < 2000 && !(partner_credit_ok(0, spent[0]) && partner_credit_ok(1, spent[1])); i++) wait_cycles(1);
    if (!(partner_credit_ok(0, spent[0]) && partner_credit_ok(1, spent[1]))) fail_now("the block grants too little receive credit for the stream");
    partner_spent[0] += 8'(spent[0]);
    partner_spent[1] += 8'(spent[1]);
    index = 6;
    for (int n = 0; n < slots; n++) begin
      partner_replay.push_back({vectors[index + 4][7:0], vectors[index + 3], vectors[index + 2], vectors[index + 1], vectors[index]});
      index += 5;
    end
    repeat (packets) begin
      mtl_packet pkt = vector_packet(index);
      awaited_rx[pkt.path].push_back(pkt);
    end
    wait_idle(20000);
    check_counter(REG_HEC_ERRORS, 32'hFFFF, hec_expected, "HEC_ERRORS after the model stream");
    check_counter(REG_GRANT_ERRORS, 32'hFFFF, grant_expected, "GRANT_ERRORS after the model stream");
    reg_expect(REG_PATH_LINK + 12'(4 * 20), 32'h0000_FF00, {16'h0, 8'(partner_granted[20]), 8'h0}, "PATH_LINK[20] after damaged grants");

    // damage injected by the bench in mid-slot, under traffic in both directions
    step = "live damage";
    partner_inject_hec = 4;
    partner_injected = 0;
    queue_tx(2, 256, 40);
    queue_tx(3, 128, 40);
    for (int i = 0; i < 120; i++) queue_rx(i % 2, random_length() % 129, 1);
    wait_idle(20000);
    if (partner_injected != 4) error($sformatf("only %0d headers damaged", partner_injected));
    check_counter(REG_HEC_ERRORS, 32'hFFFF, partner_injected, "HEC_ERRORS after live damage");

    // packets cut short by the next header or by fill, whose blocks go back to the pool undelivered
    step = "cut packets";
    partner_inject_cut = 4;
    partner_cut = 0;
    queue_tx(2, 256, 20);
    for (int i = 0; i < 60; i++) queue_rx(i % 2, (i % 3 == 0) ? 4 * $urandom_range(24, 64) : random_length() % 129, 1);
    wait_idle(20000);
    if (partner_cut != 4) error($sformatf("only %0d packets cut", partner_cut));
    check_counter(REG_HEC_ERRORS, 32'hFFFF, partner_cut, "HEC_ERRORS after cut packets");
    reg_read(REG_POOL, data);
    if (data[24:16] != 9'd256) error($sformatf("POOL reads %0d free receive blocks after cut packets, expected 256", data[24:16]));

    // count reset of path 0 at both ends gives back the credit that the lost packets held
    step = "count reset";
    lost = block_rx_alloc[0] - int'(8'(partner_recv_g[0] - partner_spent[0]));
    $display("path 0 has %0d receive credits lost to damaged headers and cut packets", lost);
    if (lost <= 0) error("no receive credit of path 0 is held by lost packets");
    count_reset_procedure(0, 1'b1);
    for (int i = 0; i < 1000 && block_grant_last[0] != 8'(block_rx_alloc[0]); i++) wait_cycles(1);
    if (block_grant_last[0] != 8'(block_rx_alloc[0]))
      error($sformatf("path 0 grant count is %0d after count reset, expected the allocation %0d", block_grant_last[0], block_rx_alloc[0]));
    wait_cycles(2 * link_delay + 20);
    reg_expect(REG_PATH_LINK, 32'hFFFF_FFFF, {8'(block_rx_alloc[0]), 8'(block_rx_alloc[0]), 8'(partner_granted[0]), 8'h0}, "PATH_LINK[0] after count reset");
    pool_check_on = 1'b1;
    if (!partner_credit_ok(0, block_rx_alloc[0])) error("path 0 has less than its allocation after count reset");
    queue_rx(0, 12, 64);
    wait_idle(4000);

    // the block sends on path 4, and a grant of the link partner from before its count reset is
    // still on the link when that reset is written
    step = "count reset with a grant in flight";
    tx_new[3] = 32;
    tx_new[4] = 32;
    rx_new[0] = 32;
    rx_new[8] = 32;
    partner_alloc[3] = 32;
    partner_alloc[4] = 32;
    set_allocations(tx_new, rx_new);
    partner_regrant();
    spend_stale_credit();
    queue_tx(4, 64, 40);
    wait_idle(4000);
    hold_partner_grant(1);
    $display("grant for group 1 held in flight with count %0d for path 4", partner_granted[4]);
    count_reset_procedure(4, 1'b0);
    for (int i = 0; i < 1000 && partner_delivered[4] != partner_granted[4]; i++) wait_cycles(1);
    reg_expect(REG_PATH_LINK + 12'(4 * 4), 32'h0000_FFFF, {16'h0, 8'(partner_granted[4]), 8'h0}, "PATH_LINK[4] after the count reset");
    queue_tx(4, 64, 40);
    wait_idle(4000);
    wait_cycles(300);
    reg_expect(REG_PATH_LINK + 12'(4 * 4), 32'h0000_FFFF, {16'h0, 8'(partner_granted[4]), 8'(tx_spent[4])}, "PATH_LINK[4] after traffic");

    // packets of path 8 are stored behind a stalled fabric when the procedure starts
    step = "count reset with packets stored";
    rx_beat_hold = 1'b1;
    queue_rx(8, 100, 12);
    for (int i = 0; i < 2000 && partner_src[8].size() > 0; i++) wait_cycles(1);
    wait_cycles(300);
    reg_read(REG_POOL, data);
    if (awaited_rx[8].size() != 12 || data[24:16] > 9'd237)
      error($sformatf("%0d packets of path 8 stored with %0d free receive blocks, expected 12 and at most 237", awaited_rx[8].size(), data[24:16]));
    count_reset_procedure(8, 1'b1);
    for (int i = 0; i < 1000 && partner_recv_g[8] != 8'(block_rx_alloc[8]); i++) wait_cycles(1);
    if (partner_recv_g[8] != 8'(block_rx_alloc[8]))
      error($sformatf("the link partner holds count %0d for path 8 after the count reset, the block granted %0d", partner_recv_g[8], block_rx_alloc[8]));
    rx_beat_stall_percent = 30;
    queue_rx(8, 100, 40);
    wait_idle(4000);
    rx_beat_stall_percent = 0;
    wait_cycles(100);
    reg_expect(REG_PATH_LINK + 12'(4 * 8), 32'hFF00_0000, {8'(block_rx_alloc[8]), 24'h0}, "PATH_LINK[8] outstanding at rest");
    reg_read(REG_POOL, data);
    if (data[24:16] != 9'd256) error($sformatf("POOL shows %0d free receive blocks at rest, expected 256", data[24:16]));
  endtask

  task automatic test_axil();
    logic [31:0] data;
    logic [1:0] resp;
    logic [1:0] bresp;
    logic [31:0] unmapped[$];
    int last;
    int drops_link = 0;
    int drops_fabric = 0;
    watchdog_cycles = 60000;
    bring_up();
    last = num_paths - 1;
    wait_cycles(400);

    // reset values
    step = "reset values";
    reg_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
    reg_expect(REG_PARAM, 32'hFF, num_paths, "PARAM");
    reg_expect(REG_CTRL, 32'h3, 32'h3, "CTRL");
    reg_expect(REG_HEC_ERRORS, 32'hFFFF, 0, "HEC_ERRORS");
    reg_expect(REG_GRANT_ERRORS, 32'hFFFF, 0, "GRANT_ERRORS");
    reg_expect(REG_DROPS, 32'hFFFF_FFFF, 0, "DROPS");
    reg_expect(REG_POOL, 32'h01FF_01FF, 32'h0100_0100, "POOL");
    for (int p = 0; p < num_paths; p++) begin
      int share = POOL_CREDITS / num_paths;
      reg_expect(REG_PATH_CFG + 12'(4 * p), 32'h3_07FF, 32'h1_0000 | (8 + p), $sformatf("PATH_CFG[%0d]", p));
      reg_expect(REG_PATH_ALLOC + 12'(4 * p), 32'hFFFF, {16'h0, 8'(share), 8'(share)}, $sformatf("PATH_ALLOC[%0d]", p));
      reg_expect(REG_PATH_LINK + 12'(4 * p), 32'hFFFF_FFFF, {8'(share), 8'(share), 8'(partner_granted[p]), 8'h0}, $sformatf("PATH_LINK[%0d]", p));
    end

    // access types
    step = "access types";
    reg_write(REG_ID, 32'h0);
    reg_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after a write");
    reg_write(REG_PARAM, 32'h0);
    reg_expect(REG_PARAM, 32'hFF, num_paths, "PARAM after a write");
    reg_write(REG_POOL, 32'h0);
    reg_expect(REG_POOL, 32'h01FF_01FF, 32'h0100_0100, "POOL after a write");
    reg_write(REG_PATH_LINK, 32'h0);
    reg_expect(REG_PATH_LINK, 32'hFFFF_FFFF, {8'(POOL_CREDITS / num_paths), 8'(POOL_CREDITS / num_paths), 8'(partner_granted[0]), 8'h0}, "PATH_LINK[0] after a write");
    reg_write(REG_CTRL, 32'h2);
    reg_expect(REG_CTRL, 32'h3, 32'h2, "CTRL");
    reg_write(REG_CTRL, 32'h3);
    // a raised allocation is returned to the fabric, which may hold it after the allocation falls again
    if (tx_alloc_max[last] < 3) tx_alloc_max[last] = 3;
    reg_write(REG_PATH_ALLOC + 12'(4 * last), 32'h0000_0203);
    reg_expect(REG_PATH_ALLOC + 12'(4 * last), 32'hFFFF, 32'h0203, "PATH_ALLOC written");
    reg_write(REG_PATH_ALLOC + 12'(4 * last), {16'h0, 8'(POOL_CREDITS / num_paths), 8'(POOL_CREDITS / num_paths)});

    // write channel orders, strobes and a count reset on an idle disabled path
    axi_write(REG_PATH_CFG + 12'(4 * last), 32'h0000_0155, resp, 1);
    reg_expect(REG_PATH_CFG + 12'(4 * last), 32'h3_07FF, 32'h0155, "PATH_CFG written address first");
    axi_write(REG_PATH_CFG + 12'(4 * last), 32'h0000_02AA, resp, 2);
    reg_expect(REG_PATH_CFG + 12'(4 * last), 32'h3_07FF, 32'h02AA, "PATH_CFG written data first");
    axi_write(REG_PATH_CFG + 12'(4 * last), 32'h0002_0333, resp, 0, 4'h1);
    forget_path_counts(last);
    reg_expect(REG_PATH_CFG + 12'(4 * last), 32'h3_07FF, 32'h0333, "PATH_CFG written with one strobe");
    axi_ready_percent = 60;
    axi_access(1'b1, REG_PATH_CFG + 12'(4 * last), 32'h0000_0444, 1'b1, REG_PATH_CFG + 12'(4 * last), 0, 4'hF, bresp, resp, data);
    if (bresp != RESP_OKAY || resp != RESP_OKAY || data[10:0] != 11'h444)
      error($sformatf("same-cycle write and read returned 0x%08h with responses %0d and %0d", data, bresp, resp));
    axi_ready_percent = 0;
    reg_write(REG_PATH_CFG + 12'(4 * last), 32'h1_0000 | (8 + last));

    // a read waits while a write has its address and no data
    step = "read behind a write without data";
    axi_w_gate = 1'b1;
    if (tx_alloc_max[last] < 5) tx_alloc_max[last] = 5;
    fork
      axi_access(1'b1, REG_PATH_ALLOC + 12'(4 * last), 32'h0000_0405, 1'b1, REG_PATH_ALLOC + 12'(4 * last), 1, 4'hF, bresp, resp, data);
      begin
        int answered = 0;
        while (axi_ar_left || axi_aw_left) wait_cycles(1);
        repeat (60) begin
          wait_cycles(1);
          if (axil_rvalid) answered++;
        end
        if (answered != 0) error($sformatf("the read answered in %0d cycles while the write waited for its data", answered));
        axi_w_gate = 1'b0;
      end
    join
    if (bresp != RESP_OKAY || resp != RESP_OKAY || data[15:0] != 16'h0405)
      error($sformatf("read behind a write without data returned 0x%08h with responses %0d and %0d", data, bresp, resp));

    // a write that axil_aresetn abandons takes effect once its request has left the port
    step = "write abandoned by axil_aresetn";
    for (int edges = 1; edges <= 2; edges++) begin
      logic [31:0] value = 32'h0000_0600 + 32'(edges);
      abandoned_write(REG_PATH_ALLOC + 12'(4 * last), value, edges);
      $display("write abandoned by axil_aresetn sampled low %0d clk_div2 edges after its handshake", edges);
      reg_expect(REG_PATH_ALLOC + 12'(4 * last), 32'hFFFF, edges == 1 ? 32'h0405 : value,
                 $sformatf("PATH_ALLOC after a write abandoned %0d clk_div2 edges after its handshake", edges));
    end
    reg_write(REG_PATH_ALLOC + 12'(4 * last), {16'h0, 8'(POOL_CREDITS / num_paths), 8'(POOL_CREDITS / num_paths)});

    // unmapped addresses
    step = "DECERR";
    unmapped = '{32'h00C, 32'h020, 32'h0FC, 32'h100 + 4 * num_paths, 32'h1FC, 32'h200 + 4 * num_paths,
                 32'h300 + 4 * num_paths, 32'h400, 32'hFFC};
    foreach (unmapped[i]) begin
      axi_read(unmapped[i][11:0], data, resp);
      if (resp != RESP_DECERR) error($sformatf("read of 0x%03h answered %0d", unmapped[i], resp));
      axi_write(unmapped[i][11:0], 32'h0, resp);
      if (resp != RESP_DECERR) error($sformatf("write of 0x%03h answered %0d", unmapped[i], resp));
    end
    reg_expect(REG_PATH_CFG + 12'(4 * last), 32'h3_07FF, 32'h1_0000 | (8 + last), "PATH_CFG after unmapped writes");

    // transmit enable
    step = "CTRL transmit enable";
    reg_write(REG_CTRL, 32'h2);
    wait_cycles(100);
    begin
      int before_packets = tx_packets;
      int before_grants = tx_grant_dwords;
      queue_tx(0, 64, 4);
      wait_cycles(600);
      if (tx_packets != before_packets) error("data packets sent with CTRL transmit enable low");
      if (tx_grant_dwords == before_grants) error("no grant packets sent with CTRL transmit enable low");
    end
    reg_write(REG_CTRL, 32'h3);
    wait_idle(4000);

    // receive enable
    step = "CTRL receive enable";
    reg_write(REG_CTRL, 32'h1);
    wait_cycles(50);
    begin
      int taken = 0;
      for (int i = 0; i < 200; i++) begin
        wait_cycles(1);
        if (ll_rx_ready) taken++;
      end
      if (taken != 0) error($sformatf("ll_rx_ready high in %0d cycles with CTRL receive enable low", taken));
    end
    reg_write(REG_CTRL, 32'h3);
    queue_rx(0, 64, 4);
    wait_idle(4000);

    // drops: unknown and disabled HopIDs from both sides
    step = "DROPS";
    begin
      mtl_packet pkt = new(-1, 11'h600, 20);
      partner_src_raw.push_back(pkt);
      drops_link++;
      pkt = new(-1, 11'h601, 20);
      fab_src_raw.push_back(pkt);
      drops_fabric++;
    end
    reg_write(REG_PATH_CFG + 12'(4 * 2), 32'h0000_000A);
    reg_write(REG_PATH_CFG + 12'(4 * 3), 32'h0000_000B);
    begin
      mtl_packet pkt = new(-1, 11'h00A, 8);
      partner_src_raw.push_back(pkt);
      drops_link++;
      pkt = new(-1, 11'h00B, 8);
      fab_src_raw.push_back(pkt);
      drops_fabric++;
    end
    wait_cycles(400);
    wait_idle(2000);
    reg_expect(REG_DROPS, 32'hFFFF_FFFF, {16'(drops_fabric), 16'(drops_link)}, "DROPS");
    reg_write(REG_DROPS, 32'h0);
    reg_expect(REG_DROPS, 32'hFFFF_FFFF, 0, "DROPS after a write");
    reg_write(REG_PATH_CFG + 12'(4 * 2), 32'h0001_000A);
    reg_write(REG_PATH_CFG + 12'(4 * 3), 32'h0001_000B);
    queue_tx(4, 20, 4);
    queue_rx(4, 20, 4);
    wait_idle(4000);

    // core reset: SLVERR, and the write answered SLVERR changes nothing
    step = "SLVERR";
    core_reset(4, 1'b0);
    axi_write(REG_CTRL, 32'h0, resp);
    if (resp != RESP_SLVERR) error($sformatf("write in core reset answered %0d", resp));
    axi_read(REG_CTRL, data, resp);
    if (resp != RESP_SLVERR) error($sformatf("read in core reset answered %0d", resp));
    next_rst_core_n = 1'b1;
    after_core_reset();
  endtask

  task automatic test_grants();
    int one[$] = '{0};
    int tx_new[MAX_PATHS];
    int rx_new[MAX_PATHS];
    int since;
    int found;
    int fill_before;
    int lose_start;
    logic [7:0] count_before[MAX_PATHS];
    watchdog_cycles = 60000;
    bring_up();
    for (int p = 0; p < MAX_PATHS; p++) begin
      tx_new[p] = 0;
      rx_new[p] = 0;
      partner_alloc[p] = 0;
    end
    tx_new[0] = 32;
    rx_new[0] = 4;
    tx_new[1] = 64;
    partner_alloc[0] = 4;
    partner_alloc[1] = 64;
    set_allocations(tx_new, rx_new);
    partner_regrant();
    spend_stale_credit();

    // a grant with a damaged check code is dropped, counted and later repaired
    step = "damaged check code";
    queue_tx(0, 64, 80);
    wait_cycles(300);
    partner_fault_group = 0;
    partner_fault_kind = 2;
    wait_idle(20000);
    if (partner_fault_group >= 0) error("no grant was damaged");
    check_counter(REG_GRANT_ERRORS, 32'hFFFF, 1, "GRANT_ERRORS");
    reg_expect(REG_PATH_LINK, 32'h0000_FF00, {16'h0, 8'(partner_granted[0]), 8'h0}, "PATH_LINK[0] after the repair");

    // a grant lost on ll_rx while the path has no credit is repaired by the refresh
    step = "grant lost on ll_rx";
    clear_times();
    queue_tx(0, 64, 80);
    wait_cycles(300);
    partner_fault_group = 0;
    partner_fault_kind = 1;
    wait_idle(20000);
    found = -1;
    foreach (tx_times[i]) if (found < 0 && tx_times[i].hdr_cycle > partner_fault_cycle + 2 * link_delay + 8) found = tx_times[i].hdr_cycle;
    since = found - partner_fault_cycle;
    $display("grant lost on ll_rx at cycle %0d, path 0 sends again after %0d cycles", partner_fault_cycle, since);
    if (found < 0 || since > REFRESH_PERIOD + 64) error($sformatf("path 0 resumed %0d cycles after a lost grant", since));
    reg_expect(REG_PATH_LINK, 32'h0000_FF00, {16'h0, 8'(partner_granted[0]), 8'h0}, "PATH_LINK[0] after the refresh");

    // a grant of the block lost on ll_tx, with the transmit stream full of data
    step = "grant lost on ll_tx";
    queue_tx(1, 256, 150);
    wait_cycles(200);
    clear_times();
    queue_rx(0, 64, 40);
    wait_cycles(200);
    block_drop_group = 0;
    wait_idle(20000);
    if (block_drop_group >= 0) error("no grant of the block was dropped");
    found = -1;
    foreach (rx_times[i]) if (found < 0 && rx_times[i].hdr_cycle > block_dropped_at + 2 * link_delay + 8) found = rx_times[i].hdr_cycle;
    since = found - block_dropped_at;
    $display("block grant lost at cycle %0d, path 0 receives again after %0d cycles", block_dropped_at, since);
    if (found < 0 || since > REFRESH_PERIOD + 64) error($sformatf("path 0 resumed %0d cycles after a lost block grant", since));

    // every copy of group 2 is lost while path 9 is granted 124 credits and the transmit stream
    // carries data without fill, then the allocation moves to path 8 of the same group
    step = "grant copies lost without fill";
    queue_tx(1, 256, 450);
    wait_cycles(400);
    fill_before = tx_fill_dwords;
    lose_start = cycle;
    block_lose_group = 2;
    block_lose_until = cycle + 6000;
    block_lost_copies = 0;
    for (int p = 0; p < MAX_PATHS; p++) count_before[p] = block_grant_last[p];
    rx_new[9] = 124;
    set_allocations(tx_new, rx_new);
    wait_cycles(400);
    reg_expect(REG_PATH_LINK + 12'(4 * 9), 32'hFFFF_0000, {8'd124, count_before[9] + 8'd124, 16'h0}, "PATH_LINK[9] after its grants");
    rx_new[9] = 0;
    rx_new[8] = 124;
    set_allocations(tx_new, rx_new);
    queue_rx(8, 64, 1);
    while (cycle < block_lose_until + 500) wait_cycles(1);
    $display("group 2: %0d copies lost from cycle %0d, the last at cycle %0d, %0d fill dwords on ll_tx meanwhile",
             block_lost_copies, lose_start, block_lost_last, tx_fill_dwords - fill_before);
    if (tx_fill_dwords != fill_before) error($sformatf("ll_tx carried %0d fill dwords while every copy was lost", tx_fill_dwords - fill_before));
    if (block_lost_copies < 1 + REFRESH_WINDOW / REFRESH_PERIOD)
      error($sformatf("only %0d copies of group 2 were sent while its count was new", block_lost_copies));
    if (block_lost_last > block_lose_until - 1000) error($sformatf("a copy of group 2 was sent at cycle %0d, after its refresh window", block_lost_last));
    if (partner_recv_g[9] != count_before[9])
      error($sformatf("the link partner holds count %0d for path 9 although every copy after %0d was lost", partner_recv_g[9], count_before[9]));
    reg_expect(REG_PATH_LINK + 12'(4 * 9), 32'hFF00_0000, {8'd124, 24'h0}, "PATH_LINK[9] outstanding with no copy delivered");
    reg_expect(REG_PATH_LINK + 12'(4 * 8), 32'hFFFF_0000, {8'h0, count_before[8], 16'h0}, "PATH_LINK[8] while path 9 holds the pool");
    if (partner_src[8].size() != 1) error("the packet waiting on path 8 was sent while path 9 held the pool");

    // fill returns once the transmit data ends, and a grant in place of fill carries the count
    while (fab_src[1].size() + awaited_tx[1].size() > 0) wait_cycles(1);
    for (int i = 0; i < 2000 && partner_recv_g[9] != count_before[9] + 8'd124; i++) wait_cycles(1);
    if (partner_recv_g[9] != count_before[9] + 8'd124)
      error($sformatf("the link partner holds count %0d for path 9 after fill returned, expected %0d", partner_recv_g[9], count_before[9] + 8'd124));
    queue_rx(9, 0, 124);
    wait_idle(8000);
    reg_expect(REG_PATH_LINK + 12'(4 * 8), 32'hFF00_0000, {8'd124, 24'h0}, "PATH_LINK[8] once path 9 spent its credit");

    // a receive allocation of 1 holds a path at its first 2-credit packet
    step = "allocation below the packet cost";
    rx_new[8] = 64;
    rx_new[12] = 1;
    set_allocations(tx_new, rx_new);
    spend_stale_credit();
    queue_rx(12, 200, 1);
    wait_cycles(2000);
    if (partner_src[12].size() != 1) error("a 200-byte packet was sent on path 12 with a receive allocation of 1");
    reg_expect(REG_PATH_LINK + 12'(4 * 12), 32'hFFFF_0000, {8'd1, count_before[12] + 8'd1, 16'h0}, "PATH_LINK[12] with a receive allocation of 1");
    rx_new[12] = 2;
    set_allocations(tx_new, rx_new);
    wait_idle(2000);
  endtask

  task automatic test_realloc();
    int tx_new[MAX_PATHS];
    int rx_new[MAX_PATHS];
    int granted_before;
    watchdog_cycles = 60000;
    bring_up();
    for (int p = 0; p < MAX_PATHS; p++) begin
      tx_new[p] = (p == 2 || p == 3) ? 64 : 0;
      rx_new[p] = (p == 0) ? 128 : 0;
      partner_alloc[p] = tx_new[p];
    end
    set_allocations(tx_new, rx_new);
    partner_regrant();
    spend_stale_credit();

    // fill the receive pool on path 0, then give its allocation to path 1
    step = "move allocation with the pool full";
    rx_beat_hold = 1'b1;
    queue_rx(0, 64, 120);
    queue_rx(1, 64, 160);
    queue_tx(2, 128, 100);
    queue_tx(3, 128, 100);
    wait_cycles(2000);
    granted_before = block_granted[1];
    rx_new[0] = 0;
    rx_new[1] = 128;
    set_allocations(tx_new, rx_new);
    wait_cycles(800);
    if (block_granted[1] - granted_before > pool_slack)
      error($sformatf("path 1 got %0d credits while the pool was full", block_granted[1] - granted_before));
    rx_beat_hold = 1'b0;
    wait_idle(20000);

    // random moves in traffic on four paths, both directions
    step = "random moves";
    for (int round = 0; round < 8; round++) begin
      int a;
      int b;
      a = $urandom_range(0, 128);
      b = $urandom_range(a, 128);
      for (int p = 0; p < MAX_PATHS; p++) begin
        tx_new[p] = 0;
        rx_new[p] = 0;
      end
      rx_new[0] = a;
      rx_new[1] = b - a;
      rx_new[2] = 128 - b;
      tx_new[2] = 64 + $urandom_range(0, 32);
      tx_new[3] = 128 - tx_new[2];
      set_allocations(tx_new, rx_new);
      rx_beat_stall_percent = 50;
      for (int i = 0; i < 30; i++) begin
        queue_rx(i % 3, random_length(), 1);
        queue_tx(2 + i % 2, random_length(), 1);
      end
      wait_cycles(600);
    end
    rx_beat_stall_percent = 0;
    for (int p = 0; p < MAX_PATHS; p++) rx_new[p] = (p < 3) ? 40 : 0;
    set_allocations(tx_new, rx_new);
    wait_idle(30000);
    spend_stale_credit();
    queue_rx(0, 64, 30);
    queue_rx(1, 64, 30);
    queue_rx(2, 64, 30);
    wait_idle(4000);
  endtask

  task automatic test_banks();
    int two[$] = '{0, 1};
    watchdog_cycles = 40000;
    bring_up();
    allocate(two, POOL_CREDITS / 2, POOL_CREDITS / 2, POOL_CREDITS / 2);

    step = "transmit bank mix";
    clear_times();
    queue_tx(0, 64, 300);
    queue_tx(1, 192, 300);
    wait_idle(15000);
    check_rate("transmit one- and three-block packets", 1'b1, 16, 0.95);

    step = "receive bank mix";
    clear_times();
    for (int i = 0; i < 300; i++) begin
      queue_rx(0, 64, 1);
      queue_rx(1, 192, 1);
    end
    wait_idle(15000);
    check_rate("receive one- and three-block packets", 1'b0, 16, 0.95);
  endtask

  task automatic test_paths();
    int every[$];
    watchdog_cycles = 60000;
    bring_up();
    for (int p = 0; p < num_paths; p++) every.push_back(p);

    // each path alone at full rate in both directions, so that every path's own list and credit
    // logic sees back-to-back grants
    for (int p = 0; p < num_paths; p++) begin
      int one[$] = '{p};
      step = $sformatf("path %0d alone", p);
      allocate(one, POOL_CREDITS, POOL_CREDITS, POOL_CREDITS);
      queue_tx(p, 12, 60);
      queue_rx(p, 12, 60);
      queue_tx(p, 256, 4);
      queue_rx(p, 256, 4);
      wait_idle(4000);
    end

    // every path at an equal share, with transmit lists deep behind link credit
    step = "every path";
    allocate(every, POOL_CREDITS / num_paths, POOL_CREDITS / num_paths, POOL_CREDITS / num_paths);
    queue_mixed(every, 1200);
    wait_idle(40000);
  endtask

  // every path's reset allocation comes back to the fabric after a core reset, released in each div_phase
  task automatic test_core_release();
    watchdog_cycles = 20000;
    bring_up();
    wait_cycles(200);
    for (int phase = 0; phase < 4; phase++) begin
      int total = 0;
      int expected = 0;
      step = $sformatf("rst_core_n released in div_phase %0d", phase);
      core_reset(4 + 3 * phase, 1'b0);

      // edge 0 ends a cycle with this div_phase
      while (div_phase != 2'(phase - 1)) wait_cycles(1);
      next_rst_core_n = 1'b1;
      wait_cycles(1);
      if (phase_seen != 2'(phase)) error($sformatf("rst_core_n first sampled high after div_phase %0d", phase_seen));
      after_core_reset();
      wait_div4_ticks(40);
      for (int p = 0; p < num_paths; p++) begin
        total += fab_returned[p];
        expected += block_tx_alloc[p];
        if (fab_returned[p] != block_tx_alloc[p])
          error($sformatf("path %0d got %0d fabric credits back after rst_core_n, expected its allocation %0d", p, fab_returned[p], block_tx_alloc[p]));
      end
      $display("rst_core_n released in div_phase %0d: %0d fabric credits returned, %0d expected", phase, total, expected);
    end

    // traffic on every path afterwards
    step = "traffic";
    for (int p = 0; p < num_paths; p++) begin
      queue_tx(p, 64, 4);
      queue_rx(p, 64, 4);
    end
    wait_idle(8000);
  endtask

  // grants of the block's receive counts, stepped while ll_tx_ready is held low and lost after the stall
  task automatic test_stall_refresh();
    logic [31:0] data;
    logic [7:0] own[MAX_PATHS];
    int spent[MAX_PATHS];
    int known_at[MAX_PATHS];
    int stall_start;
    int losses_end;
    int fill_before;
    int latest = 0;
    int unknown = 0;
    watchdog_cycles = 40000;
    bring_up();
    wait_cycles(300);

    // the partner spends all its credit early in the stall, and the fabric takes those packets
    step = "ll_tx_ready stall";
    tx_hold = 1'b1;
    stall_start = cycle;
    for (int p = 0; p < num_paths; p++) begin
      spent[p] = int'(8'(partner_recv_g[p] - partner_spent[p]));
      repeat (spent[p]) queue_rx(p, $urandom_range(0, 64), 1);
      queue_tx(p, 256, 8);
    end
    wait_cycles(600);
    for (int p = 0; p < num_paths; p++)
      if (partner_src[p].size() + awaited_rx[p].size() > 0)
        error($sformatf("path %0d: %0d receive packets not delivered 600 cycles into the stall", p, partner_src[p].size() + awaited_rx[p].size()));
    for (int p = 0; p < num_paths; p++) begin
      reg_read(REG_PATH_LINK + 12'(4 * p), data);
      own[p] = data[23:16];
      if (own[p] != 8'(partner_recv_g[p] + 8'(spent[p])))
        error($sformatf("path %0d: the block's own count is %0d in the stall, expected %0d after %0d credits spent", p, own[p], 8'(partner_recv_g[p] + 8'(spent[p])), spent[p]));
    end
    while (cycle < stall_start + 5000) wait_cycles(1);

    // the partner loses every grant packet of the first 300 cycles with ll_tx_ready high
    step = "grants lost after the stall";
    block_lost_all = 0;
    block_lose_all_until = cycle + 301;
    fill_before = tx_fill_dwords;
    tx_hold = 1'b0;
    wait_cycles(301);
    losses_end = cycle;
    $display("%0d grant packets lost in the 300 cycles after a stall of %0d cycles", block_lost_all, losses_end - 301 - stall_start);

    // every count must reach the partner within 600 cycles
    step = "counts after the losses";
    for (int p = 0; p < num_paths; p++) known_at[p] = -1;
    while (cycle < losses_end + 600) begin
      for (int p = 0; p < num_paths; p++)
        if (known_at[p] < 0 && partner_recv_g[p] == own[p]) known_at[p] = cycle - losses_end;
      wait_cycles(1);
    end
    for (int p = 0; p < num_paths; p++) begin
      if (known_at[p] < 0) begin
        unknown++;
        error($sformatf("path %0d: the link partner holds count %0d 600 cycles after the losses, the block granted %0d", p, partner_recv_g[p], own[p]));
      end else if (known_at[p] > latest) begin
        latest = known_at[p];
      end
    end
    $display("link partner knows %0d of %0d counts 600 cycles after the losses (the last after %0d cycles), %0d fill dwords on ll_tx meanwhile, transmit data still waiting on %0d paths",
             num_paths - unknown, num_paths, latest, tx_fill_dwords - fill_before, count_tx_backlog());
    if (count_tx_backlog() < num_paths / 2) error("the transmit link ran out of data before the counts were checked");
    wait_idle(30000);
  endtask

  function automatic int count_tx_backlog();
    int count = 0;
    for (int p = 0; p < num_paths; p++) count += (fab_src[p].size() + awaited_tx[p].size()) > 0;
    return count;
  endfunction

  // a good grant packet for any group, sent by the link partner as it is
  function automatic void partner_push_group_grant(int group, logic [31:0] counts);
    logic [31:0] dword1 = {grant_check(counts, {16'h0, 8'(group)}), 16'h0, 8'(group)};
    partner_stream.push_back('{data: make_header(4'd0, GRANT_HOPID, 9'd8), fill: 0, head: 1, first_data: 0, last_data: 0, last_grant: 0, good_grant: 0, is_grant: 1, group: group, counts: counts});
    partner_stream.push_back('{data: counts, fill: 0, head: 0, first_data: 0, last_data: 0, last_grant: 0, good_grant: 0, is_grant: 1, group: group, counts: counts});
    partner_stream.push_back('{data: dword1, fill: 0, head: 0, first_data: 0, last_data: 0, last_grant: 1, good_grant: 0, is_grant: 1, group: group, counts: counts});
  endfunction

  // good grant packets for groups at or above NUM_PATHS / 4 change nothing
  task automatic test_high_groups();
    int groups[$];
    int watched = 8;
    logic [31:0] link[MAX_PATHS];
    watchdog_cycles = 30000;
    bring_up();
    groups = '{16, 17, 255, num_groups};

    // the partner sends no grant of its own, so that nothing repairs a count that a stray grant set
    partner_fill_grants = 1'b0;
    while (cycle < partner_last_change + REFRESH_WINDOW + 64) wait_cycles(1);
    for (int p = 0; p < watched; p++) partner_path_off[p] = 1'b1;

    for (int p = 0; p < num_paths; p++) begin
      reg_read(REG_PATH_LINK + 12'(4 * p), link[p]);
      if (link[p][15:0] != {8'(partner_granted[p]), 8'(tx_spent[p])})
        error($sformatf("PATH_LINK[%0d] reads 0x%08h before the grants, expected counts %0d and %0d", p, link[p], partner_granted[p], tx_spent[p]));
    end
    foreach (groups[i]) begin
      logic [31:0] counts;
      step = $sformatf("grant for group %0d", groups[i]);
      for (int k = 0; k < 4; k++) counts[8*k +: 8] = 8'(8'hA0 + 16 * i + k);
      partner_push_group_grant(groups[i], counts);
      wait_cycles(100);
      for (int p = 0; p < num_paths; p++) begin
        logic [31:0] data;
        reg_read(REG_PATH_LINK + 12'(4 * p), data);
        if (data != link[p])
          error($sformatf("PATH_LINK[%0d] moves from 0x%08h to 0x%08h on a grant for group %0d with counts 0x%08h", p, link[p], data, groups[i], counts));
        link[p] = data;
      end
    end

    // the block may send only the credit that the partner granted
    step = "link credit after the grants";
    for (int p = 0; p < watched; p++) queue_tx(p, 12, 2 * (partner_delivered[p] - tx_spent[p]));
    wait_cycles(1500);
    for (int p = 0; p < watched; p++)
      if (tx_spent[p] != partner_delivered[p] || awaited_tx[p].size() == 0)
        error($sformatf("path %0d sent %0d credits with %0d granted, and %0d packets wait", p, tx_spent[p], partner_delivered[p], awaited_tx[p].size()));
    reg_expect(REG_GRANT_ERRORS, 32'hFFFF, 0, "GRANT_ERRORS");
    reg_expect(REG_HEC_ERRORS, 32'hFFFF, 0, "HEC_ERRORS");

    // the partner grants again and the waiting packets go
    step = "drain";
    partner_fill_grants = 1'b1;
    for (int p = 0; p < watched; p++) partner_path_off[p] = 1'b0;
    partner_regrant();
    for (int p = 0; p < watched; p++) partner_mark_group(p);
    wait_idle(8000);
  endtask

  // slots measured while the block holds packets to send. ll_tx is held low before each round until the
  // fabric has filled the transmit pool, because the fabric's lane starts cannot keep up with every mix.
  task automatic packing_window(string what, int slots);
    step = what;
    clear_shapes();
    for (int round = 0; round < 24 && shape_waiting_slots < slots && count_tx_backlog() == num_paths; round++) begin
      tx_hold = 1'b1;
      wait_cycles(400);
      tx_hold = 1'b0;
      wait_cycles(64);
      shape_on = 1'b1;
      while (shape_waiting_slots < slots && waiting_packets() >= shape_waiting_floor && count_tx_backlog() == num_paths) wait_cycles(1);
      shape_on = 1'b0;
    end
    $display("%s: %0d slots, %0d data packets (%0.3f cycles a packet), %0d fill dwords (%0d in %0d slots with %0d or more packets waiting), %0d grant packets",
             what, shape_slots, shape_starts, real'(shape_slots) / real'(shape_starts > 0 ? shape_starts : 1), shape_fill,
             shape_waiting_fill, shape_waiting_slots, shape_waiting_floor, shape_grants);
    if (shape_waiting_slots < slots) error($sformatf("%s: only %0d slots with packets waiting", what, shape_waiting_slots));
    if (shape_fill_errors > 4) error($sformatf("%s: %0d slots so far with fill before a packet dword", what, shape_fill_errors));
  endtask

  task automatic queue_every_path(int low, int high, int count);
    for (int p = 0; p < num_paths; p++)
      repeat (count) queue_tx(p, $urandom_range(low, high), 1);
  endtask

  // every path full of 13- to 256-byte packets, with link and fabric credit to spare and nothing received
  task automatic test_full_rate();
    watchdog_cycles = 60000;
    bring_up();
    fill_order_check = 1'b1;

    // the refresh window of the block's own counts has passed, so no grant is due beside data
    while (cycle < block_last_change + BLOCK_RECENT_MAX + 64) wait_cycles(1);

    queue_every_path(16, 16, 120);
    packing_window("16-byte packets", 2000);
    if (shape_fill != 0 || shape_grants != 0)
      error($sformatf("16-byte packets: %0d fill dwords and %0d grant packets in place of waiting data", shape_fill, shape_grants));
    if (real'(shape_slots) > 1.25 * real'(shape_starts) + 2.0)
      error($sformatf("16-byte packets: %0d packets in %0d slots, expected 4 every 5 slots", shape_starts, shape_slots));
    wait_idle(20000);

    queue_every_path(13, 15, 120);
    packing_window("13- to 15-byte packets", 2000);
    if (shape_fill != 0 || shape_grants != 0)
      error($sformatf("13- to 15-byte packets: %0d fill dwords and %0d grant packets in place of waiting data", shape_fill, shape_grants));
    if (real'(shape_slots) > 1.25 * real'(shape_starts) + 2.0)
      error($sformatf("13- to 15-byte packets: %0d packets in %0d slots, expected 4 every 5 slots", shape_starts, shape_slots));
    wait_idle(20000);

    queue_every_path(13, 256, 28);
    packing_window("13- to 256-byte packets", 3000);
    if (shape_fill != 0)
      error($sformatf("13- to 256-byte packets: %0d fill dwords in %0d slots, %0d of them with %0d or more packets waiting",
                      shape_fill, shape_slots, shape_waiting_fill, shape_waiting_floor));
    wait_idle(30000);
  endtask

  // every path full of 0- to 4-byte and 13- to 40-byte packets, so that slots must hold several packet starts
  task automatic test_short_mix();
    real share;
    watchdog_cycles = 40000;
    bring_up();
    fill_order_check = 1'b1;
    shape_multi_start = 0;
    shape_end_hold_start = 0;
    for (int p = 0; p < num_paths; p++)
      repeat (200) queue_tx(p, $urandom_range(1) ? $urandom_range(0, 4) : $urandom_range(13, 40), 1);
    packing_window("short and medium packets", 2000);
    share = real'(shape_waiting_fill) / real'(4 * (shape_waiting_slots > 0 ? shape_waiting_slots : 1));
    $display("fill share of the dwords in slots with packets waiting: %0.4f", share);
    $display("slots with two or more data starts %0d, slots that end a packet, hold a short one and start another %0d",
             shape_multi_start, shape_end_hold_start);
    if (share >= 0.05) error($sformatf("fill is %0.1f%% of the dwords while packets wait, expected below 5%%", 100.0 * share));
    if (shape_multi_start == 0) error("no slot starts two data packets");
    if (shape_end_hold_start == 0) error("no slot ends a packet, holds a short one and starts another");
    wait_idle(20000);

    // header-only packets on every path: while ll_tx_ready is held low the packer's window fills, and
    // once it rises the window's backlog goes four packets a slot
    step = "header-only packets after a stall";
    queue_every_path(0, 0, 40);
    shape_four_start = 0;
    for (int round = 0; round < 4; round++) begin
      tx_hold = 1'b1;
      wait_cycles(400);
      clear_shapes();
      shape_on = 1'b1;
      tx_hold = 1'b0;
      wait_cycles(16);
      shape_on = 1'b0;
      $display("header-only packets after a stall, round %0d: %0d data packets in the first %0d slots", round, shape_starts, shape_slots);
    end
    $display("slots with four data starts %0d", shape_four_start);
    if (shape_four_start == 0) error("no slot starts four header-only packets after a stall, with packets waiting");
    wait_idle(20000);
  endtask

  // Transmit of 12-byte packets on every path from 300 to 2,800 cycles after the block's own counts
  // last changed, header to header, while rule 2 of the link credit resends the changed groups. The
  // resends may take what one resend of every group in 128 cycles would take, 1.04 cycles a packet at
  // 24 paths and 1.08 at 48, since every resend is three dwords.
  task automatic short_after_change(string what);
    int change;
    int from_cycle;
    int to_cycle;
    int first = -1;
    int last = -1;
    int grants;
    real per_packet;
    real limit = (num_paths > 24) ? 1.08 : 1.04;
    step = what;
    while (cycle < block_last_change + 300) wait_cycles(1);
    change = block_last_change;
    from_cycle = change + 300;
    to_cycle = change + 2800;
    while (cycle <= to_cycle + 16) begin
      wait_cycles(1);
      if (block_last_change != change) begin
        error($sformatf("%s: the block's counts changed at cycle %0d, inside the window", what, block_last_change));
        return;
      end
    end
    if (count_tx_backlog() != num_paths)
      error($sformatf("%s: only %0d paths still had packets waiting at the end of the window", what, count_tx_backlog()));
    foreach (tx_times[i]) begin
      if (tx_times[i].hdr_cycle >= from_cycle && tx_times[i].hdr_cycle <= to_cycle) begin
        if (first < 0) first = i;
        last = i;
      end
    end
    if (first < 0 || last - first < 1000) begin
      error($sformatf("%s: only %0d packets in the window", what, first < 0 ? 0 : last - first + 1));
      return;
    end
    per_packet = real'(tx_times[last].hdr_cycle - tx_times[first].hdr_cycle) / real'(last - first);
    grants = (tx_times[last].grant_dwords_before - tx_times[first].grant_dwords_before) / 3;
    $display("%s: %0d data packets from cycle %0d to %0d, %0.3f cycles a packet, %0d grant packets between them (last change at cycle %0d)",
             what, last - first + 1, tx_times[first].hdr_cycle, tx_times[last].hdr_cycle, per_packet, grants, change);
    if (per_packet > limit)
      error($sformatf("%s: %0.3f cycles a packet at %0d paths, expected at most %0.2f", what, per_packet, num_paths, limit));
  endtask

  // 12-byte packets wait on every path, first right after reset, while the start-up grants change
  // every count, then after 4,600 cycles in which the partner also sent 0- to 12-byte packets on
  // every path and the fabric took them all
  task automatic test_short_refresh();
    int per_path;
    watchdog_cycles = 60000;
    bring_up();
    per_path = 13000 / num_paths + 20;
    clear_times();
    queue_every_path(12, 12, per_path);
    short_after_change("12-byte packets after the start-up grants");
    step = "12-byte packets while the partner sends short packets";
    for (int i = 0; i < 4600; i++) begin
      for (int p = 0; p < num_paths; p++)
        if (partner_src[p].size() < 2) queue_rx(p, $urandom_range(0, 12), 1);
      wait_cycles(1);
    end
    for (int i = 0; i < 2000 && (outstanding_rx() > 0); i++) wait_cycles(1);
    if (outstanding_rx() > 0) error("received packets still waiting 2,000 cycles after the partner stopped");
    wait_cycles(100);
    short_after_change("12-byte packets after the partner's short packets");
    for (int p = 0; p < num_paths; p++) fab_src[p].delete();
    wait_idle(20000);
  endtask

  bit vectors_checked = 1'b0;

  initial begin
    for (int p = 0; p < MAX_PATHS; p++) begin
      partner_alloc[p] = 0;
      fab_credit[p] = 0;
    end
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    void'($value$plusargs("link_delay=%d", link_delay));
    void'($value$plusargs("tx_stall=%d", tx_stall_percent));
    void'($value$plusargs("rx_stall=%d", rx_beat_stall_percent));
    void'($value$plusargs("fabric_gap=%d", tx_beat_gap_percent));
    void'($value$plusargs("link_gap=%d", partner_gap_percent));
    check_vectors();
    if (!(test_name inside {"workload", "sizes", "short", "stalls", "resets", "fab_reset", "hec", "axil", "grants", "realloc", "banks", "paths",
                             "core_release", "stall_refresh", "high_groups", "full_rate", "short_mix", "short_refresh"})) fail_now($sformatf("unknown test %s", test_name));
    vectors_checked = 1'b1;
  end

  // one process for each run keeps each compiled process small
  initial begin
    wait (vectors_checked);
    if (test_name == "workload") begin
      test_workload();
      finish_run();
    end
  end

  initial begin
    wait (vectors_checked);
    if (test_name == "sizes") begin
      test_sizes();
      finish_run();
    end
  end

  initial begin
    wait (vectors_checked);
    if (test_name == "short") begin
      test_short_mix();
      next_phase("short");
      test_short();
      next_phase("short_refresh");
      test_short_refresh();
      finish_run();
    end
  end

  initial begin
    wait (vectors_checked);
    if (test_name == "stalls") begin
      test_stalls();
      finish_run();
    end
  end

  initial begin
    wait (vectors_checked);
    if (test_name == "resets") begin
      test_core_release();
      next_phase("resets");
      test_resets();
      finish_run();
    end
  end

  initial begin
    wait (vectors_checked);
    if (test_name == "fab_reset") begin
      test_fab_reset();
      finish_run();
    end
  end

  initial begin
    wait (vectors_checked);
    if (test_name == "hec") begin
      test_hec();
      finish_run();
    end
  end

  initial begin
    wait (vectors_checked);
    if (test_name == "axil") begin
      test_axil();
      finish_run();
    end
  end

  initial begin
    wait (vectors_checked);
    if (test_name == "grants") begin
      test_stall_refresh();
      next_phase("grants");
      test_grants();
      finish_run();
    end
  end

  initial begin
    wait (vectors_checked);
    if (test_name == "realloc") begin
      test_high_groups();
      next_phase("realloc");
      test_realloc();
      finish_run();
    end
  end

  initial begin
    wait (vectors_checked);
    if (test_name == "banks") begin
      test_full_rate();
      next_phase("banks");
      test_banks();
      finish_run();
    end
  end

  initial begin
    wait (vectors_checked);
    if (test_name == "paths") begin
      test_paths();
      finish_run();
    end
  end

  initial begin
    wait (vectors_checked);
    if (test_name == "core_release") begin
      test_core_release();
      finish_run();
    end
  end

  initial begin
    wait (vectors_checked);
    if (test_name == "short_refresh") begin
      test_short_refresh();
      finish_run();
    end
  end

  initial begin
    wait (vectors_checked);
    if (test_name == "stall_refresh") begin
      test_stall_refresh();
      finish_run();
    end
  end

  initial begin
    wait (vectors_checked);
    if (test_name == "high_groups") begin
      test_high_groups();
      finish_run();
    end
  end

  initial begin
    wait (vectors_checked);
    if (test_name == "full_rate") begin
      test_full_rate();
      finish_run();
    end
  end

  initial begin
    wait (vectors_checked);
    if (test_name == "short_mix") begin
      test_short_mix();
      finish_run();
    end
  end

endmodule
