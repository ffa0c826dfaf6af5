read_db $::env(TOP_IN)
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] timing.tcl]
set_dont_use $::env(TOP_DONT_USE)
set_routing_layers -signal M2-$::env(TOP_MAX_ROUTING_LAYER) -clock $::env(TOP_CLOCK_LAYERS)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Extraction rewrites each wire as one ordered path tree, which the detailed router
# reads as shorts. Each wire is copied into the net's global wire first and put
# back once the parasitics are written.
proc extract {spef} {
  set block [ord::get_db_block]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      [odb::dbWire_create $net 1] append $wire
    }
  }
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  write_spef $spef
  foreach net [$block getNets] {
    set copy [$net getGlobalWire]
    if {$copy ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      [odb::dbWire_create $net] append $copy
      odb::dbWire_destroy $copy
      $net setWireOrdered 0
    }
  }
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

# routed parasitics
define_process_corner -ext_model_index 0 X
extract $::env(TOP_REPORTS)/6_2_eco_before.spef
# The SDC picks the register nearest the mean clock arrival from the parasitics
# loaded when it is read, so it comes after them.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
unset_case_analysis [get_ports scan_en]
report_corner_timing 6_2_eco_before
report_check_types -max_slew -max_capacitance -violators

# The port budgets count from the register nearest the mean clock arrival. With
# both corners in one session that register is chosen for both, while sign-off
# chooses one at each corner, so port paths here may read more hold slack at FF
# than sign-off does. Port hold is judged against sign-off's choice.
proc reference_offsets {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  set chosen ""
  foreach key [array names ::clock_arrival::chosen $name,*] {
    set chosen $::clock_arrival::chosen($key)
  }
  set offsets {}
  foreach corner {slow fast} {
    set nearest ""
    set distance 1
    dict for {pin corners} $pins {
      set off [expr {abs([dict get $corners $corner] - [dict get $means $corner])}]
      if {$off < $distance} {
        set distance $off
        set nearest $pin
      }
    }
    foreach side {min max} {
      set ours [::clock_arrival::edges [lindex [$chosen vertices] 0] rise $side]
      set theirs [::clock_arrival::edges [lindex [$nearest vertices] 0] rise $side]
      set key [list $name $corner rise]
      dict set offsets $corner $side [sta::time_sta_ui [expr {[dict get $ours $key] - [dict get $theirs $key]}]]
    }
    puts [format "6_2_eco: %s reference %s, sign-off's at %s %s, hold offset %.1f ps, setup offset %.1f ps" \
      $name [get_full_name $chosen] $corner [get_full_name $nearest] \
      [dict get $offsets $corner min] [dict get $offsets $corner max]]
  }
  return $offsets
}

# cells and net pins as routed
proc net_pins {net} {
  set names {}
  foreach iterm [$net getITerms] {
    lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend names [$bterm getName]
  }
  return [lsort $names]
}
set routed [dict create]
foreach inst [$block getInsts] {
  dict set routed [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
}
set routed_pins [dict create]
foreach net [$block getNets] {
  dict set routed_pins [$net getName] [net_pins $net]
}

# The fill and decap cells are taken out so that new cells find room, and those
# that no new or moved cell overlaps are put back before routing.
set fill {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    lappend fill [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
}
remove_fillers
global_route -start_incremental

# tile clock pins
# Tiles 0 to 6 are clocked early against the top's registers, and their memory
# read data misses setup by up to 16 ps, so a buffer on each of their clock pins
# delays them. Tile 7 shares its branch with the leg, whose mean arrival sets
# every port budget, so its pin is left alone and its inputs get delay cells.
set clock_buffers 0
foreach tile $::env(TOP_ECO_CLOCK_TILES) {
  set pin [$block findITerm u_tile$tile/clk]
  set driver_net [$pin getNet]
  lassign [$pin getAvgXY] ok x y
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(TOP_ECO_CLOCK_BUFFER)] clk_tile${tile}_delay]
  set net [odb::dbNet_create $block clk_tile${tile}_delayed]
  $net setSigType CLOCK
  $driver_net setDoNotTouch 0
  $pin disconnect
  $pin connect $net
  [$buffer findITerm A] connect $driver_net
  [$buffer findITerm Y] connect $net
  $driver_net setDoNotTouch 1
  $net setDoNotTouch 1
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  incr clock_buffers
}
puts "6_2_eco: $clock_buffers tile clock pins buffered"

# reference offsets with the tiles' new clocks
set offsets [dict create]
foreach clock {clk ring_clk} {
  dict set offsets $clock [reference_offsets $clock]
}

# slews and setup
repair_design -slew_margin $::env(TOP_SLEW_MARGIN)
repair_timing -setup -setup_margin $::env(TOP_SETUP_MARGIN)

