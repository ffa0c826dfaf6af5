set planned 175000
set tiles 8
set missing {}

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

# instances in a placed database: cells, of which taps, and hardened tiles
proc database_counts {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set cells 0
  set taps 0
  set blocks 0
  foreach inst [[[$db getChip] getBlock] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      incr blocks
      continue
    }
    incr cells
    if {[$master getType] eq "CORE_WELLTAP"} {
      incr taps
    }
  }
  odb::dbDatabase_destroy $db
  return [list $cells $taps $blocks]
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
foreach {level stage variable} {tile placed TILE_PLACED top placed TOP_PLACED} {
  set path [expr {[info exists ::env($variable)] ? $::env($variable) : ""}]
  if {![file exists $path]} {
    lappend missing "$level $stage ($variable=$path)"
    continue
  }
  lassign [database_counts $path] cells taps blocks
  dict set counts $level $stage $cells
  puts [format "%-5s %-12s %8d instances, %d of them taps (%s)" $level $stage $cells $taps $path]
}

foreach stage {synthesized placed} {
  if {[dict exists $counts tile $stage] && [dict exists $counts top $stage]} {
    set total [expr {$tiles * [dict get $counts tile $stage] + [dict get $counts top $stage]}]
    puts [format "total %-12s %8d instances, %d x tile + top, %.1f %% of the planned %d" \
      $stage $total $tiles [expr {100.0 * $total / $planned}] $planned]
  }
}

if {[llength $missing]} {
  puts "size_report: missing [join $missing {, }]"
  exit 1
}
