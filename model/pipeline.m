-- Ingress and egress pipeline, cycle model

const
  LINKS: 2;
  SLOTS: 4;
  WINDOW: 2;
  MAX_DELAY: 0;
  POINTERS: 3;
  LOCAL_DEPTH: 2;

  -- Cycles from one slot entry to the next
  ENTRY_GAP: 4;

  -- Port-1 hold: 0 none, 1 compared every cycle, 2 held once then issued
  HOLD_MODE: 1;

  -- Engines of calendar 1 on the store read round robin
  OTHER_ENGINES: 2;

  -- Links that software may reset, and whether local messages arrive
  RESET_LINKS: 0;
  LOCAL_TRAFFIC: 1;

  -- Cycles a TX reset may go without walk progress
  STALL_LIMIT: 6;

  -- 0 turns the liveness properties into trivial ones
  CHECK_LIVENESS: 1;

  -- Rule choices and store read requesters numbered after the links
  LOCAL_MESSAGE: LINKS + 1;
  DISCARD_MESSAGE: LINKS + 2;
  LOCAL: LINKS;
  OTHER: LINKS + 1;
  ENGINES: LINKS + OTHER_ENGINES;


type
  link_t: 0..LINKS-1;
  slot_t: 0..SLOTS-1;
  delay_t: 0..MAX_DELAY;
  ptr_t: scalarset(POINTERS);
  kind_t: enum { LINK_MSG, LOCAL_MSG, DISCARD_MSG };
  message_t: 0..LINKS+2;
  room_t: 0..3;
  write_t: 0..2*RESET_LINKS;
  requester_t: 0..OTHER;
  ring_t: 0..ENGINES-1;

  stage_t: record
    valid: boolean;
    ptr: ptr_t;
    kind: kind_t;
    link: link_t;
    delay: delay_t;
    esample: slot_t;
    drop: boolean;
    slot: slot_t;
  end;

  state_t: enum { IDLE, CALENDAR_REQUEST, CALENDAR_WAIT,
                  RESET_WAIT, WALK_SCAN, WALK_CALENDAR_REQUEST,
                  WALK_CALENDAR_WAIT, WALK_RELEASE, WALK_DONE };

  engine_t: record
    state: state_t;
    e: slot_t;
    gap: 0..ENTRY_GAP-1;
    answer_pending: boolean;
    read_pending: boolean;
    ptr: ptr_t;
    ptr_slot: slot_t;
    walk: slot_t;
    reset: boolean;
    reset_age: 0..2;
    stall: 0..STALL_LIMIT;
  end;

  port_read_t: record
    valid: boolean;
    owner: link_t;
    row: slot_t;
    held: boolean;
  end;

  answer_t: record
    valid: boolean;
    owner: link_t;
    ptr: ptr_t;
  end;

  store_read_t: record
    valid: boolean;
    requester: requester_t;
    ptr: ptr_t;
    slot: slot_t;
  end;

  clear_t: record
    valid: boolean;
    link: link_t;
    slot: slot_t;
  end;

  local_t: record
    queue: array[0..LOCAL_DEPTH-1] of ptr_t;
    count: 0..LOCAL_DEPTH;
  end;

  chip_t: record
    free: array[ptr_t] of boolean;
    occupancy: array[link_t] of array[slot_t] of boolean;
    calendar: array[link_t] of array[slot_t] of ptr_t;
    i1: stage_t;
    i2: stage_t;
    i3: stage_t;
    i4: stage_t;
    port1: port_read_t;
    latched: answer_t;
    answer: answer_t;
    store: array[0..2] of store_read_t;
    read_turn: ring_t;
    walk_turn: link_t;
    clears: array[0..1] of clear_t;
    engine: array[link_t] of engine_t;
    local: local_t;
  end;

var
  chip: chip_t;
  releases: 0..2;
  progress: array[link_t] of boolean;

procedure ClearStage(var stage: stage_t);
begin
  undefine stage;
  stage.valid := false;
