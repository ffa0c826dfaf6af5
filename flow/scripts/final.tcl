set_thread_count $::env(THREADS)
read_db $::env(STAGE_INPUT)
source $::env(FLOW_SCRIPTS)/corner_setup.tcl

# ASAP7 has one set of extraction rules, so both corners read the same parasitics.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(SPEF_OUTPUT)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(SPEF_OUTPUT)
}
read_constraints

source $::env(FLOW_SCRIPTS)/report_corners.tcl
write_verilog $::env(NETLIST_OUTPUT)
