set_thread_count $::env(TOP_THREADS)

# slow and fast corners, the tile by its own view of each
suppress_message STA 1212
source [file join [file dirname [info script]] .. scripts liberty.tcl]
define_corners slow fast
foreach {corner tag tile_lib} [list slow SS $::env(TILE_LIB) fast FF $::env(TILE_LIB_FAST)] {
  read_cell_libraries $tag $::env(TOP_VT) -corner $corner
  read_liberty -corner $corner $tile_lib
}

# parasitics
source [file join [file dirname [info script]] wire_rc.tcl]
