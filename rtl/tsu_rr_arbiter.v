// Round-robin arbiter, priority to the requester after the last one served

module tsu_rr_arbiter #(
  parameter WIDTH = 4
) (
  input  wire             clk,
  input  wire             rst_n,
  input  wire [WIDTH-1:0] request,
  input  wire             advance,
  output wire [WIDTH-1:0] grant
);

  localparam [WIDTH-1:0] ONE = {{(WIDTH-1){1'b0}}, 1'b1};

  reg  [WIDTH-1:0] above;
  wire [WIDTH-1:0] masked = request & above;
  wire [WIDTH-1:0] first_masked = masked & (~masked + ONE);
  wire [WIDTH-1:0] first_any = request & (~request + ONE);

  assign grant = (masked != {WIDTH{1'b0}}) ? first_masked : first_any;

  always @(posedge clk) begin
    if (!rst_n) begin
      above <= {WIDTH{1'b0}};
    end else if (advance) begin
      above <= ~((grant << 1) - ONE);
    end
  end

endmodule
