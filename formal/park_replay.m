const
  STREAM_END: 6;
  SEGMENT_MAX: 3;
  HANDLES: 5;
  RECORDS: 2;
  OUTSTANDING: 2;
  PARK_DEPTH: 2;

  -- a park that covers a run and the gap behind it takes a fifth handle,
  -- while a loss that finds no record needs all but one handle in flight,
  -- so make model runs this file with 5 and with 4 handles, and each of
  -- these cover points is required at its own size
  COVERING: HANDLES > 4;

  -- specification rules; flipping one gives its counterexample
  BUFFER_WAITS_FOR_PARK: true;
  FREE_AT_END: true;
  READ_BEFORE_REQUEST: true;
  WALK_APPENDS: true;
  LOSS_WAITS_FOR_REPLAY: true;
  PORT_WAITS_FOR_HANDLES: true;
  LIVE_PARKS_BEHIND_REPLAY: true;

type
  position_t: 0..STREAM_END;
  handle_t: scalarset(HANDLES);
  record_index_t: 0..RECORDS - 1;
  gap_index_t: 0..RECORDS;
  owner_t: enum { FREE, RESERVED, PARKED, REQUESTED, RETURNING };
  placement_t: enum { INSIDE_RUN, APPEND, PREPEND, JOIN, NEW_RUN };

  hole_t: record
    hole_end: position_t;
    run_end: position_t;
    first: handle_t;
    next: handle_t;
  end;

  descriptor_t: record
    start: position_t;
    finish: position_t;
    next: handle_t;
  end;

  park_t: record
    handle: handle_t;
    start: position_t;
    finish: position_t;
    failed: boolean;
  end;

  walk_t: record
    head: handle_t;
    stop: handle_t;
  end;

  stored_t: record
    start: position_t;
    finish: position_t;
  end;

  place_t: record
    kind: placement_t;
    gap: gap_index_t;
    start: position_t;
    finish: position_t;
    kept: position_t;
    reach: gap_index_t;
    handles: 0..2;
  end;

var
  -- connection state and hole records
  expected: position_t;
  holes: array[record_index_t] of hole_t;
  hole_count: 0..RECORDS;

  -- descriptor bank and handle ownership
  descriptors: array[handle_t] of descriptor_t;
  owner: array[handle_t] of owner_t;

  -- replay walker
  walks: array[0..HANDLES - 1] of walk_t;
  walk_count: 0..HANDLES;
  walker_loaded: boolean;
  walker_requested: boolean;
  walker_next: handle_t;
  outstanding: 0..OUTSTANDING;

  -- park stream and replay requests toward the buffer manager
  parks: array[0..PARK_DEPTH - 1] of park_t;
  park_count: 0..PARK_DEPTH;
  requests: array[0..OUTSTANDING - 1] of handle_t;
  request_count: 0..OUTSTANDING;

  -- buffer manager
  stored: array[handle_t] of stored_t;
  returning: handle_t;
  returning_segment: stored_t;
  returning_accepted: boolean;
  replay_forwarded: boolean;

  -- ghosts
  dropped: array[handle_t] of boolean;
  delivered: position_t;
  last_request: position_t;

function min(a: position_t; b: position_t): position_t;
begin
  if a < b then return a; else return b; endif;
end;

function max(a: position_t; b: position_t): position_t;
begin
  if a > b then return a; else return b; endif;
end;

function free_count(): 0..HANDLES;
var count: 0..HANDLES;
begin
  count := 0;
  for h: handle_t do
    if owner[h] = FREE then count := count + 1; endif;
  endfor;
  return count;
end;

-- record list

procedure remove_record(index: record_index_t);
begin
  for j: record_index_t do
    if j >= index & j + 1 < hole_count then
      holes[j] := holes[j + 1];
    endif;
  endfor;
  hole_count := hole_count - 1;
  undefine holes[hole_count];
end;

