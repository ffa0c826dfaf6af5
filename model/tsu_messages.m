-- messages of the update protocol: table manager, sequencer, write
-- distribution, tiles and resolver.
--
-- size: two tiles with one bucket each, two ways in tile 0 and one in tile 1,
-- two keys, eight versions, groups of at most two inserts, one queued
-- message, one command in flight to each tile and one lookup at a time.
-- time is left out. the write distribution delivers to each tile in order
-- after any delay, and the wait of DRAIN_CYCLES is replaced by what it must
-- give: every command has landed and every lookup that passed a tile before
-- a command landed there has been resolved (tsu_pipeline.m checks the
-- count). the pending list is one flag per location, so its overflow is not
-- reached. key masks, configuration writes and the register ring are left
-- out. versions are stored relative to C, so C itself is always 0.
--
-- core resets are checked in a separate run (CORE_RESETS true), without the
-- idle-reachability check, which takes too long with them.

const
  TILES: 2;
  LOCS: 3;
  TILE1_FIRST: 2;
  KEYS: 2;
  VERSIONS: 8;
  QUEUE_DEPTH: 1;
  CHANNEL_DEPTH: 1;
  LOOKUPS: 1;
  MAX_INSERTS: 2;
  RULE_BREAKS: true;
  CORE_RESETS: false;
  CHECK_IDLE_REACHABLE: true;

  -- false sends a delete's write without waiting for the drain
  DELETE_WAITS: true;

type
  tile_t: 0..TILES-1;
  loc_t: 0..LOCS-1;
  result_t: 0..LOCS;
  key_t: scalarset(KEYS);
  version_t: 0..VERSIONS-1;
  opcode_t: enum { INSERT, DELETE };

  message_t: record
    opcode: opcode_t;
    last: boolean;
    has_old: boolean;
    new_loc: loc_t;
    key: key_t;
    old_loc: loc_t;
    old_version: version_t;
  end;

  command_t: record
    is_clear: boolean;
    loc: loc_t;
    valid: boolean;
    key: key_t;
    version: version_t;
    is_new: boolean;
    parity: boolean;
  end;

  channel_t: record
    count: 0..CHANNEL_DEPTH;
    entry: array [0..CHANNEL_DEPTH-1] of command_t;
  end;

  entry_t: record
    valid: boolean;
    key: key_t;
    version: version_t;
  end;

  slot_t: record
    loc: loc_t;
    pending: boolean;
    parity: boolean;
  end;

  lookup_t: record
    key: key_t;
    pos: 0..TILES;
    stale: boolean;
    slot: array [version_t] of slot_t;
  end;

  phase_t: enum { RUN, CLEARING, INVALIDATE, DELETE_WAIT };
  manager_phase_t: enum { NORMAL, ERROR_WAIT, RECOVER_DELETE, RECOVER_INSERT, RECOVER_WAIT };

var
  -- tiles
  memory: array [loc_t] of entry_t;
  pending: array [loc_t] of boolean;
  pending_parity: array [tile_t] of boolean;
  channel: array [tile_t] of channel_t;

  -- sequencer
  queue: array [0..QUEUE_DEPTH-1] of message_t;
  queue_count: 0..QUEUE_DEPTH;
  batch_open: boolean;
  batch_closed: boolean;
  batch_parity: boolean;
  inserts: 0..MAX_INSERTS;
  new_copy: array [loc_t] of boolean;
  new_key: array [loc_t] of key_t;
  freed: array [loc_t] of boolean;
  phase: phase_t;
  held: message_t;

  -- lookups and resolver
  lookup_enable: boolean;
  lookups: array [0..LOOKUPS-1] of lookup_t;
  lookup_count: 0..LOOKUPS;

  -- committed view, kept for the checks only
  view: array [loc_t] of key_t;
  prior: array [key_t] of loc_t;
  seen_view: array [key_t] of boolean;

  -- table manager
  manager_phase: manager_phase_t;
  table: array [loc_t] of key_t;
  table_version: array [loc_t] of version_t;
  manager_version: version_t;
  group_inserts: 0..MAX_INSERTS;
  group_new: array [loc_t] of boolean;
  group_freed: array [loc_t] of boolean;
  touched: array [loc_t] of boolean;
  reinsert: array [loc_t] of boolean;

