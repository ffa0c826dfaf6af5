read_db $::env(TOP_IN)

# one corner a session, so the view takes its own clock-to-output
set platform_dir $::env(FLOW_HOME)/platforms/asap7
source $platform_dir/liberty_suppressions.tcl
set tag [dict get {ss SS tt TT ff FF} $::env(VIEW_CORNER)]
set families {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz}
foreach vt $::env(TOP_VT) {
  foreach {family suffix} $families {
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_${family}_${vt}_${tag}_nldm_$suffix
  }
}
read_liberty $::env(TILE_VIEWS)/tsu_tile_$::env(VIEW_CORNER).lib

set ::clock_tree_built 1
read_spef $::env(TOP_SPEF)
read_sdc $::env(VIEW_SDC)

write_timing_model -library_name tsu_top_$::env(VIEW_CORNER) -cell_name tsu_top \
  $::env(VIEWS)/tsu_top_$::env(VIEW_CORNER).lib

if {$::env(VIEW_CORNER) eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS)/tsu_top.lef
}
