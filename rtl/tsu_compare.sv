module tsu_compare
  import tsu_pkg::*;
(
  input  logic                                clk,
  input  logic [BUCKET_DATA_BITS-1:0]         bucket_data,
  input  logic [KEY_BITS-1:0]                 masked_key,
  output logic [WAYS-1:0]                     match,
  output logic [WAYS-1:0][VERSION_BITS-1:0]   version,
  output logic [WAYS-1:0][ACTION_BITS-1:0]    action
);

  logic [WAYS-1:0][WAY_BITS-1:0] way;

  assign way = bucket_data;

  always_ff @(posedge clk) begin
    for (int w = 0; w < WAYS; w++) begin
      match[w] <= way[w][WAY_VALID_BIT] && way[w][WAY_KEY_LSB +: KEY_BITS] == masked_key;
      version[w] <= way[w][WAY_VERSION_LSB +: VERSION_BITS];
      action[w] <= way[w][WAY_ACTION_LSB +: ACTION_BITS];
    end
  end

endmodule
