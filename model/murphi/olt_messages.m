-- =============================================================================
-- olt_messages.m
-- Context protocol message model
-- =============================================================================

const
  CONTEXT_COUNT : 2;
  GENERATIONS   : 4;
  RETRY_LIMIT   : 1;
  TIMEOUT       : 0;
  MAX_AGE       : 3;
  REUSE_AGE     : 1;
  DRAIN_TICKS   : 3;
  QUEUE_DEPTH   : 1;
  ISSUE_CREDITS : 1;
  CHANNEL_SIZE  : 2;
  FIFO_DEPTH    : 2;
  TAG_COUNT     : 5;

  -- Fault switch for the bad-input runs, 0 for the design
  --   1 no generation check          5 no reuse age after a plain completion
  --   2 no check for reissue in work 6 reissue entries kept after completion
  --   3 drain one tick short         7 no quarantine wait
  --   4 results later than MAX_AGE
  FAULT         : 0;

type
  Context    : scalarset(CONTEXT_COUNT);
  Tag        : scalarset(TAG_COUNT);
  Slot       : scalarset(CHANNEL_SIZE);
  Buffer     : scalarset(ISSUE_CREDITS);
  Generation : 0..GENERATIONS-1;
  Retry      : 0..RETRY_LIMIT;
  Age        : 0..MAX_AGE;
  Phase      : enum { FREE, ALLOCATED, QUARANTINE };

  -- state word and bitmaps of one context
  Word : record
    phase      : Phase;
    generation : Generation;
    retry      : Retry;
    age        : Age;
    tag        : Tag;
  end;

  -- an issue, or its result once the coprocessor has answered
  Search : record
    valid      : boolean;
    context    : Context;
    generation : Generation;
    tag        : Tag;
    crc_good   : boolean;
    age        : Age;
  end;

  -- reissue FIFO entry; lookup is a checker field only
  Entry : record
    context    : Context;
    generation : Generation;
    lookup     : Tag;
  end;

var
  word        : array [Context] of Word;
  queue       : array [0..QUEUE_DEPTH-1] of Search;
  queue_count : 0..QUEUE_DEPTH;
  credits     : 0..ISSUE_CREDITS;
  buffer      : array [Buffer] of Search;
  channel     : array [Slot] of Search;
  fifo        : array [0..FIFO_DEPTH-1] of Entry;
  fifo_count  : 0..FIFO_DEPTH;
  holding     : boolean;
  held        : Entry;
  draining    : boolean;
  drain_ticks : 0..DRAIN_TICKS;

  -- requests still owed a response, the checker's own record
  outstanding : array [Tag] of boolean;

-- -----------------------------------------------------------------------------
-- Helpers
-- -----------------------------------------------------------------------------

function next_generation(g : Generation) : Generation;
begin
  if g = GENERATIONS - 1 then
    return 0;
  endif;
  return g + 1;
end;

function generation_distance(newer : Generation; older : Generation) : 0..GENERATIONS-1;
begin
  if newer >= older then
    return newer - older;
  endif;
  return newer + GENERATIONS - older;
end;

procedure clear_search(var s : Search);
begin
  s.valid := false;
  undefine s.context;
  undefine s.generation;
  undefine s.tag;
  undefine s.crc_good;
  undefine s.age;
end;

function tag_in_use(t : Tag) : boolean;
begin
  if outstanding[t] then
    return true;
  endif;
  for i := 0 to QUEUE_DEPTH-1 do
    if i < queue_count then
      if queue[i].tag = t then
        return true;
      endif;
    endif;
  endfor;
  for b : Buffer do
    if buffer[b].valid then
      if buffer[b].tag = t then
        return true;
      endif;
    endif;
  endfor;
  for s : Slot do
    if channel[s].valid then
      if channel[s].tag = t then
        return true;
      endif;
    endif;
  endfor;
  for i := 0 to FIFO_DEPTH-1 do
    if i < fifo_count then
      if fifo[i].lookup = t then
        return true;
      endif;
    endif;
  endfor;
  if holding then
    if held.lookup = t then
      return true;
    endif;
  endif;
  return false;
end;

function buffer_used() : 0..ISSUE_CREDITS;
var
  used : 0..ISSUE_CREDITS;
