-- SIZES AND SWITCHES

const
  ENTRY_COUNT : 3;
  LINE_COUNT : 3;
  SET_COUNT : 2;
  VALUE_COUNT : 2;
  FREE_AFTER_RELEASE : true;   -- false frees an entry once its response has left

type
  entry_t : scalarset(ENTRY_COUNT);
  line_t : 0..LINE_COUNT - 1;
  set_t : 0..SET_COUNT - 1;
  value_t : 0..VALUE_COUNT - 1;
  slot_t : 0..ENTRY_COUNT - 1;
  count_t : 0..ENTRY_COUNT;
  phase_t : enum { FREE, INSERTING, WAITING, READING, WRITING, DONE };

  entry_state_t : record
    phase : phase_t;
    line : line_t;
    image : value_t;                          -- old image from the read
    ahead : 0..ENTRY_COUNT - 1;               -- older operations on the line not yet complete
    queued_before : 0..ENTRY_COUNT - 1;       -- completions still without a response
    responded : boolean;
    released : boolean;
  end;

  read_response_t : record
    valid : boolean;
    failed : boolean;
    data : value_t;
  end;

  write_request_t : record
    valid : boolean;
    data : value_t;
  end;

  write_response_t : record
    valid : boolean;
    failed : boolean;
  end;

-- STATE

var
  entry : array[entry_t] of entry_state_t;

  -- line table
  set_valid : array[set_t] of boolean;
  set_tail : array[set_t] of entry_t;
  successor : array[entry_t] of entry_t;
  last : array[entry_t] of boolean;

  -- messages, taken in any order except the two queues
  insert_queue : array[slot_t] of entry_t;
  insert_count : count_t;
  ready_message : array[entry_t] of boolean;
  read_request : array[entry_t] of boolean;
  read_response : array[entry_t] of read_response_t;
  write_request : array[entry_t] of write_request_t;
  write_response : array[entry_t] of write_response_t;
  release_message : array[entry_t] of boolean;
  released_message : array[entry_t] of boolean;
  completion_queue : array[slot_t] of entry_t;
  completion_count : count_t;

  -- host memory and the sequential reference
  memory : array[line_t] of value_t;
  expected : array[line_t] of value_t;

-- HELPERS

-- lines 0 and 1 collide in set 0
function set_of(line : line_t) : set_t;
begin
  if line = 2 then
    return 1;
  end;
  return 0;
end;

function pending(e : entry_t) : boolean;
begin
  return entry[e].phase != FREE & entry[e].phase != DONE;
end;

function holds_set(e : entry_t) : boolean;
begin
  if entry[e].phase = WAITING | entry[e].phase = READING | entry[e].phase = WRITING then
    return true;
  end;
  return entry[e].phase = DONE & release_message[e];
end;

function owns_set(e : entry_t) : boolean;
begin
  if entry[e].phase = READING | entry[e].phase = WRITING then
    return true;
  end;
  return entry[e].phase = WAITING & ready_message[e];
end;

function owner_count(s : set_t) : count_t;
var count : count_t;
begin
  count := 0;
  for e : entry_t do
    if owns_set(e) then
      if set_of(entry[e].line) = s then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

function holder_count(s : set_t) : count_t;
var count : count_t;
begin
  count := 0;
  for e : entry_t do
    if holds_set(e) then
      if set_of(entry[e].line) = s then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

procedure try_free(e : entry_t);
begin
  if entry[e].responded & (entry[e].released | !FREE_AFTER_RELEASE) then
    undefine entry[e];
    entry[e].phase := FREE;
  end;
end;

procedure complete(e : entry_t);
var line : line_t;
begin
  line := entry[e].line;
  assert entry[e].ahead = 0 "same-line operations complete in arrival order";
  assert memory[line] = expected[line] "host line follows the sequential order";

  for f : entry_t do
    if f != e & pending(f) then
      if entry[f].line = line then
        entry[f].ahead := entry[f].ahead - 1;
      end;
    end;
  end;

  entry[e].queued_before := completion_count;
  completion_queue[completion_count] := e;
  completion_count := completion_count + 1;
  entry[e].phase := DONE;
  release_message[e] := true;
end;

-- START

startstate
begin
  for e : entry_t do
    undefine entry[e];
    entry[e].phase := FREE;
    undefine successor[e];
    undefine last[e];
    ready_message[e] := false;
    read_request[e] := false;
    undefine read_response[e];
    read_response[e].valid := false;
    undefine write_request[e];
    write_request[e].valid := false;
    undefine write_response[e];
    write_response[e].valid := false;
    release_message[e] := false;
    released_message[e] := false;
  end;

  for s : set_t do
    set_valid[s] := false;
    undefine set_tail[s];
  end;

  undefine insert_queue;
  insert_count := 0;
  undefine completion_queue;
  completion_count := 0;

  for l : line_t do
    memory[l] := 0;
    expected[l] := 0;
  end;
end;

-- ARRIVAL

ruleset e : entry_t; l : line_t do
  rule "header accepted"
    entry[e].phase = FREE
  ==>
  var ahead : 0..ENTRY_COUNT;
  begin
    ahead := 0;
    for f : entry_t do
      if pending(f) then
        if entry[f].line = l then
          ahead := ahead + 1;
        end;
      end;
    end;

    entry[e].phase := INSERTING;
    entry[e].line := l;
    entry[e].ahead := ahead;
    entry[e].responded := false;
    entry[e].released := false;
    insert_queue[insert_count] := e;
    insert_count := insert_count + 1;
  end;
