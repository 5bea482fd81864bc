const
  SEGMENTS: 2;
  FLIGHT_ENTRIES: 2;
  HANDLES: 3;
  OUTSTANDING: 1;
  STREAM_END: 4;
  SECOND_STREAM_END: 2;

  -- specification rules; flipping one gives its counterexample
  HOLE_WORD_FORWARDED: true;
  PORT_WAITS_FOR_TAIL: true;
  REPLAY_WAITS_FOR_LIVE: true;
  LOOKUP_SKIPS_FAILED: true;
  COMMIT_IN_ORDER: true;
  FRAME_RETURN_TO_YOUNGER: true;
  STOP_AT_LOSS: true;
  WALK_AT_COMMIT: true;
  PORT_WAITS_FOR_HANDLES: true;
  DECISION_FRAME_CURRENT: false;
  ENTRY_RESERVED: true;
  RELEASE_AFTER_WRITE: true;

  -- with one in-flight entry the acceptance runs short of entries, with two
  -- an entry is taken over beside a busy one; each of these cover points is
  -- required at its own size
  SHORT_TABLE: FLIGHT_ENTRIES < 2;

type
  connection_t: 0..1;
  position_t: 0..STREAM_END;
  handle_t: 0..HANDLES - 1;
  handle_choice_t: 0..HANDLES;
  slot_t: 0..SEGMENTS - 1;
  slot_choice_t: 0..SEGMENTS;
  rank_t: 0..SEGMENTS - 1;
  flight_t: 0..FLIGHT_ENTRIES - 1;
  flight_choice_t: 0..FLIGHT_ENTRIES;
  source_t: enum { PORT, REPLAY };
  stage_t: enum { READ, MEMORY, CLASSIFIED, DECIDED };
  action_t: enum { DROP, FORWARD, PARK, EARLY };
  owner_t: enum { FREE, TAKEN, RESERVED, PARKED, REQUESTED, RETURNING };

  hole_t: record
    hole_end: position_t;
    run_end: position_t;
    first: handle_t;
    next: handle_t;
  end;

  word_t: record
    expected: position_t;
    frame: position_t;
    hole: hole_t;
  end;

  entry_t: record
    rank: rank_t;
    connection: connection_t;
    source: source_t;
    start: position_t;
    handle: handle_t;
    stage: stage_t;
    from_bank: boolean;
    selected: slot_t;
    back_to_back: boolean;
    captured: word_t;
    base: position_t;
    word: word_t;
    action: action_t;
    written: handle_t;
    written_next: handle_t;
    taken: handle_t;
    taken_second: handle_t;
    walk_head: handle_t;
    walk_stop: handle_t;
    retired: handle_t;
    skip_from: position_t;
    skip_to: position_t;
    tail: boolean;
    ended: boolean;
    failed: boolean;
    returned: boolean;
  end;

  descriptor_t: record
    connection: connection_t;
    start: position_t;
    next: handle_t;
  end;

  walk_t: record
    head: handle_t;
    stop: handle_t;
  end;

var
  odd: boolean;

  -- banks
  state_bank: array[connection_t] of word_t;
  descriptors: array[handle_t] of descriptor_t;
  owner: array[handle_t] of owner_t;

  -- segments from the select stage to their commit
  entries: array[slot_t] of entry_t;
  used: 0..SEGMENTS;

  -- in-flight table: the connection of each entry in use
  flight: array[flight_t] of connection_t;
  room: array[connection_t] of boolean;
  due: slot_t;
  released: connection_t;

  -- replay walker
  walks: array[0..HANDLES - 1] of walk_t;
  walk_count: 0..HANDLES;
  walker_reading: boolean;
  walker_next: handle_t;
  outstanding: 0..OUTSTANDING;
  requests: array[0..OUTSTANDING - 1] of handle_t;
  request_count: 0..OUTSTANDING;

  -- buffer manager
  replay_header: handle_t;

  -- ghosts
  delivered: array[connection_t] of position_t;
  loss_target: array[connection_t] of position_t;

-- functions

function stream_end(c: connection_t): position_t;
begin
  if c = 0 then return STREAM_END; endif;
  return SECOND_STREAM_END;
end;

function has_hole(w: word_t): boolean;
begin
  return !isundefined(w.hole.hole_end);
end;

