add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Each bump column has a VDD strap 3.5 um west of it and a VSS strap 3.5 um
# east, both under the 16 um pad, so that every bump of the checkerboard lands
# on a strap of its own net.
set bump_x0 [[odb::dbDoubleProperty_find [ord::get_db_block] bump_x0] getValue]
set bump_pitch [[odb::dbDoubleProperty_find [ord::get_db_block] bump_pitch] getValue]
set core_x [expr {[[[ord::get_db_block] getCoreArea] xMin] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
set m9_offset [expr {fmod($bump_x0 - 3.5 - $core_x + $bump_pitch, $bump_pitch)}]

define_pdn_grid -name top -voltage_domains CORE -pins M9

# rails
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# straps
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.576 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 2.0 -pitch 10.0 -offset 1.0
add_pdn_stripe -grid top -layer M9 -width 4.0 -spacing 3.0 -pitch $bump_pitch -offset $m9_offset \
  -starts_with POWER

# V6 cuts at the stock pitch stand 34 nm apart where the rules want 45, and
# the stock array between M8 and M9 breaks the GDS rules.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch 0.08
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# tiles, fed from the M7 straps onto their M6 pins
define_pdn_grid -name tiles -macro -cells tsu_tile -voltage_domains CORE
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.08

pdngen
