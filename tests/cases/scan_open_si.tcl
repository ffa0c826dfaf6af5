# the tile database with the scan input of chain 5, flop 100 left open
read_db build/flow_tile/3_3_detail_place.odb

set flop {t3_data\[180\]$_DFF_P_}
set pin [[[ord::get_db_block] findInst $flop] findITerm SI]
$pin disconnect

file mkdir build/checks/cases
write_db build/checks/cases/tile_open_si.odb
