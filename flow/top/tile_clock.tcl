# Clock arrival at the tiles' registers, seen from the top through the tile's
# view: the pin's arrival plus the tile's mean insertion delay behind it, read
# from the view's table at the slew that the top's tree brings to the pin. Both
# are late arrivals, which a session with both corners loaded gives for the slow
# corner; flat timing counts midway between early and late, which moves a
# difference of 20 ps by about 1 ps.
proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# the table's line for a clock: the clock's name, then pairs of slew and insertion (ps)
proc tile_insertion {lib clock slew} {
  set channel [open [file rootname $lib].insertion]
  set lines [split [string trim [read $channel]] \n]
  close $channel
  foreach line $lines {
    if {[lindex $line 0] ne $clock} {
      continue
    }
    set table [lrange $line 1 end]
    if {[llength $table] < 4 || [llength $table] % 2} {
      error "the insertion table of $clock in [file rootname $lib].insertion is malformed"
    }
    for {set i 2} {$i < [llength $table]} {incr i 2} {
      lassign [lrange $table [expr {$i - 2}] [expr {$i + 1}]] s0 d0 s1 d1
      if {$slew >= $s0 && $slew <= $s1} {
        return [expr {$d0 + ($d1 - $d0) * ($slew - $s0) / double($s1 - $s0)}]
      }
    }
    error "slew [format %.1f $slew] ps at a $clock pin lies outside the tile's insertion table"
  }
  error "no insertion delay of $clock in [file rootname $lib].insertion"
}

proc tile_register_arrival {pin lib clock} {
  set slew [get_property $pin slew_max_rise]
  return [expr {[get_property $pin arrival_max_rise] + [tile_insertion $lib $clock $slew]}]
}
