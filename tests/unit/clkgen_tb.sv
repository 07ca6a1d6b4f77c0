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
    if ($test$plusargs("start_states_full")) #200ms;
    else #20ms;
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
  logic s_block_reset [DEPTH];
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

  function automatic void sample(input int c);
    s_div2[c] = clk_div2_root;
    s_div4[c] = clk_div4_root;
    s_phase[c] = div_phase;
    s_core_reset[c] = core_reset;
    s_block_reset[c] = dut.block_reset;
    s_div2_reset[c] = div2_reset;
    s_div4_reset[c] = div4_reset;
    s_axil_reset[c] = axil_reset;
    s_core_in_reset_div2[c] = core_in_reset_div2;
    s_fab_reset_div4[c] = fab_reset_div4;
    s_fab_reset_core[c] = fab_reset_core;
    s_div2_output[c] = div2_output;
    s_div4_output[c] = div4_output;
  endfunction

  always @(negedge clk_core) begin
    if (!scan_mode && cycle < DEPTH) sample(cycle);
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

  // The divider flops are kit cells whose state sits in a primitive, so each is given one edge of its
  // own on the model's internal clock and data nets. Called just after a falling edge. A divided
  // clock that rises here clocks its domain, which the caller writes again.
  task automatic load_divider_flops(input logic div2, input logic div4);
    if (div2) force dut.u_div2_flop.u_dff.int_fwire_d = 1'b1;
    else force dut.u_div2_flop.u_dff.int_fwire_d = 1'b0;
    if (div4) force dut.u_div4_flop.u_dff.int_fwire_d = 1'b1;
    else force dut.u_div4_flop.u_dff.int_fwire_d = 1'b0;
    force dut.u_div2_flop.u_dff.delayed_CLK = 1'b1;
    force dut.u_div4_flop.u_dff.delayed_CLK = 1'b1;
    #0.05;
    release dut.u_div2_flop.u_dff.delayed_CLK;
    release dut.u_div4_flop.u_dff.delayed_CLK;
    release dut.u_div2_flop.u_dff.int_fwire_d;
    release dut.u_div4_flop.u_dff.int_fwire_d;
    #0.05;
  endtask

  function automatic bit rises(input logic earlier, input logic later);
    return earlier === 1'b0 && later === 1'b1;
  endfunction

  // first rise of a divided clock on edge first or later, 0 when none up to edge last
  function automatic int first_div2_rise(input int first, input int last);
    for (int c = first; c <= last; c++) begin
      if (rises(s_div2[c - 1], s_div2[c])) return c;
    end
    return 0;
  endfunction

  function automatic int first_div4_rise(input int first, input int last);
    for (int c = first; c <= last; c++) begin
      if (rises(s_div4[c - 1], s_div4[c])) return c;
    end
    return 0;
  endfunction

  // the divided clocks follow div_phase in every running cycle
  task automatic check_running(input int first, input int last, input string name);
    for (int c = first; c <= last; c++) begin
      check(s_phase[c] === 2'(s_phase[c - 1] + 2'd1), $sformatf("%s, cycle %0d: div_phase %0d after %0d", name, c, s_phase[c], s_phase[c - 1]));
      check(s_div2[c] === ~s_phase[c][0], $sformatf("%s, cycle %0d: clk_div2 %b in phase %0d", name, c, s_div2[c], s_phase[c]));
      check(s_div4[c] === ~s_phase[c][1], $sformatf("%s, cycle %0d: clk_div4 %b in phase %0d", name, c, s_div4[c], s_phase[c]));
    end
  endtask

  // a register that must be high in cycles first to last
  task automatic check_high(input logic samples [DEPTH], input int first, input int last, input string name, input string what);
    for (int c = first; c <= last; c++) begin
      check(samples[c] === 1'b1, $sformatf("%s, cycle %0d: %s %b", name, c, what, samples[c]));
    end
  endtask

  task automatic check_low(input logic samples [DEPTH], input int first, input int last, input string name, input string what);
    for (int c = first; c <= last; c++) begin
      check(samples[c] === 1'b0, $sformatf("%s, cycle %0d: %s %b", name, c, what, samples[c]));
    end
  endtask

  // Release table, cycle j counted from edge r, the first to sample rst_div_n high. Cycle 0 still
  // counts. After a one-cycle pulse, div4_reset and fab_reset_div4 in two phases and
  // core_in_reset_div2 in two others are first set at the restart, so cycles 0 and 1 of those rows
  // are left out.
  task automatic check_release(input int release_edge, input string name, input bit one_cycle = 1'b0);
    for (int j = 0; j <= 12; j++) begin
      int   c;
      logic want_div2;
      logic want_div4;
      int   want_phase;
      string at;
      c = release_edge + j;
      at = $sformatf("%s, release cycle %0d", name, j);
      if (j == 0) begin
        check_running(c, c, at);
      end else begin
        want_div2 = (j >= 2) && (j % 2 == 0);
        want_div4 = (j >= 2) && ((j - 2) % 4 < 2);
        want_phase = (j >= 2) ? (j - 2) % 4 : 0;
        check(s_div2[c] === want_div2, $sformatf("%s: clk_div2 %b", at, s_div2[c]));
        check(s_div4[c] === want_div4, $sformatf("%s: clk_div4 %b", at, s_div4[c]));
        check(s_phase[c] === 2'(want_phase), $sformatf("%s: div_phase %0d", at, s_phase[c]));
      end
      check(s_block_reset[c] === (j < 3), $sformatf("%s: block reset %b", at, s_block_reset[c]));
      check(s_div2_reset[c] === (j < 4), $sformatf("%s: div2_reset %b", at, s_div2_reset[c]));
      check(s_axil_reset[c] === (j < 4), $sformatf("%s: axil_reset %b", at, s_axil_reset[c]));
      check(s_core_reset[c] === (j < 6), $sformatf("%s: core_reset %b", at, s_core_reset[c]));
      check(s_fab_reset_core[c] === (j < 6), $sformatf("%s: fab_reset_core %b", at, s_fab_reset_core[c]));
      if (one_cycle && j < 2) continue;
      check(s_div4_reset[c] === (j < 6), $sformatf("%s: div4_reset %b", at, s_div4_reset[c]));
      check(s_fab_reset_div4[c] === (j < 6), $sformatf("%s: fab_reset_div4 %b", at, s_fab_reset_div4[c]));
      check(s_core_in_reset_div2[c] === (j < 8), $sformatf("%s: core_in_reset_div2 %b", at, s_core_in_reset_div2[c]));
    end
  endtask

  task automatic release_div(output int release_edge);
    rst_div_n = 1'b1;
    release_edge = cycle + 1;
    next_cycle(16);
  endtask

  // rst_div_n first sampled low on edge a and last on edge r - 1, from a running divider
  task automatic check_assertion(input int a, input int r, input string name);
    int div2_edge;
    int div4_edge;
    int div2_next;
    int div4_next;
    int block_edge;
    check_running(a, r, name);
    check_low(s_core_reset, a - 1, a - 1, name, "core_reset");
    check_high(s_core_reset, a, r, name, "core_reset");
    check_high(s_fab_reset_core, a, r, name, "fab_reset_core");

    // the block reset loads on edges into phase 1 or 3
    block_edge = s_phase[a][0] ? a : a + 1;
    check_low(s_block_reset, a - 1, block_edge - 1, name, "block reset");
    check_high(s_block_reset, block_edge, r, name, "block reset");

    div2_edge = first_div2_rise(a, r + 2);
    div4_edge = first_div4_rise(a, r + 2);
    check(div2_edge != 0 && div2_edge <= a + 1, $sformatf("%s: first clk_div2 edge on edge a + %0d", name, div2_edge - a));
    check(div4_edge != 0 && div4_edge <= a + 3, $sformatf("%s: first clk_div4 edge on edge a + %0d", name, div4_edge - a));
    check_low(s_div2_reset, a - 1, div2_edge - 1, name, "div2_reset");
    check_low(s_axil_reset, a - 1, div2_edge - 1, name, "axil_reset");
    check_high(s_div2_reset, div2_edge, r, name, "div2_reset");
    check_high(s_axil_reset, div2_edge, r, name, "axil_reset");
    check_low(s_div4_reset, a - 1, div4_edge - 1, name, "div4_reset");
    check_low(s_fab_reset_div4, a - 1, div4_edge - 1, name, "fab_reset_div4");
    check_high(s_div4_reset, div4_edge, r, name, "div4_reset");
    check_high(s_fab_reset_div4, div4_edge, r, name, "fab_reset_div4");
    check_high(s_core_in_reset_div2, div2_edge + 2, r, name, "core_in_reset_div2");

    // the registers behind each reset drop on the next edge of their clock
    div2_next = first_div2_rise(div2_edge + 1, r + 4);
    div4_next = first_div4_rise(div4_edge + 1, r + 6);
    check_high(s_div2_output, a - 1, div2_next - 1, name, "clk_div2 output");
    check_low(s_div2_output, div2_next, r + 2, name, "clk_div2 output");
    check_high(s_div4_output, a - 1, div4_next - 1, name, "clk_div4 output");
    check_low(s_div4_output, div4_next, r + 2, name, "clk_div4 output");
  endtask

  // Start-state case, run with +start_states: every state of the unit's flops, rst_div_n low from
  // power-up and released on edge START_RELEASE. Runs that reach the same state after edge 1 go on
  // identically, since the inputs are the same, so each such state is run to the end once and its
  // result reused, unless +start_states_full asks for every run in full.
  localparam int START_RELEASE = 12;
  localparam int START_END = START_RELEASE + 12;
  localparam int RESET_REGISTERS = 10;
  localparam int START_FLOPS = 22;
  localparam int START_REPORTS = 10;

  typedef logic [START_FLOPS-1:0] unit_state_t;

  string reset_names [RESET_REGISTERS] = '{"fab_reset_div4", "div4_reset", "core_in_reset_div2", "axil_reset", "div2_reset",
                                           "core_reset_cross", "divider_reset", "block_reset", "fab_reset_core", "core_reset"};

  function automatic logic [RESET_REGISTERS-1:0] reset_registers();
    return {dut.core_reset, dut.fab_reset_core, dut.block_reset, dut.divider_reset, dut.core_reset_cross,
            dut.div2_reset, dut.axil_reset, dut.core_in_reset_div2, dut.div4_reset, dut.fab_reset_div4};
  endfunction

  // every flop of the unit
  function automatic unit_state_t unit_state();
    return {dut.div_low_history, dut.div_stopped, dut.div_first_lap, dut.phase, dut.u_div2_flop.q, dut.u_div4_flop.q,
            dut.reset_hold, reset_registers(), dut.fab_reset_seen};
  endfunction

  task automatic load_unit_state(input unit_state_t state);
    logic [2:0] history;
    logic       stopped;
    logic       first_lap;
    logic [1:0] phase;
    logic       div2;
    logic       div4;
    logic [1:0] hold;
    logic [RESET_REGISTERS-1:0] resets;
    logic       seen;
    {history, stopped, first_lap, phase, div2, div4, hold, resets, seen} = state;
    if (dut.u_div2_flop.q !== div2 || dut.u_div4_flop.q !== div4) load_divider_flops(div2, div4);
    dut.div_low_history = history;
    dut.div_stopped = stopped;
    dut.div_first_lap = first_lap;
    dut.phase = phase;
    dut.reset_hold = hold;
    {dut.core_reset, dut.fab_reset_core, dut.block_reset, dut.divider_reset, dut.core_reset_cross,
     dut.div2_reset, dut.axil_reset, dut.core_in_reset_div2, dut.div4_reset, dut.fab_reset_div4} = resets;
    dut.fab_reset_seen = seen;
    div2_output = 1'b1;
    div4_output = 1'b1;
  endtask

  // what a run shows from edge 1 on; edges and cycles are counted from power-up
  typedef struct {
    int rise_div2 [2];
    int rise_div4 [2];
    int last_low [RESET_REGISTERS];
    int last_high_div2_output;
    int last_high_div4_output;
    unit_state_t final_state;
    bit failed;
  } start_run_t;

  int start_failures = 0;
  int start_failed_states = 0;

  task automatic start_fail(input unit_state_t state, input string message);
    start_failures++;
    if (start_failures <= START_REPORTS) $error("start state %h: %s", state, message);
  endtask

  // from the middle of cycle 1 to the end of the release table
  task automatic run_start_state(input unit_state_t state, output start_run_t run);
    logic       div2 [START_END + 1];
    logic       div4 [START_END + 1];
    logic [1:0] phase [START_END + 1];
    logic [RESET_REGISTERS-1:0] resets [START_END + 1];
    logic       div2_out [START_END + 1];
    logic       div4_out [START_END + 1];
    int         failures;
    failures = start_failures;

    for (int c = 1; c <= START_END; c++) begin
      if (c > 1) @(negedge clk_core);
      div2[c] = clk_div2_root;
      div4[c] = clk_div4_root;
      phase[c] = div_phase;
      resets[c] = reset_registers();
      div2_out[c] = div2_output;
      div4_out[c] = div4_output;
      if (c == START_RELEASE - 1) rst_div_n = 1'b1;
    end

    run.rise_div2 = '{0, 0};
    run.rise_div4 = '{0, 0};
    run.last_low = '{default: 0};
    run.last_high_div2_output = 0;
    run.last_high_div4_output = 0;
    for (int c = 2; c < START_RELEASE; c++) begin
      if (rises(div2[c - 1], div2[c])) begin
        if (run.rise_div2[0] == 0) run.rise_div2[0] = c;
        else if (run.rise_div2[1] == 0) run.rise_div2[1] = c;
      end
      if (rises(div4[c - 1], div4[c])) begin
        if (run.rise_div4[0] == 0) run.rise_div4[0] = c;
        else if (run.rise_div4[1] == 0) run.rise_div4[1] = c;
      end
    end
    for (int c = 1; c < START_RELEASE; c++) begin
      for (int i = 0; i < RESET_REGISTERS; i++) begin
        if (resets[c][i] !== 1'b1) run.last_low[i] = c;
      end
      if (div2_out[c] !== 1'b0) run.last_high_div2_output = c;
      if (div4_out[c] !== 1'b0) run.last_high_div4_output = c;
    end

    // from edge 2 the sequencer counts, through cycle 0 of the release table
    for (int c = 2; c <= START_RELEASE; c++) begin
      if (phase[c] !== 2'(phase[c - 1] + 2'd1) || div2[c] !== ~phase[c][0] || div4[c] !== ~phase[c][1])
        start_fail(state, $sformatf("cycle %0d: div_phase %0d after %0d, clk_div2 %b, clk_div4 %b", c, phase[c], phase[c - 1], div2[c], div4[c]));
    end

    for (int j = 0; j <= 12; j++) begin
      int c;
      logic [RESET_REGISTERS-1:0] want;
      c = START_RELEASE + j;
      if (j > 0) begin
        if (div2[c] !== ((j >= 2) && (j % 2 == 0)) || div4[c] !== ((j >= 2) && ((j - 2) % 4 < 2)) ||
            phase[c] !== 2'((j >= 2) ? (j - 2) % 4 : 0))
          start_fail(state, $sformatf("release cycle %0d: clk_div2 %b, clk_div4 %b, div_phase %0d", j, div2[c], div4[c], phase[c]));
      end
      // the divider reset and the copy of core_reset are not in the table, and the final state covers them
      want = {j < 6, j < 6, j < 3, 1'b0, 1'b0, j < 4, j < 4, j < 8, j < 6, j < 6};
      for (int i = 0; i < RESET_REGISTERS; i++) begin
        if (i != 5 && i != 6 && resets[c][i] !== want[i])
          start_fail(state, $sformatf("release cycle %0d: %s %b", j, reset_names[i], resets[c][i]));
      end
    end
    run.final_state = unit_state();
    run.failed = start_failures != failures;
  endtask

  int worst_div2_rise = 0;
  int worst_div4_rise = 0;
  int worst_high [RESET_REGISTERS] = '{default: 0};
  unit_state_t worst_div2_state;
  unit_state_t worst_div4_state;
  unit_state_t worst_high_state [RESET_REGISTERS];

  task automatic judge_start_state(input unit_state_t state, input bit div2_on_edge_1, input bit div4_on_edge_1, input start_run_t run);
    int div2_first;
    int div2_second;
    int div4_first;
    int div4_second;
    logic [RESET_REGISTERS-1:0] power_up;
    power_up = state[RESET_REGISTERS:1];

    div2_first = div2_on_edge_1 ? 1 : run.rise_div2[0];
    div2_second = div2_on_edge_1 ? run.rise_div2[0] : run.rise_div2[1];
    div4_first = div4_on_edge_1 ? 1 : run.rise_div4[0];
    div4_second = div4_on_edge_1 ? run.rise_div4[0] : run.rise_div4[1];
    if (div2_first == 0 || div2_first > 3) start_fail(state, $sformatf("first clk_div2 edge on core edge %0d", div2_first));
    if (div4_first == 0 || div4_first > 5) start_fail(state, $sformatf("first clk_div4 edge on core edge %0d", div4_first));

    // each domain's resets from its first edge, and its output from the next, until the release
    if (div2_first != 0 && run.last_low[4] >= div2_first) start_fail(state, $sformatf("div2_reset low in cycle %0d, after the first clk_div2 edge", run.last_low[4]));
    if (div2_first != 0 && run.last_low[3] >= div2_first) start_fail(state, $sformatf("axil_reset low in cycle %0d, after the first clk_div2 edge", run.last_low[3]));
    if (div4_first != 0 && run.last_low[1] >= div4_first) start_fail(state, $sformatf("div4_reset low in cycle %0d, after the first clk_div4 edge", run.last_low[1]));
    if (div4_first != 0 && run.last_low[0] >= div4_first) start_fail(state, $sformatf("fab_reset_div4 low in cycle %0d, after the first clk_div4 edge", run.last_low[0]));
    if (div2_second == 0 || run.last_high_div2_output >= div2_second)
      start_fail(state, $sformatf("clk_div2 output high in cycle %0d, second clk_div2 edge %0d", run.last_high_div2_output, div2_second));
    if (div4_second == 0 || run.last_high_div4_output >= div4_second)
      start_fail(state, $sformatf("clk_div4 output high in cycle %0d, second clk_div4 edge %0d", run.last_high_div4_output, div4_second));

    // a clock that has not risen by the release counts as rising on it
    if (div2_first == 0) div2_first = START_RELEASE;
    if (div4_first == 0) div4_first = START_RELEASE;
    if (div2_first > worst_div2_rise) begin
      worst_div2_rise = div2_first;
      worst_div2_state = state;
    end
    if (div4_first > worst_div4_rise) begin
      worst_div4_rise = div4_first;
      worst_div4_state = state;
    end
    for (int i = 0; i < RESET_REGISTERS; i++) begin
      int high_from;
      high_from = (run.last_low[i] != 0) ? run.last_low[i] + 1 : (power_up[i] === 1'b1 ? 0 : 1);
      if (high_from > worst_high[i]) begin
        worst_high[i] = high_from;
        worst_high_state[i] = state;
      end
    end
  endtask

  task automatic run_start_states();
    start_run_t runs [logic [START_FLOPS+1:0]];
    bit full;
    longint states;
    unit_state_t final_state;
    full = $test$plusargs("start_states_full");
    states = 0;
    @(negedge clk_core);
    for (longint s = 0; s < (64'd1 << START_FLOPS); s++) begin
      unit_state_t state;
      logic [START_FLOPS+1:0] after_first;
      logic div2_start;
      logic div4_start;
      bit div2_on_edge_1;
      bit div4_on_edge_1;
      start_run_t run;
      int failures;
      failures = start_failures;
      state = unit_state_t'(s);
      rst_div_n = 1'b0;
      load_unit_state(state);
      if (unit_state() !== state) $fatal(1, "start state %h loaded as %h", state, unit_state());
      div2_start = clk_div2_root;
      div4_start = clk_div4_root;
      @(negedge clk_core);
      div2_on_edge_1 = rises(div2_start, clk_div2_root);
      div4_on_edge_1 = rises(div4_start, clk_div4_root);
      after_first = {unit_state(), div2_output, div4_output};
      if (!full && runs.exists(after_first)) begin
        run = runs[after_first];
      end else begin
        run_start_state(state, run);
        runs[after_first] = run;
      end
      if (s == 0) final_state = run.final_state;
      if (run.final_state !== final_state) start_fail(state, $sformatf("state %h after the release table, %h from state 0", run.final_state, final_state));
      judge_start_state(state, div2_on_edge_1, div4_on_edge_1, run);
      if (run.failed || start_failures != failures) start_failed_states++;
      states++;
    end

    $display("start states: %0d flops, %0d states, %0d states after edge 1 run to the end", START_FLOPS, states, runs.num());
    $display("start states: first clk_div2 edge on core edge %0d at the latest (state %h)", worst_div2_rise, worst_div2_state);
    $display("start states: first clk_div4 edge on core edge %0d at the latest (state %h)", worst_div4_rise, worst_div4_state);
    for (int i = RESET_REGISTERS - 1; i >= 0; i--) begin
      $display("start states: %s high to the release from core edge %0d at the latest (state %h)", reset_names[i], worst_high[i], worst_high_state[i]);
    end
    if (start_failures != 0) begin
      errors += start_failures;
      $error("start states: %0d of %0d states failed, %0d checks", start_failed_states, states, start_failures);
    end
  endtask

  int release_edge;
  int assert_edge;
  int pulse_edge;
  int first;

  // The sequencer powers up stopped, with every sample of rst_div_n low and phase 0, which is how the
  // earlier design looked once its running cycles were over. The divided domains are left unknown.
  initial begin
    load_divider_flops(1'b0, 1'b0);
    dut.div_stopped = 1'b1;
    dut.div_low_history = '1;
    dut.phase = 2'd0;
    #0.1;
    sample(0);
  end

  initial begin
    // power-up with rst_div_n low: the count starts on edge 1, clk_div4 rises there and clk_div2 on edge 2
    next_cycle(30);
    check_running(1, 29, "power-up");
    check(s_phase[1] === 2'd1, $sformatf("power-up: div_phase %0d in cycle 1", s_phase[1]));
    check(first_div4_rise(1, 29) == 1, $sformatf("power-up: first clk_div4 edge on core edge %0d", first_div4_rise(1, 29)));
    check(first_div2_rise(1, 29) == 2, $sformatf("power-up: first clk_div2 edge on core edge %0d", first_div2_rise(1, 29)));
    check_high(s_core_reset, 1, 29, "power-up", "core_reset");
    check_high(s_fab_reset_core, 1, 29, "power-up", "fab_reset_core");
    check_high(s_block_reset, 1, 29, "power-up", "block reset");
    check_high(s_div4_reset, 1, 29, "power-up", "div4_reset");
    check_high(s_fab_reset_div4, 1, 29, "power-up", "fab_reset_div4");
    check_high(s_div2_reset, 2, 29, "power-up", "div2_reset");
    check_high(s_axil_reset, 2, 29, "power-up", "axil_reset");
    check_high(s_core_in_reset_div2, 2, 29, "power-up", "core_in_reset_div2");
    check_low(s_div4_output, 5, 29, "power-up", "clk_div4 output");
    check_low(s_div2_output, 4, 29, "power-up", "clk_div2 output");
    release_div(release_edge);
    check_release(release_edge, "power-up");

    // rst_div_n asserted in each phase, with the divided clocks running through it
    for (int k = 0; k < 4; k++) begin
      string name;
      name = $sformatf("assertion in phase %0d", k);
      next_cycle(5);
      wait_phase(2'(k));
      rst_div_n = 1'b0;
      assert_edge = cycle + 1;
      next_cycle(16);
      release_div(release_edge);
      check_assertion(assert_edge, release_edge, name);
      check_release(release_edge, name);
    end

    // one-cycle rst_div_n pulse in each phase
    for (int k = 0; k < 4; k++) begin
      string name;
      name = $sformatf("rst_div_n pulse in phase %0d", k);
      next_cycle(9);
      wait_phase(2'(k));
      rst_div_n = 1'b0;
      pulse_edge = cycle + 1;
      next_cycle(1);
      release_div(release_edge);
      check_assertion(pulse_edge, release_edge, name);
      check_release(release_edge, name, 1'b1);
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
      check_running(first + 1, cycle - 1, $sformatf("rst_core_n pulse in phase %0d", k));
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

    if ($test$plusargs("start_states")) run_start_states();

    // shift: every root follows scan_clk, and the dividers step on it
    rst_div_n = 1'b1;
    next_cycle(20);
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
