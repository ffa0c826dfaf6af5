# the slow corner of each Vt; the kit's timing groups from output ports are harmless
suppress_message STA 1212
set library_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    foreach file [glob $library_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*] {
      read_liberty $file
    }
  }
}
