// Self-checking testbench of one lock bank, driven as tsu_top drives it

module tsu_bank_tb;

  import tsu_ref_pkg::*;

  localparam int ERROR_LIMIT = 20;
  localparam int NORTH = 0;
  localparam int SOUTH = 1;

  // The bank's latency is not fixed at its ports, so we bound the err_
  // pulse after its req_deq, and the rise of init_done after the clear,
  // loosely.
  localparam int ERR_LATENCY_MAX = 8;
  localparam int INIT_SLACK = 4;
  localparam int SETTLE_CYCLES = 16;
  localparam int GRANT_WAIT_MAX = 64;

  // A round-robin arbiter serves a waiting queue head within ENGINES - 1
  // other issues. We allow a few more for the cycles before a new head can
  // issue.
  localparam int PASSED_OVER_MAX = ENGINES + 4;

  // Clock
  real period_ns;
  logic clk;

  initial begin
    period_ns = 0.952;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever begin
      /* verilator lint_off ZERODLY */
      #(period_ns / 2.0);
      /* verilator lint_on ZERODLY */
      clk = ~clk;
    end
  end

  // Bank ports
  logic rst_n;
  logic [15:0] req_valid;
  logic [16*33-1:0] req_data;
  logic gnt_n_credit;
  logic gnt_s_credit;
  logic test_mode;
  logic scan_en;
  logic [1:0] scan_in;
  wire [15:0] req_deq;
  wire gnt_n_valid;
  wire [27:0] gnt_n_data;
  wire gnt_s_valid;
  wire [27:0] gnt_s_data;
  wire init_done;
  wire err_release;
  wire err_invalid;
  wire err_parity;
  wire [1:0] scan_out;

  tsu_bank dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .req_valid    (req_valid),
    .req_data     (req_data),
    .req_deq      (req_deq),
    .gnt_n_valid  (gnt_n_valid),
    .gnt_n_data   (gnt_n_data),
    .gnt_n_credit (gnt_n_credit),
    .gnt_s_valid  (gnt_s_valid),
    .gnt_s_data   (gnt_s_data),
    .gnt_s_credit (gnt_s_credit),
    .init_done    (init_done),
    .err_release  (err_release),
    .err_invalid  (err_invalid),
    .err_parity   (err_parity),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Run control
  string test_name;
  int seed;
  bit trace;
  int errors;
  bit finished;
  int max_cycles;
  int cycle;

  // Directed case in progress, and the one chosen by +case= (all when empty)
  string case_choice;
  string current_case;

  function automatic void fail(string message);
    errors++;
    if (errors <= ERROR_LIMIT)
      $display("ERROR cycle %0d (%s): %s", cycle, current_case, message);
  endfunction

  function automatic bit run_case(string name);
    if (case_choice != "" && case_choice != name)
      return 0;
    current_case = name;
    $display("CASE %s from cycle %0d", name, cycle);
    clear_bins();
    return 1;
  endfunction

  // Requests of each engine, first in the bench (stimulus) and then in the
  // bank until req_deq (in_bank)
  typedef struct {
    bit [1:0] op;
    int context_id;
    int lock;
    bit [15:0] tag;
    int not_before;
    int sampled;
  } lane_item_t;

  typedef struct {
    tsu_bank_grant_t grant;
    int issued;
  } expected_grant_t;

  tsu_lock_table model;
  lane_item_t stimulus[ENGINES][$];
  lane_item_t in_bank[ENGINES][$];
  expected_grant_t expected_grants[2][$];
  int expected_release[$];
  int expected_invalid[$];
  int expected_parity[$];
  int send_percent;

  // Tag of the request that is to meet the fault armed in tsu_fault_pkg
  int fault_tag;

  // Grant merge model of each end. A credit driven at edge j can first be
  // used for a grant seen at edge j + 2, so returns pass two stages before
  // they count.
  int passed_over[ENGINES];
  int passed_over_most;
  int merge_fill[2];
  int bank_credits[2];
  bit credit_stage1[2];
  bit credit_stage2[2];
  bit withhold[2];
  int drain_percent[2];

  // Reset tracking
  bit checking;
  bit garbage;
  bit reset_acted;
  int low_edges;
  int since_reset;
  bit quiet_reference_valid;
  logic [27:0] quiet_n_data;
  logic [27:0] quiet_s_data;
  bit init_seen;
  int init_cycle;
  bit init_missing_reported;

  // Answers seen by each context, for the traffic agents
  bit answer_seen[CONTEXTS];
  bit [2:0] answer_kind[CONTEXTS];

  // Statistics and coverage
  int issued_ops;
  int grants_seen;
  int release_errors_seen;
  int invalid_errors_seen;
  int parity_errors_seen;
  int latency_min;
  int latency_max;
  int last_issue[int];
  tsu_lock_outcome_e last_outcome[int];
  int behind_handoff[4];
  int pair_distance[4];

  // Recent operations that wrote their lock word, for the bypass timing
  typedef struct {
    int cycle;
    int lock;
    tsu_lock_outcome_e outcome;
    int waiters_before;
  } writer_t;

  writer_t recent_writers[$];

  // Timing reached at the ports, counted over every issue. Each bin names
  // the newest earlier writer of the same memory word within three issues.
  int same_word[4][2];
  int carried[3][3];
  int enqueue_handoff[4][3];
  int handoff_next[4][2];

  // Grant FIFO of each end, rebuilt from req_deq and the grant outputs. A
  // ring indexed by cycle modulo 4 keeps what each issue reserves and
  // answers, so P0, P1 and P2 can be read back.
  int fifo_fill[2];
  int ring_reserve[4][2];
  bit ring_answer[4][2];
  bit ring_error[4][2];
  int fifo_pushes[2];
  int full_at[2][4];
  int error_stored_at[2][4];
  bit room_before[2];
  int in_flight_before[2];
  bit init_before;
  int throttle_full[2][4];
  int hot_lock;
  int hot_sampled[$];
  int hot_issued[$];
  bit [15:0] next_tag;

  function automatic bit [15:0] new_tag();
    next_tag = next_tag + 16'd1;
    return next_tag;
  endfunction

  function automatic int context_of(int engine, int thread);
    return tsu_hash::context_id(engine, thread);
  endfunction

  function automatic void clear_bench();
    model.reset();
    foreach (stimulus[e]) begin
      stimulus[e].delete();
      in_bank[e].delete();
      passed_over[e] = 0;
    end
    foreach (expected_grants[i])
      expected_grants[i].delete();
    expected_release.delete();
    expected_invalid.delete();
    expected_parity.delete();
    fault_tag = -1;
    tsu_fault_pkg::disarm();
    foreach (merge_fill[i]) begin
      merge_fill[i] = 0;
      bank_credits[i] = MERGE_CREDITS;
      credit_stage1[i] = 0;
      credit_stage2[i] = 0;
    end
    foreach (answer_seen[c])
      answer_seen[c] = 0;
    last_issue.delete();
    last_outcome.delete();
    recent_writers.delete();
    foreach (fifo_fill[i]) begin
      fifo_fill[i] = 0;
      fifo_pushes[i] = 0;
      room_before[i] = 1;
      in_flight_before[i] = 0;
      for (int slot = 0; slot < 4; slot++) begin
        ring_reserve[slot][i] = 0;
        ring_answer[slot][i] = 0;
        ring_error[slot][i] = 0;
      end
    end
    init_before = 0;
    init_seen = 0;
    init_missing_reported = 0;
  endfunction

  // Issue of one request. req_deq shows the bank's issue order, so the
  // model takes every operation in that order and the waiter order is
  // checked exactly here.
  function automatic void issue(int engine);
    lane_item_t item;
    tsu_lock_result_t result;
    expected_grant_t expected;
    int partner;
    int distance;
    int waiting[$];
    int side;
    if (in_bank[engine].size() == 0) begin
      fail($sformatf("req_deq[%0d] with no request of engine %0d in the bank", engine, engine));
      return;
    end
    item = in_bank[engine].pop_front();
    issued_ops++;

    // Fairness among the queue heads
    passed_over[engine] = 0;
    foreach (in_bank[e])
      if (e != engine && in_bank[e].size() > 0) begin
        passed_over[e]++;
        if (passed_over[e] > passed_over_most)
          passed_over_most = passed_over[e];
        if (passed_over[e] == PASSED_OVER_MAX)
          fail($sformatf("engine %0d passed over by %0d issues", e, PASSED_OVER_MAX));
      end

    model.waiters(0, item.lock, waiting);
    result = model.apply(0, item.lock, item.context_id, item.op, item.tag);
    note_bypass(item, result.outcome, waiting.size());
    if (trace)
      $display("TRACE cycle %0d issue engine %0d context %0d op %0d lock %0d tag %h sampled %0d: %s",
               cycle, engine, item.context_id, item.op, item.lock, item.tag, item.sampled,
               result.outcome.name());

    // Distances behind a handoff and to the other lock of the memory word
    if (item.op == LANE_RELEASE && last_issue.exists(item.lock) &&
        last_outcome[item.lock] == LOCK_HANDOFF) begin
      distance = cycle - last_issue[item.lock];
      if (distance >= 1 && distance <= 3)
        behind_handoff[distance[1:0]]++;
    end
    partner = item.lock ^ 1;
    if (last_issue.exists(partner)) begin
      distance = cycle - last_issue[partner];
      if (distance >= 1 && distance <= 3)
        pair_distance[distance[1:0]]++;
    end
    last_issue[item.lock] = cycle;
    last_outcome[item.lock] = result.outcome;

    if (item.lock == hot_lock) begin
      hot_sampled.push_back(item.sampled);
      hot_issued.push_back(cycle);
    end

    case (result.outcome)
      LOCK_UNDEFINED: fail($sformatf("bench sent an acquire by context %0d, which already waits",
                                     item.context_id));
      LOCK_RELEASE_ERROR: expected_release.push_back(cycle);
      LOCK_INVALID: expected_invalid.push_back(cycle);
      default: ;
    endcase
    if (fault_tag >= 0 && item.tag == 16'(fault_tag)) begin
      expected_parity.push_back(cycle);
      fault_tag = -1;
    end
    if (result.answer) begin
      expected.grant = tsu_lock_table::bank_grant(result);
      expected.issued = cycle;
      side = tsu_hash::is_north(tsu_hash::engine_of(result.context_id)) ? NORTH : SOUTH;
      expected_grants[side].push_back(expected);
      ring_answer[cycle % 4][side] = 1;
      ring_error[cycle % 4][side] = result.kind == KIND_ERROR;
    end

    // An acquire holds an entry at its own end, a release at both
    side = tsu_hash::is_north(engine) ? NORTH : SOUTH;
    if (item.op == LANE_ACQUIRE)
      ring_reserve[cycle % 4][side] = 1;
    if (item.op == LANE_RELEASE) begin
      ring_reserve[cycle % 4][NORTH] = 1;
      ring_reserve[cycle % 4][SOUTH] = 1;
    end
  endfunction

  function automatic void clear_bins();
    for (int d = 0; d < 4; d++) begin
      for (int i = 0; i < 2; i++) begin
        same_word[d][i] = 0;
        handoff_next[d][i] = 0;
        throttle_full[i][d] = 0;
      end
      for (int n = 0; n < 3; n++)
        enqueue_handoff[d][n] = 0;
    end
    foreach (carried[d, g])
      carried[d][g] = 0;
    foreach (full_at[i, slot]) begin
      full_at[i][slot] = 0;
      error_stored_at[i][slot] = 0;
    end
  endfunction

  function automatic bit writes_word(tsu_lock_outcome_e outcome);
    return outcome inside {LOCK_GRANT, LOCK_HOLD, LOCK_QUEUED, LOCK_COUNT_DOWN, LOCK_HANDOFF,
                           LOCK_FREED};
  endfunction

  // Bins of the operation against the newest writers of its memory word.
  // The writer one issue ahead is still in P2 and the one two ahead in P3.
  function automatic void note_bypass(lane_item_t item, tsu_lock_outcome_e outcome,
                                      int waiters_before);
    writer_t writer;
    int newest;
    int older;
    int distance;
    int gap;
    bit same;
    while (recent_writers.size() > 0 && cycle - recent_writers[0].cycle > 6)
      void'(recent_writers.pop_front());
    newest = -1;
    for (int i = recent_writers.size() - 1; i >= 0 && newest < 0; i--)
      if (recent_writers[i].lock / 2 == item.lock / 2)
        newest = i;

    if (newest >= 0 && !item.op[1]) begin
      distance = cycle - recent_writers[newest].cycle;
      same = recent_writers[newest].lock == item.lock;
      if (distance <= 3) begin
        same_word[distance][same]++;
        if (recent_writers[newest].outcome == LOCK_HANDOFF &&
            recent_writers[newest].waiters_before >= 2)
          handoff_next[distance][same]++;
        if (same && recent_writers[newest].outcome == LOCK_QUEUED && outcome == LOCK_HANDOFF)
          enqueue_handoff[distance][recent_writers[newest].waiters_before < 2 ?
                                    recent_writers[newest].waiters_before : 2]++;
      end

      // Our own half, as carried by the other half's writer
      if (!same && distance <= 2) begin
        older = -1;
        for (int i = newest - 1; i >= 0 && older < 0; i--)
          if (recent_writers[i].lock / 2 == item.lock / 2)
            older = i;
        if (older >= 0 && recent_writers[older].lock == item.lock) begin
          gap = recent_writers[newest].cycle - recent_writers[older].cycle;
          if (gap <= 2)
            carried[distance][gap]++;
        end
      end
    end

    if (writes_word(outcome)) begin
      writer.cycle = cycle;
      writer.lock = item.lock;
      writer.outcome = outcome;
      writer.waiters_before = waiters_before;
      recent_writers.push_back(writer);
    end
  endfunction

  // One grant at an end
  function automatic void take_grant(int side, logic [27:0] data);
    expected_grant_t expected;
    tsu_bank_grant_t grant;
    string name;
    int context_index;
    int latency;
    name = side == NORTH ? "north" : "south";
    if ($isunknown(data)) begin
      fail($sformatf("%s grant data unknown: %h", name, data));
      return;
    end
    grant = data;
    grants_seen++;
    if (trace)
      $display("TRACE cycle %0d grant %s engine %0d thread %0d kind %0d tag %h", cycle, name,
               grant.engine, grant.thread, grant.kind, grant.tag);
    if (bank_credits[side] == 0)
      fail($sformatf("%s grant %h sent with no credit", name, data));
    else
      bank_credits[side]--;
    merge_fill[side]++;
    if ((side == NORTH) != tsu_hash::is_north(int'(grant.engine)))
      fail($sformatf("grant for engine %0d at the %s end", grant.engine, name));
    if (expected_grants[side].size() == 0) begin
      fail($sformatf("%s grant %h (engine %0d thread %0d kind %0d tag %h) with none owed",
                     name, data, grant.engine, grant.thread, grant.kind, grant.tag));
      return;
    end
    expected = expected_grants[side].pop_front();
    if (grant != expected.grant)
      fail($sformatf("%s grant engine %0d thread %0d kind %0d tag %h, expected engine %0d thread %0d kind %0d tag %h",
                     name, grant.engine, grant.thread, grant.kind, grant.tag,
                     expected.grant.engine, expected.grant.thread, expected.grant.kind,
                     expected.grant.tag));
    latency = cycle - expected.issued;
    if (latency < latency_min)
      latency_min = latency;
    if (latency > latency_max)
      latency_max = latency;
    context_index = context_of(int'(expected.grant.engine), int'(expected.grant.thread));
    answer_seen[context_index] = 1;
    answer_kind[context_index] = expected.grant.kind;
  endfunction

  // One err_ output against the issued errors. The pulses carry no
  // identity, so they are matched in issue order within ERR_LATENCY_MAX.
  function automatic void take_error(logic pulse, string name, ref int pending[$],
                                     ref int count);
    if (pulse) begin
      count++;
      if (pending.size() == 0)
        fail($sformatf("%s pulse with no such error issued", name));
      else
        void'(pending.pop_front());
    end
    if (pending.size() > 0 && cycle - pending[0] > ERR_LATENCY_MAX) begin
      fail($sformatf("%s missing %0d cycles after its operation", name, cycle - pending[0]));
      void'(pending.pop_front());
    end
  endfunction

  // Outputs of a bank out of reset
  function automatic void observe();
    if ($isunknown({req_deq, gnt_n_valid, gnt_s_valid, init_done, err_release, err_invalid,
                    err_parity})) begin
      fail("control output unknown");
      return;
    end

    // Table clear
    if (init_done && !init_seen) begin
      init_seen = 1;
      init_cycle = since_reset;
      if (since_reset < BANK_RESET_STAGES + CLEAR_CYCLES ||
          since_reset > BANK_RESET_STAGES + CLEAR_CYCLES + INIT_SLACK)
        fail($sformatf("init_done rose %0d cycles after reset", since_reset));
    end else if (!init_done && init_seen) begin
      fail("init_done fell outside reset");
      init_seen = 0;
    end else if (!init_done && !init_missing_reported &&
                 since_reset > BANK_RESET_STAGES + CLEAR_CYCLES + INIT_SLACK) begin
      fail("init_done missing after the clear");
      init_missing_reported = 1;
    end

    // Issue order
    if ($countones(req_deq) > 1)
      fail($sformatf("req_deq %b issues more than one request in a cycle", req_deq));
    if (req_deq != 0 && !init_seen)
      fail("request issued before init_done");
    check_throttle();
    for (int slot_side = 0; slot_side < 2; slot_side++) begin
      ring_reserve[cycle % 4][slot_side] = 0;
      ring_answer[cycle % 4][slot_side] = 0;
      ring_error[cycle % 4][slot_side] = 0;
    end
    for (int e = 0; e < ENGINES; e++)
      if (req_deq[e])
        issue(e);

    // Errors and grants
    take_error(err_release, "err_release", expected_release, release_errors_seen);
    take_error(err_invalid, "err_invalid", expected_invalid, invalid_errors_seen);
    take_error(err_parity, "err_parity", expected_parity, parity_errors_seen);
    credit_in();
    if (gnt_n_valid)
      take_grant(NORTH, gnt_n_data);
    if (gnt_s_valid)
      take_grant(SOUTH, gnt_s_data);
    update_fifos();
  endfunction

  // The arbiter's decision shows on req_deq one cycle after the cycle it
  // saw. It must issue exactly when a queue head is ready, the table is
  // clear and both FIFOs have an entry beyond the grants stored and those
  // of P0 to P2.
  function automatic void check_throttle();
    bit ready;
    ready = 0;
    foreach (in_bank[e])
      if (in_bank[e].size() > 0 && in_bank[e][0].sampled <= cycle - 3)
        ready = 1;
    if (req_deq != 0 && !(room_before[NORTH] && room_before[SOUTH]))
      fail($sformatf("issue with no free grant FIFO entry: north %0d stored %0d in flight, south %0d stored %0d in flight",
                     fifo_fill[NORTH], in_flight_before[NORTH], fifo_fill[SOUTH],
                     in_flight_before[SOUTH]));
    if (req_deq == 0 && ready && init_before && room_before[NORTH] && room_before[SOUTH])
      fail("a ready queue head was held back with room at both ends");
    if (req_deq == 0 && ready && init_before)
      foreach (room_before[i])
        if (!room_before[i])
          throttle_full[i][in_flight_before[i]]++;
  endfunction

  // A grant of the issue seen three cycles ago enters the FIFO, and a grant
  // seen now has left it. One that enters an empty FIFO as a grant leaves
  // goes straight to the output register, and every other one is stored at
  // the write pointer, counted here as the number of stores.
  function automatic void update_fifos();
    bit enter;
    bit leave;
    foreach (fifo_fill[i]) begin
      enter = ring_answer[(cycle + 1) % 4][i];
      leave = i == NORTH ? gnt_n_valid : gnt_s_valid;
      if (enter && !(leave && fifo_fill[i] == 0)) begin
        if (ring_error[(cycle + 1) % 4][i])
          error_stored_at[i][fifo_pushes[i] % 4]++;
        fifo_pushes[i]++;
      end
      fifo_fill[i] += int'(enter) - int'(leave);
      if (fifo_fill[i] == 4)
        full_at[i][fifo_pushes[i] % 4]++;
      if (fifo_fill[i] < 0 || fifo_fill[i] > 4)
        fail($sformatf("%s grant FIFO at %0d entries", i == NORTH ? "north" : "south",
                       fifo_fill[i]));
      in_flight_before[i] = ring_reserve[cycle % 4][i] + ring_reserve[(cycle + 3) % 4][i] +
                            int'(ring_answer[(cycle + 2) % 4][i]);
      room_before[i] = fifo_fill[i] + in_flight_before[i] < 4;
    end
    init_before = init_done;
  endfunction

  function automatic void credit_in();
    foreach (bank_credits[i]) begin
      if (credit_stage2[i])
        bank_credits[i]++;
      credit_stage2[i] = credit_stage1[i];
      credit_stage1[i] = 0;
    end
  endfunction

  // Outputs held in reset. Grant data need not be reset, so we only check
  // that it holds still.
  function automatic void check_quiet();
    if ({req_deq, gnt_n_valid, gnt_s_valid, init_done, err_release, err_invalid,
         err_parity} !== '0)
      fail($sformatf("output moved in reset: req_deq %b gnt %b%b init_done %b err %b%b%b",
                     req_deq, gnt_n_valid, gnt_s_valid, init_done, err_release, err_invalid,
                     err_parity));
    if (!quiet_reference_valid) begin
      quiet_reference_valid = 1;
      quiet_n_data = gnt_n_data;
      quiet_s_data = gnt_s_data;
    end else if (gnt_n_data !== quiet_n_data || gnt_s_data !== quiet_s_data) begin
      fail("grant data moved in reset");
      quiet_n_data = gnt_n_data;
      quiet_s_data = gnt_s_data;
    end
  endfunction

  function automatic logic [31:0] random_word();
    return $urandom();
  endfunction

  // Inputs for the next edge
  function automatic void drive();
    logic [15:0] valid_next;
    logic [16*33-1:0] data_next;
    bit credit_next[2];
    lane_item_t item;
    tsu_lane_t lane;

    for (int i = 0; i < 17; i++)
      data_next[32*i +: 32] = random_word();
    valid_next = '0;
    credit_next[NORTH] = 0;
    credit_next[SOUTH] = 0;

    if (garbage) begin
      valid_next = 16'(random_word());
      credit_next[NORTH] = random_word() % 4 == 0;
      credit_next[SOUTH] = random_word() % 4 == 0;
    end else if (rst_n && since_reset + 1 >= BANK_RESET_STAGES) begin

      // Requests, only into a free queue entry
      for (int e = 0; e < ENGINES; e++) begin
        if (stimulus[e].size() == 0 || in_bank[e].size() >= QUEUE_DEPTH)
          continue;
        if (stimulus[e][0].not_before > cycle + 1)
          continue;
        if ($urandom_range(99) >= send_percent)
          continue;
        item = stimulus[e].pop_front();
        item.sampled = cycle + 1;
        if (in_bank[e].size() == 0)
          passed_over[e] = 0;
        in_bank[e].push_back(item);
        lane.op = item.op;
        lane.thread = 5'(tsu_hash::thread_of(item.context_id));
        lane.lock = 10'(item.lock);
        lane.tag = item.tag;
        valid_next[e] = 1'b1;
        data_next[33*e +: 33] = lane;
      end

      // Merge drains and returns credits
      foreach (merge_fill[i]) begin
        if (merge_fill[i] > 0 && !withhold[i] && $urandom_range(99) < drain_percent[i]) begin
          merge_fill[i]--;
          credit_next[i] = 1;
          credit_stage1[i] = 1;
        end
      end
    end

    req_valid <= valid_next;
    req_data <= data_next;
    gnt_n_credit <= credit_next[NORTH];
    gnt_s_credit <= credit_next[SOUTH];
  endfunction

  // Checks and inputs at every rising edge
  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      low_edges++;
      since_reset = -1;
      if (low_edges >= BANK_RESET_STAGES + 1)
        reset_acted = 1;
    end else begin
      since_reset++;
      low_edges = 0;
    end

    if (checking) begin
      if (!rst_n && low_edges >= BANK_RESET_STAGES + 2)
        check_quiet();
      else if (rst_n && reset_acted && since_reset <= BANK_RESET_STAGES)
        check_quiet();
      else if (rst_n && reset_acted)
        observe();
    end
    if (rst_n && since_reset > BANK_RESET_STAGES)
      quiet_reference_valid = 0;

    if (errors >= ERROR_LIMIT || cycle > max_cycles) begin
      if (cycle > max_cycles)
        fail($sformatf("watchdog: %0d cycles", max_cycles));
      finish_run();
    end
    drive();
  end

  function automatic void finish_run();
    if (finished)
      return;
    $display("SUMMARY test %s seed %0d: %0d cycles, %0d operations, %0d grants, %0d err_release, %0d err_invalid",
             test_name, seed, cycle, issued_ops, grants_seen, release_errors_seen,
             invalid_errors_seen);
    if (grants_seen > 0)
      $display("SUMMARY issue to grant %0d to %0d cycles, init_done %0d cycles after reset, a queue head passed over at most %0d times",
               latency_min, latency_max, init_cycle, passed_over_most);
    finished = 1;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d errors", errors);
    end
    $finish;
  endfunction

  // Test sequencing at falling edges
  task automatic wait_cycles(int count);
    repeat (count)
      @(negedge clk);
  endtask

  function automatic void send(int context_index, bit [1:0] op, int lock, bit [15:0] tag,
                               int not_before);
    lane_item_t item;
    item.op = op;
    item.context_id = context_index;
    item.lock = lock;
    item.tag = tag;
    item.not_before = not_before;
    item.sampled = -1;
    stimulus[tsu_hash::engine_of(context_index)].push_back(item);
  endfunction

  function automatic void acquire(int context_index, int lock);
    send(context_index, LANE_ACQUIRE, lock, new_tag(), 0);
  endfunction

  function automatic void release_lock(int context_index, int lock);
    send(context_index, LANE_RELEASE, lock, new_tag(), 0);
  endfunction

  function automatic bit idle();
    foreach (stimulus[e])
      if (stimulus[e].size() > 0 || in_bank[e].size() > 0)
        return 0;
    foreach (expected_grants[i])
      if (expected_grants[i].size() > 0)
        return 0;
    return expected_release.size() == 0 && expected_invalid.size() == 0 &&
           expected_parity.size() == 0;
  endfunction

  task automatic wait_quiet(int timeout);
    int waited;
    int calm;
    waited = 0;
    calm = 0;
    while (calm < SETTLE_CYCLES) begin
      @(negedge clk);
      waited++;
      calm = idle() ? calm + 1 : 0;
      if (waited > timeout) begin
        fail($sformatf("bank did not settle in %0d cycles", timeout));
        return;
      end
    end
  endtask

  task automatic reset_bank(int length);
    @(negedge clk);

    // A reset loses what is in flight, but not a grant owed for long
    foreach (expected_grants[i])
      if (!withhold[i] && expected_grants[i].size() > 0 &&
          cycle - expected_grants[i][0].issued > GRANT_WAIT_MAX)
        fail($sformatf("grant for engine %0d owed since cycle %0d is missing at reset",
                       expected_grants[i][0].grant.engine, expected_grants[i][0].issued));
    rst_n = 1'b0;
    clear_bench();
    wait_cycles(length);
    rst_n = 1'b1;
  endtask

  task automatic wait_init();
    int waited;
    waited = 0;
    while (!init_seen && waited < BANK_RESET_STAGES + CLEAR_CYCLES + 4 * INIT_SLACK) begin
      @(negedge clk);
      waited++;
    end
  endtask

  // Releases every lock the model holds, owner by owner, until all are free
  task automatic free_all_locks();
    int ids[$];
    int lock;
    int owner;
    for (int round = 0; round < CONTEXTS + 2; round++) begin
      model.busy_locks(ids);
      if (ids.size() == 0)
        return;
      foreach (ids[i]) begin
        lock = ids[i] % LOCKS;
        owner = model.owner(0, lock);
        repeat (model.holds(0, lock))
          release_lock(owner, lock);
      end
      wait_quiet(4000);
    end
    fail("locks still held after the final releases");
  endtask

  // Traffic agents: a context acquires, waits for its answer, holds and
  // releases. It takes new locks in increasing lock order only, so the
  // traffic cannot deadlock, and sends nothing while it waits.
  int agent_count;
  int agent_context[CONTEXTS];
  bit agent_waiting[CONTEXTS];
  int agent_lock[CONTEXTS];
  int agent_due[CONTEXTS];
  int agent_rounds[CONTEXTS];
  int agent_held[CONTEXTS][$];
  int agent_locks[$];
  int agent_threads;
  int hold_max;
  int think_max;
  int round_limit;
  int alias_percent;
  int fifth_percent;
  int bogus_percent;
  int invalid_percent;
  int release_percent;
  bit agents_stop;

  function automatic void agents_setup(int count);
    int order[CONTEXTS];
    int pick;
    int swap;
    foreach (order[c])
      order[c] = c;
    for (int c = CONTEXTS - 1; c > 0; c--) begin
      pick = $urandom_range(c);
      swap = order[c];
      order[c] = order[pick];
      order[pick] = swap;
    end
    agent_count = 0;
    foreach (order[i]) begin
      if (agent_count == count || tsu_hash::thread_of(order[i]) >= agent_threads)
        continue;
      agent_context[agent_count] = order[i];
      agent_waiting[order[i]] = 0;
      agent_due[order[i]] = cycle + 1;
      agent_rounds[order[i]] = 0;
      agent_held[order[i]].delete();
      agent_count++;
    end
    agents_stop = 0;
  endfunction

  function automatic void agents_clear();
    for (int i = 0; i < agent_count; i++) begin
      agent_waiting[agent_context[i]] = 0;
      agent_held[agent_context[i]].delete();
      agent_due[agent_context[i]] = cycle + 1;
    end
  endfunction

  function automatic int held_count(int context_index, int lock);
    int count;
    count = 0;
    for (int i = 0; i < agent_held[context_index].size(); i++)
      if (agent_held[context_index][i] == lock)
        count++;
    return count;
  endfunction

  function automatic void agent_release(int context_index);
    int pick;
    int lock;
    pick = $urandom_range(agent_held[context_index].size() - 1);
    lock = agent_held[context_index][pick];
    agent_held[context_index].delete(pick);
    release_lock(context_index, lock);
  endfunction

  function automatic void agent_acquire(int context_index, int lock);
    answer_seen[context_index] = 0;
    agent_waiting[context_index] = 1;
    agent_lock[context_index] = lock;
    agent_rounds[context_index]++;
    acquire(context_index, lock);
  endfunction

  function automatic void agent_step(int context_index);
    int highest;
    int candidates[$];
    int lock;
    int roll;

    // Answer of the outstanding acquire
    if (agent_waiting[context_index]) begin
      if (!answer_seen[context_index])
        return;
      answer_seen[context_index] = 0;
      agent_waiting[context_index] = 0;
      if (answer_kind[context_index] == KIND_GRANT)
        agent_held[context_index].push_back(agent_lock[context_index]);
      agent_due[context_index] = cycle + $urandom_range(hold_max);
      return;
    end
    if (cycle < agent_due[context_index])
      return;
    agent_due[context_index] = cycle + 1 + $urandom_range(think_max);

    if (agents_stop) begin
      if (agent_held[context_index].size() > 0)
        agent_release(context_index);
      return;
    end

    roll = $urandom_range(99);
    if (agent_held[context_index].size() > 0 && roll < release_percent) begin
      agent_release(context_index);
      return;
    end
    roll = $urandom_range(99);

    // Another hold on a held lock, as an aliasing key gives
    if (agent_held[context_index].size() > 0 && roll < alias_percent) begin
      lock = agent_held[context_index][$urandom_range(agent_held[context_index].size() - 1)];
      if (held_count(context_index, lock) < MAX_HOLDS || $urandom_range(99) < fifth_percent)
        agent_acquire(context_index, lock);
      else
        agent_release(context_index);
      return;
    end
    roll -= alias_percent;

    // Release of a lock it does not hold, and invalid operations
    if (roll >= 0 && roll < bogus_percent) begin
      lock = agent_locks[$urandom_range(agent_locks.size() - 1)];
      if (held_count(context_index, lock) == 0)
        release_lock(context_index, lock);
      return;
    end
    roll -= bogus_percent;
    if (roll >= 0 && roll < invalid_percent) begin
      lock = agent_locks[$urandom_range(agent_locks.size() - 1)];
      send(context_index, 2'(2 + $urandom_range(1)), lock, new_tag(), 0);
      return;
    end

    // A new lock above every held one
    if (round_limit > 0 && agent_rounds[context_index] >= round_limit) begin
      if (agent_held[context_index].size() > 0)
        agent_release(context_index);
      return;
    end
    highest = -1;
    for (int i = 0; i < agent_held[context_index].size(); i++)
      if (agent_held[context_index][i] > highest)
        highest = agent_held[context_index][i];
    foreach (agent_locks[i])
      if (agent_locks[i] > highest)
        candidates.push_back(agent_locks[i]);
    if (candidates.size() > 0)
      agent_acquire(context_index, candidates[$urandom_range(candidates.size() - 1)]);
    else if (agent_held[context_index].size() > 0)
      agent_release(context_index);
  endfunction

  function automatic bit agents_done();
    for (int i = 0; i < agent_count; i++)
      if (agent_waiting[agent_context[i]] || agent_held[agent_context[i]].size() > 0)
        return 0;
    return 1;
  endfunction

  task automatic run_agents(int cycles);
    repeat (cycles) begin
      @(negedge clk);
      for (int i = 0; i < agent_count; i++)
        agent_step(agent_context[i]);
    end
  endtask

  task automatic stop_agents(int timeout);
    int waited;
    agents_stop = 1;
    waited = 0;
    while (!agents_done()) begin
      @(negedge clk);
      for (int i = 0; i < agent_count; i++)
        agent_step(agent_context[i]);
      waited++;
      if (waited > timeout) begin
        fail($sformatf("agents still busy %0d cycles after the stop", timeout));
        return;
      end
    end
    wait_quiet(4000);
  endtask

  function automatic void agents_defaults();
    hold_max = 8;
    think_max = 20;
    round_limit = 0;
    alias_percent = 0;
    fifth_percent = 0;
    bogus_percent = 0;
    invalid_percent = 0;
    release_percent = 50;
    agent_threads = THREADS;
    agent_locks.delete();
  endfunction

  // The hot_lock run puts every context on one lock. Its figure counts the
  // issues on the lock over the cycles in which one of its requests waits
  // in the bank and could issue. A request counts from its sampling edge
  // plus the shortest sample-to-issue time of the run until its own issue.
  task automatic test_hot_lock();
    int shortest;
    int first;
    int last;
    int waiting_cycles;
    bit busy[];

    hot_lock = 777;
    agents_defaults();
    agent_locks.push_back(hot_lock);
    hold_max = 3;
    think_max = 2;
    release_percent = 100;
    round_limit = 3;
    agents_setup(CONTEXTS);
    run_agents(9000);
    stop_agents(20000);
    free_all_locks();

    shortest = 32'h4000_0000;
    first = 32'h4000_0000;
    last = 0;
    foreach (hot_issued[i]) begin
      if (hot_issued[i] - hot_sampled[i] < shortest)
        shortest = hot_issued[i] - hot_sampled[i];
      if (hot_sampled[i] < first)
        first = hot_sampled[i];
      if (hot_issued[i] > last)
        last = hot_issued[i];
    end
    if (hot_issued.size() == 0) begin
      fail("no operation issued on the hot lock");
      return;
    end
    busy = new[last - first + 1];
    foreach (hot_issued[i])
      for (int t = hot_sampled[i] + shortest; t <= hot_issued[i]; t++)
        busy[t - first] = 1;
    waiting_cycles = 0;
    foreach (busy[t])
      waiting_cycles += int'(busy[t]);
    $display("SUMMARY hot lock: %0d operations in %0d waiting cycles, sample to issue at least %0d",
             hot_issued.size(), waiting_cycles, shortest);
    $display("FIGURE hot_lock_ops_per_kcycle %0d", hot_issued.size() * 1000 / waiting_cycles);
  endtask

  // Operations right behind a handoff, and a handoff right behind an enqueue
  task automatic test_release_behind_release();
    if (run_case("handoff_chain"))
      handoff_chain();
    if (run_case("behind_handoff"))
      behind_handoff_releases();
    if (run_case("enqueue_handoff"))
      enqueue_then_handoff();
    if (run_case("handoff_next"))
      handoff_then_next();
  endtask

  // The new owner releases right behind the release that handed it the
  // lock, at issue distances 0 to 3, from one engine and from two.
  task automatic handoff_chain();
    int lock;
    int chain[$];
    int engine_a;
    int engine_b;
    int start;

    lock = 40;
    for (int variant = 0; variant < 48; variant++) begin
      int distance;
      int length;
      bit one_engine;
      distance = variant % 4;
      one_engine = (variant / 4) % 2 == 1;
      length = 2 + (variant / 8) % 4;
      lock = (lock + 37) % LOCKS;
      engine_a = $urandom_range(ENGINES - 1);
      engine_b = one_engine ? engine_a : (engine_a + 1 + $urandom_range(ENGINES - 2)) % ENGINES;

      // Owner and waiters in order, from one engine so their order is fixed
      chain.delete();
      for (int i = 0; i < length + 1; i++)
        chain.push_back(context_of(i % 2 == 0 ? engine_a : engine_b, (variant + i) % 24));
      for (int i = 0; i < chain.size(); i++) begin
        acquire(chain[i], lock);
        wait_quiet(400);
      end

      // Releases down the chain at the chosen distance
      start = cycle + 2;
      for (int i = 0; i < chain.size(); i++)
        send(chain[i], LANE_RELEASE, lock, new_tag(), start + distance * i);
      if (variant % 3 == 0)
        send(chain[0], LANE_RELEASE, lock, new_tag(), start + distance * chain.size());
      if (variant % 3 == 1)
        send(context_of(engine_b, 30), LANE_ACQUIRE, lock, new_tag(), start + distance);
      wait_quiet(1000);
      free_all_locks();
    end
    for (int d = 1; d < 4; d++)
      expect_bin($sformatf("release %0d behind a handoff from two or more waiters", d),
                 handoff_next[d][1]);
  endtask

  task automatic behind_handoff_releases();
    int lock;
    int start;

    // A non-owner and the old owner right behind a handoff
    for (int distance = 0; distance < 4; distance++) begin
      int a;
      int b;
      int c;
      lock = 900 + distance;
      a = context_of(2, 1);
      b = context_of(2, 2);
      c = context_of(11, 3);
      acquire(a, lock);
      wait_quiet(400);
      acquire(b, lock);
      acquire(c, lock);
      wait_quiet(400);
      start = cycle + 2;
      send(a, LANE_RELEASE, lock, new_tag(), start);
      send(c, LANE_RELEASE, lock, new_tag(), start + distance);
      send(a, LANE_RELEASE, lock, new_tag(), start + distance);
      send(b, LANE_RELEASE, lock, new_tag(), start + distance + 1);
      wait_quiet(400);
      free_all_locks();
    end

    // Count-down release right behind a handoff, and handoff behind count-down
    for (int distance = 1; distance < 4; distance++) begin
      int a;
      int b;
      lock = 950 + distance;
      a = context_of(13, 4);
      b = context_of(5, 6);
      acquire(a, lock);
      acquire(a, lock);
      wait_quiet(400);
      acquire(b, lock);
      wait_quiet(400);
      start = cycle + 2;
      send(a, LANE_RELEASE, lock, new_tag(), start);
      send(a, LANE_RELEASE, lock, new_tag(), start + distance);
      send(b, LANE_RELEASE, lock, new_tag(), start + 2 * distance);
      wait_quiet(400);
      free_all_locks();
    end

    for (int d = 1; d < 4; d++)
      if (behind_handoff[d] == 0)
        fail($sformatf("no release issued %0d cycles behind a handoff", d));
    $display("SUMMARY releases behind a handoff at distance 1, 2, 3: %0d %0d %0d",
             behind_handoff[1], behind_handoff[2], behind_handoff[3]);
  endtask

  function automatic void expect_bin(string what, int count);
    if (count == 0)
      fail($sformatf("never reached: %s", what));
  endfunction

  // An acquire queues on a held lock and the owner's last release follows
  // one, two or three issues later, behind zero to three earlier waiters.
  // With no earlier waiter the handoff reads the TAG entry that the enqueue
  // has just written, and with one it reads the NEXT entry.
  task automatic enqueue_then_handoff();
    int scenario;
    int lock;
    int owner;
    int newcomer;
    int engine_owner;
    int engine_waiters;
    int engine_new;
    int start;
    scenario = 0;
    for (int distance = 1; distance < 4; distance++)
      for (int ahead = 0; ahead < 4; ahead++)
        for (int shared = 0; shared < 2; shared++) begin
          lock = (600 + 11 * scenario) % LOCKS;
          engine_owner = (3 * scenario) % ENGINES;
          engine_waiters = (engine_owner + 5) % ENGINES;
          engine_new = shared == 1 ? engine_owner : (engine_owner + 9) % ENGINES;
          owner = context_of(engine_owner, 0);
          newcomer = context_of(engine_new, 9);
          acquire(owner, lock);
          wait_quiet(400);
          for (int w = 0; w < ahead; w++)
            acquire(context_of(engine_waiters, 1 + w), lock);
          wait_quiet(400);
          start = cycle + 2;
          send(newcomer, LANE_ACQUIRE, lock, new_tag(), start);
          send(owner, LANE_RELEASE, lock, new_tag(), start + distance);
          wait_quiet(400);
          free_all_locks();
          scenario++;
        end
    for (int d = 1; d < 4; d++)
      for (int n = 0; n < 3; n++)
        expect_bin($sformatf("handoff %0d behind an enqueue with %0d waiters ahead", d, n),
                   enqueue_handoff[d][n]);
    $display("SUMMARY handoff behind an enqueue at distance 1, 2, 3 (0, 1, 2+ waiters ahead): %0d %0d %0d, %0d %0d %0d, %0d %0d %0d",
             enqueue_handoff[1][0], enqueue_handoff[1][1], enqueue_handoff[1][2],
             enqueue_handoff[2][0], enqueue_handoff[2][1], enqueue_handoff[2][2],
             enqueue_handoff[3][0], enqueue_handoff[3][1], enqueue_handoff[3][2]);
  endtask

  // A handoff from two or three waiters, whose new head comes from the NEXT
  // read in P2, and then an operation on the word one, two or three issues
  // later: the new owner's release, an enqueue, the old owner's release, a
  // further hold, an operation on the other half before the new owner's
  // release, or an enqueue right before it.
  task automatic handoff_then_next();
    int scenario;
    int lock;
    int owner;
    int first;
    int newcomer;
    int engine_owner;
    int engine_waiters;
    int engine_other;
    int start;
    int when;
    scenario = 0;
    for (int distance = 1; distance < 4; distance++)
      for (int ahead = 2; ahead < 4; ahead++)
        for (int follow = 0; follow < 6; follow++) begin
          lock = (130 + 13 * scenario) % LOCKS;
          engine_owner = (5 * scenario) % ENGINES;
          engine_waiters = (engine_owner + 3) % ENGINES;
          engine_other = (engine_owner + 8) % ENGINES;
          owner = context_of(engine_owner, 0);
          first = context_of(engine_waiters, 1);
          newcomer = context_of(engine_other, 20);
          acquire(owner, lock);
          wait_quiet(400);
          for (int w = 0; w < ahead; w++)
            acquire(context_of(engine_waiters, 1 + w), lock);
          wait_quiet(400);
          start = cycle + 2;
          when = start + distance;
          send(owner, LANE_RELEASE, lock, new_tag(), start);
          case (follow)
            0: send(first, LANE_RELEASE, lock, new_tag(), when);
            1: send(newcomer, LANE_ACQUIRE, lock, new_tag(), when);
            2: send(owner, LANE_RELEASE, lock, new_tag(), when);
            3: send(first, LANE_ACQUIRE, lock, new_tag(), when);
            4: begin
              send(newcomer, LANE_ACQUIRE, lock ^ 1, new_tag(), when);
              send(first, LANE_RELEASE, lock, new_tag(), when + 1);
            end
            default: begin
              send(newcomer, LANE_ACQUIRE, lock, new_tag(), when);
              send(first, LANE_RELEASE, lock, new_tag(), when + 1);
            end
          endcase
          wait_quiet(400);
          free_all_locks();
          scenario++;
        end
    for (int d = 1; d < 4; d++) begin
      expect_bin($sformatf("same lock %0d behind a handoff from two or more waiters", d),
                 handoff_next[d][1]);
      expect_bin($sformatf("other half %0d behind a handoff from two or more waiters", d),
                 handoff_next[d][0]);
    end
    $display("SUMMARY behind a handoff from two or more waiters at distance 1, 2, 3 (same lock, other half): %0d %0d, %0d %0d, %0d %0d",
             handoff_next[1][1], handoff_next[1][0], handoff_next[2][1], handoff_next[2][0],
             handoff_next[3][1], handoff_next[3][0]);
  endtask

  // Operation kinds of the word and lock pairs
  localparam int KINDS = 10;

  // Lock state for an operation kind, then the operation itself
  function automatic void pair_setup(int kind, int lock, int engine);
    int owner;
    int waiter;
    owner = context_of(engine, 0);
    waiter = context_of(engine, 1);
    case (kind)
      1, 3, 6, 8: acquire(owner, lock);
      2: repeat (MAX_HOLDS) acquire(owner, lock);
      4: repeat (2) acquire(owner, lock);
      5: begin
        acquire(owner, lock);
        acquire(waiter, lock);
      end
      default: ;
    endcase
  endfunction

  function automatic void pair_operation(int kind, int lock, int engine, int when);
    int owner;
    int other;
    owner = context_of(engine, 0);
    other = context_of(engine, 2);
    case (kind)
      0: send(other, LANE_ACQUIRE, lock, new_tag(), when);
      1, 2: send(owner, LANE_ACQUIRE, lock, new_tag(), when);
      3: send(other, LANE_ACQUIRE, lock, new_tag(), when);
      4, 5, 6: send(owner, LANE_RELEASE, lock, new_tag(), when);
      7, 8: send(other, LANE_RELEASE, lock, new_tag(), when);
      default: send(other, 2'(2 + when % 2), lock, new_tag(), when);
    endcase
  endfunction

  // Pairs over the two halves of a word and on one lock, and chains over both halves
  task automatic test_word_pairs();
    if (run_case("word_pairs"))
      word_pairs();
    if (run_case("same_lock"))
      same_lock_pairs();
    if (run_case("carried_half"))
      carried_half();
  endtask

  // Each lock of a memory word (2k and 2k + 1) gets one operation, at issue
  // distances 1 to 3, for every pair of the ten operation kinds.
  task automatic word_pairs();
    int scenario;
    int word;
    int first_lock;
    int second_lock;
    int engine_x;
    int engine_y;
    int start;
    scenario = 0;
    for (int distance = 1; distance < 4; distance++)
      for (int kind_x = 0; kind_x < KINDS; kind_x++)
        for (int kind_y = 0; kind_y < KINDS; kind_y++) begin
          word = (scenario * 7) % (LOCKS / 2);
          first_lock = 2 * word + (scenario / 4) % 2;
          second_lock = first_lock ^ 1;
          engine_x = scenario % ENGINES;
          engine_y = (engine_x + 1 + scenario % (ENGINES - 1)) % ENGINES;
          pair_setup(kind_x, first_lock, engine_x);
          pair_setup(kind_y, second_lock, engine_y);
          wait_quiet(400);
          start = cycle + 2;
          pair_operation(kind_x, first_lock, engine_x, start);
          pair_operation(kind_y, second_lock, engine_y, start + distance);
          wait_quiet(400);
          free_all_locks();
          scenario++;
        end
    for (int d = 1; d < 4; d++) begin
      if (pair_distance[d] == 0)
        fail($sformatf("no word pair issued %0d cycles apart", d));
      expect_bin($sformatf("other half %0d behind a write of the word", d), same_word[d][0]);
    end
    $display("SUMMARY word pairs at distance 1, 2, 3: %0d %0d %0d, behind a write of the other half: %0d %0d %0d",
             pair_distance[1], pair_distance[2], pair_distance[3], same_word[1][0],
             same_word[2][0], same_word[3][0]);
  endtask

  // Second operation on a lock after a pair_operation on it. No context
  // sends an acquire while it waits.
  function automatic void follow_operation(int follow, int kind, int lock, int engine,
                                           int fresh_engine, int when);
    int owner;
    int waiter;
    int other;
    int fresh;
    owner = context_of(engine, 0);
    waiter = context_of(engine, 1);
    other = context_of(engine, 2);
    fresh = context_of(fresh_engine, 3);
    case (follow)
      0: send(fresh, LANE_ACQUIRE, lock, new_tag(), when);
      1: send(owner, LANE_RELEASE, lock, new_tag(), when);
      2: send(other, LANE_RELEASE, lock, new_tag(), when);
      3: send(waiter, LANE_RELEASE, lock, new_tag(), when);
      4: send(owner, LANE_ACQUIRE, lock, new_tag(), when);
      default:
        if (kind == 3)
          send(fresh, LANE_RELEASE, lock, new_tag(), when);
        else
          send(other, LANE_ACQUIRE, lock, new_tag(), when);
    endcase
  endfunction

  // Two operations on one lock one, two and three issues apart, the first
  // of every kind. Every other case puts writes of other words between
  // them, so the P2 bypass must miss on the word.
  task automatic same_lock_pairs();
    int scenario;
    int lock;
    int engine;
    int fresh_engine;
    int filler_engine;
    int start;
    scenario = 0;
    for (int distance = 1; distance < 4; distance++)
      for (int kind = 0; kind < KINDS; kind++)
        for (int follow = 0; follow < 6; follow++) begin
          lock = 2 * ((scenario * 5) % (LOCKS / 2)) + (scenario / 4) % 2;
          engine = scenario % ENGINES;
          fresh_engine = (engine + 5) % ENGINES;
          filler_engine = (engine + 11) % ENGINES;
          pair_setup(kind, lock, engine);
          wait_quiet(400);
          start = cycle + 2;
          pair_operation(kind, lock, engine, start);
          if (scenario % 2 == 1)
            for (int k = 1; k < distance; k++)
              send(context_of(filler_engine, 4 + k), LANE_ACQUIRE, (lock + 2 * (40 + k)) % LOCKS,
                   new_tag(), start + k);
          follow_operation(follow, kind, lock, engine, fresh_engine, start + distance);
          wait_quiet(400);
          free_all_locks();
          scenario++;
        end
    for (int d = 1; d < 4; d++)
      expect_bin($sformatf("same lock %0d behind a write", d), same_word[d][1]);
    $display("SUMMARY same lock at distance 1, 2, 3 behind a write: %0d %0d %0d",
             same_word[1][1], same_word[2][1], same_word[3][1]);
  endtask

  // A write of one half, a write of the other half one or two issues later,
  // and then an operation on the first half one or two issues after that.
  // Where the second writer is the newer, its bypass copy carries the first
  // half, which must already hold the first write.
  task automatic carried_half();
    int writers[6];
    int scenario;
    int word;
    int first_lock;
    int engine_x;
    int engine_y;
    int fresh_engine;
    int kind_x;
    int kind_y;
    int start;
    writers = '{0, 1, 3, 4, 5, 6};
    scenario = 0;
    for (int gap = 1; gap < 3; gap++)
      for (int distance = 1; distance < 3; distance++)
        for (int x = 0; x < 6; x++)
          for (int y = 0; y < 6; y++) begin
            kind_x = writers[x];
            kind_y = writers[(x + y) % 6];
            word = (scenario * 13 + 3) % (LOCKS / 2);
            first_lock = 2 * word + (scenario / 4) % 2;
            engine_x = scenario % ENGINES;
            engine_y = (engine_x + 6) % ENGINES;
            fresh_engine = (engine_x + 12) % ENGINES;
            pair_setup(kind_x, first_lock, engine_x);
            pair_setup(kind_y, first_lock ^ 1, engine_y);
            wait_quiet(400);
            start = cycle + 2;
            pair_operation(kind_x, first_lock, engine_x, start);
            pair_operation(kind_y, first_lock ^ 1, engine_y, start + gap);
            follow_operation((scenario / 2) % 6, kind_x, first_lock, engine_x, fresh_engine,
                             start + gap + distance);
            wait_quiet(400);
            free_all_locks();
            scenario++;
          end
    for (int d = 1; d < 3; d++)
      for (int g = 1; g < 3; g++)
        expect_bin($sformatf("own half %0d behind the other half's write, %0d behind ours", d,
                             g + d), carried[d][g]);
    $display("SUMMARY own half carried by the other half's writer at distance 1, 2 (1, 2 before it): %0d %0d, %0d %0d",
             carried[1][1], carried[1][2], carried[2][1], carried[2][2]);
  endtask

  // Holds up to four, a fifth that fails, and a lock that moves on only
  // after its last release
  task automatic test_nesting();
    int lock;
    int c;
    int w;
    int v;
    lock = 300;
    c = context_of(3, 4);
    w = context_of(12, 9);
    v = context_of(3, 5);

    // Four holds, fifth and sixth fail
    repeat (MAX_HOLDS + 1)
      acquire(c, lock);
    wait_quiet(400);
    acquire(w, lock);
    acquire(c, lock);
    wait_quiet(400);

    // Three releases keep it, the fourth hands it on
    repeat (MAX_HOLDS - 1)
      release_lock(c, lock);
    wait_quiet(400);
    release_lock(c, lock);
    wait_quiet(400);

    // Holds start again at one after a handoff
    repeat (MAX_HOLDS)
      acquire(w, lock);
    acquire(v, lock);
    wait_quiet(400);
    repeat (MAX_HOLDS)
      release_lock(w, lock);
    wait_quiet(400);
    release_lock(v, lock);
    wait_quiet(400);

    // Nested over several locks, and holds on the word's other lock
    acquire(c, 301);
    acquire(c, 301);
    acquire(c, 302);
    acquire(c, 303);
    acquire(c, 303);
    acquire(c, 303);
    wait_quiet(400);
    acquire(w, 301);
    acquire(v, 303);
    wait_quiet(400);
    release_lock(c, 303);
    release_lock(c, 301);
    release_lock(c, 302);
    release_lock(c, 303);
    release_lock(c, 301);
    release_lock(c, 303);
    wait_quiet(400);
    free_all_locks();

    // Random holds by a few contexts on two locks
    agents_defaults();
    agent_locks.push_back(310);
    agent_locks.push_back(311);
    alias_percent = 60;
    fifth_percent = 30;
    release_percent = 35;
    hold_max = 6;
    think_max = 6;
    agents_setup(12);
    run_agents(3000);
    stop_agents(4000);
    free_all_locks();
  endtask

  // Parity faults
  // The memory model inverts one stored bit at the next read of the row, and
  // the request sent here is the one that is to read it.
  function automatic void send_faulty(int context_index, bit [1:0] op, int lock, string memory,
                                      int row, int bit_index);
    tsu_fault_pkg::arm("", memory, row, bit_index);
    fault_tag = int'(new_tag());
    send(context_index, op, lock, 16'(fault_tag), 0);
  endfunction

  // Lock l's word is half l[0] of row l[9:3] in lock memory l[2:1]
  function automatic void send_lock_fault(int context_index, bit [1:0] op, int lock, int field_bit);
    send_faulty(context_index, op, lock, $sformatf("u_lock_memory_%0d", (lock / 2) % 4), lock / 8,
                32 * (lock % 2) + field_bit);
  endfunction

  function automatic void check_fault_met(string what);
    if (tsu_fault_pkg::fault_armed || fault_tag >= 0)
      fail($sformatf("the fault in %s was not read by its operation", what));
    tsu_fault_pkg::disarm();
    fault_tag = -1;
  endfunction

  // The operation that meets a parity fault goes ahead on the data as read,
  // and the word that it writes back carries fresh parity. The model's
  // grants check the first, and the err_parity pulses, one for each fault
  // and none later on that lock, the second.
  task automatic parity_faults();
    int owner;
    int first;
    int second;
    int injected;
    owner = context_of(3, 4);
    first = context_of(5, 6);
    second = context_of(12, 9);
    injected = tsu_fault_pkg::faults_injected;

    // NEXT entry of the first of two waiters, read by the handoff
    acquire(owner, 440);
    wait_quiet(400);
    acquire(first, 440);
    wait_quiet(400);
    acquire(second, 440);
    wait_quiet(400);
    send_faulty(owner, LANE_RELEASE, 440, "u_next_memory", first / 4, 16 * (first % 4) + 9);
    wait_quiet(400);
    check_fault_met("the NEXT entry");
    release_lock(first, 440);
    wait_quiet(400);
    release_lock(second, 440);
    wait_quiet(400);

    // Lock word read by an acquire, a tail bit of a free lock inverted
    send_lock_fault(owner, LANE_ACQUIRE, 441, 25);
    wait_quiet(400);
    check_fault_met("the lock word of an acquire");
    acquire(first, 441);
    wait_quiet(400);
    release_lock(owner, 441);
    wait_quiet(400);
    release_lock(first, 441);
    wait_quiet(400);

    // Lock word read by a release, its parity bit inverted
    acquire(owner, 446);
    wait_quiet(400);
    send_lock_fault(owner, LANE_RELEASE, 446, 31);
    wait_quiet(400);
    check_fault_met("the lock word of a release");
    acquire(second, 446);
    wait_quiet(400);
    release_lock(second, 446);
    wait_quiet(400);

    $display("SUMMARY parity faults: %0d injected, %0d err_parity pulses",
             tsu_fault_pkg::faults_injected - injected, parity_errors_seen);
    if (tsu_fault_pkg::faults_injected - injected != 3 || parity_errors_seen != 3)
      fail("parity faults: expected three faults and three err_parity pulses");
  endtask

  // Bad releases and invalid operations, which change nothing
  task automatic test_errors();
    int a;
    int b;
    int w;
    a = context_of(1, 2);
    b = context_of(9, 3);
    w = context_of(2, 3);

    // Release of a free lock
    release_lock(context_of(0, 1), 400);
    wait_quiet(400);

    // Releases by a non-owner and by a waiter
    acquire(a, 401);
    wait_quiet(400);
    release_lock(b, 401);
    acquire(w, 401);
    wait_quiet(400);
    release_lock(b, 401);
    release_lock(w, 401);
    wait_quiet(400);
    release_lock(a, 401);
    release_lock(a, 401);
    wait_quiet(400);
    release_lock(w, 401);
    wait_quiet(400);

    // Invalid operations on a free lock, a held one and one with waiters
    send(a, LANE_INVALID_2, 402, new_tag(), 0);
    send(a, LANE_INVALID_3, 402, new_tag(), 0);
    wait_quiet(400);
    acquire(a, 402);
    wait_quiet(400);
    send(b, LANE_INVALID_2, 402, new_tag(), 0);
    send(a, LANE_INVALID_3, 402, new_tag(), 0);
    acquire(w, 402);
    wait_quiet(400);
    send(w, LANE_INVALID_3, 402, new_tag(), 0);
    send(a, LANE_INVALID_2, 402, new_tag(), 0);
    wait_quiet(400);
    release_lock(a, 402);
    wait_quiet(400);
    release_lock(w, 402);
    wait_quiet(400);

    // Errors from every engine at once, back to back
    for (int e = 0; e < ENGINES; e++) begin
      release_lock(context_of(e, 7), 410 + e);
      send(context_of(e, 7), LANE_INVALID_2, 410 + e, new_tag(), 0);
      send(context_of(e, 8), LANE_INVALID_3, 410, new_tag(), 0);
      release_lock(context_of(e, 8), 410);
    end
    wait_quiet(1000);

    // Errors between the releases of a handoff chain
    for (int t = 0; t < 6; t++)
      acquire(context_of(t * 3 % ENGINES, t), 420);
    wait_quiet(400);
    for (int t = 0; t < 6; t++) begin
      release_lock(context_of(t * 3 % ENGINES, t), 420);
      send(context_of(15 - t, 20), 2'(2 + t % 2), 420, new_tag(), 0);
      release_lock(context_of(15 - t, 21), 420);
    end
    wait_quiet(1000);
    free_all_locks();

    // Random traffic with many bad operations
    agents_defaults();
    agent_locks.push_back(430);
    agent_locks.push_back(431);
    agent_locks.push_back(432);
    bogus_percent = 25;
    invalid_percent = 25;
    agents_setup(64);
    run_agents(3000);
    stop_agents(4000);
    free_all_locks();

    parity_faults();
  endtask

  // Grant FIFOs filled to the throttle, then credits withheld at random
  task automatic test_backpressure();
    if (run_case("fifo_full"))
      fifo_full();
    if (run_case("credits_withheld"))
      credits_withheld();
  endtask

  // Grants for one end, or for both, issued back to back while that end's
  // credits are withheld, so its FIFO fills with grants still in P0 to P2.
  // Releases that free a lock or hand it to the withheld end, and hold
  // errors, go in between in the second variant. Before each burst, zero to
  // three grants are stored and sent, so the FIFO fills at every position
  // of its pointers.
  task automatic fifo_full();
    int ends[$];
    int side;
    int owners[$];
    int handoff_owner;
    int handoff_waiter;
    int holder;
    int engine;
    int start;
    int base;
    for (int mode = 0; mode < 3; mode++)
      for (int mixed = 0; mixed < 2; mixed++)
        for (int offset = 0; offset < 4; offset++) begin
          ends.delete();
          if (mode != SOUTH)
            ends.push_back(NORTH);
          if (mode != NORTH)
            ends.push_back(SOUTH);
          base = 600 + 64 * (2 * mode + mixed);
          owners.delete();
          handoff_owner = context_of(mode == NORTH ? 12 : 4, 25);
          handoff_waiter = context_of(mode == NORTH ? 1 : 9, 26);
          holder = context_of(mode == SOUTH ? 13 : 5, 27);
          if (mixed == 1) begin
            for (int i = 0; i < 4; i++) begin
              owners.push_back(context_of(2 * i + 8 * (i % 2), 24));
              acquire(owners[i], 300 + i);
            end
            acquire(handoff_owner, 310);
            repeat (MAX_HOLDS)
              acquire(holder, 320);
            wait_quiet(400);
            acquire(handoff_waiter, 310);
          end
          wait_quiet(400);

          // Pointers moved on
          if (offset > 0) begin
            foreach (ends[i])
              withhold[ends[i]] = 1;
            for (int i = 0; i < (4 + offset) * ends.size(); i++) begin
              side = ends[i % ends.size()];
              engine = (side == NORTH ? 0 : ENGINES / 2) + i / ends.size();
              acquire(context_of(engine, 18), base + 32 + i);
            end
            wait_cycles(30);
            foreach (ends[i])
              withhold[ends[i]] = 0;
            wait_quiet(400);
          end

          foreach (ends[i])
            withhold[ends[i]] = 1;
          start = cycle + 2;
          if (mixed == 1)
            for (int i = 1; i < 5; i++)
              send(holder, LANE_ACQUIRE, 320, new_tag(), start + i);
          for (int i = 0; i < 12; i++) begin
            side = ends[i % ends.size()];
            engine = (side == NORTH ? 0 : ENGINES / 2) + (i / 2) % 8;
            send(context_of(engine, 10 + i / 2), LANE_ACQUIRE, base + 2 * i, new_tag(),
                 start + i / 4);
          end
          if (mixed == 1) begin
            foreach (owners[i])
              release_lock(owners[i], 300 + i);
            send(handoff_owner, LANE_RELEASE, 310, new_tag(), start + 2);
          end
          wait_cycles(60);
          foreach (ends[i])
            withhold[ends[i]] = 0;
          wait_quiet(2000);
          free_all_locks();
        end
    foreach (throttle_full[i, k])
      expect_bin($sformatf("%s grant FIFO full with %0d operations in P0 to P2",
                           i == NORTH ? "north" : "south", k), throttle_full[i][k]);
    foreach (full_at[i, slot]) begin
      expect_bin($sformatf("%s grant FIFO full at pointer %0d", i == NORTH ? "north" : "south",
                           slot), full_at[i][slot]);
      expect_bin($sformatf("%s hold error stored in entry %0d", i == NORTH ? "north" : "south",
                           slot), error_stored_at[i][slot]);
    end
    $display("SUMMARY issues held back by a full grant FIFO with 0, 1, 2, 3 in flight: north %0d %0d %0d %0d, south %0d %0d %0d %0d",
             throttle_full[NORTH][0], throttle_full[NORTH][1], throttle_full[NORTH][2],
             throttle_full[NORTH][3], throttle_full[SOUTH][0], throttle_full[SOUTH][1],
             throttle_full[SOUTH][2], throttle_full[SOUTH][3]);
    $display("SUMMARY grant FIFO full at pointer 0, 1, 2, 3: north %0d %0d %0d %0d, south %0d %0d %0d %0d",
             full_at[NORTH][0], full_at[NORTH][1], full_at[NORTH][2], full_at[NORTH][3],
             full_at[SOUTH][0], full_at[SOUTH][1], full_at[SOUTH][2], full_at[SOUTH][3]);
    $display("SUMMARY hold errors stored in entry 0, 1, 2, 3: north %0d %0d %0d %0d, south %0d %0d %0d %0d",
             error_stored_at[NORTH][0], error_stored_at[NORTH][1], error_stored_at[NORTH][2],
             error_stored_at[NORTH][3], error_stored_at[SOUTH][0], error_stored_at[SOUTH][1],
             error_stored_at[SOUTH][2], error_stored_at[SOUTH][3]);
  endtask

  // Grant credits withheld at each end, at both, and at random
  task automatic credits_withheld();
    agents_defaults();
    agent_locks.push_back(20);
    agent_locks.push_back(21);
    agent_locks.push_back(22);
    agent_locks.push_back(100);
    agent_locks.push_back(555);
    alias_percent = 10;
    hold_max = 4;
    think_max = 10;
    agents_setup(256);
    run_agents(800);
    withhold[NORTH] = 1;
    run_agents(2000);
    withhold[NORTH] = 0;
    run_agents(600);
    withhold[SOUTH] = 1;
    run_agents(2000);
    withhold[SOUTH] = 0;
    run_agents(600);
    withhold[NORTH] = 1;
    withhold[SOUTH] = 1;
    run_agents(1500);
    withhold[NORTH] = 0;
    withhold[SOUTH] = 0;
    drain_percent[NORTH] = 30;
    drain_percent[SOUTH] = 60;
    for (int i = 0; i < 60; i++) begin
      withhold[$urandom_range(1)] = $urandom_range(1) == 1;
      run_agents(1 + $urandom_range(60));
    end
    withhold[NORTH] = 0;
    withhold[SOUTH] = 0;
    drain_percent[NORTH] = 100;
    drain_percent[SOUTH] = 100;
    stop_agents(20000);
    free_all_locks();
  endtask

  // A request on every engine in the first cycle the bank takes after a
  // reset. Threads 31 take locks 1011 to 1018, and threads 30 all queue on
  // lock 1010. The agents of the reset run keep off both threads.
  task automatic first_cycle_requests();
    for (int e = 0; e < ENGINES; e++) begin
      send(context_of(e, 31), LANE_ACQUIRE, 1011 + e % 8, new_tag(), 0);
      send(context_of(e, 30), LANE_ACQUIRE, 1010, new_tag(), 0);
    end
  endtask

  task automatic check_first_cycle(int released);
    // The first request must be sampled in cycle BANK_RESET_STAGES
    wait_cycles(BANK_RESET_STAGES + 2);
    foreach (in_bank[e])
      if (in_bank[e].size() == 0 || in_bank[e][0].sampled != released + BANK_RESET_STAGES)
        fail($sformatf("engine %0d request not sampled in the first cycle after reset", e));
  endtask

  // Resets from a random start, at the minimum length, in mid-traffic and
  // in the clear, each followed by requests in the first cycle the bank
  // takes, and resets right after a write
  task automatic test_reset();
    int released;

    // Random start state from random inputs before any reset
    checking = 0;
    garbage = 1;
    rst_n = 1'b1;
    wait_cycles(400);
    garbage = 0;
    checking = 1;
    reset_bank(BANK_RESET_STAGES + 1);
    released = cycle + 1;
    first_cycle_requests();
    check_first_cycle(released);
    wait_init();
    wait_quiet(2000);
    free_all_locks();

    if (run_case("mid_traffic"))
      resets_in_traffic();
    if (run_case("clear_after_write"))
      clear_after_write();
  endtask

  task automatic resets_in_traffic();
    int lengths[6];
    int released;
    lengths = '{BANK_RESET_STAGES + 1, BANK_RESET_STAGES + 2, 7, BANK_RESET_STAGES + 1, 40, 11};
    agents_defaults();
    agent_locks.push_back(1000);
    agent_locks.push_back(1001);
    agent_locks.push_back(1002);
    alias_percent = 10;
    bogus_percent = 5;
    invalid_percent = 5;
    agent_threads = 30;
    agents_setup(200);
    foreach (lengths[i]) begin

      // The fourth reset falls in the clear after the third
      if (i == 3)
        run_agents(40 + $urandom_range(60));
      else
        run_agents(300 + $urandom_range(900));
      if (i == 4) begin
        withhold[NORTH] = 1;
        run_agents(200);
      end
      reset_bank(lengths[i]);
      withhold[NORTH] = 0;
      agents_clear();
      released = cycle + 1;
      first_cycle_requests();
      check_first_cycle(released);
      if (i != 2)
        wait_init();
    end
    wait_init();
    run_agents(1500);
    stop_agents(20000);
    free_all_locks();
  endtask

  // The last word written before a reset is the first one read after the
  // clear, on both halves, so no bypass copy may outlive the reset. The
  // word moves over the four memories and the lock over both halves.
  task automatic clear_after_write();
    int lock;
    for (int variant = 0; variant < 4; variant++) begin
      lock = 960 + 2 * variant + variant % 2;
      acquire(context_of(3 + variant, 28), lock);
      wait_quiet(400);
      reset_bank(BANK_RESET_STAGES + 1 + variant);
      wait_init();
      acquire(context_of(12 - variant, 28), lock);
      acquire(context_of(5 + variant, 29), lock ^ 1);
      wait_quiet(400);
      free_all_locks();
    end
  endtask

  // Long random mixes over a few locks, in three variants chosen by the seed
  task automatic test_random();
    int variant;
    int contexts;
    int cycles;
    int base;
    variant = seed % 3;
    agents_defaults();
    base = 2 * $urandom_range(LOCKS / 2 - 8);
    case (variant)
      0: begin
        agent_locks.push_back(base);
        agent_locks.push_back(base + 1);
        agent_locks.push_back(base + 5);
        contexts = CONTEXTS;
        hold_max = 6;
        think_max = 30;
        alias_percent = 10;
        cycles = 9000;
      end
      1: begin
        for (int i = 0; i < 8; i++)
          agent_locks.push_back(base + (i < 4 ? i : 2 * i));
        contexts = 96;
        alias_percent = 30;
        fifth_percent = 20;
        bogus_percent = 5;
        invalid_percent = 5;
        drain_percent[NORTH] = 50;
        drain_percent[SOUTH] = 50;
        cycles = 9000;
      end
      default: begin
        for (int i = 0; i < 5; i++)
          agent_locks.push_back(base + i);
        contexts = 256;
        hold_max = 12;
        think_max = 12;
        alias_percent = 15;
        fifth_percent = 10;
        bogus_percent = 8;
        invalid_percent = 8;
        send_percent = 60;
        cycles = 9000;
      end
    endcase
    agents_setup(contexts);
    for (int chunk = 0; chunk < cycles / 500; chunk++) begin
      if (variant == 1) begin
        withhold[NORTH] = $urandom_range(4) == 0;
        withhold[SOUTH] = $urandom_range(4) == 0;
      end
      run_agents(500);
    end
    withhold[NORTH] = 0;
    withhold[SOUTH] = 0;
    stop_agents(20000);
    free_all_locks();
  endtask

  initial begin
    errors = 0;
    finished = 0;
    cycle = 0;
    foreach (behind_handoff[d]) begin
      behind_handoff[d] = 0;
      pair_distance[d] = 0;
    end
    issued_ops = 0;
    passed_over_most = 0;
    grants_seen = 0;
    release_errors_seen = 0;
    invalid_errors_seen = 0;
    parity_errors_seen = 0;
    latency_min = 32'h4000_0000;
    latency_max = 0;
    init_cycle = -1;
    hot_lock = -1;
    next_tag = 16'h1000;
    max_cycles = 100000;
    send_percent = 100;
    foreach (withhold[i]) begin
      withhold[i] = 0;
      drain_percent[i] = 100;
    end
    model = new();
    clear_bench();
    trace = $test$plusargs("trace");
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));

    rst_n = 1'b0;
    req_valid = '0;
    req_data = '0;
    gnt_n_credit = 1'b0;
    gnt_s_credit = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    checking = 1;
    garbage = 0;
    reset_acted = 0;
    low_edges = 0;
    since_reset = -1;
    quiet_reference_valid = 0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "none";
    if (!$value$plusargs("case=%s", case_choice))
      case_choice = "";
    current_case = test_name;

    // Power-up reset, except where the test makes its own start
    if (test_name != "reset") begin
      wait_cycles(BANK_RESET_STAGES + 3);
      rst_n = 1'b1;
      wait_init();
    end

    case (test_name)
      "hot_lock": test_hot_lock();
      "release_behind_release": test_release_behind_release();
      "word_pairs": test_word_pairs();
      "nesting": test_nesting();
      "errors": test_errors();
      "backpressure": test_backpressure();
      "reset": test_reset();
      "random": test_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_quiet(4000);
    finish_run();
  end

endmodule
