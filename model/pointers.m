-- Store pointer protocol, message model

-- Free list, ingress, calendar, TX engines with their walks, local egress
-- and the store read port exchange messages through one-place channels.
-- Between two ticks the components step in any order and may stall for
-- any number of cycles, so no latency is assumed except where noted.
-- The tick rule ends a cycle: the calendar, the store read port and the
-- free list act on what was posted in that cycle, and walks release last.
--
-- The ingress sample of a slot count is only valid if its engine enters
-- at most one new slot before I3 sets the bit, and reads the row only
-- after the I4 write. The cycle model checks both for the 4-cycle entry
-- gap, and here an engine is simply not allowed to enter a slot while a
-- message for its link carries an older sample.
--
-- Left out: the store contents, the framer, the forwarding enable, links
-- 2 and 3 with calendar 1, and delays above zero. To finish in five
-- minutes the runs use 3 pointers and one message in the ingress, or 4
-- pointers or two messages with only link 0 resettable.

const
  LINKS: 2;
  SLOTS: 4;
  WINDOW: 2;
  POINTERS: 3;
  LOCAL_DEPTH: 2;
  INGRESS_DEPTH: 1;

  -- Links that software may reset, and whether local messages arrive
  RESET_LINKS: 2;
  LOCAL_TRAFFIC: 1;

  -- 0 turns the liveness properties into trivial ones
  CHECK_LIVENESS: 1;

  -- Walk release: 1 when A or B is free (each walk looks only at I3 and
  -- the store), 2 walks claim the free ports one at a time
  WALK_MODE: 2;

type
  link_t: 0..LINKS-1;
  slot_t: 0..SLOTS-1;
  ptr_t: scalarset(POINTERS);
  kind_t: enum { LINK_MSG, LOCAL_MSG, DISCARD_MSG };
  stage_t: enum { SAMPLED, PLACE, DROP, WRITE };

  message_t: record
    valid: boolean;
    ptr: ptr_t;
    kind: kind_t;
    link: link_t;
    esample: slot_t;
    stage: stage_t;
    slot: slot_t;
  end;

  -- Calendar write on port 0
  write_t: record
    valid: boolean;
    link: link_t;
    slot: slot_t;
    esample: slot_t;
    ptr: ptr_t;
  end;

  -- Calendar read request, store read request, and their data
  request_t: record
    valid: boolean;
    row: slot_t;
  end;
  data_t: record
    valid: boolean;
    ptr: ptr_t;
  end;

  phase_t: enum { IDLE, WAIT_CAL, WAIT_STORE,
                  WALK_SCAN, WALK_WAIT, WALK_HOLD };

  engine_t: record
    e: slot_t;
    phase: phase_t;
    ptr: ptr_t;
    reset: boolean;
    done: boolean;
    walk: slot_t;
    cal_request: request_t;
    cal_data: data_t;
    store_request: data_t;
    store_data: data_t;
  end;

  local_t: record
    queue: array[0..LOCAL_DEPTH-1] of ptr_t;
    count: 0..LOCAL_DEPTH;
    busy: boolean;
    ptr: ptr_t;
    store_request: data_t;
    store_data: data_t;
  end;

var
  free: array[ptr_t] of boolean;
  releasing: array[ptr_t] of boolean;
  port_a: boolean;
  port_b: boolean;
  accepted: boolean;
  occupancy: array[link_t] of array[slot_t] of boolean;
  calendar: array[link_t] of array[slot_t] of ptr_t;
  ingress: array[0..INGRESS_DEPTH-1] of message_t;
  port0: write_t;
  engine: array[link_t] of engine_t;
  local: local_t;

procedure ClearData(var d: data_t);
begin
  undefine d;
  d.valid := false;
end;

procedure ClearMessage(var m: message_t);
begin
  undefine m;
  m.valid := false;
end;

-- Post a release to the free list
procedure Release(p: ptr_t);
begin
  assert !free[p] "release of a free pointer";
  assert !releasing[p] "second release of one pointer";
  releasing[p] := true;
end;

procedure FreeSlot(l: link_t; s: slot_t);
begin
  occupancy[l][s] := false;
  undefine calendar[l][s];
end;

procedure WalkNext(l: link_t);
begin
  if engine[l].walk = SLOTS - 1 then
    engine[l].phase := IDLE;
    engine[l].done := true;
    undefine engine[l].walk;
  else
    engine[l].phase := WALK_SCAN;
    engine[l].walk := engine[l].walk + 1;
  endif;
