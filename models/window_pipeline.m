const
  SLOTS: 9;
  TAPS: 3;              -- words under the taps of one output
  POINTERS: 16;
  QUEUE: 6;             -- arbiter queue entries, credits at reset
  FAST_STEP: 4;         -- words per output in the skipping mode
  WARM_UP: 12;          -- cycles from a full commit to steady issue

type
  slot_t: 0..SLOTS-1;
  pointer_t: 0..POINTERS-1;
  generation_t: 0..1;
  count_t: 0..QUEUE;
  entry_t: 0..QUEUE-1;
  phase_t: 0..TAPS-1;

  slot_state_t: enum { FREE, FLYING, VALID, STALE };
  event_t: enum { NONE, RATE_COMMIT, FULL_COMMIT_SLOW, FULL_COMMIT_FAST, STOP };

  slot_r: record
    state: slot_state_t;
    word: pointer_t;
  end;

  tag_r: record
    valid: boolean;
    slot: slot_t;
    generation: generation_t;
    word: pointer_t;    -- address on the way out, data on the way back
  end;

var
  -- context
  running: boolean;
  fast: boolean;
  generation: generation_t;
  position: pointer_t;   -- kept at 0 by rebasing every stored word
  cursor: pointer_t;
  phase: phase_t;       -- tap word of the output being fetched, fast mode
  head: slot_t;
  alloc: slot_t;
  slots: array [slot_t] of slot_r;

  -- fetch path
  credits: count_t;
  request: tag_r;                       -- fetch_req register, E0
  queue_count: count_t;                 -- arbiter queue, E1
  queue: array [entry_t] of tag_r;
  bank: tag_r;                          -- bank read, E2
  capture: tag_r;                       -- DOUT capture, E3
  crossbar: tag_r;                      -- fetch_word register, E4, writes the slot at E5
  credit_pulse: boolean;                -- fetch_req_credit at the top
  credit_input: boolean;                -- slice input register
  waited: boolean;                      -- queue head lost the last grant

  -- checks
  picked: boolean;
  steady: boolean;
  warm: 0..WARM_UP;

-- HELPERS

procedure clear_tag(var tag: tag_r);
begin
  tag.valid := false;
  undefine tag.slot;
  undefine tag.generation;
  undefine tag.word;
end;

function next_slot(k: slot_t; n: 0..SLOTS): slot_t;
begin
  return (k + n) % SLOTS;
end;

function tap_ready(k: slot_t): boolean;
begin
  return slots[k].state = VALID;
end;

procedure drop_window();
begin
  for k: slot_t do
    if slots[k].state = FLYING then
      slots[k].state := STALE;
    elsif slots[k].state = VALID then
      slots[k].state := FREE;
      undefine slots[k].word;
    endif;
  endfor;
  head := alloc;
  phase := 0;
end;

procedure rebase_tag(var tag: tag_r; shift: pointer_t);
begin
  if !isundefined(tag.word) then
    tag.word := (tag.word + POINTERS - shift) % POINTERS;
  endif;
end;

-- Only distances from the position matter, so every word is stored relative to it.
procedure rebase(shift: pointer_t);
begin
  for k: slot_t do
    if !isundefined(slots[k].word) then
      slots[k].word := (slots[k].word + POINTERS - shift) % POINTERS;
    endif;
  endfor;
  for e: entry_t do
    if e < queue_count then
      rebase_tag(queue[e], shift);
    endif;
  endfor;
  rebase_tag(request, shift);
  rebase_tag(bank, shift);
  rebase_tag(capture, shift);
  rebase_tag(crossbar, shift);
  if !isundefined(cursor) then
    cursor := (cursor + POINTERS - shift) % POINTERS;
  endif;
end;

-- RESET

startstate "reset"
  running := false;
  fast := false;
  generation := 0;
  undefine position;
  undefine cursor;
  phase := 0;
  head := 0;
  alloc := 0;
  for k: slot_t do
    slots[k].state := FREE;
    undefine slots[k].word;
  endfor;
  credits := QUEUE;
  clear_tag(request);
  queue_count := 0;
  undefine queue;
  clear_tag(bank);
  clear_tag(capture);
  clear_tag(crossbar);
  credit_pulse := false;
  credit_input := false;
  waited := false;
  picked := false;
  steady := false;
  warm := 0;
endstartstate;

-- ONE CORE CYCLE