function tile_of(l: loc_t): tile_t;
begin
  if l < TILE1_FIRST then
    return 0;
  else
    return 1;
  end;
end;

function next_version(v: version_t): version_t;
begin
  return (v + 1) % VERSIONS;
end;

function age(v: version_t): version_t;
begin
  return (VERSIONS - v) % VERSIONS;
end;

function view_of(k: key_t): result_t;
var found: result_t;
begin
  found := LOCS;
  for l: loc_t do
    if !isundefined(view[l]) then
      if view[l] = k then
        assert found = LOCS "two committed copies of one key";
        found := l;
      end;
    end;
  end;
  return found;
end;

function in_table(k: key_t): boolean;
begin
  for l: loc_t do
    if !isundefined(table[l]) then
      if table[l] = k then
        return true;
      end;
    end;
  end;
  return false;
end;

function group_can_continue(): boolean;
begin
  if group_inserts = MAX_INSERTS then
    return false;
  end;
  for l: loc_t do
    if isundefined(table[l]) & !group_freed[l] then
      for k: key_t do
        if !in_table(k) then
          return true;
        end;
      end;
      for o: loc_t do
        if !isundefined(table[o]) & !group_new[o] & table_version[o] != next_version(manager_version) then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

function drained(): boolean;
begin
  for t: tile_t do
    if channel[t].count != 0 then
      return false;
    end;
  end;
  for i: 0..LOOKUPS-1 do
    if i < lookup_count then
      if lookups[i].stale then
        return false;
      end;
    end;
  end;
  return true;
end;

function sequencer_idle(): boolean;
begin
  return queue_count = 0 & !batch_open & phase = RUN & drained();
end;

function channel_free(t: tile_t): boolean;
begin
  return channel[t].count < CHANNEL_DEPTH;
end;

procedure send(t: tile_t; c: command_t);
begin
  channel[t].entry[channel[t].count] := c;
  channel[t].count := channel[t].count + 1;
end;

procedure send_new_copy(l: loc_t; k: key_t; v: version_t);
var c: command_t;
begin
  c.is_clear := false;
  c.loc := l;
  c.valid := true;
  c.key := k;
  c.version := v;
  c.is_new := true;
  c.parity := batch_parity;
  send(tile_of(l), c);
end;

procedure send_invalidation(l: loc_t);
var c: command_t;
begin
  undefine c;
  c.is_clear := false;
  c.loc := l;
  c.valid := false;
  c.is_new := false;
  send(tile_of(l), c);
end;

procedure pop_queue();
begin
  for i: 0..QUEUE_DEPTH-1 do
    if i + 1 < QUEUE_DEPTH then
      queue[i] := queue[i+1];
    end;
  end;
  undefine queue[QUEUE_DEPTH-1];
  queue_count := queue_count - 1;
end;

procedure push_queue(m: message_t);
begin
  queue[queue_count] := m;
  queue_count := queue_count + 1;
end;

procedure rotate(d: version_t);
var moved: array [version_t] of slot_t;
begin
  for l: loc_t do
    if memory[l].valid then
      memory[l].version := (memory[l].version + d) % VERSIONS;
    end;
    if !isundefined(table_version[l]) then
      table_version[l] := (table_version[l] + d) % VERSIONS;
    end;
  end;
  for t: tile_t do
    for i: 0..CHANNEL_DEPTH-1 do
      if i < channel[t].count then
        if !channel[t].entry[i].is_clear & channel[t].entry[i].valid then
          channel[t].entry[i].version := (channel[t].entry[i].version + d) % VERSIONS;
        end;
      end;
    end;
  end;
  for i: 0..QUEUE_DEPTH-1 do
    if i < queue_count then
      if queue[i].opcode = INSERT & queue[i].has_old then
        queue[i].old_version := (queue[i].old_version + d) % VERSIONS;
      end;
    end;
  end;
  for i: 0..LOOKUPS-1 do
    if i < lookup_count then
      undefine moved;
      for v: version_t do
        moved[(v + d) % VERSIONS] := lookups[i].slot[v];
      end;
      lookups[i].slot := moved;
    end;
  end;
  manager_version := (manager_version + d) % VERSIONS;
end;

