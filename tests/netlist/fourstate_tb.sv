`timescale 1ns / 1ps

module fourstate_tb;

  logic         clk_core = 1'b0;
  logic         scan_clk = 1'b0;
  logic         scan_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  logic         rst_div_n = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         fab_rst_n = 1'b0;
  logic         axil_aresetn = 1'b0;
  logic [1:0]   div_phase;

  logic [127:0] ll_tx_data;
  logic [3:0]   ll_tx_fill;
  logic [3:0]   ll_tx_head;
  logic         ll_tx_valid;
  logic         ll_tx_ready = 1'b1;
  logic [127:0] ll_rx_data = '0;
  logic [3:0]   ll_rx_fill = '0;
  logic [3:0]   ll_rx_head = '0;
  logic         ll_rx_valid = 1'b0;
  logic         ll_rx_ready;

  logic [511:0] fab_tx_data = '0;
  logic         fab_tx_valid = 1'b0;
  logic         fab_tx_ready;
  logic [3:0]   fab_tx_start = '0;
  logic [7:0]   fab_tx_offset = '0;
  logic [43:0]  fab_tx_hopid = '0;
  logic [35:0]  fab_tx_length = '0;
  logic [15:0]  fab_tx_pdf = '0;
  logic [3:0]   fab_tx_credit_valid;
  logic [43:0]  fab_tx_credit_hopid;
  logic [31:0]  fab_tx_credit_count;
  logic [511:0] fab_rx_data;
  logic         fab_rx_valid;
  logic         fab_rx_ready = 1'b1;
  logic [3:0]   fab_rx_start;
  logic [7:0]   fab_rx_offset;
  logic [43:0]  fab_rx_hopid;
  logic [35:0]  fab_rx_length;
  logic [15:0]  fab_rx_pdf;

  logic [11:0]  axil_awaddr = '0;
  logic         axil_awvalid = 1'b0;
  logic         axil_awready;
  logic [31:0]  axil_wdata = '0;
  logic [3:0]   axil_wstrb = '0;
  logic         axil_wvalid = 1'b0;
  logic         axil_wready;
  logic [1:0]   axil_bresp;
  logic         axil_bvalid;
  logic         axil_bready = 1'b1;
  logic [11:0]  axil_araddr = '0;
  logic         axil_arvalid = 1'b0;
  logic         axil_arready;
  logic [31:0]  axil_rdata;
  logic [1:0]   axil_rresp;
  logic         axil_rvalid;
  logic         axil_rready = 1'b1;

  moonstone_tl dut (.*);

  always #0.5 clk_core = ~clk_core;

  int hold_cycles = 32;
  int settle_cycles = 16;
  int check_cycles = 400;
  int report_limit = 5;

  // misses by port
  string names[$];
  int misses[string];
  int first_miss[string];

  task automatic miss(string name, string value, int cycle);
    if (!misses.exists(name)) begin
      names.push_back(name);
      misses[name] = 0;
      first_miss[name] = cycle;
    end
    misses[name]++;
    if (misses[name] <= report_limit) $display("fourstate: cycle %0d %s = %s", cycle, name, value);
  endtask

  // every control output, and each data bus in a cycle in which its valid is high
  task automatic check_ports(int cycle);
    if ($isunknown(ll_tx_valid)) miss("ll_tx_valid", $sformatf("%b", ll_tx_valid), cycle);
    if ($isunknown(ll_rx_ready)) miss("ll_rx_ready", $sformatf("%b", ll_rx_ready), cycle);
    if ($isunknown(fab_tx_ready)) miss("fab_tx_ready", $sformatf("%b", fab_tx_ready), cycle);
    if ($isunknown(fab_rx_valid)) miss("fab_rx_valid", $sformatf("%b", fab_rx_valid), cycle);
    if ($isunknown(fab_tx_credit_valid)) miss("fab_tx_credit_valid", $sformatf("%b", fab_tx_credit_valid), cycle);
    if ($isunknown(axil_awready)) miss("axil_awready", $sformatf("%b", axil_awready), cycle);
    if ($isunknown(axil_wready)) miss("axil_wready", $sformatf("%b", axil_wready), cycle);
    if ($isunknown(axil_arready)) miss("axil_arready", $sformatf("%b", axil_arready), cycle);
    if ($isunknown(axil_bvalid)) miss("axil_bvalid", $sformatf("%b", axil_bvalid), cycle);
    if ($isunknown(axil_rvalid)) miss("axil_rvalid", $sformatf("%b", axil_rvalid), cycle);
    if ($isunknown(div_phase)) miss("div_phase", $sformatf("%b", div_phase), cycle);

    if (ll_tx_valid === 1'b1) begin
      if ($isunknown(ll_tx_fill)) miss("ll_tx_fill", $sformatf("%b", ll_tx_fill), cycle);
      if ($isunknown(ll_tx_head)) miss("ll_tx_head", $sformatf("%b", ll_tx_head), cycle);
      if ($isunknown(ll_tx_data)) miss("ll_tx_data", $sformatf("%h", ll_tx_data), cycle);
    end
    if (axil_bvalid === 1'b1 && $isunknown(axil_bresp)) miss("axil_bresp", $sformatf("%b", axil_bresp), cycle);
    if (axil_rvalid === 1'b1) begin
      if ($isunknown(axil_rresp)) miss("axil_rresp", $sformatf("%b", axil_rresp), cycle);
      if ($isunknown(axil_rdata)) miss("axil_rdata", $sformatf("%h", axil_rdata), cycle);
    end
    if (fab_rx_valid === 1'b1 && $isunknown(fab_rx_start)) miss("fab_rx_start", $sformatf("%b", fab_rx_start), cycle);
    for (int r = 0; r < 4; r++) begin
      if (fab_tx_credit_valid[r] === 1'b1) begin
        if ($isunknown(fab_tx_credit_hopid[11*r +: 11]))
          miss($sformatf("fab_tx_credit_hopid[%0d]", r), $sformatf("%h", fab_tx_credit_hopid[11*r +: 11]), cycle);
        if ($isunknown(fab_tx_credit_count[8*r +: 8]))
          miss($sformatf("fab_tx_credit_count[%0d]", r), $sformatf("%h", fab_tx_credit_count[8*r +: 8]), cycle);
      end
    end
  endtask

  function automatic bit any_unknown();
    return $isunknown({ll_tx_valid, ll_rx_ready, fab_tx_ready, fab_rx_valid, fab_tx_credit_valid, axil_awready,
                       axil_wready, axil_arready, axil_bvalid, axil_rvalid, div_phase});
  endfunction

  int cycle = -1000;
  int known_from;
  int credit_cycles = 0;
  int tx_valid_cycles = 0;
  int access_cycle = 40;

  // control-port master, reading ID, writing CTRL with its reset value and reading it back.
  // clk_div2 rises after the core cycles with div_phase 1 or 3, so a handshake seen at the falling
  // edge of such a cycle completes at the next rising edge.
  typedef enum {WAIT, READ, READ_DATA, WRITE, WRITE_RESPONSE, DONE} master_step_t;
  master_step_t step = WAIT;
  logic [11:0] reads[$] = '{12'h000, 12'h008};
  int accesses = 0;
  bit edge_next;
  bit address_taken;
  bit data_taken;

  always @(negedge clk_core) begin
    edge_next = div_phase === 2'd1 || div_phase === 2'd3;
    case (step)
      WAIT: if (cycle >= access_cycle) begin
        axil_araddr = reads.pop_front();
        axil_arvalid = 1'b1;
        step = READ;
      end
      READ: if (edge_next && axil_arready === 1'b1) step = READ_DATA;
      READ_DATA: begin
        axil_arvalid = 1'b0;
        if (edge_next && axil_rvalid === 1'b1) begin
          $display("fourstate: read 0x%03h = 0x%08h response %b at cycle %0d", axil_araddr, axil_rdata, axil_rresp, cycle);
          accesses++;
          if (accesses == 1) begin
            axil_awaddr = 12'h008;
            axil_wdata = 32'h3;
            axil_wstrb = 4'hf;
            axil_awvalid = 1'b1;
            axil_wvalid = 1'b1;
            step = WRITE;
          end else begin
            step = DONE;
          end
        end
      end
      WRITE: begin
        if (address_taken) axil_awvalid = 1'b0;
        if (data_taken) axil_wvalid = 1'b0;
        address_taken = axil_awvalid && edge_next && axil_awready === 1'b1;
        data_taken = axil_wvalid && edge_next && axil_wready === 1'b1;
        if (!axil_awvalid && !axil_wvalid) step = WRITE_RESPONSE;
      end
      WRITE_RESPONSE: if (edge_next && axil_bvalid === 1'b1) begin
        $display("fourstate: write 0x%03h response %b at cycle %0d", axil_awaddr, axil_bresp, cycle);
        accesses++;
        axil_araddr = reads.pop_front();
        axil_arvalid = 1'b1;
        step = READ;
      end
      default: ;
    endcase
  end

  initial begin
    void'($value$plusargs("hold_cycles=%d", hold_cycles));
    void'($value$plusargs("settle_cycles=%d", settle_cycles));
    void'($value$plusargs("check_cycles=%d", check_cycles));
    known_from = -hold_cycles + 1;

    // every reset low from the start and released together on a falling edge, at the end of cycle 0.
    // Cycle n is sampled at the falling edge after the nth rising edge that sees the resets high.
    cycle = -hold_cycles;
    while (cycle < settle_cycles + check_cycles - 1) begin
      @(negedge clk_core);
      cycle++;
      if (any_unknown()) known_from = cycle + 1;
      if (cycle >= settle_cycles) begin
        check_ports(cycle);
        if (fab_tx_credit_valid !== 4'b0000) credit_cycles++;
        if (ll_tx_valid === 1'b1) tx_valid_cycles++;
      end
      if (cycle == 0) begin
        rst_div_n = 1'b1;
        rst_core_n = 1'b1;
        fab_rst_n = 1'b1;
        axil_aresetn = 1'b1;
      end
    end

    foreach (names[index])
      $display("fourstate: port %s unknown in %0d cycles from cycle %0d", names[index], misses[names[index]],
               first_miss[names[index]]);
    $display("fourstate: control outputs known from cycle %0d (release at the end of cycle 0), ll_tx_valid high in %0d and credit returns in %0d of the checked cycles, %0d accesses",
             known_from, tx_valid_cycles, credit_cycles, accesses);
    $display("fourstate: checked cycles %0d to %0d, %0d ports unknown", settle_cycles,
             settle_cycles + check_cycles - 1, names.size());
    $finish;
  end

endmodule
