module tsu_merge
  import tsu_pkg::*;
(
  input  logic                              clk,
  input  logic [SEGMENT_BITS-1:0]           seg_id,
  input  logic [PHV_BITS-1:0]               phv_in,
  input  logic [WAYS-1:0]                   match,
  input  logic [WAYS-1:0][VERSION_BITS-1:0] version,
  input  logic [WAYS-1:0][ACTION_BITS-1:0]  action,
  input  logic [WAYS-1:0]                   pending,
  input  logic                              parity,
  output logic [PHV_BITS-1:0]               phv_out
);

  logic [VERSIONS-1:0][SLOT_BITS-1:0] slot_in;
  logic [VERSIONS-1:0][SLOT_BITS-1:0] slot_next;

  assign slot_in = phv_in;

  // a hit already in the slot came from a lower segment and is kept
  always_comb begin
    slot_next = slot_in;
    for (int v = 0; v < VERSIONS; v++) begin
      if (!slot_in[v][SLOT_HIT_BIT]) begin
        // ways are taken from the highest down, so that the lowest matching way is assigned last
        for (int w = WAYS - 1; w >= 0; w--) begin
          if (match[w] && version[w] == VERSION_BITS'(v)) begin
            slot_next[v] = '0;
            slot_next[v][SLOT_HIT_BIT] = 1'b1;
            slot_next[v][SLOT_PENDING_BIT] = pending[w];
            slot_next[v][SLOT_PARITY_BIT] = pending[w] && parity;
            slot_next[v][SLOT_ACTION_LSB +: ACTION_BITS] = action[w];
            slot_next[v][SLOT_SEGMENT_LSB +: SEGMENT_BITS] = seg_id;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    phv_out <= slot_next;
  end

endmodule
