read_db $::env(TOP_IN)
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] timing.tcl]
read_sdc $::env(TOP_SDC)
set_dont_use $::env(TOP_DONT_USE)
set_routing_layers -signal M2-$::env(TOP_MAX_ROUTING_LAYER) -clock $::env(TOP_CLOCK_LAYERS)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tree_buffer [$db findMaster $::env(TOP_CTS_BUFFER)]
set spacing $::env(TOP_CTS_SPACING)
set tree_cells {}
set tree_nets {}

proc clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  lappend ::tree_nets $net
  return $net
}

proc tree_cell {name x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $::tree_buffer $name]
  set width [$::tree_buffer getWidth]
  $inst setLocation [expr {round($x * $::dbu - $width / 2)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [clock_net ${name}_out]
  [$inst findITerm Y] connect $output
  lappend ::tree_cells $inst
  return $output
}

# Repeaters stand at equal steps along each leg of a path, so that mirrored
# branches of the tree get the same cells at the same distances.
proc tree_path {net points prefix} {
  set index 0
  foreach {x0 y0} [lrange $points 0 end-2] {x1 y1} [lrange $points 2 end] {
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set count [expr {int(floor($length / $::spacing))}]
    for {set step 1} {$step <= $count} {incr step} {
      set fraction [expr {double($step) / ($count + 1)}]
      set net [tree_cell ${prefix}_$index [expr {$x0 + $fraction * ($x1 - $x0)}] \
        [expr {$y0 + $fraction * ($y1 - $y0)}] $net]
      incr index
    }
  }
  return $net
}

# binary tree over tile pins sorted west to east, from a driver at x on the row;
# the node of each pair of tiles is kept, since the top's own clocks hang on it.
# Each tile pin has a driver of its own on the row above it. Without one, the
# node drove both tile pins, those nets routed as leaves on M3 to M5 by unequal
# ways, and the tiles' arrivals spread over 10 ps at their pins (run 035); the
# nets between buffers are routed on the clock layers.
proc tree_level {net x y pins prefix} {
  if {[llength $pins] == 1} {
    [lindex $pins 0 1] connect [tree_cell ${prefix}_driver [lindex $pins 0 0] $y $net]
    return
  }
  if {[llength $pins] == 2} {
    lappend ::pair_nodes [list $x $net]
  }
  set half [expr {[llength $pins] / 2}]
  foreach side {0 1} group [list [lrange $pins 0 $half-1] [lrange $pins $half end]] {
    set center [expr {([lindex $group 0 0] + [lindex $group end 0]) / 2.0}]
    if {[llength $group] == 1} {
      tree_level $net $center $y $group ${prefix}$side
      continue
    }
    set branch [tree_path $net [list $x $y $center $y] ${prefix}${side}_repeater]
    set branch [tree_cell ${prefix}$side $center $y $branch]
    tree_level $branch $center $y $group ${prefix}$side
  }
}

proc port_center {name} {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# The designed tree of each clock: a trunk from its port down the leg and west
# along the north strip to the middle of the row, then an equal-length binary
# tree to the eight tile pins.
set tiles [lsort -dictionary [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]}
}]]
set leg_x [lindex [port_center clk] 0]
set tile_top [expr {[[[$block findInst [lindex $tiles 0]] getBBox] yMax] / double($dbu)}]
set top_nets {}
foreach {clock offset} $::env(TOP_CTS_ROWS) {
  set row_y [expr {$tile_top + $offset}]
  set port_net [[$block findBTerm $clock] getNet]
  set pins {}
  foreach name $tiles {
    set iterm [[$block findInst $name] findITerm $clock]
    set box [$iterm getBBox]
    lappend pins [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] $iterm]
    $iterm disconnect
  }
  set middle [expr {([lindex $pins 0 0] + [lindex $pins end 0]) / 2.0}]
  set sinks [$port_net getITerms]

  lassign [port_center $clock] port_x port_y
  set trunk [tree_cell ${clock}_root $port_x $port_y $port_net]
  set trunk [tree_path $trunk [list $port_x $port_y $leg_x $port_y $leg_x $row_y $middle $row_y] ${clock}_trunk]
  set tiles_root [tree_cell ${clock}_tiles $middle $row_y $trunk]
  set pair_nodes {}
  tree_level $tiles_root $middle $row_y $pins ${clock}_tree

  # The top's own registers take their clock from the node of the nearest pair
  # of tiles, so that each write stage is clocked with the tiles it feeds and
  # no branch of the top's tree spans the row. Every node with top registers
  # carries one node tap beside its buffer, so that the nodes see equal loads
  # and the tiles of every pair equal wires. Below the node tap, each clock gate
  # has a tap of its own and one more takes the ungated registers; the balance
  # stage then delays each of these taps on its own. The tree builder may move
  # or clone these taps, which leaves the node untouched.
  set groups [dict create]
  foreach iterm $sinks {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set nearest 0
    for {set index 1} {$index < [llength $pair_nodes]} {incr index} {
      if {abs([lindex $pair_nodes $index 0] - $x) < abs([lindex $pair_nodes $nearest 0] - $x)} {
        set nearest $index
      }
    }
    dict lappend groups $nearest $iterm
  }
  # A register with no other sink of its clock within a cluster's reach (the
  # lkup_valid registers over tile 0 and the middle of the row) gets a tap of
  # its own beside it. The tree builder put the middle one on a leaf 104 um
  # away, with 96 ps of slew (run 029).
  set places {}
  foreach iterm $sinks {
    set box [[$iterm getInst] getBBox]
    lappend places [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] $iterm]
  }
  set places [lsort -real -index 0 $places]
  set lone {}
  for {set i 0} {$i < [llength $places]} {incr i} {
    lassign [lindex $places $i] x y iterm
    set alone 1
    for {set j [expr {$i - 1}]} {$j >= 0 && $x - [lindex $places $j 0] <= $::env(TOP_CTS_REACH)} {incr j -1} {
      if {abs([lindex $places $j 1] - $y) <= $::env(TOP_CTS_REACH)} {
        set alone 0
        break
      }
    }
    for {set j [expr {$i + 1}]} {$alone && $j < [llength $places] && [lindex $places $j 0] - $x <= $::env(TOP_CTS_REACH)} {incr j} {
      if {abs([lindex $places $j 1] - $y) <= $::env(TOP_CTS_REACH)} {
        set alone 0
      }
    }
    if {$alone} {
      dict set lone $iterm [list $x $y]
    }
  }
  puts "top cts: $clock has [dict size $lone] sinks with no other within $::env(TOP_CTS_REACH) um"

  dict for {index group} $groups {
    lassign [lindex $pair_nodes $index] node_x node_net
    set node_tap [odb::dbInst_create $block $tree_buffer ${clock}_node_tap_$index]
    $node_tap setLocation [expr {round(($node_x + 1.0) * $dbu)}] [expr {round($row_y * $dbu)}]
    $node_tap setPlacementStatus PLACED
    [$node_tap findITerm A] connect $node_net
    set tap_input [clock_net ${clock}_node_$index]
    [$node_tap findITerm Y] connect $tap_input
    lappend tree_cells $node_tap

    set tap_net NULL
    set gates 0
    foreach iterm $group {
      $iterm disconnect
      set inst [$iterm getInst]
      if {[string match ICG* [[$inst getMaster] getName]]} {
        set gate_tap [odb::dbInst_create $block $tree_buffer ${clock}_gate_tap_${index}_$gates]
        $gate_tap setLocation [expr {round(($node_x + 2.0 * ($gates + 2)) * $dbu)}] [expr {round(($row_y + 1.0) * $dbu)}]
        $gate_tap setPlacementStatus PLACED
        [$gate_tap findITerm A] connect $tap_input
        [$gate_tap findITerm Y] connect [clock_net ${clock}_gate_${index}_$gates]
        $iterm connect [[$gate_tap findITerm Y] getNet]
        lappend tree_cells $gate_tap
        set gated [[$inst findITerm GCLK] getNet]
        $gated rename ${clock}_gated_${index}_$gates
        lappend top_nets [$gated getName]
        incr gates
        continue
      }
      if {[dict exists $lone $iterm]} {
        lassign [dict get $lone $iterm] x y
        set lone_tap [odb::dbInst_create $block $tree_buffer ${clock}_lone_tap_[$inst getId]]
        $lone_tap setLocation [expr {round($x * $dbu)}] [expr {round(($y + 1.0) * $dbu)}]
        $lone_tap setPlacementStatus PLACED
        [$lone_tap findITerm A] connect $tap_input
        [$lone_tap findITerm Y] connect [clock_net ${clock}_lone_[$inst getId]]
        $iterm connect [[$lone_tap findITerm Y] getNet]
        lappend tree_cells $lone_tap
        continue
      }
      if {$tap_net eq "NULL"} {
        set tap_net [clock_net ${clock}_top_$index]
        set tap_cell [odb::dbInst_create $block $tree_buffer ${clock}_top_tap_$index]
        $tap_cell setLocation [expr {round(($node_x + 2.0) * $dbu)}] [expr {round(($row_y + 1.0) * $dbu)}]
        $tap_cell setPlacementStatus PLACED
        [$tap_cell findITerm A] connect $tap_input
        [$tap_cell findITerm Y] connect $tap_net
        lappend tree_cells $tap_cell
        lappend top_nets [$tap_net getName]
      }
      $iterm connect $tap_net
    }
    puts [format "top cts: %s node tap %d at x %.1f um, %d sinks, %d clock gates" $clock $index $node_x [llength $group] $gates]
  }
}
puts "top cts: [llength $tree_cells] cells in the designed trees"

# the tree builder's trees below the taps and the clock gates only
clock_tree_synthesis -root_buf $::env(TOP_CTS_BUFFER) -buf_list $::env(TOP_CTS_BUFFER) \
  -clk_nets $top_nets -sink_clustering_enable -sink_clustering_size 30 -sink_clustering_max_diameter $::env(TOP_CTS_REACH) \
  -distance_between_buffers $spacing -repair_clock_nets -dont_use_dummy_load

global_connect
write_db $::env(TOP_OUT)
