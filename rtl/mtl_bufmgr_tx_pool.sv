module mtl_bufmgr_tx_pool #(
  parameter int SIZE = 256,
  parameter int INDEX_W = 8,
  parameter int FREE_PORTS = 4
)
(
  input  logic                                clk,
  input  logic                                reset,

  // next free entry, taken by the user
  output logic                                avail,
  output logic [INDEX_W-1:0]                  index,
  input  logic                                take,

  input  logic [FREE_PORTS-1:0]               free_valid,
  input  logic [FREE_PORTS-1:0][INDEX_W-1:0]  free_index
);

  // free map and two prefetched entries
  logic [SIZE-1:0]               free_map;
  logic [1:0]                    ready_valid;
  logic [1:0][INDEX_W-1:0]       ready_index;

  assign avail = ready_valid[0];
  assign index = ready_index[0];

  // lowest free entry in two levels: the lowest entry of every group of 16 and
  // the lowest group with a free entry are found side by side
  localparam int GROUPS = SIZE / 16;
  localparam int GROUP_W = INDEX_W - 4;

  logic [GROUPS-1:0]           group_free;
  logic [GROUPS-1:0]           group_prefix;
  logic [GROUPS-1:0]           group_first;
  logic [GROUPS-1:0][15:0]     group_prefix_entry;
  logic [GROUPS-1:0][15:0]     group_lowest;
  logic [GROUPS-1:0][3:0]      group_index;
  logic [SIZE-1:0]             lowest;
  logic [INDEX_W-1:0]          lowest_index;
  logic                        found;

  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      group_free[group] = |free_map[16 * group +: 16];
      group_prefix_entry[group] = free_map[16 * group +: 16];
      for (int step = 1; step < 16; step = step * 2) begin
        group_prefix_entry[group] = group_prefix_entry[group] | (group_prefix_entry[group] << step);
      end
      group_lowest[group] = free_map[16 * group +: 16] & ~(group_prefix_entry[group] << 1);
      group_index[group] = '0;
      for (int bit_index = 0; bit_index < 4; bit_index++) begin
        for (int entry = 0; entry < 16; entry++) begin
          if (entry[bit_index]) begin
            group_index[group][bit_index] = group_index[group][bit_index] | group_lowest[group][entry];
          end
        end
      end
    end

    group_prefix = group_free;
    for (int step = 1; step < GROUPS; step = step * 2) begin
      group_prefix = group_prefix | (group_prefix << step);
    end
    group_first = group_free & ~(group_prefix << 1);
    found = group_prefix[GROUPS-1];
  end

  always_comb begin
    lowest_index = '0;
    for (int group = 0; group < GROUPS; group++) begin
      lowest[16 * group +: 16] = group_first[group] ? group_lowest[group] : 16'd0;
      if (group_first[group]) begin
        lowest_index = lowest_index | {GROUP_W'(group), group_index[group]};
      end
    end
  end

  // prefetch queue
  logic                    taken;
  logic [1:0]              kept_valid;
  logic [1:0][INDEX_W-1:0] kept_index;
  logic                    refill;

  assign taken = take & ready_valid[0];

  always_comb begin
    kept_valid = ready_valid;
    kept_index = ready_index;
    if (taken) begin
      kept_valid = {1'b0, ready_valid[1]};
      kept_index[0] = ready_index[1];
    end
  end

  assign refill = found & ~kept_valid[1];

  // returned entries
  logic [SIZE-1:0] returned;

  always_comb begin
    returned = '0;
    for (int port = 0; port < FREE_PORTS; port++) begin
      if (free_valid[port]) begin
        returned[free_index[port]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      free_map <= '1;
      ready_valid <= 2'b00;
    end else begin
      free_map <= (free_map & ~(refill ? lowest : '0)) | returned;
      if (refill && !kept_valid[0]) begin
        ready_valid <= 2'b01;
      end else if (refill) begin
        ready_valid <= 2'b11;
      end else begin
        ready_valid <= kept_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    ready_index[0] <= (refill && !kept_valid[0]) ? lowest_index : kept_index[0];
    ready_index[1] <= (refill && kept_valid[0]) ? lowest_index : kept_index[1];
  end

endmodule