begin
  used := 0;
  for b : Buffer do
    if buffer[b].valid then
      used := used + 1;
    endif;
  endfor;
  return used;
end;

function channel_full() : boolean;
begin
  for s : Slot do
    if !channel[s].valid then
      return false;
    endif;
  endfor;
  return true;
end;

procedure channel_add(s : Search);
var
  placed : boolean;
begin
  placed := false;
  for i : Slot do
    if !placed & !channel[i].valid then
      channel[i] := s;
      placed := true;
    endif;
  endfor;
  assert placed "channel overflow";
end;

procedure respond(t : Tag);
begin
  assert outstanding[t] "second response to one request";
  outstanding[t] := false;
end;

-- -----------------------------------------------------------------------------
-- Issue queue and reissue FIFO
-- -----------------------------------------------------------------------------

procedure issue(c : Context);
begin
  assert queue_count < QUEUE_DEPTH "issue queue overflow";
  queue[queue_count].valid := true;
  queue[queue_count].context := c;
  queue[queue_count].generation := word[c].generation;
  queue[queue_count].tag := word[c].tag;
  undefine queue[queue_count].crc_good;
  queue[queue_count].age := 0;
  queue_count := queue_count + 1;
end;

procedure push(c : Context; g : Generation);
begin
  assert fifo_count < FIFO_DEPTH "reissue FIFO overflow";
  fifo[fifo_count].context := c;
  fifo[fifo_count].generation := g;
  fifo[fifo_count].lookup := word[c].tag;
  fifo_count := fifo_count + 1;
end;

procedure pop();
begin
  for i := 0 to FIFO_DEPTH-1 do
    if i + 1 < fifo_count then
      fifo[i] := fifo[i + 1];
    endif;
  endfor;
  fifo_count := fifo_count - 1;
  undefine fifo[fifo_count];
end;

-- Entries of a context that completes or is abandoned are removed, because
-- they would otherwise outlive the result age and match a later lookup.
procedure cancel(c : Context);
var
  kept : 0..FIFO_DEPTH;
begin
  kept := 0;
  for i := 0 to FIFO_DEPTH-1 do
    if i < fifo_count then
      if fifo[i].context != c then
        fifo[kept] := fifo[i];
        kept := kept + 1;
      endif;
    endif;
  endfor;
  for i := 0 to FIFO_DEPTH-1 do
    if i >= kept then
      undefine fifo[i];
    endif;
  endfor;
  fifo_count := kept;
end;

procedure finish(c : Context; abandon : boolean);
begin
  respond(word[c].tag);
  if !abandon & word[c].retry = 0 then
    word[c].phase := FREE;
  else
    word[c].phase := QUARANTINE;
  endif;
  undefine word[c].retry;
  undefine word[c].tag;
  if FAULT != 6 then
    cancel(c);
  endif;
end;

-- -----------------------------------------------------------------------------
-- Result decision
-- -----------------------------------------------------------------------------

function matches(c : Context; g : Generation) : boolean;
begin
  if word[c].phase != ALLOCATED then
    return false;
  endif;
  if FAULT != 1 & word[c].generation != g then
    return false;
  endif;
  if FAULT != 2 & holding then
    if held.context = c then
      return false;
    endif;
  endif;
  return true;
end;

procedure receive_good(c : Context; g : Generation; t : Tag);
begin
  if matches(c, g) then
    assert t = word[c].tag "response carries the result of another lookup";
    finish(c, false);
  endif;
end;

procedure receive_bad(c : Context; g : Generation);
begin
  if matches(c, g) & fifo_count < FIFO_DEPTH then
    push(c, g);
  endif;
end;

-- -----------------------------------------------------------------------------
-- Core reset
-- -----------------------------------------------------------------------------

-- Searches past the link survive, so the channel is left as it is.
procedure reset_core();
begin
  for c : Context do
    word[c].phase := FREE;
    word[c].generation := 0;
    word[c].age := 0;
    undefine word[c].retry;
    undefine word[c].tag;
  endfor;
  for i := 0 to QUEUE_DEPTH-1 do
    clear_search(queue[i]);
  endfor;
  queue_count := 0;
  for b : Buffer do
    clear_search(buffer[b]);
  endfor;
  credits := ISSUE_CREDITS;
  undefine fifo;
  fifo_count := 0;
  holding := false;
  undefine held;
  for t : Tag do
    outstanding[t] := false;
  endfor;
  draining := true;
  drain_ticks := 0;
