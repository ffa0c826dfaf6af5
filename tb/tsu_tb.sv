module tsu_tb;

  import tsu_pkg::*;
  import tsu_ref_model_pkg::*;
  import tsu_tb_pkg::*;

  localparam int RING_TIMEOUT = 400;

  // A packet passed on crosses the nine nodes and the output register of the top. A refusal takes
  // that long, with one cycle spare. An answer also waits for the request toggle and the two
  // synchronizer flops that bring the acknowledge back.
  localparam int RING_PASS = SEGMENTS + 2;
  localparam int RING_AT_ONCE = RING_PASS + 1;
  localparam int RING_ANSWER = RING_PASS + 3;
  localparam int MAX_ERRORS = 25;
  localparam int REQUIRED = 0;
  localparam int OPTIONAL = 1;
  localparam int UNKNOWN = 2;
  localparam int DROPPED = 3;

  string test_name = "workload";
  int seed = 1;
  real period_ns = 0.889;
  int error_total = 0;
  bit verbose = 0;

  logic clk = 0;
  logic ring_clk = 0;
  logic rst_n = 0;
  logic ring_rst_n = 0;

  logic lkup_valid = 0;
  logic [KEY_BITS-1:0] lkup_key = '0;
  logic [META_BITS-1:0] lkup_meta = '0;
  logic res_valid;
  logic res_hit;
  logic [ACTION_BITS-1:0] res_action;
  logic [SEGMENT_BITS-1:0] res_segment;
  logic [META_BITS-1:0] res_meta;
  logic upd_valid = 0;
  logic [UPDATE_BITS-1:0] upd_data = '0;
  logic upd_ready;
  logic [SEGMENTS-1:0] mem_rd_en;
  logic [SEGMENTS*BUCKET_BITS-1:0] mem_rd_addr;
  logic [SEGMENTS*BUCKET_DATA_BITS-1:0] mem_rd_data;
  logic [SEGMENTS*WAYS-1:0] mem_wr_en;
  logic [SEGMENTS*BUCKET_BITS-1:0] mem_wr_addr;
  logic [SEGMENTS*WAY_BITS-1:0] mem_wr_data;
  logic ring_in_valid = 0;
  logic [RING_BITS-1:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [RING_BITS-1:0] ring_out_data;
  logic scan_en = 0;
  logic [TOP_CHAINS-1:0] scan_in = '0;
  logic [TOP_CHAINS-1:0] scan_out;

  tsu_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .lkup_valid     (lkup_valid),
    .lkup_key       (lkup_key),
    .lkup_meta      (lkup_meta),
    .res_valid      (res_valid),
    .res_hit        (res_hit),
    .res_action     (res_action),
    .res_segment    (res_segment),
    .res_meta       (res_meta),
    .upd_valid      (upd_valid),
    .upd_data       (upd_data),
    .upd_ready      (upd_ready),
    .mem_rd_en      (mem_rd_en),
    .mem_rd_addr    (mem_rd_addr),
    .mem_rd_data    (mem_rd_data),
    .mem_wr_en      (mem_wr_en),
    .mem_wr_addr    (mem_wr_addr),
    .mem_wr_data    (mem_wr_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  logic memory_writes_on = 0;

  tsu_stage_memory u_memory (
    .clk       (clk),
    .writes_on (memory_writes_on),
    .rd_en     (mem_rd_en),
    .rd_addr   (mem_rd_addr),
    .rd_data   (mem_rd_data),
    .wr_en     (mem_wr_en),
    .wr_addr   (mem_wr_addr),
    .wr_data   (mem_wr_data)
  );

  tsu_ref_model model;
  tsu_random random;
  tsu_table_manager manager;
  bit started = 0;

  function automatic void fail(string text);
    error_total++;
    $display("BENCH FAIL [%0.1f ns, edge %0d] %s", $realtime, edge_now, text);
    if (error_total >= MAX_ERRORS) begin
      $display("BENCH FAIL stopping after %0d errors", error_total);
      $finish;
    end
  endfunction

  // clocks

  localparam int RING_PERIOD_PS = 5000;

  longint period_ps = 889;
  int ring_phase_ps = 137;

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.889;
    verbose = $test$plusargs("verbose");
    random = new(longint'(seed));
    model = new();
    manager = new(model, random);
    period_ps = longint'(period_ns * 1000.0 + 0.5);
    ring_phase_ps = 137 + (seed * 1709) % 4700;
    started = 1;
  end

  initial begin
    wait (started);
    forever begin
      #(real'(period_ps - period_ps / 2) / 1000.0) clk = 1;
      #(real'(period_ps / 2) / 1000.0) clk = 0;
    end
  end

  initial begin
    wait (started);
    #(real'(ring_phase_ps) / 1000.0);
    forever begin
      ring_clk = 1;
      #(real'(RING_PERIOD_PS / 2) / 1000.0) ring_clk = 0;
      #(real'(RING_PERIOD_PS / 2) / 1000.0);
    end
  end

  initial begin
    #200000;
    fail("watchdog: the run did not finish in 200 us");
    $finish;
  end

  // resets, in edges of the clock they belong to

  longint edge_now = 0;
  longint core_assert_edge = 1;
  longint core_release_edge = FAR;
  longint judge_from = 6;
  longint ring_edge_now = 0;
  longint ring_assert_edge = 1;
  longint ring_release_edge = FAR;

  // internal resets follow the port by two or three cycles, so these windows give one spare
  function automatic bit core_reset_acted(longint cycle);
    return cycle >= core_assert_edge + 5 && cycle <= core_release_edge + 1;
  endfunction

  function automatic bit core_settling(longint cycle);
    return (cycle >= core_assert_edge && cycle < core_assert_edge + 5)
           || (cycle >= core_release_edge && cycle <= core_release_edge + 4);
  endfunction

  function automatic bit ring_reset_acted(longint cycle);
    return cycle >= ring_assert_edge + 4 && cycle <= ring_release_edge + 1;
  endfunction

  task automatic assert_core_reset();
    @(negedge clk);
    #0.05;
    rst_n = 0;
    core_resets++;
    core_assert_edge = edge_now;
    core_release_edge = FAR;
    for (int i = 0; i < 64; i++)
      if (inflight[i].present && inflight[i].state != DROPPED)
        inflight[i].state = OPTIONAL;
  endtask

  task automatic release_core_reset();
    @(negedge clk);
    #0.05;
    rst_n = 1;
    core_release_edge = edge_now;
  endtask

  task automatic assert_ring_reset();
    @(negedge ring_clk);
    #0.05;
    ring_rst_n = 0;
    ring_assert_edge = ring_edge_now;
    ring_release_edge = FAR;
  endtask

  task automatic release_ring_reset();
    @(negedge ring_clk);
    #0.05;
    ring_rst_n = 1;
    ring_release_edge = ring_edge_now;
  endtask

  // lookups in flight, by the edge that took them

  typedef struct {
    bit present;
    bit resolved;
    longint taken;
    key_t key;
    logic [META_BITS-1:0] meta;
    int state;
  } lookup_record_t;

  lookup_record_t inflight [64];
  int lookup_percent = 0;
  int focus_percent = 0;
  key_t focus_keys [$];
  key_t lookup_queue [$];
  longint results_seen = 0;
  longint longest_latency = 0;

  longint hits_by_segment [SEGMENTS];

  // lookups of one key at every edge while burst_on is set, and the first and last edge that took one
  bit burst_on = 0;
  key_t burst_key = '0;
  longint burst_first = -1;
  longint burst_last = -1;

  // keys whose result must not change while stable_on is set
  bit stable_on = 0;
  key_t stable_keys [$];
  lookup_result_t stable_results [$];

  int unlisted_tile [] = '{8'h2c, 8'h2f, 8'h34, 8'h37, 8'h39, 8'h3f, 8'h80, 8'hff};
  int unlisted_top [] = '{8'h07, 8'h08, 8'h10, 8'h3f, 8'hff};

  // first and last hit and miss of some keys, by the edge that took the lookup
  key_t watch_keys [$];
  longint watch_first_hit [$];
  longint watch_last_hit [$];
  longint watch_first_miss [$];
  longint watch_last_miss [$];

  // results of one key, each change recorded once
  key_t trace_key = '0;
  bit trace_on = 0;
  lookup_result_t trace [$];

  // configuration writes in flight: either value may be in use at the tile
  longint lenient_until [SEGMENTS];

  // update messages waiting to be offered

  typedef struct {
    update_t message;
    int gap;
  } queued_update_t;

  queued_update_t update_queue [$];
  bit update_offered = 0;
  int update_gap_left = 0;
  longint update_taken_edge = -1;
  bit stream_updates = 0;
  int stream_group_size = 8;
  int stream_delete_percent = 0;
  int stream_fresh_percent = 20;
  int stream_gap_percent = 0;
  bit offer_in_reset = 0;
  update_t sent_log [$];
  int complete_mark = 0;

  // a write that asserts rst_n in its own cycle or reset_delay cycles later
  bit reset_on_write = 0;
  int reset_write_tile = 0;
  int reset_delay = 0;
  longint reset_at_edge = FAR;
  longint tile_write_edge [SEGMENTS];

  function automatic void queue_update(update_t message, int gap = 0);
    queued_update_t item;
    item.message = message;
    item.gap = gap;
    update_queue.push_back(item);
    sent_log.push_back(message);
  endfunction

  function automatic void stream_more();
    update_t group [$];
    if (random.percent(stream_delete_percent)) begin
      int index;
      index = manager.random_present();
      if (index >= 0) begin
        queue_update(manager.remove(index));
        return;
      end
    end
    manager.random_group(1 + random.below(stream_group_size), stream_fresh_percent, group);
    foreach (group[i])
      queue_update(group[i], random.percent(stream_gap_percent) ? random.below(40) : 0);
  endfunction

  function automatic key_t next_lookup_key();
    key_t key;
    if (focus_keys.size() > 0 && random.percent(focus_percent))
      key = focus_keys[random.below(focus_keys.size())] | (random.wide() & ~manager.key_mask);
    else
      key = manager.lookup_key();
    return key;
  endfunction

  function automatic bit sequencer_settled();
    return update_queue.size() == 0 && !upd_valid && model.commands_done() && !model.batch_open
           && edge_now >= model.idle_from();
  endfunction

  // checks of one rising edge, from values sampled half a cycle before it

  function automatic void check_reads(longint cycle);
    for (int t = 0; t < SEGMENTS; t++) begin
      longint k;
      int slot;
      bit expected;
      bit present;
      k = cycle - read_offset(t);
      slot = int'(k % 64);
      present = inflight[slot].present && inflight[slot].taken == k && inflight[slot].state != DROPPED;
      if (present && t == 0 && inflight[slot].state == UNKNOWN) begin
        inflight[slot].state = mem_rd_en[0] ? REQUIRED : DROPPED;
        if (mem_rd_en[0])
          model.lookup_taken(k);
        present = mem_rd_en[0];
      end
      if (present && inflight[slot].state == OPTIONAL && !mem_rd_en[t]) begin
        inflight[slot].state = DROPPED;
        present = 0;
      end
      expected = present;
      if (mem_rd_en[t] != expected) begin
        fail($sformatf("tile %0d mem_rd_en %b, expected %b (lookup at %0d)", t, mem_rd_en[t], expected, k));
        continue;
      end
      if (present && !core_settling(cycle)) begin
        bucket_t seen;
        bucket_t wanted;
        seen = mem_rd_addr[BUCKET_BITS * t +: BUCKET_BITS];
        wanted = model.bucket_of(t, inflight[slot].key);
        if (seen != wanted && !(cycle <= lenient_until[t] && seen == model.previous_bucket_of(t, inflight[slot].key)))
          fail($sformatf("tile %0d mem_rd_addr %0d, expected %0d for key %h", t, seen, wanted, inflight[slot].key));
      end
    end
  endfunction

  function automatic void check_writes(longint cycle);
    for (int t = 0; t < SEGMENTS; t++) begin
      logic [WAYS-1:0] ways;
      ways = mem_wr_en[WAYS * t +: WAYS];
      if (ways == 0)
        continue;
      if (core_reset_acted(cycle)) begin
        fail($sformatf("tile %0d writes during reset", t));
        continue;
      end
      if (verbose)
        $display("edge %0d: tile %0d writes bucket %0d ways %b with %h", cycle, t, mem_wr_addr[BUCKET_BITS * t +: BUCKET_BITS],
                 ways, mem_wr_data[WAY_BITS * t +: WAY_BITS]);
      model.observe_write(t, cycle, int'(mem_wr_addr[BUCKET_BITS * t +: BUCKET_BITS]), ways,
                          way_entry_t'(mem_wr_data[WAY_BITS * t +: WAY_BITS]));
      tile_write_edge[t] = cycle;
      if (reset_on_write && t == reset_write_tile) begin
        reset_on_write = 0;
        reset_at_edge = cycle + reset_delay;
      end
    end
  endfunction

  function automatic void check_result(longint cycle);
    longint k;
    int slot;
    bit expected;
    k = cycle - LOOKUP_LATENCY;
    slot = int'(k % 64);
    expected = inflight[slot].present && inflight[slot].taken == k
               && (inflight[slot].state == REQUIRED || inflight[slot].state == OPTIONAL);
    if (expected && inflight[slot].state == REQUIRED && !res_valid) begin
      fail($sformatf("no result for the lookup taken at %0d", k));
      inflight[slot].resolved = 1;
      return;
    end
    if (!res_valid)
      return;
    if (!expected) begin
      longint oldest;
      oldest = -1;
      for (int i = 0; i < 64; i++)
        if (inflight[i].present && !inflight[i].resolved && inflight[i].state == REQUIRED
            && inflight[i].taken < k && (oldest < 0 || inflight[i].taken < oldest))
          oldest = inflight[i].taken;
      if (oldest >= 0) begin
        longest_latency = larger(longest_latency, cycle - oldest);
        inflight[int'(oldest % 64)].resolved = 1;
        fail($sformatf("result after %0d cycles, the contract gives %0d", cycle - oldest, LOOKUP_LATENCY));
      end else
        fail($sformatf("res_valid with no lookup %0d cycles before", LOOKUP_LATENCY));
      return;
    end
    begin
      lookup_result_t seen;
      string problem;
      seen.hit = res_hit;
      seen.action = res_action;
      seen.segment = res_segment;
      inflight[slot].resolved = 1;
      results_seen++;
      longest_latency = larger(longest_latency, LOOKUP_LATENCY);
      if (res_meta != inflight[slot].meta)
        fail($sformatf("res_meta %h, expected %h", res_meta, inflight[slot].meta));
      problem = model.check_result(k, inflight[slot].key, seen);
      if (problem != "")
        fail($sformatf("lookup at %0d of key %h: %s", k, inflight[slot].key, problem));
      if (seen.hit)
        hits_by_segment[seen.segment]++;
      if (stable_on)
        foreach (stable_keys[i])
          if ((inflight[slot].key & manager.key_mask) == stable_keys[i] && seen != stable_results[i])
            fail($sformatf("settled key %h went from %s to %s", stable_keys[i], describe_result(stable_results[i]),
                           describe_result(seen)));
      foreach (watch_keys[i])
        if ((inflight[slot].key & manager.key_mask) == watch_keys[i]) begin
          if (seen.hit) begin
            if (watch_first_hit[i] < 0)
              watch_first_hit[i] = k;
            watch_last_hit[i] = k;
          end else begin
            if (watch_first_miss[i] < 0)
              watch_first_miss[i] = k;
            watch_last_miss[i] = k;
          end
        end
      if (trace_on && (inflight[slot].key & manager.key_mask) == trace_key
          && (trace.size() == 0 || trace[trace.size() - 1] != seen))
        trace.push_back(seen);
    end
  endfunction

  function automatic void check_ready(longint cycle);
    int waiting;
    waiting = model.messages_accepted - model.message_writes_seen;
    if (core_reset_acted(cycle)) begin
      if (upd_ready)
        fail("upd_ready high during reset");
      if (res_valid)
        fail("res_valid high during reset");
      return;
    end
    if (core_settling(cycle))
      return;
    if (!upd_ready && waiting < QUEUE_DEPTH)
      fail($sformatf("upd_ready low with %0d messages waiting", waiting));
  endfunction

  // the clk side of the bench: every falling edge
  event cycle_done;

  always @(negedge clk) begin
    if (started) begin
      edge_now++;

      // the first reset has acted: judge from here on
      if (edge_now == judge_from) begin
        memory_writes_on = 1;
        model.core_reset();
      end
      // Lookups in flight when rst_n fell are gone once the reset has acted. Those taken since
      // then stay optional when the reset was a short pulse that has already ended.
      if (edge_now == core_assert_edge + 5 && edge_now != judge_from) begin
        model.core_reset();
        for (int i = 0; i < 64; i++)
          if (inflight[i].state == OPTIONAL && (!rst_n || inflight[i].taken < core_assert_edge))
            inflight[i].state = DROPPED;
        for (int t = 0; t < SEGMENTS; t++)
          lenient_until[t] = 0;
      end

      if (edge_now >= judge_from) begin
        check_reads(edge_now);
        check_writes(edge_now);
        check_result(edge_now);
        check_ready(edge_now);
        while (model.errors.size() > 0)
          fail(model.errors.pop_front());
      end
      if (core_reset_request) begin
        core_reset_request = 0;
        reset_at_edge = edge_now;
      end
      if (edge_now == reset_at_edge) begin
        reset_at_edge = FAR;
        rst_n = 0;
        core_resets++;
        core_assert_edge = edge_now;
        core_release_edge = FAR;
        for (int i = 0; i < 64; i++)
          if (inflight[i].present && inflight[i].state != DROPPED)
            inflight[i].state = OPTIONAL;
      end

      // next lookup
      begin
        int slot;
        bit take;
        slot = int'(edge_now % 64);
        inflight[slot].present = 0;
        inflight[slot].resolved = 0;
        take = burst_on || lookup_queue.size() > 0 || (lookup_percent > 0 && random.percent(lookup_percent));
        if (take && edge_now >= judge_from) begin
          key_t key;
          if (burst_on) begin
            key = burst_key;
            if (burst_first < 0)
              burst_first = edge_now;
            burst_last = edge_now;
          end else if (lookup_queue.size() > 0)
            key = lookup_queue.pop_front();
          else
            key = next_lookup_key();
          lkup_valid = 1;
          lkup_key = key;
          lkup_meta = random.next();
          inflight[slot].present = 1;
          inflight[slot].taken = edge_now;
          inflight[slot].key = key;
          inflight[slot].meta = lkup_meta;
          if (rst_n == 0 && edge_now >= core_assert_edge + 5)
            inflight[slot].state = DROPPED;
          else if (rst_n == 0 || edge_now < core_assert_edge + 5)
            inflight[slot].state = OPTIONAL;
          else if (edge_now <= core_release_edge + 4)
            inflight[slot].state = UNKNOWN;
          else begin
            inflight[slot].state = REQUIRED;
            model.lookup_taken(edge_now);
          end
        end else begin
          lkup_valid = 0;
          lkup_key = random.wide();
          lkup_meta = random.next();
        end
      end

      // next update message
      if (stream_updates && update_queue.size() < 12)
        stream_more();
      if (!update_offered && update_queue.size() > 0) begin
        update_offered = 1;
        update_gap_left = update_queue[0].gap;
      end
      if (update_offered && update_gap_left > 0)
        update_gap_left--;
      // No message is offered while a reset takes effect, because the model cannot tell whether the
      // sequencer took it before or after its reset. The handshake test offers anyway and judges
      // each edge itself.
      if (update_offered && update_gap_left == 0
          && (offer_in_reset || !(edge_now >= core_assert_edge && edge_now < core_assert_edge + 5))) begin
        upd_valid = 1;
        upd_data = encode_update(update_queue[0].message);
        upd_data[UPDATE_BITS-1:UPD_OLD_VERSION_LSB + VERSION_BITS] = random.wide();
      end else begin
        upd_valid = 0;
        upd_data = {random.wide(), random.next()};
      end

      #0.1;
      if (upd_valid && upd_ready && edge_now >= judge_from) begin
        if (verbose)
          $display("edge %0d: update %s key %h", edge_now, describe_update(update_queue[0].message),
                   update_queue[0].message.key);
        model.accept_update(update_queue[0].message, edge_now);
        update_taken_edge = edge_now;
        void'(update_queue.pop_front());
        update_offered = 0;
      end
      model.settle(edge_now - LOOKUP_LATENCY);
      -> cycle_done;
    end
  end

  // register ring, driven and sampled at the falling edge of ring_clk

  bit ring_send = 0;
  bit ring_done = 0;
  logic [RING_BITS-1:0] ring_packet = '0;
  bit ring_outstanding = 0;
  bit ring_answered = 0;
  logic [RING_BITS-1:0] ring_response = '0;
  longint ring_sent_edge = 0;
  longint ring_sent_clk_edge = 0;
  longint ring_send_edge = 0;
  int ring_waited = 0;
  int core_resets = 0;
  int core_resets_at_send = 0;

  // a ring or core reset this many ring cycles after the next request leaves
  int ring_reset_delay = -1;
  int core_reset_delay = -1;
  longint ring_reset_due = FAR;
  longint core_reset_due = FAR;
  bit core_reset_request = 0;

  // packets sent back to back by ring_train, and every packet that leaves while it runs
  bit ring_train_on = 0;
  logic [RING_BITS-1:0] ring_train_send [$];
  logic [RING_BITS-1:0] ring_train_seen [$];
  longint ring_train_seen_edge [$];

  // One request at a time, from the hand-over by ring_access to its answer, its loss to a ring
  // reset or a time-out.
  always @(negedge ring_clk) begin
    if (started) begin
      ring_edge_now++;
      if (ring_edge_now == ring_reset_due) begin
        ring_reset_due = FAR;
        ring_rst_n = 0;
        ring_assert_edge = ring_edge_now;
        ring_release_edge = FAR;
      end
      if (ring_edge_now == core_reset_due) begin
        core_reset_due = FAR;
        core_reset_request = 1;
      end
      if (ring_outstanding) begin
        ring_waited++;

        // a request that meets the ring reset, or the cycles its synchronizer holds after the
        // port is released, may be lost
        if ((ring_edge_now == ring_assert_edge + 4 && !ring_rst_n)
            || (ring_waited == RING_TIMEOUT / 4 && ring_sent_edge >= ring_assert_edge
                && ring_sent_edge <= ring_release_edge + 3)) begin
          ring_outstanding = 0;
          ring_done = 1;
        end else if (ring_waited == RING_TIMEOUT) begin
          fail($sformatf("no ring response to %h in %0d ring cycles", ring_packet, RING_TIMEOUT));
          ring_outstanding = 0;
          ring_done = 1;
        end
      end
      if (ring_edge_now >= 6) begin
        if (ring_reset_acted(ring_edge_now)) begin
          if (ring_out_valid)
            fail("ring_out_valid high during ring reset");
        end else if (ring_out_valid && ring_train_on) begin
          ring_train_seen.push_back(ring_out_data);
          ring_train_seen_edge.push_back(ring_edge_now);
        end else if (ring_out_valid) begin
          if (!ring_outstanding)
            fail($sformatf("ring packet %h with no request outstanding", ring_out_data));
          else begin
            ring_response = ring_out_data;
            if (verbose)
              $display("ring edge %0d: response %h after %0d ring cycles", ring_edge_now, ring_out_data,
                       ring_edge_now - ring_sent_edge);
            ring_answered = 1;
            ring_outstanding = 0;
            ring_done = 1;
            if (ring_response[RING_BITS-1:RING_ADDRESS_LSB]
                != {1'b0, ring_response[RING_ERROR_BIT], 1'b1, ring_packet[RING_WRITE_BIT:RING_ADDRESS_LSB]})
              fail($sformatf("ring response %h to request %h", ring_response, ring_packet));
            else if (ring_response[RING_ERROR_BIT] && ring_edge_now - ring_sent_edge <= RING_AT_ONCE
                     && ring_response[31:0] != ring_packet[31:0])
              fail($sformatf("ring refusal %h does not carry the data of request %h", ring_response, ring_packet));
            else if (ring_response[RING_ERROR_BIT] && ring_edge_now - ring_sent_edge > RING_AT_ONCE
                     && core_resets == core_resets_at_send)
              fail($sformatf("ring request %h refused after %0d ring cycles, not at once", ring_packet,
                             ring_edge_now - ring_sent_edge));
            else if (!ring_response[RING_ERROR_BIT] && ring_edge_now - ring_sent_edge < RING_ANSWER)
              fail($sformatf("ring request %h answered after %0d ring cycles, before its handshake", ring_packet,
                             ring_edge_now - ring_sent_edge));
          end
        end
      end
      if (ring_train_on && ring_train_send.size() > 0) begin
        ring_in_valid <= 1;
        ring_in_data <= ring_train_send.pop_front();
      end else if (ring_send && ring_edge_now >= ring_send_edge) begin
        ring_send = 0;
        ring_outstanding = 1;
        ring_waited = 0;
        ring_sent_edge = ring_edge_now;
        ring_sent_clk_edge = edge_now;
        core_resets_at_send = core_resets;
        if (ring_reset_delay >= 0)
          ring_reset_due = ring_edge_now + ring_reset_delay;
        if (core_reset_delay >= 0)
          core_reset_due = ring_edge_now + core_reset_delay;
        ring_reset_delay = -1;
        core_reset_delay = -1;
        ring_in_valid <= 1;
        ring_in_data <= ring_packet;
      end else begin
        ring_in_valid <= 0;
        ring_in_data <= random.wide();
      end
    end
  end

  // The data field of a read request carries noise. The request leaves at the falling edge of
  // ring_clk numbered send_edge, or at the next one if that has passed.
  task automatic ring_access_at(input longint send_edge, input int node, input int address, input bit write,
                                input logic [31:0] data, output logic [RING_BITS-1:0] response,
                                output bit answered);
    ring_packet = ring_request(node, address, write, write ? data : 32'(random.next()));
    ring_answered = 0;
    ring_done = 0;
    ring_send_edge = send_edge;
    ring_send = 1;
    wait (ring_done);
    answered = ring_answered;
    response = ring_response;
  endtask

  task automatic ring_access(input int node, input int address, input bit write, input logic [31:0] data,
                             output logic [RING_BITS-1:0] response, output bit answered);
    ring_access_at(0, node, address, write, data, response, answered);
  endtask

  // a write that the node must take, echoing its data
  task automatic write_register(int node, int address, logic [31:0] data);
    logic [RING_BITS-1:0] response;
    bit answered;
    if (node < SEGMENTS)
      lenient_until[node] = FAR;
    model.write_register(node, address, data, sequencer_settled(), edge_now);
    ring_access(node, address, 1, data, response, answered);
    if (answered && response[RING_ERROR_BIT])
      fail($sformatf("ring write to node %0d address %02x refused", node, address));
    else if (answered && response[31:0] != data)
      fail($sformatf("ring write to node %0d address %02x echoed %h, sent %h", node, address, response[31:0], data));
    model.write_done(edge_now);
    if (node < SEGMENTS)
      lenient_until[node] = edge_now + 4;
  endtask

  task automatic read_register(int node, int address, output logic [31:0] value, output bit refused);
    logic [RING_BITS-1:0] response;
    bit answered;
    ring_access(node, address, 0, 32'h0, response, answered);
    value = response[31:0];
    refused = !answered || response[RING_ERROR_BIT];
  endtask

  // read a register and compare it with the model
  task automatic check_register(int node, int address, string what = "");
    logic [31:0] value;
    logic [31:0] expected;
    logic [31:0] care;
    int slack;
    bit refused;
    read_register(node, address, value, refused);
    expected = model.read_register(node, address, sequencer_settled(), care);
    slack = node == TOP_NODE && address == REG_LOOKUP_COUNT ? model.lookup_count_slack : 0;
    if (refused)
      fail($sformatf("read of node %0d address %02x refused %s", node, address, what));
    else if (slack > 0 && 32'(value - expected) > 32'(slack))
      fail($sformatf("node %0d address %02x reads %h, expected %h to %h %s", node, address, value, expected,
                     expected + 32'(slack), what));
    else if (slack == 0 && (value & care) != (expected & care))
      fail($sformatf("node %0d address %02x reads %h, expected %h %s", node, address, value, expected, what));
  endtask

  task automatic expect_register(int node, int address, logic [31:0] expected, logic [31:0] care = '1,
                                 string what = "");
    logic [31:0] value;
    bit refused;
    read_register(node, address, value, refused);
    if (refused)
      fail($sformatf("read of node %0d address %02x refused %s", node, address, what));
    else if ((value & care) != (expected & care))
      fail($sformatf("node %0d address %02x reads %h, expected %h %s", node, address, value, expected, what));
  endtask

  // stimulus

  task automatic cycles(int count);
    repeat (count) @(cycle_done);
  endtask

  task automatic wait_settled(int limit = 4000);
    int waited;
    waited = 0;
    while (!sequencer_settled() && waited < limit) begin
      cycles(1);
      waited++;
    end
    if (!sequencer_settled())
      fail($sformatf("updates not finished after %0d cycles (%0d commands outstanding)", limit, model.commands.size()));
  endtask

  // the table manager's proof that every update so far is complete
  task automatic idle_read();
    logic [31:0] value;
    bit refused;
    wait_settled();
    read_register(TOP_NODE, REG_SEQ_STATUS, value, refused);
    if (refused || value[6:0] != {1'b1, model.parity, 1'b0, 4'b0})
      fail($sformatf("sequencer status %h when idle, expected %h", value, {25'b0, 1'b1, model.parity, 5'b0}));
    complete_mark = sent_log.size();
  endtask

  task automatic wait_written(int count, int limit = 2000);
    int waited;
    waited = 0;
    while (model.message_writes_seen < count && waited < limit) begin
      cycles(1);
      waited++;
    end
    if (model.message_writes_seen < count)
      fail($sformatf("only %0d of %0d messages written", model.message_writes_seen, count));
  endtask

  // tile configuration, kept so that it can be written again after a core reset
  logic [31:0] config_words [SEGMENTS][BUCKET_BITS][KEY_BITS / 32];
  key_t config_mask = '1;
  bit configured = 0;

  // dense masks over the first words of each select register, with every bit there used by at least one mask
  function automatic void make_configuration(key_t mask, int masks, int words);
    configured = 1;
    config_mask = mask;
    for (int t = 0; t < SEGMENTS; t++) begin
      for (int i = 0; i < BUCKET_BITS; i++)
        for (int j = 0; j < KEY_BITS / 32; j++)
          config_words[t][i][j] = i < masks && j < words ? random.next() : 32'h0;
      for (int b = 0; b < 32 * words; b++) begin
        bit used;
        used = 0;
        for (int i = 0; i < masks; i++)
          used |= config_words[t][i][b / 32][b % 32];
        if (!used)
          config_words[t][random.below(masks)][b / 32][b % 32] = 1'b1;
      end
    end
  endfunction

  task automatic program_tiles(bit every_word = 0);
    manager.key_mask = config_mask;
    for (int t = 0; t < SEGMENTS; t++) begin
      for (int j = 0; j < KEY_BITS / 32; j++)
        write_register(t, REG_KEY_MASK_BASE + j, config_mask[32 * j +: 32]);
      for (int i = 0; i < BUCKET_BITS; i++)
        for (int j = 0; j < KEY_BITS / 32; j++)
          if (every_word || config_words[t][i][j] != 0)
            write_register(t, REG_SELECT_BASE + 4 * i + j, config_words[t][i][j]);
    end
  endtask

  task automatic configure(key_t mask, int masks, int words);
    make_configuration(mask, masks, words);
    program_tiles();
  endtask

  task automatic set_enable(bit value);
    write_register(TOP_NODE, REG_CONTROL, {31'b0, value});
  endtask

  // committed entries in every segment, written straight into the memories
  task automatic preload(int per_segment);
    for (int s = 0; s < SEGMENTS; s++)
      for (int n = 0; n < per_segment; n++) begin
        int index;
        way_entry_t word;
        index = manager.add_key();
        if (manager.preload(index, s, word))
          u_memory.put(s, manager.entries[index].bucket, manager.entries[index].way, word);
      end
  endtask

  function automatic bit preload_entry_at(int index, int segment, int way);
    way_entry_t word;
    if (!manager.preload(index, segment, word, way)) begin
      fail($sformatf("no room to preload key %h in segment %0d", manager.entries[index].key, segment));
      return 0;
    end
    u_memory.put(segment, manager.entries[index].bucket, manager.entries[index].way, word);
    return 1;
  endfunction

  function automatic void start_trace(key_t key);
    trace_key = key & manager.key_mask;
    trace.delete();
    trace_on = 1;
  endfunction

  function automatic void expect_trace(string what, lookup_result_t expected [$]);
    string seen_text;
    string expected_text;
    bit same;
    trace_on = 0;
    same = trace.size() == expected.size();
    for (int i = 0; i < trace.size() && same; i++)
      same = trace[i] == expected[i];
    if (same)
      return;
    seen_text = "";
    expected_text = "";
    foreach (trace[i])
      seen_text = {seen_text, " ", describe_result(trace[i])};
    foreach (expected[i])
      expected_text = {expected_text, " ", describe_result(expected[i])};
    fail($sformatf("%s: results went%s, expected%s", what, seen_text, expected_text));
  endfunction

  function automatic void watch(key_t key);
    watch_keys.push_back(key & manager.key_mask);
    watch_first_hit.push_back(-1);
    watch_last_hit.push_back(-1);
    watch_first_miss.push_back(-1);
    watch_last_miss.push_back(-1);
  endfunction

  function automatic void unwatch();
    watch_keys.delete();
    watch_first_hit.delete();
    watch_last_hit.delete();
    watch_first_miss.delete();
    watch_last_miss.delete();
  endfunction

  function automatic lookup_result_t hit_of(int index);
    lookup_result_t result;
    result.hit = 1;
    result.action = manager.entries[index].action;
    result.segment = SEGMENT_BITS'(manager.entries[index].segment);
    return result;
  endfunction

  function automatic lookup_result_t miss();
    return '0;
  endfunction

  // every key that the table manager holds answers as it expects
  function automatic void check_table();
    if (!configured)
      return;
    foreach (manager.entries[i]) begin
      lookup_result_t expected;
      lookup_result_t modelled;
      expected = manager.entries[i].present ? hit_of(i) : miss();
      modelled = model.lookup_now(manager.entries[i].key);
      if (model.enable && modelled != expected)
        fail($sformatf("key %h: model gives %s, table manager expects %s", manager.entries[i].key,
                       describe_result(modelled), describe_result(expected)));
    end
  endfunction

  function automatic void check_memory();
    int mismatches;
    mismatches = 0;
    for (int s = 0; s < SEGMENTS; s++)
      for (int b = 0; b < BUCKETS; b++)
        for (int w = 0; w < WAYS; w++) begin
          way_entry_t seen;
          way_entry_t expected;
          seen = way_entry_t'(u_memory.get(s, b, w));
          expected = model.physical[location_of(s, b, w)];
          if ((seen.valid || expected.valid) && seen != expected) begin
            mismatches++;
            if (mismatches <= 3)
              fail($sformatf("memory %0d/%0d/%0d holds %h, model %h", s, b, w, seen, expected));
          end
        end
  endfunction

  task automatic start_lookups(int percent, int focus = 0);
    lookup_percent = percent;
    focus_percent = focus;
  endtask

  task automatic power_up();
    rst_n = 0;
    ring_rst_n = 0;
    core_assert_edge = 1;
    ring_assert_edge = 1;
    for (int t = 0; t < SEGMENTS; t++)
      lenient_until[t] = 0;
    for (int i = 0; i < 64; i++) begin
      inflight[i].present = 0;
      inflight[i].resolved = 0;
      inflight[i].state = DROPPED;
    end
    for (int t = 0; t < SEGMENTS; t++)
      for (int i = 0; i < BUCKET_BITS; i++)
        for (int j = 0; j < KEY_BITS / 32; j++)
          config_words[t][i][j] = '0;
    cycles(12);
    repeat (8) @(negedge ring_clk);
    release_ring_reset();
    release_core_reset();
    cycles(8);
  endtask

  task automatic finish_run();
    stream_updates = 0;
    wait_settled();
    start_lookups(0);
    focus_keys.delete();
    cycles(LOOKUP_LATENCY + 8);
    check_table();
    check_memory();
    $display("FIGURE cycles %0d", edge_now);
    if (error_total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", error_total);
    $finish;
  endtask

  // table repair after a core reset: every update not seen complete loses both of its locations,
  // and its key is inserted again
  task automatic wait_idle_status();
    logic [31:0] value;
    bit refused;
    for (int attempt = 0; attempt < 20; attempt++) begin
      read_register(TOP_NODE, REG_SEQ_STATUS, value, refused);
      if (!refused && value[6])
        return;
      cycles(20);
    end
    fail("sequencer never reported idle");
  endtask

  // drop the messages not yet taken, just after a falling edge so that none is half offered
  task automatic drop_queued_updates();
    stream_updates = 0;
    @(cycle_done);
    update_queue.delete();
    update_offered = 0;
  endtask

  task automatic recover(bit same_place = 0);
    int locations [$];
    int keys [$];
    update_t message;
    drop_queued_updates();
    for (int i = complete_mark; i < sent_log.size(); i++) begin
      int location;
      int index;
      location = location_of(sent_log[i].new_segment, sent_log[i].new_bucket, sent_log[i].new_way);
      if (!manager.listed(locations, location))
        locations.push_back(location);
      if (sent_log[i].is_delete)
        continue;
      if (sent_log[i].has_old) begin
        location = location_of(sent_log[i].old_segment, sent_log[i].old_bucket, sent_log[i].old_way);
        if (!manager.listed(locations, location))
          locations.push_back(location);
      end
      index = manager.find_key(sent_log[i].key);
      if (index >= 0 && manager.entries[index].present && !manager.listed(keys, index))
        keys.push_back(index);
    end

    if (configured)
      program_tiles();
    wait_idle_status();
    write_register(TOP_NODE, REG_COMMITTED, manager.version);

    foreach (locations[i]) begin
      message = manager.blank_message();
      message.is_delete = 1;
      message.last = 1;
      message.new_segment = locations[i] / (BUCKETS * WAYS);
      message.new_bucket = (locations[i] / WAYS) % BUCKETS;
      message.new_way = locations[i] % WAYS;
      manager.occupied[locations[i]] = 0;
      queue_update(message);
    end
    foreach (keys[i])
      manager.entries[keys[i]].present = 0;
    foreach (keys[i]) begin
      bit placed;
      manager.open_group();
      if (same_place)
        placed = manager.insert(keys[i], manager.entries[keys[i]].segment, 0, message, manager.entries[keys[i]].way);
      else begin
        int first;
        first = random.below(SEGMENTS);
        placed = 0;
        for (int n = 0; n < SEGMENTS && !placed; n++)
          placed = manager.insert(keys[i], (first + n) % SEGMENTS, 0, message);
      end
      if (!placed)
        fail($sformatf("no free way to insert key %h again", manager.entries[keys[i]].key));
      message.last = 1;
      manager.close_group();
      queue_update(message);
    end
    idle_read();
    set_enable(1);
    check_table();
  endtask

  task automatic read_until_answered(int node, int address, output logic [31:0] value);
    logic [RING_BITS-1:0] response;
    bit answered;
    for (int attempt = 0; attempt < 20; attempt++) begin
      ring_access(node, address, 0, 32'h0, response, answered);
      if (answered && !response[RING_ERROR_BIT]) begin
        value = response[31:0];
        return;
      end
      repeat (3) @(negedge ring_clk);
    end
    fail($sformatf("node %0d refused every read after a reset", node));
  endtask

  // power-virus workload

  task automatic run_workload();
    longint window_start;
    longint window_end;
    longint results_before;
    configure('1, BUCKET_BITS, INDEX_BITS / 32);
    preload(256);
    set_enable(1);
    stream_group_size = MAX_GROUP_INSERTS;
    stream_fresh_percent = 10;
    stream_delete_percent = 4;
    start_lookups(100);
    stream_updates = 1;
    cycles(400);

    window_start = edge_now;
    for (int s = 0; s < SEGMENTS; s++)
      hits_by_segment[s] = 0;
    $display("FIGURE workload_start_ns %0.1f", $realtime);
    cycles(LOOKUP_LATENCY);
    results_before = results_seen;
    cycles(4000 - LOOKUP_LATENCY);
    window_end = edge_now;
    $display("FIGURE workload_end_ns %0.1f", $realtime);
    cycles(LOOKUP_LATENCY);
    $display("FIGURE lookups_per_cycle %0.3f", real'(results_seen - results_before) / real'(window_end - window_start));
    $display("FIGURE latency_cycles %0d", longest_latency);
    $display("FIGURE commits %0d", model.commit_count);
    for (int s = 0; s < SEGMENTS; s++)
      if (hits_by_segment[s] == 0)
        fail($sformatf("no hit in segment %0d during the window", s));
  endtask

  // random updates with lookups in flight

  task automatic run_updates();
    configure('1, 6, 2);
    preload(24);
    set_enable(1);
    start_lookups(85, 0);
    stream_group_size = MAX_GROUP_INSERTS;
    stream_delete_percent = 12;
    stream_fresh_percent = 25;
    stream_gap_percent = 8;
    stream_updates = 1;
    cycles(3500);
    stream_updates = 0;
    idle_read();
    if (model.commit_count < 2 * VERSIONS)
      fail($sformatf("only %0d batches committed", model.commit_count));
    check_register(TOP_NODE, REG_COMMITTED);
    check_register(TOP_NODE, REG_COMMIT_COUNT);
    check_register(TOP_NODE, REG_UPDATE_ERROR);
    check_register(TOP_NODE, REG_ERROR_COUNT);
    start_lookups(0);
    cycles(LOOKUP_LATENCY + 4);
    check_register(TOP_NODE, REG_LOOKUP_COUNT);
  endtask

  // review of the plan, rows 1 to 5

  task automatic review_move_in_bucket();
    int index;
    int bucket;
    update_t message;
    lookup_result_t expected [$];

    // an entry in way 2 of a bucket whose ways 0 and 3 are free
    do begin
      index = manager.add_key();
      bucket = int'(model.bucket_of(3, manager.entries[index].key));
    end while (manager.occupied[location_of(3, bucket, 0)] || manager.occupied[location_of(3, bucket, 2)]
               || manager.occupied[location_of(3, bucket, 3)]);
    void'(preload_entry_at(index, 3, 2));
    focus_keys = '{manager.entries[index].key};
    start_trace(manager.entries[index].key);
    cycles(80);
    expected.push_back(hit_of(index));

    // new copy below the old one, then above it
    manager.open_group();
    if (!manager.insert(index, 3, 1, message, 0))
      fail("way 0 not free");
    message.last = 1;
    manager.close_group();
    queue_update(message);
    wait_settled();
    cycles(40);
    expected.push_back(hit_of(index));
    manager.open_group();
    if (!manager.insert(index, 3, 1, message, 3))
      fail("way 3 not free");
    message.last = 1;
    manager.close_group();
    queue_update(message);
    wait_settled();
    cycles(80);
    expected.push_back(hit_of(index));
    expect_trace("move within one bucket", expected);
  endtask

  task automatic review_back_to_back();
    focus_keys.delete();
    for (int round = 0; round < 10; round++) begin
      update_t group [$];
      int index;
      manager.random_group(3, 0, group);
      foreach (group[i]) begin
        queue_update(group[i]);
        focus_keys.push_back(group[i].key);
      end
      index = manager.random_present();
      if (index >= 0) begin
        focus_keys.push_back(manager.entries[index].key);
        queue_update(manager.remove(index));
      end
      group.delete();
      manager.random_group(2, 30, group);
      foreach (group[i]) begin
        queue_update(group[i]);
        focus_keys.push_back(group[i].key);
      end

      // a batch of fresh inserts frees nothing, so only its clear separates it from the delete
      group.delete();
      manager.random_group(2, 100, group);
      foreach (group[i]) begin
        queue_update(group[i]);
        focus_keys.push_back(group[i].key);
      end
      index = manager.random_present();
      if (index >= 0) begin
        focus_keys.push_back(manager.entries[index].key);
        queue_update(manager.remove(index));
      end
    end
    wait_settled(8000);
    cycles(80);
    check_table();
  endtask

  task automatic expect_error(int bit_index, int count_before);
    check_register(TOP_NODE, REG_UPDATE_ERROR, $sformatf("after breaking rule %0d", bit_index));
    if (model.error_bits != 5'(1 << bit_index) || model.error_count != count_before + 1)
      fail($sformatf("the model flags %b after breaking rule %0d", model.error_bits, bit_index));
    check_register(TOP_NODE, REG_ERROR_COUNT);
    write_register(TOP_NODE, REG_UPDATE_ERROR, 32'h0);
    check_register(TOP_NODE, REG_UPDATE_ERROR, "after writing 0");
    write_register(TOP_NODE, REG_UPDATE_ERROR, 32'(1 << bit_index));
    check_register(TOP_NODE, REG_UPDATE_ERROR, "after clearing");
    check_table();
  endtask

  task automatic review_group_rules();
    int commits;
    int a;
    int b;
    int c;
    int earlier;
    int count;
    int index;
    int moved;
    int version;
    int freed_segment;
    int freed_bucket;
    int freed_way;
    update_t first;
    update_t second;
    update_t third;
    lookup_result_t expected [$];

    // a group with idle cycles between its messages stays one batch
    a = manager.add_key();
    b = manager.add_key();
    c = manager.add_key();
    manager.open_group();
    void'(manager.insert(a, 1, 0, first));
    void'(manager.insert(b, 4, 0, second));
    void'(manager.insert(c, 6, 0, third));
    third.last = 1;
    manager.close_group();
    focus_keys = '{manager.entries[a].key, manager.entries[b].key, manager.entries[c].key};
    start_trace(manager.entries[a].key);
    earlier = model.message_writes_seen;
    queue_update(first);
    queue_update(second, 150);
    queue_update(third, 400);
    wait_written(earlier + 2);
    cycles(20);
    check_register(TOP_NODE, REG_SEQ_STATUS, "with a batch open");
    check_register(1, REG_TILE_STATUS, "with a batch open");
    check_register(4, REG_TILE_STATUS, "with a batch open");
    check_register(6, REG_TILE_STATUS, "with a batch open");
    wait_settled();
    cycles(60);
    expected = '{miss(), hit_of(a)};
    expect_trace("group with idle cycles", expected);
    check_register(1, REG_TILE_STATUS, "after the commit");

    // a ninth insert
    count = model.error_count;
    manager.open_group();
    for (int i = 0; i < MAX_GROUP_INSERTS; i++) begin
      index = manager.add_key();
      if (manager.insert(index, random.below(SEGMENTS), 0, first))
        queue_update(first);
    end
    manager.close_group();
    manager.open_group();
    index = manager.add_key();
    void'(manager.insert(index, random.below(SEGMENTS), 0, first));
    first.last = 1;
    manager.close_group();
    queue_update(first);
    wait_settled();
    expect_error(0, count);

    // an old copy at version P: C is set so that the next batch takes the version of an entry
    count = model.error_count;
    moved = manager.random_present();
    version = manager.entries[moved].version;
    write_register(TOP_NODE, REG_COMMITTED, (version + VERSIONS - 1) % VERSIONS);
    manager.version = (version + VERSIONS - 1) % VERSIONS;
    manager.open_group();
    index = -1;
    foreach (manager.entries[i])
      if (index < 0 && i != moved && manager.movable(i))
        index = i;
    void'(manager.insert(index, random.below(SEGMENTS), 1, first));
    manager.close_group();
    manager.open_group();
    void'(manager.insert(moved, random.below(SEGMENTS), 1, second));
    second.last = 1;
    manager.close_group();
    focus_keys = '{manager.entries[index].key, manager.entries[moved].key};
    queue_update(first);
    queue_update(second);
    wait_settled();
    expect_error(1, count);

    // a new copy at a location that the group frees
    count = model.error_count;
    manager.open_group();
    index = manager.random_present();
    while (!manager.movable(index))
      index = manager.random_present();
    freed_segment = manager.entries[index].segment;
    freed_bucket = manager.entries[index].bucket;
    freed_way = manager.entries[index].way;
    void'(manager.insert(index, (freed_segment + 1) % SEGMENTS, 0, first));
    manager.close_group();
    manager.open_group();
    a = manager.key_for_bucket(freed_segment, freed_bucket);
    void'(manager.insert(a, freed_segment, 0, second, freed_way));
    second.last = 1;
    manager.close_group();
    focus_keys = '{manager.entries[index].key, manager.entries[a].key};
    queue_update(first);
    queue_update(second);
    wait_settled();
    expect_error(2, count);

    // an old copy at a location that the group writes; its version is given wrong so that only
    // this rule is broken
    count = model.error_count;
    a = manager.add_key();
    manager.open_group();
    void'(manager.insert(a, 2, 0, first));
    manager.close_group();
    manager.open_group();
    void'(manager.insert(a, 5, 0, second));
    second.old_version = (manager.group_version + 2) % VERSIONS;
    second.last = 1;
    manager.close_group();
    focus_keys = '{manager.entries[a].key};
    queue_update(first);
    queue_update(second);
    wait_settled();
    expect_error(2, count);

    // the first insert of a group gives an old copy at the version its batch takes: that batch
    // commits empty
    count = model.error_count;
    commits = model.commit_count;
    wait_settled();
    moved = manager.random_present();
    version = manager.entries[moved].version;
    write_register(TOP_NODE, REG_COMMITTED, (version + VERSIONS - 1) % VERSIONS);
    manager.version = (version + VERSIONS - 1) % VERSIONS;
    manager.open_group();
    manager.close_group();
    manager.open_group();
    void'(manager.insert(moved, random.below(SEGMENTS), 1, first));
    first.last = 1;
    manager.close_group();
    focus_keys = '{manager.entries[moved].key};
    queue_update(first);
    wait_settled();
    expect_error(1, count);
    if (model.commit_count != commits + 2)
      fail($sformatf("%0d commits for a batch that commits empty and the one after it", model.commit_count - commits));
    check_register(TOP_NODE, REG_COMMITTED, "after an empty commit");

    // an insert that frees its own location, first alone and then inside a group: it is dropped
    // and closes the open batch
    for (int nested = 0; nested < 2; nested++) begin
      count = model.error_count;
      a = manager.add_key();
      b = manager.add_key();
      if (nested) begin
        manager.open_group();
        void'(manager.insert(a, random.below(SEGMENTS), 0, first));
        manager.close_group();
        queue_update(first);
      end
      index = manager.random_present();
      while (manager.entries[index].version == manager.version
             || manager.entries[index].version == (manager.version + 1) % VERSIONS)
        index = manager.random_present();
      second = manager.blank_message();
      second.has_old = 1;
      second.new_segment = manager.entries[index].segment;
      second.new_bucket = manager.entries[index].bucket;
      second.new_way = manager.entries[index].way;
      second.old_segment = second.new_segment;
      second.old_bucket = second.new_bucket;
      second.old_way = second.new_way;
      second.old_version = manager.entries[index].version;
      second.key = manager.entries[index].key;
      second.action = ~manager.entries[index].action;
      queue_update(second);
      manager.open_group();
      void'(manager.insert(b, random.below(SEGMENTS), 0, third));
      third.last = 1;
      manager.close_group();
      queue_update(third);
      focus_keys = '{manager.entries[index].key, manager.entries[a].key, manager.entries[b].key};
      wait_settled();
      expect_error(2, count);
    end

    // a delete inside a group
    count = model.error_count;
    manager.open_group();
    index = manager.random_present();
    while (!manager.movable(index))
      index = manager.random_present();
    void'(manager.insert(index, random.below(SEGMENTS), 1, first));
    manager.close_group();
    moved = manager.random_present();
    focus_keys = '{manager.entries[index].key, manager.entries[moved].key};
    queue_update(first);
    queue_update(manager.remove(moved));
    wait_settled();
    expect_error(3, count);
  endtask

  task automatic review_reuse();
    int index;
    int reused;
    int freed_segment;
    int freed_bucket;
    int freed_way;
    update_t first;
    update_t second;
    lookup_result_t expected [$];

    // the next group writes the location that the group before freed
    manager.open_group();
    index = manager.random_present();
    while (!manager.movable(index))
      index = manager.random_present();
    freed_segment = manager.entries[index].segment;
    freed_bucket = manager.entries[index].bucket;
    freed_way = manager.entries[index].way;
    void'(manager.insert(index, (freed_segment + 3) % SEGMENTS, 0, first));
    first.last = 1;
    manager.close_group();
    manager.open_group();
    reused = manager.key_for_bucket(freed_segment, freed_bucket);
    void'(manager.insert(reused, freed_segment, 0, second, freed_way));
    second.last = 1;
    manager.close_group();
    focus_keys = '{manager.entries[index].key, manager.entries[reused].key};
    start_trace(manager.entries[reused].key);
    cycles(60);
    queue_update(first);
    queue_update(second);
    wait_settled();
    cycles(60);
    expected = '{miss(), hit_of(reused)};
    expect_trace("reuse of a freed location by the next group", expected);
    check_table();
  endtask

  task automatic review_delete();
    int index;
    lookup_result_t expected [$];
    index = manager.random_present();
    focus_keys = '{manager.entries[index].key};
    start_lookups(100, 80);
    start_trace(manager.entries[index].key);
    cycles(60);
    expected = '{hit_of(index), miss()};
    queue_update(manager.remove(index));
    wait_settled();
    cycles(60);
    expect_trace("delete amid lookups", expected);
  endtask

  // eight inserts into one tile fill its pending list, and every key is looked up while pending
  task automatic review_full_pending_lists();
    for (int t = 0; t < SEGMENTS; t++) begin
      int count;
      int earlier;
      update_t message;
      focus_keys.delete();
      earlier = model.message_writes_seen;
      manager.open_group();
      count = 0;
      while (count < MAX_GROUP_INSERTS) begin
        int index;
        index = manager.add_key();
        if (manager.insert(index, t, 0, message)) begin
          count++;
          message.last = count == MAX_GROUP_INSERTS;
          queue_update(message, message.last ? 400 : 0);
          focus_keys.push_back(manager.entries[index].key);
        end
      end
      manager.close_group();
      start_lookups(100, 100);
      wait_written(earlier + MAX_GROUP_INSERTS - 1);
      check_register(t, REG_TILE_STATUS, "with seven entries pending");
      wait_settled();
    end
    start_lookups(100, 50);
  endtask

  task automatic run_review();
    configure('1, BUCKET_BITS, 1);
    preload(16);
    set_enable(1);
    start_lookups(100, 50);
    review_move_in_bucket();
    review_back_to_back();
    review_group_rules();
    review_reuse();
    review_delete();
    review_full_pending_lists();
    idle_read();
    check_register(TOP_NODE, REG_COMMIT_COUNT);
  endtask

  // second review: cases 1 to 5

  task automatic run_second_review();
    key_t mask;
    int pinned [$];
    int index;
    int first_key;
    int second_key;
    logic [31:0] committed_before;
    bit refused;
    update_t message;
    update_t second;
    update_t group [$];
    lookup_result_t expected [$];
    logic [RING_BITS-1:0] response;
    bit answered;

    // case 5: the same partial key mask in every tile
    mask = '1;
    mask[115:100] = '0;
    mask[15:8] = '0;
    mask[60] = 1'b0;
    configure(mask, 6, 2);
    preload(24);
    set_enable(1);
    start_lookups(100, 40);
    focus_keys.delete();
    stable_keys.delete();
    stable_results.delete();
    for (int i = 0; i < 6; i++) begin
      index = manager.random_present();
      manager.entries[index].pinned = 1;
      pinned.push_back(index);
      focus_keys.push_back(manager.entries[index].key);
      stable_keys.push_back(manager.entries[index].key);
      stable_results.push_back(hit_of(index));
    end
    stable_on = 1;
    for (int batches = 0; batches < VERSIONS + 1;) begin
      group.delete();
      manager.random_group(3, 0, group);
      foreach (group[i])
        queue_update(group[i]);
      if (group.size() > 0)
        batches++;
    end
    wait_settled(8000);
    cycles(60);
    stable_on = 0;
    foreach (pinned[i])
      manager.entries[pinned[i]].pinned = 0;
    if (model.commit_count < VERSIONS + 1)
      fail($sformatf("only %0d commits while the settled entries were watched", model.commit_count));

    // case 1: a delete right after a replacement
    index = manager.random_present();
    manager.open_group();
    while (!manager.movable(index))
      index = manager.random_present();
    expected = '{hit_of(index)};
    void'(manager.insert(index, random.below(SEGMENTS), 1, message));
    message.last = 1;
    manager.close_group();
    expected.push_back(hit_of(index));
    expected.push_back(miss());
    focus_keys = '{manager.entries[index].key};
    start_lookups(100, 70);
    start_trace(manager.entries[index].key);
    cycles(60);
    queue_update(message);
    queue_update(manager.remove(index));
    wait_settled();
    cycles(60);
    expect_trace("delete right after a replacement", expected);

    // case 4: a delete does not advance C
    idle_read();
    read_register(TOP_NODE, REG_COMMITTED, committed_before, refused);
    if (refused)
      fail("read of C refused");
    check_register(TOP_NODE, REG_COMMITTED);
    check_register(TOP_NODE, REG_COMMIT_COUNT);
    queue_update(manager.remove(manager.random_present()));
    idle_read();
    expect_register(TOP_NODE, REG_COMMITTED, committed_before, '1, "after a delete");
    check_register(TOP_NODE, REG_COMMIT_COUNT, "after a delete");

    // case 3: a ring reset after an odd number of accesses to a node writes nothing
    start_lookups(100, 0);
    stream_group_size = 3;
    stream_delete_percent = 0;
    stream_updates = 1;
    write_register(2, REG_KEY_MASK_BASE + 3, config_mask[127:96]);
    check_register(2, REG_SELECT_BASE);
    write_register(2, REG_KEY_MASK_BASE + 3, config_mask[127:96]);
    write_register(TOP_NODE, REG_UPDATE_ERROR, 32'h0);
    cycles(30);
    assert_ring_reset();
    repeat (5) @(negedge ring_clk);
    release_ring_reset();
    repeat (2) @(negedge ring_clk);
    #0.1;
    ring_access(TOP_NODE, REG_CONTROL, 0, 32'h0, response, answered);
    if (!answered)
      fail("ring request in the first cycle after the ring reset lost");
    repeat (10) @(negedge ring_clk);
    stream_updates = 0;
    wait_settled();
    check_register(2, REG_SELECT_BASE, "after a ring reset");
    check_register(2, REG_SELECT_BASE + 4, "after a ring reset");
    for (int j = 0; j < 4; j++)
      check_register(2, REG_KEY_MASK_BASE + j, "after a ring reset");
    check_register(TOP_NODE, REG_CONTROL, "after a ring reset");
    check_register(TOP_NODE, REG_COMMITTED, "after a ring reset");
    check_register(TOP_NODE, REG_UPDATE_ERROR, "after a ring reset");

    // case 2: a core reset between the two invalidations of a move batch, then recovery
    idle_read();
    first_key = manager.movable_in(7);
    if (first_key < 0) begin
      first_key = manager.add_key();
      void'(preload_entry_at(first_key, 7, -1));
    end
    second_key = manager.movable_in(0);
    if (second_key < 0) begin
      second_key = manager.add_key();
      void'(preload_entry_at(second_key, 0, -1));
    end
    manager.open_group();
    void'(manager.insert(first_key, 3, 0, message));
    void'(manager.insert(second_key, 5, 0, second));
    second.last = 1;
    manager.close_group();
    focus_keys = '{manager.entries[first_key].key, manager.entries[second_key].key};
    start_lookups(100, 50);
    reset_write_tile = 7;
    reset_on_write = 1;
    queue_update(message);
    queue_update(second);
    for (int waited = 0; waited < 2000 && rst_n; waited++)
      cycles(1);
    if (rst_n)
      fail("the first invalidation never came");
    reset_on_write = 0;
    cycles(30);
    release_core_reset();
    cycles(10);
    recover();
    for (int round = 0; round < VERSIONS + 2; round++) begin
      int moved;
      manager.open_group();
      moved = round % 2 == 0 ? first_key : second_key;
      if (!manager.movable(moved))
        moved = moved == first_key ? second_key : first_key;
      if (manager.movable(moved) && manager.insert(moved, random.below(SEGMENTS), 1, message)) begin
        message.last = 1;
        manager.close_group();
        queue_update(message);
      end
      group.delete();
      manager.random_group(2, 20, group);
      foreach (group[i])
        queue_update(group[i]);
    end
    wait_settled(8000);
    cycles(60);
    if (model.copies_of(manager.entries[first_key].key) != 1 || model.copies_of(manager.entries[second_key].key) != 1)
      fail($sformatf("after recovery the keys have %0d and %0d copies", model.copies_of(manager.entries[first_key].key),
                     model.copies_of(manager.entries[second_key].key)));
  endtask

  // resets, each alone in mid-traffic

  task automatic run_resets();
    logic [RING_BITS-1:0] response;
    bit answered;
    logic [31:0] value;
    int earlier;
    update_t messages [4];
    update_t late;

    short_core_reset();
    configure('1, 6, 1);
    preload(16);
    set_enable(1);
    start_lookups(100, 0);
    stream_group_size = 4;
    stream_delete_percent = 10;
    stream_updates = 1;
    cycles(500);
    stream_updates = 0;
    idle_read();

    // rst_n alone with a batch half written and lookups every cycle
    manager.open_group();
    for (int i = 0; i < 4; i++)
      void'(manager.insert(manager.add_key(), i * 2 + 1, 0, messages[i]));
    messages[3].last = 1;
    manager.close_group();
    earlier = model.message_writes_seen;
    queue_update(messages[0]);
    queue_update(messages[1]);
    queue_update(messages[2], 1000000);
    queue_update(messages[3]);
    wait_written(earlier + 2);
    cycles(3);
    assert_core_reset();
    drop_queued_updates();
    cycles(8);

    // accesses while rst_n is held: the ring answers at once with an error, updates wait
    ring_access(4, REG_KEY_MASK_BASE, 1, 32'h1234_5678, response, answered);
    if (!answered || !response[RING_ERROR_BIT])
      fail("ring write to a tile in reset not refused");
    ring_access(4, REG_KEY_MASK_BASE, 0, 32'h0, response, answered);
    if (!answered || !response[RING_ERROR_BIT])
      fail("ring read of a tile in reset not refused");
    ring_access(TOP_NODE, REG_COMMITTED, 0, 32'h0, response, answered);
    if (!answered || !response[RING_ERROR_BIT])
      fail("ring read of the top in reset not refused");
    manager.open_group();
    void'(manager.insert(manager.add_key(), 2, 0, late));
    late.last = 1;
    manager.close_group();
    queue_update(late);
    cycles(20);

    // an update, a lookup and a ring access in the first cycle after the reset
    release_core_reset();
    ring_access(TOP_NODE, REG_SEQ_STATUS, 0, 32'h0, response, answered);
    wait_settled();
    check_reset_values();
    recover();
    stream_updates = 1;
    cycles(300);

    // ring_rst_n alone while a read is on the ring
    ring_reset_delay = 4;
    ring_access(5, REG_SELECT_BASE, 0, 32'h0, response, answered);
    repeat (6) @(negedge ring_clk);
    release_ring_reset();
    repeat (2) @(negedge ring_clk);
    #0.1;
    read_until_answered(TOP_NODE, REG_CONTROL, value);
    if (value != 32'h1)
      fail($sformatf("lookup enable reads %h after a ring reset", value));

    // and while a write of the value already held is on the ring
    ring_reset_delay = 6;
    ring_access(6, REG_SELECT_BASE, 1, config_words[6][0][0], response, answered);
    repeat (6) @(negedge ring_clk);
    release_ring_reset();
    repeat (2) @(negedge ring_clk);
    #0.1;
    read_until_answered(6, REG_SELECT_BASE, value);
    check_register(5, REG_SELECT_BASE, "after a ring reset");
    for (int j = 0; j < 4; j++)
      check_register(5, REG_KEY_MASK_BASE + j, "after a ring reset");
    check_register(6, REG_SELECT_BASE, "after a ring reset");
    stream_updates = 0;
    idle_read();
    check_register(TOP_NODE, REG_COMMITTED, "after a ring reset");
    check_register(TOP_NODE, REG_COMMIT_COUNT, "after a ring reset");

    // rst_n in the middle of a ring handshake: the write is lost and not repeated after the reset
    start_lookups(0);
    cycles(LOOKUP_LATENCY + 4);
    for (int delay = 3; delay <= 9; delay += 3) begin
      core_reset_delay = delay;
      ring_access(3, REG_SELECT_BASE + 4, 1, 32'h5a5a_0000 + delay, response, answered);
      cycles(30);
      release_core_reset();
      cycles(12);
      read_until_answered(3, REG_SELECT_BASE + 4, value);
      if (value != 32'h0)
        fail($sformatf("select word reads %h after a reset in mid-handshake", value));
    end
    check_reset_values();
    recover();
    start_lookups(100, 0);
    stream_updates = 1;
    cycles(400);
  endtask

  // ring_rst_n alone, with a request placed on each side of every node's refusal window

  int refused_write_node [$];
  int refused_write_address [$];

  // A request driven at the j-th falling edge after the release reaches node n at the rising edge
  // numbered j + 9 - n, counted from the first rising edge after the release (the top node is 8). A
  // node leaves reset at edge 3 or 4 and then refuses for seven edges, so it refuses for certain at
  // edges 4 to 9 and takes the request from edge 11 on. j is at least 3, so that the top node has
  // left reset before the request reaches it. A write inside the window carries a new value, and
  // one after it the value already held.
  task automatic ring_reset_trial(int node, int arrival);
    logic [RING_BITS-1:0] response;
    logic [31:0] data;
    logic [31:0] care;
    bit answered;
    bit write;
    int address;
    string what;

    write = arrival != 10 && random.percent(50);
    if (node == TOP_NODE)
      address = REG_CONTROL;
    else if (random.percent(75))
      address = REG_SELECT_BASE + random.below(4 * BUCKET_BITS);
    else
      address = REG_KEY_MASK_BASE + random.below(4);
    data = model.read_register(node, address, sequencer_settled(), care);
    if (write && arrival <= 9)
      data = node == TOP_NODE ? {31'b0, !model.enable} : ~data;
    if (write)
      what = "write";
    else
      what = "read";
    what = $sformatf("%s of node %0d address %02x at ring edge %0d after a ring reset", what, node, address, arrival);

    assert_ring_reset();
    repeat (3 + random.below(4)) @(negedge ring_clk);
    release_ring_reset();
    ring_access_at(ring_release_edge + arrival + node - 9, node, address, write, data, response, answered);

    if (!answered) begin
      fail($sformatf("%s lost", what));
    end else if (arrival <= 9) begin
      if (!response[RING_ERROR_BIT])
        fail($sformatf("%s answered, not refused", what));
      else if (write) begin
        refused_write_node.push_back(node);
        refused_write_address.push_back(address);
      end
    end else if (response[RING_ERROR_BIT]) begin
      if (arrival >= 11)
        fail($sformatf("%s refused", what));
    end else if (write) begin
      if (response[31:0] != data)
        fail($sformatf("%s echoed %h, sent %h", what, response[31:0], data));
    end else begin
      data = model.read_register(node, address, sequencer_settled(), care);
      if ((response[31:0] & care) != (data & care))
        fail($sformatf("%s reads %h, expected %h", what, response[31:0], data));
    end
  endtask

  task automatic run_ring_resets();
    configure('1, 6, 1);
    preload(16);
    set_enable(1);
    start_lookups(60, 0);
    stream_group_size = 4;
    stream_delete_percent = 10;
    stream_updates = 1;
    cycles(200);

    for (int node = TOP_NODE; node >= 0; node--)
      for (int arrival = 4; arrival <= 12; arrival++)
        if (arrival + node - 9 >= 3)
          ring_reset_trial(node, arrival);

    // a refused write changed nothing
    stream_updates = 0;
    idle_read();
    foreach (refused_write_node[i])
      check_register(refused_write_node[i], refused_write_address[i], "after a refused write");
    check_register(TOP_NODE, REG_COMMITTED, "after the ring resets");
    start_lookups(0);
    cycles(LOOKUP_LATENCY + 4);
    check_register(TOP_NODE, REG_LOOKUP_COUNT, "after the ring resets");
  endtask

  // rst_n with a fresh insert offered at every edge

  task automatic handshake_trial(int lead, int length);
    string ready_seen;
    string ready_expected;
    string taken_seen;
    string taken_expected;
    string assert_edges;
    string release_edges;

    // an idle sequencer and an empty queue, then one single-insert group per take
    idle_read();
    @(cycle_done);
    for (int i = 0; i < lead + 5; i++) begin
      int index;
      bit placed;
      update_t message;
      index = manager.add_key();
      manager.open_group();
      placed = 0;
      for (int n = 0; n < SEGMENTS && !placed; n++)
        placed = manager.insert(index, (i + n) % SEGMENTS, 0, message);
      if (!placed)
        fail($sformatf("no free way for key %h", manager.entries[index].key));
      message.last = 1;
      manager.close_group();
      queue_update(message);
    end
    offer_in_reset = 1;
    cycles(lead);

    // upd_ready before each edge and the takes, from edge 1 of the assertion to edge 6 of the release:
    // messages are taken at edges 1 and 2, and again from edge 4 of the release
    ready_seen = "";
    ready_expected = "";
    taken_seen = "";
    taken_expected = "";
    assert_edges = "";
    release_edges = "";
    for (int e = 1; e <= length + 6; e++) begin
      bit allowed;
      bit taken;
      if (e == 1)
        assert_core_reset();
      if (e == length + 1)
        release_core_reset();
      @(cycle_done);
      allowed = e <= 2 || e >= length + 4;
      taken = update_taken_edge == edge_now;
      ready_seen = {ready_seen, upd_ready ? "1" : "0"};
      ready_expected = {ready_expected, allowed ? "1" : "0"};
      taken_seen = {taken_seen, taken ? "1" : "0"};
      taken_expected = {taken_expected, allowed ? "1" : "0"};
      if (taken && e <= length)
        assert_edges = {assert_edges, $sformatf(" %0d", e)};
      else if (taken)
        release_edges = {release_edges, $sformatf(" %0d", e - length)};
    end
    offer_in_reset = 0;
    if (ready_seen != ready_expected)
      fail($sformatf("rst_n low for %0d cycles: upd_ready before edges 1 to %0d was %s, expected %s", length,
                     length + 6, ready_seen, ready_expected));
    if (taken_seen != taken_expected)
      fail($sformatf("rst_n low for %0d cycles: messages taken at edges 1 to %0d were %s, expected %s", length,
                     length + 6, taken_seen, taken_expected));
    $display("reset_handshake: rst_n low for %0d cycles, offers from edge %0d, taken at assertion edges%s and release edges%s",
             length, 1 - lead, assert_edges, release_edges);

    // the messages taken at edges 1 and 2 are never written, the three after the release are
    wait_settled();
    if (update_queue.size() != 0 || model.message_writes_seen != 3)
      fail($sformatf("%0d messages written after the release, %0d left unoffered, expected 3 and 0",
                     model.message_writes_seen, update_queue.size()));

    // the table manager saw none of these updates complete
    recover();
  endtask

  task automatic run_reset_handshake();
    start_lookups(100, 0);

    // the top node refuses requests until ring edge 10 after the power-up release
    cycles(LOOKUP_LATENCY + 16);
    handshake_trial(0, 6);
    handshake_trial(0, 3);
    handshake_trial(2, 10);
  endtask

  // A core reset of two cycles, with a lookup in every pipeline stage and updates in flight, before
  // the tiles are configured. Nothing taken before it may come out after it.
  task automatic short_core_reset();
    start_lookups(100, 0);
    stream_group_size = 2;
    stream_delete_percent = 0;
    stream_fresh_percent = 100;
    stream_updates = 1;
    cycles(150);
    stream_updates = 0;
    assert_core_reset();
    drop_queued_updates();
    release_core_reset();
    cycles(100);
    recover();
    set_enable(0);

    // their buckets change once the tiles are configured
    foreach (manager.entries[i])
      if (manager.entries[i].present)
        queue_update(manager.remove(i));
    idle_read();
  endtask

  // registers after a core reset, before the table manager writes any
  task automatic check_reset_values();
    check_register(TOP_NODE, REG_CONTROL, "after a core reset");
    check_register(TOP_NODE, REG_COMMITTED, "after a core reset");
    check_register(TOP_NODE, REG_SEQ_STATUS, "after a core reset");
    check_register(TOP_NODE, REG_UPDATE_ERROR, "after a core reset");
    check_register(TOP_NODE, REG_ERROR_COUNT, "after a core reset");
    check_register(TOP_NODE, REG_COMMIT_COUNT, "after a core reset");
    for (int t = 0; t < SEGMENTS; t += 7) begin
      check_register(t, REG_SELECT_BASE + 4 * random.below(BUCKET_BITS) + random.below(4), "after a core reset");
      check_register(t, REG_KEY_MASK_BASE + random.below(4), "after a core reset");
      check_register(t, REG_TILE_STATUS, "after a core reset");
    end
  endtask

  // protocol counterexamples

  task automatic insert_group(int first_key, int first_segment, int second_key, int second_segment, bit new_action);
    update_t first;
    update_t second;
    manager.open_group();
    void'(manager.insert(first_key, first_segment, new_action, first));
    void'(manager.insert(second_key, second_segment, new_action, second));
    second.last = 1;
    manager.close_group();
    queue_update(first);
    queue_update(second);
  endtask

  task automatic counterexample_delete_after_replacement();
    int index;
    update_t message;
    lookup_result_t expected [$];
    index = manager.add_key();
    manager.open_group();
    void'(manager.insert(index, 0, 0, message));
    message.last = 1;
    manager.close_group();
    queue_update(message);
    idle_read();
    focus_keys = '{manager.entries[index].key};
    start_lookups(100, 100);
    start_trace(manager.entries[index].key);
    cycles(60);
    expected = '{hit_of(index)};
    manager.open_group();
    void'(manager.insert(index, 7, 1, message));
    message.last = 1;
    manager.close_group();
    expected.push_back(hit_of(index));
    expected.push_back(miss());
    queue_update(message);
    queue_update(manager.remove(index));
    wait_settled();
    cycles(150);
    expect_trace("delete right after a replacement", expected);
  endtask

  task automatic counterexample_two_deletes();
    int first;
    int second;
    first = manager.add_key();
    second = manager.add_key();
    insert_group(first, 0, second, 7, 0);
    idle_read();
    start_lookups(0);
    for (int i = 0; i < 400; i++)
      lookup_queue.push_back(manager.entries[i % 2 == 0 ? first : second].key);
    unwatch();
    watch(manager.entries[first].key);
    watch(manager.entries[second].key);
    cycles(20);
    queue_update(manager.remove(first));
    queue_update(manager.remove(second));
    wait_settled();
    while (lookup_queue.size() > 0)
      cycles(1);
    cycles(LOOKUP_LATENCY + 2);
    if (watch_first_miss[0] < 0 || watch_first_miss[1] < 0 || watch_first_miss[0] < watch_last_hit[0]
        || watch_first_miss[1] < watch_last_hit[1])
      fail("two deletes in a row: a key did not change once from hit to miss");
    else if (watch_first_miss[1] < watch_last_hit[0])
      fail($sformatf("two deletes in a row: the second key missed at %0d before the first hit for the last time at %0d",
                     watch_first_miss[1], watch_last_hit[0]));
    unwatch();
  endtask

  // the first hit of each key of a batch closed by its last flag comes exactly D cycles after the
  // batch's last command, which is a write in segment 0
  task automatic counterexample_commit_timing();
    for (int run = 0; run < 2; run++) begin
      int first;
      int second;
      longint expected;
      first = manager.add_key();
      second = manager.add_key();
      unwatch();
      watch(manager.entries[run == 0 ? first : second].key);
      focus_keys = '{manager.entries[run == 0 ? first : second].key};
      start_lookups(100, 100);
      cycles(20);
      insert_group(first, 7, second, 0, 0);
      wait_settled();
      cycles(20);
      expected = tile_write_edge[0] - 1;
      if (watch_first_hit[0] != expected || watch_last_miss[0] != expected - 1)
        fail($sformatf("first hit of the lookup taken at %0d (last miss at %0d), expected at %0d with w0 = %0d",
                       watch_first_hit[0], watch_last_miss[0], expected, tile_write_edge[0]));
    end
    unwatch();
  endtask

  // a core reset in the cycle of the first invalidation of a move batch, or up to four cycles later
  task automatic counterexample_reset_sweep();
    for (int delay = 0; delay <= 4; delay++) begin
      int first;
      int second;
      first = manager.add_key();
      second = manager.add_key();
      insert_group(first, 6, second, 1, 0);
      idle_read();
      focus_keys = '{manager.entries[first].key, manager.entries[second].key};
      start_lookups(100, 100);
      insert_group(first, 2, second, 5, 1);
      reset_write_tile = 6;
      reset_delay = delay;
      reset_on_write = 1;
      for (int waited = 0; waited < 2000 && rst_n; waited++)
        cycles(1);
      if (rst_n)
        fail("the invalidation in tile 6 never came");
      reset_on_write = 0;
      cycles(20);
      release_core_reset();
      cycles(8);
      recover(1);
      cycles(100);
      if (model.copies_of(manager.entries[first].key) != 1 || model.copies_of(manager.entries[second].key) != 1)
        fail($sformatf("reset %0d cycles after the first invalidation: the keys have %0d and %0d copies", delay,
                       model.copies_of(manager.entries[first].key), model.copies_of(manager.entries[second].key)));
    end
  endtask

  task automatic run_counterexamples();
    short_core_reset();
    configure('1, 2, 1);
    set_enable(1);
    counterexample_commit_timing();
    counterexample_delete_after_replacement();
    counterexample_two_deletes();
    counterexample_reset_sweep();
  endtask

  // every register kind, and a full update queue

  task automatic run_ring();
    logic [31:0] value;
    logic [31:0] words [44];
    int earlier;
    int count;
    bit refused;
    update_t message;

    configure('1, 6, 1);
    preload(16);

    // tile registers
    for (int a = 0; a < 44; a++) begin
      words[a] = random.next();
      write_register(6, REG_SELECT_BASE + a, words[a]);
    end
    for (int a = 0; a < 44; a++)
      check_register(6, REG_SELECT_BASE + a);
    for (int j = 0; j < 4; j++) begin
      write_register(6, REG_KEY_MASK_BASE + j, random.next());
      check_register(6, REG_KEY_MASK_BASE + j);
    end
    write_register(6, REG_TILE_STATUS, 32'hffff_ffff);
    check_register(6, REG_TILE_STATUS, "after a write");
    foreach (unlisted_tile[i]) begin
      write_register(6, unlisted_tile[i], random.next());
      check_register(6, unlisted_tile[i]);
    end
    for (int t = 0; t < SEGMENTS; t++)
      if (t != 6) begin
        write_register(t, REG_SELECT_BASE + 42, random.next());
        check_register(t, REG_SELECT_BASE + 42);
      end
    check_register(6, REG_SELECT_BASE + 42, "after writes to the other tiles");
    for (int a = 0; a < 44; a++)
      write_register(6, REG_SELECT_BASE + a, config_words[6][a / 4][a % 4]);
    for (int j = 0; j < 4; j++)
      write_register(6, REG_KEY_MASK_BASE + j, config_mask[32 * j +: 32]);
    for (int t = 0; t < SEGMENTS; t++)
      if (t != 6)
        write_register(t, REG_SELECT_BASE + 42, config_words[t][10][2]);

    // the read path of every tile, with a word and its complement in the first select word
    for (int t = 0; t < SEGMENTS; t++) begin
      logic [31:0] word;
      word = random.next();
      write_register(t, REG_SELECT_BASE, word);
      check_register(t, REG_SELECT_BASE);
      write_register(t, REG_SELECT_BASE, ~word);
      check_register(t, REG_SELECT_BASE);
      write_register(t, REG_SELECT_BASE, config_words[t][0][0]);
    end

    // top registers
    write_register(TOP_NODE, REG_CONTROL, 32'hffff_ffff);
    check_register(TOP_NODE, REG_CONTROL);
    write_register(TOP_NODE, REG_CONTROL, 32'hffff_fffe);
    check_register(TOP_NODE, REG_CONTROL);
    set_enable(1);
    check_register(TOP_NODE, REG_CONTROL);
    start_lookups(70, 0);
    write_register(TOP_NODE, REG_COMMITTED, 32'hffff_fff5);
    manager.version = 5;
    check_register(TOP_NODE, REG_COMMITTED);
    write_register(TOP_NODE, REG_SEQ_STATUS, 32'hffff_ffff);
    check_register(TOP_NODE, REG_SEQ_STATUS, "after a write");
    foreach (unlisted_top[i]) begin
      write_register(TOP_NODE, unlisted_top[i], random.next());
      check_register(TOP_NODE, unlisted_top[i]);
    end

    // a batch held open: pending lists, status, and a write of C while busy
    manager.open_group();
    for (int i = 0; i < 5; i++) begin
      void'(manager.insert(manager.add_key(), i < 2 ? 1 : i * 2 - 1, 0, message));
      message.last = i == 4;
      queue_update(message, i == 4 ? 1000000 : 0);
    end
    manager.close_group();
    earlier = model.message_writes_seen;
    wait_written(earlier + 4);
    cycles(20);
    for (int t = 0; t < SEGMENTS; t++)
      check_register(t, REG_TILE_STATUS, "with a batch open");
    check_register(TOP_NODE, REG_SEQ_STATUS, "with a batch open");
    write_register(TOP_NODE, REG_COMMITTED, 32'h2);
    check_register(TOP_NODE, REG_COMMITTED, "after a write while busy");
    check_register(TOP_NODE, REG_UPDATE_ERROR, "after a write of C while busy");
    update_gap_left = 0;
    wait_settled();
    write_register(TOP_NODE, REG_UPDATE_ERROR, 32'h0);
    check_register(TOP_NODE, REG_UPDATE_ERROR, "after writing 0");
    write_register(TOP_NODE, REG_UPDATE_ERROR, 32'h10);
    check_register(TOP_NODE, REG_UPDATE_ERROR, "after clearing");
    check_register(TOP_NODE, REG_ERROR_COUNT, "after a write of C while busy");
    for (int t = 0; t < SEGMENTS; t++)
      check_register(t, REG_TILE_STATUS, "after the commit");

    // a full queue: single-insert groups, each waiting for its own commit
    earlier = model.commit_count;
    count = 0;
    while (count < 40) begin
      update_t group [$];
      manager.random_group(1, 30, group);
      foreach (group[j])
        queue_update(group[j]);
      count += group.size();
    end
    cycles(200);
    read_register(TOP_NODE, REG_SEQ_STATUS, value, refused);
    if (refused || value[3:0] < QUEUE_DEPTH - 1 || value[3:0] > QUEUE_DEPTH || value[6])
      fail($sformatf("sequencer status %h with the queue full", value));
    wait_settled(8000);
    if (model.commit_count != earlier + count)
      fail($sformatf("%0d commits for %0d groups", model.commit_count - earlier, count));
    idle_read();
    check_register(TOP_NODE, REG_COMMITTED);
    check_register(TOP_NODE, REG_COMMIT_COUNT);
    start_lookups(0);
    cycles(LOOKUP_LATENCY + 4);
    check_register(TOP_NODE, REG_LOOKUP_COUNT);
  endtask

  // pending marks beside committed entries, and ring traffic past a node that is answering

  // Seven new copies wait in the pending list of one tile, each in a bucket whose other three ways
  // hold committed entries. A lookup of such a neighbour reads a listed bucket, but its own way is
  // not listed, so it keeps its hit while the batch is open.
  task automatic pending_neighbours(int tile);
    int fresh [$];
    int ways [$];
    int buckets [$];
    int earlier;
    int other;
    update_t message;

    // buckets with every way free, the new way moving with the entry and the tile
    focus_keys.delete();
    while (fresh.size() < MAX_GROUP_INSERTS - 1) begin
      int index;
      int bucket;
      int way;
      bit free;
      index = manager.add_key();
      do begin
        manager.entries[index].key = random.wide() & manager.key_mask;
        bucket = int'(model.bucket_of(tile, manager.entries[index].key));
        free = !manager.listed(buckets, bucket);
        for (int w = 0; w < WAYS; w++)
          free &= !manager.occupied[location_of(tile, bucket, w)];
      end while (!free);
      way = (fresh.size() + tile) % WAYS;
      buckets.push_back(bucket);
      fresh.push_back(index);
      ways.push_back(way);
      focus_keys.push_back(manager.entries[index].key);
      for (int w = 0; w < WAYS; w++)
        if (w != way) begin
          int neighbour;
          neighbour = manager.key_for_bucket(tile, bucket);
          if (preload_entry_at(neighbour, tile, w))
            focus_keys.push_back(manager.entries[neighbour].key);
        end
    end

    // the batch stays open without its last flag
    earlier = model.message_writes_seen;
    manager.open_group();
    foreach (fresh[e]) begin
      void'(manager.insert(fresh[e], tile, 0, message, ways[e]));
      queue_update(message);
    end
    start_lookups(100, 100);
    wait_written(earlier + fresh.size());
    check_register(tile, REG_TILE_STATUS, "with seven entries beside committed ones");
    cycles(2 * LOOKUP_LATENCY + 100);

    // closed by an insert in the next tile
    other = manager.add_key();
    if (!manager.insert(other, (tile + 1) % SEGMENTS, 0, message))
      fail($sformatf("no free way for the last insert in segment %0d", (tile + 1) % SEGMENTS));
    message.last = 1;
    manager.close_group();
    queue_update(message);
    wait_settled();
    cycles(LOOKUP_LATENCY + 20);
    check_register(tile, REG_TILE_STATUS, "after the commit");
  endtask

  // A request followed at once by a train of requests for the same node. The node is busy, so it
  // refuses each of them as it passes, and its answer takes the first free slot, right behind the
  // train. The acknowledge returns while the train passes, which no single request can arrange.
  task automatic ring_train(int node, bit write);
    logic [RING_BITS-1:0] request;
    logic [RING_BITS-1:0] train [$];
    logic [RING_BITS-1:0] expected;
    logic [RING_BITS-1:0] answer;
    logic [31:0] value;
    logic [31:0] care;
    int address;
    int length;
    int waited;
    string what;

    // a read, or a write of the value already held
    if (node == TOP_NODE)
      address = write ? REG_UPDATE_ERROR : REG_COMMITTED;
    else
      address = REG_SELECT_BASE + random.below(4 * BUCKET_BITS);
    value = model.read_register(node, address, sequencer_settled(), care);
    if (write) begin
      if (node == TOP_NODE)
        value = 32'h0;
      care = '1;
    end
    request = ring_request(node, address, write, write ? value : 32'(random.next()));
    length = 6 + random.below(9);
    for (int i = 0; i < length; i++)
      train.push_back(ring_request(node, random.below(256), random.percent(50), 32'(random.next())));
    what = write ? "write" : "read";
    what = $sformatf("%s of node %0d address %02x with a train of %0d", what, node, address, length);

    ring_train_seen.delete();
    ring_train_seen_edge.delete();
    ring_train_send.delete();
    ring_train_send.push_back(request);
    foreach (train[i])
      ring_train_send.push_back(train[i]);
    ring_train_on = 1;
    waited = 0;
    while (ring_train_seen.size() < length + 1 && waited < RING_TIMEOUT) begin
      @(negedge ring_clk);
      waited++;
    end
    repeat (RING_PASS + 4) @(negedge ring_clk);
    ring_train_on = 0;

    // refusals in order and back to back, then the answer
    for (int i = 0; i < length && i < ring_train_seen.size(); i++) begin
      expected = train[i];
      expected[RING_RESPONSE_BIT] = 1'b1;
      expected[RING_ERROR_BIT] = 1'b1;
      if (ring_train_seen[i] != expected)
        fail($sformatf("%s: packet %0d back is %h, expected the refusal %h", what, i, ring_train_seen[i], expected));
      else if (i > 0 && ring_train_seen_edge[i] != ring_train_seen_edge[i - 1] + 1)
        fail($sformatf("%s: refusal %0d left %0d ring cycles after the one before", what, i,
                       ring_train_seen_edge[i] - ring_train_seen_edge[i - 1]));
    end
    if (ring_train_seen.size() <= length) begin
      fail($sformatf("%s: no answer, %0d packets came back", what, ring_train_seen.size()));
      return;
    end
    if (ring_train_seen.size() > length + 1)
      fail($sformatf("%s: %0d packets came back, expected %0d", what, ring_train_seen.size(), length + 1));
    answer = ring_train_seen[length];
    if (answer[RING_BITS-1:RING_ADDRESS_LSB] != {3'b001, request[RING_WRITE_BIT:RING_ADDRESS_LSB]})
      fail($sformatf("%s: answer %h to request %h", what, answer, request));
    else if ((answer[31:0] & care) != (value & care))
      fail($sformatf("%s: answer carries %h, expected %h", what, answer[31:0], value));
    else if (ring_train_seen_edge[length] != ring_train_seen_edge[length - 1] + 1)
      fail($sformatf("%s: answer left %0d ring cycles after the train, not in the first free slot", what,
                     ring_train_seen_edge[length] - ring_train_seen_edge[length - 1]));

    // idle again
    check_register(node, address, "after a ring train");
  endtask

  task automatic run_neighbours();
    configure('1, 6, 1);
    preload(8);
    set_enable(1);
    start_lookups(60, 0);
    cycles(100);
    for (int t = 0; t < SEGMENTS; t++)
      pending_neighbours(t);
    start_lookups(60, 0);
    for (int node = TOP_NODE; node >= 0; node--) begin
      ring_train(node, 0);
      ring_train(node, 1);
    end
    idle_read();
    check_register(TOP_NODE, REG_COMMIT_COUNT);
    check_register(TOP_NODE, REG_UPDATE_ERROR);
  endtask

  // update error count and lookup count

  key_t count_key = '0;
  longint read_access_delay = -1;
  longint write_access_delay = -1;
  int error_delay = -1;

  // A request that must reach the clk side at a known edge leaves at a falling edge of ring_clk that
  // lies count_phase_ps after a rising edge of clk, within PHASE_TOLERANCE_PS, so that every such
  // request is taken the same number of clk edges after it leaves. Edge times are worked out from
  // the edge numbers, because $realtime keeps whole nanoseconds here.
  localparam int PHASE_TOLERANCE_PS = 2;
  longint count_phase_ps = 0;
  longint locked_ring_edge = 0;
  longint locked_clk_edge = 0;

  function automatic longint ring_fall_phase(longint ring_edge, output longint clk_edge);
    longint fall_ps;
    fall_ps = ring_phase_ps + RING_PERIOD_PS / 2 + RING_PERIOD_PS * (ring_edge - 1);
    clk_edge = fall_ps / period_ps;
    return (fall_ps - (period_ps - period_ps / 2)) % period_ps;
  endfunction

  // Of the phases that ring_clk reaches, one at which the request leaves well apart from both
  // edges of clk, and every rising edge of ring_clk in the 16 cycles after it well apart from the
  // rising edges of clk, so that the tolerance cannot move any edge past a clk edge. The periods
  // need not be coprime (890 ps and 5 ns are not), so not every phase is reached.
  function automatic longint quiet_phase();
    longint best;
    longint best_margin;
    best = 0;
    best_margin = -1;
    for (longint n = ring_edge_now + 2; n < ring_edge_now + 2 + period_ps; n++) begin
      longint phase;
      longint clk_edge;
      longint margin;
      phase = ring_fall_phase(n, clk_edge);
      margin = smaller(phase, period_ps - phase);
      margin = smaller(margin, phase > period_ps / 2 ? phase - period_ps / 2 : period_ps / 2 - phase);
      for (int k = 0; k < 16; k++) begin
        longint offset;
        offset = (phase + RING_PERIOD_PS / 2 + RING_PERIOD_PS * k) % period_ps;
        margin = smaller(margin, smaller(offset, period_ps - offset));
      end
      if (margin > best_margin) begin
        best = phase;
        best_margin = margin;
      end
    end
    return best;
  endfunction

  // the first falling edge of ring_clk at the phase at least 16 clk edges ahead, and the clk edge
  // count at it
  function automatic void plan_locked_request();
    for (longint n = ring_edge_now + 2; n < ring_edge_now + 2 + period_ps + 16; n++) begin
      longint distance;
      longint clk_edge;
      distance = ring_fall_phase(n, clk_edge) - count_phase_ps;
      if (clk_edge >= edge_now + 16 && distance >= -PHASE_TOLERANCE_PS && distance <= PHASE_TOLERANCE_PS) begin
        locked_ring_edge = n;
        locked_clk_edge = clk_edge;
        return;
      end
    end
    fail($sformatf("no falling edge of ring_clk at %0d ps after a rising edge of clk", count_phase_ps));
  endfunction

  function automatic int saturated(int count);
    return count > 16'hffff ? 16'hffff : count;
  endfunction

  // an insert whose old copy is its own new location: error bit 2 alone, dropped without a write
  function automatic update_t own_location_insert();
    update_t message;
    message = manager.blank_message();
    message.has_old = 1;
    message.last = random.percent(50);
    message.new_segment = random.below(SEGMENTS);
    message.new_bucket = random.below(BUCKETS);
    message.new_way = random.below(WAYS);
    message.old_segment = message.new_segment;
    message.old_bucket = message.new_bucket;
    message.old_way = message.new_way;
    return message;
  endfunction

  task automatic read_top(int address, output logic [31:0] value);
    bit refused;
    read_register(TOP_NODE, address, value, refused);
    if (refused)
      fail($sformatf("read of top address %02x refused", address));
  endtask

  // a top register access by the planned request
  task automatic locked_access(int address, bit write, logic [31:0] data, output logic [31:0] value);
    logic [RING_BITS-1:0] response;
    bit answered;
    ring_access_at(locked_ring_edge, TOP_NODE, address, write, data, response, answered);
    value = response[31:0];
    if (ring_sent_edge != locked_ring_edge || ring_sent_clk_edge != locked_clk_edge)
      fail($sformatf("request left at ring edge %0d and clk edge %0d, planned for %0d and %0d", ring_sent_edge,
                     ring_sent_clk_edge, locked_ring_edge, locked_clk_edge));
    if (!answered || response[RING_ERROR_BIT])
      fail($sformatf("access to top address %02x refused", address));
    else if (write && value != data)
      fail($sformatf("write to top address %02x echoed %h, sent %h", address, value, data));
  endtask

  task automatic locked_write(int address, logic [31:0] data, bit idle);
    logic [31:0] value;
    model.write_register(TOP_NODE, address, data, idle, edge_now);
    locked_access(address, 1, data, value);
    model.write_done(edge_now);
  endtask

  // offer a message so that the sequencer takes it at an edge
  task automatic offer_at(update_t message, longint target);
    if (edge_now >= target) begin
      fail($sformatf("message due at edge %0d offered at %0d", target, edge_now));
      return;
    end
    while (edge_now < target - 1)
      @(cycle_done);
    queue_update(message);
  endtask

  // With a lookup taken at every edge, a read of the lookup count holds the lookups taken up to
  // four edges before its access edge.
  task automatic measure_read_delay(output longint delay);
    logic [31:0] count_before;
    logic [31:0] value;
    longint access;
    read_top(REG_LOOKUP_COUNT, count_before);
    burst_first = -1;
    burst_key = count_key;
    burst_on = 1;
    cycles(4);
    plan_locked_request();
    locked_access(REG_LOOKUP_COUNT, 0, 32'h0, value);
    burst_on = 0;
    access = longint'(value - count_before) + burst_first + 3;
    if (value == count_before || access - 4 >= burst_last)
      fail($sformatf("lookup count read %0d, %0d before a burst from edge %0d to %0d", value, count_before, burst_first,
                     burst_last));
    delay = access - locked_clk_edge;
    cycles(LOOKUP_LATENCY + 8);
  endtask

  // A write of the enable with one key looked up at every edge. Its access edge w follows from the
  // first result with the new value (loaded at w + 1, for the lookup taken at w - 48), and the count
  // must take the lookups from w - 2 on under the new value and those up to w - 3 under the old one.
  task automatic enable_change(bit value, output longint delay);
    logic [31:0] count_before;
    logic [31:0] count_after;
    longint first_new;
    longint last_old;
    longint access;
    longint counted;
    read_top(REG_LOOKUP_COUNT, count_before);
    unwatch();
    watch(count_key);
    burst_first = -1;
    burst_key = count_key;
    burst_on = 1;
    cycles(LOOKUP_LATENCY + 8);
    plan_locked_request();
    locked_write(REG_CONTROL, {31'b0, value}, 1);
    cycles(8);
    burst_on = 0;
    cycles(LOOKUP_LATENCY + 8);
    read_top(REG_LOOKUP_COUNT, count_after);
    first_new = value ? watch_first_hit[0] : watch_first_miss[0];
    last_old = value ? watch_last_miss[0] : watch_last_hit[0];
    access = first_new + LOOKUP_LATENCY - 2;
    counted = value ? burst_last - (access - 2) + 1 : access - 3 - burst_first + 1;
    delay = access - locked_clk_edge;
    $display("count_rules: enable %0d written at edge %0d, lookups from %0d to %0d, count %0d to %0d", value, access,
             burst_first, burst_last, count_before, count_after);
    if (first_new < 0 || last_old != first_new - 1)
      fail($sformatf("enable %0d: results of the lookups from %0d to %0d change at %0d after the last old one at %0d",
                     value, burst_first, burst_last, first_new, last_old));
    else if (burst_first > access - 3 || burst_last < access - 2)
      fail($sformatf("enable %0d written at edge %0d outside the lookups from %0d to %0d", value, access, burst_first,
                     burst_last));
    else if (count_after - count_before != 32'(counted))
      fail($sformatf("enable %0d written at edge %0d: lookup count went from %0d to %0d, expected %0d more", value,
                     access, count_before, count_after, counted));
    unwatch();
  endtask

  task automatic lookups_while_disabled();
    logic [31:0] count_before;
    logic [31:0] during;
    logic [31:0] count_after;
    read_top(REG_LOOKUP_COUNT, count_before);
    burst_key = count_key;
    burst_on = 1;
    cycles(150);
    read_top(REG_LOOKUP_COUNT, during);
    cycles(150);
    burst_on = 0;
    cycles(LOOKUP_LATENCY + 8);
    read_top(REG_LOOKUP_COUNT, count_after);
    if (during != count_before || count_after != count_before)
      fail($sformatf("lookup count went %0d, %0d, %0d with the enable at 0", count_before, during, count_after));
  endtask

  // An own-location insert taken lead edges before the access edge of a count read shows in the
  // read once lead exceeds the edges from taking the message to counting its error.
  task automatic measure_error_delay(output int delay);
    delay = -1;
    for (int lead = 1; lead <= 8 && delay < 0; lead++) begin
      logic [31:0] value;
      longint target;
      int count_before;
      wait_settled();
      count_before = model.error_count;
      plan_locked_request();
      target = locked_clk_edge + read_access_delay - lead;
      fork
        locked_access(REG_ERROR_COUNT, 0, 32'h0, value);
        offer_at(own_location_insert(), target);
      join
      if (update_taken_edge != target)
        fail($sformatf("message due at edge %0d taken at %0d", target, update_taken_edge));
      if (value == count_before + 1)
        delay = lead - 1;
      else if (value != count_before)
        fail($sformatf("error count read %0d with one message taken %0d edges before the read, expected %0d or %0d",
                       value, lead, count_before, count_before + 1));
    end
    if (delay < 0)
      fail("no own-location insert counted within 8 edges");
    wait_settled();
    check_register(TOP_NODE, REG_ERROR_COUNT, "after the own-location inserts");
    write_register(TOP_NODE, REG_UPDATE_ERROR, 32'h4);
    check_register(TOP_NODE, REG_UPDATE_ERROR, "after clearing");
  endtask

  // A write of C at count_phase_ps, with an own-location insert taken lead edges before its access
  // edge. The sequencer is idle in the cycle before the access edge only when lead is 0 or less.
  task automatic committed_write_probe(int lead, string what);
    longint target;
    int committed;
    int count;
    bit taken;
    wait_settled();
    committed = (model.committed + 3) % VERSIONS;
    taken = lead <= 0;
    count = saturated(model.error_count + (taken ? 1 : 2));
    plan_locked_request();
    target = locked_clk_edge + write_access_delay - lead;
    fork
      locked_write(REG_COMMITTED, committed, taken);
      offer_at(own_location_insert(), target);
    join
    if (update_taken_edge != target)
      fail($sformatf("%s: message due at edge %0d taken at %0d", what, target, update_taken_edge));
    if (taken)
      manager.version = committed;
    $display("count_rules: %s: write of C at edge %0d, message taken at %0d and counted at %0d", what,
             locked_clk_edge + write_access_delay, target, target + error_delay);
    if (model.error_count != count)
      fail($sformatf("%s: the model counts %0d errors, expected %0d", what, model.error_count, count));
    wait_settled();
    check_register(TOP_NODE, REG_COMMITTED, what);
    check_register(TOP_NODE, REG_UPDATE_ERROR, what);
    expect_register(TOP_NODE, REG_ERROR_COUNT, count, '1, what);
    write_register(TOP_NODE, REG_UPDATE_ERROR, 32'h14);
    check_register(TOP_NODE, REG_UPDATE_ERROR, "after clearing");
  endtask

  // a write of C while a batch is held open, with no message error near it
  task automatic committed_write_while_open(string what);
    update_t first;
    update_t last;
    int earlier;
    int count;
    manager.open_group();
    void'(manager.insert(manager.add_key(), random.below(SEGMENTS), 0, first));
    void'(manager.insert(manager.add_key(), random.below(SEGMENTS), 0, last));
    last.last = 1;
    manager.close_group();
    earlier = model.message_writes_seen;
    queue_update(first);
    queue_update(last, 1000000);
    wait_written(earlier + 1);
    cycles(20);
    count = saturated(model.error_count + 1);
    write_register(TOP_NODE, REG_COMMITTED, (model.committed + 5) % VERSIONS);
    if (model.error_count != count)
      fail($sformatf("%s: the model counts %0d errors, expected %0d", what, model.error_count, count));
    check_register(TOP_NODE, REG_COMMITTED, what);
    check_register(TOP_NODE, REG_UPDATE_ERROR, what);
    expect_register(TOP_NODE, REG_ERROR_COUNT, count, '1, what);
    update_gap_left = 0;
    wait_settled();
    write_register(TOP_NODE, REG_UPDATE_ERROR, 32'h10);
    check_register(TOP_NODE, REG_UPDATE_ERROR, "after clearing");
  endtask

  // own-location inserts offered at every edge until the count reaches a value
  task automatic count_errors_to(int target);
    int messages;
    int queued;
    longint start;
    wait_settled();
    messages = target - model.error_count;
    queued = 0;
    start = edge_now;
    while (queued < messages || update_queue.size() > 0) begin
      while (update_queue.size() < 4 && queued < messages) begin
        queue_update(own_location_insert());
        queued++;
      end
      cycles(1);
    end
    $display("count_rules: %0d own-location inserts taken in %0d cycles", messages, update_taken_edge - start);
    wait_settled();
    expect_register(TOP_NODE, REG_ERROR_COUNT, target, '1, "after a stream of own-location inserts");
    write_register(TOP_NODE, REG_UPDATE_ERROR, 32'h4);
  endtask

  task automatic run_count_rules();
    int index;
    longint delay;
    configure('1, 6, 1);
    preload(16);
    set_enable(1);
    index = manager.random_present();
    count_key = manager.entries[index].key;
    count_phase_ps = quiet_phase();

    // access edges of locked requests, and the lookup count across enable changes
    measure_read_delay(read_access_delay);
    enable_change(0, write_access_delay);
    lookups_while_disabled();
    enable_change(1, delay);
    if (delay != write_access_delay)
      fail($sformatf("locked writes took %0d and %0d edges to their access edge", write_access_delay, delay));
    measure_read_delay(delay);
    if (delay != read_access_delay)
      fail($sformatf("locked reads took %0d and %0d edges to their access edge", read_access_delay, delay));
    $display("count_rules: phase %0d ps, reads act %0d and writes %0d edges after they leave", count_phase_ps,
             read_access_delay, write_access_delay);

    // error bit 4 alone, then on each side of the idle boundary of a write of C
    check_register(TOP_NODE, REG_ERROR_COUNT, "before any error");
    committed_write_while_open("write of C while a batch is open");
    measure_error_delay(error_delay);
    $display("count_rules: an own-location insert taken at edge m is counted at m + %0d", error_delay);
    committed_write_probe(1, "message one edge before the write of C");
    committed_write_probe(0, "message at the edge of the write of C");

    // both errors at one edge: error bit 4 at w + 1, the message taken at w + 1 - error_delay
    if (error_delay < 2)
      fail($sformatf("a message counted %0d edges after it is taken cannot meet error bit 4", error_delay));
    committed_write_probe(error_delay - 1, "message error and bit 4 at one edge");

    // saturation
    count_errors_to(16'hfffe);
    committed_write_probe(error_delay - 1, "message error and bit 4 at one edge from 0xfffe");
    committed_write_probe(0, "message error at 0xffff");
    committed_write_while_open("bit 4 at 0xffff");
    committed_write_probe(error_delay - 1, "message error and bit 4 at one edge at 0xffff");
  endtask

  initial begin
    wait (started);
    power_up();
    case (test_name)
      "workload": run_workload();
      "review": run_review();
      "second_review": run_second_review();
      "resets": run_resets();
      "ring": run_ring();
      "ring_resets": run_ring_resets();
      "updates": run_updates();
      "counterexamples": run_counterexamples();
      "neighbours": run_neighbours();
      "count_rules": run_count_rules();
      "reset_handshake": run_reset_handshake();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
