// Key hash and bank decode, registered at the spine's end

module tsu_key_hash (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        in_valid,
  input  wire        in_release,
  input  wire [4:0]  in_thread,
  input  wire [15:0] in_tag,
  input  wire [47:0] in_key,
  output reg  [7:0]  bank_valid,
  output wire [32:0] lane
);

  wire [12:0] hash = in_key[12:0] ^ in_key[25:13] ^ in_key[38:26] ^ {4'b0000, in_key[47:39]};
  wire        lane_clk;
  reg  [31:0] lane_data;

  // Private valids
  always @(posedge clk) begin
    if (!rst_n) begin
      bank_valid <= 8'd0;
    end else begin
      bank_valid <= {8{in_valid}} & (8'd1 << hash[2:0]);
    end
  end

  // Lane {op, thread, lock, tag}
  tsu_icg u_lane_icg (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  always @(posedge lane_clk) begin
    lane_data <= {in_release, in_thread, hash[12:3], in_tag};
  end

  // The top sends only acquire (0) and release (1), so the op's upper bit is tied low.
  assign lane = {1'b0, lane_data};

endmodule
