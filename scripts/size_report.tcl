set planned 175000
set tiles 8
set missing {}
set vts {}

# instances in a synthesized netlist, hardened tiles apart
proc netlist_counts {path} {
  set channel [open $path]
  set cells 0
  set blocks 0
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*(\w+)\s+(\\\S+|\w+)\s*\($} $line -> master]} {
      if {$master eq "tsu_tile"} {
        incr blocks
      } elseif {[string match *_ASAP7_75t_* $master]} {
        incr cells
      }
    }
  }
  close $channel
  return [list $cells $blocks]
}

# Classes of the cells in a final database, by what the database records: the
# master's type, the names that the flow's stages give what they add, the source
# type (TIMING for what the resizer adds) and the nets of type CLOCK. Each test
# stands alone, so a cell that two classes or none take is an error.
set classes {
  taps "taps and end caps"
  ties "tie cells"
  ports "port buffers"
  hold "hold buffers"
  clock_buffers "clock tree buffers"
  clock_gates "clock gates"
  repair "repair cells"
  flops "flops"
  logic "combinational logic"
  fill "fill and decap"
}
# The top keeps the hierarchy of its synthesis, and the resizer names a cell
# that it adds in a module after the module's path.
set port_names {^(\S+/)?(port_buffer_\d+|input\d+|output\d+|scan_en_buffer\d*|scan_(in|out)\S*_buffer)$}
set hold_names {^(\S+/)?(hold\d+|hold_pin_\d+_\d+)$}
set repair_names {^(\S+/)?(place|load_slew|wire|rebuffer|split|max_cap|max_length|clone)\d+$}
set flow_names "$port_names|$hold_names|$repair_names"

proc cell_classes {inst} {
  set master [$inst getMaster]
  set type [$master getType]
  set cell [$master getName]
  set name [$inst getName]
  set added [expr {[$inst getSourceType] eq "TIMING"}]
  set clock 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      set clock 1
    }
  }
  set core [expr {$type eq "CORE"}]
  set sequential [regexp {^(SDF|DFF|DHL|DLL)} $cell]
  set gate [string match ICG* $cell]
  set synthesized [expr {!$added && ![regexp $::flow_names $name]}]
  set found {}
  foreach {class test} {
    taps {$type eq "CORE_WELLTAP"}
    ties {$type in {CORE_TIEHIGH CORE_TIELOW}}
    ports {$core && !$clock && [regexp $::port_names $name]}
    hold {$core && !$clock && $added && [regexp $::hold_names $name]}
    clock_buffers {$core && $clock && !$gate}
    clock_gates {$core && $clock && $gate}
    repair {$core && !$clock && $added && [regexp $::repair_names $name]}
    flops {$core && !$clock && $synthesized && $sequential}
    logic {$core && !$clock && $synthesized && !$sequential && !$gate}
    fill {$type eq "CORE_SPACER"}
  } {
    if $test {
      lappend found $class
    }
  }
  return $found
}

# instances in a database: cells, of which taps and fill, hardened tiles, the
# cells of each Vt (taps and fill aside), the share of the core they cover, the
# cells of each class and the cells that no class or several took
proc database_counts {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set block [[$db getChip] getBlock]
  set cells 0
  set taps 0
  set fill 0
  set blocks 0
  set logic_area 0.0
  set vt {L 0 R 0 SL 0}
  set classes [dict map {class label} $::classes {expr 0}]
  set unclassed {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      incr blocks
      continue
    }
    incr cells
    set found [cell_classes $inst]
    if {[llength $found] == 1} {
      dict incr classes $found
    } else {
      lappend unclassed "[$inst getName] ([$master getName]: [expr {[llength $found] ? [join $found {, }] : "no class"}])"
    }
    if {[$master getType] eq "CORE_WELLTAP"} {
      incr taps
    } elseif {[regexp {^(FILLER|DECAP)} [$master getName]]} {
      incr fill
    } elseif {[regexp {_ASAP7_75t_(\w+)$} [$master getName] -> suffix]} {
      dict incr vt $suffix
      set logic_area [expr {$logic_area + [$master getWidth] * double([$master getHeight])}]
    }
  }
  set core_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set core_area [expr {$core_area + [$box dx] * double([$box dy])}]
  }
  odb::dbDatabase_destroy $db
  return [list $cells $taps $fill $blocks $vt [expr {100.0 * $logic_area / $core_area}] $classes $unclassed]
}

