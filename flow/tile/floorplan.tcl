set platform $::env(PLATFORM_DIR)
set build $::env(TILE_BUILD)
set_thread_count $::env(THREADS)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
source $::env(FLOW_SCRIPTS)/liberty.tcl
suppress_message STA 1212
read_cell_libraries SS {LVT RVT SLVT}
read_verilog $build/1_synth.v
link_design tsu_tile

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# cell area as placed, every flop counted at the size of its scan twin
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQN(x\d+)(_ASAP7_75t_\w+)$} [$master getName] -> drive suffix]} {
    set master [$db findMaster SDFH$drive$suffix]
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

# outline on the placement grid, the die at the set aspect ratio
set site_width 0.054
set row_height 0.27
set margin 1.08
set aspect $::env(TILE_ASPECT)
set core_area [expr {$cell_area * 100.0 / $::env(TILE_UTILIZATION)}]
set linear [expr {2 * $margin * ($aspect - 1)}]
set height [expr {(sqrt($linear * $linear + 4 * $aspect * $core_area) - $linear) / (2 * $aspect)}]
set rows [expr {round($height / $row_height)}]
set core_height [expr {$rows * $row_height}]
set sites [expr {round($core_area / $core_height / $site_width)}]
set core_width [expr {$sites * $site_width}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# the check and the reports read the outline's basis from the database
odb::dbDoubleProperty_create $block synth_cell_area_um2 $cell_area

set report [open $build/reports/floorplan.rpt w]
puts $report [format "synthesized cell area (scan flops) %.2f um2" $cell_area]
puts $report [format "core %.3f x %.3f um, %d rows of %d sites, utilization %.2f %%" \
  $core_width $core_height $rows $sites [expr {100.0 * $cell_area / ($core_width * $core_height)}]]
puts $report [format "die %.3f x %.3f um, aspect %.3f" $die_width $die_height [expr {$die_width / $die_height}]]
close $report

# well taps
tapcell -distance $::env(TAP_DISTANCE) \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L

# power grid
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name tile -voltage_domains CORE -pins M6
add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid tile -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}
pdngen

# strap bands of one layer along x or y, widened by a clearance
proc strap_bands {layer axis clearance} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set bands {}
  foreach name {VDD VSS} {
    foreach swire [[[ord::get_db_block] findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
        if {$axis eq "x"} {
          lappend bands [list [expr {double([$box xMin]) / $dbu - $clearance}] [expr {double([$box xMax]) / $dbu + $clearance}]]
        } else {
          lappend bands [list [expr {double([$box yMin]) / $dbu - $clearance}] [expr {double([$box yMax]) / $dbu + $clearance}]]
        }
      }
    }
  }
  return [lsort -real -index 0 $bands]
}

# Pin centres for groups laid out in order from low to high at one pitch, with no
# group split by a band. Empty if the groups do not fit.
proc group_slots {groups low high bands pitch} {
  set slots {}
  set position $low
  foreach group $groups {
    set span [expr {([llength $group] - 1) * $pitch}]
    foreach band $bands {
      lassign $band band_low band_high
      if {$position <= $band_high && $position + $span >= $band_low} {
        set position [expr {$band_high + $pitch}]
      }
    }
    if {$position + $span > $high} {
      return {}
    }
    foreach pin $group {
      lappend slots $position
      set position [expr {$position + $pitch}]
    }
  }
  return $slots
}

# The widest pitch at which the groups fit between low and high, to a nanometre.
proc spread_slots {groups low high bands} {
  set fits 0.0
  set fails 1.0
  while {$fails - $fits > 0.001} {
    set pitch [expr {($fits + $fails) / 2}]
    if {[llength [group_slots $groups $low $high $bands $pitch]]} {
      set fits $pitch
    } else {
      set fails $pitch
    }
  }
  if {$fits < 0.048} {
    error "pins do not fit between $low and $high um"
  }
  return [group_slots $groups $low $high $bands $fits]
}

proc on_track {position offset pitch} {
  return [expr {$offset + round(($position - $offset) / $pitch) * $pitch}]
}

