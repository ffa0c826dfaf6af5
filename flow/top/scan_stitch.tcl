read_db $::env(TOP_IN)
source [file join [file dirname [info script]] corner.tcl]

set db [ord::get_db]
set block [ord::get_db_block]
set vt_tag [string range [lindex $::env(TOP_VT) 0] 0 end-2]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_$vt_tag]
set max_chain 250

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Follows a clock net back through buffers, inverters and clock gates to its port.
proc clock_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    set inputs [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $inputs] != 1} {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

proc is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

# a port buffer just inside the die at its port
proc new_buffer {port input output} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $::buffer_master [$port getName]_buffer]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  set pin [$port getBBox]
  set die [$block getDieArea]
  set inset [expr {2 * [$block getDbUnitsPerMicron]}]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$die xMin] + $inset), [$die xMax] - $inset)}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$die yMin] + $inset), [$die yMax] - $inset)}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# The net behind a scan input's port buffer, which the chain's first flop takes.
proc scan_in_net {port} {
  set net [$port getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
    return [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
  if {[llength $loads] != 0} {
    error "[$port getName] already has loads"
  }
  set inner [odb::dbNet_create [ord::get_db_block] [$port getName]_chain]
  new_buffer $port $net $inner
  return $inner
}

# The first cell ahead of a port through buffers.
proc source_of {port} {
  set driver [driver_of [$port getNet]]
  while {$driver ne "NULL" && [is_buffer [$driver getInst]]} {
    set driver [driver_of [[[$driver getInst] findITerm A] getNet]]
  }
  return $driver
}

# The net that a scan output's tie cell drove, with the tie cell removed.
proc scan_out_net {port} {
  set tie [source_of $port]
  if {$tie eq "NULL" || ![string match TIE* [[[$tie getInst] getMaster] getName]]} {
    error "[$port getName] is not tied off"
  }
  set net [$tie getNet]
  if {$net eq [$port getNet]} {
    set net [odb::dbNet_create [ord::get_db_block] [$port getName]_chain]
    new_buffer $port $net [$port getNet]
  }
  odb::dbInst_destroy [$tie getInst]
  return $net
}

proc port_index {port} {
  regexp {\[(\d+)\]$} [$port getName] -> index
  return $index
}

# scan flops by clock
set flops(clk) {}
set flops(ring_clk) {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_port [[$inst findITerm CLK] getNet]]
  if {![info exists flops($clock)]} {
    error "[$inst getName] is clocked from '$clock'"
  }
  lappend flops($clock) $inst
}

# The top's own chains are the scan outputs that a tie cell drives and the scan
# inputs that reach only buffers. The last of them shifts on ring_clk and the
# others on clk.
proc reaches_only_buffers {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![is_buffer $inst] || ![reaches_only_buffers [[$inst findITerm Y] getNet]]} {
      return 0
    }
  }
  return 1
}

set own_in {}
set own_out {}
foreach port [$block getBTerms] {
  if {[string match {scan_in\[*} [$port getName]] && [reaches_only_buffers [$port getNet]]} {
    lappend own_in $port
  } elseif {[string match {scan_out\[*} [$port getName]]} {
    set source [source_of $port]
    if {$source ne "NULL" && [string match TIE* [[[$source getInst] getMaster] getName]]} {
      lappend own_out $port
    }
  }
}
set by_index {apply {{a b} {expr {[port_index $a] - [port_index $b]}}}}
set own_in [lsort -command $by_index $own_in]
set own_out [lsort -command $by_index $own_out]
if {[llength $own_in] != [llength $own_out] || [llength $own_in] < 2} {
  error "own scan ports: [llength $own_in] in, [llength $own_out] out"
}
set clk_chains [expr {[llength $own_in] - 1}]

# Orders flops along bands 10 um tall, west to east and back, so that each
# chain is a short path through one part of the die.
proc serpentine {insts} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set band [expr {$y / (10 * [[ord::get_db_block] getDbUnitsPerMicron])}]
    set key [expr {$band % 2 == 0 ? $x : -$x}]
    lappend keyed [list $band $key $inst]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

# Never ends a chain on a synchronizer's first stage.
proc fix_chain_end {chain} {
  set last [expr {[llength $chain] - 1}]
  for {set index $last} {$index >= 0} {incr index -1} {
    if {![string match *first_stage* [[lindex $chain $index] getName]]} {
      break
    }
  }
  if {$index < 0} {
    error "chain holds only synchronizer first stages"
  }
  set keep [lindex $chain $index]
  return [concat [lreplace $chain $index $index] [list $keep]]
}

proc stitch {chain in_port out_port} {
  set previous [scan_in_net $in_port]
  foreach flop $chain {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
  }
  set out_net [scan_out_net $out_port]
  foreach iterm [$out_net getITerms] {
    if {[$iterm isInputSignal]} {
      set buffer [$iterm getInst]
    }
  }
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $previous
  odb::dbNet_destroy $out_net
}

# Walks a chain back from its scan output to the port that feeds it.
proc trace_chain {out_port} {
  set count 0
  set driver [source_of $out_port]
  while {$driver ne "NULL" && [string match SDF* [[[$driver getInst] getMaster] getName]]} {
    incr count
    set net [[[$driver getInst] findITerm SI] getNet]
    set driver [driver_of $net]
    while {$driver ne "NULL" && [is_buffer [$driver getInst]]} {
      set net [[[$driver getInst] findITerm A] getNet]
      set driver [driver_of $net]
    }
  }
  set ports [lmap bterm [$net getBTerms] {$bterm getName}]
  return [list $count $ports]
}

set report [open $::env(TOP_REPORTS)/scan_chains.txt w]
set clk_flops [serpentine $flops(clk)]
set total [llength $clk_flops]
set start 0
set chains {}
for {set chain 0} {$chain < $clk_chains} {incr chain} {
  set size [expr {$total / $clk_chains + ($chain < $total % $clk_chains ? 1 : 0)}]
  set members [fix_chain_end [lrange $clk_flops $start [expr {$start + $size - 1}]]]
  incr start $size
  stitch $members [lindex $own_in $chain] [lindex $own_out $chain]
  lappend chains clk [lindex $own_in $chain] [lindex $own_out $chain] $size
}
set members [fix_chain_end [serpentine $flops(ring_clk)]]
stitch $members [lindex $own_in end] [lindex $own_out end]
lappend chains ring_clk [lindex $own_in end] [lindex $own_out end] [llength $members]

foreach {clock in_port out_port size} $chains {
  lassign [trace_chain $out_port] count ports
  puts $report [format "%-9s %-14s %-14s %4d flops" $clock [$in_port getName] [$out_port getName] $count]
  if {$count != $size || $ports ne [list [$in_port getName]]} {
    error "[$out_port getName] traces back through $count flops to '$ports'"
  }
  if {$count > $max_chain} {
    error "[$out_port getName] holds $count flops"
  }
}
close $report
puts "stitched $total clk flops into $clk_chains chains and [llength $flops(ring_clk)] ring_clk flops into one"

global_connect
write_db $::env(TOP_OUT)
