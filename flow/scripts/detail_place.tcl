set_thread_count $::env(THREADS)
read_db $::env(STAGE_INPUT)
source $::env(FLOW_SCRIPTS)/timing_setup.tcl

detailed_placement
optimize_mirroring
check_placement -verbose

source $::env(FLOW_SCRIPTS)/report_timing.tcl
# new buffers join the supplies
global_connect
write_db $::env(STAGE_OUTPUT)
