-- SIZES
const
  GROUPS: 2;
  DESTS: 2;
  ENTRIES: 1;
  PORTS: 2;
  PATH_DEPTH: 1;
  SEQ_COUNT: 2;
  EPOCH_COUNT: 2;
  NET_MAX: 1;
  RESETS: 1;

-- DESIGN CHOICES
  QUIET_PERIOD: true;       -- acknowledgments dropped after reset
  MARKER_DRAIN: true;       -- marker waits for old answers to leave the ports
  MODE_DRAIN: true;         -- mode change waits for hold answers to leave the ports
  EMPTY_SET_DONE: true;     -- empty destination set completes at the start
  SEQ_CHECK: true;          -- acknowledgment must carry the entry's marker sequence

type
  group_t: scalarset(GROUPS);
  dest_t: 0..DESTS-1;
  entry_t: 0..ENTRIES-1;
  port_t: 0..PORTS-1;
  seq_t: 0..SEQ_COUNT-1;
  epoch_t: 0..EPOCH_COUNT-1;
  age_t: 0..2;
  mode_t: 0..1;
  depth_t: 0..PATH_DEPTH;
  net_t: 0..NET_MAX;
  set_t: 0..3;
  era_t: enum { PRE, CUR };
  phase_t: enum { HELD, DONE };
  seen_t: enum { SEEN_OLD, SEEN_HOLD, SEEN_NEW };

  word_t: record
    mode: mode_t;
    pending: mode_t;
    epoch: epoch_t;
    seq: seq_t;
  end;

  entry_rec: record
    valid: boolean;
    group: group_t;
    phase: phase_t;
    new_mode: mode_t;
    new_epoch: epoch_t;
    seq: seq_t;
    outstanding: array [dest_t] of boolean;
    marker_sent: boolean;
    marker_wait: array [port_t] of depth_t;
    flipped: boolean;
    members: array [dest_t] of boolean;      -- destination set at the start, checking only
    seen: array [dest_t] of boolean;         -- destination has taken this marker, checking only
  end;

  answer_rec: record
    group: group_t;
    hold: boolean;
    age: age_t;                              -- migrations of the group started since, checking only
  end;

  path_rec: record
    count: depth_t;
    item: array [0..PATH_DEPTH-1] of answer_rec;
  end;

  mode_msg: record
    group: group_t;
    age: age_t;
    new_mode: mode_t;
    new_epoch: epoch_t;
    wait: array [port_t] of depth_t;
  end;

  marker_rec: record
    valid: boolean;
    seq: seq_t;
    era: era_t;
  end;

var
  state: array [group_t] of word_t;
  entry: array [entry_t] of entry_rec;
  mode_queue: array [entry_t] of mode_msg;
  mode_count: 0..ENTRIES;
  path: array [port_t] of path_rec;
  quiet: boolean;
  resets_left: 0..RESETS;
  net: array [group_t] of array [seq_t] of array [dest_t] of array [era_t] of net_t;
  inbox: array [dest_t] of array [group_t] of marker_rec;

-- CHECKING STATE
  seen: array [group_t] of seen_t;

-- FUNCTIONS
function entry_of(g: group_t): 0..ENTRIES;
begin
  for e: entry_t do
    if entry[e].valid & entry[e].group = g then
      return e;
    end;
  end;
  return ENTRIES;
end;

function in_set(s: set_t; d: dest_t): boolean;
begin
  if d = 0 then
    return s % 2 = 1;
  else
    return s >= 2;
  end;
end;

-- Each migration toggles between the two modes and increments the epoch, so
-- the epoch's parity names the mode.
procedure check_data(g: group_t; m: mode_t; ep: epoch_t);
begin
  assert ep % 2 = m "answer mode does not match its epoch";
end;

procedure push_answer(p: port_t; g: group_t; hold: boolean);
begin
  path[p].item[path[p].count].group := g;
  path[p].item[path[p].count].hold := hold;
  path[p].item[path[p].count].age := 0;
  path[p].count := path[p].count + 1;
end;

