// Transaction-level reference model of the TSU, used by both testbenches

package tsu_ref_pkg;

  // Sizes
  localparam int ENGINES = 16;
  localparam int THREADS = 32;
  localparam int CONTEXTS = ENGINES * THREADS;
  localparam int BANKS = 8;
  localparam int LOCKS = 1024;
  localparam int MAX_HOLDS = 4;
  localparam int QUEUE_DEPTH = 10;
  localparam int CPL_CREDITS = 2;
  localparam int GNT_CREDITS = 32 + QUEUE_DEPTH + CPL_CREDITS;
  localparam int MERGE_CREDITS = 4;
  localparam int ROB_ENTRIES = 512;
  localparam int RESET_STAGES = 4;
  localparam int BANK_RESET_STAGES = 2;
  localparam int CLEAR_CYCLES = 128;

  // Request opcodes at the engine ports
  localparam bit [2:0] OP_ACQUIRE = 3'b000;
  localparam bit [2:0] OP_RELEASE = 3'b001;
  localparam bit [2:0] OP_COMPLETE = 3'b100;
  localparam bit [2:0] OP_CFG_WRITE = 3'b101;
  localparam bit [2:0] OP_CFG_READ = 3'b110;

  // Lane opcodes at the bank ports
  localparam bit [1:0] LANE_ACQUIRE = 2'd0;
  localparam bit [1:0] LANE_RELEASE = 2'd1;
  localparam bit [1:0] LANE_INVALID_2 = 2'd2;
  localparam bit [1:0] LANE_INVALID_3 = 2'd3;

  // Grant kinds
  localparam bit [2:0] KIND_GRANT = 3'd0;
  localparam bit [2:0] KIND_ERROR = 3'd1;
  localparam bit [2:0] KIND_CFG_ACK = 3'd2;
  localparam bit [2:0] KIND_CFG_DATA = 3'd3;
  localparam bit [2:0] KIND_REJECT = 3'd5;

  // Error status bits
  localparam int ERR_RELEASE = 0;
  localparam int ERR_INVALID = 1;
  localparam int ERR_PARITY = 2;
  localparam int ERR_MALFORMED = 3;
  localparam int ERR_CPL_WINDOW = 4;
  localparam int ERR_CPL_DUPLICATE = 5;
  localparam int ERR_SKIP = 6;
  localparam int ERR_REJECT = 7;

  // Configuration addresses
  localparam int REG_BASE = 0;
  localparam int REG_ERROR = 1;
  localparam int REG_BANK_STATUS = 2;
  localparam int REG_ERROR_SEQ = 3;
  localparam int REG_PARITY_BANKS = 4;

  // Words
  typedef struct packed {
    bit [2:0] opcode;
    bit [23:0] reserved;
    bit [4:0] thread;
    bit [15:0] seq;
    bit [47:0] key;
  } tsu_request_t;

  typedef struct packed {
    bit [2:0] kind;
    bit [4:0] thread;
    bit [15:0] tag;
  } tsu_grant_t;

  typedef struct packed {
    bit [1:0] op;
    bit [4:0] thread;
    bit [9:0] lock;
    bit [15:0] tag;
  } tsu_lane_t;

  typedef struct packed {
    bit [3:0] engine;
    bit [2:0] kind;
    bit [4:0] thread;
    bit [15:0] tag;
  } tsu_bank_grant_t;

  // Key hash and word helpers, all static. tsu_hash::bank(key) and
  // tsu_hash::lock(key) place a key, and lock_id(bank, lock) numbers a lock
  // for the tables below. context_id(engine, thread), engine_of(context)
  // and thread_of(context) convert contexts. is_north(engine) names the
  // bank's grant end, and malformed(request) the port's format check.
  class tsu_hash;

    static function bit [12:0] hash(bit [47:0] key);
      bit [12:0] k0;
      bit [12:0] k1;
      bit [12:0] k2;
      bit [12:0] k3;
      k0 = key[12:0];
      k1 = key[25:13];
      k2 = key[38:26];
      k3 = {4'b0000, key[47:39]};
      return k0 ^ k1 ^ k2 ^ k3;
    endfunction

    static function int bank(bit [47:0] key);
      bit [12:0] h;
      h = hash(key);
      return int'(h[2:0]);
    endfunction

    static function int lock(bit [47:0] key);
      bit [12:0] h;
      h = hash(key);
      return int'(h[12:3]);
    endfunction

    static function int lock_id(int bank_index, int lock_index);
      return bank_index * LOCKS + lock_index;
    endfunction

    static function int context_id(int engine, int thread);
      return engine * THREADS + thread;
    endfunction

    static function int engine_of(int context_index);
      return context_index / THREADS;
    endfunction

    static function int thread_of(int context_index);
      return context_index % THREADS;
    endfunction

    static function bit is_north(int engine);
      return engine < ENGINES / 2;
    endfunction

    // Reserved opcodes and nonzero reserved bits are rejected at the port
    static function bit malformed(tsu_request_t request);
      if (request.reserved != 0)
        return 1;
      return request.opcode == 3'b010 || request.opcode == 3'b011 || request.opcode == 3'b111;
    endfunction

    static function bit lock_class(bit [2:0] opcode);
      return !opcode[2];
    endfunction

    static function bit waited(bit [2:0] opcode);
      return opcode == OP_ACQUIRE || opcode == OP_CFG_WRITE || opcode == OP_CFG_READ;
    endfunction

  endclass

  // Outcome of one lock operation
  typedef enum int {
    LOCK_GRANT,
    LOCK_HOLD,
    LOCK_HOLD_ERROR,
    LOCK_QUEUED,
    LOCK_COUNT_DOWN,
    LOCK_HANDOFF,
    LOCK_FREED,
    LOCK_RELEASE_ERROR,
    LOCK_INVALID,
    LOCK_UNDEFINED
  } tsu_lock_outcome_e;

  typedef struct {
    tsu_lock_outcome_e outcome;
    bit answer;
    int context_id;
    bit [2:0] kind;
    bit [15:0] tag;
  } tsu_lock_result_t;

  // One lock of tsu_lock_table
  class tsu_lock_state;
    bit held;
    int owner;
    int holds;
    int waiters[$];
  endclass

  // Lock table of all banks, for a caller that knows the issue order (the
  // bank shows it on req_deq). apply(bank, lock, context, lane op, tag)
  // returns the outcome and, when answer is set, the context, kind and tag
  // of the grant. A handoff answers the head waiter with the tag of its own
  // acquire. LOCK_RELEASE_ERROR and LOCK_INVALID stand for the err_release
  // and err_invalid pulses. LOCK_UNDEFINED marks an acquire by a context
  // that already waits, which no legal input gives, and leaves the table
  // unchanged. owner() (-1 when free), holds(), waiters(), waiting_lock()
  // and busy_locks() read the table, bank_grant(result) builds the bank's
  // grant word, and reset() frees every lock.
  class tsu_lock_table;

    protected tsu_lock_state state[int];
    protected int wait_lock[CONTEXTS];
    protected bit [15:0] wait_tag[CONTEXTS];

    function new();
      reset();
    endfunction

    function void reset();
      state.delete();
      foreach (wait_lock[c])
        wait_lock[c] = -1;
      foreach (wait_tag[c])
        wait_tag[c] = '0;
    endfunction

    protected function tsu_lock_state entry(int id);
      if (!state.exists(id)) begin
        state[id] = new();
        state[id].owner = -1;
      end
      return state[id];
    endfunction

    function int owner(int bank_index, int lock_index);
      tsu_lock_state s;
      s = entry(tsu_hash::lock_id(bank_index, lock_index));
      return s.held ? s.owner : -1;
    endfunction

    function int holds(int bank_index, int lock_index);
      tsu_lock_state s;
      s = entry(tsu_hash::lock_id(bank_index, lock_index));
      return s.held ? s.holds : 0;
    endfunction

    function void waiters(int bank_index, int lock_index, ref int list[$]);
      tsu_lock_state s;
      s = entry(tsu_hash::lock_id(bank_index, lock_index));
      list = s.waiters;
    endfunction

    function int waiting_lock(int context_index);
      return wait_lock[context_index];
    endfunction

    function tsu_lock_result_t apply(int bank_index, int lock_index, int context_index,
                                     bit [1:0] op, bit [15:0] tag);
      tsu_lock_result_t result;
      tsu_lock_state s;
      int id;
      int next;
      id = tsu_hash::lock_id(bank_index, lock_index);
      s = entry(id);
      result.answer = 0;
      result.context_id = context_index;
      result.kind = KIND_GRANT;
      result.tag = tag;

      // Invalid lane operations
      if (op == LANE_INVALID_2 || op == LANE_INVALID_3) begin
        result.outcome = LOCK_INVALID;
        return result;
      end

      // Acquire
      if (op == LANE_ACQUIRE) begin
        if (wait_lock[context_index] >= 0) begin
          result.outcome = LOCK_UNDEFINED;
          return result;
        end
        result.answer = 1;
        if (!s.held) begin
          s.held = 1;
          s.owner = context_index;
          s.holds = 1;
          result.outcome = LOCK_GRANT;
        end else if (s.owner == context_index && s.holds < MAX_HOLDS) begin
          s.holds++;
          result.outcome = LOCK_HOLD;
        end else if (s.owner == context_index) begin
          result.kind = KIND_ERROR;
          result.outcome = LOCK_HOLD_ERROR;
        end else begin
          s.waiters.push_back(context_index);
          wait_lock[context_index] = id;
          wait_tag[context_index] = tag;
          result.answer = 0;
          result.outcome = LOCK_QUEUED;
        end
        return result;
      end

      // Release
      if (!s.held || s.owner != context_index) begin
        result.outcome = LOCK_RELEASE_ERROR;
      end else if (s.holds > 1) begin
        s.holds--;
        result.outcome = LOCK_COUNT_DOWN;
      end else if (s.waiters.size() > 0) begin
        next = s.waiters.pop_front();
        s.owner = next;
        s.holds = 1;
        wait_lock[next] = -1;
        result.answer = 1;
        result.context_id = next;
        result.tag = wait_tag[next];
        result.outcome = LOCK_HANDOFF;
      end else begin
        s.held = 0;
        s.owner = -1;
        s.holds = 0;
        result.outcome = LOCK_FREED;
      end
      return result;
    endfunction

    static function tsu_bank_grant_t bank_grant(tsu_lock_result_t result);
      tsu_bank_grant_t grant;
      grant.engine = 4'(tsu_hash::engine_of(result.context_id));
      grant.kind = result.kind;
      grant.thread = 5'(tsu_hash::thread_of(result.context_id));
      grant.tag = result.tag;
      return grant;
    endfunction

    // Ids (bank * LOCKS + lock) of locks that are held or have waiters
    function void busy_locks(ref int ids[$]);
      ids.delete();
      foreach (state[id])
        if (state[id].held || state[id].waiters.size() > 0)
          ids.push_back(id);
    endfunction

  endclass

  typedef struct {
    int context_id;
    bit [15:0] tag;
    longint issue_time;
  } tsu_pending_t;

  // One lock of tsu_lock_monitor
  class tsu_lock_watch;
    int owner;
    int holds;
    tsu_pending_t pending[$];
  endclass

  // Lock checker for the top ports, where the banks' issue order is hidden.
  // The caller reports, in the order the engine ports see them:
  //   acquire_sent(context, bank, lock, tag, time)
  //   release_sent(context, bank, lock, time)
  //   grant_seen(context, kind, tag, time)
  // Each returns "" or the reason why the traffic or the answer is wrong.
  // time is the caller's estimate of the cycle in which the request issues
  // in its bank. A grant to a waiter is legal when the lock's owner has
  // sent all its releases and the waiter has an unanswered acquire on it.
  // Waiter order can be checked only between acquires that reached the
  // bank far apart, so a grant to w fails only while another waiter of the
  // lock has a time more than order_slack before w's. Requests of one
  // context reach the bank in order, so holds, hold errors and release
  // errors are exact. A release behind the same context's unanswered
  // acquire on that lock depends on the hidden order and is refused as not
  // checkable. owed() counts the acquires still to be answered, and
  // release_errors the releases that set error status bit 0.
  class tsu_lock_monitor;

    int order_slack;
    int release_errors;
    protected tsu_lock_watch watch[int];
    protected int pending_lock[CONTEXTS];
    protected bit expect_valid[CONTEXTS];
    protected bit [2:0] expect_kind[CONTEXTS];
    protected bit [15:0] expect_tag[CONTEXTS];

    function new(int slack);
      order_slack = slack;
      reset();
    endfunction

    function void reset();
      watch.delete();
      release_errors = 0;
      foreach (pending_lock[c])
        pending_lock[c] = -1;
      foreach (expect_valid[c])
        expect_valid[c] = 0;
    endfunction

    protected function tsu_lock_watch entry(int id);
      if (!watch.exists(id)) begin
        watch[id] = new();
        watch[id].owner = -1;
      end
      return watch[id];
    endfunction

    function int owner(int bank_index, int lock_index);
      tsu_lock_watch w;
      w = entry(tsu_hash::lock_id(bank_index, lock_index));
      return w.owner;
    endfunction

    function bit busy(int context_index);
      return pending_lock[context_index] >= 0 || expect_valid[context_index];
    endfunction

    function int owed();
      int count;
      count = 0;
      foreach (pending_lock[c])
        if (pending_lock[c] >= 0 || expect_valid[c])
          count++;
      return count;
    endfunction

    function string acquire_sent(int context_index, int bank_index, int lock_index,
                                 bit [15:0] tag, longint time_issued);
      tsu_lock_watch w;
      tsu_pending_t p;
      int id;
      if (busy(context_index))
        return $sformatf("context %0d sent an acquire with one outstanding", context_index);
      id = tsu_hash::lock_id(bank_index, lock_index);
      w = entry(id);

      // Owner holds again, or fails at four holds
      if (w.owner == context_index) begin
        expect_valid[context_index] = 1;
        expect_tag[context_index] = tag;
        if (w.holds < MAX_HOLDS) begin
          w.holds++;
          expect_kind[context_index] = KIND_GRANT;
        end else begin
          expect_kind[context_index] = KIND_ERROR;
        end
        return "";
      end

      p.context_id = context_index;
      p.tag = tag;
      p.issue_time = time_issued;
      w.pending.push_back(p);
      pending_lock[context_index] = id;
      return "";
    endfunction

    function string release_sent(int context_index, int bank_index, int lock_index,
                                 longint time_issued);
      tsu_lock_watch w;
      int id;
      id = tsu_hash::lock_id(bank_index, lock_index);
      w = entry(id);
      if (w.owner == context_index) begin
        w.holds--;
        if (w.holds == 0)
          w.owner = -1;
        return "";
      end
      if (pending_lock[context_index] == id)
        return $sformatf("release by context %0d behind its own unanswered acquire is not checkable",
                         context_index);
      release_errors++;
      return "";
    endfunction

    function string grant_seen(int context_index, bit [2:0] kind, bit [15:0] tag,
                               longint time_seen);
      tsu_lock_watch w;
      tsu_pending_t p;
      int id;
      int position;

      // Answers decided when the acquire was sent
      if (expect_valid[context_index]) begin
        expect_valid[context_index] = 0;
        if (kind != expect_kind[context_index] || tag != expect_tag[context_index])
          return $sformatf("context %0d got kind %0d tag %h, expected kind %0d tag %h",
                           context_index, kind, tag, expect_kind[context_index],
                           expect_tag[context_index]);
        return "";
      end

      id = pending_lock[context_index];
      if (id < 0)
        return $sformatf("context %0d got kind %0d tag %h with no acquire outstanding",
                         context_index, kind, tag);
      w = entry(id);
      position = -1;
      foreach (w.pending[i])
        if (w.pending[i].context_id == context_index)
          position = i;
      p = w.pending[position];
      if (kind != KIND_GRANT || tag != p.tag)
        return $sformatf("context %0d got kind %0d tag %h, expected a grant with tag %h",
                         context_index, kind, tag, p.tag);
      if (w.owner >= 0)
        return $sformatf("context %0d granted lock %0d/%0d while context %0d holds it",
                         context_index, id / LOCKS, id % LOCKS, w.owner);
      foreach (w.pending[i])
        if (w.pending[i].issue_time + longint'(order_slack) < p.issue_time)
          return $sformatf("context %0d granted lock %0d/%0d ahead of context %0d, issued %0d cycles earlier",
                           context_index, id / LOCKS, id % LOCKS, w.pending[i].context_id,
                           p.issue_time - w.pending[i].issue_time);
      w.pending.delete(position);
      w.owner = context_index;
      w.holds = 1;
      pending_lock[context_index] = -1;
      return "";
    endfunction

  endclass

  typedef enum int {
    ROB_OK,
    ROB_OUT_OF_WINDOW,
    ROB_DUPLICATE
  } tsu_rob_outcome_e;

  typedef struct {
    bit [15:0] seq;
    bit completed;
    bit [47:0] descriptor;
  } tsu_retire_t;

  // Reorder buffer of 512 entries, indexed by sequence number modulo 512.
  // complete(seq, descriptor) and skip(seq) return ROB_OK, or the error
  // that leaves the buffer unchanged. head_filled() tells whether the head
  // may drain, and drain() removes it and returns {seq, completed,
  // descriptor}. A completed entry leaves only with its tm_ transfer, so
  // the caller drains it then, and a skipped one as soon as it is filled.
  // in_window(seq) is the dispatcher's rule, and set_base(seq) works only
  // on an empty buffer. Requests for one number in one cycle must be given
  // in the order the buffer takes them, the skip first and then the
  // completions by engine number.
  class tsu_rob_model;

    bit [15:0] head;
    protected bit filled[ROB_ENTRIES];
    protected bit completed[ROB_ENTRIES];
    protected bit [47:0] descriptor[ROB_ENTRIES];

    function new();
      reset();
    endfunction

    function void reset();
      head = '0;
      foreach (filled[i]) begin
        filled[i] = 0;
        completed[i] = 0;
        descriptor[i] = '0;
      end
    endfunction

    function bit in_window(bit [15:0] seq);
      bit [15:0] offset;
      offset = seq - head;
      return int'(offset) < ROB_ENTRIES;
    endfunction

    function int fill();
      int count;
      count = 0;
      foreach (filled[i])
        count += int'(filled[i]);
      return count;
    endfunction

    function bit is_empty();
      return fill() == 0;
    endfunction

    function bit set_base(bit [15:0] seq);
      if (!is_empty())
        return 0;
      head = seq;
      return 1;
    endfunction

    function tsu_rob_outcome_e complete(bit [15:0] seq, bit [47:0] data);
      int index;
      index = int'(seq) % ROB_ENTRIES;
      if (!in_window(seq))
        return ROB_OUT_OF_WINDOW;
      if (filled[index])
        return ROB_DUPLICATE;
      filled[index] = 1;
      completed[index] = 1;
      descriptor[index] = data;
      return ROB_OK;
    endfunction

    function tsu_rob_outcome_e skip(bit [15:0] seq);
      int index;
      index = int'(seq) % ROB_ENTRIES;
      if (!in_window(seq))
        return ROB_OUT_OF_WINDOW;
      if (filled[index])
        return ROB_DUPLICATE;
      filled[index] = 1;
      completed[index] = 0;
      return ROB_OK;
    endfunction

    function bit head_filled();
      return filled[int'(head) % ROB_ENTRIES];
    endfunction

    function bit head_completed();
      return filled[int'(head) % ROB_ENTRIES] && completed[int'(head) % ROB_ENTRIES];
    endfunction

    function tsu_retire_t drain();
      tsu_retire_t entry;
      int index;
      index = int'(head) % ROB_ENTRIES;
      entry.seq = head;
      entry.completed = completed[index];
      entry.descriptor = descriptor[index];
      filled[index] = 0;
      completed[index] = 0;
      head++;
      return entry;
    endfunction

  endclass

  // Configuration registers and error status. access(write, thread, seq,
  // key, rob, completion_in_flight) applies a configuration request and
  // returns its grant word (kind 2, 3 or 1). The address is key[39:32] and
  // the write data key[15:0]. Register 0 reads the buffer's head, and a
  // write goes through rob.set_base() only when the buffer is empty and the
  // caller has no completion on its way. set_error(bit) and
  // set_sequence_error(bit, seq) record errors, and bank_status holds the
  // banks' init_done. A sequence error's number is kept in error_seq only
  // while status bits 4 to 6 are clear, so several errors of one cycle must
  // be given in the order the reorder buffer ranks them: a skip first, then
  // the completions by write port. set_parity_error(bank) sets the bank's
  // bit of register 4 and status bit 2. The model cannot tell in which
  // cycle an error reaches the status, so the caller reads it only once the
  // erring requests have settled. Where a clear meets an error in one
  // cycle, the clear goes first.
  class tsu_cfg_model;

    bit [7:0] error_status;
    bit [15:0] error_seq;
    bit [7:0] bank_status;
    bit [7:0] parity_banks;

    function new();
      reset();
    endfunction

    function void reset();
      error_status = '0;
      error_seq = '0;
      bank_status = '0;
      parity_banks = '0;
    endfunction

    function void set_error(int index);
      error_status[index] = 1'b1;
    endfunction

    function bit sequence_armed();
      return error_status[ERR_SKIP:ERR_CPL_WINDOW] == 3'b000;
    endfunction

    function void set_sequence_error(int index, bit [15:0] seq);
      if (sequence_armed())
        error_seq = seq;
      error_status[index] = 1'b1;
    endfunction

    function void set_parity_error(int bank_index);
      error_status[ERR_PARITY] = 1'b1;
      parity_banks[bank_index] = 1'b1;
    endfunction

    function tsu_grant_t access(bit write, int thread, bit [15:0] seq, bit [47:0] key,
                                tsu_rob_model rob, bit completion_in_flight);
      tsu_grant_t answer;
      int address;
      bit [15:0] data;
      address = int'(key[39:32]);
      data = key[15:0];
      answer.thread = 5'(thread);
      answer.tag = seq;
      answer.kind = KIND_ERROR;

      // Reads
      if (!write) begin
        if (address > REG_PARITY_BANKS)
          return answer;
        answer.kind = KIND_CFG_DATA;
        case (address)
          REG_BASE: answer.tag = rob.head;
          REG_ERROR: answer.tag = {8'h00, error_status};
          REG_BANK_STATUS: answer.tag = {8'h00, bank_status};
          REG_ERROR_SEQ: answer.tag = error_seq;
          default: answer.tag = {8'h00, parity_banks};
        endcase
        return answer;
      end

      // Writes
      if (address == REG_BASE) begin
        if (completion_in_flight || !rob.set_base(data))
          return answer;
        answer.kind = KIND_CFG_ACK;
      end else if (address == REG_ERROR) begin
        error_status = error_status & ~data[7:0];
        answer.kind = KIND_CFG_ACK;
      end else if (address == REG_PARITY_BANKS) begin
        parity_banks = parity_banks & ~data[7:0];
        answer.kind = KIND_CFG_ACK;
      end
      return answer;
    endfunction

  endclass

  // Credit accounting per engine and class. An engine's lock and
  // completion credits start at zero, credit_pulse(e, completion) adds one
  // and request_sent(e, completion) spends one. The TSU's grant count for
  // an engine starts at GNT_CREDITS, grant_sent(e) spends one and
  // grant_credit_pulse(e) returns one. Each returns "" or what went wrong
  // (a count above its size, or a transfer with no credit).
  // reset_pulse_due(cycle, completion) tells whether a credit pulse is due
  // in that cycle after reset, counted from the first edge with rst_n
  // high.
  class tsu_credit_model;

    int lock_credits[ENGINES];
    int cpl_credits[ENGINES];
    int grant_credits[ENGINES];

    function new();
      reset();
    endfunction

    function void reset();
      foreach (lock_credits[e]) begin
        lock_credits[e] = 0;
        cpl_credits[e] = 0;
        grant_credits[e] = GNT_CREDITS;
      end
    endfunction

    static function bit reset_pulse_due(int cycle, bit completion);
      int last;
      last = RESET_STAGES + (completion ? CPL_CREDITS : QUEUE_DEPTH);
      return cycle > RESET_STAGES && cycle <= last;
    endfunction

    function string credit_pulse(int engine, bit completion);
      if (completion) begin
        cpl_credits[engine]++;
        if (cpl_credits[engine] > CPL_CREDITS)
          return $sformatf("engine %0d holds %0d completion credits", engine, cpl_credits[engine]);
      end else begin
        lock_credits[engine]++;
        if (lock_credits[engine] > QUEUE_DEPTH)
          return $sformatf("engine %0d holds %0d lock credits", engine, lock_credits[engine]);
      end
      return "";
    endfunction

    function string request_sent(int engine, bit completion);
      if (completion) begin
        if (cpl_credits[engine] == 0)
          return $sformatf("engine %0d sent a completion-class request with no credit", engine);
        cpl_credits[engine]--;
      end else begin
        if (lock_credits[engine] == 0)
          return $sformatf("engine %0d sent a lock-class request with no credit", engine);
        lock_credits[engine]--;
      end
      return "";
    endfunction

    function string grant_sent(int engine);
      if (grant_credits[engine] == 0)
        return $sformatf("grant to engine %0d with no grant credit", engine);
      grant_credits[engine]--;
      return "";
    endfunction

    function string grant_credit_pulse(int engine);
      grant_credits[engine]++;
      if (grant_credits[engine] > GNT_CREDITS)
        return $sformatf("engine %0d returned more grant credits than it was sent grants", engine);
      return "";
    endfunction

  endclass

  // The whole TSU at its top ports, with one of each model above and the
  // rule of one waited request per thread. request(engine, word, time,
  // expected, problem) takes a request word as it enters the port register
  // and applies its lock, reorder or configuration effect. It returns 1
  // with the answer in expected for a reject (kind 5) or a configuration
  // answer, and 0 when there is no answer or a bank gives it, which
  // locks.grant_seen() then checks. answer_sent(context) ends a thread's
  // waited request when its answer leaves the grant port register.
  // skip(seq) applies a dispatcher skip, and drain() the head's departure.
  class tsu_model;

    tsu_lock_monitor locks;
    tsu_rob_model rob;
    tsu_cfg_model cfg;
    tsu_credit_model credits;
    bit waiting[CONTEXTS];
    bit completion_in_flight;

    function new(int order_slack);
      locks = new(order_slack);
      rob = new();
      cfg = new();
      credits = new();
      reset();
    endfunction

    function void reset();
      locks.reset();
      rob.reset();
      cfg.reset();
      credits.reset();
      foreach (waiting[c])
        waiting[c] = 0;
      completion_in_flight = 0;
    endfunction

    function void answer_sent(int context_index);
      waiting[context_index] = 0;
    endfunction

    function bit request(int engine, tsu_request_t word, longint time_issued,
                         output tsu_grant_t expected, output string problem);
      int context_index;
      tsu_rob_outcome_e outcome;
      context_index = tsu_hash::context_id(engine, int'(word.thread));
      expected.thread = word.thread;
      expected.tag = word.seq;
      expected.kind = KIND_REJECT;
      problem = "";

      // Port checks
      // Only a thread that waits is answered; other malformed words only set the status
      if (tsu_hash::malformed(word)) begin
        cfg.set_error(ERR_MALFORMED);
        return tsu_hash::waited(word.opcode);
      end
      if (tsu_hash::waited(word.opcode)) begin
        if (waiting[context_index]) begin
          cfg.set_error(ERR_REJECT);
          return 1;
        end
        waiting[context_index] = 1;
      end

      // Lock class
      if (word.opcode == OP_ACQUIRE) begin
        problem = locks.acquire_sent(context_index, tsu_hash::bank(word.key),
                                     tsu_hash::lock(word.key), word.seq, time_issued);
        return 0;
      end
      if (word.opcode == OP_RELEASE) begin
        int errors_before;
        errors_before = locks.release_errors;
        problem = locks.release_sent(context_index, tsu_hash::bank(word.key),
                                     tsu_hash::lock(word.key), time_issued);
        if (locks.release_errors != errors_before)
          cfg.set_error(ERR_RELEASE);
        return 0;
      end

      // Completion
      if (word.opcode == OP_COMPLETE) begin
        outcome = rob.complete(word.seq, word.key);
        if (outcome == ROB_OUT_OF_WINDOW)
          cfg.set_sequence_error(ERR_CPL_WINDOW, word.seq);
        if (outcome == ROB_DUPLICATE)
          cfg.set_sequence_error(ERR_CPL_DUPLICATE, word.seq);
        return 0;
      end

      // Configuration
      expected = cfg.access(word.opcode == OP_CFG_WRITE, int'(word.thread), word.seq,
                            word.key, rob, completion_in_flight);
      return 1;
    endfunction

    function tsu_rob_outcome_e skip(bit [15:0] seq);
      tsu_rob_outcome_e outcome;
      outcome = rob.skip(seq);
      if (outcome != ROB_OK)
        cfg.set_sequence_error(ERR_SKIP, seq);
      return outcome;
    endfunction

    function tsu_retire_t drain();
      return rob.drain();
    endfunction

  endclass

endpackage
