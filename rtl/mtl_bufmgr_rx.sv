module mtl_bufmgr_rx
  import mtl_pkg::*;
#(
  parameter int NUM_PATHS = 32
)
(
  input  logic                        clk,
  input  logic                        reset,
  input  logic                        fab_reset,

  // free blocks offered to the unpacker
  output logic [1:0]                  blk_avail,
  output logic [1:0][7:0]             blk_id,
  input  logic [1:0]                  blk_take,
  output logic                        desc_room,

  // finished packets from the unpacker
  input  logic                        desc_push,
  input  logic [63:0]                 desc_data,

  // descriptor queue, written from desc_push, read in arrival order
  output logic                        dq_we,
  output logic [DESC_W-1:0]           dq_waddr,
  output logic [63:0]                 dq_wdata,
  output logic                        dq_re,
  output logic [DESC_W-1:0]           dq_raddr,
  input  logic [63:0]                 dq_rdata,

  // bank reads through the unpacker's bank ports
  output logic [3:0]                  bank_rd_en,
  output logic [3:0][7:0]             bank_rd_addr,
  input  logic [3:0][127:0]           bank_rdata,

  // lanes to the receive gearbox
  output logic                        lane_valid,
  output logic [127:0]                lane_data,
  output logic                        lane_start,
  output logic [1:0]                  lane_offset,
  output logic [10:0]                 lane_hopid,
  output logic [8:0]                  lane_length,
  output logic [3:0]                  lane_pdf,
  input  logic                        lane_ready,

  // freed link credit
  output logic                        rfree_valid,
  output logic [PATH_W-1:0]           rfree_path,
  output logic [1:0]                  rfree_cost,

  // status
  output logic [8:0]                  free_blocks_count
);

  // the fabric reset needs no action here, because the gearbox offers every lane it holds
  // again after the reset and the rest of a packet already begun carries no start, which
  // the fabric ignores
  logic unused_fab_reset;
  assign unused_fab_reset = fab_reset;

  // free list
  logic       free_valid;
  logic [7:0] free_block;

  mtl_bufmgr_rx_freelist u_freelist (
    .clk        (clk),
    .reset      (reset),
    .blk_avail  (blk_avail),
    .blk_id     (blk_id),
    .blk_take   (blk_take),
    .free_valid (free_valid),
    .free_block (free_block),
    .free_count (free_blocks_count)
  );

  // descriptor queue
  logic [DESC_W-1:0] write_pointer;
  logic [DESC_W-1:0] read_pointer;
  logic [7:0]        queued;
  logic [7:0]        queued_next;
  logic              read_pending;
  logic [2:0]        desc_count;
  logic              desc_pop;

  assign dq_we = desc_push;
  assign dq_waddr = write_pointer;
  assign dq_wdata = desc_data;
  assign dq_raddr = read_pointer;
  assign dq_re = (queued != 8'd0) && (desc_count + 3'(read_pending) <= 3'd2);
  always_comb begin
    case ({desc_push, dq_re})
      2'b10: queued_next = queued + 8'd1;
      2'b01: queued_next = queued - 8'd1;
      default: queued_next = queued;
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      queued <= 8'd0;
      read_pending <= 1'b0;
      desc_room <= 1'b0;
    end else begin
      write_pointer <= write_pointer + DESC_W'(desc_push);
      read_pointer <= read_pointer + DESC_W'(dq_re);
      queued <= queued_next;
      read_pending <= dq_re;
      desc_room <= (queued <= 8'd125) || ((queued == 8'd126) && !(desc_push && !dq_re))
                   || ((queued == 8'd127) && dq_re && !desc_push);
    end
  end

  // descriptor prefetch
  logic [3:0][63:0] desc_fifo;
  logic [1:0]       desc_head;
  logic [1:0]       desc_tail;

  always_ff @(posedge clk) begin
    if (read_pending) begin
      desc_fifo[desc_tail] <= dq_rdata;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      desc_head <= 2'd0;
      desc_tail <= 2'd0;
      desc_count <= 3'd0;
    end else begin
      desc_head <= desc_head + 2'(desc_pop);
      desc_tail <= desc_tail + 2'(read_pending);
      desc_count <= desc_count + 3'(read_pending) - 3'(desc_pop);
    end
  end

  // next descriptor
  logic [63:0]       head_desc;
  logic [8:0]        head_length;
  logic              head_truncated;
  logic [6:0]        head_dwords;
  logic [2:0]        head_blocks;

  assign head_desc = desc_fifo[desc_head];
  assign head_length = head_desc[D_LENGTH +: 9];
  // path 6'h3F marks a truncated packet, and no path at or above NUM_PATHS is delivered
  assign head_truncated = head_desc[D_PATH +: PATH_W] >= PATH_W'(NUM_PATHS);
  assign head_dwords = payload_dwords(head_length);
  assign head_blocks = 3'((10'(head_length) + 10'd63) >> 6);

  // packet in planning
  logic              cur_valid;
  logic [3:0][7:0]   cur_blocks;
  logic [1:0]        cur_bank;
  logic [PATH_W-1:0] cur_path;
  logic [10:0]       cur_hopid;
  logic [8:0]        cur_length;
  logic [3:0]        cur_pdf;
  logic              cur_truncated;
  logic [6:0]        cur_left;
  logic [2:0]        cur_item;

  // stream position of the next free dword, and whether its lane already has a start
  logic [6:0]        pos;
  logic              pos_started;
  logic [6:0]        pos_next_lane;

  // lane output state, seen by the plan stage
  logic [4:0]        out_lane;
  logic [4:0]        credit_count;

  assign pos_next_lane = {pos[6:2] + 5'd1, 2'b00};

  // one item a cycle, which is up to two segments of one packet, a block to free or a flush
  logic              item_first;
  logic              item_last;
  logic [3:0]        item_count;
  logic [6:0]        item_pos;
  logic [6:0]        item_end;
  logic [1:0]        item_bank;
  logic [7:0]        item_block;
  logic              item_free;
  logic              item_read_a;
  logic              item_read_b;
  logic [4:0]        item_end_lane;
  logic              lane_room;
  logic              credit_room;
  logic              issue;
  logic              plan_idle;
  logic              flush;
  logic              load;

  assign item_first = cur_item == 3'd0;
  assign item_last = cur_truncated ? (cur_left <= 7'd1) : (cur_left <= 7'd8);
  assign item_count = cur_truncated ? 4'd0 : (cur_left >= 7'd8) ? 4'd8 : cur_left[3:0];
  assign item_pos = (item_first && pos_started) ? pos_next_lane : pos;
  assign item_end = item_pos + 7'(item_count);
  assign item_end_lane = ((item_count == 4'd0) || (item_end[1:0] != 2'd0)) ? item_end[6:2] : item_end[6:2] - 5'd1;
  assign item_bank = cur_bank + {cur_item[0], 1'b0};
  assign item_block = cur_truncated ? cur_blocks[cur_item[1:0]] : cur_blocks[cur_item[2:1]];
  assign item_free = cur_truncated ? (cur_left != 7'd0) : ((cur_length != 9'd0) && (cur_item[0] || item_last));
  assign item_read_a = item_count != 4'd0;
  assign item_read_b = item_count > 4'd4;

  // an item reaches at most two lanes past the lane of pos, and the buffer holds eight
  assign lane_room = (pos[6:2] - out_lane) <= 5'd5;
  assign credit_room = credit_count <= 5'd12;
  assign issue = cur_valid && (cur_truncated || (lane_room && (!item_last || credit_room)));

  // close a part-filled lane only when nothing else can follow it
  assign plan_idle = !cur_valid && (desc_count == 3'd0) && !read_pending && (queued == 8'd0);
  assign flush = plan_idle && (pos[6:2] == out_lane) && ((pos[1:0] != 2'd0) || pos_started);

  assign load = (desc_count != 3'd0) && (!cur_valid || (issue && item_last));
  assign desc_pop = load;

  always_ff @(posedge clk) begin
    if (load) begin
      cur_blocks <= head_desc[D_BLOCK0 +: 32];
      cur_bank <= head_desc[D_START_BANK +: 2];
      cur_path <= head_desc[D_PATH +: PATH_W];
      cur_hopid <= head_desc[D_HOPID +: 11];
      cur_length <= head_length;
      cur_pdf <= head_desc[D_PDF +: 4];
      cur_truncated <= head_truncated;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      cur_valid <= 1'b0;
      cur_left <= 7'd0;
      cur_item <= 3'd0;
    end else if (load) begin
      cur_valid <= 1'b1;
      cur_left <= head_truncated ? 7'(head_blocks) : head_dwords;
      cur_item <= 3'd0;
    end else if (issue) begin
      cur_valid <= !item_last;
      cur_left <= cur_left - (cur_truncated ? 7'd1 : 7'd8);
      cur_item <= cur_item + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pos <= 7'd0;
      pos_started <= 1'b0;
    end else if (issue && !cur_truncated) begin
      pos <= item_end;
      pos_started <= item_first && item_last && ({1'b0, item_pos[1:0]} + item_count < 4'd4);
    end else if (flush) begin
      pos <= pos_next_lane;
      pos_started <= 1'b0;
    end
  end

  // credit returns wait until the lane holding the packet's last dword is handed over
  logic [15:0][PATH_W-1:0] credit_path;
  logic [15:0][1:0]        credit_cost_q;
  logic [15:0][4:0]        credit_lane;
  logic [3:0]              credit_head;
  logic [3:0]              credit_tail;
  logic                    credit_push;
  logic                    credit_pop;
  logic [4:0]              handed;
  logic [4:0]              head_lane;
  logic [4:0]              head_distance;

  // the head's lane is picked before the compare, so that handed drives one subtractor
  assign head_lane = credit_lane[credit_head];
  assign head_distance = handed - head_lane;

  assign credit_push = issue && !cur_truncated && item_last;
  assign credit_pop = (credit_count != 5'd0) && (head_distance != 5'd0) && (head_distance <= 5'd16);

  always_ff @(posedge clk) begin
    if (credit_push) begin
      credit_path[credit_tail] <= cur_path;
      credit_cost_q[credit_tail] <= credit_cost(cur_length);
      credit_lane[credit_tail] <= item_end_lane;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      credit_head <= 4'd0;
      credit_tail <= 4'd0;
      credit_count <= 5'd0;
      rfree_valid <= 1'b0;
    end else begin
      credit_head <= credit_head + 4'(credit_pop);
      credit_tail <= credit_tail + 4'(credit_push);
      credit_count <= credit_count + 5'(credit_push) - 5'(credit_pop);
      rfree_valid <= credit_pop;
    end
  end

  always_ff @(posedge clk) begin
    rfree_path <= credit_path[credit_head];
    rfree_cost <= credit_cost_q[credit_head];
  end

  // read stage
  logic              read_valid;
  logic              read_place;
  logic              read_first;
  logic              read_free;
  logic [7:0]        read_block;
  logic [4:0]        read_pos;
  logic [4:0]        read_end;
  logic [3:0]        read_count;
  logic [1:0]        read_bank;
  logic [10:0]       read_hopid;
  logic [8:0]        read_length;
  logic [3:0]        read_pdf;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
      bank_rd_en <= 4'd0;
    end else begin
      read_valid <= issue || flush;
      for (int b = 0; b < 4; b++) begin
        bank_rd_en[b] <= issue && ((item_read_a && (item_bank == 2'(b))) || (item_read_b && (item_bank + 2'd1 == 2'(b))));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      bank_rd_addr[b] <= item_block;
    end
    read_place <= flush || !cur_truncated;
    read_first <= !flush && !cur_truncated && item_first;
    read_free <= !flush && item_free;
    read_block <= item_block;
    read_pos <= flush ? pos[4:0] : item_pos[4:0];
    read_end <= flush ? pos_next_lane[6:2] : item_end[6:2];
    read_count <= flush ? 4'd0 : item_count;
    read_bank <= item_bank;
    read_hopid <= cur_hopid;
    read_length <= cur_length;
    read_pdf <= cur_pdf;
  end

  // data stage, where the bank output is valid and the block goes back to the free map
  logic              data_valid;
  logic              data_place;
  logic              data_first;
  logic              data_free;
  logic [7:0]        data_block;
  logic [4:0]        data_pos;
  logic [4:0]        data_end;
  logic [3:0]        data_count;
  logic [1:0]        data_bank;
  logic [10:0]       data_hopid;
  logic [8:0]        data_length;
  logic [3:0]        data_pdf;

  always_ff @(posedge clk) begin
    if (reset) begin
      data_valid <= 1'b0;
    end else begin
      data_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    data_place <= read_place;
    data_first <= read_first;
    data_free <= read_free;
    data_block <= read_block;
    data_pos <= read_pos;
    data_end <= read_end;
    data_count <= read_count;
    data_bank <= read_bank;
    data_hopid <= read_hopid;
    data_length <= read_length;
    data_pdf <= read_pdf;
  end

  assign free_valid = data_valid && data_free;
  assign free_block = data_block;

  // dword w of the three-lane window is written when rotation <= w < rotation + count
  logic [11:0] data_mask;

  always_comb begin
    for (int w = 0; w < 12; w++) begin
      data_mask[w] = (5'(w) >= 5'(data_pos[1:0])) && (5'(w) < 5'(data_pos[1:0]) + 5'(data_count));
    end
  end

  // write stage
  logic              write_valid;
  logic              write_place;
  logic              write_first;
  logic [4:0]        write_pos;
  logic [4:0]        write_end;
  logic [11:0]       write_mask;
  logic [10:0]       write_hopid;
  logic [8:0]        write_length;
  logic [3:0]        write_pdf;
  logic [7:0][31:0]  segment;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= data_valid;
    end
  end

  always_ff @(posedge clk) begin
    write_place <= data_place;
    write_first <= data_first;
    write_pos <= data_pos;
    write_end <= data_end;
    write_mask <= data_mask;
    write_hopid <= data_hopid;
    write_length <= data_length;
    write_pdf <= data_pdf;
    segment[3:0] <= bank_rdata[data_bank];
    segment[7:4] <= bank_rdata[data_bank + 2'd1];
  end

  // rotate the two segments onto the lane grid
  logic [11:0][31:0] window;
  logic [1:0]        rotation;
  logic [2:0]        base_lane;

  assign rotation = write_pos[1:0];
  assign base_lane = write_pos[4:2];

  logic [14:0][31:0] segment_wide;

  assign segment_wide = {128'd0, segment, 96'd0};

  always_comb begin
    for (int w = 0; w < 12; w++) begin
      window[w] = segment_wide[w + 3 - int'(rotation)];
    end
  end

  // lane buffer, eight lanes in a ring indexed by stream lane
  logic [7:0][3:0][31:0] buffer_data;
  logic [7:0]            buffer_start;
  logic [7:0][1:0]       buffer_offset;
  logic [7:0][10:0]      buffer_hopid;
  logic [7:0][8:0]       buffer_length;
  logic [7:0][3:0]       buffer_pdf;
  logic [4:0]            fill_lane;

  // each ring lane takes one of the three window lanes
  logic [7:0][3:0][31:0] lane_window;
  logic [7:0][3:0]       lane_mask;

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      case (3'(j) - base_lane)
        3'd0: begin
          lane_window[j] = window[3:0];
          lane_mask[j] = write_mask[3:0];
        end
        3'd1: begin
          lane_window[j] = window[7:4];
          lane_mask[j] = write_mask[7:4];
        end
        3'd2: begin
          lane_window[j] = window[11:8];
          lane_mask[j] = write_mask[11:8];
        end
        default: begin
          lane_window[j] = window[3:0];
          lane_mask[j] = 4'd0;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 8; j++) begin
      for (int d = 0; d < 4; d++) begin
        if (write_valid && write_place && lane_mask[j][d]) begin
          buffer_data[j][d] <= lane_window[j][d];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_valid && write_first) begin
      buffer_offset[base_lane] <= rotation;
      buffer_hopid[base_lane] <= write_hopid;
      buffer_length[base_lane] <= write_length;
      buffer_pdf[base_lane] <= write_pdf;
    end
  end

  // output lane register
  logic       lane_complete;
  logic       lane_load;

  assign lane_complete = fill_lane != out_lane;
  assign lane_load = lane_complete && (!lane_valid || lane_ready);

  always_ff @(posedge clk) begin
    if (reset) begin
      buffer_start <= 8'd0;
    end else begin
      if (lane_load) begin
        buffer_start[out_lane[2:0]] <= 1'b0;
      end
      if (write_valid && write_first) begin
        buffer_start[base_lane] <= 1'b1;
      end
    end
  end

  // one-hot copy of out_lane[2:0], which selects the 128-bit lane without a decoder
  logic [7:0]   out_select;
  logic [127:0] out_data;

  always_comb begin
    out_data = '0;
    for (int j = 0; j < 8; j++) begin
      out_data = out_data | (buffer_data[j] & {128{out_select[j]}});
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      out_select <= 8'd1;
    end else if (lane_load) begin
      out_select <= {out_select[6:0], out_select[7]};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      fill_lane <= 5'd0;
      out_lane <= 5'd0;
      handed <= 5'd0;
      lane_valid <= 1'b0;
    end else begin
      if (write_valid && write_place) begin
        fill_lane <= write_end;
      end
      if (lane_load) begin
        out_lane <= out_lane + 5'd1;
      end
      if (lane_valid && lane_ready) begin
        handed <= handed + 5'd1;
      end
      if (lane_load) begin
        lane_valid <= 1'b1;
      end else if (lane_ready) begin
        lane_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (lane_load) begin
      lane_data <= out_data;
      lane_start <= buffer_start[out_lane[2:0]];
      lane_offset <= buffer_offset[out_lane[2:0]];
      lane_hopid <= buffer_hopid[out_lane[2:0]];
      lane_length <= buffer_length[out_lane[2:0]];
      lane_pdf <= buffer_pdf[out_lane[2:0]];
    end
  end

endmodule
