// Lock pipeline of the bank
//
// Each issued operation reads its lock word in P0, decides in P1 and writes the word back in P2, so one
// operation completes every cycle, also back-to-back on one lock. When one of the two operations ahead
// writes the same memory word, P1 takes that newer copy of both halves from P2 or P3 in place of the
// memory data. P1 also writes the waiter entries of a queued acquire, or reads those of the head for a
// handoff, and P2 uses that data for the grant and the new head before it sends the grant to its end.

module tsu_lock_pipe (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        issue_valid,
  input  wire [3:0]  issue_engine,
  input  wire [32:0] issue_request,
  output wire [1:0]  reserved_north,
  output wire [1:0]  reserved_south,
  output wire        grant_north,
  output wire        grant_south,
  output wire [25:0] grant_data,
  output reg         init_done,
  output reg         err_release,
  output reg         err_invalid,
  output reg         err_parity
);

  localparam [1:0] OP_ACQUIRE = 2'd0;
  localparam [1:0] OP_RELEASE = 2'd1;

  // Lane of one of the four 16-bit waiter entries in a row
  function [15:0] lane_select;
    input [63:0] row;
    input [1:0]  lane;
    begin
      case (lane)
        2'd0: lane_select = row[15:0];
        2'd1: lane_select = row[31:16];
        2'd2: lane_select = row[47:32];
        default: lane_select = row[63:48];
      endcase
    end
  endfunction

  function [63:0] lane_mask;
    input [1:0] lane;
    begin
      lane_mask = {{16{lane == 2'd3}}, {16{lane == 2'd2}}, {16{lane == 2'd1}}, {16{lane == 2'd0}}};
    end
  endfunction

  // P0 registers
  reg        p0_valid;
  reg [1:0]  p0_op;
  reg [8:0]  p0_context;
  reg [9:0]  p0_lock;
  reg [15:0] p0_tag;
  wire       p0_clk;

  always @(posedge clk) begin
    if (!rst_n) begin
      p0_valid <= 1'b0;
    end else begin
      p0_valid <= issue_valid;
    end
  end

  tsu_icg u_p0_icg (
    .clk         (clk),
    .enable      (issue_valid),
    .test_enable (scan_en),
    .gated_clk   (p0_clk)
  );

  always @(posedge p0_clk) begin
    p0_op <= issue_request[32:31];
    p0_context <= {issue_engine, issue_request[30:26]};
    p0_lock <= issue_request[25:16];
    p0_tag <= issue_request[15:0];
  end

  // Lock table
  // Lock l is half l[0] of word l[9:1], and word w is row w[8:2] of lock memory w[1:0]. A lock word
  // is {parity, tail 9, head 9, waiters, count 2, owner 9, held}, with even parity over all 32 bits,
  // so the cleared word of zeros is a free lock.
  wire [63:0] lock_data_0;
  wire [63:0] lock_data_1;
  wire [63:0] lock_data_2;
  wire [63:0] lock_data_3;
  wire        lock_read = p0_valid & ~p0_op[1];
  wire [6:0]  lock_write_address;
  wire [63:0] lock_write_data;
  wire [63:0] lock_write_mask;
  wire [3:0]  lock_write_enable;

  tsu_regfile u_lock_memory_0 (
    .clk           (clk),
    .read_enable   (lock_read & (p0_lock[2:1] == 2'd0)),
    .read_address  (p0_lock[9:3]),
    .read_data     (lock_data_0),
    .write_enable  (lock_write_enable[0]),
    .write_address (lock_write_address),
    .write_data    (lock_write_data),
    .write_mask    (lock_write_mask)
  );

  tsu_regfile u_lock_memory_1 (
    .clk           (clk),
    .read_enable   (lock_read & (p0_lock[2:1] == 2'd1)),
    .read_address  (p0_lock[9:3]),
    .read_data     (lock_data_1),
    .write_enable  (lock_write_enable[1]),
    .write_address (lock_write_address),
    .write_data    (lock_write_data),
    .write_mask    (lock_write_mask)
  );

  tsu_regfile u_lock_memory_2 (
    .clk           (clk),
    .read_enable   (lock_read & (p0_lock[2:1] == 2'd2)),
    .read_address  (p0_lock[9:3]),
    .read_data     (lock_data_2),
    .write_enable  (lock_write_enable[2]),
    .write_address (lock_write_address),
    .write_data    (lock_write_data),
    .write_mask    (lock_write_mask)
  );

  tsu_regfile u_lock_memory_3 (
    .clk           (clk),
    .read_enable   (lock_read & (p0_lock[2:1] == 2'd3)),
    .read_address  (p0_lock[9:3]),
    .read_data     (lock_data_3),
    .write_enable  (lock_write_enable[3]),
    .write_address (lock_write_address),
    .write_data    (lock_write_data),
    .write_mask    (lock_write_mask)
  );

  // P1 registers
  reg        p1_valid;
  reg [1:0]  p1_op;
  reg [8:0]  p1_context;
  reg [9:0]  p1_lock;
  reg [15:0] p1_tag;
  wire       p1_clk;

  always @(posedge clk) begin
    if (!rst_n) begin
      p1_valid <= 1'b0;
    end else begin
      p1_valid <= p0_valid;
    end
  end

  tsu_icg u_p1_icg (
    .clk         (clk),
    .enable      (p0_valid),
    .test_enable (scan_en),
    .gated_clk   (p1_clk)
  );

  always @(posedge p1_clk) begin
    p1_op <= p0_op;
    p1_context <= p0_context;
    p1_lock <= p0_lock;
    p1_tag <= p0_tag;
  end

  // Later stages, declared here for the bypass
  reg        p2_write;
  reg [8:0]  p2_word;
  wire [63:0] p2_row;
  reg        p3_valid;
  reg [8:0]  p3_word;
  reg [63:0] p3_row;

  // P1 word merge
  // The whole row is taken from the newest writer of the word, because a read on the edge of P3's
  // write returns undefined data in both halves.
  reg  [63:0] memory_row;
  wire [8:0]  p1_word = p1_lock[9:1];
  wire        hit_p2 = p2_write & (p2_word == p1_word);
  wire        hit_p3 = p3_valid & (p3_word == p1_word);
  wire [63:0] merged_row = hit_p2 ? p2_row : (hit_p3 ? p3_row : memory_row);
  wire [30:0] lock_fields = p1_lock[0] ? merged_row[62:32] : merged_row[30:0];
  wire [31:0] other_word = p1_lock[0] ? merged_row[31:0] : merged_row[63:32];
  wire [31:0] memory_word = p1_lock[0] ? memory_row[63:32] : memory_row[31:0];

  always @(*) begin
    case (p1_lock[2:1])
      2'd0: memory_row = lock_data_0;
      2'd1: memory_row = lock_data_1;
      2'd2: memory_row = lock_data_2;
      default: memory_row = lock_data_3;
    endcase
  end

  wire       held = lock_fields[0];
  wire [8:0] owner = lock_fields[9:1];
  wire [1:0] count = lock_fields[11:10];
  wire       waiters = lock_fields[12];
  wire [8:0] head = lock_fields[21:13];
  wire [8:0] tail = lock_fields[30:22];

  // P1 decision
  wire is_acquire = p1_valid & (p1_op == OP_ACQUIRE);
  wire is_release = p1_valid & (p1_op == OP_RELEASE);
  wire is_invalid = p1_valid & p1_op[1];
  wire by_owner = held & (owner == p1_context);
  wire count_full = (count == 2'd3);
  wire count_zero = (count == 2'd0);
  wire last_waiter = (head == tail);

  wire take_free = is_acquire & ~held;
  wire take_again = is_acquire & by_owner & ~count_full;
  wire hold_error = is_acquire & by_owner & count_full;
  wire enqueue = is_acquire & held & ~by_owner;
  wire count_down = is_release & by_owner & ~count_zero;
  wire handoff = is_release & by_owner & count_zero & waiters;
  wire set_free = is_release & by_owner & count_zero & ~waiters;
  wire release_error = is_release & ~by_owner;

  wire word_changes = take_free | take_again | enqueue | count_down | handoff | set_free;
  wire sends_grant = take_free | take_again | hold_error | handoff;
  wire parity_error = (is_acquire | is_release) & ~hit_p2 & ~hit_p3 & (^memory_word);

  // New lock fields, all but a handoff's new head
  reg [1:0] count_next;

  always @(*) begin
    if (take_free | handoff) begin
      count_next = 2'd0;
    end else if (take_again) begin
      count_next = count + 2'd1;
    end else if (count_down) begin
      count_next = count - 2'd1;
    end else begin
      count_next = count;
    end
  end

  wire       held_next = (held | take_free) & ~set_free;
  wire [8:0] owner_next = take_free ? p1_context : (handoff ? head : owner);
  wire       waiters_next = enqueue | (waiters & ~take_free & ~(handoff & last_waiter));
  wire [8:0] head_next = (enqueue & ~waiters) ? p1_context : head;
  wire [8:0] tail_next = enqueue ? p1_context : tail;

  // Waiter tables
  // NEXT and TAG entries of context c are lane c[1:0] of row c[8:2]. A NEXT entry is {6'b0, parity,
  // next context 9} with even parity. Only the operation in P1 reads or writes these tables, and it
  // never does both, so a read never meets a write on one edge.
  wire [63:0] next_read_data;
  wire [63:0] tag_read_data;
  wire [15:0] next_entry = {6'd0, ^p1_context, p1_context};

  tsu_regfile u_next_memory (
    .clk           (clk),
    .read_enable   (handoff),
    .read_address  (head[8:2]),
    .read_data     (next_read_data),
    .write_enable  (enqueue & waiters),
    .write_address (tail[8:2]),
    .write_data    ({4{next_entry}}),
    .write_mask    (lane_mask(tail[1:0]))
  );

  tsu_regfile u_tag_memory (
    .clk           (clk),
    .read_enable   (handoff),
    .read_address  (head[8:2]),
    .read_data     (tag_read_data),
    .write_enable  (enqueue),
    .write_address (p1_context[8:2]),
    .write_data    ({4{p1_tag}}),
    .write_mask    (lane_mask(p1_context[1:0]))
  );

  // P2 registers
  reg        p2_grant;
  reg        p2_take_next;
  reg        p2_release_error;
  reg        p2_invalid;
  reg        p2_parity_error;
  reg        p2_half;
  reg [31:0] p2_other;
  reg        p2_held;
  reg [8:0]  p2_owner;
  reg [1:0]  p2_count;
  reg        p2_waiters;
  reg [8:0]  p2_head;
  reg [8:0]  p2_tail;
  reg        p2_handoff;
  reg        p2_hold_error;
  reg [8:0]  p2_target;
  reg [15:0] p2_tag;
  wire       p2_clk;

  always @(posedge clk) begin
    if (!rst_n) begin
      p2_write <= 1'b0;
      p2_grant <= 1'b0;
      p2_take_next <= 1'b0;
      p2_release_error <= 1'b0;
      p2_invalid <= 1'b0;
      p2_parity_error <= 1'b0;
    end else begin
      p2_write <= word_changes;
      p2_grant <= sends_grant;
      p2_take_next <= handoff & ~last_waiter;
      p2_release_error <= release_error;
      p2_invalid <= is_invalid;
      p2_parity_error <= parity_error;
    end
  end

  tsu_icg u_p2_icg (
    .clk         (clk),
    .enable      (p1_valid),
    .test_enable (scan_en),
    .gated_clk   (p2_clk)
  );

  always @(posedge p2_clk) begin
    p2_word <= p1_word;
    p2_half <= p1_lock[0];
    p2_other <= other_word;
    p2_held <= held_next;
    p2_owner <= owner_next;
    p2_count <= count_next;
    p2_waiters <= waiters_next;
    p2_head <= head_next;
    p2_tail <= tail_next;
    p2_handoff <= handoff;
    p2_hold_error <= hold_error;
    p2_target <= handoff ? head : p1_context;
    p2_tag <= p1_tag;
  end

  // P2 waiter data
  // The top six bits of each NEXT entry are written as zero and never read.
  /* verilator lint_off UNUSEDSIGNAL */
  wire [15:0] next_of_head = lane_select(next_read_data, p2_target[1:0]);
  /* verilator lint_on UNUSEDSIGNAL */
  wire [15:0] tag_of_head = lane_select(tag_read_data, p2_target[1:0]);
  wire        next_parity_error = p2_take_next & (^next_of_head[9:0]);

  // P2 lock word
  wire [8:0]  head_written = p2_take_next ? next_of_head[8:0] : p2_head;
  wire [30:0] written_fields = {p2_tail, head_written, p2_waiters, p2_count, p2_owner, p2_held};
  wire [31:0] written_word = {^written_fields, written_fields};

  assign p2_row = p2_half ? {written_word, p2_other} : {p2_other, written_word};

  // Table clear after reset
  reg [6:0] clear_row;
  wire      clearing = ~init_done;

  always @(posedge clk) begin
    if (!rst_n) begin
      clear_row <= 7'd0;
      init_done <= 1'b0;
    end else if (clearing) begin
      clear_row <= clear_row + 7'd1;
      init_done <= (clear_row == 7'd127);
    end
  end

  // Lock table write
  assign lock_write_address = clearing ? clear_row : p2_word[8:2];
  assign lock_write_data = clearing ? 64'd0 : {written_word, written_word};
  assign lock_write_mask = {{32{clearing | p2_half}}, {32{clearing | ~p2_half}}};
  assign lock_write_enable[0] = clearing | (p2_write & (p2_word[1:0] == 2'd0));
  assign lock_write_enable[1] = clearing | (p2_write & (p2_word[1:0] == 2'd1));
  assign lock_write_enable[2] = clearing | (p2_write & (p2_word[1:0] == 2'd2));
  assign lock_write_enable[3] = clearing | (p2_write & (p2_word[1:0] == 2'd3));

  // P3 registers
  wire p3_clk;

  always @(posedge clk) begin
    if (!rst_n) begin
      p3_valid <= 1'b0;
    end else begin
      p3_valid <= p2_write;
    end
  end

  tsu_icg u_p3_icg (
    .clk         (clk),
    .enable      (p2_write),
    .test_enable (scan_en),
    .gated_clk   (p3_clk)
  );

  always @(posedge p3_clk) begin
    p3_word <= p2_word;
    p3_row <= p2_row;
  end

  // Grants and errors
  wire [15:0] grant_tag = p2_handoff ? tag_of_head : p2_tag;

  assign grant_north = p2_grant & ~p2_target[8];
  assign grant_south = p2_grant & p2_target[8];
  assign grant_data = {p2_target[8:5], p2_hold_error, p2_target[4:0], grant_tag};

  always @(posedge clk) begin
    if (!rst_n) begin
      err_release <= 1'b0;
      err_invalid <= 1'b0;
      err_parity <= 1'b0;
    end else begin
      err_release <= p2_release_error;
      err_invalid <= p2_invalid;
      err_parity <= p2_parity_error | next_parity_error;
    end
  end

  // Grant FIFO entries held for operations in flight
  // An acquire can only answer its own end, and a release can hand the lock to either end.
  wire p0_north = p0_valid & ((p0_op == OP_RELEASE) | ((p0_op == OP_ACQUIRE) & ~p0_context[8]));
  wire p0_south = p0_valid & ((p0_op == OP_RELEASE) | ((p0_op == OP_ACQUIRE) & p0_context[8]));
  wire p1_north = p1_valid & ((p1_op == OP_RELEASE) | ((p1_op == OP_ACQUIRE) & ~p1_context[8]));
  wire p1_south = p1_valid & ((p1_op == OP_RELEASE) | ((p1_op == OP_ACQUIRE) & p1_context[8]));

  assign reserved_north = {1'b0, p0_north} + {1'b0, p1_north} + {1'b0, grant_north};
  assign reserved_south = {1'b0, p0_south} + {1'b0, p1_south} + {1'b0, grant_south};

endmodule
