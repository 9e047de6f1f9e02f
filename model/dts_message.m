-- DTS message protocol

const
  MESSAGES: 2;
  LANES: 2;
  TAGS_PER_LANE: 2;
  ORDER_DEPTH: 2;
  WRITEBACK_DEPTH: 2;
  RECORD_BUFFER_DEPTH: 1;
  LENGTH: 2;
  CLASS_0_QUANTUM: 2;
  CLASS_1_QUANTUM: 1;
  THRESHOLD: 2;
  BUILDER_ENTRIES: 2;

type
  message_id: scalarset(MESSAGES);
  lane_id: scalarset(LANES);
  slot_id: 0..TAGS_PER_LANE - 1;
  class_id: 0..1;
  position: 0..LENGTH;
  unit_index: 0..LENGTH - 1;
  credit_count: 0..BUILDER_ENTRIES;
  writeback_index: 0..WRITEBACK_DEPTH - 1;
  record_index: 0..RECORD_BUFFER_DEPTH - 1;
  order_index: 0..ORDER_DEPTH - 1;

  message_state: record
    active: boolean;
    in_flight: boolean;
    class: class_id;
  end;

  quantum: record
    message: message_id;
    next: position;
    last: position;
    corrupt: boolean;
  end;

  lane_state: record
    current: quantum;
    waiting: quantum;
    issue: slot_id;
    drain: slot_id;
    in_use: 0..TAGS_PER_LANE;
  end;

  read_record: record
    message: message_id;
    unit: unit_index;
    last_of_quantum: boolean;
    last_of_message: boolean;
    no_read: boolean;
  end;

  buffered_record: record
    lane: lane_id;
    slot: slot_id;
    content: read_record;
  end;

  writeback: record
    message: message_id;
    context: position;
  end;

  granted_quantum: record
    lane: lane_id;
    message: message_id;
  end;

var
  -- scheduler
  messages: array [message_id] of message_state;
  last_granted: array [class_id] of message_id;

  -- context bank and its writeback queue
  bank: array [message_id] of position;
  writebacks: array [writeback_index] of writeback;
  writeback_count: 0..WRITEBACK_DEPTH;

  -- lanes and tags
  lanes: array [lane_id] of lane_state;
  arrived: array [lane_id] of array [slot_id] of boolean;

  -- read records and their write buffer
  records: array [lane_id] of array [slot_id] of read_record;
  record_buffer: array [record_index] of buffered_record;
  record_count: 0..RECORD_BUFFER_DEPTH;

  -- aligner order queue
  order: array [order_index] of granted_quantum;
  order_count: 0..ORDER_DEPTH;

  -- payload credits
  credits: credit_count;
  stall: boolean;

  -- environment
  outstanding: array [lane_id] of array [slot_id] of boolean;
  builder_owed: credit_count;
  upset: boolean;

  -- reference for the checks
  owner: array [lane_id] of array [slot_id] of message_id;
  expected: array [message_id] of position;

function quantum_size(class: class_id): position;
begin
  if class = 1 then
    return CLASS_1_QUANTUM;
  end;
  return CLASS_0_QUANTUM;
end;

function holds(lane: lane_id; message: message_id): boolean;
begin
  return (!isundefined(lanes[lane].current.message) & lanes[lane].current.message = message)
       | (!isundefined(lanes[lane].waiting.message) & lanes[lane].waiting.message = message);
end;

function ready(message: message_id): boolean;
begin
  return messages[message].active & !messages[message].in_flight;
end;

-- Choose class 1 first, then the message after the last granted one. With
-- two messages that is the other message whenever both are ready.
function chosen(message: message_id): boolean;
var class: class_id;
begin
  if !ready(message) then
    return false;
  end;
  class := messages[message].class;
  if class = 0 & exists other: message_id do ready(other) & messages[other].class = 1 end then
    return false;
  end;
  if isundefined(last_granted[class]) | last_granted[class] != message then
    return true;
  end;
  return !exists other: message_id do other != message & ready(other) & messages[other].class = class end;
end;

-- Return the newest context of a message, queued writebacks first
function newest_context(message: message_id): position;
var context: position;
begin
  context := bank[message];
  for i: writeback_index do
    if i < writeback_count then
      if writebacks[i].message = message then
        context := writebacks[i].context;
      end;
    end;
  end;
  return context;
end;

procedure push_writeback(message: message_id; context: position);
begin
  assert writeback_count < WRITEBACK_DEPTH "writeback queue overflow";
  writebacks[writeback_count].message := message;
  writebacks[writeback_count].context := context;
  writeback_count := writeback_count + 1;
end;

