# writes a picture of a database; run by scripts/openroad_gui (make layout-image)
read_db $::env(IMAGE_ODB)
gui::fit
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
save_image -area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] \
  -width $::env(IMAGE_WIDTH) $::env(IMAGE_PNG)
exit