procedure clear_word(g: group_t);
begin
  state[g].mode := 0;
  state[g].pending := 0;
  state[g].epoch := 0;
  state[g].seq := 0;
  seen[g] := SEEN_OLD;
end;

-- RESET STATE
startstate
  for g: group_t do
    clear_word(g);
  end;
  undefine entry;
  for e: entry_t do
    entry[e].valid := false;
  end;
  undefine mode_queue;
  mode_count := 0;
  undefine path;
  for p: port_t do
    path[p].count := 0;
  end;
  quiet := false;
  resets_left := RESETS;
  for g: group_t do
    for s: seq_t do
      for d: dest_t do
        for r: era_t do
          net[g][s][d][r] := 0;
        end;
      end;
    end;
  end;
  undefine inbox;
  for d: dest_t do
    for g: group_t do
      inbox[d][g].valid := false;
    end;
  end;
end;

-- LOOKUP ANSWERED AT THE BANK
ruleset p: port_t; g: group_t do
  rule "lookup"
    path[p].count < PATH_DEPTH
  ==>
  var e: 0..ENTRIES;
  begin
    e := entry_of(g);
    if e < ENTRIES & entry[e].phase = HELD then
      assert seen[g] != SEEN_NEW "hold answer after a new-mode answer";
      seen[g] := SEEN_HOLD;
      push_answer(p, g, true);
    elsif e < ENTRIES then
      check_data(g, entry[e].new_mode, entry[e].new_epoch);
      seen[g] := SEEN_NEW;
      push_answer(p, g, false);
    else
      assert seen[g] != SEEN_HOLD "old-mode answer after a hold answer";
      check_data(g, state[g].mode, state[g].epoch);
      push_answer(p, g, false);
    end;
  end;
end;

-- ANSWER LEAVES ITS LOOKUP PORT
ruleset p: port_t do
  rule "port release"
    path[p].count > 0
  ==>
  begin
    for i := 0 to PATH_DEPTH-1 do
      if i + 1 < path[p].count then
        path[p].item[i] := path[p].item[i+1];
      end;
    end;
    path[p].count := path[p].count - 1;
    undefine path[p].item[path[p].count];

    for e: entry_t do
      if entry[e].valid & !entry[e].marker_sent & entry[e].marker_wait[p] > 0 then
        entry[e].marker_wait[p] := entry[e].marker_wait[p] - 1;
      end;
    end;
    for i := 0 to ENTRIES-1 do
      if i < mode_count & mode_queue[i].wait[p] > 0 then
        mode_queue[i].wait[p] := mode_queue[i].wait[p] - 1;
      end;
    end;
  end;
end;

-- SWEEP STARTS A MIGRATION
-- The network delivers or loses every acknowledgment of a marker before its
-- group has wrapped its marker sequence, so a start never meets one of its own.
ruleset g: group_t; e: entry_t; members: set_t do
  rule "migration start"
    (!quiet | !QUIET_PERIOD) & !entry[e].valid & entry_of(g) = ENTRIES
  ==>
  var s: seq_t;
      clash: boolean;
  begin
    s := (state[g].seq + 1) % SEQ_COUNT;
    clash := false;
    for d: dest_t do
      if net[g][s][d][CUR] > 0 | (inbox[d][g].valid & inbox[d][g].era = CUR & inbox[d][g].seq = s) then
        clash := true;
      end;
    end;

    if !clash then
      for p: port_t do
        for i := 0 to PATH_DEPTH-1 do
          if i < path[p].count & path[p].item[i].group = g & path[p].item[i].age < 2 then
            path[p].item[i].age := path[p].item[i].age + 1;
          end;
        end;
      end;
      for i: entry_t do
        if i < mode_count & mode_queue[i].group = g & mode_queue[i].age < 2 then
          mode_queue[i].age := mode_queue[i].age + 1;
        end;
      end;
      seen[g] := SEEN_OLD;
      entry[e].valid := true;
      entry[e].group := g;
      entry[e].phase := HELD;
      entry[e].new_mode := 1 - state[g].mode;
      entry[e].new_epoch := (state[g].epoch + 1) % EPOCH_COUNT;
      entry[e].seq := s;
      entry[e].marker_sent := false;
      entry[e].flipped := false;
      for p: port_t do
        if MARKER_DRAIN then
          entry[e].marker_wait[p] := path[p].count;
        else
          entry[e].marker_wait[p] := 0;
        end;
      end;
      for d: dest_t do
        entry[e].outstanding[d] := in_set(members, d);
        entry[e].members[d] := in_set(members, d);
        entry[e].seen[d] := false;
      end;

      state[g].pending := entry[e].new_mode;
      state[g].seq := s;

      if members = 0 & EMPTY_SET_DONE then
        entry[e].phase := DONE;
        seen[g] := SEEN_NEW;
      end;
    end;
  end;
