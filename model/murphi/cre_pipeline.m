-- one lane and the copier, cycle by cycle, over stripe 0 of four lines

const
  LINES: 4;
  STAGES: 6;
  DEPTH: 2;
  SLOTS: 2;
  LOCATIONS: 5;
  MAX_AHEAD: 7;
  RESUME: 2;

type
  line_t: 0..LINES-1;
  pointer_t: 0..LINES;
  stage_t: 0..STAGES-1;
  entry_t: 0..DEPTH-1;
  depth_t: 0..DEPTH;
  slot_t: 0..SLOTS-1;
  location_t: 0..LOCATIONS-1;
  version_t: 0..1;
  beat_t: 0..2;
  ahead_t: 0..MAX_AHEAD;
  wait_t: 0..2;

  data_t: record
    line: line_t;
    version: version_t;
  end;

  kind_t: enum { EMPTY, REQUEST, RELEASE };
  route_t: enum { OLD_MAP, NEW_MAP, PARK };

  -- hit and table_new are latched into L1, route is known from L2 on,
  -- passed is set for a request parking in L3
  stage_entry_t: record
    kind: kind_t;
    line: line_t;
    write: boolean;
    ahead: ahead_t;
    hit: boolean;
    table_new: boolean;
    route: route_t;
    passed: boolean;
  end;

  hold_entry_t: record
    line: line_t;
    write: boolean;
    ahead: ahead_t;
    passed: boolean;
  end;

  slot_state_t: enum { FREE, CHOSEN, SENT, READING, HALF, FULL };

  slot_entry_t: record
    state: slot_state_t;
    line: line_t;
    data: data_t;
  end;

  return_t: record
    beats: beat_t;
    data: data_t;
  end;

  row_t: enum { ROW_IDLE, ROW_START, ROW_DONE, ROW_WAIT };

var
  memory: array [location_t] of data_t;
  latest: array [line_t] of version_t;

  -- lane
  stages: array [stage_t] of stage_entry_t;
  queue: array [entry_t] of hold_entry_t;
  queued: depth_t;
  table_new: boolean;
  old_lookup: boolean;

  -- copier
  started: boolean;
  live: boolean;
  on_stripe: boolean;
  completed: boolean;
  freed: boolean;
  issue: pointer_t;
  done: pointer_t;
  command: pointer_t;
  accepted: pointer_t;
  beat_line: pointer_t;
  beats: beat_t;
  slots: array [slot_t] of slot_entry_t;
  returns: array [slot_t] of return_t;
  copy_valid: boolean;
  copy_write: boolean;
  copy_slot: slot_t;
  row: row_t;
  row_wait: wait_t;

-- maps
function old_location(line: line_t): location_t;
begin
  return line;
end;

function new_location(line: line_t): location_t;
begin
  switch line
    case 0: return 0;
    case 1: return 1;
    case 2: return 4;
    else return 2;
  endswitch;
end;

function overlapped(line: line_t): line_t;
begin
  if line % 3 < 2 then
    return 2 * (line / 3) + line % 3;
  end;
  return line;
end;

function copied(line: line_t): boolean;
begin
  return line < RESUME | completed | (started & on_stripe & line < done);
end;

-- lane probes
function old_write_probe(line: line_t): boolean;
begin
  return exists s: stage_t do
    s >= 2 & stages[s].kind = REQUEST & stages[s].line = line & stages[s].write
      & stages[s].route = OLD_MAP
  end;
end;

function old_request_probe(line: line_t): boolean;
begin
  return exists s: stage_t do
    stages[s].kind = REQUEST & stages[s].line = line
      & (s < 2 | stages[s].route = OLD_MAP)
  end;
end;

-- an unpassed hold entry, or a request that decided to park and is not queued yet
function pending(): boolean;
begin
  return (exists e: entry_t do e < queued & !queue[e].passed end)
    | (stages[2].kind = REQUEST & stages[2].route = PARK)
    | (stages[3].kind = REQUEST & stages[3].route = PARK & !stages[3].passed);
end;

function requests_before_queue(): depth_t;
var n: 0..STAGES;
begin
  n := 0;
  for s: stage_t do
    if s <= 3 & stages[s].kind = REQUEST then
      n := n + 1;
    end;
  end;
  if n > DEPTH then
    return DEPTH;
  end;
  return n;
end;

