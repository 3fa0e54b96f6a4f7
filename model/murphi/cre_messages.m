-- stripe 0 of four lines, two lanes, one stream, one hold entry a lane

const
  LINES: 4;
  INSIDE: 1;
  SLOTS: 2;
  LOCATIONS: 5;

type
  line_t: 0..LINES-1;
  pointer_t: 0..LINES;
  lane_t: 0..1;
  index_t: 0..INSIDE-1;
  count_t: 0..INSIDE;
  slot_t: 0..SLOTS-1;
  location_t: 0..LOCATIONS-1;
  version_t: 0..1;
  beat_t: 0..2;

  data_t: record
    line: line_t;
    version: version_t;
  end;

  route_t: enum { UNDECIDED, OLD_MAP, NEW_MAP, PARK };

  -- ahead counts the older requests of the lane to the same line not yet performed,
  -- raced marks a read that another lane's write to its line has overtaken
  request_t: record
    line: line_t;
    write: boolean;
    route: route_t;
    ahead: count_t;
    raced: boolean;
  end;

  lane_state_t: record
    count: count_t;
    inside: array [index_t] of request_t;
    held: boolean;
    passed: boolean;
    hold: request_t;
    table_new: boolean;
  end;

  slot_state_t: enum { FREE, CHOSEN, READING, HALF, FULL };

  slot_entry_t: record
    state: slot_state_t;
    line: line_t;
    data: data_t;
  end;

  return_t: record
    beats: beat_t;
    data: data_t;
  end;

var
  memory: array [location_t] of data_t;
  latest: array [line_t] of version_t;
  lanes: array [lane_t] of lane_state_t;
  slots: array [slot_t] of slot_entry_t;
  returns: array [slot_t] of return_t;
  started: boolean;
  live: boolean;
  issue: pointer_t;
  done: pointer_t;
  command: pointer_t;
  beat_line: pointer_t;
  beats: beat_t;

-- maps
-- locations 0 to 3 are the old copies of lines 0 to 3 (channel line mod 2, address line div 2),
-- location 4 is channel 2 address 0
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

-- the line whose old copy the new location of a line holds, or the line itself
function overlapped(line: line_t): line_t;
begin
  if line % 3 < 2 then
    return 2 * (line / 3) + line % 3;
  end;
  return line;
end;

-- route by the window and the lane's table copy
function route_of(lane: lane_t; line: line_t; write: boolean): route_t;
begin
  if !started then
    return OLD_MAP;
  end;
  if live then
    if line < done then
      return NEW_MAP;
    elsif line < issue & write then
      return PARK;
    else
      return OLD_MAP;
    end;
  end;
  if lanes[lane].table_new then
    return NEW_MAP;
  end;
  return OLD_MAP;
end;

function undecided(lane: lane_t): count_t;
var n: count_t;
begin
  n := 0;
  for i: index_t do
    if i < lanes[lane].count & lanes[lane].inside[i].route = UNDECIDED then
      n := n + 1;
    end;
  end;
  return n;
end;

function outstanding(lane: lane_t; line: line_t): count_t;
var n: count_t;
begin
  n := 0;
  for i: index_t do
    if i < lanes[lane].count & lanes[lane].inside[i].line = line then
      n := n + 1;
    end;
  end;
  if lanes[lane].held & lanes[lane].hold.line = line then
    n := n + 1;
  end;
  return n;
end;

-- a lane write to the line that took the old map
function old_write_inside(line: line_t): boolean;
begin
  return exists l: lane_t do exists i: index_t do
    i < lanes[l].count & lanes[l].inside[i].line = line & lanes[l].inside[i].write
      & lanes[l].inside[i].route = OLD_MAP
  end end;
end;

-- a lane request to the line that took or may take the old map
function old_request_inside(line: line_t): boolean;
begin
  return exists l: lane_t do exists i: index_t do
    i < lanes[l].count & lanes[l].inside[i].line = line
      & (lanes[l].inside[i].route = OLD_MAP | lanes[l].inside[i].route = UNDECIDED)
  end end;
end;

