-- Lock scheduler message protocol, engines to banks and back

-- Sizes
-- Contexts 0 and 1 are threads of engine 0 and context 2 is the thread of
-- engine 1. Both engines sit at the north end of two banks with one lock
-- each. The grant buffer is scaled from 32 + D + C to the engine's
-- threads + D + C. Each packet's sequence number is its context number.
const
  ENGINES: 2;
  CONTEXTS: 3;
  LOCKS: 2;
  BANKS: 2;
  LOCK_CREDITS: 1;
  COMPLETION_CREDITS: 1;
  MOST_GRANT_CREDITS: 2 + LOCK_CREDITS + COMPLETION_CREDITS;
  RESPONSE_DEPTH: LOCK_CREDITS + COMPLETION_CREDITS;
  GRANT_FIFO_DEPTH: 1;
  MAX_HOLDS: 2;
  ACQUIRES: 2;
  EXTRAS: 1;

type
  engine_t: 0..ENGINES - 1;
  context_t: 0..CONTEXTS - 1;
  lock_t: 0..LOCKS - 1;
  bank_t: 0..BANKS - 1;
  hold_t: 0..MAX_HOLDS;
  tag_t: 0..CONTEXTS - 1;
  rank_t: 0..CONTEXTS - 1;

  op_t: enum { ACQUIRE, RELEASE, COMPLETE, CONFIGURE, RESERVED_LOCK, RESERVED_COMPLETION };
  kind_t: enum { GRANTED, FAILED, CONFIG_DONE, REJECTED };
  class_t: enum { LOCK_CLASS, COMPLETION_CLASS };
  phase_t: enum { IDLE, WAIT_ACQUIRE, WAIT_CONFIG, WAIT_REJECTION, DONE };

  -- A stray release is one of a lock that its thread neither holds nor
  -- waits for. Only the checks look at the flag.
  request_t: record
    op: op_t;
    context: context_t;
    lock: lock_t;
    tag: tag_t;
    stray: boolean;
  end;

  -- The credit field names the class that a port answer gives back when
  -- it leaves.
  answer_t: record
    kind: kind_t;
    context: context_t;
    tag: tag_t;
    credit: class_t;
  end;

  bank_queue_t: record
    count: 0..LOCK_CREDITS;
    entry: array [0..LOCK_CREDITS - 1] of request_t;
  end;

  answer_queue_t: record
    count: 0..MOST_GRANT_CREDITS;
    entry: array [0..MOST_GRANT_CREDITS - 1] of answer_t;
  end;

  lock_word_t: record
    held: boolean;
    owner: context_t;
    count: hold_t;
    waiters: boolean;
    head: context_t;
    tail: context_t;
  end;

  -- Engine side of one thread. "due" counts the answers still owed for the
  -- acquire being waited for, two after a second acquire of the same lock.
  thread_state_t: record
    phase: phase_t;
    held: array [lock_t] of hold_t;
    lock: lock_t;
    due: 0..2;
    second: boolean;
    acquires: 0..ACQUIRES;
  end;

var
  -- Engines
  thread_state: array [context_t] of thread_state_t;
  answers: array [context_t] of answer_queue_t;
  lock_credit: array [engine_t] of 0..LOCK_CREDITS;
  lock_credit_return: array [engine_t] of 0..LOCK_CREDITS;
  completion_credit: array [engine_t] of 0..COMPLETION_CREDITS;
  extras_left: 0..EXTRAS;

  -- Engine ports
  outstanding: array [context_t] of boolean;
  response: array [engine_t] of answer_queue_t;
  grant_credit: array [engine_t] of 0..MOST_GRANT_CREDITS;

  -- Banks
  bank_queue: array [bank_t] of array [engine_t] of bank_queue_t;
  lock_word: array [lock_t] of lock_word_t;
  next: array [bank_t] of array [context_t] of context_t;
  wake_tag: array [bank_t] of array [context_t] of tag_t;
  bank_grants: array [bank_t] of answer_queue_t;

  -- Waiter list and position of each context, seen only by the checks
  queued: array [context_t] of record lock: lock_t; rank: rank_t; end;

