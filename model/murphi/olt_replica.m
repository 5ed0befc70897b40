-- =============================================================================
-- olt_replica.m
-- Message model of the final revision's replica reissue
-- =============================================================================

const
  CONTEXT_COUNT  : 2;
  COPROCESSORS   : 2;
  GENERATIONS    : 4;
  RETRY_LIMIT    : 2;
  TIMEOUT        : 0;
  MAX_AGE        : 2;
  REUSE_AGE      : 1;
  DRAIN_TICKS    : 3;
  QUEUE_DEPTH    : 1;
  CHANNEL_SIZE   : 1;
  FIFO_DEPTH     : 2;
  TAG_COUNT      : 5;

  -- Core resets, at most one so that liveness is not reached through a
  -- reset alone. The base's message model covers the reset and the drain.
  RESETS         : 0;

  -- Each of these makes the run too long at a retry limit of 2, so they are
  -- taken in other runs at a limit of 1: a channel of two slots, which
  -- duplicates and reorders the results of one coprocessor, and a
  -- coprocessor that stops taking issues for good with the liveness proof.
  STALLS         : 0;
  CHECK_LIVENESS : 0;

  -- Homes that a request may have. With one, coprocessor 1 serves only as a
  -- replica, which keeps the run within five minutes.
  HOMES          : 1;

  -- 0 chooses freely among the candidates with room, which covers counts
  -- sampled at any earlier time. 1 takes the fewest outstanding, ties to
  -- the home, then the lowest index.
  EXACT_CHOICE   : 0;

  -- Fault switch for the bad-input runs, 0 for the design
  --   1 no generation check
  --   2 candidates are the map and the current target, not the home
  --   3 choice fixed at the read, the unit then waits for that queue
  --   4 macro C not rewritten at a move
  --   5 map read once at the reissue read
  FAULT          : 0;

type
  Context     : scalarset(CONTEXT_COUNT);
  Tag         : scalarset(TAG_COUNT);
  Slot        : scalarset(CHANNEL_SIZE);
  Coprocessor : 0..COPROCESSORS-1;
  Generation  : 0..GENERATIONS-1;
  Retry       : 0..RETRY_LIMIT;
  Age         : 0..MAX_AGE;
  Count       : 0..CONTEXT_COUNT;
  Phase       : enum { FREE, ALLOCATED, QUARANTINE };
  Map         : array [Coprocessor] of boolean;

  -- state word, bitmaps and the target and home of macro C
  Word : record
    phase      : Phase;
    generation : Generation;
    retry      : Retry;
    age        : Age;
    tag        : Tag;
    target     : Coprocessor;
    home       : Coprocessor;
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
  queue       : array [Coprocessor] of Search;
  stalled     : array [Coprocessor] of boolean;
  channel     : array [Slot] of Search;
  fifo        : array [0..FIFO_DEPTH-1] of Entry;
  fifo_count  : 0..FIFO_DEPTH;
  holding     : boolean;
  held        : Entry;
  held_choice : Coprocessor;
  held_map    : Map;
  draining    : boolean;
  drain_ticks : 0..DRAIN_TICKS;
  resets_left : 0..RESETS;
  replica_map : Map;
  count       : array [Coprocessor] of Count;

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
  for k : Coprocessor do
    if queue[k].valid then
      if queue[k].tag = t then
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

function allocated_on(k : Coprocessor) : Count;
var
  n : Count;
begin
  n := 0;
  for c : Context do
    if word[c].phase = ALLOCATED & word[c].target = k then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function allocated() : Count;
var
  n : Count;
begin
  n := 0;
  for c : Context do
    if word[c].phase = ALLOCATED then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

-- -----------------------------------------------------------------------------
-- Counters
-- -----------------------------------------------------------------------------

function counted() : 0..CONTEXT_COUNT*COPROCESSORS;
var
  n : 0..CONTEXT_COUNT*COPROCESSORS;
begin
  n := 0;
  for k : Coprocessor do
    n := n + count[k];
  endfor;
  return n;
end;

procedure count_up(k : Coprocessor);
begin
  assert count[k] < CONTEXT_COUNT "outstanding counter overflow";
  count[k] := count[k] + 1;
end;

procedure count_down(k : Coprocessor);
begin
  assert count[k] > 0 "outstanding counter underflow";
  count[k] := count[k] - 1;
end;

-- -----------------------------------------------------------------------------
-- Candidates and choice
-- -----------------------------------------------------------------------------