procedure remove(lane: lane_t; index: index_t);
begin
  for i: index_t do
    if i >= index & i + 1 < lanes[lane].count then
      lanes[lane].inside[i] := lanes[lane].inside[i + 1];
    end;
  end;
  lanes[lane].count := lanes[lane].count - 1;
  undefine lanes[lane].inside[lanes[lane].count];
end;

procedure performed(lane: lane_t; line: line_t; write: boolean);
begin
  for other: lane_t do
    for i: index_t do
      if write & other != lane & i < lanes[other].count & lanes[other].inside[i].line = line
          & !lanes[other].inside[i].write then
        lanes[other].inside[i].raced := true;
      end;
    end;
    if write & other != lane & lanes[other].held & lanes[other].hold.line = line
        & !lanes[other].hold.write then
      lanes[other].hold.raced := true;
    end;
  end;
  for i: index_t do
    if i < lanes[lane].count & lanes[lane].inside[i].line = line then
      assert lanes[lane].inside[i].ahead > 0 "same-line order count";
      lanes[lane].inside[i].ahead := lanes[lane].inside[i].ahead - 1;
    end;
  end;
  if lanes[lane].held & lanes[lane].hold.line = line then
    assert lanes[lane].hold.ahead > 0 "same-line order count";
    lanes[lane].hold.ahead := lanes[lane].hold.ahead - 1;
  end;
end;

-- C moves past a line once its command and both beats are out
procedure advance_done();
begin
  while done < command & done < beat_line do
    done := done + 1;
  end;
  for s: slot_t do
    if slots[s].state = FULL & slots[s].line < done then
      undefine slots[s];
      slots[s].state := FREE;
    end;
  end;
  for l: lane_t do
    if lanes[l].held & lanes[l].hold.line < done then
      lanes[l].passed := true;
    end;
  end;
end;

startstate
begin
  undefine memory;
  for l: line_t do
    memory[old_location(l)].line := l;
    memory[old_location(l)].version := 0;
    latest[l] := 0;
  end;
  for l: lane_t do
    undefine lanes[l];
    lanes[l].count := 0;
    lanes[l].held := false;
    lanes[l].passed := false;
    lanes[l].table_new := false;
  end;
  for s: slot_t do
    undefine slots[s];
    slots[s].state := FREE;
    undefine returns[s];
    returns[s].beats := 0;
  end;
  started := false;
  live := false;
  issue := 0;
  done := 0;
  command := 0;
  beat_line := 0;
  beats := 0;
end;

-- lanes
ruleset l: lane_t; line: line_t; write: boolean do
  rule "admit"
    lanes[l].count < INSIDE
    & (lanes[l].held ? 0 : 1) >= undecided(l) + 1
  ==>
  var n: count_t;
  begin
    n := lanes[l].count;
    lanes[l].inside[n].line := line;
    lanes[l].inside[n].write := write;
    lanes[l].inside[n].route := UNDECIDED;
    lanes[l].inside[n].ahead := outstanding(l, line);
    lanes[l].inside[n].raced := false;
    lanes[l].count := n + 1;
  end;
end;

ruleset l: lane_t; i: index_t do
  rule "decide"
    i < lanes[l].count & lanes[l].inside[i].route = UNDECIDED
    & (i = 0 | lanes[l].inside[i - 1].route != UNDECIDED)
  ==>
  var request: request_t;
  var route: route_t;
  begin
    request := lanes[l].inside[i];
    route := route_of(l, request.line, request.write);
    if lanes[l].held & lanes[l].hold.line = request.line then
      route := PARK;
    end;
    if route = PARK then
      assert !lanes[l].held "hold entry overwritten";
      lanes[l].held := true;
      lanes[l].hold := request;
      lanes[l].hold.route := PARK;
      lanes[l].passed := live & request.line < done;
      remove(l, i);
    else
      lanes[l].inside[i].route := route;
    end;
  end;

  rule "perform lane request"
    i = 0 & lanes[l].count > 0 & lanes[l].inside[0].route != UNDECIDED
  ==>
  var request: request_t;
  var location: location_t;
  begin
    request := lanes[l].inside[0];
    assert request.ahead = 0 "lane overtakes an older request to the same line";
    if request.route = NEW_MAP then
      location := new_location(request.line);
    else
      location := old_location(request.line);
    end;
    if request.write then
      latest[request.line] := 1 - latest[request.line];
      memory[location].line := request.line;
      memory[location].version := latest[request.line];
    else
      assert !isundefined(memory[location].line) "read of an empty location";
      assert memory[location].line = request.line "read returns another line";
      assert request.raced | memory[location].version = latest[request.line]
        "read returns stale data";
    end;
    remove(l, 0);
    performed(l, request.line, request.write);
  end;
