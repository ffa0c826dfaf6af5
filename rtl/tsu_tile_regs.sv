module tsu_tile_regs
  import tsu_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   reset_n,
  input  logic                                   scan_en,

  input  logic                                   reg_write,
  input  logic [RING_ADDRESS_BITS-1:0]           reg_address,
  input  logic [RING_DATA_BITS-1:0]              reg_write_data,
  output logic [RING_DATA_BITS-1:0]              reg_read_data,

  input  logic [3:0]                             pending_count,
  input  logic                                   pending_parity,
  input  logic                                   pending_overflow,

  output logic [BUCKET_BITS-1:0][INDEX_BITS-1:0] select,
  output logic [KEY_BITS-1:0]                    key_mask
);

  localparam int WORD_BITS = RING_DATA_BITS;
  localparam int SELECT_WORDS = (INDEX_BITS + WORD_BITS - 1) / WORD_BITS;
  localparam int SELECT_STRIDE = 4;
  localparam int KEY_MASK_WORDS = KEY_BITS / WORD_BITS;

  // select words
  // every word gate opens during reset, which loads the zero reset value
  for (genvar i = 0; i < BUCKET_BITS; i++) begin : g_select
    for (genvar j = 0; j < SELECT_WORDS; j++) begin : g_word
      localparam int LSB = WORD_BITS * j;
      localparam int WIDTH = (INDEX_BITS - LSB < WORD_BITS) ? INDEX_BITS - LSB : WORD_BITS;
      localparam int ADDRESS = REG_SELECT_BASE + SELECT_STRIDE * i + j;

      logic             word_clk;
      logic [WIDTH-1:0] word;

      tsu_clock_gate u_gate (
        .clk      (clk),
        .enable   (!reset_n || (reg_write && reg_address == RING_ADDRESS_BITS'(ADDRESS))),
        .scan_en  (scan_en),
        .gated_clk(word_clk)
      );

      always_ff @(posedge word_clk) begin
        word <= reset_n ? reg_write_data[WIDTH-1:0] : '0;
      end

      assign select[i][LSB +: WIDTH] = word;
    end
  end

  // key_mask
  for (genvar j = 0; j < KEY_MASK_WORDS; j++) begin : g_key_mask
    localparam int ADDRESS = REG_KEY_MASK_BASE + j;

    logic                 word_clk;
    logic [WORD_BITS-1:0] word;

    tsu_clock_gate u_gate (
      .clk      (clk),
      .enable   (!reset_n || (reg_write && reg_address == RING_ADDRESS_BITS'(ADDRESS))),
      .scan_en  (scan_en),
      .gated_clk(word_clk)
    );

    always_ff @(posedge word_clk) begin
      word <= reset_n ? reg_write_data : '0;
    end

    assign key_mask[WORD_BITS*j +: WORD_BITS] = word;
  end

  // read
  logic [BUCKET_BITS-1:0][SELECT_STRIDE*WORD_BITS-1:0] select_words;

  always_comb begin
    for (int i = 0; i < BUCKET_BITS; i++) begin
      select_words[i] = '0;
      select_words[i][INDEX_BITS-1:0] = select[i];
    end
  end

  always_comb begin
    reg_read_data = '0;
    for (int i = 0; i < BUCKET_BITS; i++) begin
      for (int j = 0; j < SELECT_STRIDE; j++) begin
        if (reg_address == RING_ADDRESS_BITS'(REG_SELECT_BASE + SELECT_STRIDE * i + j)) begin
          reg_read_data = select_words[i][WORD_BITS*j +: WORD_BITS];
        end
      end
    end
    for (int j = 0; j < KEY_MASK_WORDS; j++) begin
      if (reg_address == RING_ADDRESS_BITS'(REG_KEY_MASK_BASE + j)) begin
        reg_read_data = key_mask[WORD_BITS*j +: WORD_BITS];
      end
    end
    if (reg_address == RING_ADDRESS_BITS'(REG_TILE_STATUS)) begin
      reg_read_data[3:0] = pending_count;
      reg_read_data[4] = pending_parity;
      reg_read_data[5] = pending_overflow;
    end
  end

endmodule
