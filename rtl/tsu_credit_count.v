// Credit return counter, one credit a cycle

module tsu_credit_count #(
  parameter WIDTH = 4,
  parameter START = 8
) (
  input  wire             clk,
  input  wire             rst_n,
  input  wire             running,
  input  wire [WIDTH-1:0] returns,
  output reg              credit
);

  localparam [WIDTH-1:0] START_COUNT = START[WIDTH-1:0];

  reg [WIDTH-1:0] owed;

  // The count starts full, so the engine's first credits leave as soon as the port runs.
  wire send = running & (owed != {WIDTH{1'b0}});

  always @(posedge clk) begin
    if (!rst_n) begin
      owed <= START_COUNT;
      credit <= 1'b0;
    end else begin
      owed <= owed + returns - {{(WIDTH-1){1'b0}}, send};
      credit <= send;
    end
  end

endmodule