end;

-- MARKER INSERT TRANSFER
ruleset e: entry_t do
  rule "marker send"
    entry[e].valid & !entry[e].marker_sent &
    forall p: port_t do entry[e].marker_wait[p] = 0 end
  ==>
  var g: group_t;
  begin
    g := entry[e].group;
    for p: port_t do
      for i := 0 to PATH_DEPTH-1 do
        if i < path[p].count then
          assert path[p].item[i].group != g | path[p].item[i].age = 0
            "marker sent before an old-mode answer left its port";
        end;
      end;
    end;

    entry[e].marker_sent := true;
    undefine entry[e].marker_wait;
    for d: dest_t do
      if entry[e].members[d] then
        if inbox[d][g].valid then
          error "marker reaches a destination that still holds an unacknowledged marker of the group";
        end;
        inbox[d][g].valid := true;
        inbox[d][g].seq := entry[e].seq;
        inbox[d][g].era := CUR;
        entry[e].seen[d] := true;
      end;
    end;
  end;
end;

-- DESTINATION ACKNOWLEDGES
ruleset d: dest_t; g: group_t do
  rule "destination acknowledges"
    inbox[d][g].valid & net[g][inbox[d][g].seq][d][inbox[d][g].era] < NET_MAX
  ==>
  begin
    net[g][inbox[d][g].seq][d][inbox[d][g].era] := net[g][inbox[d][g].seq][d][inbox[d][g].era] + 1;
    undefine inbox[d][g];
    inbox[d][g].valid := false;
  end;
end;

-- ACKNOWLEDGMENT REACHES THE BANK, IN ANY ORDER
-- A delivery that keeps its copy in the network models a duplicate.
ruleset g: group_t; s: seq_t; d: dest_t; r: era_t; duplicate: boolean do
  rule "acknowledgment"
    net[g][s][d][r] > 0
  ==>
  var e: 0..ENTRIES;
  begin
    if !duplicate then
      net[g][s][d][r] := net[g][s][d][r] - 1;
    end;
    e := entry_of(g);
    if quiet & QUIET_PERIOD then
      -- dropped and counted
    elsif e = ENTRIES then
      -- no entry, dropped and counted
    elsif entry[e].phase = DONE then
      -- dropped and counted
    elsif entry[e].phase = HELD then
      if (entry[e].seq = s | !SEQ_CHECK) & entry[e].outstanding[d] then
        entry[e].outstanding[d] := false;
        if forall x: dest_t do !entry[e].outstanding[x] end then
          for x: dest_t do
            assert !entry[e].members[x] | entry[e].seen[x]
              "migration completed before a destination took its marker";
          end;
          entry[e].phase := DONE;
          seen[g] := SEEN_NEW;
        end;
      end;
    else
      error "acknowledgment meets an entry in no known phase";
    end;
  end;
end;

-- FLIP WRITE
ruleset e: entry_t do
  rule "flip"
    entry[e].valid & entry[e].phase = DONE & !entry[e].flipped
  ==>
  var g: group_t;
  begin
    g := entry[e].group;
    state[g].mode := entry[e].new_mode;
    state[g].pending := entry[e].new_mode;
    state[g].epoch := entry[e].new_epoch;
    entry[e].flipped := true;
  end;

