module mtl_bufmgr_tx_lists
  import mtl_pkg::*;
#(
  parameter int NUM_PATHS = 32
)
(
  input  logic                        clk,
  input  logic                        reset,

  // stored packets in order of arrival
  input  logic                        append_valid,
  input  logic [PATH_W-1:0]           append_path,
  input  logic [DESC_W-1:0]           append_desc,
  input  logic                        append_double,

  output logic [NUM_PATHS-1:0]        head_valid,
  output logic [NUM_PATHS-1:0][1:0]   head_cost,
  output logic [NUM_PATHS-1:0]        head2_valid,
  output logic [NUM_PATHS-1:0][1:0]   head2_cost,
  input  logic                        sched_grant,
  input  logic [PATH_W-1:0]           sched_path,

  output logic                        pkt_valid,
  output logic [DESC_W-1:0]           pkt_desc
);

  localparam int DESCS = 1 << DESC_W;

  // links: successor of each descriptor and whether that successor costs two
  logic [DESCS-1:0][DESC_W-1:0] next_desc;
  logic [DESCS-1:0]             next_double;

  // per path: length, tail, and a window of the first three entries
  logic [NUM_PATHS-1:0][7:0]           count;
  logic [NUM_PATHS-1:0][DESC_W-1:0]    tail;
  logic [NUM_PATHS-1:0][2:0][DESC_W-1:0] window;
  logic [NUM_PATHS-1:0][2:0]           window_double;

  // link fetch: a pop of a path with four or more packets registers the index of
  // its third entry, and the link read in the next cycle refills the window. a
  // pop of the same path in that cycle fetches from the link just read, so one
  // link read sits in each cycle and a path can be popped on every cycle.
  // the index is held predecoded in two one-hot halves, because the read and the
  // index itself form a loop through one register.
  localparam int GROUPS = DESCS / 8;

  logic [NUM_PATHS-1:0]           fill;
  logic [NUM_PATHS-1:0]           pop;
  logic [GROUPS-1:0]              fetch_high;
  logic [7:0]                     fetch_low;
  logic [GROUPS-1:0][DESC_W:0]    group_link;
  logic [DESC_W:0]                fetched_link;
  logic [DESC_W-1:0]              fetched;
  logic                           fetched_double;
  logic                           fetch_same;
  logic [DESC_W-1:0]              fetch_next;

  always_comb begin
    fetched_link = '0;
    for (int group = 0; group < GROUPS; group++) begin
      group_link[group] = '0;
      for (int low = 0; low < 8; low++) begin
        group_link[group] = group_link[group]
                            | ({(DESC_W + 1){fetch_low[low]}} & {next_double[8 * group + low], next_desc[8 * group + low]});
      end
      fetched_link = fetched_link | ({(DESC_W + 1){fetch_high[group]}} & group_link[group]);
    end
  end

  assign fetched = fetched_link[DESC_W-1:0];
  assign fetched_double = fetched_link[DESC_W];
  assign fetch_same = |(fill & pop);
  assign fetch_next = fetch_same ? fetched : window[sched_path][2];

  always_ff @(posedge clk) begin
    for (int group = 0; group < GROUPS; group++) begin
      fetch_high[group] <= fetch_next[DESC_W-1:3] == (DESC_W - 3)'(group);
    end
    for (int low = 0; low < 8; low++) begin
      fetch_low[low] <= fetch_next[2:0] == 3'(low);
    end
  end

  for (genvar path = 0; path < NUM_PATHS; path++) begin : g_path
    logic append;
    logic [7:0] remaining;
    logic [2:0][DESC_W-1:0] ordered;
    logic [2:0]             ordered_double;
    logic [2:0][DESC_W-1:0] shifted;
    logic [2:0]             shifted_double;

    assign pop[path] = sched_grant && sched_path == PATH_W'(path);
    assign append = append_valid && append_path == PATH_W'(path);
    assign remaining = count[path] - (pop[path] ? 8'd1 : 8'd0);

    always_ff @(posedge clk) begin
      if (reset) begin
        fill[path] <= 1'b0;
      end else begin
        fill[path] <= pop[path] && count[path] >= 8'd4;
      end
    end

    // the entry in flight is always the third one
    always_comb begin
      ordered = window[path];
      ordered_double = window_double[path];
      if (fill[path]) begin
        ordered[2] = fetched;
        ordered_double[2] = fetched_double;
      end
    end

    always_comb begin
      shifted = ordered;
      shifted_double = ordered_double;
      if (pop[path]) begin
        shifted[0] = ordered[1];
        shifted[1] = ordered[2];
        shifted_double[0] = ordered_double[1];
        shifted_double[1] = ordered_double[2];
      end
      if (append && remaining < 8'd3) begin
        shifted[remaining[1:0]] = append_desc;
        shifted_double[remaining[1:0]] = append_double;
      end
    end

    always_ff @(posedge clk) begin
      window[path] <= shifted;
      window_double[path] <= shifted_double;
      if (append) begin
        tail[path] <= append_desc;
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        count[path] <= 8'd0;
      end else begin
        count[path] <= remaining + (append ? 8'd1 : 8'd0);
      end
    end

    assign head_valid[path] = count[path] != 8'd0;
    assign head_cost[path] = window_double[path][0] ? 2'd2 : 2'd1;
    assign head2_valid[path] = count[path] >= 8'd2;
    assign head2_cost[path] = window_double[path][1] ? 2'd2 : 2'd1;
  end

  // link the appended entry behind the tail. the link is written a cycle after
  // the append, which is still before the first fetch that can read it.
  logic              link_valid;
  logic [DESC_W-1:0] link_addr;
  logic [DESC_W-1:0] link_desc;
  logic              link_double;

  always_ff @(posedge clk) begin
    if (reset) begin
      link_valid <= 1'b0;
    end else begin
      link_valid <= append_valid && count[append_path] != 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    link_addr <= tail[append_path];
    link_desc <= append_desc;
    link_double <= append_double;
  end

  always_ff @(posedge clk) begin
    if (link_valid) begin
      next_desc[link_addr] <= link_desc;
      next_double[link_addr] <= link_double;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pkt_valid <= 1'b0;
    end else begin
      pkt_valid <= sched_grant;
    end
  end

  always_ff @(posedge clk) begin
    pkt_desc <= window[sched_path][0];
  end

endmodule
