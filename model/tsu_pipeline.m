-- cycles of the lookup pipeline, the write distribution and the batch
-- timing of the update sequencer.
--
-- distances are the design's own: four distribution stages, six registers
-- per tile, eight tiles and R1, so DRAIN_CYCLES is 54 as in tsu_pkg. only
-- tiles 0 and 7 hold entries (two ways of one bucket in tile 0, one way in
-- tile 7). they are the last and the first to take a command and the first
-- and the last to be read, and tiles 1 to 6 only delay the lookup. one key
-- is updated by groups of one message, the queue holds one message and one
-- lookup is in flight at a time. rule breaks, core resets and the register
-- ring are left out (tsu_messages.m covers the first two). versions are
-- stored relative to C, so C itself is always 0.

const
  WD_STAGES: 4;
  TILE_STAGES: 6;
  SEGMENTS: 8;
  DRAIN_CYCLES: 54;
  DELETE_DRAIN_CYCLES: DRAIN_CYCLES;
  LOOKUP_AGE_R1: SEGMENTS * TILE_STAGES;
  TILE_T1: 1;
  VERSIONS: 8;
  LOCS: 3;
  MODELLED_TILES: 2;

type
  tile_t: 0..MODELLED_TILES-1;
  loc_t: 0..LOCS-1;
  result_t: 0..LOCS;
  version_t: 0..VERSIONS-1;
  stage_t: 1..WD_STAGES;
  drain_t: 0..DRAIN_CYCLES;
  age_t: 0..LOOKUP_AGE_R1;
  opcode_t: enum { INSERT, DELETE };

  message_t: record
    opcode: opcode_t;
    has_old: boolean;
    new_loc: loc_t;
    old_loc: loc_t;
    old_version: version_t;
  end;

  command_t: record
    is_clear: boolean;
    write: boolean;
    loc: loc_t;
    valid: boolean;
    version: version_t;
    is_new: boolean;
    parity: boolean;
  end;

  entry_t: record
    valid: boolean;
    version: version_t;
  end;

  slot_t: record
    loc: loc_t;
    pending: boolean;
    parity: boolean;
  end;

  lookup_t: record
    active: boolean;
    age: age_t;
    slot: array [version_t] of slot_t;
  end;

  phase_t: enum { RUN, DELETE_WAIT };

var
  -- tiles, index 1 standing for tile 7
  memory: array [loc_t] of entry_t;
  pending: array [loc_t] of boolean;
  pending_parity: array [tile_t] of boolean;
  north: array [tile_t] of command_t;
  south: array [tile_t] of command_t;

  -- write distribution
  stage: array [stage_t] of command_t;

  -- sequencer
  queue: message_t;
  command: command_t;
  batch_open: boolean;
  batch_closed: boolean;
  batch_parity: boolean;
  new_loc: loc_t;
  freed: loc_t;
  phase: phase_t;
  held: loc_t;
  drain: drain_t;

  lookup: lookup_t;

  -- committed view, kept for the checks only
  view: result_t;
  prior: result_t;
  seen_view: boolean;

  -- table manager
  table_loc: result_t;
  table_version: version_t;
  manager_version: version_t;

function tile_of(l: loc_t): tile_t;
begin
  if l < 2 then
    return 0;
  else
    return 1;
  end;
end;

function segment_of(t: tile_t): 0..SEGMENTS-1;
begin
  if t = 0 then
    return 0;
  else
    return SEGMENTS - 1;
  end;
end;

function feeding_stage(t: tile_t): stage_t;
begin
  return WD_STAGES - segment_of(t) / 2;
end;

function read_age(t: tile_t): age_t;
begin
  return segment_of(t) * TILE_STAGES + TILE_T1;
end;

function age(v: version_t): version_t;
begin
  return (VERSIONS - v) % VERSIONS;
end;

function concerns(c: command_t; t: tile_t): boolean;
begin
  if isundefined(c.is_clear) then
    return false;
  end;
  if c.is_clear then
    return true;
  end;
  return c.write & tile_of(c.loc) = t;
end;

procedure turn_command(var c: command_t);
begin
  if !isundefined(c.write) then
    if c.write & c.valid then
      c.version := (c.version + VERSIONS - 1) % VERSIONS;
    end;
  end;
end;