function in_use(s: slot_t): boolean;
begin
  return !isundefined(entries[s].rank);
end;

function flight_of(c: connection_t): flight_choice_t;
begin
  for f: flight_t do
    if !isundefined(flight[f]) then
      if flight[f] = c then return f; endif;
    endif;
  endfor;
  return FLIGHT_ENTRIES;
end;

function complete(s: slot_t): boolean;
begin
  if entries[s].stage != DECIDED | !entries[s].ended then return false; endif;
  return entries[s].action != FORWARD | entries[s].returned;
end;

-- an entry is busy while its connection has a segment that has not
-- committed, whose commit writes the banks
function flight_free(f: flight_t): boolean;
begin
  if isundefined(flight[f]) then return true; endif;
  for r: slot_t do
    if in_use(r) then
      if entries[r].connection = flight[f] & (RELEASE_AFTER_WRITE | !complete(r)) then return false; endif;
    endif;
  endfor;
  return true;
end;

function lowest_free(skip: handle_choice_t): handle_choice_t;
begin
  for h: handle_t do
    if owner[h] = FREE & h != skip then return h; endif;
  endfor;
  return HANDLES;
end;

procedure set_owner(h: handle_t; before: owner_t; after: owner_t);
begin
  assert owner[h] = before "handle changes ownership from a state that does not expect it";
  owner[h] := after;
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
    if i + 1 < walk_count then walks[i] := walks[i + 1]; endif;
  endfor;
  walk_count := walk_count - 1;
  undefine walks[walk_count];
end;

-- a loss may only skip bytes that no parked segment holds
procedure check_skip(c: connection_t; start: position_t; finish: position_t);
begin
  for h: handle_t do
    if owner[h] = PARKED | owner[h] = REQUESTED | owner[h] = RETURNING then
      if descriptors[h].connection = c then
        assert descriptors[h].start < start | descriptors[h].start >= finish "a loss skips bytes that are parked";
      endif;
    endif;
  endfor;
end;

-- true when some stage before the decision still reads slot s
function selected_by_reader(s: slot_t): boolean;
begin
  for r: slot_t do
    if in_use(r) then
      if entries[r].stage != DECIDED & !entries[r].from_bank then
        if entries[r].selected = s then return true; endif;
      endif;
    endif;
  endfor;
  return false;
end;

function older_of_connection(s: slot_t): boolean;
begin
  for r: slot_t do
    if in_use(r) & r != s then
      if entries[r].connection = entries[s].connection & entries[r].rank < entries[s].rank then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function port_open(): boolean;
begin
  for r: slot_t do
    if in_use(r) then
      if entries[r].source = PORT & !entries[r].ended then return true; endif;
    endif;
  endfor;
  return false;
end;

-- every live segment not yet ended is decided and its last beat came in clean
function port_clear(): boolean;
begin
  for r: slot_t do
    if in_use(r) then
      if entries[r].source = PORT & !entries[r].ended then
        if entries[r].stage != DECIDED | !entries[r].tail then return false; endif;
      endif;
    endif;
  endfor;
  return true;
end;

function port_open_count(): 0..SEGMENTS;
var count: 0..SEGMENTS;
begin
  count := 0;
  for r: slot_t do
    if in_use(r) then
      if entries[r].source = PORT & !entries[r].ended then count := count + 1; endif;
    endif;
  endfor;
  return count;
end;

function port_open_on(c: connection_t): boolean;
begin
  for r: slot_t do
    if in_use(r) then
      if entries[r].source = PORT & !entries[r].ended & entries[r].connection = c then return true; endif;
    endif;
  endfor;
  return false;
end;

-- work that returns handles without the port: queued or scheduled walks,
-- requests, replays, and segments before their hole update
function replay_work(): boolean;
begin
  if walk_count > 0 | walker_reading | outstanding > 0 | !isundefined(replay_header) then
    return true;
  endif;
  for r: slot_t do
    if in_use(r) then
      if entries[r].source = REPLAY | entries[r].stage != DECIDED | !isundefined(entries[r].walk_head) then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function port_short_of_handles(): boolean;
begin
  return PORT_WAITS_FOR_HANDLES & lowest_free(HANDLES) = HANDLES & replay_work();
end;

