-- Lock bank pipeline, cycle by cycle, against a serial model

-- Sizes
-- Contexts 0 and 1 belong to a north engine and context 2 to a south one.
-- Both locks share memory word 0, lock 0 in the low half and lock 1 in
-- the high half, and all contexts share one NEXT word and one TAG word.
-- The arbiter's choice is left free, which covers every order it can
-- pick, and each context's wake tag is its own number.
const
  ENGINES: 2;
  CONTEXTS: 3;
  LOCKS: 2;
  MAX_HOLDS: 2;
  GRANT_FIFO_DEPTH: 4;

type
  engine_t: 0..ENGINES - 1;
  context_t: 0..CONTEXTS - 1;
  lock_t: 0..LOCKS - 1;
  hold_t: 1..MAX_HOLDS;
  tag_t: 0..CONTEXTS - 1;
  fifo_t: 0..GRANT_FIFO_DEPTH;
  position_t: 0..CONTEXTS - 1;

  op_t: enum { ACQUIRE, RELEASE, INVALID };
  kind_t: enum { NO_ANSWER, GRANTED, FAILED };

  request_t: record
    op: op_t;
    context: context_t;
    lock: lock_t;
    tag: tag_t;
  end;

  -- One lock, half of a memory word. Fields that mean nothing in the
  -- current state stay undefined.
  half_t: record
    held: boolean;
    owner: context_t;
    count: hold_t;
    waiters: boolean;
    head: context_t;
    tail: context_t;
  end;

  word_t: array [lock_t] of half_t;

  answer_t: record
    kind: kind_t;
    context: context_t;
    tag: tag_t;
  end;

  -- P1 holds the lock word read in P0.
  p1_t: record
    valid: boolean;
    request: request_t;
    read_data: word_t;
  end;

  -- P2 holds the word decided in P1. A handoff still lacks the new head
  -- and the wake tag, which arrive from NEXT and TAG during P2.
  p2_t: record
    valid: boolean;
    request: request_t;
    word: word_t;
    writes: boolean;
    answer: answer_t;
    handoff: boolean;
    next_data: context_t;
    tag_data: tag_t;
    release_error: boolean;
    invalid_error: boolean;
  end;

  p3_t: record
    valid: boolean;
    word: word_t;
  end;

  waiter_t: record
    context: context_t;
    tag: tag_t;
  end;

  serial_lock_t: record
    held: boolean;
    owner: context_t;
    count: hold_t;
    length: 0..CONTEXTS - 1;
    waiter: array [0..CONTEXTS - 2] of waiter_t;
  end;

var
  clearing: boolean;

  -- Pipeline
  p0: record valid: boolean; request: request_t; end;
  p1: p1_t;
  p2: p2_t;
  p3: p3_t;

  -- Memories: the lock word, then NEXT and TAG indexed by context
  lock_memory: word_t;
  next_memory: array [context_t] of context_t;
  tag_memory: array [context_t] of tag_t;

  -- Grant FIFOs, north and south, as occupancy
  fifo: array [engine_t] of fifo_t;

  -- Serial model and waiting contexts, seen only by the checks
  serial: array [lock_t] of serial_lock_t;
  outstanding: array [context_t] of boolean;

-- Names

function engine_of(c: context_t): engine_t;
begin
  if c < 2 then
    return 0;
  endif;
  return 1;
end;

function in_flight(): 0..3;
begin
  return (p0.valid ? 1 : 0) + (p1.valid ? 1 : 0) + (p2.valid ? 1 : 0);
end;

-- The arbiter reserves a FIFO entry at both ends for each operation in
-- flight, since a release may wake a waiter at either end.
function may_issue(): boolean;
begin
  return !clearing & forall e: engine_t do fifo[e] + in_flight() < GRANT_FIFO_DEPTH end;
end;

procedure free_half(var h: half_t);
begin
  h.held := false;
  undefine h.owner;
  undefine h.count;
  h.waiters := false;
  undefine h.head;
  undefine h.tail;
end;

-- Serial model
-- Applies one operation exactly as if it were alone.

procedure serial_apply(r: request_t; var answer: answer_t; var release_error: boolean;
                       var invalid_error: boolean);
