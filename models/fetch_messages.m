const
  CONTEXTS: 1;          -- in the slice under test
  SLOTS: 2;
  QUEUE: 2;             -- arbiter queue entries and credits per slice
  CREDIT_LIMIT: 6;
  POINTERS: 8;          -- word pointer with lap bit
  RING: 4;              -- words per band, two per bank
  READABLE: 3;          -- RING less a guard of one word
  SKIP: 1;              -- most words skipped between two requests
  AGING: 1;             -- losses after which a head outranks every urgency
  BYPASS_LIMIT: 1;      -- most grants that a waiting head can lose

type
  requester_t: 0..1;    -- 0 is the slice under test, 1 a competing slice
  context_t: scalarset(CONTEXTS);
  slot_t: 0..SLOTS-1;
  entry_t: 0..QUEUE-1;
  count_t: 0..QUEUE;
  pointer_t: 0..POINTERS-1;
  ring_t: 0..RING-1;
  bank_t: 0..1;
  urgency_t: 0..2;      -- 2 only for an aged head
  generation_t: 0..1;
  outstanding_t: 0..CONTEXTS*SLOTS-1;

  slot_state_t: enum { FREE, FLYING, VALID, STALE };

  slot_r: record
    state: slot_state_t;
    word: pointer_t;
  end;

  context_r: record
    running: boolean;
    generation: generation_t;
    position: pointer_t;    -- next word a pick consumes
    cursor: pointer_t;      -- next word to request
    head: slot_t;
    alloc: slot_t;
    slots: array [slot_t] of slot_r;
  end;

  request_r: record
    context: context_t;
    slot: slot_t;
    generation: generation_t;
    word: pointer_t;        -- only the bank bit for the competing slice
    urgency: 0..1;
  end;

  queue_r: record
    count: count_t;
    entries: array [entry_t] of request_r;
    passed: 0..BYPASS_LIMIT;   -- grants the head lost at its bank
  end;

  return_r: record
    context: context_t;
    slot: slot_t;
    generation: generation_t;
    written: boolean;
    data: pointer_t;
  end;

var
  contexts: array [context_t] of context_r;
  credits: 0..CREDIT_LIMIT;
  credit_returns: count_t;
  returns: 0..CONTEXTS*SLOTS;
  words: array [outstanding_t] of return_r;
  competitor_credits: count_t;
  queues: array [requester_t] of queue_r;
  round_robin: array [bank_t] of requester_t;
  write_pointer: pointer_t;
  live: boolean;
  filled: boolean;
  ring: array [ring_t] of record written: boolean; data: pointer_t; end;

-- RING POINTER RANGES

function distance(word: pointer_t): pointer_t;
begin
  return (write_pointer + POINTERS - word) % POINTERS;
end;

function readable(word: pointer_t): boolean;
var d: pointer_t;
begin
  d := distance(word);
  if !live then
    return false;
  elsif filled then
    return d >= 1 & d <= READABLE;
  else
    return d >= 1 & d <= write_pointer;
  endif;
end;

function overrun(word: pointer_t): boolean;
var d: pointer_t;
begin
  d := distance(word);
  if d = 0 | d = POINTERS-1 then
    return false;
  elsif filled then
    return d > READABLE;
  else
    return d > write_pointer;
  endif;
end;

function urgency(word: pointer_t): 0..1;
begin
  if distance(word) >= 2 & distance(word) <= READABLE then
    return 1;
  else
    return 0;
  endif;
end;

-- ARBITER

-- A slice bids with the most urgent entry of its whole queue, and a head that has
-- lost a grant outranks every urgency.
function head_urgency(r: requester_t): urgency_t;
var most: urgency_t;
begin
  if queues[r].passed >= AGING then
    return 2;
  endif;
  most := 0;
  for e: entry_t do
    if e < queues[r].count & queues[r].entries[e].urgency > most then
      most := queues[r].entries[e].urgency;
    endif;
  endfor;
  return most;
end;

function targets(r: requester_t; b: bank_t): boolean;
begin
  return queues[r].count > 0 & queues[r].entries[0].word % 2 = b;
end;

function winner(b: bank_t): requester_t;
var best: requester_t;
var found: boolean;
var r: requester_t;
begin
  found := false;
  for offset: 0..1 do
    r := (round_robin[b] + offset) % 2;
    if targets(r, b) then
      if !found | head_urgency(r) > head_urgency(best) then
        best := r;
        found := true;
      endif;
    endif;
  endfor;
  return best;
end;

procedure enqueue(r: requester_t; request: request_r);
begin
  assert queues[r].count < QUEUE "request into a full queue";
  queues[r].entries[queues[r].count] := request;
  queues[r].count := queues[r].count + 1;
end;

