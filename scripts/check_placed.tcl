source $::env(FLOW_SCRIPTS)/liberty.tcl
suppress_message STA 1212
read_cell_libraries SS {LVT RVT SLVT}
read_db $::env(CHECK_ODB)
set failures 0

proc verdict {item passed text} {
  global failures
  if {$passed} {
    puts "PASS $item: $text"
  } else {
    puts "FAIL $item: $text"
    incr failures
  }
}

# every supply pin on its net
set block [ord::get_db_block]
set open {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
verdict supplies [expr {[llength $open] == 0}] "[llength $open] supply pins off their net [lrange $open 0 9]"

proc overlap {first second} {
  return [expr {[$first xMin] < [$second xMax] && [$second xMin] < [$first xMax]
    && [$first yMin] < [$second yMax] && [$second yMin] < [$first yMax]}]
}

# macros placed, fixed, R0 on the site grid, inside the core, off every obstruction and apart
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set keep_outs [concat [lmap obstruction [$block getObstructions] {$obstruction getBBox}] \
  [lmap blockage [$block getBlockages] {$blockage getBBox}]]
set bad {}
foreach macro $macros {
  set box [$macro getBBox]
  if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}
      || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend bad [$macro getName]
  }
  if {[$macro getOrient] ne "R0"} {
    lappend bad "[$macro getName] [$macro getOrient]"
  }
  if {([$box xMin] - [$core xMin]) % $site_width} {
    lappend bad "[$macro getName] off the site grid"
  }
  foreach keep_out $keep_outs {
    if {[overlap $box $keep_out]} {
      lappend bad "[$macro getName] over an obstruction"
      break
    }
  }
  foreach other $macros {
    if {$other eq $macro} continue
    if {[overlap $box [$other getBBox]]} {
      lappend bad "[$macro getName] overlaps [$other getName]"
    }
  }
}
verdict macros [expr {[llength $macros] == $::env(MACROS) && [llength $bad] == 0}] \
  "[llength $macros] macros of $::env(MACROS), [llength $bad] misplaced [lrange $bad 0 9]"

if {$failures} {
  puts "check_placed: $failures items failed"
  exit 1
}
puts "check_placed: all items passed"
