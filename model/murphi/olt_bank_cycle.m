-- =============================================================================
-- olt_bank_cycle.m
-- Cycle model of the bank-slot schedule
-- =============================================================================

const
  -- Bank 0 is modelled exactly. Bank 1 stands for every other bank as one
  -- abstract context OTHER, whose ready staged context and prefetch reads are
  -- chosen freely each cycle and whose reissue entries are dropped at their
  -- check. The banks are alike, so the checks on bank 0 hold for each of them.
  INDICES        : 3;
  OTHER          : INDICES;
  RETRY_LIMIT    : 1;
  FIFO_DEPTH     : 4;
  SCAN_LIMIT     : 0;
  PATIENCE       : 1;

  -- Bank 1 pushing into the reissue FIFO, and the liveness proof, each make
  -- the run too long, so both are off here and switched on in other runs.
  BANK1_PUSHES   : 0;
  CHECK_LIVENESS : 0;

  -- Fault switch for the bad-input runs, 0 for the design
  --   1 result check ignores the staged slots
  --   2 result check ignores a context under reissue
  --   3 failed results fill the reissue FIFO up to full
  --   4 no scanner claim after PATIENCE refusals
  --   5 result check uses the bitmaps of its read cycle
  FAULT          : 0;

type
  Bank     : 0..1;
  Index    : 0..INDICES-1;
  Context  : 0..INDICES;
  SlotId   : 0..1;
  -- 0 is the state word's generation, 1 any older one
  Distance : 0..1;
  Retry    : 0..RETRY_LIMIT;
  Owner    : enum { FREE, STAGED, ALLOCATED, QUARANTINED };
  Phase    : enum { IDLE, READ, CHECK, WAIT, WRITE };
  -- 0 none, 1 a result that bank 0 drops, 2 a failed result of bank 1,
  -- 3 + 2c + crc_good a result of context c's current generation
  Arrival  : 0..2+2*INDICES;

  Slot : record
    valid    : boolean;
    index    : Index;
    ready    : boolean;
    distance : Distance;
  end;

  ResultStage : record
    valid         : boolean;
    context       : Context;
    distance      : Distance;
    crc_good      : boolean;
    data_distance : Distance;
    data_retry    : Retry;
    read_owned    : boolean;
  end;

  Entry : record
    context  : Context;
    distance : Distance;
  end;

var
  -- bank 0 tables and staged slots
  free             : array [Index] of boolean;
  quarantine       : array [Index] of boolean;
  retry            : array [Index] of Retry;
  slot             : array [SlotId] of Slot;
  pointer          : Index;
  fetching         : boolean;
  fetch_index      : Index;
  fetch_distance   : Distance;

  -- the checker's own record of each context
  owner            : array [Index] of Owner;

  -- allocator, result pipeline, reissue unit and scanner
  round_robin      : Bank;
  result_read      : ResultStage;
  result_check     : ResultStage;
  fifo             : array [0..FIFO_DEPTH-1] of Entry;
  fifo_count       : 0..FIFO_DEPTH;
  reissue_phase    : Phase;
  reissue_entry    : Entry;
  reissue_distance : Distance;
  reissue_retry    : Retry;
  scan_position    : Context;
  scan_claim       : boolean;
  scan_claim_at    : Context;
  scan_judge       : boolean;
  scan_judge_at    : Context;
  judge_distance   : Distance;
  scan_decide      : boolean;
  scan_decide_at   : Context;
  scan_distance    : Distance;
  refused          : 0..PATIENCE+1;

-- -----------------------------------------------------------------------------
-- Helpers
-- -----------------------------------------------------------------------------

function bank_of(c : Context) : Bank;
begin
  if c = OTHER then
    return 1;
  endif;
  return 0;
end;

function staged(i : Index) : boolean;
begin
  for s : SlotId do
    if slot[s].valid then
      if slot[s].index = i then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function is_allocated(c : Context) : boolean;