procedure push_record(lane: lane_id; content: read_record);
var slot: slot_id;
begin
  slot := lanes[lane].issue;
  assert isundefined(owner[lane][slot]) "tag reused while owned";
  owner[lane][slot] := content.message;
  lanes[lane].issue := (slot + 1) % TAGS_PER_LANE;
  lanes[lane].in_use := lanes[lane].in_use + 1;

  assert record_count < RECORD_BUFFER_DEPTH "record buffer overflow";
  record_buffer[record_count].lane := lane;
  record_buffer[record_count].slot := slot;
  record_buffer[record_count].content := content;
  record_count := record_count + 1;
end;

function record_buffered(lane: lane_id; slot: slot_id): boolean;
begin
  for i: record_index do
    if i < record_count then
      if record_buffer[i].lane = lane & record_buffer[i].slot = slot then
        return true;
      end;
    end;
  end;
  return false;
end;

startstate
begin
  for m: message_id do
    messages[m].active := false;
    messages[m].in_flight := false;
    undefine messages[m].class;
    bank[m] := LENGTH;
    expected[m] := 0;
  end;
  undefine last_granted;
  undefine writebacks;
  writeback_count := 0;

  for l: lane_id do
    undefine lanes[l].current;
    undefine lanes[l].waiting;
    lanes[l].issue := 0;
    lanes[l].drain := 0;
    lanes[l].in_use := 0;
    for s: slot_id do
      arrived[l][s] := false;
      outstanding[l][s] := false;
    end;
  end;
  undefine owner;
  undefine records;
  undefine record_buffer;
  record_count := 0;

  undefine order;
  order_count := 0;

  credits := 0;
  stall := true;
  builder_owed := BUILDER_ENTRIES;
  upset := false;
end;

-- Commands

-- Send the initial context through the writeback queue, behind any queued
-- writeback of the same message, and set the message active as it enters.
-- The command port stalls while the queue is full.
ruleset m: message_id; c: class_id do
  rule "start"
    messages[m].active | writeback_count < WRITEBACK_DEPTH
  ==>
  begin
    -- Drop a start on an active message
    if !messages[m].active then
      push_writeback(m, 0);
      messages[m].active := true;
      messages[m].class := c;
    end;
  end;
end;

-- Scheduler grant

ruleset m: message_id; l: lane_id; corrupt: boolean do
  rule "grant"
    chosen(m) & order_count < ORDER_DEPTH & isundefined(lanes[l].waiting.message)
    & !(corrupt & upset)
  ==>
  var granted: quantum;
  begin
    last_granted[messages[m].class] := m;
    messages[m].in_flight := true;

    -- Load the context through the bypass
    granted.message := m;
    granted.next := newest_context(m);
    assert granted.next < LENGTH "granted a message with no bytes left";
    granted.last := granted.next + quantum_size(messages[m].class);
    if granted.last > LENGTH then
      granted.last := LENGTH;
    end;

    -- Make at most one context a run uncorrectable
    granted.corrupt := corrupt;
    if corrupt then
      upset := true;
    end;

    if isundefined(lanes[l].current.message) then
      lanes[l].current := granted;
    else
      lanes[l].waiting := granted;
    end;

    -- Queue the quantum in grant order
    order[order_count].lane := l;
    order[order_count].message := m;
    order_count := order_count + 1;
  end;
end;

-- Lane read issue and writeback

ruleset l: lane_id do
  rule "issue read"
    !isundefined(lanes[l].current.message)
    & !lanes[l].current.corrupt
    & lanes[l].current.next < lanes[l].current.last
    & lanes[l].in_use < TAGS_PER_LANE
    & record_count < RECORD_BUFFER_DEPTH
  ==>
  var content: read_record;
  begin
    outstanding[l][lanes[l].issue] := true;
    content.message := lanes[l].current.message;
    content.unit := lanes[l].current.next;
    content.last_of_quantum := lanes[l].current.next + 1 = lanes[l].current.last;
    content.last_of_message := lanes[l].current.next + 1 = LENGTH;
    content.no_read := false;
    push_record(l, content);
    lanes[l].current.next := lanes[l].current.next + 1;
  end;

  rule "write no-read record"
    !isundefined(lanes[l].current.message)
    & lanes[l].current.corrupt
    & lanes[l].current.next < lanes[l].current.last
    & lanes[l].in_use < TAGS_PER_LANE
    & record_count < RECORD_BUFFER_DEPTH
  ==>
  var content: read_record;
  begin
    arrived[l][lanes[l].issue] := true;
    content.message := lanes[l].current.message;
    undefine content.unit;
    content.last_of_quantum := true;
    content.last_of_message := true;
    content.no_read := true;
    push_record(l, content);
    lanes[l].current.next := lanes[l].current.last;
  end;

  rule "write back context"
    !isundefined(lanes[l].current.message)
    & lanes[l].current.next = lanes[l].current.last
    & writeback_count < WRITEBACK_DEPTH
  ==>
  var m: message_id;
      context: position;
  begin
    m := lanes[l].current.message;
    context := lanes[l].current.last;
    if lanes[l].current.corrupt then
      context := LENGTH;
    end;
    push_writeback(m, context);
    messages[m].in_flight := false;

    -- Retire a finished message
    if context = LENGTH then
      messages[m].active := false;
      undefine messages[m].class;
    end;

    lanes[l].current := lanes[l].waiting;
    undefine lanes[l].waiting;
  end;
