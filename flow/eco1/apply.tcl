read_db $::env(TOP_IN)
source [file join $::env(TOP_FLOW) corners.tcl]
source [file join $::env(TOP_FLOW) timing.tcl]
source [file join $::env(TOP_FLOW) .. scripts eco_route.tcl]

# Clock nets keep their wires, since the release's trees were balanced on them.
# A clock net routed again because it crossed a new gate moved hold by up to
# 17 ps on the first routing of this stage. The router reaches the new gates'
# pins around those wires.
#
# The released top keeps no global routes for most nets (its post-route stage
# cleared them), and the incremental global router routes only nets whose
# pins changed. Each net taken for its metal over a new gate and left without
# guides therefore gets guides over its pins' box, one gcell wider, on M1 to
# M4.
proc box_guides {net} {
  set tech [[ord::get_db] getTech]
  set grid [[ord::get_db_block] getGCellGrid]
  set xs [$grid getGridX]
  set ys [$grid getGridY]
  set step_x [expr {[lindex $xs 1] - [lindex $xs 0]}]
  set step_y [expr {[lindex $ys 1] - [lindex $ys 0]}]
  set box [$net getTermBBox]
  set x0 [expr {([$box xMin] / $step_x - 1) * $step_x}]
  set y0 [expr {([$box yMin] / $step_y - 1) * $step_y}]
  set x1 [expr {([$box xMax] / $step_x + 2) * $step_x}]
  set y1 [expr {([$box yMax] / $step_y + 2) * $step_y}]
  foreach {layer via} {M1 M2 M2 M3 M3 M4 M4 M4} {
    odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via] [odb::new_Rect $x0 $y0 $x1 $y1] 0
  }
}

rename nets_over_cells nets_over_cells_all
proc nets_over_cells {cells skip margin} {
  set found [nets_over_cells_all $cells $skip $margin]
  dict for {name net} $found {
    if {[$net getSigType] eq "CLOCK" || [llength [lmap iterm [$net getITerms] {
        expr {[[$iterm getMTerm] getSigType] eq "CLOCK" ? $iterm : [continue]}}]]} {
      dict unset found $name
    } elseif {$margin < 0.5 && [llength [$net getGuides]] == 0} {
      box_guides $net
    }
  }
  return $found
}
source [file join [file dirname [info script]] cones_common.tcl]
source [file join [file dirname [info script]] fill.tcl]
source $::env(ECO_CONES)
set_dont_use $::env(TOP_DONT_USE)
set_routing_layers -signal M2-$::env(TOP_MAX_ROUTING_LAYER) -clock $::env(TOP_CLOCK_LAYERS)
set db [ord::get_db]
set block [ord::get_db_block]
set stage eco1

# released timing on the routed wires
define_process_corner -ext_model_index 0 X
extract_routed $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules $::env(TOP_REPORTS)/${stage}_before.spef
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
report_corner_timing ${stage}_before

# The release's own dont-touch marks, which are put back at the end
set held_insts [lmap inst [$block getInsts] {expr {[$inst isDoNotTouch] ? [$inst getName] : [continue]}}]
set held_nets [lmap net [$block getNets] {expr {[$net isDoNotTouch] ? [$net getName] : [continue]}}]

record_routed
set fill [save_fill]
remove_fillers
global_route -start_incremental

# registers of the release by name
set registers [dict create]
foreach inst [$block getInsts] {
  if {[is_register $inst]} {
    set name [register_name $inst]
    if {[dict exists $registers $name]} {
      error "$stage: two registers named $name"
    }
    dict set registers $name $inst
  }
}

# The old cones: every gate behind the changed registers' D pins up to other
# registers, tile pins and ports. The D pins are opened first.
set old_nets {}
foreach sink $::cone_sinks {
  set name [lindex $sink 0]
  if {![dict exists $registers $name]} {
    error "$stage: register $name is not in the routed top"
  }
  set iterm [[dict get $registers $name] findITerm D]
  lappend old_nets [$iterm getNet]
  $iterm disconnect
}
set old_cells [fan_in $old_nets]