procedure insert_record(index: gap_index_t; hole_end: position_t; run_end: position_t; first: handle_t; next: handle_t);
var copy: array[record_index_t] of hole_t;
begin
  assert hole_count < RECORDS "record list overflow";
  copy := holes;
  for k: record_index_t do
    if k > index & k <= hole_count then
      holes[k] := copy[k - 1];
    endif;
  endfor;
  holes[index].hole_end := hole_end;
  holes[index].run_end := run_end;
  holes[index].first := first;
  holes[index].next := next;
  hole_count := hole_count + 1;
end;

-- handles and walks

procedure set_owner(h: handle_t; before: owner_t; after: owner_t);
begin
  assert owner[h] = before "handle changes ownership from a state that does not expect it";
  owner[h] := after;
end;

procedure free_handle(h: handle_t);
begin
  assert owner[h] = RESERVED | owner[h] = RETURNING "handle freed from a state that does not expect it";
  owner[h] := FREE;
  dropped[h] := false;
  undefine descriptors[h];
end;

procedure push_walk(head: handle_t; stop: handle_t);
begin
  assert head != stop "empty walk";
  assert walk_count < HANDLES "walk queue overflow";
  walks[walk_count].head := head;
  walks[walk_count].stop := stop;
  walk_count := walk_count + 1;
end;

procedure pop_walk();
begin
  for i: 0..HANDLES - 1 do
    if i + 1 < walk_count then
      walks[i] := walks[i + 1];
    endif;
  endfor;
  walk_count := walk_count - 1;
  undefine walks[walk_count];
end;

procedure send_park(h: handle_t; start: position_t; finish: position_t; failed: boolean);
begin
  assert park_count < PARK_DEPTH "park stream overflow";
  parks[park_count].handle := h;
  parks[park_count].start := start;
  parks[park_count].finish := finish;
  parks[park_count].failed := failed;
  park_count := park_count + 1;
end;

-- data

procedure forward(start: position_t; finish: position_t);
begin
  assert start = delivered "forwarded bytes are not the next ones in the stream";
  delivered := finish;
end;

-- a loss may only skip bytes that no parked segment holds
procedure skip_bytes(start: position_t; finish: position_t);
begin
  for h: handle_t do
    if (owner[h] = PARKED | owner[h] = REQUESTED | owner[h] = RETURNING) & !dropped[h] then
      assert descriptors[h].finish <= start | descriptors[h].start >= finish "a loss skips bytes that are parked";
    endif;
  endfor;
  delivered := finish;
end;

-- expected moves forward: close holes and retire records behind it
procedure advance(position: position_t);
var old: position_t;
begin
  assert position >= expected "expected moves backward";
  old := expected;
  expected := position;
  for i: record_index_t do
    if i < hole_count then
      if holes[i].hole_end > old & holes[i].hole_end <= expected then
        push_walk(holes[i].first, holes[i].next);
      endif;
    endif;
  endfor;
  while hole_count > 0 & holes[0].run_end <= expected do
    free_handle(holes[0].next);
    remove_record(0);
  endwhile;
end;

