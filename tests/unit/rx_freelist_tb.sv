`timescale 1ns / 1ps

module rx_freelist_tb;

  logic clk = 1'b0;
  logic reset = 1'b1;

  logic [1:0]      blk_avail;
  logic [1:0][7:0] blk_id;
  logic [1:0]      blk_take = '0;
  logic            free_valid = 1'b0;
  logic [7:0]      free_block = '0;
  logic [8:0]      free_count;

  mtl_bufmgr_rx_freelist dut (
    .clk        (clk),
    .reset      (reset),
    .blk_avail  (blk_avail),
    .blk_id     (blk_id),
    .blk_take   (blk_take),
    .free_valid (free_valid),
    .free_block (free_block),
    .free_count (free_count)
  );

  always #0.5 clk = ~clk;

  int errors = 0;
  int cycle = 0;
  bit held [256];
  int held_count = 0;
  int taken_in_round [$];

  function automatic void error(string message);
    errors++;
    if (errors <= 10) $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  // takes and frees are applied by the edge, and the model follows at the same edge
  always @(posedge clk) begin
    cycle++;
    if (!reset) begin
      for (int k = 0; k < 2; k++) begin
        if (blk_take[k]) begin
          if (!blk_avail[k]) begin
            error($sformatf("offer %0d taken while not available", k));
          end else if (held[blk_id[k]]) begin
            error($sformatf("block %0d offered while it is held", blk_id[k]));
          end else begin
            held[blk_id[k]] = 1'b1;
            held_count++;
            taken_in_round.push_back(int'(blk_id[k]));
          end
        end
      end
      if (blk_take == 2'b11 && blk_id[0] == blk_id[1]) error($sformatf("block %0d offered twice at once", blk_id[0]));
      if (free_valid) begin
        if (!held[free_block]) error($sformatf("bench frees block %0d, which is not held", free_block));
        held[free_block] = 1'b0;
        held_count--;
      end
    end
  end

  // free_count lags the edge by one register
  always @(negedge clk) begin
    if (!reset && free_count != 9'(256 - held_count)) begin
      error($sformatf("free_count %0d, expected %0d", free_count, 256 - held_count));
    end
  end

  task automatic free_one(int block);
    @(negedge clk);
    free_valid <= 1'b1;
    free_block <= 8'(block);
    @(negedge clk);
    free_valid <= 1'b0;
  endtask

  // take offers one or two at a time until count blocks are held again
  task automatic take_blocks(int count, bit pairs);
    int waited = 0;
    while (count > 0) begin
      @(negedge clk);
      blk_take <= 2'b00;
      if (pairs && count >= 2 && blk_avail == 2'b11) begin
        blk_take <= 2'b11;
        count -= 2;
      end else if (blk_avail[0]) begin
        blk_take <= 2'b01;
        count -= 1;
      end
      waited++;
      if (waited > 2000) begin
        error($sformatf("%0d blocks never offered", count));
        count = 0;
      end
    end
    @(negedge clk);
    blk_take <= 2'b00;
  endtask

  // free the fillers, which go straight to the offer queue, then the pattern, which waits in the
  // free map until the offers are taken, and check that exactly the freed blocks come back
  task automatic round_trip(int pattern [$]);
    int fillers [$];
    int expected [$];
    int got [$];
    for (int b = 0; b < 256 && fillers.size() < 5; b++) begin
      if (held[b] && !(b inside {pattern})) fillers.push_back(b);
    end
    taken_in_round.delete();
    foreach (fillers[i]) free_one(fillers[i]);
    foreach (pattern[i]) free_one(pattern[i]);
    take_blocks(fillers.size() + pattern.size(), pattern.size() % 2 == 1);
    expected = {fillers, pattern};
    expected.sort();
    got = taken_in_round;
    got.sort();
    if (got != expected) error($sformatf("freed %p, offered back %p", expected, got));
  endtask

  initial begin
    int pattern [$];
    for (int b = 0; b < 256; b++) held[b] = 1'b0;
    repeat (4) @(negedge clk);
    reset <= 1'b0;
    repeat (4) @(negedge clk);

    // every block once, lowest first
    take_blocks(256, 1'b0);
    foreach (taken_in_round[i]) begin
      if (taken_in_round[i] != i) begin
        error($sformatf("offer %0d after reset is block %0d", i, taken_in_round[i]));
        break;
      end
    end

    // with every other block held, each single block and each pair within a group of sixteen
    for (int g = 0; g < 16; g++) begin
      for (int i = 0; i < 16; i++) begin
        pattern = '{16 * g + i};
        round_trip(pattern);
        for (int j = i + 1; j < 16; j++) begin
          pattern = '{16 * g + i, 16 * g + j};
          round_trip(pattern);
        end
      end
    end
    $display("single blocks and pairs: %0d cycles", cycle);

    // random sets across groups
    repeat (300) begin
      pattern.delete();
      repeat ($urandom_range(1, 12)) begin
        automatic int b = $urandom_range(255);
        if (!(b inside {pattern})) pattern.push_back(b);
      end
      round_trip(pattern);
    end
    $display("random sets: %0d cycles", cycle);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $error("receive free list failed");
    end
    $finish;
  end

endmodule