# Signals that the cones share with the rest of the top: an input of a gate
# that a register, tile pin or port drives through buffers and inverters only.
# Each new gate takes such a signal from the net that fed the old cone of its
# register, so the release's reset and enable trees keep their loads and the
# drivers at their roots see no new wire.
proc is_chain {master} {
  return [regexp {^(BUF|HB|INV)} $master]
}

set db_chains [dict create]
proc db_chain {net} {
  global db_chains
  set name [$net getName]
  if {[dict exists $db_chains $name]} {
    return [dict get $db_chains $name]
  }
  set chain ""
  set cut [cut_driver $net]
  set driver [net_driver $net]
  if {$cut ne ""} {
    set chain [list $cut 0]
  } elseif {$driver ne "NULL" && [is_chain [[[$driver getInst] getMaster] getName]]} {
    set inst [$driver getInst]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set before [db_chain [$iterm getNet]]
        if {$before ne ""} {
          set inverts [string match INV* [[$inst getMaster] getName]]
          set chain [list [lindex $before 0] [expr {[lindex $before 1] ^ $inverts}]]
        }
      }
    }
  }
  dict set db_chains $name $chain
  return $chain
}

set shared [dict create]
foreach sink $::cone_sinks net $old_nets {
  set name [lindex $sink 0]
  dict for {cell inst} [fan_in [list $net]] {
    if {[is_chain [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set input [$iterm getNet]
      if {[$iterm isInputSignal] && $input ne "NULL"} {
        set chain [db_chain $input]
        if {$chain ne "" && ![dict exists $shared $name $chain]} {
          dict set shared $name $chain $input
        }
      }
    }
  }
}

# the same signals in the new cones
set new_chains [dict create]
set drivers [dict create]
dict for {name cell} $::cone_cells {
  lassign $cell master pins
  foreach {pin key} $pins {
    if {[[[$db findMaster $master] findMTerm $pin] getIoType] eq "OUTPUT"} {
      dict lappend drivers $name $key
    } else {
      if {[lindex $key 0] ne "net"} {
        dict set new_chains $key [list $key 0]
      }
    }
  }
}
set grown 1
while {$grown} {
  set grown 0
  dict for {name cell} $::cone_cells {
    lassign $cell master pins
    set output [lindex [dict get $drivers $name] 0]
    if {![is_chain $master] || [dict exists $new_chains $output]} {
      continue
    }
    foreach {pin key} $pins {
      if {$key ne $output && [dict exists $new_chains $key]} {
        set before [dict get $new_chains $key]
        dict set new_chains $output [list [lindex $before 0] [expr {[lindex $before 1] ^ [string match INV* $master]}]]
        set grown 1
      }
    }
  }
}

# The first register, by name, that each new gate feeds: from each register's
# D back through the gates that drive it.
set driven_by [dict create]
dict for {name outputs} $drivers {
  foreach key $outputs {
    dict set driven_by $key $name
  }
}
set sink_of [dict create]
foreach sink [lsort -index 0 $::cone_sinks] {
  set pending [list [lindex $sink 1]]
  while {[llength $pending]} {
    set key [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {![dict exists $driven_by $key]} {
      continue
    }
    set cell [dict get $driven_by $key]
    if {[dict exists $sink_of $cell]} {
      continue
    }
    dict set sink_of $cell [lindex $sink 0]
    foreach {pin input} [lindex [dict get $::cone_cells $cell] 1] {
      if {$input ni [dict get $drivers $cell]} {
        lappend pending $input
      }
    }
  }
}

# Each input of a new logic gate that carries a shared signal takes the old
# cone's net. Buffers and inverters of the new cones that then drive nothing
# are left out.
set mapped [dict create]
dict for {name cell} $::cone_cells {
  lassign $cell master pins
  if {[is_chain $master] || ![dict exists $sink_of $name]} {
    continue
  }
  set register [dict get $sink_of $name]
  foreach {pin key} $pins {
    if {$key ni [dict get $drivers $name] && [dict exists $new_chains $key]
        && [dict exists $shared $register [dict get $new_chains $key]]} {
      dict set mapped $name/$pin [dict get $shared $register [dict get $new_chains $key]]
    }
  }
}
set required [dict create]
foreach sink $::cone_sinks {
  dict set required [lindex $sink 1] 1
}
set needed [dict create]
set grown 1
while {$grown} {
  set grown 0
  dict for {name cell} $::cone_cells {
    if {[dict exists $needed $name]} {
      continue
    }
    set outputs [dict get $drivers $name]
    if {![llength [lmap key $outputs {expr {[dict exists $required $key] ? $key : [continue]}}]]} {
      continue
    }
    dict set needed $name 1
    set grown 1
    foreach {pin key} [lindex $cell 1] {
      if {$key ni $outputs && ![dict exists $mapped $name/$pin]} {
        dict set required $key 1
      }
    }
  }
}
puts "$stage: [dict size $mapped] gate inputs take a shared signal from the old cones' nets,\
 [expr {[dict size $::cone_cells] - [dict size $needed]}] buffers and inverters of the new cones left out"

# The new cones, with nets named by the cut that drives them in both netlists.
# Cell and net names take a prefix, since the release's names differ.
set nets [dict create]
proc cone_net {key} {
  global nets registers block stage
  if {[dict exists $nets $key]} {
    return [dict get $nets $key]
  }
  switch [lindex $key 0] {
    port {
      set net [[$block findBTerm [lindex $key 1]] getNet]
    }
    pin {
      lassign $key kind name pin
      set inst [expr {[dict exists $registers $name] ? [dict get $registers $name] : [$block findInst $name]}]
      if {$inst eq "NULL"} {
        error "$stage: cone input $name/$pin is not in the routed top"
      }
      set iterm [$inst findITerm $pin]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block ${stage}_[regsub -all {[^A-Za-z0-9_]} $name/$pin _]]
        $iterm connect $net
      }
    }
    net {
      set net [odb::dbNet_create $block ${stage}_net_[lindex $key 1]]
    }
  }
  dict set nets $key $net
  return $net
}

set added {}
set index 0
dict for {name cell} $::cone_cells {
  if {![dict exists $needed $name]} {
    continue
  }
  lassign $cell master pins
  set new_name [regsub {[^/]*$} $name ${stage}_[incr index]]
  set inst [odb::dbInst_create $block [$db findMaster $master] $new_name]
  foreach {pin key} $pins {
    if {[dict exists $mapped $name/$pin]} {
      [$inst findITerm $pin] connect [dict get $mapped $name/$pin]
    } else {
      [$inst findITerm $pin] connect [cone_net $key]
    }
  }
  lappend added $inst
}
foreach sink $::cone_sinks {
  lassign $sink name key
  [[dict get $registers $name] findITerm D] connect [cone_net $key]
}

# Gates of the old cones that drive nothing any more are removed, from the
# registers back. A gate that still drives other logic stays.
set removed {}
set freed {}
set swept 1
while {$swept} {
  set swept 0
  dict for {name inst} $old_cells {
    set loads 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL"} {
        incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
      }
    }
    if {$loads == 0} {
      set nets [lmap iterm [$inst getITerms] {$iterm getNet}]
      set box [$inst getBBox]
      lappend freed [list [$box yMin] [$box xMin] [$box xMax]]
      lappend removed [list $name [[$inst getMaster] getName]]
      odb::dbInst_destroy $inst
      dict unset old_cells $name
      foreach net $nets {
        if {$net ne "NULL" && ![$net isSpecial] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
          odb::dbNet_destroy $net
        }
      }
      set swept 1
    }
  }
}
puts "$stage: [dict size $old_cells] gates of the old cones stay, since they drive other logic or the new cones"