function free_slot(): slot_t;
begin
  for s: slot_t do
    if !in_use(s) then return s; endif;
  endfor;
  error "no free slot";
end;

-- select cycle: take the connection's in-flight entry, or a free one, and
-- choose the word to forward from; the bank word was read two cycles before
procedure read_segment(c: connection_t; source: source_t; start: position_t; h: handle_choice_t);
var s: slot_t;
var best: slot_t;
var found: boolean;
var f: flight_choice_t;
var hit: boolean;
begin
  s := free_slot();
  f := flight_of(c);
  hit := f != FLIGHT_ENTRIES;
  if !hit then
    for g: flight_t do
      if f = FLIGHT_ENTRIES & flight_free(g) then f := g; endif;
    endfor;
    assert f != FLIGHT_ENTRIES "no free in-flight entry in the select stage";
    cover "in-flight entry taken over in the slot after its last commit" !isundefined(flight[f]) | SHORT_TABLE;
    flight[f] := c;
  endif;
  found := false;
  for r: slot_t do
    if in_use(r) then
      if entries[r].connection = c & !(LOOKUP_SKIPS_FAILED & entries[r].ended & entries[r].failed) then
        if !found then
          best := r;
          found := true;
        elsif entries[r].rank > entries[best].rank then
          best := r;
        endif;
      endif;
    endif;
  endfor;
  entries[s].rank := used;
  used := used + 1;
  entries[s].connection := c;
  entries[s].source := source;
  entries[s].start := start;
  if source = REPLAY then entries[s].handle := h; endif;
  entries[s].stage := READ;
  entries[s].from_bank := !found;
  if found then
    if !isundefined(due) then
      if due = best then undefine due; endif;
    endif;
    entries[s].selected := best;
    entries[s].back_to_back := entries[best].stage = CLASSIFIED;
    cover "segment read two cycles after one of its connection" entries[best].stage = CLASSIFIED;
    assert !(PORT_WAITS_FOR_TAIL & source = PORT & entries[best].source = PORT & entries[best].stage = CLASSIFIED)
      "two segments of the port read two cycles apart";
  else
    entries[s].back_to_back := false;
    entries[s].captured := state_bank[c];
    if !hit & !isundefined(released) then
      assert released != c "a bank word read before the last commit is used without the in-flight entry";
    endif;
  endif;
  entries[s].tail := false;
  entries[s].ended := false;
  entries[s].failed := false;
  entries[s].returned := false;
end;

-- classify cycle: compare with the forwarded or bank expected sequence
procedure classify(s: slot_t);
var source_word: word_t;
begin
  alias e: entries[s] do
    if e.from_bank then
      source_word := e.captured;
    else
      source_word := entries[e.selected].word;
    endif;
    e.base := source_word.expected;
    e.word.expected := source_word.expected;
    e.word.frame := source_word.frame;
    if e.start < e.base then
      e.action := DROP;
    elsif e.start = e.base then
      e.action := FORWARD;
      e.word.expected := e.start + 1;
    else
      assert e.source = PORT "replayed segment is early";
      e.action := EARLY;
    endif;
    e.stage := CLASSIFIED;
  endalias;
end;

procedure take(s: slot_t; h: handle_t);
begin
  set_owner(h, FREE, TAKEN);
  if isundefined(entries[s].taken) then
    entries[s].taken := h;
  else
    entries[s].taken_second := h;
  endif;
end;

procedure schedule_walk(s: slot_t; head: handle_t; stop: handle_t);
begin
  if WALK_AT_COMMIT then
    entries[s].walk_head := head;
    entries[s].walk_stop := stop;
  else
    push_walk(head, stop);
  endif;
end;

-- loss on an early segment that does not fit
procedure loss(s: slot_t; var hole: hole_t);
begin
  alias e: entries[s] do
    if !isundefined(hole.hole_end) & hole.hole_end > e.base then
      cover "loss skips the oldest hole" true;
      e.skip_from := e.base;
      e.skip_to := hole.hole_end;
      e.word.expected := hole.hole_end;
      e.word.frame := hole.hole_end;
      schedule_walk(s, hole.first, hole.next);
      e.action := DROP;
    elsif !isundefined(hole.hole_end) then
      -- the oldest run is being replayed; drop the segment
      cover "loss while a replay is under way" true;
      e.action := DROP;
    else
      cover "loss skips to a segment with no hole recorded" true;
      e.skip_from := e.base;
      e.skip_to := e.start;
      e.word.expected := e.start + 1;
      e.word.frame := e.start;
      e.action := FORWARD;
    endif;
  endalias;
