read_db $::env(TOP_IN)
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] timing.tcl]
set_dont_use $::env(TOP_DONT_USE)
set_routing_layers -signal M2-$::env(TOP_MAX_ROUTING_LAYER) -clock $::env(TOP_CLOCK_LAYERS)

# The global router takes the clock layers only for clock nets that the timer
# knows, so the SDC comes first: read after the route, it left every clock net
# on M2 to M7 ("Found 0 clock nets", run 037). The SDC picks the register
# nearest the mean clock arrival from the parasitics loaded when it is read,
# here the placement estimate, as in the clock tree stage.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
unset_case_analysis [get_ports scan_en]

# routing layer adjustments
foreach {layer adjustment} $::env(TOP_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
