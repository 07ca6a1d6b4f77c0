`timescale 1ns / 1ps

module grant_rotation_tb;
  import mtl_pkg::*;

  localparam int NUM_PATHS = 24;
  localparam int NUM_GROUPS = (NUM_PATHS + 3) / 4;
  // a pending group waits behind at most one urgent packet of every other group, and two in the pipeline
  localparam int PACKET_BOUND = NUM_GROUPS + 2;

  logic clk = 1'b0;
  logic reset = 1'b1;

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

  always #0.5 clk = ~clk;

  int errors = 0;
  int cycle = 0;
  int taken_count = 0;
  int step_percent = 0;
  int take_percent = 100;
  int stall_percent = 0;
  bit steady = 1'b0;

  // a group is pending from its first step until a packet of it with other counts is taken
  bit                       pending [NUM_GROUPS];
  logic [31:0]              counts_before [NUM_GROUPS];
  int                       pending_from [NUM_GROUPS];
  int                       longest_wait = 0;

  function automatic logic [31:0] group_counts(int group);
    logic [31:0] value = '0;
    for (int k = 0; k < 4; k++) begin
      if (4 * group + k < NUM_PATHS) value[8 * k +: 8] = granted[4 * group + k];
    end
    return value;
  endfunction

  function automatic void error(string message);
    errors++;
    if (errors <= 10) $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  // packets taken at this edge, then the steps that the next edge sees
  always @(posedge clk) begin
    cycle++;
    if (!reset && gpkt_valid && gpkt_take) begin
      automatic int group = int'(gpkt_data[71:64]);
      if (gpkt_urgent) taken_count++;
      if (group >= NUM_GROUPS) begin
        error($sformatf("grant packet names group %0d", group));
      end else if (pending[group] && gpkt_data[63:32] != counts_before[group]) begin
        pending[group] = 1'b0;
      end
    end
    for (int g = 0; g < NUM_GROUPS; g++) begin
      if (pending[g] && taken_count - pending_from[g] > longest_wait) longest_wait = taken_count - pending_from[g];
      if (pending[g] && taken_count - pending_from[g] == PACKET_BOUND + 1) begin
        error($sformatf("group %0d pending for %0d urgent grant packets", g, PACKET_BOUND + 1));
      end
    end
  end

  always @(negedge clk) begin
    granted_step <= '0;

    // the packer takes a grant packet only after a cycle with ll_tx_ready high
    gpkt_take <= ll_tx_ready && ($urandom_range(99) < take_percent);
    ll_tx_ready <= ($urandom_range(99) >= stall_percent);
    if (!reset) begin
      for (int p = 0; p < NUM_PATHS; p++) begin
        automatic bit step = (steady && (p == 0 || p == 4)) || ($urandom_range(999) < step_percent);
        if (step) begin
          automatic int group = p / 4;
          if (!pending[group]) begin
            pending[group] = 1'b1;
            counts_before[group] = group_counts(group);
            pending_from[group] = taken_count;
          end
          granted[p] <= granted[p] + 8'd1;
          granted_step[p] <= 1'b1;
        end
      end
    end
  end

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic drain();
    step_percent = 0;
    steady = 1'b0;
    take_percent = 100;
    stall_percent = 0;
    wait_cycles(4 * PACKET_BOUND);
  endtask

  initial begin
    for (int g = 0; g < NUM_GROUPS; g++) pending[g] = 1'b0;
    wait_cycles(4);
    reset <= 1'b0;
    wait_cycles(4);

    // groups 0 and 1 step in every cycle and every packet is taken at once, while the others step now and then
    steady = 1'b1;
    step_percent = 2;
    wait_cycles(300);
    drain();
    $display("two busy groups: longest wait %0d grant packets", longest_wait);

    // random steps, takes and stalls
    longest_wait = 0;
    for (int round = 0; round < 4; round++) begin
      step_percent = 5 + 10 * round;
      take_percent = 30 + 20 * round;
      stall_percent = 5 * round;
      wait_cycles(600);
    end
    drain();
    $display("random steps: longest wait %0d grant packets, %0d urgent packets taken", longest_wait, taken_count);
    if (taken_count < 1000) error($sformatf("only %0d urgent grant packets taken, too few to judge the rotation", taken_count));

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $error("grant rotation failed");
    end
    $finish;
  end

endmodule
