`timescale 1ns / 1ps

module scan_shift_tb;

  logic         clk_core = 1'b0;
  logic         scan_clk = 1'b0;
  logic         scan_mode = 1'b1;
  logic         scan_en = 1'b1;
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
  logic         ll_tx_ready = 1'b0;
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
  logic         fab_rx_ready = 1'b0;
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
  logic         axil_bready = 1'b0;
  logic [11:0]  axil_araddr = '0;
  logic         axil_arvalid = 1'b0;
  logic         axil_arready;
  logic [31:0]  axil_rdata;
  logic [1:0]   axil_rresp;
  logic         axil_rvalid;
  logic         axil_rready = 1'b0;

  moonstone_tl dut (.*);

  // one scan_in word for each scan_clk edge, from +stimulus
  logic [15:0] words[];
  int cycles = 0;
  string stimulus;

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus) || !$value$plusargs("cycles=%d", cycles) || cycles <= 0) begin
      $display("scan_shift: no stimulus");
      $fatal(1);
    end
    words = new[cycles];
    $readmemh(stimulus, words);

    // clk_core is held low, and every reset stays asserted
    for (int edge_index = 0; edge_index < cycles; edge_index++) begin
      scan_in = words[edge_index];
      #5 scan_clk = 1'b1;
      #5 scan_clk = 1'b0;
      $display("scan_shift: out %0d %b", edge_index + 1, scan_out);
    end
    $display("scan_shift: shifted %0d", cycles);
    $finish;
  end

endmodule
