-- SIZES AND SWITCHES

const
  ENTRY_COUNT : 3;
  LINE_COUNT : 3;
  SET_COUNT : 2;
  INSERT_SPACING : 4;          -- cycles between two INSERT offers
  CHAIN_BYPASS : true;         -- false loses the waiter of a RELEASE after a linking INSERT

type
  entry_t : scalarset(ENTRY_COUNT);
  line_t : 0..LINE_COUNT - 1;
  set_t : 0..SET_COUNT - 1;
  slot_t : 0..ENTRY_COUNT - 1;
  count_t : 0..ENTRY_COUNT;
  gap_t : 1..INSERT_SPACING;

  -- entry as seen by the rest of the engine
  role_t : enum { IDLE, OFFERED, DECIDING, WAITING, ACTIVE, COMPLETE, PRESENTED, RELEASING };

  entry_state_t : record
    role : role_t;
    line : line_t;
  end;

  word_t : record
    line : line_t;
    tail : entry_t;
  end;

  kind_t : enum { NONE, INSERT_FREE, INSERT_LINK, RELEASE_NEXT, RELEASE_LAST };

  -- registered outcome of a decision, applied at the next edge
  update_t : record
    kind : kind_t;
    entry : entry_t;         -- inserted or released entry
    set : set_t;
    line : line_t;
    other : entry_t;         -- link tail, or the successor made ready
  end;

  chain_t : record
    count : count_t;
    member : array[slot_t] of entry_t;
  end;

-- STATE

var
  -- flip-flops
  set_valid : array[set_t] of boolean;
  successor : array[entry_t] of entry_t;
  last : array[entry_t] of boolean;
  stage_valid : boolean;                 -- INSERT read from the macro last cycle
  stage_entry : entry_t;
  stage_line : line_t;
  stage_set : set_t;
  update : update_t;

  -- macro contents and output register
  macro : array[set_t] of word_t;
  read_data : word_t;

  -- ports held by the environment
  insert_offer : boolean;
  insert_entry : entry_t;
  insert_gap : gap_t;
  release_offer : boolean;
  release_entry : entry_t;
  release_set : set_t;

  -- environment, and the reference order of each set's entries
  entry : array[entry_t] of entry_state_t;
  chain : array[set_t] of chain_t;

-- HELPERS

-- lines 0 and 1 collide in set 0
function set_of(line : line_t) : set_t;
begin
  if line = 2 then
    return 1;
  end;
  return 0;
end;

function is_insert(kind : kind_t) : boolean;
begin
  return kind = INSERT_FREE | kind = INSERT_LINK;
end;

function is_release(kind : kind_t) : boolean;
begin
  return kind = RELEASE_NEXT | kind = RELEASE_LAST;
end;

-- state with the registered update applied, for the invariants
function next_valid(s : set_t) : boolean;
begin
  if is_insert(update.kind) then
    if update.set = s then
      return true;
    end;
  end;
  if update.kind = RELEASE_LAST then
    if update.set = s then
      return false;
    end;
  end;
  return set_valid[s];
end;

function next_last(e : entry_t) : boolean;
begin
  if update.kind = INSERT_LINK then
    if update.other = e then
      return false;
    end;
  end;
  if is_insert(update.kind) then
    if update.entry = e then
      return true;
    end;
  end;
  return last[e];
end;

function next_successor(e : entry_t) : entry_t;
begin
  if update.kind = INSERT_LINK then
    if update.other = e then
      return update.entry;
    end;
  end;
  return successor[e];
end;

function next_tail(s : set_t) : entry_t;
begin
  if is_insert(update.kind) then
    if update.set = s then
      return update.entry;
    end;
  end;
  return macro[s].tail;
end;

function next_line(s : set_t) : line_t;
begin
  if is_insert(update.kind) then
    if update.set = s then
      return update.line;
    end;
  end;
  return macro[s].line;
end;

procedure chain_append(s : set_t; e : entry_t);
begin
  chain[s].member[chain[s].count] := e;
  chain[s].count := chain[s].count + 1;
end;

procedure chain_remove_head(s : set_t);
begin
  for i : slot_t do
    if i + 1 < chain[s].count then
      chain[s].member[i] := chain[s].member[i + 1];
    end;
  end;
  chain[s].count := chain[s].count - 1;
  undefine chain[s].member[chain[s].count];
