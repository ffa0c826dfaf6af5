module tsu_stage_memory
  import tsu_pkg::*;
  import tsu_ref_model_pkg::*;
  import tsu_tb_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  writes_on,
  input  logic [SEGMENTS-1:0]                   rd_en,
  input  logic [SEGMENTS*BUCKET_BITS-1:0]       rd_addr,
  output logic [SEGMENTS*BUCKET_DATA_BITS-1:0]  rd_data,
  input  logic [SEGMENTS*WAYS-1:0]              wr_en,
  input  logic [SEGMENTS*BUCKET_BITS-1:0]       wr_addr,
  input  logic [SEGMENTS*WAY_BITS-1:0]          wr_data
);

  logic [BUCKET_DATA_BITS-1:0] image [SEGMENTS][BUCKETS];
  logic [BUCKET_DATA_BITS-1:0] returned [SEGMENTS];
  bit read_taken [SEGMENTS];
  tsu_random noise;

  // empty ways hold noise with the valid bit clear
  initial begin
    noise = new(64'h5eed);
    for (int t = 0; t < SEGMENTS; t++) begin
      read_taken[t] = 0;
      returned[t] = '0;
      for (int b = 0; b < BUCKETS; b++)
        for (int w = 0; w < WAYS; w++) begin
          logic [WAY_BITS-1:0] word;
          word = {noise.next(), noise.next(), noise.next()};
          word[WAY_VALID_BIT] = 1'b0;
          image[t][b][WAY_BITS * w +: WAY_BITS] = word;
        end
    end
    rd_data = '0;
  end

  // Outputs are sampled and inputs driven at the falling edge. Read data of the address taken at a
  // rising edge is driven at the falling edge after it, and a write lands after the read of the
  // same edge, so that read returns the old bucket.
  always @(negedge clk) begin
    for (int t = 0; t < SEGMENTS; t++) begin
      if (read_taken[t])
        rd_data[BUCKET_DATA_BITS * t +: BUCKET_DATA_BITS] <= returned[t];
      else
        for (int i = 0; i < BUCKET_DATA_BITS / 64; i++)
          rd_data[BUCKET_DATA_BITS * t + 64 * i +: 64] <= noise.next();
      read_taken[t] = rd_en[t];
      if (rd_en[t])
        returned[t] = image[t][rd_addr[BUCKET_BITS * t +: BUCKET_BITS]];
      if (writes_on)
        for (int w = 0; w < WAYS; w++)
          if (wr_en[WAYS * t + w])
            image[t][wr_addr[BUCKET_BITS * t +: BUCKET_BITS]][WAY_BITS * w +: WAY_BITS] = wr_data[WAY_BITS * t +: WAY_BITS];
    end
  end

  function automatic void put(int segment, int bucket, int way, logic [WAY_BITS-1:0] word);
    image[segment][bucket][WAY_BITS * way +: WAY_BITS] = word;
  endfunction

  function automatic logic [WAY_BITS-1:0] get(int segment, int bucket, int way);
    return image[segment][bucket][WAY_BITS * way +: WAY_BITS];
  endfunction

endmodule