puts "$stage: [llength $removed] gates removed, [llength $added] added"

# Every other cell and signal net of the release is held, so that the repairs
# below size and buffer only the new cones and the changed registers' D pins.
# The supply nets stay free, since global_connect skips a held net.
set changed_registers [lmap sink $::cone_sinks {dict get $registers [lindex $sink 0]}]
foreach inst [$block getInsts] {
  if {[lsearch -exact $added $inst] < 0 && [lsearch -exact $changed_registers $inst] < 0} {
    $inst setDoNotTouch 1
  }
}
set new_nets [dict values $nets]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  if {[lsearch -exact $new_nets $net] < 0 || [cut_driver $net] ne ""} {
    $net setDoNotTouch 1
  }
}

# Each new gate starts at the mean of the pins that it connects to, registers
# and kept gates as they stand and new gates as last placed.
proc pin_location {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set fixed_sum [dict create]
foreach inst $added {
  set sum {0 0 0}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    foreach other [$net getITerms] {
      if {[lsearch -exact $added [$other getInst]] < 0} {
        lassign [pin_location $other] x y
        set sum [list [expr {[lindex $sum 0] + $x}] [expr {[lindex $sum 1] + $y}] [expr {[lindex $sum 2] + 1}]]
      }
    }
  }
  dict set fixed_sum $inst $sum
}
set places [dict create]
foreach inst $added {
  lassign [dict get $fixed_sum $inst] x y count
  dict set places $inst [expr {$count ? [list [expr {$x / $count}] [expr {$y / $count}]] : {}}]
}
for {set round 0} {$round < 20} {incr round} {
  foreach inst $added {
    lassign [dict get $fixed_sum $inst] x y count
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour ne $inst && [dict exists $places $neighbour] && [dict get $places $neighbour] ne {}} {
          lassign [dict get $places $neighbour] nx ny
          set x [expr {$x + $nx}]
          set y [expr {$y + $ny}]
          incr count
        }
      }
    }
    if {$count} {
      dict set places $inst [list [expr {$x / $count}] [expr {$y / $count}]]
    }
  }
}
foreach inst $added {
  set place [dict get $places $inst]
  if {$place eq {}} {
    error "$stage: [$inst getName] connects to nothing placed"
  }
  $inst setLocation {*}[lmap value $place {expr {int($value)}}]
  $inst setPlacementStatus PLACED
}

