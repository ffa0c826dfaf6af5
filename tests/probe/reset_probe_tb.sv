`timescale 1ps/1ps
// probe of the reset edges of tsu_top for the integration notes; edge 1 is the first edge that samples the new reset level
module reset_probe_tb;

  import tsu_pkg::*;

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
  logic [SEGMENTS*BUCKET_DATA_BITS-1:0] mem_rd_data = '0;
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

  tsu_top dut (.*);

  // clocks, ring phase moved per run by +ring_phase
  int ring_phase = 137;

  always begin
    #444 clk = 1;
    #445 clk = 0;
  end

  initial begin
    void'($value$plusargs("ring_phase=%d", ring_phase));
    #(ring_phase);
    forever #2500 ring_clk = !ring_clk;
  end

  longint clk_edges = 0;
  longint ring_edges = 0;
  // time of every clk edge, for ring edges counted after a clk edge
  realtime clk_edge_time [longint];

  always @(posedge clk) begin
    clk_edges++;
    clk_edge_time[clk_edges] = $realtime;
  end

  always @(posedge ring_clk) ring_edges++;

  // stimulus state
  bit lookups_on = 0;
  bit updates_on = 0;
  int updates_left = 0;
  longint upd_stamp = 0;
  bit ring_on = 0;
  int ring_node = TOP_NODE;
  bit ring_write = 0;
  logic [7:0] ring_address = 8'h02;
  logic [31:0] ring_value = '0;
  bit ring_one_shot = 0;

  // trial bookkeeping, absolute edge numbers
  longint core_assert_abs = -1;
  longint core_release_abs = -1;
  longint ring_assert_abs = -1;
  longint ring_release_abs = -1;
  int errors = 0;

  function automatic logic [UPDATE_BITS-1:0] insert_message(longint stamp);
    logic [UPDATE_BITS-1:0] message;
    message = '0;
    message[UPD_OPCODE_BIT] = 1'b0;
    message[UPD_LAST_BIT] = 1'b1;
    message[UPD_HAS_OLD_BIT] = 1'b0;
    message[UPD_NEW_SEGMENT_LSB +: 3] = 3'(stamp);
    message[UPD_NEW_BUCKET_LSB +: 11] = 11'(stamp);
    message[UPD_NEW_WAY_LSB +: 2] = 2'd0;
    message[UPD_KEY_LSB +: 64] = 64'(stamp);
    message[UPD_ACTION_LSB +: 12] = 12'(stamp);
    return message;
  endfunction

  // clk side: drive after the falling edge, sample just before the next rising edge
  longint accepted_updates [$];
  int upd_accept_count = 0;

  always @(negedge clk) begin
    longint next_edge;
    next_edge = clk_edges + 1;

    lkup_valid <= lookups_on;
    lkup_key <= {4{$urandom}};
    lkup_meta <= 32'(next_edge);
    for (int s = 0; s < SEGMENTS; s++)
      mem_rd_data[s*BUCKET_DATA_BITS +: 32] <= 32'(next_edge);

    if (updates_on && updates_left > 0) begin
      upd_valid <= 1'b1;
      upd_data <= insert_message(next_edge);
    end else begin
      upd_valid <= 1'b0;
    end

    #400;
    if (upd_valid && upd_ready) begin
      accepted_updates.push_back(next_edge);
      upd_accept_count++;
      updates_left--;
    end
  end

  // ring side: same scheme on ring_clk
  always @(negedge ring_clk) begin
    longint next_edge;
    next_edge = ring_edges + 1;
    if (ring_on) begin
      ring_in_valid <= 1'b1;
      ring_in_data <= '0;
      ring_in_data[RING_DATA_LSB +: 32] <= ring_write ? ring_value : 32'(next_edge);
      ring_in_data[RING_ADDRESS_LSB +: 8] <= ring_address;
      ring_in_data[RING_NODE_LSB +: 4] <= 4'(ring_node);
      ring_in_data[RING_WRITE_BIT] <= ring_write;
      if (ring_one_shot)
        ring_on = 0;
    end else begin
      ring_in_valid <= 1'b0;
      ring_in_data <= '0;
    end
  end

  // pre-edge samples, indexed by the absolute edge about to come
  typedef struct {
    bit res_valid;
    bit res_clear;
    bit upd_ready;
    logic [SEGMENTS-1:0] mem_rd_en;
    bit mem_wr_any;
    logic [SEGMENTS*WAYS-1:0] mem_wr_en;
    longint res_stamp;
    logic [3:0] queue_depth;
    bit idle;
  } clk_sample_t;

  clk_sample_t clk_log [longint];

  always @(negedge clk) begin
    clk_sample_t sample;
    #400;
    sample.res_valid = res_valid;
    sample.res_clear = !res_hit && res_action == '0 && res_segment == '0;
    sample.upd_ready = upd_ready;
    sample.mem_rd_en = mem_rd_en;
    sample.mem_wr_any = mem_wr_en != '0;
    sample.mem_wr_en = mem_wr_en;
    sample.res_stamp = longint'(res_meta);
    sample.queue_depth = dut.u_update_seq.queue_depth;
    sample.idle = dut.u_update_seq.idle;
    clk_log[clk_edges + 1] = sample;
  end

  // memory writes seen at the port: which message stamp they carry
  longint written_stamps [$];
  always @(negedge clk) begin
    #400;
    for (int t = 0; t < SEGMENTS; t++)
      if (mem_wr_en[t*WAYS +: WAYS] != '0)
        written_stamps.push_back(longint'(mem_wr_data[t*WAY_BITS + WAY_KEY_LSB +: 64]));
  end

  // read data loads into T3 of each tile, recorded by the stamp that it took
  longint t3_first [SEGMENTS];
  logic [31:0] t3_seen [SEGMENTS];
  bit t3_watch = 0;

  always @(negedge clk) begin
    logic [31:0] value [SEGMENTS];
    #400;
    value[0] = dut.u_tile0.t3_data[31:0];
    value[1] = dut.u_tile1.t3_data[31:0];
    value[2] = dut.u_tile2.t3_data[31:0];
    value[3] = dut.u_tile3.t3_data[31:0];
    value[4] = dut.u_tile4.t3_data[31:0];
    value[5] = dut.u_tile5.t3_data[31:0];
    value[6] = dut.u_tile6.t3_data[31:0];
    value[7] = dut.u_tile7.t3_data[31:0];
    for (int t = 0; t < SEGMENTS; t++) begin
      if (t3_watch && t3_first[t] < 0 && value[t] != t3_seen[t])
        t3_first[t] = longint'(value[t]);
      t3_seen[t] = value[t];
    end
  end

  // ring samples: node takes, and what leaves at ring_out
  typedef struct {
    bit top_take;
    bit tile0_take;
    bit tile7_take;
    bit out_valid;
    logic [RING_BITS-1:0] out_data;
    realtime at;
  } ring_sample_t;

  ring_sample_t ring_log [longint];

  always @(negedge ring_clk) begin
    ring_sample_t sample;
    #2400;
    sample.top_take = dut.u_ring_node.take;
    sample.tile0_take = dut.u_tile0.u_ring_node.take;
    sample.tile7_take = dut.u_tile7.u_ring_node.take;
    sample.out_valid = ring_out_valid;
    sample.out_data = ring_out_data;
    sample.at = $realtime + 100;
    ring_log[ring_edges + 1] = sample;
  end

  // helpers
  task automatic clk_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic ring_cycles(int count);
    repeat (count) @(posedge ring_clk);
  endtask

  // the reset port changes 100 ps after a falling edge, so the next rising edge is edge 1
  task automatic set_core_reset(bit level);
    @(negedge clk);
    #100;
    rst_n = level;
    if (level)
      core_release_abs = clk_edges + 1;
    else
      core_assert_abs = clk_edges + 1;
  endtask

  task automatic set_ring_reset(bit level);
    @(negedge ring_clk);
    #100;
    ring_rst_n = level;
    if (level)
      ring_release_abs = ring_edges + 1;
    else
      ring_assert_abs = ring_edges + 1;
  endtask

  function automatic int ring_edges_after_clk(longint ring_abs, longint clk_abs);
    int count;
    count = 0;
    for (longint e = ring_abs; e > 0; e--) begin
      if (!ring_log.exists(e) || ring_log[e].at <= clk_edge_time[clk_abs])
        break;
      count++;
    end
    return count;
  endfunction

  function automatic void check(bit condition, string what);
    if (!condition) begin
      errors++;
      $display("MISMATCH %s", what);
    end
  endfunction

  // core reset trial: assertion with messages at edges 1 to 5, release with messages and requests
  task automatic core_trial(int trial, int node);
    longint first_accept;
    longint last_res_valid;
    longint upd_ready_low;
    longint upd_ready_high;
    longint mem_rd_low;
    bit quiet;
    bit clear;
    bit lost;
    longint first_result_edge;
    longint first_result_stamp;
    longint first_rd_en [SEGMENTS];
    longint take_ring;
    int after_edge2;
    longint accepted_before;
    int answers_ok;
    longint first_write;
    int write_segment;
    int answers_error;

    // assertion, mid-traffic
    accepted_updates.delete();
    updates_on = 1;
    updates_left = 5;
    set_core_reset(0);
    clk_cycles(5);
    updates_on = 0;
    updates_left = 0;
    clk_cycles(55);
    ring_node = node;
    ring_write = 0;
    ring_address = 8'h02;
    ring_on = 1;
    clk_cycles(65);

    $display("trial %0d core reset asserted at abs clk edge %0d", trial, core_assert_abs);
    foreach (accepted_updates[i])
      $display("  update accepted at assert edge %0d", accepted_updates[i] - core_assert_abs + 1);

    last_res_valid = -1;
    upd_ready_low = -1;
    mem_rd_low = -1;
    for (longint e = core_assert_abs; e < core_assert_abs + 25; e++) begin
      if (clk_log[e + 1].res_valid)
        last_res_valid = e - core_assert_abs + 1;
      if (upd_ready_low < 0 && !clk_log[e + 1].upd_ready)
        upd_ready_low = e - core_assert_abs + 1;
      if (mem_rd_low < 0 && clk_log[e + 1].mem_rd_en == '0)
        mem_rd_low = e - core_assert_abs + 1;
    end
    $display("  res_valid last 1 after assert edge %0d", last_res_valid);
    $display("  upd_ready first 0 after assert edge %0d", upd_ready_low);
    $display("  mem_rd_en all 0 from after assert edge %0d", mem_rd_low);

    quiet = 1;
    clear = 1;
    for (longint e = core_assert_abs + 2; e < core_assert_abs + 119; e++) begin
      if (clk_log[e + 1].res_valid || clk_log[e + 1].upd_ready || clk_log[e + 1].mem_rd_en != '0 || clk_log[e + 1].mem_wr_any)
        quiet = 0;
      if (!clk_log[e + 1].res_clear)
        clear = 0;
    end
    $display("  from after assert edge 3 to edge 119: res_valid, upd_ready, mem_rd_en, mem_wr_en all 0: %0d; res_hit, res_action, res_segment 0: %0d",
             quiet, clear);
    $display("  queue depth %0d, idle %0d, lookup_enable %0d during reset",
             clk_log[clk_edges].queue_depth, clk_log[clk_edges].idle, dut.u_top_regs.lookup_enable);

    // answers leaving the ring during the core reset
    answers_ok = 0;
    answers_error = 0;
    foreach (ring_log[e])
      if (ring_log[e].at > clk_edge_time[core_assert_abs] && ring_log[e].out_valid && ring_log[e].out_data[RING_RESPONSE_BIT]) begin
        if (ring_log[e].out_data[RING_ERROR_BIT])
          answers_error++;
        else
          answers_ok++;
      end
    $display("  ring answers during core reset: %0d with the error bit, %0d without", answers_error, answers_ok);
    check(answers_ok == 0, "ring refused in core reset");
    check(answers_error > 0, "ring answers in core reset");

    // release with lookups, messages and ring requests offered before it
    accepted_before = accepted_updates.size();
    updates_on = 1;
    updates_left = 3;
    for (int t = 0; t < SEGMENTS; t++)
      t3_first[t] = -1;
    t3_watch = 1;
    clk_cycles(2);
    set_core_reset(1);
    clk_cycles(80);
    updates_on = 0;
    ring_on = 0;
    t3_watch = 0;

    first_accept = -1;
    for (int i = accepted_before; i < accepted_updates.size(); i++)
      if (first_accept < 0)
        first_accept = accepted_updates[i] - core_release_abs + 1;

    first_result_edge = -1;
    first_result_stamp = -1;
    upd_ready_high = -1;
    for (int t = 0; t < SEGMENTS; t++)
      first_rd_en[t] = -1;
    for (longint e = core_release_abs; e < core_release_abs + 80; e++) begin
      if (upd_ready_high < 0 && clk_log[e + 1].upd_ready)
        upd_ready_high = e - core_release_abs + 1;
      if (first_result_edge < 0 && clk_log[e + 1].res_valid) begin
        first_result_edge = e - core_release_abs + 1;
        first_result_stamp = clk_log[e + 1].res_stamp - core_release_abs + 1;
      end
      for (int t = 0; t < SEGMENTS; t++)
        if (first_rd_en[t] < 0 && clk_log[e + 1].mem_rd_en[t])
          first_rd_en[t] = e - core_release_abs + 1;
    end

    first_write = -1;
    write_segment = -1;
    for (longint e = core_release_abs; e < core_release_abs + 80; e++)
      if (first_write < 0 && clk_log[e + 1].mem_wr_any) begin
        first_write = e - core_release_abs + 1;
        for (int t = 0; t < SEGMENTS; t++)
          if (clk_log[e + 1].mem_wr_en[t*WAYS +: WAYS] != '0)
            write_segment = t;
      end

    take_ring = -1;
    foreach (ring_log[e]) begin
      bit taken;
      taken = node == TOP_NODE ? ring_log[e].top_take : ring_log[e].tile0_take;
      if (take_ring < 0 && taken && ring_log[e].at > clk_edge_time[core_release_abs])
        take_ring = e;
    end
    after_edge2 = ring_edges_after_clk(take_ring, core_release_abs + 1);

    $display("trial %0d core reset released at abs clk edge %0d", trial, core_release_abs);
    $display("  upd_ready first 1 after edge %0d", upd_ready_high);
    $display("  first update accepted at edge %0d, for segment %0d; first mem_wr_en after edge %0d, tile %0d",
             first_accept, (first_accept + core_release_abs - 1) % 8, first_write, write_segment);
    $display("  first lookup taken at edge %0d, its result first valid after edge %0d", first_result_stamp, first_result_edge);
    for (int t = 0; t < SEGMENTS; t++)
      $display("  tile %0d: mem_rd_en first 1 after edge %0d, first read data taken at edge %0d",
               t, first_rd_en[t], t3_first[t] - core_release_abs + 1);
    $display("  ring request for node %0d first taken at ring edge %0d, the %0d. ring edge after clk edge 2",
             node, take_ring, after_edge2);

    // none of the messages taken at the assertion may reach the memory
    clk_cycles(150);
    lost = 1;
    foreach (written_stamps[i])
      for (int j = 0; j < accepted_before; j++)
        if (written_stamps[i] == accepted_updates[j])
          lost = 0;
    $display("  messages accepted at assertion never written: %0d; writes seen since: %0d", lost, written_stamps.size());
    written_stamps.delete();

    check(last_res_valid == 2, "last result at assertion");
    check(upd_ready_low == 2, "upd_ready at assertion");
    check(mem_rd_low == 3, "mem_rd_en at assertion");
    check(accepted_before == 2 && accepted_updates[0] - core_assert_abs + 1 == 1 && accepted_updates[1] - core_assert_abs + 1 == 2,
          "messages taken at assertion edges 1 and 2");
    check(upd_ready_high == 3, "upd_ready at release");
    check(first_accept == 4, "first update edge");
    check(first_write == 8 + (4 - write_segment / 2), "first write edge");
    check(first_result_stamp == 3, "first lookup edge");
    check(first_result_edge == 52, "first result edge");
    check(after_edge2 == 3, "ring take after core release");
    check(lost, "messages at assertion lost");
    check(quiet && clear, "outputs in reset");
    for (int t = 0; t < SEGMENTS; t++)
      check(t3_first[t] - core_release_abs + 1 == 6 * t + 6, $sformatf("read data tile %0d", t));
  endtask

  // ring reset trial: requests offered every ring cycle through assertion and release
  task automatic ring_trial(int trial, int node);
    longint last_out;
    longint first_stamp;
    longint first_stamp_edge;
    longint take_edge;
    longint results_before;
    int results_in_reset;
    int accepted_in_reset;
    int writes_in_reset;
    bit enable_kept;

    ring_node = node;
    ring_write = 0;
    ring_address = node == TOP_NODE ? 8'h02 : 8'h38;
    ring_on = 1;
    ring_cycles(16);
    set_ring_reset(0);
    ring_cycles(2);

    // traffic on clk goes on during the ring reset
    accepted_in_reset = upd_accept_count;
    written_stamps.delete();
    updates_on = 1;
    updates_left = 2;
    results_in_reset = 0;
    fork
      begin
        repeat (8 * 5) begin
          @(negedge clk);
          #400;
          if (res_valid)
            results_in_reset++;
        end
      end
    join
    ring_cycles(8);
    accepted_in_reset = upd_accept_count - accepted_in_reset;
    writes_in_reset = written_stamps.size();

    last_out = -1;
    for (longint e = ring_assert_abs; e < ring_assert_abs + 10; e++)
      if (ring_log[e + 1].out_valid)
        last_out = e - ring_assert_abs + 1;

    set_ring_reset(1);
    ring_cycles(24);
    ring_on = 0;
    ring_cycles(20);

    first_stamp = -1;
    first_stamp_edge = -1;
    take_edge = -1;
    for (longint e = ring_release_abs - 3; e < ring_release_abs + 40; e++) begin
      longint stamp;
      stamp = longint'(ring_log[e + 1].out_data[31:0]) - ring_release_abs + 1;
      if (first_stamp < 0 && ring_log[e + 1].out_valid && stamp >= -5 && stamp <= 40) begin
        first_stamp = stamp;
        first_stamp_edge = e - ring_release_abs + 1;
      end
    end
    for (longint e = ring_release_abs; e < ring_release_abs + 40; e++) begin
      bit taken;
      taken = node == TOP_NODE ? ring_log[e].top_take : node == 0 ? ring_log[e].tile0_take : ring_log[e].tile7_take;
      if (take_edge < 0 && taken)
        take_edge = e - ring_release_abs + 1;
    end
    enable_kept = dut.u_top_regs.lookup_enable == 1'b1;

    $display("trial %0d ring reset at abs ring edge %0d, released at %0d, requests for node %0d",
             trial, ring_assert_abs, ring_release_abs, node);
    $display("  ring_out_valid last 1 after assert ring edge %0d", last_out);
    $display("  during ring reset: %0d results in 40 clk cycles, %0d updates accepted, %0d memory writes, lookup_enable kept %0d",
             results_in_reset, accepted_in_reset, writes_in_reset, enable_kept);
    $display("  first packet passed on after release: offered at ring edge %0d (refused, leaves ring_out after ring edge %0d)",
             first_stamp, first_stamp_edge);
    $display("  node %0d takes its first request at its ring edge %0d, offered at ring_in at ring edge %0d",
             node, take_edge, node == TOP_NODE ? take_edge : take_edge - (8 - node));

    check(last_out == 2, "ring_out_valid after ring assertion");
    if (node == 0) begin
      check(take_edge == 11, "tile 0 takes the packet offered at ring edge 3");
    end else begin
      check(first_stamp == 3, "first packet after ring release");
      check(take_edge == 10, "first take after ring release");
    end
    check(results_in_reset == 40, "lookups during ring reset");
    check(enable_kept, "lookup enable kept");
  endtask

  initial begin
    int node;
    clk_cycles(2);
    lookups_on = 1;
    ring_cycles(20);
    rst_n = 1;
    ring_rst_n = 1;
    clk_cycles(200);

    for (int trial = 0; trial < 8; trial++) begin
      core_trial(trial, trial % 2 == 0 ? TOP_NODE : 0);
      clk_cycles(97 + 13 * trial);
    end

    // lookup enable on, so that a ring reset can be seen not to clear it
    ring_node = TOP_NODE;
    ring_write = 1;
    ring_address = 8'h00;
    ring_value = 32'd1;
    ring_one_shot = 1;
    ring_on = 1;
    ring_cycles(40);
    ring_one_shot = 0;
    ring_write = 0;
    $display("lookup_enable after ring write: %0d", dut.u_top_regs.lookup_enable);

    for (int trial = 0; trial < 6; trial++) begin
      node = trial % 3 == 0 ? TOP_NODE : trial % 3 == 1 ? 7 : 0;
      ring_trial(trial, node);
      clk_cycles(50 + 7 * trial);
    end

    $display("RESET PROBE %s, %0d mismatches", errors == 0 ? "MATCH" : "DIFFER", errors);
    $finish;
  end

endmodule
