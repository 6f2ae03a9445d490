-- Receive window of one bank context, at message level

const
  SLOTS : 4;
  SEQUENCE_SPACE : 16;
  HALF_SPACE : 8;
  TOP_SEQUENCE : 4;
  SEGMENTS : 3;
  FIRST_QUOTA : 3;
  OTHER_QUOTA : 2;
  QUEUE_DEPTH : 2;
  PACKET_LIMIT : 2;
  SENDS : 4;
  LANES : 2;

  -- Fixes for the faults that this model found in the reassembly rules.
  -- Set one to false to get its counterexample back.
  COMMIT_CHECKS_WINDOW : true;
  ANCHOR_KILLS_FRAGMENTS : true;
  RETIRE_NEEDS_TWO_ENTRIES : true;
  QUOTA_RELEASED_WHEN_EMPTY : true;

  -- The far end never sends a copy of a fragment later than one reassembly
  -- timeout after the fragment itself.
  COPIES_WITHIN_TIMEOUT : true;

type
  sequence_t : 0..SEQUENCE_SPACE-1;
  source_t : 0..TOP_SEQUENCE;
  source_next_t : 0..TOP_SEQUENCE+1;
  slot_t : 0..SLOTS-1;
  segment_t : scalarset(SEGMENTS);
  lane_t : scalarset(LANES);
  generation_t : 0..3;
  epoch_t : 0..1;
  count_t : 0..SEGMENTS;
  queue_t : 0..QUEUE_DEPTH;
  queue_index_t : 0..QUEUE_DEPTH-1;
  chain_t : 0..PACKET_LIMIT;
  step_t : 0..PACKET_LIMIT+1;
  sends_t : 0..SENDS;

  owner_t : enum { FREE, WRITING, STORED, RETIRED, OTHER };
  phase_t : enum { IDLE, ARRIVING, WAITING, TAKEN };
  skip_t : enum { NO_SKIP, BEYOND, TIMEOUT, CLOSE };
  config_t : enum { CONFIG_IDLE, FLUSHING, DISABLING, DISABLED, SET_UP };

  segment_record : record
    owner : owner_t;
    epoch : epoch_t;
    sequence : source_t;
    start_flag : boolean;
    end_flag : boolean;
    link : segment_t;
  end;

  fragment_record : record
    phase : phase_t;
    epoch : epoch_t;
    sequence : source_t;
    start_flag : boolean;
    end_flag : boolean;
    generation : generation_t;
    segment : segment_t;
    killed : boolean;
  end;

  context_record : record
    enabled : boolean;
    generation : generation_t;
    quota : count_t;
    quota_held : boolean;
    count : count_t;
    expected : sequence_t;
    full : array[slot_t] of boolean;
    pointer : array[slot_t] of segment_t;
    anchor : boolean;
    skip : skip_t;
    skip_until : sequence_t;
    close_left : 0..SLOTS;
    open : boolean;
    loss : boolean;
    first : segment_t;
    last : segment_t;
    segments : chain_t;
  end;

  completion_record : record
    first : segment_t;
    segments : chain_t;
    loss : boolean;
  end;

  source_record : record
    epoch : epoch_t;
    next : source_next_t;
    filled : 0..PACKET_LIMIT;
    end_flag : array[source_t] of boolean;
    dead_below : source_next_t;
    fresh_from : source_next_t;
  end;

var
  segment : array[segment_t] of segment_record;
  free_count : count_t;
  lane : array[lane_t] of fragment_record;
  context : context_record;
  queue : array[queue_index_t] of completion_record;
  queue_count : queue_t;
  other_quota : count_t;
  other_count : count_t;
  other_takes_left : count_t;
  config : config_t;
  map_generation : generation_t;
  commands_left : 0..1;
  sends_left : sends_t;
  source : source_record;
  delivered_epoch : epoch_t;
  delivered_sequence : source_t;

-- Window arithmetic

function distance(sequence : source_t) : sequence_t;
begin
  return (sequence + SEQUENCE_SPACE - context.expected) % SEQUENCE_SPACE;
end;

function slot_of(sequence : sequence_t) : slot_t;
begin
  return sequence % SLOTS;
end;

function bitmap_empty() : boolean;
begin
  return forall k : slot_t do !context.full[k] end;
end;

function holds_anything() : boolean;
begin
  return !bitmap_empty() | context.open;
end;

function port_stalled(requester : lane_t) : boolean;
begin
  return exists l : lane_t do l != requester & lane[l].phase = WAITING end;
