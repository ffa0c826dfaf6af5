module tsu_top_regs
  import tsu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic reg_write,
  input  logic [RING_ADDRESS_BITS-1:0] reg_address,
  // no writable field of the top is wider than 5 bits
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [RING_DATA_BITS-1:0] reg_write_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [RING_DATA_BITS-1:0] reg_read_data,

  input  logic lkup_valid,
  output logic lookup_enable,

  output logic version_write,
  output logic [VERSION_BITS-1:0] version_write_data,
  input  logic [VERSION_BITS-1:0] committed_version,
  input  logic [3:0] queue_depth,
  input  logic batch_open,
  input  logic batch_parity,
  input  logic idle,
  input  logic [4:0] error_set,
  input  logic error_event,
  input  logic commit_event
);

  localparam logic [RING_ADDRESS_BITS-1:0] ADDR_CONTROL = RING_ADDRESS_BITS'(REG_CONTROL);
  localparam logic [RING_ADDRESS_BITS-1:0] ADDR_COMMITTED = RING_ADDRESS_BITS'(REG_COMMITTED);
  localparam logic [RING_ADDRESS_BITS-1:0] ADDR_SEQ_STATUS = RING_ADDRESS_BITS'(REG_SEQ_STATUS);
  localparam logic [RING_ADDRESS_BITS-1:0] ADDR_UPDATE_ERROR = RING_ADDRESS_BITS'(REG_UPDATE_ERROR);
  localparam logic [RING_ADDRESS_BITS-1:0] ADDR_ERROR_COUNT = RING_ADDRESS_BITS'(REG_ERROR_COUNT);
  localparam logic [RING_ADDRESS_BITS-1:0] ADDR_COMMIT_COUNT = RING_ADDRESS_BITS'(REG_COMMIT_COUNT);
  localparam logic [RING_ADDRESS_BITS-1:0] ADDR_LOOKUP_COUNT = RING_ADDRESS_BITS'(REG_LOOKUP_COUNT);

  // lookup enable
  always_ff @(posedge clk) begin
    if (!rst_n)
      lookup_enable <= 1'b0;
    else if (reg_write && reg_address == ADDR_CONTROL)
      lookup_enable <= reg_write_data[0];
  end

  // write of C, decided by the sequencer
  assign version_write = reg_write && reg_address == ADDR_COMMITTED;
  assign version_write_data = reg_write_data[VERSION_BITS-1:0];

  // update error, a set in the cycle of a clear wins
  logic [4:0] update_error;

  always_ff @(posedge clk) begin
    if (!rst_n)
      update_error <= '0;
    else if (reg_write && reg_address == ADDR_UPDATE_ERROR)
      update_error <= (update_error & ~reg_write_data[4:0]) | error_set;
    else
      update_error <= update_error | error_set;
  end

  // counters
  logic [15:0] error_count;
  logic [15:0] commit_count;

  // A message's error and error bit 4 at one edge count two. The sum's carry
  // saturates the count.
  logic [1:0] error_step;
  logic [16:0] error_sum;

  assign error_step = {1'b0, error_event} + {1'b0, error_set[4]};
  assign error_sum = {1'b0, error_count} + {15'b0, error_step};

  always_ff @(posedge clk) begin
    if (!rst_n)
      error_count <= '0;
    else if (error_sum[16])
      error_count <= '1;
    else
      error_count <= error_sum[15:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      commit_count <= '0;
    else if (commit_event)
      commit_count <= commit_count + 16'd1;
  end

  // lkup_valid crosses the whole row to the leg, so it is registered at the west
  // port, in the middle of the row and in the leg before the count. The count lags
  // lkup_valid by four cycles and takes the lookup enable as it stands then.
  logic lookup_west;
  logic lookup_middle;
  logic lookup_leg;
  logic [31:0] lookup_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_west <= 1'b0;
      lookup_middle <= 1'b0;
      lookup_leg <= 1'b0;
    end else begin
      lookup_west <= lkup_valid;
      lookup_middle <= lookup_west;
      lookup_leg <= lookup_middle;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      lookup_count <= '0;
    else if (lookup_leg && lookup_enable)
      lookup_count <= lookup_count + 32'd1;
  end

  // read
  always_comb begin
    reg_read_data = '0;
    case (reg_address)
      ADDR_CONTROL: reg_read_data[0] = lookup_enable;
      ADDR_COMMITTED: reg_read_data[VERSION_BITS-1:0] = committed_version;
      ADDR_SEQ_STATUS: reg_read_data[6:0] = {idle, batch_parity, batch_open, queue_depth};
      ADDR_UPDATE_ERROR: reg_read_data[4:0] = update_error;
      ADDR_ERROR_COUNT: reg_read_data[15:0] = error_count;
      ADDR_COMMIT_COUNT: reg_read_data[15:0] = commit_count;
      ADDR_LOOKUP_COUNT: reg_read_data = lookup_count;
      default: reg_read_data = '0;
    endcase
  end

endmodule
