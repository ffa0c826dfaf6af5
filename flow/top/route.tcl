source [file join [file dirname [info script]] route_setup.tcl]

# global route
global_route -congestion_iterations 50 -congestion_report_file $::env(TOP_REPORTS)/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing
report_corner_timing 5_1_global_route

# the tiles against the top's mean as these global routes read it
source [file join [file dirname [info script]] balance.tcl]
set balance_estimate -global_routing
set top [mean_arrival [lmap pin [all_registers -clock clk -clock_pins] {
  expr {[string match u_tile* [get_full_name $pin]] ? [continue] : $pin}
}]]
puts [format "top route: clk tiles %+.1f ps from the top's mean" [expr {[tile_arrival clk] - $top}]]

# repair against global-route parasitics, with a slew margin for the routed
# wires, and an incremental route of what changed
proc repair_and_reroute {congestion_report} {
  repair_design -slew_margin $::env(TOP_SLEW_MARGIN)
  repair_timing -setup -setup_margin $::env(TOP_SETUP_MARGIN)
  repair_timing -hold -hold_margin $::env(TOP_HOLD_MARGIN) -setup_margin $::env(TOP_SETUP_MARGIN) \
    -max_buffer_percent 20
  global_route -start_incremental
  join_regions
  detailed_placement -max_displacement {200 100}
  global_route -end_incremental -congestion_report_file $congestion_report
  estimate_parasitics -global_routing
}
repair_and_reroute $::env(TOP_REPORTS)/5_2_congestion.rpt

# The incremental routes send some nets far round, and the detailed router
# follows their guides, so the guides come from a fresh global route of the
# repaired placement. That route in turn sent a few nets round (setup -37.9 ps
# before the repairs and -68.3 ps after them, on an AOI21x1 with a 23 fF wire,
# run 035), so what it shows is repaired in three rounds with incremental
# routes, as on the tile.
global_route -congestion_iterations 50 -congestion_report_file $::env(TOP_REPORTS)/5_3_congestion.rpt
estimate_parasitics -global_routing
foreach round {4 5 6} {
  repair_and_reroute $::env(TOP_REPORTS)/5_${round}_congestion.rpt
  puts [format "5_%d: setup %.1f ps, hold %.1f ps" $round \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}
report_corner_timing 5_2_repair

# Fill goes in before detailed routing, because decap cells placed after it can
# sit too close to the wires.
filler_placement $::env(TOP_FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(TOP_OUT)
