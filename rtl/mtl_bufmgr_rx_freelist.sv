module mtl_bufmgr_rx_freelist (
  input  logic             clk,
  input  logic             reset,

  output logic [1:0]       blk_avail,
  output logic [1:0][7:0]  blk_id,
  input  logic [1:0]       blk_take,

  input  logic             free_valid,
  input  logic [7:0]       free_block,

  output logic [8:0]       free_count
);

  // a set bit marks a free block that is neither staged nor offered. one block a cycle
  // leaves the map, which is enough because every packet of a block or more takes a
  // core cycle or more on the link
  logic [255:0]     free_map;

  // lowest set bit, in sixteen groups of sixteen, one-hot
  logic [15:0]       group_any;
  logic [15:0]       group_lowest;
  logic [15:0][15:0] bit_lowest;
  logic [255:0]      pick_hot;
  logic              pick_valid;

  always_comb begin
    for (int g = 0; g < 16; g++) begin
      group_any[g] = |free_map[16 * g +: 16];
    end
    for (int g = 0; g < 16; g++) begin
      group_lowest[g] = group_any[g] & ~|(group_any & ((16'd1 << g) - 16'd1));
      for (int i = 0; i < 16; i++) begin
        bit_lowest[g][i] = free_map[16 * g + i] & ~|(free_map[16 * g +: 16] & ((16'd1 << i) - 16'd1));
        pick_hot[16 * g + i] = group_lowest[g] & bit_lowest[g][i];
      end
    end
  end

  assign pick_valid = |group_any;

  // the same bit as a block number
  logic [3:0]       first_group;
  logic [15:0][3:0] group_first;
  logic [3:0]       first_bit;
  logic [7:0]       pick;

  always_comb begin
    first_group = 4'd0;
    first_bit = 4'd0;
    for (int g = 0; g < 16; g++) begin
      group_first[g] = 4'd0;
      for (int i = 0; i < 16; i++) begin
        group_first[g] = group_first[g] | (bit_lowest[g][i] ? 4'(i) : 4'd0);
      end
      first_group = first_group | (group_lowest[g] ? 4'(g) : 4'd0);
      first_bit = first_bit | (group_lowest[g] ? group_first[g] : 4'd0);
    end
  end

  assign pick = {first_group, first_bit};

  // the picked block waits in a staging register, which keeps the search off the offer path
  logic             stage_valid;
  logic [7:0]       stage_block;
  logic             stage_used;
  logic             restage;

  // offer queue
  logic [3:0][7:0]  offer;
  logic [2:0]       offer_count;
  logic [1:0]       offer_avail;
  logic [5:0][7:0]  offer_wide;

  assign stage_used = stage_valid && (offer_count != 3'd4);
  assign restage = pick_valid && (!stage_valid || stage_used);
  assign offer_wide = {16'd0, offer};

  // the queue after taking none, one or two offers is built from registers, and the takes
  // only select among the three, because they arrive late from the unpacker's stall
  logic [2:0][3:0][7:0] offer_after;
  logic [2:0][2:0]      count_after;
  logic [2:0][8:0]      free_after;

  always_comb begin
    for (int t = 0; t < 3; t++) begin
      for (int i = 0; i < 4; i++) begin
        offer_after[t][i] = offer_wide[i + t];
        if (3'(i) == offer_count - 3'(t)) begin
          offer_after[t][i] = stage_block;
        end
      end
      count_after[t] = offer_count - 3'(t) + 3'(stage_used);
      free_after[t] = free_count + 9'(free_valid) - 9'(t);
    end
  end

  logic [1:0] taken;
  logic [2:0] count_next;

  assign taken = (blk_take == 2'b11) ? 2'd2 : 2'(|blk_take);
  assign count_next = count_after[taken];

  always_ff @(posedge clk) begin
    offer <= offer_after[taken];
    if (restage) begin
      stage_block <= pick;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      offer_count <= 3'd0;
      offer_avail <= 2'b00;
      stage_valid <= 1'b0;
    end else begin
      offer_count <= count_next;
      offer_avail <= {count_next > 3'd1, count_next != 3'd0};
      stage_valid <= restage || (stage_valid && !stage_used);
    end
  end

  assign blk_avail = offer_avail;
  assign blk_id[0] = offer[0];
  assign blk_id[1] = offer[1];

  // a freed block is never the one picked, because it was in use until now
  always_ff @(posedge clk) begin
    if (reset) begin
      free_map <= '1;
    end else begin
      for (int b = 0; b < 256; b++) begin
        if (free_valid && (free_block == 8'(b))) begin
          free_map[b] <= 1'b1;
        end else if (restage && pick_hot[b]) begin
          free_map[b] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      free_count <= 9'd256;
    end else begin
      free_count <= free_after[taken];
    end
  end

endmodule
