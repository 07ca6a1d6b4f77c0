module mtl_scheduler_grants
  import mtl_pkg::*;
#(
  parameter int NUM_PATHS = 32,
  parameter int REFRESH_AGE = 224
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

  // The ages count only cycles in which the logical layer takes a slot, because
  // no grant packet can leave while ll_tx_ready is low and a stall must not use
  // up the window of resends.
  assign take = gpkt_valid && gpkt_take;
  assign tick = (tick_timer == 8'd255) && ll_tx_ready;

  always_comb begin
    taken = '0;
    taken[out_group] = take;
  end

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
        if (taken[g]) begin
          send_age[g] <= 8'd0;
        end else if (ll_tx_ready && send_age[g] != 8'd255) begin
          send_age[g] <= send_age[g] + 8'd1;
        end
      end
    end
  end

  // candidate for the next offer
  logic                          load;
  logic                          cand_urgent;
  logic [GROUP_INDEX_W-1:0]      cand_group;
  logic [NUM_GROUPS-1:0]         dirty;
  logic [NUM_GROUPS-1:0]         due;
  logic [NUM_GROUPS-1:0]         loading_urgent;
  logic [NUM_GROUPS-1:0]         offered_urgent;
  logic [NUM_GROUPS-1:0]         urgent_request;
  logic [GROUP_INDEX_W-1:0]      urgent_index;
  logic                          urgent_any;
  logic [GROUP_INDEX_W-1:0]      rotation;

  assign load = ~gpkt_valid || take || ~gpkt_urgent;

  always_comb begin
    loading_urgent = '0;
    loading_urgent[cand_group] = load && cand_urgent;
    offered_urgent = '0;
    offered_urgent[out_group] = gpkt_valid && gpkt_urgent;
  end

  always_comb begin
    for (int g = 0; g < NUM_GROUPS; g++) begin
      due[g] = (recent_age[g] != RECENT_TICKS) && (send_age[g] >= 8'(REFRESH_AGE));
    end
  end

  // a refresh already offered or loading is not asked for twice
  assign urgent_request = (dirty & ~loading_urgent) | (due & ~loading_urgent & ~offered_urgent);

  // rotation over urgent groups, starting above the last one loaded
  logic [NUM_GROUPS-1:0] urgent_mask;
  logic [NUM_GROUPS-1:0] urgent_masked;

  assign urgent_masked = urgent_request & urgent_mask;
  assign urgent_any = |urgent_request;

  always_comb begin
    urgent_index = '0;
    for (int g = NUM_GROUPS - 1; g >= 0; g--) begin
      if (urgent_request[g]) begin
        urgent_index = GROUP_INDEX_W'(g);
      end
    end
    if (|urgent_masked) begin
      for (int g = NUM_GROUPS - 1; g >= 0; g--) begin
        if (urgent_masked[g]) begin
          urgent_index = GROUP_INDEX_W'(g);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      urgent_mask <= '0;
    end else if (load && cand_urgent) begin
      for (int g = 0; g < NUM_GROUPS; g++) begin
        urgent_mask[g] <= (GROUP_INDEX_W'(g) > cand_group);
      end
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
