read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc verdict {item pass detail} {
  global failures
  puts "[expr {$pass ? "PASS" : "FAIL"}] $item: $detail"
  if {!$pass} {
    incr failures
  }
}

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc overlap {first second} {
  lassign $first x1 y1 x2 y2
  lassign $second u1 v1 u2 v2
  return [expr {$x1 < $u2 && $u1 < $x2 && $y1 < $v2 && $v1 < $y2}]
}

proc box {rect} {
  return [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
}

set design [$block getName]
if {$design ni {tsu_tile tsu_top}} {
  error "no floorplan targets for $design"
}

# outline
set die [$block getDieArea]
set core [$block getCoreArea]
if {$design eq "tsu_tile"} {
  set die_width [microns [$die dx]]
  set die_height [microns [$die dy]]
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  set property [odb::dbDoubleProperty_find $block synth_cell_area_um2]
  if {$property eq "NULL"} {
    verdict utilization 0 "the database does not record the synthesized cell area"
  } else {
    set utilization [expr {100.0 * [$property getValue] / $core_area}]
    verdict utilization [expr {abs($utilization - $::env(TILE_UTILIZATION)) <= 1.0}] \
      [format "synthesized cells (scan flops) fill %.2f %% of the core, target %s +- 1" $utilization $::env(TILE_UTILIZATION)]
  }
  set aspect [expr {$die_width / $die_height}]
  verdict aspect [expr {abs($aspect - $::env(TILE_ASPECT)) <= 0.05}] \
    [format "die %.3f x %.3f um, %.3f wide to 1 high, target %s +- 0.05" $die_width $die_height $aspect $::env(TILE_ASPECT)]
} else {
  # the L from its rows, since the highest row lies in the leg and the arm's rows start at the core's west edge
  set rows [lmap row [$block getRows] {box [$row getBBox]}]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set highest [tcl::mathfunc::max {*}[lmap row $rows {lindex $row 1}]]
  set leg_x [$core xMax]
  set arm_top [$core yMin]
  foreach row $rows {
    lassign $row x1 y1 x2 y2
    if {$y1 == $highest} {
      set leg_x [expr {min($leg_x, $x1)}]
    }
    if {$x1 == [$core xMin]} {
      set arm_top [expr {max($arm_top, $y2)}]
    }
  }

  # tile sites, west to east in name order along the south edge of the arm
  set tile_names {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "tsu_tile"} {
      lappend tile_names [$inst getName]
    }
  }
  set tiles [lmap name [lsort -dictionary $tile_names] {$block findInst $name}]
  lassign [lmap step $::env(TILE_GRID) {expr {round($step * $dbu)}}] grid_x grid_y
  set off_site {}
  set west [$die xMin]
  foreach tile $tiles {
    lassign [box [$tile getBBox]] x1 y1 x2 y2
    if {$x1 % $grid_x || $y1 % $grid_y} {
      lappend off_site "[$tile getName] off the grid"
    }
    if {$y1 != [[[lindex $tiles 0] getBBox] yMin]} {
      lappend off_site "[$tile getName] out of the row"
    }
    if {$x1 < $west || $x2 > $leg_x || $y2 > $arm_top} {
      lappend off_site "[$tile getName] out of order or outside the arm"
    }
    set west $x2
  }
  verdict tiles [expr {[llength $tiles] == $::env(TILES) && ![llength $off_site]}] \
    [format "%d tiles of %s in one row of the arm, origins on %s um; %d off %s" [llength $tiles] $::env(TILES) \
      [join $::env(TILE_GRID) " x "] [llength $off_site] [lrange $off_site 0 4]]

  # channels between neighbours, with no row in a channel or under a tile
  set channels {}
  set outside {}
  set tile_area {}
  foreach tile $tiles next [lrange $tiles 1 end] {
    lappend tile_area [box [$tile getBBox]]
    if {$next eq ""} {
      break
    }
    lassign [box [$tile getBBox]] x1 y1 x2 y2
    set channel [microns [expr {[[$next getBBox] xMin] - $x2}]]
    lappend channels [format %.3f $channel]
    if {$channel <= 0 || $channel > $::env(MAX_CHANNEL)} {
      lappend outside "[$tile getName] to [$next getName] $channel"
    }
    lappend tile_area [list $x2 $y1 [[$next getBBox] xMin] $y2]
  }
  set crowded 0
  foreach row $rows {
    foreach area $tile_area {
      if {[overlap $row $area]} {
        incr crowded
        break
      }
    }
  }
  verdict channels [expr {[llength $channels] == $::env(TILES) - 1 && ![llength $outside] && $crowded == 0}] \
    "[llength $channels] channels of [lsort -unique $channels] um, limit $::env(MAX_CHANNEL), $crowded rows in a channel or\
      under a tile; [llength $outside] outside the limit [lrange $outside 0 4]"

  # The crook's obstruction starts half a row above the arm, whose top rail lies on the edge.
  set crook [list [$die xMin] $arm_top $leg_x [$die yMax]]
  set closed_from [list [$die xMin] [expr {$arm_top + $row_height / 2}] $leg_x [$die yMax]]
  set rows_in_crook 0
  foreach row $rows {
    if {[overlap $row $crook]} {
      incr rows_in_crook
    }
  }
  set open_layers {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING"} {
      continue
    }
    set closed 0
    foreach obstruction [$block getObstructions] {
      lassign [box [$obstruction getBBox]] x1 y1 x2 y2
      lassign $closed_from u1 v1 u2 v2
      if {[[$obstruction getBBox] getTechLayer] eq $layer && $x1 <= $u1 && $y1 <= $v1 && $x2 >= $u2 && $y2 >= $v2} {
        set closed 1
      }
    }
    if {!$closed} {
      lappend open_layers [$layer getName]
    }
  }
  verdict crook [expr {$leg_x > [$die xMin] && $arm_top < [$die yMax] && $rows_in_crook == 0 && ![llength $open_layers]}] \
    [format "%.3f x %.3f um above the arm, %d rows in it, open on %d routing layers %s" [microns [expr {$leg_x - [$die xMin]}]] \
      [microns [expr {[$die yMax] - $arm_top}]] $rows_in_crook [llength $open_layers] $open_layers]
}