# slews, setup and hold of the new cones on placement estimates
global_connect
estimate_parasitics -placement
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
join_regions
legalize_changes
set removed_fill [restore_fill $fill]
set freed [concat $freed $removed_fill]
global_connect

# The release's own marks are put back before routing, since the detailed
# router leaves a held net unrouted: the first routing of this form left 98
# opens on held nets whose wires it had taken out.
foreach inst [$block getInsts] {
  $inst setDoNotTouch [expr {[$inst getName] in $held_insts}]
}
foreach net [$block getNets] {
  $net setDoNotTouch [expr {[$net getName] in $held_nets}]
}

reroute_changes $stage $::env(TOP_REPORTS)/${stage}_drc.rpt
set unrouted [lmap net [$block getNets] {
  expr {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 ? [$net getName] : [continue]}
}]
if {[llength $unrouted]} {
  error "$stage: [llength $unrouted] nets left without wires: [lrange $unrouted 0 9]"
}
fill_freed $freed ${stage}_fill_ $::env(TOP_FILL_CELLS)
global_connect
check_placement -verbose


# change list
set changes [open $::env(TOP_REPORTS)/${stage}_changes.txt w]
foreach item $removed {
  puts $changes "removed [lindex $item 0] [lindex $item 1]"
}
foreach item $removed_fill {
  puts $changes "removed_fill [lindex $item 3] [lindex $item 4]"
}
foreach inst [changed_cells] {
  set name [$inst getName]
  set kind [expr {[dict exists $::eco_routed $name] ? "resized" : "added"}]
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    set kind ${kind}_fill
  }
  puts $changes "$kind $name [[$inst getMaster] getName]"
}
close $changes

write_db $::env(TOP_OUT)
write_def [file rootname $::env(TOP_OUT)].def

# routed parasitics after the change
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(TOP_REPORTS)/${stage}_after.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(TOP_REPORTS)/${stage}_after.spef
}
report_corner_timing ${stage}_after
report_check_types -max_slew -max_capacitance -violators
