read_db $::env(TOP_IN)

# one corner a session, so the view takes its own clock-to-output
suppress_message STA 1212
source [file join [file dirname [info script]] .. scripts liberty.tcl]
read_cell_libraries [dict get {ss SS tt TT ff FF} $::env(VIEW_CORNER)] $::env(TOP_VT)
read_liberty $::env(TILE_VIEWS)/tsu_tile_$::env(VIEW_CORNER).lib

set ::clock_tree_built 1
read_spef $::env(TOP_SPEF)
read_sdc $::env(VIEW_SDC)

write_timing_model -library_name tsu_top_$::env(VIEW_CORNER) -cell_name tsu_top \
  $::env(VIEWS)/tsu_top_$::env(VIEW_CORNER).lib

if {$::env(VIEW_CORNER) eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS)/tsu_top.lef
}