function window_route(entry: stage_entry_t): route_t;
begin
  if !started then
    return OLD_MAP;
  end;
  if entry.hit then
    if entry.line < done then
      return NEW_MAP;
    elsif entry.line < issue & entry.write then
      return PARK;
    end;
    return OLD_MAP;
  end;
  if entry.table_new then
    return NEW_MAP;
  end;
  return OLD_MAP;
end;

function release_in_flight(): boolean;
begin
  return exists s: stage_t do stages[s].kind = RELEASE end;
end;

procedure clear_stage(s: stage_t);
begin
  undefine stages[s];
  stages[s].kind := EMPTY;
end;

procedure performed(line: line_t);
begin
  for s: stage_t do
    if s < STAGES - 1 & stages[s].kind = REQUEST & stages[s].line = line then
      assert stages[s].ahead > 0 "same-line order count";
      stages[s].ahead := stages[s].ahead - 1;
    end;
  end;
  for e: entry_t do
    if e < queued & queue[e].line = line then
      assert queue[e].ahead > 0 "same-line order count";
      queue[e].ahead := queue[e].ahead - 1;
    end;
  end;
end;

-- the arbiter performs a lane command
procedure perform_lane(entry: stage_entry_t);
var location: location_t;
begin
  assert entry.ahead = 0 "lane overtakes an older request to the same line";
  if entry.route = NEW_MAP then
    location := new_location(entry.line);
  else
    location := old_location(entry.line);
  end;
  if entry.write then
    latest[entry.line] := 1 - latest[entry.line];
    memory[location].line := entry.line;
    memory[location].version := latest[entry.line];
  else
    assert !isundefined(memory[location].line) "read of an empty location";
    assert memory[location].line = entry.line "read returns another line";
    assert memory[location].version = latest[entry.line] "read returns stale data";
  end;
  performed(entry.line);
end;

procedure pop_queue(e: entry_t);
begin
  for i: entry_t do
    if i >= e & i + 1 < queued then
      queue[i] := queue[i + 1];
    end;
  end;
  queued := queued - 1;
  undefine queue[queued];
end;

startstate
begin
  undefine memory;
  for l: line_t do
    memory[old_location(l)].line := l;
    memory[old_location(l)].version := 0;
    latest[l] := 0;
  end;
  for s: stage_t do
    clear_stage(s);
  end;
  undefine queue;
  queued := 0;
  table_new := false;
  old_lookup := false;
  started := false;
  live := false;
  on_stripe := false;
  completed := false;
  freed := false;
  issue := 0;
  done := 0;
  command := 0;
  accepted := 0;
  beat_line := 0;
  beats := 0;
  for s: slot_t do
    undefine slots[s];
    slots[s].state := FREE;
    undefine returns[s];
    returns[s].beats := 0;
  end;
  copy_valid := false;
  undefine copy_write;
  undefine copy_slot;
  row := ROW_IDLE;
  row_wait := 0;
end;

-- arrival: 0 none, 1 to 4 a read or write of line 2 or 3
ruleset arrival: 0..4; lane_ready: boolean; data_ready: boolean; beat_back: boolean;
        token: boolean do
rule "cycle"
  (lane_ready | stages[5].kind != EMPTY)
  & (!data_ready | (beat_line < LINES
       & exists s: slot_t do slots[s].state = FULL & slots[s].line = beat_line end))
  & (!beat_back | exists s: slot_t do returns[s].beats > 0 end)
  & (!token | (live & on_stripe & row = ROW_IDLE & !old_lookup & issue < LINES
       & exists s: slot_t do slots[s].state = FREE end))
