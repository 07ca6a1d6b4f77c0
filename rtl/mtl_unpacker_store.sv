module mtl_unpacker_store
  import mtl_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset,

  // passes from the boundary loop
  input  logic                        pass_valid,
  input  logic [127:0]                pass_data,
  input  logic                        pass_c_active,
  input  logic [2:0]                  pass_c_end,
  input  logic                        pass_c_done,
  input  logic                        pass_c_trunc,
  input  logic                        pass_n_valid,
  input  logic                        pass_n_ok,
  input  logic [1:0]                  pass_n_pos,
  input  logic [2:0]                  pass_n_end,
  input  logic                        pass_n_done,
  input  logic                        pass_n_trunc,
  input  logic                        pass_g_valid,
  input  logic                        pass_g_ok,
  input  logic [1:0]                  pass_g_pos,
  input  logic [2:0]                  pass_g_end,
  input  logic                        pass_g_done,
  input  logic                        pass_g_trunc,
  input  logic [1:0]                  pass_cont,
  input  logic [1:0]                  pass_errors,
  input  logic [3:0]                  pass_match,
  input  logic [3:0][5:0]             pass_path,
  output logic                        pass_take,
  output logic                        pass_hold,

  // free blocks and descriptors
  input  logic [1:0]                  blk_avail,
  input  logic [1:0][7:0]             blk_id,
  output logic [1:0]                  blk_take,
  input  logic                        desc_room,
  output logic                        desc_push,
  output logic [63:0]                 desc_data,

  // segment writes into the bank queues
  input  logic [3:0]                  wr_full,
  output logic [3:0]                  wr_offer,
  output logic [3:0]                  wr_valid,
  output logic [3:0][7:0]             wr_addr,
  output logic [3:0][127:0]           wr_data,
  output logic [3:0][1:0]             wr_tag,
  output logic [1:0]                  query_tag,
  input  logic [3:0]                  tag_pending,

  // grants and events
  output logic                        rgrant_valid,
  output logic [7:0]                  rgrant_group,
  output logic [31:0]                 rgrant_counts,
  output logic                        hec_error,
  output logic                        grant_error,
  output logic                        rx_drop
);

  localparam logic [1:0] CONT_C = 2'd1;
  localparam logic [1:0] CONT_N = 2'd2;
  localparam logic [1:0] CONT_G = 2'd3;
  localparam logic [1:0] KIND_NONE = 2'd0;
  localparam logic [1:0] KIND_STORE = 2'd1;
  localparam logic [1:0] KIND_GRANT = 2'd2;
  localparam logic [5:0] PATH_TRUNCATED = 6'h3F;

  // path of the data start, matched per dword in the decode stage
  logic [31:8]          match_header;
  logic [8:0]           grant_length;
  logic                 match_any;
  logic [5:0]           match_path;

  assign match_header = pass_data[32*pass_n_pos + 8 +: 24];
  assign grant_length = pass_data[32*pass_g_pos + 8 +: 9];
  assign match_any = pass_match[pass_n_pos];
  assign match_path = pass_path[pass_n_pos];

  // write stage register
  logic          q_valid;
  logic [127:0]  q_data;
  logic          q_c_active;
  logic [1:0]    q_c_end;
  logic          q_c_done;
  logic          q_c_trunc;
  logic          q_n_valid;
  logic          q_n_ok;
  logic [1:0]    q_n_pos;
  logic          q_n_done;
  logic          q_n_match;
  logic [5:0]    q_n_path;
  logic [3:0]    q_n_pdf;
  logic [10:0]   q_n_hopid;
  logic [8:0]    q_n_length;
  logic          q_g_valid;
  logic          q_g_ok;
  logic [1:0]    q_g_pos;
  logic [2:0]    q_g_end;
  logic          q_g_done;
  logic          q_g_trunc;
  logic          q_g_length8;
  logic [1:0]    q_cont;
  logic [1:0]    q_errors;
  logic          stall;
  logic          advance;

  // write decisions of the pass, made as it is loaded
  logic          q_c_store;
  logic [2:0]    q_c_sum;
  logic          q_c_full;
  logic          q_c_write1;
  logic          q_c_new1;
  logic          q_c_need;
  logic          q_n_keep;
  logic [1:0]    q_n_count;
  logic          q_n_write;
  logic [1:0]    q_n_bank;
  logic [3:0]    q_bank_c1;
  logic [3:0]    q_bank_c2;
  logic [3:0]    q_bank_n;
  logic          q_block_one;
  logic          q_block_two;

  // open packet
  logic [1:0]       ctx_kind;
  logic [1:0]       ctx_tag;
  logic [1:0]       ctx_fill;
  logic [3:0]       ctx_seg;
  logic [2:0][31:0] ctx_acc;
  logic [7:0]       ctx_block;
  logic [1:0]       ctx_grant_count;
  logic [31:0]      ctx_grant_word;
  logic             ctx_grant_length8;
  logic [1:0]       next_bank;

  // open packet as the next pass finds it
  // The write stage loads only when it is empty or advancing, so this state does not depend on the stall.
  logic [1:0] q_kind_next;
  logic [1:0] q_fill_next;
  logic [1:0] q_seg_next;
  logic [1:0] q_bank_next;
  logic [1:0] kind_after;
  logic [1:0] fill_after;
  logic [1:0] seg_after;
  logic [1:0] bank_after;

  assign kind_after = q_valid ? q_kind_next : ctx_kind;
  assign fill_after = q_valid ? q_fill_next : ctx_fill;
  assign seg_after = q_valid ? q_seg_next : ctx_seg[1:0];
  assign bank_after = q_valid ? q_bank_next : next_bank;

  // decisions for the incoming pass
  logic       p_c_store;
  logic [2:0] p_c_sum;
  logic       p_c_full;
  logic       p_c_write1;
  logic       p_c_write2;
  logic       p_c_new1;
  logic       p_c_new2;
  logic       p_n_keep;
  logic [1:0] p_n_count;
  logic       p_n_write;
  logic [1:0] p_n_bank;

  assign p_c_store = pass_c_active & (kind_after == KIND_STORE);
  assign p_c_sum = 3'(fill_after) + pass_c_end;
  assign p_c_full = p_c_sum >= 3'd4;
  assign p_c_write1 = p_c_store & ~pass_c_trunc & (p_c_full | (pass_c_done & (p_c_sum != 3'd0)));
  assign p_c_write2 = p_c_store & ~pass_c_trunc & pass_c_done & (p_c_sum > 3'd4);
  assign p_c_new1 = p_c_write1 & (seg_after == 2'd0);
  assign p_c_new2 = p_c_write2 & (seg_after == 2'd3);
  assign p_n_keep = pass_n_valid & pass_n_ok & match_any & ~pass_n_trunc;
  assign p_n_count = 2'(pass_n_end - 3'(pass_n_pos) - 3'd1);
  assign p_n_write = p_n_keep & pass_n_done & (p_n_count != 2'd0);
  assign p_n_bank = bank_after + 2'(p_c_write1) + 2'(p_c_write2);

  // open packet after the incoming pass
  logic [1:0] p_kind_next;
  logic [1:0] p_fill_next;
  logic [1:0] p_seg_next;

  always_comb begin
    case (pass_cont)
      CONT_C: p_kind_next = kind_after;
      CONT_N: p_kind_next = p_n_keep ? KIND_STORE : KIND_NONE;
      CONT_G: p_kind_next = pass_g_ok ? KIND_GRANT : KIND_NONE;
      default: p_kind_next = KIND_NONE;
    endcase
    if (pass_cont == CONT_N) begin
      p_fill_next = p_n_count;
      p_seg_next = 2'd0;
    end else if (p_c_store) begin
      p_fill_next = p_c_sum[1:0];
      p_seg_next = seg_after + 2'(p_c_full);
    end else begin
      p_fill_next = fill_after;
      p_seg_next = seg_after;
    end
  end

  assign pass_take = ~q_valid | ~stall;
  assign advance = q_valid & ~stall;

  always_ff @(posedge clk) begin
    if (reset) begin
      q_valid <= 1'b0;
    end else if (pass_take) begin
      q_valid <= pass_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (pass_take) begin
      q_data <= pass_data;
      q_c_active <= pass_c_active;
      q_c_end <= pass_c_end[1:0];
      q_c_done <= pass_c_done;
      q_c_trunc <= pass_c_trunc;
      q_n_valid <= pass_n_valid;
      q_n_ok <= pass_n_ok;
      q_n_pos <= pass_n_pos;
      q_n_done <= pass_n_done;
      q_n_match <= match_any;
      q_n_path <= match_path;
      q_n_pdf <= match_header[31:28];
      q_n_hopid <= match_header[27:17];
      q_n_length <= match_header[16:8];
      q_g_valid <= pass_g_valid;
      q_g_ok <= pass_g_ok;
      q_g_pos <= pass_g_pos;
      q_g_end <= pass_g_end;
      q_g_done <= pass_g_done;
      q_g_trunc <= pass_g_trunc;
      q_g_length8 <= grant_length == 9'd8;
      q_cont <= pass_cont;
      q_errors <= pass_errors;
      q_c_store <= p_c_store;
      q_c_sum <= p_c_sum;
      q_c_full <= p_c_full;
      q_c_write1 <= p_c_write1;
      q_c_new1 <= p_c_new1;
      q_c_need <= p_c_new1 | p_c_new2;
      q_n_keep <= p_n_keep;
      q_n_count <= p_n_count;
      q_n_write <= p_n_write;
      q_n_bank <= p_n_bank;
      q_kind_next <= p_kind_next;
      q_fill_next <= p_fill_next;
      q_seg_next <= p_seg_next;
      q_bank_next <= p_n_bank + 2'(p_n_write);
      q_block_one <= p_c_new1 | p_c_new2 | p_n_write;
      q_block_two <= (p_c_new1 | p_c_new2) & p_n_write;
      for (int b = 0; b < 4; b++) begin
        q_bank_c1[b] <= p_c_write1 & (bank_after == 2'(b));
        q_bank_c2[b] <= p_c_write2 & (2'(bank_after + 2'd1) == 2'(b));
        q_bank_n[b] <= p_n_write & (p_n_bank == 2'(b));
      end
    end
  end

  // descriptor table, pushed in arrival order
  logic [3:0]        table_busy;
  logic [3:0]        table_ended;
  logic [3:0]        table_push;
  logic [3:0][63:0]  table_desc;
  logic [1:0]        table_head;
  logic [1:0]        table_tail;
  logic [2:0]        table_count;

  logic [3:0][31:0] word;

  assign word = q_data;

  // realign the open packet
  logic [3:0][31:0] c_rot;
  logic [3:0][31:0] c_acc;
  logic [7:0]       c_addr1;
  logic [7:0]       c_addr2;
  logic [127:0]     c_data1;
  logic [127:0]     c_data2;
  logic [1:0]       c_block_index;

  assign c_addr1 = (ctx_seg[1:0] == 2'd0) ? blk_id[0] : ctx_block;
  assign c_addr2 = (ctx_seg[1:0] == 2'd3) ? blk_id[0] : c_addr1;
  assign c_block_index = q_c_new1 ? ctx_seg[3:2] : 2'(ctx_seg[3:2] + 2'd1);

  assign c_acc = {32'd0, ctx_acc};

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      c_rot[l] = word[2'(unsigned'(l)) - ctx_fill];
      if (l < int'(ctx_fill)) begin
        c_data1[32*l +: 32] = c_acc[l];
      end else if (l < int'(q_c_sum)) begin
        c_data1[32*l +: 32] = c_rot[l];
      end else begin
        c_data1[32*l +: 32] = '0;
      end
      c_data2[32*l +: 32] = (l + 4 < int'(q_c_sum)) ? c_rot[l] : '0;
    end
  end

  // realign a new packet
  logic [3:0][31:0] n_rot;
  logic [127:0]     n_data;
  logic [7:0]       n_addr;

  assign n_addr = q_c_need ? blk_id[1] : blk_id[0];

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      n_rot[l] = word[2'(unsigned'(l)) + q_n_pos + 2'd1];
      n_data[32*l +: 32] = (l < int'(q_n_count)) ? n_rot[l] : '0;
    end
  end

  // bank selection, every write of one pass goes to a different bank
  logic [3:0] bank_want;

  assign bank_want = q_bank_c1 | q_bank_c2 | q_bank_n;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      wr_addr[b] = c_addr1;
      wr_data[b] = c_data1;
      wr_tag[b] = ctx_tag;
      if (q_bank_c2[b]) begin
        wr_addr[b] = c_addr2;
        wr_data[b] = c_data2;
      end else if (q_bank_n[b]) begin
        wr_addr[b] = n_addr;
        wr_data[b] = n_data;
        wr_tag[b] = table_tail;
      end
    end
  end

  // stall
  logic block_stall;
  logic bank_stall;
  logic table_stall;

  assign block_stall = (q_block_one & ~blk_avail[0]) | (q_block_two & ~blk_avail[1]);
  assign bank_stall = |(bank_want & wr_full);
  assign table_stall = q_n_keep & (table_count[2] | ~desc_room);
  assign stall = q_valid & (block_stall | bank_stall | table_stall);

  assign wr_offer = q_valid ? bank_want : 4'd0;
  assign wr_valid = advance ? bank_want : 4'd0;
  assign blk_take[0] = advance & q_block_one;
  assign blk_take[1] = advance & q_block_two;

  // open packet update
  always_ff @(posedge clk) begin
    if (reset) begin
      ctx_kind <= KIND_NONE;
      next_bank <= '0;
    end else if (advance) begin
      ctx_kind <= kind_after;
      next_bank <= bank_after;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      ctx_fill <= fill_after;
      if (q_cont == CONT_N) begin
        ctx_tag <= table_tail;
        ctx_seg <= '0;
        for (int l = 0; l < 3; l++) begin
          ctx_acc[l] <= n_rot[l];
        end
      end else if (q_c_store) begin
        ctx_seg <= ctx_seg + 4'(q_c_full);
        for (int l = 0; l < 3; l++) begin
          if (q_c_full || l >= int'(ctx_fill)) begin
            ctx_acc[l] <= c_rot[l];
          end
        end
        if (q_c_write1) begin
          ctx_block <= c_addr1;
        end
      end
    end
  end

  // grant collection
  logic         c_grant;
  logic         c_grant_end;
  logic [31:0]  c_grant_word0;
  logic [31:0]  c_grant_word1;
  logic         g_end;
  logic [31:0]  g_word0;
  logic [31:0]  g_word1;
  logic [1:0]   g_count;

  assign c_grant = q_c_active & (ctx_kind == KIND_GRANT);
  assign c_grant_end = c_grant & q_c_done & ~q_c_trunc;
  assign c_grant_word0 = (ctx_grant_count == 2'd0) ? word[0] : ctx_grant_word;
  assign c_grant_word1 = (ctx_grant_count == 2'd0) ? word[1] : word[0];
  assign g_end = q_g_valid & q_g_ok & q_g_done & ~q_g_trunc;
  assign g_word0 = word[2'(q_g_pos + 2'd1)];
  assign g_word1 = word[2'(q_g_pos + 2'd2)];
  assign g_count = 2'(q_g_end - 3'(q_g_pos) - 3'd1);

  always_ff @(posedge clk) begin
    if (advance) begin
      if (q_cont == CONT_G) begin
        ctx_grant_count <= g_count;
        ctx_grant_word <= g_word0;
        ctx_grant_length8 <= q_g_length8;
      end else if (c_grant) begin
        ctx_grant_count <= ctx_grant_count + 2'(q_c_end);
        if (ctx_grant_count == 2'd0) begin
          ctx_grant_word <= word[0];
        end
      end
    end
  end

  // grant queue
  // A pass ends at most two grants and starts at most one, so two entries drained one a cycle never overflow.
  logic [1:0]        grant_q_valid;
  logic [1:0]        grant_q_length8;
  logic [1:0][31:0]  grant_q_word0;
  logic [1:0][31:0]  grant_q_word1;
  logic              event0_valid;
  logic              event0_length8;
  logic [31:0]       event0_word0;
  logic [31:0]       event0_word1;
  logic              event1_valid;

  assign event0_valid = advance & (c_grant_end | g_end);
  assign event0_length8 = c_grant_end ? ctx_grant_length8 : q_g_length8;
  assign event0_word0 = c_grant_end ? c_grant_word0 : g_word0;
  assign event0_word1 = c_grant_end ? c_grant_word1 : g_word1;
  assign event1_valid = advance & c_grant_end & g_end;

  always_ff @(posedge clk) begin
    if (reset) begin
      grant_q_valid <= '0;
    end else if (grant_q_valid[1]) begin
      grant_q_valid <= {event0_valid, 1'b1};
    end else begin
      grant_q_valid <= {event1_valid, event0_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (grant_q_valid[1]) begin
      grant_q_length8[0] <= grant_q_length8[1];
      grant_q_word0[0] <= grant_q_word0[1];
      grant_q_word1[0] <= grant_q_word1[1];
      grant_q_length8[1] <= event0_length8;
      grant_q_word0[1] <= event0_word0;
      grant_q_word1[1] <= event0_word1;
    end else begin
      grant_q_length8[0] <= event0_length8;
      grant_q_word0[0] <= event0_word0;
      grant_q_word1[0] <= event0_word1;
      grant_q_length8[1] <= q_g_length8;
      grant_q_word0[1] <= g_word0;
      grant_q_word1[1] <= g_word1;
    end
  end

  // grant check
  // The check code closes the CRC, so a good grant leaves a zero remainder over all eight bytes.
  // Each remainder bit is taken as the parity of a fixed set of payload bits, to avoid the
  // 64-step serial chain that the bitwise form synthesizes to.
  logic        check_valid;
  logic        check_length8;
  logic [7:0]  check_remainder;
  logic [7:0]  check_group;
  logic [31:0] check_counts;

  function automatic logic [7:0] grant_remainder(input logic [63:0] payload);
    logic [7:0] crc;
    crc = 8'h00;
    for (int b = 0; b < 8; b++) begin
      for (int i = 7; i >= 0; i--) begin
        crc = crc8_step(crc, payload[8*b + i]);
      end
    end
    return crc;
  endfunction

  function automatic logic [7:0][63:0] remainder_masks();
    logic [7:0][63:0] masks;
    logic [7:0]       column;
    masks = '0;
    for (int i = 0; i < 64; i++) begin
      column = grant_remainder(64'd1 << i);
      for (int k = 0; k < 8; k++) begin
        masks[k][i] = column[k];
      end
    end
    return masks;
  endfunction

  localparam logic [7:0][63:0] REMAINDER_MASK = remainder_masks();

  logic [63:0] check_payload;
  logic [7:0]  remainder;

  assign check_payload = {grant_q_word1[0], grant_q_word0[0]};

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      remainder[k] = ^(check_payload & REMAINDER_MASK[k]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= grant_q_valid[0];
    end
  end

  always_ff @(posedge clk) begin
    check_length8 <= grant_q_length8[0];
    check_remainder <= remainder;
    check_group <= grant_q_word1[0][7:0];
    check_counts <= grant_q_word0[0];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      rgrant_valid <= 1'b0;
      grant_error <= 1'b0;
    end else begin
      rgrant_valid <= check_valid & check_length8 & (check_remainder == 8'd0);
      grant_error <= check_valid & ~(check_length8 & (check_remainder == 8'd0));
    end
  end

  always_ff @(posedge clk) begin
    rgrant_group <= check_group;
    rgrant_counts <= check_counts;
  end

  // error events
  // A pass can end three packets in error but hec_error pulses once a cycle. The boundary loop holds
  // while two or more wait, which bounds the count at seven with the passes already in flight.
  logic [2:0] hec_count;

  assign pass_hold = hec_count >= 3'd2;

  always_ff @(posedge clk) begin
    if (reset) begin
      hec_count <= '0;
      hec_error <= 1'b0;
      rx_drop <= 1'b0;
    end else begin
      hec_count <= hec_count - 3'(hec_count != 3'd0) + (advance ? 3'(q_errors) : 3'd0);
      hec_error <= hec_count != 3'd0;
      rx_drop <= advance & q_n_valid & q_n_ok & ~q_n_match;
    end
  end

  // descriptor table
  logic              head_ready;
  logic              table_alloc;
  logic [63:0]       new_desc;

  // one-hot copy of table_head for the entry selects, which keeps the 64-bit descriptor mux
  // off the binary pointer
  logic [3:0]        head_select;
  logic [63:0]       head_desc;

  always_comb begin
    head_desc = '0;
    for (int e = 0; e < 4; e++) begin
      head_desc = head_desc | (table_desc[e] & {64{head_select[e]}});
    end
  end

  assign query_tag = table_head;
  assign head_ready = |(table_busy & table_ended & head_select) & ~|tag_pending;
  assign table_alloc = advance & q_n_keep;

  always_comb begin
    new_desc = '0;
    new_desc[D_BLOCK0 +: 8] = q_n_write ? n_addr : 8'd0;
    new_desc[D_PATH +: 6] = q_n_path;
    new_desc[D_START_BANK +: 2] = q_n_bank;
    new_desc[D_LENGTH +: 9] = q_n_length;
    new_desc[D_HOPID +: 11] = q_n_hopid;
    new_desc[D_PDF +: 4] = q_n_pdf;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      table_busy <= '0;
      table_head <= '0;
      head_select <= 4'd1;
      table_tail <= '0;
      table_count <= '0;
    end else begin
      if (head_ready) begin
        table_busy[table_head] <= 1'b0;
        table_head <= table_head + 2'd1;
        head_select <= {head_select[2:0], head_select[3]};
      end
      if (table_alloc) begin
        table_busy[table_tail] <= 1'b1;
        table_tail <= table_tail + 2'd1;
      end
      table_count <= table_count + 3'(table_alloc) - 3'(head_ready);
    end
  end

  // A truncated packet keeps the blocks of the segments already written, and its length is cut
  // to those segments so that the buffer manager frees exactly that many blocks.
  always_ff @(posedge clk) begin
    if (table_alloc) begin
      table_ended[table_tail] <= q_n_done;
      table_push[table_tail] <= 1'b1;
      table_desc[table_tail] <= new_desc;
    end
    if (advance && q_c_store) begin
      // each block byte has its own compare and a constant select, because Yosys writes a
      // variable select here with a negative offset, which Verilator reads as offset zero
      for (int k = 0; k < 4; k++) begin
        if (q_c_need && (c_block_index == 2'(k))) begin
          table_desc[ctx_tag][D_BLOCK0 + 8*k +: 8] <= blk_id[0];
        end
      end
      if (q_c_done) begin
        table_ended[ctx_tag] <= 1'b1;
      end
      if (q_c_trunc) begin
        table_push[ctx_tag] <= ctx_seg != 4'd0;
        table_desc[ctx_tag][D_PATH +: 6] <= PATH_TRUNCATED;
        table_desc[ctx_tag][D_LENGTH +: 9] <= {1'b0, ctx_seg, 4'd0};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      desc_push <= 1'b0;
    end else begin
      desc_push <= head_ready & |(table_push & head_select);
    end
  end

  always_ff @(posedge clk) begin
    if (head_ready) begin
      desc_data <= head_desc;
    end
  end

endmodule