end;

-- START

startstate
begin
  for s : set_t do
    set_valid[s] := false;
    undefine macro[s];
    chain[s].count := 0;
    undefine chain[s].member;
  end;

  for e : entry_t do
    undefine successor[e];
    undefine last[e];
    undefine entry[e];
    entry[e].role := IDLE;
  end;

  stage_valid := false;
  undefine stage_entry;
  undefine stage_line;
  undefine stage_set;
  undefine update;
  update.kind := NONE;
  undefine read_data;

  insert_offer := false;
  undefine insert_entry;
  insert_gap := INSERT_SPACING;
  release_offer := false;
  undefine release_entry;
  undefine release_set;
end;

-- CLOCK CYCLE

-- One firing is one cycle, and the parameters are the inputs of that cycle.

ruleset offer : boolean; offer_entry : entry_t; offer_line : line_t;
        finish : boolean; finish_entry : entry_t;
        present : boolean; present_entry : entry_t do
  rule "cycle"
    (!offer | (!insert_offer & insert_gap = INSERT_SPACING & entry[offer_entry].role = IDLE))
    & (!finish | entry[finish_entry].role = ACTIVE)
    & (!present | (!release_offer & (entry[present_entry].role = COMPLETE
                                     | (finish & finish_entry = present_entry))))
  ==>
  var insert_ready : boolean;
  var release_ready : boolean;
  var insert_accept : boolean;
  var decision : update_t;
  var set : set_t;
  var held : boolean;
  var word : word_t;
  var has_successor : boolean;
  var next_entry : entry_t;
  var ready_entry : entry_t;
  begin
    -- inputs of this cycle
    if offer then
      insert_offer := true;
      insert_entry := offer_entry;
      entry[offer_entry].role := OFFERED;
      entry[offer_entry].line := offer_line;
      insert_gap := 1;
    elsif insert_gap < INSERT_SPACING then
      insert_gap := insert_gap + 1;
    end;

    if finish then
      entry[finish_entry].role := COMPLETE;
    end;

    if present then
      release_offer := true;
      release_entry := present_entry;
      release_set := set_of(entry[present_entry].line);
      entry[present_entry].role := PRESENTED;
    end;

    -- handshakes
    insert_ready := true;
    release_ready := !stage_valid;
    insert_accept := insert_offer & insert_ready;
    cover "RELEASE held behind an INSERT" release_offer & !release_ready;
    cover "valid bypass after RELEASE" stage_valid & update.kind = RELEASE_LAST & update.set = stage_set;
    cover "chain bypass" !CHAIN_BYPASS | (!stage_valid & release_offer & update.kind = INSERT_LINK & update.other = release_entry);

    -- outputs from the registered update
    if update.kind = INSERT_FREE | update.kind = RELEASE_NEXT then
      if update.kind = INSERT_FREE then
        ready_entry := update.entry;
      else
        ready_entry := update.other;
      end;
      assert entry[ready_entry].role = WAITING "ready for an entry that does not wait";
      set := set_of(entry[ready_entry].line);
      assert chain[set].member[0] = ready_entry "ready entry is not the head of its set";
      entry[ready_entry].role := ACTIVE;
    end;

    if is_release(update.kind) then
      assert entry[update.entry].role = RELEASING "released an entry that did not release";
      undefine entry[update.entry];
      entry[update.entry].role := IDLE;
    end;

    -- decision
    undefine decision;
    decision.kind := NONE;

    if stage_valid then
      -- the previous INSERT must be in the macro, because its word is not bypassed
      assert !is_insert(update.kind) "INSERT decided before the previous INSERT was written";

      set := stage_set;
      undefine word;
      if update.kind = RELEASE_LAST & update.set = set then
        held := false;
      else
        held := set_valid[set];
        if held then
          word := read_data;
        end;
      end;

      decision.entry := stage_entry;
      decision.set := set;
      decision.line := stage_line;
      if held then
        decision.kind := INSERT_LINK;
        decision.other := word.tail;
        assert chain[set].count > 0 "INSERT linked into an empty set";
        assert word.tail = chain[set].member[chain[set].count - 1] "INSERT linked behind an entry that is not the tail";
        assert (word.line = stage_line) = (entry[word.tail].line = stage_line) "line wait and set conflict swapped";
      else
        decision.kind := INSERT_FREE;
        assert chain[set].count = 0 "INSERT took a set that is held";
      end;

      chain_append(set, stage_entry);
      assert entry[stage_entry].role = DECIDING "decision for an entry that is not deciding";
      entry[stage_entry].role := WAITING;

    elsif release_offer then
      set := release_set;
      if CHAIN_BYPASS & update.kind = INSERT_LINK & update.other = release_entry then
        has_successor := true;
        next_entry := update.entry;
      else
        has_successor := !last[release_entry];
        if has_successor then
          next_entry := successor[release_entry];
        end;
      end;

      assert chain[set].count > 0 & chain[set].member[0] = release_entry "RELEASE of an entry that is not the head";
      decision.entry := release_entry;
      decision.set := set;
      if has_successor then
        decision.kind := RELEASE_NEXT;
        decision.other := next_entry;
        assert chain[set].count > 1 "RELEASE found a successor in a set of one";
        assert chain[set].member[1] = next_entry "RELEASE made the wrong successor ready";
      else
        decision.kind := RELEASE_LAST;
        assert chain[set].count = 1 "RELEASE lost a waiting entry";
      end;

      chain_remove_head(set);
      entry[release_entry].role := RELEASING;
      release_offer := false;
      undefine release_entry;
      undefine release_set;
    end;

    -- edge: registered update into the flip-flops and the macro
    assert !(insert_accept & is_insert(update.kind)) "macro read and write in one cycle";

    switch update.kind
    case INSERT_FREE:
      set_valid[update.set] := true;
      last[update.entry] := true;
      macro[update.set].line := update.line;
      macro[update.set].tail := update.entry;
    case INSERT_LINK:
      successor[update.other] := update.entry;
      last[update.other] := false;
      last[update.entry] := true;
      macro[update.set].line := update.line;
      macro[update.set].tail := update.entry;
    case RELEASE_NEXT:
      undefine successor[update.entry];
      undefine last[update.entry];
    case RELEASE_LAST:
      -- the stale word stays in the macro, and any use of it is an error
      set_valid[update.set] := false;
      undefine macro[update.set];
      undefine successor[update.entry];
      undefine last[update.entry];
    end;

    -- edge: INSERT read stage
    if insert_accept then
      set := set_of(entry[insert_entry].line);
      read_data := macro[set];
      stage_valid := true;
      stage_entry := insert_entry;
      stage_line := entry[insert_entry].line;
      stage_set := set;
      entry[insert_entry].role := DECIDING;
      insert_offer := false;
      undefine insert_entry;
    else
      stage_valid := false;
      undefine stage_entry;
      undefine stage_line;
      undefine stage_set;
    end;

    update := decision;
  end;
