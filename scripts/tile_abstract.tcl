read_db $::env(TILE_ODB)
source $::env(FLOW_SCRIPTS)/liberty.tcl
suppress_message STA 1212
read_cell_libraries SS {LVT RVT SLVT}

# The top's floorplan reads this model only to link its tiles, so it is
# written without constraints and holds pins but no timing.
write_timing_model -library_name tsu_tile_ss -cell_name tsu_tile $::env(VIEWS)/tsu_tile_ss.lib
write_abstract_lef -bloat_occupied_layers $::env(VIEWS)/tsu_tile.lef
