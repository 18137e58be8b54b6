// Simulation model of the 128 x 64 register file macro

module fakeregfile_128x64 (
  input  wire        rclk,
  input  wire        ren_in,
  input  wire [6:0]  raddr_in,
  output reg  [63:0] rdata_out,
  input  wire        wclk,
  input  wire        wen_in,
  input  wire [6:0]  waddr_in,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in
);

  reg [63:0] memory [0:127];

  // Write under the bit mask
  always @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

`ifdef TSU_FAULT_INJECTION
  // Fault injection
  // A bench that defines TSU_FAULT_INJECTION compiles tsu_fault_pkg, which
  // picks the memory by its instance path, so the RTL and the flattened
  // netlists are matched alike. The chosen read inverts one stored bit, and
  // the read itself returns the inverted row.
  string instance_path;
  reg [63:0] fault_mask;

  initial instance_path = $sformatf("%m");
`endif

  // A read that meets a write to the same row on one edge returns unknown
  // data, since the macro does not define it. The pipeline never uses it.
  always @(posedge rclk) begin
    if (ren_in) begin
      if (wen_in && waddr_in == raddr_in) begin
        rdata_out <= {64{1'bx}};
      end else begin
`ifdef TSU_FAULT_INJECTION
        fault_mask = 64'd0;
        if (tsu_fault_pkg::strikes(instance_path, int'(raddr_in))) begin
          fault_mask[tsu_fault_pkg::fault_bit] = 1'b1;
          memory[raddr_in] <= memory[raddr_in] ^ fault_mask;
        end
        rdata_out <= memory[raddr_in] ^ fault_mask;
`else
        rdata_out <= memory[raddr_in];
`endif
      end
    end
  end

endmodule