==>
var moves: array [stage_t] of boolean;
var next: array [stage_t] of stage_entry_t;
var match: boolean;
var bubble: boolean;
var ready: boolean;
var chosen: boolean;
var write_ok: boolean;
var m: line_t;
var oldest: depth_t;
var free_slot: slot_t;
var line: line_t;
var read_return: 0..SLOTS;
var copy_ready: boolean;
begin
  copy_ready := true;
  read_return := SLOTS;
  for s: slot_t do
    if beat_back & returns[s].beats > 0
       & (read_return = SLOTS | slots[s].line < slots[read_return].line) then
      read_return := s;
    end;
  end;

  -- arbiter: lane 0 first, then the copier
  if lane_ready & stages[5].kind = REQUEST then
    perform_lane(stages[5]);
  end;

  if copy_ready & copy_valid then
    if copy_write then
      memory[new_location(slots[copy_slot].line)] := slots[copy_slot].data;
      accepted := accepted + 1;
    else
      assert slots[copy_slot].state = SENT "read command for a slot not sending";
      assert returns[copy_slot].beats = 0 "read slot still returning";
      slots[copy_slot].state := READING;
      returns[copy_slot].beats := 2;
      returns[copy_slot].data := memory[old_location(slots[copy_slot].line)];
    end;
  end;

  -- read return, first beat then last
  if read_return != SLOTS then
    switch slots[read_return].state
      case READING:
        if returns[read_return].beats = 2 then
          slots[read_return].state := HALF;
        else
          error "last beat without a first";
        end;
      case HALF:
        if returns[read_return].beats = 1 then
          slots[read_return].state := FULL;
          slots[read_return].data := returns[read_return].data;
        else
          error "second first beat";
        end;
    else
      error "read return to a slot that is not reading";
    endswitch;
    returns[read_return].beats := returns[read_return].beats - 1;
    if returns[read_return].beats = 0 then
      undefine returns[read_return].data;
    end;
  end;

  -- write data
  if data_ready then
    beats := beats + 1;
    if beats = 2 then
      beats := 0;
      beat_line := beat_line + 1;
    end;
  end;

  -- lane stage moves, from the east
  for s: stage_t do
    moves[s] := false;
  end;
  moves[5] := stages[5].kind = EMPTY | lane_ready;
  for k: 0..4 do
    if stages[4 - k].kind = EMPTY then
      moves[4 - k] := false;
    elsif 4 - k = 3 & stages[3].kind = REQUEST & stages[3].route = PARK then
      moves[3] := true;
    else
      moves[4 - k] := stages[5 - k].kind = EMPTY | moves[5 - k];
    end;
  end;
  if stages[5].kind = EMPTY then
    moves[5] := false;
  end;

  for s: stage_t do
    next[s] := stages[s];
    if moves[s] | stages[s].kind = EMPTY then
      undefine next[s];
      next[s].kind := EMPTY;
    end;
  end;

  -- same-line match in L2 against the queue and the request parking in L3
  match := stages[2].kind = REQUEST
    & ((exists e: entry_t do e < queued & queue[e].line = stages[2].line end)
       | (stages[3].kind = REQUEST & stages[3].route = PARK & stages[3].line = stages[2].line));

  -- L4 to L5
  if moves[4] then
    next[5] := stages[4];
  end;

  -- L3 to L4, or into the hold queue; a release bubble is filled here
  if moves[3] then
    if stages[3].kind = RELEASE then
      oldest := DEPTH;
      for e: entry_t do
        if oldest = DEPTH & e < queued & queue[e].passed then
          oldest := e;
        end;
      end;
      assert oldest != DEPTH "release bubble without a passed entry";
      next[4].kind := REQUEST;
      next[4].line := queue[oldest].line;
      next[4].write := queue[oldest].write;
      next[4].ahead := queue[oldest].ahead;
      next[4].route := NEW_MAP;
      pop_queue(oldest);
    elsif stages[3].route = PARK then
      assert queued < DEPTH "hold queue overflow";
      queue[queued].line := stages[3].line;
      queue[queued].write := stages[3].write;
      queue[queued].ahead := stages[3].ahead;
      queue[queued].passed := stages[3].passed;
      queued := queued + 1;
    else
      next[4] := stages[3];
    end;
  end;

  -- L2 to L3
  if moves[2] then
    next[3] := stages[2];
    if stages[2].kind = REQUEST then
      if match | stages[2].route = PARK then
        next[3].passed := stages[2].route = NEW_MAP;
        next[3].route := PARK;
      end;
    end;
  end;

  -- L1 to L2: pointer compare with the values of this cycle
  if moves[1] then
    next[2] := stages[1];
    if stages[1].kind = REQUEST then
      next[2].route := window_route(stages[1]);
      undefine next[2].hit;
      undefine next[2].table_new;
    end;
  end;

  -- L0 to L1: window hit and table read
  if moves[0] then
    next[1] := stages[0];
    if stages[0].kind = REQUEST then
      next[1].hit := live & on_stripe;
      next[1].table_new := table_new;
    end;
  end;

  -- table row write in a cycle whose L0 holds no request
  if (row = ROW_START | row = ROW_DONE) & stages[0].kind != REQUEST then
    old_lookup := stages[1].kind = REQUEST;
    if row = ROW_DONE then
      table_new := true;
      row := ROW_WAIT;
      row_wait := 0;
    else
      row := ROW_IDLE;
    end;
  elsif row = ROW_WAIT & row_wait < 2 then
    row_wait := row_wait + 1;
  end;
  if old_lookup & moves[1] then
    old_lookup := false;
  end;

  -- west input, release bubble
  bubble := queued > 0 & !release_in_flight()
    & exists e: entry_t do e < queued & queue[e].passed end;
  ready := (stages[0].kind = EMPTY | moves[0]) & !bubble
    & row != ROW_START & row != ROW_DONE
    & DEPTH - queued >= requests_before_queue() + 1;
  if bubble & (stages[0].kind = EMPTY | moves[0]) then
    next[0].kind := RELEASE;
  end;
  if arrival != 0 & ready then
    line := 2 + (arrival - 1) / 2;
    next[0].ahead := 0;
    for k: stage_t do
      if next[k].kind = REQUEST & next[k].line = line then
        next[0].ahead := next[0].ahead + 1;
      end;
    end;
    for e: entry_t do
      if e < queued & queue[e].line = line then
        next[0].ahead := next[0].ahead + 1;
      end;
    end;
    next[0].kind := REQUEST;
    next[0].line := line;
    next[0].write := (arrival - 1) % 2 = 1;
  end;

  -- copier command register: a write first, else the oldest chosen read
  chosen := false;
  if !copy_valid | copy_ready then
    copy_valid := false;
    undefine copy_write;
    undefine copy_slot;
    write_ok := false;
    if command < LINES then
      m := overlapped(command);
      write_ok := m = command | (done > m & !old_request_probe(m));
    end;
    for s: slot_t do
      if !chosen & write_ok & slots[s].state = FULL & slots[s].line = command then
        chosen := true;
        copy_valid := true;
        copy_write := true;
        copy_slot := s;
        command := command + 1;
      end;
    end;
    for s: slot_t do
      if !chosen & slots[s].state = CHOSEN
         & !(exists t: slot_t do slots[t].state = CHOSEN & slots[t].line < slots[s].line end)
         & !old_write_probe(slots[s].line) then
        chosen := true;
        copy_valid := true;
        copy_write := false;
        copy_slot := s;
        slots[s].state := SENT;
      end;
    end;
  end;

  -- read selection moves I at once
  if token then
    free_slot := 0;
    for s: slot_t do
      if slots[s].state = FREE then
        free_slot := s;
      end;
    end;
    slots[free_slot].state := CHOSEN;
    slots[free_slot].line := issue;
    issue := issue + 1;
  end;

  -- completion pointer, hold entries, stream state
  for e: entry_t do
    if e < queued & !queue[e].passed & on_stripe & queue[e].line < done then
      queue[e].passed := true;
    end;
  end;
  if next[3].kind = REQUEST & next[3].route = PARK & on_stripe & next[3].line < done then
    next[3].passed := true;
  end;

  if on_stripe then
    while done < accepted & done < beat_line do
      done := done + 1;
    end;
    for s: slot_t do
      if slots[s].state = FULL & slots[s].line < done & !(copy_valid & copy_slot = s) then
        undefine slots[s];
        slots[s].state := FREE;
      end;
    end;
    if done = LINES & !completed & row = ROW_IDLE then
      row := ROW_DONE;
    end;
  end;

  -- freeing a stream clears its hit in L1, so the table decides there
  if row = ROW_WAIT & row_wait = 2 & !pending() & !old_lookup & !freed then
    if next[1].kind = REQUEST then
      next[1].hit := false;
    end;
    completed := true;
    freed := true;
    live := false;
    on_stripe := false;
    row := ROW_IDLE;
  end;

  stages := next;
end;
end;

-- the stream starts at line 2, the resume point, so lines 0 and 1 count as copied
rule "start"
  !started
==>
begin
  started := true;
  live := true;
  on_stripe := true;
  row := ROW_START;
  issue := RESUME;
  done := RESUME;
  command := RESUME;
  accepted := RESUME;
  beat_line := RESUME;
end;

-- the freed stream takes a stripe outside the model
rule "reuse"
  freed & !live
==>
begin
  live := true;
  issue := 0;
  done := 0;
  freed := false;
end;

-- checks
invariant "current data at the mapped location"
  forall l: line_t do
    (copied(l) -> memory[new_location(l)].line = l & memory[new_location(l)].version = latest[l])
    & (!copied(l) -> memory[old_location(l)].line = l & memory[old_location(l)].version = latest[l])
  end;

invariant "buffer holds the current line"
  forall s: slot_t do
    slots[s].state = FULL
      -> slots[s].data.line = slots[s].line & slots[s].data.version = latest[slots[s].line]
  end;

liveness "migration can end"
  completed;

liveness "hold queue can drain"
  queued = 0;
