`timescale 1ns / 1ps

module packer_latency_tb;
  import mtl_tb_pkg::*;

  localparam int PATHS = 24;
  localparam int GROUPS = PATHS / 4;
  localparam int LINK_MARGIN = 64;
  localparam int STALL_LIMIT = 20000;
  localparam logic [7:0] MARK = 8'hA5;

  logic clk_core = 1'b0;
  always #0.5 clk_core = ~clk_core;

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
  logic         ll_tx_ready = 1'b1;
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
  logic         fab_rx_ready = 1'b1;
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
  logic         axil_bready = 1'b1;
  logic [11:0]  axil_araddr = '0;
  logic         axil_arvalid = 1'b0;
  logic         axil_arready;
  logic [31:0]  axil_rdata;
  logic [1:0]   axil_rresp;
  logic         axil_rvalid;
  logic         axil_rready = 1'b1;

  moonstone_tl dut (.*);

  // transmit bank ports, read through the hierarchy
  logic [3:0]         bank_read;
  logic [3:0][127:0]  bank_rdata;

  for (genvar bank = 0; bank < 4; bank++) begin : g_probe
    assign bank_read[bank] = dut.g_tx_bank[bank].u_bank.ce && !dut.g_tx_bank[bank].u_bank.we
                             && !dut.g_tx_bank[bank].u_bank.test_hold;
    assign bank_rdata[bank] = dut.g_tx_bank[bank].u_bank.rdata;
  end

  // inputs for the next cycle, applied at the falling edge
  logic [127:0] next_ll_rx_data = '0;
  logic [3:0]   next_ll_rx_fill = '0;
  logic [3:0]   next_ll_rx_head = '0;
  logic         next_ll_rx_valid = 1'b0;
  logic [511:0] next_fab_tx_data = '0;
  logic         next_fab_tx_valid = 1'b0;
  logic [3:0]   next_fab_tx_start = '0;
  logic [43:0]  next_fab_tx_hopid = '0;
  logic [35:0]  next_fab_tx_length = '0;

  always @(negedge clk_core) begin
    ll_rx_data = next_ll_rx_data;
    ll_rx_fill = next_ll_rx_fill;
    ll_rx_head = next_ll_rx_head;
    ll_rx_valid = next_ll_rx_valid;
    fab_tx_data = next_fab_tx_data;
    fab_tx_valid = next_fab_tx_valid;
    fab_tx_start = next_fab_tx_start;
    fab_tx_hopid = next_fab_tx_hopid;
    fab_tx_length = next_fab_tx_length;
  end

  // packets
  typedef struct {
    int path;
    int length;
    int sent;
  } packet_t;

  packet_t packets[$];
  int waiting[PATHS][$];
  int awaited[PATHS][$];
  int emerged = 0;
  int cycle = 0;
  int progress_cycle = 0;
  int errors = 0;

  function automatic logic [31:0] payload_word(int packet, int index);
    return {packet[15:0], 2'b01, index[5:0], MARK};
  endfunction

  function automatic void error(string message);
    errors++;
    if (errors <= 20) $error("cycle %0d: %s", cycle, message);
  endfunction

  // latency records
  int read_cycle[logic [31:0]];
  bit read_pending[4];
  int read_issued[4];
  int repeated_reads = 0;
  int phase_packets = 0;
  int phase_segments = 0;
  int phase_packet_max = 0;
  int phase_segment_max = 0;
  int phase_header_only = 0;
  int phase_start = 0;
  int phase_fill = 0;
  int total_packets = 0;
  int total_segments = 0;
  int packet_max = 0;
  int segment_max = 0;

  task automatic bank_monitor();
    for (int bank = 0; bank < 4; bank++) begin
      if (read_pending[bank]) begin
        logic [31:0] first = bank_rdata[bank][31:0];
        if (!$isunknown(first) && first[7:0] == MARK) begin
          if (read_cycle.exists(first)) repeated_reads++;
          else read_cycle[first] = read_issued[bank];
        end
      end
      read_pending[bank] = bank_read[bank];
      read_issued[bank] = cycle;
    end
  endtask

  // transmit stream as the link partner parses it
  int slot_since = 0;
  int left = 0;
  int current = -1;
  int word_index = 0;
  int spent[PATHS];

  function automatic void segment_seen(int packet, int index, logic [31:0] word);
    int latency;
    if (!read_cycle.exists(word)) begin
      error($sformatf("packet %0d dword %0d reached ll_tx without a bank read", packet, index));
      return;
    end
    // edges from the one that raises the read to the one that loads the slot register, both counted
    latency = slot_since - read_cycle[word] + 1;
    read_cycle.delete(word);
    phase_segments++;
    if (latency > phase_segment_max) phase_segment_max = latency;
    if (index == 0) begin
      phase_packets++;
      if (latency > phase_packet_max) phase_packet_max = latency;
    end
  endfunction

  function automatic void take_dword(logic [31:0] word, bit fill, bit head);
    if (head) begin
      int path;
      if (left != 0) error("header inside a packet");
      if (word[27:17] == 11'h7FF) begin
        left = 2;
        current = -1;
        return;
      end
      path = int'(word[27:17]) - 8;
      if (path < 0 || path >= PATHS || awaited[path].size() == 0) begin
        error($sformatf("header 0x%08h of no awaited packet", word));
        return;
      end
      current = awaited[path].pop_front();
      if (int'(word[16:8]) != packets[current].length) error($sformatf("packet %0d has length %0d, sent %0d", current, word[16:8], packets[current].length));
      spent[path] += credit_cost(packets[current].length);
      word_index = 0;
      left = payload_dwords(packets[current].length);
      if (left == 0) begin
        phase_header_only++;
        emerged++;
        progress_cycle = cycle;
      end
      return;
    end
    if (fill) begin
      phase_fill++;
      if (left != 0) error("fill inside a packet");
      return;
    end
    if (left == 0) begin
      error($sformatf("payload dword 0x%08h outside a packet", word));
      return;
    end
    left--;
    if (current < 0) return;
    if (word !== payload_word(current, word_index)) error($sformatf("packet %0d dword %0d is 0x%08h", current, word_index, word));
    if (word_index % 4 == 0) segment_seen(current, word_index, word);
    word_index++;
    if (left == 0) begin
      emerged++;
      progress_cycle = cycle;
    end
  endfunction

  task automatic link_tx_monitor();
    if (ll_tx_valid && ll_tx_ready) begin
      for (int i = 0; i < 4; i++) take_dword(ll_tx_data[32*i +: 32], ll_tx_fill[i], ll_tx_head[i]);
      slot_since = cycle + 1;
    end else if (!ll_tx_valid) begin
      slot_since = cycle + 1;
    end
  endtask

  // link partner: every slot carries a grant of the next group, LINK_MARGIN credits ahead of the spending seen
  int grant_group = 0;

  task automatic link_rx_driver();
    logic [31:0] counts;
    if (ll_rx_valid && !ll_rx_ready) return;
    for (int i = 0; i < 4; i++) counts[8*i +: 8] = 8'(spent[4 * grant_group + i] + LINK_MARGIN);
    next_ll_rx_data = {32'h0, grant_check(counts, {16'h0, 8'(grant_group)}), 16'h0, 8'(grant_group), counts,
                       make_header(4'd0, GRANT_HOPID, 9'd8)};
    next_ll_rx_head = 4'b0001;
    next_ll_rx_fill = 4'b1000;
    next_ll_rx_valid = 1'b1;
    grant_group = (grant_group + 1) % GROUPS;
  endtask

  // fabric: whole packets start at dword 0 of a lane, only with returned credit
  typedef struct {
    bit start;
    int packet;
    logic [127:0] data;
  } lane_t;

  lane_t lanes[$];
  int fabric_credit[PATHS];
  int next_path = 0;
  bit beat_offered = 1'b0;

  function automatic void queue_lanes(int packet);
    int words = payload_dwords(packets[packet].length);
    int count = (words + 3) / 4;
    if (count == 0) count = 1;
    for (int lane = 0; lane < count; lane++) begin
      lane_t entry;
      entry.start = (lane == 0);
      entry.packet = packet;
      entry.data = '0;
      for (int d = 0; d < 4; d++)
        if (4 * lane + d < words) entry.data[32*d +: 32] = payload_word(packet, 4 * lane + d);
      lanes.push_back(entry);
    end
  endfunction

  task automatic fabric_tick();
    for (int r = 0; r < 4; r++) begin
      if (fab_tx_credit_valid[r]) begin
        int path = int'(fab_tx_credit_hopid[11*r +: 11]) - 8;
        if (path < 0 || path >= PATHS) error($sformatf("credit return for HopID 0x%0h", fab_tx_credit_hopid[11*r +: 11]));
        else fabric_credit[path] += int'(fab_tx_credit_count[8*r +: 8]);
      end
    end
    if (beat_offered && fab_tx_valid && fab_tx_ready) beat_offered = 1'b0;
    if (beat_offered) return;

    for (int k = 0; k < PATHS && lanes.size() < 8; k++) begin
      int path = (next_path + k) % PATHS;
      if (waiting[path].size() > 0 && fabric_credit[path] >= credit_cost(packets[waiting[path][0]].length)) begin
        int packet = waiting[path].pop_front();
        fabric_credit[path] -= credit_cost(packets[packet].length);
        packets[packet].sent = cycle;
        awaited[path].push_back(packet);
        queue_lanes(packet);
        next_path = (path + 1) % PATHS;
      end
    end

    next_fab_tx_start = '0;
    next_fab_tx_hopid = '0;
    next_fab_tx_length = '0;
    next_fab_tx_data = '0;
    for (int lane = 0; lane < 4 && lanes.size() > 0; lane++) begin
      lane_t entry = lanes.pop_front();
      next_fab_tx_data[128*lane +: 128] = entry.data;
      if (entry.start) begin
        next_fab_tx_start[lane] = 1'b1;
        next_fab_tx_hopid[11*lane +: 11] = 11'(8 + packets[entry.packet].path);
        next_fab_tx_length[9*lane +: 9] = 9'(packets[entry.packet].length);
      end
      beat_offered = 1'b1;
    end
    next_fab_tx_valid = beat_offered;
  endtask

  always @(posedge clk_core) begin
    bank_monitor();
    if (rst_core_n) link_tx_monitor();
    link_rx_driver();
    if (div_phase == 2'd3) fabric_tick();
    cycle++;
  end

  // phases
  task automatic send(int path, int length);
    packet_t entry;
    entry.path = path;
    entry.length = length;
    entry.sent = -1;
    packets.push_back(entry);
    waiting[path].push_back(packets.size() - 1);
  endtask

  task automatic wait_emerged();
    progress_cycle = cycle;
    while (emerged < packets.size()) begin
      @(posedge clk_core);
      if (cycle - progress_cycle > STALL_LIMIT) begin
        error($sformatf("%0d packets never reached ll_tx", packets.size() - emerged));
        report_and_finish();
      end
    end
  endtask

  task automatic start_phase();
    phase_packets = 0;
    phase_segments = 0;
    phase_packet_max = 0;
    phase_segment_max = 0;
    phase_header_only = 0;
    phase_fill = 0;
    phase_start = cycle;
  endtask

  task automatic end_phase(string name);
    int slots;
    wait_emerged();
    slots = cycle - phase_start;
    $display("LATENCY phase %s packets %0d segments %0d packet_max %0d segment_max %0d header_only %0d slots %0d fill_percent %0d",
             name, phase_packets, phase_segments, phase_packet_max, phase_segment_max, phase_header_only,
             slots, 100 * phase_fill / (4 * slots));
    total_packets += phase_packets;
    total_segments += phase_segments;
    if (phase_packet_max > packet_max) packet_max = phase_packet_max;
    if (phase_segment_max > segment_max) segment_max = phase_segment_max;
  endtask

  function automatic int random_length();
    return 4 * $urandom_range(0, 64);
  endfunction

  task automatic report_and_finish();
    $display("LATENCY total packets %0d segments %0d packet_max %0d segment_max %0d repeated_reads %0d errors %0d",
             total_packets, total_segments, packet_max, segment_max, repeated_reads, errors);
    if (errors == 0) $display("LATENCY DONE");
    $finish;
  endtask

  int sizes[] = '{4, 12, 16, 28, 64, 132, 256, 0, 8, 200};

  initial begin
    void'($urandom(7));
    repeat (20) @(posedge clk_core);
    @(negedge clk_core);
    rst_div_n = 1'b1;
    rst_core_n = 1'b1;
    fab_rst_n = 1'b1;
    axil_aresetn = 1'b1;
    while (!ll_tx_valid) begin
      @(posedge clk_core);
      if (cycle > 400) begin
        error("ll_tx_valid does not rise after reset");
        report_and_finish();
      end
    end
    repeat (200) @(posedge clk_core);

    // one packet at a time into an idle block
    start_phase();
    foreach (sizes[i]) begin
      send(0, sizes[i]);
      wait_emerged();
      repeat (20) @(posedge clk_core);
    end
    end_phase("single");

    start_phase();
    for (int i = 0; i < 40; i++) send(0, sizes[i % $size(sizes)]);
    end_phase("one_path");

    start_phase();
    for (int i = 0; i < 80; i++) send(i % 4, sizes[(i / 4 + i) % $size(sizes)]);
    end_phase("four_paths");

    // every path at once with the fabric and the link full
    start_phase();
    for (int i = 0; i < 600; i++) send($urandom_range(0, PATHS - 1), random_length());
    end_phase("load");

    report_and_finish();
  end

endmodule
