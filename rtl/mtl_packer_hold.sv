module mtl_packer_hold (
  input  logic          clk,
  input  logic          reset,

  // read data, captured in the cycle it is valid
  input  logic          capture,
  input  logic [127:0]  rdata,

  // oldest segment, removed when the slot that uses it is made
  input  logic          release_head,
  output logic [127:0]  head
);

  // Three entries hold the reads that are still in flight when a stall
  // freezes the slot pipeline, so the banks never have to be read again.
  logic [2:0][127:0]  hold;
  logic [1:0]         write_ptr;
  logic [1:0]         read_ptr;

  always_ff @(posedge clk) begin
    if (capture) begin
      hold[write_ptr] <= rdata;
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
      if (release_head) begin
        read_ptr <= (read_ptr == 2'd2) ? 2'd0 : read_ptr + 2'd1;
      end
    end
  end

  always_comb begin
    head = hold[0];
    if (read_ptr == 2'd1) begin
      head = hold[1];
    end else if (read_ptr == 2'd2) begin
      head = hold[2];
    end
  end

endmodule
