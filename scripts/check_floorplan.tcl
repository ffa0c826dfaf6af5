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

# outline
set die [$block getDieArea]
set core [$block getCoreArea]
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

# pins: edge, layer and level of the key chain twins
set layer_order {M1 1 M2 2 M3 3 M4 4 M5 5 M6 6 M7 7 M8 8 M9 9}
set top_layer [dict get $layer_order $::env(MAX_ROUTING_LAYER)]
set edge_layers {south {M3 M5} north {M3 M5} west {M4 M6} east {M4 M6}}
set wrong_edge {}
set wrong_layer {}
set too_high {}
set centre {}
set supply_layers {}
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
  switch -glob $name {
    mem_* { set expected south }
    kin_* { set expected west }
    kout_* { set expected east }
    default { set expected north }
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
verdict pin_edges [expr {![llength $wrong_edge]}] \
  "memory port south, kin_* west, kout_* east, the rest north; [llength $wrong_edge] misplaced [lrange $wrong_edge 0 4]"
verdict pin_layers [expr {![llength $wrong_layer]}] \
  "M3 and M5 on the south and north edges, M4 and M6 on the west and east; [llength $wrong_layer] off [lrange $wrong_layer 0 4]"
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
