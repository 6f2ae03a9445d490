-- Ingress and context pipeline of one bank context, cycle by cycle

const
  SLOTS : 2;
  SEQUENCE_SPACE : 8;
  HALF_SPACE : 4;
  TOP_SEQUENCE : 3;
  SEGMENTS : 2;
  QUOTA : 2;
  QUEUE_DEPTH : 2;
  PACKET_LIMIT : 2;
  SENDS : 3;
  LANES : 2;

  -- Fixes for faults found in the reassembly rules. The first three come
  -- from the message model. Set one to false to get its counterexample back.
  COMMIT_CHECKS_WINDOW : true;
  ANCHOR_KILLS_FRAGMENTS : true;
  RETIRE_NEEDS_TWO_ENTRIES : true;
  RETIRE_WAITS_FOR_PIPELINE : true;

  -- A beat on the context does not wait for the one ahead of it. The check
  -- stage sees the write-back of the beats ahead of it in the check and
  -- write-back stages (forwarding), as if they had finished.
  WRITE_BACK_FORWARDED : true;

  -- The far end never sends a copy of a fragment later than one reassembly
  -- timeout after the fragment itself.
  COPIES_WITHIN_TIMEOUT : true;

  -- A last beat waits in the read stage while slot E is full, so the retire
  -- scan gets the context after the beats ahead of it have left.
  SCAN_NOT_STARVED : true;
  HEAD_WAIT_LIMIT : 2;

type
  sequence_t : 0..SEQUENCE_SPACE-1;
  source_t : 0..TOP_SEQUENCE;
  source_next_t : 0..TOP_SEQUENCE+1;
  slot_t : 0..SLOTS-1;
  segment_t : scalarset(SEGMENTS);
  lane_t : scalarset(LANES);
  count_t : 0..SEGMENTS;
  queue_t : 0..QUEUE_DEPTH;
  queue_index_t : 0..QUEUE_DEPTH-1;
  chain_t : 0..PACKET_LIMIT;
  step_t : 0..PACKET_LIMIT+1;
  sends_t : 0..SENDS;

  owner_t : enum { FREE, WRITING, STORED, RETIRED };
  beat_t : enum { EMPTY, HEADER, LAST, FLUSH };
  verdict_t : enum { DROP, TAKE, ANCHOR_TAKE, WAIT_BEYOND, WAIT_CLOSE, START_CLOSE, REREAD, COMMIT, COMMIT_HEAD,
                     REFUSE };
  offer_t : enum { NOTHING, HEADER_OFFERED, LAST_OFFERED };
  record_t : enum { NO_FRAGMENT, TAKEN, DROPPED };
  skip_t : enum { NO_SKIP, BEYOND, TIMEOUT, CLOSE };

  segment_record : record
    owner : owner_t;
    sequence : source_t;
    start_flag : boolean;
    end_flag : boolean;
    link : segment_t;
  end;

  fragment_record : record
    sequence : source_t;
    start_flag : boolean;
    end_flag : boolean;
  end;

  stage_record : record
    kind : beat_t;
    lane : lane_t;
    fragment : fragment_record;
    crc_good : boolean;
    verdict : verdict_t;
    distance : sequence_t;
  end;

  lane_record : record
    state : record_t;
    sequence : source_t;
    segment : segment_t;
    killed : boolean;
  end;

  source_lane_record : record
    offer : offer_t;
    fragment : fragment_record;
  end;

  context_record : record
    quota : count_t;
    count : count_t;
    expected : sequence_t;
    full : array[slot_t] of boolean;
    pointer : array[slot_t] of segment_t;
    anchor : boolean;
    skip : skip_t;
    skip_target : source_t;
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

var
  segment : array[segment_t] of segment_record;
  free_count : count_t;
  context : context_record;
  read_stage : stage_record;
  check_stage : stage_record;
  write_stage : stage_record;
  bank_lane : array[lane_t] of lane_record;
  queue : array[queue_index_t] of completion_record;
  queue_count : queue_t;

  source_lane : array[lane_t] of source_lane_record;
  source_next : source_next_t;
  source_filled : 0..PACKET_LIMIT;
  source_end : array[source_t] of boolean;
  dead_below : source_next_t;
  fresh_from : source_next_t;
  sends_left : sends_t;
  flushes_left : 0..1;
  delivered_sequence : source_t;
  skipped : 0..SEQUENCE_SPACE;
  head_held : 0..HEAD_WAIT_LIMIT;
  resting : boolean;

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

