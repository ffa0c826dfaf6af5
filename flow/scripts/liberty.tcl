# the kit's cells of the given Vts at one corner (SS, TT or FF)
proc read_cell_libraries {tag vts args} {
  set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  set releases {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib}
  foreach vt $vts {
    foreach {group release} $releases {
      read_liberty {*}$args $library_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_$release
    }
  }
}
