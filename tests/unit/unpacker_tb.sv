module unpacker_tb;

  localparam int NUM_PATHS = 32;
  localparam int POOL_BLOCKS = 256;
  localparam logic [10:0] GRANT_HOPID = 11'h7FF;
  localparam logic [5:0] PATH_TRUNCATED = 6'h3F;
  localparam int WATCHDOG_CYCLES = 400000;

  logic clk = 1'b0;
  logic reset = 1'b1;

  always #5 clk = ~clk;

  // device under test
  logic [127:0]                ll_rx_data;
  logic [3:0]                  ll_rx_fill;
  logic [3:0]                  ll_rx_head;
  logic                        ll_rx_valid;
  logic                        ll_rx_ready;
  logic [NUM_PATHS-1:0][10:0]  path_hopid;
  logic [NUM_PATHS-1:0]        path_enable;
  logic                        rx_enable;
  logic [1:0]                  blk_avail;
  logic [1:0][7:0]             blk_id;
  logic [1:0]                  blk_take;
  logic                        desc_room;
  logic                        desc_push;
  logic [63:0]                 desc_data;
  logic [3:0]                  bank_rd_en;
  logic [3:0][7:0]             bank_rd_addr;
  logic [3:0]                  bank_ce;
  logic [3:0]                  bank_we;
  logic [3:0][7:0]             bank_addr;
  logic [3:0][127:0]           bank_wdata;
  logic                        rgrant_valid;
  logic [7:0]                  rgrant_group;
  logic [31:0]                 rgrant_counts;
  logic                        hec_error;
  logic                        grant_error;
  logic                        rx_drop;

  mtl_unpacker #(
    .NUM_PATHS (NUM_PATHS)
  ) dut (
    .clk           (clk),
    .reset         (reset),
    .ll_rx_data    (ll_rx_data),
    .ll_rx_fill    (ll_rx_fill),
    .ll_rx_head    (ll_rx_head),
    .ll_rx_valid   (ll_rx_valid),
    .ll_rx_ready   (ll_rx_ready),
    .path_hopid    (path_hopid),
    .path_enable   (path_enable),
    .rx_enable     (rx_enable),
    .blk_avail     (blk_avail),
    .blk_id        (blk_id),
    .blk_take      (blk_take),
    .desc_room     (desc_room),
    .desc_push     (desc_push),
    .desc_data     (desc_data),
    .bank_rd_en    (bank_rd_en),
    .bank_rd_addr  (bank_rd_addr),
    .bank_ce       (bank_ce),
    .bank_we       (bank_we),
    .bank_addr     (bank_addr),
    .bank_wdata    (bank_wdata),
    .rgrant_valid  (rgrant_valid),
    .rgrant_group  (rgrant_group),
    .rgrant_counts (rgrant_counts),
    .hec_error     (hec_error),
    .grant_error   (grant_error),
    .rx_drop       (rx_drop)
  );

  // reference formats, written from the interface specification
  function automatic logic [7:0] crc8(input logic [7:0] crc_in, input logic [31:0] value, input int width);
    logic [7:0] crc;
    crc = crc_in;
    for (int i = width - 1; i >= 0; i--) begin
      if (crc[7] ^ value[i]) begin
        crc = {crc[6:0], 1'b0} ^ 8'h07;
      end else begin
        crc = {crc[6:0], 1'b0};
      end
    end
    return crc;
  endfunction

  function automatic logic [31:0] header(input logic [3:0] pdf, input logic [10:0] hopid, input logic [8:0] length);
    logic [23:0] fields;
    fields = {pdf, hopid, length};
    return {fields, crc8(8'h00, {8'h00, fields}, 24)};
  endfunction

  function automatic logic [7:0] check_code(input logic [31:0] word0, input logic [31:0] word1);
    logic [7:0] crc;
    crc = 8'h00;
    for (int b = 0; b < 4; b++) begin
      crc = crc8(crc, {24'h0, word0[8*b +: 8]}, 8);
    end
    for (int b = 0; b < 3; b++) begin
      crc = crc8(crc, {24'h0, word1[8*b +: 8]}, 8);
    end
    return crc;
  endfunction

  // expected outcomes
  typedef struct {
    bit          truncated;
    int          sent;
    int          path;
    logic [10:0] hopid;
    logic [3:0]  pdf;
    int          length;
    logic [31:0] payload[$];
  } packet_t;

  typedef struct {
    bit          good;
    logic [7:0]  group;
    logic [31:0] counts;
  } grant_t;

  packet_t      expect_store[$];
  grant_t       expect_grant[$];
  int           expect_hec;
  int           expect_drop;
  int           seen_hec;
  int           seen_drop;
  int           seen_store;
  int           seen_truncated;
  int           seen_grant;
  int           seen_grant_error;
  bit           group_seen [256];
  int           failures;

  // link stream, one entry a dword: {head, fill, data}
  logic [33:0]  stream[$];

  task automatic put(input bit is_head, input bit is_fill, input logic [31:0] data);
    stream.push_back({is_head, is_fill, data});
  endtask

  task automatic put_fill(input int count);
    for (int i = 0; i < count; i++) begin
      put(1'b0, 1'b1, 32'h0);
    end
  endtask

  function automatic logic [10:0] unknown_hopid();
    logic [10:0] hopid;
    bit          used;
    do begin
      hopid = 11'($urandom_range(0, 2046));
      used = 1'b0;
      for (int p = 0; p < NUM_PATHS; p++) begin
        if (path_enable[p] && path_hopid[p] == hopid) begin
          used = 1'b1;
        end
      end
    end while (used);
    return hopid;
  endfunction

  function automatic int enabled_path();
    int path;
    do begin
      path = $urandom_range(0, NUM_PATHS - 1);
    end while (!path_enable[path]);
    return path;
  endfunction

  // a data packet, cut short to cut payload dwords when cut is 0 or more so that the next mark truncates it
  task automatic send_data(input int path, input bit known, input int length, input int cut);
    packet_t     packet;
    logic [10:0] hopid;
    logic [3:0]  pdf;
    int          dwords;
    int          sent;
    int          matched_path;

    pdf = 4'($urandom);
    hopid = known ? path_hopid[path] : unknown_hopid();
    dwords = (length + 3) / 4;
    sent = (cut >= 0) ? cut : dwords;
    matched_path = -1;
    for (int p = NUM_PATHS - 1; p >= 0; p--) begin
      if (path_enable[p] && path_hopid[p] == hopid) begin
        matched_path = p;
      end
    end
    put(1'b1, 1'b0, header(pdf, hopid, 9'(length)));
    packet.truncated = cut >= 0;
    packet.sent = sent;
    packet.path = matched_path;
    packet.hopid = hopid;
    packet.pdf = pdf;
    packet.length = length;
    for (int i = 0; i < dwords; i++) begin
      packet.payload.push_back($urandom);
    end
    for (int i = 0; i < sent; i++) begin
      put(1'b0, 1'b0, packet.payload[i]);
    end
    if (matched_path < 0) begin
      expect_drop++;
    end else begin
      expect_store.push_back(packet);
    end
    if (cut >= 0) begin
      expect_hec++;
    end
  endtask

  // a grant packet with fault 0 (none), 1 (check code), 2 (payload bit), 3 (length), 4 (header bit) or 5 (truncated),
  // of a random group unless one is given
  task automatic send_grant(input int fault, input int group = -1);
    grant_t      grant;
    logic [31:0] word0;
    logic [31:0] word1;
    logic [31:0] head_word;
    int          flip;

    word0 = $urandom;
    word1 = {8'h00, 16'h0000, 8'((group < 0) ? $urandom_range(0, 255) : group)};
    word1[31:24] = check_code(word0, word1);
    grant.good = fault == 0;
    grant.group = word1[7:0];
    grant.counts = word0;
    head_word = header(4'h0, GRANT_HOPID, 9'd8);
    flip = $urandom_range(0, 31);
    case (fault)
      1: word1[24 + flip % 8] = ~word1[24 + flip % 8];
      2: word0[flip] = ~word0[flip];
      3: head_word = header(4'h0, GRANT_HOPID, 9'(4 * ((flip % 4 + 3) % 5)));
      4: head_word[flip] = ~head_word[flip];
      default: ;
    endcase
    put(1'b1, 1'b0, head_word);
    if (fault == 5) begin
      put(1'b0, 1'b0, word0);
      expect_hec++;
      return;
    end
    if (fault == 3) begin
      for (int i = 0; i < int'(head_word[16:8]) / 4; i++) begin
        put(1'b0, 1'b0, $urandom);
      end
    end else begin
      put(1'b0, 1'b0, word0);
      put(1'b0, 1'b0, word1);
    end
    if (fault == 4) begin
      expect_hec++;
    end else begin
      expect_grant.push_back(grant);
    end
  endtask

  // a header that fails its check, or carries an illegal length, followed by payload that is skipped
  task automatic send_bad_header(input bit illegal_length);
    logic [31:0] word;
    int          flip;

    if (illegal_length) begin
      word = header(4'($urandom), path_hopid[enabled_path()], 9'($urandom_range(257, 511)));
    end else begin
      word = header(4'($urandom), path_hopid[enabled_path()], 9'($urandom_range(0, 256)));
      flip = $urandom_range(0, 31);
      word[flip] = ~word[flip];
    end
    put(1'b1, 1'b0, word);
    for (int i = $urandom_range(0, 20); i > 0; i--) begin
      put(1'b0, 1'b0, $urandom);
    end
    expect_hec++;
  endtask

  function automatic int random_length();
    case ($urandom_range(0, 5))
      0: return $urandom_range(0, 16);
      1: return 256;
      2: return $urandom_range(60, 70);
      default: return $urandom_range(0, 256);
    endcase
  endfunction

  // random traffic with every kind of fault
  task automatic send_random(input int count);
    int kind;
    int length;
    for (int n = 0; n < count; n++) begin
      kind = $urandom_range(0, 99);
      if (kind < 60) begin
        send_data(enabled_path(), 1'b1, random_length(), -1);
      end else if (kind < 66) begin
        send_data(0, 1'b0, random_length(), -1);
      end else if (kind < 76) begin
        send_grant(0);
      end else if (kind < 82) begin
        send_grant($urandom_range(1, 5));
      end else if (kind < 86) begin
        send_bad_header($urandom_range(0, 1) == 1);
      end else if (kind < 92) begin
        length = $urandom_range(8, 256);
        send_data(enabled_path(), 1'b1, length, $urandom_range(0, (length + 3) / 4 - 1));
        if ($urandom_range(0, 1) == 0) begin
          put_fill(1);
        end
      end else if (kind < 94) begin
        length = $urandom_range(8, 256);
        send_data(0, 1'b0, length, $urandom_range(0, (length + 3) / 4 - 1));
      end else begin
        put_fill($urandom_range(1, 6));
      end
      if ($urandom_range(0, 3) == 0) begin
        put_fill($urandom_range(0, 3));
      end
    end
    put_fill(4);
  endtask

  // environment knobs, changed by phase
  int  valid_percent;
  int  read_percent;
  int  block_gap_percent;
  int  room_gap_percent;
  int  release_delay;
  int  pool_limit;
  bit  rotate_reads;
  bit  driving;

  // free-block supplier
  int          free_blocks[$];
  bit          block_out[POOL_BLOCKS];
  int          outstanding;
  typedef struct {
    int block;
    int due;
  } release_t;
  release_t    releases[$];

  // bank model
  logic [127:0] bank_mem [4][256];

  // throughput measurement
  longint cycle;
  bit     measuring;
  longint first_take;
  longint last_take;
  longint takes;
  longint stalls;
  int     expect_start;

  // rx_enable check
  int disabled_cycles;

  // descriptor room withheld, as by a full descriptor queue; packets already in the table may
  // still finish, and the longest takes 17 slots
  localparam int ROOM_SETTLE = 64;
  bit  room_hold = 1'b0;
  int  room_low_cycles = 0;
  int  room_held_pushes = 0;

  task automatic fail(input string message);
    failures++;
    $error("%0t: %s", $time, message);
  endtask

  // descriptor check against the stored packet and the bank contents
  task automatic check_descriptor(input logic [63:0] desc);
    packet_t     packet;
    int          length;
    int          blocks;
    int          segments;
    int          start;
    int          block;
    logic [127:0] expect_word;
    logic [127:0] seen_word;

    length = int'(desc[48:40]);
    start = int'(desc[39:38]);
    if (expect_store.size() == 0) begin
      fail($sformatf("descriptor %h with no packet expected", desc));
      return;
    end
    // a truncated packet frees its blocks only if a segment was written before the slot that ended it,
    // which is certain from seven payload dwords on and impossible below four
    while (expect_store.size() > 0 && expect_store[0].truncated
           && (desc[37:32] != PATH_TRUNCATED || expect_store[0].sent < 4
               || (expect_store[0].sent < 7 && (desc[59:49] != expect_store[0].hopid || desc[63:60] != expect_store[0].pdf)))) begin
      if (expect_store[0].sent >= 7) begin
        fail($sformatf("truncated packet with %0d payload dwords has no descriptor", expect_store[0].sent));
      end
      void'(expect_store.pop_front());
      expect_start = -1;
    end
    if (expect_store.size() == 0) begin
      fail($sformatf("descriptor %h after the last truncated packet", desc));
      return;
    end
    packet = expect_store.pop_front();
    if (desc[59:49] != packet.hopid || desc[63:60] != packet.pdf) begin
      fail($sformatf("descriptor %h: HopID or PDF differ from %h, %h", desc, packet.hopid, packet.pdf));
    end
    blocks = (length + 63) / 64;
    if (desc[37:32] == PATH_TRUNCATED) begin
      seen_truncated++;
      if (!packet.truncated) begin
        fail($sformatf("descriptor %h marks a complete packet truncated", desc));
      end
      if (length % 16 != 0 || length / 16 > packet.sent / 4 || length / 16 < (packet.sent - 3) / 4 || length == 0) begin
        fail($sformatf("truncated descriptor %h has length %0d for a packet of %0d", desc, length, packet.length));
      end
      expect_start = -1;
    end else begin
      seen_store++;
      if (packet.truncated) begin
        fail($sformatf("descriptor %h delivers a truncated packet", desc));
      end
      if (int'(desc[37:32]) != packet.path || length != packet.length) begin
        fail($sformatf("descriptor %h: path %0d length %0d expected", desc, packet.path, packet.length));
      end
      if (expect_start >= 0 && start != expect_start) begin
        fail($sformatf("descriptor %h: start bank %0d, round robin gives %0d", desc, start, expect_start));
      end
      segments = (length + 15) / 16;
      for (int i = 0; i < segments; i++) begin
        block = int'(desc[8*(i/4) +: 8]);
        expect_word = '0;
        for (int d = 0; d < 4; d++) begin
          if (4 * i + d < packet.payload.size()) begin
            expect_word[32*d +: 32] = packet.payload[4*i+d];
          end
        end
        seen_word = bank_mem[(start + i) % 4][block];
        if (seen_word !== expect_word) begin
          fail($sformatf("path %0d length %0d segment %0d in bank %0d block %0d: %h, expected %h",
                         packet.path, length, i, (start + i) % 4, block, seen_word, expect_word));
        end
      end
      expect_start = (start + segments) % 4;
    end
    for (int j = 0; j < 4; j++) begin
      block = int'(desc[8*j +: 8]);
      if (j >= blocks) begin
        if (block != 0) begin
          fail($sformatf("descriptor %h: unused block %0d is not zero", desc, j));
        end
      end else begin
        if (!block_out[block]) begin
          fail($sformatf("descriptor %h: block %0d was never taken", desc, block));
        end
        for (int k = 0; k < j; k++) begin
          if (int'(desc[8*k +: 8]) == block) begin
            fail($sformatf("descriptor %h: block %0d used twice", desc, block));
          end
        end
      end
    end
    for (int j = 0; j < blocks; j++) begin
      release_t entry;
      block = int'(desc[8*j +: 8]);
      if (block_out[block]) begin
        block_out[block] = 1'b0;
        outstanding--;
        entry.block = block;
        entry.due = int'(cycle) + $urandom_range(0, release_delay);
        releases.push_back(entry);
      end
    end
  endtask

  task automatic check_grant(input bit good);
    grant_t grant;
    if (expect_grant.size() == 0) begin
      fail("grant result with no grant expected");
      return;
    end
    grant = expect_grant.pop_front();
    if (good != grant.good) begin
      fail($sformatf("grant accepted %0d, expected %0d", good, grant.good));
    end else if (good && (rgrant_group != grant.group || rgrant_counts != grant.counts)) begin
      fail($sformatf("grant group %0d counts %h, expected %0d %h", rgrant_group, rgrant_counts, grant.group, grant.counts));
    end else if (good) begin
      group_seen[grant.group] = 1'b1;
    end
  endtask

  // one place samples the ports and drives the next cycle, to keep the order fixed
  logic [33:0] slot_word [4];
  int          offered;

  int reset_cycles;

  always @(posedge clk) begin
    cycle++;
    if (reset) begin
      reset_cycles++;
      if (reset_cycles > 1 && ll_rx_ready) begin
        fail("slot ready while in reset");
      end
      ll_rx_valid <= 1'b0;
      blk_avail <= 2'b00;
      bank_rd_en <= 4'h0;
      desc_room <= 1'b1;
    end else begin
      reset_cycles = 0;

      // bank port rules and writes
      for (int b = 0; b < 4; b++) begin
        if (bank_rd_en[b]) begin
          if (!bank_ce[b] || bank_we[b] || bank_addr[b] != bank_rd_addr[b]) begin
            fail($sformatf("bank %0d does not serve the read at %0d", b, bank_rd_addr[b]));
          end
        end else if (bank_ce[b] && bank_we[b]) begin
          if (!block_out[bank_addr[b]]) begin
            fail($sformatf("bank %0d write to block %0d, which is not taken", b, bank_addr[b]));
          end
          bank_mem[b][bank_addr[b]] = bank_wdata[b];
        end
      end

      // blocks taken
      if (blk_take[1] && !blk_take[0]) begin
        fail("block 1 taken without block 0");
      end
      for (int k = 0; k < 2; k++) begin
        if (blk_take[k]) begin
          if (!blk_avail[k]) begin
            fail($sformatf("block %0d taken while not offered", k));
          end else begin
            block_out[blk_id[k]] = 1'b1;
            outstanding++;
          end
        end
      end
      if (blk_take[1]) begin
        free_blocks.delete(1);
      end
      if (blk_take[0]) begin
        void'(free_blocks.pop_front());
      end

      // packets, grants and events
      if (desc_push) begin
        check_descriptor(desc_data);
        if (room_low_cycles >= ROOM_SETTLE) begin
          fail($sformatf("descriptor pushed after desc_room was low for %0d cycles", room_low_cycles));
        end
        if (room_low_cycles > 0) begin
          room_held_pushes++;
        end
      end
      room_low_cycles = desc_room ? 0 : room_low_cycles + 1;
      if (rgrant_valid && grant_error) begin
        fail("grant accepted and rejected in one cycle");
      end
      if (rgrant_valid) begin
        seen_grant++;
        check_grant(1'b1);
      end
      if (grant_error) begin
        seen_grant_error++;
        check_grant(1'b0);
      end
      if (hec_error) begin
        seen_hec++;
      end
      if (rx_drop) begin
        seen_drop++;
      end

      // throughput
      if (ll_rx_valid && ll_rx_ready) begin
        if (measuring) begin
          if (takes == 0) begin
            first_take = cycle;
          end
          last_take = cycle;
          takes++;
        end
      end else if (ll_rx_valid && measuring && takes > 0) begin
        stalls++;
      end

      // receive disable stops intake once the open packet is finished
      disabled_cycles = rx_enable ? 0 : disabled_cycles + 1;
      if (disabled_cycles > 300 && ll_rx_ready) begin
        fail("slots still taken long after receive was disabled");
      end

      // next slot
      if (!ll_rx_valid || ll_rx_ready) begin
        if (driving && stream.size() > 0 && $urandom_range(0, 99) < valid_percent) begin
          for (int d = 0; d < 4; d++) begin
            slot_word[d] = (stream.size() > 0) ? stream.pop_front() : {2'b01, 32'h0};
            ll_rx_data[32*d +: 32] <= slot_word[d][31:0];
            ll_rx_fill[d] <= slot_word[d][32];
            ll_rx_head[d] <= slot_word[d][33];
          end
          ll_rx_valid <= 1'b1;
          offered++;
        end else begin
          ll_rx_valid <= 1'b0;
          ll_rx_data <= {4{32'hDEAD_BEEF}};
        end
      end

      // returned blocks
      for (int i = releases.size() - 1; i >= 0; i--) begin
        if (releases[i].due <= int'(cycle)) begin
          free_blocks.push_back(releases[i].block);
          releases.delete(i);
        end
      end

      // next block offer
      if ($urandom_range(0, 99) < block_gap_percent || outstanding >= pool_limit) begin
        blk_avail <= 2'b00;
      end else begin
        blk_avail[0] <= free_blocks.size() >= 1;
        blk_avail[1] <= free_blocks.size() >= 2 && $urandom_range(0, 99) >= block_gap_percent
                        && outstanding + 1 < pool_limit;
        blk_id[0] <= (free_blocks.size() >= 1) ? 8'(free_blocks[0]) : 8'hxx;
        blk_id[1] <= (free_blocks.size() >= 2) ? 8'(free_blocks[1]) : 8'hxx;
      end
      desc_room <= !room_hold && ($urandom_range(0, 99) >= room_gap_percent);

      // reads from the buffer manager
      for (int b = 0; b < 4; b++) begin
        if (rotate_reads) begin
          bank_rd_en[b] <= 64'(b) == cycle % 4;
        end else begin
          bank_rd_en[b] <= $urandom_range(0, 99) < read_percent;
        end
        bank_rd_addr[b] <= 8'($urandom);
      end
    end
  end

  initial begin
    #2000000000;
    $fatal(1, "watchdog: simulation time ran out");
  end

  // phases
  task automatic wait_drain(input string name);
    longint start_cycle;
    longint quiet;
    start_cycle = cycle;
    quiet = 0;
    while (quiet < 200) begin
      @(posedge clk);
      if (stream.size() == 0 && !ll_rx_valid && !desc_push && !rgrant_valid && !grant_error && !hec_error && !rx_drop) begin
        quiet++;
      end else begin
        quiet = 0;
      end
      if (cycle - start_cycle > longint'(WATCHDOG_CYCLES)) begin
        $fatal(1, "watchdog: phase %s did not drain", name);
      end
    end
    while (expect_store.size() > 0 && expect_store[0].truncated) begin
      if (expect_store[0].sent >= 7) begin
        fail($sformatf("%s: truncated packet with %0d payload dwords has no descriptor", name, expect_store[0].sent));
      end
      void'(expect_store.pop_front());
    end
    if (expect_store.size() != 0) begin
      fail($sformatf("%s: %0d stored packets never delivered", name, expect_store.size()));
      expect_store.delete();
    end
    if (expect_grant.size() != 0) begin
      fail($sformatf("%s: %0d grants never reported", name, expect_grant.size()));
      expect_grant.delete();
    end
    if (seen_hec != expect_hec) begin
      fail($sformatf("%s: %0d HEC errors reported, %0d expected", name, seen_hec, expect_hec));
    end
    if (seen_drop != expect_drop) begin
      fail($sformatf("%s: %0d drops reported, %0d expected", name, seen_drop, expect_drop));
    end
    if (outstanding != 0) begin
      fail($sformatf("%s: %0d blocks taken and never freed", name, outstanding));
    end
    $display("%s: %0d stored, %0d truncated with blocks, %0d grants, %0d grant errors, %0d HEC errors, %0d drops",
             name, seen_store, seen_truncated, seen_grant, seen_grant_error, seen_hec, seen_drop);
    seen_hec = 0;
    seen_drop = 0;
    expect_hec = 0;
    expect_drop = 0;
    seen_store = 0;
    seen_truncated = 0;
    seen_grant = 0;
    seen_grant_error = 0;
  endtask

  task automatic set_quiet_environment();
    valid_percent = 100;
    read_percent = 0;
    block_gap_percent = 0;
    room_gap_percent = 0;
    release_delay = 0;
    pool_limit = POOL_BLOCKS;
    rotate_reads = 1'b1;
  endtask

  // run a stream at full offered rate and measure how fast slots are taken
  task automatic measure(input string name, input int packets, input real max_cycles_per_packet, input bit no_stall);
    real per_packet;
    longint span;
    set_quiet_environment();
    measuring = 1'b1;
    takes = 0;
    stalls = 0;
    driving = 1'b1;
    wait_drain(name);
    driving = 1'b0;
    measuring = 1'b0;
    span = last_take - first_take + 1;
    per_packet = real'(span) / real'(packets);
    $display("%s: %0d packets, %0d slots in %0d cycles, %0d cycles with ready low, %.3f cycles a packet",
             name, packets, takes, span, stalls, per_packet);
    if (no_stall && (stalls != 0 || span != takes)) begin
      fail($sformatf("%s: slot rate below one a cycle", name));
    end
    if (per_packet > max_cycles_per_packet) begin
      fail($sformatf("%s: %.3f cycles a packet, limit %.3f", name, per_packet, max_cycles_per_packet));
    end
  endtask

  initial begin
    int seed;
    int paths[2];

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    // header check code example from the interface specification
    if (header(4'h0, 11'd8, 9'd16) != 32'h0010_1027) begin
      fail("bench header check disagrees with the specification's example");
    end

    for (int p = 0; p < NUM_PATHS; p++) begin
      path_hopid[p] = 11'(8 + p);
      path_enable[p] = 1'b1;
    end
    path_hopid[5] = 11'h123;
    path_hopid[9] = 11'h5A5;
    path_enable[30] = 1'b0;
    path_enable[31] = 1'b0;
    rx_enable = 1'b1;
    for (int b = 0; b < POOL_BLOCKS; b++) begin
      free_blocks.push_back(b);
    end
    free_blocks.shuffle();
    set_quiet_environment();
    driving = 1'b0;
    measuring = 1'b0;
    expect_start = -1;
    ll_rx_data = '0;
    ll_rx_fill = '0;
    ll_rx_head = '0;
    blk_id = '0;
    bank_rd_addr = '0;
    repeat (5) @(posedge clk);
    reset = 1'b0;
    repeat (3) @(posedge clk);

    // directed: every length class, one packet at a time
    for (int length = 0; length <= 256; length += 4) begin
      send_data(enabled_path(), 1'b1, length, -1);
      send_data(enabled_path(), 1'b1, length + ((length < 256) ? 1 : 0), -1);
    end
    send_grant(0);
    send_grant(1);
    put_fill(3);

    // groups above bit 3 are reported whole
    send_grant(0, 16);
    send_grant(0, 255);
    put_fill(2);

    // grants back to back end two in some passes, and bad headers in a row pile up error pulses
    for (int n = 0; n < 16; n++) begin
      send_grant((n % 5 == 4) ? 1 : 0);
    end
    for (int n = 0; n < 16; n++) begin
      put(1'b1, 1'b0, header(4'h0, 11'd8, 9'd300));
      expect_hec++;
    end
    for (int n = 0; n < 16; n++) begin
      send_data(enabled_path(), 1'b1, 0, -1);
      send_grant(0);
    end
    put_fill(3);
    driving = 1'b1;
    wait_drain("directed");
    if (!group_seen[16] || !group_seen[255]) begin
      fail("grants of groups 16 and 255 were not reported with their whole group");
    end

    // random traffic with gaps and faults
    valid_percent = 70;
    read_percent = 35;
    rotate_reads = 1'b0;
    block_gap_percent = 10;
    room_gap_percent = 5;
    release_delay = 40;
    send_random(3000);
    wait_drain("random");

    // random traffic under a small pool, which holds the link back
    valid_percent = 95;
    read_percent = 50;
    pool_limit = 12;
    release_delay = 150;
    send_random(1500);
    wait_drain("small pool");
    pool_limit = POOL_BLOCKS;

    // descriptor room withheld in traffic, which must stop new packets and lose none
    fork
      begin
        valid_percent = 100;
        read_percent = 20;
        release_delay = 10;
        send_random(2000);
        wait_drain("descriptor room withheld");
      end
      begin
        repeat (4) begin
          repeat ($urandom_range(200, 600)) @(posedge clk);
          room_hold = 1'b1;
          repeat (300) @(posedge clk);
          room_hold = 1'b0;
        end
      end
    join
    $display("descriptor room withheld: %0d descriptors pushed while it was low", room_held_pushes);

    // receive disabled and enabled again in traffic
    fork
      begin
        valid_percent = 100;
        read_percent = 20;
        release_delay = 10;
        send_random(2000);
        wait_drain("receive disable");
      end
      begin
        repeat (4) begin
          repeat ($urandom_range(200, 600)) @(posedge clk);
          rx_enable = 1'b0;
          repeat (400) @(posedge clk);
          rx_enable = 1'b1;
        end
      end
    join
    driving = 1'b0;

    // reset in traffic, with a slot offered in the first cycle after it
    valid_percent = 90;
    read_percent = 30;
    release_delay = 20;
    send_random(800);
    driving = 1'b1;
    repeat (700) @(posedge clk);
    reset = 1'b1;
    driving = 1'b0;
    repeat (4) @(posedge clk);
    stream.delete();
    expect_store.delete();
    expect_grant.delete();
    expect_hec = 0;
    expect_drop = 0;
    seen_hec = 0;
    seen_drop = 0;
    seen_store = 0;
    seen_truncated = 0;
    seen_grant = 0;
    seen_grant_error = 0;
    releases.delete();
    free_blocks.delete();
    for (int b = 0; b < POOL_BLOCKS; b++) begin
      block_out[b] = 1'b0;
      free_blocks.push_back(b);
    end
    free_blocks.shuffle();
    outstanding = 0;
    expect_start = -1;
    send_random(400);
    driving = 1'b1;
    reset = 1'b0;
    wait_drain("after reset");
    driving = 1'b0;

    // throughput: 256-byte packets back to back
    for (int n = 0; n < 400; n++) begin
      send_data(enabled_path(), 1'b1, 256, -1);
    end
    measure("256-byte packets", 400, 16.25, 1'b1);

    // throughput: 24-byte packets on two paths alternating
    paths[0] = 3;
    paths[1] = 17;
    for (int n = 0; n < 1000; n++) begin
      send_data(paths[n % 2], 1'b1, 24, -1);
    end
    measure("24-byte packets, two paths", 1000, 1.75, 1'b1);

    // throughput: 16-byte packets
    for (int n = 0; n < 800; n++) begin
      send_data(enabled_path(), 1'b1, 16, -1);
    end
    measure("16-byte packets", 800, 1.25, 1'b1);

    // throughput: 12-byte packets, one a slot
    for (int n = 0; n < 1000; n++) begin
      send_data(enabled_path(), 1'b1, 12, -1);
    end
    measure("12-byte packets", 1000, 1.0, 1'b1);

    // throughput: 4-byte packets, two a slot, one a cycle
    for (int n = 0; n < 1000; n++) begin
      send_data(enabled_path(), 1'b1, 4, -1);
    end
    measure("4-byte packets", 1000, 1.01, 1'b0);

    // throughput: 256-byte packets with a grant beside every one
    for (int n = 0; n < 200; n++) begin
      send_data(enabled_path(), 1'b1, 256, -1);
      send_grant(0);
    end
    measure("256-byte packets with grants", 200, 17.0, 1'b1);

    if (failures != 0) begin
      $fatal(1, "%0d checks failed", failures);
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
