module mtl_gearbox_tx (
  input  logic              clk_div4,
  input  logic              clk_core,
  input  logic              div4_reset,
  input  logic              fab_reset_div4,
  input  logic              core_reset,
  input  logic              fab_reset_core,
  input  logic [1:0]        div_phase,
  input  logic              scan_en,

  // fabric side
  input  logic [511:0]      fab_tx_data,
  input  logic              fab_tx_valid,
  output logic              fab_tx_ready,
  input  logic [3:0]        fab_tx_start,
  input  logic [7:0]        fab_tx_offset,
  input  logic [43:0]       fab_tx_hopid,
  input  logic [35:0]       fab_tx_length,
  input  logic [15:0]       fab_tx_pdf,
  output logic [3:0]        fab_tx_credit_valid,
  output logic [43:0]       fab_tx_credit_hopid,
  output logic [31:0]       fab_tx_credit_count,

  // core side
  output logic              lane_valid,
  output logic [127:0]      lane_data,
  output logic              lane_start,
  output logic [1:0]        lane_offset,
  output logic [10:0]       lane_hopid,
  output logic [8:0]        lane_length,
  output logic [3:0]        lane_pdf,
  input  logic              lane_ready,
  input  logic [3:0]        credit_valid,
  input  logic [3:0][10:0]  credit_hopid,
  input  logic [3:0][7:0]   credit_count,
  output logic              credit_take
);

  // lane entries are data, start, offset, HopID, length and PDF
  localparam int LANE_W = 155;
  localparam int DEPTH = 6;
  localparam int PTR_W = 3;

  // core side fifo state, read by the ready register below
  logic [PTR_W-1:0] lane_count;
  logic [2:0]       pending;

  // resets of the fabric side, as the clk_div4 domain sees them
  logic hold;

  assign hold = div4_reset | fab_reset_div4;

  // fabric beat register
  logic                    ready_q;
  logic                    beat_load;
  logic                    beat_new;
  logic                    beat_clk;
  logic [3:0][LANE_W-1:0]  beat_lane;

  assign fab_tx_ready = ready_q & ~div4_reset & ~fab_reset_div4;
  assign beat_load = fab_tx_valid & fab_tx_ready;

  mtl_clock_gate u_beat_gate (
    .clk         (clk_div4),
    .enable      (beat_load),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      beat_lane[lane] <= {fab_tx_pdf[4*lane +: 4],
                          fab_tx_length[9*lane +: 9],
                          fab_tx_hopid[11*lane +: 11],
                          fab_tx_offset[2*lane +: 2],
                          fab_tx_start[lane],
                          fab_tx_data[128*lane +: 128]};
    end
  end

  // the ready for the next fabric cycle is taken from the core state of the
  // last core cycle (phase 3), and it must leave room for every lane still in the
  // beat register plus, if a beat is taken at this edge, four more, because all
  // of them are copied before the following edge can overwrite the register.
  // that state is copied at the end of phase 2 into a register that does not
  // change on the clk_div4 edge, because the divided clock comes from a flop and
  // a zero-delay simulation would otherwise let this edge see the next state.
  logic [3:0] phase3_level;
  logic [3:0] committed;

  assign committed = phase3_level + (beat_load ? 4'd4 : 4'd0);

  always_ff @(posedge clk_div4) begin
    if (hold) begin
      ready_q <= 1'b0;
      beat_new <= 1'b0;
    end else begin
      ready_q <= committed <= 4'(DEPTH);
      beat_new <= beat_load;
    end
  end

  // lane copy into the core fifo
  logic                        core_clear;
  logic [2:0]                  pending_now;
  logic [1:0]                  copy_lane;
  logic                        copy;
  logic                        pop;
  logic [PTR_W-1:0]            write_ptr;
  logic [DEPTH-1:0]            read_select;
  logic [DEPTH-1:0]            entry_clk;
  logic [DEPTH-1:0][LANE_W-1:0] entry;

  assign core_clear = core_reset | fab_reset_core;
  assign pending_now = (div_phase == 2'd0 && beat_new) ? 3'd4 : pending;
  assign copy_lane = 2'(3'd4 - pending_now);
  assign copy = pending_now != 3'd0 && lane_count != PTR_W'(DEPTH);
  assign pop = lane_valid & lane_ready;

  // entries load only through their clock gates, so the crossing is a lane select
  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_entry
    mtl_clock_gate u_entry_gate (
      .clk         (clk_core),
      .enable      (copy && write_ptr == PTR_W'(slot)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[slot])
    );

    logic [LANE_W-1:0] lane;

    always_ff @(posedge entry_clk[slot]) begin
      lane <= beat_lane[copy_lane];
    end

    assign entry[slot] = lane;
  end

  logic [PTR_W-1:0] lane_count_next;
  logic [2:0]       pending_next;

  assign lane_count_next = lane_count + (copy ? PTR_W'(1) : PTR_W'(0)) - (pop ? PTR_W'(1) : PTR_W'(0));
  assign pending_next = pending_now - (copy ? 3'd1 : 3'd0);

  always_ff @(posedge clk_core) begin
    if (core_clear) begin
      phase3_level <= 4'd0;
    end else if (div_phase == 2'd2) begin
      phase3_level <= {1'b0, lane_count_next} + {1'b0, pending_next};
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_clear) begin
      pending <= 3'd0;
      lane_count <= '0;
      write_ptr <= '0;
      read_select <= DEPTH'(1);
    end else begin
      pending <= pending_next;
      lane_count <= lane_count_next;
      if (copy) begin
        write_ptr <= (write_ptr == PTR_W'(DEPTH - 1)) ? '0 : write_ptr + PTR_W'(1);
      end
      if (pop) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
    end
  end

  // lanes to the buffer manager, selected by a one-hot read pointer
  logic [LANE_W-1:0] head;

  always_comb begin
    head = '0;
    for (int slot = 0; slot < DEPTH; slot++) begin
      head = head | ({LANE_W{read_select[slot]}} & entry[slot]);
    end
  end

  assign lane_valid = lane_count != '0;
  assign lane_data = head[127:0];
  assign lane_start = head[128];
  assign lane_offset = head[130:129];
  assign lane_hopid = head[141:131];
  assign lane_length = head[150:142];
  assign lane_pdf = head[154:151];

  // credit returns are copied at the end of phase 2 into a core register that
  // holds them across the clk_div4 edge, and the buffer manager commits exactly
  // that copy at the same edge. a copy loaded while the fabric side is in reset
  // is masked at the port, and the fabric reset gives the path its credit again.
  // the core leaves a core reset up to a lap before the clk_div4 side, and a copy
  // masked then would never be given back, so none is taken while div4_reset is high.
  logic [3:0]       credit_held;
  logic [3:0][10:0] credit_held_hopid;
  logic [3:0][7:0]  credit_held_count;
  logic [3:0]       credit_q;

  assign credit_take = div_phase == 2'd2 && !core_clear && !div4_reset;

  always_ff @(posedge clk_core) begin
    if (core_clear) begin
      credit_held <= 4'd0;
    end else if (div_phase == 2'd2) begin
      credit_held <= credit_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    if (div_phase == 2'd2) begin
      credit_held_hopid <= credit_hopid;
      credit_held_count <= credit_count;
    end
  end

  assign fab_tx_credit_valid = credit_q & {4{~div4_reset & ~fab_reset_div4}};

  always_ff @(posedge clk_div4) begin
    if (hold) begin
      credit_q <= 4'd0;
    end else begin
      credit_q <= credit_held;
    end
  end

  always_ff @(posedge clk_div4) begin
    fab_tx_credit_hopid <= credit_held_hopid;
    fab_tx_credit_count <= credit_held_count;
  end

endmodule