end;

-- PROPERTIES

ruleset s : set_t do
  invariant "set valid while its chain holds an entry"
    next_valid(s) = (chain[s].count > 0);
end;

ruleset s : set_t do
  invariant "chain links every waiting entry from the head"
    forall i : slot_t do
      i >= chain[s].count
      | (i + 1 = chain[s].count & next_last(chain[s].member[i]))
      | (i + 1 < chain[s].count & !next_last(chain[s].member[i])
         & next_successor(chain[s].member[i]) = chain[s].member[i + 1])
    endforall;
end;

ruleset s : set_t do
  invariant "macro holds the tail and its line"
    chain[s].count = 0
    | (next_tail(s) = chain[s].member[chain[s].count - 1]
       & next_line(s) = entry[chain[s].member[chain[s].count - 1]].line);
end;

ruleset s : set_t do
  invariant "at most one entry of a set reads host memory"
    forall e : entry_t do
      !(entry[e].role = ACTIVE | entry[e].role = COMPLETE | entry[e].role = PRESENTED)
      | (chain[s].count > 0 & chain[s].member[0] = e)
      | set_of(entry[e].line) != s
    endforall;
end;

ruleset e : entry_t do
  liveness "every inserted entry becomes ready"
    entry[e].role != WAITING & entry[e].role != DECIDING & entry[e].role != OFFERED;
end;
