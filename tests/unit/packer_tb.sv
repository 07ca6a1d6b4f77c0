module packer_tb;
  import mtl_pkg::*;

  localparam int RING = 1024;
  localparam int LATENCY_LIMIT = 7;
  localparam int WATCHDOG = 4000;
  localparam int PLAN_RING = 64;

  // A slot is planned three moving edges before it loads into the slot output
  // register, and a packet whose pkt_valid is driven at edge e is in the plan's
  // window from the plan that ends at edge e + 3.
  localparam int PLAN_AHEAD = 3;
  localparam int READY_EDGES = 3;

  logic clk;
  logic reset;

  initial clk = 1'b0;
  always #1 clk = ~clk;

  // packer ports
  logic                  pkt_valid;
  logic [DESC_W-1:0]     pkt_desc;
  logic                  pkt_room;
  logic                  dq_re;
  logic [DESC_W-1:0]     dq_raddr;
  logic [63:0]           dq_rdata;
  logic [3:0]            bank_rd_en;
  logic [3:0][7:0]       bank_rd_addr;
  logic [3:0][127:0]     bank_rdata;
  logic                  free_valid;
  logic [DESC_W-1:0]     free_desc;
  logic [PATH_W-1:0]     free_path;
  logic [1:0]            free_cost;
  logic [2:0]            free_nblocks;
  logic [3:0][7:0]       free_blocks;
  logic                  gpkt_valid;
  logic                  gpkt_urgent;
  logic [95:0]           gpkt_data;
  logic                  gpkt_take;
  logic [127:0]          ll_tx_data;
  logic [3:0]            ll_tx_fill;
  logic [3:0]            ll_tx_head;
  logic                  ll_tx_valid;
  logic                  ll_tx_ready;

  mtl_packer u_dut (
    .clk          (clk),
    .reset        (reset),
    .pkt_valid    (pkt_valid),
    .pkt_desc     (pkt_desc),
    .pkt_room     (pkt_room),
    .dq_re        (dq_re),
    .dq_raddr     (dq_raddr),
    .dq_rdata     (dq_rdata),
    .bank_rd_en   (bank_rd_en),
    .bank_rd_addr (bank_rd_addr),
    .bank_rdata   (bank_rdata),
    .free_valid   (free_valid),
    .free_desc    (free_desc),
    .free_path    (free_path),
    .free_cost    (free_cost),
    .free_nblocks (free_nblocks),
    .free_blocks  (free_blocks),
    .gpkt_valid   (gpkt_valid),
    .gpkt_urgent  (gpkt_urgent),
    .gpkt_data    (gpkt_data),
    .gpkt_take    (gpkt_take),
    .ll_tx_data   (ll_tx_data),
    .ll_tx_fill   (ll_tx_fill),
    .ll_tx_head   (ll_tx_head),
    .ll_tx_valid  (ll_tx_valid),
    .ll_tx_ready  (ll_tx_ready)
  );

  // descriptor queue
  logic                  dq_we;
  logic [DESC_W-1:0]     dq_waddr;
  logic [63:0]           dq_wdata;

  fakeregfile_128x64 u_queue (
    .wclk      (clk),
    .wen_in    (dq_we),
    .waddr_in  (dq_waddr),
    .wdata_in  (dq_wdata),
    .wmask_in  ({64{1'b1}}),
    .rclk      (clk),
    .ren_in    (dq_re),
    .raddr_in  (dq_raddr),
    .rdata_out (dq_rdata)
  );

  // banks, reads win over writes
  logic [3:0]            wr_en;
  logic [3:0][7:0]       wr_addr;
  logic [3:0][127:0]     wr_data;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    fakeram_256x128 u_bank (
      .clk     (clk),
      .ce_in   (bank_rd_en[b] | wr_en[b]),
      .we_in   (~bank_rd_en[b] & wr_en[b]),
      .addr_in (bank_rd_en[b] ? bank_rd_addr[b] : wr_addr[b]),
      .wd_in   (wr_data[b]),
      .rd_out  (bank_rdata[b])
    );
  end

  // packet records, indexed by id modulo RING
  int           pk_sequence [RING];
  int           pk_len [RING];
  int           pk_bank [RING];
  int           pk_segments [RING];
  int           pk_nblocks [RING];
  int           pk_desc [RING];
  int           pk_path [RING];
  logic [7:0]   pk_block [RING][4];
  logic [31:0]  pk_header [RING];
  logic [31:0]  pk_word [RING][64];
  int           pk_pending [RING];
  bit           pk_granted [RING];
  bit           pk_freed [RING];
  int           pk_reads [RING];
  bit           pk_read_done [RING][16];
  int           pk_read_advance [RING][16];
  int           pk_last_read_edge [RING];
  longint       pk_head_dword [RING];
  int           pk_head_edge [RING];
  int           pk_end_edge [RING];
  int           pk_grant_edge [RING];

  // pools
  int           block_pool [$];
  int           desc_pool [$];
  int           block_owner [256];

  // writer queues
  int           write_addr [4][$];
  logic [127:0] write_data [4][$];
  int           write_id [4][$];
  int           desc_write_id [$];
  logic [63:0]  desc_shadow [128];

  // link order of granted packets and taken grants
  int           ready_ids [$];
  int           sent_ids [$];
  int           free_ids [$];
  logic [95:0]  grant_expect [$];
  bit           grant_urgent [$];
  int           phase_ids [$];

  // generator and traffic settings
  int           next_id;
  int           gen_left;
  int           gen_min;
  int           gen_max;
  bit           gen_rotate;
  int           gen_bank;
  int           gen_long_period;
  int           gen_first;
  int           backlog_limit;
  bit           hold;
  bit           record_phase;
  int           grant_rate;
  int           urgent_rate;
  int           stall_rate;
  int           stall_left;
  int           created;
  int           done_count;
  int           freed_count;
  int           grants_seen;
  int           grants_urgent_beside_data;

  // slot stream checks
  int           edge_count;
  int           advance_count;
  bit           skid_shadow;
  bit           was_reset;
  bit           held_offer;
  logic [127:0] held_data;
  logic [3:0]   held_fill;
  logic [3:0]   held_head;
  int           load_queue [$];
  longint       dword_count;
  int           parse_left;
  bit           parse_grant;
  int           parse_id;
  int           parse_index;
  logic [95:0]  parse_grant_words;
  int           max_latency;
  int           last_progress;
  int           errors;

  // plan cycles, indexed by moving edge: its edge, the banks it read and the grant on offer
  int           plan_edge [PLAN_RING];
  logic [3:0]   plan_reads [PLAN_RING];
  bit           plan_offer [PLAN_RING];

  // starts a slot, and the causes of fill
  int           slot_starts [5];
  int           phase_starts [5];
  int           slots_ending_and_starting;
  int           fill_not_ready;
  int           fill_bank_clash;

  // grant handshake
  logic         grant_next;
  int           grant_next_id;
  logic         grant_shown;
  int           grant_shown_id;
  bit           room_seen;

  function automatic void fail(input string message);
    errors++;
    $error("packer_tb: %s (edge %0d)", message, edge_count);
    if (errors >= 20) begin
      $fatal(1, "packer_tb: stopped after %0d errors", errors);
    end
  endfunction

  function automatic int ring(input int id);
    return id % RING;
  endfunction

  function automatic logic [95:0] make_grant();
    logic [31:0] counts;
    logic [31:0] tail;
    logic [7:0]  check;
    counts = $urandom;
    tail = {8'd0, 16'd0, 8'($urandom_range(0, 7))};
    check = grant_check({tail[23:0], counts});
    tail[31:24] = check;
    return {tail, counts, make_header(4'd0, GRANT_HOPID, 9'd8)};
  endfunction

  // new packet: blocks, descriptor, payload and bank writes
  function automatic void create_packet();
    int id;
    int length;
    int nblocks;
    int index;
    int block;
    logic [10:0] hopid;
    logic [3:0] pdf;
    logic [63:0] desc_word;
    id = ring(next_id);
    length = $urandom_range(gen_min, gen_max);
    if (gen_long_period > 0 && (next_id - gen_first) % gen_long_period == 0) begin
      length = 256;
    end
    nblocks = (length + 63) / 64;
    if (block_pool.size() < nblocks || desc_pool.size() == 0) begin
      return;
    end
    pk_sequence[id] = next_id;
    next_id++;
    created++;
    gen_left--;
    pk_len[id] = length;
    pk_segments[id] = (length + 15) / 16;
    pk_nblocks[id] = nblocks;
    pk_bank[id] = gen_rotate ? gen_bank : $urandom_range(0, 3);
    gen_bank = (pk_bank[id] + pk_segments[id]) % 4;
    index = $urandom_range(0, desc_pool.size() - 1);
    pk_desc[id] = desc_pool[index];
    desc_pool.delete(index);
    for (int k = 0; k < 4; k++) begin
      pk_block[id][k] = 8'($urandom);
      if (k < nblocks) begin
        index = $urandom_range(0, block_pool.size() - 1);
        pk_block[id][k] = 8'(block_pool[index]);
        block_pool.delete(index);
        block_owner[pk_block[id][k]] = id;
      end
    end
    pk_path[id] = $urandom_range(0, 31);
    hopid = 11'($urandom_range(0, 2046));
    pdf = 4'($urandom);
    pk_header[id] = make_header(pdf, hopid, 9'(length));
    for (int w = 0; w < 64; w++) begin
      pk_word[id][w] = 32'd0;
      for (int k = 0; k < 4; k++) begin
        if (4 * w + k < length) begin
          pk_word[id][w][8 * k +: 8] = 8'($urandom);
        end
      end
    end
    pk_granted[id] = 1'b0;
    pk_freed[id] = 1'b0;
    pk_reads[id] = 0;
    pk_last_read_edge[id] = -1;
    for (int s = 0; s < 16; s++) begin
      pk_read_done[id][s] = 1'b0;
    end
    pk_pending[id] = pk_segments[id] + 1;
    for (int s = 0; s < pk_segments[id]; s++) begin
      int bank;
      logic [127:0] segment;
      bank = (pk_bank[id] + s) % 4;
      for (int w = 0; w < 4; w++) begin
        segment[32 * w +: 32] = pk_word[id][4 * s + w];
      end
      block = int'(pk_block[id][s / 4]);
      write_addr[bank].push_back(block);
      write_data[bank].push_back(segment);
      write_id[bank].push_back(id);
    end
    desc_word = 64'd0;
    for (int k = 0; k < 4; k++) begin
      desc_word[D_BLOCK0 + 8 * k +: 8] = pk_block[id][k];
    end
    desc_word[D_PATH +: PATH_W] = PATH_W'(pk_path[id]);
    desc_word[D_START_BANK +: 2] = 2'(pk_bank[id]);
    desc_word[D_LENGTH +: 9] = 9'(length);
    desc_word[D_HOPID +: 11] = hopid;
    desc_word[D_PDF +: 4] = pdf;
    desc_shadow[pk_desc[id]] = desc_word;
    desc_write_id.push_back(id);
  endfunction

  function automatic void write_done(input int id);
    pk_pending[id]--;
    if (pk_pending[id] == 0) begin
      ready_ids.push_back(id);
    end
  endfunction

  // a bank read must hit a granted packet that is not yet freed, once a segment
  function automatic void check_reads();
    for (int b = 0; b < 4; b++) begin
      if (bank_rd_en[b] === 1'b1) begin
        int block;
        int id;
        int segment;
        plan_reads[advance_count % PLAN_RING][b] = 1'b1;
        block = int'(bank_rd_addr[b]);
        id = block_owner[block];
        if (id < 0 || !pk_granted[id] || pk_freed[id]) begin
          fail($sformatf("bank %0d read of block %0d, which no granted packet holds", b, block));
        end else begin
          segment = -1;
          for (int k = 0; k < pk_nblocks[id]; k++) begin
            if (int'(pk_block[id][k]) == block) begin
              segment = 4 * k + ((b - pk_bank[id] + 4) % 4);
            end
          end
          if (segment < 0 || segment >= pk_segments[id]) begin
            fail($sformatf("bank %0d read of block %0d is outside its packet", b, block));
          end else if (pk_read_done[id][segment]) begin
            fail($sformatf("segment %0d of packet %0d read twice", segment, id));
          end else begin
            pk_read_done[id][segment] = 1'b1;
            pk_read_advance[id][segment] = advance_count;
            pk_reads[id]++;
            pk_last_read_edge[id] = edge_count;
          end
        end
      end else if (bank_rd_en[b] !== 1'b0) begin
        fail("bank_rd_en unknown");
      end
    end
  endfunction

  function automatic void check_free();
    int id;
    if (free_valid !== 1'b1) begin
      if (free_valid !== 1'b0) begin
        fail("free_valid unknown");
      end
      return;
    end
    if (free_ids.size() == 0) begin
      fail("free report with no packet outstanding");
      return;
    end
    id = free_ids.pop_front();
    last_progress = edge_count;
    if (int'(free_desc) != pk_desc[id] || int'(free_path) != pk_path[id]) begin
      fail($sformatf("free of packet %0d: descriptor %0d path %0d", id, free_desc, free_path));
    end
    if (free_cost !== credit_cost(9'(pk_len[id])) || int'(free_nblocks) != pk_nblocks[id]) begin
      fail($sformatf("free of packet %0d: cost %0d blocks %0d", id, free_cost, free_nblocks));
    end
    for (int k = 0; k < pk_nblocks[id]; k++) begin
      if (free_blocks[k] !== pk_block[id][k]) begin
        fail($sformatf("free of packet %0d: block %0d", id, k));
      end
    end
    if (pk_reads[id] != pk_segments[id]) begin
      fail($sformatf("packet %0d freed with %0d of %0d segments read", id, pk_reads[id], pk_segments[id]));
    end
    if (pk_segments[id] > 0 && edge_count < pk_last_read_edge[id] + 2) begin
      fail($sformatf("packet %0d freed before its last read was captured", id));
    end
    pk_freed[id] = 1'b1;
    freed_count++;
    for (int k = 0; k < pk_nblocks[id]; k++) begin
      block_owner[pk_block[id][k]] = -1;
      block_pool.push_back(int'(pk_block[id][k]));
    end
    desc_pool.push_back(pk_desc[id]);
  endfunction

  function automatic void packet_end(input int id);
    pk_end_edge[id] = edge_count;
    done_count++;
  endfunction

  // next data packet in the plan's window, its first bank free
  function automatic bit next_ready(input int plan);
    int id;
    if (sent_ids.size() == 0) begin
      return 1'b0;
    end
    id = sent_ids[0];
    if (pk_grant_edge[id] + READY_EDGES > plan_edge[plan % PLAN_RING]) begin
      return 1'b0;
    end
    return pk_segments[id] == 0 || !plan_reads[plan % PLAN_RING][pk_bank[id]];
  endfunction

  // parse one slot back into packets
  function automatic void parse_slot(input logic [127:0] data, input logic [3:0] fill, input logic [3:0] head, input int load_count);
    int data_starts;
    int grant_starts;
    bit urgent_start;
    bit fill_seen;
    bit continued;
    int plan;
    data_starts = 0;
    grant_starts = 0;
    urgent_start = 1'b0;
    fill_seen = 1'b0;
    continued = (parse_left > 0);
    plan = load_count - PLAN_AHEAD;
    for (int q = 0; q < 4; q++) begin
      logic [31:0] word;
      word = data[32 * q +: 32];
      if (^{fill[q], head[q]} === 1'bx) begin
        fail("fill or head mark unknown");
      end
      if (fill[q] && head[q]) begin
        fail("dword marked both fill and header");
      end
      if (fill_seen && !fill[q]) begin
        fail($sformatf("fill ahead of a packet dword in a slot at dword %0d", dword_count));
      end
      fill_seen |= fill[q];
      if (parse_left > 0) begin
        if (fill[q] || head[q]) begin
          fail($sformatf("fill or header inside a packet at dword %0d", dword_count));
        end
        if (parse_grant) begin
          if (word !== parse_grant_words[32 * (3 - parse_left) +: 32]) begin
            fail("grant packet payload differs");
          end
        end else begin
          if (word !== pk_word[parse_id][parse_index]) begin
            fail($sformatf("packet %0d payload dword %0d is %h, expected %h", parse_id, parse_index, word, pk_word[parse_id][parse_index]));
          end
          if (parse_index % 4 == 0) begin
            int segment;
            int latency;
            segment = parse_index / 4;
            if (!pk_read_done[parse_id][segment]) begin
              fail($sformatf("segment %0d of packet %0d sent without a read", segment, parse_id));
            end else begin
              latency = load_count - pk_read_advance[parse_id][segment] + 1;
              if (latency > max_latency) begin
                max_latency = latency;
              end
              if (latency > LATENCY_LIMIT) begin
                fail($sformatf("segment %0d of packet %0d took %0d cycles", segment, parse_id, latency));
              end
            end
          end
          parse_index++;
        end
        parse_left--;
        if (parse_left == 0 && !parse_grant) begin
          packet_end(parse_id);
        end
      end else if (fill[q]) begin
        if (word !== 32'd0) begin
          fail("fill dword with data");
        end
      end else if (head[q]) begin
        logic [8:0] length;
        last_progress = edge_count;
        length = word[16:8];
        if (hec8(word[31:8]) !== word[7:0]) begin
          fail($sformatf("header %h has a bad HEC", word));
        end
        if (word[27:17] == GRANT_HOPID) begin
          grant_starts++;
          if (grant_expect.size() == 0) begin
            fail("grant packet that was never taken");
          end else begin
            parse_grant_words = grant_expect.pop_front();
            urgent_start = grant_urgent.pop_front();
            if (word !== parse_grant_words[31:0]) begin
              fail("grant packet header differs");
            end
            if (!urgent_start && next_ready(plan)) begin
              fail($sformatf("a grant that was not urgent went ahead of packet %0d, which was ready", sent_ids[0]));
            end
          end
          grants_seen++;
          parse_grant = 1'b1;
          parse_left = 2;
        end else begin
          data_starts++;
          if (sent_ids.size() == 0) begin
            fail("data packet that was never granted");
          end else begin
            parse_id = sent_ids.pop_front();
            if (word !== pk_header[parse_id]) begin
              fail($sformatf("packet %0d header %h, expected %h", parse_id, word, pk_header[parse_id]));
            end
            pk_head_dword[parse_id] = dword_count;
            pk_head_edge[parse_id] = edge_count;
            if (pk_segments[parse_id] > 0 && pk_read_done[parse_id][0] && pk_read_advance[parse_id][0] != plan && pk_read_advance[parse_id][0] != plan - 1) begin
              fail($sformatf("packet %0d starts in the slot of plan %0d, its first segment read in plan %0d", parse_id, plan, pk_read_advance[parse_id][0]));
            end
          end
          parse_grant = 1'b0;
          parse_index = 0;
          parse_left = (int'(length) + 3) / 4;
          if (parse_left == 0) begin
            packet_end(parse_id);
          end
        end
      end else begin
        fail($sformatf("dword %0d is neither fill, header nor payload", dword_count));
      end
      dword_count++;
    end
    // Packets follow at once: fill stands only at the end of a slot, and only
    // when the next data packet was not yet in the window or its first bank was
    // read for other data of the slot, and no grant packet was on offer unless
    // data started.
    if (grant_starts > 1) begin
      fail("more than one grant packet starts in a slot");
    end
    if (data_starts > 0 && grant_starts == 1) begin
      if (!urgent_start) begin
        fail("a grant that was not urgent went beside data");
      end
      grants_urgent_beside_data++;
    end
    if (fill_seen) begin
      if (next_ready(plan)) begin
        fail($sformatf("fill in a slot while packet %0d was ready and its first bank free", sent_ids[0]));
      end else if (sent_ids.size() > 0 && pk_grant_edge[sent_ids[0]] + READY_EDGES <= plan_edge[plan % PLAN_RING]) begin
        fill_bank_clash++;
      end else begin
        fill_not_ready++;
      end
      if (data_starts == 0 && grant_starts == 0 && plan_offer[plan % PLAN_RING]) begin
        fail("fill in a slot while a grant packet was on offer");
      end
    end
    slot_starts[data_starts + grant_starts]++;
    if (continued && data_starts + grant_starts >= 2) begin
      slots_ending_and_starting++;
    end
  endfunction

  // output port: hold rule, load count and slot parse
  function automatic void check_slots();
    bit load;
    if (was_reset) begin
      if (ll_tx_valid !== 1'b0 && edge_count > 1) begin
        fail("ll_tx_valid high in reset");
      end
    end else if (ll_tx_valid !== 1'b1) begin
      fail("ll_tx_valid low out of reset");
    end
    if (held_offer) begin
      if (ll_tx_data !== held_data || ll_tx_fill !== held_fill || ll_tx_head !== held_head) begin
        fail("offered slot changed before it was taken");
      end
    end
    if (ll_tx_valid === 1'b1 && ll_tx_ready === 1'b1) begin
      if (load_queue.size() == 0) begin
        fail("slot taken that was never loaded");
      end else begin
        parse_slot(ll_tx_data, ll_tx_fill, ll_tx_head, load_queue.pop_front());
      end
    end
    held_offer = (ll_tx_valid === 1'b1) && (ll_tx_ready !== 1'b1);
    held_data = ll_tx_data;
    held_fill = ll_tx_fill;
    held_head = ll_tx_head;

    // the slot output register loads on every edge with the skid register empty
    load = !skid_shadow;
    skid_shadow = (ll_tx_valid === 1'b1) && (ll_tx_ready !== 1'b1);
    if (load) begin
      advance_count++;
      load_queue.push_back(advance_count);
      plan_edge[advance_count % PLAN_RING] = edge_count;
      plan_reads[advance_count % PLAN_RING] = 4'd0;
      plan_offer[advance_count % PLAN_RING] = (gpkt_valid === 1'b1);
    end
  endfunction

  always @(posedge clk) begin
    edge_count++;

    if (reset) begin
      was_reset = 1'b1;
      skid_shadow = 1'b0;
      held_offer = 1'b0;
      check_slots_reset();
    end else begin
      check_reads();
      check_free();
      if (gpkt_valid === 1'b1 && gpkt_take === 1'b1) begin
        grant_expect.push_back(gpkt_data);
        grant_urgent.push_back(gpkt_urgent);
      end else if (gpkt_take !== 1'b0) begin
        fail("gpkt_take without an offer");
      end
      check_slots();
      was_reset = 1'b0;
    end

    // bank and descriptor writes
    for (int b = 0; b < 4; b++) begin
      if (wr_en[b] && !bank_rd_en[b]) begin
        void'(write_addr[b].pop_front());
        void'(write_data[b].pop_front());
        write_done(write_id[b].pop_front());
      end
    end
    if (dq_we) begin
      write_done(desc_write_id.pop_front());
    end
    for (int b = 0; b < 4; b++) begin
      wr_en[b] <= (write_addr[b].size() > 0);
      if (write_addr[b].size() > 0) begin
        wr_addr[b] <= 8'(write_addr[b][0]);
        wr_data[b] <= write_data[b][0];
      end
    end
    dq_we <= (desc_write_id.size() > 0);
    if (desc_write_id.size() > 0) begin
      dq_waddr <= DESC_W'(pk_desc[desc_write_id[0]]);
      dq_wdata <= desc_shadow[pk_desc[desc_write_id[0]]];
    end

    // room in cycle t is registered by the scheduler, which picks in t+1 and
    // shows the grant in t+2, so pkt_valid comes in t+3
    pkt_valid <= !reset && grant_shown;
    if (!reset && grant_shown) begin
      pkt_desc <= DESC_W'(pk_desc[grant_shown_id]);
      pk_granted[grant_shown_id] = 1'b1;
      pk_grant_edge[grant_shown_id] = edge_count;
      sent_ids.push_back(grant_shown_id);
      free_ids.push_back(grant_shown_id);
      if (record_phase) begin
        phase_ids.push_back(grant_shown_id);
      end
    end
    grant_shown <= !reset && grant_next;
    grant_shown_id <= grant_next_id;
    room_seen = !reset && (pkt_room === 1'b1);
    grant_next <= 1'b0;
    if (room_seen && !hold && ready_ids.size() > 0) begin
      grant_next <= 1'b1;
      grant_next_id <= ready_ids.pop_front();
    end

    // grant packets on offer
    if (reset) begin
      gpkt_valid <= 1'b0;
      gpkt_urgent <= 1'b0;
    end else if (!gpkt_valid || gpkt_take) begin
      if ($urandom_range(0, 99) < grant_rate) begin
        gpkt_valid <= 1'b1;
        gpkt_urgent <= ($urandom_range(0, 99) < urgent_rate);
        gpkt_data <= make_grant();
      end else begin
        gpkt_valid <= 1'b0;
        gpkt_data <= {96{1'bx}};
      end
    end else if (!gpkt_urgent && $urandom_range(0, 99) < urgent_rate / 4) begin
      gpkt_urgent <= 1'b1;
    end

    // logical-layer stalls
    if (stall_left > 0) begin
      stall_left--;
      ll_tx_ready <= 1'b0;
    end else if ($urandom_range(0, 99) < stall_rate) begin
      stall_left = $urandom_range(0, 3);
      ll_tx_ready <= 1'b0;
    end else begin
      ll_tx_ready <= 1'b1;
    end

    // new packets
    if (gen_left > 0 && (hold || created - done_count < backlog_limit)) begin
      create_packet();
    end

    if (!reset && edge_count - last_progress > WATCHDOG) begin
      $fatal(1, "packer_tb: no progress for %0d cycles", WATCHDOG);
    end
  end

  function automatic void check_slots_reset();
    load_queue.delete();
    parse_left = 0;
  endfunction

  task automatic wait_idle();
    int start;
    start = edge_count;
    while (gen_left > 0 || done_count != created || freed_count != created || grant_expect.size() > 0 || gpkt_valid || parse_left > 0) begin
      @(posedge clk);
      if (edge_count - start > 40000) begin
        $fatal(1, "packer_tb: traffic did not drain");
      end
    end
    repeat (8) @(posedge clk);
  endtask

  // packets of one phase, all ready before the first is granted, then granted one a cycle in link order;
  // every 256-byte packet of a long period is followed by short ones that wait for it
  task automatic run_stream(input string name, input int count, input int min_length, input int max_length, input int long_period,
                            input bit rotate, input bit gapless, output real cycles_per_packet);
    int previous;
    int gaps;
    int starts_before [5];
    int continued_before;
    int not_ready_before;
    int clash_before;
    phase_ids.delete();
    starts_before = slot_starts;
    continued_before = slots_ending_and_starting;
    not_ready_before = fill_not_ready;
    clash_before = fill_bank_clash;
    gen_min = min_length;
    gen_max = max_length;
    gen_rotate = rotate;
    gen_long_period = long_period;
    gen_first = next_id;
    hold = 1'b1;
    record_phase = 1'b1;
    gen_left = count;
    while (gen_left > 0 || ready_ids.size() != count) begin
      @(posedge clk);
    end
    // writes finish out of order, and the start banks rotate in creation order
    ready_ids.sort() with (pk_sequence[item]);
    hold = 1'b0;
    wait_idle();
    record_phase = 1'b0;
    gen_long_period = 0;
    for (int k = 0; k < 5; k++) begin
      phase_starts[k] = slot_starts[k] - starts_before[k];
    end

    gaps = 0;
    previous = phase_ids[0];
    for (int n = 1; n < phase_ids.size(); n++) begin
      int id;
      longint expected;
      id = phase_ids[n];
      expected = pk_head_dword[previous] + longint'(1 + (pk_len[previous] + 3) / 4);
      if (pk_head_dword[id] != expected) begin
        gaps++;
      end
      previous = id;
    end
    cycles_per_packet = real'(pk_end_edge[phase_ids[count - 1]] - pk_head_edge[phase_ids[0]] + 1) / real'(count);
    $display("packer_tb: %s, %0d packets, %0d gaps, %0.2f cycles a packet", name, count, gaps, cycles_per_packet);
    $display("packer_tb: %s, slots with 1 to 4 starts %0d %0d %0d %0d, %0d of them ending a packet, fill %0d slots not ready %0d bank clash",
             name, phase_starts[1], phase_starts[2], phase_starts[3], phase_starts[4], slots_ending_and_starting - continued_before,
             fill_not_ready - not_ready_before, fill_bank_clash - clash_before);
    if (gapless && gaps != 0) begin
      fail($sformatf("%s: %0d packets did not follow at once", name, gaps));
    end
    if (rotate && fill_bank_clash != clash_before) begin
      fail($sformatf("%s: fill for a bank clash, though each packet starts in the bank after the one before", name));
    end
  endtask

  task automatic run_random(input string name, input int count, input int min_length, input int max_length, input int grants, input int urgent, input int stalls);
    gen_min = min_length;
    gen_max = max_length;
    gen_rotate = 1'b0;
    grant_rate = grants;
    urgent_rate = urgent;
    stall_rate = stalls;
    gen_left = count;
    while (gen_left > 0 || done_count != created) begin
      @(posedge clk);
    end
    grant_rate = 0;
    stall_rate = 0;
    wait_idle();
    $display("packer_tb: %s, %0d packets, %0d grants sent", name, count, grants_seen);
  endtask

  real cycles_256;
  real cycles_256_mixed_banks;
  real cycles_12;
  real cycles_mixed;
  real cycles_short;
  real cycles_behind;
  real cycles_behind_mixed_banks;
  real cycles_empty;
  int  multi_behind;
  int  multi_behind_mixed_banks;
  int  four_empty;

  initial begin
    reset = 1'b1;
    pkt_valid = 1'b0;
    pkt_desc = '0;
    gpkt_valid = 1'b0;
    gpkt_urgent = 1'b0;
    gpkt_data = '0;
    ll_tx_ready = 1'b1;
    wr_en = 4'd0;
    wr_addr = '0;
    wr_data = '0;
    dq_we = 1'b0;
    dq_waddr = '0;
    dq_wdata = '0;
    grant_next = 1'b0;
    grant_next_id = 0;
    next_id = 0;
    gen_left = 0;
    gen_bank = 0;
    gen_long_period = 0;
    gen_first = 0;
    backlog_limit = 32;
    hold = 1'b0;
    record_phase = 1'b0;
    grant_rate = 0;
    urgent_rate = 0;
    stall_rate = 0;
    stall_left = 0;
    created = 0;
    done_count = 0;
    freed_count = 0;
    max_latency = 0;
    errors = 0;
    last_progress = 0;
    slot_starts = '{default: 0};
    slots_ending_and_starting = 0;
    fill_not_ready = 0;
    fill_bank_clash = 0;
    for (int b = 0; b < 256; b++) begin
      block_pool.push_back(b);
      block_owner[b] = -1;
    end
    for (int d = 0; d < 128; d++) begin
      desc_pool.push_back(d);
    end

    repeat (6) @(posedge clk);
    @(negedge clk);
    reset = 1'b0;
    repeat (4) @(posedge clk);

    run_stream("256-byte packets, rotating banks", 60, 256, 256, 0, 1'b1, 1'b1, cycles_256);
    run_stream("256-byte packets, random banks", 60, 256, 256, 0, 1'b0, 1'b1, cycles_256_mixed_banks);
    run_stream("16 to 256 bytes, rotating banks", 60, 16, 256, 0, 1'b1, 1'b1, cycles_mixed);
    run_stream("12-byte packets, rotating banks", 120, 12, 12, 0, 1'b1, 1'b1, cycles_12);
    run_stream("0 to 12 bytes, random banks", 120, 0, 12, 0, 1'b0, 1'b0, cycles_short);

    // short packets pile up behind a 256-byte one and then leave several a slot
    run_stream("0 to 12 bytes behind 256-byte packets, rotating banks", 120, 0, 12, 12, 1'b1, 1'b0, cycles_behind);
    multi_behind = phase_starts[2] + phase_starts[3] + phase_starts[4];
    run_stream("0 to 12 bytes behind 256-byte packets, random banks", 120, 0, 12, 12, 1'b0, 1'b0, cycles_behind_mixed_banks);
    multi_behind_mixed_banks = phase_starts[2] + phase_starts[3] + phase_starts[4];
    run_stream("header-only packets behind 256-byte packets", 120, 0, 0, 12, 1'b1, 1'b0, cycles_empty);
    four_empty = phase_starts[4];
    run_random("random lengths, grants and stalls", 1500, 0, 256, 30, 50, 15);
    run_random("short random lengths, grants and stalls", 2500, 0, 40, 30, 50, 15);
    run_random("short random lengths, busy grants", 1500, 0, 24, 90, 30, 5);

    if (created == 0 || done_count != created) begin
      fail("not every packet came out");
    end
    if (grants_seen == 0 || grants_urgent_beside_data == 0) begin
      fail("grant packets were not exercised beside data");
    end
    if (multi_behind < 10 || multi_behind_mixed_banks < 10 || four_empty < 5 || slots_ending_and_starting == 0) begin
      fail($sformatf("too few slots with two or more starts (%0d, %0d), with four (%0d) or ending a packet (%0d)",
                     multi_behind, multi_behind_mixed_banks, four_empty, slots_ending_and_starting));
    end
    if (cycles_256 > 16.3 || cycles_256_mixed_banks > 16.3 || cycles_12 > 1.01 || cycles_short > 1.01) begin
      fail("throughput below one slot or one packet a cycle");
    end
    $display("FIGURE packer_latency_cycles %0d", max_latency);
    $display("FIGURE packer_cycles_per_packet_256 %0.2f", cycles_256);
    $display("FIGURE packer_cycles_per_packet_12 %0.2f", cycles_12);
    $display("FIGURE packer_slots_by_starts %0d %0d %0d %0d %0d", slot_starts[0], slot_starts[1], slot_starts[2], slot_starts[3], slot_starts[4]);
    if (errors != 0) begin
      $fatal(1, "packer_tb: %0d errors", errors);
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
