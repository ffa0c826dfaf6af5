# the slow corner of each Vt; the kit's timing groups from output ports are harmless
source $::env(FLOW_SCRIPTS)/liberty.tcl
suppress_message STA 1212
read_cell_libraries SS {LVT RVT SLVT}
read_sdc $::env(SDC)

# Both sign-off modes hold scan_en by case analysis, which keeps repair off its net of
# about 4,400 loads. The flow frees it so that repair_design buffers it like any other.
unset_case_analysis [get_ports scan_en]

source $::env(FLOW_SCRIPTS)/wire_rc.tcl

set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal M2-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