end;

-- hole update cycle: place early segments, close and retire the record
procedure update(s: slot_t);
var hole: hole_t;
var h1: handle_choice_t;
var h2: handle_choice_t;
var closed: boolean;
begin
  alias e: entries[s] do
    if e.from_bank | !HOLE_WORD_FORWARDED then
      if e.from_bank then
        hole := e.captured.hole;
      else
        hole := state_bank[e.connection].hole;
      endif;
    else
      hole := entries[e.selected].word.hole;
    endif;

    if e.action = FORWARD then
      if !isundefined(hole.hole_end) then
        if hole.hole_end > e.base & hole.hole_end <= e.word.expected then
          schedule_walk(s, hole.first, hole.next);
        endif;
        if hole.run_end <= e.word.expected then
          e.retired := hole.next;
          undefine hole;
        endif;
      endif;
    elsif e.action = EARLY then
      h1 := lowest_free(HANDLES);
      h2 := lowest_free(h1);
      if isundefined(hole.hole_end) then
        if h2 = HANDLES then
          loss(s, hole);
        else
          take(s, h1);
          take(s, h2);
          e.written := h1;
          e.written_next := h2;
          hole.hole_end := e.start;
          hole.run_end := e.start + 1;
          hole.first := h1;
          hole.next := h2;
          e.action := PARK;
        endif;
      elsif e.start >= hole.hole_end & e.start < hole.run_end then
        e.action := DROP;
      elsif e.start + 1 = hole.hole_end & e.start >= e.base then
        if h1 = HANDLES then
          loss(s, hole);
        else
          take(s, h1);
          e.written := h1;
          e.written_next := hole.first;
          hole.first := h1;
          hole.hole_end := e.start;
          e.action := PARK;
        endif;
      elsif e.start = hole.run_end then
        if h1 = HANDLES then
          assert hole.hole_end > e.base "a segment that extends the run under replay is dropped";
          loss(s, hole);
        else
          closed := hole.hole_end <= e.base;
          take(s, h1);
          e.written := hole.next;
          e.written_next := h1;
          if closed then
            schedule_walk(s, hole.next, h1);
          endif;
          hole.next := h1;
          hole.run_end := e.start + 1;
          e.action := PARK;
        endif;
      else
        loss(s, hole);
      endif;
    endif;

    e.word.hole := hole;
    cover "live segment appended while its run is replayed"
      e.source = PORT & e.action = PARK & !isundefined(e.walk_head);
    cover "decision carries frame fields that are not yet current"
      e.action = FORWARD & e.word.frame != e.start;
    if DECISION_FRAME_CURRENT & e.action = FORWARD then
      assert e.word.frame = e.start "decision carries stale frame fields";
    endif;
    undefine e.selected;
    undefine e.captured;
    undefine e.base;
    undefine e.back_to_back;
    e.from_bank := false;
    e.stage := DECIDED;
  endalias;
end;

-- write slot: commit the oldest entry that is complete
function committable(s: slot_t): boolean;
begin
  if !in_use(s) then return false; endif;
  if entries[s].stage != DECIDED | !entries[s].ended then return false; endif;
  if entries[s].action = FORWARD & !entries[s].returned then return false; endif;
  if COMMIT_IN_ORDER & older_of_connection(s) then return false; endif;
  return !selected_by_reader(s);
end;

procedure remove_entry(s: slot_t);
var rank: rank_t;
begin
  rank := entries[s].rank;
  undefine entries[s];
  used := used - 1;
  for r: slot_t do
    if in_use(r) then
      if entries[r].rank > rank then entries[r].rank := entries[r].rank - 1; endif;
    endif;
  endfor;
end;

