module bufmgr_tx_tb;
  import mtl_pkg::*;

  localparam int NUM_PATHS = 32;
  localparam int DROP_PATH = NUM_PATHS - 1;

  class packet;
    int          path;
    logic [10:0] hopid;
    int          length;
    logic [3:0]  pdf;
    int          epoch;
    bit          complete;
    logic [31:0] words[$];
  endclass

  // clocks: the fabric clock comes from a flop on the core clock, as in the
  // clock unit, so it rises one delta after the core edge it shares
  logic       clk_core = 1'b0;
  logic       clk_div4 = 1'b0;
  logic [1:0] div_phase = 2'd0;
  int         edge_count = 0;
  longint     cycle = 0;

  initial begin
    forever begin
      #1;
      edge_count = (edge_count + 1) % 4;
      clk_core = 1'b1;
      #1;
      clk_core = 1'b0;
    end
  end

  always @(posedge clk_core) begin
    if (edge_count == 0) begin
      clk_div4 <= 1'b1;
    end
    if (edge_count == 2) begin
      clk_div4 <= 1'b0;
    end
  end

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
    div_phase <= 2'(edge_count);
  end

  // clock unit stand-in
  logic block_reset = 1'b1;
  logic fab_rst_n = 1'b1;
  logic core_reset;
  logic div4_reset;
  logic fab_reset_div4;
  logic fab_reset_core;

  always @(posedge clk_core) begin
    core_reset <= block_reset;
    fab_reset_core <= fab_reset_div4 | block_reset;
  end

  always @(posedge clk_div4) begin
    div4_reset <= block_reset | core_reset;
    fab_reset_div4 <= block_reset | !fab_rst_n;
  end

  // fabric ports
  logic [511:0] fab_tx_data;
  logic         fab_tx_valid;
  logic         fab_tx_ready;
  logic [3:0]   fab_tx_start;
  logic [7:0]   fab_tx_offset;
  logic [43:0]  fab_tx_hopid;
  logic [35:0]  fab_tx_length;
  logic [15:0]  fab_tx_pdf;
  logic [3:0]   fab_tx_credit_valid;
  logic [43:0]  fab_tx_credit_hopid;
  logic [31:0]  fab_tx_credit_count;

  // between the two units
  logic             lane_valid;
  logic [127:0]     lane_data;
  logic             lane_start;
  logic [1:0]       lane_offset;
  logic [10:0]      lane_hopid;
  logic [8:0]       lane_length;
  logic [3:0]       lane_pdf;
  logic             lane_ready;
  logic [3:0]       credit_valid;
  logic [3:0][10:0] credit_hopid;
  logic [3:0][7:0]  credit_count;
  logic             credit_take;

  // configuration
  logic [NUM_PATHS-1:0][10:0] path_hopid;
  logic [NUM_PATHS-1:0]       path_enable;
  logic [NUM_PATHS-1:0][7:0]  tx_alloc;

  // scheduler and packer side
  logic [NUM_PATHS-1:0]       head_valid;
  logic [NUM_PATHS-1:0][1:0]  head_cost;
  logic [NUM_PATHS-1:0]       head2_valid;
  logic [NUM_PATHS-1:0][1:0]  head2_cost;
  logic                       sched_grant = 1'b0;
  logic [PATH_W-1:0]          sched_path = '0;
  logic                       pkt_valid;
  logic [DESC_W-1:0]          pkt_desc;
  logic                       free_valid = 1'b0;
  logic [DESC_W-1:0]          free_desc = '0;
  logic [PATH_W-1:0]          free_path = '0;
  logic [1:0]                 free_cost = '0;
  logic [2:0]                 free_nblocks = '0;
  logic [3:0][7:0]            free_blocks = '0;
  logic                       dq_we;
  logic [DESC_W-1:0]          dq_waddr;
  logic [63:0]                dq_wdata;
  logic                       dq_re = 1'b0;
  logic [DESC_W-1:0]          dq_raddr = '0;
  logic [63:0]                dq_rdata;
  logic [3:0]                 bank_rd_en = '0;
  logic [3:0][7:0]            bank_rd_addr = '0;
  logic [3:0]                 bank_ce;
  logic [3:0]                 bank_we;
  logic [3:0][7:0]            bank_addr;
  logic [3:0][127:0]          bank_wdata;
  logic [3:0][127:0]          bank_rdata;
  logic [8:0]                 free_blocks_count;
  logic                       fab_drop;

  mtl_gearbox_tx u_gearbox (
    .clk_div4            (clk_div4),
    .clk_core            (clk_core),
    .div4_reset          (div4_reset),
    .fab_reset_div4      (fab_reset_div4),
    .core_reset          (core_reset),
    .fab_reset_core      (fab_reset_core),
    .div_phase           (div_phase),
    .scan_en             (1'b0),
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
    .lane_valid          (lane_valid),
    .lane_data           (lane_data),
    .lane_start          (lane_start),
    .lane_offset         (lane_offset),
    .lane_hopid          (lane_hopid),
    .lane_length         (lane_length),
    .lane_pdf            (lane_pdf),
    .lane_ready          (lane_ready),
    .credit_valid        (credit_valid),
    .credit_hopid        (credit_hopid),
    .credit_count        (credit_count),
    .credit_take         (credit_take)
  );

  mtl_bufmgr_tx #(
    .NUM_PATHS (NUM_PATHS)
  ) u_bufmgr (
    .clk               (clk_core),
    .reset             (core_reset),
    .fab_reset         (fab_reset_core),
    .lane_valid        (lane_valid),
    .lane_data         (lane_data),
    .lane_start        (lane_start),
    .lane_offset       (lane_offset),
    .lane_hopid        (lane_hopid),
    .lane_length       (lane_length),
    .lane_pdf          (lane_pdf),
    .lane_ready        (lane_ready),
    .credit_valid      (credit_valid),
    .credit_hopid      (credit_hopid),
    .credit_count      (credit_count),
    .credit_take       (credit_take),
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
    .dq_we             (dq_we),
    .dq_waddr          (dq_waddr),
    .dq_wdata          (dq_wdata),
    .bank_rd_en        (bank_rd_en),
    .bank_rd_addr      (bank_rd_addr),
    .bank_ce           (bank_ce),
    .bank_we           (bank_we),
    .bank_addr         (bank_addr),
    .bank_wdata        (bank_wdata),
    .free_blocks_count (free_blocks_count),
    .fab_drop          (fab_drop)
  );

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    fakeram_256x128 u_bank (
      .clk     (clk_core),
      .ce_in   (bank_ce[bank]),
      .we_in   (bank_we[bank]),
      .addr_in (bank_addr[bank]),
      .wd_in   (bank_wdata[bank]),
      .rd_out  (bank_rdata[bank])
    );
  end

  mtl_sram_2p128x64 u_queue (
    .clk       (clk_core),
    .test_hold (1'b0),
    .we        (dq_we),
    .waddr     (dq_waddr),
    .wdata     (dq_wdata),
    .re        (dq_re),
    .raddr     (dq_raddr),
    .rdata     (dq_rdata)
  );

  // bench state
  int errors = 0;
  int epoch = 0;
  packet expected[NUM_PATHS][$];
  int fabric_credit[NUM_PATHS];
  int outstanding[NUM_PATHS];
  int returned_total[NUM_PATHS];
  int alloc_limit[NUM_PATHS];
  int drops_expected = 0;
  int drops_seen = 0;
  int lost_to_reset = 0;
  int packets_sent = 0;
  int packets_freed = 0;
  int beats_taken = 0;
  int ready_stalls = 0;
  longint last_progress = 0;

  // traffic settings, changed by the phases
  bit fabric_on = 1'b0;
  int min_length = 0;
  int max_length = 256;
  int gap_percent = 10;
  int drop_percent = 0;
  int first_path = 0;
  int path_count = 8;
  bit grants_on = 1'b1;
  int grant_percent = 100;
  int grant_window = 3;
  int dummy_read_percent = 0;
  logic [NUM_PATHS-1:0] held_paths = '0;

  task automatic fail(input string message);
    errors++;
    $error("%0d: %s", cycle, message);
  endtask

  function automatic int path_of_hopid(input logic [10:0] hopid);
    for (int path = 0; path < NUM_PATHS; path++) begin
      if (path_hopid[path] == hopid) begin
        return path;
      end
    end
    return -1;
  endfunction

  function automatic int cost_of(input int length);
    return (length > 128) ? 2 : 1;
  endfunction

  function automatic int outstanding_sum();
    int total;
    total = 0;
    for (int path = 0; path < NUM_PATHS; path++) begin
      total += outstanding[path];
    end
    return total;
  endfunction

  // fabric model
  packet current;
  int    current_left = 0;
  int    current_position = 0;
  packet beat_packets[$];
  bit    reset_pending = 1'b0;
  int    reset_cycles = 0;

  function automatic packet new_packet();
    packet item;
    int choice;
    int path;
    int length;
    item = new();
    length = $urandom_range(max_length, min_length);
    if (drop_percent != 0 && $urandom_range(99, 0) < drop_percent) begin
      item.path = -1;
      item.hopid = ($urandom_range(1, 0) == 0) ? path_hopid[DROP_PATH] : 11'h600 + 11'($urandom_range(255, 0));
    end else begin
      choice = $urandom_range(path_count - 1, 0);
      path = -1;
      for (int step = 0; step < path_count; step++) begin
        int candidate;
        candidate = first_path + (choice + step) % path_count;
        if (path < 0 && fabric_credit[candidate] >= cost_of(length)) begin
          path = candidate;
        end
      end
      if (path < 0) begin
        return null;
      end
      fabric_credit[path] -= cost_of(length);
      item.path = path;
      item.hopid = path_hopid[path];
    end
    item.length = length;
    item.pdf = 4'($urandom_range(15, 0));
    item.epoch = epoch;
    item.complete = 1'b0;
    for (int word = 0; word < (length + 3) / 4; word++) begin
      logic [31:0] value;
      value = $urandom();
      if (word == (length + 3) / 4 - 1 && length % 4 != 0) begin
        value = value & ((32'h1 << (8 * (length % 4))) - 1);
      end
      item.words.push_back(value);
    end
    if (item.path >= 0) begin
      expected[item.path].push_back(item);
      packets_sent++;
    end
    return item;
  endfunction

  task automatic build_beat(output logic [511:0] data, output logic [3:0] start, output logic [7:0] offset,
                            output logic [43:0] hopid, output logic [35:0] length, output logic [15:0] pdf);
    data = '0;
    start = '0;
    offset = '0;
    hopid = '0;
    length = '0;
    pdf = '0;
    beat_packets.delete();
    for (int lane = 0; lane < 4; lane++) begin
      bit started;
      int word;
      started = 1'b0;
      word = 0;
      while (word < 4) begin
        if (current_left > 0) begin
          data[128 * lane + 32 * word +: 32] = current.words[current_position];
          current_position++;
          current_left--;
          word++;
          if (current_left == 0) begin
            beat_packets.push_back(current);
            current = null;
          end
        end else if (!started && fabric_on && $urandom_range(99, 0) >= gap_percent) begin
          packet item;
          started = 1'b1;
          item = new_packet();
          if (item != null) begin
            start[lane] = 1'b1;
            offset[2 * lane +: 2] = 2'(word);
            hopid[11 * lane +: 11] = item.hopid;
            length[9 * lane +: 9] = 9'(item.length);
            pdf[4 * lane +: 4] = item.pdf;
            if (item.length == 0) begin
              beat_packets.push_back(item);
            end else begin
              current = item;
              current_left = (item.length + 3) / 4;
              current_position = 0;
            end
          end
        end else begin
          data[128 * lane + 32 * word +: 32] = $urandom();
          word++;
        end
      end
    end
  endtask

  // packets whose last dword is in the offered beat
  packet offered[$];

  always @(posedge clk_div4) begin
    logic [511:0] data;
    logic [3:0]   start;
    logic [7:0]   offset;
    logic [43:0]  hopid;
    logic [35:0]  length;
    logic [15:0]  pdf;

    // returns count from the edge that ends their cycle
    for (int slot = 0; slot < 4; slot++) begin
      if (fab_tx_credit_valid[slot]) begin
        int path;
        int count;
        path = path_of_hopid(fab_tx_credit_hopid[11 * slot +: 11]);
        count = fab_tx_credit_count[8 * slot +: 8];
        if (path < 0) begin
          fail($sformatf("credit return for unknown HopID %h", fab_tx_credit_hopid[11 * slot +: 11]));
        end else if (count < 1 || count > 128) begin
          fail($sformatf("credit return count %0d", count));
        end else if (fab_rst_n) begin
          fabric_credit[path] += count;
          returned_total[path] += count;
          outstanding[path] += count;
          if (outstanding[path] > alloc_limit[path]) begin
            fail($sformatf("path %0d outstanding %0d above allocation %0d", path, outstanding[path], alloc_limit[path]));
          end
          if (outstanding_sum() > POOL_CREDITS) begin
            fail($sformatf("outstanding credit %0d above the pool", outstanding_sum()));
          end
        end
      end
    end
    if (fab_reset_div4 && (fab_tx_ready || fab_tx_credit_valid != 4'd0)) begin
      fail("fabric ready or credit while the fabric side is in reset");
    end

    if (fab_tx_valid && fab_tx_ready) begin
      beats_taken++;
      last_progress = cycle;
      foreach (offered[index]) begin
        offered[index].complete = 1'b1;
      end
      offered.delete();
    end else if (fab_tx_valid) begin
      ready_stalls++;
    end

    if (reset_pending) begin
      // fabric reset: the offered beat and the packet in flight are lost
      if (reset_cycles == 0) begin
        epoch++;
        for (int path = 0; path < NUM_PATHS; path++) begin
          for (int index = expected[path].size() - 1; index >= 0; index--) begin
            if (!expected[path][index].complete) begin
              expected[path].delete(index);
              packets_sent--;
            end
          end
          fabric_credit[path] = 0;
          outstanding[path] = 0;
        end
        current = null;
        current_left = 0;
        offered.delete();
      end
      fab_rst_n <= 1'b0;
      fab_tx_valid <= 1'b0;
      reset_cycles++;
      if (reset_cycles == 3) begin
        reset_pending = 1'b0;
        reset_cycles = 0;
        fab_rst_n <= 1'b1;
      end
    end else if (!fab_tx_valid || fab_tx_ready) begin
      if (fabric_on || current_left > 0) begin
        build_beat(data, start, offset, hopid, length, pdf);
        foreach (beat_packets[index]) begin
          offered.push_back(beat_packets[index]);
        end
        fab_tx_valid <= 1'b1;
        fab_tx_data <= data;
        fab_tx_start <= start;
        fab_tx_offset <= offset;
        fab_tx_hopid <= hopid;
        fab_tx_length <= length;
        fab_tx_pdf <= pdf;
      end else begin
        fab_tx_valid <= 1'b0;
      end
    end
  end

  // expected drops, counted when a dropped packet starts in a taken beat
  always @(posedge clk_div4) begin
    if (fab_tx_valid && fab_tx_ready) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (fab_tx_start[lane] && path_of_enabled(fab_tx_hopid[11 * lane +: 11]) < 0) begin
          drops_expected++;
        end
      end
    end
  end

  function automatic int path_of_enabled(input logic [10:0] hopid);
    for (int path = 0; path < NUM_PATHS; path++) begin
      if (path_enable[path] && path_hopid[path] == hopid) begin
        return path;
      end
    end
    return -1;
  endfunction

  always @(posedge clk_core) begin
    if (fab_drop) begin
      drops_seen++;
    end
  end

  // start bank rotation, checked on every descriptor write; a fabric reset
  // restarts it, so the check resynchronizes on the first write after it.
  int     rotation = 0;
  longint reset_seen = -1000;
  bit     resync = 1'b0;

  always @(posedge clk_core) begin
    if (fab_reset_core) begin
      reset_seen = cycle;
      resync = 1'b1;
    end
    if (dq_we) begin
      int length;
      int start_bank;
      length = int'(dq_wdata[D_LENGTH +: 9]);
      start_bank = int'(dq_wdata[D_START_BANK +: 2]);
      if (start_bank != rotation && !resync) begin
        fail($sformatf("descriptor %0d start bank %0d, expected %0d", dq_waddr, start_bank, rotation));
      end
      if (cycle - reset_seen > 16) begin
        resync = 1'b0;
      end
      rotation = (start_bank + (length + 15) / 16) % 4;
    end
  end

  // a descriptor is written only once every segment of its packet is in its bank. a segment
  // counts as there when its bank has written it since the packer last freed the block.
  longint written_at[4][256];
  longint freed_at[256];
  int     publishes_checked = 0;

  initial begin
    for (int block = 0; block < 256; block++) begin
      freed_at[block] = -1;
      for (int bank = 0; bank < 4; bank++) begin
        written_at[bank][block] = -1;
      end
    end
  end

  always @(posedge clk_core) begin
    if (dq_we && !core_reset) begin
      int segments;
      int start_bank;
      segments = (int'(dq_wdata[D_LENGTH +: 9]) + 15) / 16;
      start_bank = int'(dq_wdata[D_START_BANK +: 2]);
      for (int segment = 0; segment < segments; segment++) begin
        int bank;
        int block;
        bank = (start_bank + segment) % 4;
        block = int'(dq_wdata[D_BLOCK0 + 8 * (segment / 4) +: 8]);
        if (written_at[bank][block] <= freed_at[block]) begin
          fail($sformatf("descriptor %0d written before segment %0d of its packet is in bank %0d block %0d", dq_waddr, segment, bank, block));
        end
      end
      publishes_checked++;
    end
    for (int bank = 0; bank < 4; bank++) begin
      if (bank_ce[bank] && bank_we[bank]) begin
        written_at[bank][bank_addr[bank]] = cycle;
      end
    end
    if (free_valid) begin
      for (int block = 0; block < 4; block++) begin
        if (block < int'(free_nblocks)) begin
          freed_at[free_blocks[block]] = cycle;
        end
      end
    end
  end

  // packer and scheduler model, driven at the falling edge
  class transfer;
    int          desc;
    int          path;
    int          length;
    logic [10:0] hopid;
    logic [3:0]  pdf;
    int          start_bank;
    logic [3:0][7:0] blocks;
    int          segments;
    int          issued;
    int          received;
    logic [31:0] words[$];
  endclass

  int        granted[$];
  int        in_flight[NUM_PATHS];
  transfer   reading[$];
  transfer   freeing[$];
  int        link_debt = 0;
  int        unknown_grants = 0;
  int        grant_pointer = 0;
  bit        dq_pending = 1'b0;
  int        dq_pending_desc = 0;
  transfer   read_owner[4];
  int        read_segment[4];
  bit        read_real[4];

  function automatic bit packet_matches(packet item, transfer done);
    if (item.hopid != done.hopid || item.length != done.length || item.pdf != done.pdf) begin
      return 1'b0;
    end
    for (int word = 0; word < item.words.size(); word++) begin
      if (item.words[word] !== done.words[word]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic check_packet(transfer done);
    packet item;
    int path;
    path = done.path;
    if (path >= NUM_PATHS || path_hopid[path] != done.hopid) begin
      fail($sformatf("descriptor %0d path %0d does not carry HopID %h", done.desc, path, done.hopid));
      return;
    end
    while (expected[path].size() > 0 && expected[path][0].epoch != epoch
           && !packet_matches(expected[path][0], done)) begin
      void'(expected[path].pop_front());
      lost_to_reset++;
      packets_sent--;
    end
    if (expected[path].size() == 0) begin
      fail($sformatf("path %0d delivered a packet that was never sent", path));
      return;
    end
    item = expected[path].pop_front();
    in_flight[path]--;
    if (!packet_matches(item, done)) begin
      fail($sformatf("path %0d packet of %0d bytes differs from the one sent (%0d bytes)", path, done.length, item.length));
    end
    if (item.epoch == epoch) begin
      outstanding[path] -= cost_of(item.length);
    end
    packets_freed++;
    last_progress = cycle;
  endtask

  always @(negedge clk_core) begin
    // granted packets and the descriptor read of the last cycle
    if (pkt_valid) begin
      granted.push_back(int'(pkt_desc));
    end
    if (dq_pending) begin
      transfer item;
      item = new();
      item.desc = dq_pending_desc;
      item.path = int'(dq_rdata[D_PATH +: PATH_W]);
      item.length = int'(dq_rdata[D_LENGTH +: 9]);
      item.hopid = dq_rdata[D_HOPID +: 11];
      item.pdf = dq_rdata[D_PDF +: 4];
      item.start_bank = int'(dq_rdata[D_START_BANK +: 2]);
      item.blocks = dq_rdata[D_BLOCK0 +: 32];
      item.segments = (item.length + 15) / 16;
      item.issued = 0;
      item.received = 0;
      for (int word = 0; word < (item.length + 3) / 4; word++) begin
        item.words.push_back(32'd0);
      end
      reading.push_back(item);
      link_debt += 1 + (item.length + 3) / 4;
      unknown_grants--;
      dq_pending = 1'b0;
    end

    // segment data of the reads issued last cycle
    for (int bank = 0; bank < 4; bank++) begin
      if (read_real[bank]) begin
        transfer owner;
        owner = read_owner[bank];
        for (int word = 0; word < 4; word++) begin
          if (4 * read_segment[bank] + word < (owner.length + 3) / 4) begin
            owner.words[4 * read_segment[bank] + word] = bank_rdata[bank][32 * word +: 32];
          end else if (bank_rdata[bank][32 * word +: 32] !== 32'd0) begin
            fail($sformatf("descriptor %0d segment %0d dword %0d past the payload is not zero", owner.desc, read_segment[bank], word));
          end
        end
        owner.received++;
        read_real[bank] = 1'b0;
      end
    end

    // finished packets
    while (reading.size() > 0 && reading[0].issued == reading[0].segments
           && reading[0].received == reading[0].segments) begin
      transfer done;
      done = reading.pop_front();
      check_packet(done);
      freeing.push_back(done);
    end

    // one free a cycle
    free_valid = 1'b0;
    if (freeing.size() > 0) begin
      transfer done;
      done = freeing.pop_front();
      free_valid = 1'b1;
      free_desc = DESC_W'(done.desc);
      free_path = PATH_W'(done.path);
      free_cost = 2'(cost_of(done.length));
      free_nblocks = 3'((done.length + 63) / 64);
      free_blocks = done.blocks;
    end

    // descriptor read
    dq_re = 1'b0;
    if (granted.size() > 0) begin
      dq_re = 1'b1;
      dq_pending_desc = granted.pop_front();
      dq_raddr = DESC_W'(dq_pending_desc);
      dq_pending = 1'b1;
    end

    // up to two segment reads a cycle, in order, to different banks
    bank_rd_en = '0;
    begin
      int reads;
      reads = 0;
      foreach (reading[index]) begin
        transfer item;
        item = reading[index];
        while (reads < 2 && item.issued < item.segments) begin
          int bank;
          bank = (item.start_bank + item.issued) % 4;
          if (bank_rd_en[bank]) begin
            break;
          end
          bank_rd_en[bank] = 1'b1;
          bank_rd_addr[bank] = item.blocks[item.issued / 4];
          read_owner[bank] = item;
          read_segment[bank] = item.issued;
          read_real[bank] = 1'b1;
          item.issued++;
          reads++;
        end
        if (reads == 2 || item.issued < item.segments) begin
          break;
        end
      end
    end
    for (int bank = 0; bank < 4; bank++) begin
      if (!bank_rd_en[bank] && $urandom_range(99, 0) < dummy_read_percent) begin
        bank_rd_en[bank] = 1'b1;
        bank_rd_addr[bank] = 8'($urandom());
      end
    end

    // the link drains four dwords a cycle
    link_debt = (link_debt > 4) ? link_debt - 4 : 0;

    // the head cost must match the oldest packet of the path not yet granted
    for (int path = 0; path < NUM_PATHS; path++) begin
      if (head_valid[path] && expected[path].size() > in_flight[path] && expected[path][0].epoch == epoch) begin
        packet oldest;
        oldest = expected[path][in_flight[path]];
        if (int'(head_cost[path]) != cost_of(oldest.length)) begin
          fail($sformatf("path %0d head cost %0d, oldest packet costs %0d", path, head_cost[path], cost_of(oldest.length)));
        end
        if (head2_valid[path]) begin
          if (expected[path].size() <= in_flight[path] + 1) begin
            fail($sformatf("path %0d shows a second packet that was never sent", path));
          end else if (int'(head2_cost[path]) != cost_of(expected[path][in_flight[path] + 1].length)) begin
            fail($sformatf("path %0d second cost %0d, next packet costs %0d", path, head2_cost[path], cost_of(expected[path][in_flight[path] + 1].length)));
          end
        end
      end
    end

    // grant one head packet a cycle, as the link has room
    sched_grant = 1'b0;
    if (grants_on && link_debt < 8 && unknown_grants < grant_window && $urandom_range(99, 0) < grant_percent) begin
      for (int step = 0; step < NUM_PATHS; step++) begin
        int path;
        path = (grant_pointer + step) % NUM_PATHS;
        if (!sched_grant && head_valid[path] && !held_paths[path]) begin
          sched_grant = 1'b1;
          sched_path = PATH_W'(path);
          grant_pointer = (path + 1) % NUM_PATHS;
          unknown_grants++;
          in_flight[path]++;
        end
      end
    end

  end

  // watchdog
  always @(posedge clk_core) begin
    if (cycle - last_progress > 5000) begin
      $fatal(1, "no progress for 5000 cycles at cycle %0d", cycle);
    end
  end

  task automatic wait_cycles(input int count);
    repeat (count) begin
      @(posedge clk_core);
    end
  endtask

  function automatic int pending_packets();
    int total;
    total = 0;
    for (int path = 0; path < NUM_PATHS; path++) begin
      total += expected[path].size();
    end
    return total;
  endfunction

  // stop the fabric and let every stored packet drain
  task automatic quiesce(input string name);
    fabric_on = 1'b0;
    held_paths = '0;
    grants_on = 1'b1;
    wait_cycles(64);
    while (current_left > 0 || pending_packets() != lost_candidates() || granted.size() != 0
           || reading.size() != 0 || freeing.size() != 0 || u_bufmgr.head_valid != '0) begin
      wait_cycles(1);
    end
    wait_cycles(200);
    for (int path = 0; path < NUM_PATHS; path++) begin
      for (int index = expected[path].size() - 1; index >= 0; index--) begin
        if (expected[path][index].epoch != epoch) begin
          expected[path].delete(index);
          lost_to_reset++;
          packets_sent--;
        end
      end
      if (in_flight[path] != 0 || expected[path].size() != 0) begin
        fail($sformatf("%s: path %0d has %0d packets that never arrived", name, path, expected[path].size()));
      end
      if (outstanding[path] != int'(tx_alloc[path])) begin
        fail($sformatf("%s: path %0d outstanding %0d, allocation %0d", name, path, outstanding[path], tx_alloc[path]));
      end
    end
    if (free_blocks_count != 9'd256) begin
      fail($sformatf("%s: %0d free blocks after drain", name, free_blocks_count));
    end
    $display("%s: %0d packets sent, %0d delivered, %0d lost to reset, drops %0d of %0d", name, packets_sent,
             packets_freed, lost_to_reset, drops_seen, drops_expected);
  endtask

  // packets of an older epoch that will never arrive
  function automatic int lost_candidates();
    int total;
    total = 0;
    for (int path = 0; path < NUM_PATHS; path++) begin
      for (int index = 0; index < expected[path].size(); index++) begin
        if (expected[path][index].epoch != epoch) begin
          total++;
        end
      end
    end
    return total;
  endfunction

  task automatic set_alloc(input int path, input int value);
    alloc_limit[path] = (value > alloc_limit[path]) ? value : alloc_limit[path];
    tx_alloc[path] = 8'(value);
    fork
      begin
        wait_cycles(32);
        alloc_limit[path] = int'(tx_alloc[path]);
      end
    join_none
  endtask

  // throughput of one packet size over at least a thousand packets
  task automatic measure(input string name, input int length, input int paths, input int count);
    longint start_cycle;
    int start_freed;
    int start_stalls;
    real per_packet;
    min_length = length;
    max_length = length;
    gap_percent = 0;
    drop_percent = 0;
    first_path = 0;
    path_count = paths;
    dummy_read_percent = 0;
    grant_percent = 100;
    fabric_on = 1'b1;
    wait_cycles(400);
    start_cycle = cycle;
    start_freed = packets_freed;
    start_stalls = ready_stalls;
    while (packets_freed - start_freed < count) begin
      wait_cycles(1);
    end
    per_packet = real'(cycle - start_cycle) / real'(packets_freed - start_freed);
    $display("unit tx_cycles_per_packet_%s %0.3f (%0d packets, %0d fabric stalls)", name, per_packet,
             packets_freed - start_freed, ready_stalls - start_stalls);
    if (ready_stalls != start_stalls) begin
      fail($sformatf("%s: fab_tx_ready dropped %0d times in steady state", name, ready_stalls - start_stalls));
    end
    if (length == 256 && per_packet > 16.25 + 0.05) begin
      fail($sformatf("%s: %0.3f cycles a packet", name, per_packet));
    end
    if (length < 16 && per_packet > 1.0 + 0.01) begin
      fail($sformatf("%s: %0.3f cycles a packet", name, per_packet));
    end
    quiesce(name);
  endtask

  initial begin
    for (int path = 0; path < NUM_PATHS; path++) begin
      path_hopid[path] = 11'(8 + path);
      path_enable[path] = path != DROP_PATH;
      tx_alloc[path] = 8'(128 / NUM_PATHS);
      alloc_limit[path] = 128 / NUM_PATHS;
      fabric_credit[path] = 0;
      outstanding[path] = 0;
      returned_total[path] = 0;
      in_flight[path] = 0;
    end
    fab_tx_valid = 1'b0;

    // reset, then every path receives its allocation
    wait_cycles(12);
    block_reset = 1'b0;
    wait_cycles(200);
    for (int path = 0; path < NUM_PATHS; path++) begin
      if (returned_total[path] != 128 / NUM_PATHS) begin
        fail($sformatf("path %0d received %0d credits after reset", path, returned_total[path]));
      end
    end

    // random packets, gaps, drops, read conflicts and grants
    min_length = 0;
    max_length = 256;
    gap_percent = 20;
    drop_percent = 5;
    first_path = 0;
    path_count = 12;
    grant_percent = 60;
    dummy_read_percent = 30;
    fabric_on = 1'b1;
    wait_cycles(6000);
    quiesce("random");
    if (drops_seen != drops_expected) begin
      fail($sformatf("%0d drops counted, %0d expected", drops_seen, drops_expected));
    end

    // short packets only, every lane starts one
    min_length = 0;
    max_length = 12;
    gap_percent = 5;
    drop_percent = 2;
    fabric_on = 1'b1;
    wait_cycles(3000);
    quiesce("short");

    // reads hold the banks most cycles, so segment writes wait while their packets are granted
    min_length = 1;
    max_length = 64;
    gap_percent = 5;
    drop_percent = 0;
    grant_percent = 100;
    dummy_read_percent = 80;
    fabric_on = 1'b1;
    wait_cycles(3000);
    quiesce("bank contention");

    // the settings of the random run again
    grant_percent = 60;
    dummy_read_percent = 30;

    // one path popped on consecutive cycles from a full list
    min_length = 0;
    max_length = 8;
    gap_percent = 0;
    drop_percent = 0;
    path_count = 1;
    fabric_on = 1'b1;
    grant_window = 8;
    repeat (20) begin
      held_paths = 32'h1;
      wait_cycles(60);
      held_paths = '0;
      wait_cycles(20);
    end
    grant_window = 3;
    quiesce("one path");

    // allocation moved between paths in traffic
    min_length = 1;
    max_length = 200;
    gap_percent = 10;
    drop_percent = 0;
    path_count = 8;
    fabric_on = 1'b1;
    wait_cycles(500);
    set_alloc(0, 1);
    set_alloc(1, 8);
    set_alloc(2, 0);
    set_alloc(3, 7);
    wait_cycles(1500);
    quiesce("allocation");

    // a raised allocation is returned only from freed credit
    set_alloc(4, 20);
    wait_cycles(100);
    if (outstanding_sum() > POOL_CREDITS) begin
      fail("raised allocation returned beyond the pool");
    end
    if (outstanding[4] != 4) begin
      fail($sformatf("path 4 holds %0d credits with the pool given out", outstanding[4]));
    end
    set_alloc(5, 0);
    set_alloc(6, 0);
    set_alloc(7, 0);
    set_alloc(8, 0);
    first_path = 5;
    path_count = 4;
    fabric_on = 1'b1;
    wait_cycles(600);
    first_path = 0;
    path_count = 8;
    quiesce("raised allocation");

    // fabric reset alone with packets stored and one in flight
    for (int path = 0; path < NUM_PATHS; path++) begin
      set_alloc(path, 128 / NUM_PATHS);
    end
    min_length = 0;
    max_length = 64;
    path_count = 9;
    fabric_on = 1'b1;
    wait_cycles(1500);
    quiesce("reallocation");
    min_length = 100;
    max_length = 256;
    gap_percent = 5;
    path_count = 8;
    held_paths = 32'h0000_000F;
    fabric_on = 1'b1;
    wait_cycles(800);
    while (current_left == 0) begin
      wait_cycles(1);
    end
    reset_pending = 1'b1;
    wait_cycles(40);
    held_paths = '0;
    wait_cycles(1000);
    quiesce("fabric reset");
    if (lost_to_reset != 0) begin
      $display("fabric reset: %0d complete packets were still in the gearbox", lost_to_reset);
    end

    // throughput
    measure("256", 256, 8, 1000);
    measure("short", 12, 30, 1200);

    // one path popped on consecutive cycles from a list longer than its window,
    // after seven paths hand their allocation over to it
    for (int path = 1; path < 8; path++) begin
      set_alloc(path, 0);
    end
    set_alloc(0, 32);
    first_path = 0;
    path_count = 8;
    min_length = 0;
    max_length = 8;
    gap_percent = 0;
    drop_percent = 0;
    fabric_on = 1'b1;
    wait_cycles(1000);
    path_count = 1;
    grant_window = 8;
    repeat (20) begin
      held_paths = 32'h1;
      wait_cycles(60);
      held_paths = '0;
      wait_cycles(40);
    end
    grant_window = 3;
    quiesce("long list");

    $display("descriptors checked against their segment writes: %0d", publishes_checked);
    if (errors != 0) begin
      $fatal(1, "%0d errors", errors);
    end
    $display("BENCH PASS");
    $finish;
  end

  initial begin
    #4000000;
    $fatal(1, "bench timeout");
  end

endmodule