procedure remove(r: requester_t; first: entry_t);
begin
  for e: 0..QUEUE-2 do
    if e >= first then
      queues[r].entries[e] := queues[r].entries[e+1];
    endif;
  endfor;
  undefine queues[r].entries[QUEUE-1];
  queues[r].count := queues[r].count - 1;
end;

procedure dequeue(r: requester_t);
begin
  remove(r, 0);
  queues[r].passed := 0;
end;

-- The alternate is the oldest entry behind the head that targets the other bank.
-- QUEUE stands for no alternate.
function alternate(r: requester_t; b: bank_t): 0..QUEUE;
var found: 0..QUEUE;
begin
  found := QUEUE;
  if queues[r].count > 0 & queues[r].entries[0].word % 2 != b then
    for e: entry_t do
      if found = QUEUE & e > 0 & e < queues[r].count & queues[r].entries[e].word % 2 = b then
        found := e;
      endif;
    endfor;
  endif;
  return found;
end;

-- WINDOW

procedure drop_window(var context: context_r);
begin
  for k: slot_t do
    if context.slots[k].state = FLYING then
      context.slots[k].state := STALE;
    elsif context.slots[k].state = VALID then
      context.slots[k].state := FREE;
      undefine context.slots[k].word;
    endif;
  endfor;
  context.head := context.alloc;
end;

procedure stop(var context: context_r);
begin
  drop_window(context);
  context.running := false;
  undefine context.position;
  undefine context.cursor;
end;

-- RESET

startstate "reset"
  for c: context_t do
    contexts[c].running := false;
    contexts[c].generation := 0;
    undefine contexts[c].position;
    undefine contexts[c].cursor;
    contexts[c].head := 0;
    contexts[c].alloc := 0;
    for k: slot_t do
      contexts[c].slots[k].state := FREE;
      undefine contexts[c].slots[k].word;
    endfor;
  endfor;
  credits := QUEUE;
  credit_returns := 0;
  returns := 0;
  undefine words;
  competitor_credits := QUEUE;
  for r: requester_t do
    queues[r].count := 0;
    queues[r].passed := 0;
    undefine queues[r].entries;
  endfor;
  for b: bank_t do
    round_robin[b] := 0;
  endfor;
  write_pointer := 0;
  live := false;
  filled := false;
  undefine ring;
  for i: ring_t do
    ring[i].written := false;
  endfor;
endstartstate;

-- WRITER

rule "writer completes a word"
  -- Holding the writer while a queued word sits at the edge of the ring stands
  -- for the timing argument behind the guard, which this model does not count.
  !exists e: entry_t do
    e < queues[0].count & distance(queues[0].entries[e].word) = RING
  endexists
==>
begin
  ring[write_pointer % RING].written := true;
  ring[write_pointer % RING].data := write_pointer;
  write_pointer := (write_pointer + 1) % POINTERS;
  live := true;
  if write_pointer = READABLE then
    filled := true;
  endif;
end;

rule "band reset"
  live
==>
begin
  write_pointer := 0;
  live := false;
  filled := false;
  undefine ring;
  for i: ring_t do
    ring[i].written := false;
  endfor;
  for c: context_t do
    if contexts[c].running then
      stop(contexts[c]);
    endif;
  endfor;
end;

-- CONTEXT EVENTS

ruleset c: context_t; skip: 0..SKIP do
  alias context: contexts[c] do

  rule "request"
    context.running
    & credits > 0
    & context.slots[context.alloc].state = FREE
    & readable((context.cursor + skip) % POINTERS)
  ==>
  var request: request_r;
  begin
    request.context := c;
    request.slot := context.alloc;
    request.generation := context.generation;
    request.word := (context.cursor + skip) % POINTERS;
    request.urgency := urgency(context.position);
    enqueue(0, request);
    credits := credits - 1;

    context.slots[context.alloc].state := FLYING;
    context.slots[context.alloc].word := request.word;
    context.alloc := (context.alloc + 1) % SLOTS;
    context.cursor := (request.word + 1) % POINTERS;
  end;

  end;
endruleset;

ruleset c: context_t do
  alias context: contexts[c] do

  rule "pick consumes the head word"
    context.running
    & context.slots[context.head].state = VALID
    & !overrun(context.position)
  ==>
  var word: pointer_t;
  begin
    word := context.slots[context.head].word;
    assert (word + POINTERS - context.position) % POINTERS <= SKIP "word consumed out of order";
    context.position := (word + 1) % POINTERS;
    context.slots[context.head].state := FREE;
    undefine context.slots[context.head].word;
    context.head := (context.head + 1) % SLOTS;
  end;

  rule "overrun stops the context"
    context.running & overrun(context.position)
  ==>
  begin
    stop(context);
  end;

  -- Commits come from ring writes, which are far further apart than a fetch, so
  -- a commit waits here until the words of the last one have drained.
  rule "rate commit"
    forall k: slot_t do context.slots[k].state != STALE endforall
  ==>
  begin
    drop_window(context);
    context.generation := 1 - context.generation;
    if context.running then
      context.cursor := context.position;
    endif;
  end;

  end;