end;

function header_waiting() : boolean;
begin
  return exists l : lane_t do lane[l].phase = WAITING end;
end;

function queue_room() : boolean;
begin
  if RETIRE_NEEDS_TWO_ENTRIES then
    return queue_count + 2 <= QUEUE_DEPTH;
  else
    return queue_count < QUEUE_DEPTH;
  end;
end;

function source_start(sequence : source_t) : boolean;
begin
  return sequence = 0 | source.end_flag[sequence - 1];
end;

-- Segment pool

procedure release(s : segment_t);
begin
  assert segment[s].owner != FREE "segment freed twice";
  undefine segment[s];
  segment[s].owner := FREE;
  free_count := free_count + 1;
end;

procedure release_context_segment(s : segment_t);
begin
  release(s);
  assert context.count > 0 "context segment count underflow";
  context.count := context.count - 1;
end;

-- Delivery check
-- A record is whole when it runs from a start fragment to an end fragment
-- with consecutive sequence numbers and no packet boundary inside.

procedure check_record(first : segment_t; segments : chain_t; loss : boolean);
var
  s : segment_t;
  following : segment_t;
  whole : boolean;
  step : step_t;
begin
  s := first;
  whole := segment[s].start_flag;
  if segment[s].epoch = delivered_epoch & !isundefined(delivered_sequence) then
    assert segment[s].sequence > delivered_sequence "record out of sequence order";
  end;
  assert segment[s].epoch >= delivered_epoch "record of an old epoch after a new one";

  step := 1;
  while step < segments do
    following := segment[s].link;
    assert segment[following].epoch = segment[s].epoch "record mixes epochs";
    assert segment[following].sequence > segment[s].sequence "fragments out of order in a record";
    if segment[following].sequence != segment[s].sequence + 1
       | segment[following].start_flag
       | segment[s].end_flag then
      whole := false;
    end;
    s := following;
    step := step + 1;
  end;
  assert s = context.last "record chain does not end at the last segment";
  whole := whole & segment[s].end_flag;
  assert loss = !whole "loss flag does not match the fragments delivered";

  delivered_epoch := segment[s].epoch;
  delivered_sequence := segment[s].sequence;
end;

-- Completion queue

procedure complete_packet(loss : boolean);
begin
  assert context.open "completion without an open packet";
  assert queue_count < QUEUE_DEPTH "completion queue overflow";
  check_record(context.first, context.segments, loss);
  queue[queue_count].first := context.first;
  queue[queue_count].segments := context.segments;
  queue[queue_count].loss := loss;
  queue_count := queue_count + 1;
  context.open := false;
  undefine context.loss;
  undefine context.first;
  undefine context.last;
  undefine context.segments;
end;

-- Retire scan

procedure progress();
begin
  source.fresh_from := source.next;
end;

procedure retire_slot();
var
  k : slot_t;
  s : segment_t;
begin
  k := slot_of(context.expected);
  s := context.pointer[k];

  if segment[s].start_flag then
    if context.open then
      complete_packet(true);
    end;
    context.open := true;
    context.loss := false;
    context.first := s;
    context.segments := 1;
  elsif context.open then
    segment[context.last].link := s;
    context.segments := context.segments + 1;
  else
    context.open := true;
    context.loss := true;
    context.first := s;
    context.segments := 1;
  end;
  context.last := s;
  segment[s].owner := RETIRED;

  if segment[s].end_flag then
    complete_packet(context.loss);
  elsif context.segments = PACKET_LIMIT then
    complete_packet(true);
  end;

  context.full[k] := false;
  undefine context.pointer[k];
  progress();
end;

procedure kill_taken_fragments();
begin
  for l : lane_t do
    if lane[l].phase = TAKEN then
      lane[l].killed := true;
    end;
  end;
end;

procedure set_anchor();
begin
  context.anchor := true;
  if ANCHOR_KILLS_FRAGMENTS then
    kill_taken_fragments();
  end;
end;

procedure finish_close();
begin
  if context.open then
    complete_packet(true);
  end;
  set_anchor();
  context.skip := NO_SKIP;
  undefine context.close_left;
  if config = DISABLING then
    context.enabled := false;
  end;

  -- A flush or disable makes the context anchor on whatever comes next,
  -- even an old copy, so the order promise starts again here.
  if config = FLUSHING | config = DISABLING then
    undefine delivered_sequence;
  end;
end;

