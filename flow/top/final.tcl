read_db $::env(TOP_IN)
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] timing.tcl]

# ASAP7 has one set of extraction rules, so both corners read the same parasitics.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(TOP_SPEF)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(TOP_SPEF)
}

# The SDC picks the register nearest the mean clock arrival from the parasitics
# loaded when it is read, so it comes after them.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)

report_corner_timing 6_final
write_verilog $::env(TOP_NETLIST)