# pins of one edge, alternating between two layers
proc place_edge {side groups slots layers} {
  global die_width die_height
  set tracks {M3 {0.009 0.036} M4 {0.012 0.048} M5 {0.012 0.048} M6 {0.016 0.064}}
  set sizes {M3 {0.018 0.2} M4 {0.2 0.024} M5 {0.024 0.2} M6 {0.2 0.032}}
  set index 0
  foreach pin [concat {*}$groups] slot $slots {
    set layer [lindex $layers [expr {$index % 2}]]
    set along [format %.3f [on_track $slot {*}[dict get $tracks $layer]]]
    lassign [dict get $sizes $layer] width height
    switch $side {
      south { set location [list $along [expr {$height / 2}]] }
      north { set location [list $along [expr {$die_height - $height / 2}]] }
      west { set location [list [expr {$width / 2}] $along] }
      east { set location [list [expr {$die_width - $width / 2}] $along] }
    }
    place_pin -pin_name $pin -layer $layer -location $location \
      -pin_size [list $width $height]
    incr index
  }
}

proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

set low $margin
set east_end [expr {$margin + $core_width}]
set north_end [expr {$margin + $core_height}]
set vertical_bands [strap_bands M5 x 0.1]
set horizontal_bands [strap_bands M6 y 0.1]

# South edge: per bucket bit, the four ways' read data side by side and then the write
# data, with the address and enables in the middle of the edge.
set south {}
set memory_control [concat mem_rd_en [bus mem_rd_addr 11] [bus mem_wr_en 4] [bus mem_wr_addr 11]]
for {set bit 0} {$bit < 144} {incr bit} {
  if {$bit == 72} {
    lappend south $memory_control
  }
  set group {}
  for {set way 0} {$way < 4} {incr way} {
    lappend group "mem_rd_data\[[expr {144 * $way + $bit}]\]"
  }
  lappend group "mem_wr_data\[$bit\]"
  lappend south $group
}
place_edge south $south [spread_slots $south $low $east_end $vertical_bands] {M3 M5}

# west and east edges share their slots, so each kout bit is level with its kin twin
foreach {side prefix} {west kin east kout} {
  set $side [concat [bus ${prefix}_key 128] ${prefix}_valid [bus ${prefix}_meta 32] [bus ${prefix}_phv 144]]
}
set key_slots [spread_slots [lmap pin $west {list $pin}] $low $north_end $horizontal_bands]
place_edge west [lmap pin $west {list $pin}] $key_slots {M4 M6}
place_edge east [lmap pin $east {list $pin}] $key_slots {M4 M6}

# North edge: the ring leaves westward and enters from the east, write data runs in bit
# order like the memory port below it, and each clk chain's ports sit over its stripe.
set control [concat clk rst_n scan_en {scan_in[20]} {scan_out[20]} ring_clk ring_rst_n \
  [bus seg_id 3] wr_valid wr_new wr_clear wr_parity [bus wr_way_en 4] [bus wr_addr 11]]
set north [concat ring_out_valid [bus ring_out_data 48] [lrange [bus wr_data 144] 0 71] \
  $control [lrange [bus wr_data 144] 72 143] [bus ring_in_data 48] ring_in_valid]
set clk_chains 20
set total [expr {[llength $north] + 2 * $clk_chains}]
set ordered {}
set chain 0
foreach pin $north {
  while {$chain < $clk_chains && [llength $ordered] >= ($chain + 0.5) * $total / $clk_chains - 1} {
    lappend ordered "scan_in\[$chain\]" "scan_out\[$chain\]"
    incr chain
  }
  lappend ordered $pin
}
set north_groups [lmap pin $ordered {list $pin}]
place_edge north $north_groups [spread_slots $north_groups $low $east_end $vertical_bands] {M3 M5}

set unplaced {}
foreach bterm [$block getBTerms] {
  if {![llength [$bterm getBPins]]} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "pins left unplaced: $unplaced"
}

write_db $build/2_1_floorplan.odb