-- Names

function engine_of(c: context_t): engine_t;
begin
  return c / 2;
end;

function grant_credits_of(e: engine_t): 1..MOST_GRANT_CREDITS;
var threads: 0..CONTEXTS;
begin
  threads := 0;
  for c: context_t do
    if engine_of(c) = e then
      threads := threads + 1;
    endif;
  end;
  return threads + LOCK_CREDITS + COMPLETION_CREDITS;
end;

function bank_of(l: lock_t): bank_t;
begin
  return l % BANKS;
end;

function class_of(op: op_t): class_t;
begin
  if op = ACQUIRE | op = RELEASE | op = RESERVED_LOCK then
    return LOCK_CLASS;
  endif;
  return COMPLETION_CLASS;
end;

-- Queues

procedure push(var q: answer_queue_t; depth: 1..MOST_GRANT_CREDITS; a: answer_t);
begin
  assert q.count < depth "answer queue overflow";
  q.entry[q.count] := a;
  q.count := q.count + 1;
end;

procedure pop(var q: answer_queue_t);
var i: 0..MOST_GRANT_CREDITS;
begin
  i := 1;
  while i < q.count do
    q.entry[i - 1] := q.entry[i];
    i := i + 1;
  end;
  q.count := q.count - 1;
  undefine q.entry[q.count];
end;

procedure push_request(var q: bank_queue_t; r: request_t);
begin
  assert q.count < LOCK_CREDITS "bank queue overflow";
  q.entry[q.count] := r;
  q.count := q.count + 1;
end;

procedure pop_request(var q: bank_queue_t);
var i: 0..LOCK_CREDITS;
begin
  i := 1;
  while i < q.count do
    q.entry[i - 1] := q.entry[i];
    i := i + 1;
  end;
  q.count := q.count - 1;
  undefine q.entry[q.count];
end;

-- Engine port
-- The port checks each request in the cycle it arrives, so sending and
-- checking are one step here.

procedure port_answer(kind: kind_t; r: request_t);
var a: answer_t;
begin
  a.kind := kind;
  a.context := r.context;
  a.tag := r.tag;
  a.credit := class_of(r.op);
  push(response[engine_of(r.context)], RESPONSE_DEPTH, a);
end;

procedure send(c: context_t; op: op_t; l: lock_t; stray: boolean; malformed: boolean);
var r: request_t;
var e: engine_t;
begin
  e := engine_of(c);
  r.op := op;
  r.context := c;
  if op = ACQUIRE | op = RELEASE then
    r.lock := l;
  else
    undefine r.lock;
  endif;
  r.tag := c;
  r.stray := stray;

  if class_of(op) = LOCK_CLASS then
    assert lock_credit[e] > 0 "lock-class request without a credit";
    lock_credit[e] := lock_credit[e] - 1;
  else
    assert completion_credit[e] > 0 "completion-class request without a credit";
    completion_credit[e] := completion_credit[e] - 1;
  endif;

  -- A malformed request has a reserved opcode or reserved bits set. Only an
  -- acquire or a configuration access is answered, since its thread waits.
  -- Any other frees its credit at once.
  if malformed | op = RESERVED_LOCK | op = RESERVED_COMPLETION then
    if op = ACQUIRE | op = CONFIGURE then
      port_answer(REJECTED, r);
    elsif class_of(op) = LOCK_CLASS then
      lock_credit_return[e] := lock_credit_return[e] + 1;
    else
      completion_credit[e] := completion_credit[e] + 1;
    endif;

  -- One waited request per thread, until its answer leaves the grant port
  elsif (op = ACQUIRE | op = CONFIGURE) & outstanding[c] then
    cover "second waited request rejected" op = ACQUIRE;
    port_answer(REJECTED, r);
  else
    switch op
    case ACQUIRE:
      cover "second acquire passed the port" thread_state[c].phase = WAIT_ACQUIRE;
      outstanding[c] := true;
      push_request(bank_queue[bank_of(l)][e], r);
    case RELEASE:
      push_request(bank_queue[bank_of(l)][e], r);
    case CONFIGURE:
      outstanding[c] := true;
      port_answer(CONFIG_DONE, r);
    case COMPLETE:
      completion_credit[e] := completion_credit[e] + 1;
    endswitch;
  endif;
