module tsu_write_dist
  import tsu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic [SEGMENTS-1:0] cmd_valid,
  input  logic cmd_new,
  input  logic [BUCKET_BITS-1:0] cmd_addr,
  input  logic [WAYS-1:0] cmd_way_en,
  input  logic [WAY_BITS-1:0] cmd_data,
  input  logic cmd_clear,
  input  logic cmd_parity,

  output logic [SEGMENTS-1:0] wr_valid,
  output logic [SEGMENTS-1:0] wr_new,
  output logic [SEGMENTS*BUCKET_BITS-1:0] wr_addr,
  output logic [SEGMENTS*WAYS-1:0] wr_way_en,
  output logic [SEGMENTS*WAY_BITS-1:0] wr_data,
  output logic [SEGMENTS-1:0] wr_clear,
  output logic [SEGMENTS-1:0] wr_parity
);

  localparam int TILES_PER_STAGE = SEGMENTS / WD_STAGES;

  // index 0 is the sequencer's command register, 1 to WD_STAGES the stages westward
  logic [SEGMENTS-1:0] stage_valid [WD_STAGES+1];
  logic stage_clear [WD_STAGES+1];
  logic stage_new [WD_STAGES+1];
  logic stage_parity [WD_STAGES+1];
  logic [BUCKET_BITS-1:0] stage_addr [WD_STAGES+1];
  logic [WAYS-1:0] stage_way_en [WD_STAGES+1];
  logic [WAY_BITS-1:0] stage_data [WD_STAGES+1];

  assign stage_valid[0] = cmd_valid;
  assign stage_clear[0] = cmd_clear;
  assign stage_new[0] = cmd_new;
  assign stage_parity[0] = cmd_parity;
  assign stage_addr[0] = cmd_addr;
  assign stage_way_en[0] = cmd_way_en;
  assign stage_data[0] = cmd_data;

  for (genvar s = 0; s < WD_STAGES; s++) begin : g_stage
    // a stage carries the valid bits of the tiles at or west of it
    localparam int WEST_TILES = SEGMENTS - s * TILES_PER_STAGE;

    logic [WEST_TILES-1:0] valid_q;
    logic clear_q;
    logic new_q;
    logic parity_q;
    logic [BUCKET_BITS-1:0] addr_q;
    logic [WAYS-1:0] way_en_q;
    logic [WAY_BITS-1:0] data_q;
    logic data_clk;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_q <= '0;
        clear_q <= 1'b0;
      end else begin
        valid_q <= stage_valid[s][WEST_TILES-1:0];
        clear_q <= stage_clear[s];
      end
    end

    // command fields load only with a write for one of the tiles served
    tsu_clock_gate u_data_gate (
      .clk(clk),
      .enable(|stage_valid[s][WEST_TILES-1:0]),
      .scan_en(scan_en),
      .gated_clk(data_clk)
    );

    always_ff @(posedge data_clk) begin
      new_q <= stage_new[s];
      parity_q <= stage_parity[s];
      addr_q <= stage_addr[s];
      way_en_q <= stage_way_en[s];
      data_q <= stage_data[s];
    end

    assign stage_valid[s+1] = SEGMENTS'(valid_q);
    assign stage_clear[s+1] = clear_q;
    assign stage_new[s+1] = new_q;
    assign stage_parity[s+1] = parity_q;
    assign stage_addr[s+1] = addr_q;
    assign stage_way_en[s+1] = way_en_q;
    assign stage_data[s+1] = data_q;
  end

  // tiles 7 and 6 from stage 1, down to tiles 1 and 0 from stage 4
  for (genvar t = 0; t < SEGMENTS; t++) begin : g_tile
    localparam int STAGE = WD_STAGES - t / TILES_PER_STAGE;

    assign wr_valid[t] = stage_valid[STAGE][t];
    assign wr_clear[t] = stage_clear[STAGE];
    assign wr_new[t] = stage_new[STAGE];
    assign wr_parity[t] = stage_parity[STAGE];
    assign wr_addr[t*BUCKET_BITS +: BUCKET_BITS] = stage_addr[STAGE];
    assign wr_way_en[t*WAYS +: WAYS] = stage_way_en[STAGE];
    assign wr_data[t*WAY_BITS +: WAY_BITS] = stage_data[STAGE];
  end

endmodule