end;

-- Return a pointer to the free list
procedure Release(p: ptr_t);
begin
  assert !chip.free[p] "release of a free pointer";
  assert releases < 2 "third release in one cycle";
  releases := releases + 1;
  chip.free[p] := true;
end;

function HoldsLinkMessage(stage: stage_t; l: link_t): boolean;
begin
  if !stage.valid then return false; endif;
  if stage.drop then return false; endif;
  if stage.kind != LINK_MSG then return false; endif;
  return stage.link = l;
end;

-- The calendar answer is in, or no answer is due
function WorkDone(l: link_t): boolean;
begin
  if chip.engine[l].state = IDLE then
    return !chip.engine[l].answer_pending;
  endif;
  if chip.engine[l].state = CALENDAR_WAIT then
    return chip.answer.valid & chip.answer.owner = l;
  endif;
  return false;
end;

function ReadRequest(k: ring_t): boolean;
begin
  if k >= LINKS then return false; endif;
  return chip.engine[k].read_pending & !chip.engine[k].reset;
end;

-- Every state element is read as it was at the start of the cycle (prev)
-- and written for the next cycle (chip). One call is one clock cycle.
procedure Cycle(message: message_t; delay: delay_t; room_bits: room_t;
                first: link_t; winner: ring_t; write: write_t);
var
  prev: chip_t;
  incoming: stage_t;
  next: stage_t;
  port_a: boolean;
  port_b: boolean;
  writing: boolean;
  write_row: slot_t;
  conflict: boolean;
  fired: boolean;
  answer: array[link_t] of boolean;
  want: array[link_t] of boolean;
  calendar_grant: array[link_t] of boolean;
  read_grant: array[link_t] of boolean;
  walk_grant: array[link_t] of boolean;
  room: boolean;
  work_done: boolean;
  enter: boolean;
  found: boolean;
  r: requester_t;
  s: slot_t;
  t: slot_t;
  w: slot_t;
  l: link_t;
