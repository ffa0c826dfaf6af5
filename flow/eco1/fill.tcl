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
# the grid keeps its decap.
proc restore_fill {fill} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set rows [dict create]
  foreach inst [changed_cells] {
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set restored 0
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
    if {$free} {
      set inst [odb::dbInst_create $block [$db findMaster $master] $name]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      $inst setSourceType DIST
      incr restored
    }
  }
  puts "fill: $restored of [llength $fill] fill and decap cells put back"
}

# The filler placer fills every free site, those of kept fill too, so its cells
# on a kept fill cell's site are taken out again.
proc fill_gaps {prefix cells} {
  set block [ord::get_db_block]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set kept [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      set box [$inst getBBox]
      for {set x [$box xMin]} {$x < [$box xMax]} {incr x $site_width} {
        dict set kept [$box yMin],$x 1
      }
    }
  }
  filler_placement -prefix $prefix $cells
  set added 0
  foreach inst [$block getInsts] {
    if {[string match $prefix* [$inst getName]]} {
      lassign [$inst getLocation] x y
      if {[dict exists $kept $y,$x]} {
        odb::dbInst_destroy $inst
      } else {
        incr added
      }
    }
  }
  puts "fill: $added fill cells in new gaps"
}