procedure close_windows();
begin
  undefine prior;
  for k: key_t do
    seen_view[k] := false;
  end;
end;

procedure end_group();
begin
  manager_version := next_version(manager_version);
  group_inserts := 0;
  for l: loc_t do
    group_new[l] := false;
    group_freed[l] := false;
  end;
end;

procedure resync_manager();
begin
  undefine table;
  undefine table_version;
  for l: loc_t do
    if memory[l].valid then
      table[l] := memory[l].key;
      table_version[l] := memory[l].version;
    end;
    touched[l] := false;
  end;
  manager_version := 0;
  group_inserts := 0;
  for l: loc_t do
    group_new[l] := false;
    group_freed[l] := false;
  end;
end;

procedure check_table(reference: array [loc_t] of key_t);
begin
  for l: loc_t do
    if isundefined(reference[l]) then
      assert !memory[l].valid "memory holds an entry that the table does not";
    else
      assert memory[l].valid & memory[l].key = reference[l] "memory lacks an entry of the table";
    end;
  end;
end;

procedure confirm_if_idle();
begin
  -- the manager reads the idle status as soon as it is set
  if manager_phase = NORMAL & sequencer_idle() then
    check_table(view);
    for l: loc_t do
      touched[l] := false;
    end;
  end;
end;

startstate
begin
  for l: loc_t do
    memory[l].valid := false;
    undefine memory[l].key;
    undefine memory[l].version;
    pending[l] := false;
    new_copy[l] := false;
    freed[l] := false;
    group_new[l] := false;
    group_freed[l] := false;
    touched[l] := false;
    reinsert[l] := false;
  end;
  for t: tile_t do
    pending_parity[t] := false;
    channel[t].count := 0;
    undefine channel[t].entry;
  end;
  undefine queue;
  queue_count := 0;
  batch_open := false;
  batch_closed := false;
  batch_parity := false;
  inserts := 0;
  undefine new_key;
  phase := RUN;
  undefine held;
  lookup_enable := true;
  undefine lookups;
  lookup_count := 0;
  undefine view;
  undefine prior;
  for k: key_t do
    seen_view[k] := false;
  end;
  manager_phase := NORMAL;
  undefine table;
  undefine table_version;
  manager_version := 0;
  group_inserts := 0;
end;

-- table manager, legal groups

ruleset k: key_t; l: loc_t; last: boolean do
  rule "manager sends an insert"
    manager_phase = NORMAL & queue_count < QUEUE_DEPTH & group_inserts < MAX_INSERTS
    & !in_table(k) & isundefined(table[l]) & !group_freed[l]
  ==>
  var m: message_t;
  begin
    undefine m;
    m.opcode := INSERT;
    m.last := last;
    m.has_old := false;
    m.new_loc := l;
    m.key := k;
    table[l] := k;
    table_version[l] := next_version(manager_version);
    group_new[l] := true;
    touched[l] := CORE_RESETS;
    group_inserts := group_inserts + 1;
    if !last & !group_can_continue() & !(RULE_BREAKS & group_inserts = MAX_INSERTS) then
      -- a legal manager never leaves a group without its last message
      m.last := true;
    end;
    push_queue(m);
    if m.last then
      end_group();
    end;
  end;
end;

ruleset o: loc_t; l: loc_t; last: boolean do
  rule "manager sends a move"
    manager_phase = NORMAL & queue_count < QUEUE_DEPTH & group_inserts < MAX_INSERTS
    & !isundefined(table[o]) & isundefined(table[l]) & !group_freed[l] & !group_new[o]
    & table_version[o] != next_version(manager_version)
  ==>
  var m: message_t;
  begin
    undefine m;
    m.opcode := INSERT;
    m.last := last;
    m.has_old := true;
    m.new_loc := l;
    m.key := table[o];
    m.old_loc := o;
    m.old_version := table_version[o];
    table[l] := table[o];
    table_version[l] := next_version(manager_version);
    undefine table[o];
    undefine table_version[o];
    group_new[l] := true;
    group_freed[o] := true;
    touched[l] := CORE_RESETS;
    touched[o] := CORE_RESETS;
    group_inserts := group_inserts + 1;
    if !last & !group_can_continue() & !(RULE_BREAKS & group_inserts = MAX_INSERTS) then
      -- a legal manager never leaves a group without its last message
      m.last := true;
    end;
    push_queue(m);
    if m.last then
      end_group();
    end;
  end;
