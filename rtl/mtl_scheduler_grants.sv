module mtl_scheduler_grants
  import mtl_pkg::*;
#(
  parameter int NUM_PATHS = 32
)
(
  input  logic                        clk,
  input  logic                        reset,

  // own granted counts, and the paths whose count steps at this edge
  input  logic [NUM_PATHS-1:0][7:0]   granted,
  input  logic [NUM_PATHS-1:0]        granted_step,
  input  logic                        ll_tx_ready,

  output logic                        gpkt_valid,
  output logic                        gpkt_urgent,
  output logic [95:0]                 gpkt_data,
  input  logic                        gpkt_take
);

  localparam int NUM_GROUPS = (NUM_PATHS + 3) / 4;
  localparam int GROUP_INDEX_W = $clog2(NUM_GROUPS);
  localparam logic [4:0] RECENT_TICKS = 5'd17;

  // Behind 256-byte packets a grant packet can start only between two data
  // packets, so urgent grant packets leave at most GRANT_SPACING cycles apart
  // (65 + 3 dwords). A recent group must be taken again within 256 cycles of
  // its last take. A group that waits behind r - 1 older groups and the urgent
  // offer in the offer register is taken within GRANT_SPACING x (r + 1)
  // cycles, plus REFRESH_MARGIN for the pipeline, so it may wait idle until
  // its age reaches refresh_floor(r).
  localparam int GRANT_SPACING = 17;
  localparam int REFRESH_MARGIN = 8;

  function automatic logic [7:0] refresh_floor(int rank);
    int floor_age;
    floor_age = 256 - REFRESH_MARGIN - GRANT_SPACING * (rank + 1);
    return (floor_age > 0) ? 8'(floor_age) : 8'd0;
  endfunction

  // columns of the check code, one data bit at a time
  function automatic logic [7:0][55:0] check_masks();
    logic [7:0] column;
    for (int i = 0; i < 56; i++) begin
      column = grant_check(56'(1) << i);
      for (int j = 0; j < 8; j++) begin
        check_masks[j][i] = column[j];
      end
    end
  endfunction

  localparam logic [7:0][55:0] CHECK_MASKS = check_masks();

  // counts padded to whole groups
  logic [4*NUM_GROUPS-1:0][7:0] counts;
  logic [NUM_GROUPS-1:0]        group_step;

  always_comb begin
    counts = '0;
    for (int p = 0; p < NUM_PATHS; p++) begin
      counts[p] = granted[p];
    end
  end

  always_comb begin
    group_step = '0;
    for (int p = 0; p < NUM_PATHS; p++) begin
      group_step[p / 4] = group_step[p / 4] | granted_step[p];
    end
  end

  // ages
  logic [7:0]                    tick_timer;
  logic                          tick;
  logic [NUM_GROUPS-1:0][4:0]    recent_age;
  logic [NUM_GROUPS-1:0][7:0]    send_age;
  logic [NUM_GROUPS-1:0]         taken;
  logic                          take;
  logic [GROUP_INDEX_W-1:0]      out_group;
  logic [NUM_GROUPS-1:0]         recent;
  logic [NUM_GROUPS-1:0]         newest;

  // The ages count only cycles in which the logical layer takes a slot, because
  // no grant packet can leave while ll_tx_ready is low and a stall must not use
  // up the window of resends.
  assign take = gpkt_valid && gpkt_take;
  assign tick = (tick_timer == 8'd255) && ll_tx_ready;

  always_comb begin
    taken = '0;
    taken[out_group] = take;
  end

  always_comb begin
    for (int g = 0; g < NUM_GROUPS; g++) begin
      recent[g] = (recent_age[g] != RECENT_TICKS);
    end
  end

  // A group becomes the newest when it is taken, or when it steps while not
  // recent, since its resends are then counted from its first grant packet.
  assign newest = taken | (group_step & ~recent);

  always_ff @(posedge clk) begin
    if (reset) begin
      tick_timer <= 8'd0;
    end else if (ll_tx_ready) begin
      tick_timer <= tick_timer + 8'd1;
    end
  end

  // a group counts as recent for at least 4,096 cycles after its last step
  always_ff @(posedge clk) begin
    for (int g = 0; g < NUM_GROUPS; g++) begin
      if (reset) begin
        recent_age[g] <= RECENT_TICKS;
        send_age[g] <= 8'd0;
      end else begin
        if (group_step[g]) begin
          recent_age[g] <= 5'd0;
        end else if (tick && recent_age[g] != RECENT_TICKS) begin
          recent_age[g] <= recent_age[g] + 5'd1;
        end
        if (newest[g]) begin
          send_age[g] <= 8'd0;
        end else if (ll_tx_ready && send_age[g] != 8'd255) begin
          send_age[g] <= send_age[g] + 8'd1;
        end
      end
    end
  end

  // Order of the groups by their last time as newest: order[a][b] (a < b) is
  // set when group a became newest before group b. Two groups made newest at
  // the same edge are ordered by index, as after reset. A send age of zero
  // goes with every change of place, so a group is never younger in the order
  // and older in age.
  logic [NUM_GROUPS-1:0][NUM_GROUPS-1:0] order;
  logic [NUM_GROUPS-1:0][NUM_GROUPS-1:0] older;

  always_ff @(posedge clk) begin
    for (int a = 0; a < NUM_GROUPS; a++) begin
      for (int b = a + 1; b < NUM_GROUPS; b++) begin
        if (reset || newest[b]) begin
          order[a][b] <= 1'b1;
        end else if (newest[a]) begin
          order[a][b] <= 1'b0;
        end
      end
    end
  end

  // older[h][g]: group h is ahead of group g in the order
  always_comb begin
    for (int h = 0; h < NUM_GROUPS; h++) begin
      for (int g = 0; g < NUM_GROUPS; g++) begin
        if (h < g) begin
          older[h][g] = order[h][g];
        end else if (h > g) begin
          older[h][g] = ~order[g][h];
        end else begin
          older[h][g] = 1'b0;
        end
      end
    end
  end

  // candidate for the next offer
  logic                          load;
  logic                          cand_urgent;
  logic [GROUP_INDEX_W-1:0]      cand_group;
  logic [NUM_GROUPS-1:0]         dirty;
  logic [NUM_GROUPS-1:0]         loading_urgent;
  logic [NUM_GROUPS-1:0]         in_flight;
  logic [NUM_GROUPS-1:0]         waiting;
  logic                          refresh_now;
  logic [NUM_GROUPS-1:0]         oldest_waiting;
  logic [NUM_GROUPS-1:0]         urgent_request;
  logic [NUM_GROUPS-1:0]         urgent_pick;
  logic [GROUP_INDEX_W-1:0]      urgent_index;
  logic                          urgent_any;
  logic [GROUP_INDEX_W-1:0]      rotation;

  assign load = ~gpkt_valid || take || ~gpkt_urgent;

  // the urgent offer in flight, held in the offer register until it is taken
  always_comb begin
    loading_urgent = '0;
    loading_urgent[cand_group] = load && cand_urgent;
    in_flight = '0;
    in_flight[out_group] = gpkt_valid && gpkt_urgent;
  end

  // Recent groups not in flight wait for their resend. A waiting group of rank
  // r (r - 1 waiting groups older) is due once its age reaches refresh_floor(r),
  // and while any group is due the oldest waiting group is asked for, so that
  // the groups ahead of a due one are taken first. Since ages follow the order
  // and the floor falls with the rank, some group is due exactly when, for
  // some k, k waiting groups have reached refresh_floor(k), which needs no
  // ranks.
  assign waiting = recent & ~in_flight;

  always_comb begin
    refresh_now = 1'b0;
    for (int k = 1; k <= NUM_GROUPS; k++) begin
      int at_floor;
      at_floor = 0;
      for (int g = 0; g < NUM_GROUPS; g++) begin
        at_floor += int'(waiting[g] && (send_age[g] >= refresh_floor(k)));
      end
      if (at_floor >= k) begin
        refresh_now = 1'b1;
      end
    end
  end

  always_comb begin
    for (int g = 0; g < NUM_GROUPS; g++) begin
      oldest_waiting[g] = waiting[g];
      for (int h = 0; h < NUM_GROUPS; h++) begin
        if (waiting[h] && older[h][g]) begin
          oldest_waiting[g] = 1'b0;
        end
      end
    end
  end

  // Pending groups and the resend are served oldest first, so every other group
  // goes ahead of a waiting one at most once. A group in flight that is pending
  // again counts as the newest, since it becomes so when it is taken. The
  // candidate is picked again in every cycle, so it is never a younger group
  // while one is due.
  assign urgent_request = (dirty | (refresh_now ? oldest_waiting : '0)) & ~loading_urgent;
  assign urgent_any = |urgent_request;

  always_comb begin
    urgent_index = '0;
    for (int g = 0; g < NUM_GROUPS; g++) begin
      urgent_pick[g] = 1'b1;
      for (int h = 0; h < NUM_GROUPS; h++) begin
        if (urgent_request[h] && !in_flight[h] && (older[h][g] || in_flight[g])) begin
          urgent_pick[g] = 1'b0;
        end
      end
      urgent_pick[g] = urgent_pick[g] && urgent_request[g];
      urgent_index = urgent_index | ({GROUP_INDEX_W{urgent_pick[g]}} & GROUP_INDEX_W'(g));
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      rotation <= '0;
    end else if (rotation == GROUP_INDEX_W'(NUM_GROUPS - 1)) begin
      rotation <= '0;
    end else begin
      rotation <= rotation + 1'b1;
    end
  end

  logic [GROUP_INDEX_W-1:0]      next_group;
  logic [NUM_GROUPS-1:0]         cand_select;

  assign next_group = urgent_any ? urgent_index : rotation;

  always_ff @(posedge clk) begin
    if (reset) begin
      cand_urgent <= 1'b0;
      cand_group <= '0;
      cand_select <= NUM_GROUPS'(1);
    end else begin
      cand_urgent <= urgent_any;
      cand_group <= next_group;
      for (int g = 0; g < NUM_GROUPS; g++) begin
        cand_select[g] <= (next_group == GROUP_INDEX_W'(g));
      end
    end
  end

  // a step at the edge that loads the group keeps it dirty
  always_ff @(posedge clk) begin
    if (reset) begin
      dirty <= '0;
    end else begin
      dirty <= (dirty & ~loading_urgent) | group_step;
    end
  end

  // offer register
  logic [31:0] cand_counts;
  logic [7:0]  cand_group_byte;
  logic [55:0] cand_checked;
  logic [7:0]  cand_check;

  always_comb begin
    cand_counts = '0;
    for (int g = 0; g < NUM_GROUPS; g++) begin
      cand_counts = cand_counts | ({32{cand_select[g]}} & {counts[4 * g + 3], counts[4 * g + 2], counts[4 * g + 1], counts[4 * g]});
    end
  end

  assign cand_group_byte = 8'(cand_group);
  assign cand_checked = {16'd0, cand_group_byte, cand_counts};

  // each check bit is the parity of a fixed set of data bits, written out so that it maps to a tree
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      cand_check[j] = ^(cand_checked & CHECK_MASKS[j]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      gpkt_valid <= 1'b0;
      gpkt_urgent <= 1'b0;
      out_group <= '0;
    end else if (load) begin
      gpkt_valid <= 1'b1;
      gpkt_urgent <= cand_urgent;
      out_group <= cand_group;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      gpkt_data[31:0] <= make_header(4'd0, GRANT_HOPID, 9'd8);
      gpkt_data[63:32] <= cand_counts;
      gpkt_data[95:64] <= {cand_check, 16'd0, cand_group_byte};
    end
  end

endmodule
