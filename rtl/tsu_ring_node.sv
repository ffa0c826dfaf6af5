module tsu_ring_node
  import tsu_pkg::*;
(
  input  logic                         ring_clk,
  input  logic                         ring_rst_n,
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic [RING_NODE_BITS-1:0]    node_id,

  input  logic                         ring_in_valid,
  input  logic [RING_BITS-1:0]         ring_in_data,
  output logic                         ring_out_valid,
  output logic [RING_BITS-1:0]         ring_out_data,

  output logic                         reg_write,
  output logic [RING_ADDRESS_BITS-1:0] reg_address,
  output logic [RING_DATA_BITS-1:0]    reg_write_data,
  input  logic [RING_DATA_BITS-1:0]    reg_read_data
);

  localparam int SETTLE_BITS = 3;
  localparam int GUARD_BITS = 2;

  logic                         core_running;
  logic                         acknowledge_ring;
  logic                         request_toggle;
  logic                         request_open;
  logic                         response_ready;
  logic [SETTLE_BITS-1:0]       settle_count;
  logic [RING_ADDRESS_BITS-1:0] held_address;
  logic [RING_DATA_BITS-1:0]    held_data;
  logic                         held_write;
  logic                         held_reserved;
  logic                         held_error;

  logic                         request_clk;
  logic                         ring_running;
  logic [GUARD_BITS-1:0]        guard_count;
  logic                         acknowledge_toggle;
  logic                         refused_clk;
  logic [RING_DATA_BITS-1:0]    read_data_clk;

  // ring side decode
  logic packet_for_node;
  logic settled;
  logic node_idle;
  logic take;
  logic refuse;
  logic acknowledged;
  logic insert;
  logic [RING_BITS-1:0] refused_packet;
  logic [RING_BITS-1:0] response_packet;

  assign packet_for_node = ring_in_valid
                         && !ring_in_data[RING_RESPONSE_BIT]
                         && ring_in_data[RING_NODE_LSB +: RING_NODE_BITS] == node_id;
  assign settled = &settle_count;
  assign node_idle = settled
                   && !request_open
                   && !response_ready
                   && acknowledge_ring == request_toggle;
  assign take = packet_for_node && node_idle && core_running;
  assign refuse = packet_for_node && !take;
  assign acknowledged = request_open && acknowledge_ring == request_toggle;
  assign insert = response_ready && !ring_in_valid;

  always_comb begin
    refused_packet = ring_in_data;
    refused_packet[RING_RESPONSE_BIT] = 1'b1;
    refused_packet[RING_ERROR_BIT] = 1'b1;
  end

  always_comb begin
    response_packet = '0;
    response_packet[RING_DATA_LSB +: RING_DATA_BITS] = held_data;
    response_packet[RING_ADDRESS_LSB +: RING_ADDRESS_BITS] = held_address;
    response_packet[RING_NODE_LSB +: RING_NODE_BITS] = node_id;
    response_packet[RING_WRITE_BIT] = held_write;
    response_packet[RING_RESPONSE_BIT] = 1'b1;
    response_packet[RING_ERROR_BIT] = held_error;
    response_packet[RING_RESERVED_BIT] = held_reserved;
  end

  // reset and acknowledge synchronizers into ring_clk
  tsu_sync u_core_reset_sync (
    .clk(ring_clk),
    .d  (rst_n),
    .q  (core_running)
  );

  tsu_sync u_acknowledge_sync (
    .clk(ring_clk),
    .d  (acknowledge_toggle),
    .q  (acknowledge_ring)
  );

  // ring side control
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      settle_count <= '0;
      request_toggle <= 1'b0;
      request_open <= 1'b0;
      response_ready <= 1'b0;
      ring_out_valid <= 1'b0;
    end else begin
      if (!settled) begin
        settle_count <= settle_count + 1'b1;
      end
      if (take) begin
        request_toggle <= !request_toggle;
        request_open <= 1'b1;
      end
      if (acknowledged) begin
        request_open <= 1'b0;
        response_ready <= 1'b1;
      end
      if (insert) begin
        response_ready <= 1'b0;
      end
      ring_out_valid <= (ring_in_valid && !take) || insert;
    end
  end

  // held request and response
  always_ff @(posedge ring_clk) begin
    if (take) begin
      held_address <= ring_in_data[RING_ADDRESS_LSB +: RING_ADDRESS_BITS];
      held_data <= ring_in_data[RING_DATA_LSB +: RING_DATA_BITS];
      held_write <= ring_in_data[RING_WRITE_BIT];
      held_reserved <= ring_in_data[RING_RESERVED_BIT];
    end
    if (acknowledged) begin
      held_error <= refused_clk;
      if (!held_write) begin
        held_data <= read_data_clk;
      end
    end
  end

  // packet stage
  always_ff @(posedge ring_clk) begin
    if (insert) begin
      ring_out_data <= response_packet;
    end else if (refuse) begin
      ring_out_data <= refused_packet;
    end else begin
      ring_out_data <= ring_in_data;
    end
  end

  // request and ring reset synchronizers into clk
  tsu_sync u_request_sync (
    .clk(clk),
    .d  (request_toggle),
    .q  (request_clk)
  );

  tsu_sync u_ring_reset_sync (
    .clk(clk),
    .d  (ring_rst_n),
    .q  (ring_running)
  );

  // clk side access
  logic request_pending;
  logic access_allowed;
  logic access;

  assign request_pending = request_clk != acknowledge_toggle;
  assign access_allowed = rst_n && ring_running && guard_count == '0;
  assign access = request_pending && access_allowed;

  assign reg_write = access && held_write;
  assign reg_address = held_address;
  assign reg_write_data = held_data;

  // a ring reset can toggle the request one ring cycle after the reset level leaves the ring
  // domain. Accesses are held off for a few cycles after ring_running rises, because the two
  // synchronizers may resolve a cycle apart and the toggle must be refused, never performed.
  always_ff @(posedge clk) begin
    if (!ring_running) begin
      guard_count <= '1;
    end else if (guard_count != '0) begin
      guard_count <= guard_count - 1'b1;
    end
  end

  // acknowledge follows the request in every state, so that neither reset leaves a request open
  always_ff @(posedge clk) begin
    acknowledge_toggle <= request_clk;
    if (request_pending) begin
      refused_clk <= !access_allowed;
    end
    if (access) begin
      read_data_clk <= reg_read_data;
    end
  end

endmodule
