module mtl_packer_stream (
  input  logic               clk,
  input  logic               reset,

  // read data, captured in the cycle it is valid
  input  logic               capture,
  input  logic [1:0]         capture_bank,
  input  logic [3:0][127:0]  bank_rdata,

  // rotate stage
  input  logic               advance,
  input  logic               load,
  input  logic [1:0]         rotation,
  input  logic               header_prev,
  input  logic               header_cur,
  input  logic [31:0]        header,

  output logic [2:0][31:0]   prev_words,
  output logic [3:0][31:0]   cur_words
);

  // Three entries hold the reads that are still in flight when a stall
  // freezes the rotate stage, so the banks never have to be read again.
  logic [2:0][127:0]  hold;
  logic [1:0]         write_ptr;
  logic [1:0]         read_ptr;
  logic               take;

  assign take = advance && load;

  always_ff @(posedge clk) begin
    if (capture) begin
      hold[write_ptr] <= bank_rdata[capture_bank];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_ptr <= 2'd0;
      read_ptr <= 2'd0;
    end else begin
      if (capture) begin
        write_ptr <= (write_ptr == 2'd2) ? 2'd0 : write_ptr + 2'd1;
      end
      if (take) begin
        read_ptr <= (read_ptr == 2'd2) ? 2'd0 : read_ptr + 2'd1;
      end
    end
  end

  // rotate the segment to its slot position
  logic [3:0][31:0]  segment;
  logic [3:0][31:0]  rotated;

  always_comb begin
    segment = '0;
    for (int k = 0; k < 3; k++) begin
      if (read_ptr == 2'(k)) begin
        segment = hold[k];
      end
    end
  end

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      rotated[q] = segment[2'(q) - rotation];
    end
  end

  // previous and current segment, the header enters as either
  always_ff @(posedge clk) begin
    if (advance) begin
      for (int q = 0; q < 3; q++) begin
        prev_words[q] <= header_prev ? header : cur_words[q];
      end
      if (load) begin
        cur_words <= rotated;
      end else if (header_cur) begin
        cur_words <= {4{header}};
      end
    end
  end

endmodule
