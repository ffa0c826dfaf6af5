# Each tap of the top (a buffer or a clock gate below the node tap of a pair of
# tiles) must bring its registers as late as the tiles' own registers, which sit
# the tile's insertion delay behind the tile pin, at the slew there, less a lead.
# From SS to FF the tiles' registers move about 19 ps earlier against the top's
# (run 035), since the tiles' clock is mostly cells and the top's partly wire, so
# a lead of 7 ps and a balance step of 5 ps at SS leave the tiles 7 to 12 ps after
# the top's mean at SS and about as far before it at FF, within 15 ps at each. An
# early tap gets delay buffers at its input, first one to measure a step and
# then as many as the rest needs, rounded. If a tap is later than the tiles,
# every tile is delayed alike first, by strong buffers, since the tile pins are
# a heavy load.
source [file join [file dirname [info script]] tile_clock.tcl]

proc tile_arrival {clock} {
  set pins [get_pins u_tile*/$clock]
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [tile_register_arrival $pin $::env(TILE_LIB_SLOW) $clock]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# the node taps' nets, and on these each tap's input pin and its registers
proc nets_of {pattern} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $pattern [$inst getName]]} {
      lappend nets [[$inst findITerm Y] getNet]
    }
  }
  return $nets
}

proc tap_of {iterm node_nets} {
  while {1} {
    set net [$iterm getNet]
    if {[lsearch -exact $node_nets $net] >= 0} {
      return $iterm
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "clock pin [[$iterm getInst] getName] reaches no node tap"
    }
    set inst [$driver getInst]
    set iterm [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
  }
}

proc clock_taps {clock} {
  set nets [nets_of "^${clock}_node_tap_\\d+\$"]
  set taps [dict create]
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[string match u_tile* [get_full_name $pin]]} {
      continue
    }
    set tap [tap_of [sta::sta_to_db_pin $pin] $nets]
    dict lappend taps "[[$tap getInst] getName]/[[$tap getMTerm] getName]" $pin
  }
  return $taps
}

# delay buffers between a net and some of its loads, beside the first load or,
# for a tile, beside the driver; returns the input of the last, which is on the net
proc add_delay {clock net load_pins count cell} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  set loads [lmap pin $load_pins {$block findITerm $pin}]
  set beside [[lindex $loads 0] getInst]
  if {[[$beside getMaster] isBlock]} {
    set beside [[$net getFirstOutput] getInst]
  }
  lassign [$beside getLocation] x y
  for {set i 0} {$i < $count} {incr i} {
    set name ${clock}_balance_[incr ::balance_count]
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_out]
    $output setSigType CLOCK
    foreach load $loads {
      $load disconnect
      $load connect $output
    }
    [$buffer findITerm Y] connect $output
    [$buffer findITerm A] connect $net
    set loads [list [$buffer findITerm A]]
  }
  return $name/A
}

# A tap's difference may carry an offset, which the global-route stage sets to
# what its routes add to the placement estimate.
set balance_offset [dict create]

proc differences {clock taps} {
  estimate_parasitics $::balance_estimate
  set tile [tile_arrival $clock]
  set result [dict create]
  dict for {input pins} $taps {
    set offset [expr {[dict exists $::balance_offset $input] ? [dict get $::balance_offset $input] : 0.0}]
    dict set result $input [expr {$tile - [mean_arrival $pins] - $::env(TOP_CTS_LEAD) + $offset}]
  }
  return $result
}

proc min_difference {differences} {
  return [tcl::mathfunc::min {*}[dict values $differences]]
}

# The tiles first, if any tap is later than them, then each early tap
proc balance_clock {clock} {
  set taps [clock_taps $clock]
  set differences [differences $clock $taps]
  dict for {input difference} $differences {
    puts [format "top cts: %s tap %s %d registers, %.1f ps early" $clock $input [llength [dict get $taps $input]] $difference]
  }

  # tiles later than every tap, else a delay at each tile's pin, behind any
  # delay that an earlier stage put there
  set fronts [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      dict lappend fronts [[$inst findITerm $clock] getNet] [$inst getName]/$clock
    }
  }
  set count 1
  for {set round 0} {$round < 6 && [min_difference $differences] < -$::env(TOP_CTS_BALANCE)} {incr round} {
    set before [min_difference $differences]
    dict for {net pins} $fronts {
      dict set fronts $net [list [add_delay $clock $net $pins $count $::env(TOP_CTS_BUFFER)]]
    }
    set differences [differences $clock $taps]
    set step [expr {([min_difference $differences] - $before) / $count}]
    if {$step < 1.0} {
      error "a delay buffer at the tiles of $clock moves their balance by [format %.1f $step] ps"
    }
    set count [expr {max(1, int(ceil(-[min_difference $differences] / $step)))}]
  }

  # then each tap on its own
  dict for {input pins} $taps {
    set difference [dict get $differences $input]
    set count 1
    set front $input
    for {set round 0} {$round < 8 && $difference >= $::env(TOP_CTS_BALANCE)} {incr round} {
      set front [add_delay $clock [[[ord::get_db_block] findITerm $front] getNet] [list $front] $count $::env(TOP_CTS_DELAY_BUFFER)]
      set now [dict get [differences $clock [dict create $input $pins]] $input]
      set step [expr {($difference - $now) / $count}]
      set difference $now
      if {$step < 1.0} {
        error "a delay buffer on $clock tap $input moves its balance by [format %.1f $step] ps"
      }
      # The first buffer's step is read with the tap's wire still on the net, so
      # far ones come short of the rest; the last may overshoot by half a step.
      if {$difference > 1.5 * $step} {
        set count [expr {max(1, int(0.8 * $difference / $step))}]
      } else {
        set count [expr {int(floor($difference / $step + 0.5))}]
      }
      if {$count < 1} {
        break
      }
    }
    puts [format "top cts: %s tap %s balanced to %.1f ps early" $clock $input $difference]
  }
}

# the designed trees and their balance, kept from the repairs
proc designed_tree {clock} {
  return [get_cells [lmap part {root trunk_* tiles tree* node_tap_* top_tap_* gate_tap_* lone_tap_* balance_*} {string cat ${clock}_ $part}]]
}

proc hold_clock_trees {} {
  foreach clock {clk ring_clk} {
    set cells [designed_tree $clock]
    set_dont_touch $cells
    set_dont_touch [get_nets -of_objects [get_pins -of_objects $cells -filter "direction == output"]]
  }
}