end;

-- Checks

function in_list(l: lock_t; c: context_t): boolean;
begin
  if isundefined(queued[c].lock) then
    return false;
  endif;
  return queued[c].lock = l;
end;

function list_length(l: lock_t): 0..CONTEXTS;
var n: 0..CONTEXTS;
begin
  n := 0;
  for c: context_t do
    if in_list(l, c) then
      n := n + 1;
    endif;
  end;
  return n;
end;

-- Walks the waiter list of l through NEXT from its head to its tail
function list_matches(l: lock_t): boolean;
var w: context_t;
var position: rank_t;
begin
  if !lock_word[l].waiters then
    return list_length(l) = 0;
  endif;
  if !lock_word[l].held then
    return false;
  endif;
  w := lock_word[l].head;
  position := 0;
  while true do
    if !in_list(l, w) then
      return false;
    endif;
    if queued[w].rank != position then
      return false;
    endif;
    if w = lock_word[l].tail then
      return list_length(l) = position + 1;
    endif;
    if position = CONTEXTS - 1 then
      return false;
    endif;
    w := next[bank_of(l)][w];
    position := position + 1;
  end;
end;

-- Requests of c of the given op in its bank queues, for lock l or any
function requests_queued(c: context_t; op: op_t; any_lock: boolean; l: lock_t): 0..BANKS * LOCK_CREDITS;
var n: 0..BANKS * LOCK_CREDITS;
begin
  n := 0;
  for b: bank_t do
    for i := 0 to LOCK_CREDITS - 1 do
      if i < bank_queue[b][engine_of(c)].count then
        alias r: bank_queue[b][engine_of(c)].entry[i] do
          if r.context = c & r.op = op & !r.stray then
            if any_lock | r.lock = l then
              n := n + 1;
            endif;
          endif;
        end;
      endif;
    end;
  end;
  return n;
end;

-- Answers to c in the bank grant FIFOs, of one kind or any
function bank_answers(c: context_t; any_kind: boolean; kind: kind_t): 0..BANKS * GRANT_FIFO_DEPTH;
var n: 0..BANKS * GRANT_FIFO_DEPTH;
begin
  n := 0;
  for b: bank_t do
    for i := 0 to GRANT_FIFO_DEPTH - 1 do
      if i < bank_grants[b].count then
        alias a: bank_grants[b].entry[i] do
          if a.context = c & (any_kind | a.kind = kind) then
            n := n + 1;
          endif;
        end;
      endif;
    end;
  end;
  return n;
end;

function bank_queue_total(e: engine_t): 0..BANKS * LOCK_CREDITS;
var n: 0..BANKS * LOCK_CREDITS;
begin
  n := 0;
  for b: bank_t do
    n := n + bank_queue[b][e].count;
  end;
  return n;
end;

-- Waited requests of c past the port whose answer has not left it
function waited_in_tsu(c: context_t): 0..CONTEXTS + 2;
var n: 0..CONTEXTS + 2;
begin
  n := requests_queued(c, ACQUIRE, true, 0) + bank_answers(c, true, GRANTED);
  if !isundefined(queued[c].lock) then
    n := n + 1;
  endif;
  for i := 0 to RESPONSE_DEPTH - 1 do
    if i < response[engine_of(c)].count then
      if response[engine_of(c)].entry[i].context = c & response[engine_of(c)].entry[i].kind = CONFIG_DONE then
        n := n + 1;
      endif;
    endif;
  end;
  return n;
end;

-- Answers that the TSU holds or will produce for engine e
function owed(e: engine_t): 0..4 * MOST_GRANT_CREDITS;
var n: 0..4 * MOST_GRANT_CREDITS;
begin
  n := response[e].count;
  for c: context_t do
    if engine_of(c) = e then
      n := n + requests_queued(c, ACQUIRE, true, 0) + bank_answers(c, true, GRANTED);
      if !isundefined(queued[c].lock) then
        n := n + 1;
      endif;
    endif;
  end;
  return n;
