package tsu_tb_pkg;

  import tsu_pkg::*;
  import tsu_ref_model_pkg::*;

  class tsu_random;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9e37_79b9_7f4a_7c15 + 64'h2545_f491_4f6c_dd1d;
      void'(next());
    endfunction

    function longint unsigned next();
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      return state * 64'h2545_f491_4f6c_dd1d;
    endfunction

    function int below(int limit);
      return int'(next() % longint'(limit));
    endfunction

    function bit percent(int chance);
      return below(100) < chance;
    endfunction

    function logic [127:0] wide();
      return {next(), next()};
    endfunction
  endclass

  typedef struct {
    key_t key;
    bit present;
    int segment;
    int bucket;
    int way;
    int version;
    action_t action;
    bit pinned;
  } table_entry_t;

  // The table manager keeps its own copy of where every key lives and which ways are free. Its
  // groups keep the group rules unless a test breaks one on purpose.
  class tsu_table_manager;
    tsu_ref_model model;
    tsu_random random;
    table_entry_t entries [$];
    bit occupied [LOCATIONS];
    int version;
    key_t key_mask;

    // group being written
    int group_version;
    int group_inserts;
    int group_new [$];
    int group_freed [$];
    int group_entries [$];

    function new(tsu_ref_model model, tsu_random random);
      this.model = model;
      this.random = random;
      for (int i = 0; i < LOCATIONS; i++)
        occupied[i] = 0;
      version = 0;
      key_mask = '1;
    endfunction

    function int add_key();
      table_entry_t entry;
      entry.key = random.wide() & key_mask;
      entry.present = 0;
      entry.segment = -1;
      entry.bucket = 0;
      entry.way = 0;
      entry.version = 0;
      entry.action = ACTION_BITS'(random.next());
      entry.pinned = 0;
      entries.push_back(entry);
      return entries.size() - 1;
    endfunction

    function bit in_group(int index);
      foreach (group_entries[i])
        if (group_entries[i] == index)
          return 1;
      return 0;
    endfunction

    // a free way for the key in that segment, or -1
    function int free_way(int index, int segment, int avoid_way = -1);
      int bucket;
      int start;
      bucket = int'(model.bucket_of(segment, entries[index].key));
      start = random.below(WAYS);
      for (int i = 0; i < WAYS; i++) begin
        int way;
        int location;
        way = (start + i) % WAYS;
        location = location_of(segment, bucket, way);
        if (way != avoid_way && !occupied[location] && !listed(group_freed, location))
          return way;
      end
      return -1;
    endfunction

    function bit listed(ref int list[$], input int value);
      foreach (list[i])
        if (list[i] == value)
          return 1;
      return 0;
    endfunction

    // straight into the memories, committed under the current version
    function bit preload(int index, int segment, output way_entry_t word, input int way = -1);
      if (way < 0)
        way = free_way(index, segment);
      word = '0;
      if (way < 0 || occupied[location_of(segment, int'(model.bucket_of(segment, entries[index].key)), way)])
        return 0;
      entries[index].present = 1;
      entries[index].segment = segment;
      entries[index].bucket = int'(model.bucket_of(segment, entries[index].key));
      entries[index].way = way;
      entries[index].version = version;
      occupied[location_of(segment, entries[index].bucket, way)] = 1;
      word.action = entries[index].action;
      word.version = VERSION_BITS'(version);
      word.valid = 1;
      word.key = entries[index].key;
      model.preload(segment, entries[index].bucket, way, word);
      return 1;
    endfunction

    function int find_key(key_t key);
      foreach (entries[i])
        if (entries[i].key == (key & key_mask))
          return i;
      return -1;
    endfunction

    // a present entry of the segment that can be moved, or -1
    function int movable_in(int segment);
      for (int i = 0; i < entries.size(); i++)
        if (movable(i) && entries[i].segment == segment)
          return i;
      return -1;
    endfunction

    // a key that the index function sends to that bucket of the segment
    function int key_for_bucket(int segment, int bucket);
      int index;
      index = add_key();
      while (int'(model.bucket_of(segment, entries[index].key)) != bucket)
        entries[index].key = random.wide() & key_mask;
      return index;
    endfunction

    function void open_group();
      group_version = (version + 1) % VERSIONS;
      group_inserts = 0;
      group_new.delete();
      group_freed.delete();
      group_entries.delete();
    endfunction

    function void close_group();
      foreach (group_freed[i])
        occupied[group_freed[i]] = 0;
      version = group_version;
      group_new.delete();
      group_freed.delete();
      group_entries.delete();
    endfunction

    // may the entry be moved or replaced in the open group
    function bit movable(int index);
      return entries[index].present && !entries[index].pinned && entries[index].version != group_version
             && !in_group(index);
    endfunction

    // An insert of the entry at a new location of the open group. A present entry is moved (its old
    // copy is given), and a new action makes it a replacement. Returns 0 when no way is free.
    function bit insert(int index, int segment, bit new_action, output update_t message, input int way = -1,
                        input int avoid_way = -1);
      int location;
      message = blank_message();
      if (way < 0)
        way = free_way(index, segment, avoid_way);
      if (way < 0)
        return 0;
      message.new_segment = segment;
      message.new_bucket = int'(model.bucket_of(segment, entries[index].key));
      message.new_way = way;
      message.key = entries[index].key;
      if (new_action)
        entries[index].action = ACTION_BITS'(random.next());
      message.action = entries[index].action;
      if (entries[index].present) begin
        message.has_old = 1;
        message.old_segment = entries[index].segment;
        message.old_bucket = entries[index].bucket;
        message.old_way = entries[index].way;
        message.old_version = entries[index].version;
        group_freed.push_back(location_of(entries[index].segment, entries[index].bucket, entries[index].way));
      end
      location = location_of(segment, message.new_bucket, way);
      occupied[location] = 1;
      group_new.push_back(location);
      group_entries.push_back(index);
      group_inserts++;
      entries[index].present = 1;
      entries[index].segment = segment;
      entries[index].bucket = message.new_bucket;
      entries[index].way = way;
      entries[index].version = group_version;
      return 1;
    endfunction

    // a delete of a present entry, outside any group
    function update_t remove(int index);
      update_t message;
      message = blank_message();
      message.is_delete = 1;
      message.last = 1;
      message.new_segment = entries[index].segment;
      message.new_bucket = entries[index].bucket;
      message.new_way = entries[index].way;
      occupied[location_of(entries[index].segment, entries[index].bucket, entries[index].way)] = 0;
      entries[index].present = 0;
      return message;
    endfunction

    // fields that a message does not use carry noise, which the sequencer must ignore
    function update_t blank_message();
      update_t message;
      message.is_delete = 0;
      message.last = 0;
      message.has_old = 0;
      message.new_segment = 0;
      message.new_bucket = 0;
      message.new_way = 0;
      message.key = random.wide();
      message.action = ACTION_BITS'(random.next());
      message.old_segment = random.below(SEGMENTS);
      message.old_bucket = random.below(BUCKETS);
      message.old_way = random.below(WAYS);
      message.old_version = random.below(VERSIONS);
      return message;
    endfunction

    // A random group of one to size inserts: moves and replacements of present entries to any
    // segment, and inserts of absent ones.
    function void random_group(int size, int fresh_percent, ref update_t messages[$]);
      open_group();
      for (int attempt = 0; attempt < 4 * size && group_inserts < size; attempt++) begin
        int index;
        update_t message;
        if (random.percent(fresh_percent) || entries.size() == 0) begin
          index = -1;
          for (int i = 0; i < 8 && index < 0; i++) begin
            int pick;
            pick = random.below(entries.size() + 1);
            if (pick == entries.size())
              pick = add_key();
            if (!entries[pick].present && !in_group(pick))
              index = pick;
          end
        end else begin
          index = random.below(entries.size());
          if (!movable(index))
            index = -1;
        end
        if (index < 0)
          continue;
        if (insert(index, random.below(SEGMENTS), random.percent(50), message))
          messages.push_back(message);
      end
      if (group_inserts == 0)
        return;
      messages[messages.size() - 1].last = 1;
      close_group();
    endfunction

    function int random_present();
      for (int i = 0; i < 64; i++) begin
        int index;
        index = random.below(entries.size());
        if (entries[index].present && !entries[index].pinned)
          return index;
      end
      return -1;
    endfunction

    // mostly keys that are in the table, some absent ones and some that differ from a stored key in
    // one bit, above the index bits where there are any, so that the compare sees the stored key
    function key_t lookup_key();
      key_t key;
      int pick;
      pick = random.below(100);
      if (pick < 8 || entries.size() == 0)
        key = random.wide();
      else begin
        int index;
        index = random_present();
        if (index < 0 || pick < 16)
          index = random.below(entries.size());
        key = entries[index].key;
        if (pick >= 95)
          key[INDEX_BITS < KEY_BITS ? INDEX_BITS + random.below(KEY_BITS - INDEX_BITS) : random.below(KEY_BITS)] ^= 1'b1;
      end
      return key | (random.wide() & ~key_mask);
    endfunction

  endclass

endpackage
