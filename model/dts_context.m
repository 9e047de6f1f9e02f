-- DTS context load and writeback pipeline

const
  MESSAGES: 3;
  LANES: 2;
  DEPTH: 2;
  REGRANT_CYCLES: 5;

type
  message_id: 0..MESSAGES - 1;
  message_input: 0..MESSAGES;
  lane_id: 0..LANES - 1;
  queue_index: 0..DEPTH - 1;
  flip_count: 0..2;

  -- A context is its version relative to the newest one of its message
  -- (stale or not) and the number of bits flipped in its codeword.
  context: record
    message: message_id;
    stale: boolean;
    flips: flip_count;
  end;

  slot: record
    message: message_id;
    corrupt: boolean;
  end;

  load: record
    message: message_id;
    lane: lane_id;
    data: context;
  end;

  lane_state: record
    current: slot;
    waiting: slot;
    ending: boolean;
    finished: boolean;
  end;

  -- lane end-of-quantum input
  lane_event: enum { CONTINUES, ENDS, FINISHES };

var
  -- scheduler
  active: array [message_id] of boolean;
  in_flight: array [message_id] of boolean;

  -- load pipeline
  grant: load;
  read: load;

  -- context bank and writeback queue
  bank: array [message_id] of context;
  queue: array [queue_index] of context;
  queue_count: 0..DEPTH;

  -- lanes
  lanes: array [lane_id] of lane_state;

  -- error injection
  armed: flip_count;
  injected: boolean;

  -- reference for the checks
  newest_flips: array [message_id] of flip_count;
  gap: array [message_id] of 0..REGRANT_CYCLES;

function holds(lane: lane_id; message: message_id): boolean;
begin
  return (!isundefined(lanes[lane].current.message) & lanes[lane].current.message = message)
       | (!isundefined(lanes[lane].waiting.message) & lanes[lane].waiting.message = message);
end;

function running(lane: lane_id; message: message_id): boolean;
begin
  return !isundefined(lanes[lane].current.message)
       & lanes[lane].current.message = message & !lanes[lane].ending;
end;

-- A message waiting in a next slot, or whose writeback is held, is delayed
-- by another request.
function delayed(lane: lane_id; message: message_id): boolean;
begin
  return (!isundefined(lanes[lane].waiting.message) & lanes[lane].waiting.message = message)
       | (!isundefined(lanes[lane].current.message)
          & lanes[lane].current.message = message & lanes[lane].ending);
end;

function ready(message: message_id): boolean;
begin
  return active[message] & !in_flight[message];
end;

-- Count a context on its way from the grant as held by its lane, so that
-- a lane is never sent more contexts than its two slots take.
function eligible(lane: lane_id): boolean;
var held: 0..4;
begin
  held := 0;
  if !isundefined(lanes[lane].current.message) then
    held := held + 1;
  end;
  if !isundefined(lanes[lane].waiting.message) then
    held := held + 1;
  end;
  if !isundefined(grant.message) then
    if grant.lane = lane then
      held := held + 1;
    end;
  end;
  if !isundefined(read.message) then
    if read.lane = lane then
      held := held + 1;
    end;
  end;
  return held < 2;
end;

procedure age(message: message_id);
begin
  bank[message].stale := true;
  for i: queue_index do
    if i < queue_count then
      if queue[i].message = message then
        queue[i].stale := true;
      end;
    end;
  end;
end;

-- Flip the armed bits in the first row queued, at the encoder output
procedure push(message: message_id; flips: flip_count);
begin
  assert queue_count < DEPTH "writeback queue overflow";
  age(message);
  queue[queue_count].message := message;
  queue[queue_count].stale := false;
  queue[queue_count].flips := flips;
  queue_count := queue_count + 1;
  newest_flips[message] := flips;
end;

procedure pop();
begin
  for i: queue_index do
    if i < DEPTH - 1 then
      queue[i] := queue[i + 1];
    end;
  end;
  undefine queue[DEPTH - 1];
  queue_count := queue_count - 1;
end;

-- Take the newest queued writeback of the message in place of the bank data
function bypass(message: message_id; data: context): context;
var result: context;
begin
  result := data;
  for i: queue_index do
    if i < queue_count then
      if queue[i].message = message then
        result := queue[i];
      end;
    end;
  end;
  return result;
end;

procedure step(start: message_input; event_0: lane_event; event_1: lane_event;
               hold: boolean; granted: message_input; target: lane_id; arm: flip_count);
var next_grant: load;
    next_read: load;
    loaded: context;
    events: array [lane_id] of lane_event;
