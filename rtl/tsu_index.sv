module tsu_index
  import tsu_pkg::*;
(
  input  logic                                   clk,
  input  logic [INDEX_BITS-1:0]                  key,
  input  logic [INDEX_BITS-1:0]                  key_mask,
  input  logic [BUCKET_BITS-1:0][INDEX_BITS-1:0] select,
  output logic [BUCKET_BITS-1:0]                 bucket
);

  logic [INDEX_BITS-1:0]  masked_key;
  logic [BUCKET_BITS-1:0] bucket_next;

  assign masked_key = key & key_mask;

  always_comb begin
    for (int i = 0; i < BUCKET_BITS; i++) begin
      bucket_next[i] = ^(masked_key & select[i]);
    end
  end

  always_ff @(posedge clk) begin
    bucket <= bucket_next;
  end

endmodule