end;

function buffered(e: engine_t): 0..MOST_GRANT_CREDITS;
var n: 0..MOST_GRANT_CREDITS;
begin
  n := 0;
  for c: context_t do
    if engine_of(c) = e then
      n := n + answers[c].count;
    endif;
  end;
  return n;
end;

function credits_held_in_port(e: engine_t; class: class_t): 0..RESPONSE_DEPTH;
var n: 0..RESPONSE_DEPTH;
begin
  n := 0;
  for i := 0 to RESPONSE_DEPTH - 1 do
    if i < response[e].count then
      if response[e].entry[i].credit = class then
        n := n + 1;
      endif;
    endif;
  end;
  return n;
end;

-- Holds of lock l that the bank counts for c, against the thread's own
-- count plus its releases still queued and its grants not yet taken
function holds_match(c: context_t; l: lock_t): boolean;
var bank: hold_t;
var granted: 0..4;
begin
  bank := 0;
  if lock_word[l].held then
    if lock_word[l].owner = c then
      bank := lock_word[l].count;
    endif;
  endif;
  granted := 0;
  if thread_state[c].phase = WAIT_ACQUIRE then
    if thread_state[c].lock = l then
      granted := bank_answers(c, false, GRANTED);
      for i := 0 to MOST_GRANT_CREDITS - 1 do
        if i < answers[c].count then
          if answers[c].entry[i].kind = GRANTED then
            granted := granted + 1;
          endif;
        endif;
      end;
    endif;
  endif;
  return bank = thread_state[c].held[l] + requests_queued(c, RELEASE, false, l) + granted;
end;

-- Reset

procedure reset();
begin
  for c: context_t do
    thread_state[c].phase := IDLE;
    for l: lock_t do
      thread_state[c].held[l] := 0;
    end;
    undefine thread_state[c].lock;
    thread_state[c].due := 0;
    thread_state[c].second := false;
    thread_state[c].acquires := 0;
    answers[c].count := 0;
    undefine answers[c].entry;
    outstanding[c] := false;
    undefine queued[c];
  end;

  -- Engines leave reset without credits and the TSU then sends D and C
  for e: engine_t do
    lock_credit[e] := 0;
    lock_credit_return[e] := LOCK_CREDITS;
    completion_credit[e] := COMPLETION_CREDITS;
    response[e].count := 0;
    undefine response[e].entry;
    grant_credit[e] := grant_credits_of(e);
  end;
  extras_left := EXTRAS;

  for b: bank_t do
    for e: engine_t do
      bank_queue[b][e].count := 0;
      undefine bank_queue[b][e].entry;
    end;
    undefine next[b];
    undefine wake_tag[b];
    bank_grants[b].count := 0;
    undefine bank_grants[b].entry;
  end;

  for l: lock_t do
    lock_word[l].held := false;
    undefine lock_word[l].owner;
    undefine lock_word[l].count;
    lock_word[l].waiters := false;
    undefine lock_word[l].head;
    undefine lock_word[l].tail;
  end;
end;

startstate "reset"
begin
  reset();
end;

-- Threads

