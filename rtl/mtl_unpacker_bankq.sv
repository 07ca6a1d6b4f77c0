module mtl_unpacker_bankq (
  input  logic          clk,
  input  logic          reset,

  // segment writes from the store stage, offered before the stall is known
  input  logic          wr_offer,
  input  logic          wr_valid,
  input  logic [7:0]    wr_addr,
  input  logic [127:0]  wr_data,
  input  logic [1:0]    wr_tag,
  output logic          wr_full,

  // packet whose writes must all be issued before its descriptor goes out
  input  logic [1:0]    query_tag,
  output logic          tag_pending,

  // read from the buffer manager, which wins the bank
  input  logic          rd_en,
  input  logic [7:0]    rd_addr,

  // bank port
  output logic          bank_ce,
  output logic          bank_we,
  output logic [7:0]    bank_addr,
  output logic [127:0]  bank_wdata
);

  logic          head_valid;
  logic [7:0]    head_addr;
  logic [127:0]  head_data;
  logic [1:0]    head_tag;
  logic          back_valid;
  logic [7:0]    back_addr;
  logic [127:0]  back_data;
  logic [1:0]    back_tag;
  logic          issue;
  logic          head_stays;
  logic          back_moves;
  logic          load_head;
  logic          load_back;

  assign issue = head_valid & ~rd_en;
  assign head_stays = head_valid & ~issue;
  assign back_moves = issue & back_valid;
  assign load_head = wr_valid & ~head_stays & ~back_moves;
  assign load_back = wr_valid & (head_stays | back_moves);

  // the data registers take an offered write wherever it would land, whether or not the store
  // stage stalls, so that the stall does not reach their enables; the valid bits alone wait for it
  logic load_head_data;
  logic load_back_data;

  assign load_head_data = wr_offer & ~head_stays & ~back_moves;
  assign load_back_data = wr_offer & (head_stays | back_moves) & (~back_valid | issue);
  // full while the second entry is taken, even in a cycle that issues the first, so that the
  // store stage's stall does not wait on the buffer manager's read enable
  assign wr_full = back_valid;
  assign tag_pending = (head_stays & (head_tag == query_tag)) | (back_valid & (back_tag == query_tag));

  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
      back_valid <= 1'b0;
    end else begin
      head_valid <= head_stays | back_moves | load_head;
      back_valid <= (back_valid & ~issue) | load_back;
    end
  end

  always_ff @(posedge clk) begin
    if (back_moves) begin
      head_addr <= back_addr;
      head_data <= back_data;
      head_tag <= back_tag;
    end else if (load_head_data) begin
      head_addr <= wr_addr;
      head_data <= wr_data;
      head_tag <= wr_tag;
    end
    if (load_back_data) begin
      back_addr <= wr_addr;
      back_data <= wr_data;
      back_tag <= wr_tag;
    end
  end

  // bank port
  assign bank_ce = rd_en | head_valid;
  assign bank_we = issue;
  assign bank_addr = rd_en ? rd_addr : head_addr;
  assign bank_wdata = head_data;

endmodule
