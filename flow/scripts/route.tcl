set_thread_count $::env(THREADS)
read_db $::env(STAGE_INPUT)
source $::env(FLOW_SCRIPTS)/corner_setup.tcl
set reports $::env(REPORT_DIR)

# Global route. M2 and M3 keep more of their tracks free, because the router
# otherwise spends most of its time on end-of-line and short markers at the cell
# pins on M2.
foreach {layer adjustment} $::env(LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 50 -congestion_report_file $reports/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing
read_constraints
set ::env(STAGE_NAME) 5_1_global_route
source $::env(FLOW_SCRIPTS)/report_corners.tcl

# repair against global-route parasitics, in the order of the tree stage
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
unset_dont_use [get_lib_cells */HB*xp67*]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin $::env(SETUP_MARGIN) \
  -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
set_dont_use [get_lib_cells */HB*xp67*]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_2_congestion.rpt
estimate_parasitics -global_routing

# The timing repairs keep slews within the limit but not within the margin, so
# the design repair comes last.
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin $::env(SETUP_MARGIN) \
  -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_3_congestion.rpt
estimate_parasitics -global_routing

# The incremental routes send some nets far round (a scan flop's QN over half
# the tile, 540 ps of slew), and the detailed router follows their guides. The
# guides therefore come from a fresh global route of the repaired placement.
# The few slews that it still shows are repaired and routed incrementally,
# since a fresh route after that repair ended with overflow. One such round left
# the new nets of two repair buffers sent round the tile, and 17 pins over the
# slew limit after detailed routing (run 031), so the round is run three times;
# a round with nothing to repair leaves the routes as they are.
global_route -congestion_iterations 50 -congestion_report_file $reports/5_4_congestion.rpt
estimate_parasitics -global_routing
foreach round {5 6 7} {
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $reports/5_${round}_congestion.rpt
  estimate_parasitics -global_routing
}
set ::env(STAGE_NAME) 5_2_repair
source $::env(FLOW_SCRIPTS)/report_corners.tcl

# Fill goes in before detailed routing, because decap cells placed after it can sit
# too close to the wires.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(STAGE_OUTPUT)