set counts {}
foreach {level stage variable} {tile synthesized TILE_SYNTH top synthesized TOP_SYNTH} {
  set path [expr {[info exists ::env($variable)] ? $::env($variable) : ""}]
  if {![file exists $path]} {
    lappend missing "$level $stage ($variable=$path)"
    continue
  }
  lassign [netlist_counts $path] cells blocks
  dict set counts $level $stage $cells
  puts [format "%-5s %-12s %8d instances (%s)" $level $stage $cells $path]
}
set slvt_limit 32.0
set failed {}
set breakdown {}
set unclassed_levels {}
foreach {level stage variable} {tile final TILE_FINAL top final TOP_FINAL} {
  set path [expr {[info exists ::env($variable)] ? $::env($variable) : ""}]
  if {![file exists $path]} {
    lappend missing "$level $stage ($variable=$path)"
    continue
  }
  lassign [database_counts $path] cells taps fill blocks vt utilization level_classes unclassed
  dict set counts $level $stage [expr {$cells - $fill}]
  dict set breakdown $level $level_classes
  dict set vts $level $vt
  puts [format "%-5s %-12s %8d instances, %d of them taps, and %d fill cells (%s)" \
    $level $stage [expr {$cells - $fill}] $taps $fill $path]
  set logic [tcl::mathop::+ {*}[dict values $vt]]
  puts [format "%-5s %-12s LVT %.1f %%, RVT %.1f %%, SLVT %.1f %% of %d cells, rows %.1f %% covered" \
    $level $stage {*}[lmap suffix {L R SL} {expr {100.0 * [dict get $vt $suffix] / $logic}}] $logic $utilization]

  # every cell in exactly one class, and the classes add up to the counts above
  foreach entry [lrange $unclassed 0 9] {
    puts "$level $stage not in exactly one class: $entry"
  }
  set counted [expr {[tcl::mathop::+ {*}[dict values $level_classes]] - [dict get $level_classes fill]}]
  if {[llength $unclassed] || $counted + [dict get $level_classes fill] != $cells || $counted != $cells - $fill} {
    puts [format "%-5s %-12s %d cells in no class or several; the classes give %d instances and %d fill cells" \
      $level $stage [llength $unclassed] $counted [dict get $level_classes fill]]
    lappend unclassed_levels $level
  }
}

# classes of both levels, and of the design with each tile copy counted
if {[dict exists $counts tile final] && [dict exists $counts top final]} {
  puts [format "%-22s %8s %8s %9s" class tile top design]
  dict for {class label} $classes {
    set tile [dict get $breakdown tile $class]
    set top [dict get $breakdown top $class]
    if {$class eq "fill"} {
      puts [format "%-22s %8d %8d %9d" "total, fill aside" [dict get $counts tile final] [dict get $counts top final] \
        [expr {$tiles * [dict get $counts tile final] + [dict get $counts top final]}]]
    }
    puts [format "%-22s %8d %8d %9d" $label $tile $top [expr {$tiles * $tile + $top}]]
  }
}

foreach stage {synthesized final} {
  if {[dict exists $counts tile $stage] && [dict exists $counts top $stage]} {
    set total [expr {$tiles * [dict get $counts tile $stage] + [dict get $counts top $stage]}]
    puts [format "total %-12s %8d instances, %d x tile + top, %.1f %% of the planned %d" \
      $stage $total $tiles [expr {100.0 * $total / $planned}] $planned]
  }
}

# SLVT share of the whole design, each tile copy counted
if {[dict exists $vts tile] && [dict exists $vts top]} {
  set slvt [expr {$tiles * [dict get $vts tile SL] + [dict get $vts top SL]}]
  set logic [expr {$tiles * [tcl::mathop::+ {*}[dict values [dict get $vts tile]]]
    + [tcl::mathop::+ {*}[dict values [dict get $vts top]]]}]
  set share [expr {100.0 * $slvt / $logic}]
  puts [format "total SLVT   %.1f %% of %d cells, at most %.0f %%" $share $logic $slvt_limit]
  if {$share > $slvt_limit} {
    lappend failed "SLVT share"
  }
}

# scan chain lengths from the maps of both levels
foreach {level variable pattern} [list tile TILE_CHAINS {^chain \d+ clock (\S+) .* flops (\d+)} \
    top TOP_CHAINS {^(\S+)\s+scan_in\S+\s+scan_out\S+\s+(\d+) flops}] {
  set path [expr {[info exists ::env($variable)] ? $::env($variable) : ""}]
  if {![file exists $path]} {
    lappend missing "$level chains ($variable=$path)"
    continue
  }
  set lengths {}
  set channel [open $path]
  while {[gets $channel line] >= 0} {
    if {[regexp $pattern $line -> clock flops]} {
      dict lappend lengths $clock $flops
    }
  }
  close $channel
  if {[dict size $lengths] == 0} {
    lappend missing "$level chains (no chain in $path)"
    continue
  }
  dict for {clock list} $lengths {
    set longest [tcl::mathfunc::max {*}$list]
    puts [format "%-5s chains %-8s %3d chains of %d to %d flops" $level $clock [llength $list] \
      [tcl::mathfunc::min {*}$list] $longest]
    if {$longest > 250 || $longest - [tcl::mathfunc::min {*}$list] > 1} {
      lappend failed "$level $clock chains"
    }
  }
}

if {[llength $missing]} {
  puts "size_report: missing [join $missing {, }]"
  exit 1
}
if {[llength $unclassed_levels]} {
  puts "size_report: cells outside exactly one class in [join $unclassed_levels { and }]"
  exit 1
}
if {[llength $failed]} {
  puts "size_report: over the limit: [join $failed {, }]"
  exit 1
}