ruleset c: context_t do
  alias s: thread_state[c]; e: engine_of(c) do

    -- Nested locks are taken in increasing order. Taking a held lock again
    -- stands for a second key that hashes to it.
    ruleset l: lock_t do
      rule "acquire"
        s.phase = IDLE & s.acquires < ACQUIRES & lock_credit[e] > 0
        & forall k: lock_t do k > l -> s.held[k] = 0 end
      ==>
      begin
        send(c, ACQUIRE, l, false, false);
        s.phase := WAIT_ACQUIRE;
        s.lock := l;
        s.due := 1;
        s.acquires := s.acquires + 1;
      end;

      rule "release"
        s.phase = IDLE & s.held[l] > 0 & lock_credit[e] > 0
      ==>
      begin
        send(c, RELEASE, l, false, false);
        s.held[l] := s.held[l] - 1;
      end;
    end;

    rule "complete"
      s.phase = IDLE & completion_credit[e] > 0
      & forall k: lock_t do s.held[k] = 0 end
    ==>
    begin
      send(c, COMPLETE, 0, false, false);
      s.phase := DONE;
    end;

    -- A round carries EXTRAS requests besides acquires, releases and
    -- completions: configuration accesses, and requests that the TSU must
    -- survive.

    rule "configure"
      s.phase = IDLE & extras_left > 0 & completion_credit[e] > 0
    ==>
    begin
      send(c, CONFIGURE, 0, false, false);
      s.phase := WAIT_CONFIG;
      extras_left := extras_left - 1;
    end;

    rule "malformed acquire"
      s.phase = IDLE & extras_left > 0 & lock_credit[e] > 0
    ==>
    begin
      send(c, ACQUIRE, 0, false, true);
      s.phase := WAIT_REJECTION;
      extras_left := extras_left - 1;
    end;

    rule "malformed configuration access"
      s.phase = IDLE & extras_left > 0 & completion_credit[e] > 0
    ==>
    begin
      send(c, CONFIGURE, 0, false, true);
      s.phase := WAIT_REJECTION;
      extras_left := extras_left - 1;
    end;

    rule "reserved lock-class opcode"
      s.phase = IDLE & extras_left > 0 & lock_credit[e] > 0
    ==>
    begin
      send(c, RESERVED_LOCK, 0, false, false);
      extras_left := extras_left - 1;
    end;

    rule "reserved completion-class opcode"
      s.phase = IDLE & extras_left > 0 & completion_credit[e] > 0
    ==>
    begin
      send(c, RESERVED_COMPLETION, 0, false, false);
      extras_left := extras_left - 1;
    end;

    -- It passes the port if the first answer has already left it.
    rule "second acquire while waiting"
      s.phase = WAIT_ACQUIRE & !s.second & extras_left > 0 & lock_credit[e] > 0
    ==>
    begin
      send(c, ACQUIRE, s.lock, false, false);
      s.second := true;
      s.due := 2;
      extras_left := extras_left - 1;
    end;

    ruleset l: lock_t do
      rule "release of a lock not held"
        s.phase = IDLE & s.held[l] = 0 & extras_left > 0 & lock_credit[e] > 0
      ==>
      begin
        send(c, RELEASE, l, true, false);
        extras_left := extras_left - 1;
      end;
    end;

    -- Taking an answer frees its buffer whatever the thread's requests are
    -- doing. The freed credit is counted at once, since its wire is shorter
    -- than any request's way to an answer.
    rule "take answer"
      answers[c].count > 0
    ==>
    var a: answer_t;
    begin
      a := answers[c].entry[0];
      pop(answers[c]);
      assert grant_credit[e] < grant_credits_of(e) "grant credit above its bound";
      grant_credit[e] := grant_credit[e] + 1;
      assert a.tag = c "answer carries another request's tag";

      switch a.kind
      case GRANTED:
        assert s.phase = WAIT_ACQUIRE & s.due > 0 "grant that no acquire waits for";
        assert s.held[s.lock] < MAX_HOLDS "grant beyond the hold limit";
        s.held[s.lock] := s.held[s.lock] + 1;
        s.due := s.due - 1;
        cover "nested locks held" forall k: lock_t do s.held[k] > 0 end;
      case FAILED:
        assert s.phase = WAIT_ACQUIRE & s.due > 0 "error that no acquire waits for";
        assert s.held[s.lock] = MAX_HOLDS "error below the hold limit";
        s.due := s.due - 1;
      case CONFIG_DONE:
        assert s.phase = WAIT_CONFIG "configuration answer that nothing waits for";
        cover "configuration answer taken" true;
        s.phase := IDLE;
      case REJECTED:
        if s.phase = WAIT_REJECTION then
          cover "malformed request answered" true;
          s.phase := IDLE;
        elsif s.second then
          s.second := false;
          s.due := s.due - 1;
        else
          error "rejection of a request that was never sent";
        endif;
      endswitch;

      if s.phase = WAIT_ACQUIRE & s.due = 0 then
        s.phase := IDLE;
        s.second := false;
        undefine s.lock;
      endif;
    end;

  end;