begin
  if c = OTHER then
    return false;
  endif;
  return !free[c] & !quarantine[c] & !staged(c);
end;

function has_ready() : boolean;
begin
  for s : SlotId do
    if slot[s].valid then
      if slot[s].ready then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

procedure clear_stage(var r : ResultStage);
begin
  r.valid := false;
  undefine r.context;
  undefine r.distance;
  undefine r.crc_good;
  undefine r.data_distance;
  undefine r.data_retry;
  undefine r.read_owned;
end;

procedure clear_slot(s : SlotId);
begin
  slot[s].valid := false;
  undefine slot[s].index;
  undefine slot[s].ready;
  undefine slot[s].distance;
end;

-- Every reference to a context's generation falls behind when its state
-- word is written with a new generation.
procedure advance_generation(c : Context);
begin
  if result_read.valid then
    if result_read.context = c then
      result_read.distance := 1;
    endif;
  endif;
  if result_check.valid then
    if result_check.context = c then
      result_check.distance := 1;
      result_check.data_distance := 1;
    endif;
  endif;
  for i := 0 to FIFO_DEPTH-1 do
    if i < fifo_count then
      if fifo[i].context = c then
        fifo[i].distance := 1;
      endif;
    endif;
  endfor;
  if reissue_phase != IDLE then
    if reissue_entry.context = c then
      reissue_entry.distance := 1;
    endif;
  endif;
  if scan_judge then
    if scan_judge_at = c then
      judge_distance := 1;
    endif;
  endif;
  if scan_decide then
    if scan_decide_at = c then
      scan_distance := 1;
    endif;
  endif;
  for s : SlotId do
    if slot[s].valid then
      if slot[s].index = c & slot[s].ready then
        slot[s].distance := 1;
      endif;
    endif;
  endfor;
  if fetching then
    if fetch_index = c then
      fetch_distance := 1;
    endif;
  endif;
end;

procedure fifo_push(c : Context; d : Distance);
begin
  assert fifo_count < FIFO_DEPTH "reissue FIFO overflow";
  fifo[fifo_count].context := c;
  fifo[fifo_count].distance := d;
  fifo_count := fifo_count + 1;
end;

procedure fifo_pop();
begin
  for i := 0 to FIFO_DEPTH-1 do
    if i + 1 < fifo_count then
      fifo[i] := fifo[i + 1];
    endif;
  endfor;
  fifo_count := fifo_count - 1;
  undefine fifo[fifo_count];
end;

procedure fifo_cancel(c : Context);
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

procedure release(c : Index; keep : boolean);
begin
  assert owner[c] = ALLOCATED "response for a context that is not allocated";
  if keep then
    quarantine[c] := true;
    owner[c] := QUARANTINED;
  else
    free[c] := true;
    owner[c] := FREE;
  endif;
  undefine retry[c];
end;

procedure read_retry(c : Context; var r : Retry);
begin
  if c = OTHER then
    undefine r;
  elsif isundefined(retry[c]) then
    undefine r;
  else
    r := retry[c];
  endif;
end;

-- -----------------------------------------------------------------------------
-- One core cycle
-- -----------------------------------------------------------------------------

procedure cycle(request     : boolean;
                room        : boolean;
                arrival     : Arrival;
                choice      : boolean;
                other_ready : boolean;
                other_fetch : boolean);
var
  busy          : array [Bank] of boolean;
  claimed       : array [Bank] of boolean;
  allocating    : boolean;
  alloc_bank    : Bank;
  alloc_slot    : SlotId;
  alloc_index   : Index;
  alloc_stale   : boolean;
  fetch_read    : boolean;
  fetch_next    : Index;
  staging       : boolean;
  stage_index   : Index;
  complete      : boolean;
  crc_push      : boolean;
  check_at      : Context;
  check_retry   : Retry;
  abandon       : boolean;
  written       : boolean;
  reissue_at    : Context;
  scan_push     : boolean;
  scan_free     : boolean;
  next_read     : ResultStage;
  next_check    : ResultStage;
  next_phase    : Phase;
  next_claim    : boolean;
  asking        : boolean;
  scan_bank     : Bank;
  scan_taken    : boolean;
  under         : boolean;
  accepted      : boolean;
  ready_now     : boolean;
  b             : Bank;
  c             : Context;
