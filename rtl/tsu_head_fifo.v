// FIFO with its head in a register
//
// The oldest entry always sits in the head register, and DEPTH - 1 entries wait behind it. A reader
// sees the head straight from flops, and a pop only chooses what the head takes next. The writer's
// credits keep the FIFO from overflowing.

module tsu_head_fifo #(
  parameter WIDTH = 8,
  parameter DEPTH = 2
) (
  input  wire             clk,
  input  wire             rst_n,
  input  wire             scan_en,
  input  wire             push,
  input  wire [WIDTH-1:0] push_data,
  input  wire             pop,
  output reg              head_valid,
  output reg  [WIDTH-1:0] head_data
);

  localparam STORE_DEPTH = DEPTH - 1;

  wire             stored;
  wire [WIDTH-1:0] stored_data;
  wire             head_load = pop | ~head_valid;
  wire             from_store = head_load & stored;
  wire             from_push = head_load & ~stored & push;
  wire             store_push = push & ~from_push;

  // Head register
  // It is written on every pop, so it has an enable rather than a clock gate, which keeps the late
  // pop off a gate's early enable pin.
  always @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (head_load) begin
      head_valid <= stored | push;
    end
  end

  always @(posedge clk) begin
    if (from_store | from_push) begin
      head_data <= stored ? stored_data : push_data;
    end
  end

  // Entries behind the head
  generate
    if (STORE_DEPTH == 0) begin : g_no_store
      assign stored = 1'b0;
      assign stored_data = {WIDTH{1'b0}};
    end else begin : g_store
      localparam POINTER_BITS = (STORE_DEPTH > 1) ? $clog2(STORE_DEPTH) : 1;
      localparam COUNT_BITS = $clog2(STORE_DEPTH + 1);
      localparam integer LAST = STORE_DEPTH - 1;
      localparam [POINTER_BITS-1:0] LAST_SLOT = LAST[POINTER_BITS-1:0];

      reg  [POINTER_BITS-1:0]      write_pointer;
      reg  [POINTER_BITS-1:0]      read_pointer;
      reg  [COUNT_BITS-1:0]        count;
      reg  [WIDTH-1:0]             oldest;
      wire [WIDTH*STORE_DEPTH-1:0] entries;

      always @(posedge clk) begin
        if (!rst_n) begin
          write_pointer <= {POINTER_BITS{1'b0}};
          read_pointer <= {POINTER_BITS{1'b0}};
          count <= {COUNT_BITS{1'b0}};
        end else begin
          if (store_push) begin
            write_pointer <= (write_pointer == LAST_SLOT) ? {POINTER_BITS{1'b0}} : write_pointer + 1'b1;
          end
          if (from_store) begin
            read_pointer <= (read_pointer == LAST_SLOT) ? {POINTER_BITS{1'b0}} : read_pointer + 1'b1;
          end
          if (store_push & ~from_store) begin
            count <= count + 1'b1;
          end else if (from_store & ~store_push) begin
            count <= count - 1'b1;
          end
        end
      end

      genvar slot;
      for (slot = 0; slot < STORE_DEPTH; slot = slot + 1) begin : g_entry
        localparam [POINTER_BITS-1:0] SLOT = slot;
        wire             entry_clk;
        reg  [WIDTH-1:0] entry;

        // The slot is written on every push. Only the pointer decides whether it holds an entry, so the
        // gate's enable does not wait for the pop.
        tsu_icg u_icg (
          .clk         (clk),
          .enable      (push & (write_pointer == SLOT)),
          .test_enable (scan_en),
          .gated_clk   (entry_clk)
        );

        always @(posedge entry_clk) begin
          entry <= push_data;
        end

        assign entries[WIDTH*slot +: WIDTH] = entry;
      end

      integer select;

      always @(*) begin
        oldest = {WIDTH{1'b0}};
        for (select = 0; select < STORE_DEPTH; select = select + 1) begin
          if (read_pointer == select[POINTER_BITS-1:0]) begin
            oldest = entries[WIDTH*select +: WIDTH];
          end
        end
      end

      assign stored = (count != {COUNT_BITS{1'b0}});
      assign stored_data = oldest;
    end
  endgenerate

endmodule