begin
  prev := chip;
  releases := 0;
  for i: link_t do
    progress[i] := false;
  endfor;

  -- Apply the clears registered last cycle
  for c: 0..1 do
    if prev.clears[c].valid then
      chip.occupancy[prev.clears[c].link][prev.clears[c].slot] := false;
    endif;
    undefine chip.clears[c];
    chip.clears[c].valid := false;
  endfor;

  -- Write the calendar from I4 on port 0, or release a drop on port A
  port_a := false;
  writing := false;
  undefine write_row;
  if prev.i4.valid then
    if prev.i4.drop then
      Release(prev.i4.ptr);
      port_a := true;
    else
      writing := true;
      write_row := prev.i4.slot;
      assert isundefined(prev.calendar[prev.i4.link][prev.i4.slot])
        "calendar write over a live entry";
      chip.calendar[prev.i4.link][prev.i4.slot] := prev.i4.ptr;
    endif;
  endif;
  ClearStage(chip.i4);

  -- Shift the calendar answers
  for i: link_t do
    answer[i] := prev.answer.valid & prev.answer.owner = i;
  endfor;
  chip.answer := prev.latched;
  undefine chip.latched;
  chip.latched.valid := false;

  -- Read port 1 unless port 0 writes the same row
  fired := false;
  if prev.port1.valid then
    conflict := false;
    if writing then
      conflict := prev.port1.row = write_row;
    endif;
    if conflict & (HOLD_MODE = 1 | (HOLD_MODE = 2 & !prev.port1.held)) then
      chip.port1.held := true;
    else
      assert !conflict "port-1 read and port-0 write of one row";
      l := prev.port1.owner;
      s := prev.port1.row;
      assert prev.occupancy[l][s] "calendar read of a clear slot";
      assert !isundefined(prev.calendar[l][s]) "calendar read before its write";
      fired := true;
      chip.latched.valid := true;
      chip.latched.owner := l;
      chip.latched.ptr := prev.calendar[l][s];
      undefine chip.port1;
      chip.port1.valid := false;
    endif;
  endif;

  -- Grant port 1, a tie to the link the rule chose
  for i: link_t do
    want[i] := (prev.engine[i].state = CALENDAR_REQUEST & !prev.engine[i].reset)
               | prev.engine[i].state = WALK_CALENDAR_REQUEST;
    calendar_grant[i] := false;
  endfor;
  if (!prev.port1.valid | fired) & (want[0] | want[1]) then
    if want[0] & want[1] then
      l := first;
    elsif want[0] then
      l := 0;
    else
      l := 1;
    endif;
    calendar_grant[l] := true;
    chip.port1.valid := true;
    chip.port1.owner := l;
    chip.port1.held := false;
    if prev.engine[l].state = WALK_CALENDAR_REQUEST then
      chip.port1.row := prev.engine[l].walk;
    else
      chip.port1.row := prev.engine[l].e;
    endif;
  endif;

  -- Complete the store read at its capture stage, releasing on port B
  port_b := false;
  if prev.store[2].valid then
    r := prev.store[2].requester;
    if r = LOCAL then
      Release(prev.store[2].ptr);
      port_b := true;
    elsif r = OTHER then
      port_b := true;
    elsif !prev.engine[r].reset then
      l := r;
      s := prev.store[2].slot;
      assert prev.occupancy[l][s] "store read of a clear slot";
      assert !isundefined(prev.calendar[l][s]) "store read after its release";
      assert prev.calendar[l][s] = prev.store[2].ptr
        "engine pointer differs from its slot";
      Release(prev.store[2].ptr);
      port_b := true;
      undefine chip.calendar[l][s];
      chip.clears[0].valid := true;
      chip.clears[0].link := l;
      chip.clears[0].slot := s;
    endif;
  endif;
  chip.store[2] := prev.store[1];
  chip.store[1] := prev.store[0];
  undefine chip.store[0];
  chip.store[0].valid := false;

  -- Grant the store read port to the winner the rule chose, else to the
  -- local queue
  for i: link_t do
    read_grant[i] := false;
  endfor;
  found := false;
  for i: link_t do
    if prev.engine[i].read_pending & !prev.engine[i].reset then
      found := true;
    endif;
  endfor;
  if found then
    chip.read_turn := (winner + 1) % ENGINES;
    if winner < LINKS then
      read_grant[winner] := true;
      chip.store[0].valid := true;
      chip.store[0].requester := winner;
      chip.store[0].ptr := prev.engine[winner].ptr;
      chip.store[0].slot := prev.engine[winner].ptr_slot;
    elsif RESET_LINKS > 0 then
      -- Track another calendar's read only for the port B it takes, which
      -- matters only to the walks.
      chip.store[0].valid := true;
      chip.store[0].requester := OTHER;
    endif;
  elsif prev.local.count > 0 then
    chip.store[0].valid := true;
    chip.store[0].requester := LOCAL;
    chip.store[0].ptr := prev.local.queue[0];
    for q: 0..LOCAL_DEPTH-2 do
      if q + 1 < prev.local.count then
        chip.local.queue[q] := prev.local.queue[q + 1];
      endif;
    endfor;
    chip.local.count := prev.local.count - 1;
    undefine chip.local.queue[prev.local.count - 1];
  endif;

  -- Release one walk pointer when ports A and B are not both busy
  for i: link_t do
    want[i] := prev.engine[i].state = WALK_RELEASE;
    walk_grant[i] := false;
  endfor;
  if !(port_a & port_b) & (want[0] | want[1]) then
    if want[0] & want[1] then
      l := prev.walk_turn;
    elsif want[0] then
      l := 0;
    else
      l := 1;
    endif;
    walk_grant[l] := true;
    chip.walk_turn := 1 - l;
    s := prev.engine[l].walk;
    assert !isundefined(prev.calendar[l][s]) "walk read after its release";
    assert prev.calendar[l][s] = prev.engine[l].ptr
      "walk pointer differs from its slot";
    Release(prev.engine[l].ptr);
    undefine chip.calendar[l][s];
    chip.clears[1].valid := true;
    chip.clears[1].link := l;
    chip.clears[1].slot := s;
  endif;

  -- Step the engines
  for i: link_t do
    room := (room_bits / (i + 1)) % 2 = 1;
    work_done := (prev.engine[i].state = IDLE & !prev.engine[i].answer_pending)
                 | (prev.engine[i].state = CALENDAR_WAIT & answer[i]);
    enter := !prev.engine[i].reset & work_done & prev.engine[i].gap = 0 & room;

    -- hold the store read until its grant
    if answer[i] & prev.engine[i].state = CALENDAR_WAIT & !prev.engine[i].reset then
      chip.engine[i].read_pending := true;
    elsif read_grant[i] | prev.engine[i].reset then
      chip.engine[i].read_pending := false;
    endif;

    -- track the calendar answer in flight
    if calendar_grant[i] then
      chip.engine[i].answer_pending := true;
    elsif answer[i] then
      chip.engine[i].answer_pending := false;
    endif;

    -- load the pointer register from the answer
    if answer[i] & (prev.engine[i].state = CALENDAR_WAIT
                    | prev.engine[i].state = WALK_CALENDAR_WAIT) then
      if !prev.engine[i].reset & prev.engine[i].state = CALENDAR_WAIT then
        assert !prev.engine[i].read_pending | read_grant[i]
          "held store read pointer overwritten before its grant";
      endif;
      chip.engine[i].ptr := prev.answer.ptr;
      chip.engine[i].ptr_slot := prev.engine[i].e;
    endif;

    if prev.engine[i].reset then
      chip.engine[i].e := SLOTS - 1;
      chip.engine[i].gap := 0;
      if prev.engine[i].reset_age != 2 then
        chip.engine[i].reset_age := prev.engine[i].reset_age + 1;
      endif;
      switch prev.engine[i].state
      case RESET_WAIT:
        if prev.engine[i].reset_age = 2 & !prev.engine[i].answer_pending
           & !HoldsLinkMessage(prev.i3, i) & !HoldsLinkMessage(prev.i4, i) then
          chip.engine[i].state := WALK_SCAN;
          progress[i] := true;
        endif;
      case WALK_SCAN:
        w := prev.engine[i].walk;
        if prev.occupancy[i][w] then
          chip.engine[i].state := WALK_CALENDAR_REQUEST;
        elsif w = SLOTS - 1 then
          chip.engine[i].state := WALK_DONE;
          undefine chip.engine[i].walk;
          progress[i] := true;
        else
          chip.engine[i].walk := w + 1;
          progress[i] := true;
        endif;
      case WALK_CALENDAR_REQUEST:
        if calendar_grant[i] then
          chip.engine[i].state := WALK_CALENDAR_WAIT;
        endif;
      case WALK_CALENDAR_WAIT:
        if answer[i] then
          chip.engine[i].state := WALK_RELEASE;
        endif;
      case WALK_RELEASE:
        w := prev.engine[i].walk;
        if walk_grant[i] then
          if w = SLOTS - 1 then
            chip.engine[i].state := WALK_DONE;
            undefine chip.engine[i].walk;
          else
            chip.engine[i].state := WALK_SCAN;
            chip.engine[i].walk := w + 1;
          endif;
          progress[i] := true;
        endif;
      case WALK_DONE:
      else
        chip.engine[i].state := RESET_WAIT;
        chip.engine[i].walk := 0;
      endswitch;
    else
      chip.engine[i].reset_age := 0;
      if prev.engine[i].gap > 0 then
        chip.engine[i].gap := prev.engine[i].gap - 1;
      endif;
      s := (prev.engine[i].e + 1) % SLOTS;
      if enter then
        chip.engine[i].e := s;
        chip.engine[i].gap := ENTRY_GAP - 1;
      endif;
      switch prev.engine[i].state
      case IDLE:
        if enter & prev.occupancy[i][s] then
          chip.engine[i].state := CALENDAR_REQUEST;
        endif;
      case CALENDAR_REQUEST:
        if calendar_grant[i] then
          chip.engine[i].state := CALENDAR_WAIT;
        endif;
      case CALENDAR_WAIT:
        if enter & prev.occupancy[i][s] then
          chip.engine[i].state := CALENDAR_REQUEST;
        elsif answer[i] then
          chip.engine[i].state := IDLE;
        endif;
      else
        chip.engine[i].state := IDLE;
        chip.engine[i].e := SLOTS - 1;
        undefine chip.engine[i].walk;
      endswitch;
    endif;

    -- Drop the pointer register's contents once no read or walk needs them,
    -- so that the states stay canonical.
    if !chip.engine[i].read_pending then
      undefine chip.engine[i].ptr_slot;
      if chip.engine[i].state != WALK_RELEASE then
        undefine chip.engine[i].ptr;
      endif;
    endif;
  endfor;

  -- I3 search and update loop
  next := prev.i3;
  if prev.i3.valid & !prev.i3.drop then
    l := prev.i3.link;
    t := (prev.i3.esample + 2 + prev.i3.delay) % SLOTS;
    found := false;
    for q: 0..WINDOW-1 do
      if !found & !prev.occupancy[l][(t + q) % SLOTS] then
        found := true;
        s := (t + q) % SLOTS;
      endif;
    endfor;
    undefine next.esample;
    undefine next.delay;
    if found then
      assert prev.engine[l].reset | s != chip.engine[l].e
        "placed in a slot its engine has checked";
      chip.occupancy[l][s] := true;
      next.slot := s;
    else
      next.drop := true;
      undefine next.kind;
      undefine next.link;
    endif;
  endif;
  chip.i4 := next;

  -- I2 decode, discard and local push
  next := prev.i2;
  if prev.i2.valid then
    if prev.i2.kind = DISCARD_MSG then
      next.drop := true;
    elsif prev.i2.kind = LINK_MSG then
      if prev.engine[prev.i2.link].reset then
        next.drop := true;
      endif;
    elsif prev.local.count = LOCAL_DEPTH then
      next.drop := true;
    else
      chip.local.queue[chip.local.count] := prev.i2.ptr;
      chip.local.count := chip.local.count + 1;
      ClearStage(next);
    endif;
    if next.valid & next.drop then
      undefine next.esample;
      undefine next.delay;
      undefine next.kind;
      undefine next.link;
    endif;
  endif;
  chip.i3 := next;

  -- Shift I1 into I2
  chip.i2 := prev.i1;

  -- Allocate the first free pointer at I0 and sample slot counts. A free
  -- pointer is referenced nowhere, so any other choice gives a symmetric
  -- state.
  ClearStage(chip.i1);
  if message > 0 then
    undefine incoming;
    incoming.valid := true;
    incoming.drop := false;
    found := false;
    for p: ptr_t do
      if !found & prev.free[p] then
        found := true;
        incoming.ptr := p;
      endif;
    endfor;
    if message = LOCAL_MESSAGE then
      incoming.kind := LOCAL_MSG;
    elsif message = DISCARD_MESSAGE then
      incoming.kind := DISCARD_MSG;
    else
      incoming.kind := LINK_MSG;
      incoming.link := message - 1;
      incoming.delay := delay;
      incoming.esample := prev.engine[message - 1].e;
    endif;
    chip.free[incoming.ptr] := false;
    chip.i1 := incoming;
  endif;

  -- Bound the cycles a TX reset goes without walk progress
  for i: link_t do
    if prev.engine[i].reset & prev.engine[i].state != WALK_DONE & !progress[i] then
      assert prev.engine[i].stall < STALL_LIMIT "TX reset walk stalls";
      chip.engine[i].stall := prev.engine[i].stall + 1;
    else
      chip.engine[i].stall := 0;
    endif;
    progress[i] := false;
  endfor;

  -- Forget the round robin turn while no engine of calendar 0 waits
  found := false;
  for i: link_t do
    if chip.engine[i].read_pending then found := true; endif;
  endfor;
  if !found then
    undefine chip.read_turn;
  endif;

  -- Apply the register write
  if write > RESET_LINKS then
    chip.engine[write - RESET_LINKS - 1].reset := false;
  elsif write > 0 then
    chip.engine[write - 1].reset := true;
  endif;
  releases := 0;
