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
  input  logic                        stored_valid,
  input  logic [PATH_W-1:0]           stored_path,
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
  logic [8:0]                outstanding_sum;
  logic [8:0]                stored_sum;

  // return set
  logic [3:0]                slot_valid;
  logic [3:0][PATH_W-1:0]    slot_path;
  logic [8:0]                slot_sum;

  always_comb begin
    slot_sum = '0;
    for (int slot = 0; slot < 4; slot++) begin
      if (slot_valid[slot]) begin
        slot_sum = slot_sum + {1'b0, credit_count[slot]};
      end
    end
  end

  // outstanding and stored credit per path
  logic [NUM_PATHS-1:0][7:0] stored_next;
  logic [NUM_PATHS-1:0][7:0] outstanding_next;
  logic [NUM_PATHS-1:0]      just_taken;
  logic [8:0]                freed_sum;
  logic [8:0]                stored_sum_next;

  assign freed_sum = free_valid ? {7'd0, free_cost} : 9'd0;
  assign stored_sum_next = stored_sum - freed_sum + (stored_valid ? {7'd0, stored_cost} : 9'd0);

  always_comb begin
    for (int path = 0; path < NUM_PATHS; path++) begin
      logic [7:0] given;
      logic [7:0] freed;

      given = 8'd0;
      just_taken[path] = 1'b0;
      for (int slot = 0; slot < 4; slot++) begin
        if (credit_take && slot_valid[slot] && slot_path[slot] == PATH_W'(path)) begin
          given = credit_count[slot];
          just_taken[path] = 1'b1;
        end
      end
      freed = (free_valid && free_path == PATH_W'(path)) ? {6'd0, free_cost} : 8'd0;
      stored_next[path] = stored[path] - freed
                          + ((stored_valid && stored_path == PATH_W'(path)) ? {6'd0, stored_cost} : 8'd0);
      outstanding_next[path] = outstanding[path] + given - freed;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      stored <= '0;
      outstanding <= '0;
      stored_sum <= '0;
      outstanding_sum <= '0;
    end else begin
      stored <= stored_next;
      if (fab_reset) begin
        outstanding <= stored_next;
      end else begin
        outstanding <= outstanding_next;
      end
      stored_sum <= stored_sum_next;
      if (fab_reset) begin
        outstanding_sum <= stored_sum_next;
      end else begin
        outstanding_sum <= outstanding_sum + (credit_take ? slot_sum : 9'd0) - freed_sum;
      end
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

  // round-robin pick of one path a cycle
  logic [NUM_PATHS-1:0] in_set;
  logic [NUM_PATHS-1:0] request;
  logic [PATH_W-1:0]    pointer;
  logic                 pick_valid;
  logic [PATH_W-1:0]    pick;

  always_comb begin
    for (int path = 0; path < NUM_PATHS; path++) begin
      in_set[path] = 1'b0;
      for (int slot = 0; slot < 4; slot++) begin
        if (slot_valid[slot] && slot_path[slot] == PATH_W'(path)) begin
          in_set[path] = 1'b1;
        end
      end
    end
    request = want_valid & ~in_set & ~taken_mask;
  end

  always_comb begin
    pick_valid = 1'b0;
    pick = '0;
    for (int path = NUM_PATHS - 1; path >= 0; path--) begin
      if (request[path]) begin
        pick_valid = 1'b1;
        pick = PATH_W'(path);
      end
    end
    for (int path = NUM_PATHS - 1; path >= 0; path--) begin
      if (request[path] && PATH_W'(path) >= pointer) begin
        pick = PATH_W'(path);
      end
    end
  end

  // count limited by the pool
  logic [8:0] room;
  logic [7:0] amount;
  logic       build;
  logic [3:0] kept;
  logic [1:0] fill;

  assign room = 9'd128 - outstanding_sum - slot_sum;
  assign amount = ({1'b0, want[pick]} > room) ? room[7:0] : want[pick];
  assign build = pick_valid && !room[8] && room != 9'd0 && !fab_reset && !quiet;
  assign kept = credit_take ? 4'd0 : slot_valid;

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
      pointer <= '0;
    end else begin
      slot_valid <= kept;
      if (build && !kept[fill]) begin
        slot_valid[fill] <= 1'b1;
        pointer <= (pick == PATH_W'(NUM_PATHS - 1)) ? '0 : pick + PATH_W'(1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (build && !kept[fill]) begin
      slot_path[fill] <= pick;
      credit_hopid[fill] <= path_hopid[pick];
      credit_count[fill] <= amount;
    end
  end

  assign credit_valid = slot_valid;

endmodule
