module mtl_bufmgr_tx_write_queue #(
  parameter int DEPTH = 2
)
(
  input  logic                      clk,
  input  logic                      reset,

  input  logic                      push,
  input  logic                      load,
  input  logic [7:0]                push_addr,
  input  logic [127:0]              push_data,

  // the head is written when the bank has no read
  input  logic                      read_busy,
  output logic                      write_en,
  output logic [7:0]                write_addr,
  output logic [127:0]              write_data,

  output logic [$clog2(DEPTH+1)-1:0] count_next,
  output logic [$clog2(DEPTH+1)-1:0] count_kept
);

  localparam int COUNT_W = $clog2(DEPTH + 1);
  localparam int PTR_W = (DEPTH > 1) ? $clog2(DEPTH) : 1;

  logic [COUNT_W-1:0]          count;
  logic [PTR_W-1:0]            head;
  logic [PTR_W-1:0]            tail;
  logic [DEPTH-1:0][7:0]       addr;
  logic [DEPTH-1:0][127:0]     data;

  assign write_en = count != '0 && !read_busy;
  assign write_addr = addr[head];
  assign write_data = data[head];
  assign count_kept = count - (write_en ? COUNT_W'(1) : COUNT_W'(0));
  assign count_next = count_kept + (push ? COUNT_W'(1) : COUNT_W'(0));

  always_ff @(posedge clk) begin
    if (reset) begin
      count <= '0;
      head <= '0;
      tail <= '0;
    end else begin
      count <= count_next;
      if (write_en) begin
        head <= (head == PTR_W'(DEPTH - 1)) ? '0 : head + PTR_W'(1);
      end
      if (push) begin
        tail <= (tail == PTR_W'(DEPTH - 1)) ? '0 : tail + PTR_W'(1);
      end
    end
  end

  // the free tail entry is loaded whenever a push is due, and a push itself
  // only moves the tail. this keeps the pass off the enables of the data flops.
  always_ff @(posedge clk) begin
    if (load && count != COUNT_W'(DEPTH)) begin
      addr[tail] <= push_addr;
      data[tail] <= push_data;
    end
  end

endmodule
