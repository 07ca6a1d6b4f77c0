module mtl_bufmgr_tx
  import mtl_pkg::*;
#(
  parameter int NUM_PATHS = 32
)
(
  input  logic                        clk,
  input  logic                        reset,
  input  logic                        fab_reset,

  // lanes from the transmit gearbox
  input  logic                        lane_valid,
  input  logic [127:0]                lane_data,
  input  logic                        lane_start,
  input  logic [1:0]                  lane_offset,
  input  logic [10:0]                 lane_hopid,
  input  logic [8:0]                  lane_length,
  input  logic [3:0]                  lane_pdf,
  output logic                        lane_ready,

  // fabric credit returns toward the gearbox
  output logic [3:0]                  credit_valid,
  output logic [3:0][10:0]            credit_hopid,
  output logic [3:0][7:0]             credit_count,
  input  logic                        credit_take,

  // path table and allocations
  input  logic [NUM_PATHS-1:0][10:0]  path_hopid,
  input  logic [NUM_PATHS-1:0]        path_enable,
  input  logic [NUM_PATHS-1:0][7:0]   tx_alloc,

  // per-path head packets for the scheduler
  output logic [NUM_PATHS-1:0]        head_valid,
  output logic [NUM_PATHS-1:0][1:0]   head_cost,
  output logic [NUM_PATHS-1:0]        head2_valid,
  output logic [NUM_PATHS-1:0][1:0]   head2_cost,
  input  logic                        sched_grant,
  input  logic [PATH_W-1:0]           sched_path,

  // granted packets to the packer
  output logic                        pkt_valid,
  output logic [DESC_W-1:0]           pkt_desc,

  // blocks and descriptors given back by the packer
  input  logic                        free_valid,
  input  logic [DESC_W-1:0]           free_desc,
  input  logic [PATH_W-1:0]           free_path,
  input  logic [1:0]                  free_cost,
  input  logic [2:0]                  free_nblocks,
  input  logic [3:0][7:0]             free_blocks,

  // descriptor queue write port
  output logic                        dq_we,
  output logic [DESC_W-1:0]           dq_waddr,
  output logic [63:0]                 dq_wdata,

  // transmit banks: packer reads win
  input  logic [3:0]                  bank_rd_en,
  input  logic [3:0][7:0]             bank_rd_addr,
  output logic [3:0]                  bank_ce,
  output logic [3:0]                  bank_we,
  output logic [3:0][7:0]             bank_addr,
  output logic [3:0][127:0]           bank_wdata,

  // status
  output logic [8:0]                  free_blocks_count,
  output logic                        fab_drop
);

  localparam int QUEUE_DEPTH = 2;
  localparam int WAIT_W = $clog2(QUEUE_DEPTH + 1);
  localparam int PUBLISH_DEPTH = 4;

  // segment window: dword i of the previous lane, then of this lane. a kept
  // dword never lies past the window, so its position is not checked.
  function automatic logic [127:0] extract(input logic [255:0] window,
                                           input logic [2:0] first,
                                           input logic [3:0] keep);
    logic [2:0] position;
    extract = '0;
    for (int word = 0; word < 4; word++) begin
      position = first + 3'(word);
      if (keep[word]) begin
        extract[32*word +: 32] = window[32*position +: 32];
      end
    end
  endfunction

  function automatic logic [3:0] dword_mask(input logic [2:0] count);
    dword_mask = (count >= 3'd4) ? 4'hF : 4'((5'd1 << count) - 5'd1);
  endfunction

  // path lookup on arrival
  logic [NUM_PATHS-1:0] hit;
  logic [6:0]           lane_dwords;
  logic                 lane_fits;

  always_comb begin
    for (int path = 0; path < NUM_PATHS; path++) begin
      hit[path] = path_enable[path] && path_hopid[path] == lane_hopid;
    end
  end

  assign lane_dwords = payload_dwords(lane_length);
  assign lane_fits = {5'd0, lane_offset} + lane_dwords <= 7'd4;

  // lane register
  logic              s1_valid;
  logic [127:0]      s1_data;
  logic              s1_start;
  logic [1:0]        s1_offset;
  logic [10:0]       s1_hopid;
  logic [8:0]        s1_length;
  logic [3:0]        s1_pdf;
  logic [NUM_PATHS-1:0] s1_hit;
  logic [PATH_W-1:0] s1_path;
  logic              s1_match;
  logic [6:0]        s1_dwords;
  logic              s1_fits;
  logic              s1_wide;
  logic [3:0]        s1_keep;
  logic              s1_double;
  logic [1:0]        s1_segments;
  logic              lane_take;
  logic              consume;

  assign lane_ready = !fab_reset && (!s1_valid || consume);
  assign lane_take = lane_valid && lane_ready;

  always_ff @(posedge clk) begin
    if (reset || fab_reset) begin
      s1_valid <= 1'b0;
    end else if (lane_take) begin
      s1_valid <= 1'b1;
    end else if (consume) begin
      s1_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (lane_take) begin
      s1_data <= lane_data;
      s1_start <= lane_start;
      s1_offset <= lane_offset;
      s1_hopid <= lane_hopid;
      s1_length <= lane_length;
      s1_pdf <= lane_pdf;
      s1_hit <= hit;
      s1_match <= |hit;
      s1_dwords <= lane_dwords;
      s1_fits <= lane_fits;
      s1_keep <= dword_mask(lane_dwords[2:0]);
      s1_wide <= lane_dwords != 7'd0 && (lane_fits || lane_offset == 2'd0);
      s1_double <= credit_cost(lane_length) == 2'd2;
      s1_segments <= 2'((lane_length + 9'd15) >> 4);
    end
  end

  // lowest matching path
  always_comb begin
    s1_path = '0;
    for (int path = NUM_PATHS - 1; path >= 0; path--) begin
      if (s1_hit[path]) begin
        s1_path = PATH_W'(path);
      end
    end
  end

  // open packet, with the setup of its next pass kept in registers
  logic              open;
  logic              open_write;
  logic              open_drop;
  logic [1:0]        open_align;
  logic [6:0]        open_left;
  logic              open_ends;
  logic [2:0]        open_take;
  logic              open_two;
  logic              open_need;
  logic [3:0]        open_keep0;
  logic [3:0]        open_keep1;
  logic [2:0]        open_used;
  logic [4:0]        open_segment;
  logic [1:0]        open_bank;
  logic [3:0][7:0]   open_blocks;
  logic [1:0]        open_start_bank;
  logic [PATH_W-1:0] open_path;
  logic [10:0]       open_hopid;
  logic [8:0]        open_length;
  logic [3:0]        open_pdf;
  logic              open_double;
  logic [127:0]      carry;
  logic [1:0]        rotation;

  // pass over one lane
  logic              a_active;
  logic [2:0]        a_take;
  logic              a_ends;
  logic              b_start;
  logic              b_fits;
  logic              b_bad;
  logic              split;
  logic              b_go;
  logic [1:0]        write_count;
  logic [3:0]        segment_base;
  logic [1:0]        bank_base;
  logic [3:0][7:0]   blocks_base;
  logic [3:0]        segment1;
  logic              new_block0;
  logic              new_block1;
  logic              need_block;
  logic              complete;
  logic              a_complete;
  logic [3:0]        b_room;
  logic              a_write;
  logic              b_write;

  always_comb begin
    a_active = open;
    a_take = open_take;
    a_ends = open_ends;
    b_fits = s1_fits;
    b_start = s1_start && (!a_active || a_ends);
    b_bad = s1_start && a_active && !a_ends;
    split = a_active && a_ends && s1_start && b_fits;
    b_go = b_start && !split;
    b_room = 4'd4 - {2'd0, s1_offset};
    a_write = open_write;
    b_write = b_go && s1_match && s1_wide;

    write_count = 2'd0;
    if (a_write) begin
      write_count = open_two ? 2'd2 : 2'd1;
    end else if (b_write) begin
      write_count = 2'd1;
    end

    segment_base = a_active ? open_segment[3:0] : 4'd0;
    bank_base = a_active ? open_bank : rotation;
    blocks_base = a_active ? open_blocks : '0;
    segment1 = segment_base + 4'd1;
    new_block0 = write_count != 2'd0 && segment_base[1:0] == 2'd0;
    new_block1 = write_count == 2'd2 && segment1[1:0] == 2'd0;
    need_block = a_write ? open_need : b_write && (!a_active || open_segment[1:0] == 2'd0);

    a_complete = a_active && a_ends && !open_drop;
    complete = a_complete || (b_go && b_fits && s1_match);
  end


  // the pass runs when every resource it may touch has room
  logic               bank_room;
  logic               publish_room;
  logic               block_avail;
  logic [7:0]         block_index;
  logic               pass;

  assign pass = s1_valid && !fab_reset && bank_room && publish_room && (!need_block || block_avail);
  assign consume = pass && !split;

  // open state after this edge. the setup of the pass that follows is worked out
  // for a continued and for a new packet from registers alone, and the pass only
  // chooses between them.
  function automatic logic [16:0] setup(input logic [6:0] left,
                                       input logic [4:0] segment,
                                       input logic [1:0] align);
    logic       ends;
    logic [2:0] take;
    logic       two;
    logic       need;
    logic [3:0] keep0;
    logic [3:0] keep1;
    logic [2:0] used;
    ends = left <= 7'd4;
    take = ends ? left[2:0] : 3'd4;
    two = align != 2'd0 && ends && take > {1'b0, align};
    need = segment[1:0] == 2'd0 || (two && segment[1:0] == 2'd3);
    if (align == 2'd0) begin
      keep0 = dword_mask(take);
    end else begin
      keep0 = dword_mask(3'd4 - {1'b0, align} + ((take < {1'b0, align}) ? take : {1'b0, align}));
    end
    keep1 = dword_mask(take - {1'b0, align});
    used = 3'((segment + 5'd3) >> 2);
    if (used > 3'd4) begin
      used = 3'd4;
    end
    setup = {ends, take, two, need, keep0, keep1, used};
  endfunction

  logic [6:0]        left_continued;
  logic [4:0]        segment_continued;
  logic [6:0]        left_started;
  logic [4:0]        segment_started;
  logic [16:0]       setup_continued;
  logic [16:0]       setup_started;
  logic              continue_open;
  logic              start_open;

  assign left_continued = open_left - {4'd0, a_take};
  assign segment_continued = open_segment + (!a_write ? 5'd0 : open_two ? 5'd2 : 5'd1);
  assign left_started = s1_dwords - 7'(b_room);
  assign segment_started = (!a_active && s1_match && s1_wide) ? 5'd1 : 5'd0;
  assign setup_continued = setup(left_continued, segment_continued, open_align);
  assign setup_started = setup(left_started, segment_started, s1_offset);
  assign start_open = pass && b_go && !b_fits;
  assign continue_open = pass && a_active && !start_open;

  always_ff @(posedge clk) begin
    if (start_open) begin
      open_left <= left_started;
      open_segment <= segment_started;
      open_align <= s1_offset;
      open_drop <= !s1_match;
      {open_ends, open_take, open_two, open_need, open_keep0, open_keep1, open_used} <= setup_started;
    end else if (continue_open) begin
      open_left <= left_continued;
      open_segment <= segment_continued;
      {open_ends, open_take, open_two, open_need, open_keep0, open_keep1, open_used} <= setup_continued;
    end
  end

  // blocks of this pass
  logic [7:0]         address0;
  logic [7:0]         address1;
  logic [3:0][7:0]    blocks_after;

  always_comb begin
    blocks_after = blocks_base;
    if (new_block0) begin
      blocks_after[segment_base[3:2]] = block_index;
    end
    if (new_block1) begin
      blocks_after[segment1[3:2]] = block_index;
    end
    address0 = new_block0 ? block_index : blocks_base[segment_base[3:2]];
    address1 = (new_block0 || new_block1) ? block_index : blocks_base[segment1[3:2]];
  end

  // open packet update
  always_ff @(posedge clk) begin
    if (reset || fab_reset) begin
      open <= 1'b0;
      open_write <= 1'b0;
      rotation <= 2'd0;
    end else if (pass) begin
      if (a_active && a_ends) begin
        open <= 1'b0;
        open_write <= 1'b0;
      end
      if (b_go) begin
        open <= !b_fits;
        open_write <= !b_fits && s1_match;
        if (s1_match) begin
          rotation <= rotation + s1_segments;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pass) begin
      if (a_active) begin
        open_bank <= open_bank + write_count;
        open_blocks <= blocks_after;
      end
      if (b_go && !b_fits) begin
        open_bank <= a_active ? rotation : rotation + write_count;
        open_blocks <= a_active ? '0 : blocks_after;
        open_start_bank <= rotation;
        open_path <= s1_path;
        open_hopid <= s1_hopid;
        open_length <= s1_length;
        open_pdf <= s1_pdf;
        open_double <= s1_double;
      end
    end
    if (consume) begin
      carry <= s1_data;
    end
  end

  // dropped packets
  always_ff @(posedge clk) begin
    if (reset) begin
      fab_drop <= 1'b0;
    end else begin
      fab_drop <= pass && ((b_go && !s1_match) || b_bad);
    end
  end

  // a packet that has not fully arrived at a fabric reset is dropped and its
  // blocks go back to the pool
  logic             abort;
  logic [3:0]       abort_valid;
  logic [2:0]       abort_blocks;

  assign abort = fab_reset && open && !open_drop;
  assign abort_blocks = 3'((open_segment + 5'd3) >> 2);

  always_comb begin
    for (int block = 0; block < 4; block++) begin
      abort_valid[block] = abort && 3'(block) < abort_blocks;
    end
  end

  // segment writes, two a pass at most and never to one bank
  logic [255:0]             window;
  logic [127:0]             segment_data0;
  logic [127:0]             segment_data1;
  logic [1:0]               bank0;
  logic [1:0]               bank1;
  logic [3:0]               write_en;
  logic [3:0][7:0]          write_addr;
  logic [3:0][127:0]        write_data;
  logic [3:0][WAIT_W-1:0]   queue_count;
  logic [3:0][WAIT_W-1:0]   queue_kept;
  logic [3:0]               write_due;

  assign window = {s1_data, carry};
  // the dword selects come from registers alone, so only a_write picks the segment
  logic [127:0]             continued_data0;
  logic [127:0]             started_data0;

  assign continued_data0 = extract(window, {open_align == 2'd0, open_align}, open_keep0);
  assign started_data0 = s1_fits ? extract(window, {1'b1, s1_offset}, s1_keep) : s1_data;
  assign segment_data0 = a_write ? continued_data0 : started_data0;
  assign segment_data1 = extract(window, {1'b1, open_align}, open_keep1);
  assign bank0 = bank_base;
  assign bank1 = bank_base + 2'd1;

  // the segment selects leave out pass, which only enables the push
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic due0;
    logic due1;

    assign due0 = write_count != 2'd0 && bank0 == 2'(bank);
    assign due1 = write_count == 2'd2 && bank1 == 2'(bank);
    assign write_due[bank] = due0 || due1;

    mtl_bufmgr_tx_write_queue #(
      .DEPTH (QUEUE_DEPTH)
    ) u_queue (
      .clk        (clk),
      .reset      (reset),
      .push       (pass && write_due[bank]),
      .load       (write_due[bank]),
      .push_addr  (due1 ? address1 : address0),
      .push_data  (due1 ? segment_data1 : segment_data0),
      .read_busy  (bank_rd_en[bank]),
      .write_en   (write_en[bank]),
      .write_addr (write_addr[bank]),
      .write_data (write_data[bank]),
      .count_next (queue_count[bank]),
      .count_kept (queue_kept[bank])
    );

    assign bank_ce[bank] = bank_rd_en[bank] || write_en[bank];
    assign bank_we[bank] = write_en[bank];
    assign bank_addr[bank] = bank_rd_en[bank] ? bank_rd_addr[bank] : write_addr[bank];
    assign bank_wdata[bank] = write_data[bank];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      bank_room <= 1'b0;
    end else begin
      bank_room <= 1'b1;
      for (int bank = 0; bank < 4; bank++) begin
        if (queue_count[bank] == WAIT_W'(QUEUE_DEPTH)) begin
          bank_room <= 1'b0;
        end
      end
    end
  end

  // finished packets wait here until their segment writes have retired. the
  // count of an entry is built from the writes this pass is to make, because a push
  // into the queue implies the pass.
  logic [63:0]   complete_desc;
  logic          complete_double;

  always_comb begin
    complete_desc = '0;
    if (a_complete) begin
      complete_desc[D_BLOCK0 +: 32] = blocks_after;
      complete_desc[D_PATH +: PATH_W] = open_path;
      complete_desc[D_START_BANK +: 2] = open_start_bank;
      complete_desc[D_LENGTH +: 9] = open_length;
      complete_desc[D_HOPID +: 11] = open_hopid;
      complete_desc[D_PDF +: 4] = open_pdf;
      complete_double = open_double;
    end else begin
      complete_desc[D_BLOCK0 +: 32] = blocks_after;
      complete_desc[D_PATH +: PATH_W] = s1_path;
      complete_desc[D_START_BANK +: 2] = rotation;
      complete_desc[D_LENGTH +: 9] = s1_length;
      complete_desc[D_HOPID +: 11] = s1_hopid;
      complete_desc[D_PDF +: 4] = s1_pdf;
      complete_double = s1_double;
    end
  end

  logic [PUBLISH_DEPTH-1:0][63:0]               publish_desc;
  logic [PUBLISH_DEPTH-1:0]                     publish_double;
  logic [PUBLISH_DEPTH-1:0][3:0][WAIT_W-1:0]    publish_wait;
  logic [1:0]                                   publish_head;
  logic [1:0]                                   publish_tail;
  logic [2:0]                                   publish_count;
  logic                                         publish_push;
  logic                                         publish;
  logic                                         desc_avail;
  logic [DESC_W-1:0]                            desc_index;

  assign publish_room = publish_count != 3'(PUBLISH_DEPTH);
  assign publish_push = pass && complete;
  assign publish = publish_count != '0 && publish_wait[publish_head] == '0 && desc_avail;

  always_ff @(posedge clk) begin
    if (reset) begin
      publish_head <= '0;
      publish_tail <= '0;
      publish_count <= '0;
    end else begin
      publish_count <= publish_count + (publish_push ? 3'd1 : 3'd0) - (publish ? 3'd1 : 3'd0);
      if (publish_push) begin
        publish_tail <= publish_tail + 2'd1;
      end
      if (publish) begin
        publish_head <= publish_head + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < PUBLISH_DEPTH; entry++) begin
      for (int bank = 0; bank < 4; bank++) begin
        if (publish_wait[entry][bank] != '0 && write_en[bank]) begin
          publish_wait[entry][bank] <= publish_wait[entry][bank] - WAIT_W'(1);
        end
      end
    end
    if (publish_push) begin
      publish_desc[publish_tail] <= complete_desc;
      publish_double[publish_tail] <= complete_double;
      for (int bank = 0; bank < 4; bank++) begin
        publish_wait[publish_tail][bank] <= queue_kept[bank] + (write_due[bank] ? WAIT_W'(1) : WAIT_W'(0));
      end
    end
  end

  // descriptor write and list append
  logic              append_valid;
  logic [PATH_W-1:0] append_path;
  logic [DESC_W-1:0] append_desc;
  logic              append_double;

  always_ff @(posedge clk) begin
    if (reset) begin
      dq_we <= 1'b0;
      append_valid <= 1'b0;
    end else begin
      dq_we <= publish;
      append_valid <= publish;
    end
  end

  always_ff @(posedge clk) begin
    dq_waddr <= desc_index;
    dq_wdata <= publish_desc[publish_head];
    append_path <= publish_desc[publish_head][D_PATH +: PATH_W];
    append_desc <= desc_index;
    append_double <= publish_double[publish_head];
  end

  // free lists
  logic [7:0]           block_ports;
  logic [7:0][7:0]      block_port_index;

  always_comb begin
    for (int block = 0; block < 4; block++) begin
      block_ports[block] = free_valid && 3'(block) < free_nblocks;
      block_port_index[block] = free_blocks[block];
      block_ports[4 + block] = abort_valid[block];
      block_port_index[4 + block] = open_blocks[block];
    end
  end

  mtl_bufmgr_tx_pool #(
    .SIZE       (256),
    .INDEX_W    (8),
    .FREE_PORTS (8)
  ) u_block_pool (
    .clk        (clk),
    .reset      (reset),
    .avail      (block_avail),
    .index      (block_index),
    .take       (pass && need_block),
    .free_valid (block_ports),
    .free_index (block_port_index)
  );

  // free block count for status, with the take applied last
  logic [2:0] freed_blocks;
  logic [2:0] aborted_blocks;
  logic [3:0] returned_blocks;
  logic [8:0] count_less;
  logic [8:0] count_returned;
  logic [8:0] count_taken;

  assign freed_blocks = !free_valid ? 3'd0 : (free_nblocks > 3'd4) ? 3'd4 : free_nblocks;
  assign aborted_blocks = abort ? open_used : 3'd0;
  assign returned_blocks = {1'b0, freed_blocks} + {1'b0, aborted_blocks};
  assign count_less = free_blocks_count - 9'd1;
  assign count_returned = free_blocks_count + 9'(returned_blocks);
  assign count_taken = count_less + 9'(returned_blocks);

  always_ff @(posedge clk) begin
    if (reset) begin
      free_blocks_count <= 9'd256;
    end else if (pass && need_block) begin
      free_blocks_count <= count_taken;
    end else begin
      free_blocks_count <= count_returned;
    end
  end

  mtl_bufmgr_tx_pool #(
    .SIZE       (1 << DESC_W),
    .INDEX_W    (DESC_W),
    .FREE_PORTS (1)
  ) u_desc_pool (
    .clk        (clk),
    .reset      (reset),
    .avail      (desc_avail),
    .index      (desc_index),
    .take       (publish),
    .free_valid (free_valid),
    .free_index (free_desc)
  );

  // per-path lists
  mtl_bufmgr_tx_lists #(
    .NUM_PATHS (NUM_PATHS)
  ) u_lists (
    .clk           (clk),
    .reset         (reset),
    .append_valid  (append_valid),
    .append_path   (append_path),
    .append_desc   (append_desc),
    .append_double (append_double),
    .head_valid    (head_valid),
    .head_cost     (head_cost),
    .head2_valid   (head2_valid),
    .head2_cost    (head2_cost),
    .sched_grant   (sched_grant),
    .sched_path    (sched_path),
    .pkt_valid     (pkt_valid),
    .pkt_desc      (pkt_desc)
  );

  // fabric credit. a stored packet reaches the counts one cycle late, which no
  // return can see, because the stored credit is read only under a fabric reset
  // and no packet finishes while that reset is asserted.
  logic [NUM_PATHS-1:0] stored_hit;
  logic [1:0]           stored_cost;

  always_ff @(posedge clk) begin
    for (int path = 0; path < NUM_PATHS; path++) begin
      if (reset) begin
        stored_hit[path] <= 1'b0;
      end else begin
        stored_hit[path] <= publish_push && complete_desc[D_PATH +: PATH_W] == PATH_W'(path);
      end
    end
  end

  always_ff @(posedge clk) begin
    stored_cost <= complete_double ? 2'd2 : 2'd1;
  end

  mtl_bufmgr_tx_credit #(
    .NUM_PATHS (NUM_PATHS)
  ) u_credit (
    .clk          (clk),
    .reset        (reset),
    .fab_reset    (fab_reset),
    .path_hopid   (path_hopid),
    .tx_alloc     (tx_alloc),
    .stored_hit   (stored_hit),
    .stored_cost  (stored_cost),
    .free_valid   (free_valid),
    .free_path    (free_path),
    .free_cost    (free_cost),
    .credit_valid (credit_valid),
    .credit_hopid (credit_hopid),
    .credit_count (credit_count),
    .credit_take  (credit_take)
  );

endmodule
