`timescale 1ns / 1ps

module scheduler_tb;
  import mtl_pkg::*;

  localparam int NUM_PATHS = 32;
  localparam int NUM_GROUPS = (NUM_PATHS + 3) / 4;
  localparam int QUEUE_DEPTH = 256;
  localparam int HISTORY = 24;

  logic clk = 1'b0;
  logic reset = 1'b1;

  logic [NUM_PATHS-1:0]        head_valid = '0;
  logic [NUM_PATHS-1:0][1:0]   head_cost = '0;
  logic [NUM_PATHS-1:0]        head2_valid = '0;
  logic [NUM_PATHS-1:0][1:0]   head2_cost = '0;
  logic                        pkt_room = 1'b0;
  logic                        sched_grant;
  logic [PATH_W-1:0]           sched_path;
  logic                        rgrant_valid = 1'b0;
  logic [7:0]                  rgrant_group = '0;
  logic [31:0]                 rgrant_counts = '0;
  logic                        rfree_valid = 1'b0;
  logic [PATH_W-1:0]           rfree_path = '0;
  logic [1:0]                  rfree_cost = '0;
  logic                        gpkt_valid;
  logic                        gpkt_urgent;
  logic [95:0]                 gpkt_data;
  logic                        gpkt_take = 1'b0;
  logic                        ll_tx_ready = 1'b1;
  logic [NUM_PATHS-1:0][10:0]  path_hopid;
  logic [NUM_PATHS-1:0]        path_enable;
  logic [NUM_PATHS-1:0][7:0]   tx_alloc;
  logic                        tx_enable;
  logic                        rx_enable;
  logic                        hec_error = 1'b0;
  logic                        grant_error = 1'b0;
  logic                        rx_drop = 1'b0;
  logic                        fab_drop = 1'b0;
  logic [8:0]                  tx_free_blocks = 9'd200;
  logic [8:0]                  rx_free_blocks = 9'd37;
  logic                        reg_req = 1'b0;
  logic                        reg_write = 1'b0;
  logic [11:0]                 reg_addr = '0;
  logic [31:0]                 reg_wdata = '0;
  logic                        reg_ack;
  logic [31:0]                 reg_rdata;
  logic                        reg_decerr;

  mtl_scheduler #(
    .NUM_PATHS (NUM_PATHS)
  ) dut (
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
    .path_hopid     (path_hopid),
    .path_enable    (path_enable),
    .tx_alloc       (tx_alloc),
    .tx_enable      (tx_enable),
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

  always #0.5 clk = ~clk;

  initial begin
    #2ms;
    $fatal(1, "watchdog: scheduler_tb did not finish");
  end

  int errors = 0;
  int cycle = 0;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $error("cycle %0d: %s", cycle, message);
    end
  endtask

  // per-cycle model, run at each falling edge

  // transmit buffer manager: a queue of packet costs per path, the head popped in the cycle of its grant
  logic [1:0] queue [NUM_PATHS][QUEUE_DEPTH];
  int         queue_read [NUM_PATHS];
  int         queue_count [NUM_PATHS];
  logic [7:0] model_received [NUM_PATHS];
  logic [7:0] model_spent [NUM_PATHS];
  bit         model_enable [NUM_PATHS];
  bit         model_tx_enable = 1'b1;
  bit         room_history [4];
  int         granted_count [NUM_PATHS];
  int         grant_total = 0;
  int         last_path = -1;
  int         rotation_breaks = 0;
  int         consecutive_same = 0;
  int         room_percent = 100;

  // receive side
  logic [7:0] seen_granted [NUM_PATHS];
  logic [7:0] seen_outstanding [NUM_PATHS];
  logic [7:0] seen_alloc [NUM_PATHS];
  int         freeable [NUM_PATHS];
  int         free_percent = 0;
  int         max_outstanding = 0;
  int         skip_path = -1;
  int         manual_free_path = -1;
  logic [1:0] manual_free_cost = '0;

  // logical layer, whose stalls also stop the packer a cycle later
  int         stall_percent = 0;
  int         stall_longest = 0;
  int         stall_left = 0;
  bit         packer_moves = 1'b1;
  int         ready_cycles = 0;

  // packer
  int         fill_percent = 0;
  logic [7:0] sent [NUM_PATHS];
  logic [7:0] history [NUM_PATHS][HISTORY];
  bit         moved_history [HISTORY];
  int         last_change [NUM_GROUPS];
  int         last_take [NUM_GROUPS];
  int         last_take_cycle [NUM_GROUPS];
  int         changed_group = -1;
  int         pending_age [NUM_GROUPS];
  int         takes [NUM_GROUPS];
  int         urgent_takes = 0;
  bit         quiet_checks = 1'b0;
  int         refresh_worst = 0;
  int         refresh_worst_cycles = 0;
  int         taken_groups [$];

  task automatic push_packet(input int path, input logic [1:0] cost);
    queue[path][(queue_read[path] + queue_count[path]) % QUEUE_DEPTH] = cost;
    queue_count[path]++;
  endtask

  // the buffer manager pops a granted path at the end of the grant cycle, so the
  // path granted in this cycle still shows the granted packet first
  int popping_path = -1;

  task automatic update_heads();
    for (int p = 0; p < NUM_PATHS; p++) begin
      if (p == popping_path) begin
        head_valid[p] = 1'b1;
        head_cost[p] = queue[p][(queue_read[p] + QUEUE_DEPTH - 1) % QUEUE_DEPTH];
        head2_valid[p] = (queue_count[p] > 0);
        head2_cost[p] = (queue_count[p] > 0) ? queue[p][queue_read[p]] : 2'd0;
      end else begin
        head_valid[p] = (queue_count[p] > 0);
        head_cost[p] = (queue_count[p] > 0) ? queue[p][queue_read[p]] : 2'd0;
        head2_valid[p] = (queue_count[p] > 1);
        head2_cost[p] = (queue_count[p] > 1) ? queue[p][(queue_read[p] + 1) % QUEUE_DEPTH] : 2'd0;
      end
    end
  endtask

  function automatic int path_group(input int path);
    return path / 4;
  endfunction

  // the first path from first on that holds credit to free
  function automatic int path_with_credit(input int first);
    for (int k = 0; k < NUM_PATHS; k++) begin
      if (dut.outstanding[(first + k) % NUM_PATHS] != 8'd0) begin
        return (first + k) % NUM_PATHS;
      end
    end
    return -1;
  endfunction

  always @(negedge clk) begin
    if (!reset) begin
      cycle++;

      // logical-layer ready, and the packer moves only after a cycle with it high
      packer_moves = ll_tx_ready;
      if (stall_left > 0) begin
        stall_left--;
        ll_tx_ready = 1'b0;
      end else if ($urandom_range(99) < stall_percent) begin
        stall_left = $urandom_range(stall_longest);
        ll_tx_ready = 1'b0;
      end else begin
        ll_tx_ready = 1'b1;
      end
      if (ll_tx_ready) begin
        ready_cycles++;
      end

      // transmit grants
      popping_path = -1;
      if (sched_grant) begin
        int         p;
        logic [1:0] cost;
        logic [7:0] avail;
        p = int'(sched_path);
        if (p >= NUM_PATHS) begin
          check(0, $sformatf("grant of path %0d", p));
        end else begin
          check(queue_count[p] > 0, $sformatf("grant of path %0d with no packet", p));
          cost = queue[p][queue_read[p]];
          avail = model_received[p] - model_spent[p];
          check(avail >= 8'(cost), $sformatf("grant of path %0d, cost %0d, with %0d credits", p, cost, avail));
          check(model_enable[p] && model_tx_enable, $sformatf("grant of disabled path %0d", p));
          check(room_history[1], "grant without packet room two cycles before");
          model_spent[p] = model_spent[p] + 8'(cost);
          queue_read[p] = (queue_read[p] + 1) % QUEUE_DEPTH;
          queue_count[p]--;
          popping_path = p;
          granted_count[p]++;
          grant_total++;
          if (last_path >= 0 && p == last_path) begin
            consecutive_same++;
          end
          if (last_path >= 0 && p != (last_path + 1) % NUM_PATHS) begin
            rotation_breaks++;
          end
          last_path = p;
        end
      end
      for (int k = 3; k > 0; k--) begin
        room_history[k] = room_history[k - 1];
      end
      pkt_room = ($urandom_range(99) < room_percent);
      room_history[0] = pkt_room;

      // receive credit: every step is one credit, taken only below the allocation and the pool
      begin
        int total;
        total = 0;
        for (int p = 0; p < NUM_PATHS; p++) begin
          logic [7:0] now;
          now = dut.granted[p];
          if (p == skip_path) begin
            seen_granted[p] = now;
            freeable[p] = int'(dut.outstanding[p]);
          end else if (now != seen_granted[p]) begin
            check(now == seen_granted[p] + 8'd1, $sformatf("path %0d granted count jumped from %0d to %0d", p, seen_granted[p], now));
            check(seen_outstanding[p] < seen_alloc[p], $sformatf("path %0d granted with %0d outstanding and allocation %0d", p, seen_outstanding[p], seen_alloc[p]));
            seen_granted[p] = now;
            freeable[p]++;
            last_change[path_group(p)] = ready_cycles;
            changed_group = path_group(p);
          end
          for (int k = HISTORY - 1; k > 0; k--) begin
            history[p][k] = history[p][k - 1];
          end
          history[p][0] = now;
          seen_outstanding[p] = dut.outstanding[p];
          seen_alloc[p] = dut.rx_alloc[p];
          total += int'(dut.outstanding[p]);
        end
        check(total <= POOL_CREDITS, $sformatf("%0d credits outstanding", total));
        check(int'(dut.outstanding_total) == total + int'(dut.cleared_credit), $sformatf("outstanding total %0d against %0d", dut.outstanding_total, total));
        if (total > max_outstanding) begin
          max_outstanding = total;
        end
      end

      for (int k = HISTORY - 1; k > 0; k--) begin
        moved_history[k] = moved_history[k - 1];
      end
      moved_history[0] = packer_moves;

      // frees from the receive buffer manager
      rfree_valid = 1'b0;
      if (manual_free_path >= 0) begin
        rfree_valid = 1'b1;
        rfree_path = PATH_W'(manual_free_path);
        rfree_cost = manual_free_cost;
        freeable[manual_free_path] -= int'(manual_free_cost);
        manual_free_path = -1;
      end else if ($urandom_range(99) < free_percent) begin
        int p;
        p = $urandom_range(NUM_PATHS - 1);
        if (freeable[p] > 0) begin
          rfree_valid = 1'b1;
          rfree_path = PATH_W'(p);
          rfree_cost = (freeable[p] >= 2 && $urandom_range(1) == 1) ? 2'd2 : 2'd1;
          freeable[p] -= int'(rfree_cost);
        end
      end

      // grant packets: urgent ones at once, others in place of fill, and none while the packer stands
      for (int g = 0; g < NUM_GROUPS; g++) begin
        bit pending;
        pending = 0;
        for (int k = 0; k < 4; k++) begin
          if (4 * g + k < NUM_PATHS) begin
            pending |= (dut.granted[4 * g + k] != sent[4 * g + k]);
          end
        end
        pending_age[g] = pending ? pending_age[g] + int'(packer_moves) : 0;
        check(pending_age[g] <= 4 * NUM_GROUPS, $sformatf("group %0d pending for %0d cycles", g, pending_age[g]));
      end
      gpkt_take = gpkt_valid && packer_moves && (gpkt_urgent || $urandom_range(99) < fill_percent);
      if (gpkt_take) begin
        int g;
        g = int'(gpkt_data[71:64]);
        check(gpkt_data[31:0] == make_header(4'd0, GRANT_HOPID, 9'd8), "grant header");
        check(gpkt_data[87:72] == 16'd0, "grant reserved bits");
        check(gpkt_data[95:88] == grant_check(gpkt_data[87:32]), "grant check code");
        if (g >= NUM_GROUPS) begin
          check(0, $sformatf("grant of group %0d", g));
        end else begin
          for (int k = 0; k < 4; k++) begin
            int         p;
            logic [7:0] count;
            bit         found;
            int         moves;
            p = 4 * g + k;
            count = gpkt_data[32 + 8 * k +: 8];
            if (p >= NUM_PATHS) begin
              check(count == 8'd0, "count of a missing path");
            end else begin
              // a count of the last 8 cycles in which the packer moved, since an urgent offer waits out a stall
              found = 0;
              moves = 0;
              for (int h = 0; h < HISTORY && moves < 8; h++) begin
                found |= (history[p][h] == count);
                moves += int'(moved_history[h]);
              end
              check(found, $sformatf("group %0d sends count %0d for path %0d, granted %0d", g, count, p, dut.granted[p]));
              sent[p] = count;
            end
          end
          if (quiet_checks && ready_cycles - last_change[g] <= 4096 && last_take[g] >= last_change[g]) begin
            refresh_worst = (ready_cycles - last_take[g] > refresh_worst) ? ready_cycles - last_take[g] : refresh_worst;
            refresh_worst_cycles = (cycle - last_take_cycle[g] > refresh_worst_cycles) ? cycle - last_take_cycle[g] : refresh_worst_cycles;
          end
          last_take[g] = ready_cycles;
          last_take_cycle[g] = cycle;
          takes[g]++;
          urgent_takes += gpkt_urgent ? 1 : 0;
          taken_groups.push_back(g);
        end
      end

      // refresh while nothing changes and no fill is left, in cycles with ll_tx_ready high, counted from
      // the change until the group is first sent, which the pending check above bounds
      if (quiet_checks) begin
        for (int g = 0; g < NUM_GROUPS; g++) begin
          if (ready_cycles - last_change[g] <= 4096) begin
            int unsent;
            unsent = ready_cycles - ((last_take[g] > last_change[g]) ? last_take[g] : last_change[g]);
            check(unsent <= 256, $sformatf("group %0d not sent for %0d ready cycles, %0d after its change", g, unsent, ready_cycles - last_change[g]));
          end
          if (ready_cycles - last_change[g] > 4096 + 256 + 300) begin
            check(!(gpkt_valid && gpkt_urgent && int'(gpkt_data[71:64]) == g), $sformatf("group %0d still refreshed %0d ready cycles after its change", g, ready_cycles - last_change[g]));
          end
        end
      end

      update_heads();
    end
  end

  // register port, four-phase
  task automatic reg_access(input bit write, input logic [11:0] addr, input logic [31:0] data, output logic [31:0] rdata, output logic decerr);
    while (reg_ack !== 1'b0) begin
      @(negedge clk);
    end
    reg_write = write;
    reg_addr = addr;
    reg_wdata = data;
    reg_req = 1'b1;
    do begin
      @(negedge clk);
    end while (reg_ack !== 1'b1);
    rdata = reg_rdata;
    decerr = reg_decerr;
    reg_req = 1'b0;
    @(negedge clk);
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] rdata);
    logic decerr;
    reg_access(1'b0, addr, 32'd0, rdata, decerr);
    check(!decerr, $sformatf("read of 0x%03h gave DECERR", addr));
  endtask

  task automatic reg_write_word(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] rdata;
    logic        decerr;
    reg_access(1'b1, addr, data, rdata, decerr);
    check(!decerr, $sformatf("write of 0x%03h gave DECERR", addr));
  endtask

  task automatic expect_read(input logic [11:0] addr, input logic [31:0] value, input string name);
    logic [31:0] rdata;
    reg_read(addr, rdata);
    check(rdata == value, $sformatf("%s reads 0x%08h, expected 0x%08h", name, rdata, value));
  endtask

  task automatic send_grant(input int group, input logic [31:0] counts);
    rgrant_valid = 1'b1;
    rgrant_group = 8'(group);
    rgrant_counts = counts;
    for (int k = 0; k < 4; k++) begin
      if (4 * group + k < NUM_PATHS) begin
        model_received[4 * group + k] = counts[8 * k +: 8];
      end
    end
    @(negedge clk);
    rgrant_valid = 1'b0;
  endtask

  // raise the received count of every path by amount
  task automatic grant_all(input int amount);
    for (int g = 0; g < NUM_GROUPS; g++) begin
      logic [31:0] counts;
      counts = '0;
      for (int k = 0; k < 4; k++) begin
        if (4 * g + k < NUM_PATHS) begin
          counts[8 * k +: 8] = model_received[4 * g + k] + 8'(amount);
        end
      end
      send_grant(g, counts);
    end
  endtask

  task automatic wait_queues_empty(input int limit);
    int waited;
    waited = 0;
    while (waited < limit) begin
      int left;
      left = 0;
      for (int p = 0; p < NUM_PATHS; p++) begin
        left += queue_count[p];
      end
      if (left == 0) begin
        break;
      end
      @(negedge clk);
      waited++;
    end
  endtask

  logic [31:0] value;
  logic        decerr;
  int          first_grant;
  int          grants_before;
  int          low;
  int          high;

  initial begin
    for (int p = 0; p < NUM_PATHS; p++) begin
      queue_read[p] = 0;
      queue_count[p] = 0;
      model_received[p] = '0;
      model_spent[p] = '0;
      model_enable[p] = 1'b1;
      granted_count[p] = 0;
      seen_granted[p] = '0;
      seen_outstanding[p] = '0;
      seen_alloc[p] = 8'(POOL_CREDITS / NUM_PATHS);
      freeable[p] = 0;
      sent[p] = '0;
      for (int h = 0; h < HISTORY; h++) begin
        history[p][h] = '0;
      end
    end
    for (int g = 0; g < NUM_GROUPS; g++) begin
      last_change[g] = 0;
      last_take[g] = 0;
      last_take_cycle[g] = 0;
      pending_age[g] = 0;
      takes[g] = 0;
    end
    for (int k = 0; k < 4; k++) begin
      room_history[k] = 1'b0;
    end
    for (int h = 0; h < HISTORY; h++) begin
      moved_history[h] = 1'b1;
    end
    repeat (6) @(negedge clk);
    reset = 1'b0;
    repeat (2) @(negedge clk);

    // reset values and register access
    expect_read(12'h000, 32'h4D54_0100, "ID");

    expect_read(12'h004, 32'(NUM_PATHS), "PARAM");
    expect_read(12'h008, 32'h3, "CTRL");
    expect_read(12'h01C, {7'd0, rx_free_blocks, 7'd0, tx_free_blocks}, "POOL");
    expect_read(12'h100 + 12'(4 * 7), 32'h0001_0000 | 32'(8 + 7), "PATH_CFG[7]");
    expect_read(12'h200 + 12'(4 * (NUM_PATHS - 1)), {16'd0, 8'(POOL_CREDITS / NUM_PATHS), 8'(POOL_CREDITS / NUM_PATHS)}, "PATH_ALLOC[last]");
    reg_write_word(12'h20C, {16'd0, 8'(POOL_CREDITS / NUM_PATHS), 8'h5A});
    expect_read(12'h20C, {16'd0, 8'(POOL_CREDITS / NUM_PATHS), 8'h5A}, "PATH_ALLOC[3] after write");
    check(tx_alloc[3] == 8'h5A, "PATH_ALLOC[3] output");
    reg_write_word(12'h20C, {16'd0, 8'(POOL_CREDITS / NUM_PATHS), 8'(POOL_CREDITS / NUM_PATHS)});
    for (int a = 0; a < 5; a++) begin
      logic [11:0] unmapped [5];
      unmapped = '{12'h00C, 12'h020, 12'h100 + 12'(4 * NUM_PATHS), 12'h400, 12'hFFC};
      reg_access(1'b0, unmapped[a], 32'd0, value, decerr);
      check(decerr, $sformatf("read of unmapped 0x%03h answered", unmapped[a]));
      reg_access(1'b1, unmapped[a], 32'hFFFF_FFFF, value, decerr);
      check(decerr, $sformatf("write of unmapped 0x%03h answered", unmapped[a]));
    end
    reg_write_word(12'h120, 32'h0000_0123);
    expect_read(12'h120, 32'h0000_0123, "PATH_CFG[8] after write");
    check(path_hopid[8] == 11'h123 && !path_enable[8], "PATH_CFG[8] outputs");
    reg_write_word(12'h120, 32'h0001_0010);
    expect_read(12'h120, 32'h0001_0010, "PATH_CFG[8] rewritten");
    reg_write_word(12'h008, 32'h2);
    expect_read(12'h008, 32'h2, "CTRL after write");
    check(!tx_enable && rx_enable, "CTRL outputs");
    reg_write_word(12'h008, 32'h3);

    // status counters
    for (int i = 0; i < 5; i++) begin
      hec_error = 1'b1;
      @(negedge clk);
      hec_error = 1'b0;
      rx_drop = 1'b1;
      fab_drop = (i < 2);
      grant_error = (i == 0);
      @(negedge clk);
      rx_drop = 1'b0;
      fab_drop = 1'b0;
      grant_error = 1'b0;
    end
    expect_read(12'h010, 32'd5, "HEC_ERRORS");
    expect_read(12'h014, 32'd1, "GRANT_ERRORS");
    expect_read(12'h018, {16'd2, 16'd5}, "DROPS");
    reg_write_word(12'h010, 32'd0);
    reg_write_word(12'h018, 32'd0);
    expect_read(12'h010, 32'd0, "HEC_ERRORS after clear");
    expect_read(12'h018, 32'd0, "DROPS after clear");
    expect_read(12'h014, 32'd1, "GRANT_ERRORS untouched");
    hec_error = 1'b1;
    repeat (65540) @(negedge clk);
    hec_error = 1'b0;
    expect_read(12'h010, 32'h0000_FFFF, "HEC_ERRORS saturated");

    // the grant engine hands out every allocation after reset
    check(max_outstanding == POOL_CREDITS, $sformatf("%0d credits granted after reset", max_outstanding));
    for (int p = 0; p < NUM_PATHS; p++) begin
      check(dut.outstanding[p] == 8'(POOL_CREDITS / NUM_PATHS), $sformatf("path %0d holds %0d credits after reset", p, dut.outstanding[p]));
    end
    expect_read(12'h300 + 12'(4 * 9), {8'(POOL_CREDITS / NUM_PATHS), 8'(POOL_CREDITS / NUM_PATHS), 8'd0, 8'd0}, "PATH_LINK[9] after reset");

    // grants of a group at or above NUM_PATHS/4 name no path, and all eight bits of the group are compared
    begin
      int ignored [4];
      ignored = '{NUM_GROUPS, 16, 17, 255};
      for (int i = 0; i < 4; i++) begin
        send_grant(ignored[i], 32'h0909_0909);
      end
      send_grant(1, 32'h0000_0300);
      repeat (2) @(negedge clk);
      for (int p = 0; p < NUM_PATHS; p++) begin
        check(dut.received[p] == ((p == 5) ? 8'd3 : 8'd0), $sformatf("path %0d received count %0d after grants of groups above the last", p, dut.received[p]));
      end
      send_grant(1, 32'h0000_0000);
    end

    // one path, credit for exactly three packets: consecutive grants, then none
    room_percent = 100;
    send_grant(1, 32'h0000_0500);
    push_packet(5, 2'd1);
    push_packet(5, 2'd2);
    push_packet(5, 2'd2);
    push_packet(5, 2'd1);
    push_packet(5, 2'd1);
    grants_before = grant_total;
    repeat (3) @(negedge clk);
    first_grant = cycle;
    repeat (12) @(negedge clk);
    check(grant_total - grants_before == 3, $sformatf("%0d grants on five credits", grant_total - grants_before));
    check(consecutive_same == 2, $sformatf("%0d back-to-back grants of path 5", consecutive_same));
    expect_read(12'h314, {8'(POOL_CREDITS / NUM_PATHS), 8'(POOL_CREDITS / NUM_PATHS), 8'd5, 8'd5}, "PATH_LINK[5] after three grants");
    send_grant(1, 32'h0000_0700);
    repeat (8) @(negedge clk);
    check(grant_total - grants_before == 5, "the last two packets after more credit");

    // a cost of two after a cost of two, with three credits: one grant
    send_grant(2, 32'h0000_0300);
    push_packet(9, 2'd2);
    push_packet(9, 2'd2);
    grants_before = grant_total;
    repeat (12) @(negedge clk);
    check(grant_total - grants_before == 1, $sformatf("%0d grants of two credits each on three credits", grant_total - grants_before));
    send_grant(2, 32'h0000_0500);
    repeat (8) @(negedge clk);
    check(queue_count[9] == 0, "second packet of path 9 not sent after more credit");

    // one path alone at one packet a cycle
    consecutive_same = 0;
    last_path = -1;
    for (int i = 0; i < 120; i++) begin
      push_packet(5, 2'd1);
    end
    send_grant(1, {16'd0, 8'(7 + 120), 8'd0});
    grants_before = grant_total;
    repeat (124) @(negedge clk);
    check(grant_total - grants_before == 120 && consecutive_same == 119, $sformatf("one path: %0d grants, %0d back to back", grant_total - grants_before, consecutive_same));

    // one path frees two credits, and only those two are granted again
    repeat (4) @(negedge clk);
    for (int p = 0; p < NUM_PATHS; p++) begin
      check(dut.outstanding[p] == 8'(POOL_CREDITS / NUM_PATHS), $sformatf("path %0d holds %0d credits before the refill", p, dut.outstanding[p]));
    end
    free_percent = 0;
    begin
      logic [7:0] before_refill;
      before_refill = dut.granted[11];
      manual_free_path = 11;
      manual_free_cost = 2'd2;
      repeat (12) @(negedge clk);
      check(dut.granted[11] == before_refill + 8'd2, $sformatf("path 11 granted %0d after freeing two", dut.granted[11] - before_refill));
      check(dut.outstanding[11] == 8'(POOL_CREDITS / NUM_PATHS), $sformatf("path 11 holds %0d credits after the refill", dut.outstanding[11]));
    end

    // one path alone below its allocation with room left in the pool: credit up to the allocation and no more
    reg_write_word(12'h230, {16'd0, 8'd0, 8'(POOL_CREDITS / NUM_PATHS)});
    manual_free_path = 12;
    manual_free_cost = 2'd2;
    repeat (2) @(negedge clk);
    manual_free_path = 12;
    manual_free_cost = 2'd2;
    repeat (4) @(negedge clk);
    begin
      logic [7:0] before_raise;
      before_raise = dut.granted[11];
      reg_write_word(12'h22C, {16'd0, 8'(POOL_CREDITS / NUM_PATHS + 3), 8'(POOL_CREDITS / NUM_PATHS)});
      repeat (12) @(negedge clk);
      check(dut.granted[11] == before_raise + 8'd3, $sformatf("path 11 granted %0d up to a raised allocation", dut.granted[11] - before_raise));
      check(dut.outstanding[11] == 8'(POOL_CREDITS / NUM_PATHS + 3), $sformatf("path 11 holds %0d credits at a raised allocation", dut.outstanding[11]));
    end
    reg_write_word(12'h22C, {16'd0, 8'(POOL_CREDITS / NUM_PATHS), 8'(POOL_CREDITS / NUM_PATHS)});
    reg_write_word(12'h230, {16'd0, 8'(POOL_CREDITS / NUM_PATHS), 8'(POOL_CREDITS / NUM_PATHS)});

    // every path eligible: strict rotation
    grant_all(64);
    repeat (4) @(negedge clk);
    for (int i = 0; i < 40; i++) begin
      for (int p = 0; p < NUM_PATHS; p++) begin
        push_packet(p, 2'(1 + (i + p) % 2));
      end
    end
    for (int p = 0; p < NUM_PATHS; p++) begin
      granted_count[p] = 0;
    end
    rotation_breaks = 0;
    last_path = -1;
    grants_before = grant_total;
    repeat (NUM_PATHS * 30) @(negedge clk);
    low = granted_count[0];
    high = granted_count[0];
    for (int p = 1; p < NUM_PATHS; p++) begin
      low = (granted_count[p] < low) ? granted_count[p] : low;
      high = (granted_count[p] > high) ? granted_count[p] : high;
    end
    check(high - low <= 1, $sformatf("round robin: %0d to %0d grants a path", low, high));
    check(rotation_breaks == 0, $sformatf("round robin: %0d breaks of the rotation", rotation_breaks));
    $display("round robin: %0d grants in %0d cycles, %0d to %0d a path", grant_total - grants_before, NUM_PATHS * 30, low, high);
    wait_queues_empty(2000);

    // random traffic, room, credit and enables, with receive frees and allocation moves
    room_percent = 80;
    free_percent = 70;
    fill_percent = 30;
    stall_percent = 5;
    stall_longest = 7;
    for (int round = 0; round < 30; round++) begin
      for (int i = 0; i < 60; i++) begin
        push_packet($urandom_range(NUM_PATHS - 1), 2'($urandom_range(1, 2)));
      end
      if (round % 3 == 0) begin
        grant_all($urandom_range(2, 12));
      end else begin
        int g;
        logic [31:0] counts;
        g = $urandom_range(NUM_GROUPS - 1);
        for (int k = 0; k < 4; k++) begin
          counts[8 * k +: 8] = model_received[4 * g + k] + 8'($urandom_range(0, 6));
        end
        send_grant(g, counts);
      end
      begin
        int p;
        bit enable;
        p = $urandom_range(NUM_PATHS - 1);
        enable = (round % 5 != 1);
        reg_write_word(12'h100 + 12'(4 * p), {15'd0, enable, 5'd0, 11'(8 + p)});
        model_enable[p] = enable;
      end
      begin
        int p;
        logic [7:0] alloc;
        p = $urandom_range(NUM_PATHS - 1);
        alloc = (round % 4 == 0) ? 8'd128 : 8'($urandom_range(0, 16));
        reg_write_word(12'h200 + 12'(4 * p), {16'd0, alloc, 8'(POOL_CREDITS / NUM_PATHS)});
      end
      if (round == 12) begin
        reg_write_word(12'h008, 32'h2);
        model_tx_enable = 1'b0;
        repeat (20) @(negedge clk);
        reg_write_word(12'h008, 32'h3);
        model_tx_enable = 1'b1;
      end
      repeat ($urandom_range(20, 80)) @(negedge clk);
    end
    for (int p = 0; p < NUM_PATHS; p++) begin
      reg_write_word(12'h100 + 12'(4 * p), {15'd0, 1'b1, 5'd0, 11'(8 + p)});
      model_enable[p] = 1'b1;
    end
    grant_all(64);
    wait_queues_empty(4000);
    for (int p = 0; p < NUM_PATHS; p++) begin
      check(queue_count[p] == 0, $sformatf("path %0d still holds %0d packets", p, queue_count[p]));
      check(dut.spent[p] == model_spent[p], $sformatf("path %0d spent %0d, model %0d", p, dut.spent[p], model_spent[p]));
    end
    $display("random traffic: %0d grants, peak of %0d credits outstanding, %0d urgent grant packets", grant_total, max_outstanding, urgent_takes);
    stall_percent = 0;

    // count reset of one path clears its four counts and takes its credit off the pool
    free_percent = 0;
    repeat (20) @(negedge clk);
    reg_write_word(12'h100 + 12'(4 * 6), 32'h0000_0000);
    model_enable[6] = 1'b0;
    reg_write_word(12'h200 + 12'(4 * 6), 32'h0000_0000);
    skip_path = 6;
    reg_write_word(12'h100 + 12'(4 * 6), 32'h0002_0000 | 32'(8 + 6));
    model_spent[6] = '0;
    model_received[6] = '0;
    freeable[6] = 0;
    sent[6] = dut.granted[6];
    expect_read(12'h318, 32'd0, "PATH_LINK[6] after count reset");
    expect_read(12'h118, 32'(8 + 6), "PATH_CFG[6] reads count reset as 0");
    skip_path = -1;

    // nothing changes and no fill is left: each group is refreshed, then left alone
    for (int p = 0; p < NUM_PATHS; p++) begin
      reg_write_word(12'h200 + 12'(4 * p), {16'd0, 8'(POOL_CREDITS / NUM_PATHS), 8'(POOL_CREDITS / NUM_PATHS)});
    end
    free_percent = 0;
    fill_percent = 0;
    repeat (300) @(negedge clk);
    quiet_checks = 1'b1;
    repeat (5200) @(negedge clk);
    $display("refresh: longest gap between grant packets of a recent group %0d cycles", refresh_worst);
    check(refresh_worst > 0, "no refresh was measured");

    // stalls of up to 300 cycles stretch the refresh gaps beyond 256 cycles, but not beyond 256 ready cycles
    refresh_worst = 0;
    refresh_worst_cycles = 0;
    stall_percent = 1;
    stall_longest = 300;
    manual_free_path = path_with_credit(9);
    manual_free_cost = 2'd1;
    repeat (12000) @(negedge clk);
    stall_percent = 0;
    repeat (20) @(negedge clk);
    $display("refresh with stalls: longest gap %0d ready cycles, %0d cycles", refresh_worst, refresh_worst_cycles);
    check(refresh_worst > 0 && refresh_worst_cycles > 256, "stalls did not stretch the refresh beyond 256 cycles");

    // a stall longer than the 4,096 cycles of the rule leaves the resends of a recent group to the cycles after it
    begin
      int group;
      int takes_before;
      int stall_end;
      changed_group = -1;
      manual_free_path = path_with_credit(21);
      manual_free_cost = 2'd1;
      repeat (100) @(negedge clk);
      group = changed_group;
      check(group >= 0, "the freed credit was not granted again");
      stall_left = 5000;
      repeat (5002) @(negedge clk);
      check(ll_tx_ready && changed_group == group, "the long stall has not ended, or another group changed");
      takes_before = takes[group];
      stall_end = ready_cycles;
      repeat (4800) @(negedge clk);
      $display("long stall: group %0d sent %0d times in the %0d ready cycles after it", group, takes[group] - takes_before, ready_cycles - stall_end);
      check(takes[group] - takes_before >= (4096 - 100) / 256, $sformatf("group %0d sent %0d times after a stall of 5,000 cycles", group, takes[group] - takes_before));
    end
    quiet_checks = 1'b0;

    // with nothing pending, groups are offered in turn in place of fill
    check(gpkt_valid && !gpkt_urgent, "an offer is urgent with nothing pending");
    taken_groups.delete();
    fill_percent = 100;
    repeat (3 * NUM_GROUPS) @(negedge clk);
    fill_percent = 0;
    for (int i = 1; i < taken_groups.size(); i++) begin
      check(taken_groups[i] == (taken_groups[i - 1] + 1) % NUM_GROUPS, $sformatf("fill rotation goes from group %0d to %0d", taken_groups[i - 1], taken_groups[i]));
    end
    check(taken_groups.size() >= 2 * NUM_GROUPS, "fill rotation offered too little");

    if (errors != 0) begin
      $fatal(1, "scheduler_tb: %0d checks failed", errors);
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
