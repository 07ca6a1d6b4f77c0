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

  // next packet for the slot plan
  input  logic                  start,
  output logic                  next_valid,
  output logic [31:0]           next_header,
  output logic [1:0]            next_bank,
  output logic [1:0]            next_bank_after,
  output logic [4:0]            next_segments,
  output logic [4:0]            next_segments_after,
  output logic                  next_has_segment,
  output logic [1:0]            next_words,
  output logic [3:0][6:0]       next_remaining,
  output logic [3:0][7:0]       next_blocks,
  output logic [DESC_W-1:0]     next_desc,
  output logic [PATH_W-1:0]     next_path,
  output logic [1:0]            next_cost,
  output logic [2:0]            next_nblocks
);

  // eight packets in custody: six in the queue, the head and the next packet
  localparam int DEPTH = 8;
  localparam int QUEUE_DEPTH = DEPTH - 2;
  localparam int ROOM_MARGIN = 4;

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

  // queue entries capture the macro output directly
  logic [QUEUE_DEPTH-1:0][63:0]        queue_data;
  logic [QUEUE_DEPTH-1:0][DESC_W-1:0]  queue_desc;
  logic [2:0]                     write_ptr;
  logic [2:0]                     read_ptr;
  logic [3:0]                     queue_count;

  always_ff @(posedge clk) begin
    if (read_valid) begin
      queue_data[write_ptr] <= dq_rdata;
      queue_desc[write_ptr] <= read_desc;
    end
  end

  // The queue head is registered before the header and sizes are worked out,
  // to keep the read mux and the HEC out of one cycle.
  logic                 head_valid;
  logic [63:0]          head;
  logic [DESC_W-1:0]    head_desc;
  logic                 queue_ready;
  logic                 take_head;
  logic                 fetch;

  assign queue_ready = (queue_count != 4'd0);
  assign take_head = head_valid && (~next_valid || start);
  assign fetch = queue_ready && (~head_valid || ~next_valid || start);

  // start comes late from the slot plan, so it only selects between sums
  logic [3:0] count_after_write;

  assign count_after_write = queue_count + {3'd0, read_valid};

  always_ff @(posedge clk) begin
    if (reset) begin
      write_ptr <= 3'd0;
      read_ptr <= 3'd0;
      queue_count <= 4'd0;
      head_valid <= 1'b0;
    end else begin
      if (read_valid) begin
        write_ptr <= (write_ptr == 3'(QUEUE_DEPTH - 1)) ? 3'd0 : write_ptr + 3'd1;
      end
      if (fetch) begin
        read_ptr <= (read_ptr == 3'(QUEUE_DEPTH - 1)) ? 3'd0 : read_ptr + 3'd1;
      end
      queue_count <= fetch ? count_after_write - 4'd1 : count_after_write;
      if (fetch) begin
        head_valid <= 1'b1;
      end else if (take_head) begin
        head_valid <= 1'b0;
      end
    end
  end

  logic [63:0]          queue_head;
  logic [DESC_W-1:0]    queue_head_desc;

  always_comb begin
    queue_head = 64'd0;
    queue_head_desc = '0;
    for (int k = 0; k < QUEUE_DEPTH; k++) begin
      if (read_ptr == 3'(k)) begin
        queue_head = queue_data[k];
        queue_head_desc = queue_desc[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fetch) begin
      head <= queue_head;
      head_desc <= queue_head_desc;
    end
  end

  // Packets are counted from pkt_valid until the plan starts them. A packet
  // arrives three cycles after the room that let it be granted (the
  // scheduler registers the room, picks, and registers the grant, and the
  // buffer manager registers the descriptor), so room is dropped while fewer
  // than four places are left.
  logic [3:0] held;
  logic [3:0] held_after_grant;

  assign held_after_grant = held + {3'd0, pkt_valid};

  always_ff @(posedge clk) begin
    if (reset) begin
      held <= 4'd0;
      pkt_room <= 1'b0;
    end else if (start) begin
      held <= held_after_grant - 4'd1;
      pkt_room <= (held_after_grant <= 4'(DEPTH - ROOM_MARGIN + 1));
    end else begin
      held <= held_after_grant;
      pkt_room <= (held_after_grant <= 4'(DEPTH - ROOM_MARGIN));
    end
  end

  // header and sizes of the next packet
  logic [8:0]   length;
  logic [6:0]   words;

  assign length = head[D_LENGTH +: 9];
  assign words = payload_dwords(length);

  always_ff @(posedge clk) begin
    if (reset) begin
      next_valid <= 1'b0;
    end else if (take_head) begin
      next_valid <= 1'b1;
    end else if (start) begin
      next_valid <= 1'b0;
    end
  end

  // Dwords left for the following slots when the header lands on dword x.
  // The bank and segment count after a first read are registered too, so the
  // late read flag of the plan only selects them.
  always_ff @(posedge clk) begin
    if (take_head) begin
      next_header <= make_header(head[D_PDF +: 4], head[D_HOPID +: 11], length);
      next_bank <= head[D_START_BANK +: 2];
      next_bank_after <= head[D_START_BANK +: 2] + 2'd1;
      next_segments <= 5'((length + 9'd15) >> 4);
      next_segments_after <= 5'((length + 9'd15) >> 4) - 5'd1;
      next_has_segment <= (length != 9'd0);
      next_words <= (words > 7'd3) ? 2'd3 : words[1:0];
      for (int x = 0; x < 4; x++) begin
        next_remaining[x] <= (words + 7'(x) > 7'd3) ? words + 7'(x) - 7'd3 : 7'd0;
      end
      for (int b = 0; b < 4; b++) begin
        next_blocks[b] <= head[D_BLOCK0 + 8 * b +: 8];
      end
      next_desc <= head_desc;
      next_path <= head[D_PATH +: PATH_W];
      next_cost <= credit_cost(length);
      next_nblocks <= 3'((length + 9'd63) >> 6);
    end
  end

endmodule