end;

ruleset l: lane_t do
  rule "release"
    lanes[l].held & lanes[l].passed & lanes[l].count < INSIDE
  ==>
  begin
    lanes[l].inside[lanes[l].count] := lanes[l].hold;
    lanes[l].inside[lanes[l].count].route := NEW_MAP;
    lanes[l].count := lanes[l].count + 1;
    lanes[l].held := false;
    lanes[l].passed := false;
    undefine lanes[l].hold;
  end;

  rule "table row write"
    started & done = LINES & !lanes[l].table_new
  ==>
  begin
    lanes[l].table_new := true;
  end;
end;

-- copier
rule "start"
  !started
==>
begin
  started := true;
  live := true;
end;

ruleset s: slot_t do
  rule "choose read"
    live & issue < LINES & slots[s].state = FREE
  ==>
  begin
    slots[s].state := CHOSEN;
    slots[s].line := issue;
    issue := issue + 1;
  end;

  rule "send read"
    slots[s].state = CHOSEN
    & !(exists t: slot_t do slots[t].state = CHOSEN & slots[t].line < slots[s].line end)
    & !old_write_inside(slots[s].line)
  ==>
  begin
    assert returns[s].beats = 0 "read slot still returning";
    slots[s].state := READING;
    returns[s].beats := 2;
    returns[s].data := memory[old_location(slots[s].line)];
  end;

  -- the arbiter's read return, first beat then last
  rule "read return"
    returns[s].beats > 0
  ==>
  begin
    switch slots[s].state
      case READING:
        if returns[s].beats = 2 then
          slots[s].state := HALF;
        else
          error "last beat without a first";
        end;
      case HALF:
        if returns[s].beats = 1 then
          slots[s].state := FULL;
          slots[s].data := returns[s].data;
        else
          error "second first beat";
        end;
    else
      error "read return to a slot that is not reading";
    endswitch;
    returns[s].beats := returns[s].beats - 1;
    if returns[s].beats = 0 then
      undefine returns[s].data;
    end;
  end;

  rule "send write"
    command < LINES & slots[s].state = FULL & slots[s].line = command
    & (overlapped(command) = command
       | (done > overlapped(command) & !old_request_inside(overlapped(command))))
  ==>
  begin
    memory[new_location(command)] := slots[s].data;
    command := command + 1;
    advance_done();
  end;

  -- write-data beats follow the order of the write commands and may lead them
  rule "write beat"
    beat_line < LINES & slots[s].state = FULL & slots[s].line = beat_line
  ==>
  begin
    beats := beats + 1;
    if beats = 2 then
      beats := 0;
      beat_line := beat_line + 1;
    end;
    advance_done();
  end;
end;

rule "free stream"
  live & done = LINES
  & forall l: lane_t do lanes[l].table_new & (!lanes[l].held | lanes[l].passed) end
==>
begin
  live := false;
end;

-- checks
invariant "current data at the mapped location"
  forall l: line_t do
    (started & l < done
      -> memory[new_location(l)].line = l & memory[new_location(l)].version = latest[l])
    & (l >= done
      -> memory[old_location(l)].line = l & memory[old_location(l)].version = latest[l])
  end;

invariant "buffer holds the current line"
  forall s: slot_t do
    slots[s].state = FULL
      -> slots[s].data.line = slots[s].line & slots[s].data.version = latest[slots[s].line]
  end;

invariant "pointers in order"
  done <= command & command <= issue & done <= beat_line & beat_line <= issue;

liveness "migration can end"
  started & !live;

liveness "hold entries can leave"
  forall l: lane_t do !lanes[l].held end;