-- MODE CHANGE QUEUED, ENTRY FREED
  rule "mode change queued"
    entry[e].valid & entry[e].flipped & entry[e].marker_sent & mode_count < ENTRIES
  ==>
  var g: group_t;
  begin
    g := entry[e].group;
    assert state[g].mode = entry[e].new_mode & state[g].epoch = entry[e].new_epoch
      "entry freed before the state word holds the new mode";
    mode_queue[mode_count].group := g;
    mode_queue[mode_count].age := 0;
    mode_queue[mode_count].new_mode := entry[e].new_mode;
    mode_queue[mode_count].new_epoch := entry[e].new_epoch;
    for p: port_t do
      if MODE_DRAIN then
        mode_queue[mode_count].wait[p] := path[p].count;
      else
        mode_queue[mode_count].wait[p] := 0;
      end;
    end;
    mode_count := mode_count + 1;
    undefine entry[e];
    entry[e].valid := false;
  end;
end;

-- MODE CHANGE TRANSFER
rule "mode change send"
  mode_count > 0 & forall p: port_t do mode_queue[0].wait[p] = 0 end
==>
var g: group_t;
    a: age_t;
begin
  g := mode_queue[0].group;
  a := mode_queue[0].age;
  for p: port_t do
    for i := 0 to PATH_DEPTH-1 do
      if i < path[p].count & path[p].item[i].group = g then
        assert !(path[p].item[i].age = a & path[p].item[i].hold)
          "mode change sent before a hold answer left its port";
        assert path[p].item[i].age <= a
          "mode change sent before an old-mode answer left its port";
      end;
    end;
  end;

  for i: entry_t do
    if i + 1 < mode_count then
      mode_queue[i] := mode_queue[i+1];
    end;
  end;
  mode_count := mode_count - 1;
  undefine mode_queue[mode_count];
end;

-- RESET OF THE CHIP
-- Answers and messages still inside are lost; markers and acknowledgments
-- already outside stay, and are from here on from before the reset.
rule "reset"
  resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  for g: group_t do
    clear_word(g);
  end;
  undefine entry;
  for e: entry_t do
    entry[e].valid := false;
  end;
  undefine mode_queue;
  mode_count := 0;
  undefine path;
  for p: port_t do
    path[p].count := 0;
  end;
  quiet := true;

  for g: group_t do
    for s: seq_t do
      for d: dest_t do
        if net[g][s][d][CUR] + net[g][s][d][PRE] > NET_MAX then
          net[g][s][d][PRE] := NET_MAX;
        else
          net[g][s][d][PRE] := net[g][s][d][CUR] + net[g][s][d][PRE];
        end;
        net[g][s][d][CUR] := 0;
      end;
    end;
  end;
  for d: dest_t do
    for g: group_t do
      if inbox[d][g].valid then
        inbox[d][g].era := PRE;
      end;
    end;
  end;
end;

-- QUIET PERIOD ENDS
-- The period is long enough that every marker sent before the reset has been
-- acknowledged and every such acknowledgment has arrived; none is repeated later.
rule "quiet period ends"
  quiet &
  forall d: dest_t do forall g: group_t do
    !(inbox[d][g].valid & inbox[d][g].era = PRE) end end &
  forall g: group_t do forall s: seq_t do forall d: dest_t do
    net[g][s][d][PRE] = 0 end end end
==>
begin
  quiet := false;
end;

-- INVARIANTS
invariant "one entry per group"
  forall e1: entry_t do forall e2: entry_t do
    (e1 != e2 & entry[e1].valid & entry[e2].valid) -> entry[e1].group != entry[e2].group
  end end;

invariant "entry agrees with its group's state word"
  forall e: entry_t do
    entry[e].valid -> (state[entry[e].group].seq = entry[e].seq &
                       state[entry[e].group].pending = entry[e].new_mode)
  end;

invariant "pending mode equals mode outside a migration"
  forall g: group_t do
    entry_of(g) = ENTRIES -> state[g].pending = state[g].mode
  end;

-- Every migration can still complete, without a further reset.
liveness "every migration completes"
  resets_left = 0 -> (forall e: entry_t do !entry[e].valid end & mode_count = 0);
