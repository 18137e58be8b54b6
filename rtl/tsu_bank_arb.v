// Round-robin issue of the queue heads into the lock pipeline

module tsu_bank_arb (
  input  wire           clk,
  input  wire           rst_n,
  input  wire           enable,
  input  wire [15:0]    head_valid,
  input  wire [16*33-1:0] head_data,
  output wire [15:0]    dequeue,
  output wire           issue_valid,
  output reg  [3:0]     issue_engine,
  output reg  [32:0]    issue_request
);

  // Engine of the last issue, which has the lowest priority next
  reg [3:0] last;

  // Round-robin choice
  wire [15:0] after_last = ~((16'd2 << last) - 16'd1);
  wire [15:0] upper = head_valid & after_last;
  wire [15:0] candidates = (|upper) ? upper : head_valid;
  wire [15:0] winner = candidates & (~candidates + 16'd1);

  assign issue_valid = enable & (|head_valid);
  assign dequeue = winner & {16{issue_valid}};

  // Winner's request
  integer engine;

  always @(*) begin
    issue_engine = 4'd0;
    issue_request = 33'd0;
    for (engine = 0; engine < 16; engine = engine + 1) begin
      if (winner[engine]) begin
        issue_engine = issue_engine | engine[3:0];
      end
      issue_request = issue_request | (head_data[33*engine +: 33] & {33{winner[engine]}});
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      last <= 4'd15;
    end else if (issue_valid) begin
      last <= issue_engine;
    end
  end

endmodule
