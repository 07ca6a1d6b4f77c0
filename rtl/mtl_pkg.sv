package mtl_pkg;

  // sizes
  localparam int PATH_W = 6;
  localparam int DESC_W = 7;
  localparam int POOL_CREDITS = 128;
  localparam logic [10:0] GRANT_HOPID = 11'h7FF;

  // descriptor fields
  localparam int D_BLOCK0 = 0;
  localparam int D_PATH = 32;
  localparam int D_START_BANK = 38;
  localparam int D_LENGTH = 40;
  localparam int D_HOPID = 49;
  localparam int D_PDF = 60;

  function automatic logic [7:0] crc8_step(input logic [7:0] crc, input logic bit_in);
    logic feedback;
    feedback = crc[7] ^ bit_in;
    crc8_step = {crc[6:0], 1'b0} ^ (feedback ? 8'h07 : 8'h00);
  endfunction

  // header check over bits 31:8, msb first
  function automatic logic [7:0] hec8(input logic [23:0] fields);
    logic [7:0] crc;
    crc = 8'h00;
    for (int i = 23; i >= 0; i--) begin
      crc = crc8_step(crc, fields[i]);
    end
    hec8 = crc;
  endfunction

  // grant check over seven payload bytes, byte 0 first, each msb first
  function automatic logic [7:0] grant_check(input logic [55:0] bytes_in);
    logic [7:0] crc;
    crc = 8'h00;
    for (int b = 0; b < 7; b++) begin
      for (int i = 7; i >= 0; i--) begin
        crc = crc8_step(crc, bytes_in[8 * b + i]);
      end
    end
    grant_check = crc;
  endfunction

  function automatic logic [31:0] make_header(input logic [3:0] pdf, input logic [10:0] hopid, input logic [8:0] length);
    make_header = {pdf, hopid, length, hec8({pdf, hopid, length})};
  endfunction

  // credits of 128 bytes, at least one
  function automatic logic [1:0] credit_cost(input logic [8:0] length);
    credit_cost = (length > 9'd128) ? 2'd2 : 2'd1;
  endfunction

  // payload dwords
  function automatic logic [6:0] payload_dwords(input logic [8:0] length);
    payload_dwords = 7'((length + 9'd3) >> 2);
  endfunction

endpackage