end;

ruleset o: loc_t do
  rule "manager sends a delete"
    manager_phase = NORMAL & queue_count < QUEUE_DEPTH & group_inserts = 0
    & !isundefined(table[o])
  ==>
  var m: message_t;
  begin
    undefine m;
    m.opcode := DELETE;
    m.last := true;
    m.has_old := false;
    m.new_loc := o;
    push_queue(m);
    undefine table[o];
    undefine table_version[o];
    touched[o] := CORE_RESETS;
  end;
end;

-- table manager, rule breaks

-- after a rule break the manager waits for idle and reads the table back.

ruleset k: key_t; o: result_t; l: loc_t do
  rule "manager sends an insert that breaks a rule"
    RULE_BREAKS & manager_phase = NORMAL & queue_count < QUEUE_DEPTH
    & (o = LOCS -> !in_table(k) & isundefined(table[l]))
    & (o != LOCS -> !isundefined(table[o]))
    & (o != LOCS -> table[o] = k)
    & (isundefined(table[l]) | o = l)
    & (group_inserts = MAX_INSERTS
       | group_freed[l]
       | (o != LOCS -> group_new[o] | o = l | table_version[o] = next_version(manager_version)))
  ==>
  var m: message_t;
  begin
    undefine m;
    m.opcode := INSERT;
    m.last := true;
    m.has_old := o != LOCS;
    m.new_loc := l;
    m.key := k;
    if o != LOCS then
      m.old_loc := o;
      m.old_version := table_version[o];
      touched[o] := CORE_RESETS;
    end;
    touched[l] := CORE_RESETS;
    push_queue(m);
    manager_phase := ERROR_WAIT;
  end;
end;

ruleset o: loc_t do
  rule "manager sends a delete inside a group"
    RULE_BREAKS & manager_phase = NORMAL & queue_count < QUEUE_DEPTH & group_inserts > 0
    & !isundefined(table[o])
  ==>
  var m: message_t;
  begin
    undefine m;
    m.opcode := DELETE;
    m.last := true;
    m.has_old := false;
    m.new_loc := o;
    touched[o] := CORE_RESETS;
    push_queue(m);
    manager_phase := ERROR_WAIT;
  end;
end;

rule "manager reads the table back after an error"
  manager_phase = ERROR_WAIT & sequencer_idle()
==>
begin
  check_table(view);
  resync_manager();
  manager_phase := NORMAL;
end;

-- core reset and recovery

ruleset c: version_t do
rule "core reset"
  CORE_RESETS & manager_phase = NORMAL
==>
begin
  -- C returns to 0 from an unknown value, so stored versions move by any amount
  rotate(c);
  for l: loc_t do
    pending[l] := false;
    new_copy[l] := false;
    freed[l] := false;
  end;
  for t: tile_t do
    pending_parity[t] := false;
    channel[t].count := 0;
    undefine channel[t].entry;
  end;
  undefine queue;
  queue_count := 0;
  batch_open := false;
  batch_closed := false;
  batch_parity := false;
  inserts := 0;
  undefine new_key;
  phase := RUN;
  undefine held;
  lookup_enable := false;
  undefine lookups;
  lookup_count := 0;
  undefine view;
  close_windows();

  group_inserts := 0;
  for l: loc_t do
    group_new[l] := false;
    group_freed[l] := false;
  end;
  manager_version := 0;
  manager_phase := RECOVER_DELETE;
end;
end;

ruleset l: loc_t do
  rule "manager deletes a location left in doubt"
    manager_phase = RECOVER_DELETE & queue_count < QUEUE_DEPTH & touched[l]
  ==>
  var m: message_t;
  begin
    undefine m;
    m.opcode := DELETE;
    m.last := true;
    m.has_old := false;
    m.new_loc := l;
    push_queue(m);
    touched[l] := false;
    reinsert[l] := !isundefined(table[l]);
  end;
end;

rule "manager has deleted every location in doubt"
  manager_phase = RECOVER_DELETE & forall l: loc_t do !touched[l] end
==>
begin
  manager_phase := RECOVER_INSERT;
end;

