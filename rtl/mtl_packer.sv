module mtl_packer
  import mtl_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,

  // packets from the transmit buffer manager, one descriptor index a cycle
  input  logic                  pkt_valid,
  input  logic [DESC_W-1:0]     pkt_desc,
  output logic                  pkt_room,

  // descriptor queue read port
  output logic                  dq_re,
  output logic [DESC_W-1:0]     dq_raddr,
  input  logic [63:0]           dq_rdata,

  // bank reads, granted ahead of writes
  output logic [3:0]            bank_rd_en,
  output logic [3:0][7:0]       bank_rd_addr,
  input  logic [3:0][127:0]     bank_rdata,

  // blocks and descriptor given back once read
  output logic                  free_valid,
  output logic [DESC_W-1:0]     free_desc,
  output logic [PATH_W-1:0]     free_path,
  output logic [1:0]            free_cost,
  output logic [2:0]            free_nblocks,
  output logic [3:0][7:0]       free_blocks,

  // credit-grant packets from the scheduler
  input  logic                  gpkt_valid,
  input  logic                  gpkt_urgent,
  input  logic [95:0]           gpkt_data,
  output logic                  gpkt_take,

  // logical layer
  output logic [127:0]          ll_tx_data,
  output logic [3:0]            ll_tx_fill,
  output logic [3:0]            ll_tx_head,
  output logic                  ll_tx_valid,
  input  logic                  ll_tx_ready
);

  // The pipeline moves only while the skid register is empty. Every stage
  // therefore sees the port's ready of the cycle before.
  logic          advance;
  logic          out_valid;
  logic [127:0]  out_data;
  logic [3:0]    out_fill;
  logic [3:0]    out_head;
  logic          skid_valid;
  logic [127:0]  skid_data;
  logic [3:0]    skid_fill;
  logic [3:0]    skid_head;

  assign advance = ~skid_valid;

  // next packet
  logic                  start;
  logic                  start_now;
  logic                  next_valid;
  logic [31:0]           next_header;
  logic [1:0]            next_bank;
  logic [1:0]            next_bank_after;
  logic [4:0]            next_segments;
  logic [4:0]            next_segments_after;
  logic                  next_has_segment;
  logic [1:0]            next_words;
  logic [3:0][6:0]       next_remaining;
  logic [3:0][7:0]       next_blocks;
  logic [DESC_W-1:0]     next_desc;
  logic [PATH_W-1:0]     next_path;
  logic [1:0]            next_cost;
  logic [2:0]            next_nblocks;

  assign start_now = advance && start;

  mtl_packer_desc u_desc (
    .clk                 (clk),
    .reset               (reset),
    .pkt_valid           (pkt_valid),
    .pkt_desc            (pkt_desc),
    .pkt_room            (pkt_room),
    .dq_re               (dq_re),
    .dq_raddr            (dq_raddr),
    .dq_rdata            (dq_rdata),
    .start               (start_now),
    .next_valid          (next_valid),
    .next_header         (next_header),
    .next_bank           (next_bank),
    .next_bank_after     (next_bank_after),
    .next_segments       (next_segments),
    .next_segments_after (next_segments_after),
    .next_has_segment    (next_has_segment),
    .next_words          (next_words),
    .next_remaining      (next_remaining),
    .next_blocks         (next_blocks),
    .next_desc           (next_desc),
    .next_path           (next_path),
    .next_cost           (next_cost),
    .next_nblocks        (next_nblocks)
  );

  // packet in progress on the slot stream
  logic [6:0]            remaining;
  logic                  tail_grant;
  logic                  active_stream;
  logic [1:0]            active_rotation;
  logic [3:0]            active_index;
  logic [1:0]            active_bank;
  logic [4:0]            active_left;
  logic [3:0][7:0]       active_blocks;
  logic [DESC_W-1:0]     active_desc;
  logic [PATH_W-1:0]     active_path;
  logic [1:0]            active_cost;
  logic [2:0]            active_nblocks;

  // offset loop
  logic                  slot_free;
  logic                  slot_free_next;
  logic                  last_slot;
  logic [3:0]            next_fits;
  logic [1:0]            slot_pos;
  logic [2:0]            carry_len;
  logic                  active_read;
  logic                  bank_clash;
  logic                  take_grant;
  logic [1:0]            start_pos;
  logic                  next_read;
  logic                  next_stream;
  logic [6:0]            remaining_next;

  // A new packet whose first segment would share a bank with the last
  // segment of the packet before it is moved to dword 3, so its first
  // segment is read one slot later.
  always_comb begin
    slot_pos = remaining[1:0];
    carry_len = slot_free ? {1'b0, slot_pos} : 3'd4;
    active_read = (active_left != 5'd0);
    bank_clash = active_read && next_has_segment && (active_bank == next_bank);
    take_grant = gpkt_valid && slot_free && (gpkt_urgent || ~next_valid);
    start = next_valid && slot_free && (~take_grant || (slot_pos == 2'd0));
    start_pos = (take_grant || bank_clash) ? 2'd3 : slot_pos;
    next_read = start && next_has_segment && (start_pos != 2'd3);
    next_stream = ~active_stream;
    if (~slot_free) begin
      remaining_next = remaining - 7'd4;
    end else if (start) begin
      remaining_next = next_remaining[start_pos];
    end else if (take_grant && slot_pos[1]) begin
      remaining_next = {5'd0, slot_pos - 2'd1};
    end else begin
      remaining_next = 7'd0;
    end
  end

  // slot_free is kept in its own register, worked out from terms ready early in the cycle
  always_comb begin
    last_slot = (remaining[6:2] == 5'd1);
    for (int x = 0; x < 4; x++) begin
      next_fits[x] = (next_remaining[x][6:2] == 5'd0);
    end
    if (~slot_free) begin
      slot_free_next = last_slot;
    end else if (start) begin
      slot_free_next = next_fits[start_pos];
    end else begin
      slot_free_next = 1'b1;
    end
  end

  assign gpkt_take = advance && take_grant;

  always_ff @(posedge clk) begin
    if (reset) begin
      remaining <= 7'd0;
      slot_free <= 1'b1;
      tail_grant <= 1'b0;
      active_stream <= 1'b1;
      active_rotation <= 2'd0;
      active_index <= 4'd0;
      active_bank <= 2'd0;
      active_left <= 5'd0;
    end else if (advance) begin
      remaining <= remaining_next;
      slot_free <= slot_free_next;
      if (slot_free) begin
        tail_grant <= take_grant && ~start;
      end
      if (start) begin
        active_stream <= next_stream;
        active_rotation <= start_pos + 2'd1;
        active_index <= {3'd0, next_read};
        active_bank <= next_read ? next_bank_after : next_bank;
        active_left <= next_read ? next_segments_after : next_segments;
      end else if (active_read) begin
        active_index <= active_index + 4'd1;
        active_bank <= active_bank + 2'd1;
        active_left <= active_left - 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_now) begin
      active_blocks <= next_blocks;
      active_desc <= next_desc;
      active_path <= next_path;
      active_cost <= next_cost;
      active_nblocks <= next_nblocks;
    end
  end

  // stream controls and dword sources
  // source bits from 0: stream 0 previous and current, stream 1 previous and current, grant previous and current
  logic [1:0]            plan_load;
  logic [1:0][1:0]       plan_bank;
  logic [1:0][1:0]       plan_rotation;
  logic [1:0]            plan_header_prev;
  logic [1:0]            plan_header_cur;
  logic [3:0][5:0]       plan_select;
  logic [3:0]            plan_fill;
  logic [3:0]            plan_head;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      if (1'(s) == active_stream) begin
        plan_load[s] = active_read;
        plan_bank[s] = active_bank;
        plan_rotation[s] = active_rotation;
        plan_header_prev[s] = 1'b0;
        plan_header_cur[s] = 1'b0;
      end else begin
        plan_load[s] = next_read;
        plan_bank[s] = next_bank;
        plan_rotation[s] = start_pos + 2'd1;
        plan_header_prev[s] = start && (start_pos != 2'd3);
        plan_header_cur[s] = start && (start_pos == 2'd3);
      end
    end

    for (int q = 0; q < 4; q++) begin
      plan_select[q] = 6'd0;
      plan_fill[q] = 1'b1;
      plan_head[q] = 1'b0;

      // packet carried over from the slot before
      if (q < int'(carry_len)) begin
        plan_fill[q] = 1'b0;
        if (tail_grant) begin
          plan_select[q][4] = 1'b1;
        end else if (q < int'(active_rotation)) begin
          plan_select[q][2 * int'(active_stream)] = 1'b1;
        end else begin
          plan_select[q][2 * int'(active_stream) + 1] = 1'b1;
        end
      end

      // grant packet, placed first
      if (take_grant && (q >= int'(slot_pos)) && (q <= int'(slot_pos) + 2)) begin
        plan_fill[q] = 1'b0;
        plan_head[q] = (q == int'(slot_pos));
        plan_select[q][5] = 1'b1;
      end

      // data packet header and first payload dwords
      if (start && (q == int'(start_pos))) begin
        plan_fill[q] = 1'b0;
        plan_head[q] = 1'b1;
        plan_select[q][2 * int'(next_stream) + int'(start_pos == 2'd3)] = 1'b1;
      end
      if (start && (q > int'(start_pos)) && (q - int'(start_pos) <= int'(next_words))) begin
        plan_fill[q] = 1'b0;
        plan_select[q][2 * int'(next_stream) + 1] = 1'b1;
      end
    end
  end

  // bank reads, the packet in progress first
  logic [3:0]            read_request;
  logic [3:0][7:0]       read_addr;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      read_request[b] = (active_read && (active_bank == 2'(b))) || (next_read && (next_bank == 2'(b)));
      if (active_read && (active_bank == 2'(b))) begin
        read_addr[b] = active_blocks[active_index[3:2]];
      end else begin
        read_addr[b] = next_blocks[0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      bank_rd_en <= 4'd0;
    end else begin
      bank_rd_en <= advance ? read_request : 4'd0;
    end
  end

  // the address is used only with bank_rd_en, so it loads without the late read request
  always_ff @(posedge clk) begin
    if (advance) begin
      bank_rd_addr <= read_addr;
    end
  end

  // Bank access and capture run on whether or not the pipeline moves,
  // because the read data is valid for one cycle only.
  logic [1:0]            access_valid;
  logic [1:0][1:0]       access_bank;
  logic [1:0]            capture_valid;
  logic [1:0][1:0]       capture_bank;

  always_ff @(posedge clk) begin
    if (reset) begin
      access_valid <= 2'd0;
      capture_valid <= 2'd0;
    end else begin
      access_valid <= advance ? plan_load : 2'd0;
      capture_valid <= access_valid;
    end
  end

  always_ff @(posedge clk) begin
    access_bank <= plan_bank;
    capture_bank <= access_bank;
  end

  // plan pipeline, three stages to the rotate stage and four to the merge
  logic [2:0][1:0]       pipe_load;
  logic [2:0][1:0][1:0]  pipe_rotation;
  logic [2:0][1:0]       pipe_header_prev;
  logic [2:0][1:0]       pipe_header_cur;
  logic [2:0][31:0]      pipe_header;
  logic [2:0]            pipe_grant;
  logic [2:0][1:0]       pipe_grant_pos;
  logic [2:0][95:0]      pipe_grant_data;
  logic [3:0][3:0][5:0]  pipe_select;
  logic [3:0][3:0]       pipe_fill;
  logic [3:0][3:0]       pipe_head;

  always_ff @(posedge clk) begin
    if (reset) begin
      pipe_load <= '0;
      pipe_header_prev <= '0;
      pipe_header_cur <= '0;
      pipe_grant <= '0;
      pipe_select <= '0;
      pipe_fill <= '1;
      pipe_head <= '0;
    end else if (advance) begin
      pipe_load <= {pipe_load[1:0], plan_load};
      pipe_header_prev <= {pipe_header_prev[1:0], plan_header_prev};
      pipe_header_cur <= {pipe_header_cur[1:0], plan_header_cur};
      pipe_grant <= {pipe_grant[1:0], take_grant};
      pipe_select <= {pipe_select[2:0], plan_select};
      pipe_fill <= {pipe_fill[2:0], plan_fill};
      pipe_head <= {pipe_head[2:0], plan_head};
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      pipe_rotation <= {pipe_rotation[1:0], plan_rotation};
      pipe_grant_pos <= {pipe_grant_pos[1:0], slot_pos};
      if (start) begin
        pipe_header[0] <= next_header;
      end
      if (take_grant) begin
        pipe_grant_data[0] <= gpkt_data;
      end
      for (int k = 1; k < 3; k++) begin
        if (|{pipe_header_prev[k-1], pipe_header_cur[k-1]}) begin
          pipe_header[k] <= pipe_header[k-1];
        end
        if (pipe_grant[k-1]) begin
          pipe_grant_data[k] <= pipe_grant_data[k-1];
        end
      end
    end
  end

  // rotate stage
  logic [1:0][2:0][31:0] stream_prev;
  logic [1:0][3:0][31:0] stream_cur;

  for (genvar s = 0; s < 2; s++) begin : g_stream
    mtl_packer_stream u_stream (
      .clk          (clk),
      .reset        (reset),
      .capture      (capture_valid[s]),
      .capture_bank (capture_bank[s]),
      .bank_rdata   (bank_rdata),
      .advance      (advance),
      .load         (pipe_load[2][s]),
      .rotation     (pipe_rotation[2][s]),
      .header_prev  (pipe_header_prev[2][s]),
      .header_cur   (pipe_header_cur[2][s]),
      .header       (pipe_header[2]),
      .prev_words   (stream_prev[s]),
      .cur_words    (stream_cur[s])
    );
  end

  // grant words rotated to their slot position, the tail kept a slot longer
  logic [3:0][31:0]      grant_words;
  logic [3:0][31:0]      grant_rotated;
  logic [3:0][31:0]      grant_cur;
  logic [1:0][31:0]      grant_prev;

  assign grant_words = {32'd0, pipe_grant_data[2]};

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      grant_rotated[q] = grant_words[2'(q) - pipe_grant_pos[2]];
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      grant_prev <= grant_cur[1:0];
      if (pipe_grant[2]) begin
        grant_cur <= grant_rotated;
      end
    end
  end

  // merge
  logic [3:0][31:0]      merged;

  for (genvar q = 0; q < 4; q++) begin : g_merge
    logic [5:0]   select;
    logic [31:0]  from_prev;
    logic [31:0]  from_grant_prev;

    assign select = pipe_select[3][q];

    if (q < 3) begin : g_prev
      assign from_prev = ({32{select[0]}} & stream_prev[0][q]) | ({32{select[2]}} & stream_prev[1][q]);
    end else begin : g_no_prev
      // the previous word has no dword 3
      logic unused_select;
      assign unused_select = ^{select[2], select[0]};
      assign from_prev = 32'd0;
    end

    if (q < 2) begin : g_grant_prev
      assign from_grant_prev = {32{select[4]}} & grant_prev[q];
    end else begin : g_no_grant_prev
      // a grant tail never reaches dwords 2 and 3
      logic unused_select;
      assign unused_select = select[4];
      assign from_grant_prev = 32'd0;
    end

    assign merged[q] = from_prev
                     | ({32{select[1]}} & stream_cur[0][q])
                     | ({32{select[3]}} & stream_cur[1][q])
                     | from_grant_prev
                     | ({32{select[5]}} & grant_cur[q]);
  end

  // The slot output register drives the port. A slot made while the port
  // stalls waits in the skid register, and the output register takes it
  // when the slot on offer goes. The skid register loads on every move and
  // counts only while skid_valid is set, so ready reaches fewer enables.
  logic  out_load;

  assign out_load = ll_tx_ready || ~out_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
      out_fill <= 4'hF;
      out_head <= 4'h0;
    end else begin
      out_valid <= 1'b1;
      skid_valid <= ~out_load;
      if (out_load) begin
        out_fill <= skid_valid ? skid_fill : pipe_fill[3];
        out_head <= skid_valid ? skid_head : pipe_head[3];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (out_load) begin
      out_data <= skid_valid ? skid_data : merged;
    end
    if (advance) begin
      skid_data <= merged;
      skid_fill <= pipe_fill[3];
      skid_head <= pipe_head[3];
    end
  end

  assign ll_tx_valid = out_valid;
  assign ll_tx_data = out_data;
  assign ll_tx_fill = out_fill;
  assign ll_tx_head = out_head;

  // free reports, in packet order
  localparam int RECORD_W = 32 + 3 + 2 + PATH_W + DESC_W;

  logic                  active_done;
  logic                  next_done;
  logic [RECORD_W-1:0]   active_record;
  logic [RECORD_W-1:0]   next_record;
  logic [RECORD_W-1:0]   free_record;

  assign active_done = advance && active_read && (active_left == 5'd1);
  assign next_done = start_now && (~next_has_segment || (next_read && (next_segments == 5'd1)));
  assign active_record = {active_blocks, active_nblocks, active_cost, active_path, active_desc};
  assign next_record = {next_blocks, next_nblocks, next_cost, next_path, next_desc};

  mtl_packer_free #(
    .RECORD_W (RECORD_W)
  ) u_free (
    .clk         (clk),
    .reset       (reset),
    .push_first  (active_done || next_done),
    .first       (active_done ? active_record : next_record),
    .push_second (active_done && next_done),
    .second      (next_record),
    .free_valid  (free_valid),
    .free_record (free_record)
  );

  assign {free_blocks, free_nblocks, free_cost, free_path, free_desc} = free_record;

endmodule
