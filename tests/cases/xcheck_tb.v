`timescale 1ps/100fs

module xcheck_tb;

  localparam real CLK_HALF = 444.5;
  localparam RING_HALF = 2500;
  localparam RESET_RING_CYCLES = 16;
  localparam SETTLE_RING_CYCLES = 8;
  localparam RUN_CLK_CYCLES = 200;

  reg clk = 1'b0;
  reg ring_clk = 1'b0;
  reg rst_n = 1'b0;
  reg ring_rst_n = 1'b0;
  reg checking = 1'b0;

  always #(CLK_HALF) clk = ~clk;
  always #(RING_HALF) ring_clk = ~ring_clk;

`ifdef TILE
  localparam CHAINS = 21;
  wire kout_valid;
  wire [127:0] kout_key;
  wire [31:0] kout_meta;
  wire [143:0] kout_phv;
  wire mem_rd_en;
  wire [10:0] mem_rd_addr;
  wire [3:0] mem_wr_en;
  wire [10:0] mem_wr_addr;
  wire [143:0] mem_wr_data;
  wire ring_out_valid;
  wire [47:0] ring_out_data;
  wire [CHAINS-1:0] scan_out;

  tsu_tile dut (
    .clk(clk), .ring_clk(ring_clk), .rst_n(rst_n), .ring_rst_n(ring_rst_n),
    .seg_id(3'd3),
    .kin_valid(1'b0), .kin_key(128'd0), .kin_meta(32'd0), .kin_phv(144'd0),
    .kout_valid(kout_valid), .kout_key(kout_key), .kout_meta(kout_meta), .kout_phv(kout_phv),
    .mem_rd_en(mem_rd_en), .mem_rd_addr(mem_rd_addr), .mem_rd_data(576'd0),
    .mem_wr_en(mem_wr_en), .mem_wr_addr(mem_wr_addr), .mem_wr_data(mem_wr_data),
    .wr_valid(1'b0), .wr_new(1'b0), .wr_addr(11'd0), .wr_way_en(4'd0), .wr_data(144'd0),
    .wr_clear(1'b0), .wr_parity(1'b0),
    .ring_in_valid(1'b0), .ring_in_data(48'd0),
    .ring_out_valid(ring_out_valid), .ring_out_data(ring_out_data),
    .scan_en(1'b0), .scan_in({CHAINS{1'b0}}), .scan_out(scan_out)
  );

  localparam CONTROLS = 5;
  wire [CONTROLS-1:0] control_unknown = {
    ^scan_out === 1'bx, ring_out_valid === 1'bx, ^mem_wr_en === 1'bx, mem_rd_en === 1'bx, kout_valid === 1'bx};
  function [127:0] control_name;
    input integer index;
    case (index)
      0: control_name = "kout_valid";
      1: control_name = "mem_rd_en";
      2: control_name = "mem_wr_en";
      3: control_name = "ring_out_valid";
      4: control_name = "scan_out";
      default: control_name = "";
    endcase
  endfunction

  localparam DATA = 7;
  wire [DATA-1:0] data_unknown = {
    ^ring_out_data === 1'bx, ^mem_wr_data === 1'bx, ^mem_wr_addr === 1'bx, ^mem_rd_addr === 1'bx,
    ^kout_phv === 1'bx, ^kout_meta === 1'bx, ^kout_key === 1'bx};
  function [127:0] data_name;
    input integer index;
    case (index)
      0: data_name = "kout_key";
      1: data_name = "kout_meta";
      2: data_name = "kout_phv";
      3: data_name = "mem_rd_addr";
      4: data_name = "mem_wr_addr";
      5: data_name = "mem_wr_data";
      6: data_name = "ring_out_data";
      default: data_name = "";
    endcase
  endfunction
`else
  localparam CHAINS = 181;
  wire res_valid, res_hit;
  wire [11:0] res_action;
  wire [2:0] res_segment;
  wire [31:0] res_meta;
  wire upd_ready;
  wire [7:0] mem_rd_en;
  wire [87:0] mem_rd_addr;
  wire [31:0] mem_wr_en;
  wire [87:0] mem_wr_addr;
  wire [1151:0] mem_wr_data;
  wire ring_out_valid;
  wire [47:0] ring_out_data;
  wire [CHAINS-1:0] scan_out;

  tsu_top dut (
    .clk(clk), .ring_clk(ring_clk), .rst_n(rst_n), .ring_rst_n(ring_rst_n),
    .lkup_valid(1'b0), .lkup_key(128'd0), .lkup_meta(32'd0),
    .res_valid(res_valid), .res_hit(res_hit), .res_action(res_action), .res_segment(res_segment),
    .res_meta(res_meta),
    .upd_valid(1'b0), .upd_data(192'd0), .upd_ready(upd_ready),
    .mem_rd_en(mem_rd_en), .mem_rd_addr(mem_rd_addr), .mem_rd_data(4608'd0),
    .mem_wr_en(mem_wr_en), .mem_wr_addr(mem_wr_addr), .mem_wr_data(mem_wr_data),
    .ring_in_valid(1'b0), .ring_in_data(48'd0),
    .ring_out_valid(ring_out_valid), .ring_out_data(ring_out_data),
    .scan_en(1'b0), .scan_in({CHAINS{1'b0}}), .scan_out(scan_out)
  );

  localparam CONTROLS = 6;
  wire [CONTROLS-1:0] control_unknown = {
    ^scan_out === 1'bx, ring_out_valid === 1'bx, ^mem_wr_en === 1'bx, ^mem_rd_en === 1'bx,
    upd_ready === 1'bx, res_valid === 1'bx};
  function [127:0] control_name;
    input integer index;
    case (index)
      0: control_name = "res_valid";
      1: control_name = "upd_ready";
      2: control_name = "mem_rd_en";
      3: control_name = "mem_wr_en";
      4: control_name = "ring_out_valid";
      5: control_name = "scan_out";
      default: control_name = "";
    endcase
  endfunction

  localparam DATA = 8;
  wire [DATA-1:0] data_unknown = {
    ^ring_out_data === 1'bx, ^mem_wr_data === 1'bx, ^mem_wr_addr === 1'bx, ^mem_rd_addr === 1'bx,
    ^res_meta === 1'bx, ^res_segment === 1'bx, ^res_action === 1'bx, res_hit === 1'bx};
  function [127:0] data_name;
    input integer index;
    case (index)
      0: data_name = "res_hit";
      1: data_name = "res_action";
      2: data_name = "res_segment";
      3: data_name = "res_meta";
      4: data_name = "mem_rd_addr";
      5: data_name = "mem_wr_addr";
      6: data_name = "mem_wr_data";
      7: data_name = "ring_out_data";
      default: data_name = "";
    endcase
  endfunction
`endif

  integer first_unknown [0:CONTROLS-1];
  integer unknown_samples [0:CONTROLS-1];
  integer index, failures, release_time;

  initial
    for (index = 0; index < CONTROLS; index = index + 1) begin
      first_unknown[index] = -1;
      unknown_samples[index] = 0;
    end

  // sample at the falling edge of either clock
  task sample;
    integer output_index;
    for (output_index = 0; output_index < CONTROLS; output_index = output_index + 1)
      if (control_unknown[output_index]) begin
        if (first_unknown[output_index] < 0)
          first_unknown[output_index] = $time;
        unknown_samples[output_index] = unknown_samples[output_index] + 1;
      end
  endtask

  always @(negedge clk)
    if (checking)
      sample;

  always @(negedge ring_clk)
    if (checking)
      sample;

  initial begin
    repeat (SETTLE_RING_CYCLES) @(posedge ring_clk);
    checking = 1'b1;
    repeat (RESET_RING_CYCLES - SETTLE_RING_CYCLES) @(posedge ring_clk);
    @(negedge clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    release_time = $time;
    repeat (RUN_CLK_CYCLES) @(posedge clk);
    @(negedge clk);

    failures = 0;
    $display("checked from %0d ps (reset held %0d ring cycles) to %0d ps, reset released at %0d ps",
             SETTLE_RING_CYCLES * 2 * RING_HALF, RESET_RING_CYCLES, $time, release_time);
    for (index = 0; index < CONTROLS; index = index + 1)
      if (unknown_samples[index] == 0)
        $display("PASS %0s", control_name(index));
      else begin
        failures = failures + 1;
        $display("FAIL %0s unknown in %0d samples, first at %0d ps", control_name(index),
                 unknown_samples[index], first_unknown[index]);
      end
    for (index = 0; index < DATA; index = index + 1)
      $display("NOTE data output %0s %0s at the end, not judged", data_name(index),
               data_unknown[index] ? "unknown" : "known");
    $display("control outputs %0d, failed %0d", CONTROLS, failures);
    $finish;
  end

endmodule
