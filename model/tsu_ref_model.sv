package tsu_ref_model_pkg;

  import tsu_pkg::*;

  localparam int BUCKETS = 1 << BUCKET_BITS;
  localparam int LOCATIONS = SEGMENTS * BUCKETS * WAYS;
  localparam longint FAR = 64'sd1 << 60;

  // The resolver reads C two cycles before the result leaves, so a commit at edge c is first
  // seen by the lookup taken at c - COMMIT_SEEN.
  localparam int COMMIT_SEEN = LOOKUP_LATENCY - 2;

  // A batch closed early by a broken rule commits once the offending message is taken from the
  // queue, which the ports do not show. Its commit is expected within this many cycles.
  localparam int COMMIT_SLACK = 8;

  typedef logic [KEY_BITS-1:0] key_t;
  typedef logic [ACTION_BITS-1:0] action_t;
  typedef logic [BUCKET_BITS-1:0] bucket_t;

  typedef struct packed {
    action_t action;
    logic [VERSION_BITS-1:0] version;
    logic valid;
    key_t key;
  } way_entry_t;

  typedef struct packed {
    logic hit;
    action_t action;
    logic [SEGMENT_BITS-1:0] segment;
  } lookup_result_t;

  typedef struct {
    bit is_delete;
    bit last;
    bit has_old;
    int new_segment;
    int new_bucket;
    int new_way;
    key_t key;
    action_t action;
    int old_segment;
    int old_bucket;
    int old_way;
    int old_version;
  } update_t;

  typedef enum int {COMMAND_NEW, COMMAND_INVALIDATE, COMMAND_DELETE} command_kind_t;

  typedef enum int {VIEW_COMMIT, VIEW_DELETE, VIEW_ENABLE, VIEW_COMMITTED} view_kind_t;

  typedef struct {
    command_kind_t kind;
    int segment;
    int bucket;
    int way;
    way_entry_t entry;
    int view;
    bit seen;
    longint issue;
  } command_t;

  typedef struct {
    int location;
    way_entry_t entry;
  } change_t;

  // a write of the lookup enable, between the edge its request was handed over and the edge its
  // response came back
  typedef struct {
    longint sent;
    longint answered;
    bit value;
  } enable_write_t;

  function automatic longint larger(longint a, longint b);
    return a > b ? a : b;
  endfunction

  function automatic longint smaller(longint a, longint b);
    return a < b ? a : b;
  endfunction

  function automatic int location_of(int segment, int bucket, int way);
    return (segment * BUCKETS + bucket) * WAYS + way;
  endfunction

  // cycles from the command register to the memory write of tile t
  function automatic int distribution_delay(int tile);
    return WD_STAGES - tile / 2 + 3;
  endfunction

  // edge at which tile t reads, counted from the edge that takes the lookup
  function automatic int read_offset(int tile);
    return tile * TILE_STAGES + 2;
  endfunction

  function automatic logic [UPDATE_BITS-1:0] encode_update(update_t u);
    logic [UPDATE_BITS-1:0] data;
    data = '0;
    data[UPD_OPCODE_BIT] = u.is_delete;
    data[UPD_LAST_BIT] = u.last;
    data[UPD_HAS_OLD_BIT] = u.has_old;
    data[UPD_NEW_SEGMENT_LSB +: SEGMENT_BITS] = SEGMENT_BITS'(u.new_segment);
    data[UPD_NEW_BUCKET_LSB +: BUCKET_BITS] = BUCKET_BITS'(u.new_bucket);
    data[UPD_NEW_WAY_LSB +: 2] = 2'(u.new_way);
    data[UPD_KEY_LSB +: KEY_BITS] = u.key;
    data[UPD_ACTION_LSB +: ACTION_BITS] = u.action;
    data[UPD_OLD_SEGMENT_LSB +: SEGMENT_BITS] = SEGMENT_BITS'(u.old_segment);
    data[UPD_OLD_BUCKET_LSB +: BUCKET_BITS] = BUCKET_BITS'(u.old_bucket);
    data[UPD_OLD_WAY_LSB +: 2] = 2'(u.old_way);
    data[UPD_OLD_VERSION_LSB +: VERSION_BITS] = VERSION_BITS'(u.old_version);
    return data;
  endfunction

  function automatic string describe_update(update_t u);
    if (u.is_delete)
      return $sformatf("delete %0d/%0d/%0d", u.new_segment, u.new_bucket, u.new_way);
    if (u.has_old)
      return $sformatf("insert %0d/%0d/%0d action %03x from %0d/%0d/%0d v%0d%s", u.new_segment, u.new_bucket,
                       u.new_way, u.action, u.old_segment, u.old_bucket, u.old_way, u.old_version,
                       u.last ? " last" : "");
    return $sformatf("insert %0d/%0d/%0d action %03x%s", u.new_segment, u.new_bucket, u.new_way, u.action,
                     u.last ? " last" : "");
  endfunction

  function automatic logic [RING_BITS-1:0] ring_request(int node, int address, bit write, logic [31:0] data);
    logic [RING_BITS-1:0] packet;
    packet = '0;
    packet[RING_DATA_LSB +: 32] = data;
    packet[RING_ADDRESS_LSB +: RING_ADDRESS_BITS] = RING_ADDRESS_BITS'(address);
    packet[RING_NODE_LSB +: RING_NODE_BITS] = RING_NODE_BITS'(node);
    packet[RING_WRITE_BIT] = write;
    return packet;
  endfunction

  function automatic string describe_result(lookup_result_t r);
    if (!r.hit)
      return r.action == 0 && r.segment == 0 ? "miss" : $sformatf("miss with action %03x segment %0d", r.action, r.segment);
    return $sformatf("hit action %03x segment %0d", r.action, r.segment);
  endfunction

  class view_change;
    view_kind_t kind;
    int id;
    change_t changes[$];
    int committed;
    bit enable;
    bit closed;
    bit closed_early;
    int new_total;
    int new_seen;
    longint last_new_issue;
    longint close_edge;
    longint avail_from;
    longint forced_from;

    function new(view_kind_t kind, int id);
      this.kind = kind;
      this.id = id;
      closed = kind != VIEW_COMMIT;
      closed_early = 0;
      new_total = 0;
      new_seen = 0;
      last_new_issue = -FAR;
      close_edge = -FAR;
      avail_from = -FAR;
      forced_from = FAR;
    endfunction

    // first lookup that a commit closed by the last flag reaches: C changes D cycles after the
    // last new copy was issued
    function longint commit_point();
      return last_new_issue + DRAIN_CYCLES - COMMIT_SEEN;
    endfunction

    // may the lookup taken at edge k see this change
    function bit available(longint k);
      case (kind)
        VIEW_COMMIT:
          return closed && new_seen == new_total && k >= avail_from && k >= commit_point()
                 && k >= close_edge - COMMIT_SEEN;
        VIEW_DELETE:
          return new_seen == 1 && k >= avail_from;
        default:
          return k >= avail_from;
      endcase
    endfunction

    // must the lookup taken at edge k see this change
    function bit forced(longint k);
      if (k >= forced_from)
        return 1;
      if (kind == VIEW_COMMIT && closed && !closed_early && new_seen == new_total)
        return k >= commit_point();
      if (kind == VIEW_COMMIT && closed && new_total > 0 && new_seen == new_total)
        return k >= larger(commit_point(), close_edge - COMMIT_SEEN) + COMMIT_SLACK;
      if (kind == VIEW_DELETE && new_seen == 1)
        return k >= avail_from;
      return 0;
    endfunction
  endclass

  class tsu_ref_model;

    // tile configuration, and as it was before the last write to each tile
    logic [INDEX_BITS-1:0] select_mask [SEGMENTS][BUCKET_BITS];
    key_t key_mask [SEGMENTS];
    logic [INDEX_BITS-1:0] previous_select_mask [SEGMENTS][BUCKET_BITS];
    key_t previous_key_mask [SEGMENTS];
    int pending_count [SEGMENTS];
    bit pending_parity [SEGMENTS];
    bit pending_overflow [SEGMENTS];

    // top registers, as they stand once every accepted message is processed
    bit enable;
    int committed;
    logic [4:0] error_bits;
    int error_count;
    int commit_count;
    logic [31:0] lookup_count;

    // A lookup that meets a write of the enable in flight may be counted or not, so the count may
    // read up to lookup_count_slack above lookup_count.
    int lookup_count_slack;
    longint lookups_to_count [$];
    enable_write_t enable_writes [$];
    bit count_enable;

    // open batch
    bit batch_open;
    int batch_version;
    bit parity;
    int batch_inserts;
    int batch_new [$];
    int batch_freed [$];
    int batch_old [$];
    view_change batch_view;

    // memory as written, and the committed view of the oldest result still to come
    way_entry_t physical [LOCATIONS];
    way_entry_t base [LOCATIONS];
    int base_committed;
    bit base_enable;
    int base_id;
    view_change views [$];
    int next_id;

    // commands to the tiles not yet retired, in the order the sequencer sends them
    command_t commands [$];
    longint last_issue;
    command_kind_t last_kind;
    int last_view;
    longint last_new_issue;
    int last_new_view;
    longint last_write_edge;

    int messages_accepted;
    int message_writes_seen;
    string errors [$];

    function new();
      way_entry_t empty;
      empty = '0;
      for (int i = 0; i < LOCATIONS; i++) begin
        physical[i] = empty;
        base[i] = empty;
      end
      base_id = 0;
      next_id = 1;
      core_reset();
    endfunction

    function void core_reset();
      for (int t = 0; t < SEGMENTS; t++) begin
        for (int i = 0; i < BUCKET_BITS; i++) begin
          select_mask[t][i] = '0;
          previous_select_mask[t][i] = '0;
        end
        key_mask[t] = '0;
        previous_key_mask[t] = '0;
        pending_count[t] = 0;
        pending_parity[t] = 0;
        pending_overflow[t] = 0;
      end
      enable = 0;
      committed = 0;
      error_bits = '0;
      error_count = 0;
      commit_count = 0;
      lookup_count = '0;
      lookup_count_slack = 0;
      lookups_to_count.delete();
      enable_writes.delete();
      count_enable = 0;
      batch_open = 0;
      parity = 0;
      batch_inserts = 0;
      batch_new.delete();
      batch_freed.delete();
      batch_old.delete();
      batch_view = null;

      // what the memory holds is what the lookups see from now on
      for (int i = 0; i < LOCATIONS; i++)
        base[i] = physical[i];
      base_committed = 0;
      base_enable = 0;
      base_id = next_id;
      next_id++;
      views.delete();

      commands.delete();
      last_issue = -FAR;
      last_kind = COMMAND_NEW;
      last_view = -1;
      last_new_issue = -FAR;
      last_new_view = -1;
      last_write_edge = -FAR;
      messages_accepted = 0;
      message_writes_seen = 0;
    endfunction

    // index function and lookup

    function bucket_t bucket_of(int tile, key_t key);
      key_t masked;
      bucket_t bucket;
      masked = key & key_mask[tile];
      for (int i = 0; i < BUCKET_BITS; i++)
        bucket[i] = ^(masked[INDEX_BITS-1:0] & select_mask[tile][i]);
      return bucket;
    endfunction

    function bucket_t previous_bucket_of(int tile, key_t key);
      key_t masked;
      bucket_t bucket;
      masked = key & previous_key_mask[tile];
      for (int i = 0; i < BUCKET_BITS; i++)
        bucket[i] = ^(masked[INDEX_BITS-1:0] & previous_select_mask[tile][i]);
      return bucket;
    endfunction

    function way_entry_t entry_in_view(int location, int id);
      way_entry_t entry;
      entry = base[location];
      for (int i = 0; i < views.size(); i++) begin
        if (views[i].id > id)
          break;
        for (int j = 0; j < views[i].changes.size(); j++)
          if (views[i].changes[j].location == location)
            entry = views[i].changes[j].entry;
      end
      return entry;
    endfunction

    function lookup_result_t lookup_in_view(key_t key, int id);
      lookup_result_t result;
      bit slot_hit [VERSIONS];
      action_t slot_action [VERSIONS];
      int slot_segment [VERSIONS];
      int view_committed;
      bit view_enable;
      int best;
      int best_age;

      result = '0;
      view_committed = base_committed;
      view_enable = base_enable;
      for (int i = 0; i < views.size(); i++) begin
        if (views[i].id > id)
          break;
        view_committed = views[i].committed;
        view_enable = views[i].enable;
      end
      if (!view_enable)
        return result;

      // per-version slots, lowest segment and then lowest way first
      for (int v = 0; v < VERSIONS; v++)
        slot_hit[v] = 0;
      for (int t = 0; t < SEGMENTS; t++) begin
        key_t masked;
        int bucket;
        masked = key & key_mask[t];
        bucket = int'(bucket_of(t, key));
        for (int w = 0; w < WAYS; w++) begin
          way_entry_t entry;
          entry = entry_in_view(location_of(t, bucket, w), id);
          if (entry.valid && entry.key == masked && !slot_hit[entry.version]) begin
            slot_hit[entry.version] = 1;
            slot_action[entry.version] = entry.action;
            slot_segment[entry.version] = t;
          end
        end
      end

      // newest committed version
      best = -1;
      best_age = VERSIONS;
      for (int v = 0; v < VERSIONS; v++) begin
        int age;
        age = (view_committed - v) & (VERSIONS - 1);
        if (slot_hit[v] && age < best_age) begin
          best = v;
          best_age = age;
        end
      end
      if (best >= 0) begin
        result.hit = 1;
        result.action = slot_action[best];
        result.segment = SEGMENT_BITS'(slot_segment[best]);
      end
      return result;
    endfunction

    function lookup_result_t lookup_now(key_t key);
      return lookup_in_view(key, next_id);
    endfunction

    // Results must follow the views in order. Each result takes the oldest view that explains it
    // among those the timing allows, so a change is taken at one point in the result stream.
    function string check_result(longint k, key_t key, lookup_result_t seen);
      int low;
      int high;
      lookup_result_t expected;
      low = base_id;
      high = base_id;
      for (int i = 0; i < views.size(); i++)
        if (views[i].forced(k))
          low = views[i].id;
      for (int i = 0; i < views.size(); i++) begin
        if (!views[i].available(k))
          break;
        high = views[i].id;
      end
      if (low > high)
        return $sformatf("change %0d must be in force for the lookup at %0d but its writes do not allow it (%s)", low, k,
                         describe_view(low));
      for (int id = low; id <= high; id++) begin
        if (lookup_in_view(key, id) == seen) begin
          advance_to(id);
          return "";
        end
      end
      expected = lookup_in_view(key, low);
      if (high != low)
        return $sformatf("saw %s, expected %s (or a later change up to %s)", describe_result(seen),
                         describe_result(expected), describe_result(lookup_in_view(key, high)));
      return $sformatf("saw %s, expected %s", describe_result(seen), describe_result(expected));
    endfunction

    function string describe_view(int id);
      view_change v;
      v = find_view(id);
      if (v == null)
        return "folded in";
      return $sformatf("%s, %0d of %0d new copies written, last issued at %0d, closed at %0d, visible from %0d, forced from %0d",
                       v.kind.name(), v.new_seen, v.new_total, v.last_new_issue, v.close_edge, v.avail_from, v.forced_from);
    endfunction

    function void advance_to(int id);
      while (views.size() > 0 && views[0].id <= id) begin
        view_change v;
        v = views.pop_front();
        for (int j = 0; j < v.changes.size(); j++)
          base[v.changes[j].location] = v.changes[j].entry;
        base_committed = v.committed;
        base_enable = v.enable;
        base_id = v.id;
      end
    endfunction

    // fold in every change that all lookups from edge k on must see
    function void settle(longint k);
      int target;
      target = base_id;
      for (int i = 0; i < views.size(); i++) begin
        if (!views[i].available(k))
          break;
        if (views[i].forced(k))
          target = views[i].id;
      end
      advance_to(target);
    endfunction

    function view_change add_view(view_kind_t kind);
      view_change v;
      v = new(kind, next_id);
      next_id++;
      v.committed = committed;
      v.enable = enable;
      views.push_back(v);
      return v;
    endfunction

    function view_change find_view(int id);
      for (int i = 0; i < views.size(); i++)
        if (views[i].id == id)
          return views[i];
      return null;
    endfunction

    // A write of a later command proves that the resolver has taken every earlier commit or
    // register write. Deletes are left out, because they act at their own memory write.
    function void force_views(int last_id, longint k);
      for (int i = 0; i < views.size(); i++)
        if (views[i].id <= last_id && views[i].kind != VIEW_DELETE)
          views[i].forced_from = smaller(views[i].forced_from, k);
    endfunction

    // update sequencer

    // one message may break several rules, and it is counted once
    function void flag_errors(logic [4:0] bits);
      error_bits |= bits;
      count_error();
    endfunction

    function void count_error();
      if (error_count < 16'hffff)
        error_count++;
    endfunction

    function void open_batch();
      batch_open = 1;
      batch_version = (committed + 1) % VERSIONS;
      parity = !parity;
      batch_inserts = 0;
      batch_new.delete();
      batch_freed.delete();
      batch_old.delete();
      batch_view = add_view(VIEW_COMMIT);
    endfunction

    function void close_batch(longint cycle, bit early);
      way_entry_t empty;
      empty = '0;
      committed = batch_version;
      commit_count = (commit_count + 1) & 16'hffff;
      batch_view.committed = committed;
      batch_view.closed = 1;
      batch_view.closed_early = early;
      batch_view.close_edge = cycle;
      foreach (batch_old[i]) begin
        command_t c;
        c.kind = COMMAND_INVALIDATE;
        c.segment = batch_old[i] / (BUCKETS * WAYS);
        c.bucket = (batch_old[i] / WAYS) % BUCKETS;
        c.way = batch_old[i] % WAYS;
        c.entry = empty;
        c.view = batch_view.id;
        c.seen = 0;
        c.issue = 0;
        commands.push_back(c);
      end
      for (int t = 0; t < SEGMENTS; t++)
        pending_count[t] = 0;
      batch_open = 0;
      batch_view = null;
    endfunction

    function automatic bit listed(ref int list[$], input int value);
      foreach (list[i])
        if (list[i] == value)
          return 1;
      return 0;
    endfunction

    // a message taken from upd_data at an edge
    function void accept_update(update_t u, longint cycle);
      command_t c;
      way_entry_t entry;
      int new_location;
      int old_location;
      logic [4:0] broken;

      messages_accepted++;
      new_location = location_of(u.new_segment, u.new_bucket, u.new_way);
      old_location = location_of(u.old_segment, u.old_bucket, u.old_way);
      c.segment = u.new_segment;
      c.bucket = u.new_bucket;
      c.way = u.new_way;
      c.seen = 0;
      c.issue = 0;

      if (u.is_delete) begin
        view_change v;
        if (batch_open) begin
          close_batch(cycle, 1);
          flag_errors(5'b01000);
        end
        v = add_view(VIEW_DELETE);
        entry = '0;
        v.changes.push_back('{new_location, entry});
        c.kind = COMMAND_DELETE;
        c.entry = entry;
        c.view = v.id;
        commands.push_back(c);
        return;
      end

      // an insert that frees its own new location is dropped without a write
      if (u.has_old && old_location == new_location) begin
        messages_accepted--;
        if (batch_open)
          close_batch(cycle, 1);
        flag_errors(5'b00100);
        return;
      end

      // group rules against the open batch
      broken = '0;
      if (batch_open) begin
        broken[0] = batch_inserts >= MAX_GROUP_INSERTS;
        broken[1] = u.has_old && u.old_version == batch_version;
        broken[2] = listed(batch_freed, new_location) || (u.has_old && listed(batch_new, old_location));
        if (broken != '0) begin
          close_batch(cycle, 1);
          flag_errors(broken);
        end
      end

      // The insert is checked again as the first of the next batch. An old copy at the version
      // of that batch commits it empty, and C advances once more.
      if (!batch_open) begin
        open_batch();
        if (u.has_old && u.old_version == batch_version) begin
          close_batch(cycle, 1);
          flag_errors(5'b00010);
          open_batch();
        end
      end

      entry.action = u.action;
      entry.version = VERSION_BITS'(batch_version);
      entry.valid = 1;
      entry.key = u.key;
      c.kind = COMMAND_NEW;
      c.entry = entry;
      c.view = batch_view.id;
      commands.push_back(c);
      batch_view.new_total++;
      batch_view.changes.push_back('{new_location, entry});
      batch_new.push_back(new_location);
      batch_inserts++;
      if (pending_count[u.new_segment] == PENDING_ENTRIES)
        pending_overflow[u.new_segment] = 1;
      else
        pending_count[u.new_segment]++;
      pending_parity[u.new_segment] = parity;
      if (u.has_old) begin
        way_entry_t empty;
        empty = '0;
        batch_freed.push_back(old_location);
        batch_old.push_back(old_location);
        batch_view.changes.push_back('{old_location, empty});
      end
      if (u.last)
        close_batch(cycle, 0);
    endfunction

    // a write seen on mem_wr_* of one tile at an edge
    function void observe_write(int tile, longint cycle, int bucket, logic [WAYS-1:0] way_enable, way_entry_t data);
      int index;
      longint threshold;
      view_change v;
      command_t c;

      last_write_edge = cycle;
      index = -1;
      for (int i = 0; i < commands.size(); i++)
        if (!commands[i].seen && commands[i].segment == tile) begin
          index = i;
          break;
        end
      if (index < 0) begin
        errors.push_back($sformatf("tile %0d wrote bucket %0d ways %b with no command due", tile, bucket, way_enable));
        return;
      end

      c = commands[index];
      if (way_enable != WAYS'(1 << c.way) || bucket != c.bucket)
        errors.push_back($sformatf("tile %0d wrote bucket %0d ways %b, expected bucket %0d way %0d", tile,
                                   bucket, way_enable, c.bucket, c.way));
      else if (c.kind == COMMAND_NEW && data != c.entry)
        errors.push_back($sformatf("tile %0d bucket %0d way %0d written with %h, expected %h", tile, bucket, c.way,
                                   data, c.entry));
      else if (c.kind != COMMAND_NEW && data.valid)
        errors.push_back($sformatf("tile %0d bucket %0d way %0d: invalidation or delete writes valid 1", tile,
                                   bucket, c.way));
      commands[index].seen = 1;
      commands[index].issue = cycle - distribution_delay(tile);
      physical[location_of(tile, c.bucket, c.way)] = data;

      // lookups that read this tile after the write
      threshold = cycle - read_offset(tile) + 1;
      v = find_view(c.view);
      case (c.kind)
        COMMAND_NEW: begin
          message_writes_seen++;
          force_views(c.view - 1, threshold);
          if (v != null) begin
            v.new_seen++;
            v.avail_from = larger(v.avail_from, threshold);
            v.last_new_issue = larger(v.last_new_issue, commands[index].issue);
          end
        end
        COMMAND_INVALIDATE:
          force_views(c.view, threshold);
        COMMAND_DELETE: begin
          message_writes_seen++;
          force_views(c.view, threshold);
          if (v != null) begin
            v.new_seen = 1;
            v.avail_from = threshold;
          end
        end
      endcase
      retire_commands();
    endfunction

    // Order and spacing of the commands, checked once every earlier one has been written. The clear
    // may share a command with the first invalidation or new copy that follows it.
    function void retire_commands();
      while (commands.size() > 0 && commands[0].seen) begin
        command_t c;
        c = commands.pop_front();
        if (last_issue != -FAR && c.issue <= last_issue)
          errors.push_back($sformatf("command for tile %0d issued at %0d, not after the one before it at %0d",
                                     c.segment, c.issue, last_issue));
        case (c.kind)
          COMMAND_NEW: begin
            if (last_new_view >= 0 && c.view != last_new_view && c.issue < last_new_issue + DRAIN_CYCLES)
              errors.push_back($sformatf("first new copy of a batch issued at %0d, %0d cycles after the last one of the batch before",
                                         c.issue, c.issue - last_new_issue));
            last_new_issue = c.issue;
            last_new_view = c.view;
          end
          COMMAND_INVALIDATE: begin
            if (last_kind == COMMAND_INVALIDATE && last_view == c.view) begin
              if (c.issue != last_issue + 1)
                errors.push_back($sformatf("invalidations issued at %0d and %0d, not one per cycle", last_issue, c.issue));
            end else if (c.issue < last_new_issue + DRAIN_CYCLES)
              errors.push_back($sformatf("first invalidation issued %0d cycles after the last new copy", c.issue - last_new_issue));
          end
          COMMAND_DELETE: begin
            longint floor;
            floor = last_issue;
            if (last_new_view >= 0)
              floor = larger(floor, last_new_issue + DRAIN_CYCLES);
            if (floor != -FAR && c.issue < floor + DRAIN_CYCLES)
              errors.push_back($sformatf("delete issued at %0d, before %0d", c.issue, floor + DRAIN_CYCLES));
          end
        endcase
        last_issue = c.issue;
        last_kind = c.kind;
        last_view = c.view;
      end
    endfunction

    function bit commands_done();
      return commands.size() == 0;
    endfunction

    // edge from which the sequencer must report idle
    function longint idle_from();
      longint cycle;
      cycle = last_write_edge;
      if (last_new_view >= 0)
        cycle = larger(cycle, last_new_issue + WD_STAGES + 3 + 2 * DRAIN_CYCLES);
      return cycle + DRAIN_CYCLES + 16;
    endfunction

    // registers

    function logic [31:0] read_register(int node, int address, bit sequencer_idle, output logic [31:0] care);
      care = '1;
      if (node < SEGMENTS) begin
        if (address < REG_KEY_MASK_BASE - 4) begin
          int word;
          logic [KEY_BITS-1:0] wide;
          word = address % 4;
          wide = '0;
          wide[INDEX_BITS-1:0] = select_mask[node][address / 4];
          return wide[32 * word +: 32];
        end
        if (address >= REG_KEY_MASK_BASE && address < REG_KEY_MASK_BASE + 4)
          return key_mask[node][32 * (address - REG_KEY_MASK_BASE) +: 32];
        if (address == REG_TILE_STATUS)
          return {26'b0, pending_overflow[node], pending_parity[node], 4'(pending_count[node])};
        return '0;
      end
      if (node != TOP_NODE)
        return '0;
      case (address)
        REG_CONTROL: return {31'b0, enable};
        REG_COMMITTED: return {29'b0, 3'(committed)};
        REG_SEQ_STATUS: return {25'b0, sequencer_idle, parity, batch_open, 4'b0};
        REG_UPDATE_ERROR: return {27'b0, error_bits};
        REG_ERROR_COUNT: return {16'b0, 16'(error_count)};
        REG_COMMIT_COUNT: return {16'b0, 16'(commit_count)};
        REG_LOOKUP_COUNT: begin
          count_lookups();
          return lookup_count;
        end
        default: return '0;
      endcase
    endfunction

    // A write of the lookup enable or of C is a change in the result stream, taken between the
    // edge the request leaves and the edge its response returns.
    function void write_register(int node, int address, logic [31:0] data, bit sequencer_idle, longint cycle);
      view_change v;
      if (node < SEGMENTS) begin
        for (int i = 0; i < BUCKET_BITS; i++)
          previous_select_mask[node][i] = select_mask[node][i];
        previous_key_mask[node] = key_mask[node];
        if (address < REG_KEY_MASK_BASE - 4) begin
          int word;
          logic [KEY_BITS-1:0] wide;
          word = address % 4;
          wide = '0;
          wide[INDEX_BITS-1:0] = select_mask[node][address / 4];
          wide[32 * word +: 32] = data;
          select_mask[node][address / 4] = wide[INDEX_BITS-1:0];
        end else if (address >= REG_KEY_MASK_BASE && address < REG_KEY_MASK_BASE + 4)
          key_mask[node][32 * (address - REG_KEY_MASK_BASE) +: 32] = data;
        return;
      end
      if (node != TOP_NODE)
        return;
      case (address)
        REG_CONTROL: begin
          enable = data[0];
          v = add_view(VIEW_ENABLE);
          v.avail_from = cycle - LOOKUP_LATENCY - 2;
          enable_writes.push_back('{cycle, FAR, data[0]});
        end
        REG_COMMITTED: begin
          if (sequencer_idle) begin
            committed = int'(data[2:0]);
            v = add_view(VIEW_COMMITTED);
            v.avail_from = cycle - LOOKUP_LATENCY - 2;
          end else begin
            error_bits[4] = 1;
            count_error();
          end
        end
        REG_UPDATE_ERROR:
          error_bits = error_bits & ~data[4:0];
        default: ;
      endcase
    endfunction

    // the response of the last register write came back at an edge
    function void write_done(longint cycle);
      for (int i = 0; i < views.size(); i++)
        if (views[i].kind == VIEW_ENABLE || views[i].kind == VIEW_COMMITTED)
          views[i].forced_from = smaller(views[i].forced_from, cycle + 1);
      foreach (enable_writes[i])
        if (enable_writes[i].answered == FAR)
          enable_writes[i].answered = cycle;
      count_lookups();
    endfunction

    // lookup count

    // a lookup that tile 0 took at edge k
    function void lookup_taken(longint k);
      lookups_to_count.push_back(k);
      count_lookups();
    endfunction

    // A lookup taken at edge k is counted under the enable as it stands after edge k + 2. A write of
    // the enable acts between the edge its request is handed over and the edge its response
    // returns. A lookup whose edge k + 2 falls in between waits for the response, and goes to the
    // slack when the two values differ.
    function void count_lookups();
      while (lookups_to_count.size() > 0) begin
        longint k;
        bit old_value;
        bit new_value;
        k = lookups_to_count[0];
        old_value = count_enable;
        new_value = count_enable;
        foreach (enable_writes[i]) begin
          if (k + 2 >= enable_writes[i].answered) begin
            old_value = enable_writes[i].value;
            new_value = enable_writes[i].value;
          end else if (k + 2 > enable_writes[i].sent) begin
            if (enable_writes[i].answered == FAR)
              return;
            new_value = enable_writes[i].value;
            break;
          end else
            break;
        end
        if (old_value && new_value)
          lookup_count++;
        else if (old_value || new_value)
          lookup_count_slack++;
        void'(lookups_to_count.pop_front());
      end

      // every lookup still to come sees the writes that have answered
      while (enable_writes.size() > 0 && enable_writes[0].answered != FAR) begin
        count_enable = enable_writes[0].value;
        void'(enable_writes.pop_front());
      end
    endfunction

    // inspection

    function int copies_of(key_t key);
      int count;
      count = 0;
      for (int i = 0; i < LOCATIONS; i++)
        if (physical[i].valid && physical[i].key == key)
          count++;
      return count;
    endfunction

    function void preload(int segment, int bucket, int way, way_entry_t entry);
      physical[location_of(segment, bucket, way)] = entry;
      base[location_of(segment, bucket, way)] = entry;
    endfunction

  endclass

endpackage