end;

-- Set a TX reset bit, or clear it once done reads back
function WriteAllowed(write: write_t): boolean;
begin
  if write = 0 then return true; endif;
  if write > RESET_LINKS then
    return chip.engine[write - RESET_LINKS - 1].reset
           & chip.engine[write - RESET_LINKS - 1].state = WALK_DONE;
  endif;
  return !chip.engine[write - 1].reset;
end;

-- Offer framer room only to an engine that can use it
function RoomUseful(room_bits: room_t): boolean;
begin
  for i: link_t do
    if (room_bits / (i + 1)) % 2 = 1 then
      if chip.engine[i].reset | chip.engine[i].gap > 0 | !WorkDone(i) then
        return false;
      endif;
    endif;
  endfor;
  return true;
end;

-- Branch on the port-1 tie only when there is one
function TieAllowed(first: link_t): boolean;
begin
  if first = 0 then return true; endif;
  for i: link_t do
    if !((chip.engine[i].state = CALENDAR_REQUEST & !chip.engine[i].reset)
         | chip.engine[i].state = WALK_CALENDAR_REQUEST) then
      return false;
    endif;
  endfor;
  return true;
end;

function PointerFree(): boolean;
begin
  return exists p: ptr_t do chip.free[p] end;
end;

-- Choose the store read winner as the round robin can. The turn is free
-- when a wait starts, and the engines of calendar 1 request at will.
function WinnerAllowed(winner: ring_t): boolean;
var
  waiting: boolean;
  k: ring_t;
