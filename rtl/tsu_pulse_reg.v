// Registered pulses, cleared in reset

module tsu_pulse_reg #(
  parameter WIDTH = 1
) (
  input  wire             clk,
  input  wire             rst_n,
  input  wire [WIDTH-1:0] in_pulse,
  output reg  [WIDTH-1:0] out_pulse
);

  always @(posedge clk) begin
    if (!rst_n) begin
      out_pulse <= {WIDTH{1'b0}};
    end else begin
      out_pulse <= in_pulse;
    end
  end

endmodule
