`timescale 1ns / 1ps

module clkgen_tb;

  logic clk_core = 1'b0;
  logic scan_clk = 1'b0;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic rst_div_n = 1'b0;
  logic rst_core_n = 1'b1;
  logic fab_rst_n = 1'b1;
  logic axil_aresetn = 1'b1;

  logic       clk_core_root;
  logic       clk_div2_root;
  logic       clk_div4_root;
  logic [1:0] div_phase;
  logic       core_reset;
  logic       div2_reset;
  logic       div4_reset;
  logic       fab_reset_div4;
  logic       fab_reset_core;
  logic       axil_reset;
  logic       core_in_reset_div2;

  mtl_clkgen dut (
    .clk_core           (clk_core),
    .scan_clk           (scan_clk),
    .scan_mode          (scan_mode),
    .scan_en            (scan_en),
    .rst_div_n          (rst_div_n),
    .rst_core_n         (rst_core_n),
    .fab_rst_n          (fab_rst_n),
    .axil_aresetn       (axil_aresetn),
    .clk_core_root      (clk_core_root),
    .clk_div2_root      (clk_div2_root),
    .clk_div4_root      (clk_div4_root),
    .div_phase          (div_phase),
    .core_reset         (core_reset),
    .div2_reset         (div2_reset),
    .div4_reset         (div4_reset),
    .fab_reset_div4     (fab_reset_div4),
    .fab_reset_core     (fab_reset_core),
    .axil_reset         (axil_reset),
    .core_in_reset_div2 (core_in_reset_div2)
  );

  always #0.5 clk_core = ~clk_core;
  always #5 scan_clk = ~scan_clk;

  initial begin
    #100us;
    $fatal(1, "watchdog: clkgen_tb did not finish");
  end

  // one output register in each divided domain, as the gearboxes and control port have
  logic div2_output = 1'b1;
  logic div4_output = 1'b1;

  always @(posedge clk_div2_root) begin
    div2_output <= ~div2_reset;
  end

  always @(posedge clk_div4_root) begin
    div4_output <= ~div4_reset;
  end

  // samples taken in the middle of each core cycle, indexed by the edge that opened it
  localparam int DEPTH = 2048;

  int   cycle = 0;
  logic s_div2 [DEPTH];
  logic s_div4 [DEPTH];
  logic [1:0] s_phase [DEPTH];
  logic s_core_reset [DEPTH];
  logic s_div2_reset [DEPTH];
  logic s_div4_reset [DEPTH];
  logic s_axil_reset [DEPTH];
  logic s_core_in_reset_div2 [DEPTH];
  logic s_fab_reset_div4 [DEPTH];
  logic s_fab_reset_core [DEPTH];
  logic s_div2_output [DEPTH];
  logic s_div4_output [DEPTH];

  always @(posedge clk_core) begin
    if (!scan_mode) begin
      cycle = cycle + 1;
    end
  end

  always @(negedge clk_core) begin
    if (!scan_mode && cycle < DEPTH) begin
      s_div2[cycle] = clk_div2_root;
      s_div4[cycle] = clk_div4_root;
      s_phase[cycle] = div_phase;
      s_core_reset[cycle] = core_reset;
      s_div2_reset[cycle] = div2_reset;
      s_div4_reset[cycle] = div4_reset;
      s_axil_reset[cycle] = axil_reset;
      s_core_in_reset_div2[cycle] = core_in_reset_div2;
      s_fab_reset_div4[cycle] = fab_reset_div4;
      s_fab_reset_core[cycle] = fab_reset_core;
      s_div2_output[cycle] = div2_output;
      s_div4_output[cycle] = div4_output;
    end
  end

  int errors = 0;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $error("%s", message);
    end
  endtask

  task automatic next_cycle(input int count);
    repeat (count) @(negedge clk_core);
  endtask

  // inputs change at a falling edge, so the next core edge samples them
  task automatic wait_phase(input logic [1:0] value);
    do begin
      @(negedge clk_core);
    end while (div_phase !== value);
  endtask

  // release table, cycle j counted from the edge that samples rst_div_n high
  task automatic check_release(input int release_edge);
    for (int j = -2; j <= 12; j++) begin
      int   c;
      logic want_div2;
      logic want_div4;
      int   want_phase;
      c = release_edge + j;
      want_div2 = (j >= 2) && ((j - 2) % 2 == 0);
      want_div4 = (j >= 2) && ((j - 2) % 4 < 2);
      want_phase = (j >= 2) ? (j - 2) % 4 : 0;
      check(s_div2[c] === want_div2, $sformatf("release cycle %0d: clk_div2 %b", j, s_div2[c]));
      check(s_div4[c] === want_div4, $sformatf("release cycle %0d: clk_div4 %b", j, s_div4[c]));
      check(s_phase[c] === 2'(want_phase), $sformatf("release cycle %0d: div_phase %0d", j, s_phase[c]));
      check(s_core_reset[c] === (j < 6), $sformatf("release cycle %0d: core_reset %b", j, s_core_reset[c]));
      check(s_fab_reset_core[c] === (j < 6), $sformatf("release cycle %0d: fab_reset_core %b", j, s_fab_reset_core[c]));
      check(s_div2_reset[c] === (j < 4), $sformatf("release cycle %0d: div2_reset %b", j, s_div2_reset[c]));
      check(s_axil_reset[c] === (j < 4), $sformatf("release cycle %0d: axil_reset %b", j, s_axil_reset[c]));
      check(s_div4_reset[c] === (j < 6), $sformatf("release cycle %0d: div4_reset %b", j, s_div4_reset[c]));
      check(s_fab_reset_div4[c] === (j < 6), $sformatf("release cycle %0d: fab_reset_div4 %b", j, s_fab_reset_div4[c]));
      check(s_core_in_reset_div2[c] === (j < 8), $sformatf("release cycle %0d: core_in_reset_div2 %b", j, s_core_in_reset_div2[c]));
    end
  endtask

  task automatic release_div(output int release_edge);
    rst_div_n = 1'b1;
    release_edge = cycle + 1;
    next_cycle(16);
    $display("rst_div_n released at edge %0d", release_edge);
  endtask

  // the divided clocks follow div_phase in every running cycle
  task automatic check_running(input int first, input int last);
    for (int c = first; c <= last; c++) begin
      check(s_phase[c] === 2'(s_phase[c - 1] + 2'd1), $sformatf("cycle %0d: div_phase %0d after %0d", c, s_phase[c], s_phase[c - 1]));
      check(s_div2[c] === ~s_phase[c][0], $sformatf("cycle %0d: clk_div2 %b in phase %0d", c, s_div2[c], s_phase[c]));
      check(s_div4[c] === ~s_phase[c][1], $sformatf("cycle %0d: clk_div4 %b in phase %0d", c, s_div4[c], s_phase[c]));
    end
  endtask

  int release_edge;
  int assert_edge;
  int pulse_edge;
  int rises;
  int first;

  // The sequencer powers up as if a long divider reset had already run its eight cycles, with the
  // divided domains untouched. It must still run the clocks and reset those domains before it stops.
  initial begin
    dut.div_stopped = 1'b1;
    dut.div_low_history = '1;
    dut.phase = 2'd0;
  end

  initial begin
    // power-up with rst_div_n low
    next_cycle(30);
    check(clk_div2_root === 1'b0 && clk_div4_root === 1'b0, "divided clocks not stopped low at power-up");
    check(div_phase === 2'd0, "div_phase not 0 while stopped");
    check(core_reset === 1'b1 && fab_reset_core === 1'b1, "core domain not in reset at power-up");
    for (int c = 1; c <= 9; c++) begin
      check(s_phase[c] === 2'(c - 1), $sformatf("power-up cycle %0d: div_phase %0d", c, s_phase[c]));
      check(s_div2[c] === ~s_phase[c][0] && s_div4[c] === ~s_phase[c][1], $sformatf("power-up cycle %0d: divided clocks %b %b", c, s_div2[c], s_div4[c]));
    end
    for (int c = 10; c < 30; c++) begin
      check(s_div2[c] === 1'b0 && s_div4[c] === 1'b0 && s_phase[c] === 2'd0, $sformatf("power-up cycle %0d: divided clocks not stopped", c));
      check(s_div2_reset[c] === 1'b1 && s_axil_reset[c] === 1'b1 && s_core_in_reset_div2[c] === 1'b1, $sformatf("power-up cycle %0d: clk_div2 resets not held", c));
      check(s_div4_reset[c] === 1'b1 && s_fab_reset_div4[c] === 1'b1, $sformatf("power-up cycle %0d: clk_div4 resets not held", c));
      check(s_div2_output[c] === 1'b0 && s_div4_output[c] === 1'b0, $sformatf("power-up cycle %0d: divided outputs not dropped", c));
    end
    release_div(release_edge);
    check_release(release_edge);

    // rst_div_n asserted in each phase: eight more cycles of clock, then stop
    for (int k = 0; k < 4; k++) begin
      next_cycle(5);
      wait_phase(2'(k));
      rst_div_n = 1'b0;
      assert_edge = cycle + 1;
      next_cycle(20);
      check_running(assert_edge, assert_edge + 8);
      for (int c = assert_edge + 9; c <= assert_edge + 18; c++) begin
        check(s_div2[c] === 1'b0 && s_div4[c] === 1'b0, $sformatf("phase %0d: divided clocks running in stop cycle %0d", k, c - assert_edge));
        check(s_phase[c] === 2'd0, $sformatf("phase %0d: div_phase %0d while stopped", k, s_phase[c]));
      end
      for (int c = assert_edge; c <= assert_edge + 18; c++) begin
        check(s_core_reset[c] === 1'b1, $sformatf("phase %0d: core_reset low in cycle %0d", k, c - assert_edge));
      end
      rises = 0;
      for (int c = assert_edge + 1; c <= assert_edge + 8; c++) begin
        rises += (s_div4[c] && !s_div4[c - 1]) ? 1 : 0;
      end
      check(rises == 2, $sformatf("phase %0d: %0d clk_div4 edges before the stop", k, rises));
      check(s_div4_reset[assert_edge + 12] === 1'b1 && s_div2_reset[assert_edge + 12] === 1'b1, $sformatf("phase %0d: divided resets not held while stopped", k));
      check(s_div4_output[assert_edge + 12] === 1'b0 && s_div2_output[assert_edge + 12] === 1'b0, $sformatf("phase %0d: divided outputs not dropped before the stop", k));
      release_div(release_edge);
      check_release(release_edge);
    end

    // one-cycle rst_core_n pulse in each phase
    for (int k = 0; k < 4; k++) begin
      next_cycle(9);
      wait_phase(2'(k));
      first = cycle;
      rst_core_n = 1'b0;
      pulse_edge = cycle + 1;
      next_cycle(1);
      rst_core_n = 1'b1;
      next_cycle(14);
      check_running(first + 1, cycle - 1);
      check(s_core_reset[pulse_edge - 1] === 1'b0 && s_core_reset[pulse_edge + 4] === 1'b0, $sformatf("phase %0d: core_reset outside the stretch", k));
      for (int c = pulse_edge; c < pulse_edge + 4; c++) begin
        check(s_core_reset[c] === 1'b1, $sformatf("phase %0d: core_reset low in stretch cycle %0d", k, c - pulse_edge));
      end
      begin
        bit seen_div2;
        bit seen_div4;
        bit seen_control;
        bit dropped_div2;
        bit dropped_div4;
        bit axil_touched;
        seen_div2 = 0;
        seen_div4 = 0;
        seen_control = 0;
        dropped_div2 = 0;
        dropped_div4 = 0;
        axil_touched = 0;
        for (int c = pulse_edge; c < pulse_edge + 13; c++) begin
          seen_div2 |= s_div2_reset[c];
          seen_div4 |= s_div4_reset[c];
          seen_control |= s_core_in_reset_div2[c];
          dropped_div2 |= !s_div2_output[c];
          dropped_div4 |= !s_div4_output[c];
          axil_touched |= s_axil_reset[c];
        end
        check(seen_div2 && seen_div4, $sformatf("phase %0d: one-cycle rst_core_n missed a divided domain", k));
        check(dropped_div2 && dropped_div4, $sformatf("phase %0d: divided outputs not dropped", k));
        check(seen_control, $sformatf("phase %0d: control port never saw the core reset", k));
        check(!axil_touched, $sformatf("phase %0d: core reset reached the control-port reset", k));
      end
      check(s_div4_reset[cycle - 1] === 1'b0 && s_div2_reset[cycle - 1] === 1'b0 && s_core_in_reset_div2[cycle - 1] === 1'b0, "resets still high after the pulse");
    end

    // fabric reset for one clk_div4 cycle
    wait_phase(2'd3);
    fab_rst_n = 1'b0;
    pulse_edge = cycle + 1;
    next_cycle(4);
    fab_rst_n = 1'b1;
    next_cycle(10);
    for (int c = pulse_edge - 1; c < pulse_edge + 12; c++) begin
      check(s_fab_reset_div4[c] === (c >= pulse_edge && c < pulse_edge + 4), $sformatf("fab_reset_div4 %b in cycle %0d of the fabric reset", s_fab_reset_div4[c], c - pulse_edge));
      check(s_core_reset[c] === 1'b0 && s_div4_reset[c] === 1'b0, "fabric reset reached the core reset");
    end
    begin
      int high_cycles;
      high_cycles = 0;
      for (int c = pulse_edge; c < pulse_edge + 12; c++) begin
        high_cycles += s_fab_reset_core[c] ? 1 : 0;
      end
      check(high_cycles == 4, $sformatf("fab_reset_core high for %0d core cycles", high_cycles));
    end

    // control-port reset for one clk_div2 cycle
    wait_phase(2'd1);
    axil_aresetn = 1'b0;
    pulse_edge = cycle + 1;
    next_cycle(2);
    axil_aresetn = 1'b1;
    next_cycle(8);
    for (int c = pulse_edge - 1; c < pulse_edge + 8; c++) begin
      check(s_axil_reset[c] === (c >= pulse_edge && c < pulse_edge + 2), $sformatf("axil_reset %b in cycle %0d of the control-port reset", s_axil_reset[c], c - pulse_edge));
      check(s_core_reset[c] === 1'b0 && s_core_in_reset_div2[c] === 1'b0, "control-port reset reached the core");
    end

    // shift: every root follows scan_clk, and the dividers step on it
    @(negedge scan_clk);
    scan_mode = 1'b1;
    scan_en = 1'b1;
    #1;
    for (int i = 0; i < 16; i++) begin
      logic [1:0] previous;
      @(posedge scan_clk);
      previous = div_phase;
      #1;
      check(clk_core_root === 1'b1 && clk_div2_root === 1'b1 && clk_div4_root === 1'b1, "shift: a root does not follow scan_clk high");
      check(div_phase === 2'(previous + 2'd1), "shift: dividers do not step on scan_clk");
      @(negedge scan_clk);
      #1;
      check(clk_core_root === 1'b0 && clk_div2_root === 1'b0 && clk_div4_root === 1'b0, "shift: a root does not follow scan_clk low");
      #1.25;
      check(clk_core_root === 1'b0, "shift: clk_core reaches the core root");
    end
    scan_mode = 1'b0;
    scan_en = 1'b0;
    #2.25;
    check(clk_core_root === clk_core, "func: core root does not follow clk_core");

    if (errors != 0) begin
      $fatal(1, "clkgen_tb: %0d checks failed", errors);
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