procedure turn_versions();
var moved: array [version_t] of slot_t;
begin
  for l: loc_t do
    if memory[l].valid then
      memory[l].version := (memory[l].version + VERSIONS - 1) % VERSIONS;
    end;
  end;
  for t: tile_t do
    turn_command(north[t]);
    turn_command(south[t]);
  end;
  for s: stage_t do
    turn_command(stage[s]);
  end;
  turn_command(command);
  if !isundefined(queue.opcode) then
    if queue.has_old then
      queue.old_version := (queue.old_version + VERSIONS - 1) % VERSIONS;
    end;
  end;
  if lookup.active then
    undefine moved;
    for v: version_t do
      moved[(v + VERSIONS - 1) % VERSIONS] := lookup.slot[v];
    end;
    lookup.slot := moved;
  end;
  if table_loc != LOCS then
    table_version := (table_version + VERSIONS - 1) % VERSIONS;
  end;
  manager_version := (manager_version + VERSIONS - 1) % VERSIONS;
end;

procedure close_window();
begin
  undefine prior;
  seen_view := false;
end;

procedure read_tile(t: tile_t);
var v: version_t;
begin
  for l: loc_t do
    if tile_of(l) = t & memory[l].valid then
      v := memory[l].version;
      if isundefined(lookup.slot[v].loc) then
        lookup.slot[v].loc := l;
        lookup.slot[v].pending := pending[l];
        lookup.slot[v].parity := pending_parity[t];
      end;
    end;
  end;
end;

procedure resolve();
var
  result: result_t;
  best: version_t;
begin
  result := LOCS;
  best := VERSIONS - 1;
  for v: version_t do
    if !isundefined(lookup.slot[v].loc) then
      if !(batch_open & lookup.slot[v].pending & lookup.slot[v].parity = batch_parity) then
        if result = LOCS | age(v) < best then
          result := lookup.slot[v].loc;
          best := age(v);
        end;
      end;
    end;
  end;

  if result != view then
    assert !isundefined(prior) "lookup result differs from the committed view";
    assert result = prior "lookup result differs from the committed view";
    assert !seen_view "lookup result returns to an older entry";
  elsif !isundefined(prior) then
    seen_view := true;
  end;
end;

startstate
begin
  for l: loc_t do
    memory[l].valid := false;
    undefine memory[l].version;
    pending[l] := false;
  end;
  for t: tile_t do
    pending_parity[t] := false;
  end;
  undefine north;
  undefine south;
  undefine stage;
  undefine queue;
  undefine command;
  batch_open := false;
  batch_closed := false;
  batch_parity := false;
  undefine new_loc;
  undefine freed;
  phase := RUN;
  undefine held;
  drain := DRAIN_CYCLES;
  undefine lookup;
  lookup.active := false;
  view := LOCS;
  undefine prior;
  seen_view := false;
  table_loc := LOCS;
  undefine table_version;
  manager_version := 0;
end;

