// Reorder buffer
//
// Entry s lives in memory s[1:0], row s[8:2], as {seq, descriptor}, with its completed and skipped
// bits in flops. A completion from a write port, or a skip, is checked against the window and the
// entry's bits in one cycle and stored at its end. The head moves on by one entry a cycle: a skipped
// entry just leaves, a completed one is read from its memory into a three-place output queue whose
// last place is the tm_ port register. Every entry that leaves is reported on dsp_retire_.

module tsu_rob #(
  parameter BASE_WAIT = 4
) (
  input  wire            clk,
  input  wire            rst_n,
  input  wire            scan_en,

  // Write ports, by sequence number bits 1 to 0
  input  wire [3:0]      write_valid,
  input  wire [4*16-1:0] write_seq,
  input  wire [4*48-1:0] write_desc,

  // Dispatcher pins
  input  wire            dsp_skip_valid,
  input  wire [15:0]     dsp_skip_seq,
  output reg             dsp_skip_ready,
  output reg             dsp_retire_valid,
  output reg  [15:0]     dsp_retire_seq,

  // Traffic manager pins
  output reg             tm_valid,
  output reg  [63:0]     tm_data,
  input  wire            tm_ready,

  // Sequence base
  input  wire            base_write,
  input  wire [15:0]     base_value,
  output wire [15:0]     head_seq,
  output wire            empty,

  // Errors of the check stage
  output wire            err_window,
  output wire            err_duplicate,
  output wire            err_skip,
  output wire            error_seq_valid,
  output wire [15:0]     error_seq
);

  // We delay skips by as many registers as an uncontended completion passes between its port register
  // and the check stage (three lanes, the staging entry and the write port register). A skip and a
  // completion sent in the same cycle are then checked in the same cycle.
  localparam SKIP_DELAY = 5;

  reg  [15:0]  head;
  reg  [6:0]   head_above;
  reg  [511:0] completed;
  reg  [511:0] skipped;
  wire [511:0] filled = completed | skipped;

  // Running after reset
  reg running;

  always @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      dsp_skip_ready <= 1'b0;
    end else begin
      running <= 1'b1;
      dsp_skip_ready <= running;
    end
  end

  // Skip port register and delay
  reg         skip_in_valid;
  reg  [15:0] skip_in_seq;
  wire        skip_in_clk;
  wire        skip_taken = dsp_skip_valid & dsp_skip_ready;

  always @(posedge clk) begin
    if (!rst_n) begin
      skip_in_valid <= 1'b0;
    end else begin
      skip_in_valid <= skip_taken;
    end
  end

  tsu_icg u_skip_icg (
    .clk         (clk),
    .enable      (skip_taken),
    .test_enable (scan_en),
    .gated_clk   (skip_in_clk)
  );

  always @(posedge skip_in_clk) begin
    skip_in_seq <= dsp_skip_seq;
  end

  wire [SKIP_DELAY:0]      skip_stage_valid;
  wire [16*SKIP_DELAY+15:0] skip_stage_seq;

  assign skip_stage_valid[0] = skip_in_valid;
  assign skip_stage_seq[15:0] = skip_in_seq;

  genvar stage;
  generate
    for (stage = 0; stage < SKIP_DELAY; stage = stage + 1) begin : g_skip_delay
      tsu_pipe_reg #(
        .WIDTH (16)
      ) u_stage (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .in_valid  (skip_stage_valid[stage]),
        .in_data   (skip_stage_seq[16*stage +: 16]),
        .out_valid (skip_stage_valid[stage+1]),
        .out_data  (skip_stage_seq[16*(stage+1) +: 16])
      );
    end
  endgenerate

  wire        skip_check_valid = skip_stage_valid[SKIP_DELAY];
  wire [15:0] skip_check_seq = skip_stage_seq[16*SKIP_DELAY +: 16];

  // Window check
  // (s - head) modulo 65536 is below 512 when s has the head's upper bits and does not lie below the
  // head's lower bits, or has the next upper bits and lies below them. head_above holds the head's
  // upper bits plus one, so no 16-bit subtraction sits in the check.
  function in_window;
    input [15:0] seq;
    input [15:0] base;
    input [6:0]  base_above;
    begin
      in_window = (seq[8:0] >= base[8:0]) ? (seq[15:9] == base[15:9]) : (seq[15:9] == base_above);
    end
  endfunction

  // Skip check
  wire        skip_in_window = in_window(skip_check_seq, head, head_above);
  wire        skip_store = skip_check_valid & skip_in_window & ~filled[skip_check_seq[8:0]];

  // Completion checks
  wire [3:0]   store;
  wire [3:0]   window_error;
  wire [3:0]   duplicate_error;
  wire [511:0] completed_set;

  genvar port;
  genvar row;
  generate
    for (port = 0; port < 4; port = port + 1) begin : g_check
      wire [15:0]  seq = write_seq[16*port +: 16];
      wire         seq_in_window = in_window(seq, head, head_above);
      wire [127:0] port_filled;

      for (row = 0; row < 128; row = row + 1) begin : g_row
        assign port_filled[row] = filled[4*row + port];
      end

      // The row is decoded once, for the filled lookup and for the set.
      wire [127:0] row_select = {{127{1'b0}}, 1'b1} << seq[8:2];

      // A skip for the same number in the same cycle is taken first.
      wire taken = ((row_select & port_filled) != 128'd0) | (skip_store & (skip_check_seq == seq));

      assign store[port] = write_valid[port] & seq_in_window & ~taken;
      assign window_error[port] = write_valid[port] & ~seq_in_window;
      assign duplicate_error[port] = write_valid[port] & seq_in_window & taken;

      for (row = 0; row < 128; row = row + 1) begin : g_set
        assign completed_set[4*row + port] = store[port] & row_select[row];
      end
    end
  endgenerate

  // Registered errors
  // Where several err in one cycle, the error sequence takes the skip's number, else the lowest port's.
  wire        skip_error = skip_check_valid & ~skip_store;
  wire [3:0]  port_error = window_error | duplicate_error;
  wire        any_error = skip_error | (port_error != 4'd0);
  wire [15:0] first_error_seq = skip_error ? skip_check_seq :
                                port_error[0] ? write_seq[15:0] :
                                port_error[1] ? write_seq[31:16] :
                                port_error[2] ? write_seq[47:32] :
                                write_seq[63:48];
  reg         window_error_q;
  reg         duplicate_error_q;
  reg         skip_error_q;
  reg         any_error_q;
  reg  [15:0] error_seq_q;
  wire        error_clk;

  always @(posedge clk) begin
    if (!rst_n) begin
      window_error_q <= 1'b0;
      duplicate_error_q <= 1'b0;
      skip_error_q <= 1'b0;
      any_error_q <= 1'b0;
    end else begin
      window_error_q <= (window_error != 4'd0);
      duplicate_error_q <= (duplicate_error != 4'd0);
      skip_error_q <= skip_error;
      any_error_q <= any_error;
    end
  end

  tsu_icg u_error_icg (
    .clk         (clk),
    .enable      (any_error),
    .test_enable (scan_en),
    .gated_clk   (error_clk)
  );

  always @(posedge error_clk) begin
    error_seq_q <= first_error_seq;
  end

  assign err_window = window_error_q;
  assign err_duplicate = duplicate_error_q;
  assign err_skip = skip_error_q;
  assign error_seq_valid = any_error_q;
  assign error_seq = error_seq_q;

  // Head and drain decision
  // We keep the head in binary and also as a one-hot entry select. The head's bits are then found by
  // an AND-OR over all entries instead of a 512-way multiplexer, which is too slow for this loop.
  reg  [1:0]   skid_count;
  reg          read_pending;
  reg  [511:0] head_select;
  wire [2:0]   queued = {2'd0, tm_valid} + {1'b0, skid_count} + {2'd0, read_pending};
  wire         read_issue = ((completed & head_select) != {512{1'b0}}) & (queued < 3'd3);
  wire         skip_issue = ((skipped & head_select) != {512{1'b0}});
  wire         advance = read_issue | skip_issue;
  wire [15:0]  next_head = base_write ? base_value : head + 16'd1;
  wire [511:0] base_select = {{511{1'b0}}, 1'b1} << base_value[8:0];
  wire [511:0] skip_select = {{511{1'b0}}, 1'b1} << skip_check_seq[8:0];
  wire [511:0] skipped_set = {512{skip_store}} & skip_select;

  always @(posedge clk) begin
    if (!rst_n) begin
      head <= 16'd0;
      head_above <= 7'd1;
      head_select <= {{511{1'b0}}, 1'b1};
      completed <= {512{1'b0}};
      skipped <= {512{1'b0}};
      dsp_retire_valid <= 1'b0;
      dsp_retire_seq <= 16'd0;
    end else begin
      if (base_write | advance) begin
        head <= next_head;
        head_above <= next_head[15:9] + 7'd1;
      end
      if (base_write) begin
        head_select <= base_select;
      end else if (advance) begin
        head_select <= {head_select[510:0], head_select[511]};
      end
      completed <= (completed & ~({512{read_issue}} & head_select)) | completed_set;
      skipped <= (skipped & ~({512{skip_issue}} & head_select)) | skipped_set;
      dsp_retire_valid <= advance;
      if (advance) begin
        dsp_retire_seq <= head;
      end
    end
  end

  // Empty for a write of the sequence base, which the completion stage holds back by BASE_WAIT
  // cycles: a skip counts from as many stages into its delay on, so that skips and completions block
  // the write up to the same cycle.
  assign head_seq = head;
  assign empty = (completed == {512{1'b0}}) & (skipped == {512{1'b0}}) &
                 (skip_stage_valid[SKIP_DELAY:BASE_WAIT] == {(SKIP_DELAY-BASE_WAIT+1){1'b0}});

  // Memories
  // A completion for the number 512 ahead of the head is outside the window until the head has moved,
  // so it is written one edge after the read of the row it shares, never on the same edge.
  wire [4*64-1:0] read_data;

  generate
    for (port = 0; port < 4; port = port + 1) begin : g_memory
      localparam [1:0] PORT = port;

      tsu_regfile u_memory (
        .clk           (clk),
        .read_enable   (read_issue & (head[1:0] == PORT)),
        .read_address  (head[8:2]),
        .read_data     (read_data[64*port +: 64]),
        .write_enable  (store[port]),
        .write_address (write_seq[16*port+2 +: 7]),
        .write_data    ({write_seq[16*port +: 16], write_desc[48*port +: 48]}),
        .write_mask    ({64{1'b1}})
      );
    end
  endgenerate

  // Read data
  reg  [1:0]  read_memory;
  wire [63:0] landing = read_data[64*read_memory +: 64];

  always @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= read_issue;
    end
  end

  always @(posedge clk) begin
    read_memory <= head[1:0];
  end

  // Output queue
  // Two skid entries sit in front of the tm_ port register. A read is issued only while the queue
  // has room for it counting the read in flight, so tm_ready never reaches the drain decision.
  reg         skid_read;
  reg         skid_write;
  wire [127:0] skid_entries;
  wire        skid_stored = (skid_count != 2'd0);
  wire        output_free = ~tm_valid | tm_ready;
  wire        output_load = output_free & (skid_stored | read_pending);
  wire        skid_pop = output_free & skid_stored;
  wire        skid_push = read_pending & ~(output_free & ~skid_stored);
  wire [63:0] skid_head = skid_entries[64*skid_read +: 64];

  always @(posedge clk) begin
    if (!rst_n) begin
      skid_read <= 1'b0;
      skid_write <= 1'b0;
      skid_count <= 2'd0;
    end else begin
      if (skid_pop) begin
        skid_read <= ~skid_read;
      end
      if (skid_push) begin
        skid_write <= ~skid_write;
      end
      skid_count <= skid_count + {1'b0, skid_push} - {1'b0, skid_pop};
    end
  end

  genvar slot;
  generate
    for (slot = 0; slot < 2; slot = slot + 1) begin : g_skid
      localparam [0:0] SLOT = slot;
      wire       entry_clk;
      reg [63:0] entry;

      tsu_icg u_icg (
        .clk         (clk),
        .enable      (skid_push & (skid_write == SLOT)),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk) begin
        entry <= landing;
      end

      assign skid_entries[64*slot +: 64] = entry;
    end
  endgenerate

  // tm_ port register
  // The data is reset too, so that the port is low until the buffer runs.
  wire tm_clk;

  always @(posedge clk) begin
    if (!rst_n) begin
      tm_valid <= 1'b0;
    end else if (output_free) begin
      tm_valid <= skid_stored | read_pending;
    end
  end

  tsu_icg u_tm_icg (
    .clk         (clk),
    .enable      (output_load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (tm_clk)
  );

  always @(posedge tm_clk) begin
    if (!rst_n) begin
      tm_data <= 64'd0;
    end else begin
      tm_data <= skid_stored ? skid_head : landing;
    end
  end

endmodule