function queue_room() : boolean;
begin
  if RETIRE_NEEDS_TWO_ENTRIES then
    return queue_count + 2 <= QUEUE_DEPTH;
  else
    return queue_count < QUEUE_DEPTH;
  end;
end;

function retire_work() : boolean;
begin
  return context.full[slot_of(context.expected)] | context.skip != NO_SKIP;
end;

function header_waiting() : boolean;
begin
  return check_stage.kind = HEADER
         & (check_stage.verdict = WAIT_BEYOND
            | check_stage.verdict = WAIT_CLOSE
            | check_stage.verdict = START_CLOSE);
end;


-- Only a command stalls a beat, and a command waits for every beat ahead of
-- it. A last beat also waits while the header of its own lane is in the
-- check or write-back stage, because its lane record is written there. A last
-- beat waits while slot E is full, so that the retire scan is not kept off a
-- context that the lanes keep busy.

function later_beat_stalls() : boolean;
begin
  return (SCAN_NOT_STARVED
          & read_stage.kind = LAST
          & context.full[slot_of(context.expected)])
         | (read_stage.kind = FLUSH
          & (check_stage.kind != EMPTY | write_stage.kind != EMPTY))
         | (read_stage.kind != EMPTY
            & (check_stage.kind = FLUSH | write_stage.kind = FLUSH))
         | (read_stage.kind = LAST
            & ((check_stage.kind = HEADER & check_stage.lane = read_stage.lane)
               | (write_stage.kind = HEADER & write_stage.lane = read_stage.lane)));
end;

function check_holds() : boolean;
begin
  return header_waiting()
         | (check_stage.kind = HEADER & check_stage.verdict = REREAD);
end;

-- The retire scan and the timeout leave the context alone while one of its
-- beats is read, checked or written back. A waiting header and the beats
-- stalled behind it do not count, or the wait would never end.
function pipeline_busy() : boolean;
begin
  return RETIRE_WAITS_FOR_PIPELINE
         & ((read_stage.kind != EMPTY & !check_holds() & !later_beat_stalls())
            | (check_stage.kind != EMPTY & !header_waiting())
            | write_stage.kind != EMPTY);
end;

function last_in_pipeline() : boolean;
begin
  return (read_stage.kind = LAST & !check_holds() & !later_beat_stalls())
         | check_stage.kind = LAST
         | write_stage.kind = LAST;
end;

-- Segment pool

procedure release(s : segment_t);
begin
  assert segment[s].owner != FREE "segment freed twice";
  undefine segment[s];
  segment[s].owner := FREE;
  free_count := free_count + 1;
  assert context.count > 0 "context segment count underflow";
  context.count := context.count - 1;
end;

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
  if !isundefined(delivered_sequence) then
    assert segment[s].sequence > delivered_sequence "record out of sequence order";
  end;

  step := 1;
  while step < segments do
    following := segment[s].link;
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
  delivered_sequence := segment[s].sequence;
end;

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

-- Anchoring and closing

procedure kill_taken_fragments();
begin
  for l : lane_t do
    if bank_lane[l].state = TAKEN then
      bank_lane[l].killed := true;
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

procedure start_close();
begin
  context.skip := CLOSE;
  context.close_left := SLOTS;
  undefine context.skip_target;
  skipped := 0;
end;

-- Retire scan, one slot a cycle

procedure progress();
begin
  fresh_from := source_next;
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