begin
  answer.kind := NO_ANSWER;
  undefine answer.context;
  undefine answer.tag;
  release_error := false;
  invalid_error := false;

  alias s: serial[r.lock] do
    switch r.op
    case ACQUIRE:
      if !s.held then
        s.held := true;
        s.owner := r.context;
        s.count := 1;
        answer.kind := GRANTED;
        answer.context := r.context;
        answer.tag := r.tag;
      elsif s.owner = r.context then
        answer.context := r.context;
        answer.tag := r.tag;
        if s.count < MAX_HOLDS then
          s.count := s.count + 1;
          answer.kind := GRANTED;
        else
          answer.kind := FAILED;
        endif;
      else
        s.waiter[s.length].context := r.context;
        s.waiter[s.length].tag := r.tag;
        s.length := s.length + 1;
      endif;

    case RELEASE:
      if s.held & s.owner = r.context then
        if s.count > 1 then
          s.count := s.count - 1;
        elsif s.length > 0 then
          s.owner := s.waiter[0].context;
          s.count := 1;
          answer.kind := GRANTED;
          answer.context := s.waiter[0].context;
          answer.tag := s.waiter[0].tag;
          for i := 1 to CONTEXTS - 2 do
            if i < s.length then
              s.waiter[i - 1] := s.waiter[i];
            endif;
          end;
          s.length := s.length - 1;
          undefine s.waiter[s.length];
        else
          s.held := false;
          undefine s.owner;
          undefine s.count;
        endif;
      else
        release_error := true;
      endif;

    case INVALID:
      invalid_error := true;
    endswitch;
  end;
end;

-- P1 decision
-- It sees only the merged word, so held, owner, count, waiters and tail
-- of the operation before are all it needs. A handoff right behind a
-- handoff takes its read address from the NEXT data of the first.

procedure decide(r: request_t; w: word_t; var out: p2_t;
                 var next_write: boolean; var next_address: context_t;
                 var next_value: context_t; var tag_write: boolean;
                 var waiter_read: boolean; var read_address: context_t);
begin
  out.valid := true;
  out.request := r;
  out.word := w;
  out.writes := false;
  out.answer.kind := NO_ANSWER;
  undefine out.answer.context;
  undefine out.answer.tag;
  out.handoff := false;
  undefine out.next_data;
  undefine out.tag_data;
  out.release_error := false;
  out.invalid_error := false;
  next_write := false;
  tag_write := false;
  waiter_read := false;

  alias h: out.word[r.lock] do
    switch r.op
    case ACQUIRE:
      if !h.held then
        h.held := true;
        h.owner := r.context;
        h.count := 1;
        out.writes := true;
        out.answer.kind := GRANTED;
        out.answer.context := r.context;
        out.answer.tag := r.tag;
      elsif h.owner = r.context then
        out.answer.context := r.context;
        out.answer.tag := r.tag;
        if h.count < MAX_HOLDS then
          h.count := h.count + 1;
          out.writes := true;
          out.answer.kind := GRANTED;
        else
          out.answer.kind := FAILED;
        endif;
      else
        tag_write := true;
        if h.waiters then
          next_write := true;
          next_address := h.tail;
          next_value := r.context;
          h.tail := r.context;
        else
          h.waiters := true;
          h.head := r.context;
          h.tail := r.context;
        endif;
        out.writes := true;
      endif;

    case RELEASE:
      if h.held & h.owner = r.context then
        out.writes := true;
        if h.count > 1 then
          h.count := h.count - 1;
        elsif h.waiters then
          out.handoff := true;
          waiter_read := true;
          read_address := h.head;
          h.owner := h.head;
          h.count := 1;
          if h.head = h.tail then
            h.waiters := false;
            undefine h.head;
            undefine h.tail;
          endif;
        else
          free_half(h);
        endif;
      else
        out.release_error := true;
      endif;

    case INVALID:
      out.invalid_error := true;
    endswitch;
  end;
end;

-- One clock cycle
-- The issued request and the FIFO pops come from the environment.
-- Everything else follows from the registers at the start of the cycle.

