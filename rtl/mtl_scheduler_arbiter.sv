module mtl_scheduler_arbiter #(
  parameter int WIDTH = 32,
  parameter int INDEX_W = $clog2(WIDTH)
)
(
  input  logic               clk,
  input  logic               reset,
  input  logic [WIDTH-1:0]   request,
  input  logic               advance,
  output logic [WIDTH-1:0]   grant,
  output logic [INDEX_W-1:0] grant_index,
  output logic               grant_any
);

  localparam int STAGES = $clog2(WIDTH);

  // mask[i] is set for every requester above the last one served
  logic [WIDTH-1:0] mask;
  logic [WIDTH-1:0] masked;
  logic [WIDTH-1:0] masked_prefix;
  logic [WIDTH-1:0] plain_prefix;
  logic [WIDTH-1:0] masked_first;
  logic [WIDTH-1:0] plain_first;
  logic             masked_any;

  assign masked = request & mask;

  // log-depth prefix or, lowest index first
  always_comb begin
    logic [WIDTH-1:0] masked_stage;
    logic [WIDTH-1:0] plain_stage;
    masked_stage = masked;
    plain_stage = request;
    for (int s = 0; s < STAGES; s++) begin
      masked_stage = masked_stage | (masked_stage << (1 << s));
      plain_stage = plain_stage | (plain_stage << (1 << s));
    end
    masked_prefix = masked_stage;
    plain_prefix = plain_stage;
  end

  assign masked_first = masked & ~(masked_prefix << 1);
  assign plain_first = request & ~(plain_prefix << 1);
  assign masked_any = masked_prefix[WIDTH-1];
  assign grant_any = plain_prefix[WIDTH-1];
  assign grant = masked_any ? masked_first : plain_first;

  always_comb begin
    grant_index = '0;
    for (int i = 0; i < WIDTH; i++) begin
      grant_index = grant_index | ({INDEX_W{grant[i]}} & INDEX_W'(i));
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      mask <= '0;
    end else if (advance && grant_any) begin
      mask <= masked_any ? (masked_prefix << 1) : (plain_prefix << 1);
    end
  end

endmodule