end;

startstate "power-up"
begin
  for s : Slot do
    clear_search(channel[s]);
  endfor;
  reset_core();
end;

rule "core reset"
  true
==>
begin
  reset_core();
end;

-- -----------------------------------------------------------------------------
-- Time
-- -----------------------------------------------------------------------------

-- A search may not reach MAX_AGE: the coprocessor answers or loses it first.
function may_tick() : boolean;
begin
  if FAULT = 4 then
    return true;
  endif;
  for i := 0 to QUEUE_DEPTH-1 do
    if i < queue_count then
      if queue[i].age >= MAX_AGE - 1 then
        return false;
      endif;
    endif;
  endfor;
  for b : Buffer do
    if buffer[b].valid then
      if buffer[b].age >= MAX_AGE - 1 then
        return false;
      endif;
    endif;
  endfor;
  for s : Slot do
    if channel[s].valid then
      if channel[s].age >= MAX_AGE - 1 then
        return false;
      endif;
    endif;
  endfor;
  return true;
end;

procedure age_search(var s : Search);
begin
  if s.age < MAX_AGE then
    s.age := s.age + 1;
  endif;
end;

rule "tick"
  may_tick()
==>
begin
  for c : Context do
    if word[c].age < MAX_AGE then
      word[c].age := word[c].age + 1;
    endif;
  endfor;
  for i := 0 to QUEUE_DEPTH-1 do
    if i < queue_count then
      age_search(queue[i]);
    endif;
  endfor;
  for b : Buffer do
    if buffer[b].valid then
      age_search(buffer[b]);
    endif;
  endfor;
  for s : Slot do
    if channel[s].valid then
      age_search(channel[s]);
    endif;
  endfor;
  if draining then
    drain_ticks := drain_ticks + 1;
    if drain_ticks = DRAIN_TICKS - (FAULT = 3 ? 1 : 0) then
      draining := false;
      drain_ticks := 0;
    endif;
  endif;
end;

-- -----------------------------------------------------------------------------
-- Requests and allocation
-- -----------------------------------------------------------------------------

-- Unused tags are interchangeable, so the request takes the first one.
ruleset c : Context do
  rule "request"
    !draining
    & word[c].phase = FREE
    & (FAULT = 5 | word[c].age >= REUSE_AGE)
    & queue_count < QUEUE_DEPTH
    & exists t : Tag do !tag_in_use(t) end
  ==>
  var
    found : boolean;
  begin
    found := false;
    for t : Tag do
      if !found & !tag_in_use(t) then
        found := true;
        outstanding[t] := true;
        word[c].tag := t;
      endif;
    endfor;
    word[c].phase := ALLOCATED;
    word[c].generation := next_generation(word[c].generation);
    word[c].retry := 0;
    word[c].age := 0;
    issue(c);
  end;
end;

-- -----------------------------------------------------------------------------
-- Issue link and coprocessor
-- -----------------------------------------------------------------------------

ruleset b : Buffer do
  rule "issue link"
    queue_count > 0 & credits > 0 & !buffer[b].valid
  ==>
  begin
    buffer[b] := queue[0];
    for i := 0 to QUEUE_DEPTH-1 do
      if i + 1 < queue_count then
        queue[i] := queue[i + 1];
      endif;
    endfor;
    queue_count := queue_count - 1;
    clear_search(queue[queue_count]);
    credits := credits - 1;
  end;
end;

ruleset b : Buffer; good : boolean do
  rule "coprocessor answers"
    buffer[b].valid & !channel_full()
  ==>
  var
    s : Search;
  begin
    s := buffer[b];
    s.crc_good := good;
    channel_add(s);
    clear_search(buffer[b]);
    assert credits < ISSUE_CREDITS "issue credit beyond the coprocessor buffer";
    credits := credits + 1;
  end;
end;

ruleset s : Slot do
  rule "channel duplicates"
    channel[s].valid & !channel_full()
  ==>
  begin
    channel_add(channel[s]);
  end;

  rule "channel loses"
    channel[s].valid
  ==>
  begin
    clear_search(channel[s]);
  end;

  rule "result arrives"
    channel[s].valid
  ==>
  var
    r : Search;
  begin
    r := channel[s];
    clear_search(channel[s]);
    if r.crc_good then
      receive_good(r.context, r.generation, r.tag);
    else
      receive_bad(r.context, r.generation);
    endif;
  end;