begin
  events[0] := event_0;
  events[1] := event_1;

  -- Stage 2: correct and register into the lane
  if !isundefined(read.message) then
    loaded := bypass(read.message, read.data);
    assert !loaded.stale "load missed the newest context";
    assert loaded.flips = newest_flips[read.message] "load saw another codeword than the encoder wrote";
  end;

  -- Stage 1: read the bank, reads first
  undefine next_read;
  if !isundefined(grant.message) then
    next_read := grant;
    next_read.data := bank[grant.message];
  elsif queue_count > 0 then
    bank[queue[0].message] := queue[0];
    pop();
  end;

  -- Stage 0: grant
  undefine next_grant;
  if granted != MESSAGES & !hold then
    next_grant.message := granted;
    next_grant.lane := target;
    in_flight[granted] := true;
  end;

  -- Stop timing a regrant that another request delays
  for m: message_id do
    if !isundefined(gap[m]) & ready(m) & granted != m then
      undefine gap[m];
    end;
  end;

  -- Lanes end quanta
  for l: lane_id do
    if !isundefined(lanes[l].current.message) & !lanes[l].ending & events[l] != CONTINUES then
      lanes[l].ending := true;
      lanes[l].finished := events[l] = FINISHES | lanes[l].current.corrupt;
      if !lanes[l].finished then
        gap[lanes[l].current.message] := 0;
      end;
    end;
  end;

  -- Queue the writebacks in lane order
  for l: lane_id do
    if lanes[l].ending & queue_count < DEPTH then
      alias m: lanes[l].current.message do
        push(m, armed);
        armed := 0;
        in_flight[m] := false;
        if lanes[l].finished then
          active[m] := false;
        end;
      end;
      lanes[l].current := lanes[l].waiting;
      undefine lanes[l].waiting;
      lanes[l].ending := false;
      lanes[l].finished := false;
    end;
  end;

  -- Queue the initial context of a start behind them
  if start != MESSAGES then
    if !active[start] & queue_count < DEPTH then
      push(start, armed);
      armed := 0;
      active[start] := true;
    end;
  end;

  -- Register the corrected context
  if !isundefined(read.message) then
    alias l: read.lane do
      if isundefined(lanes[l].current.message) then
        lanes[l].current.message := read.message;
        lanes[l].current.corrupt := loaded.flips = 2;
      else
        assert isundefined(lanes[l].waiting.message) "load into a full lane";
        lanes[l].waiting.message := read.message;
        lanes[l].waiting.corrupt := loaded.flips = 2;
      end;
    end;
  end;

  -- Arm the injection once
  if arm != 0 then
    armed := arm;
    injected := true;
  end;

  grant := next_grant;
  read := next_read;

  -- Time the regrant of a message written back with bytes left
  for m: message_id do
    if !isundefined(gap[m]) then
      if exists l: lane_id do delayed(l, m) end then
        undefine gap[m];
      elsif exists l: lane_id do running(l, m) end then
        assert gap[m] < REGRANT_CYCLES "message regranted late";
        undefine gap[m];
      else
        gap[m] := gap[m] + 1;
        assert gap[m] < REGRANT_CYCLES "message regranted late";
      end;
    end;
  end;
end;

startstate
begin
  for m: message_id do
    active[m] := false;
    in_flight[m] := false;
    bank[m].message := m;
    bank[m].stale := true;
    bank[m].flips := 0;
    newest_flips[m] := 0;
    undefine gap[m];
  end;
  undefine grant;
  undefine read;
  undefine queue;
  queue_count := 0;
  for l: lane_id do
    undefine lanes[l].current;
    undefine lanes[l].waiting;
    lanes[l].ending := false;
    lanes[l].finished := false;
  end;
  armed := 0;
  injected := false;
end;

-- One rule a clock cycle. Its parameters are the inputs of the cycle, and
-- hold stands for a full order queue, the only stated stall of the grant.
ruleset start: message_input; event_0: lane_event; event_1: lane_event;
        hold: boolean; granted: message_input; target: lane_id; arm: flip_count do
  rule "cycle"
    (start = MESSAGES | !active[start])
    & (event_0 = CONTINUES | (!isundefined(lanes[0].current.message) & !lanes[0].ending))
    & (event_1 = CONTINUES | (!isundefined(lanes[1].current.message) & !lanes[1].ending))
    & (granted = MESSAGES | (ready(granted) & eligible(target) & !hold))
    & (granted != MESSAGES | target = 0)
    & (granted != MESSAGES | hold | !exists m: message_id do ready(m) end
       | !exists l: lane_id do eligible(l) end)
    & (arm = 0 | !injected)
  ==>
  begin
    step(start, event_0, event_1, hold, granted, target, arm);
  end;
end;

function copies(message: message_id): 0..LANES + 2;
var count: 0..LANES + 2;
begin
  count := 0;
  for l: lane_id do
    if holds(l, message) then
      count := count + 1;
    end;
  end;
  if !isundefined(grant.message) then
    if grant.message = message then
      count := count + 1;
    end;
  end;
  if !isundefined(read.message) then
    if read.message = message then
      count := count + 1;
    end;
  end;
  return count;
end;

invariant "message loaded at most once"
  forall m: message_id do
    copies(m) <= 1 & (copies(m) = 1) = in_flight[m]
  end;

liveness "queues drain"
  queue_count = 0 & isundefined(grant.message) & isundefined(read.message)
  & forall l: lane_id do !lanes[l].ending end;