-- where an early segment [start, finish) goes: the first gap it meets
function place(start: position_t; finish: position_t): place_t;
var result: place_t;
var gap_start: position_t;
var gap_end: position_t;
var low: position_t;
var high: position_t;
var found: boolean;
var append: boolean;
var prepend: boolean;
begin
  found := false;
  result.kind := INSIDE_RUN;
  result.gap := 0;
  result.start := start;
  result.finish := finish;
  result.kept := finish;
  result.reach := 0;
  result.handles := 0;
  gap_start := expected;
  for i: gap_index_t do
    if !found & i <= hole_count then
      if i < hole_count then
        gap_end := holes[i].hole_end;
      else
        gap_end := STREAM_END;
      endif;
      low := max(start, gap_start);
      high := min(finish, gap_end);
      if low < high & gap_start < gap_end then
        found := true;
        result.gap := i;
        result.start := low;
        result.finish := high;
        result.kept := high;
        result.reach := i;
        append := i > 0 & low = gap_start;
        prepend := i < hole_count & high = gap_end;
        -- a segment that also reaches the end of later gaps covers the runs
        -- before them and links to the run of the last gap it reaches
        if prepend then
          for k: record_index_t do
            if k = result.reach + 1 & k < hole_count then
              if finish >= holes[k].hole_end then
                result.reach := k;
              endif;
            endif;
          endfor;
          result.finish := holes[result.reach].hole_end;
          result.kept := result.finish;
        endif;
        -- a segment that covers the run it links to and ends before the
        -- next gap does is kept whole, and that run grows to its end
        if prepend then
          if finish > holes[result.reach].run_end then
            if result.reach + 1 >= hole_count then
              result.kept := finish;
            elsif finish < holes[result.reach + 1].hole_end then
              result.kept := finish;
            endif;
          endif;
        endif;
        if append & prepend then
          result.kind := JOIN;
        elsif append then
          result.kind := APPEND;
          result.handles := 1;
        elsif prepend then
          result.kind := PREPEND;
          result.handles := 1;
        else
          result.kind := NEW_RUN;
          result.handles := 2;
        endif;
      endif;
      if i < hole_count then
        gap_start := max(gap_start, holes[i].run_end);
      endif;
    endif;
  endfor;
  return result;
end;

function placeable(p: place_t): boolean;
begin
  if p.kind = NEW_RUN & hole_count = RECORDS then
    return false;
  endif;
  return free_count() >= p.handles;
end;

-- runs that a segment covers whole leave the records, and their handles
-- are requested and the returns dropped
procedure cover_runs(p: place_t);
var h: handle_t;
var left: 0..RECORDS;
begin
  left := p.reach - p.gap;
  while left > 0 do
    h := holes[p.gap].first;
    while h != holes[p.gap].next do
      dropped[h] := true;
      h := descriptors[h].next;
    endwhile;
    push_walk(holes[p.gap].first, holes[p.gap].next);
    free_handle(holes[p.gap].next);
    remove_record(p.gap);
    left := left - 1;
  endwhile;
end;

procedure park_segment(p: place_t; h1: handle_t; h2: handle_t);
var j: record_index_t;
var written: handle_t;
var stop: handle_t;
var closed: boolean;
begin
  cover "segment covers a run and the gap behind it" p.reach > p.gap | !COVERING;
  cover_runs(p);
  switch p.kind
  case JOIN:
    j := p.gap - 1;
    written := holes[j].next;
    closed := holes[j].hole_end <= expected;
    cover "segment joins two runs" true;
    cover "segment joins a run that is being replayed" closed;
    stop := holes[p.gap].next;
    descriptors[written].start := p.start;
    descriptors[written].finish := p.kept;
    descriptors[written].next := holes[p.gap].first;
    set_owner(written, RESERVED, PARKED);
    holes[j].run_end := max(holes[p.gap].run_end, p.kept);
    holes[j].next := stop;
    remove_record(p.gap);
    if closed & WALK_APPENDS then
      push_walk(written, stop);
    endif;
  case APPEND:
    j := p.gap - 1;
    written := holes[j].next;
    closed := holes[j].hole_end <= expected;
    cover "segment appended to a run" true;
    cover "segment appended to a run that is being replayed" closed;
    descriptors[written].start := p.start;
    descriptors[written].finish := p.finish;
    descriptors[written].next := h1;
    set_owner(written, RESERVED, PARKED);
    set_owner(h1, FREE, RESERVED);
    holes[j].run_end := p.finish;
    holes[j].next := h1;
    if closed & WALK_APPENDS then
      push_walk(written, h1);
    endif;
  case PREPEND:
    cover "segment prepended to a run" true;
    cover "segment covers a run and carries bytes beyond it" p.kept > p.finish;
    written := h1;
    descriptors[written].start := p.start;
    descriptors[written].finish := p.kept;
    descriptors[written].next := holes[p.gap].first;
    set_owner(written, FREE, PARKED);
    holes[p.gap].first := written;
    holes[p.gap].hole_end := p.start;
    holes[p.gap].run_end := max(holes[p.gap].run_end, p.kept);
  case NEW_RUN:
    cover "segment starts a run" true;
    cover "segment starts a second run" hole_count > 0;
    written := h1;
    descriptors[written].start := p.start;
    descriptors[written].finish := p.finish;
    descriptors[written].next := h2;
    set_owner(written, FREE, PARKED);
    set_owner(h2, FREE, RESERVED);
    insert_record(p.gap, p.start, p.finish, h1, h2);
  endswitch;
  send_park(written, p.start, p.kept, false);
