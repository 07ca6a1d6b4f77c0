module mtl_axil_slave (
  input  logic         clk,
  input  logic         reset,
  input  logic         core_in_reset,

  input  logic [11:0]  axil_awaddr,
  input  logic         axil_awvalid,
  output logic         axil_awready,
  input  logic [31:0]  axil_wdata,
  input  logic [3:0]   axil_wstrb,
  input  logic         axil_wvalid,
  output logic         axil_wready,
  output logic [1:0]   axil_bresp,
  output logic         axil_bvalid,
  input  logic         axil_bready,
  input  logic [11:0]  axil_araddr,
  input  logic         axil_arvalid,
  output logic         axil_arready,
  output logic [31:0]  axil_rdata,
  output logic [1:0]   axil_rresp,
  output logic         axil_rvalid,
  input  logic         axil_rready,

  // request to the core-domain register file
  output logic         reg_req,
  output logic         reg_write,
  output logic [11:0]  reg_addr,
  output logic [31:0]  reg_wdata,
  input  logic         reg_ack,
  input  logic [31:0]  reg_rdata,
  input  logic         reg_decerr
);

  localparam logic [1:0] RESP_OKAY = 2'd0;
  localparam logic [1:0] RESP_SLVERR = 2'd2;
  localparam logic [1:0] RESP_DECERR = 2'd3;

  typedef enum logic [1:0] {
    IDLE,
    REQUEST,
    WAIT_ACK,
    RESPOND
  } state_t;

  state_t state;

  // every write carries a whole register
  logic unused_wstrb;
  assign unused_wstrb = ^axil_wstrb;

  // address and data holding
  logic        aw_held;
  logic        w_held;
  logic        ar_held;
  logic [11:0] aw_addr;
  logic [31:0] w_data;
  logic [11:0] ar_addr;
  logic        idle;

  assign idle = (state == IDLE);
  assign axil_awready = ~reset && idle && ~aw_held;
  assign axil_wready = ~reset && idle && ~w_held;
  assign axil_arready = ~reset && idle && ~ar_held;

  always_ff @(posedge clk) begin
    if (axil_awvalid && axil_awready) begin
      aw_addr <= axil_awaddr;
    end
    if (axil_wvalid && axil_wready) begin
      w_data <= axil_wdata;
    end
    if (axil_arvalid && axil_arready) begin
      ar_addr <= axil_araddr;
    end
  end

  // a write that has any part waiting goes ahead of a read
  logic start_write;
  logic start_read;

  assign start_write = idle && aw_held && w_held;
  assign start_read = idle && ar_held && ~aw_held && ~w_held;

  always_ff @(posedge clk) begin
    if (reset) begin
      aw_held <= 1'b0;
      w_held <= 1'b0;
      ar_held <= 1'b0;
    end else begin
      if (start_write) begin
        aw_held <= 1'b0;
        w_held <= 1'b0;
      end else begin
        if (axil_awvalid && axil_awready) begin
          aw_held <= 1'b1;
        end
        if (axil_wvalid && axil_wready) begin
          w_held <= 1'b1;
        end
      end
      if (start_read) begin
        ar_held <= 1'b0;
      end else if (axil_arvalid && axil_arready) begin
        ar_held <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_write) begin
      reg_write <= 1'b1;
      reg_addr <= aw_addr;
      reg_wdata <= w_data;
    end else if (start_read) begin
      reg_write <= 1'b0;
      reg_addr <= ar_addr;
    end
  end

  // register request, four-phase with the core domain
  logic [1:0] response;

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      reg_req <= 1'b0;
      axil_bvalid <= 1'b0;
      axil_rvalid <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start_write || start_read) begin
            state <= REQUEST;
          end
        end
        REQUEST: begin
          if (core_in_reset) begin
            state <= RESPOND;
            axil_bvalid <= reg_write;
            axil_rvalid <= ~reg_write;
          end else if (~reg_ack) begin
            state <= WAIT_ACK;
            reg_req <= 1'b1;
          end
        end
        WAIT_ACK: begin
          if (core_in_reset || reg_ack) begin
            state <= RESPOND;
            reg_req <= 1'b0;
            axil_bvalid <= reg_write;
            axil_rvalid <= ~reg_write;
          end
        end
        default: begin
          if ((axil_bvalid && axil_bready) || (axil_rvalid && axil_rready)) begin
            state <= IDLE;
            axil_bvalid <= 1'b0;
            axil_rvalid <= 1'b0;
          end
        end
      endcase
    end
  end

  always_comb begin
    if (core_in_reset) begin
      response = RESP_SLVERR;
    end else if (reg_decerr) begin
      response = RESP_DECERR;
    end else begin
      response = RESP_OKAY;
    end
  end

  always_ff @(posedge clk) begin
    if ((state == REQUEST && core_in_reset) || (state == WAIT_ACK && (core_in_reset || reg_ack))) begin
      axil_bresp <= response;
      axil_rresp <= response;
      axil_rdata <= (response == RESP_OKAY) ? reg_rdata : 32'd0;
    end
  end

endmodule
