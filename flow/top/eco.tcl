read_db $::env(TOP_IN)
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] timing.tcl]
source [file join [file dirname [info script]] balance.tcl]
source [file join [file dirname [info script]] .. scripts eco_route.tcl]
set_dont_use $::env(TOP_DONT_USE)
set_routing_layers -signal M2-$::env(TOP_MAX_ROUTING_LAYER) -clock $::env(TOP_CLOCK_LAYERS)
set block [ord::get_db_block]

# routed parasitics
define_process_corner -ext_model_index 0 X
extract_routed $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules $::env(TOP_REPORTS)/6_3_eco_before.spef
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
unset_case_analysis [get_ports scan_en]
report_corner_timing 6_3_eco_before
report_check_types -max_slew -max_capacitance -violators

# tiles against the top's registers at SS
proc report_tiles {stage} {
  set top [mean_arrival [lmap pin [all_registers -clock clk -clock_pins] {
    expr {[string match u_tile* [get_full_name $pin]] ? [continue] : $pin}
  }]]
  foreach pin [get_pins u_tile*/clk] {
    puts [format "%s: %s registers %+.1f ps from the top's mean, pin slew %.1f ps" $stage [get_full_name $pin] \
      [expr {[tile_register_arrival $pin $::env(TILE_LIB_SLOW) clk] - $top}] [get_property $pin slew_max_rise]]
  }
}
report_tiles 6_3_eco_before

record_routed
set fill {}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    lappend fill [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
}
remove_fillers
global_route -start_incremental

# Tile clock trim on the routed wires. The route stage's global routes read the
# tiles 17 to 22 ps nearer the top's registers than extraction of the routed top
# did (run 038), and the routed tree brings the tile pins to arrivals up to 20 ps
# apart (run 040). The balance buffers in front of each tile pin (from the clock
# tree and trim stages) are therefore taken out from the pin side, and the one
# left nearest the pin sized, tile by tile, to bring each tile's registers
# nearest TOP_ECO_CLOCK_TARGET after the top registers' mean at SS. A removed
# buffer's effect is read off the output of the buffer that then drives the pin,
# or off the input of the last one removed: its arrival plus the tile's
# insertion delay at its slew.
set chains {}
set tiles {}
foreach pin [get_pins u_tile*/clk] {
  set iterm [sta::sta_to_db_pin $pin]
  set chain {}
  while {1} {
    set net [$iterm getNet]
    set inst [[$net getFirstOutput] getInst]
    if {[llength [$net getITerms]] != 2 || ![regexp {^clk_balance_\d+$} [$inst getName]]} {
      break
    }
    $inst setDoNotTouch 0
    $net setDoNotTouch 0
    [[$inst findITerm A] getNet] setDoNotTouch 0
    lappend chain $inst
    set iterm [$inst findITerm A]
  }
  lappend chains $chain
  lappend tiles [get_full_name [get_cells -of_objects $pin]]
}
set target $::env(TOP_ECO_CLOCK_TARGET)

proc top_mean {} {
  return [mean_arrival [lmap pin [all_registers -clock clk -clock_pins] {
    expr {[string match u_tile* [get_full_name $pin]] ? [continue] : $pin}
  }]]
}

# tile registers behind a pin of a buffer, against the top's mean
proc offset_behind {pin top} {
  set slew [get_property $pin slew_max_rise]
  return [expr {[get_property $pin arrival_max_rise] + [tile_insertion $::env(TILE_LIB_SLOW) clk $slew] - $top}]
}