end;

-- the handle an errored park names; nothing is committed
function park_handle(p: place_t; h1: handle_t): handle_t;
begin
  if p.kind = JOIN | p.kind = APPEND then
    return holes[p.gap - 1].next;
  endif;
  return h1;
end;

-- a segment that cannot be parked
procedure take_loss(start: position_t; finish: position_t);
var target: position_t;
var found: boolean;
begin
  cover "loss with the record list full" hole_count = RECORDS;
  cover "loss with too few free handles" free_count() < 2;
  cover "loss with no hole recorded" hole_count = 0 | COVERING;
  if hole_count > 0 & holes[0].hole_end > expected then
    cover "loss skips the oldest hole" true;
    target := holes[0].hole_end;
    skip_bytes(expected, target);
    advance(target);
  elsif hole_count > 0 & LOSS_WAITS_FOR_REPLAY then
    -- the oldest run is being replayed; the segment is dropped
    cover "loss while the oldest run is replayed" true;
  else
    found := false;
    for i: record_index_t do
      if !found & i < hole_count then
        if holes[i].hole_end > expected then
          found := true;
          target := holes[i].hole_end;
        endif;
      endif;
    endfor;
    if found then
      skip_bytes(expected, target);
      advance(target);
    else
      skip_bytes(expected, start);
      advance(start);
      forward(start, finish);
      advance(finish);
    endif;
  endif;
end;

-- an append to the run under replay that finds no free handle waits at the
-- port, since the replay returns handles
function extends_replayed_run(p: place_t): boolean;
begin
  if p.kind != APPEND | p.gap != 1 then
    return false;
  endif;
  return holes[0].hole_end <= expected & free_count() < p.handles;
end;

function port_waits(start: position_t; finish: position_t): boolean;
begin
  if !PORT_WAITS_FOR_HANDLES | start <= expected then
    return false;
  endif;
  return extends_replayed_run(place(start, finish));
end;

-- a live segment that would be forwarded while a forwarded replayed segment
-- has not ended is placed from the expected sequence instead, when its park
-- can be made. In the first gap it opens or prepends to a run whose hole is
-- closed at once, and behind a closed record it lies in or extends the run
-- under replay.
function held_back(start: position_t; finish: position_t): boolean;
var p: place_t;
begin
  if !LIVE_PARKS_BEHIND_REPLAY | !replay_forwarded | start > expected | finish <= expected then
    return false;
  endif;
  p := place(expected, finish);
  return p.kind = INSIDE_RUN | placeable(p);
end;

-- how many free handles a segment takes
function handles_taken(start: position_t; finish: position_t): 0..2;
var p: place_t;
begin
  if held_back(start, finish) then
    p := place(expected, finish);
    if p.kind = INSIDE_RUN then
      return 0;
    endif;
    return p.handles;
  endif;
  if start <= expected then
    return 0;
  endif;
  p := place(start, finish);
  if p.kind = INSIDE_RUN | !placeable(p) then
    return 0;
  endif;
  return p.handles;
end;

-- invariants

