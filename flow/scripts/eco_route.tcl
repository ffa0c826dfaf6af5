# Extraction rewrites each wire as one ordered tree of paths. The detailed router
# reads a path that chains several vias with every second segment on the wrong
# layer, which shows as hundreds of thousands of shorts. Each wire is therefore
# copied into the net's global wire first and put back once the parasitics are
# written.
proc extract_routed {rules spef} {
  set block [ord::get_db_block]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      [odb::dbWire_create $net 1] append $wire
    }
  }
  extract_parasitics -ext_model_file $rules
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

proc record_routed {} {
  set block [ord::get_db_block]
  set ::eco_routed [dict create]
  foreach inst [$block getInsts] {
    dict set ::eco_routed [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
  }
  set ::eco_routed_pins [dict create]
  foreach net [$block getNets] {
    dict set ::eco_routed_pins [$net getName] [net_pins $net]
  }
}

# Cells that the repairs left as they were are locked during legalization, so only
# new and resized cells move and the routed wires keep their pins.
proc legalize_changes {} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $::eco_routed $name]
        && [lindex [dict get $::eco_routed $name] 1] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

proc changed_cells {} {
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set now [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
    if {!([dict exists $::eco_routed $name] && [dict get $::eco_routed $name] eq $now)} {
      lappend changed $inst
    }
  }
  return $changed
}

# Nets on a new, moved or resized cell, and nets whose pins changed, lose their
# wires and are routed again from their new guides.
proc nets_to_reroute {changed} {
  set block [ord::get_db_block]
  set rerouted [dict create]
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set rerouted [$net getName] $net
      }
    }
  }
  foreach net [$block getNets] {
    set name [$net getName]
    if {![$net isSpecial] && !([dict exists $::eco_routed_pins $name] && [dict get $::eco_routed_pins $name] eq [net_pins $net])} {
      dict set rerouted $name $net
    }
  }
  return $rerouted
}

# New cells sit in former fill gaps, often under M1 and M2 of other nets, and
# their pins can then be reached only through those wires. Every net with a
# shape up to V2 over a changed cell or its pin access margin is therefore
# routed again too, from the guides that it kept.
proc nets_over_cells {cells skip margin} {
  set block [ord::get_db_block]
  set margin [expr {round($margin * [$block getDbUnitsPerMicron])}]
  set bin [expr {2 * [$block getDbUnitsPerMicron]}]
  set areas [dict create]
  foreach inst $cells {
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
  set found [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $skip [$net getName]] || [$net getWire] eq "NULL"} {
      continue
    }
    set hit 0
    $paths begin [$net getWire]
    while {!$hit && [$paths getNextPath $path]} {
      while {!$hit && [$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
          set layer [[$via getBottomLayer] getName]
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
      dict set found [$net getName] $net
    }
  }
  return $found
}

# guide reach beyond the pins
proc report_guide_reach {stage rerouted} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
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
    if {$reach > 2 * $units} {
      lappend far [list $name [llength [$net getGuides]] [expr {$reach / double($units)}]]
    }
  }
  puts "$stage: [llength $far] rerouted nets with guides over 2 um beyond their pins"
  foreach item [lrange [lsort -real -decreasing -index 2 $far] 0 19] {
    puts [format "$stage:   %s, %d guides, %.1f um" {*}$item]
  }
}

# The incremental route of every net that the changes touched. Returns the
# number of nets rerouted.
#
# The detailed router keeps its own copy of the design from one detailed_route
# to the next, so a route that stops cannot be started again in the same run:
# the wires that it had torn up stay torn up (run 047, 1,775 markers that no
# pass removed). A pin without an access point (DRT-1231) therefore ends the
# run with status 3, after its net is added to the file that ECO_RESTORE_NETS
# names; flow/scripts/until_routed.sh starts the stage again, and each net in
# that file loses its wires and is routed again from the guides that it kept.
proc reroute_changes {stage drc_report} {
  set block [ord::get_db_block]
  set changed [changed_cells]
  set rerouted [nets_to_reroute $changed]
  set pin_nets [dict size $rerouted]
  set rerouted [dict merge $rerouted [nets_over_cells $changed $rerouted 0.1]]
  dict for {name net} $rerouted {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "$stage: [llength $changed] cells changed, [dict size $rerouted] nets rerouted,\
 [expr {[dict size $rerouted] - $pin_nets}] of them for the metal over changed cells"

  set restored [dict create]
  if {[info exists ::env(ECO_RESTORE_NETS)] && [file exists $::env(ECO_RESTORE_NETS)]} {
    set channel [open $::env(ECO_RESTORE_NETS)]
    foreach name [split [string trim [read $channel]] \n] {
      set net [$block findNet $name]
      if {$net eq "NULL" || [$net getGuides] eq ""} {
        close $channel
        error "$stage: $name, listed to be routed again, is no net with guides"
      }
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      dict set restored $name $net
    }
    close $channel
  }
  puts "$stage: [dict size $restored] nets routed again from their own guides after a pin without access point"

  global_route -end_incremental -congestion_report_file [file rootname $drc_report]_congestion.rpt
  if {[dict size $rerouted] == 0} {
    puts "$stage: nothing to route"
    return 0
  }
  report_guide_reach $stage $rerouted
  set routed [dict merge $rerouted $restored]

  # The detailed router assigns tracks to every guide it reads, even on a net that
  # keeps its wires. The guides of those nets are therefore cleared, so the router
  # takes only the nets routed again.
  foreach net [$block getNets] {
    if {![$net isSpecial] && ![dict exists $routed [$net getName]] && [$net getWire] ne "NULL"} {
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
    if {$rule ne "NULL" && ![dict exists $routed [$net getName]]} {
      dict set rules [$net getName] [list $net $rule]
      $net setNonDefaultRule NULL
    }
  }
  puts "$stage: [dict size $rules] clock nets routed without their non-default rule"

  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $drc_report -drc_report_iter_step 1 -verbose 1} error]
  set log [utl::teeStringEnd]
  if {$failed} {
    if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $log -> pin]} {
      error $error
    }
    # The database keeps the escapes of the names that the message prints.
    set iterm [$block findITerm $pin]
    set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
    if {$net eq "NULL" || [dict exists $routed [$net getName]] || ![info exists ::env(ECO_RESTORE_NETS)]} {
      error "$stage: pin $pin has no access point, and its net cannot be routed again from guides of its own"
    }
    set channel [open $::env(ECO_RESTORE_NETS) a]
    puts $channel [$net getName]
    close $channel
    puts "$stage: $pin has no access point; its net [$net getName] is listed to be routed again, and the stage starts again"
    exit 3
  }
  dict for {name item} $rules {
    lassign $item net rule
    $net setNonDefaultRule $rule
  }
  return [dict size $rerouted]
}
