# makes a placed database with one cell's VDD pin off its net, for check_placed.tcl
read_db $::env(CHECK_INPUT)
set inst [lindex [[ord::get_db_block] getInsts] 0]
[$inst findITerm VDD] disconnect
write_db $::env(CHECK_ODB)
