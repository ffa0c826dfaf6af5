module tsu_tile
  import tsu_pkg::*;
(
  input  logic                          clk,
  input  logic                          ring_clk,
  input  logic                          rst_n,
  input  logic                          ring_rst_n,
  input  logic [SEGMENT_BITS-1:0]       seg_id,

  input  logic                          kin_valid,
  input  logic [KEY_BITS-1:0]           kin_key,
  input  logic [META_BITS-1:0]          kin_meta,
  input  logic [PHV_BITS-1:0]           kin_phv,
  output logic                          kout_valid,
  output logic [KEY_BITS-1:0]           kout_key,
  output logic [META_BITS-1:0]          kout_meta,
  output logic [PHV_BITS-1:0]           kout_phv,

  output logic                          mem_rd_en,
  output logic [BUCKET_BITS-1:0]        mem_rd_addr,
  input  logic [BUCKET_DATA_BITS-1:0]   mem_rd_data,
  output logic [WAYS-1:0]               mem_wr_en,
  output logic [BUCKET_BITS-1:0]        mem_wr_addr,
  output logic [WAY_BITS-1:0]           mem_wr_data,

  input  logic                          wr_valid,
  input  logic                          wr_new,
  input  logic [BUCKET_BITS-1:0]        wr_addr,
  input  logic [WAYS-1:0]               wr_way_en,
  input  logic [WAY_BITS-1:0]           wr_data,
  input  logic                          wr_clear,
  input  logic                          wr_parity,

  input  logic                          ring_in_valid,
  input  logic [RING_BITS-1:0]          ring_in_data,
  output logic                          ring_out_valid,
  output logic [RING_BITS-1:0]          ring_out_data,

  input  logic                          scan_en,
  // scan_in is connected by the chain stitching after placement
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [TILE_CHAINS-1:0]        scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [TILE_CHAINS-1:0]        scan_out
);

  assign scan_out = '0;

  // resets
  logic core_reset_n;
  logic ring_reset_n;

  tsu_reset_sync u_core_reset_sync (
    .clk        (clk),
    .async_rst_n(rst_n),
    .sync_rst_n (core_reset_n)
  );

  tsu_reset_sync u_ring_reset_sync (
    .clk        (ring_clk),
    .async_rst_n(ring_rst_n),
    .sync_rst_n (ring_reset_n)
  );

  // registers and ring node
  logic                                   reg_write;
  logic [RING_ADDRESS_BITS-1:0]           reg_address;
  logic [RING_DATA_BITS-1:0]              reg_write_data;
  logic [RING_DATA_BITS-1:0]              reg_read_data;
  logic [BUCKET_BITS-1:0][INDEX_BITS-1:0] select;
  logic [KEY_BITS-1:0]                    key_mask;
  logic [3:0]                             pending_count;
  logic                                   pending_parity;
  logic                                   pending_overflow;

  tsu_ring_node u_ring_node (
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_reset_n),
    .clk           (clk),
    .rst_n         (core_reset_n),
    .node_id       ({1'b0, seg_id}),
    .ring_in_valid (ring_in_valid),
    .ring_in_data  (ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data (ring_out_data),
    .reg_write     (reg_write),
    .reg_address   (reg_address),
    .reg_write_data(reg_write_data),
    .reg_read_data (reg_read_data)
  );

  tsu_tile_regs u_regs (
    .clk             (clk),
    .reset_n         (core_reset_n),
    .scan_en         (scan_en),
    .reg_write       (reg_write),
    .reg_address     (reg_address),
    .reg_write_data  (reg_write_data),
    .reg_read_data   (reg_read_data),
    .pending_count   (pending_count),
    .pending_parity  (pending_parity),
    .pending_overflow(pending_overflow),
    .select          (select),
    .key_mask        (key_mask)
  );

  // valid pipe
  logic t0_valid;
  logic t1_valid;
  logic t2_valid;
  logic t3_valid;
  logic t4_valid;
  logic t5_valid;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      t0_valid <= 1'b0;
      t1_valid <= 1'b0;
      t2_valid <= 1'b0;
      t3_valid <= 1'b0;
      t4_valid <= 1'b0;
      t5_valid <= 1'b0;
    end else begin
      t0_valid <= kin_valid;
      t1_valid <= t0_valid;
      t2_valid <= t1_valid;
      t3_valid <= t2_valid;
      t4_valid <= t3_valid;
      t5_valid <= t4_valid;
    end
  end

  // stage clock gates
  logic t0_clk;
  logic t1_clk;
  logic t2_clk;
  logic t3_clk;
  logic t4_clk;
  logic t5_clk;

  tsu_clock_gate u_t0_gate (
    .clk      (clk),
    .enable   (kin_valid),
    .scan_en  (scan_en),
    .gated_clk(t0_clk)
  );

  tsu_clock_gate u_t1_gate (
    .clk      (clk),
    .enable   (t0_valid),
    .scan_en  (scan_en),
    .gated_clk(t1_clk)
  );

  tsu_clock_gate u_t2_gate (
    .clk      (clk),
    .enable   (t1_valid),
    .scan_en  (scan_en),
    .gated_clk(t2_clk)
  );

  tsu_clock_gate u_t3_gate (
    .clk      (clk),
    .enable   (t2_valid),
    .scan_en  (scan_en),
    .gated_clk(t3_clk)
  );

  tsu_clock_gate u_t4_gate (
    .clk      (clk),
    .enable   (t3_valid),
    .scan_en  (scan_en),
    .gated_clk(t4_clk)
  );

  tsu_clock_gate u_t5_gate (
    .clk      (clk),
    .enable   (t4_valid),
    .scan_en  (scan_en),
    .gated_clk(t5_clk)
  );

  // T0 hop register
  logic [KEY_BITS-1:0]  t0_key;
  logic [META_BITS-1:0] t0_meta;
  logic [PHV_BITS-1:0]  t0_phv;

  always_ff @(posedge t0_clk) begin
    t0_key <= kin_key;
    t0_meta <= kin_meta;
    t0_phv <= kin_phv;
  end

  // T1 index
  logic [KEY_BITS-1:0]    t1_key;
  logic [META_BITS-1:0]   t1_meta;
  logic [PHV_BITS-1:0]    t1_phv;
  logic [BUCKET_BITS-1:0] t1_bucket;

  tsu_index u_index (
    .clk     (t1_clk),
    .key     (t0_key[INDEX_BITS-1:0]),
    .key_mask(key_mask[INDEX_BITS-1:0]),
    .select  (select),
    .bucket  (t1_bucket)
  );

  always_ff @(posedge t1_clk) begin
    t1_key <= t0_key;
    t1_meta <= t0_meta;
    t1_phv <= t0_phv;
  end

  assign mem_rd_en = t1_valid;
  assign mem_rd_addr = t1_bucket;

  // T2 address cycle and pending marks
  logic [KEY_BITS-1:0]  t2_key;
  logic [META_BITS-1:0] t2_meta;
  logic [PHV_BITS-1:0]  t2_phv;
  logic [WAYS-1:0]      t2_pending;
  logic                 t2_parity;
  logic [WAYS-1:0]      pending_mark;

  tsu_write_port u_write_port (
    .clk             (clk),
    .reset_n         (core_reset_n),
    .scan_en         (scan_en),
    .wr_valid        (wr_valid),
    .wr_new          (wr_new),
    .wr_addr         (wr_addr),
    .wr_way_en       (wr_way_en),
    .wr_data         (wr_data),
    .wr_clear        (wr_clear),
    .wr_parity       (wr_parity),
    .mem_wr_en       (mem_wr_en),
    .mem_wr_addr     (mem_wr_addr),
    .mem_wr_data     (mem_wr_data),
    .lookup_bucket   (t1_bucket),
    .pending_mark    (pending_mark),
    .pending_parity  (pending_parity),
    .pending_count   (pending_count),
    .pending_overflow(pending_overflow)
  );

  always_ff @(posedge t2_clk) begin
    t2_key <= t1_key;
    t2_meta <= t1_meta;
    t2_phv <= t1_phv;
    t2_pending <= pending_mark;
    t2_parity <= pending_parity;
  end

  // T3 read data
  logic [BUCKET_DATA_BITS-1:0] t3_data;
  logic [KEY_BITS-1:0]         t3_masked_key;
  logic [KEY_BITS-1:0]         t3_key;
  logic [META_BITS-1:0]        t3_meta;
  logic [PHV_BITS-1:0]         t3_phv;
  logic [WAYS-1:0]             t3_pending;
  logic                        t3_parity;

  always_ff @(posedge t3_clk) begin
    t3_data <= mem_rd_data;
    t3_masked_key <= t2_key & key_mask;
    t3_key <= t2_key;
    t3_meta <= t2_meta;
    t3_phv <= t2_phv;
    t3_pending <= t2_pending;
    t3_parity <= t2_parity;
  end

  // T4 match
  logic [WAYS-1:0]                   t4_match;
  logic [WAYS-1:0][VERSION_BITS-1:0] t4_version;
  logic [WAYS-1:0][ACTION_BITS-1:0]  t4_action;
  logic [KEY_BITS-1:0]               t4_key;
  logic [META_BITS-1:0]              t4_meta;
  logic [PHV_BITS-1:0]               t4_phv;
  logic [WAYS-1:0]                   t4_pending;
  logic                              t4_parity;

  tsu_compare u_compare (
    .clk        (t4_clk),
    .bucket_data(t3_data),
    .masked_key (t3_masked_key),
    .match      (t4_match),
    .version    (t4_version),
    .action     (t4_action)
  );

  always_ff @(posedge t4_clk) begin
    t4_key <= t3_key;
    t4_meta <= t3_meta;
    t4_phv <= t3_phv;
    t4_pending <= t3_pending;
    t4_parity <= t3_parity;
  end

  // T5 merge
  logic [KEY_BITS-1:0]  t5_key;
  logic [META_BITS-1:0] t5_meta;
  logic [PHV_BITS-1:0]  t5_phv;

  tsu_merge u_merge (
    .clk    (t5_clk),
    .seg_id (seg_id),
    .phv_in (t4_phv),
    .match  (t4_match),
    .version(t4_version),
    .action (t4_action),
    .pending(t4_pending),
    .parity (t4_parity),
    .phv_out(t5_phv)
  );

  always_ff @(posedge t5_clk) begin
    t5_key <= t4_key;
    t5_meta <= t4_meta;
  end

  assign kout_valid = t5_valid;
  assign kout_key = t5_key;
  assign kout_meta = t5_meta;
  assign kout_phv = t5_phv;

endmodule