# port hold
# Each endpoint of an input port path that misses the margin at sign-off's
# reference gets a delay cell on its own pin, which is raised along the ladder
# while setup at the slow corner keeps positive slack.
set ladder $::env(TOP_ECO_DELAY_CELLS)
foreach cell $ladder {
  unset_dont_use [get_lib_cells */$cell]
}
proc port_hold_misses {offsets margin} {
  set need [dict create]
  foreach corner {fast slow} {
    set worst_offset 0
    dict for {clock sides} $offsets {
      set worst_offset [expr {max($worst_offset, [dict get $sides $corner min])}]
    }
    set ends [sta::find_timing_paths -path_delay min -scenes $corner -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max [expr {$worst_offset + $margin}]]
    foreach end $ends {
      set start [get_property $end startpoint]
      set pin [$end pin]
      if {![$start is_top_level_port] || [sta::pin_direction $start] ne "input" || [$pin is_top_level_port]} {
        continue
      }
      set clock [get_property $end startpoint_clock]
      if {$clock eq "" || ![dict exists $offsets [sta::get_name $clock]]} {
        continue
      }
      set slack [expr {[sta::time_sta_ui [$end slack]] - [dict get $offsets [sta::get_name $clock] $corner min]}]
      if {$slack < $margin} {
        set short [expr {$margin - $slack}]
        if {![dict exists $need $pin] || [lindex [dict get $need $pin] 1] < $short} {
          dict set need $pin [list [get_full_name $pin] $short]
        }
      }
    }
  }
  return $need
}
proc output_setup {inst} {
  set pins [get_pins -of_objects [get_cells [$inst getName]] -filter "direction==output"]
  return [get_property $pins slack_max]
}
set delay_cells [dict create]
set setup_floor 0.0
for {set round 0} {$round < [llength $ladder]} {incr round} {
  set need [port_hold_misses $offsets $::env(TOP_HOLD_MARGIN)]
  puts "6_2_eco: port hold round $round, [dict size $need] endpoints short"
  set changed 0
  set groups [dict create]
  dict for {pin entry} $need {
    set iterm [sta::sta_to_db_pin $pin]
    set source [[$iterm getNet] getFirstOutput]
    if {$source eq "NULL"} {
      continue
    }
    set driver [$source getInst]
    if {![dict exists $delay_cells [$driver getName]]} {
      dict lappend groups [[$iterm getNet] getName] $pin
      continue
    }
    if {[dict get $delay_cells [$driver getName]] eq "capped"} {
      continue
    }
    set before [$driver getMaster]
    set step [expr {[lsearch -exact $ladder [$before getName]] + 1}]
    if {$step >= [llength $ladder]} {
      continue
    }
    $driver swapMaster [[ord::get_db] findMaster [lindex $ladder $step]]
    if {[output_setup $driver] < $setup_floor} {
      $driver swapMaster $before
      dict set delay_cells [$driver getName] capped
    } else {
      incr changed
    }
  }

  # one delay cell for the short loads of each net, at their centre
  dict for {net pins} $groups {
    set x 0
    set y 0
    foreach pin $pins {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] ok pin_x pin_y
      set x [expr {$x + $pin_x}]
      set y [expr {$y + $pin_y}]
    }
    set count [llength $pins]
    set name hold_port_[dict size $delay_cells]
    insert_buffer -load_pins $pins -buffer_cell [lindex $ladder 0] -buffer_name $name \
      -location [list [expr {$x / $count / $units}] [expr {$y / $count / $units}]]
    set driver [[[[sta::sta_to_db_pin [lindex $pins 0]] getNet] getFirstOutput] getInst]
    dict set delay_cells [$driver getName] 1
    if {[output_setup $driver] < $setup_floor} {
      puts "6_2_eco: [$driver getName] on $net has no setup slack for a delay cell"
    }
    incr changed
  }
  if {!$changed} {
    break
  }
}
set need [port_hold_misses $offsets 0]
puts "6_2_eco: [dict size $delay_cells] port delay cells, [dict size $need] port endpoints still short of hold"
dict for {pin entry} $need {
  puts [format "6_2_eco:   %s short by %.1f ps" {*}$entry]
}

# remaining hold, mostly between registers
repair_timing -hold -hold_margin $::env(TOP_HOLD_MARGIN) -setup_margin 0 -max_buffer_percent 5

# Cells that the repairs left as they were are locked during legalization, so only
# new and resized cells move and the routed wires keep their pins.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $routed $name]
      && [lindex [dict get $routed $name] 1] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
