read_db $::env(TILE_ODB)

set corner $::env(VIEW_CORNER)
set corner_tag [dict get {slow SS fast FF typ TT} $corner]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
source $platform_dir/liberty_suppressions.tcl
set families {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz}
foreach vt {LVT RVT SLVT} {
  foreach {family suffix} $families {
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_${family}_${vt}_${corner_tag}_nldm_$suffix
  }
}
read_sdc $::env(TILE_SDC)
source $platform_dir/setRC.tcl
estimate_parasitics -placement

write_timing_model -library_name tsu_tile_$corner -cell_name tsu_tile $::env(TOP_VIEWS)/tsu_tile_$corner.lib

# The abstract blocks M1 to M6 over the whole tile, because the tile routes on
# every one of them even where the placed database has no wire yet.
if {$corner eq "slow"} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set die [$block getDieArea]
  foreach name {M1 M2 M3 M4 M5 M6} {
    odb::dbObstruction_create $block [$tech findLayer $name] [$die xMin] [$die yMin] [$die xMax] [$die yMax]
  }
  write_abstract_lef -bloat_occupied_layers $::env(TOP_VIEWS)/tsu_tile.lef
}
