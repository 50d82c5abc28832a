-- SIZES
const
  GROUPS: 2;
  DESTS: 2;
  ENTRIES: 1;
  PWB_SIZE: 4;
  SLOT_DELAY: 2;            -- cycles from a buffer insert to the retire in its granted slot
  COUNT_MAX: 1;
  MIGRATING_GROUPS: 1;      -- groups that the sweep may migrate

-- DESIGN CHOICES
  STATE_FORWARD_S3: true;   -- state word from the RMW now in S3
  STATE_FORWARD_PWB: true;  -- state word from the pending-write buffer
  COUNT_BYPASS_S3: true;    -- counter from the lookup or sweep now in S3
  COUNT_BYPASS_LAST: true;  -- counter written at the read edge
  RECORD_FORWARD: true;     -- record written at the read edge
  SAME_CYCLE_DONE: true;    -- lookup sees an acknowledgment completing in its read cycle
  START_BYPASS: true;       -- S1 search sees the entry taken at its own edge
  RETIRE_THEN_INSERT: true; -- an insert never merges into the entry retiring at that edge
  ACK_STALL: true;          -- acknowledgment waits while a migration start may write the record
  SWEEP_SKIPS_MIGRATING: true;
  SLOT_PER_WRITE: false;    -- one slot asked for each pending state write and each flip
  OTHER_GROUP_WRITES: false; -- group writes to groups not otherwise modelled
  REGISTER_WRITES: false;   -- register writes that displace a granted bubble
  WRITES_ONLY: false;       -- group writes alone, for sizing the pending-write buffer

type
  group_t: 0..GROUPS-1;
  wgroup_t: 0..GROUPS;      -- GROUPS stands for a group not otherwise modelled
  dest_t: 0..DESTS-1;
  entry_t: 0..ENTRIES-1;
  count_t: 0..COUNT_MAX;
  bit_t: 0..1;
  pwb_index_t: 0..PWB_SIZE-1;
  kind_t: enum { LOOKUP, GWRITE, REGW, SWEEP, FLIP };
  phase_t: enum { HELD, DONE };

  word_t: record
    mode: bit_t;
    pending: bit_t;
    epoch: bit_t;
    dest: array [dest_t] of boolean;
  end;

  op_rec: record
    valid: boolean;
    kind: kind_t;
    group: wgroup_t;
    field: dest_t;
    entry: entry_t;
    hit: boolean;
    hit_entry: entry_t;
    word: word_t;
    count: count_t;
  end;

  entry_rec: record
    valid: boolean;
    group: group_t;
    phase: phase_t;
    new_mode: bit_t;
    new_epoch: bit_t;
    flip_started: boolean;
    golden: array [dest_t] of boolean;   -- destinations not yet acknowledged, checking only
  end;

  pwb_rec: record
    group: wgroup_t;
    word: word_t;
    flip: boolean;
    flip_entry: entry_t;
  end;

  ack_rec: record
    valid: boolean;
    group: group_t;
    dest: dest_t;
    hit: boolean;
    entry: entry_t;
  end;

  last_count_rec: record
    valid: boolean;
    group: group_t;
    value: count_t;
    old: count_t;
  end;

  last_record_rec: record
    valid: boolean;
    entry: entry_t;
    set: array [dest_t] of boolean;
    old: array [dest_t] of boolean;
  end;

var
  state_mem: array [group_t] of word_t;
  count_mem: array [group_t] of count_t;
  record_mem: array [entry_t] of array [dest_t] of boolean;
  last_count: last_count_rec;
  last_record: last_record_rec;
  table: array [entry_t] of entry_rec;
  pwb: array [pwb_index_t] of pwb_rec;
  pwb_count: 0..PWB_SIZE;
  s1: op_rec;
  s2: op_rec;
  ack_in: ack_rec;
  ack_s1: ack_rec;
  slot_line: array [1..SLOT_DELAY] of boolean;
  displaced: 0..2;

-- CHECKING STATE
  golden_word: array [group_t] of word_t;
  golden_count: array [group_t] of count_t;

-- FUNCTIONS
procedure zero_word(var w: word_t);
begin
  w.mode := 0;
  w.pending := 0;
  w.epoch := 0;
  w.dest[0] := false;
  w.dest[1] := true;
end;

function entry_of(g: wgroup_t): 0..ENTRIES;
begin
  for e: entry_t do
    if table[e].valid & table[e].group = g then
      return e;
    end;
  end;
  return ENTRIES;
end;

function free_entry(): 0..ENTRIES;
begin
  for e: entry_t do
    if !table[e].valid then
      return e;
    end;
  end;
  return ENTRIES;