function candidate(c : Context; m : Map; k : Coprocessor) : boolean;
begin
  if m[k] then
    return true;
  endif;
  if FAULT = 2 then
    return word[c].target = k;
  endif;
  return word[c].home = k;
end;

function room(k : Coprocessor) : boolean;
begin
  return !queue[k].valid;
end;

-- fewest outstanding among the candidates with room, ties to the home, then
-- to the lowest index
function best(c : Context; m : Map; k : Coprocessor) : boolean;
begin
  for j : Coprocessor do
    if j != k & candidate(c, m, j) & room(j) then
      if count[j] < count[k] then
        return false;
      endif;
      if count[j] = count[k] & word[c].home != k
         & (word[c].home = j | j < k) then
        return false;
      endif;
    endif;
  endfor;
  return true;
end;

function chosen(c : Context; k : Coprocessor) : boolean;
var
  m : Map;
begin
  if FAULT = 5 then
    m := held_map;
  else
    m := replica_map;
  endif;
  -- A fixed choice is given up only when the map withdraws it.
  if FAULT = 3 & candidate(c, m, held_choice) then
    return k = held_choice;
  endif;
  if !candidate(c, m, k) | !room(k) then
    return false;
  endif;
  return EXACT_CHOICE = 0 | best(c, m, k);
end;

-- -----------------------------------------------------------------------------
-- Issue queues and reissue FIFO
-- -----------------------------------------------------------------------------

procedure issue(c : Context; k : Coprocessor);
begin
  assert !queue[k].valid "issue queue overflow";
  queue[k].valid := true;
  queue[k].context := c;
  queue[k].generation := word[c].generation;
  queue[k].tag := word[c].tag;
  undefine queue[k].crc_good;
  queue[k].age := 0;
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

-- The counter to decrement is the target that macro C holds.
procedure finish(c : Context; abandon : boolean);
begin
  respond(word[c].tag);
  count_down(word[c].target);
  if !abandon & word[c].retry = 0 then
    word[c].phase := FREE;
  else
    word[c].phase := QUARANTINE;
  endif;
  undefine word[c].retry;
  undefine word[c].tag;
  undefine word[c].target;
  undefine word[c].home;
  cancel(c);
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
  if holding then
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

-- Searches past the link survive, so the channel is left as it is. A stalled
-- coprocessor stays stalled.
procedure reset_core();
begin
  for c : Context do
    word[c].phase := FREE;
    word[c].generation := 0;
    word[c].age := 0;
    undefine word[c].retry;
    undefine word[c].tag;
    undefine word[c].target;
    undefine word[c].home;
  endfor;
  for k : Coprocessor do
    clear_search(queue[k]);
    count[k] := 0;
    replica_map[k] := false;
  endfor;
  undefine fifo;
  fifo_count := 0;
  holding := false;
  undefine held;
  undefine held_choice;
  undefine held_map;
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
  for k : Coprocessor do
    stalled[k] := false;
  endfor;
  resets_left := RESETS;
  reset_core();
end;

rule "core reset"
  resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  reset_core();
end;

-- -----------------------------------------------------------------------------
-- Replica map
-- -----------------------------------------------------------------------------

-- The bits of the homes make no difference, because a home is a candidate.
ruleset k : Coprocessor; value : boolean do
  rule "map write"
    k >= HOMES & replica_map[k] != value
  ==>
  begin
    replica_map[k] := value;
  end;
end;

-- -----------------------------------------------------------------------------
-- Time
-- -----------------------------------------------------------------------------

-- A search may not reach MAX_AGE: the coprocessor answers or loses it first.
-- A stalled coprocessor's queue never drains, and its searches count as lost.
function may_tick() : boolean;
begin
  for k : Coprocessor do
    if queue[k].valid & !stalled[k] then
      if queue[k].age >= MAX_AGE - 1 then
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
  if s.valid & s.age < MAX_AGE then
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
  for k : Coprocessor do
    if !stalled[k] then
      age_search(queue[k]);
    endif;
  endfor;
  for s : Slot do
    age_search(channel[s]);
  endfor;
  if draining then
    drain_ticks := drain_ticks + 1;
    if drain_ticks = DRAIN_TICKS then
      draining := false;
      drain_ticks := 0;
    endif;
  endif;
end;

-- -----------------------------------------------------------------------------
-- Requests and allocation
-- -----------------------------------------------------------------------------

