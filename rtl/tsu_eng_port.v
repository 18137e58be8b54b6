// Engine port
//
// The request word is registered at the engine's pins and checked in the next cycle: a good lock
// request goes to the key hash, a good completion-class request to the completion lane. A waited
// request that is malformed, or comes from a thread that already has one outstanding, is answered by
// the port itself with kind 5 from a small FIFO and keeps its credit until that answer leaves, while
// any other malformed request is dropped in the check cycle and its credit returned at once. The port
// also returns both credit classes one a cycle, and holds the grant port register and its credit count.

module tsu_eng_port (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,

  // Engine pins
  input  wire        eng_req_valid,
  input  wire [95:0] eng_req_data,
  output wire        eng_lock_credit,
  output wire        eng_cpl_credit,
  output reg         eng_gnt_valid,
  output reg  [23:0] eng_gnt_data,
  input  wire        eng_gnt_credit,

  // Request lanes
  output wire        lock_valid,
  output wire        lock_release,
  output wire        cpl_valid,
  output wire [1:0]  cpl_type,
  output wire [4:0]  lane_thread,
  output wire [15:0] lane_seq,
  output wire [47:0] lane_payload,

  // Credit returns
  input  wire [7:0]  bank_deq,
  input  wire        cpl_done,

  // Grant merge
  output wire        gnt_ready,
  input  wire        gnt_load,
  input  wire [23:0] gnt_word,
  input  wire        gnt_from_config,
  input  wire        gnt_from_reject,
  output wire        reject_valid,
  output wire [23:0] reject_word,

  // Error status
  output reg         err_malformed,
  output reg         err_second
);

  // The sizes of both levels are included whole.
  /* verilator lint_off UNUSEDPARAM */
  `include "tsu_params.vh"
  /* verilator lint_on UNUSEDPARAM */

  // A rejection holds its credit until its answer leaves, so one entry for every credit of both
  // classes is the most that can be owed.
  localparam REJECT_DEPTH = QUEUE_DEPTH + CPL_CREDITS;
  localparam LOCK_COUNT_BITS = $clog2(QUEUE_DEPTH + 1);
  localparam CPL_COUNT_BITS = $clog2(CPL_CREDITS + 1);
  localparam GNT_COUNT_BITS = $clog2(GNT_CREDITS + 1);
  localparam [GNT_COUNT_BITS-1:0] GNT_START = GNT_CREDITS[GNT_COUNT_BITS-1:0];
  localparam [2:0] KIND_REJECT = 3'd5;

  // Running after reset
  reg running;

  always @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else begin
      running <= 1'b1;
    end
  end

  // Port registers
  reg        request_valid;
  reg [95:0] request;
  reg        gnt_credit_in;
  wire       request_clk;

  always @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      gnt_credit_in <= 1'b0;
    end else begin
      request_valid <= eng_req_valid;
      gnt_credit_in <= eng_gnt_credit;
    end
  end

  tsu_icg u_request_icg (
    .clk         (clk),
    .enable      (eng_req_valid),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always @(posedge request_clk) begin
    request <= eng_req_data;
  end

  // Fields
  wire [2:0]  opcode = request[95:93];
  wire [23:0] reserved = request[92:69];
  wire [4:0]  thread = request[68:64];
  wire [15:0] seq = request[63:48];
  wire [47:0] payload = request[47:0];

  // Format and pending checks
  reg  [31:0] pending;
  wire reserved_opcode = (opcode == 3'b010) | (opcode == 3'b011) | (opcode == 3'b111);
  wire malformed = reserved_opcode | (reserved != 24'd0);
  wire waited = (opcode == 3'b000) | (opcode == 3'b101) | (opcode == 3'b110);
  wire second = waited & pending[thread];
  wire reject = request_valid & waited & (malformed | second);
  wire drop = request_valid & ~waited & malformed;
  wire accept = request_valid & ~malformed & ~second;

  assign lock_valid = accept & ~opcode[2];
  assign lock_release = opcode[0];
  assign cpl_valid = accept & opcode[2];
  assign cpl_type = opcode[1:0];
  assign lane_thread = thread;
  assign lane_seq = seq;
  assign lane_payload = payload;

  always @(posedge clk) begin
    if (!rst_n) begin
      err_malformed <= 1'b0;
      err_second <= 1'b0;
    end else begin
      err_malformed <= request_valid & malformed;
      err_second <= request_valid & ~malformed & second;
    end
  end

  // Pending bits
  // A thread's bit clears one cycle after its answer enters the grant port register, when the answer
  // leaves it. A request that enters the port register in the same cycle as the answer is a second one.
  wire answer_leaves = eng_gnt_valid & (eng_gnt_data[23:21] != KIND_REJECT);

  always @(posedge clk) begin
    if (!rst_n) begin
      pending <= 32'd0;
    end else begin
      if (answer_leaves) begin
        pending[eng_gnt_data[20:16]] <= 1'b0;
      end
      if (accept & waited) begin
        pending[thread] <= 1'b1;
      end
    end
  end

  // Rejection FIFO {lock class, thread, seq}
  wire [21:0] reject_head;
  wire        reject_pop = gnt_load & gnt_from_reject;

  tsu_head_fifo #(
    .WIDTH (22),
    .DEPTH (REJECT_DEPTH)
  ) u_reject_fifo (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (reject),
    .push_data  ({~opcode[2], thread, seq}),
    .pop        (reject_pop),
    .head_valid (reject_valid),
    .head_data  (reject_head)
  );

  assign reject_word = {KIND_REJECT, reject_head[20:0]};

  // Lock-class credits
  // A request's credit comes back when its bank dequeues it, when its rejection leaves the grant
  // port register, or when it is dropped. Up to eight banks can dequeue for one engine in a cycle.
  wire [3:0] deq_count = {3'd0, bank_deq[0]} + {3'd0, bank_deq[1]} + {3'd0, bank_deq[2]} +
                         {3'd0, bank_deq[3]} + {3'd0, bank_deq[4]} + {3'd0, bank_deq[5]} +
                         {3'd0, bank_deq[6]} + {3'd0, bank_deq[7]};
  wire [3:0] lock_returns = deq_count + {3'd0, reject_pop & reject_head[21]} +
                            {3'd0, drop & ~opcode[2]};

  tsu_credit_count #(
    .WIDTH (LOCK_COUNT_BITS),
    .START (QUEUE_DEPTH)
  ) u_lock_credit (
    .clk     (clk),
    .rst_n   (rst_n),
    .running (running),
    .returns (lock_returns[LOCK_COUNT_BITS-1:0]),
    .credit  (eng_lock_credit)
  );

  // Completion-class credits
  // A completion's credit comes back when it is written into the reorder buffer, a configuration
  // access's when its answer or rejection leaves the grant port register, and a dropped request's
  // at once. The grant port register takes one answer a cycle, so at most three return together.
  wire [1:0] cpl_returns = {1'b0, cpl_done} + {1'b0, gnt_load & gnt_from_config} +
                           {1'b0, reject_pop & ~reject_head[21]} + {1'b0, drop & opcode[2]};

  tsu_credit_count #(
    .WIDTH (CPL_COUNT_BITS),
    .START (CPL_CREDITS)
  ) u_cpl_credit (
    .clk     (clk),
    .rst_n   (rst_n),
    .running (running),
    .returns (cpl_returns[CPL_COUNT_BITS-1:0]),
    .credit  (eng_cpl_credit)
  );

  // Grant credits
  reg [GNT_COUNT_BITS-1:0] gnt_credits;

  always @(posedge clk) begin
    if (!rst_n) begin
      gnt_credits <= GNT_START;
    end else begin
      gnt_credits <= gnt_credits + {{(GNT_COUNT_BITS-1){1'b0}}, gnt_credit_in} -
                     {{(GNT_COUNT_BITS-1){1'b0}}, gnt_load};
    end
  end

  assign gnt_ready = (gnt_credits != {GNT_COUNT_BITS{1'b0}});

  // Grant port register
  // The data half is reset as well, so that every output is low until the port runs.
  wire gnt_clk;

  always @(posedge clk) begin
    if (!rst_n) begin
      eng_gnt_valid <= 1'b0;
    end else begin
      eng_gnt_valid <= gnt_load;
    end
  end

  tsu_icg u_gnt_icg (
    .clk         (clk),
    .enable      (gnt_load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (gnt_clk)
  );

  always @(posedge gnt_clk) begin
    if (!rst_n) begin
      eng_gnt_data <= 24'd0;
    end else begin
      eng_gnt_data <= gnt_word;
    end
  end

endmodule