procedure retire_step();
begin
  if context.full[slot_of(context.expected)] then
    retire_slot();
  elsif context.open then
    context.loss := true;
  end;
  context.expected := (context.expected + 1) % SEQUENCE_SPACE;

  -- A skip that runs past the whole sequence space never ends.
  if context.skip != NO_SKIP then
    assert skipped < SEQUENCE_SPACE "skip runs through the whole sequence space";
    skipped := skipped + 1;
  end;

  switch context.skip
  case BEYOND:
    if distance(context.skip_target) < SLOTS then
      context.skip := NO_SKIP;
      undefine context.skip_target;
    end;
  case TIMEOUT:
    if context.full[slot_of(context.expected)] then
      context.skip := NO_SKIP;
    end;
  case CLOSE:
    context.close_left := context.close_left - 1;
    if context.close_left = 0 then
      if context.open then
        complete_packet(true);
      end;
      set_anchor();
      context.skip := NO_SKIP;
      undefine context.close_left;
      undefine delivered_sequence;
    end;
  else
  end;
  if context.skip = NO_SKIP then
    skipped := 0;
  end;
end;

function stale_in_stage(stage : stage_record) : boolean;
begin
  return (stage.kind = HEADER | stage.kind = LAST)
         & stage.fragment.sequence < fresh_from;
end;

function timeout_allowed() : boolean;
begin
  return context.skip = NO_SKIP
         & holds_anything()
         & !context.full[slot_of(context.expected)]
         & queue_room()
         & !pipeline_busy()
         & !header_waiting()
         & !(COPIES_WITHIN_TIMEOUT
             & ((exists l : lane_t do
                   source_lane[l].offer != NOTHING
                   & source_lane[l].fragment.sequence < fresh_from
                 end)
                | (exists l : lane_t do
                     bank_lane[l].state != NO_FRAGMENT
                     & bank_lane[l].sequence < fresh_from
                   end)
                | stale_in_stage(read_stage)
                | stale_in_stage(check_stage)
                | stale_in_stage(write_stage)));
end;

procedure fire_timeout();
begin
  if bitmap_empty() then
    complete_packet(true);
    set_anchor();
  else
    context.skip := TIMEOUT;
    skipped := 0;
  end;
  if COPIES_WITHIN_TIMEOUT then
    dead_below := fresh_from;
  end;
end;

-- Read stage: header check and commit check against the context as it
-- stands at the start of the cycle

function header_verdict(sequence : source_t) : verdict_t;
var
  d : sequence_t;
begin
  if context.skip = CLOSE then
    return WAIT_CLOSE;
  elsif context.anchor then
    if holds_anything() then
      return START_CLOSE;
    elsif context.count < context.quota then
      return ANCHOR_TAKE;
    else
      return DROP;
    end;
  else
    d := distance(sequence);
    if d >= HALF_SPACE then
      return DROP;
    elsif d < SLOTS & context.full[slot_of(sequence)] then
      return DROP;
    elsif d >= SLOTS then
      return WAIT_BEYOND;
    elsif (d = 0 & context.count < context.quota)
          | (d > 0 & context.count + 1 < context.quota) then
      return TAKE;
    else
      return DROP;
    end;
  end;
end;

function last_verdict(sequence : source_t; end_flag : boolean) : verdict_t;
begin
  if context.full[slot_of(sequence)] then
    return REFUSE;
  elsif COMMIT_CHECKS_WINDOW & distance(sequence) >= SLOTS then
    return REFUSE;
  elsif distance(sequence) = 0 & end_flag & !context.open & context.skip = NO_SKIP then
    return COMMIT_HEAD;
  else
    return COMMIT;
  end;
end;

procedure read_context(var stage : stage_record);
begin
  switch stage.kind
  case HEADER:
    stage.verdict := header_verdict(stage.fragment.sequence);
    if stage.verdict = TAKE then
      stage.distance := distance(stage.fragment.sequence);
    end;
  case LAST:
    stage.verdict := last_verdict(stage.fragment.sequence, stage.fragment.end_flag);
  else
  end;
end;

-- Write-back stage

procedure write_back(stage : stage_record);
var
  s : segment_t;
  k : slot_t;
  l : lane_t;
  commit : boolean;
  was_empty : boolean;
