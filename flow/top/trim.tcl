source [file join [file dirname [info script]] route_setup.tcl]

# global route
global_route -congestion_iterations 50 -congestion_report_file $::env(TOP_REPORTS)/5_0_congestion.rpt -verbose
estimate_parasitics -global_routing
report_corner_timing 5_0_trim_global_route

# the balance of the taps as the global routes read it
source [file join [file dirname [info script]] balance.tcl]
set balance_estimate -global_routing
foreach clock {clk ring_clk} {
  dict for {input difference} [differences $clock [clock_taps $clock]] {
    puts [format "top route: %s tap %s %.1f ps early" $clock $input $difference]
  }
}

# The resets reach the tiles through a chain of repair buffers along the row,
# which placement sized down to BUFx2 with 199 ps of slew, so that the last
# tiles' first reset stages missed the 889 ps bound by up to 193.8 ps in flat
# timing (run 037). The top's timer does not see it: the tile view's setup arc
# on its reset pin carries the tile's clock latency, which the bound ignores.
# Every buffer in the reset nets' fan-out gets the strong size.
proc port_buffers {port} {
  set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
  set buffers {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm getIoType] eq "INPUT" && [string match BUF* [[$inst getMaster] getName]]} {
        lappend buffers $inst
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $buffers
}
global_route -start_incremental
foreach port {rst_n ring_rst_n} {
  set buffers [port_buffers $port]
  foreach inst $buffers {
    $inst swapMaster [[ord::get_db] findMaster $::env(TOP_CTS_BUFFER)]
  }
  puts "top route: [llength $buffers] buffers of $port resized to $::env(TOP_CTS_BUFFER)"
}
join_regions
detailed_placement -max_displacement {200 100}
global_route -end_incremental
estimate_parasitics -global_routing

# The tiles against the top's registers, trimmed on these global routes. The
# clock tree stage balanced each tap on the placement estimate, corrected by a
# global route of its own, and this stage's route read its taps 5 to 26 ps
# later than that stage left them (run 038). The tiles' registers are to stand
# TOP_CLOCK_TARGET after the top registers' mean at SS here, which leaves them
# about half the 19 ps that they move against the top from SS to FF after the
# top of that mean once routed (run 037 read the routed tiles about 6 ps nearer
# the top than its global routes). Every tile gets the same chain in front of
# its pin: strong buffers for the coarse step, then the last one's size.
proc tile_offset {clock} {
  set top [mean_arrival [lmap pin [all_registers -clock $clock -clock_pins] {
    expr {[string match u_tile* [get_full_name $pin]] ? [continue] : $pin}
  }]]
  return [expr {[tile_arrival $clock] - $top}]
}

proc reroute_changes {} {
  join_regions
  detailed_placement -max_displacement {200 100}
  global_route -end_incremental
  estimate_parasitics -global_routing
}

# The designed trees are held from the repairs (hold_clock_trees), so the net
# into a tile pin and its driver are freed before an edit and held again after.
proc free_tile_pin {pin} {
  set net [$pin getNet]
  $net setDoNotTouch 0
  [[$net getFirstOutput] getInst] setDoNotTouch 0
  return $net
}

proc trim_tiles {clock target} {
  set block [ord::get_db_block]
  set ::balance_count 0
  foreach inst [$block getInsts] {
    if {[regexp {_balance_(\d+)$} [$inst getName] -> index]} {
      set ::balance_count [expr {max($::balance_count, $index)}]
    }
  }
  set tile_pins [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] isBlock] ? [$inst findITerm $clock] : [continue]}
  }]
  set offset [tile_offset $clock]
  puts [format "top route: %s tiles %+.1f ps from the top's mean, target %+.1f ps" $clock $offset $target]
  if {$offset >= $target} {
    return
  }

  # coarse: strong buffers until the next would pass the target
  set count 1
  for {set round 0} {$round < 4 && $count > 0} {incr round} {
    global_route -start_incremental
    foreach pin $tile_pins {
      add_delay $clock [free_tile_pin $pin] [list [[$pin getInst] getName]/[[$pin getMTerm] getName]] $count $::env(TOP_CTS_BUFFER)
    }
    reroute_changes
    set before $offset
    set offset [tile_offset $clock]
    set step [expr {($offset - $before) / $count}]
    puts [format "top route: %s tiles %+.1f ps after %d buffers each, %.1f ps a buffer" $clock $offset $count $step]
    if {$step < 1.0} {
      error "a buffer at the tiles of $clock moves them by [format %.1f $step] ps"
    }
    set count [expr {int(floor(($target - $offset) / $step))}]
  }

  # fine: the size of the buffer that drives each tile pin, the one nearest the
  # target; a weaker one is later by up to about a step, a stronger one a little earlier
  set sizes $::env(TOP_TRIM_SIZES)
  set results {}
  foreach size $sizes {
    global_route -start_incremental
    foreach pin $tile_pins {
      [[[free_tile_pin $pin] getFirstOutput] getInst] swapMaster [[ord::get_db] findMaster $size]
    }
    reroute_changes
    set offset [tile_offset $clock]
    puts [format "top route: %s tiles %+.1f ps with %s at each tile pin" $clock $offset $size]
    lappend results [expr {abs($offset - $target)}] $size
  }
  set best [lindex [lsort -real -stride 2 -index 0 $results] 1]
  global_route -start_incremental
  foreach pin $tile_pins {
    [[[free_tile_pin $pin] getFirstOutput] getInst] swapMaster [[ord::get_db] findMaster $best]
  }
  reroute_changes
  puts [format "top route: %s tiles %+.1f ps from the top's mean with %s at each tile pin" $clock [tile_offset $clock] $best]
}
trim_tiles clk $::env(TOP_CLOCK_TARGET)
hold_clock_trees

# The repairs run in a session of their own (route.tcl): in this one, after the
# trim's incremental routes, the first repair stopped with EST-0104
# (inconsistent parasitics state, run 038).

global_connect
write_db $::env(TOP_OUT)