# the tile pins on a port's net
proc tile_pins {bterm} {
  set pins {}
  if {[$bterm getNet] ne "NULL"} {
    foreach iterm [[$bterm getNet] getITerms] {
      if {[[[$iterm getInst] getMaster] getName] eq "tsu_tile"} {
        lappend pins $iterm
      }
    }
  }
  return $pins
}

# scan ports of the west half of the row stand on the west edge, the rest on the east
proc scan_edge {bterm} {
  global tiles
  foreach iterm [tile_pins $bterm] {
    if {[lsearch $tiles [$iterm getInst]] < [llength $tiles] / 2} {
      return west
    }
  }
  return east
}

# pins: edge, layer, and level of the key chain twins or place at the tiles
set layer_order {M1 1 M2 2 M3 3 M4 4 M5 5 M6 6 M7 7 M8 8 M9 9}
set top_layer [dict get $layer_order $::env(MAX_ROUTING_LAYER)]
set edge_layers {south {M3 M5} north {M3 M5} west {M4 M6} east {M4 M6}}
set wrong_edge {}
set wrong_layer {}
set too_high {}
set centre {}
set supply_layers {}
set ports 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    lappend wrong_edge "$name (unplaced)"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach pin $pins {
      foreach shape [$pin getBoxes] {
        dict set supply_layers [[$shape getTechLayer] getName] 1
      }
    }
    continue
  }
  incr ports
  if {[$box xMin] <= [$die xMin]} {
    set edge west
  } elseif {[$box xMax] >= [$die xMax]} {
    set edge east
  } elseif {[$box yMin] <= [$die yMin]} {
    set edge south
  } elseif {[$box yMax] >= [$die yMax]} {
    set edge north
  } else {
    set edge inside
  }
  if {$design eq "tsu_tile"} {
    switch -glob $name {
      mem_* { set expected south }
      kin_* { set expected west }
      kout_* { set expected east }
      default { set expected north }
    }
  } else {
    switch -glob $name {
      mem_* { set expected south }
      lkup_* { set expected west }
      clk { set expected north }
      scan_in* - scan_out* { set expected [scan_edge $bterm] }
      default { set expected east }
    }
  }
  if {$edge ne $expected} {
    lappend wrong_edge "$name ($edge, not $expected)"
  } elseif {$layer ni [dict get $edge_layers $edge]} {
    lappend wrong_layer "$name ($layer)"
  }
  if {[dict get $layer_order $layer] > $top_layer} {
    lappend too_high "$name ($layer)"
  }
  dict set centre $name [expr {([$box yMin] + [$box yMax]) / 2}]
}
set edge_rule [dict get {
  tsu_tile "memory port south, kin_* west, kout_* east, the rest north"
  tsu_top "mem_* south, lkup_* and the scan ports of the west half of the row west, clk north, the rest east"
} $design]
verdict pin_edges [expr {$ports > 0 && ![llength $wrong_edge]}] \
  "$ports ports, $edge_rule; [llength $wrong_edge] misplaced [lrange $wrong_edge 0 4]"