procedure start_close();
begin
  context.skip := CLOSE;
  context.close_left := SLOTS;
  undefine context.skip_until;
end;

rule "retire scan"
  (context.full[slot_of(context.expected)] | context.skip != NO_SKIP)
  & queue_room()
==>
begin
  if context.full[slot_of(context.expected)] then
    retire_slot();
  elsif context.open then
    context.loss := true;
  end;
  context.expected := (context.expected + 1) % SEQUENCE_SPACE;

  switch context.skip
  case BEYOND:
    if context.expected = context.skip_until then
      context.skip := NO_SKIP;
      undefine context.skip_until;
    end;
  case TIMEOUT:
    if context.full[slot_of(context.expected)] then
      context.skip := NO_SKIP;
    end;
  case CLOSE:
    context.close_left := context.close_left - 1;
    if context.close_left = 0 then
      finish_close();
    end;
  else
  end;
end;

-- Reassembly timeout
-- A timeout only makes sense while nothing can retire, so slot E is empty.

rule "reassembly timeout"
  context.skip = NO_SKIP
  & holds_anything()
  & !context.full[slot_of(context.expected)]
  & queue_room()
  & !(COPIES_WITHIN_TIMEOUT
      & exists l : lane_t do
          lane[l].phase != IDLE
          & lane[l].epoch = source.epoch
          & lane[l].sequence < source.fresh_from
        end)
==>
begin
  if bitmap_empty() then
    complete_packet(true);
    set_anchor();
  else
    context.skip := TIMEOUT;
  end;
  if COPIES_WITHIN_TIMEOUT then
    source.dead_below := source.fresh_from;
  end;
end;

-- Merger reads a packet and frees its segments

rule "merger read"
  queue_count > 0
==>
var
  s : segment_t;
  following : segment_t;
  step : step_t;
begin
  s := queue[0].first;
  step := 1;
  while step < queue[0].segments do
    following := segment[s].link;
    assert segment[s].owner = RETIRED "merger reads a segment that is not retired";
    release_context_segment(s);
    s := following;
    step := step + 1;
  end;
  assert segment[s].owner = RETIRED "merger reads a segment that is not retired";
  release_context_segment(s);

  for i : queue_index_t do
    if i + 1 < queue_count then
      queue[i] := queue[i + 1];
    end;
  end;
  queue_count := queue_count - 1;
  undefine queue[queue_count];
end;

-- Header check

function first_free() : segment_t;
var
  chosen : segment_t;
begin
  undefine chosen;
  for s : segment_t do
    if segment[s].owner = FREE then
      chosen := s;
    end;
  end;
  return chosen;
end;

procedure end_fragment(l : lane_t);
begin
  undefine lane[l];
  lane[l].phase := IDLE;
end;

procedure take_or_drop(l : lane_t; d : sequence_t);
var
  s : segment_t;
begin
  if (d = 0 & context.count < context.quota)
     | (d > 0 & context.count + 1 < context.quota) then
    assert free_count > 0 "context below its quota finds no free segment";
    s := first_free();
    segment[s].owner := WRITING;
    segment[s].epoch := lane[l].epoch;
    segment[s].sequence := lane[l].sequence;
    segment[s].start_flag := lane[l].start_flag;
    segment[s].end_flag := lane[l].end_flag;
    free_count := free_count - 1;
    context.count := context.count + 1;
    lane[l].segment := s;
    lane[l].killed := false;
    lane[l].phase := TAKEN;
  else
    end_fragment(l);
  end;
end;

ruleset l : lane_t do
  rule "header check"
    (lane[l].phase = ARRIVING
     | (lane[l].phase = WAITING & context.skip = NO_SKIP))
    & !port_stalled(l)
  ==>
  var
    d : sequence_t;
  begin
    if !context.enabled | lane[l].generation != context.generation then
      end_fragment(l);
    elsif context.skip = CLOSE then
      lane[l].phase := WAITING;
    elsif context.anchor then
      if holds_anything() then
        start_close();
        lane[l].phase := WAITING;
      else
        context.expected := lane[l].sequence;
        context.anchor := false;
        take_or_drop(l, 0);
      end;
    else
      d := distance(lane[l].sequence);
      if d >= HALF_SPACE then
        end_fragment(l);
      elsif d < SLOTS & context.full[slot_of(lane[l].sequence)] then
        end_fragment(l);
      elsif d >= SLOTS then
        context.skip := BEYOND;
        context.skip_until := (lane[l].sequence + SEQUENCE_SPACE - (SLOTS - 1)) % SEQUENCE_SPACE;
        lane[l].phase := WAITING;
      else
        take_or_drop(l, d);
      end;
    end;
  end;