# options: {buffers taken out, size of the one left at the pin} -> offset of each tile
set options [dict create]
set top [top_mean]
dict set options {0 keep} [lmap pin [get_pins u_tile*/clk] {
  expr {[tile_register_arrival $pin $::env(TILE_LIB_SLOW) clk] - $top}
}]
set depth [tcl::mathfunc::max {*}[lmap chain $chains {llength $chain}]]
for {set removed 0} {$removed <= $depth} {incr removed} {
  foreach size [expr {$removed < $depth ? $::env(TOP_TRIM_SIZES) : "keep"}] {
    set swapped {}
    foreach chain $chains {
      set inst [lindex $chain $removed]
      if {$inst ne "" && $size ne "keep"} {
        lappend swapped $inst [$inst getMaster]
        $inst swapMaster [[ord::get_db] findMaster $size]
      }
    }
    set top [top_mean]
    set offsets {}
    foreach chain $chains tile $tiles {
      if {$removed > [llength $chain]} {
        lappend offsets 1e9
      } elseif {$removed == 0} {
        lappend offsets [expr {[tile_register_arrival [get_pins $tile/clk] $::env(TILE_LIB_SLOW) clk] - $top}]
      } elseif {$removed < [llength $chain]} {
        lappend offsets [offset_behind [get_pins [[lindex $chain $removed] getName]/Y] $top]
      } elseif {$size eq "keep"} {
        lappend offsets [offset_behind [get_pins [[lindex $chain end] getName]/A] $top]
      } else {
        lappend offsets 1e9
      }
    }
    dict set options [list $removed $size] $offsets
    foreach {inst master} $swapped {
      $inst swapMaster $master
    }
  }
}

foreach chain $chains tile $tiles index [lsearch -all $tiles *] {
  set best {0 keep}
  dict for {option offsets} $options {
    if {abs([lindex $offsets $index] - $target) < abs([lindex [dict get $options $best] $index] - $target)} {
      set best $option
    }
  }
  lassign $best removed size
  puts [format "6_3_eco: %s %+.1f ps from the top's mean, %+.1f ps with %d of %d balance buffers taken out, %s at the pin" \
    $tile [lindex [dict get $options {0 keep}] $index] [lindex [dict get $options $best] $index] $removed \
    [llength $chain] $size]
  set pin [[ord::get_db_block] findITerm $tile/clk]
  if {$removed > 0} {
    set input [[[lindex $chain [expr {$removed - 1}]] findITerm A] getNet]
    $pin disconnect
    $pin connect $input
    foreach inst [lrange $chain 0 [expr {$removed - 1}]] {
      set output [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
    }
  }
  if {$size ne "keep" && $removed < [llength $chain]} {
    [lindex $chain $removed] swapMaster [[ord::get_db] findMaster $size]
  }
}
hold_clock_trees

# Paths across the tile pins, against flat timing. This stage times a tile by
# its view, whose arcs carry the tile's clock tree undivided; flat timing
# derates that tree as well, with no common-path credit against the top's
# reference register. Bit by bit on run 040, flat timing read the read-data
# inputs 22.5 to 32.2 ps worse in setup at SS and 10.2 to 14.6 ps worse in
# hold at FF than this stage, and lkup_valid into u_tile0 more than 34 ps
# worse in setup (run 041). Flat setup missed on 555 read-data bits and
# lkup_valid, 536 of them behind a top hold buffer that the route stage had
# put in while the tiles stood 14 to 34 ps later. On a path into a tile with
# less than TOP_ECO_FLAT_SETUP of setup here, worst first, such a hold buffer
# is taken out where the path keeps TOP_ECO_TILE_HOLD_FLOOR of hold at FF
# without it (the buffer's delay read off its pins' early arrivals), a hold
# buffer that stays takes the low Vt where the floor holds, and the other
# buffers on the way (below) the size that gives the most setup within the
# floor.
proc tile_input_behind {inst} {
  set nets [list [[$inst findITerm Y] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isOutputSignal]} {
        continue
      } elseif {[$master isBlock]} {
        return 1
      } elseif {[string match BUF* [$master getName]]} {
        lappend nets [[[$iterm getInst] findITerm Y] getNet]
      }
    }
  }
  return 0
}
set candidates {}
foreach inst [$block getInsts] {
  if {[regexp {^hold\d+$} [$inst getName]] && [string match BUF* [[$inst getMaster] getName]] \
      && [tile_input_behind $inst]} {
    lappend candidates [list [get_property [get_pins [$inst getName]/Y] slack_max] [$inst getName]]
  }
}
set removed 0
foreach entry [lsort -real -index 0 $candidates] {
  set name [lindex $entry 1]
  set out [get_pins $name/Y]
  set setup [get_property $out slack_max]
  set delay [expr {[get_property $out arrival_min_fall] - [get_property [get_pins $name/A] arrival_min_fall]}]
  if {$setup >= $::env(TOP_ECO_FLAT_SETUP) || [get_property $out slack_min] - $delay < $::env(TOP_ECO_TILE_HOLD_FLOOR)} {
    continue
  }
  set inst [$block findInst $name]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  $inst setDoNotTouch 0
  $input setDoNotTouch 0
  $output setDoNotTouch 0
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  incr removed
}
puts "6_3_eco: $removed of [llength $candidates] hold buffers in front of tile input pins taken out"

