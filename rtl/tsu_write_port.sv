module tsu_write_port
  import tsu_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset_n,
  input  logic                     scan_en,

  input  logic                     wr_valid,
  input  logic                     wr_new,
  input  logic [BUCKET_BITS-1:0]   wr_addr,
  input  logic [WAYS-1:0]          wr_way_en,
  input  logic [WAY_BITS-1:0]      wr_data,
  input  logic                     wr_clear,
  input  logic                     wr_parity,

  output logic [WAYS-1:0]          mem_wr_en,
  output logic [BUCKET_BITS-1:0]   mem_wr_addr,
  output logic [WAY_BITS-1:0]      mem_wr_data,

  input  logic [BUCKET_BITS-1:0]   lookup_bucket,
  output logic [WAYS-1:0]          pending_mark,
  output logic                     pending_parity,

  output logic [3:0]               pending_count,
  output logic                     pending_overflow
);

  localparam int WAY_INDEX_BITS = $clog2(WAYS);

  logic                   command_valid;
  logic                   command_new;
  logic                   command_clear;
  logic                   command_parity;
  logic [BUCKET_BITS-1:0] command_addr;
  logic [WAYS-1:0]        command_way_en;
  logic [WAY_BITS-1:0]    command_data;
  logic                   command_clk;
  logic                   write_clk;

  // north input register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      command_valid <= 1'b0;
      command_new <= 1'b0;
      command_clear <= 1'b0;
    end else begin
      command_valid <= wr_valid;
      command_new <= wr_new;
      command_clear <= wr_clear;
    end
  end

  tsu_clock_gate u_command_gate (
    .clk      (clk),
    .enable   (wr_valid),
    .scan_en  (scan_en),
    .gated_clk(command_clk)
  );

  always_ff @(posedge command_clk) begin
    command_parity <= wr_parity;
    command_addr <= wr_addr;
    command_way_en <= wr_way_en;
    command_data <= wr_data;
  end

  // south output register
  always_ff @(posedge clk) begin
    if (!reset_n || !command_valid) begin
      mem_wr_en <= '0;
    end else begin
      mem_wr_en <= command_way_en;
    end
  end

  tsu_clock_gate u_write_gate (
    .clk      (clk),
    .enable   (command_valid),
    .scan_en  (scan_en),
    .gated_clk(write_clk)
  );

  always_ff @(posedge write_clk) begin
    mem_wr_addr <= command_addr;
    mem_wr_data <= command_data;
  end

  // pending list
  logic [PENDING_ENTRIES-1:0][BUCKET_BITS-1:0]    entry_bucket;
  logic [PENDING_ENTRIES-1:0][WAY_INDEX_BITS-1:0] entry_way;
  logic [PENDING_ENTRIES-1:0]                     entry_valid;
  logic [WAY_INDEX_BITS-1:0]                      command_way;
  logic                                           add;
  logic [3:0]                                     base_count;
  logic                                           list_full;

  always_comb begin
    command_way = '0;
    for (int w = 0; w < WAYS; w++) begin
      if (command_way_en[w]) begin
        command_way = command_way | WAY_INDEX_BITS'(w);
      end
    end
  end

  assign add = command_valid && command_new;
  assign base_count = command_clear ? 4'd0 : pending_count;
  assign list_full = base_count == 4'(PENDING_ENTRIES);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pending_count <= '0;
      pending_parity <= 1'b0;
      pending_overflow <= 1'b0;
    end else begin
      pending_count <= base_count;
      if (add) begin
        pending_parity <= command_parity;
        if (list_full) begin
          pending_overflow <= 1'b1;
        end else begin
          pending_count <= base_count + 1'b1;
        end
      end
    end
  end

  for (genvar e = 0; e < PENDING_ENTRIES; e++) begin : g_entry
    logic                      entry_clk;
    logic [BUCKET_BITS-1:0]    bucket;
    logic [WAY_INDEX_BITS-1:0] way;

    tsu_clock_gate u_entry_gate (
      .clk      (clk),
      .enable   (add && base_count == 4'(e)),
      .scan_en  (scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      bucket <= command_addr;
      way <= command_way;
    end

    assign entry_bucket[e] = bucket;
    assign entry_way[e] = way;
  end

  // pending marks for the lookup that drives mem_rd_addr in this cycle
  always_comb begin
    for (int e = 0; e < PENDING_ENTRIES; e++) begin
      entry_valid[e] = pending_count > 4'(e);
    end
  end

  always_comb begin
    pending_mark = '0;
    for (int e = 0; e < PENDING_ENTRIES; e++) begin
      if (entry_valid[e] && entry_bucket[e] == lookup_bucket) begin
        pending_mark[entry_way[e]] = 1'b1;
      end
    end
  end

endmodule