end;

-- True if a message for link l sampled a slot count other than e
function StaleSample(l: link_t): boolean;
begin
  for k: 0..INGRESS_DEPTH-1 do
    if ingress[k].valid then
      if ingress[k].stage != DROP then
        if ingress[k].kind = LINK_MSG then
          if ingress[k].link = l & ingress[k].esample != engine[l].e then
            return true;
          endif;
        endif;
      endif;
    endif;
  endfor;
  if port0.valid then
    if port0.link = l & port0.esample != engine[l].e then
      return true;
    endif;
  endif;
  return false;
end;

-- True if a message for link l has passed I2 and is not yet written
function PastDecode(l: link_t): boolean;
begin
  for k: 0..INGRESS_DEPTH-1 do
    if ingress[k].valid then
      if ingress[k].stage = PLACE | ingress[k].stage = WRITE then
        if ingress[k].link = l then return true; endif;
      endif;
    endif;
  endfor;
  if port0.valid then
    if port0.link = l then return true; endif;
  endif;
  return false;
end;

-- Ingress

ruleset p: ptr_t; kind: kind_t; link: link_t; k: 0..INGRESS_DEPTH-1 do
  rule "I0 accept"
    !accepted & free[p] & !releasing[p] & !ingress[k].valid
    & (kind = LINK_MSG | link = 0)
    & (kind != LOCAL_MSG | LOCAL_TRAFFIC = 1)
  ==>
  begin
    accepted := true;
    free[p] := false;
    undefine ingress[k];
    ingress[k].valid := true;
    ingress[k].ptr := p;
    ingress[k].kind := kind;
    ingress[k].stage := SAMPLED;
    if kind = LINK_MSG then
      ingress[k].link := link;
      ingress[k].esample := engine[link].e;
    endif;
  end;
end;

ruleset k: 0..INGRESS_DEPTH-1 do
  rule "I2 decode"
    ingress[k].valid & ingress[k].stage = SAMPLED
  ==>
  begin
    switch ingress[k].kind
    case DISCARD_MSG:
      ingress[k].stage := DROP;
    case LINK_MSG:
      if engine[ingress[k].link].reset then
        ingress[k].stage := DROP;
        undefine ingress[k].esample;
      else
        ingress[k].stage := PLACE;
      endif;
    case LOCAL_MSG:
      if local.count = LOCAL_DEPTH then
        ingress[k].stage := DROP;
      else
        local.queue[local.count] := ingress[k].ptr;
        local.count := local.count + 1;
        ClearMessage(ingress[k]);
      endif;
    endswitch;
  end;

  rule "I3 release"
    ingress[k].valid & ingress[k].stage = DROP & !port_a
  ==>
  begin
    port_a := true;
    Release(ingress[k].ptr);
    ClearMessage(ingress[k]);
  end;

  rule "I3 place"
    ingress[k].valid & ingress[k].stage = PLACE
    & (!port_a | forall j: 0..WINDOW-1 do
         !occupancy[ingress[k].link][(ingress[k].esample + 2 + j) % SLOTS]
       end)
  ==>
  var l: link_t; s: slot_t; found: boolean;
  begin
    l := ingress[k].link;
    found := false;
    for j: 0..WINDOW-1 do
      if !found & !occupancy[l][(ingress[k].esample + 2 + j) % SLOTS] then
        found := true;
        s := (ingress[k].esample + 2 + j) % SLOTS;
      endif;
    endfor;
    if found then
      assert s != engine[l].e "placed in a slot its engine has checked";
      occupancy[l][s] := true;
      ingress[k].stage := WRITE;
      ingress[k].slot := s;
    else
      port_a := true;
      Release(ingress[k].ptr);
      ClearMessage(ingress[k]);
    endif;
  end;

  rule "I4 write"
    ingress[k].valid & ingress[k].stage = WRITE & !port0.valid
  ==>
  begin
    port0.valid := true;
    port0.link := ingress[k].link;
    port0.slot := ingress[k].slot;
    port0.esample := ingress[k].esample;
    port0.ptr := ingress[k].ptr;
    ClearMessage(ingress[k]);
  end;
end;

-- TX engines and walks