begin
  busy[0] := false;
  busy[1] := false;
  claimed[0] := false;
  claimed[1] := false;
  ready_now := has_ready();

  -- bank slots claimed last cycle
  if result_read.valid then
    busy[bank_of(result_read.context)] := true;
  endif;
  if reissue_phase = READ | reissue_phase = WRITE then
    assert !busy[bank_of(reissue_entry.context)] "two claims on one bank";
    busy[bank_of(reissue_entry.context)] := true;
  endif;
  if scan_claim then
    assert !busy[bank_of(scan_claim_at)] "two claims on one bank";
    busy[bank_of(scan_claim_at)] := true;
  endif;

  -- allocation, round robin over unclaimed banks with a ready context
  allocating := false;
  undefine alloc_bank;
  undefine alloc_slot;
  undefine alloc_index;
  undefine alloc_stale;
  if request & reissue_phase != WRITE then
    for k := 0 to 1 do
      b := (round_robin + k) % 2;
      if !allocating & !busy[b] then
        if b = 0 & ready_now then
          allocating := true;
          alloc_bank := 0;
          if slot[0].ready then
            alloc_slot := 0;
          else
            alloc_slot := 1;
          endif;
        elsif b = 1 & other_ready then
          allocating := true;
          alloc_bank := 1;
        endif;
      endif;
    endfor;
  endif;

  -- prefetch in an otherwise idle slot of bank 0
  fetch_read := false;
  undefine fetch_next;
  if !busy[0] & !(allocating & alloc_bank = 0) then
    for s : SlotId do
      if !fetch_read & slot[s].valid then
        if !slot[s].ready & !(fetching & fetch_index = slot[s].index) then
          fetch_read := true;
          fetch_next := slot[s].index;
        endif;
      endif;
    endfor;
  endif;

  -- scanner read in a slot that nothing else takes
  scan_bank := bank_of(scan_position);
  asking := !scan_claim & fifo_count <= SCAN_LIMIT;
  scan_taken := false;
  if asking & !busy[scan_bank] & !(allocating & alloc_bank = scan_bank) then
    if scan_bank = 0 then
      scan_taken := !fetch_read;
    else
      scan_taken := !other_fetch;
    endif;
  endif;

  -- result decision on last cycle's read data
  complete := false;
  crc_push := false;
  undefine check_at;
  undefine check_retry;
  if result_check.valid then
    check_at := result_check.context;
    if check_at = OTHER then
      if fifo_count <= SCAN_LIMIT | (FAULT = 3 & fifo_count < FIFO_DEPTH) then
        crc_push := true;
      endif;
    else
      under := false;
      if reissue_phase != IDLE & FAULT != 2 then
        under := reissue_entry.context = check_at;
      endif;
      if FAULT = 1 then
        accepted := !free[check_at] & !quarantine[check_at];
      elsif FAULT = 5 then
        accepted := result_check.read_owned;
      else
        accepted := is_allocated(check_at);
      endif;
      if accepted & !under & result_check.distance = result_check.data_distance then
        if result_check.crc_good then
          assert owner[check_at] = ALLOCATED "response for a context that is not allocated";
          assert result_check.distance = 0 "response for an older issue";
          complete := true;
          check_retry := result_check.data_retry;
        elsif fifo_count <= SCAN_LIMIT | (FAULT = 3 & fifo_count < FIFO_DEPTH) then
          crc_push := true;
        endif;
      endif;
    endif;
  endif;

  -- reissue check on last cycle's read data
  abandon := false;
  written := false;
  undefine reissue_at;
  next_phase := reissue_phase;
  if reissue_phase = READ then
    next_phase := CHECK;
  elsif reissue_phase = CHECK then
    reissue_at := reissue_entry.context;
    next_phase := IDLE;
    if reissue_at = OTHER then
      undefine reissue_at;
    elsif is_allocated(reissue_at) & reissue_distance = reissue_entry.distance then
      if reissue_retry = RETRY_LIMIT then
        abandon := true;
      else
        next_phase := WAIT;
      endif;
    endif;
  elsif reissue_phase = WRITE then
    reissue_at := reissue_entry.context;
    assert owner[reissue_at] = ALLOCATED & reissue_entry.distance = 0
      "reissue writes a context that it did not check";
    written := true;
    next_phase := IDLE;
  endif;

  -- scanner decision on the read data judged last cycle
  scan_push := false;
  scan_free := false;
  if scan_decide & choice then
    if scan_decide_at = OTHER then
      scan_push := BANK1_PUSHES = 1;
    else
      if is_allocated(scan_decide_at) then
        scan_push := true;
      elsif quarantine[scan_decide_at] then
        scan_free := true;
      endif;
    endif;
  endif;

  -- find-first staging from this cycle's free bits
  staging := false;
  undefine stage_index;
  if !slot[1].valid then
    for n := 1 to INDICES do
      if !staging & free[(pointer + n) % INDICES] then
        staging := true;
        stage_index := (pointer + n) % INDICES;
      endif;
    endfor;
  endif;

  -- claims for the next cycle: result, then reissue, then scanner
  clear_stage(next_read);
  if arrival > 2 then
    next_read.valid := true;
    next_read.context := (arrival - 3) / 2;
    next_read.distance := 0;
    next_read.crc_good := (arrival - 3) % 2 = 1;
  elsif arrival = 2 then
    next_read.valid := true;
    next_read.context := OTHER;
    next_read.distance := 0;
    next_read.crc_good := false;
  elsif arrival = 1 then
    next_read.valid := true;
    next_read.context := 0;
    next_read.distance := 1;
    next_read.crc_good := true;
  endif;
  if next_read.valid then
    claimed[bank_of(next_read.context)] := true;
  endif;

  if reissue_phase = IDLE & fifo_count > 0 then
    if !claimed[bank_of(fifo[0].context)] then
      claimed[bank_of(fifo[0].context)] := true;
      next_phase := READ;
    endif;
  elsif reissue_phase = WAIT & room then
    if !claimed[bank_of(reissue_entry.context)] then
      claimed[bank_of(reissue_entry.context)] := true;
      next_phase := WRITE;
    endif;
  endif;

  -- After PATIENCE refusals the scanner claims its bank for the next cycle.
  -- At the limit a result or reissue claim on that bank holds the count, and
  -- fault 4 counts one refusal more instead of claiming.
  next_claim := false;
  if scan_taken then
    refused := 0;
  elsif asking then
    if refused < PATIENCE then
      refused := refused + 1;
    elsif !claimed[scan_bank] then
      if FAULT = 4 then
        refused := refused + 1;
      else
        next_claim := true;
        refused := 0;
      endif;
    endif;
  endif;

  -- read data into the next stages
  clear_stage(next_check);
  if result_read.valid then
    next_check := result_read;
    next_check.data_distance := 0;
    read_retry(result_read.context, next_check.data_retry);
    if FAULT = 5 then
      next_check.read_owned := is_allocated(result_read.context);
    endif;
  endif;
  if reissue_phase = READ then
    reissue_distance := 0;
    read_retry(reissue_entry.context, reissue_retry);
  endif;

  -- free and quarantine bitmaps
  if complete then
    release(check_at, check_retry > 0);
  endif;
  if abandon then
    release(reissue_at, true);
  endif;
  if scan_free then
    assert owner[scan_decide_at] = QUARANTINED "scanner frees a context that is not quarantined";
    quarantine[scan_decide_at] := false;
    free[scan_decide_at] := true;
    owner[scan_decide_at] := FREE;
  endif;

  -- staged slots; slot 0 holds the older context
  if allocating & alloc_bank = 0 then
    alloc_index := slot[alloc_slot].index;
    alloc_stale := !slot[alloc_slot].ready;
    if !alloc_stale then
      alloc_stale := slot[alloc_slot].distance != 0;
    endif;
    if alloc_slot = 0 then
      slot[0] := slot[1];
    endif;
    clear_slot(1);
  endif;
  if fetching then
    for s : SlotId do
      if slot[s].valid then
        if slot[s].index = fetch_index then
          slot[s].ready := true;
          slot[s].distance := fetch_distance;
        endif;
      endif;
    endfor;
  endif;
  fetching := fetch_read;
  if fetch_read then
    fetch_index := fetch_next;
    fetch_distance := 0;
  else
    undefine fetch_index;
    undefine fetch_distance;
  endif;
  if staging then
    assert owner[stage_index] = FREE "staging a context that is not free";
    free[stage_index] := false;
    if slot[0].valid then
      slot[1].valid := true;
      slot[1].index := stage_index;
      slot[1].ready := false;
    else
      slot[0].valid := true;
      slot[0].index := stage_index;
      slot[0].ready := false;
    endif;
    pointer := stage_index;
    owner[stage_index] := STAGED;
  endif;

  -- reissue FIFO: pop for the claim, pushes, then cancels
  if reissue_phase = IDLE & next_phase = READ then
    reissue_entry := fifo[0];
    fifo_pop();
  endif;
  if scan_push then
    fifo_push(scan_decide_at, scan_distance);
  endif;
  if crc_push then
    fifo_push(check_at, result_check.data_distance);
  endif;
  if complete then
    fifo_cancel(check_at);
  endif;
  if abandon then
    fifo_cancel(reissue_at);
  endif;

  -- pipeline registers
  result_check := next_check;
  result_read := next_read;
  if reissue_phase = CHECK then
    undefine reissue_distance;
    undefine reissue_retry;
  endif;
  if next_phase = IDLE then
    undefine reissue_entry;
  endif;
  reissue_phase := next_phase;

  -- The scanner judges its read data a cycle after the read and acts a cycle
  -- later still. Acting a cycle earlier would hide a timeout push in flight
  -- from the reissue FIFO's room.
  scan_decide := scan_judge;
  if scan_judge then
    scan_decide_at := scan_judge_at;
    scan_distance := judge_distance;
  else
    undefine scan_decide_at;
    undefine scan_distance;
  endif;
  scan_judge := scan_claim | scan_taken;
  if scan_claim then
    scan_judge_at := scan_claim_at;
    judge_distance := 0;
  elsif scan_taken then
    scan_judge_at := scan_position;
    judge_distance := 0;
  else
    undefine scan_judge_at;
    undefine judge_distance;
  endif;
  scan_claim := next_claim;
  if next_claim then
    scan_claim_at := scan_position;
  else
    undefine scan_claim_at;
  endif;
  if scan_taken | next_claim then
    scan_position := (scan_position + 1) % (INDICES + 1);
  endif;

  -- state word writes at the end of the cycle
  if allocating then
    if alloc_bank = 0 then
      assert owner[alloc_index] = STAGED "allocation of a context that is not staged";
      assert !alloc_stale "allocation with a stale staged generation";
      retry[alloc_index] := 0;
      owner[alloc_index] := ALLOCATED;
      advance_generation(alloc_index);
    endif;
    round_robin := (alloc_bank + 1) % 2;
  endif;
  if written then
    assert owner[reissue_at] = ALLOCATED "reissue writes a context that is not allocated";
    retry[reissue_at] := retry[reissue_at] + 1;
    advance_generation(reissue_at);
  endif;