begin
  waiting := false;
  for i: link_t do
    if ReadRequest(i) then waiting := true; endif;
  endfor;
  if !waiting then return winner = 0; endif;
  if winner < LINKS & !ReadRequest(winner) then return false; endif;
  if isundefined(chip.read_turn) then return true; endif;
  for offset: 0..ENGINES-1 do
    k := (chip.read_turn + offset) % ENGINES;
    if k = winner then return true; endif;
    if ReadRequest(k) then return false; endif;
  endfor;
  return false;
end;

ruleset message: message_t; delay: delay_t; room_bits: room_t; first: link_t;
        winner: ring_t; write: write_t do
  rule "cycle"
    (delay = 0 | (message >= 1 & message <= LINKS))
    & (message != LOCAL_MESSAGE | LOCAL_TRAFFIC = 1)
    & (message = 0 | PointerFree())
    & RoomUseful(room_bits)
    & TieAllowed(first)
    & WinnerAllowed(winner)
    & WriteAllowed(write)
  ==>
  begin
    Cycle(message, delay, room_bits, first, winner, write);
  end;
end;

startstate
begin
  undefine chip;
  for p: ptr_t do
    chip.free[p] := true;
  endfor;
  for i: link_t do
    for s: slot_t do
      chip.occupancy[i][s] := false;
    endfor;
    chip.engine[i].state := IDLE;
    chip.engine[i].e := SLOTS - 1;
    chip.engine[i].gap := 0;
    chip.engine[i].answer_pending := false;
    chip.engine[i].read_pending := false;
    chip.engine[i].reset := false;
    chip.engine[i].reset_age := 0;
    chip.engine[i].stall := 0;
  endfor;
  ClearStage(chip.i1);
  ClearStage(chip.i2);
  ClearStage(chip.i3);
  ClearStage(chip.i4);
  chip.port1.valid := false;
  chip.latched.valid := false;
  chip.answer.valid := false;
  for c: 0..2 do
    chip.store[c].valid := false;
  endfor;
  chip.walk_turn := 0;
  for c: 0..1 do
    chip.clears[c].valid := false;
  endfor;
  chip.local.count := 0;
  releases := 0;
  for i: link_t do
    progress[i] := false;
  endfor;