ruleset l: loc_t do
  rule "manager reinserts a key"
    manager_phase = RECOVER_INSERT & queue_count < QUEUE_DEPTH & reinsert[l]
  ==>
  var m: message_t;
  begin
    undefine m;
    m.opcode := INSERT;
    m.last := true;
    m.has_old := false;
    m.new_loc := l;
    m.key := table[l];
    push_queue(m);
    table_version[l] := next_version(manager_version);
    manager_version := next_version(manager_version);
    reinsert[l] := false;
  end;
end;

rule "manager has reinserted every key"
  manager_phase = RECOVER_INSERT & forall l: loc_t do !reinsert[l] end
==>
begin
  manager_phase := RECOVER_WAIT;
end;

rule "manager enables lookups"
  manager_phase = RECOVER_WAIT & sequencer_idle()
==>
begin
  check_table(table);
  view := table;
  close_windows();
  lookup_enable := true;
  manager_version := 0;
  manager_phase := NORMAL;
end;

-- sequencer

rule "sequencer takes an insert"
  phase = RUN & !batch_closed & queue_count > 0 & queue[0].opcode = INSERT
  & channel_free(tile_of(queue[0].new_loc))
==>
var
  m: message_t;
  p: version_t;
  broken: boolean;
begin
  m := queue[0];
  if m.has_old & m.old_loc = m.new_loc then
    -- no batch can take a message that frees its own new location, so it is dropped
    pop_queue();
    if batch_open then
      batch_closed := true;
    end;
  else
    if !batch_open then
      batch_open := true;
      batch_parity := !batch_parity;
      inserts := 0;
    end;
    p := next_version(0);
    broken := inserts = MAX_INSERTS | freed[m.new_loc];
    if m.has_old then
      broken := broken | m.old_version = p | new_copy[m.old_loc];
    end;

    if broken then
      -- the message stays at the head and opens the next batch
      batch_closed := true;
    else
      pop_queue();
      send_new_copy(m.new_loc, m.key, p);
      new_copy[m.new_loc] := true;
      new_key[m.new_loc] := m.key;
      if m.has_old then
        freed[m.old_loc] := true;
      end;
      inserts := inserts + 1;
      if m.last then
        batch_closed := true;
      end;
    end;
  end;
end;

rule "sequencer takes a delete"
  phase = RUN & !batch_closed & queue_count > 0 & queue[0].opcode = DELETE
==>
begin
  if batch_open then
    -- delete inside a group: the batch closes and the delete waits at the head
    batch_closed := true;
  else
    held := queue[0];
    pop_queue();
    phase := DELETE_WAIT;
  end;
end;

rule "sequencer commits"
  phase = RUN & batch_open & batch_closed & drained()
==>
begin
  rotate(VERSIONS - 1);
  batch_open := false;
  batch_closed := false;
  if lookup_enable then
    for l: loc_t do
      if freed[l] then
        undefine view[l];
      end;
    end;
    for l: loc_t do
      if new_copy[l] then
        view[l] := new_key[l];
      end;
    end;
  end;
  close_windows();
  phase := CLEARING;
end;

rule "sequencer clears the pending lists"
  phase = CLEARING & forall t: tile_t do channel_free(t) end
==>
var c: command_t;
begin
  undefine c;
  c.is_clear := true;
  for t: tile_t do
    send(t, c);
  end;
  for l: loc_t do
    new_copy[l] := false;
  end;
  undefine new_key;
  inserts := 0;
  phase := INVALIDATE;
end;

ruleset l: loc_t do
  rule "sequencer invalidates an old copy"
    phase = INVALIDATE & freed[l] & channel_free(tile_of(l))
    & forall j: loc_t do j < l -> !freed[j] end
  ==>
  begin
    send_invalidation(l);
    freed[l] := false;
  end;
end;

rule "sequencer has invalidated every old copy"
  phase = INVALIDATE & forall l: loc_t do !freed[l] end
==>
begin
  phase := RUN;
  confirm_if_idle();
end;

rule "sequencer writes a delete"
  phase = DELETE_WAIT & (drained() | !DELETE_WAITS) & channel_free(tile_of(held.new_loc))
