set_thread_count $::env(TOP_THREADS)

# slow corner
suppress_message STA 1212
source [file join [file dirname [info script]] .. scripts liberty.tcl]
read_cell_libraries SS $::env(TOP_VT)
read_liberty $::env(TILE_LIB)

