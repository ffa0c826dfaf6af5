source $::env(FLOW_SCRIPTS)/libraries.tcl
read_sdc $::env(SDC)

# Both sign-off modes hold scan_en by case analysis, which keeps repair off its net of
# about 4,400 loads. The flow frees it so that repair_design buffers it like any other.
unset_case_analysis [get_ports scan_en]

source $::env(PLATFORM_DIR)/setRC.tcl
# The platform's clock wire estimate has about 2.7 times the resistance of M5, where
# the tree is routed, so clock nets take M5's values.
set_wire_rc -clock -layer M5

set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal M2-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
