// Self-checking testbench of tsu_top at its ports

module tsu_tb;

  import tsu_ref_pkg::*;

  localparam int LOCK_IDS = BANKS * LOCKS;
  localparam int LATENCY = 9;
  localparam int ERROR_LIMIT = 10;

  // Bench sizes
  localparam int PROGRAM_SLOTS = 20;
  localparam int BUFFER_SLOTS = 64;
  localparam int INJECT_SLOTS = 32;
  localparam int SKIP_SLOTS = 1024;
  localparam int EXPECT_SLOTS = 8;
  localparam int TRACE_CYCLES = 32768;
  localparam int POOL_SLOTS = 64;
  localparam int WORKLOAD_WINDOW = 50000;
  localparam int WORKLOAD_LOCK_THREADS = 16;

  // A request is written into its bank queue three cycles after it enters
  // the port register, so we take that as its earliest issue cycle.
  localparam int QUEUE_ENTRY_CYCLES = 3;

  // Waiters of one lock from different engines may be granted out of port
  // order only within this many cycles. It covers a full bank queue (16
  // engines of D requests) behind the clear of the lock table.
  localparam int ORDER_SLACK = 400;

  // A filled head must drain within this many cycles in which tm_ready is
  // high, which leaves room for a completion's way to the buffer.
  localparam int HEAD_LIMIT = 64;

  localparam int STALL_LIMIT = 4000;

  // Steps of a thread's program
  localparam int STEP_ACQUIRE = 0;
  localparam int STEP_RELEASE = 1;
  localparam int STEP_COMPLETE = 2;
  localparam int STEP_CFG_WRITE = 3;
  localparam int STEP_CFG_READ = 4;
  localparam int STEP_DELAY = 5;

  // Traffic that the dispatcher hands to idle threads
  localparam int TRAFFIC_NONE = 0;
  localparam int TRAFFIC_WORKLOAD = 1;
  localparam int TRAFFIC_HOT = 2;
  localparam int TRAFFIC_NESTED = 3;
  localparam int TRAFFIC_ORDER = 4;
  localparam int TRAFFIC_MIXED = 5;
  localparam int TRAFFIC_LOCKS = 6;

  // Traffic manager behaviour
  localparam int READY_HIGH = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_STRETCH = 2;

  // The clock starts low by its declaration, so that no falling edge is
  // seen at time zero in a four-state simulator.
  real period_ns;
  logic clk = 1'b0;

  initial begin
    period_ns = 0.952;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      /* verilator lint_off ZERODLY */
      #(period_ns / 2.0);
      /* verilator lint_on ZERODLY */
      clk = ~clk;
    end
  end

  // Top ports
  logic rst_n;
  logic [15:0] eng_req_valid;
  logic [16*96-1:0] eng_req_data;
  wire [15:0] eng_lock_credit;
  wire [15:0] eng_cpl_credit;
  wire [15:0] eng_gnt_valid;
  wire [16*24-1:0] eng_gnt_data;
  logic [15:0] eng_gnt_credit;
  wire tm_valid;
  wire [63:0] tm_data;
  logic tm_ready;
  logic dsp_skip_valid;
  logic [15:0] dsp_skip_seq;
  wire dsp_skip_ready;
  wire dsp_retire_valid;
  wire [15:0] dsp_retire_seq;
  logic test_mode;
  logic scan_en;
  logic [15:0] scan_in;
  wire [15:0] scan_out;

  tsu_top dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .eng_req_valid    (eng_req_valid),
    .eng_req_data     (eng_req_data),
    .eng_lock_credit  (eng_lock_credit),
    .eng_cpl_credit   (eng_cpl_credit),
    .eng_gnt_valid    (eng_gnt_valid),
    .eng_gnt_data     (eng_gnt_data),
    .eng_gnt_credit   (eng_gnt_credit),
    .tm_valid         (tm_valid),
    .tm_data          (tm_data),
    .tm_ready         (tm_ready),
    .dsp_skip_valid   (dsp_skip_valid),
    .dsp_skip_seq     (dsp_skip_seq),
    .dsp_skip_ready   (dsp_skip_ready),
    .dsp_retire_valid (dsp_retire_valid),
    .dsp_retire_seq   (dsp_retire_seq),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // Run control
  tsu_model model;
  string test_name;
  int seed;
  int cycle;
  int cycle_limit;
  int error_count;
  bit [31:0] random_state;

  // Reset as seen at the port
  bit reset_level;
  int low_edges;
  int release_cycle;

  // Thread programs
  int program_kind [CONTEXTS][PROGRAM_SLOTS];
  bit [47:0] program_arg [CONTEXTS][PROGRAM_SLOTS];
  int program_head [CONTEXTS];
  int program_count [CONTEXTS];
  bit [15:0] thread_seq [CONTEXTS];
  bit thread_busy [CONTEXTS];
  bit thread_wait [CONTEXTS];
  bit thread_reserved [CONTEXTS];
  int thread_delay [CONTEXTS];
  int idle_threads;

  // Answer timing per context
  int request_cycle [CONTEXTS];
  int send_cycle [CONTEXTS];
  int answer_cycle [CONTEXTS];
  int answer_gap [CONTEXTS];
  int last_latency [CONTEXTS];

  // Answers the model decided at the port: rejects and configuration answers
  int expect_count [CONTEXTS];
  bit [2:0] expect_kind [CONTEXTS][EXPECT_SLOTS];
  bit [15:0] expect_tag [CONTEXTS][EXPECT_SLOTS];
  bit expect_any [CONTEXTS][EXPECT_SLOTS];
  bit expect_config [CONTEXTS][EXPECT_SLOTS];
  int expected_total;

  // Configuration answers as last seen, and contexts whose read values a directed case checks
  // itself, since they meet an error in a cycle that the model cannot see
  bit [2:0] answer_kind [CONTEXTS];
  bit [15:0] answer_tag [CONTEXTS];
  bit own_check [CONTEXTS];

  // Waiters as sent, for the order of one engine's acquires on one lock
  int waiting_lock [CONTEXTS];
  int waiting_cycle [CONTEXTS];
  int lock_waiters [LOCK_IDS];

  // Engines
  int next_thread [ENGINES];
  int buffer_context [ENGINES][BUFFER_SLOTS];
  bit buffer_wake [ENGINES][BUFFER_SLOTS];
  int buffer_head [ENGINES];
  int buffer_count [ENGINES];
  bit withhold [ENGINES];
  bit [95:0] inject_word [ENGINES][INJECT_SLOTS];
  int inject_head [ENGINES];
  int inject_count [ENGINES];
  int inject_cycle [ENGINES];
  int cpl_returned [ENGINES];
  int cpl_allowed [ENGINES];
  int grants_to [ENGINES];
  int first_send [ENGINES];
  int lowest_grant_credits [ENGINES];
  int take_percent;
  int send_percent;
  bit hold_idle_lanes;

  // Dispatcher
  bit dispatch_on;
  int traffic;
  int dispatch_per_cycle;
  int dispatch_budget;
  bit [15:0] dispatch_next;
  int dispatch_pointer;
  int skip_percent;
  bit [15:0] skip_queue [SKIP_SLOTS];
  bit skip_legal [SKIP_SLOTS];
  int skip_head;
  int skip_count;
  int first_skip;
  int last_skip;
  bit [47:0] first_keys [ENGINES];
  int hot_lock;
  int pool_size;
  int pool [POOL_SLOTS];

  // Entries as sent, so that directed cases can pick a filled one
  int entry_state [ROB_ENTRIES];

  // Traffic manager
  int ready_mode;
  int ready_percent;
  int stretch_left;
  bit stretch_high;
  bit offer_held;
  bit [63:0] offer_data;
  int head_wait;
  bit measuring;

  // Workload load as offered and as taken
  bit lock_threads_on;
  longint lock_offered;
  longint lock_held;
  longint packets_offered;
  int packets_issued;
  int backlog_min;
  int packet_start [ROB_ENTRIES];
  int packet_age_max;

  // Completed entries reported on dsp_retire_ and not yet transferred
  localparam int OUTPUT_QUEUE = 3;
  bit [63:0] reported [OUTPUT_QUEUE + 1];
  int reported_head;
  int reported_count;

  // Counters
  int lock_requests;
  longint credits_out;
  int transfers;
  int progress_cycle;
  bit latency_on;
  int latency_min;
  int latency_max;
  int latency_samples;
  bit probe_armed;
  int probe_engine;
  int probe_cycle;
  int credit_round_trip;
  int turn_lock [BANKS];
  int turn_order [BANKS][$];
  bit config_watch;
  int config_latency_max;
  int config_answers [ENGINES];
  bit trace_on;
  int trace_start;
  int trace_sent [TRACE_CYCLES];
  int trace_returned [TRACE_CYCLES];
  int trace_grants [TRACE_CYCLES];
  int fault_bank;

  // A write of the sequence base waits in the completion stage and is decided BASE_DECIDE_CYCLES
  // after it is sent (uncontended). A completion sent, or a skip taken, up to BASE_BLOCK_CYCLES after
  // it is applied to the model before the decision; later ones wait in deferred_* until it. Of those
  // before, a completion sent BASE_BUSY_COMPLETION or more cycles after the write is still on its way
  // at the decision, and a skip taken BASE_BUSY_SKIP or more cycles after it is still in the skip
  // delay, so either blocks the write whatever its outcome. Earlier ones block it while their entry
  // is filled. The bench sends no other configuration access while the write waits, and the model
  // does not follow a completion that waits in its staging FIFO behind others of its write port.
  localparam int BASE_BLOCK_CYCLES = 5;
  localparam int BASE_DECIDE_CYCLES = 10;
  localparam int BASE_BUSY_COMPLETION = 3;
  localparam int BASE_BUSY_SKIP = 4;
  bit base_pending;
  int base_sent;
  int base_ctx;
  bit base_blocked;
  tsu_request_t base_request;
  int deferred_engine [$];
  bit [95:0] deferred_word [$];
  longint deferred_issue [$];
  bit deferred_skip [$];
  bit deferred_legal [$];

  // Random numbers of our own, so that every simulator draws the same run
  function automatic bit [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random_word() % 32'(limit));
  endfunction

  function automatic bit [47:0] random_payload();
    return 48'({random_word(), random_word()} >> 16);
  endfunction

  function automatic void fail(string message);
    error_count++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  function automatic void report(string problem);
    if (problem != "")
      fail(problem);
  endfunction

  // Words
  function automatic bit [95:0] request_word(bit [2:0] opcode, int thread, bit [15:0] seq,
                                             bit [47:0] payload);
    tsu_request_t word;
    word.opcode = opcode;
    word.reserved = '0;
    word.thread = 5'(thread);
    word.seq = seq;
    word.key = payload;
    return word;
  endfunction

  function automatic bit [95:0] malformed_word(bit [2:0] opcode, int thread, bit [15:0] seq,
                                               bit [47:0] payload);
    tsu_request_t word;
    word = request_word(opcode, thread, seq, payload);
    word.reserved[random_below(24)] = 1'b1;
    return word;
  endfunction

  // A fresh key of a lock, ids running bank * LOCKS + lock index
  function automatic bit [47:0] key_for(int id);
    bit [47:0] key;
    bit [12:0] hash;
    hash = {10'(id % LOCKS), 3'(id / LOCKS)};
    key = random_payload();
    key[12:0] = hash ^ key[25:13] ^ key[38:26] ^ {4'b0000, key[47:39]};
    return key;
  endfunction

  function automatic int lock_id_of(bit [47:0] key);
    return tsu_hash::lock_id(tsu_hash::bank(key), tsu_hash::lock(key));
  endfunction

  function automatic bit [47:0] config_payload(int address, int data);
    bit [47:0] payload;
    payload = random_payload();
    payload[39:32] = 8'(address);
    payload[15:0] = 16'(data);
    return payload;
  endfunction

  function automatic int context_of(int engine, int thread);
    return tsu_hash::context_id(engine, thread);
  endfunction

  // Bench state after a reset, common to the engines, dispatcher and traffic manager
  function automatic void reset_bench();
    model.reset();
    base_pending = 0;
    deferred_engine.delete();
    deferred_word.delete();
    deferred_issue.delete();
    deferred_skip.delete();
    deferred_legal.delete();
    tsu_fault_pkg::disarm();
    for (int c = 0; c < CONTEXTS; c++) begin
      program_head[c] = 0;
      program_count[c] = 0;
      thread_seq[c] = '0;
      thread_busy[c] = 0;
      thread_wait[c] = 0;
      thread_reserved[c] = 0;
      thread_delay[c] = 0;
      request_cycle[c] = 0;
      send_cycle[c] = -1;
      answer_cycle[c] = -1000;
      answer_gap[c] = -1;
      last_latency[c] = -1;
      expect_count[c] = 0;
      waiting_lock[c] = -1;
      waiting_cycle[c] = 0;
      answer_kind[c] = '0;
      answer_tag[c] = '0;
    end
    for (int id = 0; id < LOCK_IDS; id++)
      lock_waiters[id] = 0;
    for (int b = 0; b < BANKS; b++) begin
      turn_lock[b] = -1;
      turn_order[b].delete();
    end
    for (int e = 0; e < ENGINES; e++) begin
      next_thread[e] = 0;
      buffer_head[e] = 0;
      buffer_count[e] = 0;
      withhold[e] = 0;
      inject_head[e] = 0;
      inject_count[e] = 0;
      inject_cycle[e] = -1;
      cpl_returned[e] = 0;
      cpl_allowed[e] = 0;
      grants_to[e] = 0;
      first_send[e] = -1;
      lowest_grant_credits[e] = GNT_CREDITS;
    end
    for (int i = 0; i < ROB_ENTRIES; i++)
      entry_state[i] = 0;
    idle_threads = CONTEXTS;
    expected_total = 0;
    dispatch_on = 0;
    dispatch_next = '0;
    dispatch_pointer = 0;
    dispatch_budget = -1;
    skip_head = 0;
    skip_count = 0;
    first_skip = -1;
    last_skip = -1;
    offer_held = 0;
    head_wait = 0;
    reported_head = 0;
    reported_count = 0;
    stretch_left = 0;
    stretch_high = 0;
  endfunction

  function automatic void zero_inputs();
    eng_req_valid = '0;
    eng_req_data = '0;
    eng_gnt_credit = '0;
    tm_ready = 1'b0;
    dsp_skip_valid = 1'b0;
    dsp_skip_seq = '0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
  endfunction

  // Expected answers
  function automatic void expect_answer(int ctx, tsu_grant_t answer, bit any_value, bit config_answer);
    int slot;
    if (expect_count[ctx] == EXPECT_SLOTS) begin
      fail($sformatf("bench: too many answers owed to context %0d", ctx));
      return;
    end
    slot = expect_count[ctx];
    expect_kind[ctx][slot] = answer.kind;
    expect_tag[ctx][slot] = answer.tag;
    expect_any[ctx][slot] = any_value;
    expect_config[ctx][slot] = config_answer;
    expect_count[ctx]++;
    expected_total++;
  endfunction

  function automatic int find_expect(int ctx, bit reject, bit [15:0] tag);
    for (int slot = 0; slot < expect_count[ctx]; slot++) begin
      if (reject && expect_kind[ctx][slot] == KIND_REJECT && expect_tag[ctx][slot] == tag)
        return slot;
      if (!reject && expect_kind[ctx][slot] != KIND_REJECT)
        return slot;
    end
    return -1;
  endfunction

  function automatic void drop_expect(int ctx, int slot);
    for (int i = slot; i + 1 < expect_count[ctx]; i++) begin
      expect_kind[ctx][i] = expect_kind[ctx][i + 1];
      expect_tag[ctx][i] = expect_tag[ctx][i + 1];
      expect_any[ctx][i] = expect_any[ctx][i + 1];
      expect_config[ctx][i] = expect_config[ctx][i + 1];
    end
    expect_count[ctx]--;
    expected_total--;
  endfunction

  // Judge one grant word against the model; returns whether it wakes its thread
  function automatic bit judge_answer(int engine, int ctx, tsu_grant_t word);
    int slot;
    int id;
    int latency;
    int since;

    // Rejects at the port
    if (word.kind == KIND_REJECT) begin
      slot = find_expect(ctx, 1, word.tag);
      if (slot < 0) begin
        fail($sformatf("engine %0d thread %0d: reject with tag %h that no request earned",
                       engine, word.thread, word.tag));
        return 0;
      end
      drop_expect(ctx, slot);
      return 0;
    end
    if (word.kind > KIND_CFG_DATA) begin
      fail($sformatf("engine %0d thread %0d: grant kind %0d is never sent", engine, word.thread,
                     word.kind));
      return 0;
    end
    answer_cycle[ctx] = cycle;
    latency = cycle - request_cycle[ctx] - 1;
    last_latency[ctx] = latency;

    // Configuration answers
    slot = find_expect(ctx, 0, '0);
    if (slot >= 0) begin
      answer_kind[ctx] = word.kind;
      answer_tag[ctx] = word.tag;
      if (word.kind != expect_kind[ctx][slot])
        fail($sformatf("engine %0d thread %0d: configuration answer kind %0d tag %h, expected kind %0d tag %h",
                       engine, word.thread, word.kind, word.tag, expect_kind[ctx][slot],
                       expect_tag[ctx][slot]));
      else if (!expect_any[ctx][slot] && word.tag != expect_tag[ctx][slot])
        fail($sformatf("engine %0d thread %0d: configuration answer kind %0d tag %h, expected tag %h",
                       engine, word.thread, word.kind, word.tag, expect_tag[ctx][slot]));
      if (expect_config[ctx][slot])
        cpl_allowed[engine]++;
      if (config_watch && expect_config[ctx][slot]) begin
        config_answers[engine]++;
        if (latency > config_latency_max)
          config_latency_max = latency;
      end
      drop_expect(ctx, slot);
      model.answer_sent(ctx);
      return 1;
    end

    // Lock answers, which need a cleared lock table
    since = cycle - release_cycle;
    if (since < RESET_STAGES + CLEAR_CYCLES)
      fail($sformatf("engine %0d thread %0d: lock answer in cycle %0d, before the lock table can be clear",
                     engine, word.thread, since));

    // Acquires of one engine on one lock are granted in the order sent
    id = waiting_lock[ctx];
    if (id >= 0 && word.kind == KIND_GRANT) begin
      if (lock_waiters[id] > 1) begin
        for (int t = 0; t < THREADS; t++) begin
          int other;
          other = context_of(engine, t);
          if (other != ctx && waiting_lock[other] == id && waiting_cycle[other] < waiting_cycle[ctx])
            fail($sformatf("engine %0d: thread %0d granted lock %0d/%0d ahead of thread %0d, whose acquire was sent first",
                           engine, word.thread, id / LOCKS, id % LOCKS, t));
        end
      end
      lock_waiters[id]--;
      waiting_lock[ctx] = -1;
      if (turn_lock[id / LOCKS] == id)
        turn_order[id / LOCKS].push_back(engine);
    end
    report(model.locks.grant_seen(ctx, word.kind, word.tag, longint'(cycle)));
    model.answer_sent(ctx);

    if (latency_on && word.kind == KIND_GRANT) begin
      latency_samples++;
      if (latency < latency_min)
        latency_min = latency;
      if (latency > latency_max)
        latency_max = latency;
    end
    if (trace_on && word.kind == KIND_GRANT && cycle - trace_start < TRACE_CYCLES)
      trace_grants[cycle - trace_start]++;
    return 1;
  endfunction

  // Port outputs while the TSU is held in reset. The scan outputs follow the last flop of each
  // chain in the netlist, which the RTL leaves out, so they are not checked.
  function automatic void check_quiet();
    if (eng_lock_credit !== '0 || eng_cpl_credit !== '0 || eng_gnt_valid !== '0 ||
        eng_gnt_data !== '0 || tm_valid !== 1'b0 || tm_data !== '0 ||
        dsp_skip_ready !== 1'b0 || dsp_retire_valid !== 1'b0 || dsp_retire_seq !== '0)
      fail($sformatf("an output is not low in reset: credits %h %h, grants %h, tm %b, skip ready %b, retire %b",
                     eng_lock_credit, eng_cpl_credit, eng_gnt_valid, tm_valid, dsp_skip_ready,
                     dsp_retire_valid));
  endfunction

  function automatic void check_known();
    if ($isunknown(eng_lock_credit) || $isunknown(eng_cpl_credit) || $isunknown(eng_gnt_valid) ||
        $isunknown(tm_valid) || $isunknown(dsp_skip_ready) || $isunknown(dsp_retire_valid))
      fail("a control output is unknown after reset");
    if (tm_valid === 1'b1 && $isunknown(tm_data))
      fail("tm_data is unknown while tm_valid is high");
    if (dsp_retire_valid === 1'b1 && $isunknown(dsp_retire_seq))
      fail("dsp_retire_seq is unknown while dsp_retire_valid is high");
    for (int e = 0; e < ENGINES; e++)
      if (eng_gnt_valid[e] === 1'b1 && $isunknown(eng_gnt_data[24*e +: 24]))
        fail($sformatf("grant word of engine %0d is unknown while valid", e));
  endfunction

  // Credits returned after reset
  function automatic void check_reset_schedule(int since);
    if (since > RESET_STAGES && since <= RESET_STAGES + QUEUE_DEPTH && eng_lock_credit !== 16'hFFFF)
      fail($sformatf("lock credits %h in cycle %0d after reset, every engine is owed one", eng_lock_credit,
                     since));
    if (since > RESET_STAGES && since <= RESET_STAGES + CPL_CREDITS && eng_cpl_credit !== 16'hFFFF)
      fail($sformatf("completion credits %h in cycle %0d after reset, every engine is owed one",
                     eng_cpl_credit, since));
    if (since == RESET_STAGES + 1 && dsp_skip_ready !== 1'b1)
      fail("dsp_skip_ready is not high in cycle R + 1");
  endfunction

  function automatic void observe_grants();
    tsu_grant_t word;
    int ctx;
    int slot;
    bit wake;
    for (int e = 0; e < ENGINES; e++) begin
      if (eng_gnt_valid[e] !== 1'b1)
        continue;
      word = eng_gnt_data[24*e +: 24];
      ctx = context_of(e, int'(word.thread));
      progress_cycle = cycle;
      grants_to[e]++;
      report(model.credits.grant_sent(e));
      if (model.credits.grant_credits[e] < lowest_grant_credits[e])
        lowest_grant_credits[e] = model.credits.grant_credits[e];
      wake = judge_answer(e, ctx, word);
      if (buffer_count[e] == BUFFER_SLOTS) begin
        fail($sformatf("engine %0d holds more grants than its buffer", e));
        continue;
      end
      slot = (buffer_head[e] + buffer_count[e]) % BUFFER_SLOTS;
      buffer_context[e][slot] = ctx;
      buffer_wake[e][slot] = wake;
      buffer_count[e]++;
    end
  endfunction

  function automatic void observe_credits();
    for (int e = 0; e < ENGINES; e++) begin
      if (eng_lock_credit[e] === 1'b1) begin
        progress_cycle = cycle;
        report(model.credits.credit_pulse(e, 0));
        if (probe_armed && e == probe_engine) begin
          credit_round_trip = cycle - probe_cycle - 1;
          probe_armed = 0;
        end
        if (trace_on && cycle - trace_start < TRACE_CYCLES)
          trace_returned[cycle - trace_start]++;
      end
      if (eng_cpl_credit[e] === 1'b1) begin
        progress_cycle = cycle;
        report(model.credits.credit_pulse(e, 1));
        cpl_returned[e]++;
        if (cpl_returned[e] > cpl_allowed[e] + CPL_CREDITS)
          fail($sformatf("engine %0d got a completion credit back before its configuration answer", e));
      end
    end
  endfunction

  function automatic bit choose_ready();
    case (ready_mode)
      READY_RANDOM: return random_below(100) < ready_percent;
      READY_STRETCH: begin
        if (stretch_left == 0) begin
          stretch_high = !stretch_high;
          stretch_left = 100 + random_below(900);
        end
        stretch_left--;
        return stretch_high && random_below(100) < 90;
      end
      default: return 1'b1;
    endcase
  endfunction

  // Traffic manager and retire port. The transfer happens at the coming
  // edge, so tm_ready is chosen here together with the judgement. A
  // completed entry is reported when it leaves the buffer for the output
  // queue, at most three ahead of tm_, and is transferred later or in the
  // same cycle.
  function automatic void observe_order();
    tsu_retire_t entry;
    bit ready;
    bit transfer;
    int slot;
    ready = choose_ready();
    tm_ready = ready;
    transfer = tm_valid === 1'b1 && ready;

    if (offer_held && (tm_valid !== 1'b1 || tm_data !== offer_data))
      fail($sformatf("tm_ offer %h withdrawn or changed before its transfer", offer_data));
    offer_held = tm_valid === 1'b1 && !ready;
    offer_data = tm_data;

    if (measuring && model.rob.fill() < backlog_min)
      backlog_min = model.rob.fill();

    // Retire reports in sequence order
    if (dsp_retire_valid === 1'b1) begin
      progress_cycle = cycle;
      head_wait = 0;
      if (!model.rob.head_filled())
        fail($sformatf("retire of %h, but the head %h was neither completed nor skipped",
                       dsp_retire_seq, model.rob.head));
      else if (dsp_retire_seq != model.rob.head)
        fail($sformatf("retire of %h, expected the head %h", dsp_retire_seq, model.rob.head));
      else begin
        entry = model.drain();
        entry_state[int'(entry.seq) % ROB_ENTRIES] = 0;
        if (entry.completed) begin
          if (reported_count == OUTPUT_QUEUE)
            fail($sformatf("%h reported while %0d earlier packets wait for tm_", entry.seq,
                           OUTPUT_QUEUE));
          else begin
            slot = (reported_head + reported_count) % (OUTPUT_QUEUE + 1);
            reported[slot] = {entry.seq, entry.descriptor};
            reported_count++;
          end
        end
      end
    end

    // Transfers in the same order
    if (measuring)
      for (int e = 0; e < ENGINES; e++) begin
        int out;
        out = QUEUE_DEPTH - model.credits.lock_credits[e];
        credits_out += longint'(out);
      end
    if (transfer) begin
      progress_cycle = cycle;
      if (reported_count == 0)
        fail($sformatf("tm_ transfer of %h before its number was reported", tm_data));
      else begin
        if (tm_data !== reported[reported_head])
          fail($sformatf("tm_data %h, expected %h", tm_data, reported[reported_head]));
        reported_head = (reported_head + 1) % (OUTPUT_QUEUE + 1);
        reported_count--;
        transfers++;
      end
    end

    // The head drains as soon as it is filled
    if (dsp_retire_valid !== 1'b1 && model.rob.head_filled() &&
        (ready || !model.rob.head_completed())) begin
      head_wait++;
      if (head_wait == HEAD_LIMIT)
        fail($sformatf("head %h has been filled for %0d cycles and has not drained", model.rob.head,
                       HEAD_LIMIT));
    end
  endfunction

  function automatic void observe();
    int since;
    if (release_cycle < 0) begin
      if (low_edges > RESET_STAGES)
        check_quiet();
      return;
    end
    since = cycle - release_cycle;
    if (since <= RESET_STAGES) begin
      check_quiet();
      return;
    end
    check_known();
    check_reset_schedule(since);
    observe_grants();
    observe_credits();
    observe_order();
  endfunction

  // Engines free a grant buffer whenever a thread takes its grant
  function automatic void free_buffers();
    int ctx;
    for (int e = 0; e < ENGINES; e++) begin
      eng_gnt_credit[e] = 1'b0;
      if (buffer_count[e] == 0 || withhold[e])
        continue;
      if (take_percent < 100 && random_below(100) >= take_percent)
        continue;
      ctx = buffer_context[e][buffer_head[e]];
      if (buffer_wake[e][buffer_head[e]])
        thread_wait[ctx] = 0;
      buffer_head[e] = (buffer_head[e] + 1) % BUFFER_SLOTS;
      buffer_count[e]--;
      eng_gnt_credit[e] = 1'b1;
      report(model.credits.grant_credit_pulse(e));
    end
  endfunction

  function automatic void pop_step(int ctx);
    program_head[ctx] = (program_head[ctx] + 1) % PROGRAM_SLOTS;
    program_count[ctx]--;
  endfunction

  function automatic void push_step(int ctx, int kind, bit [47:0] arg);
    int slot;
    if (program_count[ctx] == PROGRAM_SLOTS) begin
      fail($sformatf("bench: program of context %0d is full", ctx));
      return;
    end
    slot = (program_head[ctx] + program_count[ctx]) % PROGRAM_SLOTS;
    program_kind[ctx][slot] = kind;
    program_arg[ctx][slot] = arg;
    program_count[ctx]++;
  endfunction

  function automatic void step_threads();
    for (int c = 0; c < CONTEXTS; c++) begin
      if (thread_delay[c] > 0) begin
        thread_delay[c]--;
        continue;
      end
      if (thread_wait[c])
        continue;
      if (program_count[c] > 0) begin
        if (program_kind[c][program_head[c]] == STEP_DELAY) begin
          thread_delay[c] = int'(program_arg[c][program_head[c]]);
          pop_step(c);
        end
      end else if (thread_busy[c]) begin
        thread_busy[c] = 0;
        idle_threads++;
      end
    end
  endfunction

  function automatic void claim(int ctx, bit [15:0] seq);
    if (!thread_busy[ctx]) begin
      thread_busy[ctx] = 1;
      idle_threads--;
    end
    thread_seq[ctx] = seq;
  endfunction

  // Packets
  function automatic void nested_program(int ctx, int count, int hold, bit complete);
    int ids[4];
    bit [47:0] keys[4];
    int order[4];
    for (int i = 0; i < count; i++)
      ids[i] = pool_size > 0 ? pool[random_below(pool_size)] : random_below(LOCK_IDS);

    // Increasing (bank, lock) order
    for (int i = 1; i < count; i++)
      for (int j = i; j > 0; j--)
        if (ids[j - 1] > ids[j]) begin
          int held;
          held = ids[j];
          ids[j] = ids[j - 1];
          ids[j - 1] = held;
        end

    for (int i = 0; i < count; i++) begin
      keys[i] = key_for(ids[i]);
      push_step(ctx, STEP_ACQUIRE, keys[i]);
      if (hold > 0 && random_below(2) == 1)
        push_step(ctx, STEP_DELAY, 48'(random_below(hold)));
      order[i] = i;
    end
    for (int i = count - 1; i > 0; i--) begin
      int j;
      int held;
      j = random_below(i + 1);
      held = order[i];
      order[i] = order[j];
      order[j] = held;
    end
    for (int i = 0; i < count; i++) begin
      push_step(ctx, STEP_RELEASE, random_below(2) == 1 ? keys[order[i]] : key_for(ids[order[i]]));
      if (hold > 0 && random_below(4) == 1)
        push_step(ctx, STEP_DELAY, 48'(random_below(hold)));
    end
    if (complete)
      push_step(ctx, STEP_COMPLETE, random_payload());
  endfunction

  function automatic void start_packet(int ctx, bit [15:0] seq);
    bit [47:0] key;
    claim(ctx, seq);
    case (traffic)

      // One lock, then the completion. The lock threads keep the banks
      // full, so a packet with more lock work here could outlast the window.
      TRAFFIC_WORKLOAD: begin
        key = key_for(random_below(LOCK_IDS));
        push_step(ctx, STEP_ACQUIRE, key);
        push_step(ctx, STEP_RELEASE, key);
        push_step(ctx, STEP_COMPLETE, random_payload());
      end

      TRAFFIC_HOT: begin
        push_step(ctx, STEP_ACQUIRE, key_for(hot_lock));
        push_step(ctx, STEP_RELEASE, key_for(hot_lock));
        push_step(ctx, STEP_COMPLETE, random_payload());
      end

      TRAFFIC_NESTED: nested_program(ctx, 1 + random_below(MAX_HOLDS), 6, 1);

      TRAFFIC_ORDER: begin
        push_step(ctx, STEP_DELAY, 48'(random_below(250)));
        push_step(ctx, STEP_COMPLETE, random_payload());
      end

      TRAFFIC_MIXED: begin
        if (random_below(4) != 0)
          nested_program(ctx, 1 + random_below(2), 4, 0);
        push_step(ctx, STEP_DELAY, 48'(random_below(8)));
        push_step(ctx, STEP_COMPLETE, random_payload());
      end

      default: nested_program(ctx, 1, 4, 0);
    endcase
  endfunction

  // Lock threads of the workload, refilled with hashed locks taken in turn
  function automatic void feed_lock_threads();
    int ctx;
    bit [47:0] key;
    for (int e = 0; e < ENGINES; e++)
      for (int t = 0; t < WORKLOAD_LOCK_THREADS; t++) begin
        ctx = context_of(e, t);
        if (thread_busy[ctx])
          continue;
        claim(ctx, 16'(random_word()));
        for (int i = 0; i < 4; i++) begin
          key = key_for(random_below(LOCK_IDS));
          push_step(ctx, STEP_ACQUIRE, key);
          push_step(ctx, STEP_RELEASE, key);
        end
      end
  endfunction

  // Dispatcher: sequence numbers in order, within the window of the head
  function automatic void dispatch();
    int ctx;
    int issued;
    bit [15:0] seq;
    if (lock_threads_on)
      feed_lock_threads();
    if (measuring && dispatch_on)
      packets_offered += longint'(idle_threads < dispatch_per_cycle ? idle_threads : dispatch_per_cycle);
    if (!dispatch_on || idle_threads == 0)
      return;
    issued = 0;
    for (int scan = 0; scan < CONTEXTS && issued < dispatch_per_cycle; scan++) begin
      ctx = context_of(dispatch_pointer % ENGINES, dispatch_pointer / ENGINES);
      dispatch_pointer = (dispatch_pointer + 1) % CONTEXTS;
      if (thread_busy[ctx] || thread_reserved[ctx])
        continue;
      if (dispatch_budget == 0)
        return;

      // Lock traffic alone needs no sequence numbers
      if (traffic == TRAFFIC_LOCKS) begin
        start_packet(ctx, 16'(random_word()));
        issued++;
        continue;
      end

      if (!model.rob.in_window(dispatch_next))
        return;
      seq = dispatch_next;
      dispatch_next++;
      issued++;
      packet_start[int'(seq) % ROB_ENTRIES] = cycle;
      if (measuring)
        packets_issued++;
      if (skip_percent > 0 && skip_count < SKIP_SLOTS && random_below(100) < skip_percent) begin
        queue_skip(seq, 1);
        continue;
      end
      start_packet(ctx, seq);
      if (dispatch_budget > 0)
        dispatch_budget--;
    end
  endfunction

  function automatic void queue_skip(bit [15:0] seq, bit legal);
    int slot;
    slot = (skip_head + skip_count) % SKIP_SLOTS;
    skip_queue[slot] = seq;
    skip_legal[slot] = legal;
    skip_count++;
  endfunction

  // A skip is taken at the coming edge when dsp_skip_ready, as seen now, is high
  function automatic void send_skips();
    bit [15:0] seq;
    dsp_skip_valid = 1'b0;
    if (!hold_idle_lanes)
      dsp_skip_seq = 16'(random_word());
    if (skip_count == 0)
      return;
    seq = skip_queue[skip_head];
    dsp_skip_valid = 1'b1;
    dsp_skip_seq = seq;
    if (dsp_skip_ready !== 1'b1)
      return;
    if (first_skip < 0)
      first_skip = cycle - release_cycle;
    last_skip = cycle;
    if (base_pending && cycle - base_sent >= BASE_BUSY_SKIP && cycle - base_sent <= BASE_BLOCK_CYCLES)
      base_blocked = 1;
    if (base_pending && cycle - base_sent > BASE_BLOCK_CYCLES) begin
      deferred_engine.push_back(-1);
      deferred_word.push_back(96'(seq));
      deferred_issue.push_back(0);
      deferred_skip.push_back(1);
      deferred_legal.push_back(skip_legal[skip_head]);
    end else begin
      apply_skip(seq, skip_legal[skip_head]);
    end
    skip_head = (skip_head + 1) % SKIP_SLOTS;
    skip_count--;
  endfunction

  function automatic void apply_skip(bit [15:0] seq, bit legal);
    tsu_rob_outcome_e outcome;
    outcome = model.skip(seq);
    if (legal) begin
      if (outcome != ROB_OK)
        fail($sformatf("bench: dispatcher skip of %h refused by the model", seq));
      else
        entry_state[int'(seq) % ROB_ENTRIES] = 2;
    end
  endfunction

  // The decision on a waiting write of the sequence base, then the completions and skips held back
  // behind it, in the order they were sent
  function automatic void decide_base_write();
    tsu_grant_t expected;
    tsu_request_t request;
    int slot;
    string problem;
    expected = model.cfg.access(1'b1, int'(base_request.thread), base_request.seq, base_request.key,
                                model.rob, base_blocked);
    slot = find_expect(base_ctx, 0, base_request.seq);
    if (slot < 0) begin
      fail("bench: the write of the sequence base has no answer owed");
    end else begin
      expect_kind[base_ctx][slot] = expected.kind;
      expect_tag[base_ctx][slot] = expected.tag;
    end
    base_pending = 0;
    while (deferred_engine.size() > 0) begin
      if (deferred_skip[0]) begin
        apply_skip(16'(deferred_word[0]), deferred_legal[0]);
      end else begin
        request = deferred_word[0];
        void'(model.request(deferred_engine[0], request, deferred_issue[0], expected, problem));
        report(problem);
      end
      void'(deferred_engine.pop_front());
      void'(deferred_word.pop_front());
      void'(deferred_issue.pop_front());
      void'(deferred_skip.pop_front());
      void'(deferred_legal.pop_front());
    end
  endfunction

  function automatic bit have_credit(int engine, bit completion);
    return completion ? model.credits.cpl_credits[engine] > 0 : model.credits.lock_credits[engine] > 0;
  endfunction

  // One request word enters the port register at the coming edge
  function automatic void issue(int engine, bit [95:0] word, bit own);
    tsu_request_t request;
    tsu_grant_t expected;
    string problem;
    bit answered;
    bit any_value;
    bit completion;
    int ctx;
    int id;
    int since;
    int issue_cycle;
    request = word;
    completion = request.opcode[2];
    ctx = context_of(engine, int'(request.thread));
    any_value = 0;
    report(model.credits.request_sent(engine, completion));

    // Bank status is known only well clear of the lock table's clear
    if (request.opcode == OP_CFG_READ && !tsu_hash::malformed(request) &&
        int'(request.key[39:32]) == REG_BANK_STATUS) begin
      since = cycle + 1 - release_cycle;
      if (since <= RESET_STAGES + CLEAR_CYCLES - 8)
        model.cfg.bank_status = '0;
      else if (since >= RESET_STAGES + CLEAR_CYCLES + 72)
        model.cfg.bank_status = 8'hFF;
      else
        any_value = 1;
    end
    if (own_check[ctx] && request.opcode == OP_CFG_READ)
      any_value = 1;

    // Waiters as sent
    if (request.opcode == OP_ACQUIRE && !tsu_hash::malformed(request) && !model.waiting[ctx]) begin
      id = lock_id_of(request.key);
      if (model.locks.owner(tsu_hash::bank(request.key), tsu_hash::lock(request.key)) != ctx) begin
        waiting_lock[ctx] = id;
        waiting_cycle[ctx] = cycle;
        lock_waiters[id]++;
      end
    end

    // The dispatcher never lets a completion fall outside the window
    if (own && request.opcode == OP_COMPLETE) begin
      if (!model.rob.in_window(request.seq))
        fail($sformatf("dispatcher: completion %h outside the window of head %h", request.seq,
                       model.rob.head));
      else
        entry_state[int'(request.seq) % ROB_ENTRIES] = 1;
      if (measuring && cycle - packet_start[int'(request.seq) % ROB_ENTRIES] > packet_age_max)
        packet_age_max = cycle - packet_start[int'(request.seq) % ROB_ENTRIES];
    end

    issue_cycle = cycle + 1 + QUEUE_ENTRY_CYCLES;
    if (base_pending && request.opcode == OP_COMPLETE && cycle - base_sent >= BASE_BUSY_COMPLETION &&
        cycle - base_sent <= BASE_BLOCK_CYCLES)
      base_blocked = 1;
    if (base_pending && request.opcode == OP_COMPLETE && cycle - base_sent > BASE_BLOCK_CYCLES) begin
      // Judged after the write's decision
      deferred_engine.push_back(engine);
      deferred_word.push_back(word);
      deferred_issue.push_back(longint'(issue_cycle));
      deferred_skip.push_back(0);
      deferred_legal.push_back(0);
      answered = 0;
    end else if ((request.opcode == OP_CFG_WRITE || request.opcode == OP_CFG_READ) &&
                 !tsu_hash::malformed(request) && !model.waiting[ctx]) begin
      if (base_pending)
        fail("bench: a configuration access was sent while a write of the sequence base waits");
      if (request.opcode == OP_CFG_WRITE && int'(request.key[39:32]) == REG_BASE) begin
        // Decided in decide_base_write(); the kind owed is set then
        model.waiting[ctx] = 1;
        base_pending = 1;
        base_sent = cycle;
        base_ctx = ctx;
        base_blocked = 0;
        base_request = request;
        expected.thread = request.thread;
        expected.tag = request.seq;
        expected.kind = KIND_ERROR;
        answered = 1;
      end else begin
        answered = model.request(engine, request, longint'(issue_cycle), expected, problem);
        report(problem);
      end
    end else begin
      answered = model.request(engine, request, longint'(issue_cycle), expected, problem);
      report(problem);
    end

    if (answered)
      expect_answer(ctx, expected, any_value, expected.kind != KIND_REJECT);
    if (completion && !(answered && expected.kind != KIND_REJECT))
      cpl_allowed[engine]++;

    send_cycle[ctx] = cycle;
    if (first_send[engine] < 0)
      first_send[engine] = cycle - release_cycle;
    if (!completion) begin
      lock_requests++;
      if (!probe_armed && credit_round_trip < 0) begin
        probe_armed = 1;
        probe_engine = engine;
        probe_cycle = cycle;
      end
      if (trace_on && cycle + 1 - trace_start < TRACE_CYCLES)
        trace_sent[cycle + 1 - trace_start]++;
    end
    eng_req_valid[engine] = 1'b1;
    eng_req_data[96*engine +: 96] = word;
  endfunction

  function automatic void send_step(int engine, int ctx);
    int kind;
    bit [47:0] arg;
    bit [2:0] opcode;
    int thread;
    kind = program_kind[ctx][program_head[ctx]];
    arg = program_arg[ctx][program_head[ctx]];
    thread = ctx % THREADS;
    pop_step(ctx);
    case (kind)
      STEP_ACQUIRE: opcode = OP_ACQUIRE;
      STEP_RELEASE: opcode = OP_RELEASE;
      STEP_COMPLETE: opcode = OP_COMPLETE;
      STEP_CFG_WRITE: opcode = OP_CFG_WRITE;
      default: opcode = OP_CFG_READ;
    endcase
    if (tsu_hash::waited(opcode)) begin
      answer_gap[ctx] = cycle - answer_cycle[ctx];
      request_cycle[ctx] = cycle;
      thread_wait[ctx] = 1;
    end
    issue(engine, request_word(opcode, thread, thread_seq[ctx], arg), 1);
  endfunction

  function automatic bit step_class(int ctx);
    int kind;
    kind = program_kind[ctx][program_head[ctx]];
    return kind == STEP_COMPLETE || kind == STEP_CFG_WRITE || kind == STEP_CFG_READ;
  endfunction

  // Each engine sends at most one request a cycle, injected words first.
  // Threads take turns, and a release or completion goes ahead of an
  // acquire, since it frees a lock or fills the reorder buffer. In the
  // workload the packets' steps also go ahead of the lock threads', since
  // the reorder buffer waits on them.
  function automatic void send_requests();
    int ctx;
    int thread;
    int chosen;
    int rank;
    int best;
    bit lock_ready;
    bit sent;
    bit [95:0] word;
    for (int e = 0; e < ENGINES; e++) begin
      eng_req_valid[e] = 1'b0;
      if (!hold_idle_lanes)
        eng_req_data[96*e +: 96] = {random_word(), random_word(), random_word()};
      sent = 0;
      if (inject_count[e] > 0) begin
        word = inject_word[e][inject_head[e]];
        if (have_credit(e, word[95])) begin
          inject_head[e] = (inject_head[e] + 1) % INJECT_SLOTS;
          inject_count[e]--;
          inject_cycle[e] = cycle;
          issue(e, word, 0);
          sent = 1;
        end
      end
      if (sent || (send_percent < 100 && random_below(100) >= send_percent))
        continue;
      chosen = -1;
      best = 4;
      lock_ready = 0;
      for (int k = 0; k < THREADS; k++) begin
        thread = (next_thread[e] + k) % THREADS;
        ctx = context_of(e, thread);
        if (program_count[ctx] == 0 || thread_wait[ctx] || thread_delay[ctx] > 0)
          continue;
        if (program_kind[ctx][program_head[ctx]] == STEP_DELAY)
          continue;
        if (!step_class(ctx))
          lock_ready = 1;
        if (!have_credit(e, step_class(ctx)))
          continue;
        rank = program_kind[ctx][program_head[ctx]] == STEP_ACQUIRE ? 1 : 0;
        if (traffic == TRAFFIC_WORKLOAD && thread_reserved[ctx])
          rank += 2;
        if (rank < best) begin
          chosen = thread;
          best = rank;
        end
      end

      // Offered lock requests, counted whether or not a credit is there
      if (measuring && lock_ready) begin
        lock_offered++;
        if (!have_credit(e, 0))
          lock_held++;
      end
      if (chosen >= 0) begin
        send_step(e, context_of(e, chosen));
        next_thread[e] = (chosen + 1) % THREADS;
      end
    end
  endfunction

  function automatic void inject(int engine, bit [95:0] word);
    int slot;
    if (inject_count[engine] == INJECT_SLOTS) begin
      fail("bench: injection queue full");
      return;
    end
    slot = (inject_head[engine] + inject_count[engine]) % INJECT_SLOTS;
    inject_word[engine][slot] = word;
    inject_count[engine]++;
  endfunction

  function automatic void track_reset();
    if (!reset_level) begin
      low_edges++;
      release_cycle = -1;
    end else if (release_cycle < 0) begin
      release_cycle = cycle;
      progress_cycle = cycle;
      if (low_edges < RESET_STAGES + 1)
        fail($sformatf("bench: reset held for %0d cycles only", low_edges));
      low_edges = 0;
    end
  endfunction

  function automatic bit busy();
    if (idle_threads < CONTEXTS || skip_count > 0 || expected_total > 0 || model.rob.head_filled())
      return 1;
    for (int e = 0; e < ENGINES; e++)
      if (inject_count[e] > 0)
        return 1;
    return 0;
  endfunction

  bit finished;

  function automatic void stop_on_error();
    if (error_count > 0) begin
      $display("BENCH FAIL");
      $fatal(1, "%0d errors in test %s", error_count, test_name);
    end
  endfunction

  task automatic finish_run();
    stop_on_error();
    if (!finished) begin
      finished = 1;
      $display("BENCH PASS");
      $finish;
    end
  endtask

  // One clock cycle of the whole bench, at the falling edge. Test code
  // waits for cycle_done and so runs after the cycle's own work.
  event cycle_done;

  always @(negedge clk) begin
    cycle++;
    track_reset();
    observe();
    if (base_pending && cycle - base_sent == BASE_DECIDE_CYCLES)
      decide_base_write();
    if (release_cycle >= 0) begin
      free_buffers();
      step_threads();
      dispatch();
      send_skips();
      send_requests();
      scan_in = 16'(random_word());
    end
    if (cycle >= cycle_limit) begin
      fail($sformatf("watchdog: the run has reached its limit of %0d cycles", cycle_limit));
      stop_on_error();
    end
    if (release_cycle >= 0 && cycle - progress_cycle > STALL_LIMIT && busy()) begin
      fail($sformatf("watchdog: no grant, credit or retire for %0d cycles with work outstanding",
                     STALL_LIMIT));
      stop_on_error();
    end
    if (error_count >= ERROR_LIMIT)
      stop_on_error();
    -> cycle_done;
  end

  task automatic tick();
    @(cycle_done);
  endtask

  task automatic settle(int cycles);
    repeat (cycles) tick();
  endtask

  // Reset of the TSU together with engines, dispatcher and traffic manager
  task automatic apply_reset(int length);
    rst_n = 1'b0;
    reset_level = 0;
    low_edges = 0;
    zero_inputs();
    reset_bench();
    repeat (length) tick();
    rst_n = 1'b1;
    reset_level = 1;
  endtask

  task automatic wait_credits();
    tick();
    while (cycle - release_cycle <= RESET_STAGES + QUEUE_DEPTH)
      tick();
  endtask

  task automatic power_up(int length);
    apply_reset(length);
    wait_credits();
  endtask

  task automatic run_steps(int ctx);
    while (program_count[ctx] > 0 || thread_wait[ctx] || thread_delay[ctx] > 0)
      tick();
  endtask

  task automatic read_register(int ctx, int address);
    claim(ctx, 16'(random_word()));
    push_step(ctx, STEP_CFG_READ, config_payload(address, int'(random_word())));
    run_steps(ctx);
  endtask

  task automatic write_register(int ctx, int address, int data);
    claim(ctx, 16'(random_word()));
    push_step(ctx, STEP_CFG_WRITE, config_payload(address, data));
    run_steps(ctx);
  endtask

  task automatic wait_init(int ctx);
    while (cycle - release_cycle < RESET_STAGES + CLEAR_CYCLES + 72)
      tick();
    read_register(ctx, REG_BANK_STATUS);
  endtask

  task automatic acquire_lock(int ctx, bit [47:0] key);
    claim(ctx, 16'(random_word()));
    push_step(ctx, STEP_ACQUIRE, key);
    run_steps(ctx);
  endtask

  task automatic release_lock(int ctx, bit [47:0] key);
    claim(ctx, thread_seq[ctx]);
    push_step(ctx, STEP_RELEASE, key);
    run_steps(ctx);
  endtask

  // An acquire of a free lock in a quiet TSU, granted at the uncontended latency
  task automatic acquire_alone(int ctx, bit [47:0] key);
    acquire_lock(ctx, key);
    if (last_latency[ctx] != LATENCY)
      fail($sformatf("acquire by context %0d granted after %0d cycles, a free lock takes %0d", ctx,
                     last_latency[ctx], LATENCY));
  endtask

  function automatic bit quiet();
    if (idle_threads < CONTEXTS || skip_count > 0 || expected_total > 0 || model.rob.head_filled())
      return 0;
    for (int e = 0; e < ENGINES; e++)
      if (inject_count[e] > 0 || buffer_count[e] > 0)
        return 0;
    return 1;
  endfunction

  task automatic wait_quiet(int limit);
    int start;
    start = cycle;
    while (!quiet()) begin
      tick();
      if (cycle - start > limit) begin
        fail($sformatf("the TSU did not settle within %0d cycles", limit));
        finish_run();
      end
    end
    settle(24);
  endtask

  // Status register as read through the configuration path, then cleared
  task automatic expect_status(int ctx, bit [7:0] bits);
    settle(24);
    if (model.cfg.error_status != bits)
      fail($sformatf("bench: the model holds status %h where the case expects %h",
                     model.cfg.error_status, bits));
    read_register(ctx, REG_ERROR);
    write_register(ctx, REG_ERROR, 32'h00FF);
    read_register(ctx, REG_ERROR);
  endtask

  task automatic credits_home();
    settle(8);
    check_credits_home();
  endtask

  function automatic void check_credits_home();
    for (int e = 0; e < ENGINES; e++) begin
      if (model.credits.lock_credits[e] != QUEUE_DEPTH || model.credits.cpl_credits[e] != CPL_CREDITS)
        fail($sformatf("engine %0d holds %0d lock and %0d completion credits when idle", e,
                       model.credits.lock_credits[e], model.credits.cpl_credits[e]));
      if (model.credits.grant_credits[e] != GNT_CREDITS)
        fail($sformatf("the TSU holds %0d grant credits of engine %0d when idle",
                       model.credits.grant_credits[e], e));
    end
  endfunction

  // End of every run: all work answered, every credit home, status as modelled
  task automatic drain_and_finish();
    dispatch_on = 0;
    ready_mode = READY_HIGH;
    take_percent = 100;
    for (int e = 0; e < ENGINES; e++)
      withhold[e] = 0;
    wait_quiet(20000);
    check_credits_home();
    read_register(0, REG_ERROR);
    read_register(0, REG_ERROR_SEQ);
    read_register(0, REG_PARITY_BANKS);
    read_register(0, REG_BASE);
    settle(8);
    check_credits_home();
    finish_run();
  endtask

  function automatic void traffic_defaults();
    traffic = TRAFFIC_NONE;
    take_percent = 100;
    send_percent = 100;
    hold_idle_lanes = 0;
    ready_mode = READY_HIGH;
    ready_percent = 100;
    dispatch_per_cycle = 4;
    skip_percent = 0;
    pool_size = 0;
  endfunction

  //--------------------------------------------------------------------------
  // Uncontended acquire to grant for every engine and bank

  task automatic test_latency();
    bit [47:0] key;
    int ctx;
    int id;
    power_up(8);
    wait_init(0);
    latency_on = 1;
    latency_min = 1 << 30;
    latency_max = 0;
    latency_samples = 0;
    for (int e = 0; e < ENGINES; e++) begin
      for (int b = 0; b < BANKS; b++) begin
        ctx = context_of(e, random_below(THREADS));
        id = tsu_hash::lock_id(b, random_below(LOCKS));
        key = key_for(id);
        acquire_lock(ctx, key);
        release_lock(ctx, key_for(id));
        settle(12);
      end
    end
    latency_on = 0;
    if (latency_samples != ENGINES * BANKS)
      fail($sformatf("%0d latency samples, expected %0d", latency_samples, ENGINES * BANKS));
    if (latency_min != LATENCY || latency_max != LATENCY)
      fail($sformatf("uncontended latency from %0d to %0d cycles, the interface gives %0d", latency_min,
                     latency_max, LATENCY));
    $display("latency: lock credit round trip %0d cycles", credit_round_trip);
    $display("FIGURE latency_min_cycles %0d", latency_min);
    $display("FIGURE latency_max_cycles %0d", latency_max);
    drain_and_finish();
  endtask

  //--------------------------------------------------------------------------
  // Sustained workload

  // Threads 0 to 15 of every engine take and release hashed locks without
  // end, so every engine has a lock request waiting. Threads 16 to 31 run
  // the dispatcher's packets, which it offers faster than the window opens.
  task automatic test_workload();
    int start;
    int backlog;
    int locks_before;
    int transfers_before;
    real lock_rate;
    real release_rate;
    power_up(8);
    traffic = TRAFFIC_WORKLOAD;
    hold_idle_lanes = 1;
    for (int e = 0; e < ENGINES; e++)
      for (int t = 0; t < WORKLOAD_LOCK_THREADS; t++)
        thread_reserved[context_of(e, t)] = 1;
    lock_threads_on = 1;
    dispatch_on = 1;

    // Warm up until completed entries wait in the buffer with tm_ready high
    start = cycle;
    backlog = 0;
    while (cycle - start < 2000 || backlog < 64 || tm_valid !== 1'b1) begin
      tick();
      if (cycle % 64 == 0)
        backlog = model.rob.fill();
      if (cycle - start > 20000) begin
        fail("workload: no backlog of completed entries after 20000 cycles");
        finish_run();
      end
    end
    backlog = model.rob.fill();

    // Lock operations are lock-class requests entering the ports and
    // releases are tm_ transfers, both over the same window.
    start = cycle;
    locks_before = lock_requests;
    transfers_before = transfers;
    credits_out = 0;
    lock_offered = 0;
    lock_held = 0;
    packets_offered = 0;
    packets_issued = 0;
    backlog_min = ROB_ENTRIES;
    packet_age_max = 0;
    measuring = 1;
    settle(WORKLOAD_WINDOW);
    measuring = 0;
    lock_threads_on = 0;
    $display("workload: %0.1f lock credits out on average", real'(credits_out) / real'(WORKLOAD_WINDOW));
    $display("workload: lock requests per 1000 cycles offered %0.1f, accepted %0.1f, held for a credit %0.1f",
             real'(lock_offered) * 1000.0 / real'(WORKLOAD_WINDOW),
             real'(lock_requests - locks_before) * 1000.0 / real'(WORKLOAD_WINDOW),
             real'(lock_held) * 1000.0 / real'(WORKLOAD_WINDOW));
    $display("workload: packets per 1000 cycles offered %0.1f, issued in the window %0.1f, %0d completed entries waiting at least",
             real'(packets_offered) * 1000.0 / real'(WORKLOAD_WINDOW),
             real'(packets_issued) * 1000.0 / real'(WORKLOAD_WINDOW), backlog_min);
    $display("workload: a completion was sent at most %0d cycles after its packet was dispatched",
             packet_age_max);
    lock_rate = real'(lock_requests - locks_before) * 1000.0 / real'(WORKLOAD_WINDOW);
    release_rate = real'(transfers - transfers_before) * 1000.0 / real'(WORKLOAD_WINDOW);
    $display("workload: window of %0d cycles from cycle %0d, %0d completed entries waiting at its start",
             WORKLOAD_WINDOW, start, backlog);
    $display("workload: %0d lock operations and %0d transfers in the window",
             lock_requests - locks_before, transfers - transfers_before);
    $display("FIGURE lock_ops_per_kcycle %0.1f", lock_rate);
    $display("FIGURE releases_per_kcycle %0.1f", release_rate);
    drain_and_finish();
  endtask

  //--------------------------------------------------------------------------
  // All engines on one lock

  task automatic test_hot_lock();
    int waiting_cycles;
    int operations;
    int entered;
    int returned_before;
    int queue_out;
    int last;
    int quiet_from;
    int handoffs;
    int first_handoff;
    int last_grant;
    real rate;
    real handoff_rate;
    power_up(8);
    wait_init(0);
    hot_lock = random_below(LOCK_IDS);

    // Credit round trip of a lone request
    credit_round_trip = -1;
    probe_armed = 0;
    acquire_alone(0, key_for((hot_lock + 1) % LOCK_IDS));
    release_lock(0, key_for((hot_lock + 1) % LOCK_IDS));
    settle(20);

    traffic = TRAFFIC_HOT;
    dispatch_per_cycle = 16;
    dispatch_budget = CONTEXTS + CONTEXTS / 2;
    for (int i = 0; i < TRACE_CYCLES; i++) begin
      trace_sent[i] = 0;
      trace_returned[i] = 0;
      trace_grants[i] = 0;
    end
    trace_start = cycle;
    trace_on = 1;
    dispatch_on = 1;
    while (dispatch_budget != 0 || idle_threads < CONTEXTS) begin
      tick();
      if (cycle - trace_start >= TRACE_CYCLES - 64) begin
        fail("hot_lock: the run outgrew its trace");
        finish_run();
      end
    end
    settle(32);
    trace_on = 0;
    last = cycle - trace_start;

    // A hot-lock request counts as waiting in its bank from three cycles
    // after it enters the port until it is dequeued, which we see as its
    // lock credit, round trip minus three cycles later. The figure counts
    // dequeues over the cycles in which at least one request waits.
    queue_out = credit_round_trip - QUEUE_ENTRY_CYCLES;
    if (credit_round_trip < QUEUE_ENTRY_CYCLES)
      fail($sformatf("hot_lock: lock credit round trip of %0d cycles", credit_round_trip));
    waiting_cycles = 0;
    operations = 0;
    entered = 0;
    returned_before = 0;
    for (int c = 0; c < queue_out; c++)
      returned_before += trace_returned[c];
    quiet_from = -1;
    for (int c = 0; c + queue_out < last; c++) begin
      if (c >= QUEUE_ENTRY_CYCLES)
        entered += trace_sent[c - QUEUE_ENTRY_CYCLES];
      if (entered - returned_before > 0) begin
        waiting_cycles++;
        operations += trace_returned[c + queue_out];
      end else if (quiet_from < 0 && returned_before >= CONTEXTS) begin
        quiet_from = c;
      end
      returned_before += trace_returned[c + queue_out];
    end
    rate = waiting_cycles > 0 ? real'(operations) * 1000.0 / real'(waiting_cycles) : 0.0;

    // Handoffs once the queue is first empty, up to the last grant
    handoffs = 0;
    first_handoff = quiet_from < 0 ? last : quiet_from;
    last_grant = first_handoff;
    for (int c = first_handoff; c < last; c++)
      if (trace_grants[c] > 0) begin
        handoffs += trace_grants[c];
        last_grant = c;
      end
    handoff_rate = last_grant > first_handoff ?
                   real'(handoffs) * 1000.0 / real'(last_grant - first_handoff + 1) : 0.0;
    $display("hot_lock: lock %0d/%0d, %0d dequeues over %0d cycles with requests waiting in the bank",
             hot_lock / LOCKS, hot_lock % LOCKS, operations, waiting_cycles);
    $display("hot_lock: sustained handoff rate once the queue is empty: %0.1f per 1000 cycles (%0d handoffs from cycle %0d)",
             handoff_rate, handoffs, first_handoff);
    $display("FIGURE hot_lock_ops_per_kcycle %0.1f", rate);
    drain_and_finish();
  endtask

  //--------------------------------------------------------------------------
  // Resets at the minimum length and in mid-traffic

  // Requests and a skip in the first cycle each can be sent after reset
  task automatic first_cycle_traffic();
    int lock_thread;
    int cpl_thread;
    for (int e = 0; e < ENGINES; e++) begin
      lock_thread = context_of(e, e % 2);
      cpl_thread = context_of(e, 1 - e % 2);
      claim(lock_thread, 16'h8000 | 16'(e));
      first_keys[e] = key_for(random_below(LOCK_IDS));
      push_step(lock_thread, STEP_ACQUIRE, first_keys[e]);
      claim(cpl_thread, 16'(e + 1));
      push_step(cpl_thread, STEP_COMPLETE, random_payload());
      next_thread[e] = 0;
    end
    claim(context_of(0, 2), 16'(random_word()));
    push_step(context_of(0, 2), STEP_CFG_READ, config_payload(REG_BANK_STATUS, 0));
    queue_skip(16'd0, 1);
    dispatch_next = 16'(ENGINES + 1);
  endtask

  task automatic check_first_cycle();
    for (int e = 0; e < ENGINES; e++)
      if (first_send[e] != RESET_STAGES + 1)
        fail($sformatf("bench: engine %0d first sent in cycle %0d after reset", e, first_send[e]));
    if (first_skip != RESET_STAGES + 1)
      fail($sformatf("bench: first skip taken in cycle %0d after reset", first_skip));
  endtask

  task automatic test_reset();
    int length;

    // Minimum length, from whatever state the simulator starts in
    apply_reset(RESET_STAGES + 1);
    first_cycle_traffic();
    wait_credits();
    check_first_cycle();

    // Then resets in mid-traffic, one of them with grants held in every FIFO on their way back
    for (int round = 0; round < 5; round++) begin
      wait_lock_grants();
      if (round == 2) begin
        wait_quiet(3000);
        hold_bank_grants(6, 0, ENGINES);
      end else begin
        traffic = TRAFFIC_MIXED;
        skip_percent = 5;
        ready_mode = READY_RANDOM;
        ready_percent = 70;
        take_percent = 80;
        dispatch_on = 1;
        settle(800 + random_below(1500));
      end
      length = round == 0 ? RESET_STAGES + 1 : RESET_STAGES + 1 + random_below(8);
      $display("reset: round %0d, reset of %0d cycles in cycle %0d", round, length, cycle);
      traffic_defaults();
      apply_reset(length);
      first_cycle_traffic();
      wait_credits();
      check_first_cycle();
    end
    wait_lock_grants();
    drain_and_finish();
  endtask

  // Every engine runs out of grant credits, then each of the given engines
  // sends D more acquires, spread over the banks, whose grants fill the
  // merges' ingress FIFOs and the banks' grant FIFOs until the banks stop.
  task automatic hold_bank_grants(int round, int first_engine, int engines);
    fill_grant_credits(round);
    for (int e = first_engine; e < first_engine + engines; e++)
      for (int k = 0; k < QUEUE_DEPTH; k++)
        inject(e, request_word(OP_ACQUIRE, k, 16'(random_word()), key_for(held_lock(e, k, round))));
    settle(150);
  endtask

  function automatic int held_lock(int engine, int thread, int round);
    return tsu_hash::lock_id((engine + thread + round) % BANKS, (context_of(engine, thread) + 600) % LOCKS);
  endfunction

  // The held grants drain through every FIFO once the engines free their
  // buffers, and each arrives once
  task automatic drain_bank_grants(int round, int first_engine, int engines);
    int start;
    for (int e = 0; e < ENGINES; e++)
      withhold[e] = 0;
    start = cycle;
    while (model.locks.owed() > 0) begin
      tick();
      if (cycle - start > 4000) begin
        fail($sformatf("%0d acquires still unanswered after the grant FIFOs were freed",
                       model.locks.owed()));
        finish_run();
      end
    end
    wait_quiet(4000);
    for (int e = first_engine; e < first_engine + engines; e++)
      for (int k = 0; k < QUEUE_DEPTH; k++)
        inject(e, request_word(OP_RELEASE, k, 16'(random_word()), key_for(held_lock(e, k, round))));
    wait_quiet(2000);
    credits_home();
  endtask

  // The first-cycle acquires wait for the lock table's clear, then release
  task automatic wait_lock_grants();
    int ctx;
    for (int e = 0; e < ENGINES; e++) begin
      ctx = context_of(e, e % 2);
      run_steps(ctx);
      claim(ctx, thread_seq[ctx]);
    end
    for (int e = 0; e < ENGINES; e++) begin
      ctx = context_of(e, e % 2);
      push_step(ctx, STEP_RELEASE, key_for(lock_id_of(first_keys[e])));
    end
  endtask

  //--------------------------------------------------------------------------
  // Malformed and illegal requests

  task automatic test_errors();
    int spare;
    int a;
    int b;
    int c;
    int engine;
    int id;
    int other_id;
    bit [47:0] keys[5];
    bit [15:0] seq;
    bit [2:0] reserved_codes[2];
    power_up(8);
    spare = context_of(15, 31);
    wait_init(spare);
    a = context_of(1 + random_below(4), random_below(THREADS));
    b = context_of(6 + random_below(4), random_below(THREADS));
    c = context_of(11 + random_below(4), random_below(THREADS));
    reserved_codes[0] = 3'b010;
    reserved_codes[1] = 3'b011;

    // Reserved lock-class opcodes: no answer, no lock taken
    for (int i = 0; i < 2; i++) begin
      id = random_below(LOCK_IDS);
      inject(a / THREADS, request_word(reserved_codes[i], a % THREADS, 16'(random_word()), key_for(id)));
      settle(30);
      acquire_alone(b, key_for(id));
      release_lock(b, key_for(id));
    end
    expect_status(spare, 8'h08);
    credits_home();

    // Acquire with a reserved bit set: rejected, no lock taken
    id = random_below(LOCK_IDS);
    inject(a / THREADS, malformed_word(OP_ACQUIRE, a % THREADS, 16'(random_word()), key_for(id)));
    settle(30);
    acquire_alone(b, key_for(id));
    release_lock(b, key_for(id));
    expect_status(spare, 8'h08);

    // Release with a reserved bit set: the lock stays with its owner
    id = random_below(LOCK_IDS);
    acquire_lock(a, key_for(id));
    claim(b, 16'(random_word()));
    push_step(b, STEP_ACQUIRE, key_for(id));
    settle(20);
    inject(a / THREADS, malformed_word(OP_RELEASE, a % THREADS, thread_seq[a], key_for(id)));
    settle(40);
    release_lock(a, key_for(id));
    run_steps(b);
    release_lock(b, key_for(id));
    expect_status(spare, 8'h08);

    // Completion with a reserved bit set: the entry stays empty
    seq = model.rob.head;
    inject(c / THREADS, malformed_word(OP_COMPLETE, c % THREADS, seq, random_payload()));
    settle(40);
    claim(a, seq);
    push_step(a, STEP_COMPLETE, random_payload());
    wait_quiet(200);
    expect_status(spare, 8'h08);

    // Configuration accesses with a reserved bit set: rejected, no change
    inject(a / THREADS, malformed_word(OP_CFG_WRITE, a % THREADS, 16'(random_word()),
                                       config_payload(REG_BASE, int'(random_word()))));
    inject(b / THREADS, malformed_word(OP_CFG_READ, b % THREADS, 16'(random_word()),
                                       config_payload(REG_ERROR, 0)));
    settle(30);
    read_register(spare, REG_BASE);
    expect_status(spare, 8'h08);

    // Reserved completion-class opcode: no answer, credit on its own class
    inject(c / THREADS, request_word(3'b111, c % THREADS, 16'(random_word()),
                                     config_payload(REG_BASE, int'(random_word()))));
    settle(30);
    read_register(spare, REG_BASE);
    expect_status(spare, 8'h08);
    credits_home();

    // Four holds through aliasing keys, then a fifth that fails
    id = random_below(LOCK_IDS);
    for (int i = 0; i < 5; i++)
      keys[i] = key_for(id);
    for (int i = 0; i < MAX_HOLDS; i++)
      acquire_alone(a, keys[i]);
    acquire_lock(a, keys[4]);
    claim(b, 16'(random_word()));
    push_step(b, STEP_ACQUIRE, key_for(id));
    settle(20);
    for (int i = 0; i < MAX_HOLDS; i++) begin
      release_lock(a, keys[i]);
      settle(20);
    end
    run_steps(b);
    release_lock(b, key_for(id));
    expect_status(spare, 8'h00);

    // Releases of a free lock and by a context that does not hold it
    inject(c / THREADS, request_word(OP_RELEASE, c % THREADS, 16'(random_word()),
                                     key_for(random_below(LOCK_IDS))));
    expect_status(spare, 8'h01);
    id = random_below(LOCK_IDS);
    acquire_lock(a, key_for(id));
    claim(b, 16'(random_word()));
    push_step(b, STEP_ACQUIRE, key_for(id));
    settle(20);
    inject(c / THREADS, request_word(OP_RELEASE, c % THREADS, 16'(random_word()), key_for(id)));
    settle(40);
    release_lock(a, key_for(id));
    run_steps(b);
    release_lock(b, key_for(id));
    expect_status(spare, 8'h01);

    // Model case: a second waited request while one is outstanding
    id = random_below(LOCK_IDS);
    other_id = (id + 1 + random_below(LOCK_IDS - 1)) % LOCK_IDS;
    acquire_lock(a, key_for(id));
    claim(b, 16'(random_word()));
    push_step(b, STEP_ACQUIRE, key_for(id));
    settle(20);
    engine = b / THREADS;
    inject(engine, request_word(OP_ACQUIRE, b % THREADS, 16'(random_word()), key_for(other_id)));
    inject(engine, request_word(OP_CFG_READ, b % THREADS, 16'(random_word()),
                                config_payload(REG_BANK_STATUS, 0)));
    settle(30);
    acquire_alone(c, key_for(other_id));
    release_lock(c, key_for(other_id));
    release_lock(a, key_for(id));
    run_steps(b);
    release_lock(b, key_for(id));
    expect_status(spare, 8'h80);

    // A waited request in the cycle after the answer to the last one
    id = random_below(LOCK_IDS - 1);
    claim(a, 16'(random_word()));
    push_step(a, STEP_ACQUIRE, key_for(id));
    push_step(a, STEP_ACQUIRE, key_for(id + 1));
    run_steps(a);
    if (answer_gap[a] != 0)
      fail($sformatf("bench: second acquire sent %0d cycles after the first grant", answer_gap[a]));
    release_lock(a, key_for(id + 1));
    release_lock(a, key_for(id));
    expect_status(spare, 8'h00);

    // Status bits 3 and 7 from every engine's port on its own
    for (engine = 0; engine < ENGINES; engine++) begin
      c = context_of(engine, random_below(THREADS - 1));
      inject(engine, request_word(OP_CFG_READ, c % THREADS, 16'(random_word()), config_payload(REG_BASE, 0)));
      inject(engine, request_word(OP_CFG_READ, c % THREADS, 16'(random_word()), config_payload(REG_BASE, 0)));
      inject(engine, malformed_word(OP_RELEASE, c % THREADS, 16'(random_word()), key_for(random_below(LOCK_IDS))));
      settle(30);
      expect_status(spare, 8'h88);
    end

    // A completion outside the window on each write port. Register 3 keeps the first number until
    // bit 4 is cleared, which we do after the second.
    for (int port = 0; port < 4; port++) begin
      seq = model.rob.head + 16'(ROB_ENTRIES) + 16'(4 + 4 * random_below(8000));
      seq[1:0] = 2'(port);
      engine = 4 * port + random_below(4);
      inject(engine, request_word(OP_COMPLETE, random_below(THREADS), seq, random_payload()));
      settle(30);
      read_register(spare, REG_ERROR_SEQ);
      if (port == 1)
        write_register(spare, REG_ERROR, 32'h0010);
    end
    expect_status(spare, 8'h10);
    credits_home();

    parity_faults(spare, a, b, c);
    credits_home();
    drain_and_finish();
  endtask

  // Parity faults
  // The memory model inverts one stored bit of a bank memory at its next
  // read of the row. The operation that reads it goes ahead on the data as
  // read, which the model's grants check, and sets error status bit 2 and
  // the bank's bit of register 4.
  function automatic void arm_fault(int id, string memory, int row, int bit_index);
    fault_bank = id / LOCKS;
    tsu_fault_pkg::arm($sformatf("u_bank_%0d", fault_bank), memory, row, bit_index);
  endfunction

  // Lock l's word is half l[0] of row l[9:3] in lock memory l[2:1]
  function automatic void arm_lock_fault(int id, int field_bit);
    int lock;
    lock = id % LOCKS;
    arm_fault(id, $sformatf("u_lock_memory_%0d", (lock / 2) % 4), lock / 8, 32 * (lock % 2) + field_bit);
  endfunction

  function automatic void fault_read(string what);
    if (tsu_fault_pkg::fault_armed)
      fail($sformatf("the fault in %s was not read by its operation", what));
    tsu_fault_pkg::disarm();
  endfunction

  function automatic void fault_met(string what);
    fault_read(what);
    model.cfg.set_parity_error(fault_bank);
  endfunction

  task automatic parity_faults(int spare, int owner, int first, int second);
    int id;
    int injected;
    injected = tsu_fault_pkg::faults_injected;

    // NEXT entry of the first of two waiters, read by the handoff
    id = random_below(LOCK_IDS);
    acquire_lock(owner, key_for(id));
    claim(first, 16'(random_word()));
    push_step(first, STEP_ACQUIRE, key_for(id));
    settle(20);
    claim(second, 16'(random_word()));
    push_step(second, STEP_ACQUIRE, key_for(id));
    settle(20);
    arm_fault(id, "u_next_memory", first / 4, 16 * (first % 4) + 9);
    release_lock(owner, key_for(id));
    run_steps(first);
    fault_met("the NEXT entry");
    release_lock(first, key_for(id));
    run_steps(second);
    release_lock(second, key_for(id));
    expect_status(spare, 8'h04);

    // Lock word read by an acquire, a tail bit of a free lock inverted
    id = random_below(LOCK_IDS);
    arm_lock_fault(id, 22 + random_below(9));
    acquire_alone(owner, key_for(id));
    fault_met("the lock word of an acquire");
    claim(first, 16'(random_word()));
    push_step(first, STEP_ACQUIRE, key_for(id));
    settle(20);
    release_lock(owner, key_for(id));
    run_steps(first);
    release_lock(first, key_for(id));
    expect_status(spare, 8'h04);

    // Lock word read by a release, its parity bit inverted
    id = random_below(LOCK_IDS);
    acquire_lock(owner, key_for(id));
    arm_lock_fault(id, 31);
    release_lock(owner, key_for(id));
    settle(30);
    fault_met("the lock word of a release");
    acquire_alone(second, key_for(id));
    release_lock(second, key_for(id));
    expect_status(spare, 8'h04);
    read_register(spare, REG_PARITY_BANKS);
    write_register(spare, REG_PARITY_BANKS, 32'h00FF);
    read_register(spare, REG_PARITY_BANKS);

    $display("SUMMARY parity faults: %0d injected, each read back from error status bit 2 and cleared",
             tsu_fault_pkg::faults_injected - injected);
    if (tsu_fault_pkg::faults_injected - injected != 3)
      fail("parity faults: expected three faults injected");
  endtask

  //--------------------------------------------------------------------------
  // Configuration registers

  task automatic test_config();
    int spare;
    int a;
    int b;
    bit [15:0] base;
    bit [15:0] head;
    bit [15:0] outside;
    int bad_reads[3];
    int bad_writes[5];
    power_up(8);
    spare = context_of(7, 5);
    a = context_of(3, random_below(THREADS));
    b = context_of(12, random_below(THREADS));

    // Reset values, bank status still clearing
    read_register(spare, REG_BASE);
    read_register(spare, REG_ERROR);
    read_register(spare, REG_ERROR_SEQ);
    read_register(spare, REG_PARITY_BANKS);
    read_register(spare, REG_BANK_STATUS);
    wait_init(spare);

    // Sequence base written while empty, then a drain across the wrap
    base = 16'hFFFF - 16'(random_below(200));
    write_register(spare, REG_BASE, int'(base));
    read_register(spare, REG_BASE);
    dispatch_next = base;
    traffic = TRAFFIC_ORDER;
    dispatch_budget = 600;
    dispatch_on = 1;
    while (dispatch_budget != 0)
      tick();
    wait_quiet(4000);
    dispatch_on = 0;

    // Refused while an entry waits behind an empty head
    head = model.rob.head;
    claim(a, head + 16'd1);
    push_step(a, STEP_COMPLETE, random_payload());
    run_steps(a);
    settle(20);
    write_register(spare, REG_BASE, int'(random_word()));
    read_register(spare, REG_BASE);
    claim(b, head);
    push_step(b, STEP_COMPLETE, random_payload());
    wait_quiet(200);
    base = 16'(random_word());
    write_register(spare, REG_BASE, int'(base));
    read_register(spare, REG_BASE);
    dispatch_next = base;

    // Refused with a completion on its way, sent in the same cycle
    head = model.rob.head;
    claim(a, head);
    push_step(a, STEP_COMPLETE, random_payload());
    claim(b, 16'(random_word()));
    push_step(b, STEP_CFG_WRITE, config_payload(REG_BASE, int'(random_word())));
    run_steps(b);
    if (send_cycle[a] != send_cycle[b])
      fail("bench: completion and write were not sent together");
    wait_quiet(200);
    read_register(spare, REG_BASE);
    dispatch_next = model.rob.head;

    // Error status: set, read, clear one bit, clear all
    inject(1, request_word(OP_RELEASE, 4, 16'(random_word()), key_for(random_below(LOCK_IDS))));
    outside = model.rob.head + 16'(ROB_ENTRIES) + 16'(random_below(30000));
    inject(9, request_word(OP_COMPLETE, 17, outside, random_payload()));
    settle(30);
    read_register(spare, REG_ERROR);
    read_register(spare, REG_ERROR_SEQ);
    write_register(spare, REG_ERROR, 32'h0001);
    read_register(spare, REG_ERROR);
    write_register(spare, REG_ERROR, 32'hFFFF);
    read_register(spare, REG_ERROR);
    read_register(spare, REG_ERROR_SEQ);
    read_register(spare, REG_BANK_STATUS);

    // Read-only registers and addresses above 4
    bad_writes[0] = REG_BANK_STATUS;
    bad_writes[1] = REG_ERROR_SEQ;
    bad_writes[2] = 5;
    bad_writes[3] = 5 + random_below(250);
    bad_writes[4] = 255;
    bad_reads[0] = 5;
    bad_reads[1] = 5 + random_below(250);
    bad_reads[2] = 255;
    foreach (bad_writes[i])
      write_register(spare, bad_writes[i], int'(random_word()));
    foreach (bad_reads[i])
      read_register(spare, bad_reads[i]);
    write_register(spare, REG_PARITY_BANKS, int'(random_word()));
    read_register(spare, REG_PARITY_BANKS);
    read_register(spare, REG_BASE);
    read_register(spare, REG_ERROR);
    read_register(spare, REG_BANK_STATUS);
    read_register(spare, REG_ERROR_SEQ);
    drain_and_finish();
  endtask

  //--------------------------------------------------------------------------
  // Reorder buffer: out of order, skips, stalls and errors in mid-drain

  function automatic bit [15:0] filled_entry();
    bit [15:0] seq;
    for (int i = 1; i < ROB_ENTRIES; i++) begin
      seq = model.rob.head + 16'(i);
      if (entry_state[int'(seq) % ROB_ENTRIES] == 1 && seq != dispatch_next)
        return seq;
    end
    fail("bench: no completed entry waits in the reorder buffer");
    return model.rob.head;
  endfunction

  task automatic test_rob();
    int spare;
    int stuck;
    bit [15:0] head;
    bit [15:0] seq;
    power_up(8);
    spare = context_of(4, 9);
    stuck = context_of(11, 3);
    thread_reserved[spare] = 1;
    thread_reserved[stuck] = 1;
    traffic = TRAFFIC_ORDER;
    ready_mode = READY_STRETCH;
    skip_percent = 10;
    dispatch_on = 1;
    settle(3000);

    // Hold the head back with one slow packet while the rest runs on
    dispatch_on = 0;
    ready_mode = READY_HIGH;
    wait_quiet(6000);
    head = dispatch_next;
    claim(stuck, head);
    push_step(stuck, STEP_DELAY, 48'd900);
    push_step(stuck, STEP_COMPLETE, random_payload());
    dispatch_next = head + 16'd1;
    ready_mode = READY_RANDOM;
    ready_percent = 80;
    skip_percent = 10;
    dispatch_on = 1;
    settle(150);

    // Duplicate, out of window, skip onto a filled entry, skip out of window
    inject(random_below(ENGINES), request_word(OP_COMPLETE, random_below(THREADS), filled_entry(),
                                               random_payload()));
    settle(20);
    inject(random_below(ENGINES), request_word(OP_COMPLETE, random_below(THREADS),
                                               head + 16'(ROB_ENTRIES) + 16'(random_below(1000)),
                                               random_payload()));
    settle(20);
    queue_skip(filled_entry(), 0);
    settle(20);
    queue_skip(head + 16'(ROB_ENTRIES + 100 + random_below(1000)), 0);
    settle(20);

    // Two completions of one number in one cycle: the lower engine's is kept
    dispatch_on = 0;
    settle(2);
    seq = dispatch_next;
    dispatch_next++;
    while (!have_credit(2, 1) || !have_credit(13, 1) || inject_count[2] > 0 || inject_count[13] > 0)
      tick();
    inject(2, request_word(OP_COMPLETE, 7, seq, random_payload()));
    inject(13, request_word(OP_COMPLETE, 21, seq, random_payload()));
    tick();
    if (inject_cycle[2] != inject_cycle[13])
      fail("bench: the two completions were not sent in one cycle");
    dispatch_on = 1;
    settle(30);
    if (model.rob.head != head)
      fail("bench: the head moved while its packet was held back");
    read_register(spare, REG_ERROR);
    read_register(spare, REG_ERROR_SEQ);
    write_register(spare, REG_ERROR, 32'h00FF);

    // The drain goes on once the slow packet completes
    ready_mode = READY_STRETCH;
    settle(3000);
    drain_and_finish();
  endtask

  //--------------------------------------------------------------------------
  // One engine withholds its grant credits

  task automatic test_backpressure();
    int engine;
    int grants_before [ENGINES];
    int owed;
    int held;
    int injected;
    int ctx;
    power_up(8);
    wait_init(0);
    traffic = TRAFFIC_LOCKS;
    take_percent = 90;
    dispatch_on = 1;
    settle(1000);
    engine = random_below(ENGINES);

    // Grants to every other engine keep flowing
    withhold[engine] = 1;
    for (int slice = 0; slice < 8; slice++) begin
      for (int e = 0; e < ENGINES; e++)
        grants_before[e] = grants_to[e];
      settle(500);
      for (int e = 0; e < ENGINES; e++)
        if (e != engine && grants_to[e] == grants_before[e])
          fail($sformatf("engine %0d got no grant in 500 cycles while engine %0d withheld its credits",
                         e, engine));
    end
    owed = buffer_count[engine];
    grants_before[engine] = grants_to[engine];
    withhold[engine] = 0;
    settle(1000);
    $display("backpressure: engine %0d held %0d grants in its buffer, took %0d more once it freed them",
             engine, owed, grants_to[engine] - grants_before[engine]);

    // Then more answers than grant credits: the TSU must hold the rest.
    // Model case of the grant buffer, for one engine while the others run.
    model.locks.order_slack = 1 << 30;
    withhold[engine] = 1;
    settle(600);
    injected = 0;
    for (int t = 0; t < THREADS && injected < 14; t++) begin
      ctx = context_of(engine, t);
      if (!model.waiting[ctx] && expect_count[ctx] == 0) begin
        inject(engine, malformed_word(OP_ACQUIRE, t, 16'(random_word()), key_for(random_below(LOCK_IDS))));
        injected++;
      end
    end
    settle(1000);
    if (lowest_grant_credits[engine] != 0)
      fail($sformatf("bench: the TSU kept %0d grant credits of engine %0d", lowest_grant_credits[engine],
                     engine));
    held = 0;
    for (int t = 0; t < THREADS; t++)
      held += expect_count[context_of(engine, t)];
    grants_before[engine] = grants_to[engine];
    withhold[engine] = 0;
    settle(1000);
    $display("backpressure: %0d rejects injected, %0d still owed when the credits came back, %0d grants after",
             injected, held, grants_to[engine] - grants_before[engine]);
    if (held == 0)
      fail("backpressure: no answer was held for lack of grant credits");
    model.locks.order_slack = ORDER_SLACK;
    full_queues_every_bank();
    drain_and_finish();
  endtask

  // Every bank in turn takes the lock traffic of all 512 threads on a pool
  // of its own locks. It issues one request a cycle, so each engine keeps
  // its D credits in that bank's queue, and the queue's head passes every
  // entry while the queue is full.
  task automatic full_queues_every_bank();
    int credits_out_cycles [ENGINES];
    int least;
    int start;
    dispatch_on = 0;
    wait_quiet(4000);
    traffic = TRAFFIC_LOCKS;
    take_percent = 100;
    dispatch_per_cycle = ENGINES;
    dispatch_budget = -1;
    pool_size = POOL_SLOTS;
    for (int b = 0; b < BANKS; b++) begin
      for (int i = 0; i < pool_size; i++)
        pool[i] = tsu_hash::lock_id(b, random_below(LOCKS));
      for (int e = 0; e < ENGINES; e++)
        credits_out_cycles[e] = 0;
      dispatch_on = 1;
      settle(CONTEXTS / ENGINES + 8);
      dispatch_on = 0;
      start = cycle;
      while (!quiet()) begin
        tick();
        for (int e = 0; e < ENGINES; e++)
          if (model.credits.lock_credits[e] == 0)
            credits_out_cycles[e]++;
        if (cycle - start > 8000) begin
          fail($sformatf("full queues: bank %0d did not settle within 8000 cycles", b));
          finish_run();
        end
      end
      least = credits_out_cycles[0];
      for (int e = 1; e < ENGINES; e++)
        if (credits_out_cycles[e] < least)
          least = credits_out_cycles[e];
      $display("backpressure: bank %0d took every engine's requests in %0d cycles, each engine had all its lock credits out for at least %0d",
               b, cycle - start, least);
      if (least < 10 * QUEUE_DEPTH)
        fail($sformatf("full queues: an engine had all its lock credits out in bank %0d for only %0d cycles",
                       b, least));
    end
    pool_size = 0;
    traffic = TRAFFIC_NONE;
  endtask

  //--------------------------------------------------------------------------
  // Nested holds through aliasing keys, then random nested locks in order

  task automatic test_nested();
    int a;
    int b;
    int id;
    int other_id;
    int pair[2];
    int released;
    bit [47:0] keys[6];
    power_up(8);
    wait_init(0);
    a = context_of(random_below(8), random_below(THREADS));
    b = context_of(8 + random_below(8), random_below(THREADS));
    id = random_below(LOCK_IDS);
    for (int i = 0; i < 6; i++)
      keys[i] = key_for(id);

    // A nested acquire is granted at once and the lock stays until the last release
    acquire_alone(a, keys[0]);
    acquire_alone(a, keys[1]);
    claim(b, 16'(random_word()));
    push_step(b, STEP_ACQUIRE, keys[2]);
    settle(20);
    release_lock(a, keys[0]);
    settle(30);
    acquire_alone(a, keys[3]);
    acquire_alone(a, keys[4]);
    acquire_alone(a, keys[5]);
    acquire_lock(a, keys[0]);
    for (int i = 1; i < 6; i++) begin
      if (i == 2)
        continue;
      settle(25);
      released = cycle;
      release_lock(a, keys[i]);
    end
    run_steps(b);
    if (answer_cycle[b] <= released)
      fail("nested: the waiter was granted before the last release");
    release_lock(b, keys[2]);
    wait_quiet(200);

    // Model case: two threads take the same two locks at once, both in
    // increasing (bank, lock index) order. The model deadlocks when one of
    // them takes the pair the other way round.
    for (int round = 0; round < 4; round++) begin
      id = random_below(LOCK_IDS - 1);
      other_id = id + 1 + random_below(LOCK_IDS - 1 - id);
      a = context_of(random_below(8), random_below(THREADS));
      b = context_of(8 + random_below(8), random_below(THREADS));
      foreach (pair[i]) begin
        pair[i] = i == 0 ? a : b;
        claim(pair[i], 16'(random_word()));
        push_step(pair[i], STEP_ACQUIRE, key_for(id));
        push_step(pair[i], STEP_DELAY, 48'(round * 4));
        push_step(pair[i], STEP_ACQUIRE, key_for(other_id));
        push_step(pair[i], STEP_RELEASE, key_for(round % 2 == 0 ? id : other_id));
        push_step(pair[i], STEP_RELEASE, key_for(round % 2 == 0 ? other_id : id));
      end
      run_steps(a);
      run_steps(b);
      wait_quiet(400);
    end

    // Model case: random nested locks over a small pool, taken in (bank,
    // lock index) order, under the watchdog
    pool_size = 48;
    for (int i = 0; i < pool_size; i++)
      pool[i] = random_below(LOCK_IDS);
    traffic = TRAFFIC_NESTED;
    ready_mode = READY_RANDOM;
    ready_percent = 80;
    take_percent = 85;
    dispatch_budget = 3000;
    dispatch_on = 1;
    while (dispatch_budget != 0)
      tick();
    drain_and_finish();
  endtask

  //--------------------------------------------------------------------------
  // Answer path of every engine: pending bits, rejections, grant credits run
  // dry, configuration answers from every engine

  // A lock of its own for each context in one round
  function automatic int spread_lock(int ctx, int round);
    return (ctx * 13 + round * 4099) % LOCK_IDS;
  endfunction

  function automatic bit [95:0] waited_word(int ctx, int variant, int lock_round);
    int thread;
    thread = ctx % THREADS;
    case (variant % 3)
      0: return request_word(OP_ACQUIRE, thread, 16'(random_word()), key_for(spread_lock(ctx, lock_round)));
      1: return request_word(OP_CFG_READ, thread, 16'(random_word()), config_payload(REG_ERROR, 0));
      default: return request_word(OP_CFG_WRITE, thread, 16'(random_word()), config_payload(REG_ERROR, 'hFF));
    endcase
  endfunction

  // Malformed waited requests of both classes, one thread after another
  function automatic void inject_rejects(int engine, int lock_count, int cpl_count, int first_thread);
    for (int i = 0; i < lock_count; i++)
      inject(engine, malformed_word(OP_ACQUIRE, (first_thread + i) % THREADS, 16'(random_word()),
                                    key_for(random_below(LOCK_IDS))));
    for (int i = 0; i < cpl_count; i++)
      inject(engine, malformed_word(i % 2 == 0 ? OP_CFG_READ : OP_CFG_WRITE,
                                    (first_thread + lock_count + i) % THREADS, 16'(random_word()),
                                    config_payload(REG_BASE, int'(random_word()))));
  endfunction

  task automatic wait_answered(int limit);
    int start;
    start = cycle;
    while (expected_total > 0 || busy_injecting()) begin
      tick();
      if (cycle - start > limit) begin
        fail($sformatf("%0d answers still owed after %0d cycles", expected_total, limit));
        finish_run();
      end
    end
  endtask

  function automatic bit busy_injecting();
    for (int e = 0; e < ENGINES; e++)
      if (inject_count[e] > 0)
        return 1;
    return 0;
  endfunction

  task automatic wait_grants(int answers_before [ENGINES], int count, int limit);
    int start;
    bit lacking;
    start = cycle;
    do begin
      tick();
      lacking = 0;
      for (int e = 0; e < ENGINES; e++)
        if (grants_to[e] - answers_before[e] < count)
          lacking = 1;
      if (lacking && cycle - start > limit) begin
        fail($sformatf("an engine got fewer than %0d answers in %0d cycles", count, limit));
        finish_run();
      end
    end while (lacking);
  endtask

  // Model case: a second waited request from a thread that waits is rejected
  // at the port, and so is a third once the second's rejection has left.
  // Answers to the lock's owner leave in between, and must not clear the
  // waiters' pending bits.
  task automatic second_requests(int owner_thread, int round);
    int owner;
    int ctx;
    int id [ENGINES];
    int start;
    bit sending;

    // Each engine's owner takes a lock, the engine's other threads queue for it
    for (int e = 0; e < ENGINES; e++) begin
      owner = context_of(e, owner_thread);
      id[e] = spread_lock(owner, round);
      claim(owner, 16'(random_word()));
      push_step(owner, STEP_ACQUIRE, key_for(id[e]));
    end
    for (int e = 0; e < ENGINES; e++)
      run_steps(context_of(e, owner_thread));
    for (int e = 0; e < ENGINES; e++)
      for (int t = 0; t < THREADS; t++) begin
        if (t == owner_thread)
          continue;
        ctx = context_of(e, t);
        claim(ctx, 16'(random_word()));
        push_step(ctx, STEP_ACQUIRE, key_for(id[e]));
        push_step(ctx, STEP_RELEASE, key_for(id[e]));
      end
    start = cycle;
    do begin
      tick();
      sending = 0;
      for (int c = 0; c < CONTEXTS; c++)
        if (program_count[c] > 1)
          sending = 1;
      if (cycle - start > 2000) begin
        fail("second_requests: the waiters' acquires were not all sent");
        finish_run();
      end
    end while (sending);
    settle(20);

    // Answers to the owners leave while the others wait
    for (int e = 0; e < ENGINES; e++) begin
      owner = context_of(e, owner_thread);
      claim(owner, thread_seq[owner]);
      push_step(owner, STEP_CFG_READ, config_payload(REG_BANK_STATUS, 0));
      push_step(owner, STEP_CFG_WRITE, config_payload(REG_ERROR, 0));
    end
    for (int e = 0; e < ENGINES; e++)
      run_steps(context_of(e, owner_thread));

    // Second requests, then third ones after the rejections have left
    for (int pass = 0; pass < 2; pass++) begin
      for (int e = 0; e < ENGINES; e++)
        for (int t = 0; t < THREADS; t++)
          if (t != owner_thread)
            inject(e, waited_word(context_of(e, t), t + pass + e, round + 2 + pass));
      wait_answered(3000);
      settle(8);
    end

    // The owners let go and each lock passes down its queue in the order sent
    for (int e = 0; e < ENGINES; e++) begin
      owner = context_of(e, owner_thread);
      claim(owner, thread_seq[owner]);
      push_step(owner, STEP_RELEASE, key_for(id[e]));
    end
    wait_quiet(6000);
  endtask

  // Model case: every engine holds all answers that it can be owed, one
  // grant for each thread and D + C rejections, without freeing a buffer.
  // All of them must arrive, since the TSU's grant count starts at
  // G = 32 + D + C, and then the count is zero.
  task automatic fill_grant_credits(int round);
    int answers_before [ENGINES];
    int ctx;
    for (int e = 0; e < ENGINES; e++) begin
      withhold[e] = 1;
      answers_before[e] = grants_to[e];
    end
    for (int e = 0; e < ENGINES; e++)
      for (int t = 0; t < THREADS; t++) begin
        ctx = context_of(e, t);
        claim(ctx, 16'(random_word()));
        push_step(ctx, STEP_ACQUIRE, key_for(spread_lock(ctx, round)));
        push_step(ctx, STEP_RELEASE, key_for(spread_lock(ctx, round)));
      end
    wait_grants(answers_before, THREADS, 3000);
    for (int e = 0; e < ENGINES; e++)
      inject_rejects(e, QUEUE_DEPTH, CPL_CREDITS, round * 7);
    wait_grants(answers_before, GNT_CREDITS, 3000);
    settle(40);
    for (int e = 0; e < ENGINES; e++)
      if (grants_to[e] - answers_before[e] != GNT_CREDITS || model.credits.grant_credits[e] != 0)
        fail($sformatf("engine %0d took %0d answers with its buffers held, the TSU has %0d grant credits left",
                       e, grants_to[e] - answers_before[e], model.credits.grant_credits[e]));
  endtask

  // With no grant credit left, answers wait in the port's rejection FIFO and
  // the merge's configuration FIFO until the engine frees its buffers.
  task automatic answers_held(bit with_config, int first_thread);
    int answers_before [ENGINES];
    for (int e = 0; e < ENGINES; e++) begin
      answers_before[e] = grants_to[e];
      if (with_config) begin
        inject(e, request_word(OP_CFG_READ, first_thread, 16'(random_word()),
                               config_payload(REG_BANK_STATUS, 0)));
        inject(e, request_word(OP_CFG_WRITE, first_thread + 1, 16'(random_word()),
                               config_payload(4 + e, int'(random_word()))));
        inject_rejects(e, QUEUE_DEPTH, 0, first_thread + 2);
      end else begin
        inject_rejects(e, QUEUE_DEPTH, CPL_CREDITS, first_thread);
      end
    end
    settle(80);
    for (int e = 0; e < ENGINES; e++)
      if (grants_to[e] != answers_before[e])
        fail($sformatf("engine %0d got %0d answers with no grant credit", e, grants_to[e] - answers_before[e]));
    for (int e = 0; e < ENGINES; e++)
      withhold[e] = 0;
    wait_quiet(4000);
    credits_home();
  endtask

  // Every engine keeps both completion credits busy with configuration
  // accesses. The arbiter in front of the registers takes turns, so an
  // access waits at most one turn of the engines for each entry ahead of it.
  task automatic config_from_every_engine();
    int ctx;
    int address;
    int limit;
    config_watch = 1;
    config_latency_max = 0;
    for (int e = 0; e < ENGINES; e++)
      config_answers[e] = 0;
    for (int e = 0; e < ENGINES; e++)
      for (int t = 0; t < CPL_CREDITS; t++) begin
        ctx = context_of(e, 2 * t + e % 2);
        claim(ctx, 16'(random_word()));
        for (int k = 0; k < 12; k++) begin
          address = random_below(8) == 0 ? 4 + random_below(252) : random_below(4);
          if (random_below(3) == 0)
            push_step(ctx, STEP_CFG_WRITE, config_payload(address == 0 ? 1 : address, 0));
          else
            push_step(ctx, STEP_CFG_READ, config_payload(address, 0));
        end
      end
    for (int e = 0; e < ENGINES; e++)
      for (int t = 0; t < CPL_CREDITS; t++)
        run_steps(context_of(e, 2 * t + e % 2));
    config_watch = 0;
    limit = CPL_CREDITS * ENGINES + 24;
    $display("answers: configuration answer within %0d cycles under load from every engine",
             config_latency_max);
    for (int e = 0; e < ENGINES; e++)
      if (config_answers[e] != 12 * CPL_CREDITS)
        fail($sformatf("engine %0d got %0d configuration answers, expected %0d", e, config_answers[e],
                       12 * CPL_CREDITS));
    if (config_latency_max > limit)
      fail($sformatf("a configuration access waited %0d cycles for its answer, the engines' turns give %0d",
                     config_latency_max, limit));
  endtask

  // Each bank's arbiter takes its queue heads in turn. Every engine sends
  // two acquires for one held lock of a bank in the same two cycles, so the
  // lock's waiters, and with them its handoffs, must follow the engines
  // round in order, twice.
  task automatic bank_turns(int first_bank, int banks);
    int owner;
    int ctx;
    int bank;
    int id [BANKS];
    for (int b = first_bank; b < first_bank + banks; b++) begin
      owner = context_of(random_below(ENGINES), THREADS - 1 - b);
      id[b] = tsu_hash::lock_id(b, random_below(LOCKS));
      claim(owner, 16'(random_word()));
      push_step(owner, STEP_ACQUIRE, key_for(id[b]));
    end
    wait_quiet_threads();
    settle(4);
    for (int b = first_bank; b < first_bank + banks; b++) begin
      turn_lock[b] = id[b];
      turn_order[b].delete();
    end
    for (int e = 0; e < ENGINES; e++) begin
      next_thread[e] = 0;
      for (int t = 0; t < 2 * banks; t++) begin
        ctx = context_of(e, t);
        bank = first_bank + t / 2;
        claim(ctx, 16'(random_word()));
        push_step(ctx, STEP_ACQUIRE, key_for(id[bank]));
        push_step(ctx, STEP_RELEASE, key_for(id[bank]));
      end
    end
    settle(40);
    for (int b = first_bank; b < first_bank + banks; b++)
      for (int e = 0; e < ENGINES; e++)
        if (engine_sends_to(e, id[b]) != 2)
          fail($sformatf("bench: engine %0d has not sent both acquires of bank %0d", e, b));

    // The owners let go
    for (int b = first_bank; b < first_bank + banks; b++) begin
      owner = model.locks.owner(b, id[b] % LOCKS);
      claim(owner, thread_seq[owner]);
      push_step(owner, STEP_RELEASE, key_for(id[b]));
    end
    wait_quiet(4000);
    for (int b = first_bank; b < first_bank + banks; b++) begin
      if (turn_order[b].size() != 2 * ENGINES)
        fail($sformatf("bank %0d: %0d handoffs on its lock, expected %0d", b, turn_order[b].size(),
                       2 * ENGINES));
      for (int i = 1; i < turn_order[b].size(); i++)
        if (turn_order[b][i] != (turn_order[b][i - 1] + 1) % ENGINES) begin
          fail($sformatf("bank %0d issued engine %0d right after engine %0d, while every engine had a request queued",
                         b, turn_order[b][i], turn_order[b][i - 1]));
          break;
        end
      turn_lock[b] = -1;
    end
  endtask

  function automatic int engine_sends_to(int engine, int id);
    int count;
    count = 0;
    for (int t = 0; t < THREADS; t++)
      if (waiting_lock[context_of(engine, t)] == id)
        count++;
    return count;
  endfunction

  task automatic wait_quiet_threads();
    while (idle_threads < CONTEXTS)
      tick();
  endtask

  // Every bank answers at both ends with a hold error: each engine takes a
  // lock of bank e mod 8 four times through aliasing keys, and a fifth
  // acquire fails.
  task automatic hold_errors_everywhere();
    int ctx;
    int id;
    int offset;
    offset = random_below(LOCKS);
    for (int e = 0; e < ENGINES; e++) begin
      ctx = context_of(e, 5 + e % 4);
      id = tsu_hash::lock_id(e % BANKS, (offset + 61 * e) % LOCKS);
      claim(ctx, 16'(random_word()));
      for (int i = 0; i <= MAX_HOLDS; i++)
        push_step(ctx, STEP_ACQUIRE, key_for(id));
      for (int i = 0; i < MAX_HOLDS; i++)
        push_step(ctx, STEP_RELEASE, key_for(id));
    end
    wait_quiet(2000);
  endtask

  task automatic test_answers();
    int spare;
    power_up(8);
    spare = context_of(0, 31);
    wait_init(spare);
    expect_status(spare, 8'h00);

    config_from_every_engine();
    wait_quiet(2000);
    expect_status(spare, 8'h00);

    hold_errors_everywhere();
    bank_turns(0, 5);
    bank_turns(5, 3);
    expect_status(spare, 8'h00);

    second_requests(0, 0);
    expect_status(spare, 8'h80);
    second_requests(THREADS - 1, 1);
    expect_status(context_of(0, 0), 8'h80);

    fill_grant_credits(4);
    answers_held(1, 20);
    fill_grant_credits(5);
    answers_held(0, 9);
    hold_bank_grants(3, ENGINES / 2, ENGINES / 2);
    drain_bank_grants(3, ENGINES / 2, ENGINES / 2);
    hold_bank_grants(2, 0, ENGINES / 2);
    drain_bank_grants(2, 0, ENGINES / 2);
    expect_status(spare, 8'h08);
    drain_and_finish();
  endtask

  //--------------------------------------------------------------------------
  // Error sequence and parity banks registers

  // Engines and threads of the directed cases. Every word whose cycle matters goes out through an
  // engine of its own, so that no two of them share a lane or a staging FIFO.
  localparam int ACQUIRE_ENGINE = 1;
  localparam int ERROR_ENGINE = 2;
  localparam int LOW_PORT_ENGINE = 3;
  localparam int FIRST_READ_ENGINE = 4;
  localparam int SECOND_READ_ENGINE = 5;
  localparam int WRITE_ENGINE = 7;
  localparam int HIGH_PORT_ENGINE = 9;
  localparam int COMPLETE_THREAD = 27;
  localparam int TIMED_THREAD = 28;
  localparam int ACQUIRE_THREAD = 29;

  // Words injected from here on enter their port registers in cycle target
  task automatic before_cycle(int target);
    if (cycle >= target)
      fail($sformatf("bench: cycle %0d has already passed", target));
    while (cycle < target - 1)
      tick();
  endtask

  function automatic void check_sent(int engine, int target);
    if (inject_cycle[engine] != target)
      fail($sformatf("bench: engine %0d sent its word in cycle %0d, not in cycle %0d", engine,
                     inject_cycle[engine], target));
  endfunction

  function automatic void check_skip_sent(int target);
    if (last_skip != target)
      fail($sformatf("bench: the skip was taken in cycle %0d, not in cycle %0d", last_skip, target));
  endfunction

  task automatic wait_answers(int limit);
    int start;
    start = cycle;
    while (model.locks.owed() > 0 || expected_total > 0 || skip_count > 0 || busy_injecting()) begin
      tick();
      if (cycle - start > limit) begin
        fail($sformatf("answers still owed after %0d cycles", limit));
        finish_run();
      end
    end
    settle(16);
  endtask

  function automatic int timed_context(int engine);
    return context_of(engine, TIMED_THREAD);
  endfunction

  function automatic bit [95:0] read_word(int address);
    return request_word(OP_CFG_READ, TIMED_THREAD, 16'(random_word()), config_payload(address, 0));
  endfunction

  function automatic bit [95:0] write_word(int address, int data);
    return request_word(OP_CFG_WRITE, TIMED_THREAD, 16'(random_word()), config_payload(address, data));
  endfunction

  function automatic bit [95:0] complete_word(bit [15:0] seq);
    return request_word(OP_COMPLETE, COMPLETE_THREAD, seq, random_payload());
  endfunction

  // A number outside the window on write port `port`, other than the one register 3 holds
  function automatic bit [15:0] outside_seq(int port);
    bit [15:0] seq;
    do begin
      seq = model.rob.head + 16'(ROB_ENTRIES) + 16'(4 + 4 * random_below(14000));
      seq[1:0] = 2'(port);
    end while (seq == model.cfg.error_seq);
    return seq;
  endfunction

  // A register read by ctx, which the model checks too
  task automatic check_register(int ctx, int address, bit [15:0] value, string what);
    read_register(ctx, address);
    if (answer_kind[ctx] != KIND_CFG_DATA || answer_tag[ctx] != value)
      fail($sformatf("%s: register %0d reads kind %0d value %h, expected %h", what, address,
                     answer_kind[ctx], answer_tag[ctx], value));
  endtask

  // The answer to a timed read, which the model leaves to the case
  function automatic void check_timed_read(int engine, int address, bit [15:0] value, string what);
    int ctx;
    ctx = timed_context(engine);
    if (answer_kind[ctx] != KIND_CFG_DATA || answer_tag[ctx] != value)
      fail($sformatf("%s: register %0d reads kind %0d value %h, expected %h", what, address,
                     answer_kind[ctx], answer_tag[ctx], value));
  endfunction

  task automatic check_access(int ctx, bit write, int address, int data, bit [2:0] kind);
    claim(ctx, 16'(random_word()));
    push_step(ctx, write ? STEP_CFG_WRITE : STEP_CFG_READ, config_payload(address, data));
    run_steps(ctx);
    if (answer_kind[ctx] != kind)
      fail($sformatf("%s of address %0d answered with kind %0d, expected %0d", write ? "write" : "read",
                     address, answer_kind[ctx], kind));
  endtask

  // Errors of each sequence kind, each given time to reach the registers
  task automatic window_error(int engine, bit [15:0] seq);
    inject(engine, complete_word(seq));
    settle(20);
  endtask

  // The number behind the empty head is completed twice, then the head drains both
  task automatic duplicate_error(int engine, output bit [15:0] seq);
    seq = model.rob.head + 16'd1;
    inject(engine, complete_word(seq));
    settle(20);
    inject(engine, complete_word(seq));
    settle(20);
    inject(engine, complete_word(model.rob.head));
    settle(30);
  endtask

  task automatic sequence_error(int kind, output bit [15:0] seq);
    case (kind)
      ERR_CPL_WINDOW: begin
        seq = outside_seq(random_below(4));
        window_error(ERROR_ENGINE, seq);
      end
      ERR_CPL_DUPLICATE: duplicate_error(ERROR_ENGINE, seq);
      default: begin
        seq = outside_seq(random_below(4));
        queue_skip(seq, 0);
        settle(20);
      end
    endcase
  endtask

  function automatic string error_name(int kind);
    case (kind)
      ERR_CPL_WINDOW: return "a completion outside the window";
      ERR_CPL_DUPLICATE: return "a completion onto a filled entry";
      default: return "a skip in error";
    endcase
  endfunction

  task automatic first_error_held(int spare);
    bit [15:0] first;
    bit [15:0] later;
    int other;

    // The first error of each kind is kept over later ones of every kind
    for (int kind = ERR_CPL_WINDOW; kind <= ERR_SKIP; kind++) begin
      write_register(spare, REG_ERROR, 32'h00FF);
      sequence_error(kind, first);
      check_register(spare, REG_ERROR_SEQ, first, $sformatf("first error, %s", error_name(kind)));
      for (int next = ERR_CPL_WINDOW; next <= ERR_SKIP; next++) begin
        sequence_error(next, later);
        check_register(spare, REG_ERROR_SEQ, first, $sformatf("%s after %s", error_name(next),
                                                               error_name(kind)));
      end
    end

    // Each of bits 4 to 6 alone still holds it when the other two are cleared
    for (int kept = ERR_CPL_WINDOW; kept <= ERR_SKIP; kept++) begin
      write_register(spare, REG_ERROR, 32'h0070 & ~(32'h1 << kept));
      for (int step = 1; step <= 2; step++) begin
        other = ERR_CPL_WINDOW + (kept - ERR_CPL_WINDOW + step) % 3;
        sequence_error(other, later);
        check_register(spare, REG_ERROR_SEQ, first, $sformatf("%s with status bit %0d alone set",
                                                               error_name(other), kept));
      end
    end

    // Bits 0, 3 and 7 do not hold it
    write_register(spare, REG_ERROR, 32'h00FF);
    inject(ERROR_ENGINE, request_word(OP_RELEASE, 3, 16'(random_word()), key_for(random_below(LOCK_IDS))));
    inject(ERROR_ENGINE, request_word(OP_CFG_READ, 4, 16'(random_word()), config_payload(REG_BASE, 0)));
    inject(ERROR_ENGINE, request_word(OP_CFG_READ, 4, 16'(random_word()), config_payload(REG_BASE, 0)));
    inject(ERROR_ENGINE, malformed_word(OP_RELEASE, 5, 16'(random_word()), key_for(random_below(LOCK_IDS))));
    wait_answers(400);
    if (model.cfg.error_status != 8'h89)
      fail($sformatf("bench: the model holds status %h where the case expects 89", model.cfg.error_status));
    first = outside_seq(random_below(4));
    window_error(ERROR_ENGINE, first);
    check_register(spare, REG_ERROR_SEQ, first, "first error with status bits 0, 3 and 7 set");
    check_register(spare, REG_ERROR, 16'h0099, "status after a release error, a malformed word, a second request and an error");
  endtask

  // A completion that enters its port register in cycle c reaches the registers' error inputs seven
  // edges later, and a configuration access six edges after its own port cycle, so an access sent
  // in cycle c + 1 meets the error. The first case checks this through the error status, whose read
  // shows the errors of its own cycle: a status read sent in cycle c must miss bit 4, and one sent
  // in cycle c + 1 must see it.
  task automatic read_in_error_cycle(int spare);
    int c;
    bit [15:0] first;
    bit [15:0] later;
    write_register(spare, REG_ERROR, 32'h00FF);

    first = outside_seq(1);
    c = cycle + 2;
    before_cycle(c);
    inject(ERROR_ENGINE, complete_word(first));
    inject(FIRST_READ_ENGINE, read_word(REG_ERROR));
    before_cycle(c + 1);
    inject(SECOND_READ_ENGINE, read_word(REG_ERROR));
    wait_answers(400);
    check_sent(ERROR_ENGINE, c);
    check_sent(FIRST_READ_ENGINE, c);
    check_sent(SECOND_READ_ENGINE, c + 1);
    if (answer_tag[timed_context(FIRST_READ_ENGINE)][ERR_CPL_WINDOW] !== 1'b0)
      fail("alignment: a status read sent with the completion already shows its error");
    if (answer_tag[timed_context(SECOND_READ_ENGINE)][ERR_CPL_WINDOW] !== 1'b1)
      fail("alignment: a status read sent a cycle after the completion misses its error");
    check_register(spare, REG_ERROR_SEQ, first, "first error");

    // A later error: the read in its cycle gets the held number
    later = outside_seq(2);
    c = cycle + 2;
    before_cycle(c);
    inject(ERROR_ENGINE, complete_word(later));
    before_cycle(c + 1);
    inject(SECOND_READ_ENGINE, read_word(REG_ERROR_SEQ));
    wait_answers(400);
    check_sent(ERROR_ENGINE, c);
    check_sent(SECOND_READ_ENGINE, c + 1);
    check_timed_read(SECOND_READ_ENGINE, REG_ERROR_SEQ, first, "read in the cycle of a later error");

    // The first error after a clear: the read in its cycle gets the new number, one a cycle before
    // it the old one
    write_register(spare, REG_ERROR, 32'h0010);
    later = outside_seq(3);
    c = cycle + 2;
    before_cycle(c);
    inject(ERROR_ENGINE, complete_word(later));
    inject(FIRST_READ_ENGINE, read_word(REG_ERROR_SEQ));
    before_cycle(c + 1);
    inject(SECOND_READ_ENGINE, read_word(REG_ERROR_SEQ));
    wait_answers(400);
    check_sent(ERROR_ENGINE, c);
    check_sent(FIRST_READ_ENGINE, c);
    check_sent(SECOND_READ_ENGINE, c + 1);
    check_timed_read(FIRST_READ_ENGINE, REG_ERROR_SEQ, first, "read a cycle before the first error after a clear");
    check_timed_read(SECOND_READ_ENGINE, REG_ERROR_SEQ, later, "read in the cycle of the first error after a clear");
    check_register(spare, REG_ERROR_SEQ, later, "first error after a clear");
  endtask

  // A write sent a cycle after a completion reaches the registers in the cycle of its error, as the
  // reads above show.
  task automatic clear_meets_error(int spare);
    int c;
    bit [15:0] held;
    bit [15:0] seq;
    write_register(spare, REG_ERROR, 32'h00FF);
    held = outside_seq(0);
    window_error(ERROR_ENGINE, held);

    // In the error's cycle the clear is taken first: the error starts the next round and its bit
    // stays set
    seq = outside_seq(1);
    c = cycle + 2;
    before_cycle(c);
    inject(ERROR_ENGINE, complete_word(seq));
    before_cycle(c + 1);
    inject(WRITE_ENGINE, write_word(REG_ERROR, 'h0070));
    tick();

    // The model took the error when the completion was sent, ahead of the clear, so it is given the
    // error again now.
    model.cfg.set_sequence_error(ERR_CPL_WINDOW, seq);
    wait_answers(400);
    check_sent(ERROR_ENGINE, c);
    check_sent(WRITE_ENGINE, c + 1);
    check_register(spare, REG_ERROR, 16'h0010, "a clear of bits 4 to 6 in the cycle of an error");
    check_register(spare, REG_ERROR_SEQ, seq, "an error in the cycle of a clear of bits 4 to 6");
    held = seq;

    // A cycle later the error is held out, and its bit is cleared
    seq = outside_seq(2);
    c = cycle + 2;
    before_cycle(c);
    inject(ERROR_ENGINE, complete_word(seq));
    before_cycle(c + 2);
    inject(WRITE_ENGINE, write_word(REG_ERROR, 'h0070));
    wait_answers(400);
    check_sent(ERROR_ENGINE, c);
    check_sent(WRITE_ENGINE, c + 2);
    check_register(spare, REG_ERROR, 16'h0000, "a clear of bits 4 to 6 a cycle after an error");
    check_register(spare, REG_ERROR_SEQ, held, "an error a cycle before a clear of bits 4 to 6");
  endtask

  // Two completions in error from two engines, and a skip with a completion, in one cycle. The
  // reorder buffer presents the skip's number, else the lowest write port's, which here is also
  // the lower engine's.
  task automatic errors_in_one_cycle(int spare);
    int c;
    bit [15:0] low;
    bit [15:0] high;
    bit [15:0] skipped;
    write_register(spare, REG_ERROR, 32'h00FF);
    low = outside_seq(1);
    high = outside_seq(2);
    c = cycle + 2;
    before_cycle(c);
    inject(LOW_PORT_ENGINE, complete_word(low));
    inject(HIGH_PORT_ENGINE, complete_word(high));
    wait_answers(400);
    check_sent(LOW_PORT_ENGINE, c);
    check_sent(HIGH_PORT_ENGINE, c);
    check_register(spare, REG_ERROR_SEQ, low, $sformatf("two completions in error in one cycle, engine %0d on write port 1 and engine %0d on port 2",
                                                        LOW_PORT_ENGINE, HIGH_PORT_ENGINE));

    // A later pair is held out
    c = cycle + 2;
    before_cycle(c);
    inject(LOW_PORT_ENGINE, complete_word(outside_seq(1)));
    inject(HIGH_PORT_ENGINE, complete_word(outside_seq(2)));
    wait_answers(400);
    check_sent(LOW_PORT_ENGINE, c);
    check_sent(HIGH_PORT_ENGINE, c);
    check_register(spare, REG_ERROR_SEQ, low, "two completions in error in one cycle after the first error");

    // A skip goes ahead of a completion from engine 0
    write_register(spare, REG_ERROR, 32'h00FF);
    skipped = outside_seq(3);
    c = cycle + 2;
    before_cycle(c);
    queue_skip(skipped, 0);
    inject(0, complete_word(outside_seq(0)));
    wait_answers(400);
    check_skip_sent(c);
    check_sent(0, c);
    check_register(spare, REG_ERROR_SEQ, skipped, "a skip and a completion in error in one cycle");
    check_register(spare, REG_ERROR, 16'h0050, "a skip and a completion in error in one cycle");
  endtask

  // An acquire of a free lock of the bank, sent in cycle start, whose lock word is read with a tail
  // bit inverted
  task automatic faulty_acquire(int bank, int start, output int id);
    id = tsu_hash::lock_id(bank, random_below(LOCKS));
    before_cycle(start);
    arm_lock_fault(id, 22 + random_below(9));
    inject(ACQUIRE_ENGINE, request_word(OP_ACQUIRE, ACQUIRE_THREAD, 16'(random_word()), key_for(id)));
  endtask

  task automatic release_faulty(int id);
    inject(ACQUIRE_ENGINE, request_word(OP_RELEASE, ACQUIRE_THREAD, 16'(random_word()), key_for(id)));
    wait_answers(400);
  endtask

  // An acquire that enters its port register in cycle c pulses its bank's err_parity pin eight edges
  // later, and the registers take the pulse at the next edge, with a configuration access sent in
  // cycle c + 3. Each bank's first case checks this through the error status: a read sent in cycle
  // c + 2 must miss bit 2, and one sent in cycle c + 3 must see it.
  task automatic parity_reports(int spare);
    int c;
    int id;
    int bank;
    int other;
    bit [7:0] banks;
    banks = '0;
    for (int b = 0; b < BANKS; b++) begin
      write_register(spare, REG_ERROR, 32'h00FF);
      c = cycle + 3;
      faulty_acquire(b, c, id);
      before_cycle(c + 2);
      inject(FIRST_READ_ENGINE, read_word(REG_ERROR));
      before_cycle(c + 3);
      inject(SECOND_READ_ENGINE, read_word(REG_ERROR));
      wait_answers(400);
      check_sent(ACQUIRE_ENGINE, c);
      check_sent(FIRST_READ_ENGINE, c + 2);
      check_sent(SECOND_READ_ENGINE, c + 3);
      if (answer_tag[timed_context(FIRST_READ_ENGINE)][ERR_PARITY] !== 1'b0)
        fail($sformatf("alignment: a status read sent two cycles after the acquire already shows bank %0d's parity report", b));
      if (answer_tag[timed_context(SECOND_READ_ENGINE)][ERR_PARITY] !== 1'b1)
        fail($sformatf("alignment: a status read sent three cycles after the acquire misses bank %0d's parity report", b));
      fault_met($sformatf("bank %0d's lock word", b));
      release_faulty(id);
      banks[b] = 1'b1;
      check_register(spare, REG_PARITY_BANKS, {8'h00, banks}, $sformatf("bank %0d's parity report", b));

      // Its bit cleared alone
      check_access(spare, 1, REG_PARITY_BANKS, 32'h1 << b, KIND_CFG_ACK);
      banks[b] = 1'b0;
      check_register(spare, REG_PARITY_BANKS, {8'h00, banks}, $sformatf("a clear of bank %0d's bit", b));

      // Register 4 read a cycle before the report and in its cycle
      c = cycle + 3;
      faulty_acquire(b, c, id);
      before_cycle(c + 2);
      inject(FIRST_READ_ENGINE, read_word(REG_PARITY_BANKS));
      before_cycle(c + 3);
      inject(SECOND_READ_ENGINE, read_word(REG_PARITY_BANKS));
      wait_answers(400);
      check_sent(ACQUIRE_ENGINE, c);
      check_sent(FIRST_READ_ENGINE, c + 2);
      check_sent(SECOND_READ_ENGINE, c + 3);
      check_timed_read(FIRST_READ_ENGINE, REG_PARITY_BANKS, {8'h00, banks},
                       $sformatf("read a cycle before bank %0d's parity report", b));
      banks[b] = 1'b1;
      check_timed_read(SECOND_READ_ENGINE, REG_PARITY_BANKS, {8'h00, banks},
                       $sformatf("read in the cycle of bank %0d's parity report", b));
      fault_met($sformatf("bank %0d's lock word", b));
      release_faulty(id);
    end
    check_register(spare, REG_PARITY_BANKS, 16'h00FF, "every bank's parity report");

    // A clear of every bit in the cycle of a report: the report's bit stays set
    bank = random_below(BANKS);
    c = cycle + 3;
    faulty_acquire(bank, c, id);
    before_cycle(c + 3);
    inject(WRITE_ENGINE, write_word(REG_PARITY_BANKS, 'h00FF));
    wait_answers(400);
    check_sent(ACQUIRE_ENGINE, c);
    check_sent(WRITE_ENGINE, c + 3);
    fault_met($sformatf("bank %0d's lock word", bank));
    release_faulty(id);
    check_register(spare, REG_PARITY_BANKS, 16'h1 << bank,
                   $sformatf("a clear of every bit in the cycle of bank %0d's parity report", bank));

    // A clear a cycle after the report takes its bit
    other = (bank + 1 + random_below(BANKS - 1)) % BANKS;
    c = cycle + 3;
    faulty_acquire(other, c, id);
    before_cycle(c + 3);

    // The model takes the report now, ahead of the clear that follows it
    model.cfg.set_parity_error(other);
    before_cycle(c + 4);
    inject(WRITE_ENGINE, write_word(REG_PARITY_BANKS, 32'h1 << other));
    wait_answers(400);
    check_sent(ACQUIRE_ENGINE, c);
    check_sent(WRITE_ENGINE, c + 4);
    fault_read($sformatf("bank %0d's lock word", other));
    release_faulty(id);
    check_register(spare, REG_PARITY_BANKS, 16'h1 << bank,
                   $sformatf("a clear of bank %0d's bit a cycle after its parity report", other));
  endtask

  // Each register keeps its bits through the other's clear, and the answers at addresses 2 to 5
  // and above
  task automatic high_addresses(int spare);
    bit [15:0] banks;
    int addresses[6];
    banks = model.cfg.parity_banks;
    write_register(spare, REG_ERROR, 32'h00FF);
    check_register(spare, REG_PARITY_BANKS, banks, "a clear of the error status");
    window_error(ERROR_ENGINE, outside_seq(random_below(4)));
    check_access(spare, 1, REG_PARITY_BANKS, 32'hFFFF, KIND_CFG_ACK);
    check_register(spare, REG_PARITY_BANKS, 16'h0000, "a clear of every bit");
    check_register(spare, REG_ERROR, 16'h0010, "a clear of register 4");

    check_access(spare, 0, REG_PARITY_BANKS, 0, KIND_CFG_DATA);
    check_access(spare, 1, REG_PARITY_BANKS, 0, KIND_CFG_ACK);
    check_access(spare, 1, REG_BANK_STATUS, 0, KIND_ERROR);
    check_access(spare, 1, REG_ERROR_SEQ, 0, KIND_ERROR);
    addresses = '{5, 6, 7, 12, 132, 255};
    foreach (addresses[i]) begin
      check_access(spare, 0, addresses[i], 0, KIND_ERROR);
      check_access(spare, 1, addresses[i], 0, KIND_ERROR);
    end
  endtask

  // Registers 3 and 4 hold values when a reset meets traffic
  task automatic reset_in_traffic(int spare);
    int id;
    int ctx;
    bit [15:0] seq;
    write_register(spare, REG_ERROR, 32'h00FF);
    seq = outside_seq(random_below(4));
    window_error(ERROR_ENGINE, seq);
    ctx = context_of(ACQUIRE_ENGINE, ACQUIRE_THREAD);
    id = tsu_hash::lock_id(random_below(BANKS), random_below(LOCKS));
    arm_lock_fault(id, 22 + random_below(9));
    acquire_alone(ctx, key_for(id));
    fault_met("the lock word before the reset");
    release_lock(ctx, key_for(id));
    check_register(spare, REG_ERROR_SEQ, seq, "first error before the reset");
    check_register(spare, REG_PARITY_BANKS, 16'h1 << (id / LOCKS), "parity report before the reset");

    dispatch_next = model.rob.head;
    traffic = TRAFFIC_MIXED;
    skip_percent = 5;
    ready_mode = READY_RANDOM;
    ready_percent = 70;
    take_percent = 80;
    dispatch_on = 1;
    settle(400 + random_below(800));
    traffic_defaults();
    apply_reset(RESET_STAGES + 1 + random_below(4));
    wait_credits();
    check_register(spare, REG_ERROR_SEQ, 16'h0000, "after a reset in mid-traffic");
    check_register(spare, REG_PARITY_BANKS, 16'h0000, "after a reset in mid-traffic");
    check_register(spare, REG_ERROR, 16'h0000, "after a reset in mid-traffic");

    // The first error after the reset is taken
    seq = outside_seq(random_below(4));
    window_error(ERROR_ENGINE, seq);
    check_register(spare, REG_ERROR_SEQ, seq, "first error after a reset");
    window_error(ERROR_ENGINE, outside_seq(random_below(4)));
    check_register(spare, REG_ERROR_SEQ, seq, "second error after a reset");
  endtask

  task automatic test_error_capture();
    int spare;
    power_up(8);
    spare = context_of(0, 30);
    for (int e = 0; e < ENGINES; e++)
      own_check[timed_context(e)] = 1;
    check_register(spare, REG_ERROR_SEQ, 16'h0000, "after reset");
    check_register(spare, REG_PARITY_BANKS, 16'h0000, "after reset");
    wait_init(spare);

    first_error_held(spare);
    read_in_error_cycle(spare);
    clear_meets_error(spare);
    errors_in_one_cycle(spare);
    parity_reports(spare);
    high_addresses(spare);
    reset_in_traffic(spare);
    drain_and_finish();
  endtask

  //--------------------------------------------------------------------------
  // A write of the sequence base against a completion or a skip sent after it

  localparam int RACE_WRITE_ENGINE = 1;
  localparam int RACE_WRITE_THREAD = 1;
  localparam int RACE_COMPLETE_ENGINE = 2;
  localparam int RACE_COMPLETE_THREAD = 2;
  localparam int RACE_HEAD_ENGINE = 3;

  // One round on an empty buffer: the write of base in cycle c, and in cycle c + gap a completion or
  // a skip of the number after the head. Up to BASE_BLOCK_CYCLES the write is refused, the head stays,
  // and both entries drain once the head completes. Later the write is taken and the completion or
  // skip falls outside the new window.
  task automatic base_race(int spare, bit skip, int gap, bit [15:0] base, bit [47:0] descriptor);
    bit [15:0] head;
    bit [15:0] later;
    bit taken;
    int c;
    int ctx;
    string what;
    head = model.rob.head;
    later = head + 16'd1;
    taken = gap > BASE_BLOCK_CYCLES;
    ctx = context_of(RACE_WRITE_ENGINE, RACE_WRITE_THREAD);
    what = $sformatf("write of the sequence base %h, then a %s of %h %0d cycles later", base,
                     skip ? "skip" : "completion", later, gap);
    c = cycle + 2;
    before_cycle(c);
    inject(RACE_WRITE_ENGINE, request_word(OP_CFG_WRITE, RACE_WRITE_THREAD, 16'(random_word()),
                                           config_payload(REG_BASE, int'(base))));
    before_cycle(c + gap);
    if (skip)
      queue_skip(later, !taken);
    else
      inject(RACE_COMPLETE_ENGINE, request_word(OP_COMPLETE, RACE_COMPLETE_THREAD, later, descriptor));
    wait_answers(400);
    check_sent(RACE_WRITE_ENGINE, c);
    if (skip)
      check_skip_sent(c + gap);
    else
      check_sent(RACE_COMPLETE_ENGINE, c + gap);
    if (answer_kind[ctx] != (taken ? KIND_CFG_ACK : KIND_ERROR))
      fail($sformatf("%s: answered with kind %0d, expected %0d", what, answer_kind[ctx],
                     taken ? KIND_CFG_ACK : KIND_ERROR));
    check_register(spare, REG_BASE, taken ? base : head, what);
    if (!taken) begin
      check_register(spare, REG_ERROR, 16'h0000, what);
      inject(RACE_HEAD_ENGINE, request_word(OP_COMPLETE, RACE_COMPLETE_THREAD, head, random_payload()));
      wait_answers(400);
      wait_quiet(400);
      if (model.rob.head != later + 16'd1 || model.rob.fill() != 0)
        fail($sformatf("%s: head %h with %0d entries after the head's completion, expected %h and none",
                       what, model.rob.head, model.rob.fill(), later + 16'd1));
    end else begin
      check_register(spare, REG_ERROR, skip ? 16'h0040 : 16'h0010, what);
      check_register(spare, REG_ERROR_SEQ, later, what);
      write_register(spare, REG_ERROR, 32'h00FF);
    end
  endtask

  task automatic test_base_race();
    int spare;
    power_up(8);
    spare = context_of(0, 30);
    ready_mode = READY_HIGH;
    wait_init(spare);
    // The first round is the case as reported: head 0, base 0x03e8, descriptor 0xabcdef012345
    for (int skip = 0; skip <= 1; skip++)
      for (int gap = 1; gap <= BASE_BLOCK_CYCLES + 1; gap++)
        base_race(spare, 1'(skip), gap, skip == 0 && gap == 1 ? 16'h03e8 : model.rob.head + 16'd1000,
                  skip == 0 && gap == 1 ? 48'habcdef012345 : random_payload());
    drain_and_finish();
  endtask

  //--------------------------------------------------------------------------

  initial begin : main
    rst_n = 1'b0;
    zero_inputs();
    model = new(ORDER_SLACK);
    cycle = 0;
    error_count = 0;
    finished = 0;
    reset_level = 0;
    low_edges = 0;
    release_cycle = -1;
    progress_cycle = 0;
    lock_requests = 0;
    transfers = 0;
    latency_on = 0;
    config_watch = 0;
    trace_on = 0;
    measuring = 0;
    lock_threads_on = 0;
    credits_out = 0;
    probe_armed = 0;
    credit_round_trip = -1;
    cycle_limit = 200000;
    fault_bank = 0;
    foreach (own_check[c])
      own_check[c] = 0;
    traffic_defaults();
    reset_bench();

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = 32'h9E37_79B9 ^ 32'(seed * 32'h0101_0101);
    if (random_state == 0)
      random_state = 1;
    $display("tsu_tb: test %s, seed %0d, period %0.3f ns", test_name, seed, period_ns);

    case (test_name)
      "workload": test_workload();
      "hot_lock": test_hot_lock();
      "latency": test_latency();
      "reset": test_reset();
      "errors": test_errors();
      "config": test_config();
      "rob": test_rob();
      "backpressure": test_backpressure();
      "nested": test_nested();
      "answers": test_answers();
      "error_capture": test_error_capture();
      "base_race": test_base_race();
      default: fail($sformatf("no test named %s", test_name));
    endcase
    finish_run();
  end

endmodule