begin
  switch stage.kind
  case HEADER:
    l := stage.lane;
    assert bank_lane[l].state = NO_FRAGMENT "header while the lane has a fragment open";
    bank_lane[l].sequence := stage.fragment.sequence;
    if stage.verdict = TAKE | stage.verdict = ANCHOR_TAKE then
      if stage.verdict = ANCHOR_TAKE then
        context.expected := stage.fragment.sequence;
        context.anchor := false;
      end;
      assert free_count > 0 "context below its quota finds no free segment";
      s := first_free();
      segment[s].owner := WRITING;
      segment[s].sequence := stage.fragment.sequence;
      segment[s].start_flag := stage.fragment.start_flag;
      segment[s].end_flag := stage.fragment.end_flag;
      free_count := free_count - 1;
      context.count := context.count + 1;
      bank_lane[l].state := TAKEN;
      bank_lane[l].segment := s;
      bank_lane[l].killed := false;
    else
      assert stage.verdict = DROP "header leaves the check stage while it waits";
      bank_lane[l].state := DROPPED;
    end;

  case LAST:
    l := stage.lane;
    switch bank_lane[l].state
    case NO_FRAGMENT:
      error "last beat without an open fragment";
    case DROPPED:
    case TAKEN:
      s := bank_lane[l].segment;
      k := slot_of(bank_lane[l].sequence);
      commit := (stage.verdict = COMMIT | stage.verdict = COMMIT_HEAD)
                & stage.crc_good & !bank_lane[l].killed;
      if commit then
        was_empty := !holds_anything();
        context.full[k] := true;
        context.pointer[k] := s;
        segment[s].owner := STORED;
        if was_empty then
          progress();
        end;
        -- retire at commit
        if stage.verdict = COMMIT_HEAD then
          assert context.expected = bank_lane[l].sequence "retire at commit away from the head";
          assert queue_count < QUEUE_DEPTH "retire at commit into a full queue";
          retire_slot();
          context.expected := (context.expected + 1) % SEQUENCE_SPACE;
        end;
      else
        release(s);
      end;
    end;
    undefine bank_lane[l];
    bank_lane[l].state := NO_FRAGMENT;

  case FLUSH:
    kill_taken_fragments();
    start_close();

  else
  end;
end;

-- One clock edge
-- Every stage and the retire scan see the state as it stood at the start of
-- the cycle. The retire scan writes before the write-back, so a commit wins
-- when both write one slot in the same cycle.

-- The check stage's verdict on the context as the write-back of the beats
-- ahead of it will leave it: the one in write-back now and the one moving
-- there. The whole state is put back afterwards.

procedure forwarded_verdict(var stage : stage_record; ahead : stage_record);
var
  saved_segment : array[segment_t] of segment_record;
  saved_free_count : count_t;
  saved_context : context_record;
  saved_lane : array[lane_t] of lane_record;
  saved_queue : array[queue_index_t] of completion_record;
  saved_queue_count : queue_t;
  saved_fresh_from : source_next_t;
  saved_delivered : source_t;
  delivered_known : boolean;
  saved_skipped : 0..SEQUENCE_SPACE;
begin
  saved_segment := segment;
  saved_free_count := free_count;
  saved_context := context;
  saved_lane := bank_lane;
  saved_queue := queue;
  saved_queue_count := queue_count;
  saved_fresh_from := fresh_from;
  delivered_known := !isundefined(delivered_sequence);
  if delivered_known then
    saved_delivered := delivered_sequence;
  end;
  saved_skipped := skipped;

  write_back(ahead);
  read_context(stage);

  segment := saved_segment;
  free_count := saved_free_count;
  context := saved_context;
  bank_lane := saved_lane;
  queue := saved_queue;
  queue_count := saved_queue_count;
  fresh_from := saved_fresh_from;
  if delivered_known then
    delivered_sequence := saved_delivered;
  else
    undefine delivered_sequence;
  end;
  skipped := saved_skipped;
end;

procedure clock(input : stage_record; fire : boolean);
var
  waiting : boolean;
  holding : boolean;
  read_stalls : boolean;
  next_read : stage_record;
  next_check : stage_record;
  next_write : stage_record;
  retiring : boolean;