procedure commit(s: slot_t);
begin
  alias e: entries[s] do
    if e.failed then
      cover "errored park leaves its handles free" e.action = PARK;
      if !isundefined(e.taken) then set_owner(e.taken, TAKEN, FREE); endif;
      if !isundefined(e.taken_second) then set_owner(e.taken_second, TAKEN, FREE); endif;
    else
      assert e.word.frame = e.word.expected "committed frame fields lag the expected sequence";
      if !isundefined(e.skip_from) then
        check_skip(e.connection, e.skip_from, e.skip_to);
      endif;
      released := e.connection;
      state_bank[e.connection] := e.word;
      if e.action = PARK then
        descriptors[e.written].connection := e.connection;
        descriptors[e.written].start := e.start;
        descriptors[e.written].next := e.written_next;
        if owner[e.written] = RESERVED then
          set_owner(e.written, RESERVED, PARKED);
        else
          set_owner(e.written, TAKEN, PARKED);
        endif;
        if owner[e.written_next] = TAKEN then
          set_owner(e.written_next, TAKEN, RESERVED);
        endif;
      endif;
      if !isundefined(e.walk_head) then
        assert e.source = PORT "replayed segment queues a walk";
        push_walk(e.walk_head, e.walk_stop);
      endif;
      if !isundefined(e.retired) then
        cover "run retires while its walk is still queued"
          exists w: 0..HANDLES - 1 do w < walk_count & walks[w].stop = e.retired endexists;
        set_owner(e.retired, RESERVED, FREE);
        undefine descriptors[e.retired];
      endif;
    endif;
  endalias;
  remove_entry(s);
end;

-- walker: read a descriptor in one slot, request it in the next; a walk
-- whose read returns its stop handle ends in the slot after
procedure walk_step();
begin
  if walker_reading then
    set_owner(walks[0].head, PARKED, REQUESTED);
    requests[request_count] := walks[0].head;
    request_count := request_count + 1;
    outstanding := outstanding + 1;
    walks[0].head := walker_next;
    walker_reading := false;
    undefine walker_next;
  elsif walk_count > 0 & walks[0].head = walks[0].stop then
    pop_walk();
  endif;
  if walk_count > 0 & walks[0].head != walks[0].stop & outstanding < OUTSTANDING then
    assert owner[walks[0].head] = PARKED "walker reads a handle that is not parked";
    walker_next := descriptors[walks[0].head].next;
    walker_reading := true;
  endif;
end;

function next_commit(): slot_choice_t;
var chosen: slot_choice_t;
begin
  chosen := SEGMENTS;
  for s: slot_t do
    if committable(s) then
      if chosen = SEGMENTS then
        chosen := s;
      elsif entries[s].rank < entries[chosen].rank then
        chosen := s;
      endif;
    endif;
  endfor;
  return chosen;
end;

-- acceptance of the op that reaches the select stage two cycles later: it
-- needs a busy entry of its connection, the connection of the op entering
-- the select stage now, or a spare entry beyond the one that op may take.
-- The entry of a connection whose last segment is the next to commit is
-- spare, and that commit is then fixed.
procedure record_room(present: boolean; y: connection_t);
var count: 0..FLIGHT_ENTRIES;
var reserved: boolean;
var f: flight_choice_t;
var next: slot_choice_t;
begin
  count := 0;
  for g: flight_t do
    if flight_free(g) then count := count + 1; endif;
  endfor;
  next := SEGMENTS;
  if RELEASE_AFTER_WRITE then next := next_commit(); endif;
  if next != SEGMENTS then
    if !exists r: slot_t do
         in_use(r) & r != next & entries[r].connection = entries[next].connection
       endexists then
      due := next;
      count := count + 1;
      cover "entry counted spare one commit ahead" true;
    endif;
  endif;
  reserved := ENTRY_RESERVED & present;
  if reserved then
    f := flight_of(y);
    if f != FLIGHT_ENTRIES then
      if !flight_free(f) then reserved := false; endif;
      if !isundefined(due) then
        if entries[due].connection = y then reserved := true; endif;
      endif;
    endif;
  endif;
  cover "entry counted spare beside an op in select that keeps its own"
    present & !reserved & count = 1 | SHORT_TABLE;
  for c: connection_t do
    f := flight_of(c);
    room[c] := count > 1 | count = 1 & !reserved | present & y = c;
    if f != FLIGHT_ENTRIES then
      if !flight_free(f) then room[c] := true; endif;
    endif;
  endfor;
  cover "acceptance held for want of an in-flight entry"
    (exists c: connection_t do !room[c] endexists) | !SHORT_TABLE;
end;

