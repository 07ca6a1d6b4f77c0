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

  // lowest free entry by a prefix or
  logic [SIZE-1:0]    prefix;
  logic [SIZE-1:0]    lowest;
  logic [INDEX_W-1:0] lowest_index;
  logic               found;

  always_comb begin
    prefix = free_map;
    for (int step = 1; step < SIZE; step = step * 2) begin
      prefix = prefix | (prefix << step);
    end
    lowest = free_map & ~(prefix << 1);
    found = prefix[SIZE-1];
  end

  always_comb begin
    lowest_index = '0;
    for (int bit_index = 0; bit_index < INDEX_W; bit_index++) begin
      for (int entry = 0; entry < SIZE; entry++) begin
        if (entry[bit_index]) begin
          lowest_index[bit_index] = lowest_index[bit_index] | lowest[entry];
        end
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
