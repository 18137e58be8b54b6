// Pipeline register with a valid bit and a gated data stage

module tsu_pipe_reg #(
  parameter WIDTH = 8
) (
  input  wire             clk,
  input  wire             rst_n,
  input  wire             scan_en,
  input  wire             in_valid,
  input  wire [WIDTH-1:0] in_data,
  output reg              out_valid,
  output reg  [WIDTH-1:0] out_data
);

  wire data_clk;

  always @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  tsu_icg u_icg (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always @(posedge data_clk) begin
    out_data <= in_data;
  end

endmodule
