module mtl_gearbox_rx (
  input  logic              clk_div4,
  input  logic              clk_core,
  input  logic              div4_reset,
  input  logic              fab_reset_div4,
  input  logic              core_reset,
  input  logic              fab_reset_core,
  input  logic [1:0]        div_phase,
  input  logic              scan_en,

  // core side
  input  logic              lane_valid,
  input  logic [127:0]      lane_data,
  input  logic              lane_start,
  input  logic [1:0]        lane_offset,
  input  logic [10:0]       lane_hopid,
  input  logic [8:0]        lane_length,
  input  logic [3:0]        lane_pdf,
  output logic              lane_ready,

  // fabric side
  output logic [511:0]      fab_rx_data,
  output logic              fab_rx_valid,
  input  logic              fab_rx_ready,
  output logic [3:0]        fab_rx_start,
  output logic [7:0]        fab_rx_offset,
  output logic [43:0]       fab_rx_hopid,
  output logic [35:0]       fab_rx_length,
  output logic [15:0]       fab_rx_pdf
);

  typedef struct packed {
    logic [127:0] data;
    logic         start;
    logic [1:0]   offset;
    logic [10:0]  hopid;
    logic [8:0]   length;
    logic [3:0]   pdf;
    logic         open;
  } lane_t;

  // open packet tracking, so that a beat never ends inside a packet unless it is full
  logic       accept;
  logic [6:0] lane_dwords;
  logic [7:0] start_reach;
  logic [6:0] remaining;
  logic [6:0] remaining_next;
  lane_t      incoming;

  assign accept = lane_valid && lane_ready;
  assign lane_dwords = 7'((10'(lane_length) + 10'd3) >> 2);
  assign start_reach = 8'(lane_offset) + 8'(lane_dwords);

  always_comb begin
    if (lane_start) begin
      remaining_next = (start_reach > 8'd4) ? 7'(start_reach - 8'd4) : 7'd0;
    end else begin
      remaining_next = (remaining > 7'd4) ? remaining - 7'd4 : 7'd0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      remaining <= 7'd0;
    end else if (accept) begin
      remaining <= remaining_next;
    end
  end

  assign incoming.data = lane_data;
  assign incoming.start = lane_start;
  assign incoming.offset = lane_offset;
  assign incoming.hopid = lane_hopid;
  assign incoming.length = lane_length;
  assign incoming.pdf = lane_pdf;
  assign incoming.open = lane_start ? (10'(lane_length) + 10'({lane_offset, 2'b00}) > 10'd16) : (remaining > 7'd4);

  // the holding register is written only in div_phase 0 to 2, so it is stable at the
  // clk_div4 edge that ends phase 3. a lane that arrives in phase 3 waits in the skid,
  // and the fabric side reports a capture through beat_loaded, read in phase 0
  logic             beat_loaded;
  logic             writable;
  logic             emptied;
  logic [2:0]       hold_count;
  logic [2:0]       hold_base;
  logic [3:0]       hold_start;
  logic             hold_open;
  logic             hold_send;
  logic [3:0][127:0] hold_data;
  logic [3:0][1:0]  hold_offset;
  logic [3:0][10:0] hold_hopid;
  logic [3:0][8:0]  hold_length;
  logic [3:0][3:0]  hold_pdf;
  lane_t [1:0]      skid;
  logic [1:0]       skid_count;

  // phase decode a cycle early, to keep the port off the slot-select path
  logic [1:0] phase_next;
  logic       phase_is_0;
  logic       phase_is_2;

  assign phase_next = div_phase + 2'd1;

  always_ff @(posedge clk_core) begin
    phase_is_0 <= phase_next == 2'd0;
    phase_is_2 <= phase_next == 2'd2;
    writable <= phase_next != 2'd3;
  end

  assign emptied = phase_is_0 && beat_loaded;
  assign hold_base = emptied ? 3'd0 : hold_count;

  // the skid head and then the incoming lane go to the holding register, at most one skid
  // entry a cycle, so that each slot chooses between two sources. the handshake only
  // gates the lane's write
  logic [2:0]       hold_room;
  logic             skid_move;
  logic             lane_to_hold;
  logic             lane_written;
  logic [2:0]       lane_slot;
  logic [2:0]       hold_count_next;
  logic [1:0]       skid_count_next;
  logic             hold_open_next;
  logic [3:0]       slot_from_skid;
  logic [3:0]       slot_write;

  assign hold_room = writable ? 3'd4 - hold_base : 3'd0;
  assign skid_move = (skid_count != 2'd0) && (hold_room != 3'd0);
  assign lane_to_hold = ((skid_count == 2'd0) && (hold_room != 3'd0)) || ((skid_count == 2'd1) && (hold_room > 3'd1));
  assign lane_written = accept && lane_to_hold;
  assign lane_slot = hold_base + 3'(skid_move);
  assign hold_count_next = hold_base + 3'(skid_move) + 3'(lane_written);
  assign skid_count_next = skid_count - 2'(skid_move) + 2'(accept && !lane_to_hold);

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      slot_from_skid[k] = skid_move && (hold_base == 3'(k));
      slot_write[k] = slot_from_skid[k] || (lane_written && (lane_slot == 3'(k)));
    end
  end

  always_comb begin
    hold_open_next = hold_open && !emptied;
    if (lane_written) begin
      hold_open_next = incoming.open;
    end else if (skid_move) begin
      hold_open_next = skid[0].open;
    end
  end

  always_ff @(posedge clk_core) begin
    for (int k = 0; k < 4; k++) begin
      if (slot_write[k]) begin
        hold_data[k] <= slot_from_skid[k] ? skid[0].data : incoming.data;
        hold_offset[k] <= slot_from_skid[k] ? skid[0].offset : incoming.offset;
        hold_hopid[k] <= slot_from_skid[k] ? skid[0].hopid : incoming.hopid;
        hold_length[k] <= slot_from_skid[k] ? skid[0].length : incoming.length;
        hold_pdf[k] <= slot_from_skid[k] ? skid[0].pdf : incoming.pdf;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (skid_move) begin
      skid[0] <= (skid_count == 2'd2) ? skid[1] : incoming;
    end else if (skid_count == 2'd0) begin
      skid[0] <= incoming;
    end
    if (accept && (skid_count_next == 2'd2)) begin
      skid[1] <= incoming;
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      hold_count <= 3'd0;
      hold_start <= 4'd0;
      hold_open <= 1'b0;
      hold_send <= 1'b0;
      skid_count <= 2'd0;
      lane_ready <= 1'b0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        if (slot_write[k]) begin
          hold_start[k] <= slot_from_skid[k] ? skid[0].start : incoming.start;
        end else if (emptied) begin
          hold_start[k] <= 1'b0;
        end
      end
      hold_count <= hold_count_next;
      hold_open <= hold_open_next;
      skid_count <= skid_count_next;
      if (writable) begin
        hold_send <= (hold_count_next == 3'd4) || ((hold_count_next != 3'd0) && !hold_open_next);
      end

      // phase 3 can only fill the skid, and any other phase may find the beat still waiting
      if (phase_is_2) begin
        lane_ready <= !fab_reset_core && (skid_count_next != 2'd2);
      end else begin
        lane_ready <= !fab_reset_core && (3'(skid_count_next) + hold_count_next <= 3'd5);
      end
    end
  end

  // fabric side
  logic beat_full;
  logic beat_taken;
  logic beat_load;
  logic beat_clock;

  assign fab_rx_valid = beat_full && !fab_reset_div4;
  assign beat_taken = fab_rx_valid && fab_rx_ready;
  assign beat_load = (!beat_full || beat_taken) && hold_send;

  always_ff @(posedge clk_div4) begin
    if (div4_reset) begin
      beat_full <= 1'b0;
      beat_loaded <= 1'b0;
    end else begin
      beat_full <= beat_load || (beat_full && !beat_taken);
      beat_loaded <= beat_load;
    end
  end

  // the output registers load straight from the holding register on a gated clock
  mtl_clock_gate u_beat_gate (
    .clk         (clk_div4),
    .enable      (beat_load || div4_reset),
    .test_enable (scan_en),
    .gated_clk   (beat_clock)
  );

  always_ff @(posedge beat_clock) begin
    if (div4_reset) begin
      fab_rx_start <= 4'd0;
    end else begin
      fab_rx_start <= hold_start;
    end
  end

  always_ff @(posedge beat_clock) begin
    for (int k = 0; k < 4; k++) begin
      fab_rx_data[128 * k +: 128] <= hold_data[k];
      fab_rx_offset[2 * k +: 2] <= hold_offset[k];
      fab_rx_hopid[11 * k +: 11] <= hold_hopid[k];
      fab_rx_length[9 * k +: 9] <= hold_length[k];
      fab_rx_pdf[4 * k +: 4] <= hold_pdf[k];
    end
  end

endmodule