verdict pin_layers [expr {![llength $wrong_layer]}] \
  "M3 and M5 on the south and north edges, M4 and M6 on the west and east; [llength $wrong_layer] off [lrange $wrong_layer 0 4]"
if {$design eq "tsu_tile"} {
  set unlevel {}
  dict for {name y} $centre {
    if {[string match kout_* $name]} {
      set twin [string replace $name 0 3 kin]
      if {![dict exists $centre $twin] || [dict get $centre $twin] != $y} {
        lappend unlevel $name
      }
    }
  }
  verdict key_chain_twins [expr {![llength $unlevel]}] \
    "each kout_* pin level with its kin_* twin; [llength $unlevel] not [lrange $unlevel 0 4]"
} else {
  # memory ports under their tile pin, lookup ports level with tile 0's, west scan ports in the north strip
  set tile_top [[[lindex $tiles 0] getBBox] yMax]
  set aligned 0
  set misplaced {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set pins [$bterm getBPins]
    if {![llength $pins] || [$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    lassign [box $box] x1 y1 x2 y2
    if {($x1 <= [$die xMin] && $y2 > $arm_top) || ($y2 >= [$die yMax] && $x1 < $leg_x)} {
      lappend misplaced "$name (facing the crook)"
    }
    if {[string match mem_* $name] || [string match lkup_* $name]} {
      set served {}
      foreach iterm [tile_pins $bterm] {
        set pin [[$iterm getMTerm] getName]
        if {[string match mem_* $pin] || ([string match kin_* $pin] && [$iterm getInst] eq [lindex $tiles 0])} {
          lappend served $iterm
        }
      }
      if {[llength $served] != 1} {
        lappend misplaced "$name ([llength $served] tile pins)"
        continue
      }
      set iterm [lindex $served 0]
      lassign [box [$iterm getBBox]] u1 v1 u2 v2
      set pin_layer [[[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer] getName]
      set x [expr {($x1 + $x2) / 2}]
      set y [expr {($y1 + $y2) / 2}]
      if {$pin_layer ne [[$box getTechLayer] getName]
          || ([string match mem_* $name] && ($x < $u1 || $x > $u2))
          || ([string match lkup_* $name] && ($y < $v1 || $y > $v2))} {
        lappend misplaced "$name (off [[$iterm getInst] getName]/[[$iterm getMTerm] getName])"
      } else {
        incr aligned
      }
    } elseif {[string match scan_* $name] && $x1 <= [$die xMin] && ($y1 < $tile_top || $y2 > $arm_top)} {
      lappend misplaced "$name (west, outside the north strip)"
    }
  }
  verdict pin_places [expr {$aligned > 0 && ![llength $misplaced]}] \
    "$aligned memory and lookup ports at their tile pins, none facing the crook; [llength $misplaced] misplaced [lrange $misplaced 0 4]"
}

# routing layers against the limits
set limits [open $::env(LIMITS)]
set limit_text [read $limits]
close $limits
if {![regexp {top_layer\s*=\s*"(\w+)"} $limit_text -> limit_layer]} {
  set limit_layer none
}
if {![regexp {top_supply_layer\s*=\s*"(\w+)"} $limit_text -> supply_layer]} {
  set supply_layer none
}
verdict routing_layer [expr {$::env(MAX_ROUTING_LAYER) eq $limit_layer && ![llength $too_high]}] \
  "flow routes to $::env(MAX_ROUTING_LAYER), the limits allow $limit_layer; [llength $too_high] pins above [lrange $too_high 0 4]"
verdict supply_pins [expr {[dict keys $supply_layers] eq [list $supply_layer]}] \
  "supply pins on [dict keys $supply_layers], the limits give $supply_layer"

# scan chains, traced from each scan_in port
proc clock_source {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver NULL
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq "NULL"} {
      return none
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return none
    }
  }
  return none
}

# The next scan input or scan output reached from a net, through buffers and inverters.
proc next_link {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach bterm [$current getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach pin [$current getITerms] {
      if {![$pin isInputSignal]} {
        continue
      }
      set inst [$pin getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$pin getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[regexp {^(BUF|HB|INV)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

if {$design eq "tsu_tile"} {
  set chain_count [expr {$::env(CLK_CHAINS) + $::env(RING_CHAINS)}]
  set visited {}
  set lengths {}
  set broken {}
  set mixed {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set expected_clock [expr {$chain < $::env(CLK_CHAINS) ? "clk" : "ring_clk"}]
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set length 0
    set end ""
    if {$scan_in ne "NULL" && [$scan_in getNet] ne "NULL"} {
      set net [$scan_in getNet]
      while {$length <= 100000} {
        set links [next_link $net]
        if {[llength $links] != 1} {
          set end "[llength $links] links after $length flops"
          break
        }
        lassign [lindex $links 0] kind target
        if {$kind eq "port"} {
          set end $target
          break
        }
        set name [$target getName]
        if {[dict exists $visited $name]} {
          set end "a loop at $name"
          break
        }
        dict set visited $name $chain
        incr length
        set source [clock_source $target]
        if {$source ne $expected_clock} {
          lappend mixed "$name ($source in chain $chain)"
        }
        set net [[$target findITerm QN] getNet]
        if {$net eq "NULL"} {
          set end "an open output at $name"
          break
        }
      }
    }
    if {$end ne "scan_out\[$chain\]"} {
      lappend broken "chain $chain ends at [expr {$end eq "" ? "nothing" : $end}]"
    }
    lappend lengths $length
  }
  set unchained 0
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $visited [$inst getName]]} {
      incr unchained
    }
  }
  set clk_lengths [lrange $lengths 0 [expr {$::env(CLK_CHAINS) - 1}]]
  set longest [tcl::mathfunc::max {*}$lengths]
  set spread [expr {[tcl::mathfunc::max {*}$clk_lengths] - [tcl::mathfunc::min {*}$clk_lengths]}]
  verdict chains_connected [expr {![llength $broken] && $unchained == 0}] \
    "$chain_count chains from scan_in to scan_out, $unchained scan flops outside them [lrange $broken 0 4]"
  verdict chain_length [expr {$longest <= $::env(MAX_CHAIN_FLOPS)}] \
    "longest $longest flops, limit $::env(MAX_CHAIN_FLOPS)"
  verdict chain_balance [expr {$spread <= 1}] \
    "clk chains hold [tcl::mathfunc::min {*}$clk_lengths] to [tcl::mathfunc::max {*}$clk_lengths] flops, ring_clk [lrange $lengths $::env(CLK_CHAINS) end]"
  verdict chain_clocks [expr {![llength $mixed]}] \
    "chains 0 to [expr {$::env(CLK_CHAINS) - 1}] on clk, the rest on ring_clk; [llength $mixed] flops elsewhere [lrange $mixed 0 4]"
} else {
  # The top's own chains are stitched at placement. Chain c of tile t passes
  # through the top's scan ports of index chains * t + c alone.
  set chains $::env(TILE_CHAINS)
  set links 0
  set broken {}
  foreach tile $tiles {
    set offset [expr {$chains * [lsearch $tiles $tile]}]
    for {set chain 0} {$chain < $chains} {incr chain} {
      foreach direction {scan_in scan_out} {
        set iterm [$tile findITerm "$direction\[$chain\]"]
        set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
        if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 1
            && [[lindex [$net getBTerms] 0] getName] eq "$direction\[[expr {$offset + $chain}]\]"} {
          incr links
        } else {
          lappend broken "[$tile getName]/$direction\[$chain\]"
        }
      }
    }
  }
  verdict tile_chains [expr {$links == 2 * $chains * $::env(TILES) && ![llength $broken]}] \
    "$links tile scan pins each alone on the top's port of its chain, $chains chains a tile; [llength $broken] not [lrange $broken 0 4]"
}

# well taps in every row
set tapped {}
set taps 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    incr taps
    dict set tapped [[$inst getBBox] yMin] 1
  }
}
set bare 0
foreach row [$block getRows] {
  if {![dict exists $tapped [[$row getBBox] yMin]]} {
    incr bare
  }
}
verdict taps [expr {$taps > 0 && $bare == 0}] "$taps taps, [llength [$block getRows]] rows, $bare rows without one"

if {$failures} {
  puts "check_floorplan: $failures items failed"
  exit 1
}
puts "check_floorplan: all items passed"
