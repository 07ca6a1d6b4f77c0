package mtl_tb_pkg;

  localparam int MAX_PATHS = 64;
  localparam int MAX_GROUPS = MAX_PATHS / 4;
  localparam logic [10:0] GRANT_HOPID = 11'h7FF;
  localparam int POOL_CREDITS = 128;
  localparam int REFRESH_WINDOW = 4096;
  localparam int REFRESH_PERIOD = 256;
  // the block keeps a group recent for 4,096 to 4,352 cycles with ll_tx_ready high after its count steps
  localparam int BLOCK_RECENT_MAX = REFRESH_WINDOW + REFRESH_PERIOD;
  localparam int COUNT_RESET_WAIT = 10000;
  localparam int FABRIC_RESET_LANES = 7;

  // register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_PARAM = 12'h004;
  localparam logic [11:0] REG_CTRL = 12'h008;
  localparam logic [11:0] REG_HEC_ERRORS = 12'h010;
  localparam logic [11:0] REG_GRANT_ERRORS = 12'h014;
  localparam logic [11:0] REG_DROPS = 12'h018;
  localparam logic [11:0] REG_POOL = 12'h01C;
  localparam logic [11:0] REG_PATH_CFG = 12'h100;
  localparam logic [11:0] REG_PATH_ALLOC = 12'h200;
  localparam logic [11:0] REG_PATH_LINK = 12'h300;
  localparam logic [31:0] ID_VALUE = 32'h4D54_0100;

  localparam logic [1:0] RESP_OKAY = 2'd0;
  localparam logic [1:0] RESP_SLVERR = 2'd2;
  localparam logic [1:0] RESP_DECERR = 2'd3;

  // crc-8 with x^8 + x^2 + x + 1, msb first
  function automatic logic [7:0] crc8_bits(input logic [7:0] crc, input logic [31:0] value, input int width);
    logic feedback;
    for (int i = width - 1; i >= 0; i--) begin
      feedback = crc[7] ^ value[i];
      crc = {crc[6:0], 1'b0};
      if (feedback) crc = crc ^ 8'h07;
    end
    return crc;
  endfunction

  function automatic logic [7:0] header_hec(input logic [23:0] fields);
    return crc8_bits(8'h00, {8'h00, fields}, 24);
  endfunction

  function automatic logic [31:0] make_header(input logic [3:0] pdf, input logic [10:0] hopid, input logic [8:0] length);
    logic [23:0] fields;
    fields = {pdf, hopid, length};
    return {fields, header_hec(fields)};
  endfunction

  function automatic bit header_ok(input logic [31:0] word);
    return header_hec(word[31:8]) == word[7:0] && word[16:8] <= 9'd256;
  endfunction

  // check code over payload bytes 0 to 6
  function automatic logic [7:0] grant_check(input logic [31:0] dword0, input logic [23:0] dword1_low);
    logic [7:0] crc;
    crc = 8'h00;
    for (int b = 0; b < 4; b++) crc = crc8_bits(crc, {24'h0, dword0[8*b +: 8]}, 8);
    for (int b = 0; b < 3; b++) crc = crc8_bits(crc, {24'h0, dword1_low[8*b +: 8]}, 8);
    return crc;
  endfunction

  function automatic int credit_cost(input int length);
    return (length > 128) ? 2 : 1;
  endfunction

  function automatic int payload_dwords(input int length);
    return (length + 3) / 4;
  endfunction

  // one dword of the link partner's transmit stream
  typedef struct {
    logic [31:0] data;
    bit fill;
    bit head;
    bit first_data;
    bit last_data;
    bit last_grant;
    bit good_grant;
    bit is_grant;
    int group;
    logic [31:0] counts;
  } stream_dword_t;

  // timing of one packet at a port, for throughput windows
  typedef struct {
    int hdr_cycle;
    int hdr_dword;
    int end_cycle;
    int length;
    int grant_dwords_before;
    int grant_dwords_after;
  } packet_time_t;

  typedef struct {
    int due;
    int path;
    int cost;
  } credit_event_t;

  typedef struct {
    int due;
    int group;
    logic [31:0] counts;
  } grant_event_t;

  class mtl_packet;
    int path;
    logic [10:0] hopid;
    logic [3:0] pdf;
    int length;
    logic [31:0] payload[$];
    bit may_drop;
    int sent_cycle;
    int end_lane;
    int fabric_order;

    function new(int path_in, logic [10:0] hopid_in, int length_in);
      path = path_in;
      hopid = hopid_in & 11'h7FF;
      length = length_in;
      pdf = 4'($urandom);
      may_drop = 0;
      sent_cycle = 0;
      for (int i = 0; i < payload_dwords(length); i++) payload.push_back($urandom);
      if (length % 4 != 0) begin
        int last = payload.size() - 1;
        payload[last] = payload[last] & ((32'h1 << (8 * (length % 4))) - 1);
      end
    endfunction

    function logic [31:0] header();
      return make_header(pdf, hopid, 9'(length));
    endfunction

    function int cost();
      return credit_cost(length);
    endfunction

    function string describe();
      return $sformatf("HopID 0x%0h length %0d PDF %0d", hopid, length, pdf);
    endfunction
  endclass

  // first difference between two packets, or an empty string
  function automatic string packet_diff(mtl_packet expected, logic [10:0] hopid, logic [3:0] pdf, int length, logic [31:0] words[$]);
    if (hopid != expected.hopid) return $sformatf("HopID 0x%0h, expected 0x%0h", hopid, expected.hopid);
    if (length != expected.length) return $sformatf("length %0d, expected %0d", length, expected.length);
    if (pdf != expected.pdf) return $sformatf("PDF %0d, expected %0d", pdf, expected.pdf);
    if (words.size() != expected.payload.size()) return $sformatf("%0d payload dwords, expected %0d", words.size(), expected.payload.size());
    foreach (words[i]) begin
      if (words[i] !== expected.payload[i]) return $sformatf("payload dword %0d is 0x%08h, expected 0x%08h", i, words[i], expected.payload[i]);
    end
    return "";
  endfunction

endpackage
