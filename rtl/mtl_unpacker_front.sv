module mtl_unpacker_front
  import mtl_pkg::*;
#(
  parameter int NUM_PATHS = 32
)
(
  input  logic                        clk,
  input  logic                        reset,

  // logical layer
  input  logic [127:0]  ll_rx_data,
  input  logic [3:0]    ll_rx_fill,
  input  logic [3:0]    ll_rx_head,
  input  logic          ll_rx_valid,
  output logic          ll_rx_ready,

  input  logic          rx_enable,
  input  logic [NUM_PATHS-1:0][10:0]  path_hopid,
  input  logic [NUM_PATHS-1:0]        path_enable,
  input  logic          pass_hold,
  input  logic          pass_take,

  // one pass over a slot, with the packet carried on and at most one data and one grant start
  output logic          pass_valid,
  output logic [127:0]  pass_data,
  output logic          pass_c_active,
  output logic [2:0]    pass_c_end,
  output logic          pass_c_done,
  output logic          pass_c_trunc,
  output logic          pass_n_valid,
  output logic          pass_n_ok,
  output logic [1:0]    pass_n_pos,
  output logic [2:0]    pass_n_end,
  output logic          pass_n_done,
  output logic          pass_n_trunc,
  output logic          pass_g_valid,
  output logic          pass_g_ok,
  output logic [1:0]    pass_g_pos,
  output logic [2:0]    pass_g_end,
  output logic          pass_g_done,
  output logic          pass_g_trunc,
  output logic [1:0]    pass_cont,
  output logic [1:0]    pass_errors,
  output logic [3:0]    pass_match,
  output logic [3:0][5:0]  pass_path
);

  localparam logic [1:0] CONT_NONE = 2'd0;
  localparam logic [1:0] CONT_C = 2'd1;
  localparam logic [1:0] CONT_N = 2'd2;
  localparam logic [1:0] CONT_G = 2'd3;

  // packet started in a slot, positions are dword indices
  typedef struct packed {
    logic       valid;
    logic       ok;
    logic [1:0] pos;
    logic [2:0] stop;
    logic       done;
    logic       trunc;
  } start_t;

  // result of parsing a slot from one dword onwards with no packet open
  typedef struct packed {
    start_t     data;
    start_t     grant;
    logic       split;
    logic [1:0] split_pos;
    logic [6:0] rem;
    logic [1:0] cont;
    logic [1:0] errors;
  } parse_t;

  // input queue at the east edge
  logic [1:0]         queue_valid;
  logic [1:0][127:0]  queue_data;
  logic [1:0][3:0]    queue_fill;
  logic [1:0][3:0]    queue_head;
  logic               queue_push;
  logic               queue_pop;
  logic               queue_stay0;
  logic               queue_move;
  logic               queue_load0;
  logic               queue_load1;
  logic [1:0]         queue_count_next;

  // decoded slot
  logic               d1_valid;
  logic [127:0]       d1_data;
  logic [3:0][2:0]    d1_first_head;
  logic [3:0][2:0]    d1_next_mark;
  logic [2:0]         d1_first_mark;
  logic [3:0]         d1_grant;
  logic [3:0]         d1_ok;
  logic [3:0][2:0]    d1_end;
  logic [3:0][6:0]    d1_rem;
  logic [3:0]         d1_match;
  logic [3:0][5:0]    d1_path;
  logic               d1_load;

  // parsed slot
  logic               s1_valid;
  logic [127:0]       s1_data;
  logic [2:0]         s1_first_mark;
  parse_t [3:0]       s1_parse;
  logic [3:0]         s1_match;
  logic [3:0][5:0]    s1_path;
  logic               s1_load;
  logic               s1_done;

  // boundary state
  logic [6:0]         rem;
  logic [1:0]         ptr;

  // queue
  assign queue_push = ll_rx_valid & ll_rx_ready;
  assign queue_stay0 = queue_valid[0] & ~queue_pop;
  assign queue_move = queue_pop & queue_valid[1];
  assign queue_load0 = queue_push & ~queue_stay0 & ~queue_move;
  assign queue_load1 = queue_push & (queue_stay0 | queue_move);
  assign queue_count_next = 2'(queue_valid[0]) + 2'(queue_valid[1]) - 2'(queue_pop) + 2'(queue_push);

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_valid <= '0;
    end else begin
      queue_valid[0] <= queue_stay0 | queue_move | queue_load0;
      queue_valid[1] <= (queue_valid[1] & ~queue_pop) | queue_load1;
    end
  end

  always_ff @(posedge clk) begin
    if (queue_move) begin
      queue_data[0] <= queue_data[1];
      queue_fill[0] <= queue_fill[1];
      queue_head[0] <= queue_head[1];
    end else if (queue_load0) begin
      queue_data[0] <= ll_rx_data;
      queue_fill[0] <= ll_rx_fill;
      queue_head[0] <= ll_rx_head;
    end
    if (queue_load1) begin
      queue_data[1] <= ll_rx_data;
      queue_fill[1] <= ll_rx_fill;
      queue_head[1] <= ll_rx_head;
    end
  end

  // with receive disabled, ready is raised only to finish an open packet and only with the pipe empty,
  // so that no slot is taken beyond what the packet needs
  logic pipe_empty;
  logic ready_next;

  assign pipe_empty = ~queue_valid[0] & ~d1_valid & ~s1_valid;
  assign ready_next = (queue_count_next <= 2'd1) & (rx_enable | ((rem != 7'd0) & pipe_empty & ~queue_push));

  always_ff @(posedge clk) begin
    if (reset) begin
      ll_rx_ready <= 1'b0;
    end else begin
      ll_rx_ready <= ready_next;
    end
  end

  // header decode
  logic [3:0][31:0] dword;
  logic [3:0]       hec_ok;
  logic [3:0]       length_ok;
  logic [3:0][6:0]  length_dwords;
  logic [3:0]       decode_ok;
  logic [3:0][2:0]  decode_end;
  logic [3:0][6:0]  decode_rem;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      dword[j] = queue_data[0][32*j +: 32];
      hec_ok[j] = hec8(dword[j][31:8]) == dword[j][7:0];
      length_ok[j] = ~dword[j][16] | (dword[j][15:8] == 8'd0);
      length_dwords[j] = payload_dwords(dword[j][16:8]);
      decode_ok[j] = queue_head[0][j] & hec_ok[j] & length_ok[j];
      if (!decode_ok[j]) begin
        decode_end[j] = 3'(j + 1);
      end else if (length_dwords[j] > 7'(3 - j)) begin
        decode_end[j] = 3'd5;
      end else begin
        decode_end[j] = 3'(j + 1) + length_dwords[j][2:0];
      end
      decode_rem[j] = length_dwords[j] - 7'(3 - j);
    end
  end

  // header and mark positions of the slot, which depend on the marks alone
  logic [3:0]       decode_mark;
  logic [3:0][2:0]  decode_first_head;
  logic [3:0][2:0]  decode_next_mark;
  logic [2:0]       decode_first_mark;

  assign decode_mark = queue_head[0] | queue_fill[0];

  always_comb begin
    decode_first_mark = 3'd4;
    for (int p = 3; p >= 0; p--) begin
      if (decode_mark[p]) begin
        decode_first_mark = 3'(p);
      end
    end
    for (int p = 0; p < 4; p++) begin
      decode_first_head[p] = 3'd4;
      for (int q = 3; q >= p; q--) begin
        if (queue_head[0][q]) begin
          decode_first_head[p] = 3'(q);
        end
      end
    end
    for (int j = 0; j < 4; j++) begin
      decode_next_mark[j] = 3'd4;
      for (int p = 3; p > j; p--) begin
        if (decode_mark[p]) begin
          decode_next_mark[j] = 3'(p);
        end
      end
    end
  end

  // path match of every dword, lowest enabled path wins
  logic [3:0]       match_any;
  logic [3:0][5:0]  match_path;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      match_any[j] = 1'b0;
      match_path[j] = '0;
      for (int p = NUM_PATHS - 1; p >= 0; p--) begin
        if (path_enable[p] && path_hopid[p] == dword[j][27:17]) begin
          match_any[j] = 1'b1;
          match_path[j] = 6'(p);
        end
      end
    end
  end

  assign d1_load = queue_valid[0] & (~d1_valid | s1_load);
  assign queue_pop = d1_load;

  always_ff @(posedge clk) begin
    if (reset) begin
      d1_valid <= 1'b0;
    end else if (d1_load) begin
      d1_valid <= 1'b1;
    end else if (s1_load) begin
      d1_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (d1_load) begin
      d1_data <= queue_data[0];
      d1_first_head <= decode_first_head;
      d1_next_mark <= decode_next_mark;
      d1_first_mark <= decode_first_mark;
      for (int j = 0; j < 4; j++) begin
        d1_grant[j] <= dword[j][27:17] == GRANT_HOPID;
      end
      d1_ok <= decode_ok;
      d1_end <= decode_end;
      d1_rem <= decode_rem;
      d1_match <= match_any;
      d1_path <= match_path;
    end
  end

  // slot parse
  logic [7:0][2:0]  first_head;
  logic [3:0][2:0]  next_mark;
  logic [3:0][2:0]  stop;
  logic [3:0]       trunc;
  logic [3:0]       done;
  parse_t [3:0]     parse;

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      first_head[p] = (p < 4) ? d1_first_head[p[1:0]] : 3'd4;
    end
    next_mark = d1_next_mark;
    for (int j = 0; j < 4; j++) begin
      trunc[j] = d1_ok[j] & ~next_mark[j][2] & (next_mark[j] < d1_end[j]);
      done[j] = trunc[j] | (d1_end[j] <= 3'd4);
      if (trunc[j]) begin
        stop[j] = next_mark[j];
      end else if (d1_end[j] > 3'd4) begin
        stop[j] = 3'd4;
      end else begin
        stop[j] = d1_end[j];
      end
    end
  end

  function automatic start_t make_start(input logic [1:0] pos, input logic ok, input logic [2:0] stop_pos,
                                         input logic is_done, input logic is_trunc);
    start_t s;
    s.valid = 1'b1;
    s.ok = ok;
    s.pos = pos;
    s.stop = stop_pos;
    s.done = is_done;
    s.trunc = is_trunc;
    return s;
  endfunction

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      logic [2:0] first;
      logic [2:0] second;
      logic [2:0] third;
      logic       first_grant;
      logic       second_grant;
      logic       has_second;
      logic       first_bad;
      logic       second_bad;
      logic       last_open;
      logic [1:0] last;
      start_t     first_start;
      start_t     second_start;

      parse[s] = '0;
      first = first_head[s];
      second = 3'd4;
      third = 3'd4;
      first_grant = 1'b0;
      second_grant = 1'b0;
      has_second = 1'b0;
      first_bad = 1'b0;
      second_bad = 1'b0;
      last_open = 1'b0;
      last = 2'd0;
      first_start = '0;
      second_start = '0;

      if (first != 3'd4) begin
        first_grant = d1_grant[first[1:0]];
        first_start = make_start(first[1:0], d1_ok[first[1:0]], stop[first[1:0]], done[first[1:0]], trunc[first[1:0]]);
        last = first[1:0];
        last_open = ~done[first[1:0]];
        second = first_head[stop[first[1:0]]];
        if (second != 3'd4) begin
          second_grant = d1_grant[second[1:0]];
          if (second_grant == first_grant) begin
            parse[s].split = 1'b1;
            parse[s].split_pos = second[1:0];
          end else begin
            has_second = 1'b1;
            second_start = make_start(second[1:0], d1_ok[second[1:0]], stop[second[1:0]], done[second[1:0]], trunc[second[1:0]]);
            last = second[1:0];
            last_open = ~done[second[1:0]];
            third = first_head[stop[second[1:0]]];
            if (third != 3'd4) begin
              parse[s].split = 1'b1;
              parse[s].split_pos = third[1:0];
            end
          end
        end

        if (first_grant) begin
          parse[s].grant = first_start;
          parse[s].data = second_start;
        end else begin
          parse[s].data = first_start;
          parse[s].grant = second_start;
        end

        first_bad = ~first_start.ok | first_start.trunc;
        second_bad = has_second & (~second_start.ok | second_start.trunc);
        parse[s].errors = 2'(first_bad) + 2'(second_bad);
        if (last_open) begin
          parse[s].rem = d1_rem[last];
          parse[s].cont = d1_grant[last] ? CONT_G : CONT_N;
        end
      end
    end
  end

  assign s1_load = d1_valid & (~s1_valid | s1_done);

  always_ff @(posedge clk) begin
    if (reset) begin
      s1_valid <= 1'b0;
    end else if (s1_load) begin
      s1_valid <= 1'b1;
    end else if (s1_done) begin
      s1_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (s1_load) begin
      s1_data <= d1_data;
      s1_first_mark <= d1_first_mark;
      s1_parse <= parse;
      s1_match <= d1_match;
      s1_path <= d1_path;
    end
  end

  // boundary loop
  // Everything that depends on the slot alone is parsed a cycle ahead, so the loop only finds
  // where the open packet ends and picks the parse from there.
  logic       c_active;
  logic       c_long;
  logic [2:0] c_end;
  logic       c_trunc;
  logic       c_done;
  logic [2:0] edge_pos;
  logic       fresh;
  parse_t     chosen;
  logic       pass_go;
  logic       slot_done;
  logic [6:0] rem_next;
  logic [1:0] ptr_next;

  assign c_active = rem != 7'd0;
  assign c_long = rem > 7'd4;
  assign c_end = (rem >= 7'd4) ? 3'd4 : 3'(rem[1:0]);
  assign c_trunc = c_active & (s1_first_mark < c_end);
  assign c_done = c_active & (c_trunc | ~c_long);
  assign edge_pos = ~c_active ? {1'b0, ptr} : (c_trunc ? s1_first_mark : c_end);
  assign fresh = rx_enable & ~edge_pos[2];
  assign chosen = s1_parse[edge_pos[1:0]];

  always_comb begin
    if (fresh) begin
      slot_done = ~chosen.split;
      rem_next = chosen.split ? 7'd0 : chosen.rem;
      ptr_next = chosen.split ? chosen.split_pos : 2'd0;
    end else if (edge_pos[2]) begin
      slot_done = 1'b1;
      rem_next = c_done ? 7'd0 : rem - 7'd4;
      ptr_next = 2'd0;
    end else begin
      slot_done = 1'b0;
      rem_next = 7'd0;
      ptr_next = edge_pos[1:0];
    end
  end

  assign pass_go = s1_valid & (~pass_valid | pass_take) & ~pass_hold & (rx_enable | c_active);
  assign s1_done = pass_go & slot_done;

  always_ff @(posedge clk) begin
    if (reset) begin
      rem <= '0;
      ptr <= '0;
    end else if (pass_go) begin
      rem <= rem_next;
      ptr <= ptr_next;
    end
  end

  // pass register
  always_ff @(posedge clk) begin
    if (reset) begin
      pass_valid <= 1'b0;
    end else if (pass_go) begin
      pass_valid <= 1'b1;
    end else if (pass_take) begin
      pass_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pass_go) begin
      pass_data <= s1_data;
      pass_c_active <= c_active;
      pass_c_end <= edge_pos;
      pass_c_done <= c_done;
      pass_c_trunc <= c_trunc;
      pass_n_valid <= fresh & chosen.data.valid;
      pass_n_ok <= chosen.data.ok;
      pass_n_pos <= chosen.data.pos;
      pass_n_end <= chosen.data.stop;
      pass_n_done <= chosen.data.done;
      pass_n_trunc <= chosen.data.trunc;
      pass_g_valid <= fresh & chosen.grant.valid;
      pass_g_ok <= chosen.grant.ok;
      pass_g_pos <= chosen.grant.pos;
      pass_g_end <= chosen.grant.stop;
      pass_g_done <= chosen.grant.done;
      pass_g_trunc <= chosen.grant.trunc;
      if (fresh & ~chosen.split) begin
        pass_cont <= chosen.cont;
      end else if (c_active & ~c_done) begin
        pass_cont <= CONT_C;
      end else begin
        pass_cont <= CONT_NONE;
      end
      pass_errors <= 2'(c_trunc) + (fresh ? chosen.errors : 2'd0);
      pass_match <= s1_match;
      pass_path <= s1_path;
    end
  end

endmodule