ruleset l: link_t do
  rule "engine enter slot"
    engine[l].phase = IDLE & !engine[l].reset & !StaleSample(l)
  ==>
  begin
    engine[l].e := (engine[l].e + 1) % SLOTS;
    if occupancy[l][engine[l].e] then
      engine[l].phase := WAIT_CAL;
      engine[l].cal_request.valid := true;
      engine[l].cal_request.row := engine[l].e;
    endif;
  end;

  rule "engine calendar data"
    engine[l].cal_data.valid
  ==>
  begin
    switch engine[l].phase
    case WAIT_CAL:
      engine[l].phase := WAIT_STORE;
      engine[l].ptr := engine[l].cal_data.ptr;
      engine[l].store_request := engine[l].cal_data;
    case WALK_WAIT:
      engine[l].phase := WALK_HOLD;
      engine[l].ptr := engine[l].cal_data.ptr;
    else
      error "calendar data the engine does not expect";
    endswitch;
    ClearData(engine[l].cal_data);
  end;

  rule "engine store capture"
    engine[l].store_data.valid & (engine[l].reset | !port_b)
  ==>
  begin
    assert engine[l].phase = WAIT_STORE "store data the engine does not expect";
    assert engine[l].store_data.ptr = engine[l].ptr "store data for another pointer";
    assert calendar[l][engine[l].e] = engine[l].ptr "engine pointer differs from its slot";
    if !engine[l].reset then
      port_b := true;
      Release(engine[l].ptr);
      FreeSlot(l, engine[l].e);
    endif;
    engine[l].phase := IDLE;
    undefine engine[l].ptr;
    ClearData(engine[l].store_data);
  end;

  rule "walk start"
    engine[l].reset & !engine[l].done & engine[l].phase = IDLE
    & !PastDecode(l)
  ==>
  begin
    engine[l].phase := WALK_SCAN;
    engine[l].walk := 0;
  end;

  rule "walk scan"
    engine[l].phase = WALK_SCAN
  ==>
  begin
    if occupancy[l][engine[l].walk] then
      engine[l].phase := WALK_WAIT;
      engine[l].cal_request.valid := true;
      engine[l].cal_request.row := engine[l].walk;
    else
      WalkNext(l);
    endif;
  end;

  rule "set TX reset"
    l < RESET_LINKS & !engine[l].reset
  ==>
  begin
    engine[l].reset := true;
    engine[l].done := false;
  end;

  rule "clear TX reset"
    engine[l].reset & engine[l].done
  ==>
  begin
    engine[l].reset := false;
    engine[l].done := false;
  end;
end;

-- Local egress

rule "local pop"
  local.count > 0 & !local.busy
==>
begin
  local.busy := true;
  local.ptr := local.queue[0];
  local.store_request.valid := true;
  local.store_request.ptr := local.queue[0];
  for k: 0..LOCAL_DEPTH-2 do
    if k + 1 < local.count then
      local.queue[k] := local.queue[k + 1];
    endif;
  endfor;
  undefine local.queue[local.count - 1];
  local.count := local.count - 1;
end;

rule "local store capture"
  local.store_data.valid & !port_b
==>
begin
  assert local.busy & local.store_data.ptr = local.ptr
    "store data the local egress does not expect";
  port_b := true;
  Release(local.ptr);
  local.busy := false;
  undefine local.ptr;
  ClearData(local.store_data);
end;

-- End of cycle: calendar ports, store read port, walk releases, free list

ruleset reader: link_t; storer: 0..LINKS do
  rule "tick"
    (engine[reader].cal_request.valid
     | forall i: link_t do !engine[i].cal_request.valid end)
    & (storer = LINKS
       -> forall i: link_t do
            !engine[i].store_request.valid | engine[i].store_data.valid
          end)
    & (storer != LINKS
       -> (engine[storer].store_request.valid
           & !engine[storer].store_data.valid))
  ==>
  var spare: 0..2; count: 0..POINTERS; held: boolean;
  begin
    -- Serve port 1, holding a read of the row written on port 0
    held := false;
    if engine[reader].cal_request.valid & !engine[reader].cal_data.valid then
      if port0.valid then
        held := port0.slot = engine[reader].cal_request.row;
      endif;
      if !held then
        assert !isundefined(calendar[reader][engine[reader].cal_request.row])
          "calendar read before its write";
        engine[reader].cal_data.valid := true;
        engine[reader].cal_data.ptr
          := calendar[reader][engine[reader].cal_request.row];
        undefine engine[reader].cal_request;
        engine[reader].cal_request.valid := false;
      endif;
    endif;

    -- Write port 0
    if port0.valid then
      assert isundefined(calendar[port0.link][port0.slot])
        "calendar write over a live entry";
      calendar[port0.link][port0.slot] := port0.ptr;
      undefine port0;
      port0.valid := false;
    endif;

    -- Serve the store read port, engines first
    if storer < LINKS then
      engine[storer].store_data := engine[storer].store_request;
      ClearData(engine[storer].store_request);
    elsif local.store_request.valid & !local.store_data.valid then
      local.store_data := local.store_request;
      ClearData(local.store_request);
    endif;

    -- Release walk pointers on a port left free
    spare := 0;
    if !port_a then spare := spare + 1; endif;
    if !port_b then spare := spare + 1; endif;
    for i: link_t do
      if engine[i].phase = WALK_HOLD & spare > 0 then
        if WALK_MODE = 2 then spare := spare - 1; endif;
        assert calendar[i][engine[i].walk] = engine[i].ptr
          "walk pointer differs from its slot";
        Release(engine[i].ptr);
        FreeSlot(i, engine[i].walk);
        undefine engine[i].ptr;
        WalkNext(i);
      endif;
    endfor;

    -- Take this cycle's releases into the free list
    count := 0;
    for p: ptr_t do
      if releasing[p] then
        count := count + 1;
        free[p] := true;
        releasing[p] := false;
      endif;
    endfor;
    assert count <= 2 "third release in one cycle";

    port_a := false;
    port_b := false;
    accepted := false;
  end;