end;

-- Context bank write

rule "bank write"
  writeback_count > 0
==>
begin
  bank[writebacks[0].message] := writebacks[0].context;
  for i: writeback_index do
    if i < WRITEBACK_DEPTH - 1 then
      writebacks[i] := writebacks[i + 1];
    end;
  end;
  undefine writebacks[WRITEBACK_DEPTH - 1];
  writeback_count := writeback_count - 1;
end;

-- Record bank write

rule "record write"
  record_count > 0
==>
begin
  records[record_buffer[0].lane][record_buffer[0].slot] := record_buffer[0].content;
  for i: record_index do
    if i < RECORD_BUFFER_DEPTH - 1 then
      record_buffer[i] := record_buffer[i + 1];
    end;
  end;
  undefine record_buffer[RECORD_BUFFER_DEPTH - 1];
  record_count := record_count - 1;
end;

-- Host completions

ruleset l: lane_id; s: slot_id do
  rule "completion"
    outstanding[l][s]
  ==>
  begin
    assert !isundefined(owner[l][s]) & !arrived[l][s] "completion for a tag not outstanding";
    outstanding[l][s] := false;
    arrived[l][s] := true;
  end;
end;

-- Aligner drain and payload

-- Wait while the head tag's record is still in the write buffer, because
-- the drain reads the record bank and the buffer does not forward.
rule "drain"
  order_count > 0 & !stall
  & arrived[order[0].lane][lanes[order[0].lane].drain]
  & !record_buffered(order[0].lane, lanes[order[0].lane].drain)
==>
var l: lane_id;
    s: slot_id;
    beat: read_record;
    m: message_id;
begin
  l := order[0].lane;
  s := lanes[l].drain;
  assert !outstanding[l][s] "drain of a tag not yet arrived";
  assert !isundefined(records[l][s].message) "drain of a tag whose record is not yet written";
  beat := records[l][s];
  m := beat.message;
  assert m = order[0].message "quantum out of grant order";

  -- Send the beat on credit
  assert credits >= THRESHOLD "beat without credit";
  credits := credits - 1;
  stall := credits < THRESHOLD;
  builder_owed := builder_owed + 1;

  -- Check payload bytes
  if beat.no_read then
    expected[m] := 0;
  else
    assert beat.unit = expected[m] "payload byte out of order";
    expected[m] := expected[m] + 1;
    if beat.last_of_message then
      assert expected[m] = LENGTH "message ended early";
      expected[m] := 0;
    end;
  end;

  -- Free the tag
  arrived[l][s] := false;
  undefine owner[l][s];
  undefine records[l][s];
  lanes[l].drain := (s + 1) % TAGS_PER_LANE;
  lanes[l].in_use := lanes[l].in_use - 1;

  -- Restart the tag pointers of an empty lane at slot 0. No slot is in use
  -- then, so this only merges states that differ in the slot names.
  if lanes[l].in_use = 0 then
    lanes[l].issue := 0;
    lanes[l].drain := 0;
  end;

  -- Retire the head quantum at its last tag
  if beat.last_of_quantum then
    for i: order_index do
      if i < ORDER_DEPTH - 1 then
        order[i] := order[i + 1];
      end;
    end;
    undefine order[ORDER_DEPTH - 1];
    order_count := order_count - 1;
  end;
end;

-- Packet builder

rule "builder returns credit"
  builder_owed > 0
==>
begin
  builder_owed := builder_owed - 1;
  credits := credits + 1;
  stall := credits < THRESHOLD;
end;

-- Properties

invariant "message in at most one lane"
  forall m: message_id do
    (exists l: lane_id do holds(l, m) end) = messages[m].in_flight
    & forall a: lane_id do forall b: lane_id do
        a != b -> !(holds(a, m) & holds(b, m))
      end end
  end;

invariant "outstanding tag has an owner"
  forall l: lane_id do forall s: slot_id do
    outstanding[l][s] -> !isundefined(owner[l][s])
  end end;

liveness "started messages end"
  order_count = 0 & writeback_count = 0
  & forall m: message_id do !messages[m].active end;