-- one rule is one clock edge. each step reads the values of the cycle
-- before the edge, so reads come ahead of the writes that the edge makes.
ruleset send: 0..LOCS+1; enter: boolean do
  rule "clock edge"
    (send = 0
     | (isundefined(queue.opcode)
        & (send <= LOCS -> table_loc != send - 1)
        & (send <= LOCS & table_loc != LOCS -> table_version != (manager_version + 1) % VERSIONS)
        & (send = LOCS + 1 -> table_loc != LOCS)))
    & (enter -> !lookup.active | lookup.age = LOOKUP_AGE_R1)
  ==>
  var
    next_command: command_t;
    from_queue: message_t;
    commit: boolean;
    write_delete: boolean;
    m: message_t;
  begin
    -- lookup reads and resolution
    if lookup.active then
      for t: tile_t do
        if lookup.age = read_age(t) then
          read_tile(t);
        end;
      end;
      if lookup.age = LOOKUP_AGE_R1 then
        resolve();
        undefine lookup;
        lookup.active := false;
      else
        lookup.age := lookup.age + 1;
      end;
    end;
    if enter then
      undefine lookup;
      lookup.active := true;
      lookup.age := 0;
    end;

    -- memory writes from the south registers
    for t: tile_t do
      if concerns(south[t], t) then
        if south[t].write & tile_of(south[t].loc) = t then
          memory[south[t].loc].valid := south[t].valid;
          if south[t].valid then
            memory[south[t].loc].version := south[t].version;
          else
            undefine memory[south[t].loc].version;
          end;
        end;
      end;
    end;

    -- pending lists, loaded with the south registers
    for t: tile_t do
      if concerns(north[t], t) then
        if north[t].is_clear then
          for l: loc_t do
            if tile_of(l) = t then
              pending[l] := false;
            end;
          end;
        end;
        if north[t].write & tile_of(north[t].loc) = t & north[t].is_new then
          assert !memory[north[t].loc].valid "new copy written over an entry";
          assert pending_parity[t] = north[t].parity | forall j: loc_t do tile_of(j) = t -> !pending[j] end
            "new copy of a batch meets pending marks of another";
          pending[north[t].loc] := true;
          pending_parity[t] := north[t].parity;
        end;
      end;
    end;

    -- tile registers and distribution stages
    for t: tile_t do
      if concerns(north[t], t) then
        south[t] := north[t];
      else
        undefine south[t];
      end;
      if concerns(stage[feeding_stage(t)], t) then
        north[t] := stage[feeding_stage(t)];
      else
        undefine north[t];
      end;
    end;
    for s: stage_t do
      if s < WD_STAGES then
        stage[WD_STAGES + 1 - s] := stage[WD_STAGES - s];
      end;
    end;
    stage[1] := command;

    -- sequencer
    undefine next_command;
    commit := false;
    write_delete := false;
    if phase = RUN then
      if batch_open & batch_closed then
        if drain >= DRAIN_CYCLES - 1 then
          commit := true;
        end;
      elsif !isundefined(queue.opcode) then
        from_queue := queue;
        undefine queue;
        if from_queue.opcode = INSERT then
          if !batch_open then
            batch_open := true;
            batch_parity := !batch_parity;
          end;
          next_command.is_clear := false;
          next_command.write := true;
          next_command.loc := from_queue.new_loc;
          next_command.valid := true;
          next_command.version := 1;
          next_command.is_new := true;
          next_command.parity := batch_parity;
          new_loc := from_queue.new_loc;
          if from_queue.has_old then
            freed := from_queue.old_loc;
          end;
          batch_closed := true;
        elsif drain >= DELETE_DRAIN_CYCLES - 1 then
          write_delete := true;
          held := from_queue.new_loc;
        else
          held := from_queue.new_loc;
          phase := DELETE_WAIT;
        end;
      end;
    elsif drain >= DELETE_DRAIN_CYCLES - 1 then
      write_delete := true;
    end;

    if write_delete then
      next_command.is_clear := false;
      next_command.write := true;
      next_command.loc := held;
      next_command.valid := false;
      next_command.is_new := false;
      close_window();
      if view = held then
        prior := view;
        view := LOCS;
      end;
      undefine held;
      phase := RUN;
    end;

    if commit then
      -- the clear goes out with the invalidation of the old copy
      turn_versions();
      batch_open := false;
      batch_closed := false;
      next_command.is_clear := true;
      next_command.write := !isundefined(freed);
      if !isundefined(freed) then
        next_command.loc := freed;
        next_command.valid := false;
        next_command.is_new := false;
      end;
      close_window();
      view := new_loc;
      undefine new_loc;
      undefine freed;
    end;

    command := next_command;
    if !isundefined(next_command.is_clear) then
      drain := 0;
    elsif drain < DRAIN_CYCLES then
      drain := drain + 1;
    end;

    -- table manager
    if send != 0 then
      undefine m;
      if send = LOCS + 1 then
        m.opcode := DELETE;
        m.has_old := false;
        m.new_loc := table_loc;
        table_loc := LOCS;
        undefine table_version;
      else
        m.opcode := INSERT;
        m.new_loc := send - 1;
        m.has_old := table_loc != LOCS;
        if m.has_old then
          m.old_loc := table_loc;
          m.old_version := table_version;
        end;
        manager_version := (manager_version + 1) % VERSIONS;
        table_loc := send - 1;
        table_version := manager_version;
      end;
      queue := m;
    end;
  end;
end;

invariant "a closed batch waits no longer than the drain"
  !(batch_open & batch_closed & drain = DRAIN_CYCLES);

invariant "a delete waits no longer than the drain"
  !(phase = DELETE_WAIT & drain = DRAIN_CYCLES);
