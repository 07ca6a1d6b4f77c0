module mtl_bufmgr_tx_credit
  import mtl_pkg::*;
#(
  parameter int NUM_PATHS = 32
)
(
  input  logic                        clk,
  input  logic                        reset,
  input  logic                        fab_reset,

  input  logic [NUM_PATHS-1:0][10:0]  path_hopid,
  input  logic [NUM_PATHS-1:0][7:0]   tx_alloc,

  // packets stored and packets freed
  input  logic [NUM_PATHS-1:0]        stored_hit,
  input  logic [1:0]                  stored_cost,
  input  logic                        free_valid,
  input  logic [PATH_W-1:0]           free_path,
  input  logic [1:0]                  free_cost,

  // return set toward the gearbox
  output logic [3:0]                  credit_valid,
  output logic [3:0][10:0]            credit_hopid,
  output logic [3:0][7:0]             credit_count,
  input  logic                        credit_take
);

  // given to the fabric and not freed, and held by stored packets
  logic [NUM_PATHS-1:0][7:0] outstanding;
  logic [NUM_PATHS-1:0][7:0] stored;
  logic [8:0]                stored_sum;

  // return set, the paths in it, and the pool credit left after the outstanding
  // credit and the set
  logic [3:0]                slot_valid;
  logic [3:0][PATH_W-1:0]    slot_path;
  logic [NUM_PATHS-1:0]      in_set;
  logic [8:0]                room;

  // outstanding and stored credit per path
  logic [NUM_PATHS-1:0][7:0] stored_next;
  logic [NUM_PATHS-1:0][7:0] outstanding_next;
  logic [NUM_PATHS-1:0]      just_taken;
  logic [8:0]                freed_sum;
  logic [8:0]                stored_sum_next;

  assign freed_sum = free_valid ? {7'd0, free_cost} : 9'd0;
  assign stored_sum_next = stored_sum - freed_sum + ((|stored_hit) ? {7'd0, stored_cost} : 9'd0);

  always_comb begin
    for (int path = 0; path < NUM_PATHS; path++) begin
      logic [7:0] given;
      logic [7:0] freed;

      given = 8'd0;
      just_taken[path] = credit_take && in_set[path];
      for (int slot = 0; slot < 4; slot++) begin
        if (credit_take && slot_valid[slot] && slot_path[slot] == PATH_W'(path)) begin
          given = credit_count[slot];
        end
      end
      freed = (free_valid && free_path == PATH_W'(path)) ? {6'd0, free_cost} : 8'd0;
      stored_next[path] = stored[path] - freed
                          + (stored_hit[path] ? {6'd0, stored_cost} : 8'd0);
      outstanding_next[path] = outstanding[path] + given - freed;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      stored <= '0;
      outstanding <= '0;
      stored_sum <= '0;
    end else begin
      stored <= stored_next;
      if (fab_reset) begin
        outstanding <= stored_next;
      end else begin
        outstanding <= outstanding_next;
      end
      stored_sum <= stored_sum_next;
    end
  end

  // returnable credit per path is registered a cycle behind the counts, and the
  // paths of a set just taken are masked for one cycle, because their
  // registered value still holds the credit that the take has given.
  logic [NUM_PATHS-1:0][7:0] want;
  logic [NUM_PATHS-1:0]      want_valid;
  logic [NUM_PATHS-1:0]      taken_mask;
  logic                      quiet;

  always_ff @(posedge clk) begin
    for (int path = 0; path < NUM_PATHS; path++) begin
      want[path] <= tx_alloc[path] - outstanding[path];
      want_valid[path] <= tx_alloc[path] > outstanding[path];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      taken_mask <= '0;
      quiet <= 1'b1;
    end else begin
      taken_mask <= just_taken;
      quiet <= fab_reset;
    end
  end

  // round-robin pick of one path a cycle, one-hot. the pointer is kept as the
  // mask of the paths at or above it.
  logic [NUM_PATHS-1:0] request;
  logic [NUM_PATHS-1:0] upper;
  logic [NUM_PATHS-1:0] pointer_mask;
  logic [NUM_PATHS-1:0] request_prefix;
  logic [NUM_PATHS-1:0] upper_prefix;
  logic [NUM_PATHS-1:0] pick_onehot;
  logic [NUM_PATHS-1:0] pick_above;
  logic                 pick_valid;
  logic [PATH_W-1:0]    pick;
  logic [7:0]           pick_want;
  logic [10:0]          pick_hopid;

  assign request = want_valid & ~in_set & ~taken_mask;
  assign upper = request & pointer_mask;

  always_comb begin
    request_prefix = request;
    upper_prefix = upper;
    for (int step = 1; step < NUM_PATHS; step = step * 2) begin
      request_prefix = request_prefix | (request_prefix << step);
      upper_prefix = upper_prefix | (upper_prefix << step);
    end
    pick_valid = request_prefix[NUM_PATHS-1];
    if (upper_prefix[NUM_PATHS-1]) begin
      pick_onehot = upper & ~(upper_prefix << 1);
    end else begin
      pick_onehot = request & ~(request_prefix << 1);
    end
    pick_above = pick_onehot << 1;
    for (int step = 1; step < NUM_PATHS; step = step * 2) begin
      pick_above = pick_above | (pick_above << step);
    end
  end

  always_comb begin
    pick = '0;
    pick_want = '0;
    pick_hopid = '0;
    for (int path = 0; path < NUM_PATHS; path++) begin
      if (pick_onehot[path]) begin
        pick = pick | PATH_W'(path);
        pick_want = pick_want | want[path];
        pick_hopid = pick_hopid | path_hopid[path];
      end
    end
  end

  // count limited by the pool
  logic [7:0] amount;
  logic       build;
  logic       building;
  logic [3:0] kept;
  logic [1:0] fill;
  logic       want_over;
  logic [8:0] room_freed;
  logic [8:0] room_left;

  assign want_over = {1'b0, pick_want} > room;
  assign amount = want_over ? room[7:0] : pick_want;
  assign build = pick_valid && !room[8] && room != 9'd0 && !fab_reset && !quiet;
  assign kept = credit_take ? 4'd0 : slot_valid;
  assign building = build && !kept[fill];
  assign room_freed = room + freed_sum;
  assign room_left = room_freed - {1'b0, pick_want};

  always_comb begin
    fill = 2'd3;
    for (int slot = 3; slot >= 0; slot--) begin
      if (!kept[slot]) begin
        fill = 2'(slot);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset || fab_reset) begin
      slot_valid <= 4'd0;
      in_set <= '0;
      pointer_mask <= '1;
    end else begin
      slot_valid <= kept;
      in_set <= credit_take ? '0 : in_set;
      if (building) begin
        slot_valid[fill] <= 1'b1;
        in_set <= (credit_take ? '0 : in_set) | pick_onehot;
        pointer_mask <= pick_above;
      end
    end
  end

  // a take moves the set into the outstanding credit, which leaves the room as it is
  always_ff @(posedge clk) begin
    if (reset) begin
      room <= 9'd128;
    end else if (fab_reset) begin
      room <= 9'd128 - stored_sum_next;
    end else if (building && want_over) begin
      room <= freed_sum;
    end else if (building) begin
      room <= room_left;
    end else begin
      room <= room_freed;
    end
  end

  always_ff @(posedge clk) begin
    if (building) begin
      slot_path[fill] <= pick;
      credit_hopid[fill] <= pick_hopid;
      credit_count[fill] <= amount;
    end
  end

  assign credit_valid = slot_valid;

endmodule
