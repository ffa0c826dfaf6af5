module tsu_resolver
  import tsu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic kout_valid,
  input  logic [META_BITS-1:0] kout_meta,
  input  logic [PHV_BITS-1:0] kout_phv,

  input  logic [VERSION_BITS-1:0] committed_version,
  input  logic batch_open,
  input  logic batch_parity,
  input  logic lookup_enable,

  output logic res_valid,
  output logic res_hit,
  output logic [ACTION_BITS-1:0] res_action,
  output logic [SEGMENT_BITS-1:0] res_segment,
  output logic [META_BITS-1:0] res_meta
);

  // r1, hop register into the leg
  logic hop_valid;
  logic [META_BITS-1:0] hop_meta;
  logic [PHV_BITS-1:0] hop_phv;
  logic hop_clk;

  always_ff @(posedge clk) begin
    if (!rst_n)
      hop_valid <= 1'b0;
    else
      hop_valid <= kout_valid;
  end

  tsu_clock_gate u_hop_gate (
    .clk(clk),
    .enable(kout_valid),
    .scan_en(scan_en),
    .gated_clk(hop_clk)
  );

  always_ff @(posedge hop_clk) begin
    hop_meta <= kout_meta;
    hop_phv <= kout_phv;
  end

  // slots that may win
  logic [VERSIONS-1:0] candidate;

  always_comb begin
    for (int v = 0; v < VERSIONS; v++) begin
      logic [SLOT_BITS-1:0] slot;
      logic uncommitted;
      slot = hop_phv[v*SLOT_BITS +: SLOT_BITS];
      uncommitted = batch_open && slot[SLOT_PENDING_BIT] && (slot[SLOT_PARITY_BIT] == batch_parity);
      candidate[v] = lookup_enable && slot[SLOT_HIT_BIT] && !uncommitted;
    end
  end

  // newest version first
  // newer[v] marks the slots closer to C than slot v. It depends on C alone, so it
  // settles early and the pick is one masked reduction per slot.
  logic [VERSIONS-1:0] newer [VERSIONS];
  logic [VERSIONS-1:0] winner;

  always_comb begin
    for (int v = 0; v < VERSIONS; v++) begin
      for (int u = 0; u < VERSIONS; u++) begin
        newer[v][u] = VERSION_BITS'(committed_version - VERSION_BITS'(u)) < VERSION_BITS'(committed_version - VERSION_BITS'(v));
      end
      winner[v] = candidate[v] && !(|(candidate & newer[v]));
    end
  end

  logic hit;
  logic [ACTION_BITS-1:0] action;
  logic [SEGMENT_BITS-1:0] segment;

  always_comb begin
    hit = |candidate;
    action = '0;
    segment = '0;
    for (int v = 0; v < VERSIONS; v++) begin
      if (winner[v]) begin
        action = action | hop_phv[v*SLOT_BITS + SLOT_ACTION_LSB +: ACTION_BITS];
        segment = segment | hop_phv[v*SLOT_BITS + SLOT_SEGMENT_LSB +: SEGMENT_BITS];
      end
    end
  end

  // r2, result register
  // The result fields hold between results. The gate stays open in reset so that
  // hit, action and segment clear.
  logic result_clk;

  always_ff @(posedge clk) begin
    if (!rst_n)
      res_valid <= 1'b0;
    else
      res_valid <= hop_valid;
  end

  tsu_clock_gate u_result_gate (
    .clk(clk),
    .enable(hop_valid || !rst_n),
    .scan_en(scan_en),
    .gated_clk(result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (!rst_n) begin
      res_hit <= 1'b0;
      res_action <= '0;
      res_segment <= '0;
    end else begin
      res_hit <= hit;
      res_action <= action;
      res_segment <= segment;
    end
  end

  always_ff @(posedge result_clk) begin
    res_meta <= hop_meta;
  end

endmodule