-- a free entry keeps its connection only for the select after its last
-- commit, the one op that read the bank before that commit; the entries
-- are then kept in connection order, since their places carry nothing
procedure end_even();
var f: flight_choice_t;
var held: array[connection_t] of boolean;
begin
  undefine released;
  for c: connection_t do
    held[c] := flight_of(c) != FLIGHT_ENTRIES;
    if held[c] then
      if flight_free(flight_of(c)) then held[c] := false; endif;
    endif;
  endfor;
  undefine flight;
  f := 0;
  for c: connection_t do
    if held[c] then
      flight[f] := c;
      f := f + 1;
    endif;
  endfor;
end;

procedure even_cycle();
begin
  cover "merge held with the table full" used = SEGMENTS;
  cover "replayed segment waits for a live segment of its connection"
    !isundefined(replay_header) & port_open_on(descriptors[replay_header].connection);
  for s: slot_t do
    if in_use(s) then
      if entries[s].stage = MEMORY then classify(s); endif;
    endif;
  endfor;
  walk_step();
end;

procedure odd_cycle();
var chosen: slot_choice_t;
begin
  for s: slot_t do
    if in_use(s) then
      if entries[s].stage = CLASSIFIED then
        update(s);
      elsif entries[s].stage = READ then
        entries[s].stage := MEMORY;
      endif;
    endif;
  endfor;
  if !isundefined(due) then
    assert committable(due) "a commit counted ahead is not complete";
    chosen := due;
    undefine due;
  else
    chosen := next_commit();
  endif;
  if chosen != SEGMENTS then commit(chosen); endif;
  cover "complete entry waits for an older one of its connection"
    exists r: slot_t do
      in_use(r) & entries[r].stage = DECIDED & entries[r].ended
      & (entries[r].action != FORWARD | entries[r].returned) & older_of_connection(r)
    endexists;
end;

-- invariants

function parked_accounted(): boolean;
var seen: array[handle_t] of boolean;
var h: handle_t;
var steps: 0..HANDLES + 1;
begin
  for g: handle_t do seen[g] := false; endfor;
  for c: connection_t do
    if has_hole(state_bank[c]) then
      if state_bank[c].hole.hole_end > state_bank[c].expected then
        h := state_bank[c].hole.first;
        steps := 0;
        while h != state_bank[c].hole.next do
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

function reserved_accounted(): boolean;
var count: 0..HANDLES;
var records: 0..2;
begin
  count := 0;
  records := 0;
  for g: handle_t do
    if owner[g] = RESERVED then count := count + 1; endif;
  endfor;
  for c: connection_t do
    if has_hole(state_bank[c]) then
      records := records + 1;
      if owner[state_bank[c].hole.next] != RESERVED then return false; endif;
    endif;
  endfor;
  return count = records;
end;

function taken_accounted(): boolean;
var count: 0..HANDLES;
begin
  for g: handle_t do
    if owner[g] = TAKEN then
      count := 0;
      for s: slot_t do
        if in_use(s) then
          if !isundefined(entries[s].taken) then
            if entries[s].taken = g then count := count + 1; endif;
          endif;
          if !isundefined(entries[s].taken_second) then
            if entries[s].taken_second = g then count := count + 1; endif;
          endif;
        endif;
      endfor;
      if count != 1 then return false; endif;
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
  endfor;
  if count != request_count then return false; endif;
  if isundefined(replay_header) then
    return outstanding = request_count;
  endif;
  return outstanding = request_count + 1;
end;

function frames_follow_expected(): boolean;
begin
  for c: connection_t do
    if state_bank[c].frame != state_bank[c].expected then return false; endif;
  endfor;
  return true;
end;

function quiet(): boolean;
begin
  return used = 0 & walk_count = 0 & outstanding = 0 & !walker_reading
         & isundefined(replay_header)
         & forall h: handle_t do owner[h] = FREE endforall;
end;

function connection_quiet(c: connection_t): boolean;
begin
  for s: slot_t do
    if in_use(s) then
      if entries[s].connection = c then return false; endif;
    endif;
  endfor;
  for h: handle_t do
    if owner[h] = PARKED | owner[h] = REQUESTED | owner[h] = RETURNING then
      if descriptors[h].connection = c then return false; endif;
    endif;
  endfor;
  return !has_hole(state_bank[c]);
end;

