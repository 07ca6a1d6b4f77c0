module mtl_packer_desc
  import mtl_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,

  // granted packets
  input  logic                  pkt_valid,
  input  logic [DESC_W-1:0]     pkt_desc,
  output logic                  pkt_room,

  // descriptor queue read port
  output logic                  dq_re,
  output logic [DESC_W-1:0]     dq_raddr,
  input  logic [63:0]           dq_rdata,

  // the next four packets for the slot plan
  input  logic [2:0]            take_count,
  output logic [3:0]            view_valid,
  output logic [3:0][31:0]      view_header,
  output logic [3:0]            view_has_segment,
  output logic [3:0][1:0]       view_bank,
  output logic [3:0][7:0]       view_block,
  output logic [3:0][2:0]       view_size,
  output logic [3:0][4:0]       view_segments,
  output logic [3:0][2:0]       view_last_words,
  output logic [3:0][3:0]       view_entry,

  // packet in progress
  input  logic                  active_busy,
  input  logic [3:0]            active_entry,
  input  logic [1:0]            active_block_index,
  output logic [7:0]            active_block,

  // blocks and descriptor given back once read
  output logic                  free_valid,
  output logic [DESC_W-1:0]     free_desc,
  output logic [PATH_W-1:0]     free_path,
  output logic [1:0]            free_cost,
  output logic [2:0]            free_nblocks,
  output logic [3:0][7:0]       free_blocks
);

  // Twelve packets in custody, from the grant until the packet is freed. A
  // packet arrives three cycles after the room that let it be granted, so
  // room is dropped while fewer than four places are left.
  localparam int DEPTH = 12;
  localparam int ROOM_MARGIN = 4;

  function automatic logic [3:0] wrap_add(input logic [3:0] index, input logic [2:0] step);
    logic [4:0] sum;
    sum = {1'b0, index} + {2'd0, step};
    wrap_add = (sum >= 5'(DEPTH)) ? 4'(sum - 5'(DEPTH)) : sum[3:0];
  endfunction

  function automatic logic [DEPTH-1:0] rotate(input logic [DEPTH-1:0] select, input logic [2:0] step);
    rotate = select;
    for (int k = 0; k < 5; k++) begin
      if (step == 3'(k)) begin
        rotate = (select << k) | (select >> (DEPTH - k));
      end
    end
  endfunction

  // descriptor read in the cycle after the grant
  logic                 read_valid;
  logic [DESC_W-1:0]    read_desc;

  assign dq_re = pkt_valid;
  assign dq_raddr = pkt_desc;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= pkt_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_desc <= pkt_desc;
  end

  // header and sizes worked out from the queue's read data
  logic [8:0]   length;
  logic [6:0]   words;
  logic [4:0]   segments;

  assign length = dq_rdata[D_LENGTH +: 9];
  assign words = payload_dwords(length);
  assign segments = 5'((length + 9'd15) >> 4);

  logic [DEPTH-1:0][31:0]        entry_header;
  logic [DEPTH-1:0]              entry_has_segment;
  logic [DEPTH-1:0][1:0]         entry_bank;
  logic [DEPTH-1:0][3:0][7:0]    entry_blocks;
  logic [DEPTH-1:0][2:0]         entry_size;
  logic [DEPTH-1:0][4:0]         entry_segments;
  logic [DEPTH-1:0][2:0]         entry_last_words;
  logic [DEPTH-1:0][DESC_W-1:0]  entry_desc;
  logic [DEPTH-1:0][PATH_W-1:0]  entry_path;
  logic [DEPTH-1:0][1:0]         entry_cost;
  logic [DEPTH-1:0][2:0]         entry_nblocks;

  logic [3:0]   alloc_ptr;
  logic [3:0]   free_ptr;

  // the slot plan's entry is kept one-hot, so that the window is a plain and-or
  logic [DEPTH-1:0]  take_select;

  always_ff @(posedge clk) begin
    if (read_valid) begin
      entry_header[alloc_ptr] <= make_header(dq_rdata[D_PDF +: 4], dq_rdata[D_HOPID +: 11], length);
      entry_has_segment[alloc_ptr] <= (length != 9'd0);
      entry_bank[alloc_ptr] <= dq_rdata[D_START_BANK +: 2];
      entry_blocks[alloc_ptr] <= dq_rdata[D_BLOCK0 +: 32];
      entry_size[alloc_ptr] <= (words > 7'd4) ? 3'd5 : 3'(words) + 3'd1;
      entry_segments[alloc_ptr] <= segments;
      entry_last_words[alloc_ptr] <= (words == 7'd0) ? 3'd0 : {1'b0, 2'(words - 7'd1)} + 3'd1;
      entry_desc[alloc_ptr] <= read_desc;
      entry_path[alloc_ptr] <= dq_rdata[D_PATH +: PATH_W];
      entry_cost[alloc_ptr] <= credit_cost(length);
      entry_nblocks[alloc_ptr] <= 3'((length + 9'd63) >> 6);
    end
  end

  // Entries are taken by the slot plan in order and freed in order a cycle
  // after their last read, so that the read data is captured before the
  // blocks can be written again. The packet in progress holds its entry.
  logic [3:0]   waiting;
  logic [3:0]   taken;
  logic [2:0]   take_count_late;
  logic         active_busy_late;
  logic [3:0]   active_entry_late;
  logic         free_now;

  always_ff @(posedge clk) begin
    if (reset) begin
      take_count_late <= 3'd0;
      active_busy_late <= 1'b0;
    end else begin
      take_count_late <= take_count;
      active_busy_late <= active_busy;
    end
  end

  always_ff @(posedge clk) begin
    active_entry_late <= active_entry;
  end

  assign free_now = (taken != 4'd0) && !(active_busy && (free_ptr == active_entry))
                    && !(active_busy_late && (free_ptr == active_entry_late));

  always_ff @(posedge clk) begin
    if (reset) begin
      alloc_ptr <= 4'd0;
      take_select <= DEPTH'(1);
      free_ptr <= 4'd0;
      waiting <= 4'd0;
      taken <= 4'd0;
    end else begin
      if (read_valid) begin
        alloc_ptr <= wrap_add(alloc_ptr, 3'd1);
      end
      take_select <= rotate(take_select, take_count);
      if (free_now) begin
        free_ptr <= wrap_add(free_ptr, 3'd1);
      end
      waiting <= waiting + {3'd0, read_valid} - {1'b0, take_count};
      taken <= taken + {1'b0, take_count_late} - {3'd0, free_now};
    end
  end

  // window
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      logic [DEPTH-1:0] select;
      select = rotate(take_select, 3'(i));
      view_valid[i] = (waiting > 4'(i));
      view_entry[i] = 4'd0;
      view_header[i] = 32'd0;
      view_has_segment[i] = 1'b0;
      view_bank[i] = 2'd0;
      view_block[i] = 8'd0;
      view_size[i] = 3'd0;
      view_segments[i] = 5'd0;
      view_last_words[i] = 3'd0;
      for (int e = 0; e < DEPTH; e++) begin
        if (select[e]) begin
          view_entry[i] = view_entry[i] | 4'(e);
          view_header[i] = view_header[i] | entry_header[e];
          view_has_segment[i] = view_has_segment[i] | entry_has_segment[e];
          view_bank[i] = view_bank[i] | entry_bank[e];
          view_block[i] = view_block[i] | entry_blocks[e][0];
          view_size[i] = view_size[i] | entry_size[e];
          view_segments[i] = view_segments[i] | entry_segments[e];
          view_last_words[i] = view_last_words[i] | entry_last_words[e];
        end
      end
    end
  end

  assign active_block = entry_blocks[active_entry][active_block_index];

  // Packets are counted from pkt_valid until they are freed.
  logic [4:0] held;
  logic [4:0] held_after_grant;

  assign held_after_grant = held + {4'd0, pkt_valid};

  always_ff @(posedge clk) begin
    if (reset) begin
      held <= 5'd0;
      pkt_room <= 1'b0;
    end else if (free_now) begin
      held <= held_after_grant - 5'd1;
      pkt_room <= (held_after_grant <= 5'(DEPTH - ROOM_MARGIN + 1));
    end else begin
      held <= held_after_grant;
      pkt_room <= (held_after_grant <= 5'(DEPTH - ROOM_MARGIN));
    end
  end

  // free reports
  always_ff @(posedge clk) begin
    if (reset) begin
      free_valid <= 1'b0;
    end else begin
      free_valid <= free_now;
    end
  end

  always_ff @(posedge clk) begin
    if (free_now) begin
      free_desc <= entry_desc[free_ptr];
      free_path <= entry_path[free_ptr];
      free_cost <= entry_cost[free_ptr];
      free_nblocks <= entry_nblocks[free_ptr];
      free_blocks <= entry_blocks[free_ptr];
    end
  end

endmodule