end;

-- -----------------------------------------------------------------------------
-- State after the init pass and the drain
-- -----------------------------------------------------------------------------

startstate "after start-up"
begin
  for i : Index do
    free[i] := true;
    quarantine[i] := false;
    undefine retry[i];
    owner[i] := FREE;
  endfor;
  clear_slot(0);
  clear_slot(1);
  pointer := INDICES - 1;
  fetching := false;
  undefine fetch_index;
  undefine fetch_distance;
  round_robin := 0;
  clear_stage(result_read);
  clear_stage(result_check);
  undefine fifo;
  fifo_count := 0;
  reissue_phase := IDLE;
  undefine reissue_entry;
  undefine reissue_distance;
  undefine reissue_retry;
  scan_position := 0;
  scan_claim := false;
  undefine scan_claim_at;
  scan_judge := false;
  undefine scan_judge_at;
  undefine judge_distance;
  scan_decide := false;
  undefine scan_decide_at;
  undefine scan_distance;
  refused := 0;
end;

-- -----------------------------------------------------------------------------
-- Inputs of one cycle
-- -----------------------------------------------------------------------------

-- A result for a free or quarantined context, or for an older generation,
-- can only be dropped, so one such result stands for all of them. A staged
-- context's result is drawn with a good CRC only.
function arrival_matters(arrival : Arrival) : boolean;
var
  c : Index;