-- The home is the table map's coprocessor, which ring writes may change, so
-- each request may have either home.
ruleset c : Context; h : 0..HOMES-1 do
  rule "request"
    !draining
    & word[c].phase = FREE
    & word[c].age >= REUSE_AGE
    & room(h)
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
    word[c].home := h;
    word[c].target := h;
    count_up(h);
    issue(c, h);
  end;
end;

-- -----------------------------------------------------------------------------
-- Issue links and coprocessors
-- -----------------------------------------------------------------------------

-- A coprocessor takes the head of its queue when the channel has room and
-- answers it at once. Credits are left to the base's message model. One
-- coprocessor may stop taking issues for good, the slowed coprocessor.
ruleset k : Coprocessor do
  rule "coprocessor stalls"
    STALLS = 1 & forall j : Coprocessor do !stalled[j] end
  ==>
  begin
    stalled[k] := true;
  end;
end;

ruleset k : Coprocessor; good : boolean do
  rule "coprocessor answers"
    queue[k].valid & !stalled[k] & !channel_full()
  ==>
  var
    s : Search;
  begin
    s := queue[k];
    s.crc_good := good;
    channel_add(s);
    clear_search(queue[k]);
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
    word[c].phase = QUARANTINE & word[c].age >= MAX_AGE
  ==>
  begin
    word[c].phase := FREE;
  end;
end;

-- -----------------------------------------------------------------------------
-- Reissue unit
-- -----------------------------------------------------------------------------

-- The ruleset gives the fixed choice of fault 3; otherwise one rule acts.
ruleset k : Coprocessor do
  rule "reissue reads"
    !holding & fifo_count > 0 & (FAULT = 3 | k = 0)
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
        if FAULT = 5 then
          held_map := replica_map;
        endif;
        if FAULT = 3 then
          if candidate(e.context, replica_map, k) then
            held_choice := k;
          else
            held_choice := word[e.context].home;
          endif;
        endif;
      endif;
    endif;
  end;
end;

rule "reissue abandons"
  holding & word[held.context].retry = RETRY_LIMIT
==>
begin
  finish(held.context, true);
  holding := false;
  undefine held;
  undefine held_choice;
  undefine held_map;
end;

ruleset k : Coprocessor do
  rule "reissue writes"
    holding & word[held.context].retry < RETRY_LIMIT
    & room(k) & chosen(held.context, k)
  ==>
  var
    c : Context;
  begin
    c := held.context;
    assert replica_map[k] | word[c].home = k "reissue to a coprocessor that is neither the home nor a replica";
    if word[c].target != k then
      count_down(word[c].target);
      count_up(k);
    endif;
    if FAULT != 4 then
      word[c].target := k;
    endif;
    word[c].generation := next_generation(word[c].generation);
    word[c].retry := word[c].retry + 1;
    word[c].age := 0;
    issue(c, k);
    holding := false;
    undefine held;
    undefine held_choice;
    undefine held_map;
  end;
end;

-- -----------------------------------------------------------------------------
-- Properties
-- -----------------------------------------------------------------------------

-- A stalled coprocessor never sends its queued search, which may therefore
-- outlive 64 reuses of its context. Sending it later would break the rule
-- that every result is checked below MAX_AGE.
invariant "generation match implies the same lookup"
  forall c : Context do
    word[c].phase = ALLOCATED ->
      (forall k : Coprocessor do
         (queue[k].valid & !stalled[k] & queue[k].context = c
          & queue[k].generation = word[c].generation)
         -> queue[k].tag = word[c].tag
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

invariant "counter equals the contexts on its coprocessor"
  forall k : Coprocessor do
    count[k] = allocated_on(k)
  end;

invariant "counters sum to the allocated contexts"
  counted() = allocated();

-- The search of the current generation went to the target of macro C.
invariant "current search on the target's link"
  forall c : Context do
    word[c].phase = ALLOCATED ->
      (forall k : Coprocessor do
         (queue[k].valid & !stalled[k] & queue[k].context = c
          & queue[k].generation = word[c].generation) -> k = word[c].target
       end)
  end;

liveness "every context can be freed again"
  CHECK_LIVENESS = 0
  | forall c : Context do
      word[c].phase = FREE
    end;

-- A held reissue can always leave, through a map write if the home alone is
-- a candidate and is stalled.
liveness "the reissue unit can go idle"
  CHECK_LIVENESS = 0 | !holding;