end;

-- Commit at the last beat
-- A bad CRC and an abort both free the segment, so one rule covers them.

ruleset l : lane_t; crc_good : boolean do
  rule "last beat"
    lane[l].phase = TAKEN & !port_stalled(l)
  ==>
  var
    k : slot_t;
    s : segment_t;
    was_empty : boolean;
    commit : boolean;
  begin
    k := slot_of(lane[l].sequence);
    s := lane[l].segment;
    commit := crc_good
              & !lane[l].killed
              & lane[l].generation = context.generation
              & !context.full[k];
    if COMMIT_CHECKS_WINDOW then
      commit := commit & distance(lane[l].sequence) < SLOTS;
    end;

    if commit then
      was_empty := !holds_anything();
      context.full[k] := true;
      context.pointer[k] := s;
      segment[s].owner := STORED;
      if was_empty then
        progress();
      end;
    else
      release_context_segment(s);
    end;
    end_fragment(l);
  end;
end;

-- Far end and tunnel lookup
-- Fragments are numbered in order and packets are at most PACKET_LIMIT
-- fragments long. A fragment can be lost on the link, and any fragment not
-- yet dead can be sent again as a copy.

procedure number_fragment(end_flag : boolean);
begin
  source.end_flag[source.next] := end_flag;
  if end_flag then
    source.filled := 0;
  else
    source.filled := source.filled + 1;
  end;
  source.next := source.next + 1;
end;

procedure look_up(l : lane_t; sequence : source_t);
begin
  lane[l].phase := ARRIVING;
  lane[l].epoch := source.epoch;
  lane[l].sequence := sequence;
  lane[l].start_flag := source_start(sequence);
  lane[l].end_flag := source.end_flag[sequence];
  lane[l].generation := map_generation;
  sends_left := sends_left - 1;
end;

ruleset end_flag : boolean do
  rule "fragment lost on the link"
    source.next <= TOP_SEQUENCE
    & (end_flag | source.filled + 1 < PACKET_LIMIT)
  ==>
  begin
    number_fragment(end_flag);
  end;
end;

ruleset l : lane_t; end_flag : boolean do
  rule "send fragment"
    lane[l].phase = IDLE
    & sends_left > 0
    & source.next <= TOP_SEQUENCE
    & (end_flag | source.filled + 1 < PACKET_LIMIT)
  ==>
  var
    sequence : source_t;
  begin
    sequence := source.next;
    number_fragment(end_flag);
    look_up(l, sequence);
  end;
end;

ruleset l : lane_t; sequence : source_t do
  rule "send copy"
    lane[l].phase = IDLE
    & sends_left > 0
    & sequence < source.next
    & sequence >= source.dead_below
  ==>
  begin
    look_up(l, sequence);
  end;
end;

-- Rest of the bank
-- Another context is set up with the quota that a disable frees, and then
-- takes that many segments. It takes each only once, so that the state graph
-- has no cycle.

rule "other context takes a segment"
  other_count < other_quota & other_takes_left > 0
==>
var
  s : segment_t;
begin
  assert free_count > 0 "context below its quota finds no free segment";
  s := first_free();
  segment[s].owner := OTHER;
  free_count := free_count - 1;
  other_count := other_count + 1;
  other_takes_left := other_takes_left - 1;
end;

ruleset s : segment_t do
  rule "other context frees a segment"
    segment[s].owner = OTHER
  ==>
  begin
    release(s);
    other_count := other_count - 1;
  end;
end;

-- Context commands
-- A command enters the ingress pipeline between beats, so it waits behind
-- a waiting header.

rule "flush"
  config = CONFIG_IDLE & commands_left > 0 & context.enabled
  & context.skip != CLOSE & !header_waiting()
==>
begin
  start_close();
  kill_taken_fragments();
  commands_left := 0;
  config := FLUSHING;
end;

rule "flush done"
  config = FLUSHING & context.skip = NO_SKIP
==>
begin
  config := CONFIG_IDLE;
end;

rule "disable"
  config = CONFIG_IDLE & commands_left > 0 & context.enabled
  & context.skip != CLOSE & !header_waiting()
==>
begin
  start_close();
  kill_taken_fragments();
  commands_left := 0;
  config := DISABLING;
end;