-- every parked handle sits in exactly one open run or one pending walk
function parked_accounted(): boolean;
var seen: array[handle_t] of boolean;
var h: handle_t;
var steps: 0..HANDLES + 1;
begin
  for g: handle_t do seen[g] := false; endfor;
  for i: record_index_t do
    if i < hole_count then
      if holes[i].hole_end > expected then
        h := holes[i].first;
        steps := 0;
        while h != holes[i].next do
          if steps = HANDLES | seen[h] | owner[h] != PARKED then return false; endif;
          seen[h] := true;
          steps := steps + 1;
          h := descriptors[h].next;
        endwhile;
      endif;
    endif;
  endfor;
  for w := 0 to HANDLES - 1 do
    if w < walk_count then
      h := walks[w].head;
      if w = 0 & walker_requested then
        if owner[h] != REQUESTED & owner[h] != RETURNING then return true; endif;
        h := descriptors[h].next;
      endif;
      steps := 0;
      while h != walks[w].stop do
        if steps = HANDLES | seen[h] | owner[h] != PARKED then return false; endif;
        seen[h] := true;
        steps := steps + 1;
        h := descriptors[h].next;
      endwhile;
    endif;
  endfor;
  for g: handle_t do
    if owner[g] = PARKED & !seen[g] then return false; endif;
  endfor;
  return true;
end;

function walker_holds_head(): boolean;
begin
  if !walker_requested then return true; endif;
  return owner[walks[0].head] = REQUESTED | owner[walks[0].head] = RETURNING;
end;

function reserved_accounted(): boolean;
var count: 0..HANDLES;
begin
  count := 0;
  for g: handle_t do
    if owner[g] = RESERVED then count := count + 1; endif;
  endfor;
  for i: record_index_t do
    if i < hole_count then
      if owner[holes[i].next] != RESERVED then return false; endif;
    endif;
  endfor;
  return count = hole_count;
end;

function records_ordered(): boolean;
var position: position_t;
begin
  position := expected;
  for i: record_index_t do
    if i < hole_count then
      if i > 0 & holes[i].hole_end <= position then return false; endif;
      if holes[i].run_end <= holes[i].hole_end | holes[i].run_end <= expected then return false; endif;
      position := holes[i].run_end;
    endif;
  endfor;
  return true;
end;

function requests_accounted(): boolean;
var count: 0..HANDLES;
begin
  count := 0;
  for g: handle_t do
    if owner[g] = REQUESTED then count := count + 1; endif;
    if owner[g] = RETURNING & (isundefined(returning) | returning != g) then return false; endif;
  endfor;
  if count != request_count then return false; endif;
  if returning_accepted then
    return outstanding = request_count;
  endif;
  if isundefined(returning) then
    return outstanding = request_count;
  endif;
  return outstanding = request_count + 1;
end;

function clean(): boolean;
begin
  return hole_count = 0 & walk_count = 0 & outstanding = 0 & park_count = 0
         & isundefined(returning) & !walker_loaded & !walker_requested
         & forall h: handle_t do owner[h] = FREE endforall;
end;

startstate
begin
  expected := 0;
  hole_count := 0;
  undefine holes;
  undefine descriptors;
  for h: handle_t do owner[h] := FREE; dropped[h] := false; endfor;
  undefine walks;
  walk_count := 0;
  walker_loaded := false;
  walker_requested := false;
  undefine walker_next;
  outstanding := 0;
  undefine parks;
  park_count := 0;
  undefine requests;
  request_count := 0;
  undefine stored;
  undefine returning;
  undefine returning_segment;
  returning_accepted := false;
  replay_forwarded := false;
  delivered := 0;
  last_request := 0;
end;

