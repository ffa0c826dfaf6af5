proc save_fill {} {
  set fill {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      lappend fill [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
  }
  return $fill
}

# Fill and decap cells that no changed cell overlaps go back as they were, so
# the grid keeps its decap. Returns those left out, as {y x_min x_max name
# master}.
proc restore_fill {fill} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set rows [dict create]
  foreach inst [changed_cells] {
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set restored 0
  set freed {}
  foreach entry $fill {
    lassign $entry name master x y orient
    set width [[$db findMaster $master] getWidth]
    set free 1
    if {[dict exists $rows $y]} {
      foreach span [dict get $rows $y] {
        if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
          set free 0
          break
        }
      }
    }
    if {!$free} {
      lappend freed [list $y $x [expr {$x + $width}] $name $master]
    } else {
      set inst [odb::dbInst_create $block [$db findMaster $master] $name]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      $inst setSourceType DIST
      incr restored
    }
  }
  puts "fill: $restored of [llength $fill] fill and decap cells put back"
  return $freed
}

# The sites that the removed gates and fill leave free and no new cell takes
# are filled again, widest cells first, so the grid keeps decap there.
# freed holds {y x_min x_max ...} spans.
proc fill_freed {freed prefix masters} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set rows [dict create]
  foreach row [$block getRows] {
    dict set rows [lindex [$row getOrigin] 1] $row
  }
  set spans [dict create]
  foreach span $freed {
    dict lappend spans [lindex $span 0] [lrange $span 1 2]
  }
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set taken [dict create]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set y_first [expr {[$box yMin] - ([$box yMin] - [lindex [dict keys $rows] 0]) % $row_height}]
    for {set y $y_first} {$y < [$box yMax]} {incr y $row_height} {
      if {[dict exists $spans $y]} {
        dict lappend taken $y [list [$box xMin] [$box xMax]]
      }
    }
  }
  set cells [lsort -integer -decreasing -index 1 [lmap name $masters {
    list [$db findMaster $name] [[$db findMaster $name] getWidth]
  }]]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set added 0
  dict for {y list} $spans {
    if {![dict exists $rows $y]} {
      error "fill: no row at $y"
    }
    set row [dict get $rows $y]
    set occupied [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}]
    foreach span [lsort -integer -index 0 $list] {
      lassign $span x_min x_max
      for {set x $x_min} {$x < $x_max} {incr x $site_width} {
        set free 1
        foreach box $occupied {
          if {$x < [lindex $box 1] && $x + $site_width > [lindex $box 0]} {
            set free 0
            break
          }
        }
        if {!$free} {
          continue
        }
        set end $x
        while {$end < $x_max} {
          set clear 1
          foreach box $occupied {
            if {$end < [lindex $box 1] && $end + $site_width > [lindex $box 0]} {
              set clear 0
              break
            }
          }
          if {!$clear} {
            break
          }
          incr end $site_width
        }
        while {$x < $end} {
          foreach cell $cells {
            lassign $cell master width
            if {$x + $width <= $end} {
              break
            }
          }
          if {$x + $width > $end} {
            error "fill: no fill cell fits [expr {$end - $x}] units at $x, $y"
          }
          set inst [odb::dbInst_create $block $master $prefix[incr added]]
          $inst setOrient [$row getOrient]
          $inst setLocation $x $y
          $inst setPlacementStatus PLACED
          $inst setSourceType DIST
          lappend occupied [list $x [expr {$x + $width}]]
          incr x $width
        }
        set x [expr {$end - $site_width}]
      }
    }
  }
  puts "fill: $added fill and decap cells in the freed sites"
}
