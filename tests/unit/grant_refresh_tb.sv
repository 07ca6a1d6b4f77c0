`timescale 1ns / 1ps

// The grant engine alone at NUM_PATHS, with a packer model that takes urgent grant packets either at
// once (short packets) or only once in every 17 cycles with ll_tx_ready high (one grant start between
// two 256-byte packets, 65 + 3 dwords), and never a non-urgent one (no fill). Checked: link credit
// rule 2 as the unit keeps it, every group whose count changed is taken again within 250 cycles with
// ll_tx_ready high while its last change is less than 3,796 such cycles old; and the number of
// resends behind short packets once the counts are still, at most one a group in 200 cycles, since
// the oldest group is due only at 214 and the others follow it one start apart. The unit's bound is the
// interface's 256 less its margin of 8 cycles for the packer, plus the cycle that registers the
// candidate and the cycle that loads it.
module grant_refresh_bench #(
  parameter int NUM_PATHS = 24
)
(
  input  logic clk,
  input  logic start,
  output logic done,
  output int   errors
);
  import mtl_pkg::*;

  localparam int NUM_GROUPS = (NUM_PATHS + 3) / 4;
  localparam int PERIOD = 256 - 8 + 2;
  localparam int WINDOW = 4096 - 300;

  logic                      reset = 1'b1;
  logic [NUM_PATHS-1:0][7:0] granted = '0;
  logic [NUM_PATHS-1:0]      granted_step = '0;
  logic                      gpkt_valid;
  logic                      gpkt_urgent;
  logic [95:0]               gpkt_data;
  logic                      gpkt_take = 1'b0;
  logic                      ll_tx_ready = 1'b1;

  mtl_scheduler_grants #(
    .NUM_PATHS (NUM_PATHS)
  ) dut (
    .clk          (clk),
    .reset        (reset),
    .granted      (granted),
    .granted_step (granted_step),
    .gpkt_valid   (gpkt_valid),
    .gpkt_urgent  (gpkt_urgent),
    .gpkt_data    (gpkt_data),
    .gpkt_take    (gpkt_take),
    .ll_tx_ready  (ll_tx_ready)
  );

  // time counts cycles with ll_tx_ready high
  int  ready_time = 0;
  int  last_take [NUM_GROUPS];
  int  last_step [NUM_GROUPS];
  int  longest_gap = 0;
  int  takes = 0;
  bit  late [NUM_GROUPS];

  // packer model: urgent offers taken at once, or with long_packets only at the boundary that comes
  // in every 17th cycle with ll_tx_ready high, whether or not a grant packet waits for it
  bit  long_packets = 1'b0;
  int  boundary_wait = 0;
  int  stall_percent = 0;
  int  step_per_mille = 0;
  bit  counting = 1'b0;
  int  resends = 0;

  initial errors = 0;
  initial done = 1'b0;

  function automatic void error(string message);
    errors++;
    if (errors <= 10) $display("ERROR %0d paths, ready cycle %0d: %s", NUM_PATHS, ready_time, message);
  endfunction

  always @(posedge clk) begin
    if (!reset) begin
      if (gpkt_valid && gpkt_take) begin
        automatic int group = int'(gpkt_data[71:64]);
        if (group >= NUM_GROUPS) begin
          error($sformatf("grant packet names group %0d", group));
        end else begin
          automatic int gap = ready_time - last_take[group];
          if (last_step[group] >= 0 && last_step[group] <= last_take[group] && last_take[group] - last_step[group] < WINDOW &&
              gap > longest_gap) longest_gap = gap;
          last_take[group] = ready_time;
          late[group] = 1'b0;
          takes++;
          if (counting) resends++;
        end
      end
      for (int g = 0; g < NUM_GROUPS; g++) begin
        if (!late[g] && last_step[g] >= 0 && last_step[g] <= last_take[g] && last_take[g] - last_step[g] < WINDOW &&
            ready_time - last_take[g] > PERIOD) begin
          error($sformatf("group %0d changed %0d ready cycles before its last grant packet and was not sent again for %0d",
                          g, last_take[g] - last_step[g], ready_time - last_take[g]));
          late[g] = 1'b1;
        end
      end
      if (ll_tx_ready) ready_time++;
    end
  end

  always @(negedge clk) begin
    automatic logic [NUM_PATHS-1:0] step = '0;
    granted_step <= '0;
    if (!reset) begin
      for (int p = 0; p < NUM_PATHS; p++) step[p] = ($urandom_range(999) < step_per_mille);
      step_paths(step);
    end
    // a take is seen by the next edge, after a cycle with ll_tx_ready high
    if (ll_tx_ready) boundary_wait = (boundary_wait == 0) ? 16 : boundary_wait - 1;
    if (long_packets) begin
      gpkt_take <= ll_tx_ready && boundary_wait == 0 && gpkt_valid && gpkt_urgent;
    end else begin
      gpkt_take <= ll_tx_ready && gpkt_valid && gpkt_urgent;
    end
    ll_tx_ready <= ($urandom_range(99) >= stall_percent);
  end

  function automatic void step_paths(logic [NUM_PATHS-1:0] step);
    for (int p = 0; p < NUM_PATHS; p++) begin
      if (step[p]) begin
        granted[p] <= granted[p] + 8'd1;
        granted_step[p] <= 1'b1;
        last_step[p / 4] = ready_time;
      end
    end
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // every path steps at the same edge
  task automatic step_all();
    @(negedge clk);
    #0.1;
    step_paths('1);
  endtask

  initial begin
    for (int g = 0; g < NUM_GROUPS; g++) begin
      last_take[g] = 0;
      last_step[g] = -1;
      late[g] = 1'b0;
    end
    wait (start);
    wait_cycles(4);
    reset <= 1'b0;
    wait_cycles(4);

    // every count changes at once behind short packets, then the counts are still: the resends per group
    step_all();
    wait_cycles(300);
    counting = 1'b1;
    wait_cycles(2500);
    counting = 1'b0;
    $display("%0d paths, short packets after one change of every count: %0d grant packets in 2,500 cycles, one in %0.0f cycles a group",
             NUM_PATHS, resends, resends > 0 ? 2500.0 * NUM_GROUPS / real'(resends) : 0.0);
    if (resends == 0 || resends > 2500 * NUM_GROUPS / 200)
      error($sformatf("%0d resends in 2,500 cycles behind short packets, more than one a group in 200 cycles", resends));
    wait_cycles(2000);

    // the same behind 256-byte packets, where every group needs a start between data packets
    long_packets = 1'b1;
    step_all();
    wait_cycles(4500);

    // short and long packets in turn, so that the groups resent together behind short ones are all due behind long ones
    for (int round = 0; round < 40; round++) begin
      long_packets = 1'b0;
      if (round % 4 == 0) step_all();
      wait_cycles($urandom_range(20, 400));
      long_packets = 1'b1;
      wait_cycles($urandom_range(100, 600));
    end

    // random steps, alone and under stalls, behind long packets and in turn with short ones
    for (int round = 0; round < 8; round++) begin
      step_per_mille = (round % 2 == 0) ? 1 : 6;
      stall_percent = (round < 4) ? 0 : 20;
      for (int part = 0; part < 10; part++) begin
        long_packets = (round % 4 < 2) ? 1'b1 : part[0];
        wait_cycles($urandom_range(200, 800));
      end
    end
    step_per_mille = 0;
    stall_percent = 0;
    long_packets = 1'b1;
    wait_cycles(5000);
    $display("%0d paths: %0d grant packets taken, longest gap between grant packets of a changed group %0d ready cycles",
             NUM_PATHS, takes, longest_gap);
    done = 1'b1;
  end

endmodule

module grant_refresh_tb;

  logic clk = 1'b0;
  logic start = 1'b0;
  logic done_24;
  logic done_48;
  int   errors_24;
  int   errors_48;

  always #0.5 clk = ~clk;

  grant_refresh_bench #(.NUM_PATHS (24)) bench_24 (.clk (clk), .start (start), .done (done_24), .errors (errors_24));
  grant_refresh_bench #(.NUM_PATHS (48)) bench_48 (.clk (clk), .start (start), .done (done_48), .errors (errors_48));

  initial begin
    start = 1'b1;
    wait (done_24 && done_48);
    if (errors_24 == 0 && errors_48 == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors at 24 paths and %0d at 48", errors_24, errors_48);
      $error("grant refresh failed");
    end
    $finish;
  end

endmodule
