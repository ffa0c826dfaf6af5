read_db $::env(CHECK_INPUT)
set die [[ord::get_db_block] getDieArea]
set north [expr {([$die yMax] - 100) / 1000.0}]
place_pin -pin_name {kout_key[5]} -layer M5 -location [list 40.044 $north] -pin_size {0.024 0.2}
write_db $::env(CHECK_ODB)