set swapped 0
foreach entry $candidates {
  set inst [$block findInst [lindex $entry 1]]
  if {$inst eq "NULL" || ![regsub {_R$} [set master [[$inst getMaster] getName]] _L faster]} {
    continue
  }
  set out [get_pins [$inst getName]/Y]
  if {[get_property $out slack_max] >= $::env(TOP_ECO_FLAT_SETUP)} {
    continue
  }
  $inst swapMaster [[ord::get_db] findMaster $faster]
  if {[get_property $out slack_min] < $::env(TOP_ECO_TILE_HOLD_FLOOR)} {
    $inst swapMaster [[ord::get_db] findMaster $master]
  } else {
    incr swapped
  }
}
puts "6_3_eco: $swapped hold buffers in front of tile input pins on the low Vt"

# The buffers are listed before any is resized: the input buffer where the
# path has less than TOP_ECO_FLAT_SETUP here, and a repeater where it has less
# than TOP_ECO_RESIZE_SETUP and the repeater's output slew at SS is above
# TOP_ECO_RESIZE_SLEW. Flat timing read scan_in[88] into u_tile4 65.3 ps worse
# than this stage (+65.2 against -0.1 ps, run 047): an input port's budget
# counts from the top's mean register arrival with no common path against the
# tile's tree, which flat timing derates. Four regular-Vt BUFx3 repeaters
# with 120 to 180 ps slews carried that path along the arm.
set buffers {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^[a-z_]+\d+$} $name] || [regexp {^hold\d+$} $name]
      || ![string match BUF* [[$inst getMaster] getName]] || ![tile_input_behind $inst]} {
    continue
  }
  set out [get_pins $name/Y]
  set setup [get_property $out slack_max]
  if {[regexp {^input\d+$} $name] ? $setup < $::env(TOP_ECO_FLAT_SETUP)
      : $setup < $::env(TOP_ECO_RESIZE_SETUP) && [get_property $out slew_max] > $::env(TOP_ECO_RESIZE_SLEW)} {
    lappend buffers [list $setup $name]
  }
}
set resized 0
foreach entry [lsort -real -index 0 $buffers] {
  set name [lindex $entry 1]
  set inst [$block findInst $name]
  set out [get_pins $name/Y]
  set kept [$inst getMaster]
  set best [list [get_property $out slack_max] $kept]
  $inst setDoNotTouch 0
  foreach size $::env(TOP_ECO_INPUT_SIZES) {
    $inst swapMaster [[ord::get_db] findMaster $size]
    set setup [get_property $out slack_max]
    if {$setup > [lindex $best 0] && [get_property $out slack_min] >= $::env(TOP_ECO_TILE_HOLD_FLOOR)} {
      set best [list $setup [$inst getMaster]]
    }
  }
  $inst swapMaster [lindex $best 1]
  if {[lindex $best 1] ne $kept} {
    incr resized
  }
}
puts "6_3_eco: $resized of [llength $buffers] buffers in front of tile input pins resized"