procedure clock(issue: boolean; request: request_t; pop_north: boolean; pop_south: boolean);
var p2_word: word_t;
var p2_answer: answer_t;
var merged: word_t;
var decided: p2_t;
var next_write: boolean;
var next_address: context_t;
var next_value: context_t;
var tag_write: boolean;
var waiter_read: boolean;
var read_address: context_t;
var lock_write: boolean;
var read_data: word_t;
var next_data: context_t;
var tag_data: tag_t;
var expected: answer_t;
var release_error: boolean;
var invalid_error: boolean;
begin
  assert !issue | may_issue() "issue past the throttle";

  -- The old head's NEXT and TAG entries are dead once a handoff has read
  -- them, and the model forgets them so that any later use fails.
  if p2.valid & p2.handoff then
    undefine next_memory[p2.word[p2.request.lock].owner];
    undefine tag_memory[p2.word[p2.request.lock].owner];
  endif;

  -- P2 completes its word
  if p2.valid then
    p2_word := p2.word;
    p2_answer := p2.answer;
    if p2.handoff then
      alias h: p2_word[p2.request.lock] do
        if h.waiters then
          h.head := p2.next_data;
        endif;
        p2_answer.kind := GRANTED;
        p2_answer.context := h.owner;
        p2_answer.tag := p2.tag_data;
      end;
    endif;
  endif;

  -- P1 merges the newest copy of its word and decides
  -- P2 wins over P3, and both carry the whole word.
  next_write := false;
  tag_write := false;
  waiter_read := false;
  if p1.valid then
    if p2.valid & p2.writes then
      cover "P2 bypass on the same lock" p2.request.lock = p1.request.lock;
      cover "P2 bypass on the other lock" p2.request.lock != p1.request.lock;
      merged := p2_word;
    elsif p3.valid then
      cover "P3 bypass over a read that met a write" isundefined(p1.read_data[p1.request.lock].held);
      merged := p3.word;
    else
      merged := p1.read_data;
    endif;
    decide(p1.request, merged, decided, next_write, next_address, next_value,
           tag_write, waiter_read, read_address);

    if p2.valid & p2.request.lock = p1.request.lock then
      cover "handoff right behind a handoff" p2.handoff & decided.handoff;
      cover "enqueue right behind a handoff" p2.handoff & tag_write;
      cover "handoff right behind an enqueue" decided.handoff & p2.request.op = ACQUIRE
        & p2.writes & p2.answer.kind = NO_ANSWER;
    endif;
  endif;

  -- Reads on this edge, garbage where a write meets them
  lock_write := clearing | (p2.valid & p2.writes);
  if p0.valid then
    if lock_write then
      undefine read_data;
    else
      read_data := lock_memory;
    endif;
  endif;
  -- An entry that was never written reads as garbage too. A handoff from
  -- a list of one reads such a NEXT entry and must not use it.
  if waiter_read then
    cover "handoff reads a NEXT entry that holds no link" isundefined(next_memory[read_address]);
    if next_write | isundefined(next_memory[read_address]) then
      undefine next_data;
    else
      next_data := next_memory[read_address];
    endif;
    if tag_write | isundefined(tag_memory[read_address]) then
      undefine tag_data;
    else
      tag_data := tag_memory[read_address];
    endif;
  endif;

  -- Writes on this edge
  if clearing then
    for l: lock_t do
      free_half(lock_memory[l]);
    end;
  elsif p2.valid & p2.writes then
    lock_memory[p2.request.lock] := p2_word[p2.request.lock];
  endif;
  if next_write then
    next_memory[next_address] := next_value;
  endif;
  if tag_write then
    tag_memory[p1.request.context] := p1.request.tag;
  endif;

  -- P2 answer against the serial model
  if p2.valid then
    serial_apply(p2.request, expected, release_error, invalid_error);
    assert p2_answer.kind = expected.kind "answer differs from the serial model";
    if expected.kind != NO_ANSWER then
      assert p2_answer.context = expected.context "answer to the wrong context";
      assert p2_answer.tag = expected.tag "answer with the wrong tag";
      assert p2.request.op = ACQUIRE | p2.handoff "answer to a release";
      assert outstanding[expected.context] "answer to a context that waits for none";
      outstanding[expected.context] := false;
      assert fifo[engine_of(expected.context)] < GRANT_FIFO_DEPTH "grant FIFO overflow";
      cover "acquire beyond the hold limit" expected.kind = FAILED;
      cover "handoff to the other end" p2.handoff
        & engine_of(expected.context) != engine_of(p2.request.context);
      fifo[engine_of(expected.context)] := fifo[engine_of(expected.context)] + 1;
    endif;
    assert p2.release_error = release_error "release error differs from the serial model";
    assert p2.invalid_error = invalid_error "invalid operation error differs from the serial model";
  endif;

  -- Pipeline registers
  p3.valid := p2.valid & p2.writes;
  if p3.valid then
    p3.word := p2_word;
  else
    undefine p3.word;
  endif;

  if p1.valid then
    p2 := decided;
    if waiter_read & !isundefined(next_data) then
      p2.next_data := next_data;
    endif;
    if waiter_read & !isundefined(tag_data) then
      p2.tag_data := tag_data;
    endif;
  else
    undefine p2;
    p2.valid := false;
  endif;

  if p0.valid then
    p1.valid := true;
    p1.request := p0.request;
    p1.read_data := read_data;
  else
    undefine p1;
    p1.valid := false;
  endif;

  if issue then
    p0.valid := true;
    p0.request := request;
    if request.op = ACQUIRE then
      outstanding[request.context] := true;
    endif;
  else
    undefine p0;
    p0.valid := false;
  endif;

  clearing := false;

  -- FIFO outputs, each against a credit from its end's grant merge
  if pop_north & fifo[0] > 0 then
    fifo[0] := fifo[0] - 1;
  endif;
  if pop_south & fifo[1] > 0 then
    fifo[1] := fifo[1] - 1;
  endif;