-- a live segment from the port, with or without a MAC error on its last beat
procedure live_segment(start: position_t; finish: position_t; failed: boolean; var h1: handle_t; var h2: handle_t);
var p: place_t;
begin
  if finish <= expected then
    -- duplicate
  elsif held_back(start, finish) then
    p := place(expected, finish);
    if p.kind = INSIDE_RUN then
      cover "live segment behind a replay inside the run under replay" true;
    elsif failed then
      send_park(park_handle(p, h1), p.start, p.kept, true);
      cover_runs(p);
    else
      cover "live segment parked behind a replayed segment" true;
      cover "live segment behind a replay prepended to the next run" p.kind = PREPEND;
      cover "live segment behind a replay opens a record before another" p.kind = NEW_RUN & hole_count > 0 | !COVERING;
      cover "live segment behind a replay extends the run under replay" p.kind = APPEND;
      park_segment(p, h1, h2);
      if p.gap = 0 then
        push_walk(holes[0].first, holes[0].next);
      endif;
    endif;
  elsif start <= expected then
    if !failed then
      assert !replay_forwarded | !placeable(place(expected, finish))
        "live segment waits for a replayed segment of its connection";
      forward(expected, finish);
      advance(finish);
    endif;
  else
    p := place(start, finish);
    if p.kind = INSIDE_RUN then
      -- duplicate of parked bytes
      cover "segment inside a parked run" true;
    elsif !placeable(p) then
      if !failed then
        assert !extends_replayed_run(p) "a segment that extends the run under replay is dropped";
        take_loss(start, finish);
      endif;
    elsif failed then
      -- a park in error changes no record, also when it would cover runs
      cover "errored park" true;
      cover "errored park that covers a run and the gap behind it" p.reach > p.gap | !COVERING;
      send_park(park_handle(p, h1), p.start, p.kept, true);
    else
      park_segment(p, h1, h2);
    endif;
  endif;
end;

ruleset start: 0..STREAM_END - 1; length: 1..SEGMENT_MAX; failed: boolean do
  rule "live segment"
    start + length <= STREAM_END & park_count < PARK_DEPTH
    & handles_taken(start, start + length) = 0 & !port_waits(start, start + length)
  ==>
  var none: handle_t;
  begin
    live_segment(start, start + length, failed, none, none);
  end;
end;

ruleset start: 0..STREAM_END - 1; length: 1..SEGMENT_MAX; failed: boolean; h1: handle_t do
  rule "live segment taking one handle"
    start + length <= STREAM_END & park_count < PARK_DEPTH
    & handles_taken(start, start + length) = 1 & owner[h1] = FREE
  ==>
  var chosen: handle_t;
  begin
    chosen := h1;
    live_segment(start, start + length, failed, chosen, chosen);
  end;
end;

ruleset start: 0..STREAM_END - 1; length: 1..SEGMENT_MAX; failed: boolean; h1: handle_t; h2: handle_t do
  rule "live segment taking two handles"
    start + length <= STREAM_END & park_count < PARK_DEPTH
    & handles_taken(start, start + length) = 2 & owner[h1] = FREE & owner[h2] = FREE & h1 != h2
  ==>
  var first: handle_t;
  var second: handle_t;
  begin
    first := h1;
    second := h2;
    live_segment(start, start + length, failed, first, second);
  end;
end;

-- replay walker
rule "walker reads a descriptor"
  READ_BEFORE_REQUEST & walk_count > 0 & !walker_loaded
==>
var h: handle_t;
begin
  h := walks[0].head;
  assert owner[h] = PARKED "walker reads a handle that is not parked";
  walker_next := descriptors[h].next;
  walker_loaded := true;
end;

rule "walker requests a handle"
  walk_count > 0 & (walker_loaded | !READ_BEFORE_REQUEST) & !walker_requested
  & outstanding < OUTSTANDING
==>
var h: handle_t;
begin
  h := walks[0].head;
  if !dropped[h] then
    assert descriptors[h].start >= last_request "replay requests leave stream order";
    last_request := descriptors[h].start;
  endif;
  set_owner(h, PARKED, REQUESTED);
  requests[request_count] := h;
  request_count := request_count + 1;
  outstanding := outstanding + 1;
  if READ_BEFORE_REQUEST then
    if walker_next = walks[0].stop then
      pop_walk();
    else
      walks[0].head := walker_next;
    endif;
    walker_loaded := false;
    undefine walker_next;
  else
    walker_requested := true;
  endif;
end;

rule "walker reads a descriptor after its request"
  !READ_BEFORE_REQUEST & walker_requested
