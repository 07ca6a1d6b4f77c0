`timescale 1ns / 1ps

module bufmgr_rx_tb;
  import mtl_pkg::*;

  localparam int MAX_PACKETS = 8192;
  localparam int WATCHDOG_CYCLES = 400000;

  // clocks, with clk_div4 made by a flop on the core clock as in the block
  logic       clk = 1'b0;
  logic [1:0] div_phase = 2'd3;
  logic       clk_div4 = 1'b0;
  int         cycle = 0;

  always #0.5 clk = ~clk;

  always @(posedge clk) begin
    div_phase <= div_phase + 2'd1;
    clk_div4 <= ~(div_phase + 2'd1) >> 1;
    cycle <= cycle + 1;
  end

  // resets, forwarded as the clock unit does
  logic core_reset_request = 1'b1;
  logic fab_reset_request = 1'b0;
  logic core_reset = 1'b1;
  logic block_reset = 1'b1;
  logic div4_reset = 1'b1;
  logic fab_reset_div4 = 1'b1;
  logic fab_reset_seen = 1'b0;
  logic fab_reset_core = 1'b1;

  always @(posedge clk) begin
    core_reset <= core_reset_request;
    block_reset <= core_reset_request;
    fab_reset_core <= fab_reset_seen || core_reset_request;
  end

  always @(posedge clk_div4) begin
    div4_reset <= block_reset;
    fab_reset_div4 <= block_reset || fab_reset_request;
    fab_reset_seen <= fab_reset_request;
  end

  // buffer manager
  logic [1:0]         blk_avail;
  logic [1:0][7:0]    blk_id;
  logic [1:0]         blk_take = 2'd0;
  logic               desc_room;
  logic               desc_push = 1'b0;
  logic [63:0]        desc_data = 64'd0;
  logic               dq_we;
  logic [6:0]         dq_waddr;
  logic [63:0]        dq_wdata;
  logic               dq_re;
  logic [6:0]         dq_raddr;
  logic [63:0]        dq_rdata;
  logic [3:0]         bank_rd_en;
  logic [3:0][7:0]    bank_rd_addr;
  logic [3:0][127:0]  bank_rdata;
  logic               lane_valid;
  logic [127:0]       lane_data;
  logic               lane_start;
  logic [1:0]         lane_offset;
  logic [10:0]        lane_hopid;
  logic [8:0]         lane_length;
  logic [3:0]         lane_pdf;
  logic               lane_ready;
  logic               rfree_valid;
  logic [5:0]         rfree_path;
  logic [1:0]         rfree_cost;
  logic [8:0]         free_blocks_count;

  mtl_bufmgr_rx #(
    .NUM_PATHS (32)
  ) u_bufmgr (
    .clk               (clk),
    .reset             (core_reset),
    .fab_reset         (fab_reset_core),
    .blk_avail         (blk_avail),
    .blk_id            (blk_id),
    .blk_take          (blk_take),
    .desc_room         (desc_room),
    .desc_push         (desc_push),
    .desc_data         (desc_data),
    .dq_we             (dq_we),
    .dq_waddr          (dq_waddr),
    .dq_wdata          (dq_wdata),
    .dq_re             (dq_re),
    .dq_raddr          (dq_raddr),
    .dq_rdata          (dq_rdata),
    .bank_rd_en        (bank_rd_en),
    .bank_rd_addr      (bank_rd_addr),
    .bank_rdata        (bank_rdata),
    .lane_valid        (lane_valid),
    .lane_data         (lane_data),
    .lane_start        (lane_start),
    .lane_offset       (lane_offset),
    .lane_hopid        (lane_hopid),
    .lane_length       (lane_length),
    .lane_pdf          (lane_pdf),
    .lane_ready        (lane_ready),
    .rfree_valid       (rfree_valid),
    .rfree_path        (rfree_path),
    .rfree_cost        (rfree_cost),
    .free_blocks_count (free_blocks_count)
  );

  // gearbox
  logic [511:0] fab_rx_data;
  logic         fab_rx_valid;
  logic         fab_rx_ready = 1'b0;
  logic [3:0]   fab_rx_start;
  logic [7:0]   fab_rx_offset;
  logic [43:0]  fab_rx_hopid;
  logic [35:0]  fab_rx_length;
  logic [15:0]  fab_rx_pdf;

  mtl_gearbox_rx u_gearbox (
    .clk_div4       (clk_div4),
    .clk_core       (clk),
    .div4_reset     (div4_reset),
    .fab_reset_div4 (fab_reset_div4),
    .core_reset     (core_reset),
    .fab_reset_core (fab_reset_core),
    .div_phase      (div_phase),
    .scan_en        (1'b0),
    .lane_valid     (lane_valid),
    .lane_data      (lane_data),
    .lane_start     (lane_start),
    .lane_offset    (lane_offset),
    .lane_hopid     (lane_hopid),
    .lane_length    (lane_length),
    .lane_pdf       (lane_pdf),
    .lane_ready     (lane_ready),
    .fab_rx_data    (fab_rx_data),
    .fab_rx_valid   (fab_rx_valid),
    .fab_rx_ready   (fab_rx_ready),
    .fab_rx_start   (fab_rx_start),
    .fab_rx_offset  (fab_rx_offset),
    .fab_rx_hopid   (fab_rx_hopid),
    .fab_rx_length  (fab_rx_length),
    .fab_rx_pdf     (fab_rx_pdf)
  );

  // banks behind the unpacker's mux, where reads win
  logic [3:0]         write_enable = 4'd0;
  logic [3:0][7:0]    write_address = '0;
  logic [3:0][127:0]  write_data = '0;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    mtl_sram_sp256x128 u_bank (
      .clk       (clk),
      .test_hold (1'b0),
      .ce        (bank_rd_en[b] | write_enable[b]),
      .we        (~bank_rd_en[b] & write_enable[b]),
      .addr      (bank_rd_en[b] ? bank_rd_addr[b] : write_address[b]),
      .wdata     (write_data[b]),
      .rdata     (bank_rdata[b])
    );
  end

  mtl_sram_2p128x64 u_queue (
    .clk       (clk),
    .test_hold (1'b0),
    .we        (dq_we),
    .waddr     (dq_waddr),
    .wdata     (dq_wdata),
    .re        (dq_re),
    .raddr     (dq_raddr),
    .rdata     (dq_rdata)
  );

  int errors_seen = 0;

  task automatic report(string message);
    errors_seen++;
    $error("%s", message);
  endtask

  // packets
  int          packet_total = 0;
  int          packet_length [MAX_PACKETS];
  int          packet_hopid [MAX_PACKETS];
  int          packet_pdf [MAX_PACKETS];
  int          packet_path [MAX_PACKETS];
  bit          packet_truncated [MAX_PACKETS];
  logic [31:0] packet_payload [MAX_PACKETS][64];
  int          packet_block [MAX_PACKETS][4];
  int          packet_blocks_taken [MAX_PACKETS];
  int          packet_bank [MAX_PACKETS];
  int          packet_writes_left [MAX_PACKETS];
  int          packet_release [MAX_PACKETS];
  int          packet_delivered_at [MAX_PACKETS];

  function automatic int blocks_of(int length);
    return (length + 63) / 64;
  endfunction

  function automatic int segments_of(int length);
    return (length + 15) / 16;
  endfunction

  function automatic int dwords_of(int length);
    return (length + 3) / 4;
  endfunction

  // a packet whose descriptor may be pushed from cycle release_cycle on
  function automatic int new_packet(int length, bit truncated, int release_cycle);
    int id;
    id = packet_total;
    packet_total++;
    if (packet_total > MAX_PACKETS) begin
      $fatal(1, "testbench packet table full");
    end
    packet_length[id] = length;
    packet_hopid[id] = $urandom_range(0, 2046);
    packet_pdf[id] = $urandom_range(0, 15);
    packet_path[id] = truncated ? 63 : $urandom_range(0, 31);
    packet_truncated[id] = truncated;
    packet_blocks_taken[id] = 0;
    packet_release[id] = release_cycle;
    packet_delivered_at[id] = -1;
    for (int d = 0; d < 64; d++) begin
      packet_payload[id][d] = (d < dwords_of(length)) ? $urandom() : 32'd0;
    end
    if ((length % 4) != 0) begin
      packet_payload[id][length / 4] &= 32'hFFFF_FFFF >> (8 * (4 - length % 4));
    end
    return id;
  endfunction

  function automatic int random_length();
    int pick;
    pick = $urandom_range(0, 99);
    if (pick < 6) return 0;
    if (pick < 35) return $urandom_range(1, 16);
    if (pick < 65) return $urandom_range(17, 80);
    if (pick < 85) return $urandom_range(81, 255);
    return 256;
  endfunction

  // unpacker model: takes blocks, writes segments, pushes descriptors in order
  int  allocate_queue [$];
  int  push_queue [$];
  int  write_queue_id [$];
  int  write_queue_segment [$];
  bit  block_owned [256];
  int  block_reads_left [256];
  int  expected_delivery [$];
  int  expected_free [$];
  bit  sweep_mode = 1'b0;
  int  sweep_taken [$];

  task automatic writer_cycle();
    int   id;
    int   taken;
    bit   bank_busy [4];
    int   issued;
    int   index;

    blk_take = 2'd0;
    desc_push = 1'b0;
    write_enable = 4'd0;

    // reads seen this cycle
    for (int b = 0; b < 4; b++) begin
      bank_busy[b] = bank_rd_en[b];
      if (bank_rd_en[b]) begin
        if (block_reads_left[bank_rd_addr[b]] <= 0) begin
          report($sformatf("read of block %0d that holds no unread segment", bank_rd_addr[b]));
        end
        block_reads_left[bank_rd_addr[b]]--;
      end
    end

    // block takes, k = 0 first
    taken = 0;
    if (sweep_mode) begin
      for (int k = 0; k < 2; k++) begin
        if (blk_avail[k] && (k == taken)) begin
          blk_take[k] = 1'b1;
          sweep_taken.push_back(int'(blk_id[k]));
          taken++;
        end
      end
    end
    while ((allocate_queue.size() != 0) && (taken < 2)) begin
      id = allocate_queue[0];
      if (packet_release[id] > cycle + 20) begin
        break;
      end
      if (packet_blocks_taken[id] < blocks_of(packet_length[id])) begin
        if (!blk_avail[taken]) begin
          break;
        end
        if (block_owned[blk_id[taken]] || (block_reads_left[blk_id[taken]] != 0)) begin
          report($sformatf("block %0d offered while still in use", blk_id[taken]));
        end
        block_owned[blk_id[taken]] = 1'b1;
        packet_block[id][packet_blocks_taken[id]] = int'(blk_id[taken]);
        packet_blocks_taken[id]++;
        blk_take[taken] = 1'b1;
        taken++;
      end
      if (packet_blocks_taken[id] == blocks_of(packet_length[id])) begin
        void'(allocate_queue.pop_front());
        packet_bank[id] = (blocks_of(packet_length[id]) != 0) ? packet_block[id][0] % 4 : 0;
        packet_writes_left[id] = packet_truncated[id] ? segments_of(packet_length[id]) / 2 : segments_of(packet_length[id]);
        for (int s = 0; s < packet_writes_left[id]; s++) begin
          write_queue_id.push_back(id);
          write_queue_segment.push_back(s);
        end
        push_queue.push_back(id);
      end
    end

    // up to two segment writes to banks that no read holds
    issued = 0;
    index = 0;
    while ((index < write_queue_id.size()) && (index < 6) && (issued < 2)) begin
      int s;
      int b;
      id = write_queue_id[index];
      s = write_queue_segment[index];
      b = (packet_bank[id] + s) % 4;
      if (!bank_busy[b]) begin
        bank_busy[b] = 1'b1;
        write_enable[b] = 1'b1;
        write_address[b] = 8'(packet_block[id][s / 4]);
        for (int d = 0; d < 4; d++) begin
          write_data[b][32 * d +: 32] = packet_payload[id][4 * s + d];
        end
        packet_writes_left[id]--;
        write_queue_id.delete(index);
        write_queue_segment.delete(index);
        issued++;
      end else begin
        index++;
      end
    end

    // descriptor push once every segment is in its bank
    if ((push_queue.size() != 0) && desc_room) begin
      id = push_queue[0];
      if ((packet_writes_left[id] == 0) && (packet_release[id] <= cycle)) begin
        void'(push_queue.pop_front());
        desc_push = 1'b1;
        desc_data = '0;
        for (int j = 0; j < blocks_of(packet_length[id]); j++) begin
          desc_data[D_BLOCK0 + 8 * j +: 8] = 8'(packet_block[id][j]);
          block_owned[packet_block[id][j]] = 1'b0;
          if (!packet_truncated[id]) begin
            block_reads_left[packet_block[id][j]] += (segments_of(packet_length[id]) - 4 * j > 4) ? 4 : segments_of(packet_length[id]) - 4 * j;
          end
        end
        desc_data[D_PATH +: 6] = 6'(packet_path[id]);
        desc_data[D_START_BANK +: 2] = 2'(packet_bank[id]);
        desc_data[D_LENGTH +: 9] = 9'(packet_length[id]);
        desc_data[D_HOPID +: 11] = 11'(packet_hopid[id]);
        desc_data[D_PDF +: 4] = 4'(packet_pdf[id]);
        if (!packet_truncated[id]) begin
          expected_delivery.push_back(id);
          expected_free.push_back(id);
        end
      end
    end
  endtask


  initial begin
    forever begin
      @(posedge clk);
      #0.2;
      writer_cycle();
    end
  end

  // a complete lane goes to an empty lane register at once, without waiting for lane_ready,
  // which the gearbox sets a cycle late
  bit lane_load_due = 1'b0;
  int lane_loads_not_ready = 0;

  always @(posedge clk) begin
    if (lane_load_due && !lane_valid) begin
      report("a complete lane waited while the lane register was empty");
    end
    lane_load_due = !core_reset && u_bufmgr.lane_complete && !lane_valid;
    if (lane_load_due && !lane_ready) begin
      lane_loads_not_ready++;
    end
  end

  // packets whose last dword has crossed the lane interface
  int lane_remaining = 0;
  int lane_completed = 0;
  int credits_returned = 0;

  always @(posedge clk) begin
    if (lane_valid && lane_ready) begin
      if (lane_start) begin
        int reach;
        if (lane_remaining > 0) begin
          lane_completed++;
        end
        reach = int'(lane_offset) + dwords_of(int'(lane_length));
        if (reach <= 4) begin
          lane_completed++;
          lane_remaining = 0;
        end else begin
          lane_remaining = reach - 4;
        end
      end else if (lane_remaining > 4) begin
        lane_remaining -= 4;
      end else if (lane_remaining > 0) begin
        lane_completed++;
        lane_remaining = 0;
      end
    end
  end

  // the packing rule at the lane interface, where a part-filled lane may also be closed
  // between packets and so move the next start to the following lane
  longint lane_index = 0;
  longint next_free = 0;
  longint last_start_lane = -1;
  int     starts_placed = 0;

  always @(posedge clk) begin
    if (lane_valid && lane_ready) begin
      if (lane_start) begin
        longint position;
        longint rule_position;
        longint closed_position;
        position = 4 * lane_index + longint'(lane_offset);
        closed_position = 4 * (next_free / 4 + 1);
        rule_position = ((next_free / 4) == last_start_lane) ? closed_position : next_free;
        if ((position != rule_position) && !(((next_free % 4) != 0) && (position == closed_position))) begin
          report($sformatf("packet of %0d bytes starts at lane %0d dword %0d, the packing rule places it at lane %0d dword %0d", lane_length, lane_index, lane_offset, rule_position / 4, rule_position % 4));
        end
        next_free = position + dwords_of(int'(lane_length));
        last_start_lane = lane_index;
        starts_placed++;
      end
      lane_index++;
    end
  end

  // credit returns, in delivery order, each after its packet has crossed
  always @(posedge clk) begin
    if (rfree_valid) begin
      credits_returned++;
      if (credits_returned > lane_completed) begin
        report($sformatf("credit return %0d before its packet reached the gearbox", credits_returned));
      end
      if (expected_free.size() == 0) begin
        report($sformatf("credit return with no packet outstanding"));
      end else begin
        int id;
        id = expected_free.pop_front();
        if ((rfree_path != 6'(packet_path[id])) || (rfree_cost != credit_cost(9'(packet_length[id])))) begin
          report($sformatf("credit return path %0d cost %0d, expected path %0d cost %0d (packet %0d)", rfree_path, rfree_cost, packet_path[id], credit_cost(9'(packet_length[id])), id));
        end
      end
    end
  end

  // fabric model
  bit          stall_fabric = 1'b0;
  int          open_id = -1;
  int          open_dword = 0;
  longint      stream_dword = 0;
  longint      previous_end = 0;
  longint      previous_start_lane = -1;
  bit          after_reset = 1'b1;
  int          delivered_count = 0;
  int          dropped_count = 0;
  int          partial_beats = 0;
  bit          held_valid = 1'b0;
  logic [639:0] held_beat;

  function automatic logic [639:0] beat_image();
    return {fab_rx_data, fab_rx_start, fab_rx_offset, fab_rx_hopid, fab_rx_length, fab_rx_pdf};
  endfunction

  task automatic finish_packet(longint end_position, longint start_lane);
    packet_delivered_at[open_id] = cycle;
    delivered_count++;
    previous_end = end_position;
    previous_start_lane = start_lane;
    open_id = -1;
  endtask

  longint open_start_lane = 0;

  task automatic take_beat();
    int lanes_used;
    lanes_used = 0;
    for (int l = 0; l < 4; l++) begin
      longint lane_index;
      lane_index = stream_dword / 4;
      for (int d = 0; d < 4; d++) begin
        if (fab_rx_start[l] && (fab_rx_offset[2 * l +: 2] == 2'(d))) begin
          int id;
          longint start_position;
          lanes_used = l + 1;
          start_position = stream_dword;
          if (open_id >= 0) begin
            report($sformatf("packet %0d starts while packet %0d is open", expected_delivery.size() != 0 ? expected_delivery[0] : -1, open_id));
          end
          if (!after_reset) begin
            if (start_position < previous_end) begin
              report($sformatf("packet starts at dword %0d before the previous one ends at %0d", start_position, previous_end));
            end
            if ((d != 0) && ((start_position != previous_end) || (lane_index == previous_start_lane))) begin
              report($sformatf("packet starts at dword %0d of a lane, not right after the previous packet", d));
            end
          end
          after_reset = 1'b0;
          if (expected_delivery.size() == 0) begin
            report($sformatf("packet start with none expected"));
          end else begin
            id = expected_delivery.pop_front();
            if ((fab_rx_hopid[11 * l +: 11] != 11'(packet_hopid[id])) || (fab_rx_length[9 * l +: 9] != 9'(packet_length[id])) || (fab_rx_pdf[4 * l +: 4] != 4'(packet_pdf[id]))) begin
              report($sformatf("packet %0d sideband hopid %h length %0d pdf %h, expected %h %0d %h", id, fab_rx_hopid[11 * l +: 11], fab_rx_length[9 * l +: 9], fab_rx_pdf[4 * l +: 4], packet_hopid[id], packet_length[id], packet_pdf[id]));
            end
            open_id = id;
            open_dword = 0;
            open_start_lane = lane_index;
            if (packet_length[id] == 0) begin
              finish_packet(start_position, lane_index);
            end
          end
        end
        if (open_id >= 0) begin
          lanes_used = l + 1;
          if (fab_rx_data[128 * l + 32 * d +: 32] !== packet_payload[open_id][open_dword]) begin
            report($sformatf("packet %0d dword %0d is %h, expected %h", open_id, open_dword, fab_rx_data[128 * l + 32 * d +: 32], packet_payload[open_id][open_dword]));
          end
          open_dword++;
          if (open_dword == dwords_of(packet_length[open_id])) begin
            finish_packet(stream_dword + 1, open_start_lane);
          end
        end
        stream_dword++;
      end
    end
    if (lanes_used < 4) begin
      partial_beats++;
    end
  endtask

  // a beat taken on the edge that samples the fabric reset counts as delivered, and the
  // reset then drops the packet left open
  always @(posedge clk_div4) begin
    if ((fab_reset_div4 || div4_reset) && fab_rx_valid) begin
      report($sformatf("fab_rx_valid high while the fabric side is in reset"));
    end
    if (held_valid && fab_rx_valid && (beat_image() !== held_beat)) begin
      report($sformatf("offered beat changed before it was taken"));
    end
    if (fab_rx_valid && fab_rx_ready) begin
      take_beat();
      held_valid = 1'b0;
    end else if (fab_rx_valid) begin
      held_valid = 1'b1;
      held_beat = beat_image();
    end
    if (fab_reset_request) begin
      if (open_id >= 0) begin
        dropped_count++;
        open_id = -1;
      end
      after_reset = 1'b1;
      held_valid = 1'b0;
    end
    fab_rx_ready <= !fab_reset_request && (!stall_fabric || ($urandom_range(0, 2) == 0));
  end

  // watchdog
  int last_progress = 0;
  int last_delivered = 0;

  always @(posedge clk) begin
    if (delivered_count != last_delivered) begin
      last_delivered = delivered_count;
      last_progress = cycle;
    end
    if ((expected_delivery.size() != 0) && (cycle - last_progress > 5000)) begin
      $fatal(1, "no packet delivered for 5000 cycles with %0d outstanding", expected_delivery.size());
    end
    if (cycle > WATCHDOG_CYCLES) begin
      $fatal(1, "watchdog: bench still running after %0d cycles", cycle);
    end
  end

  // utilities
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_idle();
    while ((allocate_queue.size() != 0) || (push_queue.size() != 0) || (expected_delivery.size() != 0) || (open_id >= 0) || (expected_free.size() != 0)) begin
      @(posedge clk);
    end
    wait_cycles(40);
  endtask

  // truncated descriptors free one block a cycle, so allow the pool time to refill
  task automatic fabric_reset(int length);
    @(posedge clk_div4);
    fab_reset_request <= 1'b1;
    repeat (length) @(posedge clk_div4);
    fab_reset_request <= 1'b0;
  endtask

  task automatic check_pool_full(string when);
    for (int n = 0; n < 1000 && (free_blocks_count != 9'd256); n++) begin
      @(posedge clk);
    end
    if (free_blocks_count != 9'd256) begin
      report($sformatf("%s: %0d free blocks, expected 256", when, free_blocks_count));
    end
  endtask

  // throughput: cycles per packet between two delivered packets that are count apart
  task automatic measure(string name, int first, int count, real limit);
    real per_packet;
    per_packet = real'(packet_delivered_at[first + count] - packet_delivered_at[first]) / real'(count);
    $display("FIGURE %s %0.3f", name, per_packet);
    if (per_packet > limit) begin
      report($sformatf("%s: %0.3f cycles per packet, limit %0.3f", name, per_packet, limit));
    end
  endtask

  initial begin
    int id;
    int first;
    int start_cycle;

    // reset, then traffic from the first cycle after it
    wait_cycles(12);
    core_reset_request = 1'b0;
    wait (!core_reset);
    check_pool_full("after reset");
    if (desc_room || blk_avail[0] || lane_valid || fab_rx_valid) begin
      report($sformatf("an output is active in the first cycle after reset"));
    end

    // mixed lengths, truncated packets and fabric stalls
    stall_fabric = 1'b1;
    start_cycle = cycle;
    for (int n = 0; n < 700; n++) begin
      int length;
      length = random_length();
      id = new_packet(length, $urandom_range(0, 19) == 0, start_cycle + n * $urandom_range(0, 8));
      allocate_queue.push_back(id);
    end
    wait_idle();
    check_pool_full("after mixed traffic");
    stall_fabric = 1'b0;

    // fabric reset with a packet partly delivered
    start_cycle = cycle;
    for (int n = 0; n < 40; n++) begin
      id = new_packet((n % 3 == 1) ? 20 : 256, 1'b0, start_cycle);
      allocate_queue.push_back(id);
    end
    wait ((open_id >= 0) && (open_dword > 8) && (packet_length[open_id] == 256));
    fabric_reset(3);
    wait_idle();
    if (dropped_count != 1) begin
      report($sformatf("%0d packets dropped by the fabric reset, expected 1", dropped_count));
    end
    check_pool_full("after fabric reset");

    // more fabric resets at random points, with the fabric stalling so that beats wait
    stall_fabric = 1'b1;
    start_cycle = cycle;
    for (int n = 0; n < 300; n++) begin
      id = new_packet(random_length(), 1'b0, start_cycle + n * 2);
      allocate_queue.push_back(id);
    end
    for (int n = 0; n < 6; n++) begin
      wait_cycles($urandom_range(40, 120));
      fabric_reset($urandom_range(1, 4));
    end
    wait_idle();
    stall_fabric = 1'b0;
    if (dropped_count > 7) begin
      report($sformatf("%0d packets dropped by 7 fabric resets", dropped_count));
    end
    check_pool_full("after fabric resets in traffic");

    // 256-byte packets as fast as the drain takes them
    first = packet_total;
    for (int n = 0; n < 1100; n++) begin
      id = new_packet(256, 1'b0, 0);
      allocate_queue.push_back(id);
    end
    wait_idle();
    measure("rx_drain_cycles_per_packet_256", first + 50, 1000, 16.25);
    check_pool_full("after 256-byte run");

    // 12-byte packets
    first = packet_total;
    for (int n = 0; n < 1100; n++) begin
      id = new_packet(12, 1'b0, 0);
      allocate_queue.push_back(id);
    end
    wait_idle();
    measure("rx_drain_cycles_per_packet_12", first + 50, 1000, 1.0);
    check_pool_full("after 12-byte run");

    // 16-byte packets, each ending on the last dword of its start lane
    first = packet_total;
    for (int n = 0; n < 1100; n++) begin
      id = new_packet(16, 1'b0, 0);
      allocate_queue.push_back(id);
    end
    wait_idle();
    measure("rx_drain_cycles_per_packet_16", first + 50, 1000, 1.0);
    check_pool_full("after 16-byte run");

    // every block offered once, then returned through truncated descriptors
    sweep_mode = 1'b1;
    for (int n = 0; n < 1000 && (free_blocks_count != 9'd0); n++) begin
      @(posedge clk);
    end
    wait_cycles(2);
    sweep_mode = 1'b0;
    wait_cycles(4);
    if (sweep_taken.size() != 256) begin
      report($sformatf("pool offered %0d blocks, expected 256", sweep_taken.size()));
    end
    begin
      bit seen [256];
      foreach (sweep_taken[i]) begin
        if (seen[sweep_taken[i]]) begin
          report($sformatf("block %0d offered twice", sweep_taken[i]));
        end
        seen[sweep_taken[i]] = 1'b1;
      end
    end
    if (free_blocks_count != 9'd0) begin
      report($sformatf("%0d free blocks with every block taken", free_blocks_count));
    end
    for (int n = 0; n < 64; n++) begin
      id = new_packet(256, 1'b1, 0);
      for (int j = 0; j < 4; j++) begin
        packet_block[id][j] = sweep_taken[4 * n + j];
        block_owned[sweep_taken[4 * n + j]] = 1'b1;
      end
      packet_blocks_taken[id] = 4;
      packet_bank[id] = 0;
      packet_writes_left[id] = 0;
      push_queue.push_back(id);
    end
    wait_idle();
    check_pool_full("after returning every block");

    if (credits_returned != lane_completed) begin
      report($sformatf("%0d credit returns for %0d packets handed to the gearbox", credits_returned, lane_completed));
    end
    $display("packets %0d, delivered %0d, dropped by fabric reset %0d, partial beats %0d", packet_total, delivered_count, dropped_count, partial_beats);
    $display("lanes loaded while lane_ready was low: %0d", lane_loads_not_ready);
    $display("starts checked against the packing rule: %0d", starts_placed);
    if (errors_seen != 0) begin
      $fatal(1, "bench failed");
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