end;

ruleset e: engine_t do
  rule "lock credit arrives"
    lock_credit_return[e] > 0
  ==>
  begin
    assert lock_credit[e] < LOCK_CREDITS "lock credit above its bound";
    lock_credit[e] := lock_credit[e] + 1;
    lock_credit_return[e] := lock_credit_return[e] - 1;
  end;
end;

-- Banks
-- The grant FIFO stands for the bank's FIFO and the merge's ingress entry
-- together. The bank issues only while it has room for one more answer.

procedure bank_answer(b: bank_t; kind: kind_t; c: context_t; tag: tag_t);
var a: answer_t;
begin
  a.kind := kind;
  a.context := c;
  a.tag := tag;
  undefine a.credit;
  push(bank_grants[b], GRANT_FIFO_DEPTH, a);
end;

ruleset b: bank_t; e: engine_t do
  rule "bank issues"
    bank_queue[b][e].count > 0 & bank_grants[b].count < GRANT_FIFO_DEPTH
  ==>
  var r: request_t;
  var c: context_t;
  var h: context_t;
  begin
    r := bank_queue[b][e].entry[0];
    pop_request(bank_queue[b][e]);
    lock_credit_return[e] := lock_credit_return[e] + 1;
    c := r.context;

    alias w: lock_word[r.lock] do
      switch r.op
      case ACQUIRE:
        if !w.held then
          w.held := true;
          w.owner := c;
          w.count := 1;
          bank_answer(b, GRANTED, c, r.tag);
        elsif w.owner = c then
          if w.count < MAX_HOLDS then
            w.count := w.count + 1;
            bank_answer(b, GRANTED, c, r.tag);
          else
            cover "acquire beyond the hold limit" true;
            bank_answer(b, FAILED, c, r.tag);
          endif;
        else
          assert isundefined(queued[c].lock) "context in two waiter lists";
          cover "second waiter on one lock" w.waiters;
          queued[c].rank := list_length(r.lock);
          queued[c].lock := r.lock;
          wake_tag[b][c] := r.tag;
          if w.waiters then
            next[b][w.tail] := c;
            w.tail := c;
          else
            w.waiters := true;
            w.head := c;
            w.tail := c;
          endif;
        endif;

      case RELEASE:
        if w.held & w.owner = c then
          assert !r.stray "release of a lock not held was applied";
          if w.count > 1 then
            w.count := w.count - 1;
          elsif w.waiters then
            h := w.head;
            assert queued[h].rank = 0 "waiter served out of order";
            cover "handoff to a thread of another engine" engine_of(h) != engine_of(c);
            cover "handoff to a thread of the same engine" engine_of(h) = engine_of(c);
            undefine queued[h];
            for k: context_t do
              if in_list(r.lock, k) then
                queued[k].rank := queued[k].rank - 1;
              endif;
            end;
            w.owner := h;
            w.count := 1;
            bank_answer(b, GRANTED, h, wake_tag[b][h]);
            if h = w.tail then
              w.waiters := false;
              undefine w.head;
              undefine w.tail;
            else
              w.head := next[b][h];
            endif;
            undefine next[b][h];
            undefine wake_tag[b][h];
          else
            w.held := false;
            undefine w.owner;
            undefine w.count;
          endif;
        else
          assert r.stray "release by the owner was refused";
          cover "release of a lock not held refused" true;
        endif;

      else
        error "bank received an operation it does not know";
      endswitch;
    end;
  end;
end;

-- Grant port
-- It sends against the engine's grant credits, from any bank or from the
-- port's own answers. Each answer to a waited request ends it.

procedure deliver(a: answer_t);
var e: engine_t;
begin
  e := engine_of(a.context);
  assert grant_credit[e] > 0 "grant sent without a grant credit";
  grant_credit[e] := grant_credit[e] - 1;
  push(answers[a.context], MOST_GRANT_CREDITS, a);
  if a.kind != REJECTED then
    assert outstanding[a.context] "answer to a thread that waits for none";
    outstanding[a.context] := false;
  endif;
end;

