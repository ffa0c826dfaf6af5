module tsu_update_seq
  import tsu_pkg::*;
(
  input  logic clk,
  // the synchronized core reset, which also closes upd_ready
  input  logic rst_n,
  input  logic upd_valid,
  // bits 191 to 178 of a message are ignored
  // verilator lint_off UNUSEDSIGNAL
  input  logic [191:0] upd_data,
  // verilator lint_on UNUSEDSIGNAL
  output logic upd_ready,
  output logic [7:0] cmd_valid,
  output logic cmd_new,
  output logic [10:0] cmd_addr,
  output logic [3:0] cmd_way_en,
  output logic [143:0] cmd_data,
  output logic cmd_clear,
  output logic cmd_parity,
  output logic [2:0] committed_version,
  output logic batch_open,
  output logic batch_parity,
  input  logic version_write,
  input  logic [2:0] version_write_data,
  output logic [3:0] queue_depth,
  output logic idle,
  output logic [4:0] error_set,
  output logic error_event,
  output logic commit_event
);

  localparam int WAY_INDEX_BITS = $clog2(WAYS);
  localparam int LOC_BITS = SEGMENT_BITS + BUCKET_BITS + WAY_INDEX_BITS;
  localparam int STORED_BITS = UPD_OLD_VERSION_LSB + VERSION_BITS;
  localparam int BUFFER_DEPTH = QUEUE_DEPTH - 1;
  localparam int POINTER_BITS = $clog2(BUFFER_DEPTH);
  localparam int COUNT_BITS = $clog2(QUEUE_DEPTH + 1);
  localparam int INSERT_BITS = $clog2(MAX_GROUP_INSERTS + 1);
  localparam int ENTRY_INDEX_BITS = $clog2(MAX_GROUP_INSERTS);
  localparam int DRAIN_BITS = $clog2(DRAIN_CYCLES + 1);

  // a location is {way, bucket, segment}, as laid out in the message
  typedef logic [LOC_BITS-1:0] location_t;

  // the queue is a head register behind a buffer of seven messages
  logic [STORED_BITS-1:0] buffer_data [BUFFER_DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0] buffer_count;
  logic head_valid;
  // room in the queue after the previous edge; upd_ready falls with the
  // synchronized reset itself, the synchronizer's second stage, so no message
  // is taken at the edge at which the queue takes its reset
  logic room;
  logic [STORED_BITS-1:0] head;

  logic [INSERT_BITS-1:0] inserts;
  logic batch_closed;
  logic [MAX_GROUP_INSERTS-1:0] new_valid;
  location_t new_location [MAX_GROUP_INSERTS];
  logic [MAX_GROUP_INSERTS-1:0] freed_valid;
  location_t freed_location [MAX_GROUP_INSERTS];
  logic [DRAIN_BITS-1:0] drain_count;

  // head message
  logic head_delete;
  logic head_last;
  logic head_has_old;
  location_t head_new_location;
  location_t head_old_location;
  logic [VERSION_BITS-1:0] head_old_version;

  assign head_delete = head[UPD_OPCODE_BIT] == 1'(OPCODE_DELETE);
  assign head_last = head[UPD_LAST_BIT];
  assign head_has_old = head[UPD_HAS_OLD_BIT];
  assign head_new_location = head[UPD_NEW_SEGMENT_LSB +: LOC_BITS];
  assign head_old_location = head[UPD_OLD_SEGMENT_LSB +: LOC_BITS];
  assign head_old_version = head[UPD_OLD_VERSION_LSB +: VERSION_BITS];

  // batch state
  logic [VERSION_BITS-1:0] next_version;
  logic invalidating;
  logic drained;
  logic commit;
  logic taking;

  assign next_version = committed_version + 1'b1;
  assign invalidating = !batch_open && (freed_valid != '0);
  assign drained = drain_count >= DRAIN_BITS'(DRAIN_CYCLES - 1);
  assign commit = batch_open && batch_closed && drained;
  assign taking = head_valid && !batch_closed && !invalidating;
  assign idle = !head_valid && (buffer_count == '0) && !batch_open && (freed_valid == '0) && (drain_count == DRAIN_BITS'(DRAIN_CYCLES));
  assign queue_depth = buffer_count + COUNT_BITS'(head_valid);

  // group rule checks
  logic [MAX_GROUP_INSERTS-1:0] freed_match;
  logic [MAX_GROUP_INSERTS-1:0] new_match;
  logic self_conflict;
  logic freed_hit;
  logic new_hit;
  logic group_full;
  logic version_clash;

  always_comb begin
    for (int i = 0; i < MAX_GROUP_INSERTS; i++) begin
      freed_match[i] = freed_valid[i] && (freed_location[i] == head_new_location);
      new_match[i] = new_valid[i] && (new_location[i] == head_old_location);
    end
  end

  assign self_conflict = head_has_old && (head_old_location == head_new_location);
  assign freed_hit = freed_match != '0;
  assign new_hit = head_has_old && (new_match != '0);
  assign group_full = batch_open && (inserts == INSERT_BITS'(MAX_GROUP_INSERTS));
  assign version_clash = head_has_old && (head_old_version == next_version);

  // decision for the head message
  logic insert_step;
  logic delete_step;
  logic drop;
  logic break_rule;
  logic accept;
  logic delete_in_group;
  logic delete_write;
  logic pop;
  logic open_batch;
  logic close_batch;

  assign insert_step = taking && !head_delete;
  assign delete_step = taking && head_delete;
  assign drop = insert_step && self_conflict;
  assign break_rule = insert_step && !self_conflict && (group_full || version_clash || freed_hit || new_hit);
  assign accept = insert_step && !self_conflict && !break_rule;
  assign delete_in_group = delete_step && batch_open;
  assign delete_write = delete_step && !batch_open && drained;
  assign pop = drop || accept || delete_write;
  assign open_batch = (accept || break_rule) && !batch_open;
  assign close_batch = (accept && head_last) || break_rule || (drop && batch_open) || delete_in_group;

  logic [4:0] errors;

  assign errors[0] = break_rule && group_full;
  assign errors[1] = break_rule && version_clash;
  assign errors[2] = (break_rule && (freed_hit || new_hit)) || drop;
  assign errors[3] = delete_in_group;
  assign errors[4] = version_write && !idle;

  // invalidation of the first freed location
  logic [ENTRY_INDEX_BITS-1:0] first_freed;
  location_t invalid_location;
  logic invalidate;

  always_comb begin
    first_freed = '0;
    for (int i = MAX_GROUP_INSERTS - 1; i >= 0; i--) begin
      if (freed_valid[i]) begin
        first_freed = ENTRY_INDEX_BITS'(i);
      end
    end
  end

  assign invalid_location = freed_location[first_freed];
  assign invalidate = (commit || invalidating) && (freed_valid != '0);

  // next command
  logic command_load;
  location_t write_location;
  logic [SEGMENT_BITS-1:0] write_segment;
  logic [BUCKET_BITS-1:0] write_bucket;
  logic [WAY_INDEX_BITS-1:0] write_way;
  logic parity_next;
  logic [WAY_BITS-1:0] new_copy;

  assign command_load = accept || delete_write || commit || invalidate;
  assign write_location = invalidate ? invalid_location : head_new_location;
  assign write_segment = write_location[0 +: SEGMENT_BITS];
  assign write_bucket = write_location[SEGMENT_BITS +: BUCKET_BITS];
  assign write_way = write_location[SEGMENT_BITS + BUCKET_BITS +: WAY_INDEX_BITS];
  assign parity_next = open_batch ? !batch_parity : batch_parity;

  always_comb begin
    new_copy = '0;
    new_copy[WAY_KEY_LSB +: KEY_BITS] = head[UPD_KEY_LSB +: KEY_BITS];
    new_copy[WAY_VALID_BIT] = 1'b1;
    new_copy[WAY_VERSION_LSB +: VERSION_BITS] = next_version;
    new_copy[WAY_ACTION_LSB +: ACTION_BITS] = head[UPD_ACTION_LSB +: ACTION_BITS];
  end

  // queue
  logic push;
  logic head_load;
  logic head_valid_next;
  logic [COUNT_BITS-1:0] buffer_count_next;
  logic [COUNT_BITS-1:0] depth_next;

  assign upd_ready = room && rst_n;
  assign push = upd_valid && upd_ready;
  assign head_load = (buffer_count != '0) && (!head_valid || pop);
  assign head_valid_next = head_load || (head_valid && !pop);
  assign buffer_count_next = buffer_count + COUNT_BITS'(push) - COUNT_BITS'(head_load);
  assign depth_next = buffer_count_next + COUNT_BITS'(head_valid_next);

  // the free slot takes upd_data in every ready cycle, whether upd_valid is
  // set or not, so the late upd_valid steers only the pointer and the count.
  always_ff @(posedge clk) begin
    if (room) begin
      buffer_data[write_pointer] <= upd_data[STORED_BITS-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      head <= buffer_data[read_pointer];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      buffer_count <= '0;
      head_valid <= 1'b0;
      room <= 1'b0;
    end
    else begin
      if (push) begin
        write_pointer <= (write_pointer == POINTER_BITS'(BUFFER_DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (head_load) begin
        read_pointer <= (read_pointer == POINTER_BITS'(BUFFER_DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      buffer_count <= buffer_count_next;
      head_valid <= head_valid_next;
      room <= depth_next < COUNT_BITS'(QUEUE_DEPTH);
    end
  end

  // batch state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      committed_version <= '0;
      batch_open <= 1'b0;
      batch_closed <= 1'b0;
      batch_parity <= 1'b0;
      inserts <= '0;
      new_valid <= '0;
      freed_valid <= '0;
      drain_count <= DRAIN_BITS'(DRAIN_CYCLES);
    end
    else begin
      if (commit) begin
        committed_version <= next_version;
        batch_open <= 1'b0;
        batch_closed <= 1'b0;
        inserts <= '0;
        new_valid <= '0;
      end
      else begin
        if (open_batch) begin
          batch_open <= 1'b1;
          batch_parity <= !batch_parity;
        end
        if (close_batch) begin
          batch_closed <= 1'b1;
        end
        if (accept) begin
          inserts <= inserts + 1'b1;
          new_valid[inserts[ENTRY_INDEX_BITS-1:0]] <= 1'b1;
          freed_valid[inserts[ENTRY_INDEX_BITS-1:0]] <= head_has_old;
        end
      end

      if (invalidate) begin
        freed_valid[first_freed] <= 1'b0;
      end

      if (version_write && idle) begin
        committed_version <= version_write_data;
      end

      if (command_load) begin
        drain_count <= '0;
      end
      else if (drain_count != DRAIN_BITS'(DRAIN_CYCLES)) begin
        drain_count <= drain_count + 1'b1;
      end
    end
  end

  // locations need no reset, their valid bits qualify them
  always_ff @(posedge clk) begin
    if (accept) begin
      new_location[inserts[ENTRY_INDEX_BITS-1:0]] <= head_new_location;
      freed_location[inserts[ENTRY_INDEX_BITS-1:0]] <= head_old_location;
    end
  end

  // command register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_valid <= '0;
      cmd_new <= 1'b0;
      cmd_addr <= '0;
      cmd_way_en <= '0;
      cmd_data <= '0;
      cmd_clear <= 1'b0;
      cmd_parity <= 1'b0;
    end
    else begin
      cmd_valid <= '0;
      cmd_new <= accept;
      cmd_clear <= commit;
      if (accept || delete_write || invalidate) begin
        cmd_valid[write_segment] <= 1'b1;
        cmd_addr <= write_bucket;
        cmd_way_en <= WAYS'(1) << write_way;
        cmd_data <= accept ? new_copy : '0;
      end
      if (command_load) begin
        cmd_parity <= parity_next;
      end
    end
  end

  // event pulses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_set <= '0;
      error_event <= 1'b0;
      commit_event <= 1'b0;
    end
    else begin
      error_set <= errors;
      error_event <= drop || break_rule || delete_in_group;
      commit_event <= commit;
    end
  end

endmodule