end;

-- Invariants

function StageOwns(stage: stage_t; p: ptr_t): boolean;
begin
  if !stage.valid then return false; endif;
  return stage.ptr = p;
end;

function Owners(p: ptr_t): 0..20;
var n: 0..20;
begin
  n := 0;
  if chip.free[p] then n := n + 1; endif;
  if StageOwns(chip.i1, p) then n := n + 1; endif;
  if StageOwns(chip.i2, p) then n := n + 1; endif;
  if StageOwns(chip.i3, p) then n := n + 1; endif;
  if StageOwns(chip.i4, p) then n := n + 1; endif;
  for q: 0..LOCAL_DEPTH-1 do
    if q < chip.local.count then
      if chip.local.queue[q] = p then n := n + 1; endif;
    endif;
  endfor;
  for c: 0..2 do
    if chip.store[c].valid & chip.store[c].requester = LOCAL then
      if chip.store[c].ptr = p then n := n + 1; endif;
    endif;
  endfor;
  for i: link_t do
    for s: slot_t do
      if !isundefined(chip.calendar[i][s]) then
        if chip.calendar[i][s] = p then n := n + 1; endif;
      endif;
    endfor;
  endfor;
  return n;
end;

-- Count what keeps an occupancy bit set: the entry, the I4 write, a clear
function BitHolders(i: link_t; s: slot_t): 0..3;
var n: 0..3;
begin
  n := 0;
  if !isundefined(chip.calendar[i][s]) then n := n + 1; endif;
  if chip.i4.valid & !chip.i4.drop then
    if chip.i4.link = i & chip.i4.slot = s then n := n + 1; endif;
  endif;
  for c: 0..1 do
    if chip.clears[c].valid then
      if chip.clears[c].link = i & chip.clears[c].slot = s then n := n + 1; endif;
    endif;
  endfor;
  return n;
