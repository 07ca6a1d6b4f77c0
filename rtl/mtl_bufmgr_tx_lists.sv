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

  // per path: length, first two entries and tail
  logic [NUM_PATHS-1:0][7:0]        count;
  logic [NUM_PATHS-1:0][DESC_W-1:0] first;
  logic [NUM_PATHS-1:0]             first_double;
  logic [NUM_PATHS-1:0][DESC_W-1:0] second;
  logic [NUM_PATHS-1:0]             second_double;
  logic [NUM_PATHS-1:0][DESC_W-1:0] tail;

  // the third entry of the granted path is read in the grant cycle, so both
  // prefetched entries are registers when the scheduler looks at them next
  logic [DESC_W-1:0] granted_second;
  logic [DESC_W-1:0] third;
  logic              third_double;

  assign granted_second = second[sched_path];
  assign third = next_desc[granted_second];
  assign third_double = next_double[granted_second];

  for (genvar path = 0; path < NUM_PATHS; path++) begin : g_path
    logic pop;
    logic append;

    assign pop = sched_grant && sched_path == PATH_W'(path);
    assign append = append_valid && append_path == PATH_W'(path);

    always_ff @(posedge clk) begin
      if (reset) begin
        count[path] <= 8'd0;
      end else begin
        count[path] <= count[path] + (append ? 8'd1 : 8'd0) - (pop ? 8'd1 : 8'd0);
      end
    end

    always_ff @(posedge clk) begin
      if (pop) begin
        if (count[path] >= 8'd2) begin
          first[path] <= second[path];
          first_double[path] <= second_double[path];
        end else if (append) begin
          first[path] <= append_desc;
          first_double[path] <= append_double;
        end
        if (count[path] >= 8'd3) begin
          second[path] <= third;
          second_double[path] <= third_double;
        end else if (count[path] == 8'd2 && append) begin
          second[path] <= append_desc;
          second_double[path] <= append_double;
        end
      end else begin
        if (count[path] == 8'd0 && append) begin
          first[path] <= append_desc;
          first_double[path] <= append_double;
        end
        if (count[path] == 8'd1 && append) begin
          second[path] <= append_desc;
          second_double[path] <= append_double;
        end
      end
      if (append) begin
        tail[path] <= append_desc;
      end
    end

    assign head_valid[path] = count[path] != 8'd0;
    assign head_cost[path] = first_double[path] ? 2'd2 : 2'd1;
    assign head2_valid[path] = count[path] >= 8'd2;
    assign head2_cost[path] = second_double[path] ? 2'd2 : 2'd1;
  end

  // link the appended entry behind the tail
  logic append_linked;

  assign append_linked = append_valid && count[append_path] != 8'd0;

  always_ff @(posedge clk) begin
    if (append_linked) begin
      next_desc[tail[append_path]] <= append_desc;
      next_double[tail[append_path]] <= append_double;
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
    pkt_desc <= first[sched_path];
  end

endmodule