join_regions
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# changed cells
set changed [dict create]
set counts [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
  if {[dict exists $routed $name] && [dict get $routed $name] eq $now} {
    continue
  }
  dict set changed $name $inst
  if {[dict exists $routed $name]} {
    if {[lindex [dict get $routed $name] 1] ne [lindex $now 1]} {
      dict incr counts resized
    } else {
      dict incr counts moved
    }
  } else {
    dict incr counts "new [lindex $now 1]"
  }
}
set out [open $::env(TOP_REPORTS)/6_2_eco_cells.txt w]
dict for {kind count} $counts {
  puts $out "$count $kind"
  puts "6_2_eco: $count $kind"
}
puts $out "$clock_buffers tile clock buffers, [dict size $delay_cells] port delay cells"
close $out

# fill back where nothing new stands
set rows [dict create]
dict for {name inst} $changed {
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
}
set restored 0
foreach entry $fill {
  lassign $entry name master x y orient
  set width [[[ord::get_db] findMaster $master] getWidth]
  set free 1
  if {[dict exists $rows $y]} {
    foreach span [dict get $rows $y] {
      if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
        set free 0
        break
      }
    }
  }
  if {$free} {
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    $inst setSourceType DIST
    incr restored
  }
}
puts "6_2_eco: $restored of [llength $fill] fill and decap cells put back"
check_placement -verbose

# The supply pins of new cells float until they are connected, and the router then
# sees their rails as foreign metal on the power rails.
global_connect

# Nets on a new, moved or resized cell and nets whose pins changed lose their
# wires. So do nets whose wires on M1 to M2 cross a changed cell, because the
# router keeps the wires of other nets and the new pins could not be reached.
set rerouted [dict create]
dict for {name inst} $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set rerouted [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {![$net isSpecial] && !([dict exists $routed_pins $name] && [dict get $routed_pins $name] eq [net_pins $net])} {
    dict set rerouted $name $net
  }
}
set boxes [dict create]
set bloat [expr {int(0.1 * $units)}]
set row [lindex [$block getRows] 0]
set row_origin [lindex [$row getOrigin] 1]
set row_height [[$row getSite] getHeight]
dict for {name inst} $changed {
  set box [$inst getBBox]
  dict lappend boxes [$box yMin] [list [expr {[$box xMin] - $bloat}] [expr {[$box xMax] + $bloat}] [$box yMin] [$box yMax]]
}
proc crosses {shape boxes row_origin row_height} {
  set y0 [$shape yMin]
  set row [expr {$row_origin + (($y0 - $row_origin) / $row_height) * $row_height}]
  foreach base [list [expr {$row - $row_height}] $row [expr {$row + $row_height}]] {
    if {![dict exists $boxes $base]} {
      continue
    }
    foreach span [dict get $boxes $base] {
      lassign $span a b c d
      if {[$shape xMin] < $b && [$shape xMax] > $a && $y0 < $d && [$shape yMax] > $c} {
        return 1
      }
    }
  }
  return 0
}
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set crossing 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $rerouted [$net getName]] || [$net getWire] eq "NULL"} {
    continue
  }
  set hit 0
  $paths begin [$net getWire]
  while {!$hit && [$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
        set layer [[$via getBottomLayer] getName]
      } else {
        set layer [[$shape getTechLayer] getName]
      }
      if {$layer in {M1 M2} && [crosses $shape $boxes $row_origin $row_height]} {
        set hit 1
        break
      }
    }
  }
  if {$hit} {
    dict set rerouted [$net getName] $net
    incr crossing
  }
}
dict for {name net} $rerouted {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "6_2_eco: [dict size $rerouted] nets rerouted, $crossing of them only for wires over changed cells"
global_route -end_incremental -congestion_report_file $::env(TOP_REPORTS)/6_2_eco_congestion.rpt

# The detailed router assigns tracks to every guide it reads, even on a net that
# keeps its wires, so the guides of those nets are cleared.
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $rerouted [$net getName]] && [$net getWire] ne "NULL"} {
    $net clearGuides
  }
}
write_db [file rootname $::env(TOP_OUT)]_edits.odb

detailed_route -output_drc $::env(TOP_REPORTS)/6_2_eco_drc.rpt -drc_report_iter_step 1 -verbose 1

# Fill goes in after routing and holds no decap cells, because a decap cell under a
# routed wire breaks its spacing.
filler_placement $::env(TOP_ECO_FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(TOP_OUT)
write_def [file rootname $::env(TOP_OUT)].def

# routed parasitics after the change
extract $::env(TOP_REPORTS)/6_2_eco_after.spef
report_corner_timing 6_2_eco_after
set need [port_hold_misses $offsets 0]
puts "6_2_eco: [dict size $need] port endpoints short of hold at sign-off's reference"
report_check_types -max_slew -max_capacitance -violators
