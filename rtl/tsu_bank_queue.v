// Request queue of one engine in a bank

module tsu_bank_queue (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        write_valid,
  input  wire [32:0] write_data,
  input  wire        read,
  output wire        head_valid,
  output wire [32:0] head_data
);

  // The sizing header is included whole.
  /* verilator lint_off UNUSEDPARAM */
  `include "tsu_params.vh"
  /* verilator lint_on UNUSEDPARAM */

  localparam POINTER_BITS = $clog2(QUEUE_DEPTH);
  localparam COUNT_BITS = $clog2(QUEUE_DEPTH + 1);
  localparam integer LAST = QUEUE_DEPTH - 1;
  localparam integer FULL = QUEUE_DEPTH;
  localparam [POINTER_BITS-1:0] LAST_SLOT = LAST[POINTER_BITS-1:0];
  localparam [COUNT_BITS-1:0] FULL_COUNT = FULL[COUNT_BITS-1:0];

  reg [POINTER_BITS-1:0] write_pointer;
  reg [POINTER_BITS-1:0] read_pointer;
  reg [COUNT_BITS-1:0]   count;
  wire [33*QUEUE_DEPTH-1:0] entries;
  reg  [32:0]               head;

  // A request sent without a free entry is dropped, which a credit violation alone can cause.
  wire push = write_valid & (count != FULL_COUNT);
  wire pop = read & head_valid;

  assign head_valid = (count != {COUNT_BITS{1'b0}});
  assign head_data = head;

  // Pointers and fill count
  always @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= {POINTER_BITS{1'b0}};
      read_pointer <= {POINTER_BITS{1'b0}};
      count <= {COUNT_BITS{1'b0}};
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == LAST_SLOT) ? {POINTER_BITS{1'b0}} : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == LAST_SLOT) ? {POINTER_BITS{1'b0}} : read_pointer + 1'b1;
      end
      if (push & ~pop) begin
        count <= count + 1'b1;
      end else if (pop & ~push) begin
        count <= count - 1'b1;
      end
    end
  end

  // Entries, clocked only when written
  genvar slot;
  generate
    for (slot = 0; slot < QUEUE_DEPTH; slot = slot + 1) begin : g_entry
      localparam integer INDEX = slot;
      localparam [POINTER_BITS-1:0] SLOT = INDEX[POINTER_BITS-1:0];
      wire       entry_clk;
      reg [32:0] entry;

      tsu_icg u_icg (
        .clk         (clk),
        .enable      (push & (write_pointer == SLOT)),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk) begin
        entry <= write_data;
      end

      assign entries[33*slot +: 33] = entry;
    end
  endgenerate

  // Head read over the real slots only, since the depth need not be a power of two
  integer index;

  always @(*) begin
    head = entries[32:0];
    for (index = 1; index < QUEUE_DEPTH; index = index + 1) begin
      if (read_pointer == index[POINTER_BITS-1:0]) begin
        head = entries[33*index +: 33];
      end
    end
  end

endmodule