end;

-- Reset
-- The lock memory holds garbage until the clear. NEXT and TAG are never
-- cleared.

startstate "reset"
begin
  for e: engine_t do
    fifo[e] := 0;
  end;
  clearing := true;
  undefine p0;
  p0.valid := false;
  undefine p1;
  p1.valid := false;
  undefine p2;
  p2.valid := false;
  undefine p3;
  p3.valid := false;
  undefine lock_memory;
  undefine next_memory;
  undefine tag_memory;
  for l: lock_t do
    serial[l].held := false;
    undefine serial[l].owner;
    undefine serial[l].count;
    serial[l].length := 0;
    undefine serial[l].waiter;
  end;
  for c: context_t do
    outstanding[c] := false;
  end;
end;

-- Environment
-- A context sends no acquire while its last one is unanswered, as the
-- engine port ensures. Releases and invalid operations are unrestricted.

procedure issue(op: op_t; c: context_t; l: lock_t; pop_north: boolean; pop_south: boolean);
var r: request_t;
begin
  r.op := op;
  r.context := c;
  r.lock := l;
  r.tag := c;
  clock(true, r, pop_north, true);
end;

-- The south merge takes a grant in every cycle and the north merge may
-- hold back, which fills the north FIFO while the south stays empty.

ruleset pop_north: boolean do
  rule "idle cycle"
    true
  ==>
  var r: request_t;
  begin
    undefine r;
    clock(false, r, pop_north, true);
  end;

  rule "invalid operation"
    may_issue()
  ==>
  begin
    issue(INVALID, 0, 0, pop_north, true);
  end;

  ruleset c: context_t; l: lock_t do
    rule "acquire"
      may_issue() & !outstanding[c]
    ==>
    begin
      issue(ACQUIRE, c, l, pop_north, true);
    end;

    rule "release"
      may_issue()
    ==>
    begin
      issue(RELEASE, c, l, pop_north, true);
    end;
  end;
end;

-- Lock words against the serial model
-- A word written in P2 is in the memory after that edge, when the serial
-- model has taken the same operation, so the two agree between cycles.

function memory_matches(l: lock_t): boolean;
var h: half_t;
begin
  h := lock_memory[l];
  if h.held != serial[l].held then
    return false;
  endif;
  if !h.held then
    return !h.waiters;
  endif;
  if h.owner != serial[l].owner | h.count != serial[l].count then
    return false;
  endif;
  if h.waiters != (serial[l].length > 0) then
    return false;
  endif;
  if !h.waiters then
    return true;
  endif;
  if h.head != serial[l].waiter[0].context then
    return false;
  endif;
  if h.tail != serial[l].waiter[serial[l].length - 1].context then
    return false;
  endif;
  for i := 0 to CONTEXTS - 2 do
    if i < serial[l].length then
      if tag_memory[serial[l].waiter[i].context] != serial[l].waiter[i].tag then
        return false;
      endif;
      if i + 1 < serial[l].length then
        if next_memory[serial[l].waiter[i].context] != serial[l].waiter[i + 1].context then
          return false;
        endif;
      endif;
    endif;
  end;
  return true;
end;

invariant "lock words, NEXT and TAG match the serial model"
  !clearing -> forall l: lock_t do memory_matches(l) end;

invariant "owner is never its own waiter"
  forall l: lock_t do
    forall i: position_t do
      (serial[l].held & i < serial[l].length) -> serial[l].waiter[i].context != serial[l].owner
    end
  end;

-- Cases that the checks above must have met

cover "issue held back by a grant FIFO" !clearing & !may_issue();

cover "three operations on one lock in flight"
  p0.valid & p1.valid & p2.valid
  & p0.request.lock = p1.request.lock & p1.request.lock = p2.request.lock;

cover "two waiters on one lock" exists l: lock_t do serial[l].length = 2 end;