begin
  -- Stalls
  -- The check stage keeps a waiting header, reads its context again every
  -- cycle and stalls everything behind it. Once the wait is over the header
  -- spends one more cycle there to read the context with the retire scan
  -- held off. A beat that moves on to the check stage gets its verdict once
  -- this cycle's write-back is done, through forwarding.
  waiting := header_waiting();
  holding := check_holds();
  if holding then
    next_check := check_stage;
    read_context(next_check);
    if waiting
       & next_check.verdict != WAIT_BEYOND
       & next_check.verdict != WAIT_CLOSE
       & next_check.verdict != START_CLOSE then
      next_check.verdict := REREAD;
    end;
  end;
  read_stalls := holding | later_beat_stalls();

  if !read_stalls then
    next_check := read_stage;
    if !WRITE_BACK_FORWARDED then
      read_context(next_check);
    end;
    next_read := input;
  else
    if !holding then
      undefine next_check;
      next_check.kind := EMPTY;
    end;
    next_read := read_stage;
    assert input.kind = EMPTY "beat offered to a stalled write port";
  end;
  if holding then
    undefine next_write;
    next_write.kind := EMPTY;
  else
    next_write := check_stage;
  end;

  -- Retire scan or timeout
  -- Only the last beats that were past the read stage when slot E filled may
  -- keep the scan off it.
  if context.full[slot_of(context.expected)] & queue_room() & pipeline_busy() & last_in_pipeline() then
    assert head_held < HEAD_WAIT_LIMIT "retire scan kept off a full slot E";
    head_held := head_held + 1;
  else
    head_held := 0;
  end;
  retiring := retire_work() & queue_room() & !pipeline_busy();
  if retiring then
    assert !fire "timeout while the retire scan has work";
    retire_step();
  elsif fire then
    fire_timeout();
  end;

  -- Write-back
  write_back(write_stage);
  if !read_stalls & WRITE_BACK_FORWARDED then
    forwarded_verdict(next_check, next_write);
  end;

  -- A waiting header asks the retire scan for its skip
  if waiting then
    switch next_check.verdict
    case WAIT_BEYOND:
      if context.skip != BEYOND then
        context.skip := BEYOND;
        context.skip_target := next_check.fragment.sequence;
        skipped := 0;
      end;
    case START_CLOSE:
      start_close();
      next_check.verdict := WAIT_CLOSE;
    else
    end;
  end;

  read_stage := next_read;
  check_stage := next_check;
  write_stage := next_write;
  if check_stage.kind = EMPTY then
    undefine check_stage;
    check_stage.kind := EMPTY;
  end;
  if write_stage.kind = EMPTY then
    undefine write_stage;
    write_stage.kind := EMPTY;
  end;
end;

function port_takes() : boolean;
begin
  return !check_holds() & !later_beat_stalls();
end;

function bank_idle() : boolean;
begin
  return read_stage.kind = EMPTY
         & check_stage.kind = EMPTY
         & write_stage.kind = EMPTY
         & !(retire_work() & queue_room());
end;

ruleset fire : boolean do
  rule "cycle without a beat"
    (!fire & !bank_idle()) | (fire & timeout_allowed())
  ==>
  var
    input : stage_record;
  begin
    undefine input;
    input.kind := EMPTY;
    clock(input, fire);
  end;
end;

ruleset l : lane_t; crc_good : boolean; fire : boolean do
  rule "cycle with a beat from a lane"
    source_lane[l].offer != NOTHING
    & port_takes()
    & (crc_good | source_lane[l].offer = LAST_OFFERED)
    & (!fire | timeout_allowed())
  ==>
  var
    input : stage_record;
  begin
    undefine input;
    input.lane := l;
    input.fragment := source_lane[l].fragment;
    if source_lane[l].offer = HEADER_OFFERED then
      input.kind := HEADER;
      source_lane[l].offer := LAST_OFFERED;
    else
      input.kind := LAST;
      input.crc_good := crc_good;
      undefine source_lane[l];
      source_lane[l].offer := NOTHING;
    end;
    clock(input, fire);
  end;
end;

rule "cycle with a flush command"
  flushes_left > 0 & port_takes()
==>
var
  input : stage_record;
begin
  undefine input;
  input.kind := FLUSH;
  flushes_left := 0;
  clock(input, false);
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
    release(s);
    s := following;
    step := step + 1;
  end;
  assert segment[s].owner = RETIRED "merger reads a segment that is not retired";
  release(s);

  for i : queue_index_t do
    if i + 1 < queue_count then
      queue[i] := queue[i + 1];
    end;
  end;
  queue_count := queue_count - 1;
  undefine queue[queue_count];
end;

