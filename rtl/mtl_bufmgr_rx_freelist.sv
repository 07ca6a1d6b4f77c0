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

  // lowest set bit, in sixteen groups of sixteen
  logic [15:0]      group_any;
  logic [15:0][3:0] group_first;
  logic [3:0]       first_group;
  logic             pick_valid;
  logic [7:0]       pick;

  always_comb begin
    for (int g = 0; g < 16; g++) begin
      group_any[g] = |free_map[16 * g +: 16];
      group_first[g] = 4'd0;
      for (int i = 15; i >= 0; i--) begin
        if (free_map[16 * g + i]) begin
          group_first[g] = 4'(i);
        end
      end
    end
  end

  always_comb begin
    first_group = 4'd0;
    for (int g = 15; g >= 0; g--) begin
      if (group_any[g]) begin
        first_group = 4'(g);
      end
    end
  end

  assign pick_valid = |group_any;
  assign pick = {first_group, group_first[first_group]};

  // the picked block waits in a staging register, which keeps the search off the offer path
  logic             stage_valid;
  logic [7:0]       stage_block;
  logic             stage_used;
  logic             restage;

  // offer queue
  logic [3:0][7:0]  offer;
  logic [2:0]       offer_count;
  logic [1:0]       taken;
  logic [2:0]       kept;
  logic [5:0][7:0]  offer_wide;
  logic [3:0][7:0]  offer_next;

  assign taken = {1'b0, blk_take[0]} + {1'b0, blk_take[1]};
  assign kept = offer_count - {1'b0, taken};
  assign stage_used = stage_valid && (offer_count != 3'd4);
  assign restage = pick_valid && (!stage_valid || stage_used);
  assign offer_wide = {16'd0, offer};

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      offer_next[i] = offer_wide[i + int'(taken)];
      if (3'(i) == kept) begin
        offer_next[i] = stage_block;
      end
    end
  end

  always_ff @(posedge clk) begin
    offer <= offer_next;
    if (restage) begin
      stage_block <= pick;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      offer_count <= 3'd0;
      stage_valid <= 1'b0;
    end else begin
      offer_count <= kept + 3'(stage_used);
      stage_valid <= restage || (stage_valid && !stage_used);
    end
  end

  assign blk_avail[0] = offer_count != 3'd0;
  assign blk_avail[1] = offer_count > 3'd1;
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
        end else if (restage && (pick == 8'(b))) begin
          free_map[b] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      free_count <= 9'd256;
    end else begin
      free_count <= free_count + 9'(free_valid) - 9'(taken);
    end
  end

endmodule