==>
var l: loc_t;
begin
  l := held.new_loc;
  send_invalidation(l);
  close_windows();
  if lookup_enable & !isundefined(view[l]) then
    prior[view[l]] := l;
    undefine view[l];
  end;
  undefine held;
  phase := RUN;
end;

-- write distribution and tiles

ruleset t: tile_t do
  rule "tile takes a command"
    channel[t].count > 0
  ==>
  var
    c: command_t;
    l: loc_t;
  begin
    c := channel[t].entry[0];
    for i: 0..CHANNEL_DEPTH-1 do
      if i + 1 < CHANNEL_DEPTH then
        channel[t].entry[i] := channel[t].entry[i+1];
      end;
    end;
    undefine channel[t].entry[CHANNEL_DEPTH-1];
    channel[t].count := channel[t].count - 1;

    if c.is_clear then
      for j: loc_t do
        if tile_of(j) = t then
          pending[j] := false;
        end;
      end;
    else
      l := c.loc;
      if c.is_new then
        assert !memory[l].valid "new copy written over an entry";
        assert pending_parity[t] = c.parity | forall j: loc_t do tile_of(j) = t -> !pending[j] end
          "new copy of a batch meets pending marks of another";
      end;
      memory[l].valid := c.valid;
      if c.valid then
        memory[l].key := c.key;
        memory[l].version := c.version;
      else
        undefine memory[l].key;
        undefine memory[l].version;
      end;
      if c.is_new then
        pending[l] := true;
        pending_parity[t] := c.parity;
      end;
    end;

    for i: 0..LOOKUPS-1 do
      if i < lookup_count then
        if lookups[i].pos > t then
          lookups[i].stale := true;
        end;
      end;
    end;
    confirm_if_idle();
  end;
end;

-- lookups

ruleset k: key_t do
  rule "lookup enters"
    lookup_enable & lookup_count < LOOKUPS
  ==>
  begin
    undefine lookups[lookup_count];
    lookups[lookup_count].key := k;
    lookups[lookup_count].pos := 0;
    lookups[lookup_count].stale := false;
    lookup_count := lookup_count + 1;
  end;
end;

ruleset i: 0..LOOKUPS-1 do
  rule "lookup reads a tile"
    i < lookup_count & lookups[i].pos < TILES
    & (i > 0 -> lookups[i-1].pos > lookups[i].pos)
  ==>
  var
    t: tile_t;
    v: version_t;
  begin
    t := lookups[i].pos;
    for l: loc_t do
      if tile_of(l) = t & memory[l].valid then
        if memory[l].key = lookups[i].key then
          v := memory[l].version;
          if isundefined(lookups[i].slot[v].loc) then
            lookups[i].slot[v].loc := l;
            lookups[i].slot[v].pending := pending[l];
            lookups[i].slot[v].parity := pending_parity[t];
          end;
        end;
      end;
    end;
    lookups[i].pos := lookups[i].pos + 1;
  end;
end;

rule "resolver resolves a lookup"
  lookup_count > 0 & lookups[0].pos = TILES
==>
var
  k: key_t;
  result: result_t;
  best: version_t;
  expected: result_t;
begin
  k := lookups[0].key;
  result := LOCS;
  best := VERSIONS - 1;
  if lookup_enable then
    for v: version_t do
      if !isundefined(lookups[0].slot[v].loc) then
        if !(batch_open & lookups[0].slot[v].pending & lookups[0].slot[v].parity = batch_parity) then
          if result = LOCS | age(v) < best then
            result := lookups[0].slot[v].loc;
            best := age(v);
          end;
        end;
      end;
    end;

    expected := view_of(k);
    if result != expected then
      assert !isundefined(prior[k]) "lookup result differs from the committed view";
      assert result = prior[k] "lookup result differs from the committed view";
      assert !seen_view[k] "lookup result returns to an older entry";
    elsif !isundefined(prior[k]) then
      seen_view[k] := true;
    end;
  end;

  for j: 0..LOOKUPS-1 do
    if j + 1 < LOOKUPS then
      lookups[j] := lookups[j+1];
    end;
  end;
  undefine lookups[LOOKUPS-1];
  lookup_count := lookup_count - 1;
  confirm_if_idle();
end;

liveness "sequencer returns to idle" !CHECK_IDLE_REACHABLE | sequencer_idle() & manager_phase = NORMAL;
