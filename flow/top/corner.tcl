set_thread_count $::env(TOP_THREADS)

# slow corner
set platform_dir $::env(FLOW_HOME)/platforms/asap7
source $platform_dir/liberty_suppressions.tcl
set families {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz}
foreach vt $::env(TOP_VT) {
  foreach {family suffix} $families {
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_${family}_${vt}_SS_nldm_$suffix
  }
}
read_liberty $::env(TILE_LIB)

