module mtl_clkgen (
  input  logic        clk_core,
  input  logic        scan_clk,
  input  logic        scan_mode,
  input  logic        scan_en,

  input  logic        rst_div_n,
  input  logic        rst_core_n,
  input  logic        fab_rst_n,
  input  logic        axil_aresetn,

  // tree roots after the scan muxes
  output logic        clk_core_root,
  output logic        clk_div2_root,
  output logic        clk_div4_root,

  output logic [1:0]  div_phase,

  // synchronous resets by domain, active high
  output logic        core_reset,
  output logic        div2_reset,
  output logic        div4_reset,
  output logic        fab_reset_div4,
  output logic        fab_reset_core,
  output logic        axil_reset,
  output logic        core_in_reset_div2
);

  // scan_en has no function here, the divider flops shift like any other
  logic unused_scan_en;
  assign unused_scan_en = scan_en;

  mtl_clock_mux u_mux_core (
    .clk_func (clk_core),
    .clk_scan (scan_clk),
    .select   (scan_mode),
    .clk_out  (clk_core_root)
  );

  // divider sequencer
  logic [2:0] div_low_history;
  logic       div_stopped;
  logic       div_first_lap;
  logic [1:0] phase;
  logic [1:0] phase_next;
  logic       held_low;
  logic       stop_now;
  logic       start_now;

  // The dividers run while rst_div_n is sampled low, whatever state the sequencer starts in, so both
  // divided domains are clocked through the reset. The release stops them for one core cycle and
  // restarts them in phase 0, which needs no remembered state either.
  assign held_low = div_low_history[0];
  assign stop_now = !held_low && div_low_history[1];
  assign start_now = !held_low && !div_low_history[1] && div_stopped;
  assign phase_next = phase + 2'd1;

  always_ff @(posedge clk_core_root) begin
    div_low_history <= {div_low_history[1:0], ~rst_div_n};
  end

  always_ff @(posedge clk_core_root) begin
    if (stop_now) begin
      div_stopped <= 1'b1;
      phase <= 2'd0;
    end else if (start_now) begin
      div_stopped <= 1'b0;
      phase <= 2'd0;
    end else begin
      div_stopped <= 1'b0;
      phase <= phase_next;
    end
  end

  always_ff @(posedge clk_core_root) begin
    if (div_stopped) begin
      div_first_lap <= 1'b1;
    end else if (phase == 2'd3) begin
      div_first_lap <= 1'b0;
    end
  end

  assign div_phase = phase;

  // divider flops
  logic div2_next;
  logic div4_next;
  logic div2_clock;
  logic div4_clock;

  always_comb begin
    if (stop_now) begin
      div2_next = 1'b0;
      div4_next = 1'b0;
    end else if (start_now) begin
      div2_next = 1'b1;
      div4_next = 1'b1;
    end else begin
      div2_next = ~phase_next[0];
      div4_next = ~phase_next[1];
    end
  end

  mtl_divider_flop u_div2_flop (
    .clk (clk_core_root),
    .d   (div2_next),
    .q   (div2_clock)
  );

  mtl_divider_flop u_div4_flop (
    .clk (clk_core_root),
    .d   (div4_next),
    .q   (div4_clock)
  );

  mtl_clock_mux u_mux_div2 (
    .clk_func (div2_clock),
    .clk_scan (scan_clk),
    .select   (scan_mode),
    .clk_out  (clk_div2_root)
  );

  mtl_clock_mux u_mux_div4 (
    .clk_func (div4_clock),
    .clk_scan (scan_clk),
    .select   (scan_mode),
    .clk_out  (clk_div4_root)
  );

  // core reset stretch
  logic [1:0] reset_hold;
  logic       divider_reset_next;
  logic       block_reset_next;
  logic       core_reset_next;
  logic       divider_reset;
  logic       block_reset;

  // rst_div_n loads the count too, so that it is known after power-up
  always_ff @(posedge clk_core_root) begin
    if (~rst_core_n || ~rst_div_n) begin
      reset_hold <= 2'd3;
    end else if (reset_hold != 2'd0) begin
      reset_hold <= reset_hold - 2'd1;
    end
  end

  // The divided domains leave reset one lap before the core domain, on their
  // second edge. The terms held in registers are gathered first and the reset
  // pins join them in the last gate, because the pins arrive late in the cycle.
  logic divider_held;
  logic block_held;
  logic core_held;
  logic pins_low;

  assign divider_held = div_stopped || (div_low_history[2:0] != 3'd0);
  assign block_held = divider_held || (reset_hold != 2'd0);
  assign core_held = block_held || (div_first_lap && (phase != 2'd3));
  assign pins_low = ~rst_div_n || ~rst_core_n;

  assign divider_reset_next = ~rst_div_n || divider_held;
  assign block_reset_next = pins_low || block_held;
  assign core_reset_next = pins_low || core_held;

  always_ff @(posedge clk_core_root) begin
    core_reset <= core_reset_next;
  end

  // resets bound for the divided domains change only on edges into phase 1 or 3, where no divided
  // clock rises, so a divided flop sees them stable for a whole core cycle and a zero-delay
  // simulation samples them as the silicon does
  logic core_reset_cross;

  always_ff @(posedge clk_core_root) begin
    if (~phase[0]) begin
      divider_reset <= divider_reset_next;
      block_reset <= block_reset_next;
      core_reset_cross <= core_reset_next;
    end
  end

  // divided domains
  // rst_div_n also reaches the domain resets directly, so that they are set on the first divided edge
  // after power-up whatever the core registers hold. The bench drives the pin away from core edges.
  always_ff @(posedge clk_div2_root) begin
    div2_reset <= block_reset || ~rst_div_n;
    // the control port stays up through a core reset, to answer SLVERR
    axil_reset <= divider_reset || ~rst_div_n || ~axil_aresetn;
    core_in_reset_div2 <= core_reset_cross;
  end

  logic fab_reset_seen;

  always_ff @(posedge clk_div4_root) begin
    div4_reset <= block_reset || ~rst_div_n;
    fab_reset_div4 <= block_reset || ~rst_div_n || ~fab_rst_n;
    fab_reset_seen <= ~fab_rst_n;
  end

  always_ff @(posedge clk_core_root) begin
    fab_reset_core <= fab_reset_seen || core_reset_next;
  end

endmodule