ruleset e: engine_t do
  ruleset b: bank_t do
    rule "grant port sends a bank grant"
      bank_grants[b].count > 0 & engine_of(bank_grants[b].entry[0].context) = e
      & grant_credit[e] > 0
    ==>
    begin
      cover "bank grant passes a port answer" response[e].count > 0;
      deliver(bank_grants[b].entry[0]);
      pop(bank_grants[b]);
    end;
  end;

  -- A rejected request and a configuration access keep their credit until
  -- their answer leaves, so the port never holds more than D + C answers.
  rule "grant port sends a port answer"
    response[e].count > 0 & grant_credit[e] > 0
  ==>
  begin
    cover "port answer passes a bank grant"
      exists b: bank_t do
        bank_grants[b].count > 0 & engine_of(bank_grants[b].entry[0].context) = e
      end;
    deliver(response[e].entry[0]);
    if response[e].entry[0].credit = LOCK_CLASS then
      lock_credit_return[e] := lock_credit_return[e] + 1;
    else
      completion_credit[e] := completion_credit[e] + 1;
    endif;
    pop(response[e]);
  end;
end;

-- End of a round

rule "every packet completed"
  (forall c: context_t do thread_state[c].phase = DONE & answers[c].count = 0 end)
  & (forall e: engine_t do response[e].count = 0 & lock_credit_return[e] = 0 end)
  & (forall b: bank_t do
       bank_grants[b].count = 0 & forall e: engine_t do bank_queue[b][e].count = 0 end
     end)
==>
begin
  for l: lock_t do
    assert !lock_word[l].held "lock still held after every packet completed";
  end;
  for e: engine_t do
    assert lock_credit[e] = LOCK_CREDITS "lock credits lost";
    assert completion_credit[e] = COMPLETION_CREDITS "completion credits lost";
    assert grant_credit[e] = grant_credits_of(e) "grant credits lost";
  end;
  for c: context_t do
    assert !outstanding[c] "waited request still outstanding";
  end;
  reset();
end;

-- Ownership

invariant "at most one thread believes it holds a lock"
  forall l: lock_t do
    forall c: context_t do
      forall k: context_t do
        (c != k & thread_state[c].held[l] > 0) -> thread_state[k].held[l] = 0
      end
    end
  end;

invariant "holds counted"
  forall l: lock_t do
    forall c: context_t do
      holds_match(c, l)
    end
  end;

invariant "waiter lists follow NEXT from head to tail"
  forall l: lock_t do
    list_matches(l)
  end;

invariant "owner is never its own waiter"
  forall l: lock_t do
    lock_word[l].held -> !in_list(l, lock_word[l].owner)
  end;

-- Waited requests

invariant "one waited request per thread"
  forall c: context_t do
    waited_in_tsu(c) = (outstanding[c] ? 1 : 0)
  end;

-- Credits

invariant "lock credits conserved"
  forall e: engine_t do
    lock_credit[e] + lock_credit_return[e] + bank_queue_total(e)
      + credits_held_in_port(e, LOCK_CLASS) = LOCK_CREDITS
  end;

invariant "completion credits conserved"
  forall e: engine_t do
    completion_credit[e] + credits_held_in_port(e, COMPLETION_CLASS) = COMPLETION_CREDITS
  end;

invariant "grant credits conserved"
  forall e: engine_t do
    grant_credit[e] + buffered(e) = grant_credits_of(e)
  end;

-- With this, no answer ever waits for an engine's grant credit, so one
-- engine cannot hold up another's grants queued behind its own.
invariant "grant buffer covers every answer owed"
  forall e: engine_t do
    owed(e) <= grant_credit[e]
  end;

-- Cases that the checks above must have met

cover "grant buffer down to one free entry" exists e: engine_t do grant_credit[e] = 1 end;

cover "bank held back by its grant FIFO"
  exists b: bank_t do
    bank_grants[b].count = GRANT_FIFO_DEPTH
    & exists e: engine_t do bank_queue[b][e].count > 0 end
  end;

cover "two waiters on one lock" exists l: lock_t do list_length(l) = 2 end;
