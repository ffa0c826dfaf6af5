module tsu_top
  import tsu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic ring_clk,
  input  logic ring_rst_n,

  input  logic lkup_valid,
  input  logic [KEY_BITS-1:0] lkup_key,
  input  logic [META_BITS-1:0] lkup_meta,

  output logic res_valid,
  output logic res_hit,
  output logic [ACTION_BITS-1:0] res_action,
  output logic [SEGMENT_BITS-1:0] res_segment,
  output logic [META_BITS-1:0] res_meta,

  input  logic upd_valid,
  input  logic [UPDATE_BITS-1:0] upd_data,
  output logic upd_ready,

  output logic [SEGMENTS-1:0] mem_rd_en,
  output logic [SEGMENTS*BUCKET_BITS-1:0] mem_rd_addr,
  input  logic [SEGMENTS*BUCKET_DATA_BITS-1:0] mem_rd_data,
  output logic [SEGMENTS*WAYS-1:0] mem_wr_en,
  output logic [SEGMENTS*BUCKET_BITS-1:0] mem_wr_addr,
  output logic [SEGMENTS*WAY_BITS-1:0] mem_wr_data,

  input  logic ring_in_valid,
  input  logic [RING_BITS-1:0] ring_in_data,
  output logic ring_out_valid,
  output logic [RING_BITS-1:0] ring_out_data,

  input  logic scan_en,
  // chains of the top itself are stitched after placement
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [TOP_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [TOP_CHAINS-1:0] scan_out
);

  // resets
  logic sync_rst_n;
  logic ring_sync_rst_n;

  tsu_reset_sync u_rst_sync (
    .clk(clk),
    .async_rst_n(rst_n),
    .sync_rst_n(sync_rst_n)
  );

  tsu_reset_sync u_ring_rst_sync (
    .clk(ring_clk),
    .async_rst_n(ring_rst_n),
    .sync_rst_n(ring_sync_rst_n)
  );

  // update sequencer
  logic [SEGMENTS-1:0] cmd_valid;
  logic cmd_new;
  logic [BUCKET_BITS-1:0] cmd_addr;
  logic [WAYS-1:0] cmd_way_en;
  logic [WAY_BITS-1:0] cmd_data;
  logic cmd_clear;
  logic cmd_parity;
  logic [VERSION_BITS-1:0] committed_version;
  logic batch_open;
  logic batch_parity;
  logic version_write;
  logic [VERSION_BITS-1:0] version_write_data;
  logic [3:0] queue_depth;
  logic idle;
  logic [4:0] error_set;
  logic error_event;
  logic commit_event;

  tsu_update_seq u_update_seq (
    .clk(clk),
    .rst_n(sync_rst_n),
    .upd_valid(upd_valid),
    .upd_data(upd_data),
    .upd_ready(upd_ready),
    .cmd_valid(cmd_valid),
    .cmd_new(cmd_new),
    .cmd_addr(cmd_addr),
    .cmd_way_en(cmd_way_en),
    .cmd_data(cmd_data),
    .cmd_clear(cmd_clear),
    .cmd_parity(cmd_parity),
    .committed_version(committed_version),
    .batch_open(batch_open),
    .batch_parity(batch_parity),
    .version_write(version_write),
    .version_write_data(version_write_data),
    .queue_depth(queue_depth),
    .idle(idle),
    .error_set(error_set),
    .error_event(error_event),
    .commit_event(commit_event)
  );

  // write distribution
  logic [SEGMENTS-1:0] wr_valid;
  logic [SEGMENTS-1:0] wr_new;
  logic [SEGMENTS*BUCKET_BITS-1:0] wr_addr;
  logic [SEGMENTS*WAYS-1:0] wr_way_en;
  logic [SEGMENTS*WAY_BITS-1:0] wr_data;
  logic [SEGMENTS-1:0] wr_clear;
  logic [SEGMENTS-1:0] wr_parity;

  tsu_write_dist u_write_dist (
    .clk(clk),
    .rst_n(sync_rst_n),
    .scan_en(scan_en),
    .cmd_valid(cmd_valid),
    .cmd_new(cmd_new),
    .cmd_addr(cmd_addr),
    .cmd_way_en(cmd_way_en),
    .cmd_data(cmd_data),
    .cmd_clear(cmd_clear),
    .cmd_parity(cmd_parity),
    .wr_valid(wr_valid),
    .wr_new(wr_new),
    .wr_addr(wr_addr),
    .wr_way_en(wr_way_en),
    .wr_data(wr_data),
    .wr_clear(wr_clear),
    .wr_parity(wr_parity)
  );

  // register ring: top node, tiles 7 to 0, return along the north strip
  logic ring_valid [SEGMENTS+1];
  logic [RING_BITS-1:0] ring_data [SEGMENTS+1];
  logic reg_write;
  logic [RING_ADDRESS_BITS-1:0] reg_address;
  logic [RING_DATA_BITS-1:0] reg_write_data;
  logic [RING_DATA_BITS-1:0] reg_read_data;

  tsu_ring_node u_ring_node (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_sync_rst_n),
    .clk(clk),
    .rst_n(sync_rst_n),
    .node_id(RING_NODE_BITS'(TOP_NODE)),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_valid[SEGMENTS]),
    .ring_out_data(ring_data[SEGMENTS]),
    .reg_write(reg_write),
    .reg_address(reg_address),
    .reg_write_data(reg_write_data),
    .reg_read_data(reg_read_data)
  );

  // ring return, one ring_clk register at the leg so that ring_out leaves from a flop
  always_ff @(posedge ring_clk) begin
    if (!ring_sync_rst_n)
      ring_out_valid <= 1'b0;
    else
      ring_out_valid <= ring_valid[0];
  end

  always_ff @(posedge ring_clk) begin
    ring_out_data <= ring_data[0];
  end

  // top registers
  logic lookup_enable;

  tsu_top_regs u_top_regs (
    .clk(clk),
    .rst_n(sync_rst_n),
    .reg_write(reg_write),
    .reg_address(reg_address),
    .reg_write_data(reg_write_data),
    .reg_read_data(reg_read_data),
    .lkup_valid(lkup_valid),
    .lookup_enable(lookup_enable),
    .version_write(version_write),
    .version_write_data(version_write_data),
    .committed_version(committed_version),
    .queue_depth(queue_depth),
    .batch_open(batch_open),
    .batch_parity(batch_parity),
    .idle(idle),
    .error_set(error_set),
    .error_event(error_event),
    .commit_event(commit_event)
  );

  // key chain, west to east
  logic chain_valid [SEGMENTS+1];
  logic [KEY_BITS-1:0] chain_key [SEGMENTS+1];
  logic [META_BITS-1:0] chain_meta [SEGMENTS+1];
  logic [PHV_BITS-1:0] chain_phv [SEGMENTS+1];

  assign chain_valid[0] = lkup_valid;
  assign chain_key[0] = lkup_key;
  assign chain_meta[0] = lkup_meta;
  assign chain_phv[0] = '0;

  // tiles
  tsu_tile u_tile0 (
    .clk(clk),
    .ring_clk(ring_clk),
    .rst_n(rst_n),
    .ring_rst_n(ring_rst_n),
    .seg_id(SEGMENT_BITS'(0)),
    .kin_valid(chain_valid[0]),
    .kin_key(chain_key[0]),
    .kin_meta(chain_meta[0]),
    .kin_phv(chain_phv[0]),
    .kout_valid(chain_valid[1]),
    .kout_key(chain_key[1]),
    .kout_meta(chain_meta[1]),
    .kout_phv(chain_phv[1]),
    .mem_rd_en(mem_rd_en[0]),
    .mem_rd_addr(mem_rd_addr[0*BUCKET_BITS +: BUCKET_BITS]),
    .mem_rd_data(mem_rd_data[0*BUCKET_DATA_BITS +: BUCKET_DATA_BITS]),
    .mem_wr_en(mem_wr_en[0*WAYS +: WAYS]),
    .mem_wr_addr(mem_wr_addr[0*BUCKET_BITS +: BUCKET_BITS]),
    .mem_wr_data(mem_wr_data[0*WAY_BITS +: WAY_BITS]),
    .wr_valid(wr_valid[0]),
    .wr_new(wr_new[0]),
    .wr_addr(wr_addr[0*BUCKET_BITS +: BUCKET_BITS]),
    .wr_way_en(wr_way_en[0*WAYS +: WAYS]),
    .wr_data(wr_data[0*WAY_BITS +: WAY_BITS]),
    .wr_clear(wr_clear[0]),
    .wr_parity(wr_parity[0]),
    .ring_in_valid(ring_valid[1]),
    .ring_in_data(ring_data[1]),
    .ring_out_valid(ring_valid[0]),
    .ring_out_data(ring_data[0]),
    .scan_en(scan_en),
    .scan_in(scan_in[0*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out(scan_out[0*TILE_CHAINS +: TILE_CHAINS])
  );

  tsu_tile u_tile1 (
    .clk(clk),
    .ring_clk(ring_clk),
    .rst_n(rst_n),
    .ring_rst_n(ring_rst_n),
    .seg_id(SEGMENT_BITS'(1)),
    .kin_valid(chain_valid[1]),
    .kin_key(chain_key[1]),
    .kin_meta(chain_meta[1]),
    .kin_phv(chain_phv[1]),
    .kout_valid(chain_valid[2]),
    .kout_key(chain_key[2]),
    .kout_meta(chain_meta[2]),
    .kout_phv(chain_phv[2]),
    .mem_rd_en(mem_rd_en[1]),
    .mem_rd_addr(mem_rd_addr[1*BUCKET_BITS +: BUCKET_BITS]),
    .mem_rd_data(mem_rd_data[1*BUCKET_DATA_BITS +: BUCKET_DATA_BITS]),
    .mem_wr_en(mem_wr_en[1*WAYS +: WAYS]),
    .mem_wr_addr(mem_wr_addr[1*BUCKET_BITS +: BUCKET_BITS]),
    .mem_wr_data(mem_wr_data[1*WAY_BITS +: WAY_BITS]),
    .wr_valid(wr_valid[1]),
    .wr_new(wr_new[1]),
    .wr_addr(wr_addr[1*BUCKET_BITS +: BUCKET_BITS]),
    .wr_way_en(wr_way_en[1*WAYS +: WAYS]),
    .wr_data(wr_data[1*WAY_BITS +: WAY_BITS]),
    .wr_clear(wr_clear[1]),
    .wr_parity(wr_parity[1]),
    .ring_in_valid(ring_valid[2]),
    .ring_in_data(ring_data[2]),
    .ring_out_valid(ring_valid[1]),
    .ring_out_data(ring_data[1]),
    .scan_en(scan_en),
    .scan_in(scan_in[1*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out(scan_out[1*TILE_CHAINS +: TILE_CHAINS])
  );

  tsu_tile u_tile2 (
    .clk(clk),
    .ring_clk(ring_clk),
    .rst_n(rst_n),
    .ring_rst_n(ring_rst_n),
    .seg_id(SEGMENT_BITS'(2)),
    .kin_valid(chain_valid[2]),
    .kin_key(chain_key[2]),
    .kin_meta(chain_meta[2]),
    .kin_phv(chain_phv[2]),
    .kout_valid(chain_valid[3]),
    .kout_key(chain_key[3]),
    .kout_meta(chain_meta[3]),
    .kout_phv(chain_phv[3]),
    .mem_rd_en(mem_rd_en[2]),
    .mem_rd_addr(mem_rd_addr[2*BUCKET_BITS +: BUCKET_BITS]),
    .mem_rd_data(mem_rd_data[2*BUCKET_DATA_BITS +: BUCKET_DATA_BITS]),
    .mem_wr_en(mem_wr_en[2*WAYS +: WAYS]),
    .mem_wr_addr(mem_wr_addr[2*BUCKET_BITS +: BUCKET_BITS]),
    .mem_wr_data(mem_wr_data[2*WAY_BITS +: WAY_BITS]),
    .wr_valid(wr_valid[2]),
    .wr_new(wr_new[2]),
    .wr_addr(wr_addr[2*BUCKET_BITS +: BUCKET_BITS]),
    .wr_way_en(wr_way_en[2*WAYS +: WAYS]),
    .wr_data(wr_data[2*WAY_BITS +: WAY_BITS]),
    .wr_clear(wr_clear[2]),
    .wr_parity(wr_parity[2]),
    .ring_in_valid(ring_valid[3]),
    .ring_in_data(ring_data[3]),
    .ring_out_valid(ring_valid[2]),
    .ring_out_data(ring_data[2]),
    .scan_en(scan_en),
    .scan_in(scan_in[2*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out(scan_out[2*TILE_CHAINS +: TILE_CHAINS])
  );

  tsu_tile u_tile3 (
    .clk(clk),
    .ring_clk(ring_clk),
    .rst_n(rst_n),
    .ring_rst_n(ring_rst_n),
    .seg_id(SEGMENT_BITS'(3)),
    .kin_valid(chain_valid[3]),
    .kin_key(chain_key[3]),
    .kin_meta(chain_meta[3]),
    .kin_phv(chain_phv[3]),
    .kout_valid(chain_valid[4]),
    .kout_key(chain_key[4]),
    .kout_meta(chain_meta[4]),
    .kout_phv(chain_phv[4]),
    .mem_rd_en(mem_rd_en[3]),
    .mem_rd_addr(mem_rd_addr[3*BUCKET_BITS +: BUCKET_BITS]),
    .mem_rd_data(mem_rd_data[3*BUCKET_DATA_BITS +: BUCKET_DATA_BITS]),
    .mem_wr_en(mem_wr_en[3*WAYS +: WAYS]),
    .mem_wr_addr(mem_wr_addr[3*BUCKET_BITS +: BUCKET_BITS]),
    .mem_wr_data(mem_wr_data[3*WAY_BITS +: WAY_BITS]),
    .wr_valid(wr_valid[3]),
    .wr_new(wr_new[3]),
    .wr_addr(wr_addr[3*BUCKET_BITS +: BUCKET_BITS]),
    .wr_way_en(wr_way_en[3*WAYS +: WAYS]),
    .wr_data(wr_data[3*WAY_BITS +: WAY_BITS]),
    .wr_clear(wr_clear[3]),
    .wr_parity(wr_parity[3]),
    .ring_in_valid(ring_valid[4]),
    .ring_in_data(ring_data[4]),
    .ring_out_valid(ring_valid[3]),
    .ring_out_data(ring_data[3]),
    .scan_en(scan_en),
    .scan_in(scan_in[3*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out(scan_out[3*TILE_CHAINS +: TILE_CHAINS])
  );

  tsu_tile u_tile4 (
    .clk(clk),
    .ring_clk(ring_clk),
    .rst_n(rst_n),
    .ring_rst_n(ring_rst_n),
    .seg_id(SEGMENT_BITS'(4)),
    .kin_valid(chain_valid[4]),
    .kin_key(chain_key[4]),
    .kin_meta(chain_meta[4]),
    .kin_phv(chain_phv[4]),
    .kout_valid(chain_valid[5]),
    .kout_key(chain_key[5]),
    .kout_meta(chain_meta[5]),
    .kout_phv(chain_phv[5]),
    .mem_rd_en(mem_rd_en[4]),
    .mem_rd_addr(mem_rd_addr[4*BUCKET_BITS +: BUCKET_BITS]),
    .mem_rd_data(mem_rd_data[4*BUCKET_DATA_BITS +: BUCKET_DATA_BITS]),
    .mem_wr_en(mem_wr_en[4*WAYS +: WAYS]),
    .mem_wr_addr(mem_wr_addr[4*BUCKET_BITS +: BUCKET_BITS]),
    .mem_wr_data(mem_wr_data[4*WAY_BITS +: WAY_BITS]),
    .wr_valid(wr_valid[4]),
    .wr_new(wr_new[4]),
    .wr_addr(wr_addr[4*BUCKET_BITS +: BUCKET_BITS]),
    .wr_way_en(wr_way_en[4*WAYS +: WAYS]),
    .wr_data(wr_data[4*WAY_BITS +: WAY_BITS]),
    .wr_clear(wr_clear[4]),
    .wr_parity(wr_parity[4]),
    .ring_in_valid(ring_valid[5]),
    .ring_in_data(ring_data[5]),
    .ring_out_valid(ring_valid[4]),
    .ring_out_data(ring_data[4]),
    .scan_en(scan_en),
    .scan_in(scan_in[4*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out(scan_out[4*TILE_CHAINS +: TILE_CHAINS])
  );

  tsu_tile u_tile5 (
    .clk(clk),
    .ring_clk(ring_clk),
    .rst_n(rst_n),
    .ring_rst_n(ring_rst_n),
    .seg_id(SEGMENT_BITS'(5)),
    .kin_valid(chain_valid[5]),
    .kin_key(chain_key[5]),
    .kin_meta(chain_meta[5]),
    .kin_phv(chain_phv[5]),
    .kout_valid(chain_valid[6]),
    .kout_key(chain_key[6]),
    .kout_meta(chain_meta[6]),
    .kout_phv(chain_phv[6]),
    .mem_rd_en(mem_rd_en[5]),
    .mem_rd_addr(mem_rd_addr[5*BUCKET_BITS +: BUCKET_BITS]),
    .mem_rd_data(mem_rd_data[5*BUCKET_DATA_BITS +: BUCKET_DATA_BITS]),
    .mem_wr_en(mem_wr_en[5*WAYS +: WAYS]),
    .mem_wr_addr(mem_wr_addr[5*BUCKET_BITS +: BUCKET_BITS]),
    .mem_wr_data(mem_wr_data[5*WAY_BITS +: WAY_BITS]),
    .wr_valid(wr_valid[5]),
    .wr_new(wr_new[5]),
    .wr_addr(wr_addr[5*BUCKET_BITS +: BUCKET_BITS]),
    .wr_way_en(wr_way_en[5*WAYS +: WAYS]),
    .wr_data(wr_data[5*WAY_BITS +: WAY_BITS]),
    .wr_clear(wr_clear[5]),
    .wr_parity(wr_parity[5]),
    .ring_in_valid(ring_valid[6]),
    .ring_in_data(ring_data[6]),
    .ring_out_valid(ring_valid[5]),
    .ring_out_data(ring_data[5]),
    .scan_en(scan_en),
    .scan_in(scan_in[5*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out(scan_out[5*TILE_CHAINS +: TILE_CHAINS])
  );

  tsu_tile u_tile6 (
    .clk(clk),
    .ring_clk(ring_clk),
    .rst_n(rst_n),
    .ring_rst_n(ring_rst_n),
    .seg_id(SEGMENT_BITS'(6)),
    .kin_valid(chain_valid[6]),
    .kin_key(chain_key[6]),
    .kin_meta(chain_meta[6]),
    .kin_phv(chain_phv[6]),
    .kout_valid(chain_valid[7]),
    .kout_key(chain_key[7]),
    .kout_meta(chain_meta[7]),
    .kout_phv(chain_phv[7]),
    .mem_rd_en(mem_rd_en[6]),
    .mem_rd_addr(mem_rd_addr[6*BUCKET_BITS +: BUCKET_BITS]),
    .mem_rd_data(mem_rd_data[6*BUCKET_DATA_BITS +: BUCKET_DATA_BITS]),
    .mem_wr_en(mem_wr_en[6*WAYS +: WAYS]),
    .mem_wr_addr(mem_wr_addr[6*BUCKET_BITS +: BUCKET_BITS]),
    .mem_wr_data(mem_wr_data[6*WAY_BITS +: WAY_BITS]),
    .wr_valid(wr_valid[6]),
    .wr_new(wr_new[6]),
    .wr_addr(wr_addr[6*BUCKET_BITS +: BUCKET_BITS]),
    .wr_way_en(wr_way_en[6*WAYS +: WAYS]),
    .wr_data(wr_data[6*WAY_BITS +: WAY_BITS]),
    .wr_clear(wr_clear[6]),
    .wr_parity(wr_parity[6]),
    .ring_in_valid(ring_valid[7]),
    .ring_in_data(ring_data[7]),
    .ring_out_valid(ring_valid[6]),
    .ring_out_data(ring_data[6]),
    .scan_en(scan_en),
    .scan_in(scan_in[6*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out(scan_out[6*TILE_CHAINS +: TILE_CHAINS])
  );

  tsu_tile u_tile7 (
    .clk(clk),
    .ring_clk(ring_clk),
    .rst_n(rst_n),
    .ring_rst_n(ring_rst_n),
    .seg_id(SEGMENT_BITS'(7)),
    .kin_valid(chain_valid[7]),
    .kin_key(chain_key[7]),
    .kin_meta(chain_meta[7]),
    .kin_phv(chain_phv[7]),
    .kout_valid(chain_valid[8]),
    .kout_key(chain_key[8]),
    .kout_meta(chain_meta[8]),
    .kout_phv(chain_phv[8]),
    .mem_rd_en(mem_rd_en[7]),
    .mem_rd_addr(mem_rd_addr[7*BUCKET_BITS +: BUCKET_BITS]),
    .mem_rd_data(mem_rd_data[7*BUCKET_DATA_BITS +: BUCKET_DATA_BITS]),
    .mem_wr_en(mem_wr_en[7*WAYS +: WAYS]),
    .mem_wr_addr(mem_wr_addr[7*BUCKET_BITS +: BUCKET_BITS]),
    .mem_wr_data(mem_wr_data[7*WAY_BITS +: WAY_BITS]),
    .wr_valid(wr_valid[7]),
    .wr_new(wr_new[7]),
    .wr_addr(wr_addr[7*BUCKET_BITS +: BUCKET_BITS]),
    .wr_way_en(wr_way_en[7*WAYS +: WAYS]),
    .wr_data(wr_data[7*WAY_BITS +: WAY_BITS]),
    .wr_clear(wr_clear[7]),
    .wr_parity(wr_parity[7]),
    .ring_in_valid(ring_valid[8]),
    .ring_in_data(ring_data[8]),
    .ring_out_valid(ring_valid[7]),
    .ring_out_data(ring_data[7]),
    .scan_en(scan_en),
    .scan_in(scan_in[7*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out(scan_out[7*TILE_CHAINS +: TILE_CHAINS])
  );

  // resolver
  tsu_resolver u_resolver (
    .clk(clk),
    .rst_n(sync_rst_n),
    .scan_en(scan_en),
    .kout_valid(chain_valid[SEGMENTS]),
    .kout_meta(chain_meta[SEGMENTS]),
    .kout_phv(chain_phv[SEGMENTS]),
    .committed_version(committed_version),
    .batch_open(batch_open),
    .batch_parity(batch_parity),
    .lookup_enable(lookup_enable),
    .res_valid(res_valid),
    .res_hit(res_hit),
    .res_action(res_action),
    .res_segment(res_segment),
    .res_meta(res_meta)
  );

  assign scan_out[TOP_CHAINS-1:SEGMENTS*TILE_CHAINS] = '0;

endmodule