end;

function pwb_of(g: wgroup_t): 0..PWB_SIZE;
begin
  if g = GROUPS then
    return PWB_SIZE;
  end;
  for i: pwb_index_t do
    if i < pwb_count & pwb[i].group = g then
      return i;
    end;
  end;
  return PWB_SIZE;
end;

function writes_state(o: op_rec): boolean;
begin
  return o.valid & (o.kind = GWRITE | o.kind = SWEEP | o.kind = FLIP);
end;

function empty_set(s: array [dest_t] of boolean): boolean;
begin
  return forall d: dest_t do !s[d] end;
end;

function saturate(c: count_t): count_t;
begin
  if c = COUNT_MAX then
    return c;
  end;
  return c + 1;
end;

-- Request choices: 0 idle, 1 register write, 2..3 lookup, 4..5 group write
-- that inverts destination 0 of the group, 6 group write to another group.
-- Destination 1 stays in every set.
const
  REQUESTS: 7;
  ACKS: 1 + MIGRATING_GROUPS * DESTS;

-- RESET STATE
startstate
  for g: group_t do
    zero_word(state_mem[g]);
    zero_word(golden_word[g]);
    count_mem[g] := 0;
    golden_count[g] := 0;
  end;
  undefine record_mem;
  undefine last_count;
  last_count.valid := false;
  undefine last_record;
  last_record.valid := false;
  undefine table;
  for e: entry_t do
    table[e].valid := false;
  end;
  undefine pwb;
  pwb_count := 0;
  undefine s1;
  s1.valid := false;
  undefine s2;
  s2.valid := false;
  undefine ack_in;
  ack_in.valid := false;
  undefine ack_s1;
  ack_s1.valid := false;
  for i := 1 to SLOT_DELAY do
    slot_line[i] := false;
  end;
  displaced := 0;
end;