begin
  if arrival > 2 then
    c := (arrival - 3) / 2;
    if owner[c] = STAGED then
      return (arrival - 3) % 2 = 1;
    endif;
    return owner[c] = ALLOCATED;
  endif;
  return arrival != 2 | BANK1_PUSHES = 1;
end;

-- Inputs that no unit looks at this cycle are held at one value.
function choice_matters() : boolean;
begin
  if scan_decide then
    if scan_decide_at = OTHER then
      return BANK1_PUSHES = 1;
    endif;
    return is_allocated(scan_decide_at) | quarantine[scan_decide_at];
  endif;
  return false;
end;

function fetch_matters() : boolean;
begin
  if scan_claim | fifo_count > SCAN_LIMIT | scan_position != OTHER then
    return false;
  endif;
  if result_read.valid then
    if result_read.context = OTHER then
      return false;
    endif;
  endif;
  if reissue_phase = READ | reissue_phase = WRITE then
    return reissue_entry.context != OTHER;
  endif;
  return true;
end;

-- request: a request waits and its issue queue has room
-- room: the issue queue of the reissue unit's context has room
-- choice: the context that the scanner read is stale, or old enough to free
-- other_ready: bank 1 holds a ready staged context
-- other_fetch: bank 1 makes a prefetch read
ruleset request : boolean; room : boolean; arrival : Arrival; choice : boolean;
        other_ready : boolean; other_fetch : boolean do
  rule "cycle"
    arrival_matters(arrival)
    & (!choice | choice_matters())
    & (!other_ready | request)
    & (!other_fetch | fetch_matters())
    & (room | reissue_phase = WAIT)
  ==>
  begin
    cycle(request, room, arrival, choice, other_ready, other_fetch);
  end;
end;

-- -----------------------------------------------------------------------------
-- Properties
-- -----------------------------------------------------------------------------

invariant "bitmaps agree with the owner"
  forall i : Index do
    ((owner[i] = FREE)        = (free[i] & !quarantine[i] & !staged(i)))
    & ((owner[i] = STAGED)      = (!free[i] & !quarantine[i] & staged(i)))
    & ((owner[i] = QUARANTINED) = (!free[i] & quarantine[i] & !staged(i)))
  end;

invariant "staged slots filled in order, no context staged twice"
  (slot[1].valid -> slot[0].valid)
  & ((slot[0].valid & slot[1].valid) -> slot[0].index != slot[1].index);

invariant "retry count defined only while allocated"
  forall i : Index do
    (owner[i] = ALLOCATED) = !isundefined(retry[i])
  end;

invariant "scanner refused at most PATIENCE times in a row"
  refused <= PATIENCE;

-- Checked at two contexts a bank only, because the proof takes too long at
-- three.
liveness "every context can be freed again"
  CHECK_LIVENESS = 0
  | forall i : Index do
      owner[i] = FREE | owner[i] = STAGED
    end;
