set_thread_count $::env(THREADS)
read_db $::env(STAGE_INPUT)
source $::env(FLOW_SCRIPTS)/corner_setup.tcl
set block [ord::get_db_block]

# Extraction rewrites each wire as one ordered tree of paths. The detailed router
# reads a path that chains several vias with every second segment on the wrong
# layer, which shows as hundreds of thousands of shorts. Each wire is therefore
# copied into the net's global wire first and put back once the parasitics are
# written.
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    [odb::dbWire_create $net 1] append $wire
  }
}

# routed parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set spef $::env(REPORT_DIR)/6_1_eco_before.spef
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
read_constraints
set ::env(STAGE_NAME) 6_1_eco_before
source $::env(FLOW_SCRIPTS)/report_corners.tcl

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

remove_fillers
global_route -start_incremental

source $::env(FLOW_SCRIPTS)/port_buffers.tcl
set buffered [buffer_logic_ports $::env(PORT_BUFFER)]
puts "6_1_eco: [llength $buffered] ports buffered"

# Routed wires raise some slews past the limit that the placement estimate met.
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin $::env(SETUP_MARGIN) \
  -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)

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
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# The supply pins of new cells float until they are connected, and the router then
# sees their rails as foreign metal on the power rails.
global_connect

# Nets on a new, moved or resized cell, and nets whose pins changed, lose their
# wires and are routed again from their new guides.
set changed {}
set rerouted [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
  if {[dict exists $routed $name] && [dict get $routed $name] eq $now} {
    continue
  }
  lappend changed $inst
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
set pin_nets [dict size $rerouted]

# New cells sit in former fill gaps, often under M1 and M2 of other nets, and
# their pins can then be reached only through those wires. Every net with a
# shape up to V2 over a changed cell or its pin access margin is therefore
# routed again too, from the guides that it kept.
set margin [expr {round(0.1 * [$block getDbUnitsPerMicron])}]
set bin [expr {2 * [$block getDbUnitsPerMicron]}]
set areas [dict create]
foreach inst $changed {
  set box [$inst getBBox]
  set area [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  for {set i [expr {[lindex $area 0] / $bin}]} {$i <= [lindex $area 2] / $bin} {incr i} {
    for {set j [expr {[lindex $area 1] / $bin}]} {$j <= [lindex $area 3] / $bin} {incr j} {
      dict lappend areas $i,$j $area
    }
  }
}
set low_layers {M1 V1 M2 V2}
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $rerouted [$net getName]] || [$net getWire] eq "NULL"} {
    continue
  }
  set hit 0
  $paths begin [$net getWire]
  while {!$hit && [$paths getNextPath $path]} {
    while {!$hit && [$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set layer [[[$shape getTechVia] getBottomLayer] getName]
      } else {
        set layer [[$shape getTechLayer] getName]
      }
      if {$layer ni $low_layers} {
        continue
      }
      set x0 [$shape xMin]
      set y0 [$shape yMin]
      set x1 [$shape xMax]
      set y1 [$shape yMax]
      for {set i [expr {$x0 / $bin}]} {!$hit && $i <= $x1 / $bin} {incr i} {
        for {set j [expr {$y0 / $bin}]} {!$hit && $j <= $y1 / $bin} {incr j} {
          if {![dict exists $areas $i,$j]} {
            continue
          }
          foreach area [dict get $areas $i,$j] {
            lassign $area ax0 ay0 ax1 ay1
            if {$x0 < $ax1 && $x1 > $ax0 && $y0 < $ay1 && $y1 > $ay0} {
              set hit 1
              break
            }
          }
        }
      }
    }
  }
  if {$hit} {
    dict set rerouted [$net getName] $net
  }
}
dict for {name net} $rerouted {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "6_1_eco: [llength $changed] cells changed, [dict size $rerouted] nets rerouted,\
 [expr {[dict size $rerouted] - $pin_nets}] of them for the metal over changed cells"

global_route -end_incremental -congestion_report_file $::env(REPORT_DIR)/6_1_eco_congestion.rpt
if {[dict size $rerouted] == 0} {
  puts "6_1_eco: nothing to route"
}

# guide reach beyond the pins
set reach_limit [expr {2 * [$block getDbUnitsPerMicron]}]
set far {}
dict for {name net} $rerouted {
  set pins [$net getTermBBox]
  set reach 0
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    foreach excess [list [expr {[$pins xMin] - [$box xMin]}] [expr {[$box xMax] - [$pins xMax]}] \
        [expr {[$pins yMin] - [$box yMin]}] [expr {[$box yMax] - [$pins yMax]}]] {
      set reach [expr {max($reach, $excess)}]
    }
  }
  if {$reach > $reach_limit} {
    lappend far [list $name [llength [$net getGuides]] [expr {$reach / double([$block getDbUnitsPerMicron])}]]
  }
}
puts "6_1_eco: [llength $far] rerouted nets with guides over 2 um beyond their pins"
foreach item [lrange [lsort -real -decreasing -index 2 $far] 0 19] {
  puts [format "6_1_eco:   %s, %d guides, %.1f um" {*}$item]
}

# The detailed router assigns tracks to every guide it reads, even on a net that
# keeps its wires. The guides of those nets are therefore cleared, so the router
# takes only the rerouted nets.
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $rerouted [$net getName]] && [$net getWire] ne "NULL"} {
    $net clearGuides
  }
}

# Clock nets that keep their wires lose the tree's non-default rule until the
# route ends. The router checks their pins and vias against the rule's double
# spacing to the rails and cannot move them without guides, so those markers
# would never clear.
set rules [dict create]
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && ![dict exists $rerouted [$net getName]]} {
    dict set rules [$net getName] [list $net $rule]
    $net setNonDefaultRule NULL
  }
}
puts "6_1_eco: [dict size $rules] clock nets routed without their non-default rule"

if {[dict size $rerouted] > 0} {
  detailed_route -output_drc $::env(REPORT_DIR)/6_1_eco_drc.rpt -drc_report_iter_step 1 -verbose 1
}
dict for {name item} $rules {
  lassign $item net rule
  $net setNonDefaultRule $rule
}

# Fill goes in after routing and holds no decap cells, because a decap cell under a
# routed wire breaks its spacing.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(STAGE_OUTPUT)
write_def [file rootname $::env(STAGE_OUTPUT)].def

# routed parasitics after the change, on wires already written out
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set spef $::env(REPORT_DIR)/6_1_eco_after.spef
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
set ::env(STAGE_NAME) 6_1_eco_after
source $::env(FLOW_SCRIPTS)/report_corners.tcl