-- ONE CLOCK CYCLE
ruleset request: 0..REQUESTS-1; ack: 0..ACKS-1; due: 0..GROUPS; decision: 0..1 do
  rule "cycle"
    -- a granted bubble takes the input register unless a register write displaces it
    ((slot_line[1] | displaced > 0) -> (request <= 1)) &
    (request = 6 -> OTHER_GROUP_WRITES) &
    (request = 1 -> (REGISTER_WRITES & displaced = 0)) &
    (WRITES_ONLY -> (request != 2 & request != 3 & ack = 0 & due = GROUPS)) &
    (decision > 0 -> (s2.valid & s2.kind = SWEEP)) &
    (due < GROUPS -> (request = 0 & pwb_count = 0)) &
    (ack > 0 -> (!ack_in.valid | !(ACK_STALL & s1.valid & s1.kind = SWEEP)))
  ==>
  var
    g: wgroup_t;
    s3_writes: boolean;
    s3_word: word_t;
    s3_count_write: boolean;
    s3_count: count_t;
    s3_start: boolean;
    start_entry: entry_t;
    start_set: array [dest_t] of boolean;
    ack_write: boolean;
    ack_entry: entry_t;
    ack_set: array [dest_t] of boolean;
    completing: 0..ENTRIES;
    forwarded: word_t;
    raw_count: count_t;
    count: count_t;
    design_mode: 0..3;
    design_epoch: bit_t;
    spec_mode: 0..3;
    spec_epoch: bit_t;
    e: 0..ENTRIES;
    p: 0..PWB_SIZE;
    next_s1: op_rec;
    next_s2: op_rec;
    retire: boolean;
    freed: 0..ENTRIES;
    room: 0..PWB_SIZE+3;
    forced: 0..3;
    outstanding: 0..SLOT_DELAY+2;
    needed: 0..PWB_SIZE+ENTRIES;
    clear_old: array [dest_t] of boolean;
    incoming: op_rec;
  begin
    -- INPUT REGISTER
    undefine incoming;
    incoming.valid := false;
    if request = 1 then
      incoming.valid := true;
      incoming.kind := REGW;
    elsif request >= 2 & request <= 3 then
      incoming.valid := true;
      incoming.kind := LOOKUP;
      incoming.group := request - 2;
    elsif request >= 4 & request <= 5 then
      incoming.valid := true;
      incoming.kind := GWRITE;
      incoming.group := request - 4;
      incoming.field := 0;
    elsif request = 6 then
      incoming.valid := true;
      incoming.kind := GWRITE;
      incoming.group := GROUPS;
      incoming.field := 0;
    end;

    -- S3: NEW WORD, COUNTER WRITE, MIGRATION START
    s3_writes := false;
    s3_count_write := false;
    s3_start := false;
    undefine s3_word;
    undefine s3_count;
    undefine start_entry;
    undefine start_set;
    if s2.valid then
      g := s2.group;
      s3_word := s2.word;
      if s2.kind = LOOKUP then
        s3_count_write := true;
        s3_count := saturate(s2.count);
        golden_count[g] := saturate(golden_count[g]);
      elsif s2.kind = GWRITE then
        s3_writes := true;
        if g < GROUPS then
          s3_word.dest[s2.field] := !s3_word.dest[s2.field];
          golden_word[g].dest[s2.field] := !golden_word[g].dest[s2.field];
        end;
      elsif s2.kind = FLIP then
        s3_writes := true;
        s3_word.mode := table[s2.entry].new_mode;
        s3_word.pending := table[s2.entry].new_mode;
        s3_word.epoch := table[s2.entry].new_epoch;
        golden_word[g].mode := table[s2.entry].new_mode;
        golden_word[g].pending := table[s2.entry].new_mode;
        golden_word[g].epoch := table[s2.entry].new_epoch;
      elsif s2.kind = SWEEP then
        s3_count_write := true;
        s3_count := 0;
        golden_count[g] := 0;
        if entry_of(g) < ENTRIES & SWEEP_SKIPS_MIGRATING then
          -- counters cleared, no state write
        elsif decision = 1 & g < MIGRATING_GROUPS & free_entry() < ENTRIES & entry_of(g) = ENTRIES then
          s3_writes := true;
          s3_start := true;
          start_entry := free_entry();
          s3_word.pending := 1 - s3_word.mode;
          golden_word[g].pending := 1 - golden_word[g].mode;
          start_set := s3_word.dest;
        end;
      end;
    end;

    -- A2: RECORD DATA, FORWARD, CLEAR, COMPLETION
    ack_write := false;
    completing := ENTRIES;
    undefine ack_set;
    undefine ack_entry;
    if ack_s1.valid & ack_s1.hit then
      e := ack_s1.entry;
      ack_entry := e;
      if last_record.valid & last_record.entry = e then
        if RECORD_FORWARD then
          ack_set := last_record.set;
        else
          ack_set := last_record.old;
        end;
      else
        ack_set := record_mem[e];
      end;
      assert table[e].valid "acknowledgment meets a freed entry";
      if table[e].phase = HELD & ack_set[ack_s1.dest] then
        assert ack_set = table[e].golden "record read misses an earlier acknowledgment";
        ack_write := true;
        ack_set[ack_s1.dest] := false;
        table[e].golden[ack_s1.dest] := false;
        if empty_set(ack_set) then
          completing := e;
        end;
      else
        assert !(table[e].phase = HELD & table[e].golden[ack_s1.dest])
          "acknowledgment dropped while its destination is outstanding";
      end;
    end;
    if ack_write & s3_start then
      error "record write port taken by a start and an acknowledgment at one edge";
    end;

    -- S2: STATE FORWARDING, COUNTER BYPASS, ANSWER
    next_s2 := s1;
    if s1.valid & s1.group < GROUPS then
      g := s1.group;
      forwarded := state_mem[g];
      p := pwb_of(g);
      if STATE_FORWARD_S3 & s2.valid & s2.group = g & s3_writes then
        forwarded := s3_word;
      elsif STATE_FORWARD_PWB & p < PWB_SIZE then
        forwarded := pwb[p].word;
      end;
      assert forwarded = golden_word[g] "state read misses an earlier update";
      next_s2.word := forwarded;

      if s1.kind = LOOKUP | s1.kind = SWEEP then
        raw_count := count_mem[g];
        if last_count.valid & last_count.group = g & !COUNT_BYPASS_LAST then
          raw_count := last_count.old;
        end;
        count := raw_count;
        if COUNT_BYPASS_S3 & s3_count_write & s2.group = g then
          count := s3_count;
        elsif COUNT_BYPASS_LAST & last_count.valid & last_count.group = g then
          count := last_count.value;
        end;
        assert count = golden_count[g] "counter read misses an earlier lookup or clear";
        next_s2.count := count;
      end;

      if s1.kind = LOOKUP then
        -- design answer
        design_mode := forwarded.mode;
        design_epoch := forwarded.epoch;
        if s1.hit then
          if table[s1.hit_entry].valid then
            if (SAME_CYCLE_DONE & completing = s1.hit_entry) | table[s1.hit_entry].phase = DONE then
              design_mode := table[s1.hit_entry].new_mode;
              design_epoch := table[s1.hit_entry].new_epoch;
            else
              design_mode := 3;
            end;
          end;
        end;

        -- answer by the specification's rules
        spec_mode := golden_word[g].mode;
        spec_epoch := golden_word[g].epoch;
        e := entry_of(g);
        if e < ENTRIES then
          if completing = e | table[e].phase = DONE then
            spec_mode := table[e].new_mode;
            spec_epoch := table[e].new_epoch;
          else
            spec_mode := 3;
          end;
        end;
        assert design_mode = spec_mode & design_epoch = spec_epoch
          "answer differs from the answer-mode rules";

        -- each migration toggles the mode and the epoch together
        if design_mode != 3 then
          assert design_mode = design_epoch "answer mode does not match its epoch";
        end;
      end;
    end;
    if !s1.valid then
      undefine next_s2;
      next_s2.valid := false;
    else
      undefine next_s2.hit;
      undefine next_s2.hit_entry;
      if s1.kind = LOOKUP | s1.kind = SWEEP then
        -- a lookup writes no state word
        if s1.kind = LOOKUP then
          undefine next_s2.word;
        end;
      else
        undefine next_s2.count;
      end;
    end;

    -- S1: SLOT DECISION AND TABLE SEARCH
    retire := false;
    freed := ENTRIES;
    undefine next_s1;
    next_s1.valid := false;
    room := pwb_count + 1;
    if writes_state(s1) then
      room := room + 1;
    end;
    if writes_state(s2) then
      room := room + 1;
    end;
    if incoming.valid & incoming.kind != REGW then
      next_s1 := incoming;
    elsif incoming.valid then
      -- register write, no memory access
    elsif pwb_count > 0 then
      retire := true;
    elsif room <= PWB_SIZE then
      for x: entry_t do
        if !next_s1.valid & table[x].valid & table[x].phase = DONE & !table[x].flip_started then
          table[x].flip_started := true;
          next_s1.valid := true;
          next_s1.kind := FLIP;
          next_s1.group := table[x].group;
          next_s1.entry := x;
        end;
      end;
      -- visits of one group are a window apart, never two in the pipeline
      if !next_s1.valid & due < GROUPS &
         !(s1.valid & s1.kind = SWEEP & s1.group = due) &
         !(s2.valid & s2.kind = SWEEP & s2.group = due) then
        next_s1.valid := true;
        next_s1.kind := SWEEP;
        next_s1.group := due;
      end;
    end;
    if next_s1.valid then
      next_s1.hit := false;
      if next_s1.group < GROUPS then
        e := entry_of(next_s1.group);
        if e < ENTRIES then
          next_s1.hit := true;
          next_s1.hit_entry := e;
        elsif START_BYPASS & s3_start & s2.group = next_s1.group then
          next_s1.hit := true;
          next_s1.hit_entry := start_entry;
        end;
      end;
      if !next_s1.hit then
        undefine next_s1.hit_entry;
      end;
    end;

    -- ACK A1: TABLE SEARCH
    if ack_in.valid & !(ACK_STALL & s1.valid & s1.kind = SWEEP) then
      ack_s1 := ack_in;
      ack_s1.hit := false;
      for x: entry_t do
        if table[x].valid & table[x].phase = HELD & table[x].group = ack_in.group then
          ack_s1.hit := true;
          ack_s1.entry := x;
        end;
      end;
      if !ack_s1.hit then
        undefine ack_s1;
        ack_s1.valid := true;
        ack_s1.hit := false;
      end;
      undefine ack_in;
      ack_in.valid := false;
    else
      undefine ack_s1;
      ack_s1.valid := false;
    end;
    if ack > 0 then
      ack_in.valid := true;
      ack_in.group := (ack - 1) / 2;
      ack_in.dest := (ack - 1) % 2;
    end;

    -- EDGE: MEMORIES
    if s3_count_write then
      last_count.valid := true;
      last_count.group := s2.group;
      last_count.value := s3_count;
      if COUNT_BYPASS_LAST then
        undefine last_count.old;
      else
        last_count.old := count_mem[s2.group];
      end;
      count_mem[s2.group] := s3_count;
    else
      undefine last_count;
      last_count.valid := false;
    end;

    undefine last_record;
    last_record.valid := false;
    if ack_write then
      clear_old := record_mem[ack_entry];
      record_mem[ack_entry] := ack_set;
      last_record.valid := true;
      last_record.entry := ack_entry;
      last_record.set := ack_set;
      last_record.old := clear_old;
      if RECORD_FORWARD then
        undefine last_record.old;
      end;
    elsif s3_start then
      record_mem[start_entry] := start_set;
      last_record.valid := true;
      last_record.entry := start_entry;
      last_record.set := start_set;
      -- the row of a free entry holds no set that any acknowledgment can read
      last_record.old := start_set;
      if RECORD_FORWARD then
        undefine last_record.old;
      end;
    end;

    -- EDGE: PENDING-WRITE BUFFER
    if retire & !RETIRE_THEN_INSERT & s3_writes & pwb[0].group = s2.group & s2.group < GROUPS then
      -- the insert merges into the entry that is being written, and is lost with it
      s3_writes := false;
    end;
    if retire then
      if pwb[0].group < GROUPS then
        state_mem[pwb[0].group] := pwb[0].word;
      end;
      if pwb[0].flip then
        freed := pwb[0].flip_entry;
      end;
      for i: pwb_index_t do
        if i + 1 < pwb_count then
          pwb[i] := pwb[i+1];
        end;
      end;
      pwb_count := pwb_count - 1;
      undefine pwb[pwb_count];
    end;
    if s3_writes then
      p := pwb_of(s2.group);
      if p < PWB_SIZE then
        pwb[p].word := s3_word;
        if s2.kind = FLIP then
          pwb[p].flip := true;
          pwb[p].flip_entry := s2.entry;
        end;
      else
        assert pwb_count < PWB_SIZE "pending-write buffer overflow";
        pwb[pwb_count].group := s2.group;
        if s2.group < GROUPS then
          pwb[pwb_count].word := s3_word;
        else
          zero_word(pwb[pwb_count].word);
        end;
        pwb[pwb_count].flip := s2.kind = FLIP;
        if s2.kind = FLIP then
          pwb[pwb_count].flip_entry := s2.entry;
        else
          undefine pwb[pwb_count].flip_entry;
        end;
        pwb_count := pwb_count + 1;
      end;
    end;

    -- EDGE: IN-FLIGHT TABLE
    if completing < ENTRIES then
      table[completing].phase := DONE;
    end;
    if freed < ENTRIES then
      g := table[freed].group;
      assert golden_word[g].mode = table[freed].new_mode & golden_word[g].epoch = table[freed].new_epoch
        "entry freed before the state word holds the new mode";
      undefine table[freed];
      table[freed].valid := false;
      undefine record_mem[freed];
    end;
    if s3_start then
      g := s2.group;
      table[start_entry].valid := true;
      table[start_entry].group := g;
      table[start_entry].phase := HELD;
      table[start_entry].new_mode := 1 - s3_word.mode;
      table[start_entry].new_epoch := 1 - s3_word.epoch;
      table[start_entry].flip_started := false;
      table[start_entry].golden := start_set;
      if empty_set(start_set) then
        table[start_entry].phase := DONE;
      end;
    end;

    -- EDGE: PIPELINE REGISTERS
    s1 := next_s1;
    s2 := next_s2;

    -- EDGE: SLOT REQUESTS
    forced := displaced;
    if slot_line[1] then
      forced := forced + 1;
    end;
    for i := 1 to SLOT_DELAY-1 do
      slot_line[i] := slot_line[i+1];
    end;
    slot_line[SLOT_DELAY] := false;
    if forced > 0 & request = 0 then
      forced := forced - 1;
    end;
    if forced > 2 then
      error "more displaced bubbles than modelled";
    end;
    displaced := forced;

    outstanding := displaced;
    for i := 1 to SLOT_DELAY do
      if slot_line[i] then
        outstanding := outstanding + 1;
      end;
    end;
    needed := pwb_count;
    for x: entry_t do
      if table[x].valid & table[x].phase = DONE & !table[x].flip_started then
        needed := needed + 1;
      end;
    end;
    if SLOT_PER_WRITE & needed > outstanding then
      slot_line[SLOT_DELAY] := true;
    end;

  end;
end;

-- INVARIANTS
invariant "one entry per group"
  forall e1: entry_t do forall e2: entry_t do
    (e1 != e2 & table[e1].valid & table[e2].valid) -> table[e1].group != table[e2].group
  end end;

invariant "one buffer entry per group"
  forall i: pwb_index_t do forall j: pwb_index_t do
    (i < j & j < pwb_count & pwb[i].group < GROUPS) -> pwb[i].group != pwb[j].group
  end end;

-- Once every destination has acknowledged, the entry is done.
invariant "held entry has an outstanding destination"
  forall e: entry_t do
    (table[e].valid & table[e].phase = HELD) -> !empty_set(table[e].golden)
  end;
