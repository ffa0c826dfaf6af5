read_db $::env(CHECK_INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc move_tile {name dx dy} {
  set tile [[ord::get_db_block] findInst $name]
  lassign [$tile getLocation] x y
  $tile setPlacementStatus PLACED
  $tile setLocation [expr {$x + $dx}] [expr {$y + $dy}]
  $tile setPlacementStatus LOCKED
}

proc pin_box {name} {
  set box [lindex [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBoxes] 0]
  return [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

switch $::env(FAULT) {
  rotated {
    set tile [$block findInst u_tile3]
    lassign [$tile getLocation] x y
    $tile setPlacementStatus PLACED
    $tile setOrient MX
    $tile setLocation $x $y
    $tile setPlacementStatus LOCKED
  }
  off_grid {
    move_tile u_tile1 27 0
  }
  overlap {
    move_tile u_tile5 -8640 0
  }
  wide_channel {
    move_tile u_tile7 8640 0
  }
  in_crook {
    move_tile u_tile6 0 38400
  }
  missing_tile {
    odb::dbInst_destroy [$block findInst u_tile7]
  }
  open_crook {
    foreach obstruction [$block getObstructions] {
      if {[[[$obstruction getBBox] getTechLayer] getName] eq "M4"} {
        odb::dbObstruction_destroy $obstruction
      }
    }
  }
  row_in_channel {
    set east [[[$block findInst u_tile2] getBBox] xMax]
    set site [[lindex [$block getRows] 0] getSite]
    odb::dbRow_create $block channel_row $site $east 30240 R0 HORIZONTAL 20 [$site getWidth]
  }
  wrong_edge {
    place_pin -pin_name upd_valid -layer M4 -location {0.1 20.0} -pin_size {0.2 0.024}
  }
  wrong_layer {
    lassign [pin_box lkup_valid] layer x1 y1 x2 y2
    place_pin -pin_name lkup_valid -layer M5 -location [list 0.012 [expr {($y1 + $y2) / 2.0 / $dbu}]] -pin_size {0.024 0.2}
  }
  off_tile_pin {
    lassign [pin_box {mem_rd_en[2]}] layer x1 y1 x2 y2
    place_pin -pin_name {mem_rd_en[2]} -layer $layer -location [list [expr {$x1 / double($dbu) - 2.0}] 0.1] \
      -pin_size [list [expr {($x2 - $x1) / double($dbu)}] 0.2]
  }
  facing_crook {
    place_pin -pin_name {scan_in[0]} -layer M4 -location {0.1 100.032} -pin_size {0.2 0.024}
  }
  open_scan {
    [[$block findInst u_tile5] findITerm {scan_in[3]}] disconnect
  }
  supply_m8 {
    set pin [odb::dbBPin_create [$block findBTerm VDD]]
    odb::dbBox_create $pin [[ord::get_db_tech] findLayer M8] 800000 531 802000 134739
    $pin setPlacementStatus FIRM
  }
  no_tap {
    set highest [tcl::mathfunc::max {*}[lmap row [$block getRows] {[$row getBBox] yMin}]]
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getType] eq "CORE_WELLTAP" && [[$inst getBBox] yMin] == $highest} {
        odb::dbInst_destroy $inst
      }
    }
  }
  default {
    error "no fault $::env(FAULT)"
  }
}

write_db $::env(CHECK_ODB)
