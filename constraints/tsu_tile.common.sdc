set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# budgets count from the mean register clock arrival
source /opt/signoff/sdc.tcl
set clk_edge [at_mean_arrival clk]
set ring_edge [at_mean_arrival ring_clk]

# Key chain. The hold budgets carry the variation of the top's tree on the
# far side of each path, which flat timing read and the tile alone does not
# see (derivation in the constraints document, hold budgets from flat timing).
set_input_delay {*}$clk_edge -max 445 [get_ports kin_*]
set_input_delay {*}$clk_edge -min -40 [get_ports kin_*]
set_output_delay {*}$clk_edge -max 474 [get_ports kout_*]
set_output_delay {*}$clk_edge -min -30 [get_ports kout_*]

# Stage memory. Read data counts from a register beside the top's mean at the
# top, with no common clock path to the tile register that takes it, so the
# budget also carries the variation of the top's tree (measured, see the
# constraints document).
set_input_delay {*}$clk_edge -max 560 [get_ports mem_rd_data*]
set_input_delay {*}$clk_edge -min -22 [get_ports mem_rd_data*]
set memory_outputs [get_ports {mem_rd_en mem_rd_addr* mem_wr_*}]
set_output_delay {*}$clk_edge -max 400 $memory_outputs
set_output_delay {*}$clk_edge -min -15 $memory_outputs

# write distribution
set_input_delay {*}$clk_edge -max 445 [get_ports wr_*]
set_input_delay {*}$clk_edge -min -15 [get_ports wr_*]

# The segment number is tied at the top, so any budget holds there. It also reaches the
# ring node, where its budget counts against the one-cycle crossing bound, so it gets
# a quarter cycle rather than half.
set_input_delay {*}$clk_edge -max 222 [get_ports seg_id*]
set_input_delay {*}$clk_edge -min 0 [get_ports seg_id*]

# register ring
set_input_delay {*}$ring_edge -max 2500 [get_ports ring_in_*]
set_input_delay {*}$ring_edge -min -15 [get_ports ring_in_*]
set_output_delay {*}$ring_edge -max 2500 [get_ports ring_out_*]
set_output_delay {*}$ring_edge -min -5 [get_ports ring_out_*]

# resets
set_input_delay {*}$clk_edge 0 [get_ports rst_n]
set_input_delay {*}$ring_edge 0 [get_ports ring_rst_n]

# Both resets are asynchronous at the pin and enter two-flop synchronizers, rst_n in both domains.
# The bound keeps the wire to each first stage within a core cycle, and the synchronizer resolves hold.
set_max_delay 889 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# clk and ring_clk are asynchronous. Register accesses cross by a request and acknowledge
# handshake through two-flop synchronizers while the data is held stable in the sending domain,
# so each crossing is bounded to one core cycle and has no hold check.
set_max_delay 889 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 889 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# scan chains 0 to 19 shift on clk, chain 20 on ring_clk
set clk_scan_in {}
set clk_scan_out {}
for {set chain 0} {$chain < 20} {incr chain} {
  lappend clk_scan_in [get_ports "scan_in\[$chain\]"]
  lappend clk_scan_out [get_ports "scan_out\[$chain\]"]
}
set ring_scan_in [get_ports {scan_in[20]}]
set ring_scan_out [get_ports {scan_out[20]}]
