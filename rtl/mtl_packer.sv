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

  // dword sources of a slot, in a 5-bit code
  localparam logic [4:0] SRC_LEFT = 5'd0;
  localparam logic [4:0] SRC_HEADER = 5'd4;
  localparam logic [4:0] SRC_BANK = 5'd8;
  localparam logic [4:0] SRC_EARLY = 5'd24;
  localparam logic [4:0] SRC_NONE = 5'd31;

  // The slot plan and the pipeline behind it move only while the skid
  // register is empty, so every stage sees the port's ready of the cycle before.
  logic          advance;
  logic          skid_valid;

  assign advance = ~skid_valid;

  // next packets
  logic [2:0]            take_count;
  logic [3:0]            view_valid;
  logic [3:0][31:0]      view_header;
  logic [3:0]            view_has_segment;
  logic [3:0][1:0]       view_bank;
  logic [3:0][7:0]       view_block;
  logic [3:0][2:0]       view_size;
  logic [3:0][4:0]       view_segments;
  logic [3:0][2:0]       view_last_words;
  logic [3:0][3:0]       view_entry;

  // packet in progress, whose segments after the first are read one a slot
  logic                  active_busy;
  logic [3:0]            active_entry;
  logic [4:0]            active_left;
  logic [3:0]            active_index;
  logic [1:0]            active_bank;
  logic [2:0]            active_last_words;
  logic [7:0]            active_block;

  assign active_busy = (active_left != 5'd0);

  mtl_packer_desc u_desc (
    .clk                (clk),
    .reset              (reset),
    .pkt_valid          (pkt_valid),
    .pkt_desc           (pkt_desc),
    .pkt_room           (pkt_room),
    .dq_re              (dq_re),
    .dq_raddr           (dq_raddr),
    .dq_rdata           (dq_rdata),
    .take_count         (advance ? take_count : 3'd0),
    .view_valid         (view_valid),
    .view_header        (view_header),
    .view_has_segment   (view_has_segment),
    .view_bank          (view_bank),
    .view_block         (view_block),
    .view_size          (view_size),
    .view_segments      (view_segments),
    .view_last_words    (view_last_words),
    .view_entry         (view_entry),
    .active_busy        (active_busy),
    .active_entry       (active_entry),
    .active_block_index (active_index[3:2]),
    .active_block       (active_block),
    .free_valid         (free_valid),
    .free_desc          (free_desc),
    .free_path          (free_path),
    .free_cost          (free_cost),
    .free_nblocks       (free_nblocks),
    .free_blocks        (free_blocks)
  );

  // plan state
  logic [2:0]            left_count;
  logic                  early_ready;

  // slot plan
  // Packets follow each other with no gap. The slot is made of the dwords
  // left over from the slot before, the next segment of the packet in
  // progress, a grant packet and then as many new packets as start within
  // the slot. Each new packet's first segment is read in the same cycle, from
  // a bank that no other read of the cycle uses, unless it was read early.
  logic                  full;
  logic                  read_active;
  logic [2:0]            active_words;
  logic                  open;
  logic                  first_ok;
  logic                  take_grant;
  logic [3:0]            taken;
  logic [3:0]            covered;
  logic [3:0]            busy;
  logic [3:0]            read_early;
  logic [3:0][7:0]       read_addr;
  logic [3:0]            read_request;
  logic [7:0][4:0]       plan_source;
  logic [3:0][31:0]      plan_header;
  logic [3:0]            plan_header_head;
  logic [3:0]            plan_bank_used;
  logic                  plan_early_used;
  logic                  long_taken;
  logic [1:0]            long_index;
  logic [4:0]            active_left_next;
  logic [2:0]            last_words_next;
  logic [2:0]            left_next;
  logic                  early_candidate;
  logic [1:0]            early_index;
  logic                  early_issue;

  always_comb begin
    logic [3:0] at;
    logic       stop;
    logic [2:0] header_slot;

    full = (left_count >= 3'd4);
    read_active = ~full && active_busy;
    active_words = (active_left == 5'd1) ? active_last_words : 3'd4;
    open = ~full && (~active_busy || (active_left == 5'd1));
    busy = 4'd0;
    read_early = 4'd0;
    plan_bank_used = 4'd0;
    plan_early_used = 1'b0;
    for (int j = 0; j < 8; j++) begin
      plan_source[j] = SRC_NONE;
    end

    // leftover dwords first
    at = {1'b0, left_count};
    for (int j = 0; j < 4; j++) begin
      if (j < int'(left_count)) begin
        plan_source[j] = SRC_LEFT + 5'(j);
      end
    end

    // next segment of the packet in progress
    if (read_active) begin
      busy[active_bank] = 1'b1;
      plan_bank_used[active_bank] = 1'b1;
      for (int j = 0; j < 8; j++) begin
        if ((j >= int'(at)) && (j < int'(at) + int'(active_words))) begin
          plan_source[j] = SRC_BANK + 5'(4 * int'(active_bank) + j - int'(at));
        end
      end
      at = at + {1'b0, active_words};
    end

    // grant packet, ahead of data only when urgent, and never ahead of a
    // packet that was read early, so that its data waits at most one slot
    first_ok = view_valid[0] && (~view_has_segment[0] || early_ready || ~busy[view_bank[0]]);
    take_grant = open && (at < 4'd4) && gpkt_valid && ~(early_ready && view_valid[0])
               && (gpkt_urgent || ~first_ok);
    header_slot = 3'd0;
    if (take_grant) begin
      for (int j = 0; j < 8; j++) begin
        if ((j >= int'(at)) && (j < int'(at) + 3)) begin
          plan_source[j] = SRC_HEADER + 5'(j - int'(at));
        end
      end
      at = at + 4'd3;
      header_slot = 3'd3;
      plan_header = {view_header[0], gpkt_data};
      plan_header_head = 4'b1001;
    end else begin
      plan_header = view_header;
      plan_header_head = 4'b1111;
    end

    // new packets while the slot has room, none after one that goes on
    stop = ~open;
    taken = 4'd0;
    long_taken = 1'b0;
    long_index = 2'd0;
    for (int i = 0; i < 4; i++) begin
      logic from_early;
      from_early = (i == 0) && early_ready;
      if (!stop && (at < 4'd4) && view_valid[i] && (~view_has_segment[i] || from_early || ~busy[view_bank[i]])) begin
        taken[i] = 1'b1;
        for (int j = 0; j < 8; j++) begin
          if (j == int'(at)) begin
            plan_source[j] = SRC_HEADER + 5'(header_slot);
          end
          if ((j > int'(at)) && (j < int'(at) + int'(view_size[i]))) begin
            if (from_early) begin
              plan_source[j] = SRC_EARLY + 5'(j - int'(at) - 1);
            end else begin
              plan_source[j] = SRC_BANK + 5'(4 * int'(view_bank[i]) + j - int'(at) - 1);
            end
          end
        end
        if (view_has_segment[i]) begin
          if (from_early) begin
            plan_early_used = 1'b1;
          end else begin
            busy[view_bank[i]] = 1'b1;
            plan_bank_used[view_bank[i]] = 1'b1;
          end
        end
        if (view_segments[i] > 5'd1) begin
          stop = 1'b1;
          long_taken = 1'b1;
          long_index = 2'(i);
        end
        at = at + {1'b0, view_size[i]};
        header_slot = header_slot + 3'd1;
      end else begin
        stop = 1'b1;
      end
    end
    covered = at;
    take_count = 3'(taken[0]) + 3'(taken[1]) + 3'(taken[2]) + 3'(taken[3]);

    // The first segment of the next packet is read a slot early when the
    // packet in progress ends in the next slot and leaves room in it, because
    // its last read may need the same bank. No early read is made while an
    // urgent grant waits, so that the grant is held back by one slot at most.
    if (long_taken) begin
      active_left_next = view_segments[long_index] - 5'd1;
      last_words_next = view_last_words[long_index];
    end else if (read_active) begin
      active_left_next = active_left - 5'd1;
      last_words_next = active_last_words;
    end else begin
      active_left_next = active_left;
      last_words_next = active_last_words;
    end
    left_next = (covered > 4'd4) ? 3'(covered - 4'd4) : 3'd0;
    early_index = 2'(take_count);
    early_candidate = (take_count != 3'd4) && view_valid[early_index] && view_has_segment[early_index]
                    && !((take_count == 3'd0) && early_ready);
    early_issue = early_candidate && (active_left_next == 5'd1) && ({1'b0, left_next} + {1'b0, last_words_next} < 4'd4)
                  && ~busy[view_bank[early_index]] && ~(gpkt_valid && gpkt_urgent);
    if (early_issue) begin
      read_early[view_bank[early_index]] = 1'b1;
    end
    read_request = busy | read_early;

    // The address of each bank is the block of the packet in progress or of
    // the first packet in view that reads that bank, whether or not the plan
    // takes it, so that it does not wait for the plan.
    for (int b = 0; b < 4; b++) begin
      read_addr[b] = 8'd0;
      for (int i = 3; i >= 0; i--) begin
        if (view_has_segment[i] && (view_bank[i] == 2'(b)) && !((i == 0) && early_ready)) begin
          read_addr[b] = view_block[i];
        end
      end
      if (read_active && (active_bank == 2'(b))) begin
        read_addr[b] = active_block;
      end
    end
  end

  assign gpkt_take = advance && take_grant;

  always_ff @(posedge clk) begin
    if (reset) begin
      left_count <= 3'd0;
      early_ready <= 1'b0;
      active_left <= 5'd0;
    end else if (advance) begin
      left_count <= left_next;
      if (early_issue) begin
        early_ready <= 1'b1;
      end else if (taken[0]) begin
        early_ready <= 1'b0;
      end
      if (long_taken || read_active) begin
        active_left <= active_left_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      if (long_taken) begin
        active_entry <= view_entry[long_index];
        active_index <= 4'd1;
        active_bank <= view_bank[long_index] + 2'd1;
        active_last_words <= view_last_words[long_index];
      end else if (read_active) begin
        active_index <= active_index + 4'd1;
        active_bank <= active_bank + 2'd1;
      end
    end
  end

  // bank reads
  always_ff @(posedge clk) begin
    if (reset) begin
      bank_rd_en <= 4'd0;
    end else begin
      bank_rd_en <= advance ? read_request : 4'd0;
    end
  end

  // the address is used only with bank_rd_en
  always_ff @(posedge clk) begin
    if (advance) begin
      bank_rd_addr <= read_addr;
    end
  end

  // Read data is captured whether or not the pipeline moves, because it is
  // valid for one cycle only. An early read goes to a queue of its own.
  logic [3:0]            access_early;
  logic [3:0]            capture_valid;
  logic [3:0]            capture_early;

  always_ff @(posedge clk) begin
    if (reset) begin
      capture_valid <= 4'd0;
    end else begin
      capture_valid <= bank_rd_en;
    end
  end

  always_ff @(posedge clk) begin
    access_early <= read_early;
    capture_early <= access_early;
  end

  // plan pipeline, three stages to the slot
  logic [2:0][7:0][4:0]  pipe_source;
  logic [2:0][3:0][31:0] pipe_header;
  logic [2:0][3:0]       pipe_header_head;
  logic [2:0][3:0]       pipe_covered;
  logic [2:0][3:0]       pipe_bank_used;
  logic [2:0]            pipe_early_used;

  always_ff @(posedge clk) begin
    if (reset) begin
      pipe_source <= {24{SRC_NONE}};
      pipe_covered <= '0;
      pipe_bank_used <= '0;
      pipe_early_used <= '0;
    end else if (advance) begin
      pipe_source <= {pipe_source[1:0], plan_source};
      pipe_covered <= {pipe_covered[1:0], covered};
      pipe_bank_used <= {pipe_bank_used[1:0], plan_bank_used};
      pipe_early_used <= {pipe_early_used[1:0], plan_early_used};
    end
  end

  // headers load only in slots that place one
  logic  plan_has_header;

  assign plan_has_header = take_grant || taken[0];

  always_ff @(posedge clk) begin
    if (advance) begin
      if (plan_has_header) begin
        pipe_header[0] <= plan_header;
        pipe_header_head[0] <= plan_header_head;
      end
      for (int k = 1; k < 3; k++) begin
        pipe_header[k] <= pipe_header[k-1];
        pipe_header_head[k] <= pipe_header_head[k-1];
      end
    end
  end

  // capture queues, one for each bank and one for early reads
  logic [3:0][127:0]     bank_head;
  logic [127:0]          early_head;
  logic [127:0]          early_rdata;
  logic                  early_capture;

  for (genvar b = 0; b < 4; b++) begin : g_hold
    mtl_packer_hold u_hold (
      .clk          (clk),
      .reset        (reset),
      .capture      (capture_valid[b] && ~capture_early[b]),
      .rdata        (bank_rdata[b]),
      .release_head (advance && pipe_bank_used[2][b]),
      .head         (bank_head[b])
    );
  end

  always_comb begin
    early_rdata = bank_rdata[0];
    for (int b = 1; b < 4; b++) begin
      if (capture_early[b]) begin
        early_rdata = bank_rdata[b];
      end
    end
  end

  assign early_capture = |(capture_valid & capture_early);

  mtl_packer_hold u_early (
    .clk          (clk),
    .reset        (reset),
    .capture      (early_capture),
    .rdata        (early_rdata),
    .release_head (advance && pipe_early_used[2]),
    .head         (early_head)
  );

  // slot assembly
  logic [3:0][31:0]      left_data;
  logic [3:0]            left_head;
  logic [7:0][31:0]      slot_data;
  logic [7:0]            slot_head;
  logic [3:0]            slot_fill;

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      logic [4:0] source;
      logic [3:0] offset;
      source = pipe_source[2][j];
      offset = 4'(source - SRC_BANK);
      slot_data[j] = 32'd0;
      slot_head[j] = 1'b0;
      if (source < SRC_HEADER) begin
        slot_data[j] = left_data[source[1:0]];
        slot_head[j] = left_head[source[1:0]];
      end else if (source < SRC_BANK) begin
        slot_data[j] = pipe_header[2][source[1:0]];
        slot_head[j] = pipe_header_head[2][source[1:0]];
      end else if (source < SRC_EARLY) begin
        slot_data[j] = bank_head[offset[3:2]][32 * int'(offset[1:0]) +: 32];
      end else if (source < SRC_NONE) begin
        slot_data[j] = early_head[32 * int'(source[1:0]) +: 32];
      end
    end
    for (int q = 0; q < 4; q++) begin
      slot_fill[q] = (pipe_covered[2] <= 4'(q));
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      for (int k = 0; k < 4; k++) begin
        left_data[k] <= slot_data[k + 4];
        left_head[k] <= slot_head[k + 4];
      end
    end
  end

  // The slot output register drives the port. A slot made while the port
  // stalls waits in the skid register, and the output register takes it
  // when the slot on offer goes.
  logic          out_valid;
  logic [127:0]  out_data;
  logic [3:0]    out_fill;
  logic [3:0]    out_head;
  logic [127:0]  skid_data;
  logic [3:0]    skid_fill;
  logic [3:0]    skid_head;
  logic          out_load;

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
        out_fill <= skid_valid ? skid_fill : slot_fill;
        out_head <= skid_valid ? skid_head : slot_head[3:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (out_load) begin
      out_data <= skid_valid ? skid_data : slot_data[3:0];
    end
    if (advance) begin
      skid_data <= slot_data[3:0];
      skid_fill <= slot_fill;
      skid_head <= slot_head[3:0];
    end
  end

  assign ll_tx_valid = out_valid;
  assign ll_tx_data = out_data;
  assign ll_tx_fill = out_fill;
  assign ll_tx_head = out_head;

endmodule