end;

-- LINE TABLE

rule "INSERT decided"
  insert_count > 0
==>
var e : entry_t;
var set : set_t;
var tail : entry_t;
begin
  e := insert_queue[0];
  for i : slot_t do
    if i + 1 < insert_count then
      insert_queue[i] := insert_queue[i + 1];
    end;
  end;
  insert_count := insert_count - 1;
  undefine insert_queue[insert_count];

  assert entry[e].phase = INSERTING "unexpected INSERT";
  set := set_of(entry[e].line);

  if !set_valid[set] then
    set_valid[set] := true;
    ready_message[e] := true;
  else
    tail := set_tail[set];
    assert last[tail] "set tail has a successor";
    successor[tail] := e;
    last[tail] := false;
  end;

  set_tail[set] := e;
  last[e] := true;
  entry[e].phase := WAITING;
end;

ruleset e : entry_t do
  rule "RELEASE decided"
    release_message[e]
  ==>
  var set : set_t;
  begin
    release_message[e] := false;
    assert entry[e].phase = DONE & !entry[e].released "unexpected RELEASE";
    set := set_of(entry[e].line);

    if last[e] then
      assert set_valid[set] & set_tail[set] = e "released tail is not the set tail";
      set_valid[set] := false;
      undefine set_tail[set];
    else
      assert !ready_message[successor[e]] "successor made ready twice";
      ready_message[successor[e]] := true;
    end;

    undefine successor[e];
    undefine last[e];
    released_message[e] := true;
  end;
end;

-- READ ISSUE AND HOST READ

ruleset e : entry_t do
  rule "AR issued"
    ready_message[e]
  ==>
  begin
    ready_message[e] := false;
    assert entry[e].phase = WAITING "unexpected ready";
    entry[e].phase := READING;
    read_request[e] := true;
  end;
end;

ruleset e : entry_t; failed : boolean do
  rule "host returns R"
    read_request[e]
  ==>
  begin
    read_request[e] := false;
    assert !read_response[e].valid "second R for one ID";
    read_response[e].valid := true;
    read_response[e].failed := failed;
    if failed then
      undefine read_response[e].data;
    else
      read_response[e].data := memory[entry[e].line];
    end;
  end;
end;

-- COMPARE

ruleset e : entry_t; match : boolean do
  rule "R taken"
    read_response[e].valid
  ==>
  var line : line_t;
  begin
    assert entry[e].phase = READING "unexpected R";
    line := entry[e].line;

    if read_response[e].failed then
      complete(e);
    else
      assert read_response[e].data = expected[line] "read sees every older write";
      entry[e].image := read_response[e].data;
      if match then
        entry[e].phase := WRITING;
        write_request[e].valid := true;
        write_request[e].data := (read_response[e].data + 1) % VALUE_COUNT;
      else
        complete(e);
      end;
    end;

    undefine read_response[e];
    read_response[e].valid := false;
  end;
end;

-- WRITE ISSUE AND HOST WRITE

ruleset e : entry_t; failed : boolean do
  rule "host returns B"
    write_request[e].valid
  ==>
  begin
    assert !write_response[e].valid "second B for one ID";
    if !failed then
      memory[entry[e].line] := write_request[e].data;
    end;
    write_response[e].valid := true;
    write_response[e].failed := failed;
    undefine write_request[e];
    write_request[e].valid := false;
  end;
end;

ruleset e : entry_t do
  rule "B taken"
    write_response[e].valid
  ==>
  var line : line_t;
  begin
    assert entry[e].phase = WRITING "unexpected B";
    line := entry[e].line;
    if !write_response[e].failed then
      expected[line] := (entry[e].image + 1) % VALUE_COUNT;
    end;
    complete(e);
    undefine write_response[e];
    write_response[e].valid := false;
  end;
end;

-- RESPONSE AND ENTRY FREE

rule "response leaves"
  completion_count > 0
==>
var e : entry_t;
begin
  e := completion_queue[0];
  for i : slot_t do
    if i + 1 < completion_count then
      completion_queue[i] := completion_queue[i + 1];
    end;
  end;
  completion_count := completion_count - 1;
  undefine completion_queue[completion_count];

  assert entry[e].phase = DONE & !entry[e].responded "unexpected response";
  assert entry[e].queued_before = 0 "responses leave in completion order";
  for f : entry_t do
    if f != e & entry[f].phase = DONE then
      if !entry[f].responded then
        entry[f].queued_before := entry[f].queued_before - 1;
      end;
    end;
  end;

  entry[e].responded := true;
  try_free(e);
end;

ruleset e : entry_t do
  rule "release seen"
    released_message[e]
  ==>
  begin
    released_message[e] := false;
    assert entry[e].phase = DONE & !entry[e].released "unexpected released";
    entry[e].released := true;
    try_free(e);
  end;
end;

-- PROPERTIES

ruleset s : set_t do
  invariant "one owner per set"
    owner_count(s) <= 1;
end;

ruleset s : set_t do
  invariant "set valid while held"
    set_valid[s] = (holder_count(s) > 0);
end;

ruleset e : entry_t do
  liveness "every operation finishes"
    entry[e].phase = FREE;
end;