end;

-- A failed CRC leaves the context and generation fields untrusted. Only a
-- corrupt pair that names an allocated context and its generation has an
-- effect, so the model delivers the result as that pair.
ruleset s : Slot; c : Context do
  rule "corrupt result arrives"
    channel[s].valid & !channel[s].crc_good & word[c].phase = ALLOCATED
  ==>
  begin
    clear_search(channel[s]);
    receive_bad(c, word[c].generation);
  end;
end;

-- -----------------------------------------------------------------------------
-- Timeout scanner
-- -----------------------------------------------------------------------------

ruleset c : Context do
  rule "scanner finds stale"
    word[c].phase = ALLOCATED & word[c].age > TIMEOUT & fifo_count < FIFO_DEPTH
  ==>
  begin
    push(c, word[c].generation);
  end;

  rule "scanner frees"
    word[c].phase = QUARANTINE
    & (FAULT = 7 | word[c].age >= MAX_AGE)
  ==>
  begin
    word[c].phase := FREE;
  end;
end;

-- -----------------------------------------------------------------------------
-- Reissue unit
-- -----------------------------------------------------------------------------

rule "reissue reads"
  !holding & fifo_count > 0
==>
var
  e : Entry;
begin
  e := fifo[0];
  pop();
  if word[e.context].phase = ALLOCATED then
    if word[e.context].generation = e.generation then
      assert e.lookup = word[e.context].tag "reissue entry of an earlier lookup";
      holding := true;
      held := e;
    endif;
  endif;
end;

rule "reissue abandons"
  holding & word[held.context].phase = ALLOCATED
  & word[held.context].retry = RETRY_LIMIT
==>
begin
  finish(held.context, true);
  holding := false;
  undefine held;
end;

rule "reissue writes"
  holding & word[held.context].phase = ALLOCATED
  & word[held.context].retry < RETRY_LIMIT
  & queue_count < QUEUE_DEPTH
==>
var
  c : Context;
begin
  c := held.context;
  word[c].generation := next_generation(word[c].generation);
  word[c].retry := word[c].retry + 1;
  word[c].age := 0;
  issue(c);
  holding := false;
  undefine held;
end;

-- -----------------------------------------------------------------------------
-- Properties
-- -----------------------------------------------------------------------------

invariant "generation match implies the same lookup"
  forall c : Context do
    word[c].phase = ALLOCATED ->
      (forall i : 0..QUEUE_DEPTH-1 do
         (i < queue_count & queue[i].context = c
          & queue[i].generation = word[c].generation)
         -> queue[i].tag = word[c].tag
       end)
      & (forall b : Buffer do
           (buffer[b].valid & buffer[b].context = c
            & buffer[b].generation = word[c].generation)
           -> buffer[b].tag = word[c].tag
         end)
      & (forall s : Slot do
           (channel[s].valid & channel[s].context = c
            & channel[s].generation = word[c].generation)
           -> channel[s].tag = word[c].tag
         end)
  end;

invariant "no search ahead of its state word"
  forall c : Context do
    word[c].phase = ALLOCATED ->
      forall s : Slot do
        (channel[s].valid & channel[s].context = c & channel[s].tag = word[c].tag)
        -> generation_distance(word[c].generation, channel[s].generation) <= word[c].retry
      end
  end;

invariant "allocated context holds an outstanding request"
  forall c : Context do
    word[c].phase = ALLOCATED -> outstanding[word[c].tag]
  end;

invariant "request held by exactly one context"
  forall t : Tag do
    outstanding[t] ->
      exists c : Context do
        word[c].phase = ALLOCATED & word[c].tag = t
        & forall d : Context do
            (d != c & word[d].phase = ALLOCATED) -> word[d].tag != t
          end
      end
  end;

invariant "context under reissue stays allocated"
  holding ->
    (word[held.context].phase = ALLOCATED
     & word[held.context].generation = held.generation);

invariant "issue credits conserved"
  credits + buffer_used() = ISSUE_CREDITS;

liveness "every context can be freed again"
  forall c : Context do
    word[c].phase = FREE
  end;