==>
var h: handle_t;
begin
  h := walks[0].head;
  assert owner[h] = REQUESTED | owner[h] = RETURNING "walker reads a handle that has already returned";
  if descriptors[h].next = walks[0].stop then
    pop_walk();
  else
    walks[0].head := descriptors[h].next;
  endif;
  walker_requested := false;
end;

-- buffer manager
rule "buffer manager takes a park"
  park_count > 0
==>
var p: park_t;
begin
  p := parks[0];
  for i: 0..PARK_DEPTH - 1 do
    if i + 1 < park_count then parks[i] := parks[i + 1]; endif;
  endfor;
  park_count := park_count - 1;
  undefine parks[park_count];
  if !p.failed then
    assert isundefined(stored[p.handle].start) "park overwrites a stored segment";
    assert isundefined(returning) | returning != p.handle "park to a handle that is still being replayed";
    assert owner[p.handle] = PARKED | owner[p.handle] = REQUESTED "park of a handle that is not parked";
    stored[p.handle].start := p.start;
    stored[p.handle].finish := p.finish;
  endif;
end;

rule "buffer manager returns a segment"
  request_count > 0 & isundefined(returning)
  & (!isundefined(stored[requests[0]].start) | !BUFFER_WAITS_FOR_PARK)
==>
var h: handle_t;
begin
  h := requests[0];
  assert !isundefined(stored[h].start) "replay request before its park has arrived";
  for i: 0..OUTSTANDING - 1 do
    if i + 1 < request_count then requests[i] := requests[i + 1]; endif;
  endfor;
  request_count := request_count - 1;
  undefine requests[request_count];
  set_owner(h, REQUESTED, RETURNING);
  returning := h;
  returning_segment := stored[h];
  undefine stored[h];
end;

-- replayed segment at the engine
rule "replayed header accepted"
  !isundefined(returning) & !returning_accepted
==>
var start: position_t;
var finish: position_t;
var walks_before: 0..HANDLES;
begin
  start := returning_segment.start;
  finish := returning_segment.finish;
  outstanding := outstanding - 1;
  cover "covered run returns and is dropped" dropped[returning] | !COVERING;
  if dropped[returning] then
    -- covered by a later park
  elsif finish <= expected then
    -- no longer needed
    cover "replayed segment no longer needed" true;
  elsif start <= expected then
    forward(expected, finish);
    replay_forwarded := true;
    walks_before := walk_count;
    advance(finish);
    assert walk_count = walks_before "replayed segment queues a walk";
  else
    error "replayed segment is early";
  endif;
  returning_accepted := true;
  if !FREE_AT_END then
    free_handle(returning);
  endif;
end;

rule "replayed segment ends"
  returning_accepted
==>
begin
  cover "replayed segment ends while the walker holds a descriptor" walker_loaded;
  if FREE_AT_END then
    free_handle(returning);
  endif;
  undefine returning;
  undefine returning_segment;
  returning_accepted := false;
  replay_forwarded := false;
end;

-- a new stream once this one is complete and every resource is back
rule "stream complete"
  expected = STREAM_END & clean()
==>
begin
  expected := 0;
  delivered := 0;
  last_request := 0;
end;

cover "replay request reaches the buffer manager before its park"
  request_count > 0 & isundefined(stored[requests[0]].start);
cover "live segment arrives while a replay is under way"
  hole_count > 0 & holes[0].hole_end <= expected & park_count > 0;
cover "port waits for a handle behind a replay"
  exists start: 0..STREAM_END - 1 do port_waits(start, start + 1) endexists;

invariant "delivered bytes reach expected" delivered = expected;
invariant "records in stream order" records_ordered();
invariant "every record holds one reserved handle" reserved_accounted();
invariant "every parked handle is requested exactly once" parked_accounted();
invariant "requests match outstanding" requests_accounted();
invariant "walker still holds the handle whose descriptor it reads" walker_holds_head();
liveness "connection can always drain" expected = 0 & clean();
