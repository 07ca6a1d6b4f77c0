module mtl_packer_free #(
  parameter int RECORD_W = 50
)
(
  input  logic                 clk,
  input  logic                 reset,

  // up to two packets whose last read was issued this cycle, in order
  input  logic                 push_first,
  input  logic [RECORD_W-1:0]  first,
  input  logic                 push_second,
  input  logic [RECORD_W-1:0]  second,

  output logic                 free_valid,
  output logic [RECORD_W-1:0]  free_record
);

  // At most three records wait at once, because writes in any run of n
  // cycles are at most n + 1 and each record waits two cycles for its read
  // data to be captured.
  logic [3:0][RECORD_W-1:0]  queue;
  logic [1:0]                write_ptr;
  logic [1:0]                read_ptr;
  logic [1:0]                pushed;
  logic [1:0]                arrived;
  logic [2:0]                ready;
  logic                      pop;

  assign pushed = {1'b0, push_first} + {1'b0, push_second};
  assign pop = (ready != 3'd0);

  // The two entries after the last record are written in every cycle and
  // only the pointer follows the pushes, because the push flags come late
  // from the slot plan. With three records waiting the second entry holds
  // the oldest, but at most two of them arrived on the last edge, so that one
  // is ready and is popped on the same edge.
  always_ff @(posedge clk) begin
    queue[write_ptr] <= first;
    queue[write_ptr + 2'd1] <= second;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_ptr <= 2'd0;
      read_ptr <= 2'd0;
      arrived <= 2'd0;
      ready <= 3'd0;
    end else begin
      write_ptr <= write_ptr + pushed;
      if (pop) begin
        read_ptr <= read_ptr + 2'd1;
      end
      arrived <= pushed;
      ready <= ready + {1'b0, arrived} - {2'd0, pop};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      free_valid <= 1'b0;
    end else begin
      free_valid <= pop;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      free_record <= queue[read_ptr];
    end
  end

endmodule
