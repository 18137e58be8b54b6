// Registered reset fan-out stages

module tsu_reset_pipe #(
  parameter STAGES = 2
) (
  input  wire clk,
  input  wire rst_n_in,
  output wire rst_n_out
);

  reg [STAGES-1:0] stage;
  integer index;

  always @(posedge clk) begin
    stage[0] <= rst_n_in;
    for (index = 1; index < STAGES; index = index + 1) begin
      stage[index] <= stage[index-1];
    end
  end

  assign rst_n_out = stage[STAGES-1];

endmodule