startstate
begin
  odd := false;
  for c: connection_t do
    state_bank[c].expected := 0;
    state_bank[c].frame := 0;
    undefine state_bank[c].hole;
    delivered[c] := 0;
    loss_target[c] := 0;
  endfor;
  undefine descriptors;
  for h: handle_t do
    owner[h] := FREE;
  endfor;
  undefine entries;
  used := 0;
  undefine flight;
  undefine released;
  undefine due;
  for c: connection_t do
    room[c] := true;
  endfor;
  undefine walks;
  walk_count := 0;
  walker_reading := false;
  undefine walker_next;
  outstanding := 0;
  undefine requests;
  request_count := 0;
  undefine replay_header;
end;

-- clock edges; in an even cycle the engine may read one segment

rule "odd cycle"
  odd
==>
begin
  odd_cycle();
  odd := false;
end;

rule "even cycle, no segment"
  !odd
==>
begin
  record_room(false, 0);
  even_cycle();
  end_even();
  odd := true;
end;

ruleset c: connection_t; start: 0..STREAM_END - 1 do
  rule "even cycle, live segment read"
    !odd & used < SEGMENTS & start < stream_end(c)
    & (PORT_WAITS_FOR_TAIL & port_clear() | !PORT_WAITS_FOR_TAIL & port_open_count() < 2)
    & !port_short_of_handles() & room[c]
  ==>
  begin
    record_room(true, c);
    even_cycle();
    read_segment(c, PORT, start, HANDLES);
    end_even();
    odd := true;
  end;
end;

rule "even cycle, replayed segment read"
  !odd & used < SEGMENTS & !isundefined(replay_header)
  & (!REPLAY_WAITS_FOR_LIVE | !port_open_on(descriptors[replay_header].connection))
  & room[descriptors[replay_header].connection]
==>
begin
  record_room(true, descriptors[replay_header].connection);
  even_cycle();
  read_segment(descriptors[replay_header].connection, REPLAY, descriptors[replay_header].start, replay_header);
  end_even();
  outstanding := outstanding - 1;
  undefine replay_header;
  odd := true;
end;

-- environment: segment ends at the merge, in each source's order

function oldest_open(source: source_t): slot_t;
var best: slot_t;
var found: boolean;
begin
  found := false;
  for r: slot_t do
    if in_use(r) then
      if entries[r].source = source & !entries[r].ended then
        if !found then
          best := r;
          found := true;
        elsif entries[r].rank < entries[best].rank then
          best := r;
        endif;
      endif;
    endif;
  endfor;
  if found then return best; endif;
  return SEGMENTS - 1;
end;

function can_end(source: source_t): boolean;
begin
  if !exists r: slot_t do
       in_use(r) & entries[r].source = source & !entries[r].ended
     endexists then
    return false;
  endif;
  return entries[oldest_open(source)].stage = DECIDED;
end;

-- the last beat of a live segment reaches the merge in the port's order;
-- only a clean one is a step of its own, taken after the decision, since an
-- errored one holds the port as if it were not there and is learnt at the end
function oldest_without_tail(): slot_t;
var best: slot_t;
var found: boolean;
begin
  found := false;
  for r: slot_t do
    if in_use(r) then
      if entries[r].source = PORT & !entries[r].tail then
        if !found then
          best := r;
          found := true;
        elsif entries[r].rank < entries[best].rank then
          best := r;
        endif;
      endif;
    endif;
  endfor;
  if found then return best; endif;
  return SEGMENTS - 1;
end;

rule "clean last beat of a live segment arrives"
  exists r: slot_t do in_use(r) & entries[r].source = PORT & !entries[r].tail endexists
  & entries[oldest_without_tail()].stage = DECIDED
==>
begin
  entries[oldest_without_tail()].tail := true;
end;

ruleset failed: boolean do
  rule "live segment ends"
    can_end(PORT) & !(failed & entries[oldest_open(PORT)].tail)
  ==>
  var s: slot_t;
  begin
    s := oldest_open(PORT);
    cover "two live segments of the port open at once" port_open_count() = 2;
    entries[s].tail := true;
    entries[s].ended := true;
    entries[s].failed := failed;
    if !failed & !isundefined(entries[s].skip_to) then
      if entries[s].skip_to > loss_target[entries[s].connection] then
        loss_target[entries[s].connection] := entries[s].skip_to;
      endif;
    endif;
  end;
