read_db $::env(TOP_IN)
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] timing.tcl]
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_dont_use $::env(TOP_DONT_USE)
set_routing_layers -signal M2-$::env(TOP_MAX_ROUTING_LAYER) -clock $::env(TOP_CLOCK_LAYERS)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Each tap of the top (a buffer or a clock gate on the node of a pair of tiles)
# must bring its registers as late as the tiles' own registers, which sit the
# tile's insertion delay behind the tile pin, less a lead within the 15 ps that
# the plan allows. The tile's view puts its registers at the pin's arrival plus
# its shortest internal clock path, so the timer at the top sees them earlier
# than they are, and the lead gives that back to the memory inputs. An early tap
# gets delay buffers at its input, first one to measure a step and then as many
# as the rest needs, rounded. If a tap is later than the tiles, every pair of
# tiles is delayed alike first, by strong buffers, since the tile pins are a
# heavy load. The tile pin's arrival is read at the output of the leaf buffer
# that drives it, because the timer adds the view's clock tree path at the pin.
proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc insertion {corner clock} {
  set channel [open [file rootname $::env(TILE_LIB_[string toupper $corner])].insertion]
  set lines [split [read $channel] \n]
  close $channel
  foreach line $lines {
    if {[lindex $line 0] eq $clock} {
      return [lindex $line 1]
    }
  }
  error "no insertion delay of $clock in the tile's $corner view"
}

proc tile_arrival {clock} {
  set drivers {}
  foreach pin [get_pins u_tile*/$clock] {
    lappend drivers [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  }
  return [expr {[mean_arrival $drivers] + [insertion slow $clock]}]
}

# the pair nodes' nets, and on them each tap's input pin and its registers
proc pair_nets {clock} {
  set block [ord::get_db_block]
  set nets {}
  foreach inst [$block getInsts] {
    if {[regexp "^${clock}_tree\[01\]\[01\]\$" [$inst getName]]} {
      lappend nets [[$inst findITerm Y] getNet]
    }
  }
  return $nets
}

proc tap_of {iterm pair_nets} {
  while {1} {
    set net [$iterm getNet]
    if {[lsearch -exact $pair_nets $net] >= 0} {
      return $iterm
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "clock pin [[$iterm getInst] getName] reaches no pair node"
    }
    set inst [$driver getInst]
    set iterm [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
  }
}

proc clock_taps {clock} {
  set nets [pair_nets $clock]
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
    set output [odb::dbNet_create $block $name]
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

proc differences {clock taps} {
  estimate_parasitics -placement
  set tile [tile_arrival $clock]
  set result [dict create]
  dict for {input pins} $taps {
    dict set result $input [expr {$tile - [mean_arrival $pins] - $::env(TOP_CTS_LEAD)}]
  }
  return $result
}

proc min_difference {differences} {
  return [tcl::mathfunc::min {*}[dict values $differences]]
}

set balance_count 0
foreach clock {clk ring_clk} {
  set taps [clock_taps $clock]
  set differences [differences $clock $taps]
  dict for {input difference} $differences {
    puts [format "top cts: %s tap %s %d registers, %.1f ps early" $clock $input [llength [dict get $taps $input]] $difference]
  }

  # tiles later than every tap, else a delay at each pair's tile pins
  set fronts [dict create]
  foreach net [pair_nets $clock] {
    dict set fronts $net [lmap iterm [$net getITerms] {
      expr {[[[$iterm getInst] getMaster] isBlock] ? "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" : [continue]}
    }]
  }
  set count 1
  set late [expr {-$::env(TOP_CTS_LEAD) - $::env(TOP_CTS_BALANCE)}]
  for {set round 0} {$round < 6 && [min_difference $differences] < $late} {incr round} {
    set before [min_difference $differences]
    dict for {net pins} $fronts {
      dict set fronts $net [list [add_delay $clock $net $pins $count $::env(TOP_CTS_BUFFER)]]
    }
    set differences [differences $clock $taps]
    set step [expr {([min_difference $differences] - $before) / $count}]
    if {$step < 1.0} {
      error "a delay buffer at the tiles of $clock moves their balance by [format %.1f $step] ps"
    }
    set count [expr {max(1, int(floor(($late - [min_difference $differences]) / $step + 0.5)))}]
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

# the designed trees and their balance stay as built, and the supplies reach
# the balance buffers first, since global_connect skips a cell marked so
global_connect
foreach clock {clk ring_clk} {
  set cells [get_cells [lmap part {root trunk_* tiles tree* top_tap_* gate_tap_* balance_*} {string cat ${clock}_ $part}]]
  set_dont_touch $cells
  set_dont_touch [get_nets -of_objects [get_pins -of_objects $cells -filter "direction == output"]]
}

# repair with the tree in place, scan_en free so that shift paths are repaired
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
join_regions
detailed_placement -max_displacement {200 100}
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(TOP_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(TOP_HOLD_MARGIN) -setup_margin $::env(TOP_SETUP_MARGIN) \
  -max_buffer_percent 20
join_regions
detailed_placement -max_displacement {200 100}
optimize_mirroring
check_placement -verbose

report_placed_timing cts
global_connect
write_db $::env(TOP_OUT)