end;

function ReadsInFlight(i: link_t): boolean;
begin
  for c: 0..2 do
    if chip.store[c].valid & chip.store[c].requester = i then return true; endif;
  endfor;
  return false;
end;

invariant "every pointer has exactly one owner"
  forall p: ptr_t do Owners(p) = 1 end;

invariant "occupancy bit set exactly when the slot owns a pointer"
  forall i: link_t do forall s: slot_t do
    BitHolders(i, s) <= 1 & chip.occupancy[i][s] = (BitHolders(i, s) = 1)
  end end;

invariant "a held store read matches its slot"
  forall i: link_t do
    chip.engine[i].read_pending
      -> (!isundefined(chip.calendar[i][chip.engine[i].ptr_slot])
          & chip.calendar[i][chip.engine[i].ptr_slot] = chip.engine[i].ptr)
  end;

invariant "a finished TX reset leaves its link empty"
  forall i: link_t do
    chip.engine[i].state = WALK_DONE
      -> (!chip.engine[i].read_pending & !chip.engine[i].answer_pending
          & !ReadsInFlight(i) & !HoldsLinkMessage(chip.i4, i)
          & forall s: slot_t do isundefined(chip.calendar[i][s]) end)
  end;

liveness "every pointer can return to the free list"
  CHECK_LIVENESS = 0 | forall p: ptr_t do chip.free[p] end;

liveness "every TX reset walk can end"
  CHECK_LIVENESS = 0
  | forall i: link_t do !chip.engine[i].reset | chip.engine[i].state = WALK_DONE end;
