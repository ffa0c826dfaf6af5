module tsu_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  output logic sync_rst_n
);

  logic first_stage;

  // assertion and release are both taken on the clock, so the clock must run during reset
  always_ff @(posedge clk) begin
    first_stage <= async_rst_n;
    sync_rst_n <= first_stage;
  end

endmodule