end;

startstate
begin
  undefine calendar;
  for p: ptr_t do
    free[p] := true;
    releasing[p] := false;
  endfor;
  port_a := false;
  port_b := false;
  accepted := false;
  for i: link_t do
    for s: slot_t do
      occupancy[i][s] := false;
    endfor;
    undefine engine[i];
    engine[i].e := 0;
    engine[i].phase := IDLE;
    engine[i].reset := false;
    engine[i].done := false;
    engine[i].cal_request.valid := false;
    ClearData(engine[i].cal_data);
    ClearData(engine[i].store_request);
    ClearData(engine[i].store_data);
  endfor;
  for k: 0..INGRESS_DEPTH-1 do
    ClearMessage(ingress[k]);
  endfor;
  undefine port0;
  port0.valid := false;
  undefine local;
  local.count := 0;
  local.busy := false;
  ClearData(local.store_request);
  ClearData(local.store_data);
end;

-- Invariants

function Owners(p: ptr_t): 0..20;
var n: 0..20;
begin
  n := 0;
  if free[p] | releasing[p] then n := n + 1; endif;
  for k: 0..INGRESS_DEPTH-1 do
    if ingress[k].valid then
      if ingress[k].ptr = p then n := n + 1; endif;
    endif;
  endfor;
  if port0.valid then
    if port0.ptr = p then n := n + 1; endif;
  endif;
  for k: 0..LOCAL_DEPTH-1 do
    if k < local.count then
      if local.queue[k] = p then n := n + 1; endif;
    endif;
  endfor;
  if local.busy then
    if local.ptr = p then n := n + 1; endif;
  endif;
  for i: link_t do
    for s: slot_t do
      if !isundefined(calendar[i][s]) then
        if calendar[i][s] = p then n := n + 1; endif;
      endif;
    endfor;
  endfor;
  return n;
end;

function SlotPending(i: link_t; s: slot_t): boolean;
begin
  for k: 0..INGRESS_DEPTH-1 do
    if ingress[k].valid then
      if ingress[k].stage = WRITE then
        if ingress[k].link = i & ingress[k].slot = s then return true; endif;
      endif;
    endif;
  endfor;
  if port0.valid then
    if port0.link = i & port0.slot = s then return true; endif;
  endif;
  return false;
end;

invariant "every pointer has exactly one owner"
  forall p: ptr_t do Owners(p) = 1 end;

invariant "occupancy bit set exactly when the slot owns a pointer"
  forall i: link_t do forall s: slot_t do
    occupancy[i][s] = (!isundefined(calendar[i][s]) | SlotPending(i, s))
    & !(!isundefined(calendar[i][s]) & SlotPending(i, s))
  end end;

invariant "a finished TX reset leaves its link empty"
  forall i: link_t do
    engine[i].done
      -> (engine[i].phase = IDLE
          & forall s: slot_t do !occupancy[i][s] end)
  end;

liveness "every pointer can return to the free list"
  CHECK_LIVENESS = 0 | forall p: ptr_t do free[p] end;

liveness "every TX reset walk can end"
  CHECK_LIVENESS = 0 | forall i: link_t do !engine[i].reset | engine[i].done end;
