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

  // segment window: dword i of the previous lane, then of this lane
  function automatic logic [127:0] extract(input logic [255:0] window,
                                           input logic [2:0] first,
                                           input logic [2:0] count);
    logic [3:0] position;
    extract = '0;
    for (int word = 0; word < 4; word++) begin
      position = {1'b0, first} + 4'(word);
      if (3'(word) < count && position <= 4'd7) begin
        extract[32*word +: 32] = window[32*position[2:0] +: 32];
      end
    end
  endfunction

  // path lookup on arrival
  logic [NUM_PATHS-1:0] hit;
  logic                 lookup_match;
  logic [PATH_W-1:0]    lookup_path;

  always_comb begin
    lookup_match = 1'b0;
    lookup_path = '0;
    for (int path = NUM_PATHS - 1; path >= 0; path--) begin
      hit[path] = path_enable[path] && path_hopid[path] == lane_hopid;
      if (hit[path]) begin
        lookup_match = 1'b1;
        lookup_path = PATH_W'(path);
      end
    end
  end

  // lane register
  logic              s1_valid;
  logic [127:0]      s1_data;
  logic              s1_start;
  logic [1:0]        s1_offset;
  logic [10:0]       s1_hopid;
  logic [8:0]        s1_length;
  logic [3:0]        s1_pdf;
  logic [PATH_W-1:0] s1_path;
  logic              s1_match;
  logic [6:0]        s1_dwords;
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
      s1_path <= lookup_path;
      s1_match <= lookup_match;
      s1_dwords <= payload_dwords(lane_length);
      s1_double <= credit_cost(lane_length) == 2'd2;
      s1_segments <= 2'((lane_length + 9'd15) >> 4);
    end
  end

  // open packet
  logic              open;
  logic              open_drop;
  logic [1:0]        open_align;
  logic [6:0]        open_left;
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
  logic [2:0]        first0;
  logic [2:0]        count0;
  logic [2:0]        first1;
  logic [2:0]        count1;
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

  always_comb begin
    a_active = open;
    a_take = (open_left >= 7'd4) ? 3'd4 : open_left[2:0];
    a_ends = open_left <= 7'd4;
    b_fits = {5'd0, s1_offset} + s1_dwords <= 7'd4;
    b_start = s1_start && (!a_active || a_ends);
    b_bad = s1_start && a_active && !a_ends;
    split = a_active && a_ends && s1_start && b_fits;
    b_go = b_start && !split;
    b_room = 4'd4 - {2'd0, s1_offset};

    write_count = 2'd0;
    first0 = 3'd4;
    count0 = 3'd4;
    first1 = 3'd4;
    count1 = 3'd4;
    if (a_active && !open_drop) begin
      write_count = 2'd1;
      if (open_align == 2'd0) begin
        count0 = a_take;
      end else begin
        first0 = {1'b0, open_align};
        count0 = 3'd4 - {1'b0, open_align} + ((a_take < {1'b0, open_align}) ? a_take : {1'b0, open_align});
        if (a_ends && a_take > {1'b0, open_align}) begin
          write_count = 2'd2;
          first1 = 3'd4 + {1'b0, open_align};
          count1 = a_take - {1'b0, open_align};
        end
      end
    end else if (b_go && s1_match && s1_dwords != 7'd0) begin
      if (b_fits) begin
        write_count = 2'd1;
        first0 = 3'd4 + {1'b0, s1_offset};
        count0 = s1_dwords[2:0];
      end else if (s1_offset == 2'd0) begin
        write_count = 2'd1;
      end
    end

    segment_base = a_active ? open_segment[3:0] : 4'd0;
    bank_base = a_active ? open_bank : rotation;
    blocks_base = a_active ? open_blocks : '0;
    segment1 = segment_base + 4'd1;
    new_block0 = write_count != 2'd0 && segment_base[1:0] == 2'd0;
    new_block1 = write_count == 2'd2 && segment1[1:0] == 2'd0;
    need_block = new_block0 || new_block1;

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
    address0 = blocks_after[segment_base[3:2]];
    address1 = blocks_after[segment1[3:2]];
  end

  // open packet update
  always_ff @(posedge clk) begin
    if (reset || fab_reset) begin
      open <= 1'b0;
      rotation <= 2'd0;
    end else if (pass) begin
      if (a_active && a_ends) begin
        open <= 1'b0;
      end
      if (b_go) begin
        open <= !b_fits;
        if (s1_match) begin
          rotation <= rotation + s1_segments;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pass) begin
      if (a_active) begin
        open_left <= open_left - {4'd0, a_take};
        open_segment <= open_segment + {3'd0, write_count};
        open_bank <= open_bank + write_count;
        open_blocks <= blocks_after;
      end
      if (b_go && !b_fits) begin
        open_drop <= !s1_match;
        open_align <= s1_offset;
        open_left <= s1_dwords - 7'(b_room);
        open_segment <= a_active ? 5'd0 : {3'd0, write_count};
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

  assign window = {s1_data, carry};
  assign segment_data0 = extract(window, first0, count0);
  assign segment_data1 = extract(window, first1, count1);
  assign bank0 = bank_base;
  assign bank1 = bank_base + 2'd1;

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic push0;
    logic push1;

    assign push0 = pass && write_count != 2'd0 && bank0 == 2'(bank);
    assign push1 = pass && write_count == 2'd2 && bank1 == 2'(bank);

    mtl_bufmgr_tx_write_queue #(
      .DEPTH (QUEUE_DEPTH)
    ) u_queue (
      .clk        (clk),
      .reset      (reset),
      .push       (push0 || push1),
      .push_addr  (push1 ? address1 : address0),
      .push_data  (push1 ? segment_data1 : segment_data0),
      .read_busy  (bank_rd_en[bank]),
      .write_en   (write_en[bank]),
      .write_addr (write_addr[bank]),
      .write_data (write_data[bank]),
      .count_next (queue_count[bank])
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

  // finished packets wait here until their segment writes have retired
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
      publish_wait[publish_tail] <= queue_count;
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

  // free block count for status
  logic [3:0] block_returns;

  always_comb begin
    block_returns = '0;
    for (int port = 0; port < 8; port++) begin
      block_returns = block_returns + (block_ports[port] ? 4'd1 : 4'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      free_blocks_count <= 9'd256;
    end else begin
      free_blocks_count <= free_blocks_count + 9'(block_returns) - ((pass && need_block) ? 9'd1 : 9'd0);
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

  // fabric credit
  logic [PATH_W-1:0] stored_path;
  logic [1:0]        stored_cost;

  assign stored_path = complete_desc[D_PATH +: PATH_W];
  assign stored_cost = complete_double ? 2'd2 : 2'd1;

  mtl_bufmgr_tx_credit #(
    .NUM_PATHS (NUM_PATHS)
  ) u_credit (
    .clk          (clk),
    .reset        (reset),
    .fab_reset    (fab_reset),
    .path_hopid   (path_hopid),
    .tx_alloc     (tx_alloc),
    .stored_valid (publish_push),
    .stored_path  (stored_path),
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