# The same comparison read the tiles' results into the top's registers 18 ps
# worse in hold at FF than this stage (u_tile7 into the resolver, -8.1 against
# +9.9 ps). The top's registers that a tile output feeds get TOP_ECO_FLAT_HOLD
# more hold uncertainty for the hold repair below; the sign-off SDC is not
# changed.
set nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
  }
}
set seen [dict create]
set fed_names [dict create]
while {[llength $nets]} {
  set nets [lassign $nets net]
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || [[$inst getMaster] isBlock]} {
      continue
    }
    if {[[$inst getMaster] findMTerm CLK] ne "NULL"} {
      dict set fed_names [string map {\\ {}} [$inst getName]] 1
    } else {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend nets [$out getNet]
        }
      }
    }
  }
}
set tile_fed {}
foreach pin [all_registers -clock_pins] {
  if {[dict exists $fed_names [string map {\\ {}} [get_full_name [get_cells -of_objects $pin]]]]} {
    lappend tile_fed $pin
  }
}
if {[llength $tile_fed] != [dict size $fed_names]} {
  puts "6_3_eco: [dict size $fed_names] registers behind tile outputs, [llength $tile_fed] of them with a clock pin of a register"
}
# A pin's uncertainty replaces its clock's, setup and hold alike, so both are
# set: the SDC's own values, and the hold one raised.
set sdc [read [set file [open [file join [file dirname $::env(TOP_SDC)] tsu_top.common.sdc]]]]
close $file
foreach kind {setup hold} {
  if {![regexp "set_clock_uncertainty -$kind (\\S+) \\\[all_clocks\\\]" $sdc -> uncertainty($kind)]} {
    error "no $kind uncertainty in tsu_top.common.sdc"
  }
}
set_clock_uncertainty -setup $uncertainty(setup) $tile_fed
set_clock_uncertainty -hold [expr {$uncertainty(hold) + $::env(TOP_ECO_FLAT_HOLD)}] $tile_fed
puts [format "6_3_eco: %d top registers behind tile outputs, hold uncertainty %s + %s ps" \
  [llength $tile_fed] $uncertainty(hold) $::env(TOP_ECO_FLAT_HOLD)]

# slews, setup and hold on the routed wires
repair_design -slew_margin $::env(TOP_ECO_SLEW_MARGIN)
repair_timing -setup -setup_margin $::env(TOP_ECO_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(TOP_ECO_HOLD_MARGIN) -setup_margin $::env(TOP_ECO_SETUP_MARGIN) \
  -max_buffer_percent 5
unset_clock_uncertainty -setup -hold $tile_fed
join_regions
legalize_changes

# The fill and decap cells that no new or moved cell overlaps go back, so the
# grid keeps its decap. New gaps take plain fill after routing.
set rows [dict create]
foreach inst [changed_cells] {
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
}
set restored 0
foreach entry $fill {
  lassign $entry name master x y orient
  set width [[[ord::get_db] findMaster $master] getWidth]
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
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    $inst setSourceType DIST
    incr restored
  }
}
puts "6_3_eco: $restored of [llength $fill] fill and decap cells put back"

# The supply pins of new cells float until they are connected, and global_connect
# skips a cell that is marked dont_touch. No repair follows.
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
global_connect

reroute_changes 6_3_eco $::env(TOP_REPORTS)/6_3_eco_drc.rpt

# The filler placer takes fill cells for free sites, so it fills the sites of
# the fill put back as well. It places one-site cells only, and those on a site
# of a kept fill cell are taken out again.
set kept [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    set box [$inst getBBox]
    for {set x [$box xMin]} {$x < [$box xMax]} {incr x $site_width} {
      dict set kept [$box yMin],$x 1
    }
  }
}
filler_placement -prefix ECO_FILL_ $::env(TOP_ECO_FILL_CELLS)
set added 0
foreach inst [$block getInsts] {
  if {[string match ECO_FILL_* [$inst getName]]} {
    lassign [$inst getLocation] x y
    if {[dict exists $kept $y,$x]} {
      odb::dbInst_destroy $inst
    } else {
      incr added
    }
  }
}
puts "6_3_eco: $added fill cells in new gaps"
global_connect
check_placement -verbose

write_db $::env(TOP_OUT)
write_def [file rootname $::env(TOP_OUT)].def

# routed parasitics after the change
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(TOP_REPORTS)/6_3_eco_after.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(TOP_REPORTS)/6_3_eco_after.spef
}
report_corner_timing 6_3_eco_after
report_check_types -max_slew -max_capacitance -violators
report_tiles 6_3_eco_after