rule "disable done"
  config = DISABLING & !context.enabled
  & (!QUOTA_RELEASED_WHEN_EMPTY | context.count = 0)
==>
begin
  context.quota_held := false;
  config := DISABLED;
end;

rule "other context set up with the freed quota"
  config = DISABLED & other_quota = 0
==>
begin
  other_quota := OTHER_QUOTA;
end;

rule "set up"
  config = DISABLED & !header_waiting()
==>
begin
  context.generation := context.generation + 1;
  context.enabled := true;
  context.anchor := true;
  context.quota := SEGMENTS - other_quota;
  context.quota_held := true;
  kill_taken_fragments();
  config := SET_UP;
end;

rule "map write"
  config = SET_UP
==>
begin
  map_generation := context.generation;
  undefine source;
  source.epoch := 1;
  source.next := 0;
  source.filled := 0;
  source.dead_below := 0;
  source.fresh_from := 0;
  config := CONFIG_IDLE;
end;

-- Initial state: the context is set up and anchoring, nothing in flight

startstate
begin
  for s : segment_t do
    undefine segment[s];
    segment[s].owner := FREE;
  end;
  free_count := SEGMENTS;

  for l : lane_t do
    undefine lane[l];
    lane[l].phase := IDLE;
  end;

  undefine context;
  context.enabled := true;
  context.generation := 1;
  context.quota := FIRST_QUOTA;
  context.quota_held := true;
  context.count := 0;
  context.expected := 0;
  for k : slot_t do
    context.full[k] := false;
  end;
  context.anchor := true;
  context.skip := NO_SKIP;
  context.open := false;

  undefine queue;
  queue_count := 0;
  other_quota := 0;
  other_count := 0;
  other_takes_left := OTHER_QUOTA;
  config := CONFIG_IDLE;
  map_generation := 1;
  commands_left := 1;
  sends_left := SENDS;

  undefine source;
  source.epoch := 0;
  source.next := 0;
  source.filled := 0;
  source.dead_below := 0;
  source.fresh_from := 0;

  delivered_epoch := 0;
  undefine delivered_sequence;
end;

-- Ownership

function references(s : segment_t) : 0..8;
var
  found : 0..8;
  t : segment_t;
  step : step_t;
begin
  found := 0;
  for l : lane_t do
    if lane[l].phase = TAKEN & lane[l].segment = s then
      found := found + 1;
    end;
  end;
  for k : slot_t do
    if context.full[k] & context.pointer[k] = s then
      found := found + 1;
    end;
  end;
  if context.open then
    t := context.first;
    step := 1;
    while step <= context.segments do
      if t = s then
        found := found + 1;
      end;
      if step < context.segments then
        t := segment[t].link;
      end;
      step := step + 1;
    end;
  end;
  for i : queue_index_t do
    if i < queue_count then
      t := queue[i].first;
      step := 1;
      while step <= queue[i].segments do
        if t = s then
          found := found + 1;
        end;
        if step < queue[i].segments then
          t := segment[t].link;
        end;
        step := step + 1;
      end;
    end;
  end;
  if segment[s].owner = OTHER then
    found := found + 1;
  end;
  return found;
end;

invariant "every segment is free or has exactly one owner"
  forall s : segment_t do
    references(s) = (segment[s].owner = FREE ? 0 : 1)
  end;

function free_segments() : count_t;
var
  found : count_t;
begin
  found := 0;
  for s : segment_t do
    if segment[s].owner = FREE then
      found := found + 1;
    end;
  end;
  return found;
end;

invariant "free count matches the pool"
  free_count = free_segments();

invariant "context count covers its segments"
  context.count + other_count + free_count = SEGMENTS;

-- Data and order

invariant "stored fragment sits in its own slot inside the window"
  forall k : slot_t do
    context.full[k]
    -> (slot_of(segment[context.pointer[k]].sequence) = k
        & distance(segment[context.pointer[k]].sequence) < SLOTS)
  end;

-- Deadlock and liveness

function drained() : boolean;
begin
  return !holds_anything()
         & queue_count = 0
         & context.skip = NO_SKIP
         & (forall l : lane_t do lane[l].phase = IDLE end);
end;

invariant "pool is whole once drained"
  (drained() & other_count = 0) -> free_count = SEGMENTS;

-- With no cycle in the state graph, a run that cannot go on ends in a
-- drained state exactly when no state is stuck. The rest rule keeps the
-- drained states from counting as stuck.

rule "rest"
  drained()
==>
begin
end;