ruleset readable: boolean; granted: boolean; event: event_t; step: 0..1 do
  -- A commit waits until the last one has drained, because ring writes are far
  -- further apart than a fetch. A head loses at most one grant in a row, as the
  -- arbiter's aging gives with two slices on a bank.
  rule "clock"
    !(event = STOP & !running)
    & (event = NONE | forall k: slot_t do slots[k].state != STALE endforall)
    & (granted | !waited)
  ==>
  var issue: boolean;
  var pick: boolean;
  var grant: boolean;
  var advance: 0..FAST_STEP;
  var freed: 0..TAPS;
  var word: pointer_t;
  var head_entry: tag_r;
  var landing: tag_r;
  var credit_back: boolean;
  begin
    -- PICK
    -- A commit and a pick of the context in one cycle: the commit wins.
    pick := running & event = NONE;
    for t: phase_t do
      pick := pick & tap_ready(next_slot(head, t));
    endfor;
    if pick then
      for t: phase_t do
        assert slots[next_slot(head, t)].word = (position + t) % POINTERS "taps out of address order";
      endfor;
    endif;
    if fast then
      advance := FAST_STEP;
      freed := TAPS;
    else
      advance := step;
      freed := step;
    endif;

    -- REQUESTER
    issue := running & event = NONE & credits > 0 & readable & slots[alloc].state = FREE;

    -- ARBITER
    grant := granted & queue_count > 0;
    waited := !granted & queue_count > 0;
    head_entry := queue[0];
    landing := request;
    credit_back := credit_input;

    -- RETURN INTO THE SLOT, E4 TO E5
    if crossbar.valid then
      alias slot: slots[crossbar.slot] do
        switch slot.state
        case STALE:
          slot.state := FREE;
          undefine slot.word;
        case FLYING:
          assert crossbar.generation = generation "word of an old generation accepted";
          assert crossbar.word = slot.word "slot written with the wrong word";
          slot.state := VALID;
        else
          error "word returned to a slot that has no request";
        endswitch;
      end;
    endif;

    -- RETURN PATH, E2 TO E4
    crossbar := capture;
    capture := bank;
    credit_input := credit_pulse;
    credit_pulse := grant;
    if grant then
      bank := head_entry;
      for e: 0..QUEUE-2 do
        queue[e] := queue[e+1];
      endfor;
      undefine queue[QUEUE-1];
      queue_count := queue_count - 1;
    else
      clear_tag(bank);
    endif;

    -- QUEUE WRITE, E1
    if landing.valid then
      assert queue_count < QUEUE "request into a full queue";
      queue[queue_count] := landing;
      queue_count := queue_count + 1;
    endif;

    -- REQUEST REGISTER, E0
    if issue then
      request.valid := true;
      request.slot := alloc;
      request.generation := generation;
      request.word := cursor;
      slots[alloc].state := FLYING;
      slots[alloc].word := cursor;
      alloc := next_slot(alloc, 1);
      credits := credits - 1;
      if fast & phase = TAPS-1 then
        cursor := (cursor + 1 + FAST_STEP - TAPS) % POINTERS;
        phase := 0;
      else
        cursor := (cursor + 1) % POINTERS;
        if fast then
          phase := phase + 1;
        endif;
      endif;
    else
      clear_tag(request);
    endif;

    -- CREDIT COUNTER
    if credit_back then
      assert credits < QUEUE "credit beyond the queue size";
      credits := credits + 1;
    endif;

    -- POSITION AND HEAD UPDATE
    if pick then
      for t: phase_t do
        if t < freed then
          slots[next_slot(head, t)].state := FREE;
          undefine slots[next_slot(head, t)].word;
        endif;
      endfor;
      head := next_slot(head, freed);
      rebase(advance);
    endif;

    -- COMMIT AND STOP
    -- A commit applied after a same-cycle slot write frees that slot at once.
    switch event
    case RATE_COMMIT:
      drop_window();
      generation := 1 - generation;
      if running then
        cursor := position;
      endif;
    case FULL_COMMIT_SLOW, FULL_COMMIT_FAST:
      drop_window();
      generation := 1 - generation;
      running := true;
      fast := event = FULL_COMMIT_FAST;
      if !isundefined(position) then
        rebase(FAST_STEP + 1);
      endif;
      position := 0;
      cursor := position;
    case STOP:
      drop_window();
      running := false;
      undefine position;
      undefine cursor;
    endswitch;

    -- THROUGHPUT GHOSTS
    picked := pick;
    if event = FULL_COMMIT_SLOW then
      steady := true;
      warm := 0;
    elsif event != NONE | fast then
      steady := false;
      warm := 0;
    elsif (!readable & running) | (!granted & queue_count > 0) then
      steady := false;
    elsif warm < WARM_UP then
      warm := warm + 1;
    endif;
    if !steady then
      warm := 0;
    endif;
  end;
endruleset;

-- PROPERTIES

invariant "credits balance"
  credits + queue_count + (request.valid ? 1 : 0)
  + (credit_pulse ? 1 : 0) + (credit_input ? 1 : 0) = QUEUE;

invariant "in-flight slots match tags"
  forall k: slot_t do
    (slots[k].state = FLYING | slots[k].state = STALE)
    = ((request.valid & request.slot = k)
       | (exists e: entry_t do e < queue_count & queue[e].slot = k endexists)
       | (bank.valid & bank.slot = k) | (capture.valid & capture.slot = k)
       | (crossbar.valid & crossbar.slot = k))
  endforall;

invariant "one pick per cycle at one new word per output"
  steady & warm = WARM_UP -> picked;

liveness "stale slots drain"
  forall k: slot_t do slots[k].state != STALE endforall;
