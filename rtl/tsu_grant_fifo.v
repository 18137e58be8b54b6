// Grant FIFO of one spine end, sent through the output register against the merge's credits

module tsu_grant_fifo (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        write_valid,
  input  wire [25:0] write_data,
  input  wire [1:0]  reserved,
  output wire        room,
  input  wire        credit,
  output reg         gnt_valid,
  output wire [27:0] gnt_data
);

  // The sizing header is included whole.
  /* verilator lint_off UNUSEDPARAM */
  `include "tsu_params.vh"
  /* verilator lint_on UNUSEDPARAM */

  // One entry for each of the three operations in flight and one for the next issue, so the
  // arbiter stalls only while grants wait for credits.
  localparam [3:0] DEPTH = 4'd4;
  localparam [2:0] CREDITS_AT_RESET = MERGE_DEPTH;

  reg [1:0]  write_pointer;
  reg [1:0]  read_pointer;
  reg [2:0]  count;
  reg [2:0]  credits;
  reg [25:0] head;
  reg [27:0] sent;
  wire [4*26-1:0] entries;

  // A grant goes straight to the output register when nothing is stored ahead of it.
  wire stored = (count != 3'd0);
  wire send = (credits != 3'd0) & (stored | write_valid);
  wire push = write_valid & (stored | ~send);
  wire pop = send & stored;

  assign room = ({1'b0, count} + {2'b00, reserved}) < DEPTH;

  // Pointers, fill count and credits
  always @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      count <= 3'd0;
      credits <= CREDITS_AT_RESET;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      count <= count + {2'b00, push} - {2'b00, pop};
      credits <= credits + {2'b00, credit} - {2'b00, send};
    end
  end

  // Entries of {engine 4, error, thread 5, tag 16}
  genvar slot;
  generate
    for (slot = 0; slot < 4; slot = slot + 1) begin : g_entry
      localparam [1:0] SLOT = slot;
      wire       entry_clk;
      reg [25:0] entry;

      tsu_icg u_icg (
        .clk         (clk),
        .enable      (push & (write_pointer == SLOT)),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk) begin
        entry <= write_data;
      end

      assign entries[26*slot +: 26] = entry;
    end
  endgenerate

  always @(*) begin
    case (read_pointer)
      2'd0: head = entries[25:0];
      2'd1: head = entries[51:26];
      2'd2: head = entries[77:52];
      default: head = entries[103:78];
    endcase
  end

  // Output register
  wire output_clk;

  always @(posedge clk) begin
    if (!rst_n) begin
      gnt_valid <= 1'b0;
    end else begin
      gnt_valid <= send;
    end
  end

  tsu_icg u_output_icg (
    .clk         (clk),
    .enable      (send),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  // The bank sends only kinds 0 and 1, so the upper two kind bits are always zero. They still come
  // from the output register, so that the top's timing view of the bank has an arc to every bit.
  wire [25:0] leaving = stored ? head : write_data;

  always @(posedge output_clk) begin
    sent <= {leaving[25:22], 2'b00, leaving[21:0]};
  end

  assign gnt_data = sent;

endmodule
