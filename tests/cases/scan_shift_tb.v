`timescale 1ns/1ps

module scan_shift_tb;

  parameter PORTS = 21;
  parameter MAX_CYCLES = 1024;
  // both resets' level during the shift: released, or held for the integration notes' probe
  parameter RESET_LEVEL = 1'b1;

  localparam WALK_BITS = 16;
  localparam real HALF_PERIOD = 5.0;

  reg clk = 1'b0;
  reg ring_clk = 1'b0;
  reg scan_en = 1'b1;
  reg [PORTS-1:0] scan_in = {PORTS{1'b0}};
  wire [PORTS-1:0] scan_out;

  `DUT dut (
    .clk(clk),
    .ring_clk(ring_clk),
    .rst_n(RESET_LEVEL),
    .ring_rst_n(RESET_LEVEL),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  reg listed [0:PORTS-1];
  integer length [0:PORTS-1];
  reg inverting [0:PORTS-1];
  reg [MAX_CYCLES-1:0] stream [0:PORTS-1];
  integer first_known [0:PORTS-1];
  integer mismatches [0:PORTS-1];
  integer unknowns [0:PORTS-1];
  integer true_count [0:PORTS-1];
  integer inverted_count [0:PORTS-1];

  integer file, items, port, flops, polarity, longest, cycles, cycle, edges, bit_index;
  integer failures;
  reg [31:0] state;
  reg [1023:0] table_name;
  reg expected, observed;

  initial begin
    if (!$value$plusargs("chains=%s", table_name)) begin
      $display("ERROR no +chains= table");
      $finish;
    end
    file = $fopen(table_name, "r");
    if (file == 0) begin
      $display("ERROR cannot open %0s", table_name);
      $finish;
    end

    // chain table: port, flops, 1 when the chain inverts
    for (port = 0; port < PORTS; port = port + 1) begin
      listed[port] = 1'b0;
      first_known[port] = -1;
      mismatches[port] = 0;
      unknowns[port] = 0;
      true_count[port] = 0;
      inverted_count[port] = 0;
    end
    longest = 0;
    while (!$feof(file)) begin
      items = $fscanf(file, "%d %d %d\n", port, flops, polarity);
      if (items != 3 || port < 0 || port >= PORTS) begin
        $display("ERROR unreadable chain table line");
        $finish;
      end
      listed[port] = 1'b1;
      length[port] = flops;
      inverting[port] = polarity[0];
      if (flops > longest)
        longest = flops;
    end
    $fclose(file);
    cycles = 2 * (longest + WALK_BITS);
    if (cycles > MAX_CYCLES) begin
      $display("ERROR chains too long for MAX_CYCLES");
      $finish;
    end

    // a walking one and a walking zero, then an xorshift sequence of its own per chain
    for (port = 0; port < PORTS; port = port + 1) begin
      state = 32'h9e3779b9 ^ (port * 32'h85ebca6b + 1);
      for (bit_index = 0; bit_index < MAX_CYCLES; bit_index = bit_index + 1) begin
        if (bit_index < WALK_BITS / 2)
          stream[port][bit_index] = (bit_index == port % (WALK_BITS / 2));
        else if (bit_index < WALK_BITS)
          stream[port][bit_index] = (bit_index - WALK_BITS / 2 != port % (WALK_BITS / 2));
        else begin
          state = state ^ (state << 13);
          state = state ^ (state >> 17);
          state = state ^ (state << 5);
          stream[port][bit_index] = state[0];
        end
      end
    end

    // shift
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      for (port = 0; port < PORTS; port = port + 1)
        scan_in[port] = stream[port][cycle];
      #(HALF_PERIOD) clk = 1'b1;
      ring_clk = 1'b1;
      #(HALF_PERIOD) clk = 1'b0;
      ring_clk = 1'b0;
      edges = cycle + 1;

      for (port = 0; port < PORTS; port = port + 1) begin
        observed = scan_out[port];
        if (observed !== 1'bx && observed !== 1'bz && first_known[port] < 0)
          first_known[port] = edges;
        if (listed[port] && edges >= length[port]) begin
          expected = stream[port][edges - length[port]] ^ inverting[port];
          if (observed !== 1'b0 && observed !== 1'b1)
            unknowns[port] = unknowns[port] + 1;
          else if (observed !== expected)
            mismatches[port] = mismatches[port] + 1;
          if (observed === stream[port][edges - length[port]])
            true_count[port] = true_count[port] + 1;
          if (observed === ~stream[port][edges - length[port]])
            inverted_count[port] = inverted_count[port] + 1;
        end
      end
    end

    // verdict per chain
    failures = 0;
    for (port = 0; port < PORTS; port = port + 1) begin
      if (!listed[port]) begin
        failures = failures + 1;
        $display("FAIL scan_out[%0d] not in the chain map", port);
      end else if (first_known[port] < 0) begin
        failures = failures + 1;
        $display("FAIL scan_out[%0d] flops %0d, never known", port, length[port]);
      end else if (first_known[port] == length[port] && mismatches[port] == 0 && unknowns[port] == 0)
        $display("PASS scan_out[%0d] flops %0d %0s compared %0d", port, length[port],
                 inverting[port] ? "inverting" : "non-inverting", edges - length[port] + 1);
      else begin
        failures = failures + 1;
        $display("FAIL scan_out[%0d] flops %0d %0s, first known after %0d edges, mismatches %0d, unknown %0d, equal %0d, inverted %0d",
                 port, length[port], inverting[port] ? "inverting" : "non-inverting", first_known[port],
                 mismatches[port], unknowns[port], true_count[port], inverted_count[port]);
      end
    end
    $display("shift cycles %0d, failed chains %0d", cycles, failures);
    $finish;
  end

endmodule