-- Far end
-- Fragments are numbered in order, packets are at most PACKET_LIMIT
-- fragments long, and each lane carries one fragment at a time.

procedure number_fragment(end_flag : boolean);
begin
  source_end[source_next] := end_flag;
  if end_flag then
    source_filled := 0;
  else
    source_filled := source_filled + 1;
  end;
  source_next := source_next + 1;
end;

procedure offer(l : lane_t; sequence : source_t);
begin
  source_lane[l].offer := HEADER_OFFERED;
  source_lane[l].fragment.sequence := sequence;
  source_lane[l].fragment.start_flag := sequence = 0 | source_end[sequence - 1];
  source_lane[l].fragment.end_flag := source_end[sequence];
  sends_left := sends_left - 1;
end;

ruleset end_flag : boolean do
  rule "fragment lost on the link"
    source_next <= TOP_SEQUENCE
    & (end_flag | source_filled + 1 < PACKET_LIMIT)
  ==>
  begin
    number_fragment(end_flag);
  end;
end;

ruleset l : lane_t; end_flag : boolean do
  rule "send fragment"
    source_lane[l].offer = NOTHING
    & sends_left > 0
    & source_next <= TOP_SEQUENCE
    & (end_flag | source_filled + 1 < PACKET_LIMIT)
  ==>
  var
    sequence : source_t;
  begin
    sequence := source_next;
    number_fragment(end_flag);
    offer(l, sequence);
  end;
end;

ruleset l : lane_t; sequence : source_t do
  rule "send copy"
    source_lane[l].offer = NOTHING
    & sends_left > 0
    & sequence < source_next
    & sequence >= dead_below
  ==>
  begin
    offer(l, sequence);
  end;
end;

-- Initial state: the context is set up and anchoring, nothing in flight

startstate
begin
  for s : segment_t do
    undefine segment[s];
    segment[s].owner := FREE;
  end;
  free_count := SEGMENTS;

  undefine context;
  context.quota := QUOTA;
  context.count := 0;
  context.expected := 0;
  for k : slot_t do
    context.full[k] := false;
  end;
  context.anchor := true;
  context.skip := NO_SKIP;
  context.open := false;

  undefine read_stage;
  read_stage.kind := EMPTY;
  undefine check_stage;
  check_stage.kind := EMPTY;
  undefine write_stage;
  write_stage.kind := EMPTY;

  for l : lane_t do
    undefine bank_lane[l];
    bank_lane[l].state := NO_FRAGMENT;
    undefine source_lane[l];
    source_lane[l].offer := NOTHING;
  end;

  undefine queue;
  queue_count := 0;

  source_next := 0;
  source_filled := 0;
  undefine source_end;
  dead_below := 0;
  fresh_from := 0;
  sends_left := SENDS;
  flushes_left := 1;
  undefine delivered_sequence;
  skipped := 0;
  head_held := 0;
  resting := false;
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
    if bank_lane[l].state = TAKEN & bank_lane[l].segment = s then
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
  return found;
end;

invariant "every segment is free or has exactly one owner"
  forall s : segment_t do
    references(s) = (segment[s].owner = FREE ? 0 : 1)
  end;

invariant "context count covers its segments"
  context.count + free_count = SEGMENTS;

-- Data and order

invariant "stored fragment sits in its own slot inside the window"
  forall k : slot_t do
    context.full[k]
    -> (slot_of(segment[context.pointer[k]].sequence) = k
        & distance(segment[context.pointer[k]].sequence) < SLOTS)
  end;

-- Deadlock
-- The cycle rules can always fire, so a stuck bank shows as a state whose
-- every move leads back to itself. The rest rule keeps a drained bank from
-- counting as one.

function drained() : boolean;
begin
  return !holds_anything()
         & queue_count = 0
         & context.skip = NO_SKIP
         & read_stage.kind = EMPTY
         & check_stage.kind = EMPTY
         & write_stage.kind = EMPTY
         & (forall l : lane_t do
              bank_lane[l].state = NO_FRAGMENT & source_lane[l].offer = NOTHING
            end);
end;

invariant "pool is whole once drained"
  drained() -> free_count = SEGMENTS;

rule "rest"
  drained()
==>
begin
  resting := !resting;
end;
