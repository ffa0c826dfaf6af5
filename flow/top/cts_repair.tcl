read_db $::env(TOP_IN)
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] timing.tcl]
# The SDC picks the register nearest the mean clock arrival from the parasitics
# loaded when it is read, so the tree's are estimated first.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_dont_use $::env(TOP_DONT_USE)
set_routing_layers -signal M2-$::env(TOP_MAX_ROUTING_LAYER) -clock $::env(TOP_CLOCK_LAYERS)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source [file join [file dirname [info script]] balance.tcl]

set balance_count 0
set balance_estimate -placement
foreach clock {clk ring_clk} {
  balance_clock $clock
}

# The placement estimate reads the taps' long wires short of the global routes
# (taps 6 to 17 ps late on them in run 029), so each tap is trimmed again by
# what a global route adds to the estimate. New nets have no global route, so
# each step of the trim is still read on the placement estimate.
foreach {layer adjustment} $::env(TOP_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 50
foreach clock {clk ring_clk} {
  set taps [clock_taps $clock]
  set balance_estimate -global_routing
  set routed [differences $clock $taps]
  set balance_estimate -placement
  set placed [differences $clock $taps]
  dict for {input difference} $routed {
    dict set balance_offset $input [expr {$difference - [dict get $placed $input]}]
  }
}
foreach clock {clk ring_clk} {
  balance_clock $clock
}
set balance_offset [dict create]

# the designed trees and their balance stay as built, and the supplies reach
# the balance buffers first, since global_connect skips a cell marked so
global_connect
hold_clock_trees

# repair with the tree in place, scan_en free so that shift paths are repaired
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
join_regions
detailed_placement -max_displacement {200 100}
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(TOP_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(TOP_HOLD_MARGIN) -setup_margin $::env(TOP_SETUP_MARGIN) \
  -max_buffer_percent 20
join_regions
detailed_placement -max_displacement {200 100}
optimize_mirroring
check_placement -verbose

report_placed_timing cts
global_connect
write_db $::env(TOP_OUT)