end;

rule "replayed segment ends"
  can_end(REPLAY)
==>
var s: slot_t;
begin
  s := oldest_open(REPLAY);
  cover "replayed segment ends while the walker reads" walker_reading;
  entries[s].ended := true;
  set_owner(entries[s].handle, RETURNING, FREE);
  undefine descriptors[entries[s].handle];
  undefine entries[s].handle;
end;

-- a loss restarts the frame fields, so an older return must not reach past it
function behind_loss(older: slot_t; younger: slot_t): boolean;
begin
  if !STOP_AT_LOSS then return false; endif;
  return exists q: slot_t do
    in_use(q) & entries[q].connection = entries[older].connection
    & entries[q].rank > entries[older].rank & entries[q].rank <= entries[younger].rank
    & !isundefined(entries[q].skip_to)
  endexists;
end;

-- environment: frame return after the CRC stage, per connection in decision order
ruleset c: connection_t do
  rule "frame return"
    exists r: slot_t do
      in_use(r) & entries[r].connection = c & entries[r].stage = DECIDED
      & entries[r].action = FORWARD & entries[r].ended & !entries[r].returned
      & !exists q: slot_t do
          in_use(q) & q != r & entries[q].connection = c & entries[q].rank < entries[r].rank
          & (isundefined(entries[q].action) | entries[q].action = FORWARD) & !entries[q].returned
        endexists
    endexists
  ==>
  var s: slot_t;
  var finish: position_t;
  var found: boolean;
  begin
    found := false;
    for r: slot_t do
      if in_use(r) then
        if entries[r].connection = c & entries[r].stage = DECIDED & entries[r].action = FORWARD
           & !entries[r].returned then
          if !found then
            s := r;
            found := true;
          elsif entries[r].rank < entries[s].rank then
            s := r;
          endif;
        endif;
      endif;
    endfor;
    assert entries[s].ended "frame return before the segment ended";
    entries[s].returned := true;
    if !entries[s].failed then
      assert entries[s].start = delivered[c]
             | entries[s].start > delivered[c] & entries[s].start <= loss_target[c]
             "delivered bytes are not the next ones in the stream";
      finish := entries[s].start + 1;
      delivered[c] := finish;
      entries[s].word.frame := finish;
      if FRAME_RETURN_TO_YOUNGER then
        for r: slot_t do
          if in_use(r) then
            if entries[r].connection = c & entries[r].rank > entries[s].rank
               & (entries[r].stage = CLASSIFIED | entries[r].stage = DECIDED) then
              if behind_loss(s, r) then
                cover "frame return stops at a younger loss" true;
              else
                entries[r].word.frame := finish;
              endif;
            endif;
          endif;
        endfor;
      endif;
    endif;
  end;
end;

-- environment: buffer manager
rule "buffer manager returns a segment"
  request_count > 0 & isundefined(replay_header)
==>
var h: handle_t;
begin
  h := requests[0];
  for i: 0..OUTSTANDING - 1 do
    if i + 1 < request_count then requests[i] := requests[i + 1]; endif;
  endfor;
  request_count := request_count - 1;
  undefine requests[request_count];
  set_owner(h, REQUESTED, RETURNING);
  replay_header := h;
end;

-- a connection starts a new stream once the old one has drained
ruleset c: connection_t do
  rule "stream complete"
    state_bank[c].expected = stream_end(c) & connection_quiet(c)
  ==>
  begin
    assert delivered[c] = stream_end(c) "stream complete with bytes missing";
    state_bank[c].expected := 0;
    state_bank[c].frame := 0;
    delivered[c] := 0;
    loss_target[c] := 0;
  end;
end;

cover "port waits for a free handle behind a replay" !odd & !port_open() & port_short_of_handles();

invariant "every committed record holds one reserved handle" reserved_accounted();
invariant "every parked handle is requested exactly once" !WALK_AT_COMMIT | parked_accounted();
invariant "every taken handle belongs to one entry" taken_accounted();
invariant "requests match outstanding" requests_accounted();
invariant "committed frame fields follow the expected sequence" frames_follow_expected();
liveness "engine can always drain" quiet()
  & forall c: connection_t do state_bank[c].expected = 0 endforall;
