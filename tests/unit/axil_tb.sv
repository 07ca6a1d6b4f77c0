`timescale 1ns / 1ps

module axil_tb;
  import mtl_pkg::*;

  localparam int NUM_PATHS = 32;
  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;
  localparam logic [1:0] DECERR = 2'd3;

  logic clk_core = 1'b0;
  logic clk_div2 = 1'b0;
  logic core_reset = 1'b1;
  logic axil_reset = 1'b1;
  logic core_in_reset = 1'b1;

  always #0.5 clk_core = ~clk_core;

  initial begin
    #0.5;
    forever begin
      clk_div2 = ~clk_div2;
      #1;
    end
  end

  initial begin
    #200us;
    $fatal(1, "watchdog: axil_tb did not finish");
  end

  // the core reset as the control port sees it, one clk_div2 register later
  always @(posedge clk_div2) begin
    core_in_reset <= core_reset;
  end

  logic [11:0] axil_awaddr = '0;
  logic        axil_awvalid = 1'b0;
  logic        axil_awready;
  logic [31:0] axil_wdata = '0;
  logic [3:0]  axil_wstrb = 4'hF;
  logic        axil_wvalid = 1'b0;
  logic        axil_wready;
  logic [1:0]  axil_bresp;
  logic        axil_bvalid;
  logic        axil_bready = 1'b0;
  logic [11:0] axil_araddr = '0;
  logic        axil_arvalid = 1'b0;
  logic        axil_arready;
  logic [31:0] axil_rdata;
  logic [1:0]  axil_rresp;
  logic        axil_rvalid;
  logic        axil_rready = 1'b0;
  logic        reg_req;
  logic        reg_write;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        reg_decerr;

  mtl_axil_slave dut (
    .clk           (clk_div2),
    .reset         (axil_reset),
    .core_in_reset (core_in_reset),
    .axil_awaddr   (axil_awaddr),
    .axil_awvalid  (axil_awvalid),
    .axil_awready  (axil_awready),
    .axil_wdata    (axil_wdata),
    .axil_wstrb    (axil_wstrb),
    .axil_wvalid   (axil_wvalid),
    .axil_wready   (axil_wready),
    .axil_bresp    (axil_bresp),
    .axil_bvalid   (axil_bvalid),
    .axil_bready   (axil_bready),
    .axil_araddr   (axil_araddr),
    .axil_arvalid  (axil_arvalid),
    .axil_arready  (axil_arready),
    .axil_rdata    (axil_rdata),
    .axil_rresp    (axil_rresp),
    .axil_rvalid   (axil_rvalid),
    .axil_rready   (axil_rready),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .reg_decerr    (reg_decerr)
  );

  logic [NUM_PATHS-1:0][10:0] path_hopid;
  logic [NUM_PATHS-1:0]       path_enable;
  logic [NUM_PATHS-1:0][7:0]  tx_alloc;
  logic                       tx_enable;
  logic                       rx_enable;
  logic                       sched_grant;
  logic [PATH_W-1:0]          sched_path;
  logic                       gpkt_valid;
  logic                       gpkt_urgent;
  logic [95:0]                gpkt_data;

  mtl_scheduler #(
    .NUM_PATHS (NUM_PATHS)
  ) u_scheduler (
    .clk            (clk_core),
    .reset          (core_reset),
    .head_valid     ('0),
    .head_cost      ('0),
    .head2_valid    ('0),
    .head2_cost     ('0),
    .pkt_room       (1'b0),
    .sched_grant    (sched_grant),
    .sched_path     (sched_path),
    .rgrant_valid   (1'b0),
    .rgrant_group   (8'd0),
    .rgrant_counts  (32'd0),
    .rfree_valid    (1'b0),
    .rfree_path     ('0),
    .rfree_cost     (2'd0),
    .gpkt_valid     (gpkt_valid),
    .gpkt_urgent    (gpkt_urgent),
    .gpkt_data      (gpkt_data),
    .gpkt_take      (1'b0),
    .ll_tx_ready    (1'b1),
    .path_hopid     (path_hopid),
    .path_enable    (path_enable),
    .tx_alloc       (tx_alloc),
    .tx_enable      (tx_enable),
    .rx_enable      (rx_enable),
    .hec_error      (1'b0),
    .grant_error    (1'b0),
    .rx_drop        (1'b0),
    .fab_drop       (1'b0),
    .tx_free_blocks (9'd256),
    .rx_free_blocks (9'd256),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .reg_decerr     (reg_decerr)
  );

  int errors = 0;
  int requests = 0;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $error("%s", message);
    end
  endtask

  always @(posedge clk_core) begin
    if (reg_req && !u_scheduler.access_busy && u_scheduler.access_armed) begin
      requests++;
    end
  end

  // ready outputs stay low in reset, and no response is offered
  always @(negedge clk_div2) begin
    if (axil_reset) begin
      check(!axil_awready && !axil_wready && !axil_arready, "a ready is high in reset");
      check(!axil_bvalid && !axil_rvalid, "a response is offered in reset");
    end
  end

  // channel drivers; inputs change and readies are read at falling edges
  task automatic send_aw(input logic [11:0] addr, input int delay);
    repeat (delay) @(negedge clk_div2);
    axil_awaddr = addr;
    axil_awvalid = 1'b1;
    #0.1;
    while (!axil_awready) begin
      @(negedge clk_div2);
      #0.1;
    end
    @(negedge clk_div2);
    axil_awvalid = 1'b0;
  endtask

  task automatic send_w(input logic [31:0] data, input int delay);
    repeat (delay) @(negedge clk_div2);
    axil_wdata = data;
    axil_wstrb = 4'(delay);
    axil_wvalid = 1'b1;
    #0.1;
    while (!axil_wready) begin
      @(negedge clk_div2);
      #0.1;
    end
    @(negedge clk_div2);
    axil_wvalid = 1'b0;
  endtask

  task automatic send_ar(input logic [11:0] addr, input int delay);
    repeat (delay) @(negedge clk_div2);
    axil_araddr = addr;
    axil_arvalid = 1'b1;
    #0.1;
    while (!axil_arready) begin
      @(negedge clk_div2);
      #0.1;
    end
    @(negedge clk_div2);
    axil_arvalid = 1'b0;
  endtask

  // the response is held until taken, so it is read after a wait
  task automatic take_b(output logic [1:0] resp, input int stall);
    while (!axil_bvalid) begin
      @(negedge clk_div2);
    end
    resp = axil_bresp;
    repeat (stall) begin
      @(negedge clk_div2);
      check(axil_bvalid && axil_bresp == resp, "write response changed before it was taken");
    end
    axil_bready = 1'b1;
    @(negedge clk_div2);
    axil_bready = 1'b0;
  endtask

  task automatic take_r(output logic [1:0] resp, output logic [31:0] data, input int stall);
    while (!axil_rvalid) begin
      @(negedge clk_div2);
    end
    resp = axil_rresp;
    data = axil_rdata;
    repeat (stall) begin
      @(negedge clk_div2);
      check(axil_rvalid && axil_rresp == resp && axil_rdata == data, "read response changed before it was taken");
    end
    axil_rready = 1'b1;
    @(negedge clk_div2);
    axil_rready = 1'b0;
  endtask

  task automatic write_word(input logic [11:0] addr, input logic [31:0] data, input int aw_delay, input int w_delay, output logic [1:0] resp);
    fork
      send_aw(addr, aw_delay);
      send_w(data, w_delay);
      take_b(resp, aw_delay);
    join
  endtask

  task automatic read_word(input logic [11:0] addr, output logic [1:0] resp, output logic [31:0] data);
    fork
      send_ar(addr, 0);
      take_r(resp, data, 1);
    join
  endtask

  logic [1:0]  bresp;
  logic [1:0]  rresp;
  logic [31:0] rdata;
  int          order;
  int          write_done;
  int          read_done;
  int          requests_before;

  initial begin
    repeat (4) @(negedge clk_div2);
    core_reset = 1'b0;
    repeat (2) @(negedge clk_div2);
    axil_reset = 1'b0;
    repeat (2) @(negedge clk_div2);

    // plain accesses
    read_word(12'h000, rresp, rdata);
    check(rresp == OKAY && rdata == 32'h4D54_0100, $sformatf("ID read %0d 0x%08h", rresp, rdata));
    write_word(12'h008, 32'h1, 0, 0, bresp);
    check(bresp == OKAY, "CTRL write response");
    read_word(12'h008, rresp, rdata);
    check(rresp == OKAY && rdata == 32'h1, $sformatf("CTRL after write 0x%08h", rdata));
    check(tx_enable && !rx_enable, "CTRL outputs after write");

    // address before data, and data before address
    write_word(12'h204, 32'h0000_1122, 0, 3, bresp);
    check(bresp == OKAY, "write with data late");
    write_word(12'h208, 32'h0000_3344, 4, 0, bresp);
    check(bresp == OKAY, "write with address late");
    read_word(12'h204, rresp, rdata);
    check(rdata == 32'h0000_1122, $sformatf("PATH_ALLOC[1] 0x%08h", rdata));
    read_word(12'h208, rresp, rdata);
    check(rdata == 32'h0000_3344, $sformatf("PATH_ALLOC[2] 0x%08h", rdata));
    check(tx_alloc[1] == 8'h22 && tx_alloc[2] == 8'h44, "allocation outputs after writes");

    // unmapped addresses
    write_word(12'h00C, 32'hFFFF_FFFF, 0, 0, bresp);
    check(bresp == DECERR, $sformatf("unmapped write answered %0d", bresp));
    read_word(12'h180, rresp, rdata);
    check(rresp == DECERR, $sformatf("unmapped read answered %0d", rresp));
    read_word(12'h008, rresp, rdata);
    check(rdata == 32'h1, "an unmapped write changed CTRL");

    // a read and a write in the same cycle: the write goes first
    order = 0;
    write_done = 0;
    read_done = 0;
    fork
      send_aw(12'h110, 0);
      send_w(32'h0001_0456, 0);
      send_ar(12'h110, 0);
      begin
        take_b(bresp, 0);
        order++;
        write_done = order;
      end
      begin
        take_r(rresp, rdata, 0);
        order++;
        read_done = order;
      end
    join
    check(write_done == 1 && read_done == 2, "the read went ahead of the write");
    check(bresp == OKAY && rresp == OKAY && rdata == 32'h0001_0456, $sformatf("same-cycle read returned 0x%08h", rdata));

    // the read waits while the write has only its address
    order = 0;
    fork
      send_aw(12'h114, 0);
      send_ar(12'h114, 0);
      send_w(32'h0000_0789, 5);
      begin
        take_b(bresp, 0);
        order++;
        write_done = order;
      end
      begin
        take_r(rresp, rdata, 0);
        order++;
        read_done = order;
      end
    join
    check(write_done == 1 && read_done == 2 && rdata == 32'h0000_0789, $sformatf("read with a half-arrived write returned 0x%08h", rdata));

    // the same with only the data of the write arrived
    order = 0;
    fork
      send_w(32'h0000_03bc, 0);
      send_ar(12'h114, 0);
      send_aw(12'h114, 5);
      begin
        take_b(bresp, 0);
        order++;
        write_done = order;
      end
      begin
        take_r(rresp, rdata, 0);
        order++;
        read_done = order;
      end
    join
    check(write_done == 1 && read_done == 2 && rdata == 32'h0000_03bc, $sformatf("read with the write data waiting returned 0x%08h", rdata));

    // core domain in reset: SLVERR and no register request
    core_reset = 1'b1;
    repeat (3) @(negedge clk_div2);
    requests_before = requests;
    write_word(12'h008, 32'h0, 0, 0, bresp);
    check(bresp == SLVERR, $sformatf("write in core reset answered %0d", bresp));
    read_word(12'h000, rresp, rdata);
    check(rresp == SLVERR, $sformatf("read in core reset answered %0d", rresp));
    check(requests == requests_before && !reg_req, "a register request was made in core reset");
    core_reset = 1'b0;
    repeat (3) @(negedge clk_div2);
    read_word(12'h008, rresp, rdata);
    check(rresp == OKAY && rdata == 32'h3, $sformatf("CTRL after core reset %0d 0x%08h", rresp, rdata));

    // core reset while a read waits for the core: SLVERR, and the request is withdrawn
    fork
      send_ar(12'h000, 0);
      begin
        @(posedge reg_req);
        core_reset = 1'b1;
      end
      take_r(rresp, rdata, 0);
    join
    check(rresp == SLVERR, $sformatf("read across a core reset answered %0d", rresp));
    repeat (2) @(negedge clk_div2);
    check(!reg_req, "request still open in core reset");
    core_reset = 1'b0;
    repeat (3) @(negedge clk_div2);
    read_word(12'h000, rresp, rdata);
    check(rresp == OKAY && rdata == 32'h4D54_0100, "read after the core reset");

    // control-port reset in the middle of a write: no response, and the next access is served
    axil_bready = 1'b0;
    fork
      send_aw(12'h208, 0);
      send_w(32'h0000_5566, 0);
    join
    @(negedge clk_div2);
    axil_reset = 1'b1;
    repeat (3) @(negedge clk_div2);
    check(!axil_bvalid && !reg_req, "the write was not abandoned in reset");
    // a transfer offered in the first cycle after reset waits for ready
    axil_araddr = 12'h208;
    axil_arvalid = 1'b1;
    axil_reset = 1'b0;
    #0.1;
    while (!axil_arready) begin
      @(negedge clk_div2);
      #0.1;
    end
    @(negedge clk_div2);
    axil_arvalid = 1'b0;
    take_r(rresp, rdata, 0);
    check(rresp == OKAY, "read after the control-port reset");
    repeat (10) @(negedge clk_div2);
    check(!axil_bvalid, "the abandoned write answered late");

    // back-to-back accesses with random stalls
    for (int i = 0; i < 40; i++) begin
      logic [31:0] data;
      int p;
      p = $urandom_range(NUM_PATHS - 1);
      data = {16'd0, 8'($urandom), 8'($urandom)};
      write_word(12'h200 + 12'(4 * p), data, $urandom_range(3), $urandom_range(3), bresp);
      read_word(12'h200 + 12'(4 * p), rresp, rdata);
      check(bresp == OKAY && rresp == OKAY && rdata == data, $sformatf("PATH_ALLOC[%0d] read 0x%08h after writing 0x%08h", p, rdata, data));
    end

    if (errors != 0) begin
      $fatal(1, "axil_tb: %0d checks failed", errors);
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