endruleset;

ruleset c: context_t; far: boolean do
  rule "full commit"
    live
    & forall k: slot_t do contexts[c].slots[k].state != STALE endforall
  ==>
  begin
    drop_window(contexts[c]);
    contexts[c].generation := 1 - contexts[c].generation;
    contexts[c].running := true;
    contexts[c].position := (write_pointer + POINTERS - (far ? READABLE : 1)) % POINTERS;
    contexts[c].cursor := contexts[c].position;
  end;
endruleset;

-- COMPETING SLICE

-- The competing slice sends only urgent requests, its worst case for slice 0.
ruleset b: bank_t do
  rule "competing request"
    competitor_credits > 0
  ==>
  var request: request_r;
  begin
    undefine request;
    request.word := b;
    request.urgency := 1;
    enqueue(1, request);
    competitor_credits := competitor_credits - 1;
  end;
endruleset;

-- GRANTS AND RETURNS

procedure serve(r: requester_t; request: request_r);
begin
  if r = 1 then
    competitor_credits := competitor_credits + 1;
  else
    assert credit_returns < QUEUE "credit return overflow";
    credit_returns := credit_returns + 1;
    words[returns].context := request.context;
    words[returns].slot := request.slot;
    words[returns].generation := request.generation;
    words[returns].written := ring[request.word % RING].written;
    if ring[request.word % RING].written then
      words[returns].data := ring[request.word % RING].data;
    endif;
    returns := returns + 1;
  endif;
end;

ruleset b: bank_t do
  rule "bank grant"
    targets(0, b) | targets(1, b)
  ==>
  var r: requester_t;
  var request: request_r;
  begin
    r := winner(b);
    if targets(1 - r, b) then
      assert queues[1 - r].passed < BYPASS_LIMIT "queue head passed over too often";
      queues[1 - r].passed := queues[1 - r].passed + 1;
    endif;
    round_robin[b] := 1 - r;
    request := queues[r].entries[0];
    dequeue(r);
    serve(r, request);
  end;
endruleset;

-- A bank that no head targets may serve either slice's alternate. The choice is
-- left open, which covers the rotation of the design.
ruleset b: bank_t; r: requester_t do
  rule "alternate grant"
    !targets(0, b) & !targets(1, b) & alternate(r, b) < QUEUE
  ==>
  var request: request_r;
  var e: entry_t;
  begin
    e := alternate(r, b);
    request := queues[r].entries[e];
    remove(r, e);
    serve(r, request);
  end;
endruleset;

rule "credit arrives"
  credit_returns > 0
==>
begin
  assert credits < QUEUE "credit beyond the queue size";
  credit_returns := credit_returns - 1;
  credits := credits + 1;
end;

ruleset i: outstanding_t do
  rule "word returns"
    i < returns
  ==>
  var word: return_r;
  begin
    word := words[i];

    -- Keep the list packed so that one set of words in flight is one state.
    for j: outstanding_t do
      if j >= i & j < CONTEXTS*SLOTS-1 then
        words[j] := words[j+1];
      endif;
    endfor;
    returns := returns - 1;
    undefine words[returns];

    alias context: contexts[word.context] do
    alias slot: context.slots[word.slot] do
      switch slot.state
      case STALE:
        slot.state := FREE;
        undefine slot.word;
      case FLYING:
        assert word.generation = context.generation "word of an old generation accepted";
        assert word.written & word.data = slot.word "slot written with the wrong word";
        slot.state := VALID;
      else
        error "word returned to a slot that has no request";
      endswitch;
    end;
    end;
  end;
endruleset;

-- PROPERTIES

invariant "credits balance"
  credits + queues[0].count + credit_returns = QUEUE;

invariant "one request per claimed slot"
  forall c: context_t do forall k: slot_t do
    (exists e: entry_t do
       e < queues[0].count & queues[0].entries[e].context = c & queues[0].entries[e].slot = k
     endexists
     | exists i: outstanding_t do
       i < returns & words[i].context = c & words[i].slot = k
     endexists)
    = (contexts[c].slots[k].state = FLYING | contexts[c].slots[k].state = STALE)
  endforall endforall;

invariant "valid slots only in a running context"
  forall c: context_t do forall k: slot_t do
    contexts[c].slots[k].state = VALID -> contexts[c].running
  endforall endforall;
