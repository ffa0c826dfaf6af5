set_thread_count $::env(THREADS)
read_db $::env(STAGE_INPUT)
set_routing_layers -signal M2-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
if {![grt::have_routes]} {
  error "$::env(STAGE_INPUT) holds no global routes"
}

detailed_route -output_drc $::env(REPORT_DIR)/5_3_route_drc.rpt -drc_report_iter_step 5 -verbose 1

write_db $::env(STAGE_OUTPUT)
write_def [file rootname $::env(STAGE_OUTPUT)].def
